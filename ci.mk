# CONTINUOUS INTEGRATION
# The README's test command. Every step must pass; what is not met yet stands
# in signoff/pending with its figure.
CI_OUT := build/signoff

.PHONY: ci ci-model ci-function ci-layout ci-routed check-slack check-slack-fault

# The function's sign-off and the testbench run beside the flow, and the
# sign-off of the placed and of the routed design beside the flow's own steps.
# A job in the background is a plain command or a make without flow stages, so
# two makes never write the same stamp. Its log is printed when it has ended.
ci: ci-model
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-function sim > $(CI_OUT)/function.log 2>&1 & job=$$!; \
	$(MAKE) --no-print-directory ci-layout; status=$$?; \
	wait $$job || status=1; \
	echo "== sign-off of the function, and the testbench in the simulator"; \
	cat $(CI_OUT)/function.log; exit $$status

ci-model:
	python3 -m pytest -q -p no:cacheprovider tests

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-layout: place
	@mkdir -p $(CI_OUT)
	@$(SIGNOFF_EARLY) > $(CI_OUT)/early.log 2>&1 & job=$$!; \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fault check-slack check-slack-fault \
	  ci-routed; status=$$?; \
	wait $$job || status=1; \
	echo "== early sign-off of the placed design"; \
	cat $(CI_OUT)/early.log; exit $$status

ci-routed: final report gds
	@$(SIGNOFF_LAYOUT) > $(CI_OUT)/layout.log 2>&1 & job=$$!; \
	$(MAKE) --no-print-directory gds-fault equiv check-routed-slack check-final check-slvt-fault \
	  check-spares check-spares-fault check-spares-gated-fault ci-netsim; status=$$?; \
	wait $$job || status=1; \
	echo "== sign-off of the routed design"; \
	cat $(CI_OUT)/layout.log; exit $$status

check-slack: $(BUILD)/reports/place_timing.txt
	python3 scripts/check_slack.py $< signoff/pending

# Scan shift, memory BIST and unknown outputs on the final netlist, each with
# its planted fault.
ci-netsim: final
	$(MAKE) scan-sim scan-sim-fault bist-sim bist-sim-fault x-check x-check-fault x-check-tdo-fault

# Routed setup at the slow corner and hold at the fast one, on extracted wires.
check-routed-slack: report
	python3 scripts/check_slack.py $(BUILD)/reports/final_timing_slow.txt signoff/pending --key routed_setup_slack
	python3 scripts/check_slack.py $(BUILD)/reports/final_timing_fast.txt signoff/pending --key routed_hold_slack

# The slack check must fail on a report with negative slack and no pending row.
check-slack-fault:
	@mkdir -p $(BUILD)/faults
	@printf 'worst slack max -12.5\n' > $(BUILD)/faults/place_timing.txt
	@: > $(BUILD)/faults/pending
	@if python3 scripts/check_slack.py $(BUILD)/faults/place_timing.txt $(BUILD)/faults/pending; then \
	  echo "check_slack.py passed unlisted negative slack"; exit 1; \
	else \
	  echo "check_slack.py failed on unlisted negative slack, as it should"; \
	fi

# CONTINUOUS INTEGRATION
# The README's test command. Every step must pass; what is not met yet stands
# in signoff/pending with its figure.
CI_OUT := build/signoff

.PHONY: ci ci-model ci-function ci-layout check-slack check-slack-fault

ci: ci-model ci-function sim ci-layout

ci-model:
	python3 -m pytest -q -p no:cacheprovider tests

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-layout: place early check-floorplan check-floorplan-fault check-slack check-slack-fault \
           final report gds gds-fault equiv check-routed-slack check-final check-slvt-fault ci-netsim
	signoff run signoff/$(TOP).toml --only placement,macros,grid,size,structure,routing,rebuilt --out $(CI_OUT)/layout

check-slack: $(BUILD)/reports/place_timing.txt
	python3 scripts/check_slack.py $< signoff/pending

# Scan shift, memory BIST and unknown outputs on the final netlist, each with
# its planted fault.
ci-netsim: final
	$(MAKE) scan-sim scan-sim-fault bist-sim bist-sim-fault x-check x-check-fault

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

# METAL-ONLY ECO
# The folder eco/$(ECO)/ holds the RTL and bench patches, the edit on spares
# and the sign-off configuration of one ECO. The base is the routed and filled
# release in $(ECO_BASE), which is only read and never rebuilt.
ECO         ?= rev4
ECO_DIR     := eco/$(ECO)
ECO_BASE    ?= $(BUILD)
ECO_BUILD   ?= $(BUILD)_$(ECO)
ECO_HASHES  ?= eco/base.sha256
ECO_SRC     := $(ECO_BUILD)/src
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_FAULTS  := $(ECO_BUILD)/faults
ECO_MODES   := func shift capture bist
ECO_CORNERS := slow fast
ECO_REPORTS := $(foreach corner,$(ECO_CORNERS),$(foreach mode,$(ECO_MODES),$(ECO_BUILD)/reports/timing_$(mode)_$(corner).txt))

.PHONY: metal-eco metal-eco-route metal-eco-equiv metal-eco-validate metal-eco-signoff metal-eco-draw metal-eco-windows metal-eco-faults \
        metal-eco-base-fault metal-eco-odb-fault metal-eco-edit-fault metal-eco-markers-fault metal-eco-diff-fault \
        eco-rev4

metal-eco: $(ECO_BUILD)/synth.v $(ECO_BUILD)/final.gds $(ECO_REPORTS)
	@sed -n 2p $(ECO_BUILD)/eco_nets.txt
	@for report in $(ECO_REPORTS); do echo "== $$report"; sed -n '2p; /^EDITED NETS/,/^$$/p' $$report; done

metal-eco-route: $(ECO_SRC)/design.json $(ECO_BUILD)/eco_nets.txt

# BASE
# The base's DEF and GDS are copied, and the copies must have the hashes that
# $(ECO_HASHES) gives. Everything else waits for this check.
$(ECO_BUILD)/base/final.odb: FORCE
	@mkdir -p $(ECO_BUILD)/base
	@for file in final.def final.gds; do \
	  cmp -s $(ECO_BASE)/$$file $(ECO_BUILD)/base/$$file || cp $(ECO_BASE)/$$file $(ECO_BUILD)/base/$$file || exit 1; \
	done
	@cd $(ECO_BUILD)/base && sha256sum --check --strict $(abspath $(ECO_HASHES)) || \
	  { echo "metal ECO: final.def or final.gds of $(ECO_BASE) is not the base that $(ECO_HASHES) names"; exit 1; }
	@cmp -s $(ECO_BASE)/final.odb $@ || cp $(ECO_BASE)/final.odb $@

# PATCHED RTL AND BENCH
# A hunk that does not apply exactly stops the stage.
ECO_PATCH = patch -p1 -d $(ECO_SRC) --batch --fuzz=0 --no-backup-if-mismatch
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))

$(ECO_SRC)/design.json: $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) \
                        scripts/eco_source.py | $(ECO_BUILD)/base/final.odb
	rm -rf $(ECO_SRC)
	python3 scripts/eco_source.py --design $(DESIGN_JSON) --out $(ECO_SRC) --json $@.part
	$(ECO_PATCH) < $(ECO_DIR)/rtl.patch
	$(ECO_PATCH) < $(ECO_DIR)/bench.patch
	mv $@.part $@

# SYNTHESIS OF THE PATCHED RTL
# The sign-off proves the ECO's netlist against it.
ECO_JSON_LIST = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(ECO_SRC)/design.json $(1))

$(ECO_BUILD)/synth.v $(ECO_BUILD)/equiv/report.json: RTL_FILES = $(call ECO_JSON_LIST,files)
$(ECO_BUILD)/synth.v $(ECO_BUILD)/equiv/report.json: RTL_INC = $(call ECO_JSON_LIST,inc)

$(ECO_BUILD)/synth.v: $(ECO_SRC)/design.json tools/synth.tcl constraints/flow.sdc constraints/clocks.sdc \
                      constraints/interfaces.sdc
	rm -rf $(ECO_BUILD)/stages
	$(call run_synth,$(ECO_BUILD))

# EDIT AND REROUTE
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/base/final.odb $(ECO_DIR)/edit.tcl flow/metal_eco.tcl $(FLOW_COMMON)
	$(call run_session,flow/metal_eco.tcl,$(ECO_LOGS)/metal_eco.log,FLOW_BUILD=$(ECO_BUILD) ECO_EDIT=$(ECO_DIR)/edit.tcl THREADS=$(THREADS))

# The router must leave no marker, and the DEF may differ from the base only
# in the wires and connections of signal nets.
$(ECO_BUILD)/eco_nets.txt: $(ECO_BUILD)/final.odb scripts/eco_nets.py
	python3 scripts/eco_nets.py markers --report $(ECO_BUILD)/reports/metal_eco_drc.rpt --log $(ECO_LOGS)/metal_eco.log
	python3 scripts/eco_nets.py diff --base $(ECO_BUILD)/base/final.def --eco $(ECO_BUILD)/final.def \
	  --touched $(ECO_BUILD)/eco_touched.txt --out $@

# GDS
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/eco_nets.txt scripts/def2gds.py flow/settings.tcl
	$(DEF2GDS) --def $(ECO_BUILD)/final.def --out $@

# TIMING
# The functional session of each corner extracts its SPEF, which the other
# modes read.
$(ECO_BUILD)/final_%.spef $(ECO_BUILD)/reports/timing_func_%.txt: $(ECO_BUILD)/eco_nets.txt flow/metal_eco_report.tcl \
                                                                 constraints/func.sdc
	$(call run_session,flow/metal_eco_report.tcl,$(ECO_LOGS)/report_func_$*.log,FLOW_BUILD=$(ECO_BUILD) ECO_MODE=func ECO_CORNER=$* THREADS=$(THREADS))

define eco_report
$(ECO_BUILD)/reports/timing_$(1)_$(2).txt: $(ECO_BUILD)/final_$(2).spef constraints/$(1).sdc
	$$(call run_session,flow/metal_eco_report.tcl,$(ECO_LOGS)/report_$(1)_$(2).log,FLOW_BUILD=$(ECO_BUILD) ECO_MODE=$(1) ECO_CORNER=$(2) THREADS=$(THREADS))
endef
$(foreach mode,$(filter-out func,$(ECO_MODES)),$(foreach corner,$(ECO_CORNERS),$(eval $(call eco_report,$(mode),$(corner)))))

# EQUIVALENCE WITH THE PATCHED RTL
metal-eco-equiv: $(ECO_BUILD)/equiv/report.json

$(ECO_BUILD)/equiv/report.json: $(ECO_BUILD)/synth.v $(ECO_BUILD)/eco_nets.txt
	$(call run_equiv,$(ECO_BUILD)/final.v,$(ECO_BUILD)/equiv,$(realpath $(ECO_BUILD))/stages)

# SIGN-OFF
# The ECO's configuration is validated first. The run goes to ECO_SIGNOFF_OUT. ECO_SIGNOFF_ARGS takes --record, --seed or
# --only. When the ECO's GDS has the same hash after the run as before it, the
# hash is written into the out folder as final_gds.sha256, which ties the
# run's DRC draw to that GDS.
ECO_SIGNOFF_ARGS ?=
ECO_SIGNOFF_OUT  ?= $(ECO_BUILD)/signoff

metal-eco-validate:
	signoff validate $(ECO_DIR)/signoff.toml

metal-eco-signoff: $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v | metal-eco-validate
	@before=$$(sha256sum < $(ECO_BUILD)/final.gds | cut -d' ' -f1); \
	signoff run $(ECO_DIR)/signoff.toml -D base=$(ECO_BASE) -D eco=$(ECO_BUILD) -j $(SIGNOFF_JOBS) \
	  --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_ARGS); verdict=$$?; \
	after=$$(sha256sum < $(ECO_BUILD)/final.gds | cut -d' ' -f1); \
	if [ -d $(ECO_SIGNOFF_OUT) ] && [ "$$before" = "$$after" ]; then echo "$$after" > $(ECO_SIGNOFF_OUT)/final_gds.sha256; \
	else echo "metal ECO: $(ECO_BUILD)/final.gds changed during the sign-off"; exit 1; fi; \
	exit $$verdict

# A further DRC draw of the ECO's GDS: ECO_SEED=N, into $(ECO_BUILD)/drc_seedN.
ECO_SEED ?=

metal-eco-draw:
	@test -n "$(ECO_SEED)" || { echo "metal-eco-draw needs ECO_SEED=N"; exit 1; }
	$(MAKE) --no-print-directory metal-eco-signoff ECO=$(ECO) ECO_SIGNOFF_OUT=$(ECO_BUILD)/drc_seed$(ECO_SEED) \
	  ECO_SIGNOFF_ARGS="--only drc --seed $(ECO_SEED)"

# DRC WINDOWS
# The windows that the rerouted wires cross, and which of the sign-off's DRC
# draws covered each. ECO_DRAWS lists NAME=FOLDER, each the out folder of a
# sign-off run whose drc passed on this GDS: by default the sign-off's own
# draw and every drc_seedN folder of the ECO.
ECO_DRAWS ?= default=$(ECO_SIGNOFF_OUT) $(foreach folder,$(wildcard $(ECO_BUILD)/drc_seed*),$(subst drc_,,$(notdir $(folder)))=$(folder))

# ECO_PROBES lists NAME=FOLDER of draws that have only cut their windows, to
# see which crossed windows they would check; a probe checks nothing.
ECO_PROBES ?=

metal-eco-windows: $(ECO_BUILD)/eco_nets.txt
	$(PYTHON_EXE) scripts/eco_windows.py --def $(ECO_BUILD)/final.def --gds $(ECO_BUILD)/final.gds \
	  --nets $(ECO_BUILD)/eco_nets.txt $(foreach draw,$(ECO_DRAWS),--draw $(draw)) \
	  $(foreach probe,$(ECO_PROBES),--probe $(probe)) --out $(ECO_BUILD)/reports/drc_windows.txt

# PLANTED FAULTS
metal-eco-faults: metal-eco-base-fault metal-eco-odb-fault metal-eco-edit-fault metal-eco-markers-fault \
                  metal-eco-diff-fault

# The stage must stop at the hash check on a base whose DEF has one cell
# moved by one site.
metal-eco-base-fault:
	@rm -rf $(ECO_FAULTS)/moved_cell $(ECO_FAULTS)/moved_cell_eco
	@mkdir -p $(ECO_FAULTS)/moved_cell
	awk '/^UNITS DISTANCE MICRONS/ { site = 0.054 * $$4 } \
	     /^COMPONENTS/ { inside = 1 } \
	     inside && !done && / \+ (PLACED|FIRM) \( / { \
	       for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += site; done = 1; break } } \
	     { print }' $(ECO_BASE)/final.def > $(ECO_FAULTS)/moved_cell/final.def
	@if cmp -s $(ECO_FAULTS)/moved_cell/final.def $(ECO_BASE)/final.def; then echo "no cell was moved"; exit 1; fi
	@ln -s $(abspath $(ECO_BASE))/final.gds $(abspath $(ECO_BASE))/final.odb $(ECO_FAULTS)/moved_cell/
	@if $(MAKE) --no-print-directory metal-eco-route ECO=$(ECO) ECO_BASE=$(ECO_FAULTS)/moved_cell \
	    ECO_BUILD=$(ECO_FAULTS)/moved_cell_eco > $(ECO_FAULTS)/moved_cell.log 2>&1; then \
	  echo "the metal ECO ran on a base with a moved cell"; exit 1; \
	elif grep -q "^final.def: FAILED" $(ECO_FAULTS)/moved_cell.log && \
	     grep -q "is not the base that" $(ECO_FAULTS)/moved_cell.log; then \
	  grep -E "FAILED|not the base" $(ECO_FAULTS)/moved_cell.log; \
	  echo "the metal ECO stopped at the hash check on a moved cell, as it should"; \
	else \
	  cat $(ECO_FAULTS)/moved_cell.log; echo "the metal ECO failed for another reason"; exit 1; \
	fi

# The session must refuse a database that does not give the checked DEF: here
# the ECO's own database in place of the base's.
metal-eco-odb-fault: $(ECO_BUILD)/eco_nets.txt
	@rm -rf $(ECO_FAULTS)/other_odb
	@mkdir -p $(ECO_FAULTS)/other_odb/base
	@ln -s $(abspath $(ECO_BUILD))/base/final.def $(ECO_FAULTS)/other_odb/base/final.def
	@ln -s $(abspath $(ECO_BUILD))/final.odb $(ECO_FAULTS)/other_odb/base/final.odb
	@if $(MAKE) --no-print-directory ECO=$(ECO) ECO_BUILD=$(ECO_FAULTS)/other_odb -o $(ECO_FAULTS)/other_odb/base/final.odb \
	    $(ECO_FAULTS)/other_odb/final.odb > $(ECO_FAULTS)/other_odb.log 2>&1; then \
	  echo "the metal ECO took a database that is not the checked base"; exit 1; \
	elif grep -q "does not give base/final.def" $(ECO_FAULTS)/other_odb/logs/metal_eco.log; then \
	  echo "the metal ECO refused a database that does not give the checked DEF, as it should"; \
	else \
	  cat $(ECO_FAULTS)/other_odb.log; echo "the metal ECO failed for another reason"; exit 1; \
	fi

# The edit must stop when it finds its work done: here it runs again on the
# ECO's own database.
metal-eco-edit-fault: $(ECO_BUILD)/eco_nets.txt
	@rm -rf $(ECO_FAULTS)/edited
	@mkdir -p $(ECO_FAULTS)/edited/base
	@ln -s $(abspath $(ECO_BUILD))/final.def $(abspath $(ECO_BUILD))/final.odb $(ECO_FAULTS)/edited/base/
	@if $(MAKE) --no-print-directory ECO=$(ECO) ECO_BUILD=$(ECO_FAULTS)/edited -o $(ECO_FAULTS)/edited/base/final.odb \
	    $(ECO_FAULTS)/edited/final.odb > $(ECO_FAULTS)/edited.log 2>&1; then \
	  echo "the edit ran twice"; exit 1; \
	elif grep -q "so the edit has been made" $(ECO_FAULTS)/edited/logs/metal_eco.log; then \
	  grep -o "edit $(ECO): .*" $(ECO_FAULTS)/edited/logs/metal_eco.log | head -1; \
	  echo "the edit stopped on its own result, as it should"; \
	else \
	  cat $(ECO_FAULTS)/edited.log; echo "the edit failed for another reason"; exit 1; \
	fi

# The marker check must fail on a router report with one short.
metal-eco-markers-fault: $(ECO_BUILD)/eco_nets.txt
	@mkdir -p $(ECO_FAULTS)
	@printf 'violation type: Short\n\tsrcs: net:spare_g00_tie_1 net:VSS\n\tbbox = ( 258.1, 35.1 ) - ( 258.2, 35.2 ) on Layer M2\n' \
	  > $(ECO_FAULTS)/short.rpt
	@if python3 scripts/eco_nets.py markers --report $(ECO_FAULTS)/short.rpt --log $(ECO_LOGS)/metal_eco.log \
	    > $(ECO_FAULTS)/short.log; then \
	  echo "eco_nets.py passed a router report with a short"; exit 1; \
	elif grep -q "^FAIL  the router left 1 markers" $(ECO_FAULTS)/short.log; then \
	  cat $(ECO_FAULTS)/short.log; echo "eco_nets.py failed on the short, as it should"; \
	else \
	  cat $(ECO_FAULTS)/short.log; echo "eco_nets.py failed for another reason"; exit 1; \
	fi

# The DEF comparison must fail on an ECO DEF with one cell moved by one site.
metal-eco-diff-fault: $(ECO_BUILD)/eco_nets.txt
	@mkdir -p $(ECO_FAULTS)
	awk '/^UNITS DISTANCE MICRONS/ { site = 0.054 * $$4 } \
	     /^COMPONENTS/ { inside = 1 } \
	     inside && !done && / \+ (PLACED|FIRM) \( / { \
	       for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += site; done = 1; break } } \
	     { print }' $(ECO_BUILD)/final.def > $(ECO_FAULTS)/moved_cell_eco.def
	@if python3 scripts/eco_nets.py diff --base $(ECO_BUILD)/base/final.def --eco $(ECO_FAULTS)/moved_cell_eco.def \
	    --touched $(ECO_BUILD)/eco_touched.txt --out $(ECO_FAULTS)/moved_cell_nets.txt > $(ECO_FAULTS)/moved_cell_diff.log; then \
	  echo "eco_nets.py passed an ECO with a moved cell"; exit 1; \
	elif grep -q "^FAIL  .* outside its signal nets, in COMPONENTS" $(ECO_FAULTS)/moved_cell_diff.log; then \
	  cat $(ECO_FAULTS)/moved_cell_diff.log; echo "eco_nets.py failed on the moved cell, as it should"; \
	else \
	  cat $(ECO_FAULTS)/moved_cell_diff.log; echo "eco_nets.py failed for another reason"; exit 1; \
	fi

# DRY RUN
# Revision 3 to 4 on the release: the stage, its faults, the proof against the
# patched RTL, the sign-off (ECO_SIGNOFF_ARGS=--record to renew its row) and
# the DRC windows of the rerouted wires with the draws that covered them.
# Further draws: make metal-eco-draw ECO=rev4 ECO_SEED=N, then
# make metal-eco-windows ECO=rev4. The dry run of revision 3, on release 1.1,
# runs only on that release's commits.
eco-rev4:
	$(MAKE) --no-print-directory metal-eco metal-eco-faults metal-eco-equiv ECO=rev4
	$(MAKE) --no-print-directory metal-eco-signoff ECO=rev4
	$(MAKE) --no-print-directory metal-eco-windows ECO=rev4

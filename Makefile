include tools/tools.mk
include tools/sim.mk
include tools/netsim.mk
include tools/power.mk

TOP         := suhl_sde
BUILD       ?= build/$(TOP)
LOGS        := $(BUILD)/logs
STAMPS      := $(BUILD)/stamps
DESIGN_JSON ?= design.json
LANES       ?=

# RTL
# The file list is design.json's own.
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INC   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"]))' $(DESIGN_JSON))

export FLOW_BUILD := $(BUILD)

.PHONY: all synth floorplan place early equiv check-floorplan check-floorplan-fault check-final check-slvt-fault clean FORCE
all: final

# HASH STAMPS
# A stamp holds the hashes of a stage's inputs and settings, and is written
# only when they change, so a stage runs again only on new content.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl \
                constraints/flow.sdc constraints/clocks.sdc constraints/interfaces.sdc

synth: $(BUILD)/synth.v

$(STAMPS)/synth.hash: FORCE
	$(call stamp,$(SYNTH_INPUTS),LANES=$(LANES) VT=$(SYNTH_VT))

$(BUILD)/synth.v: $(STAMPS)/synth.hash
	rm -rf $(BUILD)/stages
	$(call run_synth,$(BUILD))

# LAYOUT STAGES
# Each stage reads the database of the one before and saves its own.
FLOW_COMMON := flow/common.tcl flow/settings.tcl constraints/flow.sdc constraints/clocks.sdc \
               constraints/interfaces.sdc
FLOORPLAN_STAGES := floorplan macros pins taps pdn
PLACE_STAGES     := scan_swap global_place scan_stitch spares detail_place
STAGES           := $(FLOORPLAN_STAGES) $(PLACE_STAGES)

define flow_stage
$(STAMPS)/$(1).hash: FORCE $(2)
	$$(call stamp,flow/$(1).tcl $(FLOW_COMMON) $(2),THREADS=$(THREADS))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).hash
	$$(call run_stage,$(1),$(LOGS))
endef

previous_floorplan    := $(BUILD)/synth.v
previous_macros       := $(BUILD)/floorplan.odb
previous_pins         := $(BUILD)/macros.odb
previous_taps         := $(BUILD)/pins.odb
previous_pdn          := $(BUILD)/taps.odb
previous_scan_swap    := $(BUILD)/pdn.odb
previous_global_place := $(BUILD)/scan_swap.odb
previous_scan_stitch  := $(BUILD)/global_place.odb
previous_spares       := $(BUILD)/scan_stitch.odb
previous_detail_place := $(BUILD)/spares.odb
$(foreach stage,$(STAGES),$(eval $(call flow_stage,$(stage),$(previous_$(stage)))))

floorplan: $(BUILD)/pdn.odb

# PLACED DESIGN AND ITS TIMING
place: $(BUILD)/reports/place_timing.txt

$(STAMPS)/report_place.hash: FORCE $(BUILD)/detail_place.odb
	$(call stamp,flow/report_place.tcl $(FLOW_COMMON) constraints/func.sdc $(BUILD)/detail_place.odb,)

$(BUILD)/reports/place_timing.txt: $(STAMPS)/report_place.hash
	$(call run_stage,report_place,$(LOGS))
	@head -2 $@

# CLOCK TREE, ROUTING, ECO AND FILL
# These stages time the slow and the fast corner, in the functional mode.
ROUTE_COMMON := $(FLOW_COMMON) flow/clock_settings.tcl constraints/func.sdc constraints/shift.sdc
ROUTE_STAGES := cts global_route detail_route eco eco_shift finish

define route_stage
$(STAMPS)/$(1).hash: FORCE $(2)
	$$(call stamp,flow/$(1).tcl $(ROUTE_COMMON) $(2),THREADS=$(THREADS))

$(3): $(STAMPS)/$(1).hash
	$$(call run_stage,$(1),$(LOGS))
endef

$(eval $(call route_stage,cts,$(BUILD)/detail_place.odb,$(BUILD)/cts.odb))
$(eval $(call route_stage,global_route,$(BUILD)/cts.odb,$(BUILD)/groute.odb))
$(eval $(call route_stage,detail_route,$(BUILD)/groute.odb,$(BUILD)/route.odb))
$(eval $(call route_stage,eco,$(BUILD)/route.odb,$(BUILD)/eco.odb))
$(eval $(call route_stage,eco_shift,$(BUILD)/eco.odb,$(BUILD)/eco_shift.odb))
$(eval $(call route_stage,finish,$(BUILD)/eco_shift.odb,$(BUILD)/final.odb))

.PHONY: cts groute route eco final report
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb

# Setup at the slow corner and hold at the fast one, each in a session of its
# own, on extracted wires.
report: $(BUILD)/reports/final_timing_slow.txt $(BUILD)/reports/final_timing_fast.txt

.PRECIOUS: $(STAMPS)/report_%.hash
$(STAMPS)/report_%.hash: FORCE $(BUILD)/final.odb
	$(call stamp,flow/report_final.tcl flow/report_$*.tcl $(FLOW_COMMON) constraints/func.sdc $(BUILD)/final.odb,)

$(BUILD)/reports/final_timing_%.txt: $(STAMPS)/report_%.hash
	$(call run_stage,report_$*,$(LOGS))
	@head -2 $@

# HAND-OFF VIEWS
# Everything that chip integration takes lands in handoff/: the GDS, the LEF
# abstract, a Liberty view and the SPEF of each corner, the final netlist, the
# constraints of every mode as the sign-off resolves them at each corner, the
# pin order, the scan chains, the table of spare cells and revision ties for
# metal changes, and a manifest with the size and hash of each file. Each
# Liberty view is written in a session of its own.
HANDOFF         := $(BUILD)/handoff
HANDOFF_MODES   := func shift capture bist
HANDOFF_CORNERS := slow fast
HANDOFF_FILES   := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef \
                     $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode)_$(corner).sdc)) \
                   $(HANDOFF)/$(TOP)_pins.txt $(HANDOFF)/$(TOP)_scan.txt $(HANDOFF)/$(TOP)_spares.txt

.PHONY: handoff check-pin-order check-views check-views-fault
handoff: $(HANDOFF)/manifest.toml check-pin-order check-views check-views-fault

$(HANDOFF)/manifest.toml: $(HANDOFF_FILES) FORCE
	python3 scripts/handoff.py manifest --design $(TOP) --build $(BUILD) --out $@ $(HANDOFF_FILES)

.PRECIOUS: $(STAMPS)/handoff_%.hash
$(STAMPS)/handoff_%.hash: FORCE $(BUILD)/reports/final_timing_%.txt
	$(call stamp,flow/handoff.tcl flow/handoff_$*.tcl $(FLOW_COMMON) constraints/func.sdc $(BUILD)/final.odb $(BUILD)/final_$*.spef,)

$(HANDOFF)/$(TOP)_%.lib: $(STAMPS)/handoff_%.hash
	$(call run_stage,handoff_$*,$(LOGS))

# The slow corner's session writes the abstract too.
$(HANDOFF)/$(TOP).lef: $(HANDOFF)/$(TOP)_slow.lib

# One session for each mode and corner, as the sign-off times them.
define handoff_sdc
$(STAMPS)/handoff_sdc_$(1)_$(2).hash: FORCE $(BUILD)/reports/final_timing_$(2).txt
	$$(call stamp,flow/handoff_sdc.tcl $(FLOW_COMMON) constraints/$(1).sdc $(BUILD)/final.odb $(BUILD)/final_$(2).spef,)

$(HANDOFF)/$(TOP)_$(1)_$(2).sdc: $(STAMPS)/handoff_sdc_$(1)_$(2).hash
	$$(call run_session,flow/handoff_sdc.tcl,$(LOGS)/handoff_sdc_$(1)_$(2).log,HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

$(HANDOFF)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(BUILD)/final.odb
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/final.v $@

$(HANDOFF)/$(TOP)_%.spef: $(BUILD)/reports/final_timing_%.txt
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/final_$*.spef $@

$(HANDOFF)/$(TOP)_pins.txt: $(BUILD)/scan_stitch.odb
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/pin_order.txt $@

$(HANDOFF)/$(TOP)_scan.txt: $(BUILD)/final.odb scripts/handoff.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff.py scan --record $(BUILD)/scan_chains.txt --netlist $(BUILD)/final.v --out $@

$(HANDOFF)/$(TOP)_spares.txt: $(BUILD)/final.odb scripts/handoff.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff.py spares --def $(BUILD)/final.def --out $@

# PIN ORDER
# The pins stage writes pin_order.txt, and the scan stitch writes it again
# after it has moved scan pins under their slices. The sign-off holds the
# committed copy flow/pin_order.txt equal to it, as it holds every committed
# view.
check-pin-order: $(BUILD)/scan_stitch.odb
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --only rebuilt --out build/signoff/rebuilt

# VIEW CHECK
# The boundary of the functional constraints is timed on the final netlist
# with its SPEF, and through each Liberty view in a wrapper that puts a
# register and the port's driver or load on every port. Setup and hold at the
# inputs and clock to output at the outputs must agree within the tolerance.
# Weak HB1xp67 port buffers a few um from their pins gave up to 10.7 ps on
# run 18; with BUFx2 buffers held by the pins the largest was 2.6 ps (run 19).
VIEWS             := $(BUILD)/views
VIEW_TOLERANCE_PS := 6
VIEW_WRAPPER      := VIEW_NETLIST=$(VIEWS)/$(TOP)_views.v VIEW_SDC=$(VIEWS)/$(TOP)_views.sdc

check-views: $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/block_$(corner).txt $(VIEWS)/view_$(corner).txt)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/check_views.py compare --block $(VIEWS)/block_$$corner.txt --view $(VIEWS)/view_$$corner.txt \
	    --tolerance $(VIEW_TOLERANCE_PS) --out $(VIEWS)/check_$$corner.txt || status=1; \
	done; exit $$status

$(VIEWS)/$(TOP)_views.v: $(HANDOFF)/$(TOP)_slow.lib $(HANDOFF)/$(TOP)_func_slow.sdc $(BUILD)/final.odb scripts/check_views.py
	@mkdir -p $(VIEWS)
	python3 scripts/check_views.py wrapper --netlist $(BUILD)/final.v --lib $(HANDOFF)/$(TOP)_slow.lib \
	  --sdc $(HANDOFF)/$(TOP)_func_slow.sdc --top $(TOP) --out-netlist $@ --out-sdc $(VIEWS)/$(TOP)_views.sdc

.PRECIOUS: $(STAMPS)/view_block_%.hash $(STAMPS)/view_lib_%.hash
$(STAMPS)/view_block_%.hash: FORCE $(BUILD)/reports/final_timing_%.txt
	$(call stamp,flow/view_timing.tcl $(FLOW_COMMON) constraints/func.sdc $(BUILD)/final.odb $(BUILD)/final_$*.spef,)

$(VIEWS)/block_%.txt: $(STAMPS)/view_block_%.hash
	$(call run_session,flow/view_timing.tcl,$(LOGS)/view_block_$*.log,VIEW_SIDE=block VIEW_CORNER=$* VIEW_OUT=$@)

$(STAMPS)/view_lib_%.hash: FORCE $(HANDOFF)/$(TOP)_%.lib $(VIEWS)/$(TOP)_views.v
	$(call stamp,flow/view_timing.tcl flow/settings.tcl $(HANDOFF)/$(TOP)_$*.lib $(VIEWS)/$(TOP)_views.v $(VIEWS)/$(TOP)_views.sdc,)

$(VIEWS)/view_%.txt: $(STAMPS)/view_lib_%.hash
	$(call run_session,flow/view_timing.tcl,$(LOGS)/view_lib_$*.log,VIEW_SIDE=view VIEW_CORNER=$* VIEW_OUT=$@ VIEW_LIB=$(HANDOFF)/$(TOP)_$*.lib $(VIEW_WRAPPER))

# The check must fail on the fast view timed in place of the slow one.
SWAPPED_VIEW := VIEW_SIDE=view VIEW_CORNER=slow VIEW_OUT=$(BUILD)/faults/swapped_view.txt \
                VIEW_LIB=$(HANDOFF)/$(TOP)_fast.lib $(VIEW_WRAPPER)

check-views-fault: $(VIEWS)/block_slow.txt $(VIEWS)/$(TOP)_views.v $(HANDOFF)/$(TOP)_fast.lib
	@mkdir -p $(BUILD)/faults
	$(call run_session,flow/view_timing.tcl,$(BUILD)/faults/swapped_view.log,$(SWAPPED_VIEW))
	@if python3 scripts/check_views.py compare --block $(VIEWS)/block_slow.txt --view $(BUILD)/faults/swapped_view.txt \
	    --tolerance $(VIEW_TOLERANCE_PS) --out $(BUILD)/faults/swapped_view_check.txt > $(BUILD)/faults/swapped_view_check.log; then \
	  echo "check_views.py passed the fast view in place of the slow one"; exit 1; \
	elif grep -q "^FAIL  slow .* difference" $(BUILD)/faults/swapped_view_check.log; then \
	  tail -2 $(BUILD)/faults/swapped_view_check.log; \
	  echo "check_views.py failed on the swapped view, as it should"; \
	else \
	  cat $(BUILD)/faults/swapped_view_check.log; echo "check_views.py failed for another reason"; exit 1; \
	fi

# GDS
# The merge reads final.def, which the finish stage writes beside final.odb.
PYTHON_EXE ?= python3
DEF2GDS = $(PYTHON_EXE) scripts/def2gds.py --settings flow/settings.tcl

.PHONY: gds gds-fault
gds: $(BUILD)/final.gds

$(STAMPS)/gds.hash: FORCE $(BUILD)/final.odb
	$(call stamp,scripts/def2gds.py flow/settings.tcl $(BUILD)/final.def,)

$(BUILD)/final.gds: $(STAMPS)/gds.hash
	$(DEF2GDS) --def $(BUILD)/final.def --out $@

# The merge must refuse a DEF in which one cell has a master with no layout.
gds-fault: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/faults
	awk '/^COMPONENTS/ { inside = 1 } \
	     inside && !done && $$1 == "-" && $$3 ~ /_ASAP7_75t_R$$/ { $$3 = $$3 "_UNDRAWN"; done = 1 } \
	     { print }' $(BUILD)/final.def > $(BUILD)/faults/undrawn_cell.def
	@if $(DEF2GDS) --def $(BUILD)/faults/undrawn_cell.def --out $(BUILD)/faults/undrawn_cell.gds \
	    2> $(BUILD)/faults/undrawn_cell.log; then \
	  echo "def2gds.py merged a cell that has no layout"; exit 1; \
	elif grep -q "_UNDRAWN (1 placed) has no layout" $(BUILD)/faults/undrawn_cell.log; then \
	  echo "def2gds.py refused the cell with no layout, as it should"; \
	else \
	  cat $(BUILD)/faults/undrawn_cell.log; echo "def2gds.py failed for another reason"; exit 1; \
	fi

# SIGN-OFF
# The routed design and its GDS, the floorplan and scan checks on the placed
# and the routed design, then every check of the sign-off beside the project's
# own checks on the final netlist and the power of both workloads. The
# sign-off runs once for each workload's variant, one after the other.
# Those read only finished files of the build, so they run in the background.
# Outside ci, because the whole sign-off takes over an hour at full size.
# SIGNOFF_ARGS takes --record or --release. Six jobs peaked at about 12 GB.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 6
OWN_CHECKS = scan-sim scan-sim-fault bist-sim bist-sim-fault x-check x-check-fault x-check-tdo-fault power power-fault

.PHONY: signoff
signoff: final report gds gds-fault check-routed-slack check-floorplan check-floorplan-fault check-final \
         check-slvt-fault check-spares check-spares-fault check-spares-gated-fault handoff
	@mkdir -p $(BUILD)/logs
	@$(MAKE) --no-print-directory $(OWN_CHECKS) > $(BUILD)/logs/own_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); stream=$$?; \
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -D workload=bist -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); bist=$$?; \
	wait $$checks; own=$$?; \
	grep -E "PASS|FAIL|as it should|mW" $(BUILD)/logs/own_checks.log; \
	echo "own checks: exit $$own, log $(BUILD)/logs/own_checks.log"; \
	test $$stream -eq 0 && test $$bist -eq 0 && test $$own -eq 0

# CHECKS
SIGNOFF_EARLY  = signoff run signoff/$(TOP).toml -D build=$(BUILD) -j $(THREADS) --early $(BUILD)/detail_place.def \
                 --out build/signoff/early
SIGNOFF_LAYOUT = signoff run signoff/$(TOP).toml -D build=$(BUILD) --only placement,macros,grid,size,structure,routing,rebuilt \
                 --out build/signoff/layout

early: $(BUILD)/detail_place.odb
	$(SIGNOFF_EARLY)

equiv: $(BUILD)/final.odb
	$(call run_equiv,$(BUILD)/final.v,$(BUILD)/equiv,$(realpath $(BUILD))/stages)

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(BUILD)/floorplan.json

check-floorplan: $(BUILD)/detail_place.odb
	$(CHECK_FLOORPLAN) --def $(BUILD)/detail_place.def

# The routed and filled design, behind the clock tree: the same targets and
# the SLVT share after every repair.
check-final: $(BUILD)/final.odb
	$(CHECK_FLOORPLAN) --routed --def $(BUILD)/final.def

# The checker must fail on a final DEF whose logic cells are all SLVT.
check-slvt-fault: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/faults
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(BUILD)/final.def > $(BUILD)/faults/all_slvt.def
	@if $(CHECK_FLOORPLAN) --routed --def $(BUILD)/faults/all_slvt.def > $(BUILD)/faults/all_slvt.log; then \
	  echo "check_floorplan.py passed a design of SLVT cells only"; exit 1; \
	elif grep -q "FAIL  SLVT share" $(BUILD)/faults/all_slvt.log; then \
	  echo "check_floorplan.py failed on the SLVT share, as it should"; \
	else \
	  cat $(BUILD)/faults/all_slvt.log; echo "check_floorplan.py failed for another reason"; exit 1; \
	fi

# The checker must fail on a placed DEF with one line-buffer macro turned, on
# one with a wider die, and on two with a lockup latch bypassed: one between
# clk and tck, and one between reg_clk behind its clock gate and a lane's
# gated clk branch. The second fails only if reg_clk is kept apart from the
# gated branches of clk. A fault with a .expect file must fail on that line.
FLOORPLAN_FAULTS := rotated_macro wider_die bypassed_lockup bypassed_register_lockup

check-floorplan-fault: $(BUILD)/detail_place.odb
	@for fault in $(FLOORPLAN_FAULTS); do \
	  sed -f tests/floorplan/$$fault.sed $(BUILD)/detail_place.def > $(BUILD)/$$fault.def; \
	  if cmp -s $(BUILD)/$$fault.def $(BUILD)/detail_place.def; then \
	    echo "tests/floorplan/$$fault.sed changed nothing"; exit 1; \
	  elif $(CHECK_FLOORPLAN) --def $(BUILD)/$$fault.def > $(BUILD)/$$fault.log; then \
	    echo "check_floorplan.py passed $$fault"; exit 1; \
	  elif [ -f tests/floorplan/$$fault.expect ] && ! grep -q -F -f tests/floorplan/$$fault.expect $(BUILD)/$$fault.log; then \
	    cat $(BUILD)/$$fault.log; echo "check_floorplan.py failed on $$fault for another reason"; exit 1; \
	  else \
	    grep FAIL $(BUILD)/$$fault.log; echo "check_floorplan.py failed on $$fault, as it should"; \
	  fi; \
	done

# Margins of the functional ports beyond their budgets on the routed design,
# setup at the slow corner and hold at the fast one, one session each, for
# the integration notes.
.PHONY: port-slack
port-slack: $(BUILD)/final.odb
	$(call run_session,scripts/port_slack.tcl,$(BUILD)/reports/port_slack_slow.txt,FLOW_BUILD=$(BUILD) PORT_CORNER=slow)
	$(call run_session,scripts/port_slack.tcl,$(BUILD)/reports/port_slack_fast.txt,FLOW_BUILD=$(BUILD) PORT_CORNER=fast)

# The scan enable's slack and insertion delay in the shift mode, at both
# corners, for the integration notes.
.PHONY: scan-en-timing
scan-en-timing: $(BUILD)/final.odb
	$(call run_session,scripts/scan_en_timing.tcl,$(BUILD)/reports/scan_en_slow.txt,FLOW_BUILD=$(BUILD) PORT_CORNER=slow)
	$(call run_session,scripts/scan_en_timing.tcl,$(BUILD)/reports/scan_en_fast.txt,FLOW_BUILD=$(BUILD) PORT_CORNER=fast)
	@grep -h "^scan_en\|^worst\|^insertion" $(BUILD)/reports/scan_en_slow.txt $(BUILD)/reports/scan_en_fast.txt

# Further DRC draws of the release's GDS: SEED=N into build/signoff/drc_seedN,
# with the GDS's hash written beside the run when it did not change during it.
# drc-windows lists each draw's windows and those that no draw checked.
SEED ?=
DRC_DRAWS ?= $(foreach folder,$(wildcard build/signoff/drc_seed*),$(subst drc_,,$(notdir $(folder)))=$(folder))

.PHONY: drc-draw drc-windows
drc-draw: $(BUILD)/final.gds
	@test -n "$(SEED)" || { echo "drc-draw needs SEED=N"; exit 1; }
	@before=$$(sha256sum < $(BUILD)/final.gds | cut -d' ' -f1); \
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --only drc --seed $(SEED) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/drc_seed$(SEED); verdict=$$?; \
	after=$$(sha256sum < $(BUILD)/final.gds | cut -d' ' -f1); \
	if [ "$$before" = "$$after" ]; then echo "$$after" > build/signoff/drc_seed$(SEED)/final_gds.sha256; \
	else echo "drc-draw: $(BUILD)/final.gds changed during the draw"; exit 1; fi; exit $$verdict

drc-windows:
	cd scripts && $(PYTHON_EXE) drc_draws.py --def $(abspath $(BUILD))/final.def --gds $(abspath $(BUILD))/final.gds \
	  $(foreach draw,$(DRC_DRAWS),--draw $(firstword $(subst =, ,$(draw)))=$(abspath $(lastword $(subst =, ,$(draw))))) \
	  --out $(abspath $(BUILD))/reports/drc_windows.txt

# The list must refuse a draw that read another GDS: here the DEF stands in
# for the GDS, so that no draw's hash matches.
.PHONY: drc-windows-fault
drc-windows-fault:
	@mkdir -p $(BUILD)/faults
	@if cd scripts && $(PYTHON_EXE) drc_draws.py --def $(abspath $(BUILD))/final.def --gds $(abspath $(BUILD))/final.def \
	    $(foreach draw,$(DRC_DRAWS),--draw $(firstword $(subst =, ,$(draw)))=$(abspath $(lastword $(subst =, ,$(draw))))) \
	    --out $(abspath $(BUILD))/faults/drc_windows.txt > $(abspath $(BUILD))/faults/drc_windows.log 2>&1; then \
	  echo "drc_draws.py took draws of another GDS"; exit 1; \
	elif grep -q "read another GDS" $(abspath $(BUILD))/faults/drc_windows.log; then \
	  echo "drc_draws.py refused the draws of another GDS, as it should"; \
	else cat $(abspath $(BUILD))/faults/drc_windows.log; echo "drc_draws.py failed for another reason"; exit 1; fi

# Spare groups and revision ties of the routed design.
.PHONY: check-spares check-spares-fault check-spares-gated-fault
CHECK_SPARES = python3 scripts/check_spares.py --settings flow/settings.tcl --record $(BUILD)/scan_chains.txt

check-spares: $(BUILD)/final.odb
	$(CHECK_SPARES) --def $(BUILD)/final.def

# The checker must fail on a final DEF with one input of group 41 moved to a
# tie net of group 42.
check-spares-fault: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/faults
	sed -f tests/spares/moved_input.sed $(BUILD)/final.def > $(BUILD)/faults/moved_input.def
	@if cmp -s $(BUILD)/faults/moved_input.def $(BUILD)/final.def; then \
	  echo "tests/spares/moved_input.sed changed nothing"; exit 1; \
	elif $(CHECK_SPARES) --def $(BUILD)/faults/moved_input.def > $(BUILD)/faults/moved_input.log; then \
	  echo "check_spares.py passed a spare input on the tie of another group"; exit 1; \
	elif grep -q "^FAIL  spare inputs tied: .*spare_g41_NAND2xp5_1 B on spare_g42_tie_1" $(BUILD)/faults/moved_input.log; then \
	  grep "^FAIL  spare inputs tied" $(BUILD)/faults/moved_input.log; \
	  echo "check_spares.py failed on the moved spare input, as it should"; \
	else \
	  cat $(BUILD)/faults/moved_input.log; echo "check_spares.py failed for another reason"; exit 1; \
	fi

# The checker must fail on a final DEF in which the whole clk tree hangs off
# the output of the clock gate u_lanes.u_select_icg, which then takes its
# clock from the clk pin, so that no group has an ungated clk leaf.
check-spares-gated-fault: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/faults
	sed -f tests/spares/gated_leaves.sed $(BUILD)/final.def > $(BUILD)/faults/gated_leaves.def
	@if cmp -s $(BUILD)/faults/gated_leaves.def $(BUILD)/final.def; then \
	  echo "tests/spares/gated_leaves.sed changed nothing"; exit 1; \
	elif $(CHECK_SPARES) --def $(BUILD)/faults/gated_leaves.def > $(BUILD)/faults/gated_leaves.log; then \
	  echo "check_spares.py passed a group without an ungated clk leaf in reach"; exit 1; \
	elif grep -q "^FAIL  spare clock reach: 0 of 81 groups .*; 0 ungated leaves" $(BUILD)/faults/gated_leaves.log; then \
	  grep "^FAIL  spare clock reach" $(BUILD)/faults/gated_leaves.log; \
	  echo "check_spares.py failed on the gated clock leaves, as it should"; \
	else \
	  cat $(BUILD)/faults/gated_leaves.log; echo "check_spares.py failed for another reason"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
include ci.mk
include eco.mk

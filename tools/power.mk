# POWER OF THE WORKLOADS
NETLIST       ?= $(BUILD)/final.v
POWER_DB      ?= $(BUILD)/final.odb
POWER_DIR     ?= $(BUILD)/power
POWER_KIT_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_SECONDS ?= 2700
POWER_FAULTS  = $(POWER_DIR)/faults

# The bench of design.json, its SRAM models and the dump top beside it.
POWER_BENCH := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON)) \
               tb/netlist/power_dump.sv

# Locked per-macro power of the limits file, as "name mW" pairs.
POWER_MACRO_MW = $(shell python3 -c 'import tomllib, sys; power = tomllib.load(open(sys.argv[1], "rb"))["power"]; print(" ".join(f"{name} {mw}" for name, mw in power["macro_mw"].items()))' signoff/suhl_sde.limits.toml)

# Streaming: one row period of 3,856 cycles once the third output row has
# begun, with input and output busy. BIST: 2,500 of the 2,560 cycles of the
# first March C- run.
POWER_WORKLOAD_ARGS := +test=workload +power_results=7680 +power_cycles=3856
POWER_BIST_ARGS     := +test=bist +power_bist_run=16 +power_cycles=2500

.PHONY: power power-sim power-fault

# SIMULATION
# BUILD is not known yet where this file is read, so the rules name no file
# of the build and every call simulates afresh.
#
# Flops start at random values, as on silicon, and the bench's own variables
# at 0. From unknowns the registers that no reset reaches stay unknown
# until loaded, and their nets would count no switching.

# $(1): run name, $(2): plusargs. A time-out, a crash or a missing verdict
# fails the run.
define power_sim
	@start=$$(date +%s); \
	timeout $(POWER_SECONDS) $(SIM_TOOL) sim -nospecify --threads $(THREADS) -initreg random:1 --x-initial 0 \
	  --top suhl_sde_tb --top power_dump $(POWER_DIR)/cells.v $(NETLIST) $(POWER_BENCH) \
	  $(2) +power_vcd=$(POWER_DIR)/$(1).vcd > $(POWER_DIR)/$(1).log 2>&1; \
	status=$$?; \
	echo "$(1) on $(NETLIST): exit $$status after $$(( $$(date +%s) - start )) s, log $(POWER_DIR)/$(1).log"; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(POWER_DIR)/$(1).log \
	   || ! grep -q "^POWER WINDOW to" $(POWER_DIR)/$(1).log; then \
	  grep -v "warning:" $(POWER_DIR)/$(1).log | tail -15; rm -f $(POWER_DIR)/$(1).vcd; exit 1; \
	fi; \
	grep "^POWER WINDOW" $(POWER_DIR)/$(1).log
endef

power-sim:
	@test -s $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/*.vcd $(POWER_DIR)/*.log
	python3 scripts/netsim.py models --netlist $(NETLIST) --kit-dir $(POWER_KIT_DIR) --out $(POWER_DIR)/cells.v
	$(call power_sim,workload,$(POWER_WORKLOAD_ARGS))
	$(call power_sim,bist,$(POWER_BIST_ARGS))

# POWER REPORT
# $(1): runs as name, dump and log triples, $(2): report, $(3): log.
define power_report
	FLOW_BUILD=$(BUILD) POWER_DB=$(POWER_DB) POWER_RUNS="$(1)" POWER_MACRO_MW="$(POWER_MACRO_MW)" \
	POWER_SPEF=$(POWER_DIR)/power.spef POWER_THREADS=$(THREADS) \
	POWER_REPORT=$(2) $(PNR_TOOL) -exit scripts/power_workloads.tcl > $(3) 2>&1
endef

POWER_RUNS = workload $(POWER_DIR)/workload.vcd $(POWER_DIR)/workload.log \
            bist $(POWER_DIR)/bist.vcd $(POWER_DIR)/bist.log

power: power-sim
	@test -s $(POWER_DB) || { echo "no database $(POWER_DB)"; exit 1; }
	@rm -f $(POWER_DIR)/power.txt
	@$(call power_report,$(POWER_RUNS),$(POWER_DIR)/power.txt,$(POWER_DIR)/power.log) \
	  || { grep -E "POWER FAIL|Error|ERROR" $(POWER_DIR)/power.log | tail -10; exit 1; }
	@cat $(POWER_DIR)/power.txt

# PLANTED FAULTS
# Each copy of the BIST dump of the last power run must fail the report: an
# empty one, one whose scope is not the bench's, and one whose nets are all
# renamed, which reads cleanly but covers no pin.
power-fault: power
	@mkdir -p $(POWER_FAULTS)
	@: > $(POWER_FAULTS)/empty.vcd
	sed '1,/^\$$enddefinitions/s/^\$$scope module dut /$$scope module other /' $(POWER_DIR)/bist.vcd > $(POWER_FAULTS)/scope.vcd
	sed '1,/^\$$enddefinitions/s/^\(\$$var [a-z]* [0-9]* [^ ]* \)/\1lost_/' $(POWER_DIR)/bist.vcd > $(POWER_FAULTS)/names.vcd
	@for fault in empty scope names; do \
	  runs="workload $(POWER_DIR)/workload.vcd $(POWER_DIR)/workload.log bist $(POWER_FAULTS)/$$fault.vcd $(POWER_DIR)/bist.log"; \
	  if $(call power_report,$$runs,$(POWER_FAULTS)/$$fault.txt,$(POWER_FAULTS)/$$fault.log); then \
	    echo "power report passed the $$fault dump"; exit 1; \
	  elif grep -q "POWER FAIL" $(POWER_FAULTS)/$$fault.log; then \
	    grep "POWER FAIL" $(POWER_FAULTS)/$$fault.log; \
	    echo "power report failed on the $$fault dump, as it should"; \
	  else \
	    tail -10 $(POWER_FAULTS)/$$fault.log; echo "power report failed on the $$fault dump, but gave no reason"; exit 1; \
	  fi; \
	done

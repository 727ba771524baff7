# NETLIST SIMULATIONS IN POPPY
NETLIST         ?= $(BUILD)/final.v
CHAIN_RECORD    ?= $(BUILD)/scan_chains.txt
NETSIM_DIR      ?= $(BUILD)/netsim
NETSIM_KIT_DIR  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_SECONDS  ?= 900
NETSIM_MEMORIES := sim/fakeram_256x128.sv sim/fakeram_256x64.sv
NETSIM_FAULTS   = $(NETSIM_DIR)/faults

SCAN_BENCH  := tb/netlist/sde_net_scan_tb.sv
BIST_BENCH  := tb/sde_tb_pkg.sv tb/sde_tb_tap.sv tb/netlist/sde_net_bist_tb.sv
XCHECK_BENCH := tb/sde_tb_rev_pkg.sv tb/sde_tb_pkg.sv tb/sde_tb_axil.sv tb/sde_tb_tap.sv tb/netlist/sde_net_xcheck_tb.sv

.PHONY: netsim scan-sim scan-sim-fault bist-sim bist-sim-fault x-check x-check-fault x-check-tdo-fault
netsim: scan-sim bist-sim x-check

# MODELS AND CHAIN LENGTHS
# Made afresh by every run, in a few seconds, because BUILD is not known yet
# where this file is read.
define netsim_models
	@mkdir -p $(NETSIM_FAULTS)
	python3 scripts/netsim.py models --netlist $(NETLIST) --kit-dir $(NETSIM_KIT_DIR) --out $(NETSIM_DIR)/cells.v
endef

define netsim_chains
	python3 scripts/netsim.py chains --netlist $(NETLIST) --record $(CHAIN_RECORD) --out $(NETSIM_DIR)/chains.f
endef

# $(1): bench top, $(2): netlist, $(3): bench files and plusargs, $(4): log.
# A time-out, a crash or a missing verdict line fails like a failed check.
define netsim_run
	start=$$(date +%s); \
	timeout $(NETSIM_SECONDS) $(SIM_TOOL) sim -nospecify --threads $(THREADS) --top $(1) \
	  $(NETSIM_DIR)/cells.v $(NETSIM_MEMORIES) $(2) $(3) > $(4) 2>&1; \
	status=$$?; \
	echo "$(1) on $(2): exit $$status after $$(( $$(date +%s) - start )) s, log $(4)"; \
	test $$status -eq 0
endef

# SCAN SHIFT
scan-sim:
	$(netsim_models)
	$(netsim_chains)
	@if $(call netsim_run,sde_net_scan_tb,$(NETLIST),$(SCAN_BENCH) -f $(NETSIM_DIR)/chains.f,$(NETSIM_DIR)/scan.log) \
	   && grep -q "^SCAN PASS" $(NETSIM_DIR)/scan.log; then \
	  sed -n '/^chain  length/,/^SCAN/p' $(NETSIM_DIR)/scan.log; \
	else \
	  tail -25 $(NETSIM_DIR)/scan.log; exit 1; \
	fi

# One element of chain 7 takes its scan input from the element before, so
# the chain is one shorter than its record and of the other polarity.
scan-sim-fault:
	$(netsim_models)
	$(netsim_chains)
	python3 scripts/netsim.py plant-scan --netlist $(NETLIST) --record $(CHAIN_RECORD) --chain 7 \
	  --out $(NETSIM_FAULTS)/scan_bypass.v
	@if $(call netsim_run,sde_net_scan_tb,$(NETSIM_FAULTS)/scan_bypass.v,$(SCAN_BENCH) -f $(NETSIM_DIR)/chains.f,$(NETSIM_FAULTS)/scan.log); then \
	  echo "scan-sim passed a chain with a bypassed element"; exit 1; \
	elif grep -q "^SCAN FAIL: 1 of 16" $(NETSIM_FAULTS)/scan.log && grep -qE "^ +7 .* FAIL$$" $(NETSIM_FAULTS)/scan.log; then \
	  grep -A1 -E "^ +7 .* FAIL$$" $(NETSIM_FAULTS)/scan.log; \
	  echo "scan-sim failed on chain 7 alone, as it should"; \
	else \
	  tail -25 $(NETSIM_FAULTS)/scan.log; echo "scan-sim failed, but not on chain 7 alone"; exit 1; \
	fi

# MEMORY BIST OVER THE TAP
bist-sim:
	$(netsim_models)
	@if $(call netsim_run,sde_net_bist_tb,$(NETLIST),$(BIST_BENCH),$(NETSIM_DIR)/bist.log) \
	   && grep -q "^BIST PASS" $(NETSIM_DIR)/bist.log; then \
	  grep -E "^(solid|checkerboard|BIST)" $(NETSIM_DIR)/bist.log; \
	else \
	  grep -v "  pass" $(NETSIM_DIR)/bist.log | tail -25; exit 1; \
	fi

# Bit 5 of the left line-buffer macro of row 5 stuck at 1.
bist-sim-fault:
	$(netsim_models)
	@if $(call netsim_run,sde_net_bist_tb,$(NETLIST),$(BIST_BENCH) +mem_fault=g_row[5].u_left,$(NETSIM_FAULTS)/bist.log); then \
	  echo "bist-sim passed a stuck bit in macro 5"; exit 1; \
	elif grep -q "^BIST FAIL" $(NETSIM_FAULTS)/bist.log && grep -q "macro  5  FAIL" $(NETSIM_FAULTS)/bist.log \
	     && [ $$(grep -c "  FAIL  " $(NETSIM_FAULTS)/bist.log) -eq 2 ]; then \
	  grep -E "^(solid|checkerboard)|  FAIL  " $(NETSIM_FAULTS)/bist.log; \
	  echo "bist-sim failed on macro 5 alone, as it should"; \
	else \
	  grep -v "  pass" $(NETSIM_FAULTS)/bist.log | tail -25; echo "bist-sim failed, but not on macro 5 alone"; exit 1; \
	fi

# UNKNOWN OUTPUTS AFTER RESET
x-check:
	$(netsim_models)
	@if $(call netsim_run,sde_net_xcheck_tb,$(NETLIST),$(XCHECK_BENCH),$(NETSIM_DIR)/xcheck.log) \
	   && grep -q "^X-CHECK PASS" $(NETSIM_DIR)/xcheck.log; then \
	  grep -E "^(ID|IR|[0-9]+ clk|X-CHECK)" $(NETSIM_DIR)/xcheck.log; \
	else \
	  tail -25 $(NETSIM_DIR)/xcheck.log; exit 1; \
	fi

# res_valid loses its driver and floats.
x-check-fault:
	$(netsim_models)
	python3 scripts/netsim.py plant-output --netlist $(NETLIST) --port res_valid --out $(NETSIM_FAULTS)/floating_output.v
	@if $(call netsim_run,sde_net_xcheck_tb,$(NETSIM_FAULTS)/floating_output.v,$(XCHECK_BENCH),$(NETSIM_FAULTS)/xcheck.log); then \
	  echo "x-check passed a floating res_valid"; exit 1; \
	elif grep -q "^X-CHECK FAIL" $(NETSIM_FAULTS)/xcheck.log && grep -q "^unknown res_valid:" $(NETSIM_FAULTS)/xcheck.log; then \
	  grep "^unknown res_valid:" $(NETSIM_FAULTS)/xcheck.log; \
	  echo "x-check failed on res_valid, as it should"; \
	else \
	  tail -25 $(NETSIM_FAULTS)/xcheck.log; echo "x-check failed, but not on res_valid"; exit 1; \
	fi

# The tdo flop loses its reset and keeps its power-up value until tck runs.
x-check-tdo-fault:
	$(netsim_models)
	python3 scripts/netsim.py plant-reset --netlist $(NETLIST) --flop u_tap.tdo --pin RESETN --out $(NETSIM_FAULTS)/tdo_no_reset.v
	@if $(call netsim_run,sde_net_xcheck_tb,$(NETSIM_FAULTS)/tdo_no_reset.v,$(XCHECK_BENCH),$(NETSIM_FAULTS)/xcheck_tdo.log); then \
	  echo "x-check passed a tdo without reset"; exit 1; \
	elif grep -q "^X-CHECK FAIL" $(NETSIM_FAULTS)/xcheck_tdo.log && grep -q "^unknown tdo:" $(NETSIM_FAULTS)/xcheck_tdo.log; then \
	  grep "^unknown tdo:" $(NETSIM_FAULTS)/xcheck_tdo.log; \
	  echo "x-check failed on tdo, as it should"; \
	else \
	  tail -25 $(NETSIM_FAULTS)/xcheck_tdo.log; echo "x-check failed, but not on tdo"; exit 1; \
	fi

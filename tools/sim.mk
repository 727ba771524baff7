# BENCH IN POPPY
SIM_TOOL      ?= poppy
THREADS       ?= 4
DESIGN_JSON   ?= design.json
SIM_BUILD     ?= build/sim
SIM_PERIOD_NS ?= 0.680
SIM_KIT_DIR   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: sim
sim:
	python3 tools/sim.py --design $(DESIGN_JSON) --build $(SIM_BUILD) --kit-dir $(SIM_KIT_DIR) \
	  --period-ns $(SIM_PERIOD_NS) --threads $(THREADS) --simulator $(SIM_TOOL)

# LATENCY MEASUREMENTS
# The port latencies of the interface notes, measured on the RTL by two
# benches that look inside the block. They print figures and no verdict.
LATENCY_BUILD ?= build/latency
SIM_COMMON     = --design $(DESIGN_JSON) --kit-dir $(SIM_KIT_DIR) --period-ns $(SIM_PERIOD_NS) \
                 --threads $(THREADS) --simulator $(SIM_TOOL)

.PHONY: latency
latency:
	python3 tools/sim.py $(SIM_COMMON) --build $(LATENCY_BUILD)/port --top sde_meas_port_tb \
	  --bench-files tests/latency/sde_meas_port_tb.sv --runs +exp=status +exp=enable +exp=resets
	python3 tools/sim.py $(SIM_COMMON) --build $(LATENCY_BUILD)/bist --top sde_meas_bist_tb \
	  --bench-files tests/latency/sde_meas_bist_tb.sv \
	  --runs "+exp=idle +trials=12" "+exp=stream +trials=12" +exp=abort +exp=abort_stream +exp=done_phase

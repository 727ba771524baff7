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

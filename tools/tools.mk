# TOOLS
SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= laypnr
SIM_TOOL   ?= poppy
EQUIV_TOOL ?= eqcheck
THREADS    ?= 4

# KIT VIEWS
# Slow corner of every threshold flavour that synthesis may mix, fakeram last.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT    := RVT LVT SLVT
MACROS      := fakeram_256x128 fakeram_256x64
KIT_LIBS    := $(foreach vt,$(SYNTH_VT),$(wildcard $(foreach group,INVBUF SIMPLE AO OA,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
                 $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
               $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# SYNTHESIS
# $(1): output folder. The netlist, the stages for equivalence and the reports
# land there.
define run_synth
	@mkdir -p $(1)
	SYNTH_OUT=$(1) KIT_LIB_DIR=$(KIT_LIB_DIR) SYNTH_VT="$(SYNTH_VT)" MACROS="$(MACROS)" \
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" RTL_INC="$(RTL_INC)" LANES=$(LANES) THREADS=$(THREADS) \
	SIGNOFF_SDC_DIR=/opt/signoff SYNTH_SDC=constraints/flow.sdc \
	  $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(1)/synth.log
endef

# LAYOUT
# $(1): stage, the script flow/$(1).tcl; $(2): log folder.
define run_stage
	@mkdir -p $(2)
	$(PNR_TOOL) -exit flow/$(1).tcl > $(2)/$(1).log 2>&1 || { tail -20 $(2)/$(1).log; exit 1; }
endef

# $(1): script; $(2): log; $(3): the session's settings, as NAME=VALUE words.
define run_session
	@mkdir -p $(dir $(2))
	$(3) $(PNR_TOOL) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# EQUIVALENCE
# $(1): netlist; $(2): work folder; $(3): synthesis stages.
define run_equiv
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" EQUIV_LIBS="$(KIT_LIBS)" SYNTH_STAGES=$(3) THREADS=$(THREADS) \
	SYNTH=$(SYNTH_TOOL) EQUIV=$(EQUIV_TOOL) tools/equiv.sh $(1) $(2)
endef

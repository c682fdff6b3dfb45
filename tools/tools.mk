THREADS ?= 8
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# SYNTHESIS
# $(1): output folder, $(2): ENTRIES, $(3): 1 for the count by unit
synthesize = env SYNTH_DIR=$(abspath $(1)) ENTRIES=$(2) BY_UNIT=$(3) THREADS=$(THREADS) \
	SYNTH_SDC=$(abspath constraints/func.sdc) RTL_FILES="$(abspath $(RTL_FILES))" \
	$(GATESYN) --run-record $(abspath $(1))/run$(3).json tools/synth.tcl

# LAYOUT
# $(1): stage script, $(2): log file
layout = env PNR_DIR=$(PNR_DIR) NETLIST=$(SYNTH_DIR)/ftc.v \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# EQUIVALENCE
# $(1): folder of the job
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(ASAP7_LIB)/fakeregfile_64x64.lib
equivalence_netlist = env PNR_DIR=$(PNR_DIR) EQ_NETLIST=$$(realpath $(1))/in/net.v \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(1)/netlist.log tools/eqcheck_netlist.tcl > /dev/null
equivalence = env GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/eqcheck.sh $(1) $(ENTRIES) $(THREADS) $(EQ_LIBS)

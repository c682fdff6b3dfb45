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

# GDS
# KLayout's Python module streams the routed DEF with the kit's cell GDS.
# $(1): DEF, $(2): GDS
PYTHON_EXE ?= python3
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_VTS := R L SL
merge_gds = $(PYTHON_EXE) scripts/merge_gds.py --def $(1) --out $(2) --top ftc \
	--tech $(ASAP7_DIR)/KLayout/asap7.lyt --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(ASAP7_VTS),--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef \
	$(foreach vt,$(ASAP7_VTS),--gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--allow-empty 'fakeregfile_64x64'

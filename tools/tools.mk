THREADS ?= 8
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# SYNTHESIS
# $(1): output folder, $(2): ENTRIES, $(3): 1 for the count by unit
synthesize = env SYNTH_DIR=$(abspath $(1)) ENTRIES=$(2) BY_UNIT=$(3) THREADS=$(THREADS) \
	SYNTH_SDC=$(abspath constraints/func.sdc) RTL_FILES="$(abspath $(RTL_FILES))" \
	$(GATESYN) --run-record $(abspath $(1))/run$(3).json tools/synth.tcl

# LAYOUT
# A deadline or checkpoint from the caller's environment would end long steps
# by wall time or resume an older run, so both are cleared. Settings in the
# third argument come last, so they override the folders.
# $(1): stage script, $(2): log file, $(3): more settings
layout = env -u PNR_DEADLINE -u PNR_CHECKPOINT PNR_DIR=$(PNR_DIR) NETLIST=$(SYNTH_DIR)/ftc.v $(3) \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# EQUIVALENCE
# $(1): folder of the job
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(ASAP7_LIB)/$(BUFFER_MACRO).lib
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
	--lef $(ASAP7_DIR)/lef/$(BUFFER_MACRO).lef \
	$(foreach vt,$(ASAP7_VTS),--gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--allow-empty '$(BUFFER_MACRO)'

SCAN_SIM_SEED ?= 1
SCAN_SIM_SECONDS ?= 600

# SCAN SHIFT SIMULATION
# The routed netlist runs from X on the kit's cell models, with specify blocks
# off. It simulates on one thread, so that events in one time step keep the
# same order on every run, and builds on four. The run passes only when the
# simulator exits 0 and the testbench has printed its closing PASS line.
# $(1): netlist, $(2): chain list, $(3): output folder
scan_shift_sim = ( \
	test -s $(1) || { echo "scan shift: no netlist $(1)"; exit 1; }; \
	mkdir -p $(3) && rm -f $(3)/sim.log $(3)/scan_chains.svh $(3)/files.f \
	&& tclsh scripts/scan_chains.tcl $(2) $(3)/scan_chains.svh \
	&& tclsh scripts/cell_models.tcl $(3)/cells.v \
	&& printf '%s\n' $(3)/cells.v $(abspath models/$(BUFFER_MACRO).sv) $(abspath $(1)) \
		$(abspath tb/scan_shift_tb.sv) > $(3)/files.f || exit 1; \
	status=0; \
	timeout $(SCAN_SIM_SECONDS) $(POPPY) sim -nospecify --threads 1 --repeat \
		--build-threads 4 --seed $(SCAN_SIM_SEED) -I $(3) -f $(3)/files.f \
		--top scan_shift_tb > $(3)/sim.log 2>&1 || status=$$?; \
	grep -E '^(chain|SCAN SHIFT)' $(3)/sim.log || true; \
	if [ $$status -eq 124 ]; then echo "scan shift: no result within $(SCAN_SIM_SECONDS) s" >> $(3)/sim.log; fi; \
	if [ $$status -ne 0 ]; then tail -n 20 $(3)/sim.log; exit 1; fi; \
	grep -q '^SCAN SHIFT PASS' $(3)/sim.log || { echo "scan shift: the testbench ended without a result"; exit 1; } )

RESET_X_SECONDS ?= 120

# FOUR-STATE RESET SIMULATION
# Every register and net starts at x, and the cell models run without their
# specify blocks. One thread keeps the order of events the same on every run.
# The log is written inside the braces, so that a caller may redirect the
# output of the whole call.
# $(1): argument file, $(2): log, $(3): more arguments
reset_x_sim = { timeout --verbose --kill-after=10 $(RESET_X_SECONDS) $(POPPY) sim -f $(1) $(3) \
	--top reset_x_tb --seed 1 --threads 1 --repeat --build-threads 4 --timescale 1ns/1fs -nospecify \
	> $(2) 2>&1; }

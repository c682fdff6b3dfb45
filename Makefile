SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
SYNTH_DIR := $(abspath $(BUILD))/synth
PNR_DIR := $(abspath $(BUILD))/pnr
STAMPS := $(BUILD)/stamps
ENTRIES ?= 5
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# The cclk period in ps, read by the functional constraints; unset for 1 GHz.
ifdef CCLK_PERIOD
export CCLK_PERIOD
endif
# The buffer macro, the core size, the spacing of the trees' repeaters and
# the grid of the macro pairs' pitch, in um, which the 32-flit derivative sets.
BUFFER_MACRO ?= fakeregfile_64x64
export BUFFER_MACRO
ifdef CORE_SIZE
export CORE_SIZE
endif
ifdef TREE_BUFFER_DISTANCE
export TREE_BUFFER_DISTANCE
endif
ifdef MACRO_PAIR_GRID
export MACRO_PAIR_GRID
endif
# The database that the targets check and the spare report read, which
# release 3.1 sets to its own.
ifdef TARGETS_DB
export TARGETS_DB
endif
ifdef SPARE_DB
export SPARE_DB
endif
# The edit list of a metal-only fix, whose spares the spare report counts as
# used.
ifdef SPARE_EDITS
export SPARE_EDITS
endif
# The cluster table of the spare layout, for a release built on it whose own
# folder has none.
ifdef SPARE_CLUSTERS
export SPARE_CLUSTERS
endif
FLOW_SETTINGS := BUFFER_MACRO=$(BUFFER_MACRO) CORE_SIZE=$(CORE_SIZE) CCLK_PERIOD=$(CCLK_PERIOD) \
	TREE_BUFFER_DISTANCE=$(TREE_BUFFER_DISTANCE) MACRO_PAIR_GRID=$(MACRO_PAIR_GRID)
# Placement by routing demand as well as timing, which release 4.0 sets.
ifdef PLACE_ROUTABILITY
export PLACE_ROUTABILITY
FLOW_SETTINGS += PLACE_ROUTABILITY=$(PLACE_ROUTABILITY)
endif
# The functional constraints bound one more crossing from release 4.0 on.
ifdef RELEASE
export RELEASE
FLOW_SETTINGS += RELEASE=$(RELEASE)
endif

include tools/tools.mk

.PHONY: deep-mutant-width-case
.PHONY: all ci picture signoff signoff-eco signoff-grade signoff-deep grade-source grade-cases grade-picture grade-mutant-proofs deep-source deep-cases deep-picture deep-mutant-proofs eco-source eco-synth eco eco-cases eco-views eco-picture eco-mutant-proofs views check-views check-views-cases port-windows crossing-slacks clock-slews clock-slews-cases mutant-proofs own-checks scan-shift reset-x check-targets check-targets-cases synth floorplan place cts route gds final ci-flow check-floorplan check-cases equivalence early clean FORCE
all: place

# CONTENT STAMPS
# A stamp holds the hashes of a step's inputs and is rewritten only when they
# change, so a step runs again only when the content of an input changed.
# $(1): stamp, $(2): input files, $(3): settings that are no files
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(1)) changed"; fi
endef

# SYNTHESIS
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk
$(STAMPS)/synth: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),ENTRIES=$(ENTRIES) $(FLOW_SETTINGS))

$(SYNTH_DIR)/ftc.v: $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)/reports
	$(call synthesize,$(SYNTH_DIR),$(ENTRIES),0) > $(SYNTH_DIR)/synth.log 2>&1
	$(call synthesize,$(SYNTH_DIR),$(ENTRIES),1) > $(SYNTH_DIR)/by_unit.log 2>&1
	@cat $(SYNTH_DIR)/reports/cells_by_unit.txt $(SYNTH_DIR)/reports/cells.txt

synth: $(SYNTH_DIR)/ftc.v

# LAYOUT
# Each stage reads the database of the one before and writes its own. A stage
# waits for its inputs, but only their stamp decides whether it runs.
FLOW_COMMON := flow/settings.tcl flow/common.tcl tools/tools.mk
script_of = flow/$(word 2,$(subst _, ,$(1)))$(if $(word 3,$(subst _, ,$(1))),_$(word 3,$(subst _, ,$(1)))).tcl

define layout_stage
$(STAMPS)/$(1): $(2) FORCE
	$$(call stamp,$$@,$(2) $(call script_of,$(1)) $(FLOW_COMMON) $(3),$(FLOW_SETTINGS))

$(PNR_DIR)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(PNR_DIR)/logs
	$$(call layout,$(call script_of,$(1)),$(PNR_DIR)/logs/$(1).log) > /dev/null
endef

$(eval $(call layout_stage,1_floorplan,$(SYNTH_DIR)/ftc.v,))
$(eval $(call layout_stage,2_pins,$(PNR_DIR)/1_floorplan.odb,))
$(eval $(call layout_stage,3_macros,$(PNR_DIR)/2_pins.odb,))
$(eval $(call layout_stage,4_taps,$(PNR_DIR)/3_macros.odb,))
$(eval $(call layout_stage,5_pdn,$(PNR_DIR)/4_taps.odb,))
$(eval $(call layout_stage,6_scan_swap,$(PNR_DIR)/5_pdn.odb,))
$(eval $(call layout_stage,7_global_place,$(PNR_DIR)/6_scan_swap.odb,constraints/flow.sdc constraints/func.sdc))
$(eval $(call layout_stage,8_scan_stitch,$(PNR_DIR)/7_global_place.odb,constraints/flow.sdc constraints/func.sdc))
$(eval $(call layout_stage,9_detail_place,$(PNR_DIR)/8_scan_stitch.odb,constraints/flow.sdc constraints/func.sdc))

$(STAMPS)/report: $(PNR_DIR)/9_detail_place.odb FORCE
	$(call stamp,$@,$< flow/report.tcl constraints/func.sdc $(FLOW_COMMON),)

$(PNR_DIR)/placed.def: $(STAMPS)/report
	$(call layout,flow/report.tcl,$(PNR_DIR)/logs/report.log) > /dev/null

# Every clock pin must see sclk in shift, by sign-off's timer.
OPENROAD ?= openroad
shift_clocks = env PNR_DIR=$(PNR_DIR) $(1) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(2) \
	flow/check_shift_clocks.tcl > /dev/null
$(STAMPS)/shift_clocks: $(PNR_DIR)/placed.def FORCE
	$(call stamp,$@,$< flow/check_shift_clocks.tcl constraints/shift.sdc $(FLOW_COMMON),)

$(PNR_DIR)/reports/shift_clocks_shift.txt: $(STAMPS)/shift_clocks
	$(call shift_clocks,,$(PNR_DIR)/logs/shift_clocks.log)

floorplan: $(PNR_DIR)/5_pdn.odb
place: $(PNR_DIR)/placed.def $(PNR_DIR)/reports/shift_clocks_shift.txt

# CLOCK TREE, ROUTING AND FINISH
# The stages go on from the placed database; `make final` gives the DEF, the
# netlist and the GDS that sign-off reads.
BACK_INPUTS := constraints/flow.sdc constraints/func.sdc
$(eval $(call layout_stage,10_cts,$(PNR_DIR)/9_detail_place.odb,$(BACK_INPUTS)))
$(eval $(call layout_stage,11_cts_repair,$(PNR_DIR)/10_cts.odb,$(BACK_INPUTS)))
$(eval $(call layout_stage,12_global_route,$(PNR_DIR)/11_cts_repair.odb,$(BACK_INPUTS)))
$(eval $(call layout_stage,13_detail_route,$(PNR_DIR)/12_global_route.odb,$(BACK_INPUTS)))
$(eval $(call layout_stage,14_finish,$(PNR_DIR)/13_detail_route.odb,$(BACK_INPUTS)))

# The finish stage writes the DEF and the netlist before its database.
$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/14_finish.odb
	@test -s $@ || { echo "$@ was not written by 14_finish"; exit 1; }

$(STAMPS)/gds: $(PNR_DIR)/final.def FORCE
	$(call stamp,$@,$< scripts/merge_gds.py tools/tools.mk,)

$(PNR_DIR)/final.gds: $(STAMPS)/gds
	$(call merge_gds,$(PNR_DIR)/final.def,$@) > $(PNR_DIR)/logs/gds.log 2>&1 || { tail -20 $(PNR_DIR)/logs/gds.log; exit 1; }

cts: $(PNR_DIR)/11_cts_repair.odb
route: $(PNR_DIR)/13_detail_route.odb
gds: $(PNR_DIR)/final.gds
final: $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.gds

# HAND-OFF VIEWS
# LEF, SPEF and a Liberty model for each mode at SS and FF, each written in a
# session of its own, and the mode constraints as the timer reads them.
VIEW_DIR := $(PNR_DIR)/views
VIEWS := func_ss func_ff shift_ss shift_ff
$(STAMPS)/views: $(PNR_DIR)/14_finish.odb FORCE
	$(call stamp,$@,$< flow/views.tcl tools/views_timing.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_COMMON),)

$(VIEW_DIR)/ftc_%.lib: $(STAMPS)/views
	@mkdir -p $(PNR_DIR)/logs
	env VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		$(call layout,flow/views.tcl,$(PNR_DIR)/logs/views_$*.log) > /dev/null

$(VIEW_DIR)/ftc.lef $(VIEW_DIR)/ftc.spef: $(VIEW_DIR)/ftc_func_ss.lib
	@test -s $@ || { echo "$@ was not written with the SS view"; exit 1; }

views: $(foreach view,$(VIEWS),$(VIEW_DIR)/ftc_$(view).lib) $(VIEW_DIR)/ftc.lef $(VIEW_DIR)/ftc.spef final
	@ls -l $(VIEW_DIR)/ftc* $(PNR_DIR)/final.gds $(PNR_DIR)/final.v $(PNR_DIR)/pin_order.csv

# VIEW CHECK
# Each Liberty model, as a cell in a wrapper, is timed against the routed
# design at its mode and corner with the same port constraints, and the LEF's
# pins are held to the pin order and the DEF. The routed sessions run two at a
# time, and each bad case must fail with its own message.
VIEW_CHECK_DIR := $(PNR_DIR)/views_check
# $(1): mode, $(2): corner, $(3): routed or model, $(4): more settings, $(5): log name
check_views = env VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_STEP=$(3) PNR_DIR=$(PNR_DIR) $(4) $(OPENROAD) -exit -no_init \
	-threads 4 -log $(VIEW_CHECK_DIR)/$(5).log flow/check_views.tcl > /dev/null
# $(1): LEF, $(2): log
check_view_pins = { tclsh scripts/check_view_pins.tcl $(1) $(PNR_DIR)/pin_order.csv $(PNR_DIR)/final.def > $(2) 2>&1; }

check-views: views
	@mkdir -p $(VIEW_CHECK_DIR)
	@status=0; for mode in func shift; do pids=""; \
		for corner in ss ff; do $(call check_views,$$mode,$$corner,routed,,$${mode}_$${corner}_routed) & pids="$$pids $$!"; done; \
		for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	if [ $$status -ne 0 ]; then grep -h '^ERROR' $(VIEW_CHECK_DIR)/*_routed.log; exit 1; fi
	@status=0; for view in $(VIEWS); do \
		$(call check_views,$${view%_*},$${view#*_},model,,$${view}_model) || status=1; \
		cat $(VIEW_CHECK_DIR)/ftc_$$view.txt 2> /dev/null; grep -h '^ERROR' $(VIEW_CHECK_DIR)/$${view}_model.log || true; echo; \
	done; \
	$(call check_view_pins,$(VIEW_DIR)/ftc.lef,$(VIEW_CHECK_DIR)/pins.log) || status=1; \
	cat $(VIEW_CHECK_DIR)/pins.log; exit $$status

check-views-cases: views
	@mkdir -p $(VIEW_CHECK_DIR)
	@$(call check_views,func,ss,routed,,case_routed) || { grep '^ERROR' $(VIEW_CHECK_DIR)/case_routed.log; exit 1; }
	@$(call layout,tests/cases/views_without_derate.tcl,$(VIEW_CHECK_DIR)/case_without_derate_model.log) > /dev/null
	@$(call expect_failure,$(call check_views,func,ss,model,VIEW_LIB=$(VIEW_CHECK_DIR)/ftc_func_ss_no_derate.lib,case_without_derate),$(VIEW_CHECK_DIR)/case_without_derate.log,ftc_func_ss_no_derate: egr_ready hold differs by)
	@tclsh tests/cases/views_pin_moved.tcl $(VIEW_DIR)/ftc.lef $(VIEW_CHECK_DIR)/ftc_pin_moved.lef
	@$(call expect_failure,$(call check_view_pins,$(VIEW_CHECK_DIR)/ftc_pin_moved.lef,$(VIEW_CHECK_DIR)/case_pin_moved.log),$(VIEW_CHECK_DIR)/case_pin_moved.log,egr_data\[0\] is at .* in the LEF)
	@echo "check-views: 2 bad cases failed as they must"

# CI
# The test command: the function checks, the flow through placement, the
# equivalence check and the early sign-off, with one summary line.
ci:
	scripts/ci.sh

# The flow through placement, with its own checks, and the floorplan check.
ci-flow: place check-floorplan check-cases

check-floorplan: $(PNR_DIR)/placed.def
	$(call layout,scripts/check_floorplan.tcl,$(PNR_DIR)/logs/check_floorplan.log) > /dev/null

# Each check must fail on its bad case, with its own message; a crash does not count.
# $(1): command, $(2): log, $(3): the message that the check must print
expect_failure = if $(1) > /dev/null 2>&1; then echo "$(2): a bad case passed"; exit 1; fi; \
	grep -q "$(3)" $(2) || { echo "$(2): failed without the message '$(3)'"; exit 1; }
CASE_LOG = $(PNR_DIR)/logs/case_$(1).log

check-cases: $(PNR_DIR)/placed.def
	@$(call expect_failure,env CHECK_CASE=tests/cases/ingress_pin_north.tcl \
		$(call layout,scripts/check_floorplan.tcl,$(call CASE_LOG,ingress_pin_north)),$(call CASE_LOG,ingress_pin_north),is on the north edge)
	@$(call expect_failure,env CHECK_CASE=tests/cases/chain_si_swapped_placed.tcl \
		$(call layout,scripts/check_floorplan.tcl,$(call CASE_LOG,chain_si_swapped_placed)),$(call CASE_LOG,chain_si_swapped_placed),chain 5 has 533 flops in the layout)
	@$(call expect_failure,$(call shift_clocks,SHIFT_SDC=tests/cases/shift_scan_en_at_port.sdc,$(call CASE_LOG,shift_scan_en_at_port)),$(call CASE_LOG,shift_scan_en_at_port),no sclk edge in shift)
	@$(call expect_failure,env CASE=tests/cases/macro_overlap.tcl \
		$(call layout,flow/check_case.tcl,$(call CASE_LOG,macro_overlap)),$(call CASE_LOG,macro_overlap),overlaps)
	@$(call expect_failure,env CASE=tests/cases/supply_pin_open.tcl \
		$(call layout,flow/check_case.tcl,$(call CASE_LOG,supply_pin_open)),$(call CASE_LOG,supply_pin_open),has no POWER net)
	@$(call expect_failure,env CASE=tests/cases/nothing.tcl CASE_SDC=tests/cases/name_matches_nothing.sdc \
		$(call layout,flow/check_case.tcl,$(call CASE_LOG,name_matches_nothing)),$(call CASE_LOG,name_matches_nothing),matches nothing)
	@$(call expect_failure,env CASE=tests/cases/nothing.tcl CASE_SDC=tests/cases/output_without_delay.sdc \
		$(call layout,flow/check_case.tcl,$(call CASE_LOG,output_without_delay)),$(call CASE_LOG,output_without_delay),check_setup is not clean)
	@echo "7 bad cases failed as they must"

# EQUIVALENCE
# The last netlist of the CI flow, with the chains stitched and scan held off,
# against the RTL.
EQ_DIR := $(abspath $(BUILD))/equivalence
equivalence: $(PNR_DIR)/placed.def
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call equivalence_netlist,$(EQ_DIR))
	cp -r $(SYNTH_DIR)/stages $$(realpath $(EQ_DIR))/in/stages
	$(call equivalence,$(EQ_DIR)) > $(EQ_DIR)/run.log 2>&1 || { tail -30 $(EQ_DIR)/run.log; exit 1; }
	@tail -5 $(EQ_DIR)/run.log

SIGNOFF_CONFIG ?= signoff/ftc.toml
early: $(PNR_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/placed.def

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(EQ_DIR) $(STAMPS)

# PICTURE
# PNGs of the placed and the routed layout for the README, drawn by OpenROAD
# in batch mode.
draw = env PICTURE_DEF=$(1) PICTURE_PNG=$(abspath $(BUILD))/picture/$(2).png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -exit -threads $(THREADS) flow/picture.tcl > $(abspath $(BUILD))/picture/$(2).log 2>&1 \
	&& cp $(abspath $(BUILD))/picture/$(2).png runs/$(2).png

picture: $(PNR_DIR)/placed.def $(PNR_DIR)/final.def
	@mkdir -p $(abspath $(BUILD))/picture
	$(call draw,$(PNR_DIR)/placed.def,placed)
	$(call draw,$(PNR_DIR)/final.def,routed)

# SCAN SHIFT
# A random pattern is shifted through every chain of the routed netlist. Each
# scan_out must follow its scan_in by the chain's length, with its polarity,
# and every listed cell must hold its bit. The bad case skips one flop.
SCAN_DIR := $(abspath $(BUILD))/scan_shift
scan-shift: $(PNR_DIR)/final.v
	@mkdir -p $(SCAN_DIR)/skip_flop
	@tclsh tests/cases/scan_skip_flop.tcl $(PNR_DIR)/chains.txt $< $(SCAN_DIR)/skip_flop/final.v
	@$(call expect_failure,$(call scan_shift_sim,$(SCAN_DIR)/skip_flop/final.v,$(PNR_DIR)/chains.txt,$(SCAN_DIR)/skip_flop),$(SCAN_DIR)/skip_flop/sim.log,chain 5 does not shift as listed)
	@echo "scan-shift: the bad case failed as it must"
	@$(call scan_shift_sim,$<,$(PNR_DIR)/chains.txt,$(SCAN_DIR))

# FOUR-STATE RESET
# The testbench runs on the RTL and on the routed netlist, after its bad case
# has failed as it must.
RESET_X_DIR := $(abspath $(BUILD))/reset_x
RESET_X_FILES := $(abspath models/$(BUFFER_MACRO).sv tb/reset_x_tb.sv) -v $(RESET_X_DIR)/cells.v

reset-x: $(PNR_DIR)/final.v
	@rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)
	@tclsh scripts/cell_models.tcl $(RESET_X_DIR)/cells.v
	@printf '%s\n' $(abspath $(RTL_FILES)) $(RESET_X_FILES) > $(RESET_X_DIR)/rtl.f
	@printf '%s\n' $(PNR_DIR)/final.v $(RESET_X_FILES) > $(RESET_X_DIR)/netlist.f
	@$(call expect_failure,$(call reset_x_sim,$(RESET_X_DIR)/rtl.f,$(RESET_X_DIR)/case_no_core_reset.log,\
		-f tests/cases/reset_x_no_core_reset.f),$(RESET_X_DIR)/case_no_core_reset.log,reset_x: egr_valid is x)
	@echo "reset-x: the bad case failed as it must"
	@failed=0; for view in rtl netlist; do \
		if $(call reset_x_sim,$(RESET_X_DIR)/$$view.f,$(RESET_X_DIR)/$$view.log,) \
			&& grep -q '^reset_x: PASS' $(RESET_X_DIR)/$$view.log; then echo "reset-x $$view: pass"; \
		else grep 'reset_x: ' $(RESET_X_DIR)/$$view.log || tail -5 $(RESET_X_DIR)/$$view.log; \
			echo "reset-x $$view: FAIL"; failed=1; fi; \
	done; exit $$failed

# TARGETS
# The specification's targets that sign-off does not measure, on the routed
# database, and each target's bad case, which must fail with its own message.
TARGETS_DIR := $(abspath $(BUILD))/targets
check_targets = $(call layout,scripts/check_targets.tcl,$(TARGETS_DIR)/$(1).log,$(CELL_POWER) $(2))
target_case = $(call expect_failure,env CHECK_CASE=tests/cases/$(1).tcl \
	$(call check_targets,case_$(1)),$(TARGETS_DIR)/case_$(1).log,$(2))

check-targets: $(PNR_DIR)/6_scan_swap.odb $(PNR_DIR)/14_finish.odb
	@mkdir -p $(TARGETS_DIR)
	@$(call check_targets,check_targets) > /dev/null || { grep '^ERROR' $(TARGETS_DIR)/check_targets.log; exit 1; }
	@cat $(PNR_DIR)/reports/targets.txt $(PNR_DIR)/reports/hold_buffers.txt

check-targets-cases: $(PNR_DIR)/6_scan_swap.odb $(PNR_DIR)/14_finish.odb
	@mkdir -p $(TARGETS_DIR)
	@$(call target_case,cells_to_slvt,SLVT cells are)
	@$(call target_case,chain_si_swapped,scan flops are on no chain)
	@$(call target_case,scan_flops_upsized,is not 53%)
	@$(call target_case,clock_root_delayed,func_cclk insertion)
	@$(call target_case,clock_leaf_delayed,func_cclk skew)
	@$(call target_case,hold_buffers_over_budget,hold buffers take)
ifdef CELL_POWER
	@$(call expect_failure,$(call check_targets,case_cell_power_over,CHECK_CASE=tests/cases/cell_power_over.tcl CELL_POWER_LIMIT=1.0 PENDING_FILE=/dev/null),$(TARGETS_DIR)/case_cell_power_over.log,standard-cell power)
	@echo "check-targets: 7 bad cases failed as they must"
else
	@echo "check-targets: 6 bad cases failed as they must"
endif

# PORT WINDOWS
# The window of each neighbour's register clock, relative to the block's
# mean, inside which the interface's port budgets hold in func at SS, TT and
# FF. It reads the sign-off run's timing and parasitics, so it follows
# make signoff, and times the port paths alone once a corner in openroad.
SIGNOFF_DIR := $(abspath $(BUILD))/signoff/ftc
interface_slacks = env SLACK_MODE=$(1) SLACK_CORNER=$(2) SLACK_SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef \
	PNR_DIR=$(PNR_DIR) $(OPENROAD) -exit -no_init -threads 4 \
	-log $(PNR_DIR)/logs/interface_slacks_$(1)_$(2).log flow/interface_slacks.tcl > /dev/null

port-windows: $(PNR_DIR)/final.def
	@test -s $(SIGNOFF_DIR)/parasitics/SS.spef || { echo "port-windows: no sign-off parasitics; run make signoff first"; exit 1; }
	@pids=""; for corner in ss tt ff; do $(call interface_slacks,func,$$corner) & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then grep -h '^ERROR' $(PNR_DIR)/logs/interface_slacks_func_*.log; exit 1; fi
	@tclsh scripts/port_windows.tcl $(SIGNOFF_DIR)/timing/func $(PNR_DIR)/reports $(PNR_DIR)/reports/port_windows.txt
	@cat $(PNR_DIR)/reports/port_windows.txt

# CLOCK ARRIVALS
# Each functional domain's mean register arrival at SS, TT and FF, from the
# sign-off run's parasitics of each corner, for the integration notes.
clock_arrivals = env ARRIVAL_CORNER=$(1) ARRIVAL_SPEF=$(SIGNOFF_DIR)/parasitics/$(2).spef PNR_DIR=$(PNR_DIR) \
	$(OPENROAD) -exit -no_init -threads 2 -log $(PNR_DIR)/logs/clock_arrivals_$(1).log flow/clock_arrivals.tcl > /dev/null

clock-arrivals: $(PNR_DIR)/final.def
	@pids=""; for corner in ss tt ff; do $(call clock_arrivals,$$corner,$$(echo $$corner | tr a-z A-Z)) & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then grep -h '^ERROR' $(PNR_DIR)/logs/clock_arrivals_*.log; exit 1; fi
	@cat $(PNR_DIR)/reports/clock_arrivals_ss.txt $(PNR_DIR)/reports/clock_arrivals_tt.txt $(PNR_DIR)/reports/clock_arrivals_ff.txt

# CLOCK SLEWS
# The slew at every clock pin in each mode and corner, held to the sign-off's
# limit for ASAP7 clock pins, which it checks at TT only; the tree's buffer
# inputs are reported beside them, and held to the same limit where
# CLOCK_SLEW_TREE is 1. The bad case weakens one clock buffer.
CLOCK_SLEW_TREE ?= 0
clock_slews = env SLEW_MODE=$(1) SLEW_CORNER=$(2) SLEW_SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef SLEW_TREE=$(CLOCK_SLEW_TREE) PNR_DIR=$(PNR_DIR) $(3) \
	$(OPENROAD) -exit -no_init -threads 4 -log $(PNR_DIR)/logs/clock_slews_$(1)_$(2)$(4).log flow/clock_slews.tcl > /dev/null

clock-slews: $(PNR_DIR)/final.def
	@test -s $(SIGNOFF_DIR)/parasitics/SS.spef || { echo "clock-slews: no sign-off parasitics; run make signoff first"; exit 1; }
	@status=0; for mode in func shift; do pids=""; \
		for corner in ss tt ff; do $(call clock_slews,$$mode,$$corner,,) & pids="$$pids $$!"; done; \
		for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	cat $(foreach mode,func shift,$(foreach corner,ss tt ff,$(PNR_DIR)/reports/clock_slews_$(mode)_$(corner).txt)) 2> /dev/null; \
	if [ $$status -ne 0 ]; then grep -h '^ERROR' $(PNR_DIR)/logs/clock_slews_*.log; exit 1; fi

clock-slews-cases: $(PNR_DIR)/final.def
	@$(call expect_failure,$(call clock_slews,func,ss,CHECK_CASE=tests/cases/clock_gate_weakened.tcl,_case),$(PNR_DIR)/logs/clock_slews_func_ss_case.log,clock pins over 60.0 ps)
	@echo "clock-slews: the bad case failed as it must"
ifeq ($(CLOCK_SLEW_TREE),1)
	@$(call expect_failure,$(call clock_slews,func,ss,CHECK_CASE=tests/cases/clock_trunk_weakened.tcl,_trunk_case),$(PNR_DIR)/logs/clock_slews_func_ss_trunk_case.log,tree buffer inputs over 60.0 ps)
	@echo "clock-slews: the tree bad case failed as it must"
endif

# CROSSING SLACKS
# Each bounded crossing with its bound and worst slack at SS, from the
# sign-off run's parasitics, for the run records.
crossing-slacks: $(PNR_DIR)/final.def
	@test -s $(SIGNOFF_DIR)/parasitics/SS.spef || { echo "crossing-slacks: no sign-off parasitics; run make signoff first"; exit 1; }
	env SLACK_SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef PNR_DIR=$(PNR_DIR) $(OPENROAD) -exit -no_init -threads 4 \
		-log $(PNR_DIR)/logs/crossing_slacks.log flow/crossing_slacks.tcl > /dev/null
	@cat $(PNR_DIR)/reports/crossing_slacks.txt

# UNIT SLACKS
# The worst setup path into and out of each control unit's flops at SS, from
# the sign-off run's parasitics, for the run records. The bad case adds a
# unit whose pattern matches no flop.
unit_slacks = env SLACK_SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef PNR_DIR=$(PNR_DIR) $(1) $(OPENROAD) -exit -no_init -threads 4 \
	-log $(PNR_DIR)/logs/unit_slacks$(2).log flow/unit_slacks.tcl > /dev/null

unit-slacks: $(PNR_DIR)/final.def
	@test -s $(SIGNOFF_DIR)/parasitics/SS.spef || { echo "unit-slacks: no sign-off parasitics; run make signoff first"; exit 1; }
	@$(call expect_failure,$(call unit_slacks,CHECK_CASE=tests/cases/unit_matches_nothing.tcl,_case),$(PNR_DIR)/logs/unit_slacks_case.log,unit monitor matches no flop)
	@echo "unit-slacks: the bad case failed as it must"
	@$(call unit_slacks) || { grep '^ERROR' $(PNR_DIR)/logs/unit_slacks.log; exit 1; }
	@cat $(PNR_DIR)/reports/unit_slacks.txt

# SPARE REPORT
# Count, area, leakage and reach of the spare cells on the database that
# SPARE_DB names, with their ties, chains and trees checked, after each bad
# case has failed with its own message. With SPARE_EDITS the spares that the
# edit list names count as used, and a sixth case leaves a used spare's
# output open.
spare_report = $(call layout,scripts/spare_report.tcl,$(PNR_DIR)/logs/$(1).log,$(2))
spare_case = $(call expect_failure,$(call spare_report,spare_case_$(1),CHECK_CASE=tests/cases/$(1).tcl),$(PNR_DIR)/logs/spare_case_$(1).log,$(2))

spare-report: $(PNR_DIR)/final.def
	@test -n "$(SPARE_DB)" || { echo "spare-report: SPARE_DB names no database"; exit 1; }
	@$(call spare_case,spare_output_driving,spare outputs must stay open)
	@$(call spare_case,spare_input_open,spare inputs must be tied)
	@$(call spare_case,spare_on_chain,which is not a tie net of cluster)
	@$(call spare_case,spare_on_clock,is on clock net)
	@$(call spare_case,unit_matches_nothing,matches no register)
ifdef SPARE_EDITS
	@$(call spare_case,spare_used_output_open,is half connected)
	@echo "spare-report: 6 bad cases failed as they must"
else
	@echo "spare-report: 5 bad cases failed as they must"
endif
	@$(call spare_report,spare_report) > /dev/null || { grep '^ERROR' $(PNR_DIR)/logs/spare_report.log; exit 1; }
	@cat $(PNR_DIR)/reports/spares.txt

# MUTANT PROOFS
# Formal proofs that four mutants which survive the testbench change nothing
# where the ports are defined, each with a bad case that must fail. They take
# about an hour on one thread and run outside CI and sign-off. Each job reads
# its design with port width mismatches as errors. The release 1.1 copy runs
# its own patched proofs on its own RTL.
mutant-proofs:
	tests/cases/mutants/run.sh $(abspath $(BUILD))/mutant_proofs

eco-mutant-proofs: eco-source
	$(ECO_SOURCE)/tests/cases/mutants/run.sh $(ECO_BUILD)/mutant_proofs

# RELEASE 1.1 ECO
# Release 1.1 is release 1.0 with a functional change, brought in as an ECO
# on the routed 1.0 database. The RTL and testbench changes are patches in
# eco/, applied to a copy under build/eco/src. The copy is synthesized and
# the ECO stages run in a second make whose build folders point into
# build/eco, so that the 1.0 rules and the own checks serve it unchanged.
# The ECO's database keeps the 1.0 stage name 14_finish, and the second
# make is told not to rebuild it by the 1.0 stages.
ECO_BUILD := $(abspath $(BUILD))/eco
ECO_SOURCE := $(BUILD)/eco/src
ECO_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/mutant_proofs.patch
ECO_KEEP := $(foreach file,14_finish.odb 6_scan_swap.odb,-o $(ECO_BUILD)/pnr/$(file))
eco_make = $(MAKE) --no-print-directory -j1 TARGETS_DIR=$(ECO_BUILD)/targets SCAN_DIR=$(ECO_BUILD)/scan_shift RESET_X_DIR=$(ECO_BUILD)/reset_x \
	PNR_DIR=$(ECO_BUILD)/pnr SYNTH_DIR=$(ECO_BUILD)/synth \
	STAMPS=$(BUILD)/eco/stamps RTL_FILES="$(ECO_RTL_FILES)" ECO_BASE=$(PNR_DIR) \
	SIGNOFF_DIR=$(abspath $(BUILD))/signoff/ftc_eco1 $(1)

# PATCHED SOURCE
# A copy of the RTL, the testbench and the mutant proofs with a release's
# patches applied in order, made again when any of them changed.
# $(1): release name, $(2): patches
define patched_source
$$(STAMPS)/$(1)_source: FORCE
	$$(call stamp,$$@,$$(RTL_FILES) tb/ftc_model.sv tb/ftc_tb.sv $$(wildcard tests/cases/mutants/*) $(2),)

$$(BUILD)/$(1)/src/applied: $$(STAMPS)/$(1)_source
	@rm -rf $$(BUILD)/$(1)/src && mkdir -p $$(BUILD)/$(1)/src/tests/cases
	cp -r rtl tb $$(BUILD)/$(1)/src/
	cp -r tests/cases/mutants $$(BUILD)/$(1)/src/tests/cases/
	for patch in $(2); do patch -d $$(BUILD)/$(1)/src -p1 --quiet --no-backup-if-mismatch < $$$$patch; done
	@touch $$@

$(1)-source: $$(BUILD)/$(1)/src/applied
	@:
endef

$(eval $(call patched_source,eco,$(ECO_PATCHES)))

eco-synth: eco-source
	$(call eco_make,synth)

# ECO STAGES
# The patch stage copies the changed endpoints' fan-in cones from the patched
# netlist into the 1.0 database, places and repairs the new cells with the
# others locked and untouched; the route stage routes the touched nets; the
# 1.0 finish stage fills and writes the layout, and the report stage
# compares it with the release.
ECO_PNR_DIR := $(ECO_BUILD)/pnr

# The second make, which has ECO_BASE, runs only the 1.0 rules on the ECO's
# folders, so these rules stay out of it.
ifndef ECO_BASE
ECO_SCRIPTS := flow/eco/common.tcl flow/eco/netlist.tcl flow/eco/cones.tcl scripts/scan_chain.tcl $(FLOW_COMMON) $(BACK_INPUTS)
eco_layout = $(call layout,$(1),$(2),PNR_DIR=$(ECO_PNR_DIR) NETLIST=$(ECO_BUILD)/synth/ftc.v ECO_BASE=$(PNR_DIR) ECO_ENDPOINTS=eco/endpoints.txt)

$(ECO_BUILD)/synth/ftc.v: eco-synth

$(STAMPS)/eco_patch: $(ECO_BUILD)/synth/ftc.v $(PNR_DIR)/14_finish.odb FORCE
	$(call stamp,$@,$(ECO_BUILD)/synth/ftc.v eco/endpoints.txt $(PNR_DIR)/14_finish.odb $(PNR_DIR)/chains.txt flow/eco/patch.tcl $(ECO_SCRIPTS),)

$(ECO_PNR_DIR)/eco_1_patch.odb: $(STAMPS)/eco_patch
	@mkdir -p $(ECO_PNR_DIR)/logs
	$(call eco_layout,flow/eco/patch.tcl,$(ECO_PNR_DIR)/logs/eco_1_patch.log) > /dev/null

$(STAMPS)/eco_route: $(ECO_PNR_DIR)/eco_1_patch.odb FORCE
	$(call stamp,$@,$< flow/eco/route.tcl $(ECO_SCRIPTS),)

$(ECO_PNR_DIR)/13_detail_route.odb: $(STAMPS)/eco_route
	@mkdir -p $(ECO_PNR_DIR)/logs
	$(call eco_layout,flow/eco/route.tcl,$(ECO_PNR_DIR)/logs/13_detail_route.log) > /dev/null

# The release's own finish stage fills and checks the ECO's layout and
# writes its DEF, netlist and database.
$(STAMPS)/eco_finish: $(ECO_PNR_DIR)/13_detail_route.odb FORCE
	$(call stamp,$@,$< flow/finish.tcl $(FLOW_COMMON) $(BACK_INPUTS),)

$(ECO_PNR_DIR)/14_finish.odb: $(STAMPS)/eco_finish
	$(call eco_layout,flow/finish.tcl,$(ECO_PNR_DIR)/logs/14_finish.log) > /dev/null

$(STAMPS)/eco_report: $(ECO_PNR_DIR)/14_finish.odb FORCE
	$(call stamp,$@,$< $(PNR_DIR)/pin_order.csv $(PNR_DIR)/6_scan_swap.odb flow/eco/report.tcl $(ECO_SCRIPTS),)

$(ECO_PNR_DIR)/reports/eco.txt: $(STAMPS)/eco_report
	$(call eco_layout,flow/eco/report.tcl,$(ECO_PNR_DIR)/logs/eco_report.log) > /dev/null
	@sed -n '1,10p' $@

# The ECO's GDS comes from the second make's 1.0 rules, which must not
# rebuild the ECO's database.
eco: $(ECO_PNR_DIR)/reports/eco.txt
	$(call eco_make,$(ECO_KEEP) final)

# A PNG of the routed release 1.1 layout for the run records.
eco-picture: eco
	@mkdir -p $(abspath $(BUILD))/picture
	$(call draw,$(ECO_PNR_DIR)/final.def,routed_1_1)

# The hand-off views of release 1.1, from the ECO's database.
eco-views: eco
	$(call eco_make,$(ECO_KEEP) views)

# The patch stage's own checks, each of which must stop the stage with its
# own message on a fault put into the patched netlist or the edited layout.
eco_case = $(call layout,flow/eco/patch.tcl,$(ECO_BUILD)/cases/$(1).log,PNR_DIR=$(ECO_BUILD)/cases/$(1) \
	NETLIST=$(ECO_BUILD)/synth/ftc.v ECO_BASE=$(PNR_DIR) ECO_ENDPOINTS=eco/endpoints.txt ECO_CASE=tests/cases/eco_$(1).tcl)

eco-cases: $(STAMPS)/eco_patch
	@mkdir -p $(ECO_BUILD)/cases
	@$(call expect_failure,$(call eco_case,cone_fault),$(ECO_BUILD)/cases/cone_fault.log,faults in the copied cones)
	@$(call expect_failure,$(call eco_case,gate_moved),$(ECO_BUILD)/cases/gate_moved.log,registers change their clock gate)
	@$(call expect_failure,$(call eco_case,open_input),$(ECO_BUILD)/cases/open_input.log,is open)
	@echo "eco-cases: 3 bad cases failed as they must"
endif

# RELEASE 2.0: CCLK AT 1.2 GHZ
# The grade is release 1.1's RTL with a further patch, built by the whole
# flow in the 1.0 outline with cclk at 833 ps. A third make runs the 1.0
# rules with its build folders under build/grade and CCLK_PERIOD set, which
# the functional constraints read.
GRADE_BUILD := $(abspath $(BUILD))/grade
GRADE_SOURCE := $(BUILD)/grade/src
GRADE_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('grade_1200/design.json'))['files']))")
GRADE_PATCHES := eco/rtl.patch eco/tb.patch eco/mutant_proofs.patch grade_1200/rtl.patch grade_1200/tb.patch
grade_make = $(MAKE) --no-print-directory -j1 TARGETS_DIR=$(GRADE_BUILD)/targets SCAN_DIR=$(GRADE_BUILD)/scan_shift RESET_X_DIR=$(GRADE_BUILD)/reset_x \
	PNR_DIR=$(GRADE_BUILD)/pnr SYNTH_DIR=$(GRADE_BUILD)/synth \
	STAMPS=$(BUILD)/grade/stamps RTL_FILES="$(GRADE_RTL_FILES)" CCLK_PERIOD=833 \
	SIGNOFF_DIR=$(abspath $(BUILD))/signoff/ftc_1200 SIGNOFF_CONFIG=signoff/ftc_1200.toml ECO_BASE=none $(1)

$(eval $(call patched_source,grade,$(GRADE_PATCHES)))

# Any 1.0 target on the grade, as make grade-TARGET (grade-place, grade-final).
grade-%: grade-source
	$(call grade_make,$*)

# The mutant proofs of release 1.1 on the grade's RTL, whose mutant check
# leaves the same edits.
grade-mutant-proofs: grade-source
	$(GRADE_SOURCE)/tests/cases/mutants/run.sh $(GRADE_BUILD)/mutant_proofs

# A PNG of the routed release 2.0 layout for the run records.
grade-picture: grade-source
	$(call grade_make,final)
	@mkdir -p $(abspath $(BUILD))/picture
	$(call draw,$(GRADE_BUILD)/pnr/final.def,routed_2_0)

# The grade's throughput check must fail on a reader that stalls after
# every second flit, with its own message; the script exits 0 only then.
grade-cases: grade-source
	@mkdir -p $(GRADE_BUILD)/cases
	@tests/cases/grade_drain_slow.sh $(GRADE_BUILD)/cases/drain_slow > $(GRADE_BUILD)/cases/drain_slow.log 2>&1 \
		|| { tail -20 $(GRADE_BUILD)/cases/drain_slow.log; exit 1; }
	@tail -3 $(GRADE_BUILD)/cases/drain_slow.log

# The grade's layout to GDS, as a target of its own so that it can be built
# beside release 1.1's.
.PHONY: grade-layout deep-layout
grade-layout: grade-source
	$(call grade_make,final)

# The grade's sign-off and the own checks on its layout and RTL. Its frozen
# check reads release 1.1's final DEF.
signoff-grade: grade-layout eco
	@status=0; \
	$(SIGNOFF_RUN) signoff/ftc_1200.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -j1 grade-cases || status=1; \
	$(call grade_make,-k own-checks) || status=1; \
	$(call grade_make,port-windows) || status=1; \
	$(call grade_make,crossing-slacks) || status=1; \
	$(call grade_make,clock-slews-cases) || status=1; \
	$(call grade_make,clock-slews) || status=1; \
	exit $$status

# RELEASE 3.0: A 32-FLIT INGRESS BUFFER
# The derivative is release 2.0's RTL with a further patch that doubles the
# buffer, built by the whole flow in an outline of its own with eight
# 128-word macros. A fourth make runs the 1.0 rules with its build folders
# under build/deep and the derivative's settings.
DEEP_BUILD := $(abspath $(BUILD))/deep
DEEP_SOURCE := $(BUILD)/deep/src
DEEP_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('deep/design.json'))['files']))" 2> /dev/null)
DEEP_PATCHES := $(GRADE_PATCHES) deep/rtl.patch deep/tb.patch deep/mutant_proofs.patch
# The outline by the floorplan's formula on the derivative's netlist, with
# the core height on the row grid (plan, section Derivative floorplan).
DEEP_CORE_SIZE := 196.02 95.85
DEEP_MACRO := fakeregfile_128x64
deep_make = $(MAKE) --no-print-directory -j1 TARGETS_DIR=$(DEEP_BUILD)/targets SCAN_DIR=$(DEEP_BUILD)/scan_shift RESET_X_DIR=$(DEEP_BUILD)/reset_x \
	PNR_DIR=$(DEEP_BUILD)/pnr SYNTH_DIR=$(DEEP_BUILD)/synth \
	STAMPS=$(BUILD)/deep/stamps RTL_FILES="$(DEEP_RTL_FILES)" CCLK_PERIOD=833 \
	BUFFER_MACRO=$(DEEP_MACRO) CORE_SIZE="$(DEEP_CORE_SIZE)" TREE_BUFFER_DISTANCE=60 MACRO_PAIR_GRID=0.432 CLOCK_SLEW_TREE=1 \
	SIGNOFF_DIR=$(abspath $(BUILD))/signoff/ftc_deep SIGNOFF_CONFIG=signoff/ftc_deep.toml ECO_BASE=none $(1)

$(eval $(call patched_source,deep,$(DEEP_PATCHES)))

# Any 1.0 target on the derivative, as make deep-TARGET (deep-place, deep-final).
deep-%: deep-source
	$(call deep_make,$*)

# The mutant proofs of release 1.1 on the derivative's RTL, with the
# pointer widths that the deeper buffer forces, and the three proofs of its
# survivor 13.
deep-mutant-proofs: deep-source
	$(DEEP_SOURCE)/tests/cases/mutants/run.sh $(DEEP_BUILD)/mutant_proofs

# The width check's bad case: the unpatched ingress harness on the
# derivative's 6-bit pointers must fail at its read.
deep-mutant-width-case: deep-source
	tests/cases/mutants/ingress_width_mismatch.sh $(DEEP_SOURCE) $(DEEP_BUILD)/mutant_width_case

# A PNG of the routed release 3.0 layout for the run records.
deep-picture: deep-source
	$(call deep_make,final)
	@mkdir -p $(abspath $(BUILD))/picture
	BUFFER_MACRO=$(DEEP_MACRO) $(call draw,$(DEEP_BUILD)/pnr/final.def,routed_3_0)

# The depth figure must fall below its goal on a 16-flit buffer, with its
# own message; the script exits 0 only then.
deep-cases: deep-source
	@mkdir -p $(DEEP_BUILD)/cases
	@tests/cases/deep_depth16.sh $(DEEP_BUILD)/cases/depth16 > $(DEEP_BUILD)/cases/depth16.log 2>&1 \
		|| { tail -20 $(DEEP_BUILD)/cases/depth16.log; exit 1; }
	@tail -3 $(DEEP_BUILD)/cases/depth16.log

deep-layout: deep-source
	$(call deep_make,final)

# The derivative's sign-off and the own checks on its layout and RTL. Its
# frozen check reads release 2.0's final DEF.
signoff-deep: deep-layout grade-layout
	@status=0; \
	$(SIGNOFF_RUN) signoff/ftc_deep.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -j1 deep-cases || status=1; \
	$(call deep_make,-k own-checks) || status=1; \
	$(call deep_make,port-windows) || status=1; \
	$(call deep_make,crossing-slacks) || status=1; \
	$(call deep_make,clock-slews-cases) || status=1; \
	$(call deep_make,clock-slews) || status=1; \
	exit $$status

# RELEASE 3.1: SPARE CELLS
# Release 3.1 is release 3.0's routed database with clusters of spare cells
# in free sites. The mix stage reads the derivative's synthesized netlist,
# the place stage puts spares and ties where fill stood, the route stage
# routes the tie nets in a scratch session that holds every other net, and
# the release finish stage, with the settings below, splices those routes
# into the placed DEF and checks the layout. A fifth make then runs the 1.0
# rules on the spares' folder, which keeps the stage name 14_finish and must
# not rebuild it.
SPARES_BUILD := $(abspath $(BUILD))/spares
SPARES_PNR_DIR := $(SPARES_BUILD)/pnr
SPARES_SCRIPTS := flow/spares/common.tcl flow/spares/settings.tcl $(FLOW_COMMON)
SPARES_PREFIX := spare_
spares_make = $(MAKE) --no-print-directory -j1 TARGETS_DIR=$(SPARES_BUILD)/targets SCAN_DIR=$(SPARES_BUILD)/scan_shift RESET_X_DIR=$(SPARES_BUILD)/reset_x \
	PNR_DIR=$(SPARES_PNR_DIR) SYNTH_DIR=$(DEEP_BUILD)/synth \
	STAMPS=$(BUILD)/spares/stamps RTL_FILES="$(DEEP_RTL_FILES)" CCLK_PERIOD=833 \
	BUFFER_MACRO=$(DEEP_MACRO) CORE_SIZE="$(DEEP_CORE_SIZE)" CLOCK_SLEW_TREE=1 \
	TARGETS_DB=$(SPARES_PNR_DIR)/14_finish.odb SPARE_DB=$(SPARES_PNR_DIR)/14_finish.odb \
	SIGNOFF_DIR=$(abspath $(BUILD))/signoff/ftc_deep_spares SIGNOFF_CONFIG=signoff/ftc_deep_spares.toml \
	ECO_BASE=none $(foreach file,14_finish.odb 6_scan_swap.odb,-o $(SPARES_PNR_DIR)/$(file)) $(1)

# The spare stages on a routed layout, for release 3.1 and for release 4.0.
# $(1): stamp prefix, $(2): target that builds the base, $(3): folder of the
# spare layout, $(4): build folder of the base, with synth/ and pnr/
spares_layout = $(call layout,$(1),$(2),PNR_DIR=$(4) NETLIST=$(5)/synth/ftc.v \
	SPARES_BASE=$(5)/pnr BUFFER_MACRO=$(DEEP_MACRO) $(3))
# The fill stands already, and the tie nets must reach the spares alone.
spares_finish = FINISH_PLACED=$(1)/spares_placed.def FINISH_ROUTED=$(1)/spares_tie_routes.def \
	FINISH_NETS="spare_tie_net_*" FINISH_TIE_PREFIX=spare_tie_net_ FINISH_FILL=0 \
	FINISH_DONT_TOUCH=$(1)/reports/spare_dont_touch.txt FINISH_DONT_TOUCH_PREFIX=$(SPARES_PREFIX) \
	FINISH_COPY_FROM=$(2)/pnr
# The tie nets stay on M2 and M3.
spares_route = ROUTE_NAME=spares ROUTE_NETS="$(SPARES_PREFIX)tie_net_*" ROUTE_LAYERS=M2-M3 ROUTE_THREADS=4 \
	ROUTE_DEF=$(1)/spares_placed.def ROUTE_OUT=$(1)/spares_tie_routes.def

# The spare stages of a release: $(1) their name, $(2) the layout they start
# from, $(3) their folder, $(4) the base build and $(5) placement settings.
define spare_stages
$$(STAMPS)/$(1)_mix: $(2) FORCE
	$$(call stamp,$$@,$(4)/synth/ftc.v flow/spares/mix.tcl $$(SPARES_SCRIPTS),)

$(3)/reports/spare_mix.tsv: $$(STAMPS)/$(1)_mix
	@mkdir -p $(3)/logs
	$$(call spares_layout,flow/spares/mix.tcl,$(3)/logs/spares_mix.log,,$(3),$(4)) > /dev/null

$$(STAMPS)/$(1)_place: $(3)/reports/spare_mix.tsv FORCE
	$$(call stamp,$$@,$$< $(4)/pnr/14_finish.odb flow/spares/place.tcl $$(SPARES_SCRIPTS),$(5))

$(3)/spares_placed.def: $$(STAMPS)/$(1)_place
	$$(call spares_layout,flow/spares/place.tcl,$(3)/logs/spares_place.log,$(5),$(3),$(4)) > /dev/null

$$(STAMPS)/$(1)_route: $(3)/spares_placed.def FORCE
	$$(call stamp,$$@,$$< flow/route_nets.tcl $$(FLOW_COMMON),$$(call spares_route,$(3)))

$(3)/spares_tie_routes.def: $$(STAMPS)/$(1)_route
	$$(call spares_layout,flow/route_nets.tcl,$(3)/logs/spares_route.log,$$(call spares_route,$(3)),$(3),$(4)) > /dev/null

$$(STAMPS)/$(1)_finish: $(3)/spares_tie_routes.def FORCE
	$$(call stamp,$$@,$(3)/spares_placed.def $$< flow/finish.tcl $$(FLOW_COMMON) \
		$$(foreach file,chains.txt pin_order.csv 6_scan_swap.odb,$(4)/pnr/$$(file)),$$(call spares_finish,$(3),$(4)))

$(3)/14_finish.odb: $$(STAMPS)/$(1)_finish
	$$(call spares_layout,flow/finish.tcl,$(3)/logs/spares_finish.log,$$(call spares_finish,$(3),$(4)),$(3),$(4)) > /dev/null
endef

# The second make, which has ECO_BASE, runs only the 1.0 rules.
ifndef ECO_BASE
.PHONY: spares spares-base spares-picture signoff-spares
spares-base: deep-layout

$(eval $(call spare_stages,spares,spares-base,$(SPARES_PNR_DIR),$(DEEP_BUILD)))

# The layout of release 3.1 to GDS.
spares: $(SPARES_PNR_DIR)/14_finish.odb
	$(call spares_make,final)

# Any 1.0 target on release 3.1, as make spares-TARGET (spares-views).
spares-%: spares
	$(call spares_make,$*)

# A PNG of release 3.1 with a frame round each spare cluster, drawn by
# KLayout over the routing layers.
spares-picture: spares
	@mkdir -p $(abspath $(BUILD))/picture
	$(PYTHON_EXE) scripts/spares_picture.py --gds $(SPARES_PNR_DIR)/final.gds --def $(SPARES_PNR_DIR)/final.def \
		--prefix $(SPARES_PREFIX) --png $(abspath $(BUILD))/picture/spares_3_1.png > $(abspath $(BUILD))/picture/spares_3_1.log 2>&1
	cp $(abspath $(BUILD))/picture/spares_3_1.png runs/spares_3_1.png

# Release 3.1's sign-off and the own checks on its layout, with the spare
# report and each control unit's worst setup. Its frozen check reads release
# 3.0's final DEF.
signoff-spares: spares
	@status=0; \
	$(SIGNOFF_RUN) signoff/ftc_deep_spares.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(call spares_make,-k own-checks) || status=1; \
	$(call spares_make,spare-report) || status=1; \
	$(call spares_make,port-windows) || status=1; \
	$(call spares_make,crossing-slacks) || status=1; \
	$(call spares_make,unit-slacks) || status=1; \
	$(call spares_make,clock-slews-cases) || status=1; \
	$(call spares_make,clock-slews) || status=1; \
	exit $$status
endif

# RELEASE 3.2: METAL-ONLY FIX
# Release 3.2 is release 3.1's routed database with a fix in the ring node
# made in metal alone. Its RTL and testbench are release 3.0's copies with
# the patches in eco/metal, synthesized with release 3.0's settings as the
# equivalence reference. A sixth make runs the 1.0 rules on its folders.
METAL_BUILD := $(abspath $(BUILD))/metal
METAL_SOURCE := $(BUILD)/metal/src
METAL_PNR_DIR := $(METAL_BUILD)/pnr
METAL_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/metal/design.json'))['files']))" 2> /dev/null)
METAL_PATCHES := $(DEEP_PATCHES) eco/metal/rtl.patch eco/metal/tb.patch
METAL_KEEP := $(foreach file,14_finish.odb 6_scan_swap.odb,-o $(METAL_PNR_DIR)/$(file))
metal_make = $(MAKE) --no-print-directory -j1 TARGETS_DIR=$(METAL_BUILD)/targets SCAN_DIR=$(METAL_BUILD)/scan_shift RESET_X_DIR=$(METAL_BUILD)/reset_x \
	PNR_DIR=$(METAL_PNR_DIR) SYNTH_DIR=$(METAL_BUILD)/synth \
	STAMPS=$(BUILD)/metal/stamps RTL_FILES="$(METAL_RTL_FILES)" CCLK_PERIOD=833 \
	BUFFER_MACRO=$(DEEP_MACRO) CORE_SIZE="$(DEEP_CORE_SIZE)" TREE_BUFFER_DISTANCE=60 MACRO_PAIR_GRID=0.432 CLOCK_SLEW_TREE=1 \
	TARGETS_DB=$(METAL_PNR_DIR)/14_finish.odb SPARE_DB=$(METAL_PNR_DIR)/14_finish.odb \
	SPARE_EDITS=eco/metal/edits.tsv SPARE_CLUSTERS=$(SPARES_PNR_DIR)/reports/spare_clusters.tsv \
	SIGNOFF_DIR=$(abspath $(BUILD))/signoff/ftc_deep_metal SIGNOFF_CONFIG=signoff/ftc_deep_metal.toml \
	ECO_BASE=none $(METAL_KEEP) $(1)

$(eval $(call patched_source,metal,$(METAL_PATCHES)))

ifndef ECO_BASE
.PHONY: metal metal-source metal-synth metal-cases metal-picture metal-net-slacks signoff-metal signoff-compare
metal-synth: metal-source
	$(call metal_make,synth)

$(METAL_BUILD)/synth/ftc.v: metal-synth

# The edit stage applies the committed list of pin connections to release
# 3.1's database and unroutes the nets that it changes, the route stage
# routes them on M2 to M4 with every other net held, and the finish stage
# splices their wiring into the edited DEF and checks the layout. The report
# stage compares the result with release 3.1, net by net and mask by mask.
METAL_SCRIPTS := flow/metal/common.tcl flow/spares/settings.tcl $(FLOW_COMMON)
metal_layout = $(call layout,$(1),$(2),PNR_DIR=$(METAL_PNR_DIR) NETLIST=$(METAL_BUILD)/synth/ftc.v \
	METAL_BASE=$(SPARES_PNR_DIR) METAL_EDITS=eco/metal/edits.tsv BUFFER_MACRO=$(DEEP_MACRO) $(3))

$(STAMPS)/metal_edit: spares FORCE
	$(call stamp,$@,$(SPARES_PNR_DIR)/14_finish.odb eco/metal/edits.tsv flow/metal/edit.tcl $(METAL_SCRIPTS),)

$(METAL_PNR_DIR)/metal_edited.def: $(STAMPS)/metal_edit
	@mkdir -p $(METAL_PNR_DIR)/logs
	$(call metal_layout,flow/metal/edit.tcl,$(METAL_PNR_DIR)/logs/metal_edit.log) > /dev/null

$(STAMPS)/metal_route: $(METAL_PNR_DIR)/metal_edited.def FORCE
	$(call stamp,$@,$< $(METAL_PNR_DIR)/metal_nets.txt flow/route_nets.tcl $(FLOW_COMMON),)

$(METAL_PNR_DIR)/metal_routes.def: $(STAMPS)/metal_route
	$(call metal_layout,flow/route_nets.tcl,$(METAL_PNR_DIR)/logs/metal_route.log,ROUTE_NAME=metal \
		ROUTE_NET_LIST=$(METAL_PNR_DIR)/metal_nets.txt ROUTE_LAYERS=M2-M4 ROUTE_THREADS=4 \
		ROUTE_DEF=$(METAL_PNR_DIR)/metal_edited.def ROUTE_OUT=$@) > /dev/null

$(STAMPS)/metal_finish: $(METAL_PNR_DIR)/metal_routes.def FORCE
	$(call stamp,$@,$(METAL_PNR_DIR)/metal_edited.def $< $(METAL_PNR_DIR)/metal_nets.txt \
		$(METAL_PNR_DIR)/reports/metal_dont_touch.txt flow/finish.tcl $(FLOW_COMMON) \
		$(foreach file,chains.txt pin_order.csv 6_scan_swap.odb,$(SPARES_PNR_DIR)/$(file)),)

$(METAL_PNR_DIR)/14_finish.odb: $(STAMPS)/metal_finish
	$(call metal_layout,flow/finish.tcl,$(METAL_PNR_DIR)/logs/14_finish.log,FINISH_PLACED=$(METAL_PNR_DIR)/metal_edited.def \
		FINISH_ROUTED=$(METAL_PNR_DIR)/metal_routes.def FINISH_NET_LIST=$(METAL_PNR_DIR)/metal_nets.txt FINISH_FILL=0 \
		FINISH_DONT_TOUCH=$(METAL_PNR_DIR)/reports/metal_dont_touch.txt FINISH_COPY_FROM=$(SPARES_PNR_DIR)) > /dev/null

$(STAMPS)/metal_report: $(METAL_PNR_DIR)/14_finish.odb FORCE
	$(call stamp,$@,$< $(SPARES_PNR_DIR)/final.def flow/metal/report.tcl $(METAL_SCRIPTS),)

$(METAL_PNR_DIR)/reports/metal_eco.txt: $(STAMPS)/metal_report
	$(call metal_layout,flow/metal/report.tcl,$(METAL_PNR_DIR)/logs/metal_report.log) > /dev/null
	@cat $@

# The layout of release 3.2 to GDS, with the synthesis that sign-off
# compares it with.
metal: $(METAL_PNR_DIR)/reports/metal_eco.txt metal-synth
	$(call metal_make,final)

# Any 1.0 target on release 3.2, as make metal-TARGET (metal-views).
metal-%: metal
	$(call metal_make,$*)

# The leftover cases of release 3.2's testbench must fail on release 3.1's
# RTL, and on release 3.2's RTL with each of four faults of the ring node,
# with their own messages; each script exits 0 only then.
metal-cases: metal-source
	@mkdir -p $(METAL_BUILD)/cases
	@tests/cases/metal_leftover_31.sh $(METAL_BUILD)/cases/leftover_31 > $(METAL_BUILD)/cases/leftover_31.log 2>&1 \
		|| { tail -20 $(METAL_BUILD)/cases/leftover_31.log; exit 1; }
	@tail -2 $(METAL_BUILD)/cases/leftover_31.log
	@tests/cases/metal_leftover_faults.sh $(METAL_BUILD)/cases/leftover_faults > $(METAL_BUILD)/cases/leftover_faults.log 2>&1 \
		|| { tail -20 $(METAL_BUILD)/cases/leftover_faults.log; exit 1; }
	@cat $(METAL_BUILD)/cases/leftover_faults.log

# The worst paths through the changed nets, setup at SS and hold at FF, and
# the snapshot crossing into ring_out_data[1:0], on release 3.1 and release
# 3.2 from each one's sign-off parasitics, for the run records.
net_slacks = env SLACK_CORNER=$(2) SLACK_SPEF=$(abspath $(BUILD))/signoff/$(3)/parasitics/$(4).spef \
	SLACK_NETS=$(METAL_PNR_DIR)/metal_nets.txt PNR_DIR=$(1) BUFFER_MACRO=$(DEEP_MACRO) CCLK_PERIOD=833 \
	$(OPENROAD) -exit -no_init -threads 4 -log $(1)/logs/metal_net_slacks_$(2).log flow/metal/net_slacks.tcl > /dev/null

metal-net-slacks: metal spares
	@pids=""; \
	$(call net_slacks,$(SPARES_PNR_DIR),ss,ftc_deep_spares,SS) & pids="$$pids $$!"; \
	$(call net_slacks,$(SPARES_PNR_DIR),ff,ftc_deep_spares,FF) & pids="$$pids $$!"; \
	$(call net_slacks,$(METAL_PNR_DIR),ss,ftc_deep_metal,SS) & pids="$$pids $$!"; \
	$(call net_slacks,$(METAL_PNR_DIR),ff,ftc_deep_metal,FF) & pids="$$pids $$!"; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then grep -h '^ERROR' $(SPARES_PNR_DIR)/logs/metal_net_slacks_*.log $(METAL_PNR_DIR)/logs/metal_net_slacks_*.log; exit 1; fi
	@for corner in ss ff; do for dir in $(SPARES_PNR_DIR) $(METAL_PNR_DIR); do echo "== $$dir"; cat $$dir/reports/metal_net_slacks_$$corner.txt; done; done

# Release 3.2 against release 3.1, once both are signed off.
signoff-compare: signoff-spares signoff-metal
	$(MAKE) --no-print-directory -j1 metal-net-slacks

# A PNG of the routed release 3.2 layout for the run records.
metal-picture: metal
	@mkdir -p $(abspath $(BUILD))/picture
	BUFFER_MACRO=$(DEEP_MACRO) $(call draw,$(METAL_PNR_DIR)/final.def,routed_3_2)

# Release 3.2's sign-off and the own checks on its layout, with the spare
# report counting the spares that the edit list uses. Its frozen check reads
# release 3.1's final DEF.
signoff-metal: metal spares
	@status=0; \
	$(SIGNOFF_RUN) signoff/ftc_deep_metal.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -j1 metal-cases || status=1; \
	$(call metal_make,-k own-checks) || status=1; \
	$(call metal_make,spare-report) || status=1; \
	$(call metal_make,port-windows) || status=1; \
	$(call metal_make,crossing-slacks) || status=1; \
	$(call metal_make,unit-slacks) || status=1; \
	$(call metal_make,clock-slews-cases) || status=1; \
	$(call metal_make,clock-slews) || status=1; \
	exit $$status
endif

# RELEASE 4.0: POWER RECOVERY
# Release 4.0 is release 3.2's RTL with the patch in lp/, which gates each
# macro clock to its accesses and each dictionary lane's data registers to
# its valid slots, and with the reset handshake repairs of eco/handshake/
# brought in as an ECO. The whole flow builds the base layout of the power
# patch with release 3.0's settings under build/lp/base, and the spare
# stages of release 3.1 put spares into it under build/lp/pnr. That layout
# is the ECO's start. The gate-level form of the repairs in
# eco/handshake/gates.tcl is applied to the start's synthesized netlist, and
# the ECO stages of release 1.1 bring the changed logic into the start under
# build/handshake/pnr, which is the release.
LP_BUILD := $(abspath $(BUILD))/lp
LP_BASE := $(LP_BUILD)/base
LP_PNR_DIR := $(LP_BUILD)/pnr
LP_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('lp/design.json'))['files']))" 2> /dev/null)
LP_PATCHES := $(METAL_PATCHES) lp/rtl.patch
LP_FLOW := CCLK_PERIOD=833 BUFFER_MACRO=$(DEEP_MACRO) CORE_SIZE="$(DEEP_CORE_SIZE)" \
	TREE_BUFFER_DISTANCE=60 MACRO_PAIR_GRID=0.432 PLACE_ROUTABILITY=1
lp_settings = RTL_FILES="$(LP_RTL_FILES)" $(LP_FLOW) CLOCK_SLEW_TREE=1 SYNTH_DIR=$(LP_BASE)/synth ECO_BASE=none
lp_base_make = $(MAKE) --no-print-directory -j1 PNR_DIR=$(LP_BASE)/pnr STAMPS=$(BUILD)/lp/base/stamps \
	TARGETS_DIR=$(LP_BASE)/targets SCAN_DIR=$(LP_BASE)/scan_shift RESET_X_DIR=$(LP_BASE)/reset_x $(lp_settings) $(1)

$(eval $(call patched_source,lp,$(LP_PATCHES)))

# The repaired copy, the patched netlist and the release's folder. Its
# functional constraints bound one more crossing, which RELEASE selects.
HANDSHAKE_BUILD := $(abspath $(BUILD))/handshake
HANDSHAKE_PNR_DIR := $(HANDSHAKE_BUILD)/pnr
HANDSHAKE_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/handshake/design.json'))['files']))" 2> /dev/null)
HANDSHAKE_PATCHES := $(LP_PATCHES) eco/handshake/rtl.patch eco/handshake/tb.patch
# The targets check holds the standard cells' share of the sign-off's power
# to 10% below release 3.2's 29.92 mW.
LP_CELL_POWER = CELL_POWER_LIMIT=26.9 CELL_POWER_REPORT=$(abspath $(BUILD))/signoff/ftc_deep_lp/report.json PENDING_FILE=signoff/pending
lp_make = $(MAKE) --no-print-directory -j1 PNR_DIR=$(HANDSHAKE_PNR_DIR) STAMPS=$(BUILD)/handshake/stamps \
	TARGETS_DIR=$(HANDSHAKE_BUILD)/targets SCAN_DIR=$(HANDSHAKE_BUILD)/scan_shift RESET_X_DIR=$(HANDSHAKE_BUILD)/reset_x \
	RTL_FILES="$(HANDSHAKE_RTL_FILES)" $(LP_FLOW) CLOCK_SLEW_TREE=1 RELEASE=4.0 SYNTH_DIR=$(HANDSHAKE_BUILD)/synth ECO_BASE=none \
	TARGETS_DB=$(HANDSHAKE_PNR_DIR)/14_finish.odb SPARE_DB=$(HANDSHAKE_PNR_DIR)/14_finish.odb \
	SPARE_CLUSTERS=$(LP_PNR_DIR)/reports/spare_clusters.tsv \
	SIGNOFF_DIR=$(abspath $(BUILD))/signoff/ftc_deep_lp SIGNOFF_CONFIG=signoff/ftc_deep_lp.toml CELL_POWER="$(LP_CELL_POWER)" \
	$(foreach file,14_finish.odb 6_scan_swap.odb,-o $(HANDSHAKE_PNR_DIR)/$(file)) $(1)

$(eval $(call patched_source,handshake,$(HANDSHAKE_PATCHES)))

ifndef ECO_BASE
.PHONY: lp lp-base lp-start handshake-synth lp-picture lp-power lp-mutant-proofs signoff-lp
lp-base: lp-source
	$(call lp_base_make,final)

# Any 1.0 target on the base layout, as make lp-base-TARGET (lp-base-place).
lp-base-%: lp-source
	$(call lp_base_make,$*)

$(eval $(call spare_stages,lp_spares,lp-base,$(LP_PNR_DIR),$(LP_BASE)))

# The ECO's start, with its final DEF, which the frozen check reads.
lp-start: $(LP_PNR_DIR)/14_finish.odb

# The repaired copy's own synthesis, which the ECO does not read.
handshake-synth: handshake-source
	$(call lp_make,synth)

# PATCHED NETLIST
# The start's synthesized netlist with the repairs' gates, and the ECO's
# endpoints: each pin that the patch moves and each new register.
HANDSHAKE_NETLIST := $(HANDSHAKE_BUILD)/netlist
$(STAMPS)/handshake_netlist: lp-start FORCE
	$(call stamp,$@,$(LP_BASE)/synth/ftc.v eco/handshake/gates.tcl flow/eco/netlist_edit.tcl,)

$(HANDSHAKE_NETLIST)/ftc.v: $(STAMPS)/handshake_netlist
	@mkdir -p $(HANDSHAKE_NETLIST)
	tclsh flow/eco/netlist_edit.tcl $(LP_BASE)/synth/ftc.v eco/handshake/gates.tcl $@ $(HANDSHAKE_NETLIST)/endpoints.txt

# ECO STAGES
# The stages of release 1.1 on the start, with the endpoints of the repairs.
# The patch stage moves the one register that changes its clock gate to a
# leaf of the new gate's tree, and the finish stage keeps the spares marked.
HANDSHAKE_SCRIPTS := flow/eco/common.tcl flow/eco/netlist.tcl flow/eco/cones.tcl scripts/scan_chain.tcl $(FLOW_COMMON) $(BACK_INPUTS)
HANDSHAKE_FLOW := $(LP_FLOW) RELEASE=4.0 ECO_REUSE=1 ECO_ROUTED_REPAIR=1
handshake_layout = $(call layout,$(1),$(2),PNR_DIR=$(HANDSHAKE_PNR_DIR) NETLIST=$(HANDSHAKE_NETLIST)/ftc.v \
	ECO_BASE=$(LP_PNR_DIR) ECO_ENDPOINTS=$(HANDSHAKE_NETLIST)/endpoints.txt $(HANDSHAKE_FLOW) $(3))

$(STAMPS)/handshake_patch: $(HANDSHAKE_NETLIST)/ftc.v lp-start FORCE
	$(call stamp,$@,$(HANDSHAKE_NETLIST)/ftc.v $(HANDSHAKE_NETLIST)/endpoints.txt $(LP_PNR_DIR)/14_finish.odb $(LP_PNR_DIR)/chains.txt \
		flow/eco/patch.tcl $(HANDSHAKE_SCRIPTS),$(HANDSHAKE_FLOW))

$(HANDSHAKE_PNR_DIR)/eco_1_patch.odb: $(STAMPS)/handshake_patch
	@mkdir -p $(HANDSHAKE_PNR_DIR)/logs
	$(call handshake_layout,flow/eco/patch.tcl,$(HANDSHAKE_PNR_DIR)/logs/eco_1_patch.log) > /dev/null

$(STAMPS)/handshake_route: $(HANDSHAKE_PNR_DIR)/eco_1_patch.odb FORCE
	$(call stamp,$@,$< flow/eco/route.tcl $(HANDSHAKE_SCRIPTS),$(HANDSHAKE_FLOW))

$(HANDSHAKE_PNR_DIR)/13_detail_route.odb: $(STAMPS)/handshake_route
	$(call handshake_layout,flow/eco/route.tcl,$(HANDSHAKE_PNR_DIR)/logs/13_detail_route.log) > /dev/null

$(STAMPS)/handshake_finish: $(HANDSHAKE_PNR_DIR)/13_detail_route.odb FORCE
	$(call stamp,$@,$< flow/finish.tcl $(FLOW_COMMON) $(BACK_INPUTS),$(HANDSHAKE_FLOW))

$(HANDSHAKE_PNR_DIR)/14_finish.odb: $(STAMPS)/handshake_finish
	$(call handshake_layout,flow/finish.tcl,$(HANDSHAKE_PNR_DIR)/logs/14_finish.log,FINISH_DONT_TOUCH_PREFIX=$(SPARES_PREFIX)) > /dev/null

$(STAMPS)/handshake_report: $(HANDSHAKE_PNR_DIR)/14_finish.odb FORCE
	$(call stamp,$@,$< $(LP_PNR_DIR)/pin_order.csv $(LP_PNR_DIR)/6_scan_swap.odb flow/eco/report.tcl $(HANDSHAKE_SCRIPTS),$(HANDSHAKE_FLOW))

$(HANDSHAKE_PNR_DIR)/reports/eco.txt: $(STAMPS)/handshake_report
	$(call handshake_layout,flow/eco/report.tcl,$(HANDSHAKE_PNR_DIR)/logs/eco_report.log) > /dev/null
	@sed -n '1,10p' $@

# The layout of release 4.0 to GDS, with the repaired copy of the RTL and
# testbench, which its sign-off and own checks read.
lp: $(HANDSHAKE_PNR_DIR)/reports/eco.txt handshake-source
	$(call lp_make,final)

# Any 1.0 target on release 4.0, as make lp-TARGET (lp-views).
lp-%: lp
	$(call lp_make,$*)

# The mutant proofs of release 3.0's survivors on release 4.0's RTL.
lp-mutant-proofs: handshake-source
	$(BUILD)/handshake/src/tests/cases/mutants/run.sh $(HANDSHAKE_BUILD)/mutant_proofs

# A PNG of the routed release 4.0 layout for the run records.
lp-picture: lp
	@mkdir -p $(abspath $(BUILD))/picture
	BUFFER_MACRO=$(DEEP_MACRO) $(call draw,$(HANDSHAKE_PNR_DIR)/final.def,routed_4_0)

# The workload power of releases 3.2 and 4.0 by unit and class, with the
# macros' clock edges and accesses, from each one's sign-off. A sign-off
# folder with a line missing must fail.
POWER_DIR := $(abspath $(BUILD))/power
lp-power:
	@mkdir -p $(POWER_DIR)
	@$(call expect_failure,tests/cases/power_split_truncated.sh $(abspath $(BUILD))/signoff/ftc_deep_metal $(POWER_DIR)/truncated,$(POWER_DIR)/truncated.log,POWER SPLIT FAIL)
	@echo "lp-power: the bad case failed as it must"
	python3 scripts/power_split.py $(abspath $(BUILD))/signoff/ftc_deep_metal --label 3.2 --json $(POWER_DIR)/power_3_2.json
	python3 scripts/power_split.py $(abspath $(BUILD))/signoff/ftc_deep_lp --label 4.0 --json $(POWER_DIR)/power_4_0.json

# Release 4.0's sign-off and the own checks on its layout, with the spare
# report, and the power split against release 3.2's sign-off, which it
# follows. Its frozen check reads the ECO's start.
signoff-lp: lp metal signoff-metal
	@status=0; \
	$(SIGNOFF_RUN) signoff/ftc_deep_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(call lp_make,-k own-checks) || status=1; \
	$(call lp_make,spare-report) || status=1; \
	$(call lp_make,port-windows) || status=1; \
	$(call lp_make,crossing-slacks) || status=1; \
	$(call lp_make,unit-slacks) || status=1; \
	$(call lp_make,clock-slews-cases) || status=1; \
	$(call lp_make,clock-slews) || status=1; \
	$(call lp_make,clock-arrivals) || status=1; \
	$(MAKE) --no-print-directory -j1 lp-power || status=1; \
	exit $$status
endif

# SIGN-OFF
# Rebuilds the layout to GDS where its inputs changed, runs the whole sign-off,
# the project's own checks with the views and their check, and the port
# windows. Every part runs even when one before it
# fails, and the target fails if any did.
OWN_CHECKS := scan-shift reset-x check-targets check-targets-cases check-views check-views-cases
own-checks: $(OWN_CHECKS)

# After a change that moves the main figures, run with SIGNOFF_FLAGS=--record
# and commit runs/signoff.csv. The releases are built and signed off by one
# make with SIGNOFF_JOBS jobs (1 runs them one after the other). Each
# release's sign-off waits for its own layout and for the layout that its
# frozen check reads, and its own checks write their own folders.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 2
# One whole sign-off takes about half the memory of the machine, so the
# jobs take turns at the sign-off command itself.
SIGNOFF_RUN = flock $(abspath $(BUILD))/signoff.lock signoff run
.PHONY: signoff-main
signoff:
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-main signoff-eco signoff-grade signoff-deep signoff-spares signoff-metal signoff-compare signoff-lp

# Release 1.0: the layout to GDS, its sign-off, the own checks and the port
# windows.
signoff-main: final
	@status=0; \
	$(SIGNOFF_RUN) signoff/ftc.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -j1 -k own-checks || status=1; \
	$(MAKE) --no-print-directory -j1 port-windows || status=1; \
	exit $$status

# Release 1.1: the ECO, its sign-off, and the own checks on its layout and
# its patched RTL.
signoff-eco: eco
	@status=0; \
	$(SIGNOFF_RUN) signoff/ftc_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -j1 eco-cases || status=1; \
	$(call eco_make,$(ECO_KEEP) -k own-checks) || status=1; \
	$(call eco_make,$(ECO_KEEP) port-windows) || status=1; \
	exit $$status

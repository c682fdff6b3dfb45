# RUN
set flow(threads) 8
set flow(top) ftc
set flow(platform) $::env(FLOW_HOME)/platforms/asap7
set flow(build) [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set flow(netlist) [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/ftc.v"}]
set flow(sdc) constraints/flow.sdc

# LIBRARIES
# The slow corner times placement. The macro has a typical view only. The
# 32-flit derivative sets BUFFER_MACRO to its 128-word macro.
set flow(vts) {R L SL}
set flow(tech_lef) $flow(platform)/lef/asap7_tech_1x_201209.lef
set flow(cell_lefs) [lmap vt $flow(vts) { string cat $flow(platform)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set flow(macro) [expr {[info exists ::env(BUFFER_MACRO)] ? $::env(BUFFER_MACRO) : "fakeregfile_64x64"}]
set flow(macro_lef) $flow(platform)/lef/$flow(macro).lef
set flow(macro_lib) $flow(platform)/lib/NLDM/$flow(macro).lib
set flow(libs) {}
foreach vt $flow(vts) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend flow(libs) {*}[glob $flow(platform)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]
    }
}
lappend flow(libs) $flow(macro_lib)
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDFL* ICGx*DC*}

# FLOORPLAN
set flow(utilization) 0.53
# The outline was derived from the netlist below and fixed at RTL freeze. The
# derivative's outline, derived in the same way from its own netlist, comes
# in CORE_SIZE.
set flow(core_size) [expr {[info exists ::env(CORE_SIZE)] ? $::env(CORE_SIZE) : {192.78 94.23}}]
set flow(aspect) 2.0
set flow(core_space) 2.16
set flow(site) asap7sc7p5t

# PINS
set flow(pin_layer) M5
set flow(pin_width) 0.024
set flow(pin_depth) 0.384
set flow(pin_tracks) 2
# The core width for which the north edge's offsets were drawn.
set flow(pin_reference_width) 192.78

# MACROS
set flow(macro_halo) 1.08
set flow(hold_buffers_per_pin) 5
set flow(hold_buffer) BUFx2_ASAP7_75t_R
set flow(channel_density) 0.5
set flow(channel_min) 10.8
set flow(ingress_instances) {u_ingress.*}
set flow(ingress_band_density) 0.5
set flow(ingress_band_min) 5.4
set flow(macro_grid_y) 2.16
set flow(macro_back_space) 0.054
# Pairs stand on a pitch of whole sites. The router reaches a macro pin from an
# M5 track that crosses it where there is one, and on the 128-word macro,
# whose M4 supply bars begin 24 nm past the pins' ends, that via's landing
# breaks the end-of-line rules. The derivative sets MACRO_PAIR_GRID to 0.432
# um, a whole number of sites and of M5 tracks, so that every pair's pins lie
# off the tracks as the first pair's do; 0 keeps the site.
set flow(macro_pair_grid) [expr {[info exists ::env(MACRO_PAIR_GRID)] ? $::env(MACRO_PAIR_GRID) : 0}]

# POWER
set flow(rail_width) 0.018
set flow(m5_width) 0.12
set flow(m5_spacing) 0.072
set flow(m5_pitch) 5.4
set flow(m5_offset) 0.3
set flow(m6_width) 0.288
set flow(m6_spacing) 0.096
set flow(m6_pitch) 5.4
set flow(m6_offset) 0.513
set flow(m7_width) 0.544
set flow(m7_spacing) 0.32
set flow(m7_pitch) 10.8
set flow(m7_offset) 2.0
set flow(v6_cut_pitch) 0.078
set flow(macro_m5_pitch) 2.7
set flow(macro_m5_offset) 0.5

# TAPS
set flow(tap_cell) TAPCELL_ASAP7_75t_R
set flow(tap_distance) 20
set flow(tap_reach) 30

# SCAN
set flow(chains) 16
set flow(chain_balance) 0.10
set flow(scan_twin) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set flow(lockup) DLLx1_ASAP7_75t_R
set flow(scan_en_fanout) 24

# PLACEMENT
set flow(min_layer) M2
set flow(max_layer) M7
set flow(clock_min_layer) M4
set flow(place_density) 0.60
set flow(report_paths) 20

# CORNERS
# From the clock tree on, setup is timed at SS and hold at FF. The FF views
# and TT libraries are the SS files' twins of the same release; the macro's
# typical view serves every corner.
set flow(corners) {ss ff}
set flow(hold_libs) [lmap lib $flow(libs) { string map {_SS_ _FF_} $lib }]
set flow(typical_libs) [lmap lib $flow(libs) { string map {_SS_ _TT_} $lib }]

# CLOCK TREE
set flow(functional_clocks) {cclk fclk rclk}
set flow(clock_roots) {cclk u_cclk_mux.u_root fclk u_fclk_mux.u_root rclk u_rclk_mux.u_root}
set flow(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set flow(clock_root_buffer) BUFx16f_ASAP7_75t_L
set flow(clock_wire_layer) M5
set flow(tree_max_skew) 50
# In release 2.0 one buffer drove eleven others along a 90 um trunk, and the
# far inputs read 63.5 ps of slew at SS. The derivative holds every pin of the
# trees to 60 ps, and TREE_BUFFER_DISTANCE puts a repeater on its trunks every
# that many um; 0 leaves the spacing to the tree builder.
set flow(tree_buffer_distance) [expr {[info exists ::env(TREE_BUFFER_DISTANCE)] ? $::env(TREE_BUFFER_DISTANCE) : 0}]
set flow(skew_limit) 80
set flow(insertion_limit) 350
set flow(balance_tolerance) 6
set flow(clock_pad_buffer) BUFx4_ASAP7_75t_L
set flow(scan_clock_buffer) BUFx12f_ASAP7_75t_L
set flow(scan_leg_buffer) BUFx4_ASAP7_75t_L
set flow(max_pad_buffers) 12
set flow(balance_trims) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# TIMING REPAIR
set flow(setup_margin) 0
set flow(hold_margin) 10
set flow(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set flow(hold_budget) 0.08
set flow(slvt_limit) 0.28

# GLOBAL ROUTE
# Signals use M2 to M7 and clocks M4 to M7 (PLACEMENT); nothing goes above M7.
set flow(layer_adjustments) {M2 0.25 M3 0.25 M4 0.1 M5 0.2 M6 0.1 M7 0.2}
set flow(congestion_iterations) 50

# DETAILED ROUTE
set flow(route_seed) 1
set flow(route_iterations) 64

# FINISH
set flow(fill_cells) [concat {*}[lmap vt $flow(vts) { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set flow(extraction_rules) $flow(platform)/rcx_patterns.rules

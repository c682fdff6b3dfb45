source /opt/signoff/sdc.tcl

# CLOCKS
# The 1.2 GHz grade sets CCLK_PERIOD to 833. Release 1.0 and 1.1 run at 1000.
set cclk_period [expr {[info exists ::env(CCLK_PERIOD)] ? $::env(CCLK_PERIOD) : 1000}]
create_clock -name cclk -period $cclk_period [get_ports cclk]
create_clock -name fclk -period 999.7 [get_ports fclk]
create_clock -name rclk -period 10000 [get_ports rclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional operation holds scan_mode at 0, which selects the functional clock
# at each tree's root mux, and scan_en at 0, which keeps the clock gates on their
# enables and the scan flops on their D inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The buffer macro has a typical view only, so it carries 10% each way. The
# 32-flit derivative sets BUFFER_MACRO to its 128-word macro.
set buffer_macro [expr {[info exists ::env(BUFFER_MACRO)] ? $::env(BUFFER_MACRO) : "fakeregfile_64x64"}]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$buffer_macro]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$buffer_macro]

# INGRESS ON FCLK
set outside [at_mean_arrival fclk]
set_input_delay {*}$outside -max 450 [get_ports {ing_valid ing_first ing_data[*]}]
set_input_delay {*}$outside -min 30 [get_ports {ing_valid ing_first ing_data[*]}]

# EGRESS ON CCLK
set outside [at_mean_arrival cclk]
set_input_delay {*}$outside -max 450 [get_ports egr_ready]
set_input_delay {*}$outside -min 30 [get_ports egr_ready]
set_output_delay {*}$outside -max 450 [get_ports {egr_valid egr_data[*] egr_side[*]}]
set_output_delay {*}$outside -min -40 [get_ports {egr_valid egr_data[*] egr_side[*]}]

# REGISTER RING ON RCLK
# ring_node_id is static while the ring runs. It takes the ring's input budget,
# so its compare paths keep a bound like the ring word that they are compared with.
set outside [at_mean_arrival rclk]
set_input_delay {*}$outside -max 4000 [get_ports {ring_in_* ring_node_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_* ring_node_id[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {ring_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_*}]

# CROSSING BOUNDS
# Each bound, keyed by the launching clock, lies below the fastest step of the
# source as the receiving clock sees it. At 1 GHz every clock steps about
# 1000 ps apart, and 900 ps serves. At 1.2 GHz what fclk or rclk launches is
# captured by cclk edges 833 ps apart, so its bound is 750 ps. A Gray pointer
# launched on cclk can step in two successive cclk cycles while fclk samples
# it, and a bit later than 2 x 833 - 999.7 = 666 ps joins the next step, so
# its bound is 600 ps. A reset pin takes the bound of its own clock.
set crossing_bounds [dict create 1000 {cclk 900 fclk 900 rclk 900} 833 {cclk 600 fclk 750 rclk 750}]
if {![dict exists $crossing_bounds $cclk_period]} {
    error "no crossing bounds for a cclk period of $cclk_period ps"
}
set crossing_bound [dict get $crossing_bounds $cclk_period]

# RESETS
# Each raw reset is asynchronous and enters only the first stage of its domain's
# reset synchronizer. Its input delay only gives the pin a clock. The bound is
# the maximum delay, below one period of the receiving clock, and hold is not
# checked because the pin has no timing relation to the clock.
foreach {clock pin synchronizer} {
    cclk cclk_rst_n u_cclk_reset
    fclk fclk_rst_n u_fclk_reset
    rclk rclk_rst_n u_rclk_reset
} {
    set_input_delay -clock $clock 0 [get_ports $pin]
    set_max_delay -ignore_clock_latency [dict get $crossing_bound $clock] -from [get_ports $pin] -to [get_cells $synchronizer.stage1*]
    set_false_path -hold -from [get_ports $pin] -to [get_cells $synchronizer.stage1*]
}

# CROSSINGS
# Each crossing is bounded from its launching registers to the first
# synchronizer stage or the held register that samples it (CROSSING BOUNDS).
# It is not checked for hold, because the clocks have no phase relation and the
# synchronizer or the handshake that holds the data makes the capture safe.
set crossings {}
proc crossing {clock from to} {
    set_max_delay -ignore_clock_latency [dict get $::crossing_bound $clock] -from $from -to $to
    set_false_path -hold -from $from -to $to
    lappend ::crossings $clock $from $to    ;# the flow narrows the hold exception to $clock
}

# write pointer, hold and halted flags, fclk to cclk
crossing fclk [get_cells {u_ingress.wr_gray* u_ingress.writer_hold* u_ingress.writer_halted*}] \
    [get_cells {u_reader.u_wr_sync.stage1* u_reader.u_flag_sync.stage1*}]

# read pointer, hold and halted flags, cclk to fclk
crossing cclk [get_cells {u_reader.rd_gray* u_reader.reader_hold* u_reader.reader_halted*}] \
    [get_cells {u_ingress.u_rd_sync.stage1* u_ingress.u_flag_sync.stage1*}]

# dropped-flit count, fclk to cclk
crossing fclk [get_cells u_ingress.drop_gray*] [get_cells u_counters.drop_sync.stage1*]

# request toggle, rclk to cclk
crossing rclk [get_cells u_ring.cmd_toggle*] [get_cells u_counters.toggle_sync.stage1*]

# ring reset flag, rclk to cclk
crossing rclk [get_cells u_ring.ring_in_reset*] [get_cells u_counters.ring_reset_sync.stage1*]

# held command and settings, rclk to cclk, taken while the request toggle differs
# The take also clears the core's wait for settings. Release 4.0 bounds that
# flag too; the releases before it keep the constraints that they shipped with.
set settings_ends [get_cells {u_counters.cfg_pending* u_counters.cfg_enable* u_counters.cfg_map*}]
if {[info exists ::env(RELEASE)] && $::env(RELEASE) >= 4.0} {
    set settings_ends [concat $settings_ends [get_cells u_counters.settings_wanted*]]
}
crossing rclk [get_cells {u_ring.cmd_apply* u_ring.cmd_snapshot* u_ring.cmd_enable* u_ring.cmd_map*}] \
    [concat $settings_ends \
        [get_pins u_counters.snapshot_gate.u_cell/ENA]]

# acknowledge toggle and core reset flag, cclk to rclk
crossing cclk [get_cells {u_counters.ack_toggle* u_counters.core_in_reset*}] [get_cells u_ring.u_core_sync.stage1*]

# held counter snapshot, cclk to rclk, read while no command is in flight
crossing cclk [get_cells u_counters.snap_*] [get_cells u_ring.ring_out_data*]

# SCAN PORTS AND CHAIN LINKS
# The chains are stitched after placement, so a netlist from before has none of
# what follows. In functional operation each chain end is quiet but still
# reaches a register, so scan_in[i] and scan_out[i] take a budget on the clock
# of the register at that end of chain i: that clock's interface budget, 450 ps
# on the 1 GHz clocks and 4 ns on rclk, in and out.
foreach port [get_ports -quiet {scan_in[*] scan_out[*]}] {
    set ends [get_fanout -from $port -endpoints_only -flat]
    if {[get_property $port direction] eq "output"} {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    set clocks {}
    foreach end $ends {
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock == 1"] {
            lappend clocks {*}[get_property $clock_pin clocks]
        }
    }
    if {![llength $clocks]} continue
    set clock [lindex $clocks 0]
    set budget [expr {[get_property $clock period] > 2000 ? 4000 : 450}]
    set outside [at_mean_arrival [get_name $clock]]
    if {[get_property $port direction] eq "output"} {
        set_output_delay {*}$outside -max $budget $port
        set_output_delay {*}$outside -min 0 $port
    } else {
        set_input_delay {*}$outside -max $budget $port
        set_input_delay {*}$outside -min 0 $port
    }
}
# Where a chain passes from one tree to another, a lockup latch on the
# launching tree drives the next register's SI pin. That pin is never selected
# in functional operation, so the link is bounded like a crossing and not
# checked for hold.
foreach latch [get_cells -quiet scan_lockup_*] {
    set name [get_full_name $latch]
    set clock [get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]
    set next [get_fanout -from [get_pins $name/Q] -endpoints_only -flat]
    crossing $clock $latch [get_cells -of_objects $next]
}

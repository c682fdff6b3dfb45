# The flow repairs from one set of constraints that times all four clocks at
# once and leaves scan_en and scan_mode free. Hold repair then sees the shift
# paths behind every clock gate too, which case analysis would cut off.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports {scan_mode scan_en}]

# INTERFACE HOLD EDGES AT 1.2 GHZ
# The grade keeps release 1.1's hold edge at the trace writer (egr_ready,
# 49.3 ps) and no narrower edges at the ring inputs (7.6 ps) and the ingress
# (9.3 ps at SS). Hold repair works to one margin on every path, so here these
# inputs take less minimum delay than their budget, by about the edge less
# that margin, with some ps for routing.
if {$cclk_period != 1000} {
    set outside [at_mean_arrival cclk]
    set_input_delay {*}$outside -min -15 [get_ports egr_ready]
    set outside [at_mean_arrival fclk]
    set_input_delay {*}$outside -min 24 [get_ports {ing_valid ing_first ing_data[*]}]
    set outside [at_mean_arrival rclk]
    set_input_delay {*}$outside -min -6 [get_ports {ring_in_* ring_node_id[*]}]
}

# CROSSINGS IN SHIFT
# On sclk a crossing's two registers share one clock, and shift checks their
# hold. The hold exception is narrowed to the launching functional clock, so
# that hold repair keeps those paths.
foreach {clock from to} $crossings {
    set launch [get_pins -of_objects $from -filter "direction == output"]
    unset_path_exceptions -hold -from $from -to $to
    set_false_path -hold -from [get_clocks $clock] -through $launch -to $to
}

# SCLK
create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 30 [get_clocks sclk]
set_clock_uncertainty -hold 10 [get_clocks sclk]
# sclk and the functional clocks meet only at the root muxes, and only one of
# each pair runs at a time.
set_clock_groups -physically_exclusive -group sclk -group {cclk fclk rclk}
# scan_mode changes only while the clocks are stopped, so the root muxes that
# it selects need no clock gating check.
set_disable_inferred_clock_gating [get_cells {u_cclk_mux.u_root u_fclk_mux.u_root u_rclk_mux.u_root}]

# TEST PORTS ON SCLK
set outside [at_mean_arrival sclk]
set inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $inputs -add_delay
set_input_delay {*}$outside -min 0 $inputs -add_delay
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}] -add_delay
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}] -add_delay

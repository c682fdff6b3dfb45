source /opt/signoff/sdc.tcl

# CLOCK
# In shift every tree runs on sclk through its root mux.
create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift holds scan_mode at 1, which selects sclk at each tree's root mux.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is held at 1 on the scan flops' SE pins, not on the port. Held at the
# port it would also reach the clock gates' SE pins, and the timer passes no
# clock edge through a clock gate whose enable is constant, which would leave
# every gated register without a clock. With the gates' SE pins free, each gate
# passes sclk and is timed as in shift, where scan_en opens it.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]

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

# PORTS ON SCLK
# The test controller drives the scan ports and samples the chain outputs on
# sclk. The functional ports are quiet in shift; they take the same budget so
# that every path stays bounded.
set outside [at_mean_arrival sclk]
set inputs [get_ports {scan_en scan_in[*] ing_* egr_ready ring_in_* ring_node_id[*]}]
set outputs [get_ports {scan_out[*] egr_valid egr_data[*] egr_side[*] ring_out_*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
# The front end and the trace writer hold their outputs for 30 ps in every
# mode, so the bus inputs keep the functional minimum here too.
set_input_delay {*}$outside -min 30 [get_ports {ing_* egr_ready}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESETS
# A raw reset is asynchronous to sclk as well and enters only its reset
# synchronizer, as in functional operation.
foreach {pin synchronizer} {
    cclk_rst_n u_cclk_reset
    fclk_rst_n u_fclk_reset
    rclk_rst_n u_rclk_reset
} {
    set_input_delay -clock sclk 0 [get_ports $pin]
    set_max_delay -ignore_clock_latency 900 -from [get_ports $pin] -to [get_cells $synchronizer.stage1*]
    set_false_path -hold -from [get_ports $pin] -to [get_cells $synchronizer.stage1*]
}


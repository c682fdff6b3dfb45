source [file join [file dirname [info script]] common.tcl]

open_stage 8_scan_stitch
read_constraints $flow(sdc)
set_routing_layers -signal $flow(min_layer)-$flow(max_layer) -clock $flow(clock_min_layer)-$flow(max_layer)
estimate_parasitics -placement

# BUFFERS
# Every port that switches gets a buffer. The fan-out limit gives scan_en, which
# reaches every scan flop and clock gate, a tree of buffers.
buffer_ports -inputs -outputs
set_max_fanout $flow(scan_en_fanout) [current_design]
repair_design
set scan_en [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "SCAN scan_en drives [llength [$scan_en getITerms]] pins after repair"

detailed_placement
check_placement -verbose -report_file_name $flow(build)/reports/check_placement.rpt
check_supply_pins
check_macros

estimate_parasitics -placement
timing_reports flow
save_stage 9_detail_place

set out $::env(SYNTH_DIR)
set by_unit [expr {[info exists ::env(BY_UNIT)] && $::env(BY_UNIT)}]
set entries $::env(ENTRIES)
set sdc $::env(SYNTH_SDC)
set rtl $::env(RTL_FILES)
set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set macro [expr {[info exists ::env(BUFFER_MACRO)] ? $::env(BUFFER_MACRO) : "fakeregfile_64x64"}]
file mkdir $out/reports

set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner, three thresholds; the first file sets the units (ps, fF) and the
# macro comes last because its view is in ns and pF.
foreach vt {RVT LVT SLVT} {
    read_liberty $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
read_liberty $library/$macro.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro.lef

# DFFHQx4 has no scan twin, so every register maps to DFFHQN, which the flow
# swaps for SDFH after the floorplan. Scan cells, latches and clock gates are
# only placed by hand.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* DHL* DLL*}

# DESIGN
read_rtl -top ftc -parameter ENTRIES=$entries {*}$rtl

# UNITS
# The netlist is flat, so that the constraints name the same cells here and in
# layout. A second run keeps the units apart only to count their cells, and
# skips the constraints, whose names then differ.
if {$by_unit} {
    set_keep_hierarchy {ftc_ingress ftc_buffer ftc_reader ftc_slot_parser ftc_dictionary ftc_packer ftc_egress ftc_counters ftc_ring_node}
}

# Registers keep their names and values for the equivalence checks, and none is
# stored as its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {!$by_unit} {
    read_sdc -read_dir /opt/signoff $sdc
} else {
    create_clock -name cclk -period [expr {[info exists ::env(CCLK_PERIOD)] ? $::env(CCLK_PERIOD) : 1000}] [get_ports cclk]
    create_clock -name fclk -period 999.7 [get_ports fclk]
    create_clock -name rclk -period 10000 [get_ports rclk]
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_clock_groups -asynchronous -group cclk -group fclk -group rclk
}

# The clock roots are muxes made of plain cells, which must stay as written.
set_dont_touch [get_cells {u_cclk_mux.* u_fclk_mux.* u_rclk_mux.*}]

if {$by_unit} {
    synthesize
} else {
    synthesize -stages $out/stages
}

# CELL COUNT
# In the second run the cells of a kept unit carry its instance name; the rest
# are the top's own clock muxes, reset synchronizers and tie cells.
set units [dict create]
set slvt 0
set total 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [lindex [split $name /] 0]
    if {$unit eq $name} {
        set unit top
    }
    dict incr units $unit
    if {[string match *_SL [get_property $cell ref_name]]} {
        incr slvt
    }
    incr total
}
set report [expr {$by_unit ? "cells_by_unit.txt" : "cells.txt"}]
set channel [open $out/reports/$report w]
puts $channel "entries $entries"
if {$by_unit} {
    dict for {unit count} $units {
        puts $channel [format "%-14s %7d" $unit $count]
    }
}
puts $channel [format "%-14s %7d" total $total]
puts $channel [format "%-14s %7d %.1f%%" slvt $slvt [expr {100.0 * $slvt / $total}]]
close $channel

if {!$by_unit} {
    report_results > $out/reports/results.txt
    report_cell_usage > $out/reports/cell_usage.txt
    report_checks -path_count 20 > $out/reports/paths.txt
    write_netlist -flat $out/ftc.v
}

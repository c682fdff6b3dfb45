source [file join [file dirname [info script]] common.tcl]

read_lefs
read_libraries
read_verilog $flow(netlist)
link_design $flow(top)

# AREA AFTER SCAN
# Each flop is counted at the area of the scan twin that replaces it after the floorplan.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    foreach {flop twin} $flow(scan_twin) {
        if {[string match ${flop}_* [$master getName]]} {
            set twin_master [$db findMaster [string map [list $flop $twin] [$master getName]]]
            set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
            incr flops
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

# CORE AND DIE
# The die has the aspect a (south edge long) and a margin m all round, so a core
# of height H is aH + 2m(a-1) wide, and H solves aH^2 + 2m(a-1)H = A. The outline
# is fixed since RTL freeze, so the derived size is only reported.
set margin $flow(core_space)
set aspect $flow(aspect)
set site [[lindex [$db getLibs] 0] findSite $flow(site)]
set row [microns [$site getHeight]]
set core_target [expr {($cell_area + $macro_area) / $flow(utilization)}]
set linear [expr {2.0 * $margin * ($aspect - 1.0)}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_target)) / (2.0 * $aspect)}]
set core_height [snap $core_height $row]
set core_width [expr {$aspect * $core_height + $linear}]
puts "FLOORPLAN derived core: [format %.3f $core_width] x [format %.3f $core_height] um"
lassign $flow(core_size) core_width core_height
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "FLOORPLAN standard cells after scan swap: [format %.1f $cell_area] um2 ($flops flops counted as scan flops)"
puts "FLOORPLAN macros: [format %.1f $macro_area] um2"
puts "FLOORPLAN core target: ([format %.1f $cell_area] + [format %.1f $macro_area]) / $flow(utilization) = [format %.1f $core_target] um2"
puts "FLOORPLAN core height: with a = $aspect and m = $margin um, on the $row um row grid = [format %.3f $core_height] um"
puts "FLOORPLAN fixed core: [format %.3f $core_width] x [format %.3f $core_height] um = [format %.1f [expr {$core_width * $core_height}]] um2, utilization [format %.4f $utilization]"
puts "FLOORPLAN die: [format %.3f $die_width] x [format %.3f $die_height] um, ratio [format %.4f [expr {$die_width / $die_height}]]"

initialize_floorplan -site $flow(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $flow(platform)/openRoad/make_tracks.tcl

set_routing_layers -signal $flow(min_layer)-$flow(max_layer) -clock $flow(clock_min_layer)-$flow(max_layer)

file mkdir $flow(build)/reports
set channel [open $flow(build)/reports/floorplan.txt w]
puts $channel "standard_cell_area_um2 [format %.3f $cell_area]"
puts $channel "scan_flops $flops"
puts $channel "macro_area_um2 [format %.3f $macro_area]"
puts $channel "utilization_target $flow(utilization)"
puts $channel "core_width_um [format %.3f $core_width]"
puts $channel "core_height_um [format %.3f $core_height]"
puts $channel "die_width_um [format %.3f $die_width]"
puts $channel "die_height_um [format %.3f $die_height]"
puts $channel "utilization [format %.4f $utilization]"
close $channel

save_stage 1_floorplan

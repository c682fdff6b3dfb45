source [file join [file dirname [info script]] common.tcl]

open_stage 4_taps

# NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps are the block's supply pins, for the top to join from above.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $flow(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $flow(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $flow(m5_width) -spacing $flow(m5_spacing) \
    -pitch $flow(m5_pitch) -offset $flow(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $flow(m6_width) -spacing $flow(m6_spacing) \
    -pitch $flow(m6_pitch) -offset $flow(m6_offset)
add_pdn_stripe -grid core -layer M7 -width $flow(m7_width) -spacing $flow(m7_spacing) \
    -pitch $flow(m7_pitch) -offset $flow(m7_offset) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7 stand closer than the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $flow(v6_cut_pitch)

# MACRO GRID
# The macro's supply pins are M4 bars across its width. M5 straps over the
# macro cross every bar and join the core grid's M6.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $flow(macro) \
    -halo [list $flow(macro_halo) 0]
add_pdn_stripe -grid macro -layer M5 -width $flow(m5_width) -spacing $flow(m5_spacing) \
    -pitch $flow(macro_m5_pitch) -offset $flow(macro_m5_offset)
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

check_supply_pins
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $flow(build)/reports/grid_$net.rpt} message]} {
        fail "grid of $net: $message"
    }
}

save_stage 5_pdn

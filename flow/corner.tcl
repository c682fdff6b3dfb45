# One corner's libraries, the final DEF with a mode's constraints and
# propagated clocks, and that corner's parasitics, for the reports that time
# one corner a session.
proc open_corner_design {corner spef mode} {
    if {![dict exists {ss 1 tt 1 ff 1} $corner]} {
        fail "corner $corner is not ss, tt or ff"
    }
    if {![file exists $spef]} {
        fail "no parasitics $spef"
    }
    set libs [dict get [list ss $::flow(libs) tt $::flow(typical_libs) ff $::flow(hold_libs)] $corner]
    foreach lib $libs {
        if {![file exists $lib]} {
            fail "no library $lib"
        }
        read_liberty $lib
    }
    read_lefs
    read_def $::flow(build)/final.def
    set ::clock_tree_built 1
    read_constraints constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
}

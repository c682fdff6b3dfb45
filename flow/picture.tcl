source [file join [file dirname [info script]] settings.tcl]

# Draws a layout to a PNG. The supply straps and rails would cover the
# cells, so they are taken out of this scratch session first.
read_lef $flow(tech_lef)
foreach lef $flow(cell_lefs) {
    read_lef $lef
}
read_lef $flow(macro_lef)
read_def $::env(PICTURE_DEF)

foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -width 1200 $::env(PICTURE_PNG)

if {[llength $argv] != 1 || ![info exists ::env(FLOW_HOME)]} {
    puts stderr "cell_models: usage: FLOW_HOME=DIR tclsh cell_models.tcl OUT_V"
    exit 1
}
set out_path [lindex $argv 0]

# The kit models only the regular-Vt cells. The low and super-low Vt cells
# behave the same, so each model is written again under their names.
set sources [lsort [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v]]
if {[llength $sources] == 0} {
    puts stderr "cell_models: no ASAP7 cell models under $::env(FLOW_HOME)"
    exit 1
}
set output [open $out_path w]
foreach vt {R L SL} {
    foreach source $sources {
        set input [open $source r]
        set text [read $input]
        close $input
        puts $output [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$vt"]
    }
}
close $output

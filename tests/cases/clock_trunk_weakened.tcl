# The first tree buffer, in name order, that drives four or more other tree
# buffers becomes a BUFx2, so the buffers on its net see a slew far over the
# limit.
set trunks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]] ? $iterm : [continue]}
    }]
    if {[llength $loads] >= 4} {
        lappend trunks [list [$inst getName] $inst]
    }
}
if {![llength $trunks]} {
    puts "ERROR: no tree buffer drives four others"
    exit 1
}
set trunk [lindex [lsort -dictionary -index 0 $trunks] 0 1]
puts "CASE [$trunk getName] becomes a BUFx2"
$trunk swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# The output of the last spare that the edit list uses leaves its net, so
# the spare keeps its new inputs and drives nothing: the spare report must
# fail on a used spare that is half connected.
if {![info exists ::env(SPARE_EDITS)]} {
    error "the case needs the edit list in SPARE_EDITS"
}
set block [ord::get_db_block]
set channel [open $::env(SPARE_EDITS)]
set pin ""
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name pin_name
    if {![string match $spares(prefix)* $name] || [string match $spares(tie_prefix)* $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set spare $inst
        set pin $iterm
    }
}
close $channel
if {$pin eq ""} {
    error "the edit list connects no spare output"
}
set net [$pin getNet]
$spare setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
puts "CASE [$spare getName]/[[$pin getMTerm] getName] leaves [$net getName]"

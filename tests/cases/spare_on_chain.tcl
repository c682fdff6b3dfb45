# A spare flop's SI joins the SI net of flop 100 of chain 5, so the chain
# forks into the spare: the spare report must fail on a spare input that is
# on no tie net.
set channel [open $flow(build)/chains.txt]
set wanted ""
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position cell name
    if {$chain eq "5" && $position eq "100"} {
        set wanted $name
    }
}
close $channel
set block [ord::get_db_block]
set flop ""
set spare ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string map {\\ {}} $name] eq $wanted} {
        set flop $inst
    }
    if {[string match $spares(prefix)* $name] && ![string match $spares(tie_prefix)* $name] &&
        [string match SDFH* [[$inst getMaster] getName]] && ($spare eq "" || [string compare $name [$spare getName]] < 0)} {
        set spare $inst
    }
}
if {$flop eq "" || $spare eq ""} {
    error "no flop at position 100 of chain 5 or no spare flop"
}
set net [[$flop findITerm SI] getNet]
# The stage marks spares dont_touch, which an edit must lift first.
$spare setDoNotTouch 0
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $net
puts "CASE [$spare getName]/SI joins [$net getName] of chain 5"

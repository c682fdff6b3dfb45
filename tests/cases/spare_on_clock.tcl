# A spare flop's CLK joins the clock net of a working register, so the spare
# loads the clock tree: the spare report must fail on a spare input on a
# clock net.
set block [ord::get_db_block]
set spare ""
set net ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} continue
    if {[string match $spares(prefix)* $name]} {
        if {$spare eq "" || [string compare $name [$spare getName]] < 0} {
            set spare $inst
        }
    } elseif {$net eq ""} {
        set net [[$inst findITerm CLK] getNet]
    }
}
if {$spare eq "" || $net eq "" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    error "no spare flop or no register on a clock net"
}
# The stage marks spares dont_touch, which an edit must lift first.
$spare setDoNotTouch 0
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $net
puts "CASE [$spare getName]/CLK joins clock net [$net getName]"

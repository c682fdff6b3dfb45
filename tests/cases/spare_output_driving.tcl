# A spare inverter's output joins the D net of a working register, as a
# careless ECO might: the spare report must fail on a spare output that
# drives a net.
set block [ord::get_db_block]
set spare ""
set net ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match $spares(prefix)* $name]} {
        if {![string match $spares(tie_prefix)* $name] && [string match INV* $master] &&
            ($spare eq "" || [string compare $name [$spare getName]] < 0)} {
            set spare $inst
        }
    } elseif {$net eq "" && [string match SDFH* $master]} {
        set net [[$inst findITerm D] getNet]
    }
}
if {$spare eq "" || $net eq "" || $net eq "NULL"} {
    error "no spare inverter or no register with a D net"
}
# The stage marks spares dont_touch, which an edit must lift first.
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
puts "CASE [$spare getName]/Y drives [$net getName]"

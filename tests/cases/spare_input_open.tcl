# Input B of a spare NAND2 leaves its tie net and floats: the spare report
# must fail on a spare input that is on no net.
set block [ord::get_db_block]
set spare ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $spares(prefix)* $name] && ![string match $spares(tie_prefix)* $name] &&
        [string match NAND2* [[$inst getMaster] getName]] && ($spare eq "" || [string compare $name [$spare getName]] < 0)} {
        set spare $inst
    }
}
if {$spare eq ""} {
    error "no spare NAND2"
}
# The stage marks spares dont_touch, which an edit must lift first.
$spare setDoNotTouch 0
[$spare findITerm B] disconnect
puts "CASE [$spare getName]/B is open"

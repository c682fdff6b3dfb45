# Macro 1 moved onto macro 0.
set block [ord::get_db_block]
set first [$block findInst u_buffer.u_ram0.u_macro]
set second [$block findInst u_buffer.u_ram1.u_macro]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM

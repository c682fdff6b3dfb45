# Byte 0 of ing_data moved to the north edge: check_floorplan must fail.
set die [[ord::get_db_block] getDieArea]
set top [expr {double([$die yMax]) / [[ord::get_db_block] getDbUnitsPerMicron] - 0.192}]
place_pin -pin_name {ing_data[0]} -layer M5 -location [list 100.008 $top] -pin_size {0.024 0.384}

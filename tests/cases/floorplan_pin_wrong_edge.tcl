# m_axis_tvalid moved from the east edge to the west edge
set block [ord::get_db_block]
set middle [expr {[[$block getDieArea] dy] / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name m_axis_tvalid -layer M4 -location [list 0 $middle] -force_to_die_boundary

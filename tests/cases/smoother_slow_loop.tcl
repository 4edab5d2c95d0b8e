# four hold buffers on the D input of one smoother state register of lane 0,
# which lengthens its loop well past the period at SS
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[string first {g_lane[0].u_lane.u_smoother.gain[11]$} [string map {\\ ""} [$inst getName]]] == 0} {
        set flop $inst
    }
}
set data_pin [$flop findITerm D]
set net [$data_pin getNet]
$data_pin disconnect
for {set stage 0} {$stage < 4} {incr stage} {
    set buffer [odb::dbInst_create $block $master planted_data_delay_$stage]
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block planted_data_delay_$stage]
    [$buffer findITerm Y] connect $net
}
$data_pin connect $net

# three hold buffers in front of the clock pin of the register behind
# m_axis_tdata[0], which puts it far behind the mean arrival
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[string first {g_lane[0].u_lane.out_data[0]$} [string map {\\ ""} [$inst getName]]] == 0} {
        set flop $inst
    }
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set stage 0} {$stage < 3} {incr stage} {
    set buffer [odb::dbInst_create $block $master planted_clock_delay_$stage]
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block planted_clock_delay_$stage]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net

# the inverter that drives m_axis_tvalid becomes a buffer
set block [ord::get_db_block]
set driver NULL
foreach iterm [[[$block findBTerm m_axis_tvalid] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq "NULL" || ![regexp {^INVx\d+_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> vt]} {
    error "equivalence case: m_axis_tvalid is not driven by an inverter"
}
$driver swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
puts "equivalence case: [$driver getName] is now a [[$driver getMaster] getName]"

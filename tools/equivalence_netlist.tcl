read_db $::env(TXPM_ODB)
set block [ord::get_db_block]

# cells with supply pins only
# taps, fillers and decaps have no function and no Liberty view, so they are
# left out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

# scan outputs
# the reference has no scan_out either; the last flop of each chain then
# drives a net that nothing reads
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

if {[info exists ::env(TXPM_EDIT)] && $::env(TXPM_EDIT) ne ""} {
    source $::env(TXPM_EDIT)
}

write_verilog -remove_cells $physical $::env(TXPM_NETLIST)

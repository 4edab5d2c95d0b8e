# a pclk flop taken from within its run, between two pclk flops, moved to the
# end of its chain behind the last clk flop; the length stays
set block [ord::get_db_block]
set moved ""
for {set chain 0} {$chain < 8} {incr chain} {
    lassign [trace_chain $chain] elements fault
    if {$fault ne "" || [lindex $elements end 0] ne "flop"} continue
    set last [lindex $elements end 1]
    for {set index 1} {$index < [llength $elements] - 2} {incr index} {
        lassign [lindex $elements $index] kind inst
        if {$kind ne "flop" || [clock_port $inst] ne "pclk"} continue
        lassign [lindex $elements [expr {$index - 1}]] before_kind before
        lassign [lindex $elements [expr {$index + 1}]] after_kind after
        if {$before_kind eq "flop" && $after_kind eq "flop"
            && [clock_port $before] eq "pclk" && [clock_port $after] eq "pclk"} {
            set moved $inst
            break
        }
    }
    if {$moved ne ""} break
}
if {$moved eq ""} {
    error "floorplan_chain_ends_on_pclk: no pclk flop to move"
}

# the load on the last flop's output that leads to scan_out
set last_net [[$last findITerm QN] getNet]
set exit_load [$block findBTerm "scan_out\[$chain\]"]
if {[$exit_load getNet] ne $last_net} {
    set exit_load ""
    foreach iterm [$last_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        foreach entry [loads_of [[$inst findITerm Y] getNet]] {
            if {[lindex $entry 0] eq "port" && [[lindex $entry 1] getName] eq "scan_out\[$chain\]"} {
                set exit_load $iterm
            }
        }
    }
}
if {$exit_load eq ""} {
    error "floorplan_chain_ends_on_pclk: no path from [$last getName] to scan_out\[$chain\]"
}

# bypass the pclk flop, then hang it behind the last flop
set moved_input [[$moved findITerm SI] getNet]
[$after findITerm SI] disconnect
[$after findITerm SI] connect $moved_input
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect $last_net
$exit_load disconnect
$exit_load connect [[$moved findITerm QN] getNet]
puts "floorplan_chain_ends_on_pclk: [$moved getName] moved to the end of chain $chain"

# a synchronizer's first stage moved to stand just ahead of a lockup latch on
# its own clock, so the latch becomes a second load on it
set moved ""
set latch ""
for {set chain 0} {$chain < 8 && $moved eq ""} {incr chain} {
    lassign [trace_chain $chain] elements fault
    if {$fault ne ""} continue
    for {set index 1} {$index < [llength $elements]} {incr index} {
        lassign [lindex $elements $index] kind inst
        lassign [lindex $elements [expr {$index - 1}]] before_kind before
        if {$kind ne "latch" || $before_kind ne "flop" || [first_stage_source $before] ne ""} continue
        set clock [clock_port $before]

        # a first stage of the same clock, with flops on both sides of it
        for {set other 1} {$other < [llength $elements] - 1} {incr other} {
            lassign [lindex $elements $other] other_kind candidate
            lassign [lindex $elements [expr {$other + 1}]] after_kind after
            lassign [lindex $elements [expr {$other - 1}]] ahead_kind ahead
            if {$other_kind eq "flop" && $after_kind eq "flop" && $ahead_kind eq "flop"
                && [first_stage_source $candidate] ne "" && [clock_port $candidate] eq $clock} {
                set moved $candidate
                set latch $inst
                break
            }
        }
        if {$moved ne ""} break
    }
}
if {$moved eq ""} {
    error "floorplan_first_stage_before_lockup: no first stage on the clock of a lockup latch"
}

# bypass the first stage, then hang it between the flop and the latch
set moved_input [[$moved findITerm SI] getNet]
[$after findITerm SI] disconnect
[$after findITerm SI] connect $moved_input
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect [[$before findITerm QN] getNet]
[$latch findITerm D] disconnect
[$latch findITerm D] connect [[$moved findITerm QN] getNet]
puts "floorplan_first_stage_before_lockup: [$moved getName] moved ahead of [$latch getName]"

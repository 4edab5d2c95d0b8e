source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# follows a net back through buffers, inverters and clock gates to a port
# name or to the instance that drives it
proc source_of {net {through_gates 1}} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list port [[lindex $ports 0] getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {none {}}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$through_gates && [string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list inst $inst]
        }
        if {$net eq "NULL"} {
            return {none {}}
        }
    }
    return {none {}}
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# scan flops and their clocks
# spare flops stay off the chains until a change in metal uses them
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    if {[string match $flow(spare_pattern) [$inst getName]]} continue
    lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
    if {$kind ne "port"} {
        error "scan_stitch: [$inst getName] has a clock that reaches no port"
    }
    lassign [center_of $inst] x y
    lappend flops [list $inst $clock $x $y]
}
set clock_of [dict create]
foreach flop $flops {
    dict set clock_of [lindex $flop 0] [lindex $flop 1]
}
puts "scan_stitch: [llength $flops] scan flops on clocks [lsort -unique [dict values $clock_of]]"

# synchronizer first stages
# a flop whose D comes from a flop of the other clock, or from an
# asynchronous reset port, must not end a chain
set asynchronous_ports {rst_n presetn}
set first_stages [dict create]
foreach flop $flops {
    lassign $flop inst clock
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} continue
    lassign [source_of $net 0] kind from
    if {($kind eq "port" && $from in $asynchronous_ports)
        || ($kind eq "inst" && [dict exists $clock_of $from] && [dict get $clock_of $from] ne $clock)} {
        dict set first_stages $inst 1
    }
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

# clock-gate domains
# the nearest clock gate ahead of a flop, or its port when none is, names
# its domain; flops of one domain hang below one gate, so the tree's
# clusters can put neighbours of one domain on one leaf
proc domain_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [[driver_of $net] getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    error "scan_stitch: [$inst getName] has no clock domain"
}

set domains [dict create]
foreach flop $flops {
    dict lappend domains [domain_of [lindex $flop 0]] $flop
}
puts "scan_stitch: [dict size $domains] clock-gate domains"

# each domain is swept in horizontal strips, east and west in turn, from
# the corner nearest the end of the domain before it
proc sweep {part height start_x start_y} {
    set ys [lmap flop $part {lindex $flop 3}]
    set xs [lmap flop $part {lindex $flop 2}]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set northward [expr {abs($start_y - $low) <= abs($start_y - $high)}]
    set eastward [expr {abs($start_x - $west) <= abs($start_x - $east)}]
    set strips [dict create]
    foreach flop $part {
        set strip [expr {([lindex $flop 3] - $low) / $height}]
        if {!$northward} {
            set strip [expr {($high - [lindex $flop 3]) / $height}]
        }
        dict lappend strips $strip $flop
    }
    set order {}
    foreach strip [lsort -integer [dict keys $strips]] {
        if {$eastward} {
            lappend order {*}[lsort -integer -index 2 [dict get $strips $strip]]
        } else {
            lappend order {*}[lsort -integer -decreasing -index 2 [dict get $strips $strip]]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# domains in order of their centre from south to north, with the pclk
# domains kept together at their common centre, so that a chain changes
# clock tree as seldom as possible
set keys {}
foreach clock {clk pclk} {
    set members [lmap flop $flops {expr {[lindex $flop 1] eq $clock ? $flop : [continue]}}]
    set group_y [expr {[tcl::mathop::+ 0 {*}[lmap flop $members {lindex $flop 3}]] / max(1, [llength $members])}]
    dict for {domain part} $domains {
        if {[lindex $part 0 1] ne $clock} continue
        set y [expr {[tcl::mathop::+ {*}[lmap flop $part {lindex $flop 3}]] / [llength $part]}]
        if {$clock eq "pclk"} {
            lappend keys [list $domain $group_y $y]
        } else {
            lappend keys [list $domain $y 0]
        }
    }
}
set keys [lsort -real -index 2 $keys]
set keys [lsort -real -index 1 $keys]

set strip_height [$block micronsToDbu $flow(scan_strip_height)]
set sequence {}
set end_x 0
set end_y 0
foreach key $keys {
    set part [sweep [dict get $domains [lindex $key 0]] $strip_height $end_x $end_y]
    lappend sequence {*}$part
    lassign [lrange [lindex $part end] 2 3] end_x end_y
}

# chains of equal length, cut from the sequence
set chains $flow(scan_chains)
set total [llength $sequence]

# the pclk run moves to the middle of the chain that holds most of it, since
# the scan outputs are timed on clk and a pclk flop at a chain's end would
# reach one with no synchronizer
set pclk_places [lsearch -all -index 1 $sequence pclk]
set first [lindex $pclk_places 0]
set last [lindex $pclk_places end]
if {[llength $pclk_places] != $last - $first + 1} {
    error "scan_stitch: the pclk flops are not one run"
}
set chain [expr {(($first + $last) / 2) * $chains / $total}]
set chain_start [expr {$chain * $total / $chains}]
set chain_end [expr {($chain + 1) * $total / $chains}]
if {$last - $first + 1 > $chain_end - $chain_start - 2} {
    error "scan_stitch: [llength $pclk_places] pclk flops do not fit inside one chain"
}
set run [lrange $sequence $first $last]
set sequence [lreplace $sequence $first $last]
set start [expr {$chain_start + ($chain_end - $chain_start - [llength $run]) / 2}]
set sequence [linsert $sequence $start {*}$run]
puts "scan_stitch: [llength $run] pclk flops in the middle of chain $chain"
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lrange $sequence [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]

    # never end on a synchronizer's first stage
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        if {![dict exists $first_stages [lindex $order $last 0]]} break
    }
    if {$last != [llength $order] - 1} {
        set tail [lindex $order $last]
        set order [lreplace $order $last $last]
        lappend order $tail
    }

    # nor feed a lockup latch, which would be a second load on the first
    # stage; it changes places with the nearest flop ahead of it on its clock
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
        set flop [lindex $order $index]
        if {[lindex $flop 1] eq [lindex $order $index+1 1] || ![dict exists $first_stages [lindex $flop 0]]} continue
        for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $order $other]
            if {[lindex $candidate 1] eq [lindex $flop 1] && ![dict exists $first_stages [lindex $candidate 0]]} {
                set order [lreplace $order $other $other $flop]
                set order [lreplace $order $index $index $candidate]
                break
            }
        }
    }
    lappend orders $order
}

# stitch
# a lockup latch, transparent while its clock is low, follows the last flop
# before a change of clock tree and is clocked with that flop
set lockup [$db findMaster $flow(lockup_master)]
set report [open $::env(FLOW_OUTPUT).chains w]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }
    set previous_flop {}
    set length 0
    foreach flop [lindex $orders $chain] {
        lassign $flop inst clock
        if {$previous_flop ne "" && [dict get $clock_of $previous_flop] ne $clock} {
            set latch [odb::dbInst_create $block $lockup scan_lockup_${chain}_$lockups]
            incr lockups
            $latch setLocation {*}[$previous_flop getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [output_net $latch Q]
            puts $report "$chain lockup [$latch getName] [dict get $clock_of $previous_flop]"
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        set previous_flop $inst
        incr length
        puts $report "$chain flop [$inst getName] $clock"
    }

    # the scan output is tied low in the netlist, through a buffer or not
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        set tie $net
        $port disconnect
        $port connect $previous
    }
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        set tie_driver [driver_of $tie]
        if {$tie_driver ne "NULL" && [regexp {^TIE} [[[$tie_driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$tie_driver getInst]
        }
        odb::dbNet_destroy $tie
    }
    puts "scan_stitch: chain $chain holds $length flops"
}
close $report
puts "scan_stitch: $lockups lockup latches"

# scan enable tree
# the enables are cut across the longer side into as few groups as one
# buffer each can drive, and the buffers are grouped the same way, level by
# level, until the root at the port drives a few trunks
proc groups_of {points limit {count 0}} {
    if {$count == 0} {
        set count [expr {([llength $points] + $limit - 1) / $limit}]
    }
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $points]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    return [concat [groups_of [lrange $sorted 0 [expr {$cut - 1}]] $limit $first] \
                   [groups_of [lrange $sorted $cut end] $limit [expr {$count - $first}]]]
}

proc buffer_groups {points limit level master} {
    set buffer [$::db findMaster $master]
    set made {}
    set count 0
    foreach group [groups_of $points $limit] {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
        set inst [odb::dbInst_create $::block $buffer scan_en_${level}_buffer_$count]
        set net [odb::dbNet_create $::block scan_en_${level}_$count]
        incr count
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm Y] connect $net
        foreach point $group {
            [lindex $point 2] connect $net
        }
        lappend made [list $x $y [$inst findITerm A]]
    }
    return $made
}

# every scan enable pin, of the flops and of the clock gates; synthesis may
# have buffered the gates' enables, and those buffers give way to the tree
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set enables {}
foreach flop $flops {
    set inst [lindex $flop 0]
    lappend enables [list [lindex $flop 2] [lindex $flop 3] [$inst findITerm SE]]
}
set gates 0
set removed 0
set todo [list $port_net]
while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set below [[$inst findITerm Y] getNet]
            lappend todo $below
            $iterm disconnect
            odb::dbInst_destroy $inst
            incr removed
            continue
        }
        if {[[$iterm getMTerm] getName] ne "SE"} {
            error "scan_stitch: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName]"
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lassign [center_of $inst] x y
            lappend enables [list $x $y $iterm]
            incr gates
        }
        $iterm disconnect
    }
    if {$net ne $port_net} {
        odb::dbNet_destroy $net
    }
}

set level leaf
set nodes [buffer_groups $enables $flow(scan_leaf_fanout) leaf $flow(scan_buffer)]
set counts [list [llength $nodes]]
set depth 0
while {[llength $nodes] > $flow(scan_branch_fanout)} {
    incr depth
    set nodes [buffer_groups $nodes $flow(scan_branch_fanout) branch$depth $flow(scan_trunk_buffer)]
    lappend counts [llength $nodes]
}

# a root buffer at the port takes the top level, so that the port itself
# drives one input
set box [$port getBBox]
set root [odb::dbInst_create $block [$db findMaster $flow(scan_trunk_buffer)] scan_en_root_buffer]
$root setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [$block micronsToDbu 2.0]}]
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block scan_en_root]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
foreach node $nodes {
    [lindex $node 2] connect $root_net
}
puts "scan_stitch: scan_en reaches [llength $enables] enables ($gates clock gates) through a root buffer and\
    [join [lreverse $counts] {, }] buffers from the top level to the leaves; $removed buffers of synthesis removed"

global_connect

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

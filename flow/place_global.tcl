source [file join [file dirname [info script]] setup.tcl]

# port registers beside their pins
# each stream register stands in the row nearest its pin, in the first free
# sites from its edge, and stays there, so that its lane's logic begins and
# ends in the lane's own band
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set occupied [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_orient $y [$row getOrient]
    dict set occupied $y {}
}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[[lindex [$block getRows] 0] getSite] getHeight]} {
        if {[dict exists $occupied $y]} {
            dict lappend occupied $y [list [$box xMin] [$box xMax]]
        }
    }
}
set row_levels [lsort -integer [dict keys $occupied]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc free_at {y x width} {
    foreach span [dict get $::occupied $y] {
        lassign $span low high
        if {$x < $high && $low < $x + $width} {
            return 0
        }
    }
    return 1
}

set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.(in_sample|out_data)\\?\[(\d+)\\?\]} [$inst getName] -> lane register bit]} {
        dict set registers $lane,$register,$bit $inst
    }
}

set anchored 0
for {set lane 0} {$lane < $flow(lanes)} {incr lane} {
    foreach {register bus west} {in_sample s_axis_tdata 1 out_data m_axis_tdata 0} {
        for {set bit 0} {$bit < 32} {incr bit} {
            set name "$register\[$bit\] of lane $lane"
            set port [$block findBTerm [format {%s[%d]} $bus [expr {32 * $lane + $bit}]]]
            if {![dict exists $registers $lane,$register,$bit] || $port eq "NULL"} {
                error "place: no register $name or its port"
            }
            set inst [dict get $registers $lane,$register,$bit]
            set pin_y [[lindex [$port getBPins] 0] getBBox]
            set pin_y [expr {([$pin_y yMin] + [$pin_y yMax]) / 2}]
            set width [[$inst getMaster] getWidth]
            set rows [lsort -integer -command [list apply {{target a b} {
                expr {abs($a - $target) - abs($b - $target)}}} $pin_y] $row_levels]
            set done 0
            foreach y [lrange $rows 0 9] {
                for {set step 0} {$step < 40} {incr step} {
                    set x [expr {$west ? [$core xMin] + $step * $site_width : [$core xMax] - $width - $step * $site_width}]
                    if {[free_at $y $x $width]} {
                        $inst setOrient [dict get $row_orient $y]
                        $inst setLocation $x $y
                        $inst setPlacementStatus FIRM
                        dict lappend occupied $y [list $x [expr {$x + $width}]]
                        set done 1
                        break
                    }
                }
                if {$done} break
            }
            if {!$done} {
                error "place: no room beside the pin for $name"
            }
            incr anchored
        }
    }
}
puts "place: $anchored stream registers beside their pins"

# memory guides
# each lane's histogram pipeline and delay-line registers are held beside
# the pin edge of their own memory for global placement, because the
# histogram's increment and forwarding must close within about 490 ps after
# the memory's 218 ps read, and so that the rest of the lane follows them to
# its own memories. The regions go before the placement is saved, so repair
# and legalisation are free of them
set memory_box [dict create]
set memory_side [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {lane\D{0,3}(\d+)\D+u_(hist|delay)} [$inst getName] -> lane kind]} continue
    dict set memory_box $kind$lane [$inst getBBox]
    dict set memory_side $kind$lane [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

# unit of every cell
# registers carry their lane and unit in their name; a gate takes the label
# that most of its neighbours on small nets have, round after round
array set unit_of {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set id [$inst getId]
    set name [$inst getName]
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_(hist|log_power|delay)\.} $name -> lane unit]} {
        set unit_of($id) [expr {$unit eq "delay" ? "delay" : "hist"}]$lane
    } elseif {[string match *.* $name]} {
        set unit_of($id) other
    } else {
        set unit_of($id) -1
    }
}
array set neighbours {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > $flow(guide_fanout)} continue
    set ids {}
    foreach iterm $iterms {
        set id [[$iterm getInst] getId]
        if {[info exists unit_of($id)]} {
            lappend ids $id
        }
    }
    foreach id $ids {
        lappend neighbours($id) {*}$ids
    }
}
for {set round 0} {$round < 20} {incr round} {
    set changed 0
    foreach id [array names unit_of] {
        if {$unit_of($id) ne "-1" || ![info exists neighbours($id)]} continue
        set votes [dict create]
        foreach other $neighbours($id) {
            if {$unit_of($other) ne "-1"} {
                dict incr votes $unit_of($other)
            }
        }
        if {[dict size $votes]} {
            set unit_of($id) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            incr changed
        }
    }
    if {!$changed} break
}

# a region on the memory's pin side, as wide as the guide and as tall as
# the unit's cells need at the guide's density, at least half the memory,
# from the core edge inward
set groups {}
dict for {memory box} $memory_box {
    set members {}
    set area 0.0
    foreach id [array names unit_of] {
        if {$unit_of($id) eq $memory} {
            set inst [odb::dbInst_getInst $block $id]
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    set width [expr {round($flow(guide_width) * $dbu)}]
    set height [expr {max(round($area / $flow(guide_density) / $width), [$box getDY] / 2)}]
    set halo [expr {round($flow(macro_halo) * $dbu)}]
    if {[dict get $memory_side $memory] eq "west"} {
        set x0 [expr {[$box xMin] - $halo - $width}]
    } else {
        set x0 [expr {[$box xMax] + $halo}]
    }
    if {[$box yMin] == [$core yMin] || [$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
        set y0 [$core yMin]
        set y1 [expr {$y0 + $height}]
    } else {
        set y1 [$core yMax]
        set y0 [expr {$y1 - $height}]
    }
    set region [odb::dbRegion_create $block guide_$memory]
    odb::dbBox_create $region $x0 $y0 [expr {$x0 + $width}] $y1
    set group [odb::dbGroup_create $region guide_$memory]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "place: %-6s %5d cells, %6.1f um2, held in %.1f %.1f %.1f %.1f" $memory [llength $members] \
        [expr {$area / $dbu / $dbu}] {*}[lmap value [list $x0 $y0 [expr {$x0 + $width}] $y1] {expr {$value / double($dbu)}}]]
    lappend groups $group $region
}

global_placement -timing_driven -routability_driven -density $flow(place_density)
foreach {group region} $groups {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

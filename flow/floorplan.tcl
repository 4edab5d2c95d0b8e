source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# area after scan insertion
# every flop counts at the size of its scan twin, each chain may gain two
# lockup latches, and scan_en gets its buffer tree, so the core is sized for
# the netlist that is placed
set twins [dict create {*}$flow(scan_twins)]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> base vt] && [dict exists $twins $base]} {
        set master [$db findMaster [dict get $twins $base]_ASAP7_75t_$vt]
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set leaves [expr {($flops + $flow(scan_leaf_fanout) - 1) / $flow(scan_leaf_fanout)}]
set branches [expr {($leaves + $flow(scan_branch_fanout) - 1) / $flow(scan_branch_fanout)}]
set scan_area [expr {2 * $flow(scan_chains) * [master_area [$db findMaster $flow(lockup_master)]]
                     + ($leaves + $branches + 1) * [master_area [$db findMaster $flow(scan_buffer)]]}]
set cell_area [expr {$cell_area + $scan_area}]
set core_need [expr {($cell_area + $macro_area) / $flow(utilization)}]
puts [format "floorplan: %d flops, cells %.1f um2, macros %.1f um2, core %.1f um2" \
    $flops $cell_area $macro_area $core_need]

# die and core
# the die is 3:2 with its long edges north and south; the core keeps a fixed
# margin inside it, so its height solves (1.5 H - 2m)(H - 2m) = area
set site [[lindex [$db getLibs] 0] findSite $flow(site)]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set margin $flow(core_margin)
set die_height [expr {(5.0 * $margin + sqrt($margin * $margin + 6.0 * $core_need)) / 3.0}]
set core_rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {round($flow(die_aspect) * $die_height * $dbu) / double($dbu)}]
set core_sites [expr {int(($die_width - 2.0 * $margin) / $site_width)}]
set core_width [expr {$core_sites * $site_width}]

# the outline is fixed at RTL freeze, and what the netlist would need is
# only reported beside it
if {[info exists flow(frozen_outline)]} {
    puts [format "floorplan: the netlist alone would give die %.3f x %.3f um" $die_width $die_height]
    lassign $flow(frozen_outline) die_width die_height core_width core_height
}
set core_left [expr {round(($die_width - $core_width) / 2.0 / $site_width) * $site_width}]
set core_bottom $margin
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]] \
    -site $flow(site)
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set middle_x [expr {$die_width / 2.0}]
set middle_y [expr {($core_ly + $core_uy) / 2.0}]
set lane_height [expr {($core_uy - $core_ly) / $flow(lanes)}]

# pins by edge
proc pin {name layer x y} {
    if {[llength [get_ports -quiet $name]] != 1} {
        error "floorplan: port $name not found"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

proc bus_bits {pattern} {
    set bits {}
    foreach port [get_ports -quiet $pattern] {
        regexp {\[(\d+)\]$} [get_full_name $port] -> index
        lappend bits [list $index [get_full_name $port]]
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# stream, lane 0 at the south, each lane's word within its band
set fill $flow(pin_band_fill)
foreach {edge bus valid} [list 0 s_axis_tdata s_axis_tvalid $die_width m_axis_tdata m_axis_tvalid] {
    set bits [bus_bits $bus*]
    set width [expr {[llength $bits] / $flow(lanes)}]
    set step [expr {$lane_height * $fill / $width}]
    foreach name $bits {
        regexp {\[(\d+)\]$} $name -> index
        set lane [expr {$index / $width}]
        set bottom [expr {$core_ly + $lane * $lane_height + $lane_height * (1.0 - $fill) / 2.0}]
        pin $name $flow(pin_layer_horizontal) $edge [expr {$bottom + ($index % $width + 0.5) * $step}]
    }
    pin $valid $flow(pin_layer_horizontal) $edge $middle_y
}

# north: clk and rst_n at the middle, the apb side east of them, alarms last
set pitch $flow(north_pin_pitch)
pin clk $flow(pin_layer_vertical) [expr {$middle_x - $pitch}] $die_height
pin rst_n $flow(pin_layer_vertical) $middle_x $die_height
set north [list pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr]
foreach bus {apb_paddr apb_pstrb apb_pwdata apb_prdata alarm_overpower alarm_gain} {
    lappend north {*}[bus_bits $bus*]
}
set x [expr {$middle_x + 2 * $pitch}]
foreach name $north {
    pin $name $flow(pin_layer_vertical) $x $die_height
    set x [expr {$x + $pitch}]
}

# south: one pair of scan ports for each stretch of the width, scan_en at the middle
set stretch [expr {($core_ux - $core_lx) / $flow(scan_chains)}]
for {set chain 0} {$chain < $flow(scan_chains)} {incr chain} {
    pin scan_in\[$chain\] $flow(pin_layer_vertical) [expr {$core_lx + ($chain + 0.25) * $stretch}] 0
    pin scan_out\[$chain\] $flow(pin_layer_vertical) [expr {$core_lx + ($chain + 0.75) * $stretch}] 0
}
pin scan_en $flow(pin_layer_vertical) $middle_x 0

# memories by lane
proc lane_of {inst} {
    if {![regexp {lane\D{0,3}(\d+)} [$inst getName] -> lane]} {
        error "floorplan: no lane index in [$inst getName]"
    }
    return $lane
}

set macros [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch $master {
        fakeregfile_64x64 { dict set macros delay[lane_of $inst] $inst }
        fakeregfile_128x64 { dict set macros hist[lane_of $inst] $inst }
        fakeram_256x64 { dict set macros mean $inst }
        default {
            if {[[$inst getMaster] isBlock]} {
                error "floorplan: no place for macro [$inst getName] ($master)"
            }
        }
    }
}
if {[dict size $macros] != 2 * $flow(lanes) + 1} {
    error "floorplan: found [dict size $macros] macros: [dict keys $macros]"
}

# rows of memories
# the delay lines straddle the middle, each lane's histogram west of its
# delay line, lanes 0 and 1 on the south edge and 2 and 3 on the north; the
# mean memory stands east of them on the north edge, under the apb pins
set rows [dict create \
    south {west {hist1 hist0 delay0} east {delay1}} \
    north {west {hist3 hist2 delay2} east {delay3 mean}}]

proc width_of {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

proc orient_for {row side} {
    if {$row eq "south"} {
        return [expr {$side eq "west" ? "R0" : "MY"}]
    }
    return [expr {$side eq "west" ? "MX" : "R180"}]
}

proc place_memory {inst row x side} {
    global core_ly core_uy
    set height [microns [[$inst getMaster] getHeight]]
    # place_macro puts the M4 pins on their tracks, which can move a macro by
    # half a track, so the north row starts one track inside the core
    set y [expr {$row eq "south" ? $core_ly : $core_uy - $height - 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [orient_for $row $side]
    $inst setPlacementStatus FIRM
}

set gap $flow(macro_gap)
set placed {}
dict for {row halves} $rows {
    set x [expr {$middle_x - $gap / 2.0}]
    foreach role [lreverse [dict get $halves west]] {
        set inst [dict get $macros $role]
        set x [expr {$x - [width_of $inst]}]
        lappend placed [list $role $row [expr {round($x / $site_width) * $site_width}]]
        set x [expr {$x - $gap}]
    }
    set x [expr {$middle_x + $gap / 2.0}]
    foreach role [dict get $halves east] {
        set inst [dict get $macros $role]
        lappend placed [list $role $row [expr {round($x / $site_width) * $site_width}]]
        set x [expr {$x + [width_of $inst] + $gap}]
    }
}
foreach entry $placed {
    lassign $entry role row x
    place_memory [dict get $macros $role] $row $x [expr {$x < $middle_x ? "east" : "west"}]
}

# pins toward their logic
# a trial placement, by wire length alone, shows on which side of each memory
# the cells on its data, address and enable pins gather (tie cells on the
# write masks aside); the pin edge is turned to that side and the trial cells
# are unplaced again
global_placement -density $flow(place_density)
foreach entry $placed {
    lassign $entry role row x
    set inst [dict get $macros $role]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [string match *clk [[$iterm getMTerm] getName]]} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[[$cell getMaster] isBlock] || [string match TIE* [[$cell getMaster] getName]]} continue
            set cell_box [$cell getBBox]
            set sum [expr {$sum + ([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
            incr count
        }
    }
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set side [expr {$count && $sum / $count < $center ? "west" : "east"}]
    # a delay line's logic lies on both sides of it, so the trial is close to a
    # tie; its pins face west, toward the write side and its pointers, in every lane
    if {[string match delay* $role]} {
        set side west
    }
    place_memory $inst $row $x $side
    dict set sides $role $side
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
    }
}

# halo on every side, and a soft blockage over the pin channel that keeps
# logic out of the room that the pin buffers will need
set halo [expr {round($flow(macro_halo) * $dbu)}]
set channel [expr {round($flow(pin_channel) * $dbu)}]
foreach entry $placed {
    set role [lindex $entry 0]
    set inst [dict get $macros $role]
    set side [dict get $sides $role]
    set box [$inst getBBox]
    odb::dbBox_create $inst $halo $halo $halo $halo
    if {$side eq "east"} {
        set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    } else {
        set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    }
    $blockage setSoft
    puts [format "floorplan: %-7s %-26s %-6s at %.3f %.3f, pins %s" $role [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] $side]
}

# taps
tapcell -distance $flow(tap_distance) -tapcell_master $flow(tap_master) -endcap_master $flow(tap_master) \
    -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

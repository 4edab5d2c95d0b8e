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
# west to east, each memory with the side that its pins face. The outer
# lane of a row (lane 0 south, lane 3 north) has its pins at the row's ends:
# its histogram stands first with its pins east, toward the gap where its
# pipeline stands and toward the report and mean units that read it, and
# its delay line faces east toward its gain and output. The inner lane's
# histogram and delay line face each other across one channel that opens
# toward the inner lane's band. The mean memory closes the north row, its
# pins west toward the mean unit and the report unit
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

# the pins take their vias from the M5 tracks; a track just inside the pin
# edge, less than half a pitch from it, leaves no via room there, which left
# 643 routing violations on the histograms' pins at 12 nm, so such a memory
# moves one site east
set m5_tracks [lindex [$block findTrackGrid [[ord::get_db_tech] findLayer M5]] 0]
set m5_first [lindex [$m5_tracks getGridX] 0]
set m5_pitch [expr {[lindex [$m5_tracks getGridX] 1] - $m5_first}]

proc track_inside {low high side} {
    global dbu m5_first m5_pitch
    set edge [expr {round(($side eq "west" ? $low : $high) * $dbu)}]
    set past [expr {($edge - $m5_first) % $m5_pitch}]
    set inside [expr {$side eq "west" ? ($m5_pitch - $past) % $m5_pitch : $past}]
    return [expr {$inside > 0 && 2 * $inside < $m5_pitch}]
}

# a gap that the pins of one memory face is macro_gap wide, one that two
# memories face holds both their channels and their units, and one that no
# pins face is only the two halos
set placed {}
set sides [dict create]
dict for {row members} $flow(memory_rows) {
    set x $flow(memory_west)
    set previous ""
    foreach {role side} $members {
        set inst [dict get $macros $role]
        if {$previous ne ""} {
            set facing [expr {($previous eq "east") + ($side eq "west")}]
            set x [expr {$x + [lindex [list [expr {2.0 * $flow(macro_halo)}] $flow(macro_gap) $flow(macro_gap_shared)] $facing]}]
        }
        set x [expr {round($x / $site_width) * $site_width}]
        while {[track_inside $x [expr {$x + [width_of $inst]}] $side]} {
            set x [expr {$x + $site_width}]
        }
        lappend placed [list $role $row $x]
        dict set sides $role $side
        place_memory $inst $row $x $side
        set x [expr {$x + [width_of $inst]}]
        set previous $side
    }
}

# the report unit's cells in a trial placement, without the farthest tenth on
# each side, mark where spare banks hold the pclk registers' delay cells
global_placement -density $flow(place_density)
set report_x {}
set report_y {}
foreach inst [$block getInsts] {
    if {![string match u_report.* [$inst getName]]} continue
    lappend report_x [[$inst getBBox] xMin]
    lappend report_y [[$inst getBBox] yMin]
}
set report_x [lsort -integer $report_x]
set report_y [lsort -integer $report_y]
set tenth [expr {[llength $report_x] / 10}]
set report_box [list [lindex $report_x $tenth] [lindex $report_y $tenth] \
    [lindex $report_x end-$tenth] [lindex $report_y end-$tenth]]
puts [format "floorplan: report unit from %.1f %.1f to %.1f %.1f" {*}[lmap value $report_box {microns $value}]]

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

# revision tie pairs
# both cells of each pair stay, the one with its output open too, so that a
# change in metal can set another revision
set revision_cells 0
foreach inst [$block getInsts] {
    if {[string match $flow(revision_pattern) [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr revision_cells
    }
}
if {$revision_cells != 16} {
    error "floorplan: $revision_cells revision tie cells, not 16"
}

# spare cell banks
# each bank is a block of rows, packed widest cell first; its place must be
# on rows, clear of taps, halos, pin channels and the mouths of the gaps
# between memories, which carry the stream buses
set site_step [$site getWidth]
set row_step [$site getHeight]
set bank_width [expr {$flow(spare_bank_sites) * $site_step}]

proc bank_cells {delays} {
    global flow db bank_width
    set cells {}
    foreach {kind master} $flow(spare_kinds) {
        set count [expr {$kind eq "delay" ? $delays : [dict get $flow(spare_counts) $kind]}]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list ${kind}_$index [$db findMaster $master]]
        }
    }
    lappend cells [list tie [$db findMaster $flow(spare_tie)]]
    set packed {}
    set ends {}
    foreach cell [lsort -integer -decreasing -command {apply {{a b} {
            expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $cells] {
        set width [[lindex $cell 1] getWidth]
        set row 0
        while {$row < [llength $ends] && [lindex $ends $row] + $width > $bank_width} {
            incr row
        }
        if {$row == [llength $ends]} {
            lappend ends 0
        }
        lappend packed [list {*}$cell $row [lindex $ends $row]]
        lset ends $row [expr {[lindex $ends $row] + $width}]
    }
    return [list $packed [llength $ends]]
}

set default_delays [dict get $flow(spare_counts) delay]
set set_area 0.0
foreach cell [lindex [bank_cells $default_delays] 0] {
    set set_area [expr {$set_area + [master_area [lindex $cell 1]]}]
}

# rows by height, and the taps in each
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site_step}] [$row getOrient]]
}
set row_levels [lsort -integer [dict keys $rows]]
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(tap_master)} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
}

# kept clear: memories with their halo, the pin channels, and the mouth of
# each gap between neighbours in a memory row
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clear {}
set mouth [expr {round($flow(spare_mouth_depth) * $dbu)}]
set gaps {}
foreach row {south north} {
    set members [lsort -integer -index 1 [lmap entry $placed {
        if {[lindex $entry 1] ne $row} continue
        list [lindex $entry 0] [[[dict get $macros [lindex $entry 0]] getBBox] xMin]
    }]]
    foreach inst [lmap member $members {dict get $macros [lindex $member 0]}] {
        set box [$inst getBBox]
        lappend clear [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
        set left_box [[dict get $macros [lindex $left 0]] getBBox]
        set right_box [[dict get $macros [lindex $right 0]] getBBox]
        # the mouth is where the shorter memory ends and the gap opens; past
        # it only the taller one's side stands, with its own pin channel
        if {$row eq "south"} {
            set end [expr {min([$left_box yMax], [$right_box yMax])}]
        } else {
            set end [expr {max([$left_box yMin], [$right_box yMin])}]
        }
        set low [expr {$end - $mouth}]
        set high [expr {$end + $mouth}]
        lappend clear [list [$left_box xMax] $low [$right_box xMin] $high]
        lappend gaps [list $row [lindex $left 0] [lindex $right 0] [$left_box xMax] [$right_box xMin]]
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# a block of height rows from row level index, x at its left edge
proc bank_fits {x level height in_channel} {
    global rows row_levels taps clear channels banks bank_width row_step
    if {$level < 0 || $level + $height > [llength $row_levels]} {
        return 0
    }
    set bottom [lindex $row_levels $level]
    set box [list $x $bottom [expr {$x + $bank_width}] [expr {$bottom + $height * $row_step}]]
    for {set index 0} {$index < $height} {incr index} {
        set y [lindex $row_levels [expr {$level + $index}]]
        if {$y != $bottom + $index * $row_step} {
            return 0
        }
        set inside 0
        foreach segment [dict get $rows $y] {
            lassign $segment low high
            if {$low <= $x && $x + $bank_width <= $high} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
        if {[dict exists $taps $y]} {
            foreach tap [dict get $taps $y] {
                lassign $tap low high
                if {$low < $x + $bank_width && $x < $high} {
                    return 0
                }
            }
        }
    }
    set others [concat $clear [lmap bank $banks {lindex $bank 1}]]
    if {!$in_channel} {
        lappend others {*}$channels
    }
    foreach other $others {
        if {[overlaps $box $other]} {
            return 0
        }
    }
    return 1
}

# the nearest place to a centre, by Manhattan distance, within a radius
proc bank_place {center_x center_y height radius in_channel} {
    global row_levels site_step row_step bank_width core_left dbu
    set origin [expr {round($core_left * $dbu)}]
    set x0 [expr {$origin + round(($center_x - $bank_width / 2.0 - $origin) / $site_step) * $site_step}]
    set target_y [expr {$center_y - $height * $row_step / 2.0}]
    set level0 0
    while {$level0 + 1 < [llength $row_levels] && [lindex $row_levels [expr {$level0 + 1}]] <= $target_y} {
        incr level0
    }
    set step [expr {6 * $site_step}]
    set candidates {}
    set reach_x [expr {int($radius / $step)}]
    set reach_y [expr {int($radius / $row_step)}]
    for {set dy -$reach_y} {$dy <= $reach_y} {incr dy} {
        for {set dx -$reach_x} {$dx <= $reach_x} {incr dx} {
            set distance [expr {abs($dx) * $step + abs($dy) * $row_step}]
            if {$distance <= $radius} {
                lappend candidates [list $distance $dx $dy]
            }
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance dx dy
        set x [expr {$x0 + $dx * $step}]
        set level [expr {$level0 + $dy}]
        if {[bank_fits $x $level $height $in_channel]} {
            return [list $x $level]
        }
    }
    return {}
}

# lattice points, one spacing past the core on every side; a point outside
# moves in to the edge, so that the corners are reached too
proc lattice {spacing} {
    global core
    set points {}
    for {set line 0} {[set y [expr {[$core yMin] - $spacing / 2 + $line * $spacing}]] < [$core yMax] + $spacing} {incr line} {
        for {set x [expr {[$core xMin] - $spacing / 2 - ($line % 2) * $spacing}]} {$x < [$core xMax] + $spacing} \
                {incr x [expr {2 * $spacing}]} {
            lappend points [list $x $y]
        }
    }
    return $points
}

# points that can find a place: within one spacing of the core, off the memories
proc lattice_count {spacing} {
    global core macros halo
    set count 0
    foreach point [lattice $spacing] {
        lassign $point x y
        set outside [expr {max([$core xMin] - $x, 0, $x - [$core xMax]) + max([$core yMin] - $y, 0, $y - [$core yMax])}]
        if {$outside > $spacing} continue
        set on_memory 0
        dict for {role inst} $macros {
            set box [$inst getBBox]
            if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
                set on_memory 1
            }
        }
        incr count [expr {!$on_memory}]
    }
    return $count
}

# bank count from the share of the cell area, and the widest spacing whose
# lattice holds that many banks
set wanted [expr {round($flow(spare_share) * $cell_area / $set_area)}]
set low [expr {round(2.0 * $dbu)}]
set high [expr {round($flow(spare_reach) * $dbu)}]
while {$high - $low > $site_step} {
    set middle [expr {($low + $high) / 2}]
    if {[lattice_count $middle] > $wanted} {
        set low $middle
    } else {
        set high $middle
    }
}
set spacing_dbu $high
set spacing [microns $spacing_dbu]
puts [format "floorplan: %d spare banks wanted, %.2f um2 a set, lattice %.2f um with %d points" \
    $wanted $set_area $spacing [lattice_count $spacing_dbu]]
if {$spacing + [microns $bank_width] > $flow(spare_reach)} {
    error "floorplan: spare lattice of $spacing um leaves cells beyond $flow(spare_reach) um"
}

proc in_report {x y} {
    lassign $::report_box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc bank_add {x level delays} {
    global banks row_levels row_step bank_width
    lassign [bank_cells $delays] cells height
    set bottom [lindex $row_levels $level]
    lappend banks [list $level [list $x $bottom [expr {$x + $bank_width}] [expr {$bottom + $height * $row_step}]] $cells]
}

proc bank_try {center_x center_y radius {in_channel 0}} {
    global flow default_delays row_step
    set delays [expr {[in_report $center_x $center_y] ? $flow(spare_region_delays) : $default_delays}]
    set height [lindex [bank_cells $delays] 1]
    set spot [bank_place $center_x $center_y $height $radius $in_channel]
    if {![llength $spot]} {
        return 0
    }
    bank_add {*}$spot $delays
    return 1
}

# one bank low in each gap between memories, because the lattice can reach
# the write and read cells deep in a gap only across the kept mouth; it stands
# between the pin channels, or in one where the channels fill the gap
set banks {}
foreach gap $gaps {
    lassign $gap row left right low high
    set open_low [expr {$low + ([dict get $sides $left] eq "east" ? $channel : $halo)}]
    set open_high [expr {$high - ([dict get $sides $right] eq "west" ? $channel : $halo)}]
    set low [expr {$low + $halo}]
    set high [expr {$high - $halo}]
    set in_channel [expr {$open_high - $open_low < $bank_width}]
    if {!$in_channel} {
        set low $open_low
        set high $open_high
    }
    if {$high - $low < $bank_width} {
        puts "floorplan: no room for a spare bank in the gap $left-$right"
        continue
    }
    set lift [expr {round($flow(spare_foot_lift) * $dbu) + 2 * $row_step}]
    set center_y [expr {$row eq "south" ? [$core yMin] + $lift : [$core yMax] - $lift}]
    if {![bank_try [expr {($low + $high) / 2}] $center_y [expr {max(($high - $low) / 2, 4 * $row_step)}] $in_channel]} {
        puts "floorplan: no place for a spare bank at the foot of the gap $left-$right"
    } elseif {$in_channel} {
        puts "floorplan: spare bank [expr {[llength $banks] - 1}] in a pin channel at the foot of the gap $left-$right"
    }
}
set foot [llength $banks]

set dropped 0
set merged 0
foreach point [lattice $spacing_dbu] {
    lassign $point center_x center_y
    set near 0
    foreach bank $banks {
        lassign [lindex $bank 1] x0 y0 x1 y1
        if {abs(($x0 + $x1) / 2 - $center_x) + abs(($y0 + $y1) / 2 - $center_y) < $spacing_dbu} {
            set near 1
        }
    }
    if {$near} {
        incr merged
        continue
    }
    if {![bank_try $center_x $center_y $spacing_dbu]} {
        incr dropped
    }
}

# cells of every bank, fixed, with their inputs on the bank's tie cell; the
# gates are kept from repair, the flop only from the chains and the tree
set spare_area 0.0
set region_banks 0
set number -1
foreach bank $banks {
    lassign $bank level box cells
    lassign $box x
    incr number
    set net [odb::dbNet_create $block spare_${number}_low]
    foreach cell $cells {
        lassign $cell name master row offset
        set y [lindex $row_levels [expr {$level + $row}]]
        set orient [lindex [lindex [dict get $rows $y] 0] 2]
        set inst [odb::dbInst_create $block $master [expr {$name eq "tie" ? "spare_${number}_tie" : "spare_${number}_$name"}]]
        $inst setOrient $orient
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {$name eq "tie" ? [$iterm isOutputSignal] : [$iterm getIoType] eq "INPUT"} {
                $iterm connect $net
            }
        }
        if {![string match flop* $name]} {
            $inst setDoNotTouch 1
        }
        set spare_area [expr {$spare_area + [master_area $master]}]
    }
    $net setDoNotTouch 1
    if {[llength [lsearch -all -glob [lmap cell $cells {lindex $cell 0}] delay_*]] > $default_delays} {
        incr region_banks
    }
}
puts [format "floorplan: %d spare banks (%d at the foot of a gap, %d in the report unit), %.1f um2, %.2f%% of the cells;\
    %d lattice points merged, %d with no place" [llength $banks] $foot $region_banks $spare_area \
    [expr {100.0 * $spare_area / $cell_area}] $merged $dropped]

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

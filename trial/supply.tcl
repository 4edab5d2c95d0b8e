# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid of the top's cells
# the straps are kept out of the block column, its banks and its channels by
# obstructions that stand only while the grid is built
set strap_layers {M3 M4 M5 M6 M7 M8 M9}
set kept_out {}
foreach layer $strap_layers {
    lappend kept_out [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [dbu [expr {$trial(block_x) - $trial(bank_zone)}]] 0 \
        [dbu [expr {$trial(block_x) + $block_width + $trial(bank_zone)}]] [dbu $die_height]]
}

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $trial(rail_width) -followpins
add_pdn_stripe -grid top -layer M2 -width $trial(rail_width) -followpins
foreach layer {M5 M6 M7 M8 M9} {
    lassign $trial([string tolower $layer]_strap) width pitch offset
    add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
pdngen

foreach obstruction $kept_out {
    odb::dbObstruction_destroy $obstruction
}

# M9 shapes that a pad may land on
# the instances' supply pins and the top's own M9 straps, as {net box}
set m9 [$tech findLayer M9]
set pad_layer [$tech findLayer Pad]
set v9 [$tech findLayer V9]
set landings {}
foreach inst $instances {
    set origin [$inst getLocation]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m9} continue
                lappend landings [list [$mterm getName] [list [expr {[lindex $origin 0] + [$box xMin]}] \
                    [expr {[lindex $origin 1] + [$box yMin]}] [expr {[lindex $origin 0] + [$box xMax]}] \
                    [expr {[lindex $origin 1] + [$box yMax]}]]]
            }
        }
    }
}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} continue
            lappend landings [list $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        }
    }
}

# bumps
# a pad is drawn wherever the whole octagon lies on the die, on the grid of
# instance 0; V9 arrays join it to every M9 shape of its net beneath it, each
# array on the largest overlap of the shape with one of the pad's rectangles
proc overlap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

set swires [dict create]
foreach name {VDD VSS} {
    dict set swires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
}
set cut [dbu $trial(v9_cut)]
set cut_pitch [dbu $trial(v9_pitch)]
set vias [dict create]
set pads {VDD 0 VSS 0}
set joints {VDD 0 VSS 0}
lassign $trial(bump_origin) bump_x bump_y
set half [expr {$trial(pad_width) / 2.0}]
set side [expr {$trial(pad_side) / 2.0}]
set middle [expr {$trial(pad_middle) / 2.0}]
set first_column [expr {int(ceil(($half - $trial(block_x) - $bump_x) / $trial(bump_pitch)))}]
set first_row [expr {int(ceil(($half - [lindex $origins 0] - $bump_y) / $trial(bump_pitch)))}]
for {set row $first_row} {1} {incr row} {
    set y [expr {[lindex $origins 0] + $bump_y + $row * $trial(bump_pitch)}]
    if {$y + $half > $die_height} break
    for {set column $first_column} {1} {incr column} {
        set x [expr {$trial(block_x) + $bump_x + $column * $trial(bump_pitch)}]
        if {$x + $half > $die_width} break
        if {($row + $column) % 2} continue
        set name [expr {$row % 2 ? "VDD" : "VSS"}]
        set swire [dict get $swires $name]
        set pieces {}
        foreach {width height} [list $half $side $side $half $middle $middle] {
            set piece [list [dbu [expr {$x - $width}]] [dbu [expr {$y - $height}]] \
                [dbu [expr {$x + $width}]] [dbu [expr {$y + $height}]]]
            odb::dbSBox_create $swire $pad_layer {*}$piece STRIPE
            lappend pieces $piece
        }
        dict incr pads $name
        foreach landing $landings {
            lassign $landing net shape
            if {$net ne $name} continue
            set best {}
            set best_area 0
            foreach piece $pieces {
                set common [overlap $shape $piece]
                if {$common eq ""} continue
                lassign $common x0 y0 x1 y1
                set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
                if {$area > $best_area} {
                    set best $common
                    set best_area $area
                }
            }
            if {$best eq ""} continue
            lassign $best x0 y0 x1 y1
            set columns [expr {($x1 - $x0 - $cut) / $cut_pitch + 1}]
            set rows [expr {($y1 - $y0 - $cut) / $cut_pitch + 1}]
            if {$columns < 1 || $rows < 1} continue
            set key ${columns}x$rows
            if {![dict exists $vias $key]} {
                set params [odb::dbViaParams]
                $params setBottomLayer $m9
                $params setCutLayer $v9
                $params setTopLayer $pad_layer
                $params setXCutSize $cut
                $params setYCutSize $cut
                $params setXCutSpacing [expr {$cut_pitch - $cut}]
                $params setYCutSpacing [expr {$cut_pitch - $cut}]
                $params setNumCutCols $columns
                $params setNumCutRows $rows
                set via [odb::dbVia_create $block V9_$key]
                $via setViaParams $params
                dict set vias $key $via
            }
            odb::dbSBox_create $swire [dict get $vias $key] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
            dict incr joints $name
        }
    }
}
foreach name {VDD VSS} {
    puts "trial: supply $name [dict get $pads $name] pads, [dict get $joints $name] V9 arrays"
}

# every supply pin of every instance, one LEF port at a time, must have a V9
# array of its own net on one of its shapes, under a pad of that net
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set pad_layer [[ord::get_db_tech] findLayer Pad]
set arrays {}
set pad_shapes {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || [$via getBottomLayer] ne $m9} continue
                set box [$sbox getBox]
                lappend arrays [list $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            } elseif {[$sbox getTechLayer] eq $pad_layer} {
                lappend pad_shapes [list $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
            }
        }
    }
}

proc contains {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

proc inside_any {net shape shapes} {
    foreach entry $shapes {
        lassign $entry other box
        if {$other eq $net && [contains $box $shape]} {
            return 1
        }
    }
    return 0
}

set ports 0
set open_ports {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] ox oy
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [[$inst findITerm [$mterm getName]] getNet]
        set index 0
        foreach mpin [$mterm getMPins] {
            incr ports
            incr index
            set joined 0
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m9} continue
                set shape [list [expr {$ox + [$box xMin]}] [expr {$oy + [$box yMin]}] \
                    [expr {$ox + [$box xMax]}] [expr {$oy + [$box yMax]}]]
                foreach entry $arrays {
                    lassign $entry name array
                    if {$net eq "NULL" || $name ne [$net getName] || $name ne [$mterm getName]} continue
                    if {[contains $shape $array] && [inside_any $name $array $pad_shapes]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} break
            }
            if {!$joined} {
                lappend open_ports "[$inst getName]/[$mterm getName] port $index"
            }
        }
    }
}
foreach port $open_ports {
    puts "trial: supply open $port"
}
puts "trial: supply [expr {$ports - [llength $open_ports]}] of $ports instance supply ports joined to a pad"

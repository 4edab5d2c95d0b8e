set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] settings.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $flow(macro_masters) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set listing [open $::env(IMAGE_FLOORPLAN) w]

proc put_box {kind class box} {
    set edges {}
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend edges [format %.3f [ord::dbu_to_microns $edge]]
    }
    puts $::listing [join [list $kind $class {*}$edges] \t]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

put_box die die [$block getDieArea]

# memories by role
set roles [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [plain_name $inst]
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.u_delay\.} $name -> lane]} {
        set role "lane $lane delay line"
    } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.u_hist\.} $name -> lane]} {
        set role "lane $lane histogram"
    } elseif {[string match u_mean.* $name]} {
        set role "mean memory"
    } else {
        error "image: no role for memory $name"
    }
    if {[dict exists $roles $role]} {
        error "image: two memories for the $role, [plain_name [dict get $roles $role]] and $name"
    }
    dict set roles $role $inst
    put_box memory $role [$inst getBBox]
}
set expected {"mean memory"}
for {set lane 0} {$lane < $flow(lanes)} {incr lane} {
    lappend expected "lane $lane delay line" "lane $lane histogram"
}
if {[lsort [dict keys $roles]] ne [lsort $expected]} {
    error "image: found memories for [lsort [dict keys $roles]], expected [lsort $expected]"
}

# units of the standard cells
# only registers, clock gates and ties keep their hierarchical names through
# synthesis, so every other cell takes the unit that most of its neighbours
# already have, working outward from the registers one level at a time
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set id [$inst getId]
    set name [plain_name $inst]
    if {[string match spare_* $name]} {
        set unit($id) spare
    } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.} $name -> lane]} {
        set unit($id) "lane $lane"
    } elseif {[regexp {^(u_mean|u_report)\.} $name -> module]} {
        set unit($id) $module
    } elseif {[$master isSequential]} {
        set unit($id) other
    }
    lappend logic $inst
}

# neighbours through data pins
# the clock and scan pins reach across units, and port buffers stay with the
# top level
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            set port([[$iterm getInst] getId]) 1
        }
        continue
    }
    set members {}
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {SE SI}} {
            lappend members [[$iterm getInst] getId]
        }
    }
    if {[llength $members] > 1} {
        foreach id $members {
            lappend neighbours($id) {*}$members
        }
    }
}

set open {}
foreach inst $logic {
    set id [$inst getId]
    if {![info exists unit($id)] && ![info exists port($id)]} {
        lappend open $id
    }
}
while {[llength $open]} {
    set found {}
    set rest {}
    foreach id $open {
        set votes [dict create]
        if {[info exists neighbours($id)]} {
            foreach other $neighbours($id) {
                if {[info exists unit($other)]} {
                    dict incr votes $unit($other)
                }
            }
        }
        if {[dict size $votes]} {
            # ties go to the first unit by name, so the picture is repeatable
            set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]]
            lappend found $id [lindex $ranked 0]
        } else {
            lappend rest $id
        }
    }
    if {![llength $found]} {
        break
    }
    foreach {id best} $found {
        set unit($id) $best
    }
    set open $rest
}

set counts [dict create]
foreach inst $logic {
    set id [$inst getId]
    if {![info exists unit($id)]} {
        set unit($id) other
    }
    dict incr counts $unit($id)
    put_box cell $unit($id) [$inst getBBox]
}
set units {u_mean u_report other}
for {set lane 0} {$lane < $flow(lanes)} {incr lane} {
    lappend units "lane $lane"
}
foreach name $units {
    if {![dict exists $counts $name]} {
        error "image: no cell belongs to $name"
    }
    puts "image: $name [dict get $counts $name] cells"
}

# pins by interface
set interfaces {
    s_axis_* {stream in}
    m_axis_* {stream out}
    apb_* APB pclk APB presetn APB
    alarm_* alarms
    clk {clock, reset} rst_n {clock, reset}
    scan_* scan
}
set pins [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [plain_name $bterm]
    set group ""
    foreach {pattern candidate} $interfaces {
        if {[string match $pattern $name]} {
            set group $candidate
            break
        }
    }
    if {$group eq ""} {
        error "image: pin $name belongs to no interface"
    }
    dict incr pins $group
    foreach bpin [$bterm getBPins] {
        put_box pin $group [$bpin getBBox]
    }
}
foreach {pattern group} $interfaces {
    if {![dict exists $pins $group]} {
        error "image: no pin of the $group interface"
    }
}
close $listing

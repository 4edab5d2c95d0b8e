# wrap the queries before any constraint is read, so that a pattern that
# matches nothing is caught in every mode's file
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command query_$command
    proc $command {args} [format {
        set found [query_%1$s {*}$args]
        if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
            lappend ::unmatched "%1$s $args"
        }
        return $found
    } $command]
}

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set faults 0
proc fault {text} {
    puts "check: FAIL $text"
    incr ::faults
}

# constraints of every mode
foreach {mode sdc} $::env(FLOW_MODES) {
    set unmatched {}
    read_sdc -mode $mode $sdc
    if {$mode ne [lindex $::env(FLOW_MODES) 0]} {
        define_scene ${mode}_ss -mode $mode -liberty $libraries(ss)
    }
    foreach query $unmatched {
        fault "$mode: $query matches nothing"
    }
    set_mode $mode
    with_output_to_variable gaps [list check_setup -verbose]

    # the spare flops hold their clock on a tie cell until a change in metal
    # uses them, so they alone are taken out of the unclocked registers
    set kept {}
    set spares 0
    foreach section [regexp -all -inline {Warning:[^\n]*\n(?:[ \t]+[^\n]*\n?)*} $gaps] {
        set lines [split [string trimright $section \n] \n]
        set pins [lrange $lines 1 end]
        if {[string match {*unclocked register/latch pins*} [lindex $lines 0]]} {
            set others [lsearch -all -inline -not -glob $pins "  $flow(spare_pattern)/CLK"]
            incr spares [expr {[llength $pins] - [llength $others]}]
            set pins $others
            if {![llength $pins]} continue
        }
        lappend kept [join [concat [list [lindex $lines 0]] $pins] \n]
    }
    if {[string trim [regsub -all {Warning:[^\n]*\n(?:[ \t]+[^\n]*\n?)*} $gaps {}]] ne ""} {
        lappend kept [string trim [regsub -all {Warning:[^\n]*\n(?:[ \t]+[^\n]*\n?)*} $gaps {}]]
    }
    puts "check: $mode: $spares spare flops with a tied clock"
    if {[llength $kept]} {
        fault "$mode: check_setup\n[join $kept \n]"
    }
}

# macros
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
            && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fault "macros $name and [$other getName] overlap"
        }
    }
}
puts "check: [llength $macros] macros"

# supplies
# before detailed placement the cells stand off their rails, so the grid is
# checked as at the floorplan and every cell's supply pins by their nets
set grid_options {}
if {![info exists ::env(FLOW_LEGAL)] || !$::env(FLOW_LEGAL)} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        fault "supply $net: $message"
    }
}
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
            if {$loose <= 10} {
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$loose > 10} {
    fault "[expr {$loose - 10}] more supply pins are unconnected"
}

if {$faults} {
    puts "check: $faults faults"
    exit 1
}
puts "check: constraints, macros and supplies pass"

source [file join [file dirname [info script]] setup.tcl]

# parasitics ahead of the constraints
# the port budgets then count from the mean clock arrival of the extracted
# layout, as sign-off reads them
read_spef $::env(VIEWS_SPEF)
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set expanded $::env(VIEWS_OUTPUT).expanded
write_sdc -no_timestamp -digits 4 $expanded

# argument of an option in a one-line command, as its first and last index
proc argument_span {command option} {
    set start [string first " $option \[" $command]
    if {$start < 0} {
        return {}
    }
    set start [expr {$start + [string length $option] + 2}]
    set depth 0
    for {set index $start} {$index < [string length $command]} {incr index} {
        set char [string index $command $index]
        if {$char eq "\{"} {
            set index [string first "\}" $command $index]
        } elseif {$char eq "\["} {
            incr depth
        } elseif {$char eq "\]" && [incr depth -1] == 0} {
            return [list $start $index]
        }
    }
    error "views_sdc: unbalanced $option in [string range $command 0 80]"
}

proc plain_names {objects} {
    lsort [lmap object $objects {string map {\\ {}} [get_full_name $object]}]
}

# the compact form of an expanded object list, or the list itself
# write_sdc lists every register and pin of an exception, so a list is given
# back as the pattern or register query that it equals in this layout
proc compact {argument} {
    set pins [regexp -all -inline {\[get_pins \{[^\}]*\}\]} $argument]
    set cells [regexp -all -inline {\[get_cells \{[^\}]*\}\]} $argument]
    set names [lsort [lmap object [concat $pins $cells] {string map {\\ {}} [lindex [regexp -inline {\{([^\}]*)\}} $object] 1]}]]
    if {[llength $pins] > 1 && ![llength $cells]} {
        set ends [lsort -unique [lmap name $names {file tail $name}]]
        if {[llength $ends] == 1 && $names eq [plain_names [get_pins */$ends]]} {
            return "\[get_pins {*/$ends}\]"
        }
    } elseif {[llength $cells] > 1 && ![llength $pins]} {
        foreach clock [all_clocks] {
            set clock [get_name $clock]
            if {$names eq [plain_names [all_registers -clock $clock]]} {
                return "\[all_registers -clock $clock\]"
            }
        }
    }
    return $argument
}

set file [open $expanded]
set lines [split [string trimright [read $file] \n] \n]
close $file
set commands {}
set command ""
foreach line $lines {
    append command [string trimleft $line]
    if {[string index $command end] eq "\\"} {
        set command "[string range $command 0 end-1] "
        continue
    }
    lappend commands $command
    set command ""
}

# budgets on the reference buffers
# the flow names the buffer of each tree whose output is nearest the mean
# arrival at both corners, and that name holds across re-synthesis; shift
# holds every clock gate's test enable at 1, and counts from the buffer
# ahead of the gates where that is another one
set shift [string match *shift* [file tail $::env(VIEWS_SDC)]]
set output {}
foreach command $commands {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\]} $command -> kind clock]
        && [string match "*-reference_pin*" $command]} {
        set reference ${clock}_reference/Y
        if {$shift && [get_pins -quiet ${clock}_shift_reference/Y] ne ""} {
            set reference ${clock}_shift_reference/Y
        }
        if {[get_pins -quiet $reference] eq ""} {
            error "views_sdc: no pin $reference for the budgets of $clock"
        }
        regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $command "-reference_pin \[get_pins {$reference}\]" command
    } elseif {[regexp {^set_(false_path|multicycle_path|max_delay|min_delay) } $command]} {
        foreach option {-from -through -to} {
            set span [argument_span $command $option]
            if {[llength $span]} {
                lassign $span first last
                set command [string replace $command $first $last [compact [string range $command $first $last]]]
            }
        }
    }
    lappend output $command
}

set file [open $::env(VIEWS_OUTPUT) w]
puts $file [join $output \n]
close $file

# every scan enable pin below the root buffer is moved onto the root
# buffer's own net, so that one buffer drives all of them; the flow holds
# the tree's nets, which the edit releases first
set block [ord::get_db_block]
set root [$block findNet scan_en_root]
set todo [list $root]
set moved 0
while {[llength $todo]} {
    set todo [lassign $todo net]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend todo [[$inst findITerm Y] getNet]
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE" && $net ne $root} {
            $iterm disconnect
            $iterm connect $root
            incr moved
        }
    }
}
puts "planted: $moved scan enable pins moved onto scan_en_root"

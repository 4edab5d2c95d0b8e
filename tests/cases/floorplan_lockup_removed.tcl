# the first lockup latch by name taken out of its chain, its loads moved onto
# its D net
set block [ord::get_db_block]
set latches {}
foreach inst [$block getInsts] {
    if {[string match DLL* [[$inst getMaster] getName]]} {
        lappend latches [$inst getName]
    }
}
if {![llength $latches]} {
    error "floorplan_lockup_removed: no lockup latch in the design"
}
set latch [$block findInst [lindex [lsort $latches] 0]]
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
    if {[[$iterm getInst] getName] eq [$latch getName]} continue
    $iterm disconnect
    $iterm connect $input
}
puts "floorplan_lockup_removed: [$latch getName] removed"
odb::dbInst_destroy $latch
odb::dbNet_destroy $output

source [file join [file dirname [info script]] setup.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 whose
# M9 straps are the block's supply pins
lassign $flow(supply_layers) mesh_lower mesh_upper
define_pdn_grid -name core -voltage_domains CORE -pins $mesh_upper
add_pdn_stripe -grid core -layer M1 -width $flow(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $flow(rail_width) -followpins
foreach layer [list M5 M6 M7 $mesh_lower $mesh_upper] {
    lassign $flow([string tolower $layer]_strap) width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# every M9 strap has an M7 strap beneath it, no wider than the 0.64 um that
# M7 allows, since a via stack from M6 straight to M9 would leave M7 pads as
# wide as the M9 strap; the default via arrays above M6 break the cut
# spacing rules (V6, V7 and V8), so the cuts get explicit pitches
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers [list M7 $mesh_lower] -cut_pitch 0.078
add_pdn_connect -grid core -layers [list $mesh_lower $mesh_upper] -cut_pitch 0.114

# memories
# their supply pins are horizontal M4 bars, which the M5 straps cross
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $flow(macro_masters) \
    -halo [lrepeat 4 $flow(macro_halo)]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

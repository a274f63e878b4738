# pnt_top power grid: the top's own grid, M7 down to the partitions' M6 pins, and the M8/M9 bump mesh

source flow/common/load.tcl
read_db $out/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump rows and columns: a 50 um grid centred on the die. Each M8 or M9 strap pair is centred on
# a bump row or column or halfway between two, so every bump lands on a VDD and a VSS strap.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set pair_offset [expr {$pdn_mesh_width + $pdn_mesh_spacing / 2}]
set bump_x [expr {fmod($die_width / 2, $pdn_mesh_pitch)}]
set bump_y [expr {fmod($die_height / 2, $pdn_mesh_pitch)}]
if {$bump_x < $pair_offset} {
  set bump_x [expr {$bump_x + $pdn_mesh_pitch}]
}
if {$bump_y < $pair_offset} {
  set bump_y [expr {$bump_y + $pdn_mesh_pitch}]
}

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch \
  -offset [expr {$pdn_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch \
  -offset [expr {$pdn_m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing -pitch $pdn_m7_pitch \
  -offset [expr {$pdn_m7_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $pdn_mesh_width -spacing $pdn_mesh_spacing -pitch $pdn_mesh_pitch \
  -offset [expr {$bump_y - $pair_offset}]
add_pdn_stripe -grid core -layer M9 -width $pdn_mesh_width -spacing $pdn_mesh_spacing -pitch $pdn_mesh_pitch \
  -offset [expr {$bump_x - $pair_offset}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M7 lands on each partition's M6 pins. The macro grid's halo cuts the core grid's straps, so
# it is half the rows' halo: at the full 1 um the M5 straps stopped short of the spine's
# outermost rails, whose VSS then reached M5 only through the rail, and the top's VSS drop at
# shift power read 3.8% against its 2.1% share.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $design_blocks \
  -halo [lrepeat 4 [expr {$floorplan_block_halo / 2}]]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

log_step pdngen
pdngen
log_step checks

source flow/common/supply_check.tcl
log_step write
write_stage pdn

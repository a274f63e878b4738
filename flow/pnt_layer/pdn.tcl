# pnt_layer power grid

source flow/common/load.tcl
read_db $out/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch \
  -offset [expr {$pdn_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch \
  -offset [expr {$pdn_m6_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supply pins run on M4 across each macro, under the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $design_macros \
  -halo [lrepeat 4 $floorplan_macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

log_step pdngen
pdngen
log_step checks

source flow/common/supply_check.tcl
log_step write
write_stage pdn

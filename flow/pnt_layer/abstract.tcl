# pnt_layer views for the top: abstract LEF and one Liberty timing model per session's corner

source flow/common/load.tcl
set corner $::env(CORNER)
read_libs $corner
read_db $out/place.odb
read_constraints constraints/pnt_layer_view.sdc

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name ${design_top}_$corner $out/${design_top}_$corner.lib
source flow/common/view_limits.tcl
limit_input_slews $out/${design_top}_$corner.lib $view_input_max_transition_ps
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design_top.lef
}

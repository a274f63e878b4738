# Routed pnt_layer views for the top: abstract LEF and one Liberty timing model per session's corner

source flow/common/load.tcl
set corner $::env(CORNER)
read_libs $corner
read_db $out/final.odb
read_constraints constraints/pnt_layer_view.sdc

# The routed tree's latency goes into every arc, so that the top balances against it.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules

file mkdir $out/final
write_timing_model -library_name ${design_top}_$corner $out/final/${design_top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/final/$design_top.lef
}

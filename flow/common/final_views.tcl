# Routed views of a level: abstract LEF and one Liberty timing model per session's corner

source flow/common/load.tcl
set corner $::env(CORNER)
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
foreach macro $design_macros {
  read_liberty [kit_macro_lib $macro]
}
foreach block $design_blocks {
  read_liberty build/$block/final/${block}_$corner.lib
}
read_db $out/final.odb
read_constraints constraints/${design_top}_view.sdc

# The routed tree's latency goes into every arc, so that the level above balances against it.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules

# The timer reads the session's own extraction with less delay than the same extraction written
# out and read back, as every other stage and sign-off do: at FF the partition's clock reached
# beat_tone[4] at 107.6 ps against 144.5 ps, and in_tone[4]'s hold constraint came out 57.0 ps
# against 88.6 ps, optimistic at the top (runs/own_checks.rst, "Partition views").
file mkdir $out/final
write_spef $out/views_$corner.spef
read_spef $out/views_$corner.spef
write_timing_model -library_name ${design_top}_$corner $out/final/${design_top}_$corner.lib
source flow/common/view_limits.tcl
limit_input_slews $out/final/${design_top}_$corner.lib $view_input_max_transition_ps
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/final/$design_top.lef
}

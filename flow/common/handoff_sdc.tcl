# Hand-off SDC of a level for one mode, written out by the timer so that it stands alone

source flow/common/load.tcl
set mode $::env(MODE)
foreach lib [kit_libs SS] {
  read_liberty $lib
}
foreach macro $design_macros {
  read_liberty [kit_macro_lib $macro]
}
foreach block $design_blocks {
  read_liberty build/$block/final/${block}_SS.lib
}
read_db $out/final.odb

# Port budgets count from the registers' mean clock arrival, which the built tree gives.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints constraints/${design_top}_$mode.sdc
file mkdir build/handoff
write_sdc -no_timestamp build/handoff/${design_top}_$mode.sdc

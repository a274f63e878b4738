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
read_spef $out/route.spef

# Port budgets count from the registers' mean clock arrival, which the built tree and its
# extracted wires give.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# write_sdc leaves out set_disable_inferred_clock_gating, so the cells that the constraints
# name are kept here and added to the file after it.
set gating_cells {}
rename set_disable_inferred_clock_gating set_disable_inferred_clock_gating_plain
proc set_disable_inferred_clock_gating {objects} {
  foreach object $objects {
    lappend ::gating_cells [get_full_name $object]
  }
  set_disable_inferred_clock_gating_plain $objects
}
read_constraints constraints/${design_top}_$mode.sdc

file mkdir build/handoff
set sdc build/handoff/${design_top}_$mode.sdc
write_sdc -no_timestamp $sdc
set file [open $sdc a]
foreach cell $gating_cells {
  puts $file "set_disable_inferred_clock_gating \[get_cells {$cell}\]"
}
close $file

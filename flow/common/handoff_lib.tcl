# Hand-off Liberty of a level for one mode at one corner, from the final database and its routed SPEF

source flow/common/load.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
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
read_spef $out/route.spef

# The view constraints hold no test control, so both clocks also run through the stagger chain
# and the group muxes' delayed inputs. Each mode's view therefore holds test_mode and scan_en
# as the mode does, which leaves only that mode's clock tree and drops the arcs of the two
# static controls.
read_constraints constraints/${design_top}_view.sdc
switch $mode {
  func {
    set test_level 0
  }
  shift {
    set test_level 1
  }
  default {
    error "no hand-off view for mode $mode"
  }
}
set_case_analysis $test_level [get_ports test_mode]
set_case_analysis $test_level [get_ports scan_en]
set_propagated_clock [all_clocks]

file mkdir build/handoff
write_timing_model -library_name ${design_top}_${mode}_$corner build/handoff/${design_top}_${mode}_$corner.lib

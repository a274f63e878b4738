# Shared by the openroad stages: views, settings and the checks that stop a stage

set level $::env(LEVEL)
set out build/$level
source flow/common/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set stage_start [clock seconds]
proc log_step {name} {
  global stage_start
  puts [format "== %s at %d s" $name [expr {[clock seconds] - $stage_start}]]
}

# The kit's Liberty has output pins with timing groups, which OpenSTA notes and skips.
suppress_message STA 1212

proc read_lefs {} {
  global kit_tech_lef design_macros design_blocks
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs] {
    read_lef $lef
  }
  foreach macro $design_macros {
    read_lef [kit_macro_lef $macro]
  }
  foreach block $design_blocks {
    read_lef build/$block/$block.lef
  }
}

# Kit Liberty goes first, so that the session's units are ps and fF.
proc read_libs {corner} {
  global design_macros design_blocks
  foreach lib [kit_libs $corner] {
    read_liberty $lib
  }
  foreach macro $design_macros {
    read_liberty [kit_macro_lib $macro]
  }
  foreach block $design_blocks {
    read_liberty build/$block/${block}_$corner.lib
  }
}

# A constraint whose pattern matches nothing stops the stage.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {$id in {349 351 353 354 361 363 366}} {
      error "constraint matches nothing: $message"
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "$sdc: $message"
  }
}

proc load_stage {stage} {
  global out design_sdc
  read_libs SS
  read_db $out/$stage.odb
  read_constraints $design_sdc
}

proc write_stage {stage} {
  global out
  write_db $out/$stage.odb
}

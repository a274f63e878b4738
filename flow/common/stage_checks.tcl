# Checks that stop a stage: unconstrained endpoints, illegal macros, floating supplies

if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "timing is not fully constrained"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

log_step supply_check
source flow/common/supply_check.tcl

# Each supply net in one piece, reaching every cell. Building the grid model takes half a
# minute a net, so this runs here only, once every cell is in.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/grid_$net.rpt
}

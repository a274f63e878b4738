# Post-route ECO on the routed database: slew repair by flavour swaps that keep the routing

source flow/common/backend_load.tcl
# As load_backend_stage, but with the extracted parasitics in place of the placement estimate:
# after estimate_parasitics the incremental global route of the timing repair stops with
# EST-0104 (inconsistent parasitics state). The constraints come after the SPEF, so that the
# port budgets start from the mean register arrival on extracted wires, as sign-off's do; on
# the partition of run L7 that reads setup +11.5 ps at SS where the placement estimate read
# +10.7 ps, hold the same.
read_corner_libs
read_db $out/route.odb
set_dont_use $place_dont_use
set_backend_rc
set ::clock_tree_built 1
foreach corner $backend_corners {
  read_spef -corner $corner $out/route.spef
}
read_backend_constraints
set_propagated_clock [all_clocks]

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Slew
# A pin that routing took past its limit gets its net's driver in the SLVT flavour of the same
# cell. The two flavours share footprint and pins, so no wire moves.
set db [ord::get_db]
set swapped {}
log_step slew
for {set round 1} {$round <= 3} {incr round} {
  set pins [slew_violators]
  puts "round $round: [llength $pins] pins over their slew limit"
  if {[llength $pins] == 0} {
    break
  }
  set changed 0
  foreach pin $pins {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $master] && [lsearch -glob $swapped "[$inst getName] *"] >= 0} {
      continue
    }
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
      puts "[$inst getName] ($master) has no faster flavour"
      continue
    }
    $inst swapMaster [$db findMaster $faster]
    lappend swapped "[$inst getName] $master $faster"
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
set file [open $out/eco_changes.txt w]
puts $file [join $swapped \n]
close $file
puts "[llength $swapped] drivers swapped to SLVT, see $out/eco_changes.txt"
report_check_types -max_slew -violators

# Timing
# A routed database that still misses setup or hold gets one round of repair on its extracted
# parasitics: repair_timing, the new and resized cells legalised with every other cell locked,
# the wires of each net on a new, resized or moved cell destroyed, an incremental global route
# and a detailed route for those nets. A database that meets both skips it and keeps its
# wires, as the partition's run L7 did.
set setup_slack [worst_slack_ps max]
set hold_slack [worst_slack_ps min]
puts "routed timing after the swaps: setup $setup_slack ps, hold $hold_slack ps"
set rerouted 0
set eco_markers 0
if {![info exists route_drt_options]} {
  set route_drt_options {}
}
if {$setup_slack < 0 || $hold_slack < 0} {
  log_step timing_repair
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  dict for {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment [string map [list TOP $route_top_layer] $layers] $adjustment
  }
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -skip_last_gasp -repair_tns 100
  }
  repair_hold_rounds $backend_hold_margin
  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changed_nets [dict create]
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "timing repair: $changed_cells new or changed cells, [dict size $changed_nets] nets to route again"
  global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
  log_step detailed_route
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1 {*}$route_drt_options
  set eco_markers [llength [regexp -all -inline {violation type} [exec cat $out/eco_drc.rpt]]]
  puts "router markers after the timing repair: $eco_markers"
  set antenna_nets [check_antennas -report_file $out/eco_antenna.rpt]
  if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules after the timing repair"
  }
  global_connect
  set rerouted 1
}

log_step write
write_stage eco
# The rerouted database gets its own extraction, which replaces the route stage's SPEF for
# every later step (finish, views, hand-off, flat timing).
if {$rerouted} {
  log_step extract
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out/route.spef
  foreach corner $backend_corners {
    read_spef -corner $corner $out/route.spef
  }
}
report_backend_timing eco
# As in the route stage, the database is written before a marker stops the stage, so that a
# dirty layout can still be finished and judged.
if {$eco_markers > 0} {
  error "$eco_markers router markers remain after the timing repair, see $out/eco_drc.rpt"
}

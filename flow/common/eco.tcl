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

# A level may give its hardened blocks' clock pins more hold uncertainty for the repair
# (eco_block_hold_uncertainty, ps, in place of the SDC's), where flat timing reads hold into the
# blocks worse than their views do.
# The views' hold checks carry no derate on the block's own clock and data paths, which flat
# timing derates by 5%. On run T10 flat timing read hold into u_layer0 44 ps worse than the
# views did, and correcting the views took 28.4 ps of that (runs/own_checks.rst), so a level with
# blocks repairs hold into them with 16 ps over the SDC's 10 ps unless its settings say otherwise.
if {![info exists eco_block_hold_uncertainty] && [llength $design_blocks] > 0} {
  set eco_block_hold_uncertainty 26.0
}
if {[info exists eco_block_hold_uncertainty]} {
  foreach block $design_blocks {
    foreach cell [get_cells -filter "ref_name == $block"] {
      set_clock_uncertainty -hold $eco_block_hold_uncertainty [get_pins [get_full_name $cell]/clk]
    }
  }
}

# Hardened blocks' abstracts, as in the tree stage
source flow/common/block_abstracts.tcl
add_routed_obstructions

# a master's name without its threshold flavour: cells that differ only there share footprint and pins
proc flavourless {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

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
    # The stagger chain's cells keep their masters. Their long hops get repeaters in the tree stage.
    if {[$inst isDoNotTouch]} {
      continue
    }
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
puts "[llength $swapped] drivers swapped to SLVT"
report_check_types -max_slew -violators

if {![info exists route_drt_options]} {
  set route_drt_options {}
}
# The route stage's markers stay in the database until a detailed route takes them up.
set route_markers [llength [regexp -all -inline {violation type} [exec cat $out/route_drc.rpt]]]
set eco_markers $route_markers
set rerouted 0
set changed_nets [dict create]

# Timing
# A routed database that still misses setup or hold gets one round of repair on its extracted
# parasitics. At the top such a round's detailed route takes about as long as the route itself
# (runs T10e and T10f), so the top reaches routing with margin instead.
set setup_slack [worst_slack_ps max]
set hold_slack [worst_slack_ps min]
puts "routed timing before the repair: setup $setup_slack ps, hold $hold_slack ps"
if {$setup_slack < 0 || $hold_slack < 0} {
  log_step repair
  set block [ord::get_db_block]
  set before [dict create]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [flavourless [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  dict for {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment [string map [list TOP $route_top_layer] $layers] $adjustment
  }
  global_route -start_incremental
  # slew misses that the swaps left, on extracted parasitics
  keeping_sizes repair_design
  if {$setup_slack < 0} {
    repair_timing -setup -skip_last_gasp -repair_tns 100
  }
  repair_hold_rounds $backend_hold_margin

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [flavourless [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # A flavour swap keeps the cell's footprint and pins, so its wires stay; any other change
  # (a new cell, a move, another size) routes the cell's nets again.
  set changed_nets [dict create]
  set changed_cells 0
  set flavour_swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [flavourless [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
        incr flavour_swaps
      }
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
  # Neighbours' nets too: in run T10e the router stopped in its third pass with DRT-1231 (no
  # access point) on in_beat[110]/D, an untouched flop beside a new cell whose net kept its
  # wires. Every cell within a micron of a new, moved or resized cell loses its nets' wires.
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {5 * $dbu}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $inst
  }
  set reach_x $dbu
  set reach_y [expr {$dbu * 3 / 10}]
  set neighbours 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || ([dict exists $before $name] && [dict get $before $name] eq
        [list [flavourless [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]])} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y1 [expr {[$box yMax] + $reach_y}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins [list $bx $by]]} {
          continue
        }
        foreach other [dict get $bins [list $bx $by]] {
          set near [$other getBBox]
          if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
              dict set changed_nets [$net getName] $net
              incr neighbours
            }
          }
        }
      }
    }
  }
  puts "repair: $neighbours more nets on the neighbours of changed cells"
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "repair: $flavour_swaps flavour swaps keep their wires"
  puts "repair: $changed_cells new or changed cells, [dict size $changed_nets] nets to route again"
  global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
}

# The detailed router works through every tile on its first pass however little changed (on
# T12's routed top with no wire removed, 10% of that pass took 3 minutes at 4 threads), so it
# runs only for nets to route again or for the route stage's markers.
if {[dict size $changed_nets] > 0 || $route_markers > 0} {
  puts "detailed route: [dict size $changed_nets] nets to route again, $route_markers markers from the route stage"
  log_step detailed_route
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1 {*}$route_drt_options
  set eco_markers [llength [regexp -all -inline {violation type} [exec cat $out/eco_drc.rpt]]]
  puts "router markers after the repair: $eco_markers"
  set antenna_nets [check_antennas -report_file $out/eco_antenna.rpt]
  if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules after the repair"
  }
  global_connect
  set rerouted 1
}

set file [open $out/eco_changes.txt w]
puts $file [join $swapped \n]
close $file
puts "[llength $swapped] drivers swapped, see $out/eco_changes.txt"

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
  error "$eco_markers router markers remain after the ECO, see $out/eco_drc.rpt"
}

# Post-route ECO on the routed database: slew repair by flavour swaps that keep the routing

source flow/common/backend_load.tcl
# As load_backend_stage, but with the extracted parasitics in place of the placement estimate:
# after estimate_parasitics the incremental global route of the timing repair stops with
# EST-0104 (inconsistent parasitics state). The constraints come after the SPEF, so that the
# port budgets start from the mean register arrival on extracted wires, as sign-off's do; on
# the partition of run L7 that reads setup +11.5 ps at SS where the placement estimate read
# +10.7 ps, hold the same.
# A second round reads the first round's database: ECO_FROM names the stage read, ECO_TO the
# stage written (route and eco unless the Makefile says otherwise).
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
# A level may hold the slew at its blocks' data inputs for the repair (eco_block_input_slew, ps):
# the ECO then reads copies of the blocks' views with that max_transition on every data input,
# so that repair_design mends the pins over it. The views time each input for a sharp edge, and
# flat timing reads setup into a partition 30 ps + 0.14 of the pin's slew worse than they do
# (runs/top_eco3.rst); on T16's route 198 of the 2,928 pins saw over 300 ps at SS, up to
# 783 ps at u_layer6/in_im[4] (runs/top_t16.rst). No level sets it: on T16's route, 300 ps
# gave 211 buffers on 206 nets, and the incremental global route of the 1,952 nets to route
# again had not ended after 36 minutes on one thread and was stopped (run T16e1); without
# it the round has 165 new or changed cells and 1,067 nets, which that route took in 45 s.
set with_blocks [expr {[llength $design_blocks] > 0}]
if {[info exists eco_block_input_slew]} {
  source flow/common/view_limits.tcl
  file mkdir $out/eco_views
  foreach block $design_blocks {
    foreach corner $backend_corners {
      file copy -force build/$block/final/${block}_$corner.lib $out/eco_views/${block}_$corner.lib
      limit_input_slews $out/eco_views/${block}_$corner.lib $eco_block_input_slew
    }
  }
  # read_corner_libs (backend_load.tcl) with the copies in place of the views
  proc read_corner_libs {} {
    global backend_corners design_macros design_blocks out
    define_corners {*}$backend_corners
    foreach block $design_blocks {
      check_block_views $block
    }
    foreach corner $backend_corners {
      foreach lib [kit_libs $corner] {
        read_liberty -corner $corner $lib
      }
      foreach macro $design_macros {
        read_liberty -corner $corner [kit_macro_lib $macro]
      }
      foreach block $design_blocks {
        read_liberty -corner $corner $out/eco_views/${block}_$corner.lib
      }
    }
  }
}
read_corner_libs
read_db $out/$eco_from.odb
set_dont_use $place_dont_use
set_backend_rc
set ::clock_tree_built 1
foreach corner $backend_corners {
  read_spef -corner $corner $out/route.spef
}
read_backend_constraints
set_propagated_clock [all_clocks]

# ECO_TREES set also rebuilds the fanout trees of setup-critical paths (flow/common/eco_trees.tcl);
# on the routed top of run T14h2 their new nets went over detours, so no Makefile round sets it.
# A level with blocks blocks the router's markers at the blocks' edges (same file).
# Hold into the blocks is repaired with backend_block_hold_uncertainty at their clock pins, as in
# every stage after the tree (read_backend_constraints, flow/common/backend_load.tcl).
set eco_trees [expr {[info exists ::env(ECO_TREES)] && $::env(ECO_TREES)}]
source flow/common/eco_trees.tcl
# Margins of the post-route repair. A level without blocks keeps the flow's hold margin. At a
# level with blocks the repair reads the routed extraction, and only the nets of new and changed
# cells are routed again after it; on T14's route 101 endpoints lie under 5 ps and 334 under
# 10 ps (with the blocks' uncertainty above), and each new cell in the spine costs routing.
if {![info exists eco_hold_margin]} {
  set eco_hold_margin [expr {$with_blocks ? 5 : $backend_hold_margin}]
}
if {![info exists eco_setup_margin]} {
  set eco_setup_margin [expr {$with_blocks ? 5 : 0}]
}

# Hardened blocks' abstracts, as in the tree stage
source flow/common/block_abstracts.tcl
add_routed_obstructions

# The routed abstract leaves a band of 0.421 um open along each block's outer edge (the side
# without pins) on every layer, and T14's route ran three top nets on M2 in u_layer5's band.
# A level with blocks closes the band on M1 to M6 with one more obstruction for the ECO, and the
# nets that run there are routed again (scripts/check_layout.tcl, "wires over partitions").
proc add_outer_band_obstructions {} {
  global design_blocks
  set tech [[ord::get_db] getTech]
  set bands {}
  foreach name $design_blocks {
    set master [[ord::get_db] findMaster $name]
    set lowest [dict create]
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 6} {
        continue
      }
      set level [$layer getRoutingLevel]
      if {![dict exists $lowest $level] || [$box yMin] < [dict get $lowest $level]} {
        dict set lowest $level [$box yMin]
      }
    }
    # no pin of the block may lie in the band
    set pin_low [$master getHeight]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set pin_low [expr {min($pin_low, [$box yMin])}]
        }
      }
    }
    set added 0
    dict for {level y} $lowest {
      if {$y > 0 && $y <= $pin_low} {
        odb::dbBox_create $master [$tech findRoutingLayer $level] 0 0 [$master getWidth] $y
        incr added
        dict set bands $name $y
      }
    }
    puts "$name: outer-edge band closed on $added layers"
  }
  return $bands
}

proc box_overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

# Signal nets with a wire or via on M1 to M6 inside a block instance, its pin strip of 1 um aside.
proc nets_inside_blocks {} {
  global design_blocks
  set block [ord::get_db_block]
  set strip [$block getDbUnitsPerMicron]
  set windows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $design_blocks} {
      continue
    }
    set box [$inst getBBox]
    # the pin edge is the master's top edge, at the instance's top unless it is mirrored in y
    if {[$inst getOrient] in {MX R180}} {
      lappend windows [list [$box xMin] [expr {[$box yMin] + $strip}] [$box xMax] [$box yMax]]
    } else {
      lappend windows [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $strip}]]
    }
  }
  set found {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > 6} {
          continue
        }
        foreach window $windows {
          if {[box_overlaps $shape {*}$window]} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

set band_nets {}
if {$with_blocks} {
  add_outer_band_obstructions
  set band_nets [nets_inside_blocks]
  puts "[llength $band_nets] nets with wires inside the blocks: [lrange [lmap net $band_nets {$net getName}] 0 9]"
}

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
set route_markers [llength [regexp -all -inline {violation type} [exec cat $out/${eco_from}_drc.rpt]]]
set eco_markers $route_markers
set rerouted 0
set changed_nets [dict create]

# Nets named in the route stage's markers. At a level with blocks they are routed again from
# their global routes rather than patched where the route stage's passes left them.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} [exec cat $report]] {
    if {$name in {VDD VSS}} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "marker net $name is not in the database"
    }
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}
set marker_nets [dict create]
if {$with_blocks && $route_markers > 0} {
  set marker_nets [marker_nets $out/${eco_from}_drc.rpt]
  puts "[dict size $marker_nets] nets in the route stage's $route_markers markers"
}

# Clock-pin slew
# Sign-off limits the slew at register clock pins to 60 ps at TT. On T14's route one leaf of
# the group 2 tree (a BUFx12f) reached registers up to 114 um away, 104 ps at TT and 111 ps at
# SS; the next worst clock pin read 52.5 ps at SS. At a level with blocks, the registers of a
# leaf whose clock pin reads over eco_clock_slew_ps at SS, and lie more than 20 um from the
# leaf's driver, get buffers of the driver's master at the centre of each group within 20 um.
if {![info exists eco_clock_slew_ps]} {
  set eco_clock_slew_ps 55.0
}
proc slow_clock_leaves {limit} {
  global design_blocks
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    # a block's clock pin is no register of this level, and sign-off leaves it out
    if {[get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]] in $design_blocks} {
      continue
    }
    if {[get_property $pin slew_max] > $limit} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict values $nets]
}
proc split_clock_leaf {net} {
  global design_blocks
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net_name [get_full_name $net]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "clock leaf $net_name has [llength $driver] drivers"
  }
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set iterm [$driver_inst findITerm [get_property $driver lib_pin_name]]
  lassign [$iterm getAvgXY] ok dx dy
  set dx [expr {double($dx) / $dbu}]
  set dy [expr {double($dy) / $dbu}]
  set master [[$driver_inst getMaster] getName]
  set far [lsort -real -index 1 [lmap sink $sinks {
    expr {abs([lindex $sink 1] - $dx) + abs([lindex $sink 2] - $dy) > 20.0 ? $sink : [continue]}
  }]]
  set groups {}
  foreach sink $far {
    if {[llength $groups] && abs([lindex $sink 1] - [lindex [lindex $groups end 0] 1]) <= 20.0} {
      lset groups end [concat [lindex $groups end] [list $sink]]
    } else {
      lappend groups [list $sink]
    }
  }
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set name eco_clkbuf_${index}_[regsub -all {[^A-Za-z0-9_]} $net_name _]
    insert_buffer -buffer_cell $master -load_pins [lmap sink $group {lindex $sink 0}] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    puts [format "clock leaf %s: %d registers from x %.1f to %.1f um on a %s at (%.1f, %.1f), driver at (%.1f, %.1f)" \
      $net_name [llength $group] [lindex $group 0 1] [lindex $group end 1] $master $x $y $dx $dy]
    incr index
  }
  return $index
}

# Timing
# A routed database that still misses setup or hold gets one round of repair on its extracted
# parasitics. At the top such a round's detailed route takes about as long as the route itself
# (runs T10e and T10f), so the top reaches routing with margin instead; there the round also
# runs for hold under its margin, for slew misses that the swaps left, for a slow clock leaf and
# for nets to route again.
set setup_slack [worst_slack_ps max]
set hold_slack [worst_slack_ps min]
set slew_left [llength [slew_violators]]

# Paths into a block that meet the views but miss by the flat estimate (tree_flat_gap in
# flow/common/eco_trees.tcl: 30 ps + 0.14 of the pin's slew) get a repeater halfway between the
# block's pin and the net's driver, which cuts the slew at the pin. On T16's route in_beat[274]
# reached u_layer6/in_im[4] with 783 ps of slew: +105.1 ps on the views, -36.4 ps flat
# (runs/top_t16.rst). Holding every pin's slew instead (eco_block_input_slew) put 211 buffers
# into the spine, and the round's global route did not end.
set eco_flat_margin 10.0
proc flat_pin_misses {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 250] {
    set end [get_property $path endpoint]
    if {[catch {sta::sta_to_db_pin $end} iterm] || $iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[get_property $path slack] - [tree_flat_gap $path] < $margin} {
      lappend pins $end
    }
  }
  return $pins
}
proc repair_flat_pins {pins} {
  global tree_block_boxes tree_core
  set block [ord::get_db_block]
  set tree_block_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend tree_block_boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  set core [$block getCoreArea]
  set tree_core [list [expr {[$core xMin] / 1000.0}] [expr {[$core yMin] / 1000.0}] \
    [expr {[$core xMax] / 1000.0}] [expr {[$core yMax] / 1000.0}]]
  set made 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [lindex [lmap it [[$iterm getNet] getITerms] {expr {[$it getIoType] eq "OUTPUT" ? $it : [continue]}}] 0]
    if {$driver eq ""} {
      continue
    }
    lassign [tree_xy $driver] x0 y0
    lassign [tree_xy $iterm] x1 y1
    lassign [tree_clear_point [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] x y
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [list $pin] -location [list $x $y] \
      -buffer_name flat_pin_buffer$made -net_name flat_pin_net$made
    puts [format "flat: %s (%.1f ps of slew) behind a repeater at (%.1f, %.1f)" [get_full_name $pin] \
      [get_property $pin slew_max] $x $y]
    incr made
  }
  return $made
}

# Slew misses that neither the flavour swaps nor repair_design mend. repair_design judges a net
# by its own wire estimate, not by the routed extraction, and on T16's first ECO round it left
# 16 pins over the limit that the extraction shows: long two-pin nets behind BUFx2 and BUFx3
# repeaters (place8902/A, 437 ps at the end of 93 um; runs/top_t16.rst). Each net with a pin
# over the limit gets a repeater halfway between its driver and the loads that miss (all its
# loads where the driver's own pin misses), and only that net and the new one are routed again.
# A repeater at (x, y) between a driver and its loads' centre: the way through it over the
# straight way, both Manhattan.
set eco_slew_detour 1.25
proc repeater_detour {x0 y0 x y x1 y1} {
  set direct [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$direct <= 0.0} {
    return 1.0
  }
  return [expr {(abs($x - $x0) + abs($y - $y0) + abs($x1 - $x) + abs($y1 - $y)) / $direct}]
}

# Slew repeaters of an earlier round that lie off their net's way (as above) are taken out
# again, so that the net is routed straight as before.
proc remove_detour_repeaters {} {
  set block [ord::get_db_block]
  set names {}
  set kept_loads {}
  foreach inst [$block getInsts] {
    if {![string match slew_pin_buffer* [$inst getName]]} {
      continue
    }
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    set driver [lindex [lmap it [$in getITerms] {expr {[$it getIoType] eq "OUTPUT" ? $it : [continue]}}] 0]
    set loads [lmap it [$out getITerms] {expr {[$it getInst] eq $inst ? [continue] : $it}}]
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign [tree_xy $driver] x0 y0
    lassign [tree_xy [$inst findITerm A]] x y
    set sx 0.0
    set sy 0.0
    foreach it $loads {
      lassign [tree_xy $it] lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
    set ratio [repeater_detour $x0 $y0 $x $y [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
    if {$ratio > $::eco_slew_detour} {
      puts [format "slew: repeater %s lies off its net's way (detour %.2f), taken out" [$inst getName] $ratio]
      lappend names [$inst getName]
      lappend kept_loads [lindex $loads 0]
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  # the nets that now join each driver to its loads are routed again
  foreach iterm $kept_loads {
    lappend ::detour_nets [$iterm getNet]
  }
  return [llength $names]
}
set detour_nets {}

proc repair_slew_pins {pins} {
  global tree_block_boxes tree_core
  set block [ord::get_db_block]
  set tree_block_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend tree_block_boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  set core [$block getCoreArea]
  set tree_core [list [expr {[$core xMin] / 1000.0}] [expr {[$core yMin] / 1000.0}] \
    [expr {[$core xMax] / 1000.0}] [expr {[$core yMax] / 1000.0}]]
  # loads to move (timer's pins), by net
  set loads [dict create]
  foreach name $pins {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver [lindex [lmap it [$net getITerms] {expr {[$it getIoType] eq "OUTPUT" ? $it : [continue]}}] 0]
    if {$driver eq "" || [llength [$net getBTerms]] > 0 || [[$driver getInst] isDoNotTouch]} {
      continue
    }
    if {$iterm eq $driver} {
      dict set loads [$net getName] [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    } elseif {![dict exists $loads [$net getName]] || [get_full_name $pin] ni [lmap p [dict get $loads [$net getName]] {get_full_name $p}]} {
      dict lappend loads [$net getName] $pin
    }
  }
  set made 0
  dict for {name sta_pins} $loads {
    set net [$block findNet $name]
    set driver [lindex [lmap it [$net getITerms] {expr {[$it getIoType] eq "OUTPUT" ? $it : [continue]}}] 0]
    # A weak buffer drives the net: it is given the BUFx6f of its flavour in place of a repeater
    # (run T16e2: BUFx2 drivers whose loads went behind a repeater read 588 and 637 ps at the
    # repeater, since the driver's own share of the wire stayed).
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx(2|3|4|4f|5)_ASAP7_75t_(L|R|SL)$} $master -> - flavour]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavour]
      puts "slew: $name, driver [$inst getName] from $master to BUFx6f_ASAP7_75t_$flavour"
      incr made
      continue
    }
    lassign [tree_xy $driver] x0 y0
    set sx 0.0
    set sy 0.0
    foreach pin $sta_pins {
      lassign [tree_xy [sta::sta_to_db_pin $pin]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $sta_pins]
    set cx [expr {$sx / $n}]
    set cy [expr {$sy / $n}]
    lassign [tree_clear_point [expr {($x0 + $cx) / 2.0}] [expr {($y0 + $cy) / 2.0}]] x y
    # Where the halfway point lies inside a block, the nearest clear point can be far off the
    # net's way, and a repeater there lengthens it (run T16e2: net12266 from x 155 to 292 um
    # across u_layer5 got one on the spine, 56 um below, and lost 107 ps of setup).
    set ratio [repeater_detour $x0 $y0 $x $y $cx $cy]
    if {$ratio > $::eco_slew_detour} {
      puts [format "slew: %s (%d loads) left, its halfway point is in a block (detour %.2f)" $name $n $ratio]
      continue
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $sta_pins -location [list $x $y] \
      -buffer_name slew_pin_buffer$made -net_name slew_pin_net$made
    puts [format "slew: %s (%d loads) behind a repeater at (%.1f, %.1f)" $name $n $x $y]
    incr made
  }
  return $made
}
set flat_pins [expr {$with_blocks ? [llength [flat_pin_misses $eco_flat_margin]] : 0}]
puts "routed timing before the repair: $flat_pins block pins under $eco_flat_margin ps by the flat estimate"
set clock_leaves {}
if {$with_blocks} {
  set clock_leaves [slow_clock_leaves $eco_clock_slew_ps]
}
puts "routed timing before the repair: setup $setup_slack ps, hold $hold_slack ps, $slew_left slew pins, [llength $clock_leaves] slow clock leaves [lmap net $clock_leaves {get_full_name $net}]"
if {$eco_trees || $setup_slack < 0 || $hold_slack < 0 || ($with_blocks && ($setup_slack < $eco_setup_margin ||
    $hold_slack < $eco_hold_margin || $slew_left > 0 || [llength $clock_leaves] > 0 || $flat_pins > 0 ||
    [llength $band_nets] > 0 || [dict size $marker_nets] > 0))} {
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
  # The level's global route options again, since every global_route call resets the router's
  # flags (flow/common/global_route.tcl).
  if {![info exists route_grt_options]} {
    set route_grt_options {}
  }
  global_route -start_incremental {*}$route_grt_options
  # Nets to route again with no cell change (the partitions' band nets and the route's marker
  # nets), by name: the repair below may remove some of them.
  set reroute_names {}
  foreach net $band_nets {
    lappend reroute_names [$net getName]
  }
  lappend reroute_names {*}[dict keys $marker_nets]
  if {$with_blocks && $route_markers > 0} {
    puts "repair: [marker_edge_blockages $out/${eco_from}_drc.rpt] routing blockages at markers on a block's edge"
  }
  if {$eco_trees} {
    rebuild_trees [slew_violators]
  }
  set clock_buffers 0
  foreach leaf $clock_leaves {
    incr clock_buffers [split_clock_leaf $leaf]
  }
  if {$with_blocks} {
    puts "repair: $clock_buffers clock buffers on [llength $clock_leaves] leaves"
  }
  # slew misses that the swaps left, on extracted parasitics
  if {$with_blocks} {
    puts "repair: [remove_detour_repeaters] slew repeaters off their nets' way taken out"
  }
  keeping_sizes repair_design
  if {$with_blocks} {
    puts "repair: [repair_slew_pins [slew_violators]] repeaters for slew pins"
  }
  if {$setup_slack < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -repair_tns 100
  }
  if {$with_blocks} {
    puts "repair: [repair_flat_pins [flat_pin_misses $eco_flat_margin]] repeaters for the flat estimate"
  }
  repair_hold_rounds $eco_hold_margin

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
  # The global router takes up a net whose pins change, so each net to route again with no cell
  # change has one pin taken off and put back. That comes after the repair: a net so marked
  # has no global route until the incremental route ends, and the setup repair's rebuffering,
  # which reads global routes, stopped on one in run T22's second round (RSZ-0074 on _00692_,
  # a marker net). The stagger's delay cells and the clock muxes are dont_touch, and odb
  # refuses to disconnect their pins (ODB-0370 in the same round's first try, on a marker net
  # whose first pin was u_clock_ctrl.u_step2.g_cell[0].u_delay/A): a pin on another cell is
  # taken where the net has one, else the cell is released for the moment and kept again, with
  # its net unchanged.
  set reroute_only [dict create]
  foreach name $reroute_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    dict set reroute_only $name $net
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set iterm [lindex $iterms 0]
    foreach candidate $iterms {
      if {![[$candidate getInst] isDoNotTouch]} {
        set iterm $candidate
        break
      }
    }
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    if {$kept} {
      $inst setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    if {$kept} {
      $inst setDoNotTouch 1
    }
  }
  # A flavour swap keeps the cell's footprint and pins, so its wires stay; any other change
  # (a new cell, a move, another size) routes the cell's nets again.
  set changed_nets $reroute_only
  foreach net $detour_nets {
    dict set changed_nets [$net getName] $net
  }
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
  # wires. A level without blocks routes again every net on a cell within a micron (0.3 um
  # across rows) of a new, moved or resized cell. At a level with blocks that reached 6,635
  # nets for 627 changed cells in run T14e and broke the junction's routing, so there only the
  # cells that touch a changed one (in its row, or above or below it) lose their nets' wires,
  # and the detailed route below takes up any other pin that the router then finds without
  # access. With the row alone, the first try of run T14f stopped in the router's third pass
  # on g_port_in[5].u_port_in.head_beat[39]/SI.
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
  if {$with_blocks} {
    set reach_x 0
    set reach_y 0
  } else {
    set reach_x $dbu
    set reach_y [expr {$dbu * 3 / 10}]
  }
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
  puts "repair: $changed_cells new or changed cells, [dict size $changed_nets] nets to route again ([dict size $reroute_only] of them with no cell change)"
  # ECO_GRT_ARGS: further arguments of the incremental global route (run T14h2)
  set grt_args [expr {[info exists ::env(ECO_GRT_ARGS)] ? $::env(ECO_GRT_ARGS) : {}}]
  global_route -end_incremental {*}$route_grt_options {*}$grt_args -congestion_report_file $out/${eco_to}_congestion.rpt
}

# The detailed router works through every tile on its first pass however little changed (on
# T12's routed top with no wire removed, 10% of that pass took 3 minutes at 4 threads), so it
# runs only for nets to route again or for the route stage's markers.
# An ECO's detailed route can stop with DRT-1231 (a pin without access point) on a net that
# was not touched, beside a new cell. The pins named are taken up: every net on their cells
# loses its wires, and the route runs again, up to five times.
proc access_failures {text} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, whose cell is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
if {[dict size $changed_nets] > 0 || $route_markers > 0} {
  puts "detailed route: [dict size $changed_nets] nets to route again, $route_markers markers from the route stage"
  for {set attempt 1} {1} {incr attempt} {
    log_step detailed_route
    set command [list detailed_route -output_drc $out/${eco_to}_drc.rpt -verbose 1 {*}$route_drt_options]
    set failed [catch {tee -variable router_log $command} message]
    if {!$failed} {
      break
    }
    set stranded [access_failures $router_log]
    if {$message ne "DRT-1231" || [dict size $stranded] == 0 || $attempt >= 5} {
      error "detailed route failed: $message"
    }
    puts "detailed route, attempt $attempt: DRT-1231 on [dict size $stranded] nets, [lrange [dict keys $stranded] 0 9]; their wires go"
    dict for {name net} $stranded {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set changed_nets $name $net
    }
  }
  unset router_log
  set eco_markers [llength [regexp -all -inline {violation type} [exec cat $out/${eco_to}_drc.rpt]]]
  puts "router markers after the repair: $eco_markers"
  set antenna_nets [check_antennas -report_file $out/${eco_to}_antenna.rpt]
  if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules after the repair"
  }
  global_connect
  set rerouted 1
} else {
  # Nothing routed again: the wires, and so the markers, are the input stage's. The next round
  # reads them from this round's report.
  file copy -force $out/${eco_from}_drc.rpt $out/${eco_to}_drc.rpt
}

set file [open $out/${eco_to}_changes.txt w]
puts $file [join $swapped \n]
close $file
puts "[llength $swapped] drivers swapped, see $out/${eco_to}_changes.txt"

log_step write
write_stage $eco_to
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
report_backend_timing $eco_to
if {$with_blocks} {
  set leaves [slow_clock_leaves $eco_clock_slew_ps]
  puts "slow clock leaves after the ECO: [llength $leaves] [lmap net $leaves {get_full_name $net}]"
  puts "slew pins after the ECO: [llength [slew_violators]]"
}
# Markers stop only the round that the finish reads (ECO_FINAL=1, the default); an earlier
# round hands them on to the next. The database is written first, so that a dirty layout can
# still be finished and judged.
set eco_final [expr {[info exists ::env(ECO_FINAL)] ? $::env(ECO_FINAL) : 1}]
if {$eco_markers > 0} {
  if {$eco_final} {
    error "$eco_markers router markers remain after the ECO, see $out/${eco_to}_drc.rpt"
  }
  puts "$eco_markers router markers go on to the next round, see $out/${eco_to}_drc.rpt"
}

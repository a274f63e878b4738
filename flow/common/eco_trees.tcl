# Fanout trees on setup-critical paths rebuilt as repeater chains, and routing blockages at the
# router's markers on a block's edge. Sourced by eco.tcl where ECO_TREES is set (the top's
# third round) and by the placement stage where the level's settings set place_rebuild_trees.
#
# Cause (runs/top_eco3.rst): the placement of the configuration parser's bank registers left
# their broadcast trees with repeaters where the placer pulled them, not on the way to the
# loads. bank_count[12] at x = 123 um feeds the partitions' cfg_count[12] pins at x = 89, 235,
# 434 and 580 um through one inverter that the placer put at x = 432 um, so the west pins are
# reached over 650 um of wire (123 -> 432 -> 89), with BUFx3 stages driving 35 to 43 fF and 46 to
# 87 um of M2 each: setup -89.1 ps at SS on the views, and 466 ps of slew at the partition's
# pin. Flat timing across the hierarchy read 87 endpoints into the partitions failing, by up to
# -185.7 ps, all but 8 of them from 44 bank registers into the east partitions u_layer3 and
# u_layer7, with pin slews of 300 to 600 ps that the views' scalar setup values do not see.
#
# A rebuilt tree keeps its logic: the removable buffers and inverters between the root (a
# register, gate or partition pin) and its leaves go, the leaves of each polarity are grouped
# by direction from the root, and each group gets a chain of repeaters, one every
# eco_tree_spacing um, each repeater driving the leaves of its own stretch. All new cells are
# placed at their stretch's centroid, outside the blocks, and legalised with the ECO's others.

if {![info exists eco_tree_margin]} {
  # ps of setup kept at each endpoint after the flat estimate below
  set eco_tree_margin 10.0
}
if {![info exists eco_tree_spacing]} {
  set eco_tree_spacing 80.0
}
# A level may keep short trees as they are: a tree is rebuilt only with at least
# eco_tree_min_leaves leaves and a leaf at least eco_tree_min_span um (pin to pin, Manhattan)
# from its root.
if {![info exists eco_tree_min_leaves]} {
  set eco_tree_min_leaves 1
}
if {![info exists eco_tree_min_span]} {
  set eco_tree_min_span 0.0
}
set eco_tree_near 25.0
set eco_tree_min_hop 50.0
set eco_tree_buffer BUFx6f_ASAP7_75t_L
set eco_tree_root_buffer BUFx8_ASAP7_75t_L
set eco_tree_inverter INVx6_ASAP7_75t_L

# Flat estimate. The views carry one setup value per input pin, for a sharp edge. On run T14g,
# flat timing read setup into a partition worse than the views by 44.5 ps at a pin slew of
# 126 ps, 50 ps at 153 ps, 97 ps at 466 ps, 120 ps at 607 ps and 165 ps at 981 ps (87 endpoints,
# runs/top_eco3.rst): 30 ps + 0.14 of the pin's slew covers each. A path out of a partition
# read 11 ps worse flat (u_layer4/out_tone[1]), which 15 ps covers.
proc tree_flat_gap {path} {
  set gap 0.0
  set end [get_property $path endpoint]
  if {![catch {sta::sta_to_db_pin $end} end_pin] && $end_pin ne "NULL" && [[[$end_pin getInst] getMaster] isBlock]} {
    set gap [expr {$gap + 30.0 + 0.14 * [get_property $end slew_max]}]
  }
  if {![catch {sta::sta_to_db_pin [get_property $path startpoint]} start] && $start ne "NULL" &&
      [[[$start getInst] getMaster] isBlock]} {
    set gap [expr {$gap + 15.0}]
  }
  return $gap
}

proc tree_removable {inst} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    return 0
  }
  if {![regexp {^(BUFx|INVx)} [[$inst getMaster] getName]]} {
    return 0
  }
  # hold buffers, port buffers and the clock tree stay
  if {[regexp {^(hold|input|output|clk|clkbuf|clkload|eco_clkbuf)} [$inst getName]]} {
    return 0
  }
  return 1
}

proc tree_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location"
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && ![[$iterm getNet] isSpecial]} {
      return $iterm
    }
  }
  return NULL
}

# The trees of the roots to rebuild: drivers on a path that misses the margin after the flat
# estimate, whose stretch of buffers and inverters up to the next logic input runs over
# eco_tree_min_hop um of pin-to-pin distance.
proc tree_roots_from_paths {} {
  global eco_tree_margin eco_tree_min_hop
  set roots [dict create]
  set paths 0
  # a session with the SS and FF scenes times setup at SS; the placement stage has SS alone
  set scenes [expr {[catch {sta::find_scene SS} scene] || $scene eq "NULL" ? {} : {-scenes SS}}]
  foreach path [find_timing_paths -path_delay max {*}$scenes -group_path_count 1000000 \
      -endpoint_path_count 10 -unique_paths_to_endpoint -slack_max 200] {
    set slack [get_property $path slack]
    if {$slack - [tree_flat_gap $path] >= $eco_tree_margin} {
      continue
    }
    incr paths
    set root NULL
    set hop 0.0
    set last {}
    foreach point [get_property $path points] {
      if {[catch {sta::sta_to_db_pin [get_property $point pin]} iterm] || $iterm eq "NULL"} {
        set root NULL
        continue
      }
      set xy [tree_xy $iterm]
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT"} {
        if {![tree_removable $inst]} {
          set root $iterm
          set hop 0.0
        }
      } elseif {$root ne "NULL"} {
        set hop [expr {$hop + abs([lindex $xy 0] - [lindex $last 0]) + abs([lindex $xy 1] - [lindex $last 1])}]
        if {![tree_removable $inst]} {
          if {$hop > $eco_tree_min_hop} {
            dict set roots [$root getId] $root
          }
          set root NULL
        }
      }
      set last $xy
    }
  }
  puts "trees: $paths paths under the margin, [dict size $roots] roots with a stretch over $eco_tree_min_hop um"
  return $roots
}

# The roots above pins over their slew limit, through removable buffers and inverters. A pin
# is a name or the timer's pin object.
proc tree_roots_from_slews {pins} {
  set roots [dict create]
  foreach pin $pins {
    if {[catch {sta::sta_to_db_pin $pin} iterm]} {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
    }
    if {$iterm eq "NULL"} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      set net [$iterm getNet]
    } else {
      set net [$iterm getNet]
    }
    for {set depth 0} {$depth < 40} {incr depth} {
      set driver [lindex [lmap it [$net getITerms] {expr {[$it getIoType] eq "OUTPUT" ? $it : [continue]}}] 0]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {![tree_removable $inst]} {
        dict set roots [$driver getId] $driver
        break
      }
      set input [lindex [lmap it [$inst getITerms] {expr {[$it getIoType] eq "INPUT" && ![[$it getNet] isSpecial] ? $it : [continue]}}] 0]
      set net [$input getNet]
    }
  }
  return $roots
}

# Buffers and inverters of a root's tree, and its leaves with their polarity
proc tree_collect {net parity cells_var leaves_var} {
  upvar 1 $cells_var cells $leaves_var leaves
  if {[llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_removable $inst]} {
      lappend cells $inst
      set out [tree_output $inst]
      set inverting [regexp {^INVx} [[$inst getMaster] getName]]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        if {![tree_collect [$out getNet] [expr {$parity ^ $inverting}] cells leaves]} {
          return 0
        }
      }
    } else {
      lappend leaves [list $iterm $parity]
    }
  }
  return 1
}

# A point outside every block, inside the core, 1 um clear of a block's edge
proc tree_clear_point {x y} {
  global tree_block_boxes tree_core
  foreach box $tree_block_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x1 - 1.0}] $y [expr {$x - $x1}]] [list [expr {$x2 + 1.0}] $y [expr {$x2 - $x}]] \
        [list $x [expr {$y1 - 1.0}] [expr {$y - $y1}]] [list $x [expr {$y2 + 1.0}] [expr {$y2 - $y}]]]
      lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
  }
  lassign $tree_core cx1 cy1 cx2 cy2
  set x [expr {min(max($x, $cx1 + 1.0), $cx2 - 2.0)}]
  set y [expr {min(max($y, $cy1 + 1.0), $cy2 - 1.0)}]
  return [list $x $y]
}

proc tree_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  lassign [tree_clear_point $x $y] x y
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc tree_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

# Chains from a source net whose driver stands at (x0, y0) to the given leaf pins
proc tree_chains {source x0 y0 pins name} {
  global eco_tree_spacing eco_tree_near eco_tree_buffer
  set directions [dict create]
  foreach iterm $pins {
    lassign [tree_xy $iterm] x y
    set dx [expr {$x - $x0}]
    set dy [expr {$y - $y0}]
    set distance [expr {abs($dx) + abs($dy)}]
    if {$distance <= $eco_tree_near} {
      $iterm connect $source
      continue
    }
    if {abs($dx) >= abs($dy)} {
      set direction [expr {$dx > 0 ? "e" : "w"}]
    } else {
      set direction [expr {$dy > 0 ? "n" : "s"}]
    }
    set stretch [expr {max(1, int(ceil(($distance - $eco_tree_near) / $eco_tree_spacing)))}]
    dict lappend directions $direction [list $stretch $iterm $x $y]
  }
  set heads {}
  set made 0
  dict for {direction leaves} $directions {
    set last [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 0}]]
    # each stretch's centroid; a stretch without leaves lies on the line to the next one
    set points [dict create 0 [list $x0 $y0]]
    for {set k 1} {$k <= $last} {incr k} {
      set members [lmap leaf $leaves {expr {[lindex $leaf 0] == $k ? $leaf : [continue]}}]
      if {[llength $members]} {
        set sx 0.0
        set sy 0.0
        foreach leaf $members {
          set sx [expr {$sx + [lindex $leaf 2]}]
          set sy [expr {$sy + [lindex $leaf 3]}]
        }
        dict set points $k [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
      }
    }
    for {set k 1} {$k <= $last} {incr k} {
      if {![dict exists $points $k]} {
        set next [lindex [lsort -integer [lmap key [dict keys $points] {expr {$key > $k ? $key : [continue]}}]] 0]
        lassign [dict get $points [expr {$k - 1}]] px py
        lassign [dict get $points $next] nx ny
        set f [expr {1.0 / ($next - $k + 1)}]
        dict set points $k [list [expr {$px + ($nx - $px) * $f}] [expr {$py + ($ny - $py) * $f}]]
      }
    }
    set downstream NULL
    for {set k $last} {$k >= 1} {incr k -1} {
      lassign [dict get $points $k] x y
      set buffer [tree_cell $eco_tree_buffer ${name}_${direction}$k $x $y]
      set net [tree_net ${name}_${direction}${k}_net]
      [$buffer findITerm Y] connect $net
      foreach leaf $leaves {
        if {[lindex $leaf 0] == $k} {
          [lindex $leaf 1] connect $net
        }
      }
      if {$downstream ne "NULL"} {
        $downstream connect $net
      }
      set downstream [$buffer findITerm A]
      incr made
    }
    $downstream connect $source
    lappend heads $downstream
  }
  return [list $heads $made]
}

proc tree_rebuild {root id} {
  global eco_tree_root_buffer eco_tree_inverter
  set block [ord::get_db_block]
  set root_net [$root getNet]
  set cells {}
  set leaves {}
  if {![tree_collect $root_net 0 cells leaves]} {
    puts "tree $id ([[$root getInst] getName]): a port or clock on the tree, kept"
    return [list 0 0]
  }
  if {[llength $cells] == 0 || [llength $cells] > 60 || [llength $leaves] > 100} {
    puts "tree $id ([[$root getInst] getName]): [llength $cells] buffers and [llength $leaves] leaves, kept"
    return [list 0 0]
  }
  lassign [tree_xy $root] x0 y0
  global eco_tree_min_leaves eco_tree_min_span
  set span 0.0
  foreach leaf $leaves {
    lassign [tree_xy [lindex $leaf 0]] x y
    set span [expr {max($span, abs($x - $x0) + abs($y - $y0))}]
  }
  if {[llength $leaves] < $eco_tree_min_leaves || $span < $eco_tree_min_span} {
    puts [format "tree %s (%s): %d leaves within %.1f um, kept" $id [[$root getInst] getName] [llength $leaves] $span]
    return [list 0 0]
  }
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  set nets {}
  foreach inst $cells {
    set out [tree_output $inst]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend nets [$out getNet]
    }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set name eco_tree_$id
  set made 0
  foreach parity {0 1} {
    set pins [lmap leaf $leaves {expr {[lindex $leaf 1] == $parity ? [lindex $leaf 0] : [continue]}}]
    if {![llength $pins]} {
      continue
    }
    if {$parity == 0} {
      set source $root_net
    } else {
      set inverter [tree_cell $eco_tree_inverter ${name}_inv $x0 [expr {$y0 + 0.3}]]
      [$inverter findITerm A] connect $root_net
      set source [tree_net ${name}_inv_net]
      [$inverter findITerm Y] connect $source
      incr made
    }
    lassign [tree_chains $source $x0 $y0 $pins ${name}_$parity] heads count
    incr made $count
    # the root's own driver (a register's QN or a small gate) takes one strong buffer, which
    # drives the chains' heads
    if {$parity == 0 && [llength $heads]} {
      set buffer [tree_cell $eco_tree_root_buffer ${name}_root $x0 [expr {$y0 - 0.3}]]
      set net [tree_net ${name}_root_net]
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm Y] connect $net
      foreach head $heads {
        $head disconnect
        $head connect $net
      }
      incr made
    }
  }
  puts [format "tree %s (%s): %d buffers and inverters out, %d in, %d leaves" $id \
    [[$root getInst] getName]/[[$root getMTerm] getName] [llength $cells] $made [llength $leaves]]
  return [list [llength $cells] $made]
}

proc rebuild_trees {slew_pins} {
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
  set roots [tree_roots_from_paths]
  set from_slews [tree_roots_from_slews $slew_pins]
  puts "trees: [dict size $from_slews] roots above [llength $slew_pins] slew pins"
  dict for {id root} $from_slews {
    dict set roots $id $root
  }
  set removed 0
  set added 0
  set rebuilt 0
  dict for {id root} $roots {
    lassign [tree_rebuild $root $id] out in
    incr removed $out
    incr added $in
    if {$in > 0} {
      incr rebuilt
    }
  }
  puts "trees: $rebuilt of [dict size $roots] rebuilt, $removed buffers and inverters removed, $added placed"
}

# Routing blockages at router markers on a block's edge. Run T14's route and both ECO rounds
# left two M3 spacing markers where a top net came along the last M2 track below a partition's
# spine edge (21 nm from it) and rose to M3 there: the via's M3 pad ends 16 nm short of the
# partition's M3 obstruction (u_layer5 at x = 281.277 um, u_layer6 at x = 356.733 um, y =
# 173.1 um). Rerouting the nets alone put them back in the same place. The marker's layer
# and the one below it are blocked for 60 nm outward from the edge, 2 um either side of the
# marker; the nets are then routed again (marker_nets in eco.tcl).
# The blockage ends at the block's corner. Run T17's second ECO round blocked M4 and M3 for
# 2 um past u_layer1's north-east corner, across the spine's horizontal tracks, and its
# detailed route left 119 markers against the blockages where the first round had left 4.
proc marker_edge_blockages {report} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set text [exec cat $report]
  set made 0
  foreach {- sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set edge_inst NULL
    foreach {- name} [regexp -all -inline {inst:(\S+)} $sources] {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set edge_inst $inst
      }
    }
    if {$edge_inst eq "NULL"} {
      continue
    }
    set box [$edge_inst getBBox]
    set bx1 [expr {[$box xMin] / 1000.0}]
    set by1 [expr {[$box yMin] / 1000.0}]
    set bx2 [expr {[$box xMax] / 1000.0}]
    set by2 [expr {[$box yMax] / 1000.0}]
    set window {}
    if {abs($y2 - $by1) < 0.05} {
      set window [list [expr {$x1 - 2}] [expr {$by1 - 0.06}] [expr {$x2 + 2}] $by1]
    } elseif {abs($y1 - $by2) < 0.05} {
      set window [list [expr {$x1 - 2}] $by2 [expr {$x2 + 2}] [expr {$by2 + 0.06}]]
    } elseif {abs($x2 - $bx1) < 0.05} {
      set window [list [expr {$bx1 - 0.06}] [expr {$y1 - 2}] $bx1 [expr {$y2 + 2}]]
    } elseif {abs($x1 - $bx2) < 0.05} {
      set window [list $bx2 [expr {$y1 - 2}] [expr {$bx2 + 0.06}] [expr {$y2 + 2}]]
    }
    if {![llength $window]} {
      puts "marker at ($x1, $y1) on $layer beside [$edge_inst getName] is not on its edge, no blockage"
      continue
    }
    if {abs($y2 - $by1) < 0.05 || abs($y1 - $by2) < 0.05} {
      lset window 0 [expr {max([lindex $window 0], $bx1)}]
      lset window 2 [expr {min([lindex $window 2], $bx2)}]
    } else {
      lset window 1 [expr {max([lindex $window 1], $by1)}]
      lset window 3 [expr {min([lindex $window 3], $by2)}]
    }
    if {[lindex $window 0] >= [lindex $window 2] || [lindex $window 1] >= [lindex $window 3]} {
      puts "marker at ($x1, $y1) on $layer beside [$edge_inst getName] lies past its corner, no blockage"
      continue
    }
    set level [[$tech findLayer $layer] getRoutingLevel]
    foreach l [list $level [expr {$level - 1}]] {
      if {$l < 1} {
        continue
      }
      set routing [$tech findRoutingLayer $l]
      odb::dbObstruction_create $block $routing {*}[lmap v $window {expr {round($v * 1000)}}]
      incr made
    }
    puts [format "marker on %s beside %s: blockage on %s and the layer below at (%.3f, %.3f) - (%.3f, %.3f)" \
      $layer [$edge_inst getName] $layer {*}$window]
  }
  return $made
}

# Final layouts of both levels against the targets that sign-off does not measure
# (LAYER_DB and TOP_DB name other databases, LAYOUT_OUT another report folder)

source flow/common/plan.tcl
source scripts/layout_queries.tcl

set layer_path [expr {[info exists ::env(LAYER_DB)] ? $::env(LAYER_DB) : "build/pnt_layer/final.odb"}]
set top_path [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/pnt_top/final.odb"}]
set out [expr {[info exists ::env(LAYOUT_OUT)] ? $::env(LAYOUT_OUT) : "build/layoutcheck"}]
file mkdir $out

# targets from the specification
set slvt_cap 0.28
set utilization_target 0.54
set utilization_tolerance 0.01
set chain_tolerance 0.10
set keepout_top_level 7

# SLVT share, counted as the flow's timing summary counts cells: taps, decap, fill and macros aside
proc vt_counts {block} {
  set counts [dict create cells 0 SL 0]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
      continue
    }
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts SL
    }
  }
  return $counts
}

proc check_slvt {name counts} {
  global slvt_cap
  set cells [dict get $counts cells]
  set share [expr {$cells ? double([dict get $counts SL]) / $cells : 1.0}]
  result "$name SLVT share" [expr {$cells > 0 && $share <= $slvt_cap}] \
    [format "%.1f%% (%d of %d cells), at most %.0f%%" [expr {100 * $share}] [dict get $counts SL] $cells [expr {100 * $slvt_cap}]]
}

proc check_design_name {block level} {
  if {[$block getName] ne $level} {
    error "the database holds [$block getName], not $level"
  }
}

# The chains are traced by the scan structure check in a session of its own, and only its
# report is read here.
proc check_chains {level path chains} {
  global out chain_tolerance
  set report $out/${level}_chains.rpt
  file delete $report
  set ::env(SCAN_DESIGN) $path
  set ::env(SCAN_REPORT) $report
  set failed [catch {exec [info nameofexecutable] -no_init -exit -threads 4 scripts/check_scan_chains.tcl >& $out/${level}_chains.log}]
  if {![file exists $report]} {
    result "$level scan chains" 0 "the scan check wrote no report, see $out/${level}_chains.log"
    return
  }
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set lengths {}
  set findings {}
  foreach line $lines {
    if {[regexp {^(\d+)\s+(\d+)\s+(\S+)} $line -> port length end] && $end eq "scan_out\[$port\]"} {
      lappend lengths $length
    } elseif {[string match FAIL:* $line]} {
      lappend findings [string range $line 6 end]
    }
  }
  set verdict [expr {!$failed && [lsearch -exact $lines "scan chains PASS"] >= 0}]
  result "$level scan chains" $verdict "[llength $lengths] chains traced to their scan_out, [llength $findings] findings [lrange $findings 0 1]"

  if {[llength $lengths] != $chains} {
    result "$level scan chain balance" 0 "[llength $lengths] whole chains of $chains"
    return
  }
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $chains}]
  set worst 0.0
  foreach length $lengths {
    set worst [expr {max($worst, abs($length - $mean) / $mean)}]
  }
  result "$level scan chain balance" [expr {$worst <= $chain_tolerance}] \
    [format "lengths %d to %d, mean %.2f, worst %.1f%% from it, at most %.0f%%" [tcl::mathfunc::min {*}$lengths] \
      [tcl::mathfunc::max {*}$lengths] $mean [expr {100 * $worst}] [expr {100 * $chain_tolerance}]]
}

# ---------------------------------------------------------------- partition

proc check_layer_final {path} {
  global utilization_target utilization_tolerance
  set block [open_block $path]
  check_design_name $block pnt_layer

  set counts [vt_counts $block]
  check_slvt pnt_layer $counts

  # The partitions are sized for 54%, a target rather than a bound, so the routed figure must
  # come within a point of it either way.
  set used [utilization $block]
  result "pnt_layer utilization" [expr {abs($used - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% routed, %.0f%% +/- %.0f wanted" [expr {100 * $used}] [expr {100 * $utilization_target}] \
      [expr {100 * $utilization_tolerance}]]

  set off [pins_off_edge $block {* north}]
  set pins [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
  result "pnt_layer pin edge" [expr {$pins > 0 && [llength $off] == 0}] \
    "[llength $off] of $pins signal pins off the north (spine) edge [lrange $off 0 3]"

  # Every chain of a shift group gains the same retiming flops in the top, so chains balanced
  # within the partition are balanced within their group.
  check_chains pnt_layer $path 8
  return $counts
}

# ---------------------------------------------------------------- top

proc check_top_final {path} {
  global plan_channel keepout_top_level
  set block [open_block $path]
  check_design_name $block pnt_top

  set counts [vt_counts $block]
  check_slvt pnt_top $counts

  set boxes [partition_boxes $block]
  if {[dict size $boxes] != 8} {
    error "[dict size $boxes] partitions found, 8 wanted"
  }
  foreach {name width} [plain_channels $block $boxes] {
    result "pnt_top $name" [expr {$width <= $plan_channel}] [format "%.3f um, at most %.1f" $width $plan_channel]
  }

  # monitor keep-out
  lassign [keepout_box $block] x1 y1 x2 y2
  set found [shapes_inside $block $x1 $y1 $x2 $y2 $keepout_top_level]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  foreach {kind label} {cells cells fill "metal fill" signal_wires "signal wires" signal_vias "signal vias"
                        supply_wires "supply wires" supply_vias "supply vias" pins "pin shapes"} {
    set shapes [dict get $found $kind]
    set detail "[llength $shapes] on M1 to M$keepout_top_level inside"
    if {$kind eq "signal_wires"} {
      append detail ", $routed nets routed"
    }
    result "pnt_top keep-out $label" [expr {[llength $shapes] == 0}] "$detail [lrange $shapes 0 2]"
  }

  # pin edges: detector west, decoder east, clock and test north
  set wrong [pins_off_edge $block {det_* west dec_* east * north}]
  result "pnt_top pin edges" [expr {[llength $wrong] == 0}] "[llength $wrong] signal pins off their edge [lrange $wrong 0 3]"

  # Each partition's pins face the spine: the south row's on its north edge, the north row's on its south edge.
  set wrong {}
  dict for {layer box} $boxes {
    foreach iterm [[$block findInst u_layer$layer] getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {$layer < 4 ? [$pin yMax] != [$box yMax] : [$pin yMin] != [$box yMin]} {
        lappend wrong [$iterm getName]
      }
    }
  }
  result "pnt_top partition pins" [expr {[llength $wrong] == 0}] "[llength $wrong] partition pins off the spine side [lrange $wrong 0 3]"

  # Top wires on M1 to M6 stay out of the partitions, the strip of 1 um at their pins aside. On
  # run T10 they ran in the 0.144 um band along the outer edge, where the routed partition has metal.
  set strip [expr {[$block getDbUnitsPerMicron]}]
  set inside {}
  dict for {layer box} $boxes {
    set y1 [$box yMin]
    set y2 [$box yMax]
    if {$layer < 4} {
      set y2 [expr {$y2 - $strip}]
    } else {
      set y1 [expr {$y1 + $strip}]
    }
    set found [shapes_inside $block [$box xMin] $y1 [$box xMax] $y2 6]
    foreach kind {signal_wires signal_vias supply_wires} {
      foreach shape [dict get $found $kind] {
        lappend inside "u_layer$layer: $shape"
      }
    }
  }
  result "pnt_top wires over partitions" [expr {[llength $inside] == 0}] \
    "[llength $inside] top wires or vias on M1 to M6 inside a partition [lrange $inside 0 2]"

  check_chains pnt_top $path 4
  return $counts
}

set levels {}
foreach {level check path} [list pnt_layer check_layer_final $layer_path pnt_top check_top_final $top_path] {
  if {[catch {dict set levels $level [$check $path]} message]} {
    result "$level $path" 0 "could not run: $message"
  }
}

# whole block: eight partitions and the top's own cells
if {[dict size $levels] == 2} {
  set block_counts {}
  foreach key {cells SL} {
    dict set block_counts $key [expr {8 * [dict get $levels pnt_layer $key] + [dict get $levels pnt_top $key]}]
  }
  check_slvt "block" $block_counts
} else {
  result "block SLVT share" 0 "needs both levels"
}

set report [open $out/layout_check.rpt w]
puts $report "Layout check of $layer_path and $top_path"
puts $report [join $results \n]
set closing [expr {$failures ? "layout check: $failures failed" : "layout check: all passed"}]
puts $report $closing
close $report
puts $closing
exit [expr {$failures > 0}]

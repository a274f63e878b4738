# Floorplan and scan targets against the placed partition, the top's grid and the flow settings
# (LAYER_DB and TOP_DB name other databases)

source flow/common/plan.tcl
namespace eval layer { source flow/pnt_layer/settings.tcl }
namespace eval top { source flow/pnt_top/settings.tcl }

source scripts/layout_queries.tcl

# Every register is a scan flop, and the level has its chains' ports.
proc check_scan {level block chains} {
  set plain {}
  set scan 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
      incr scan
    } elseif {[regexp {^(DFF|ASYNC)} $name]} {
      lappend plain [$inst getName]
    }
  }
  result "$level scan flops" [expr {[llength $plain] == 0 && $scan > 0}] \
    "$scan scan flops, [llength $plain] plain ones [lrange $plain 0 2]"
  foreach direction {scan_in scan_out} {
    set count [llength [lmap bterm [$block getBTerms] {expr {[string match $direction\\\[* [$bterm getName]] ? 1 : [continue]}}]]
    result "$level $direction" [expr {$count == $chains}] "$count ports for $chains chains"
  }
}

# highest layer of any signal pin, and of any supply pin
proc pin_layers {block} {
  set signal 0
  set supply 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set number [layer_number [[$box getTechLayer] getName]]
        if {[$bterm getSigType] in {POWER GROUND}} {
          set supply [expr {max($supply, $number)}]
        } else {
          set signal [expr {max($signal, $number)}]
        }
      }
    }
  }
  return [list $signal $supply]
}

proc check_routing_layers {level block settings_top settings_supply} {
  set top [limit $level top_layer]
  set supply [limit $level top_supply_layer]
  result "$level routing layers" [expr {$settings_top eq $top}] "flow routes up to $settings_top, the limit is $top"
  result "$level supply pin layer" [expr {$settings_supply eq $supply}] "flow puts supply pins on $settings_supply, the limit is $supply"
  lassign [pin_layers $block] signal_layer supply_layer
  result "$level pin layers" [expr {$signal_layer <= [layer_number $top] && $supply_layer == [layer_number $supply]}] \
    "signal pins up to M$signal_layer, supply pins up to M$supply_layer"
}

# ---------------------------------------------------------------- partition

proc check_layer {path} {
  set block [open_block $path]
  set core [$block getCoreArea]

  set used [utilization $block]
  set low [expr {$layer::floorplan_utilization / (1 + $layer::floorplan_growth) - 0.03}]
  result "pnt_layer utilization" [expr {$used >= $low && $used <= $layer::floorplan_utilization}] \
    [format "%.1f%% placed, between %.1f%% and the routed target %.1f%%" [expr {100 * $used}] [expr {100 * $low}] \
      [expr {100 * $layer::floorplan_utilization}]]

  # SRAM row along the south edge, R0, each with its pin channel clear to its west
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  result "pnt_layer SRAM count" [expr {[llength $macros] == 5}] "[llength $macros] macros"
  set west [$core xMin]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    result "pnt_layer $name orientation" [expr {[$inst getOrient] eq "R0"}] "[$inst getOrient], R0 wanted (pins to the west)"
    set above [um $block [expr {[$box yMin] - [$core yMin]}]]
    result "pnt_layer $name on the south edge" [expr {$above >= 0 && $above < $layer::floorplan_sram_step_y}] \
      [format "%.3f um above the core's south edge" $above]
    set channel [um $block [expr {[$box xMin] - $west}]]
    result "pnt_layer $name pin channel" [expr {$channel >= $layer::floorplan_sram_channel_min}] \
      [format "%.3f um clear to its west" $channel]
    set west [$box xMax]
  }

  # signal pins on the north edge (the spine side), supply pins on M6
  set off [pins_off_edge $block {* north}]
  result "pnt_layer pin side" [expr {[llength $off] == 0}] "[llength $off] signal pins off the north edge [lrange $off 0 3]"

  check_routing_layers pnt_layer $block $layer::route_top_layer $layer::supply_pin_layer
  check_scan pnt_layer $block 8
}

# ---------------------------------------------------------------- top

proc check_top {path} {
  global plan_aspect plan_spine plan_channel plan_centre_bay plan_keepout_width plan_keepout_height
  set block [open_block $path]
  set die [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result "pnt_top aspect" [expr {abs($ratio - $plan_aspect) <= 0.01 * $plan_aspect}] [format "%.3f:1" $ratio]

  # partitions: south row R0 layers 0 to 3 west to east, north row MX layers 4 to 7
  set boxes [partition_boxes $block]
  foreach layer [lsort -integer [dict keys $boxes]] {
    set orient [[$block findInst u_layer$layer] getOrient]
    set expected [expr {$layer < 4 ? "R0" : "MX"}]
    result "pnt_top u_layer$layer orientation" [expr {$orient eq $expected}] "$orient, $expected wanted"
  }
  result "pnt_top partitions" [expr {[dict size $boxes] == 8}] "[dict size $boxes] found"
  if {[dict size $boxes] != 8} {
    return
  }
  foreach row {0 1} {
    for {set column 1} {$column < 4} {incr column} {
      set this [dict get $boxes [expr {4 * $row + $column}]]
      set last [dict get $boxes [expr {4 * $row + $column - 1}]]
      result "pnt_top row $row order $column" [expr {[$this xMin] > [$last xMax] && [$this yMin] == [$last yMin]}] \
        "u_layer[expr {4 * $row + $column}] east of u_layer[expr {4 * $row + $column - 1}] in one row"
    }
  }
  set spine [um $block [expr {[[dict get $boxes 4] yMin] - [[dict get $boxes 0] yMax]}]]
  result "pnt_top spine" [expr {abs($spine - $plan_spine) < 0.01}] [format "%.3f um" $spine]

  foreach {name width} [plain_channels $block $boxes] {
    result "pnt_top $name" [expr {$width <= $plan_channel}] [format "%.3f um, at most %.1f" $width $plan_channel]
  }
  set bay [um $block [expr {[[dict get $boxes 2] xMin] - [[dict get $boxes 1] xMax]}]]
  result "pnt_top centre bay" [expr {$bay >= $plan_keepout_width && abs($bay - $plan_centre_bay) < 0.1}] \
    [format "%.3f um, holds the %.0f um keep-out" $bay $plan_keepout_width]

  # keep-out at the centre of the south edge: a hard blockage, obstructions on M1 to M7, and
  # no cell, row or supply wire on those layers inside
  lassign [keepout_box $block] x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      set covered 1
    }
  }
  result "pnt_top keep-out placement" $covered "a hard blockage covers it"
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing [lmap layer $top::floorplan_keepout_layers {expr {$layer in $layers ? [continue] : $layer}}]
  result "pnt_top keep-out routing" [expr {[llength $missing] == 0}] "obstructions on [lsort -dictionary $layers]"
  set found [shapes_inside $block $x1 $y1 $x2 $y2 7]
  set inside [dict get $found cells]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
      lappend inside [$row getName]
    }
  }
  result "pnt_top keep-out contents" [expr {[llength $inside] == 0}] "[llength $inside] cells or rows inside [lrange $inside 0 3]"
  set supply [concat [dict get $found supply_wires] [dict get $found supply_vias]]
  result "pnt_top keep-out power" [expr {[llength $supply] == 0}] "[llength $supply] supply shapes on M1 to M7 inside [lrange $supply 0 3]"

  # pin sides: detector west, decoder east, clock and test north
  set wrong [pins_off_edge $block {det_* west dec_* east * north}]
  result "pnt_top pin sides" [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 3]"

  # routing layers, and the bump mesh on M8 and M9
  check_routing_layers pnt_top $block $top::route_top_layer $top::supply_pin_layer
  set mesh {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict incr mesh "$net [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set straps [lmap key {"VDD M8" "VDD M9" "VSS M8" "VSS M9"} {expr {[dict exists $mesh $key] ? [dict get $mesh $key] : 0}}]
  result "pnt_top power mesh" [expr {[lsearch $straps 0] < 0}] "M8 and M9 straps for VDD and VSS: $straps"

  check_scan pnt_top $block 68
}

foreach {check path} [list check_layer [expr {[info exists ::env(LAYER_DB)] ? $::env(LAYER_DB) : "build/pnt_layer/place.odb"}] \
                           check_top [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/pnt_top/pdn.odb"}]] {
  if {[catch {$check $path} message]} {
    result "$check $path" 0 "could not run: $message"
  }
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"

# pnt_top floorplan: scan flops, outline from the partitions, partition rows, keep-out, pins and taps

source flow/common/load.tcl
source flow/common/plan.tcl
read_lefs
read_libs SS
read_verilog $out/synth.v
link_design $design_top

source flow/common/scan_swap.tcl
read_constraints $design_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/floorplan.rpt w]

# partitions, found by their master
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $design_blocks && [regexp {^u_layer([0-9]+)$} [$inst getName] -> layer]} {
    dict set partitions $layer $inst
  }
}
if {[dict size $partitions] != $plan_columns * $plan_rows} {
  error "found [dict size $partitions] partitions, the plan has [expr {$plan_columns * $plan_rows}]"
}
set master [[dict get $partitions 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Outline
# Across: edge strip, column 0, channel, column 1, centre bay, column 2, channel, column 3, edge strip.
# Up: edge strip, south row, spine, north row, edge strip.
set column_x [list $plan_edge_strip_x]
lappend column_x [expr {[lindex $column_x 0] + $width + $plan_channel}]
lappend column_x [expr {[lindex $column_x 1] + $width + $plan_centre_bay}]
lappend column_x [expr {[lindex $column_x 2] + $width + $plan_channel}]
set die_width [expr {[lindex $column_x 3] + $width + $plan_edge_strip_x}]
set row_y [list $plan_edge_strip_y [expr {$plan_edge_strip_y + $height + $plan_spine}]]
set die_height [expr {[lindex $row_y 1] + $height + $plan_edge_strip_y}]
puts $report [format "partition %.3f x %.3f um, block %.3f x %.3f um (%.3f:1)" $width $height \
  $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $floorplan_core_margin $die_width [expr {$die_height - $floorplan_core_margin}]] \
  -site $floorplan_site
source $kit_dir/openRoad/make_tracks.tcl

# Partition rows
# Layer l sits in column l mod 4 of row l div 4. The north row is mirrored about x, so that
# both rows face the spine with their pins.
dict for {layer inst} $partitions {
  set column [expr {$layer % $plan_columns}]
  set row [expr {$layer / $plan_columns}]
  set orientation [expr {$row == 0 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation $orientation
  set box [$inst getBBox]
  puts $report [format "%s at %.3f %.3f %s (on the M5 track grid)" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orientation]
}

# Keep-out
# The monitor's 60 x 40 um at the centre of the south edge takes no cells, no routing and no power
# on M1 to M7. Slivers left beside it in the centre bay that are too narrow for a row go with it.
set keepout_x [expr {($die_width - $plan_keepout_width) / 2}]
set bay_x [expr {[lindex $column_x 1] + $width}]
set blocked_x [expr {$keepout_x - $bay_x < $floorplan_row_min_width + $floorplan_block_halo ? $bay_x : $keepout_x}]
set keepout [lmap value [list $blocked_x 0 [expr {$die_width - $blocked_x}] $plan_keepout_height] {
  expr {round($value * $dbu)}
}]
odb::dbBlockage_create $block {*}$keepout
foreach layer $floorplan_keepout_layers {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$keepout
}
puts $report [format "keep-out %.3f to %.3f um, 0 to %.3f um, blocked from %.3f to %.3f um" $keepout_x \
  [expr {$keepout_x + $plan_keepout_width}] $plan_keepout_height $blocked_x [expr {$die_width - $blocked_x}]]

# Rows stop at the keep-out, so that it gets no taps and no rails.
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2 || [$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2} {
    continue
  }
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set count [$row getSiteCount]
  odb::dbRow_destroy $row
  set west [expr {($keepout_x1 - $x) / $step}]
  if {$west > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $step
  }
  set east [expr {($keepout_x2 - $x + $step - 1) / $step}]
  if {$east < $count} {
    odb::dbRow_create $block ${name}_east $site [expr {$x + $east * $step}] $y $orient HORIZONTAL [expr {$count - $east}] $step
  }
}

# Pins
set spine_low [expr {[lindex $row_y 0] + $height}]
set spine_high [lindex $row_y 1]
set side_low [format %.3f [expr {$spine_low - $height / 4}]]
set side_high [format %.3f [expr {$spine_high + $height / 4}]]
set bay_low [format %.3f [expr {[lindex $column_x 1] + $width}]]
set bay_high [format %.3f [lindex $column_x 2]]

proc pins_matching {patterns} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend pins [$bterm getName]
        break
      }
    }
  }
  return $pins
}
set_io_pin_constraint -pin_names [pins_matching $floorplan_pins_west] -region left:$side_low-$side_high
set_io_pin_constraint -pin_names [pins_matching $floorplan_pins_east] -region right:$side_low-$side_high
set_io_pin_constraint -pin_names [pins_matching $floorplan_pins_north] -region top:$bay_low-$bay_high
puts $report "pins: west and east $side_low to $side_high um, north $bay_low to $bay_high um"

# Pins keep clear of the power straps that pdn.tcl lays on their layers later: M6 across the
# spine and the edge strips under the west and east pins, M5 and M7 up the centre bay under the
# north pins. In run T8, 652 M6 pin shapes lay on an M6 strap or within 0.2 um of one, and the
# router ended with 53 spacing and short markers on M6 that it could not clear. Each strap
# pair's span, as pdn.tcl places it (first strap centred at the core's origin plus the offset,
# its partner a width and a spacing above, the pair repeated at the pitch), with a margin on
# each side, is kept free of pins on its edge. The exclusion holds for every pin layer of
# that edge.
proc strap_pair_spans {origin offset width spacing pitch low high margin} {
  set spans {}
  set k [expr {int(floor(($low - $origin - $offset) / $pitch)) - 1}]
  while 1 {
    set centre [expr {$origin + $offset + $k * $pitch}]
    set from [expr {$centre - $width / 2 - $margin}]
    set to [expr {$centre + $width / 2 + $spacing + $width + $margin}]
    if {$from > $high} {
      break
    }
    if {$to >= $low} {
      lappend spans [list $from $to]
    }
    incr k
  }
  return $spans
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set pin_excludes {}
foreach span [strap_pair_spans $core_y0 [expr {$pdn_m6_pitch / 2}] $pdn_m6_width $pdn_m6_spacing $pdn_m6_pitch \
    $side_low $side_high $floorplan_pin_strap_margin] {
  foreach edge {left right} {
    lappend pin_excludes -exclude [format "%s:%.3f-%.3f" $edge {*}$span]
  }
}
foreach layer {m5 m7} {
  set pitch [set pdn_${layer}_pitch]
  foreach span [strap_pair_spans $core_x0 [expr {$pitch / 2}] [set pdn_${layer}_width] [set pdn_${layer}_spacing] $pitch \
      $bay_low $bay_high $floorplan_pin_strap_margin] {
    lappend pin_excludes -exclude [format "top:%.3f-%.3f" {*}$span]
  }
}
puts $report "pins kept off [expr {[llength $pin_excludes] / 2}] strap spans"
place_pins -hor_layers $floorplan_pin_layers_horizontal -ver_layers $floorplan_pin_layers_vertical {*}$pin_excludes

# taps, with rows cut around the partitions and the keep-out
tapcell -distance $floorplan_tap_distance -tapcell_master $floorplan_tap_cell -endcap_master $floorplan_tap_cell \
  -halo_width_x $floorplan_block_halo -halo_width_y $floorplan_block_halo -row_min_width $floorplan_row_min_width

# Group clock muxes
# Each group's mux stands in the spine between its two partitions' clock pins, so that the
# tree builder sees one sink a column on the root's tree and each partition hangs a few um
# below its mux. Placed freely they gathered near the delay chain, up to 400 um from their
# partitions. They are fixed before global placement, on the first free sites from the
# column's centre.
set spine_y [expr {($spine_low + $spine_high) / 2}]
foreach group {0 1 2 3} {
  set inst [$block findInst [format $floorplan_group_mux $group]]
  if {$inst eq "NULL"} {
    error "no instance [format $floorplan_group_mux $group]"
  }
  set target_x [expr {round(([lindex $column_x $group] + $width / 2) * $dbu)}]
  set target_y [expr {round($spine_y * $dbu)}]
  set placed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$target_y < [$box yMin] || $target_y >= [$box yMax] || $target_x < [$box xMin] || $target_x >= [$box xMax]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($target_x - [$box xMin]) / $site_width) * $site_width}]
    set cell_width [[$inst getMaster] getWidth]
    while {$x + $cell_width <= [$box xMax]} {
      set taken 0
      foreach other [$block getInsts] {
        if {[$other isPlaced] && $other ne $inst} {
          set other_box [$other getBBox]
          if {[$other_box xMin] < $x + $cell_width && $x < [$other_box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            set taken 1
            break
          }
        }
      }
      if {!$taken} {
        break
      }
      incr x $site_width
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    puts $report [format "%s at %.3f %.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set placed 1
    break
  }
  if {!$placed} {
    error "no spine row under column $group for [$inst getName]"
  }
}

close $report
write_stage floorplan

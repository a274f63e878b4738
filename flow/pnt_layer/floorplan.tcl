# pnt_layer floorplan: scan flops, outline, SRAM row, pins and taps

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

# areas after the scan swap
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core size
# The routed partition should stand at the target utilization once repair and the tree have
# grown the cells, so the core needs A = (cells x (1 + growth) + macros + taps) / utilization.
# The block plan ties the width to the die height, W = a H + b (a 2:1 block of two rows of four
# with fixed strips, channels and spine gives W = H - 9 um), so H solves a H^2 + b H = A.
# Taps are counted from the outline, so we solve twice.
set tap [[ord::get_db] findMaster $floorplan_tap_cell]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set row_height [expr {[$tap getHeight] / double($dbu)}]
set slope [expr {[plan_partition_width 1.0] - [plan_partition_width 0.0]}]
set offset [plan_partition_width 0.0]
# The width follows the die height, the core's height and both margins, so in terms of the
# core's height H the offset is the width at a height of both margins alone.
set core_offset [plan_partition_width [expr {2 * $floorplan_core_margin}]]
set tap_total 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area * (1 + $floorplan_growth) + $macro_area + $tap_total) / $floorplan_utilization}]
  set height [expr {(-$core_offset + sqrt($core_offset * $core_offset + 4 * $slope * $core_area)) / (2 * $slope)}]
  set height [expr {ceil($height / $floorplan_step_y) * $floorplan_step_y}]
  set die_height [expr {$height + 2 * $floorplan_core_margin}]
  set width [expr {ceil([plan_partition_width $die_height] / $floorplan_step_x) * $floorplan_step_x}]
  set rows [expr {round($height / $row_height)}]
  set tap_total [expr {$rows * (ceil($width / $floorplan_tap_distance) + 2) * $tap_area}]
}
set report [open $out/floorplan.rpt w]
puts $report [format "cells %.1f um2 (after scan swap), macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_total]
puts $report [format "core %.1f um2 = (cells x %.2f + macros + taps) / %.2f" $core_area [expr {1 + $floorplan_growth}] $floorplan_utilization]
puts $report [format "block plan: width = %.3f x die height %+.3f um" $slope $offset]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um (%d rows), utilization now %.1f%%" \
  $width $die_height $width $height $rows \
  [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $width $die_height] \
  -core_area [list 0 $floorplan_core_margin $width [expr {$height + $floorplan_core_margin}]] -site $floorplan_site
source $kit_dir/openRoad/make_tracks.tcl

# SRAM row
# The SRAMs share the width, each with its pin channel to its west. The residue store goes
# first, nearest the stream's input pins, and the buffer banks follow in name order.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set names [lsort [lmap inst $macros {$inst getName}]]
set names [concat [lsearch -all -inline $names $floorplan_sram_first] [lsearch -all -inline -not $names $floorplan_sram_first]]
set sram [[[lindex $macros 0] getMaster] getName]
set sram_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set count [llength $names]
set channel [expr {floor(($width - $count * $sram_width) / $count / $site_width) * $site_width}]
if {$channel < $floorplan_sram_channel_min} {
  error [format "SRAM pin channels of %.2f um are under %.2f um" $channel $floorplan_sram_channel_min]
}
puts $report [format "SRAM row: %d x %s with %.3f um pin channels" $count $sram $channel]

# The channels take no logic in global placement, which would choke the pin escapes, but
# repair and hold buffers may still use them.
set y [expr {ceil($floorplan_core_margin / $floorplan_sram_step_y) * $floorplan_sram_step_y}]
set x $channel
set west [[$block getCoreArea] xMin]
foreach name $names {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set box [[$block findInst $name] getBBox]
  set blockage [odb::dbBlockage_create $block $west [$box yMin] [$box xMin] [$box yMax]]
  $blockage setSoft
  puts $report [format "  %s at %.3f %.3f" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set west [$box xMax]
  set x [expr {$x + $sram_width + $channel}]
}

# Pins
# Every signal pin is on the north edge, which faces the spine at the top. Each group gets a
# stretch of the edge in proportion to its pins: stream input and configuration to the west,
# clock, test, sums and broadcast in the middle, and the output stream to the east.
set groups [list $floorplan_pins_west $floorplan_pins_centre $floorplan_pins_east]
set group_pins {}
set total 0
foreach patterns $groups {
  set pins {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend pins [$bterm getName]
      }
    }
  }
  lappend group_pins $pins
  incr total [llength $pins]
}
set start 0.0
foreach pins $group_pins {
  set stop [expr {$start + $width * [llength $pins] / double($total)}]
  set_io_pin_constraint -pin_names $pins -region [format "top:%.3f-%.3f" $start $stop]
  puts $report [format "pins %.1f to %.1f um: %d" $start $stop [llength $pins]]
  set start $stop
}
if {$total != [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] eq "SIGNAL" ? 1 : [continue]}}]]} {
  error "some signal pins belong to no group"
}
place_pins -hor_layers M4 -ver_layers $floorplan_pin_layer

# taps
tapcell -distance $floorplan_tap_distance -tapcell_master $floorplan_tap_cell -endcap_master $floorplan_tap_cell \
  -halo_width_x $floorplan_macro_halo -halo_width_y $floorplan_macro_halo

close $report
write_stage floorplan

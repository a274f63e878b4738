# Shift clock edges of the top's own registers and of the four partition groups, one corner
# a session. Each group's earliest edge must come at least 0.5 ns after the latest edge of the
# one before, in the order top, group 0, 1, 2, 3, and the edges repeat every shift period, so
# the top's earliest edge of the next period must also come at least 0.5 ns after group 3's
# latest edge.
#
# Edges are the earliest and latest arrivals with the SDC's derates. Group g's clock runs
# through the delay steps that feed group g-1, so the two edges share a clock path, and one
# edge crosses that path at one delay, not at its early and its late delay at once. The judged
# gap therefore adds back the early-late spread of the common path, as a timer's common path
# pessimism removal does for a check between the two groups; the plain gap is reported beside it.
#
# Final layout, flat (sta or openroad):
#   CORNER=SS EDGE_NETLIST=top/final.v EDGE_SPEF=top/SS.spef \
#   EDGE_LAYER_NETLIST=layer/final.v EDGE_LAYER_SPEF=layer/SS.spef \
#     sta -no_init -exit scripts/check_shift_edges.tcl
# Placed top database with estimated wires, partitions from their abstracts (openroad):
#   CORNER=FF EDGE_DB=build/pnt_top/place.odb openroad -no_init -exit scripts/check_shift_edges.tcl
# EDGE_SDC (default constraints/pnt_top_shift.sdc) and EDGE_REPORT
# (default build/dft/shift_edges_CORNER.rpt) may be set.

source flow/common/kit.tcl
# sta has no message filter
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

set corner $::env(CORNER)
set spacing_ps 500.0
set sdc [expr {[info exists ::env(EDGE_SDC)] ? $::env(EDGE_SDC) : "constraints/pnt_top_shift.sdc"}]
set report_file [expr {[info exists ::env(EDGE_REPORT)] ? $::env(EDGE_REPORT) : "build/dft/shift_edges_$corner.rpt"}]
set layer_lib build/pnt_layer/pnt_layer_$corner.lib
file delete $report_file

proc stop {message} {
  puts "SHIFT EDGES FAIL: $message"
  exit 1
}

# rise arrival at a pin, min or max, in ps; empty where no clock edge arrives
proc arrival {pin min_max} {
  sta::find_timing_cmd 0
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# pins of the clock path that gives that arrival, from the clock source on
proc clock_path {pin min_max} {
  sta::find_timing_cmd 0
  set vertex [lindex [$pin vertices] 0]
  return [lreverse [lmap node [[sta::vertex_worst_arrival_path_rf $vertex rise $min_max] pins] {get_full_name $node}]]
}

# The same from the master's source: a generated clock's path starts at its own pin, so it is
# continued through the latest clocked input of the cell there.
proc full_clock_path {pin min_max} {
  set path [clock_path $pin $min_max]
  set start [get_pins -quiet [lindex $path 0]]
  if {[llength $start] == 0} {
    return $path
  }
  set best ""
  foreach input [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
    if {[llength [get_property $input clocks]] == 0} {
      continue
    }
    set late [arrival $input max]
    if {$late ne "" && ($best eq "" || $late > [arrival $best max])} {
      set best $input
    }
  }
  if {$best eq ""} {
    return $path
  }
  return [concat [full_clock_path $best $min_max] $path]
}

# views of the corner
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
read_liberty [kit_macro_lib fakeram_256x64]

set flat [info exists ::env(EDGE_LAYER_NETLIST)]
if {!$flat} {
  if {![file exists $layer_lib]} {
    stop "$layer_lib does not exist"
  }
  read_liberty $layer_lib
}

# design and wires
if {[info exists ::env(EDGE_DB)]} {
  if {[info commands read_db] eq ""} {
    stop "a database needs openroad"
  }
  if {![file exists $::env(EDGE_DB)]} {
    stop "$::env(EDGE_DB) does not exist"
  }
  read_db $::env(EDGE_DB)
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated from placement"
  set source $::env(EDGE_DB)
} else {
  foreach netlist [concat [expr {$flat ? $::env(EDGE_LAYER_NETLIST) : ""}] $::env(EDGE_NETLIST)] {
    if {![file exists $netlist]} {
      stop "$netlist does not exist"
    }
    read_verilog $netlist
  }
  link_design pnt_top
  set source $::env(EDGE_NETLIST)
  set wires "none (cell delays only)"
  if {[info exists ::env(EDGE_SPEF)]} {
    read_spef $::env(EDGE_SPEF)
    set wires "extracted"
    if {$flat} {
      if {![info exists ::env(EDGE_LAYER_SPEF)]} {
        stop "a flat run needs EDGE_LAYER_SPEF"
      }
      foreach layer {0 1 2 3 4 5 6 7} {
        read_spef -path u_layer$layer $::env(EDGE_LAYER_SPEF)
      }
    }
  }
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock gates with SE held at 1 (test_mode) pass no rising edge in OpenSTA, which would leave
# their registers without an arrival. Their SE pins leave test_mode in this session only.
set gates 0
foreach gated [get_pins -quiet -hierarchical */GCLK] {
  set enable [get_pins -quiet -of_objects [get_cells -of_objects $gated] -filter "name == SE"]
  if {[llength $enable] == 1} {
    set net [get_nets -quiet -of_objects $enable]
    if {[llength $net] == 1} {
      disconnect_pin $net $enable
      incr gates
    }
  }
}

# Group of each clock
set group_of [dict create scan_clk top]
foreach group {0 1 2 3} {
  dict set group_of scan_clk_g$group "group $group"
}
set order {top {group 0} {group 1} {group 2} {group 3}}

# Clock pins
# After the clock tree these are every edge-triggered register, and each partition's clock pin
# when the partitions are abstracts. Before it (EDGE_CLOCKS=roots) they are the root of the
# top's tree and the clocked input of each group's mux, because an unbuffered clock net gives
# no usable latency, and the generated clocks' source latency then runs through the test
# controls' unrepaired nets.
set roots [expr {[info exists ::env(EDGE_CLOCKS)] && $::env(EDGE_CLOCKS) eq "roots"}]
set pins {}
if {$roots} {
  set drivers {}
  foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
    if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq "scan_clk"} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] == 1} {
        dict incr drivers [get_full_name $driver]
      }
    }
  }
  if {[dict size $drivers] == 0} {
    stop "no register on scan_clk"
  }
  set top_root [get_pins [lindex [lsort -stride 2 -index 1 -integer -decreasing $drivers] 0]]
  lappend pins $top_root
  foreach group {0 1 2 3} {
    set group_source [get_property [get_clocks scan_clk_g$group] sources]
    set tap ""
    foreach input [get_pins -of_objects [get_cells -of_objects $group_source] -filter "direction == input"] {
      set late [arrival $input max]
      if {[llength [get_property $input clocks]] > 0 && $late ne "" && ($tap eq "" || $late > [arrival $tap max])} {
        set tap $input
      }
    }
    if {$tap eq ""} {
      stop "no clocked input at [get_full_name $group_source]"
    }
    lappend pins $tap
    dict set group_of_pin [get_full_name $tap] "group $group"
  }

  # The registers and partitions leave the root nets in this session only, so that each root
  # drives what an ideal tree would present (the delay chain and the group muxes).
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  foreach pin [get_pins -quiet u_layer*/clk] {
    dict set sinks [get_full_name $pin] 1
  }
  set released 0
  foreach root [concat $top_root [lmap group {0 1 2 3} {get_property [get_clocks scan_clk_g$group] sources}]] {
    set net [get_nets -of_objects $root]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[dict exists $sinks [get_full_name $load]]} {
        disconnect_pin $net $load
        incr released
      }
    }
  }
  if {[info exists ::env(EDGE_DB)]} {
    estimate_parasitics -placement
  }

  # Before repair the test controls are unbuffered, and their slew (hundreds of ns) reaches the
  # clock through the side inputs of the chain's gates and muxes. Side inputs slower than any
  # repaired net get the slew of a buffered one here.
  set side_inputs {}
  foreach root $pins {
    foreach name [full_clock_path $root min] {
      set node [get_pins -quiet $name]
      if {[llength $node] == 0} {
        continue
      }
      foreach pin [get_pins -of_objects [get_cells -of_objects $node] -filter "direction == input"] {
        if {[llength [get_property $pin clocks]] == 0 && [get_property $pin slew_max_rise] > 200} {
          dict set side_inputs [get_full_name $pin] 1
        }
      }
    }
  }
  if {[dict size $side_inputs] > 0} {
    set_assigned_transition 50 [get_pins [dict keys $side_inputs]]
  }
} else {
  set pins [all_registers -edge_triggered -clock_pins]
  if {!$flat} {
    foreach layer {0 1 2 3 4 5 6 7} {
      set pin [get_pins -quiet u_layer$layer/clk]
      if {[llength $pin] == 0} {
        stop "no clock pin u_layer$layer/clk"
      }
      lappend pins $pin
    }
  }
}

set findings {}
set edges {}
# SRAMs are disabled through shift and shift no data, so their clock pins are not judged.
set memories 0
foreach pin $pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set name [get_full_name $pin]
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] == 1 && [get_property [get_lib_cells -of_objects $cell] is_memory]} {
    incr memories
    continue
  }
  if {[llength $clocks] != 1} {
    lappend findings "$name has clocks {$clocks}"
    continue
  }
  set clock [lindex $clocks 0]
  if {[info exists group_of_pin] && [dict exists $group_of_pin $name]} {
    set clock scan_clk_g[lindex [dict get $group_of_pin $name] 1]
  }
  if {![dict exists $group_of $clock]} {
    lappend findings "$name is on $clock, which belongs to no group"
    continue
  }
  set group [dict get $group_of $clock]
  set early [arrival $pin min]
  set late [arrival $pin max]
  if {$early eq "" || $late eq ""} {
    lappend findings "$name has no rising edge of $clock"
    continue
  }
  if {![dict exists $edges $group]} {
    dict set edges $group [list $early $name $late $name 0]
  }
  lassign [dict get $edges $group] first first_pin last last_pin count
  if {$early < $first} {
    set first $early
    set first_pin $name
  }
  if {$late > $last} {
    set last $late
    set last_pin $name
  }
  dict set edges $group [list $first $first_pin $last $last_pin [expr {$count + 1}]]
}

# Spacing
# The gap is the earliest edge of a group less the latest edge of the one before. The credited
# gap, which is judged, adds back the early-late spread of their common clock path, which no
# real edge shows.
proc common_spread {early_pin late_pin} {
  set early_path [full_clock_path [get_pins $early_pin] min]
  set late_path [full_clock_path [get_pins $late_pin] max]
  set common ""
  foreach a $early_path b $late_path {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  if {$common ne "" && [llength [get_pins -quiet $common]] == 1 && [arrival [get_pins $common] min] ne ""} {
    return [expr {[arrival [get_pins $common] max] - [arrival [get_pins $common] min]}]
  }
  return 0.0
}

set period_ps [get_property [get_clocks scan_clk] period]
if {$period_ps eq "" || $period_ps <= 0} {
  stop "scan_clk has no period"
}
set lines {}
lappend lines "shift clock edges at $corner, wires $wires, from $source"
if {$roots} {
  lappend lines "measured at the top's clock root and the group muxes' clock inputs, with ideal trees below ($released sinks released)"
} else {
  lappend lines "partitions: [expr {$flat ? {flat netlists, every register} : {abstracts, clock pins only}}], $gates clock gates opened, $memories SRAM clock pins left out"
}
lappend lines ""
lappend lines [format "%-8s %6s %9s %9s %8s %9s  %s" group pins "first ns" "last ns" "gap ns" "credited" "first / last pin"]
set previous ""
foreach group $order {
  if {![dict exists $edges $group]} {
    lappend findings "$group has no registers"
    continue
  }
  lassign [dict get $edges $group] first first_pin last last_pin count
  set gap ""
  set credited ""
  if {$previous ne ""} {
    set previous_last [lindex [dict get $edges $previous] 2]
    set previous_pin [lindex [dict get $edges $previous] 3]
    set gap [expr {($first - $previous_last) / 1000.0}]
    set credit [common_spread $first_pin $previous_pin]
    set credited [format "%.3f" [expr {$gap + $credit / 1000.0}]]
    if {$credited * 1000.0 < $spacing_ps} {
      lappend findings [format "%s starts %.3f ns after the last edge of %s (credited, %.3f ns plain), under %.1f ns" \
        $group $credited $previous $gap [expr {$spacing_ps / 1000.0}]]
    }
    set gap [format "%.3f" $gap]
  }
  lappend lines [format "%-8s %6d %9.3f %9.3f %8s %9s  %s / %s" $group $count [expr {$first / 1000.0}] [expr {$last / 1000.0}] $gap $credited $first_pin $last_pin]
  set previous $group
}

# Next period
# The top's next edge comes one period after its first, and must follow group 3's latest edge.
if {[dict exists $edges top] && [dict exists $edges {group 3}]} {
  lassign [dict get $edges top] top_first top_pin
  lassign [dict get $edges {group 3}] - - group3_last group3_pin
  set gap [expr {($top_first + $period_ps - $group3_last) / 1000.0}]
  set credited [expr {$gap + [common_spread $top_pin $group3_pin] / 1000.0}]
  lappend lines [format "%-8s %6s %9.3f %9s %8.3f %9.3f  %s, one period of %.3f ns on" "top+1" "" [expr {($top_first + $period_ps) / 1000.0}] "" $gap $credited $top_pin [expr {$period_ps / 1000.0}]]
  if {$credited * 1000.0 < $spacing_ps} {
    lappend findings [format "the top's next edge starts %.3f ns after the last edge of group 3 (credited, %.3f ns plain), under %.1f ns, so the groups' edges do not keep their order and spacing modulo the %.3f ns period" \
      $credited $gap [expr {$spacing_ps / 1000.0}] [expr {$period_ps / 1000.0}]]
  }
}
lappend lines ""
foreach finding $findings {
  lappend lines "FAIL: $finding"
}
lappend lines [expr {[llength $findings] == 0 ? "SHIFT EDGES PASS" : "SHIFT EDGES FAIL ([llength $findings] findings)"}]

file mkdir [file dirname $report_file]
set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
exit [expr {[llength $findings] > 0}]

# Static IR drop at scan shift power, one level a session (scripts/ir_shift.sh runs both)
#
# IR_LEVEL (pnt_layer or pnt_top), IR_DB, IR_SOURCES (a file of [power] sources) and IR_OUT are
# needed. IR_SPEF names the parasitics, else wires are estimated from the placement. The top
# also needs IR_BLOCK_LIB, the partition's Liberty view of the corner, and IR_BLOCK_MW, the
# shift power of one partition in mW. IR_CORNER (default SS) and IR_SDC may be set.

source flow/common/kit.tcl
suppress_message STA 1212

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set level [setting IR_LEVEL]
set db_file [setting IR_DB]
set sources_file [setting IR_SOURCES]
set out [setting IR_OUT]
set corner [setting IR_CORNER SS]
set sdc [setting IR_SDC constraints/${level}_shift.sdc]
set spef [expr {[info exists ::env(IR_SPEF)] ? $::env(IR_SPEF) : ""}]
set nets {VDD VSS}

# Shares of the static drop at 1.0 times the load: 3% at 1.25 times leaves 2.4%, split
# between the top (bumps to partition pins) and the partition (pins to cells).
set share_pct [dict get {pnt_layer 0.3 pnt_top 2.1} $level]

# Scan shift: scan_clk at 5 ns, every scan flop takes random data, so its output toggles in
# half the cycles and the logic behind it follows.
set shift_clock scan_clk
set flop_activity 0.5

# clock pin transition for a placed database without its tree, in ps
set untreed_clock_slew 50

# SRAMs are disabled in shift. The kit's Liberty charges each clock edge whatever the enable,
# and the plan counts a disabled SRAM at 0.2 mW, so each counts at the larger of the two.
set sram_cell fakeram_256x64
set sram_disabled_mw 0.2

# The kit gives M8 and M9 no resistance, and the analysis stops without one. 0.01 kohm/um on
# their 0.04 um default width is 0.4 ohm a square, the figure that sign-off uses.
set mesh_resistance 0.01

foreach file [concat $db_file $sources_file $sdc $spef] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}
file mkdir $out

# views and database
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
if {$level eq "pnt_layer"} {
  read_liberty [kit_macro_lib $sram_cell]
} else {
  read_liberty [setting IR_BLOCK_LIB]
}
read_db $db_file
read_sdc $sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement
}

# supply of the corner
set first_lib [lindex [kit_libs $corner] 0]
set text [expr {[file extension $first_lib] eq ".gz" ? [exec gzip -dc $first_lib] : [exec cat $first_lib]}]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply]} {
  error "$first_lib states no nom_voltage"
}
unset text

# activity
# Densities are given per time unit, since the timer takes -activity against its fastest clock,
# and the group clocks have no period before the first timing update.
set period [get_property [get_clocks $shift_clock] period]
set flop_density [expr {$flop_activity / $period}]
set clock_density [expr {2.0 / $period}]
set_power_activity -input -density $flop_density -duty 0.5
# Test controls are held by the tester, and the core clock stands while scan_clk shifts.
set_power_activity -input_ports {test_mode scan_en} -density 0 -duty 1
if {$level eq "pnt_top"} {
  set_power_activity -input_ports {rst_n clk} -density 0 -duty 1
}
set_power_activity -pins [all_registers -edge_triggered -output_pins] -density $flop_density -duty 0.5
# The timer carries no activity through a partition's clocked outputs, which come from its
# port registers, so they are set like any register output.
set partitions [get_cells -quiet -hierarchical -filter "ref_name == pnt_layer"]
if {[llength $partitions] > 0} {
  set_power_activity -pins [get_pins -of_objects $partitions -filter "direction == output"] \
    -density $flop_density -duty 0.5
}

# Clock network: the timer gives a clock pin the clock's activity only on buffers and wires. It
# works out muxes, AND gates and clock gates from their functions, and an ICG from its enable
# alone, so every cell output that drives a clock toward a register or macro, back to the
# port, is given the full shift clock.
set clock_sinks [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
set macros [get_cells -quiet -hierarchical -filter "ref_name == $sram_cell || ref_name == pnt_layer"]
if {[llength $macros] > 0} {
  set clock_sinks [concat $clock_sinks [get_pins -quiet -of_objects $macros -filter "is_clock"]]
}
set clock_drivers {}
set clock_nets {}
set traced {}
set todo $clock_sinks
while {[llength $todo] > 0} {
  set pin [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $traced [get_full_name $net]]} {
    continue
  }
  dict set traced [get_full_name $net] 1
  lappend clock_nets $net
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend clock_drivers $driver
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[llength [get_property $input clocks]] > 0} {
        lappend todo $input
      }
    }
  }
}
if {[llength $clock_drivers] > 0} {
  set_power_activity -pins $clock_drivers -density $clock_density -duty 0.5
}
# Before the clock tree is built, one cell drives thousands of clock pins, and the timer caps a
# pin's toggle rate by its transition time. Those nets get the slew of a built tree instead.
if {$spef eq ""} {
  set_assigned_transition -rise -fall $untreed_clock_slew [get_pins -of_objects $clock_nets]
}
report_power > $out/power.rpt

# every register and macro clock pin must see the full shift clock
set wanted [expr {$clock_density / [sta::time_ui_sta 1.0]}]
set slow_clocks [lmap pin $clock_sinks {expr {abs([lindex [get_property $pin activity] 0] - $wanted) > 0.01 * $wanted ? [get_full_name $pin] : [continue]}}]
if {[llength $slow_clocks] > 0} {
  error "[llength $slow_clocks] of [llength $clock_sinks] clock pins do not toggle at the shift clock's rate, such as [lrange $slow_clocks 0 2]"
}
puts "clock network: [llength $clock_drivers] driver pins, [llength $clock_sinks] register and macro clock pins"

# instance power
# SRAMs take the basis above and each partition copy its own shift power, and the analysis is
# given every instance's figure.
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set cells_w 0.0
set sram_w 0.0
set sram_count 0
set block_w 0.0
set block_count 0
set sram_liberty_mw {}
set unknown {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    if {[llength [get_pins -quiet -of_objects $inst]] > 0} {
      lappend unknown $cell
    }
    continue
  }
  set watts [lindex [sta::instance_power $inst $scene] 3]
  if {$cell eq $sram_cell} {
    lappend sram_liberty_mw [expr {$watts * 1e3}]
    set watts [expr {max($watts, $sram_disabled_mw * 1e-3)}]
    set sram_w [expr {$sram_w + $watts}]
    incr sram_count
  } elseif {$cell eq "pnt_layer"} {
    set watts [expr {[setting IR_BLOCK_MW] * 1e-3}]
    set block_w [expr {$block_w + $watts}]
    incr block_count
  } else {
    set cells_w [expr {$cells_w + $watts}]
    continue
  }
  psm::set_inst_power [sta::sta_to_db_inst $inst] $scene $watts
}
if {[llength $unknown] > 0} {
  error "no Liberty for [llength $unknown] instances, so their power is not known: [lrange [lsort -unique $unknown] 0 4]"
}
set total_w [expr {$cells_w + $sram_w + $block_w}]
if {$level eq "pnt_top" && $block_count != 8} {
  error "found $block_count partitions, not 8"
}

# grid resistance
source $kit_dir/setRC.tcl
foreach layer {M8 M9} {
  if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
    set_layer_rc -layer $layer -resistance $mesh_resistance
  }
}

# feed points: the points of the sources file, each a square of its wire's width
proc read_sources {file} {
  set points {}
  set net ""
  foreach line [split [exec cat $file] \n] {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> key]} {
      set net $key
      dict set points $net {}
    } elseif {[regexp {^\s*(\[\w|\w+\s*=)} $line]} {
      set net ""
    }
    if {$net ne ""} {
      foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.eE]+),\s*([-0-9.eE]+)\]} $line] {
        dict lappend points $net [list $layer $x $y]
      }
    }
  }
  return $points
}

proc wire_boxes {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set sources [read_sources $sources_file]
set passive {}
foreach inst [$block getInsts] {
  if {[llength [lmap mterm [[$inst getMaster] getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]] == 0} {
    dict set passive [$inst getName] 1
  }
}

set dbu [$block getDbUnitsPerMicron]
set results {}
foreach net $nets {
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $voltage
  if {![dict exists $sources $net] || [llength [dict get $sources $net]] == 0} {
    error "$sources_file gives no sources.$net"
  }
  set vsrc [open $out/$net.vsrc w]
  set count 0
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    if {![info exists boxes($net,$layer)]} {
      set boxes($net,$layer) [wire_boxes $net $layer]
    }
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    set width 0
    foreach box $boxes($net,$layer) {
      lassign $box left bottom right top
      if {$x_dbu >= $left && $x_dbu <= $right && $y_dbu >= $bottom && $y_dbu <= $top} {
        set width [expr {min($right - $left, $top - $bottom)}]
        break
      }
    }
    if {$width == 0} {
      error "the $net source $layer ($x, $y) lies on no $net wire on $layer"
    }
    puts $vsrc "$x,$y,[expr {$width / double($dbu)}],$voltage"
    incr count
  }
  close $vsrc

  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv

  # worst drop over the pins of every instance with signal pins, so not at fill or taps
  set stream [open $out/$net.voltage.csv]
  gets $stream
  set worst -1.0
  set worst_row ""
  set worst_block 0.0
  while {[gets $stream line] >= 0} {
    set row [split $line ,]
    if {[dict exists $passive [lindex $row 0]]} {
      continue
    }
    set drop [expr {abs([lindex $row 5] - $voltage)}]
    if {[string match u_layer* [lindex $row 0]]} {
      set worst_block [expr {max($worst_block, $drop)}]
    }
    if {$drop > $worst} {
      set worst $drop
      set worst_row $row
    }
  }
  close $stream
  if {$worst < 0} {
    error "the analysis of $net gave no voltages"
  }
  dict set results $net [list $count $worst $worst_row $worst_block]
}

# report
set report [open $out/report.txt w]
set failed 0
set lines [list \
  [format "level %s, corner %s at %g V, 1.0 times shift power: %s at %g ps, %g toggles a cycle at register outputs" \
    $level $corner $supply $shift_clock $period $flop_activity] \
  [format "power %.3f mW: cells %.3f, SRAMs %.3f (%d), partitions %.3f (%d)" \
    [expr {$total_w * 1e3}] [expr {$cells_w * 1e3}] [expr {$sram_w * 1e3}] $sram_count [expr {$block_w * 1e3}] $block_count]]
if {$sram_count > 0} {
  lappend lines [format "SRAM basis: Liberty %.3f to %.3f mW each in shift, counted at no less than %.3f mW" \
    [tcl::mathfunc::min {*}$sram_liberty_mw] [tcl::mathfunc::max {*}$sram_liberty_mw] $sram_disabled_mw]
}
foreach net $nets {
  lassign [dict get $results $net] count worst row worst_block
  set pct [expr {100.0 * $worst / $supply}]
  set verdict [expr {$pct <= $share_pct ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set failed 1
  }
  lappend lines [format "drop %s %.3f mV %.3f%% (share %.1f%%) %s, worst at %s %s (%s, %s), fed at %d points" \
    $net [expr {$worst * 1e3}] $pct $share_pct $verdict [lindex $row 0] [lindex $row 1] [lindex $row 3] [lindex $row 4] $count]
  if {$block_count > 0} {
    lappend lines [format "drop %s at the partitions' pins %.3f mV %.3f%%" $net [expr {$worst_block * 1e3}] [expr {100.0 * $worst_block / $supply}]]
  }
}
lappend lines [format "FIGURE power_mw %.3f" [expr {$total_w * 1e3}]]
foreach net $nets {
  lassign [dict get $results $net] count worst
  lappend lines [format "FIGURE drop_%s_mv %.3f" $net [expr {$worst * 1e3}]]
  lappend lines [format "FIGURE drop_%s_pct %.3f" $net [expr {100.0 * $worst / $supply}]]
}
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {$failed} {
  puts "IR SHIFT FAIL: $level"
  exit 1
}
puts "IR SHIFT PASS: $level"

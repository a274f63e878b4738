# Shared by the stages after placement: SS and FF in one session, routing RC and reports

source flow/common/load.tcl

# The kit's FF views of a few RVT cells lack arcs that their SS views have, and the SRAM's one
# typical view is read once for each corner. OpenSTA notes every such arc and library.
suppress_message STA 1111
suppress_message STA 1140

# global routing capacity kept free on each layer, unless the level's settings give their own
if {![info exists route_layer_adjustments]} {
  set route_layer_adjustments {M2 0.45 M3 0.3 M4-TOP 0.2}
}

# SS for setup, FF for hold
set backend_corners {SS FF}

# The top reads hold from a partition's views, and flat timing across the hierarchy reads hold
# inside a partition 4 to 6 ps worse. Detailed routing took FF hold from +8.0 ps at global
# route to +0.5 ps in run L4. A partition's hold repair therefore keeps 20 ps in hand. The
# top's own paths read the same flat as alone, and there 20 ps cost 11,000 hold buffers, which
# crowded the spine and took the setup budget of the detector ports; it keeps 10 ps.
set backend_hold_margin [expr {[llength $design_blocks] > 0 ? 10 : 20}]

# A hardened block is placed from the views of its placed run and timed from those of its
# routed run. Both LEFs come from write_abstract_lef with every occupied layer blocked, so
# their pins must agree, or the top's routes would miss the routed block's pins.
proc check_block_views {block} {
  set pins {}
  foreach lef [list build/$block/$block.lef build/$block/final/$block.lef] {
    if {![file exists $lef]} {
      error "$lef is missing"
    }
    set file [open $lef]
    set text [read $file]
    close $file
    lappend pins [regexp -all -inline {\n  PIN [^\n]*\n.*?\n  END [^\n]*} $text]
  }
  if {[lindex $pins 0] ne [lindex $pins 1]} {
    error "the pins of build/$block/$block.lef and build/$block/final/$block.lef differ"
  }
}

proc read_corner_libs {} {
  global backend_corners design_macros design_blocks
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
      read_liberty -corner $corner build/$block/final/${block}_$corner.lib
    }
  }
}

# Clock wires go on M5 and up, where the wire has 19 ohm/um, not the platform's 51.
proc set_backend_rc {} {
  global kit_dir route_bottom_layer route_top_layer
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock M4-$route_top_layer
}

# A level with hardened blocks gives their clock pins more hold uncertainty than the SDC's
# (backend_block_hold_uncertainty, ps, unless its settings give their own), since flat timing
# reads hold into the blocks worse than their views do: the views' hold checks carry no derate
# on the block's own clock and data paths, which flat timing derates by 5%. On T14's route (run
# T14w) flat timing read hold into the partitions at FF 8.0 ps worse than the views (-13.6
# against -5.6 ps, runs/top_signoff_t14w.rst), and on run T14g 14.2 ps worse at
# u_layer0/in_tone[0] from in_beat[32] (-0.2 against +14.0 ps with the SDC's 10 ps): hold into
# them is repaired with 15 ps over the SDC (112 endpoints under the ECO's 5 ps margin on T14g,
# against 2 with 8 ps). Every stage after the tree repairs to it. Run T22 had it in its
# post-route ECO only, whose first round then put 179 of its 263 hold buffers on paths that
# reach a partition's data pin through buffers and inverters alone, in the spine's west half,
# and routed 2,077 nets again there.
if {![info exists backend_block_hold_uncertainty] && [llength $design_blocks] > 0} {
  set backend_block_hold_uncertainty 25.0
}
# The flow leaves scan_en free, so that the scan input of every flop is timed on clk and gets
# its hold repair here. Sign-off holds scan_en by case analysis in shift and func, and capture
# times it as a port from the registers' mean arrival, so its hold to every SE pin is repaired
# against that arrival too.
proc read_backend_constraints {} {
  global design_sdc design_blocks backend_block_hold_uncertainty
  read_constraints $design_sdc
  if {[info exists backend_block_hold_uncertainty]} {
    foreach block $design_blocks {
      foreach cell [get_cells -quiet -filter "ref_name == $block"] {
        set_clock_uncertainty -hold $backend_block_hold_uncertainty [get_pins [get_full_name $cell]/clk]
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  # Setup from scan_en is a capture-mode path at the 5 ns test clock, which sign-off times. On
  # clk it would only load the resizer with false misses.
  set_false_path -setup -from [get_ports scan_en]
  # The free scan_en also gives a gate that it shares with a clock (the stagger chain's, at the
  # top) an inferred clock-gating check that no sign-off mode has: func and shift hold scan_en
  # constant, and capture leaves the check out.
  global backend_no_gating_check
  if {[info exists backend_no_gating_check]} {
    set_disable_inferred_clock_gating [get_cells $backend_no_gating_check]
  }
}

proc load_backend_stage {stage} {
  global out place_dont_use
  read_corner_libs
  read_db $out/$stage.odb
  set_dont_use $place_dont_use
  set_backend_rc
  set ::clock_tree_built 1
  estimate_parasitics -placement
  read_backend_constraints
}

# repair_design and the tree builder stop at a net with an untouchable load rather than skip
# it, and the test nets and the clock reach the clock muxes, which placement keeps untouched.
# Such cells are released for the command and given their own masters back afterwards.
proc keeping_sizes {command} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst [$inst getMaster]
      $inst setDoNotTouch 0
    }
  }
  uplevel 1 $command
  foreach {inst master} $kept {
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
    }
    $inst setDoNotTouch 1
  }
}

# repair_timing -hold can stop with RSZ-0064 while every miss left is still mendable: on the
# top's tree stage (run T6) it stopped at -97 ps after 290 buffers, and a second call on the
# same database met the margin with 269 more in 20 s. Further rounds run while the worst hold
# slack is under the margin and the last round improved it; a level whose first round meets
# the margin gets exactly one call, as before.
proc repair_hold_rounds {margin {rounds 4}} {
  set last [worst_slack_ps min]
  for {set round 1} {$round <= $rounds} {incr round} {
    repair_timing -hold -hold_margin $margin -max_buffer_percent 40
    set worst [worst_slack_ps min]
    puts [format "hold round %d: worst hold slack %.1f ps" $round $worst]
    if {$worst >= $margin || $worst <= $last} {
      break
    }
    set last $worst
  }
}

proc to_ps {seconds} {
  return [format "%.1f" [sta::time_sta_ui $seconds]]
}

# Worst slack over the session's corners in ps. sta::worst_slack already answers in the
# session's unit, so sta::time_sta_ui on it scaled the figure by 1e12 (sign kept): a positive
# hold slack under the margin read as met.
proc worst_slack_ps {min_max} {
  global backend_corners
  set worst {}
  foreach corner $backend_corners {
    set slack [to_ps [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slack at each corner, the worst paths, skew, cell counts and utilization
proc report_backend_timing {stage} {
  global out backend_corners place_slvt_cap
  set report $out/${stage}_timing.rpt
  report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -format end -group_path_count 20 >> $report
  report_clock_skew -setup -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create L 0 R 0 SL 0 other 0]
  set cells 0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^FILLER} [$master getName]]} {
      continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock] || [regexp {^(TAPCELL|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  set summary [open $out/${stage}_summary.txt w]
  puts $summary [format "%s: cells %d (taps, fill and macros aside)" $stage $cells]
  dict for {flavour count} $counts {
    puts $summary [format "  %-5s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  foreach corner $backend_corners {
    set scene [sta::find_scene $corner]
    puts $summary [format "%s: setup WNS %s ps, TNS %s ps, hold WNS %s ps, hold TNS %s ps" $corner \
      [to_ps [sta::worst_slack_scene $scene max]] [to_ps [sta::total_negative_slack_scene_cmd $scene max]] \
      [to_ps [sta::worst_slack_scene $scene min]] [to_ps [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  puts $summary [format "utilization %.1f%% (cells, taps and macros %.0f um2 over a core of %.0f um2)" \
    [expr {100 * $used / $core_area}] $used $core_area]
  close $summary
  puts [exec cat $out/${stage}_summary.txt]
  set slvt [expr {double([dict get $counts SL]) / max($cells, 1)}]
  if {$slvt > $place_slvt_cap} {
    error [format "SLVT share %.1f%% is over the cap" [expr {100 * $slvt}]]
  }
}

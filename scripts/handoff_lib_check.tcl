# One side of the hand-off Liberty check: port paths of a mode timed on the Liberty model
# (CHECK_SIDE=model) or on the netlist with its SPEF (CHECK_SIDE=block), one line each.
# The block side then compares with the model side's file and writes the table.

proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "LIBERTY CHECK FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc stop {message} {
  puts "LIBERTY CHECK FAIL: $message"
  exit 1
}

set side [setting CHECK_SIDE]
set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set model_lib [setting CHECK_LIB]
set netlist [setting CHECK_NETLIST]
set out_dir [setting CHECK_DIR]
# The tolerance is half the hold uncertainty, so that a view's error stays inside the margin
# that the constraints already hold.
set tolerance 5.0

foreach path [list $model_lib $netlist] {
  if {![file exists $path]} {
    stop "$path does not exist"
  }
}

# ports and clock of each mode
switch $mode {
  func {
    set clock clk
    set period 888.8
    set test_level 0
    set inputs {det_re[0] det_im[127] det_tone[87] det_valid[7] dec_ready[0] dec_ready[7]}
    set outputs {dec_re[0] dec_im[127] dec_valid[7] det_ready[0] det_ready[7]}
  }
  shift {
    set clock scan_clk
    set period 5000
    set test_level 1
    set inputs {scan_in[0] scan_in[35] scan_in[67] det_re[0]}
    set outputs {scan_out[0] scan_out[35] scan_out[67] dec_re[0]}
  }
  default {
    stop "no port paths for mode $mode"
  }
}

# The block's ports, as the netlist declares them
set file [open $netlist]
set declarations {}
set in_top 0
while {[gets $file line] >= 0} {
  if {[regexp {^module pnt_top\M} $line]} {
    set in_top 1
  } elseif {$in_top && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {$in_top && [regexp {^endmodule} $line]} {
    break
  }
}
close $file
if {[llength $declarations] == 0} {
  stop "$netlist declares no port of pnt_top"
}

# The kit's Liberty has output pins with timing groups, which OpenSTA notes and skips.
suppress_msg 1212

# kit views first, so that the session's units are the kit's
source flow/common/kit.tcl
foreach lib [kit_libs $corner] {
  read_liberty $lib
}

if {$side eq "model"} {
  read_liberty $model_lib
  set wrapper $out_dir/${mode}_${corner}_model.v
  set file [open $wrapper w]
  puts $file "module pnt_top_model ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $file "  $direction $range $name;"
  }
  puts $file "  pnt_top u_model ([join [lmap declaration $declarations {format {.%s(%s)} [lindex $declaration 2] [lindex $declaration 2]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design pnt_top_model
} else {
  foreach block {pnt_layer} {
    set view build/$block/final/${block}_$corner.lib
    if {![file exists $view]} {
      stop "$view does not exist"
    }
    read_liberty $view
  }
  read_verilog $netlist
  link_design pnt_top
  set spef [setting CHECK_SPEF]
  if {![file exists $spef]} {
    stop "$spef does not exist"
  }
  read_spef $spef
}

# the same conditions on both sides: ideal ports, no derate, no uncertainty
create_clock -name $clock -period $period [get_ports $clock]
set_propagated_clock [all_clocks]
set_case_analysis $test_level [get_ports test_mode]
set_case_analysis $test_level [get_ports scan_en]
set_load 4 [all_outputs]
set_input_delay 0 -clock $clock [get_ports $inputs]
set_output_delay 0 -clock $clock [get_ports $outputs]

set lines {}
foreach port [concat $inputs $outputs] {
  foreach delay {max min} {
    if {$port in $inputs} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      stop "$side: no $delay path at $port"
    }
    set kind [expr {$port in $inputs ? ($delay eq "max" ? "setup" : "hold") : ($delay eq "max" ? "clock to output" : "early clock to output")}]
    lappend lines [list $port $kind [format %.1f [get_property [lindex $paths 0] slack]]]
  }
}

if {$side eq "model"} {
  set file [open $out_dir/${mode}_${corner}_model.tsv w]
  foreach line $lines {
    puts $file [join $line \t]
  }
  close $file
  puts "model side: [llength $lines] slacks"
  exit 0
}

# comparison
set model_file $out_dir/${mode}_${corner}_model.tsv
if {![file exists $model_file]} {
  stop "$model_file does not exist"
}
set file [open $model_file]
set model [dict create]
while {[gets $file line] >= 0} {
  lassign [split $line \t] port kind slack
  if {![string is double -strict $slack]} {
    stop "cannot parse $model_file: $line"
  }
  dict set model $port,$kind $slack
}
close $file

set failed 0
set judged [expr {[llength $inputs] * 2 + [llength $outputs]}]
set table [open $out_dir/${mode}_${corner}.rpt w]
puts $table "[file tail $model_lib] against $netlist with its SPEF, $mode at $corner, slack in ps on $clock"
puts $table [format "%-16s %-22s %10s %10s %8s" port check block model difference]
foreach line $lines {
  lassign $line port kind slack
  if {![dict exists $model $port,$kind]} {
    stop "$model_file has no $kind at $port"
  }
  set model_slack [dict get $model $port,$kind]
  set difference [expr {$model_slack - $slack}]
  set verdict ""
  if {$kind eq "early clock to output"} {
    set verdict "  not judged"
  } elseif {abs($difference) > $tolerance} {
    set verdict "  over $tolerance"
    incr failed
  }
  puts $table [format "%-16s %-22s %10.1f %10.1f %8.1f%s" $port $kind $slack $model_slack $difference $verdict]
}
puts $table "The view has one clock-to-output arc, from the late path, so the early rows show how much sooner"
puts $table "the outputs can change than the view says. They are reported for hold at the chip and not judged."
set verdict [expr {$failed ? "LIBERTY CHECK FAIL" : "LIBERTY CHECK PASS"}]
puts $table "$verdict: $failed of $judged differ by more than $tolerance ps"
close $table
puts "$verdict $mode $corner: $failed of $judged differ by more than $tolerance ps ($out_dir/${mode}_${corner}.rpt)"
exit [expr {$failed ? 1 : 0}]

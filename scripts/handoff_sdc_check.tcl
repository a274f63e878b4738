# One side of the hand-off SDC check: worst slack and failing endpoints of a mode at SS. The
# project side reads the final database and the project's constraints in openroad, as the flow
# and sign-off do. The hand-off side reads the netlist and the hand-off file alone in sta, as
# the chip will, and compares with the project side's figures.

proc stop {message} {
  puts "SDC CHECK FAIL: $message"
  exit 1
}

foreach name {CHECK_SIDE CHECK_MODE CHECK_SDC CHECK_DIR CHECK_DB CHECK_NETLIST CHECK_SPEF} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set side $::env(CHECK_SIDE)
set mode $::env(CHECK_MODE)
set out_dir $::env(CHECK_DIR)
foreach path [list $::env(CHECK_SDC) $::env(CHECK_DB) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) build/pnt_layer/final/pnt_layer_SS.lib] {
  if {![file exists $path]} {
    stop "$path does not exist"
  }
}

# The kit's Liberty has output pins with timing groups, which OpenSTA notes and skips.
suppress_msg 1212

source flow/common/kit.tcl
foreach lib [kit_libs SS] {
  read_liberty $lib
}
read_liberty build/pnt_layer/final/pnt_layer_SS.lib
if {$side eq "project"} {
  read_db $::env(CHECK_DB)
} else {
  read_verilog $::env(CHECK_NETLIST)
  link_design pnt_top
}
read_spef $::env(CHECK_SPEF)

# A constraint that matches nothing stops the check, as it stops a flow stage.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  if {$id in {349 351 353 354 361 363 366}} {
    stop "constraint matches nothing: $message"
  }
  ::sta::sta_warn_plain $id $message
}
if {$side eq "project"} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc constraints/pnt_top_$mode.sdc
} else {
  read_sdc $::env(CHECK_SDC)
}

set figures {}
foreach delay {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  lappend figures [list $delay [format %.2f $worst] [sta::endpoint_violation_count $delay]]
}

if {$side eq "project"} {
  set file [open $out_dir/${mode}_sdc_project.tsv w]
  foreach figure $figures {
    puts $file [join $figure \t]
  }
  close $file
  puts "project side: [llength $figures] figures"
  exit 0
}

set file [open $out_dir/${mode}_sdc_project.tsv]
set project [dict create]
while {[gets $file line] >= 0} {
  lassign [split $line \t] delay worst failing
  if {![string is double -strict $worst] || ![string is integer -strict $failing]} {
    stop "cannot parse $out_dir/${mode}_sdc_project.tsv: $line"
  }
  dict set project $delay [list $worst $failing]
}
close $file

set failed 0
set table [open $out_dir/${mode}_sdc.rpt w]
puts $table "[file tail $::env(CHECK_SDC)] against constraints/pnt_top_$mode.sdc, pnt_top at SS with its SPEF"
puts $table [format "%-6s %14s %14s %10s %10s" check "project ps" "hand-off ps" "project" "hand-off"]
foreach figure $figures {
  lassign $figure delay worst failing
  if {![dict exists $project $delay]} {
    stop "the project side has no $delay figure"
  }
  lassign [dict get $project $delay] project_worst project_failing
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set verdict ""
  if {abs($worst - $project_worst) > 0.5 || $failing != $project_failing} {
    set verdict "  differs"
    incr failed
  }
  puts $table [format "%-6s %14.2f %14.2f %10d %10d%s" $check $project_worst $worst $project_failing $failing $verdict]
}
puts $table "worst slack within 0.5 ps and the same failing endpoints wanted"
set verdict [expr {$failed ? "SDC CHECK FAIL" : "SDC CHECK PASS"}]
puts $table $verdict
close $table
puts "$verdict $mode ($out_dir/${mode}_sdc.rpt)"
exit [expr {$failed ? 1 : 0}]

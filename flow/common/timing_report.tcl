# Placed timing at SS with OCV and uncertainty, ideal clocks

set report $out/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_design_area >> $report

# cell counts by flavour
set counts [dict create L 0 R 0 SL 0 other 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set summary [open $out/place_summary.txt w]
puts $summary [format "cells %d (taps and macros aside)" $cells]
dict for {flavour count} $counts {
  puts $summary [format "  %-5s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
set slvt [expr {double([dict get $counts SL]) / max($cells, 1)}]
puts $summary [format "SLVT share %.1f%%, cap %.0f%%" [expr {100 * $slvt}] [expr {100 * $place_slvt_cap}]]
puts $summary [format "worst setup slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "worst hold slack %.1f ps (ideal clocks)" [sta::worst_slack -min]]
close $summary
puts [exec cat $out/place_summary.txt]
if {$slvt > $place_slvt_cap} {
  error "SLVT share over the cap"
}

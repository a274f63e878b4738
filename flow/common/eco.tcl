# Post-route ECO on the routed database: slew repair by flavour swaps that keep the routing

source flow/common/backend_load.tcl
load_backend_stage route
set_propagated_clock [all_clocks]
foreach corner $backend_corners {
  read_spef -corner $corner $out/route.spef
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Slew
# A pin that routing took past its limit gets its net's driver in the SLVT flavour of the same
# cell. The two flavours share footprint and pins, so no wire moves.
set db [ord::get_db]
set swapped {}
log_step slew
for {set round 1} {$round <= 3} {incr round} {
  set pins [slew_violators]
  puts "round $round: [llength $pins] pins over their slew limit"
  if {[llength $pins] == 0} {
    break
  }
  set changed 0
  foreach pin $pins {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $master] && [lsearch -glob $swapped "[$inst getName] *"] >= 0} {
      continue
    }
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
      puts "[$inst getName] ($master) has no faster flavour"
      continue
    }
    $inst swapMaster [$db findMaster $faster]
    lappend swapped "[$inst getName] $master $faster"
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
set file [open $out/eco_changes.txt w]
puts $file [join $swapped \n]
close $file
puts "[llength $swapped] drivers swapped to SLVT, see $out/eco_changes.txt"
report_check_types -max_slew -violators

log_step write
write_stage eco
report_backend_timing eco

# Slew limits on a level's timing views

# write_timing_model gives each input pin one setup and one hold value, with no dependence on
# the slew at the pin, and no max_transition, so the level above neither times nor limits the
# slew that it delivers there. On T14's route 909 of the partitions' 2,928 input pins saw over
# 300 ps at SS (runs/top_signoff_t14w.rst), where the partition was signed off with a BUFx4 at
# each input. With view_input_max_transition_ps set, every data input of a view gets it, so that
# the top's repair_design and sign-off's electrical check hold the pins to it; the clock pin
# keeps the top's clock slew limit.
#
# Run T15 set 150 ps: the top's tree stage then carried about 5,400 more cells than without it
# (trial runs A and B, runs/top_t15.rst), nearly all buffers in the spine in front of the
# partitions' configuration pins, and its global route did not converge. The top now rebuilds
# the trees that reach a partition's pin with a slow edge as repeater chains at placement
# (place_tree_pin_slew in flow/pnt_top/settings.tcl), and the views carry no limit.
if {![info exists view_input_max_transition_ps]} {
  set view_input_max_transition_ps {}
}
proc limit_input_slews {lib_file limit} {
  if {$limit eq ""} {
    puts "$lib_file: no max_transition on input pins"
    return
  }
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set lines {}
  set pin ""
  set added 0
  foreach line [split $text \n] {
    regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
    lappend lines $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $pin ni {clk scan_clk}} {
      lappend lines "${indent}max_transition : $limit ;"
      incr added
    }
  }
  if {$added == 0} {
    error "$lib_file: no input pin to limit"
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts "$lib_file: max_transition $limit on $added input pins"
}

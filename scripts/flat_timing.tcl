# Flat timing of pnt_top with its eight pnt_layer copies linked in, one mode and corner a session

source flow/common/kit.tcl
suppress_msg 1212

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner $::env(CORNER)
set mode $::env(MODE)
# FLAT_DESIGN=pnt_layer times the partition alone with its own SDC, for the flat run to compare with.
set design [setting FLAT_DESIGN pnt_top]
set flat [expr {$design eq "pnt_top"}]
set layer_netlist [setting FLAT_LAYER_NETLIST build/pnt_layer/final.v]
set layer_spef [setting FLAT_LAYER_SPEF build/pnt_layer/route.spef]
set top_netlist [setting FLAT_TOP_NETLIST build/pnt_top/final.v]
# FLAT_TOP_SPEF=none times the top's own nets without wires, for a top that is only placed.
set top_spef [setting FLAT_TOP_SPEF build/pnt_top/route.spef]
set sdc [setting FLAT_SDC constraints/${design}_$mode.sdc]
set out [setting FLAT_OUT build/flat/${design}_${mode}_$corner]
set copies {u_layer0 u_layer1 u_layer2 u_layer3 u_layer4 u_layer5 u_layer6 u_layer7}

file mkdir $out
set report_file $out/timing.rpt
set paths_file $out/paths.rpt
set summary_file $out/summary.txt
file delete -force $report_file $paths_file $summary_file $out/figures.txt $out/violators.txt
set report [open $report_file w]
set problems {}

set session_start [clock seconds]
proc step {name} {
  puts [format "== %s at %d s" $name [expr {[clock seconds] - $::session_start}]]
}

proc note {line} {
  puts $line
  puts $::report $line
}

proc problem {line} {
  lappend ::problems $line
  note "FAIL: $line"
}

# One line for the driver, written also when the session stops early
proc finish {line} {
  set verdict [expr {[llength $::problems] ? "FAIL" : "PASS"}]
  set summary [format "%-9s %-7s %-2s %s, %s" $::design $::mode $::corner $line $verdict]
  if {[llength $::problems]} {
    append summary " ([llength $::problems] findings, see $::report_file)"
  }
  note ""
  note $summary
  close $::report
  set file [open $::summary_file w]
  puts $file $summary
  close $file
  exit [expr {[llength $::problems] > 0}]
}

proc stop {line} {
  problem $line
  finish "stopped: $line"
}

# A step fails on its error, and on every warning that it prints.
proc checked {step script} {
  step $step
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  foreach line [split [string trimright $text] \n] {
    if {$line eq ""} {
      continue
    }
    puts $line
    if {[regexp {^(Warning|Error)} $line]} {
      problem "$step: $line"
    }
  }
  if {$failed} {
    stop "$step: $message"
  }
}

proc input_file {path} {
  if {![file isfile $path]} {
    stop "$path does not exist"
  }
  note [format "  %-44s %s, %d bytes" $path [clock format [file mtime $path] -format "%Y-%m-%d %H:%M" -gmt 1] [file size $path]]
}

note "$design, $mode mode, $corner corner[expr {$flat ? ", flat with eight partitions" : ", stand-alone"}]"
note "inputs:"
if {$flat} {
  set netlists [list $layer_netlist $top_netlist]
  set spefs [list $layer_spef]
  if {$top_spef ne "none"} {
    lappend spefs $top_spef
  }
} else {
  set netlists [list $layer_netlist]
  set spefs [list $layer_spef]
}
foreach path [concat $netlists $spefs [list $sdc]] {
  input_file $path
}
if {$flat && $top_spef eq "none"} {
  note "  top parasitics: none, the top's own nets are timed without wires"
}

# views of the corner
# The SRAM has one typical view, read at every corner.
checked liberty {
  foreach lib [kit_libs $::corner] {
    read_liberty $lib
  }
  read_liberty [kit_macro_lib fakeram_256x64]
}

# netlists
# The partition's netlist is read once, and the top's eight instances of it link to that module.
checked netlist {
  foreach netlist $::netlists {
    read_verilog $netlist
  }
  link_design -no_black_boxes $::design
}
if {$flat} {
  foreach copy $copies {
    set cell [get_cells -quiet $copy]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "pnt_layer" || ![get_property $cell is_hierarchical]} {
      problem "$top_netlist has no instance $copy of pnt_layer"
    } elseif {[llength [get_cells -quiet $copy/*]] == 0} {
      problem "$copy links to an empty pnt_layer"
    }
  }
  set instances [llength [get_cells -quiet -filter "ref_name == pnt_layer" *]]
  if {$instances != [llength $copies]} {
    problem "$top_netlist instantiates pnt_layer $instances times, not [llength $copies]"
  }
  if {[llength $problems]} {
    stop "the hierarchy does not match"
  }
}
note [format "instances: %d leaf cells" [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]]

# parasitics
checked parasitics {
  if {$::flat} {
    if {$::top_spef ne "none"} {
      read_spef $::top_spef
    }
    foreach copy $::copies {
      read_spef -path $copy $::layer_spef
    }
  } else {
    read_spef $::layer_spef
  }
}

# Every driver must have its wires, apart from the top's own nets in a run without them.
# Outputs with no load, such as the clock tree's dummy loads and unused SRAM bits, have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {$flat && $top_spef eq "none" && ![regexp {^u_layer\d/} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
      continue
    }
  }
  lappend missing $name
}
if {[llength $missing]} {
  problem "[llength $missing] drivers lack parasitics, for example [lrange $missing 0 4]"
}

# Clock gates
# OpenSTA passes no rising edge through an ICG whose SE or ENA pin is constant, even where the
# constant holds the gate open, and the registers behind it would go unclocked. In shift and
# capture test_mode holds every gate open through SE, so the SE pins are cut from their nets
# before any timing runs. After the SDC, the ENA pins that it holds constant are cut as well
# where the gate is open, and the SE pin with them in func mode.
set cut_pins {}
set test_mode_held [expr {$mode ne "func"}]

proc cut {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL}} {
    disconnect_pin $net $pin
  }
  dict set ::cut_pins [get_full_name $pin] 1
}

set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {$test_mode_held} {
  foreach cell $clock_gates {
    cut [get_pins [get_full_name $cell]/SE]
  }
}

# Hierarchical pins
# The top's SDC names partition pins, which are leaf pins of a macro at the top level and
# hierarchical pins here. OpenSTA takes a hierarchical pin only in -through and drops it from
# -from or -to with a warning, so while the SDC is read the exception commands move such pins
# into a -through, ahead of the others for -from and after them for -to. Every partition pin
# is registered inside, so the paths matched are those that end or start at the macro's pin.
set translations {}
set false_path_pins {}

proc split_hierarchical {objects} {
  set hierarchical {}
  set other {}
  foreach object $objects {
    if {[sta::is_object $object] && [sta::object_type $object] eq "Pin" && [$object is_hierarchical]} {
      lappend hierarchical $object
    } else {
      lappend other $object
    }
  }
  return [list $hierarchical $other]
}

# OpenSTA reads each caller's command text as a list to find the SDC line, so these procedures
# call with plain words and no argument expansion.
proc translate_exception {command arguments} {
  set words {}
  set throughs {}
  set from {}
  set to {}
  set first {}
  set last {}
  while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    switch -- $word {
      -from - -to {
        set arguments [lassign $arguments objects]
        lassign [split_hierarchical $objects] hierarchical other
        if {$word eq "-from"} {
          set first $hierarchical
          set from $other
        } else {
          set last $hierarchical
          set to $other
        }
      }
      -through - -rise_through - -fall_through {
        set arguments [lassign $arguments objects]
        lappend throughs $word $objects
      }
      -rise_from - -fall_from - -rise_to - -fall_to {
        set arguments [lassign $arguments objects]
        if {[llength [lindex [split_hierarchical $objects] 0]]} {
          error "$command $word names hierarchical pins, which this script does not translate"
        }
        lappend words $word $objects
      }
      -comment {
        set arguments [lassign $arguments text]
        lappend words $word $text
      }
      default {
        lappend words $word
      }
    }
  }
  if {[llength $from]} {
    lappend words -from $from
  }
  if {[llength $first]} {
    lappend words -through $first
    lappend ::translations "$command -from: [llength $first] hierarchical pins moved to the first -through"
  }
  lappend words {*}$throughs
  if {[llength $last]} {
    lappend words -through $last
    lappend ::translations "$command -to: [llength $last] hierarchical pins moved to the last -through"
    if {$command eq "set_false_path"} {
      lappend ::false_path_pins {*}$last
    }
  }
  if {[llength $to]} {
    lappend words -to $to
  }
  set call [linsert $words 0 ::flat_plain_$command]
  uplevel 1 $call
}

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}

# constraints
# The SDC runs at_mean_arrival, which needs propagated clocks to pick its reference register.
set ::clock_tree_built 1
foreach command $exception_commands {
  rename ::$command ::flat_plain_$command
  proc ::$command {args} "translate_exception $command \$args"
}
# Port budgets: the SDC's at_mean_arrival takes the register nearest the mean clock arrival
# over every register that it finds. Sign-off times the top with each partition as one hard
# block, so its mean is over the top's own registers. The budgets are the block's contract at
# its ports, the same in both readings, so while the SDC is read the flat session lists only
# the top's registers to it. Without this the reference fell on a partition register
# (u_layer5/rotate_re[2] on run T14w), later than the top's mean, and the top's port paths
# read hold up to 23.6 ps worse than sign-off's.
if {$flat} {
  rename ::sta::all_registers ::sta::flat_plain_all_registers
  proc ::sta::all_registers {args} {
    set found [::sta::flat_plain_all_registers {*}$args]
    return [lmap object $found {
      expr {[lsearch -exact $::copies [lindex [split [get_full_name $object] /] 0]] >= 0 ? [continue] : $object}
    }]
  }
}
checked constraints {
  read_sdc $::sdc
}
if {$flat} {
  rename ::sta::all_registers {}
  rename ::sta::flat_plain_all_registers ::sta::all_registers
}
foreach command $exception_commands {
  rename ::$command {}
  rename ::flat_plain_$command ::$command
}
set_propagated_clock [all_clocks]

# clock gates that the SDC holds open
# A case analysis set and removed on a cut pin makes OpenSTA evaluate its constants again,
# which the cut alone does not.
set held_enables {}
foreach cell $clock_gates {
  set enable [get_pins [get_full_name $cell]/ENA]
  set value [sta::pin_sim_logic_value $enable]
  if {$value eq "1" || ($value eq "0" && $test_mode_held)} {
    lappend held_enables $enable
  }
}
foreach enable $held_enables {
  cut $enable
  if {!$test_mode_held} {
    cut [get_pins [get_full_name [get_cells -of_objects $enable]]/SE]
  }
}
if {[llength $held_enables]} {
  set_case_analysis 0 [lindex $held_enables 0]
  unset_case_analysis [lindex $held_enables 0]
}

# The SRAM has only a typical view, so it takes twice the derate, as in the partition's own SDC.
# The top's SDC holds no SRAM.
if {$flat} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
}

note "constraints: $sdc, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]], propagated"
foreach line $translations {
  note "  $line"
}
foreach {key pin} [array get ::clock_arrival::chosen] {
  note "  port budgets from the mean arrival of [lindex [split $key ,] 0], at [lindex [split $key ,] 1]"
}
if {[dict size $cut_pins]} {
  note "  [llength $clock_gates] clock gates, [expr {$test_mode_held ? "SE cut on every one (test_mode held at 1), " : ""}][llength $held_enables] constant ENA pins cut"
}
if {$flat} {
  note "  fakeram_256x64 derated by 10% (typical view only)"
}

# Path groups
# Every partition pin is registered next to it, so a path that crosses a pin starts or ends at
# that register, and one that crosses none stays inside one level.
if {$flat} {
  set partition_inputs {}
  set partition_outputs {}
  foreach pin [get_pins [lmap copy $copies {expr {"$copy/*"}}]] {
    set port [get_property $pin name]
    if {$port eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend partition_inputs $pin
    } else {
      lappend partition_outputs $pin
    }
  }
  group_path -name top_to_partition -through $partition_inputs
  group_path -name partition_to_top -through $partition_outputs
  foreach copy $copies {
    set cells [get_cells $copy/*]
    group_path -name inside_$copy -from $cells -to $cells
  }
  set top_cells [get_cells -quiet -filter "is_hierarchical == 0" *]
  group_path -name inside_top -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]
  set groups [concat top_to_partition partition_to_top [lmap copy $copies {expr {"inside_$copy"}}] inside_top]
} else {
  set cells [get_cells *]
  group_path -name inside_partition -from $cells -to $cells
  set groups inside_partition
}

proc ps {value} {
  return [format "%.1f" $value]
}

# worst path of a group: slack, startpoint, endpoint, launch and capture clocks
proc worst_path {group min_max} {
  set ends [find_timing_paths -path_group $group -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set clocks {}
  foreach key {startpoint_clock endpoint_clock} {
    set clock [get_property $end $key]
    lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
  }
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] {*}$clocks]
}

# Each failing endpoint goes into violators.txt with its startpoint and slack, for the ECO's reading.
proc violators {group min_max} {
  global out
  set count 0
  set channel [open $out/violators.txt a]
  foreach end [find_timing_paths -path_group $group -path_delay $min_max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $end slack] < 0} {
      incr count
      puts $channel [format "%s %s %s %s -> %s" $group [expr {$min_max eq "max" ? "setup" : "hold"}] \
        [ps [get_property $end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  close $channel
  return $count
}

# totals
checked timing {
  set ::setup_wns [sta::worst_slack -max]
  set ::hold_wns [sta::worst_slack -min]
  set ::setup_tns [sta::total_negative_slack -max]
  set ::hold_tns [sta::total_negative_slack -min]
}
note ""
note [format "setup WNS %s ps, TNS %s ps" [ps $setup_wns] [ps $setup_tns]]
note [format "hold  WNS %s ps, TNS %s ps" [ps $hold_wns] [ps $hold_tns]]
foreach {check value} [list setup $setup_wns hold $hold_wns] {
  if {$value < 0} {
    problem "$check WNS [ps $value] ps"
  }
}

# boundaries
step boundaries
note ""
note [format "%-18s %-5s %9s %6s  %-15s %-15s %s" group check "slack ps" failing launch capture "startpoint -> endpoint"]
set figures {}
foreach group $groups {
  foreach {check min_max} {setup max hold min} {
    set worst [worst_path $group $min_max]
    if {![llength $worst]} {
      note [format "%-18s %-5s %9s" $group $check "no path"]
      continue
    }
    lassign $worst slack start end launch capture
    set failing [violators $group $min_max]
    note [format "%-18s %-5s %9s %6d  %-15s %-15s %s -> %s" $group $check [ps $slack] $failing $launch $capture $start $end]
    dict set figures ${group}_$check $slack
    report_checks -path_group $group -path_delay $min_max -group_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $paths_file
  }
}

# Partition hold against the stand-alone run
# Figures of the same mode and corner come from a FLAT_DESIGN=pnt_layer session, if it has run.
if {$flat} {
  set alone_file [file dirname $out]/pnt_layer_${mode}_$corner/figures.txt
  note ""
  if {[file isfile $alone_file]} {
    set channel [open $alone_file]
    set alone [dict create {*}[read $channel]]
    close $channel
    note "inside each partition against pnt_layer alone ($alone_file):"
    note [format "%-10s %-5s %10s %10s %8s" copy check "flat ps" "alone ps" "change"]
    foreach copy $copies {
      foreach check {setup hold} {
        if {[dict exists $figures inside_${copy}_$check] && [dict exists $alone inside_partition_$check]} {
          set here [dict get $figures inside_${copy}_$check]
          set there [dict get $alone inside_partition_$check]
          note [format "%-10s %-5s %10s %10s %8s" $copy $check [ps $here] [ps $there] [ps [expr {$here - $there}]]]
        }
      }
    }
  } else {
    note "no stand-alone figures for pnt_layer in $mode at $corner ($alone_file)"
  }
}

# Scan flop D pins between clocks
# In shift a scan flop with SE held at 1 takes SI, so a path that ends at its D pin carries
# nothing, yet the kit's scan flop has an unconditional D check beside the two that SE = 1
# disables. Paths into D pins from another clock than the flop's own are listed by clock pair
# and by the value of SE.
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] > 1} {
  step scan_flops
  set capture_of {}
  set enable_of {}
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*" *] {
    set name [get_full_name $cell]
    dict set enable_of $name/D [sta::pin_sim_logic_value [get_pins $name/SE]]
    foreach clock [get_property [get_pins $name/CLK] clocks] {
      dict lappend capture_of [get_name $clock] [get_pins $name/D]
    }
  }
  note ""
  note "scan flop D pins reached from another clock:"
  note [format "%-13s %-13s %-2s %-5s %7s %9s  %s" launch capture SE check paths "worst ps" "worst path"]
  set pairs 0
  foreach launch $clocks {
    set targets {}
    dict for {capture pins} $capture_of {
      if {$capture ne $launch} {
        lappend targets {*}$pins
      }
    }
    if {![llength $targets]} {
      continue
    }
    foreach {check min_max} {setup max hold min} {
      set found {}
      foreach end [find_timing_paths -from [get_clocks $launch] -to $targets -path_delay $min_max \
          -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set key [list [get_name [get_property $end endpoint_clock]] [dict get $enable_of $endpoint]]
        set slack [get_property $end slack]
        set path "[get_full_name [get_property $end startpoint]] -> $endpoint"
        if {![dict exists $found $key]} {
          dict set found $key [list 0 $slack $path]
        }
        lassign [dict get $found $key] count worst worst_path
        if {$slack < $worst} {
          set worst $slack
          set worst_path $path
        }
        dict set found $key [list [expr {$count + 1}] $worst $worst_path]
      }
      foreach key [lsort [dict keys $found]] {
        lassign $key capture enable
        lassign [dict get $found $key] count worst worst_path
        note [format "%-13s %-13s %-2s %-5s %7d %9s  %s" $launch $capture $enable $check $count [ps $worst] $worst_path]
        incr pairs
      }
    }
  }
  if {!$pairs} {
    note "  none"
  }
}

# setup checks of the constraints
# Two kinds of pin are unconstrained by design and are left out: the clock gate pins cut above,
# and the register inputs that the SDC's false paths into partition pins leave with no path.
proc endpoints_behind {pins} {
  set found {}
  set seen {}
  if {![llength $pins]} {
    return $found
  }
  set nets [get_nets -quiet [lmap pin $pins {get_full_name $pin}]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      if {[llength [get_pins -quiet "$name/CLK $name/clk"]]} {
        dict set found [get_full_name $load] 1
        continue
      }
      dict set seen $name 1
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ni {"" NULL}} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

step check_setup
set behind [endpoints_behind $false_path_pins]
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
note ""
note "check_setup:"
set expected 0
set unexpected {}
foreach line [split $findings \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    if {[dict exists $cut_pins $name] || [dict exists $behind $name]} {
      incr expected
    } else {
      lappend unexpected $name
    }
  } elseif {[regexp {There (?:is|are) (\d+) } $line]} {
    note "  $line"
  } elseif {$line ne ""} {
    note "  $line"
    lappend unexpected $line
  }
}
set listed 0
foreach {match number} [regexp -all -inline {There (?:is|are) (\d+) } $findings] {
  incr listed $number
}
if {$expected} {
  note "  $expected of them expected: [dict size $cut_pins] cut clock gate pins, [dict size $behind] register inputs behind false paths into partition pins"
}
foreach name [lrange $unexpected 0 99] {
  note "    $name"
}
if {[llength $unexpected] > 100} {
  note "    ... [expr {[llength $unexpected] - 100}] more"
}
if {[llength $unexpected] || $listed != $expected} {
  problem "check_setup: [expr {$listed - $expected}] unclocked, unconstrained or looped pins besides the expected ones"
}

set file [open $out/figures.txt w]
dict for {key value} $figures {
  puts $file [list $key $value]
}
close $file

set wires [expr {$flat && $top_spef eq "none" ? ", top without wires" : ""}]
finish [format "setup WNS %s TNS %s, hold WNS %s TNS %s ps%s" [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns] $wires]

# Scan chain structure check on a database or a netlist
#   SCAN_DESIGN=build/pnt_layer/place.odb openroad -exit -no_init scripts/check_scan_chains.tcl
# A netlist (.v) needs SCAN_TOP, and SCAN_LEFS for any hardened block it instantiates.
# SCAN_REPORT names the report (default: beside the design, <name>.scan_check.rpt).

source flow/common/kit.tcl
suppress_message STA 1212

set design_file $::env(SCAN_DESIGN)
if {![file exists $design_file]} {
  puts "FAIL: $design_file does not exist"
  exit 1
}
foreach lib [kit_libs SS] {
  read_liberty $lib
}

if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs] {
    read_lef $lef
  }
  read_lef [kit_macro_lef fakeram_256x64]
  if {[info exists ::env(SCAN_LEFS)]} {
    foreach lef $::env(SCAN_LEFS) {
      read_lef $lef
    }
  }
  read_verilog $design_file
  link_design $::env(SCAN_TOP)
}

set block [ord::get_db_block]
set design [$block getName]
switch $design {
  pnt_layer {
    set chain_count 8
    set first_port 0
  }
  pnt_top {
    set chain_count 4
    set first_port 64
  }
  default {
    puts "FAIL: no scan plan for $design"
    exit 1
  }
}
# Only these registers may keep a scan flop outside the chains, with SE and SI tied off, and
# those that already sit on a scan port's path.
set held_out_patterns {*sync*.meta* *scan_retime*}
set tolerance 0.10

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

proc signal_terms {master io} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $io} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

proc liberty_flag {master property} {
  global liberty_flags
  set key "[$master getName] $property"
  if {![info exists liberty_flags($key)]} {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    set liberty_flags($key) [expr {$cell ne "" && [get_property $cell $property]}]
  }
  return $liberty_flags($key)
}

proc is_repeater {master} {
  expr {![$master isBlock] && ([liberty_flag $master is_buffer] || [liberty_flag $master is_inverter])}
}

proc is_scan_flop {master} {
  set inputs [signal_terms $master INPUT]
  expr {[$master isSequential] && ![$master isBlock] && "SI" in $inputs && "SE" in $inputs}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Source of a net above its buffers and inverters: a port name, a constant cell, or a cell pin
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven"
    }
    set master [[$driver getInst] getMaster]
    if {![is_repeater $master]} {
      if {![$master isSequential] && [llength [signal_terms $master INPUT]] == 0} {
        return "constant [$master getName]"
      }
      return "cell [[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set net [[[$driver getInst] findITerm [lindex [signal_terms $master INPUT] 0]] getNet]
  }
  return "unconnected"
}

# Scan inputs and scan outputs reached from a net through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  set front [list $net]
  set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend sinks [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $master]} {
          lappend sinks [list flop $inst]
        } elseif {[is_repeater $master]} {
          lappend next [[$inst findITerm [lindex [signal_terms $master OUTPUT] 0]] getNet]
        }
      }
    }
    set front $next
  }
  return $sinks
}

# Clock root above buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven"
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set inputs [signal_terms $master INPUT]
    set through ""
    if {[is_repeater $master]} {
      set through [lindex $inputs 0]
    } elseif {![$master isBlock] && "D" ni $inputs && "SI" ni $inputs} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
          set through [$mterm getName]
        }
      }
    }
    if {$through eq ""} {
      return "[$driver_inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$driver_inst findITerm $through] getNet]
  }
  return "unconnected"
}

# scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    dict set scan_flops [$inst getName] $inst
  }
}

# Chains
set owner {}
set rows {}
for {set c 0} {$c < $chain_count} {incr c} {
  set port [expr {$first_port + $c}]
  set in_bterm [$block findBTerm "scan_in\[$port\]"]
  set out_bterm [$block findBTerm "scan_out\[$port\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    fail "chain $port: no port scan_in\[$port\] or scan_out\[$port\]"
    continue
  }
  set net [$in_bterm getNet]
  set length 0
  set inversions 0
  set end ""
  set clocks {}
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      set from [expr {$length == 0 ? "scan_in\[$port\]" : [$flop getName]}]
      fail "chain $port: cut after $from (element $length)"
      break
    }
    if {[llength $sinks] > 1} {
      fail "chain $port: forks after element $length into [llength $sinks] scan inputs or ports"
      break
    }
    lassign [lindex $sinks 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    set flop $target
    set name [$flop getName]
    if {[dict exists $owner $name]} {
      fail "chain $port: $name is already in chain [dict get $owner $name]"
      break
    }
    dict set owner $name $port
    incr length
    dict incr clocks [clock_root $flop]
    set enable [source_of [[$flop findITerm SE] getNet]]
    if {$enable ne "port scan_en"} {
      fail "chain $port: $name has SE from $enable"
    }
    set net [[$flop findITerm [lindex [signal_terms [$flop getMaster] OUTPUT] 0]] getNet]
    if {$length > [dict size $scan_flops]} {
      fail "chain $port: loops"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$port\]"} {
    fail "chain $port: ends at $end"
  }
  if {[dict size $clocks] > 1} {
    fail "chain $port: mixes clocks [dict keys $clocks]"
  }
  lappend rows [list $port $length [expr {$end eq "" ? "-" : $end}] [join [dict keys $clocks]]]
}

# Every scan flop in exactly one chain
set held_out {}
set unchained {}
dict for {name inst} $scan_flops {
  if {[dict exists $owner $name]} {
    continue
  }
  set allowed 0
  foreach pattern $held_out_patterns {
    if {[string match $pattern $name]} {
      set allowed 1
    }
  }
  # the retiming's exit flops take the port's name, so they are recognised by what they drive
  set output [[$inst findITerm [lindex [signal_terms [$inst getMaster] OUTPUT] 0]] getNet]
  foreach sink [scan_sinks $output] {
    if {[lindex $sink 0] eq "port"} {
      set allowed 1
    }
  }
  if {[string match "port scan_in*" [source_of [[$inst findITerm D] getNet]]]} {
    set allowed 1
  }
  set enable [source_of [[$inst findITerm SE] getNet]]
  if {$allowed && [string match constant* $enable]} {
    lappend held_out $name
  } else {
    lappend unchained "$name (SE from $enable)"
  }
}
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops in no chain, first [join [lrange $unchained 0 4] {, }]"
}

# Lengths against the group mean
set lengths [lmap row $rows {lindex $row 1}]
set mean 0.0
if {[llength $lengths] > 0} {
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
}
foreach row $rows {
  lassign $row port length
  if {$mean > 0 && abs($length - $mean) > $tolerance * $mean} {
    fail [format "chain %d: length %d is %.1f%% from the mean %.2f" $port $length [expr {100.0 * ($length - $mean) / $mean}] $mean]
  }
}
if {[llength $rows] != $chain_count} {
  fail "[llength $rows] chains traced, $chain_count expected"
}

# Report
if {[info exists ::env(SCAN_REPORT)]} {
  set report_file $::env(SCAN_REPORT)
} else {
  set report_file [file rootname $design_file].scan_check.rpt
}
set report [open $report_file w]
set lines {}
lappend lines "scan chains of $design in $design_file"
lappend lines [format "%-6s %7s %-14s %s" chain length end clock]
foreach row $rows {
  lappend lines [format "%-6d %7d %-14s %s" {*}$row]
}
lappend lines [format "scan flops %d, chained %d, held out %d, mean length %.2f, limit +/-%.0f%%" \
  [dict size $scan_flops] [dict size $owner] [llength $held_out] $mean [expr {100 * $tolerance}]]
foreach name $held_out {
  lappend lines "held out: $name"
}
foreach message $failures {
  lappend lines "FAIL: $message"
}
lappend lines [expr {[llength $failures] == 0 ? "scan chains PASS" : "scan chains FAIL ([llength $failures] findings)"}]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
exit [expr {[llength $failures] > 0}]

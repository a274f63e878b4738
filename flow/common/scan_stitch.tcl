# Scan chain stitching by placement
# Sourced after global placement, on a block whose registers scan_swap.tcl has already made
# SDFH scan flops, each with SI on its own QN and SE on the scan_en port.

set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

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
    error "no scan plan for $design"
  }
}

# The synchronizer's first stage takes an asynchronous D, so it stays out of every chain.
# The scan port retiming registers are already in the partition chains' path.
set sync_first_stage_pattern {*sync*.meta*}
set scan_path_pattern {*scan_retime*}

# cell queries

proc scan_liberty_cell {master} {
  global scan_liberty_cache
  set name [$master getName]
  if {![info exists scan_liberty_cache($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      error "$name has no Liberty view in this session"
    }
    set scan_liberty_cache($name) $cell
  }
  return $scan_liberty_cache($name)
}

proc scan_is_repeater {master} {
  if {[$master isBlock]} {
    return 0
  }
  set cell [scan_liberty_cell $master]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc scan_signal_terms {master io} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $io} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

proc scan_is_scan_flop {master} {
  set inputs [scan_signal_terms $master INPUT]
  return [expr {[$master isSequential] && ![$master isBlock] && "SI" in $inputs && "SE" in $inputs}]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Clock root of a register: the port or cell output above its buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set port [scan_input_port $net]
    if {$port ne ""} {
      return $port
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set inputs [scan_signal_terms $master INPUT]
    set through ""
    if {[scan_is_repeater $master]} {
      set through [lindex $inputs 0]
    } elseif {![$master isBlock] && "D" ni $inputs && "SI" ni $inputs} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
          set through [$mterm getName]
        }
      }
    }
    if {$through eq ""} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm $through] getNet]
  }
}

# Ports reached from a net through buffers and inverters alone
proc scan_ports_through_repeaters {net direction} {
  set ports {}
  set seen {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq $direction} {
          lappend ports [$bterm getName]
        }
      }
      if {$direction eq "INPUT"} {
        set driver [scan_driver $net]
        if {$driver ne "" && [scan_is_repeater [[$driver getInst] getMaster]]} {
          set inst [$driver getInst]
          lappend next [[$inst findITerm [lindex [scan_signal_terms [$inst getMaster] INPUT] 0]] getNet]
        }
      } else {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && [scan_is_repeater [$inst getMaster]]} {
            lappend next [[$inst findITerm [lindex [scan_signal_terms [$inst getMaster] OUTPUT] 0]] getNet]
          }
        }
      }
    }
    set front $next
  }
  return $ports
}

proc scan_location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

# Constant cells have no signal input and one output whose function is a constant.
proc scan_is_tie {master {value ""}} {
  if {[$master isBlock] || [$master isSequential] || [llength [scan_signal_terms $master INPUT]] > 0} {
    return 0
  }
  set outputs [scan_signal_terms $master OUTPUT]
  if {[llength $outputs] != 1} {
    return 0
  }
  set port [lindex [get_lib_pins -quiet */[$master getName]/[lindex $outputs 0]] 0]
  if {$port eq ""} {
    return 0
  }
  set function [$port function]
  if {$value eq ""} {
    return [expr {$function in {0 1}}]
  }
  return [expr {$function eq $value}]
}

# Registers left out of the chains keep their scan flop, with SE and SI on a tie-low of their own.
proc scan_tie_off {inst} {
  set block [$inst getBlock]
  set lib [[$inst getMaster] getLib]
  set tie ""
  foreach master [$lib getMasters] {
    if {[scan_is_tie $master 0] && ($tie eq "" || [$master getWidth] < [$tie getWidth])} {
      set tie $master
    }
  }
  if {$tie eq ""} {
    error "no tie-low cell in [$lib getName]"
  }
  set name [$inst getName]
  set cell [odb::dbInst_create $block $tie "${name}_scan_tie"]
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_scan_off"]
  [$cell findITerm [lindex [scan_signal_terms $tie OUTPUT] 0]] connect $net
  foreach pin {SE SI} {
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $net
  }
  return [$tie getName]
}

# scan flops and their clocks

set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {[scan_is_scan_flop [$inst getMaster]]} {
    lappend flops $inst
    set root [scan_clock_root [$inst findITerm CLK]]
    dict incr roots $root
    dict set clock_of [$inst getName] $root
  }
}
if {[llength $flops] < $chain_count} {
  error "$design has [llength $flops] scan flops for $chain_count chains"
}
set main_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]

# Exclusions
set chained {}
set excluded {}
foreach inst $flops {
  set name [$inst getName]
  set output [lindex [scan_signal_terms [$inst getMaster] OUTPUT] 0]
  set sources [scan_ports_through_repeaters [[$inst findITerm D] getNet] INPUT]
  set reason ""
  if {[string match $sync_first_stage_pattern $name]} {
    set reason "synchronizer first stage, D from [expr {$sources eq {} ? {logic} : [join $sources]}]"
  } elseif {[string match $scan_path_pattern $name]} {
    set reason "scan port retiming register"
  } elseif {[dict get $clock_of $name] ne $main_root} {
    set reason "clock from [dict get $clock_of $name], not $main_root"
  } else {
    # The retiming's exit registers take the name of the port they drive.
    set sinks [scan_ports_through_repeaters [[$inst findITerm $output] getNet] OUTPUT]
    if {[lsearch $sources scan_in*] >= 0 || [lsearch $sinks scan_out*] >= 0} {
      set reason "already on the scan path ([join [concat $sources $sinks]])"
    }
  }
  if {$reason eq ""} {
    lappend chained $inst
  } else {
    lappend excluded [list $name $reason]
  }
}
set tie_masters {}
foreach entry $excluded {
  dict incr tie_masters [scan_tie_off [$block findInst [lindex $entry 0]]]
}

# Port side
# Chains start and end on the edge that holds their ports, so each runs out from the edge in
# one column and back in the next.
set die [$block getDieArea]
set die_box [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set port_location {}
set port_sum {0.0 0.0}
set placed_ports 0
for {set c 0} {$c < $chain_count} {incr c} {
  foreach kind {scan_in scan_out} {
    set name "$kind\[[expr {$first_port + $c}]\]"
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "$design has no port $name"
    }
    lassign [$bterm getFirstPinLocation] placed x y
    if {$placed} {
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      dict set port_location $name [list $x $y]
      set port_sum [list [expr {[lindex $port_sum 0] + $x}] [expr {[lindex $port_sum 1] + $y}]]
      incr placed_ports
    }
  }
}
set side north
if {$placed_ports > 0} {
  lassign $die_box left bottom right top
  set x [expr {[lindex $port_sum 0] / $placed_ports}]
  set y [expr {[lindex $port_sum 1] / $placed_ports}]
  set gaps [list north [expr {$top - $y}] south [expr {$y - $bottom}] east [expr {$right - $x}] west [expr {$x - $left}]]
  set side [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
}
# along: position along the port edge; depth: distance from it
proc scan_axes {x y} {
  global side die_box
  lassign $die_box left bottom right top
  switch $side {
    north { return [list $x [expr {$top - $y}]] }
    south { return [list $x [expr {$y - $bottom}]] }
    east  { return [list $y [expr {$right - $x}]] }
    west  { return [list $y [expr {$x - $left}]] }
  }
}

# Chain order along the edge
set chain_along {}
for {set c 0} {$c < $chain_count} {incr c} {
  set in_name "scan_in\[[expr {$first_port + $c}]\]"
  set out_name "scan_out\[[expr {$first_port + $c}]\]"
  if {[dict exists $port_location $in_name] && [dict exists $port_location $out_name]} {
    set in_along [lindex [scan_axes {*}[dict get $port_location $in_name]] 0]
    set out_along [lindex [scan_axes {*}[dict get $port_location $out_name]] 0]
  } else {
    set in_along $c
    set out_along $c
  }
  lappend chain_along [list $c [expr {($in_along + $out_along) / 2.0}] [expr {$in_along <= $out_along}]]
}
set chain_along [lsort -index 1 -real $chain_along]

# Serpentine
# The registers are split along the edge into two columns per chain, with equal counts. The
# first column runs away from the edge and the second comes back, each as a serpentine over
# bands whose height balances the band crossings against the steps inside a band.
set records {}
foreach inst $chained {
  lassign [scan_axes {*}[scan_location $inst]] along depth
  lappend records [list $inst $along $depth]
}
set records [lsort -index 1 -real $records]
set total [llength $records]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc scan_serpentine {records outward} {
  global row_height
  set count [llength $records]
  set alongs [lmap record $records {lindex $record 1}]
  set depths [lmap record $records {lindex $record 2}]
  set width [expr {max([tcl::mathfunc::max {*}$alongs] - [tcl::mathfunc::min {*}$alongs], $row_height)}]
  set top [tcl::mathfunc::min {*}$depths]
  set span [expr {max([tcl::mathfunc::max {*}$depths] - $top, $row_height)}]
  set band [expr {max($row_height, sqrt(3.0 * $span * $width / $count))}]
  set bands {}
  foreach record $records {
    dict lappend bands [expr {int(([lindex $record 2] - $top) / $band)}] $record
  }
  set order {}
  set forward 1
  foreach index [lsort -integer [expr {$outward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    set members [lsort -index 1 -real [expr {$forward ? "-increasing" : "-decreasing"}] [dict get $bands $index]]
    lappend order {*}[lmap record $members {lindex $record 0}]
    set forward [expr {!$forward}]
  }
  return $order
}

set start 0
set chains {}
set slot 0
foreach entry $chain_along {
  lassign $entry c along in_first
  set length [expr {$base + ($slot < $extra ? 1 : 0)}]
  set first_half [expr {($length + 1) / 2}]
  set columns [list [lrange $records $start [expr {$start + $first_half - 1}]] \
    [lrange $records [expr {$start + $first_half}] [expr {$start + $length - 1}]]]
  if {!$in_first} {
    set columns [lreverse $columns]
  }
  dict set chains $c [concat [scan_serpentine [lindex $columns 0] 1] [scan_serpentine [lindex $columns 1] 0]]
  incr start $length
  incr slot
}

# Stitching
proc scan_output_net {inst} {
  set output [lindex [scan_signal_terms [$inst getMaster] OUTPUT] 0]
  set iterm [$inst findITerm $output]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$output"]
    $iterm connect $net
  }
  return $net
}

# The smallest usable buffer in a library, for a scan output port without one
proc scan_port_buffer {lib} {
  set best ""
  foreach master [$lib getMasters] {
    if {[$master isBlock] || [$master isSequential] || [llength [scan_signal_terms $master INPUT]] != 1} {
      continue
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer] || [get_property $cell dont_use]} {
      continue
    }
    if {$best eq "" || [$master getWidth] < [$best getWidth]} {
      set best $master
    }
  }
  if {$best eq ""} {
    error "no usable buffer in [$lib getName]"
  }
  return $best
}

set ties {}
set wire_total 0.0
set report_rows {}
dict for {c order} $chains {
  set port [expr {$first_port + $c}]
  set in_bterm [$block findBTerm "scan_in\[$port\]"]
  set out_bterm [$block findBTerm "scan_out\[$port\]"]

  # chain input
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_bterm connect $net
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set se [$inst findITerm SE]
    if {[$se getNet] eq "NULL" || [lsearch [scan_ports_through_repeaters [$se getNet] INPUT] scan_en] < 0} {
      $se disconnect
      $se connect $scan_enable
    }
    set net [scan_output_net $inst]
  }

  # chain output: the tie-off behind the port gives way to the last register
  set last [lindex $order end]
  set port_net [$out_bterm getNet]
  set feed ""
  set probe $port_net
  while {$probe ne "NULL"} {
    set driver [scan_driver $probe]
    if {$driver eq ""} {
      break
    }
    set driver_master [[$driver getInst] getMaster]
    if {[scan_is_tie $driver_master]} {
      lappend ties [$driver getInst]
      break
    }
    if {![scan_is_repeater $driver_master]} {
      error "scan_out\[$port\] is driven by [[$driver getInst] getName] ([$driver_master getName]), not a tie-off"
    }
    set feed [[$driver getInst] findITerm [lindex [scan_signal_terms $driver_master INPUT] 0]]
    set probe [$feed getNet]
  }
  if {$feed ne ""} {
    $feed disconnect
    $feed connect $net
  } else {
    if {[set driver [scan_driver $port_net]] ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [scan_port_buffer [[$last getMaster] getLib]] "scan_out_buffer_$port"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm [lindex [scan_signal_terms [$buffer getMaster] INPUT] 0]] connect $net
    [$buffer findITerm [lindex [scan_signal_terms [$buffer getMaster] OUTPUT] 0]] connect $port_net
  }

  # scan wire estimate, ports included
  set points {}
  if {[dict exists $port_location "scan_in\[$port\]"]} {
    lappend points [dict get $port_location "scan_in\[$port\]"]
  }
  foreach inst $order {
    lappend points [scan_location $inst]
  }
  if {[dict exists $port_location "scan_out\[$port\]"]} {
    lappend points [dict get $port_location "scan_out\[$port\]"]
  }
  set wire 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set wire_total [expr {$wire_total + $wire}]
  lappend report_rows [list $port [llength $order] [expr {[llength $order] % 2 ? "inverted" : "true"}] $wire \
    [[lindex $order 0] getName] [$last getName]]
}

# Tie-offs left without loads
foreach tie [lsort -unique $ties] {
  set loads 0
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set tie_net [$iterm getNet]
      set loads [expr {[llength [$tie_net getITerms]] - 1 + [llength [$tie_net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    set tie_net [[$tie findITerm [lindex [scan_signal_terms [$tie getMaster] OUTPUT] 0]] getNet]
    odb::dbInst_destroy $tie
    if {$tie_net ne "NULL"} {
      odb::dbNet_destroy $tie_net
    }
  }
}

# Report
set report_dir [expr {[info exists out] ? $out : "build/$design"}]
file mkdir $report_dir
set report [open $report_dir/scan_chains.rpt w]
puts $report "scan chains of $design: [llength $chained] registers in $chain_count chains, ports on the $side edge"
puts $report "main clock root: $main_root"
dict for {root count} $roots {
  puts $report [format "  clock root %-40s %6d scan flops" $root $count]
}
puts $report ""
puts $report [format "%-6s %7s %-9s %9s  %s" port length polarity wire_um "first -> last"]
foreach row $report_rows {
  lassign $row port length polarity wire first last
  puts $report [format "%-6d %7d %-9s %9.1f  %s -> %s" $port $length $polarity $wire $first $last]
}
set lengths [lmap row $report_rows {lindex $row 1}]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
puts $report [format "mean %.2f, shortest %d, longest %d, scan wire %.0f um" $mean \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $wire_total]
puts $report ""
puts $report "registers left out of the chains: [llength $excluded]"
foreach entry $excluded {
  puts $report "  [lindex $entry 0]: [lindex $entry 1]"
}
dict for {master count} $tie_masters {
  puts $report "  SE and SI tied low by $count $master"
}
close $report
puts "scan chains stitched: [llength $chained] registers in $chain_count chains, lengths [lsort -integer -unique $lengths], [llength $excluded] left out"

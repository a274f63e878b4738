# Clock latency of the top's register leaves and of hardened blocks, at SS with late derates

proc late_arrival {pin} {
  sta::find_timing_cmd 0
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# mean of the view's shortest and longest clock path to a register, with the late derate
proc view_insertion {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$lib_file has no $type"
    }
    lappend values $value
  }
  return [expr {1.05 * ([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc balance_block_latency {buffer} {
  global design_blocks
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_name [get_lib_cells -of_objects $cell]] in $design_blocks} {
      continue
    }
    set sum [expr {$sum + [late_arrival $pin]}]
    incr count
  }
  set target [expr {$sum / $count}]
  puts [format "top registers: %d, mean late arrival at SS %.1f ps" $count $target]

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set view [[$inst getMaster] getName]
    if {$view ni $design_blocks} {
      continue
    }
    set name [$inst getName]
    set insertion [view_insertion build/$view/final/${view}_SS.lib]
    set added 0
    while {1} {
      set clock_pin [get_pins $name/clk]
      set arrival [expr {[late_arrival $clock_pin] + $insertion}]
      if {$arrival > $target - 12.0 || $added >= 8} {
        break
      }
      set box [[$block findITerm $name/clk] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $buffer -load_pins [list $clock_pin] -location [list $x $y] \
        -buffer_name ${name}_clock_delay$added -net_name ${name}_clock_delay$added
      estimate_parasitics -placement
      incr added
    }
    puts [format "%s: registers at %.1f ps after %d buffers" $name $arrival $added]
  }
}

# Register leaves
# The tree builder left the top's registers in the west 80 to 90 ps after those in the middle
# and the east, where its branches detour around the partitions, and the port registers on the
# detector side stood up to 83 ps after the mean. Each leaf driver whose registers come early
# gets buffers ahead of it, until its registers meet the 95th percentile of all of them.
proc balance_register_leaves {buffer} {
  global design_blocks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # registers by the cell that drives their clock pin
  set leaves {}
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_name [get_lib_cells -of_objects $cell]] in $design_blocks} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set arrival [late_arrival $pin]
    lappend arrivals $arrival
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $arrival
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {int(0.95 * ([llength $arrivals] - 1))}]]
  puts [format "top registers: %d, late arrival at SS %.1f to %.1f ps, target %.1f ps" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $target]

  # one buffer's delay, from a trial on the earliest leaf that is a buffer
  set step 0.0
  set inserted 0
  set plan {}
  dict for {leaf values} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set master [get_name [get_lib_cells -of_objects [get_cells $leaf]]]
    if {![string match BUF* $master]} {
      continue
    }
    if {$target - $mean > 20.0} {
      lappend plan [list $leaf [expr {$target - $mean}]]
    }
  }
  set plan [lsort -real -decreasing -index 1 $plan]
  foreach entry $plan {
    lassign $entry leaf deficit
    set input [get_pins $leaf/A]
    set db_inst [sta::sta_to_db_inst [get_cells $leaf]]
    lassign [$db_inst getLocation] x y
    if {$step == 0.0} {
      set before [late_arrival $input]
      insert_buffer -buffer_cell $buffer -load_pins [list $input] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${leaf}_skew0 -net_name ${leaf}_skew0
      estimate_parasitics -placement
      set step [expr {[late_arrival $input] - $before}]
      puts [format "one %s adds %.1f ps at SS" $buffer $step]
      set count [expr {max(0, int(round($deficit / $step)) - 1)}]
      set first 1
      incr inserted
    } else {
      set count [expr {int(round($deficit / $step))}]
      set first 0
    }
    for {set i $first} {$i < $first + $count} {incr i} {
      insert_buffer -buffer_cell $buffer -load_pins [list [get_pins $leaf/A]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${leaf}_skew$i -net_name ${leaf}_skew$i
      incr inserted
    }
  }
  estimate_parasitics -placement
  set arrivals {}
  dict for {leaf values} $leaves {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/Y]] -filter "direction == input"] {
      lappend arrivals [late_arrival $pin]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "%d buffers ahead of %d leaves; registers now %.1f to %.1f ps" $inserted [llength $plan] \
    [lindex $arrivals 0] [lindex $arrivals end]]
}

# Clock roots of a level with hardened blocks
# Left to itself the tree builder balances the group muxes' inputs against the registers and
# then pads one branch by 300 ps to meet the other (runs/top_clock_tree.rst). The top's
# registers on the root clock, and each group's own registers behind its mux, therefore move
# behind a root buffer of their own, so that each mux drives only its two partitions. The
# builder then builds separate trees below those roots and below the muxes, and the two
# procedures above balance them. BUFx16f is not among the tree's buffers, which the builder
# would take for a finished tree.
proc split_clock_roots {buffer root_mux group_muxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set register_nets {}
  set mux_nets {}
  foreach driver [concat [list $root_mux] $group_muxes] {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver/Y]] -filter "direction == input"] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {![regexp {^(u_layer|u_clock_ctrl\.u_(root_mux|group_mux|chain_gate))} $cell]} {
        lappend loads $pin
      }
    }
    set mux [sta::sta_to_db_inst [get_cells $driver]]
    if {$driver ne $root_mux} {
      lappend mux_nets [[[$mux findITerm Y] getNet] getName]
    }
    if {[llength $loads] == 0} {
      continue
    }
    lassign [$mux getLocation] x y
    set name [string map {. _} $driver]_registers
    keeping_sizes {insert_buffer -buffer_cell $buffer -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${name}_root -net_name $name}
    set root [sta::sta_to_db_inst [lindex [get_cells ${name}_root*] 0]]
    lappend register_nets [[[$root findITerm Y] getNet] getName]
    puts "[llength $loads] registers of $driver behind their own root"
  }
  return [concat $register_nets $mux_nets]
}

# The tree builder takes a root buffer outside its buffer list for a clock gate, may clone it to
# split its sinks, and can leave the clone's input unconnected. Each such clone gets the input
# net of the cell it was cloned from.
proc connect_root_clones {} {
  set block [ord::get_db_block]
  set mended 0
  foreach inst [$block getInsts] {
    if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} {
      continue
    }
    set original [$block findInst $original_name]
    if {$original eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        set source [$original findITerm [[$iterm getMTerm] getName]]
        $iterm connect [$source getNet]
        incr mended
      }
    }
  }
  puts "$mended clone inputs connected"
}

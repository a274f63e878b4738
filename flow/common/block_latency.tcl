# Clock latency of hardened blocks against the level's own registers, at SS with late derates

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

# Scan enable tree by location

# repair_design buffers a net with thousands of loads along its Steiner tree, so at the top the
# deepest SE pin sat 23 repeaters behind the port (run T9) and capture missed setup from
# scan_en by 0.88 ns at SS. These procs take those repeaters out and build a tree of clusters
# instead: leaf buffers over nearby loads, branch buffers over nearby leaves, and repeaters on
# the long wires left from the port buffer.

# Repeaters behind the port buffer, the loads that they reach and the deepest load's depth
proc scan_enable_tree {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set root ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match ${port}_port_buffer* [[$iterm getInst] getName]]} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal]} {
          set root [$pin getNet]
        }
      }
    }
  }
  if {$root eq ""} {
    error "$port has no port buffer"
  }
  set repeaters {}
  set loads {}
  set depth 0
  set front [list [list $root 0]]
  while {[llength $front] > 0} {
    set front [lassign $front item]
    lassign $item net level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]} {
        lappend repeaters $inst
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend front [list [$pin getNet] [expr {$level + 1}]]
          }
        }
      } else {
        lappend loads $iterm
        set depth [expr {max($depth, $level)}]
      }
    }
  }
  return [list $root $repeaters $loads $depth]
}

proc iterm_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# One buffer over each group of at most $size loads in a square of $bin um, at their centroid.
# Returns the new buffers' input terminals.
proc cluster_loads {iterms bin size cell prefix} {
  set block [ord::get_db_block]
  set bins [dict create]
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    dict lappend bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] [list $x $y $iterm]
  }
  set inputs {}
  set count 0
  foreach key [lsort [dict keys $bins]] {
    set members [lsort -real -index 0 [dict get $bins $key]]
    set groups [expr {([llength $members] + $size - 1) / $size}]
    set per [expr {([llength $members] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $members]} {incr first $per} {
      set group [lrange $members $first [expr {$first + $per - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach member $group {
        lassign $member x y iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set name ${prefix}_[incr count]
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name $name \
        -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      # insert_buffer appends a number to the name, so the buffer is found from its first load.
      set buffer ""
      foreach pin [[[lindex $group 0 2] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
          set buffer [$pin getInst]
        }
      }
      if {$buffer eq "" || ![string match ${name}* [$buffer getName]]} {
        error "insert_buffer made no $name"
      }
      foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
    }
  }
  puts "$prefix: $count buffers ($cell) over [llength $iterms] loads"
  return $inputs
}

# The joined net loses its wires and guides, if any: with them in place an incremental global
# route stops with GRT-0703 on it. Returns the names of the repeaters removed.
proc remove_scan_enable_repeaters {port} {
  lassign [scan_enable_tree $port] root repeaters loads depth
  puts "$port tree before: [llength $repeaters] repeaters, [llength $loads] loads, deepest load $depth repeaters down"
  set removed [lmap inst $repeaters {$inst getName}]
  # remove_buffers with no argument strips every buffer in the design, the clock tree too. It
  # also keeps a buffer that drives an untouchable cell (the stagger chain's gates).
  if {[llength $removed] > 0} {
    keeping_sizes [list remove_buffers {*}[lmap name $removed {get_cells $name}]]
  }
  lassign [scan_enable_tree $port] root left loads depth
  if {[llength $left] > 0 || $depth > 0} {
    error "$port still has [llength $left] repeaters after their removal"
  }
  if {[$root getWire] ne "NULL"} {
    odb::dbWire_destroy [$root getWire]
  }
  $root clearGuides
  return $removed
}

# Levels are {bin size cell} from the leaves up.
proc build_scan_enable_tree {port levels} {
  lassign [scan_enable_tree $port] root repeaters loads depth
  set level 0
  foreach spec $levels {
    lassign $spec bin size cell
    set loads [cluster_loads $loads $bin $size $cell ${port}_tree[incr level]]
  }
}

# Long connections
# The placer can split a delay line across the spine, so that a delay cell drives a long wire
# past its slew limit (159 um between two cells of u_step3 in run T10), and the scan enable
# tree's upper levels span the block. Each load further than $limit um from its driver gets a
# chain of evenly spaced repeaters of its own, which only lengthens the stagger. Returns the
# repeaters' names.
proc repeat_long_loads {insts limit cell prefix} {
  set added {}
  set count 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [iterm_location $iterm] x0 y0
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        lassign [iterm_location $load] x1 y1
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $limit} {
          continue
        }
        set steps [expr {int(ceil($distance / $limit))}]
        # from the load back to the driver, each repeater driving the one after it
        set target $load
        for {set k [expr {$steps - 1}]} {$k >= 1} {incr k -1} {
          set name ${prefix}_[incr count]
          set share [expr {double($k) / $steps}]
          insert_buffer -buffer_cell $cell -buffer_name $name -net_name $name \
            -load_pins [get_pins [[$target getInst] getName]/[[$target getMTerm] getName]] \
            -location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
          set repeater ""
          foreach pin [[$target getNet] getITerms] {
            if {[$pin isOutputSignal]} {
              set repeater [$pin getInst]
            }
          }
          if {$repeater eq ""} {
            error "insert_buffer made no $name"
          }
          lappend added [$repeater getName]
          foreach pin [$repeater getITerms] {
            if {[$pin isInputSignal]} {
              set target $pin
            }
          }
        }
        puts [format "%s to %s: %.1f um, %d repeaters" [$inst getName] [[$load getInst] getName] $distance [expr {$steps - 1}]]
      }
    }
  }
  return $added
}

proc instances_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# the port buffer and the tree's buffers above the leaves
proc scan_enable_drivers {port} {
  lassign [scan_enable_tree $port] root repeaters loads depth
  set drivers {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set drivers [list [$iterm getInst]]
    }
  }
  foreach inst $repeaters {
    if {![string match ${port}_tree1_* [$inst getName]]} {
      lappend drivers $inst
    }
  }
  return $drivers
}

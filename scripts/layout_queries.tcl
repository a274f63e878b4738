# Database queries shared by the floorplan and layout checks

set failures 0
set results {}
proc result {name ok detail} {
  global failures results
  set line [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name [string trimright $detail]]
  puts $line
  lappend results $line
  if {!$ok} {
    incr failures
  }
}

proc open_block {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc limit {level key} {
  set file [open signoff/$level.limits.toml]
  set text [read $file]
  close $file
  if {![regexp "\\n$key = \"(\[^\"\]*)\"" $text -> value]} {
    error "signoff/$level.limits.toml has no $key"
  }
  return $value
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

proc is_fill {master} {
  return [string match FILLER* [$master getName]]
}

# utilization: cells, taps and macros over the core, fill aside
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_fill $master]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {$area / (double([$core dx]) * [$core dy])}]
}

# the edge that each signal pin touches
proc pin_edge {block bterm} {
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# Signal pins off their edge. Rules are pairs of name pattern and edge, and the first match counts.
proc pins_off_edge {block rules} {
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted none
    foreach {pattern edge} $rules {
      if {[string match $pattern $name]} {
        set wanted $edge
        break
      }
    }
    set edge [pin_edge $block $bterm]
    if {$edge ne $wanted} {
      lappend wrong "$name ($edge)"
    }
  }
  return $wrong
}

proc layer_number {name} {
  regexp {^M([0-9]+)$} $name -> number
  return $number
}

# partition outlines in the top, by layer
proc partition_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_layer([0-9]+)$} [$inst getName] -> layer] && [[$inst getMaster] isBlock]} {
      dict set boxes $layer [$inst getBBox]
    }
  }
  return $boxes
}

# Plain channels, in both rows: the edge strips and the channels between columns 0 and 1 and
# columns 2 and 3. The centre bay and the spine are the top's logic regions.
proc plain_channels {block boxes} {
  set die [$block getDieArea]
  set widths {}
  foreach row {0 1} {
    set first [expr {4 * $row}]
    set west [dict get $boxes $first]
    set east [dict get $boxes [expr {$first + 3}]]
    lappend widths "west edge strip, row $row" [um $block [expr {[$west xMin] - [$die xMin]}]]
    foreach column {0 2} {
      set left [dict get $boxes [expr {$first + $column}]]
      set right [dict get $boxes [expr {$first + $column + 1}]]
      lappend widths "channel $column-[expr {$column + 1}], row $row" [um $block [expr {[$right xMin] - [$left xMax]}]]
    }
    lappend widths "east edge strip, row $row" [um $block [expr {[$die xMax] - [$east xMax]}]]
  }
  set south 0
  set north 0
  for {set column 0} {$column < 4} {incr column} {
    set south [expr {max($south, [[dict get $boxes $column] yMin] - [$die yMin])}]
    set north [expr {max($north, [$die yMax] - [[dict get $boxes [expr {4 + $column}]] yMax])}]
  }
  lappend widths "south edge strip" [um $block $south] "north edge strip" [um $block $north]
  return $widths
}

# the monitor keep-out, centred on the south edge of the die
proc keepout_box {block} {
  global plan_keepout_width plan_keepout_height
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x1 [expr {round(([$die xMin] + [$die xMax]) / 2.0 - $plan_keepout_width * $dbu / 2)}]
  set x2 [expr {$x1 + round($plan_keepout_width * $dbu)}]
  set y1 [$die yMin]
  set y2 [expr {$y1 + round($plan_keepout_height * $dbu)}]
  return [list $x1 $y1 $x2 $y2]
}

# A via counts on the layers it joins, so a via up from the highest kept layer is inside too.
proc via_bottom_level {tech_via block_via} {
  set via [expr {$tech_via ne "NULL" ? $tech_via : $block_via}]
  return [[$via getBottomLayer] getRoutingLevel]
}

# Shapes on routing layers up to top_level that overlap a box, by kind: cells (fill cells and
# partitions too), signal wires and vias, supply wires and vias, pins and metal fill. Each kind
# holds a description of every shape found.
proc shapes_inside {block x1 y1 x2 y2 top_level} {
  set found [dict create cells {} signal_wires {} signal_vias {} supply_wires {} supply_vias {} pins {} fill {}]

  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      dict lappend found cells [$inst getName]
    }
  }

  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {![overlaps $shape $x1 $y1 $x2 $y2]} {
            continue
          }
          if {[$shape isVia]} {
            if {[via_bottom_level [$shape getTechVia] [$shape getVia]] <= $top_level} {
              dict lappend found signal_vias [$net getName]
            }
          } elseif {[[$shape getTechLayer] getRoutingLevel] <= $top_level} {
            dict lappend found signal_wires "[$net getName] [[$shape getTechLayer] getName]"
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![overlaps $box $x1 $y1 $x2 $y2]} {
          continue
        }
        if {[$box isVia]} {
          if {[via_bottom_level [$box getTechVia] [$box getBlockVia]] <= $top_level} {
            dict lappend found supply_vias [$net getName]
          }
        } elseif {[[$box getTechLayer] getRoutingLevel] <= $top_level} {
          dict lappend found supply_wires "[$net getName] [[$box getTechLayer] getName]"
        }
      }
    }
  }

  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box $x1 $y1 $x2 $y2] && [[$box getTechLayer] getRoutingLevel] <= $top_level} {
          dict lappend found pins "[$bterm getName] [[$box getTechLayer] getName]"
        }
      }
    }
  }

  foreach fill [$block getFills] {
    set layer [$fill getTechLayer]
    if {[overlaps [$fill getRect] $x1 $y1 $x2 $y2] && [$layer getRoutingLevel] <= $top_level} {
      dict lappend found fill [$layer getName]
    }
  }
  return $found
}

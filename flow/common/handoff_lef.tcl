# Hand-off LEF of the block: outline, signal pins, the supply mesh and bump landings as pins, and
# obstructions that leave the keep-out open

source flow/common/load.tcl
read_db $out/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc box_um {box} {
  return [lmap value $box {um $value}]
}

proc rect_line {box} {
  return "        RECT [join [box_um $box] { }] ;"
}

# The outline less a set of boxes, as rectangles: the cuts' edges split the outline into a grid,
# and the free cells of each band are joined along it.
proc free_boxes {outline boxes} {
  lassign $outline left bottom right top
  set xs [list $left $right]
  set ys [list $bottom $top]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs [expr {max($left, min($right, $x1))}] [expr {max($left, min($right, $x2))}]
    lappend ys [expr {max($bottom, min($top, $y1))}] [expr {max($bottom, min($top, $y2))}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set free {}
  for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    set y1 [lindex $ys $row]
    set y2 [lindex $ys [expr {$row + 1}]]
    set run_start ""
    for {set column 0} {$column < [llength $xs]} {incr column} {
      set covered 1
      if {$column < [llength $xs] - 1} {
        set x1 [lindex $xs $column]
        set x2 [lindex $xs [expr {$column + 1}]]
        set covered 0
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2
          if {$bx1 <= $x1 && $bx2 >= $x2 && $by1 <= $y1 && $by2 >= $y2} {
            set covered 1
            break
          }
        }
      }
      if {!$covered && $run_start eq ""} {
        set run_start [lindex $xs $column]
      } elseif {$covered && $run_start ne ""} {
        lappend free [list $run_start $y1 [lindex $xs $column] $y2]
        set run_start ""
      }
    }
  }
  # join equal runs of neighbouring bands
  set joined {}
  foreach box [lsort -integer -index 1 [lsort -integer -index 0 $free]] {
    lassign $box x1 y1 x2 y2
    set merged 0
    for {set index 0} {$index < [llength $joined]} {incr index} {
      lassign [lindex $joined $index] jx1 jy1 jx2 jy2
      if {$jx1 == $x1 && $jx2 == $x2 && $jy2 == $y1} {
        lset joined $index [list $jx1 $jy1 $jx2 $y2]
        set merged 1
        break
      }
    }
    if {!$merged} {
      lappend joined $box
    }
  }
  return $joined
}

# supply straps on the mesh layers
set mesh_layers {M8 M9}
set straps [dict create]
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    error "$out/final.odb has no net $net"
  }
  foreach layer $mesh_layers {
    set boxes {}
    foreach swire [$db_net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
          lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    if {[llength $boxes] == 0} {
      error "$net has no strap on $layer"
    }
    dict set straps $net $layer $boxes
  }
}

# Bumps
# A 50 um grid with one bump at the die's centre, VDD where the column and row indices from the
# centre add up to an even number, pads 16 um square, as the IR analyses take them
# (scripts/bump_sources.tcl). A bump's landing is every M9 strap of its net under its pad.
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set pad_half [expr {round(8.0 * $dbu)}]
set bump_pitch $pdn_bump_pitch
set columns [expr {int(floor(($die_width / 2 - 8.0) / $bump_pitch))}]
set rows [expr {int(floor(($die_height / 2 - 8.0) / $bump_pitch))}]
set landings [dict create VDD {} VSS {}]
for {set column -$columns} {$column <= $columns} {incr column} {
  for {set row -$rows} {$row <= $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {round(($die_width / 2 + $column * $bump_pitch) * $dbu)}]
    set y [expr {round(($die_height / 2 + $row * $bump_pitch) * $dbu)}]
    set pad [list [expr {$x - $pad_half}] [expr {$y - $pad_half}] [expr {$x + $pad_half}] [expr {$y + $pad_half}]]
    set pieces {}
    foreach strap [dict get $straps $net M9] {
      lassign $strap sx1 sy1 sx2 sy2
      if {$sx1 >= [lindex $pad 0] && $sx2 <= [lindex $pad 2] && $sy1 <= [lindex $pad 1] && $sy2 >= [lindex $pad 3]} {
        lappend pieces [list $sx1 [lindex $pad 1] $sx2 [lindex $pad 3]]
      }
    }
    if {[llength $pieces] == 0} {
      error "the $net bump at ([um $x], [um $y]) has no $net strap under its pad"
    }
    dict lappend landings $net $pieces
  }
}

# Keep-out
# The floorplan's routing obstructions at the south edge, one box on each of M1 to M7
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ni $keepout_layers} {
    continue
  }
  dict lappend keepout [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer $keepout_layers {
  if {![dict exists $keepout $layer]} {
    error "no keep-out obstruction on $layer"
  }
}
set keepout_box [lindex [dict get $keepout M1] 0]
foreach layer $keepout_layers {
  if {[dict get $keepout $layer] ne [list $keepout_box]} {
    error "the keep-out on $layer is [dict get $keepout $layer], on M1 $keepout_box"
  }
}

# LEF
file mkdir build/handoff
set lef_path build/handoff/$design_top.lef
set lef [open $lef_path w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design_top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design_top 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

# signal pins, with their edges for the pin report
set pin_rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$bterm getName]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [$bterm getSigType] ;"
  set shapes 0
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      puts $lef "      LAYER $layer ;"
      puts $lef [rect_line $rect]
      incr shapes
      lassign $rect x1 y1 x2 y2
      if {$x1 == [$die xMin]} {
        lappend pin_rows [list west [um [expr {($y1 + $y2) / 2}]] $layer $name]
      } elseif {$x2 == [$die xMax]} {
        lappend pin_rows [list east [um [expr {($y1 + $y2) / 2}]] $layer $name]
      } elseif {$y2 == [$die yMax]} {
        lappend pin_rows [list north [um [expr {($x1 + $x2) / 2}]] $layer $name]
      } elseif {$y1 == [$die yMin]} {
        lappend pin_rows [list south [um [expr {($x1 + $x2) / 2}]] $layer $name]
      } else {
        error "$name has a shape off the die's edges at [box_um $rect]"
      }
    }
    puts $lef "    END"
  }
  if {$shapes == 0} {
    error "$name has no pin shape"
  }
  puts $lef "  END $name"
}

# Supply pins: one port for each bump that lands on the net, then its whole M8 and M9 mesh.
foreach net {VDD VSS} use {POWER GROUND} {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  foreach pieces [dict get $landings $net] {
    puts $lef "    PORT\n      CLASS BUMP ;\n      LAYER M9 ;"
    foreach piece $pieces {
      puts $lef [rect_line $piece]
    }
    puts $lef "    END"
  }
  puts $lef "    PORT"
  foreach layer $mesh_layers {
    puts $lef "      LAYER $layer ;"
    foreach strap [dict get $straps $net $layer] {
      puts $lef [rect_line $strap]
    }
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

# Obstructions: M1 to M7 everywhere but the keep-out, M8 and M9 everywhere but the mesh
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts $lef "  OBS"
foreach layer $keepout_layers {
  puts $lef "      LAYER $layer ;"
  foreach box [free_boxes $outline [list $keepout_box]] {
    puts $lef [rect_line $box]
  }
}
foreach layer $mesh_layers {
  puts $lef "      LAYER $layer ;"
  foreach box [free_boxes $outline [concat [dict get $straps VDD $layer] [dict get $straps VSS $layer]]] {
    puts $lef [rect_line $box]
  }
}
puts $lef "  END"
puts $lef "END $design_top\n\nEND LIBRARY"
close $lef

# pin report: every signal pin by edge, in order along it (west and east from south to north,
# north from west to east)
set report [open build/handoff/${design_top}_pins.rpt w]
puts $report [format "%-6s %10s  %-6s %s" edge "at um" layer pin]
foreach edge {west north east south} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $pin_rows $edge]] {
    puts $report [format "%-6s %10s  %-6s %s" {*}$row]
  }
}
close $report

puts "$lef_path: [llength $pin_rows] signal pin shapes,\
  [llength [dict get $landings VDD]] VDD and [llength [dict get $landings VSS]] VSS bumps,\
  keep-out [box_um $keepout_box] open on M1 to M7"

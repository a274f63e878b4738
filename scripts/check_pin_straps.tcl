# The top's signal pins keep clear of the power straps on their own layer.
# env PIN_STRAP_DB (default build/pnt_top/pdn.odb), PIN_STRAP_GAP in um (default 0.15)
# A pin shape closer than the gap to a strap of its layer fails the check, as does a database
# with no signal pins or no straps.
source flow/common/kit.tcl
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs] {
  read_lef $lef
}
read_lef build/pnt_layer/pnt_layer.lef
set db_file [expr {[info exists ::env(PIN_STRAP_DB)] ? $::env(PIN_STRAP_DB) : "build/pnt_top/pdn.odb"}]
set gap [expr {[info exists ::env(PIN_STRAP_GAP)] ? $::env(PIN_STRAP_GAP) : 0.15}]
if {![file exists $db_file]} {
  puts "PIN STRAPS FAIL: $db_file does not exist"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {$gap * $dbu}]

set straps [dict create]
set strap_count 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr strap_count
    }
  }
}
set shapes 0
set failures {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {![dict exists $straps $layer]} {
        continue
      }
      foreach strap [dict get $straps $layer] {
        lassign $strap x0 y0 x1 y1
        set dx [expr {max(0, max($x0 - [$box xMax], [$box xMin] - $x1))}]
        set dy [expr {max(0, max($y0 - [$box yMax], [$box yMin] - $y1))}]
        if {max($dx, $dy) < $limit} {
          lappend failures [format "%s on %s at %.3f %.3f is %.3f um from a strap" [$bterm getName] $layer \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {max($dx, $dy) / double($dbu)}]]
          break
        }
      }
    }
  }
}
puts "$db_file: $shapes signal pin shapes, $strap_count strap shapes, [llength $failures] pins within $gap um of a strap"
foreach line [lrange $failures 0 19] {
  puts "  $line"
}
if {$shapes == 0 || $strap_count == 0} {
  puts "PIN STRAPS FAIL: nothing to judge"
  exit 1
}
if {[llength $failures] > 0} {
  puts "PIN STRAPS FAIL"
  exit 1
}
puts "PIN STRAPS PASS"

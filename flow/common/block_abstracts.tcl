# Hardened blocks' abstracts
# A level is placed on each block's abstract from the block's placed database, which leaves
# 0.144 um more of the block's outer edge open on M1 to M6 than the routed block's abstract
# does, and lacks the SLVT implant layers. The tree stage and the ECO add the routed abstract's
# obstructions to the master, so that the routers work against them. odb cannot remove a
# master's box, so the earlier boxes stay, each inside a new one.
proc lef_obstructions {file macro} {
  set boxes {}
  set in_macro 0
  set in_obs 0
  set layer ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "MACRO"} {
      set in_macro [expr {[lindex $words 1] eq $macro}]
    } elseif {$in_macro && [lindex $words 0] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [lindex $words 0] eq "END"} {
      set in_obs 0
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$in_obs && [lindex $words 0] eq "RECT"} {
      lappend boxes [list $layer {*}[lrange $words 1 4]]
    }
  }
  close $channel
  return $boxes
}

proc add_routed_obstructions {} {
  global design_blocks
  set tech [[ord::get_db] getTech]
  set tech_dbu [$tech getDbUnitsPerMicron]
  foreach block $design_blocks {
    set master [[ord::get_db] findMaster $block]
    set present {}
    foreach box [$master getObstructions] {
      lappend present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set boxes [lef_obstructions build/$block/final/$block.lef $block]
    if {[llength $boxes] == 0} {
      error "build/$block/final/$block.lef has no obstructions for $block"
    }
    set added 0
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $tech_dbu)}}]
      if {[lsearch -exact $present [list $layer {*}$rect]] < 0} {
        odb::dbBox_create $master [$tech findLayer $layer] {*}$rect
        incr added
      }
    }
    puts "$block: $added obstructions added from its routed abstract"
  }
}

# Strips along each block's pin edge, outside it, on M2 and M3
# The router runs top nets on the last M2 track below a partition's spine edge (21 nm from
# it) and rises to M3 there, where the via's M3 pad ends 16 nm short of the partition's M3
# obstruction: two such markers outlived T14's route and both ECO rounds, and the third round
# (run T14h2) made new ones beside its marker blockages (runs/top_eco3.rst). No row or rail
# lies within 1.1 um of the edge, and the pins are on M5 and M6, so a strip of 60 nm along
# the whole edge takes only those tracks.
proc add_pin_edge_strips {} {
  global design_blocks
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set depth 60
  set made 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $design_blocks} {
      continue
    }
    set box [$inst getBBox]
    # the pin edge is the master's top edge, at the instance's top unless it is mirrored in y
    if {[$inst getOrient] in {MX R180}} {
      set y1 [expr {[$box yMin] - $depth}]
      set y2 [$box yMin]
    } else {
      set y1 [$box yMax]
      set y2 [expr {[$box yMax] + $depth}]
    }
    foreach level {2 3} {
      odb::dbObstruction_create $block [$tech findRoutingLayer $level] [$box xMin] $y1 [$box xMax] $y2
      incr made
    }
  }
  puts "$made routing blockages along the blocks' pin edges"
}

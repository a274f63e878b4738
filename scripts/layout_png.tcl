# Instance boxes of a database, for the placement picture (env DB, BOXES)

read_db $::env(DB)

set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind other
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isEndCap] || [string match "TAP*" [$master getName]]} {
    set kind tap
  } elseif {[$master isFiller]} {
    continue
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[$inst isBlock] == 0 && [string match "*BUF*" [$master getName]] && [$inst getSourceType] == "TIMING"} {
    set kind buffer
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out

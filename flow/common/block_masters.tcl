# The final database of a level with hardened blocks, read again from its DEF with each block's
# routed abstract as the block's master.
#
# A level is floorplanned on each block's abstract from the block's placed database
# (flow/common/block_abstracts.tcl). The tree stage adds the routed abstract's obstructions to
# that master, but odb cannot remove the earlier boxes, so the master of the routed database
# holds both sets. The level's views and its sign-off are read against the routed abstract,
# which must then be the master's exact LEF. The DEF keeps every instance, wire, via, special
# net, blockage and row; only the masters are read anew.

source flow/common/load.tcl

read_lef $kit_tech_lef
foreach lef [kit_cell_lefs] {
  read_lef $lef
}
foreach macro $design_macros {
  read_lef [kit_macro_lef $macro]
}
foreach block $design_blocks {
  read_lef build/$block/final/$block.lef
}
read_def $::env(FINAL_DEF)

# The DEF must give back what the database held.
set block [ord::get_db_block]
foreach {what count} [list instances [llength [$block getInsts]] nets [llength [$block getNets]]] {
  set expected $::env(FINAL_[string toupper $what])
  if {$count != $expected} {
    error "$::env(FINAL_DEF) gives $count $what, the database held $expected"
  }
}
foreach name $design_blocks {
  set master [[ord::get_db] findMaster $name]
  puts "$name: [llength [$master getObstructions]] obstructions, from build/$name/final/$name.lef"
}
write_db $::env(FINAL_ODB)

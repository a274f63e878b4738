# Fill, final checks, database, DEF, netlist and GDS

source flow/common/backend_load.tcl
# A level whose ECO left router markers finishes from the stage of further passes (FINISH_FROM,
# set by the Makefile for the top).
load_backend_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "eco"}]

# fill
# Every gap in every row is filled, and the one-site filler closes the narrowest. Only plain
# fillers go in: decap added after routing can break spacing to the wires over it.
set fill_cells [lmap flavour $kit_flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]
log_step filler_placement
filler_placement [concat {*}$fill_cells]
global_connect

log_step checks
check_placement -verbose
source flow/common/supply_check.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/final_grid_$net.rpt
}

# Every site of every row must now hold a cell, a tap or a filler.
set block [ord::get_db_block]
set site_area 0
foreach row [$block getRows] {
  set site [$row getSite]
  set one_site [expr {[$site getWidth] * double([$site getHeight])}]
  set site_area [expr {$site_area + [$row getSiteCount] * $one_site}]
}
set covered 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set covered [expr {$covered + [$master getWidth] * double([$master getHeight])}]
  }
}
puts [format "rows covered by cells and fill: %.2f%%" [expr {100 * $covered / $site_area}]]
if {$covered < $site_area} {
  error [format "%.0f sites of the rows are left unfilled" [expr {($site_area - $covered) / $one_site}]]
}

log_step write
write_stage final
write_def $out/final.def
# Fill and taps carry no logic, so the hand-off netlist leaves them out.
write_verilog -remove_cells {FILLER* TAPCELL*} $out/final.v

# With hardened blocks, the final database is read again from the DEF, so that each block's
# master is exactly its routed abstract (flow/common/block_masters.tcl).
if {[llength $design_blocks] > 0} {
  log_step block_masters
  set block [ord::get_db_block]
  exec env FINAL_DEF=$out/final.def FINAL_ODB=$out/final.odb \
    FINAL_INSTANCES=[llength [$block getInsts]] FINAL_NETS=[llength [$block getNets]] \
    openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/common/block_masters.tcl \
    >@ stdout 2>@ stderr
}

# GDS
# KLayout reads the DEF with the platform's layer map and puts the kit's cell layouts in
# place of their LEF abstracts, so the cells stay instances. The SRAM has no layout and stays
# an empty abstract.
log_step stream
set lef_files [concat [list $kit_tech_lef] [kit_cell_lefs] [lmap macro $design_macros {kit_macro_lef $macro}] \
  [lmap block $design_blocks {expr {"build/$block/final/$block.lef"}}]]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $kit_dir/KLayout/asap7.lyt --output $out/final.lyt \
  --lef-files {*}$lef_files --reference-dir $out >@ stdout 2>@ stderr
set gds_files [lmap flavour $kit_flavours {expr {"$kit_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds"}}]
foreach block $design_blocks {
  lappend gds_files build/$block/final.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design_top -rd in_def=$out/final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$out/final.gds -rd tech_file=$out/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Fill and the ECO's flavour swaps change no wire, so the routed parasitics still hold.
foreach corner $backend_corners {
  read_spef -corner $corner $out/route.spef
}
report_backend_timing final

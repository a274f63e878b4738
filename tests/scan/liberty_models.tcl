# Simulation models of the kit cells from their Liberty functions
#   MODELS_OUT=file.v MODELS_SKIP="cell ..." yosys -c tests/scan/liberty_models.tcl

yosys -import
source flow/common/kit.tcl

foreach lib [kit_libs SS] {
  read_liberty -ignore_miss_func -overwrite $lib
}
set raw $::env(MODELS_OUT).raw
write_verilog -noattr $raw

# Each register output gets a clock-to-Q delay, so that registers behind clock buffers and
# clock gates, which switch a delta later, still take the old value.
set source [open $raw]
set text [read $source]
close $source
regsub -all {(always @\((?:posedge|negedge) [A-Za-z0-9_]+\)\n\s+[A-Za-z0-9_\\\[\]]+ <= )} $text {\1#10 } text

# Cells that have models of their own, and clock gates, whose Liberty state table is not read
set skip [split $::env(MODELS_SKIP)]
set models [open $::env(MODELS_OUT) w]
puts $models "`timescale 1ps/1ps"
set kept 0
foreach block [regexp -all -inline {module [^\n]*?\n.*?endmodule\n} $text] {
  regexp {^module ([A-Za-z0-9_]+)} $block -> name
  if {$name in $skip || [string match ICG* $name]} {
    continue
  }
  puts -nonewline $models $block
  incr kept
}
close $models
puts "cell models written: $kept"

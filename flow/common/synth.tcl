# Synthesis of one level: yosys -c flow/common/synth.tcl, with LEVEL in the environment

yosys -import

set level $::env(LEVEL)
set out build/$level
source flow/common/kit.tcl
source flow/$level/settings.tcl

# kit cells and macros as black boxes
set libs [kit_libs SS]
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}
foreach macro $design_macros {
  read_liberty -lib [kit_macro_lib $macro]
}

# RTL, as the level's design file lists it. A hardened block comes in as its timing view,
# and its own sources stay out.
proc design_files {level} {
  return [exec python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv\[1\]))\['files'\]))" designs/$level.json]
}
set sources [design_files $level]
foreach block $synth_blackboxes {
  read_liberty -lib build/$block/${block}_SS.lib
  set block_files [design_files $block]
  set sources [lmap file $sources {expr {$file in $block_files ? [continue] : $file}}]
}

# Every memory is a macro behind a wrapper, so arrays become registers. Some are written on
# several clocks, which yosys could not map as memories.
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories --top $design_top {*}$sources
hierarchy -check -top $design_top
setattr -unset init

# Kit cells written in the RTL (clock gates, muxes, delay cells) stay as they are.
setattr -set keep 1 t:*_ASAP7_75t_*

# hierarchy that we keep
synth -top $design_top -run :fine
foreach module $synth_keep_modules {
  setattr -mod -set keep_hierarchy 1 $module
}
flatten
opt_clean

# Generic gates: Kogge-Stone carries and no full-adder cells, and no early ABC pass, so that the
# final mapping sees the whole adder structure.
synth -top $design_top -run fine: -noabc -extra-map $kit_dir/../common/lcu_kogge_stone.v
opt -purge

# Registers keep their RTL names, which the equivalence proofs use.
splitnets
yosys rename -wire t:*DFF*

# flops: only those with a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR* ASYNC*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline [kit_libs SS L] *_SEQ_*] {*}$dont_use_args
opt
setundef -zero

# combinational mapping for delay
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set lib_args {}
foreach lib [kit_libs SS $synth_flavours] {
  lappend lib_args -liberty $lib
}
abc -script flow/common/abc.script -D $synth_abc_target_ps -constr $out/abc.constr {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

tee -o $out/synth_check.txt check
set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# ASAP7 views, read in place from the platform

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef

# LVT gives the flops and the clock buffers, so it comes first
set kit_flavours {L R SL}

proc kit_cell_lefs {} {
  global kit_dir kit_flavours
  set lefs {}
  foreach flavour $kit_flavours {
    lappend lefs $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $lefs
}

# corner is SS, TT or FF
proc kit_libs {corner {flavours {}}} {
  global kit_dir kit_flavours
  if {$flavours eq ""} {
    set flavours $kit_flavours
  }
  set libs {}
  foreach flavour $flavours {
    set vt ${flavour}VT
    foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_${part}_${vt}_${corner}_nldm_${date}
    }
  }
  return $libs
}

proc kit_macro_lef {name} {
  global kit_dir
  return $kit_dir/lef/$name.lef
}

# typical view only
proc kit_macro_lib {name} {
  global kit_dir
  return $kit_dir/lib/NLDM/$name.lib
}

# Scan flop substitution
# Synthesis maps every register to a DFFHQN, and each becomes the SDFH of the same drive and
# flavour (both have QN only). SE goes to the scan_en port. Chains are stitched after placement,
# so until then each SI reads its own QN.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Every register must now be a scan flop.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF|^SDFL} $name]} {
    error "[$inst getName] ($name) has no scan twin"
  }
}
puts "scan flops substituted: $swapped"

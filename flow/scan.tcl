# Scan flop replacement

# Every plain flop becomes its scan twin with SE on scan_en. SDFH has only QN, as DFFHQN, so the
# data polarity stays. Until the chains are stitched, each SI takes the flop's own QN.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> plain vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_flops $plain]_ASAP7_75t_$vt]

  # Keep the name and the nets
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr replaced
}
puts "Scan: $replaced flops replaced by scan flops"

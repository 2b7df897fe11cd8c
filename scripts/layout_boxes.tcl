# Instance boxes for the layout picture

set database [expr {[info exists ::env(PICTURE_DATABASE)] ? $::env(PICTURE_DATABASE) : "build/flow/repair.odb"}]
set output [expr {[info exists ::env(PICTURE_BOXES)] ? $::env(PICTURE_BOXES) : "build/flow/reports/boxes.txt"}]
read_db $database
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set file [open $output w]

# Write the die, then each placed instance with its kind
set die [$block getDieArea]
puts $file "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" [$master getName]] || [string match "*ENDCAP*" [$master getName]]} {
    continue
  } elseif {[string match "*h2t_store*" [$inst getName]]} {
    set kind h2t
  } elseif {[string match "*t2h_store*" [$inst getName]]} {
    set kind t2h
  } else {
    set kind other
  }
  puts $file "$kind [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
close $file
puts "wrote $output"

# Spare output under another net's wire

read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find a spare gate whose output is open
set spare ""
foreach inst [$block getInsts] {
  if {![string match spare_*_inv_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] eq "NULL"} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "no spare inverter with an open output in $::env(CASE_DATABASE)"
}

# Draw an M2 wire of a new net across the output's bar
# The wire runs on the M2 track nearest the middle of the pin, 0.1 um beyond it each side.
set box [$output getBBox]
set middle [expr {([$box yMin] + [$box yMax]) / 2}]
set track ""
foreach y [[$block findTrackGrid [$tech findLayer M2]] getGridY] {
  if {$track eq "" || abs($y - $middle) < abs($track - $middle)} {
    set track $y
  }
}
set net [odb::dbNet_create $block case_cover_net]
set wire [odb::dbWire_create $net]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [expr {[$box xMin] - 100}] $track
$encoder addPoint [expr {[$box xMax] + 100}] $track
$encoder end
puts "Bad input: [$spare getName]/Y under an M2 wire of case_cover_net at y [expr {double($track) / [$block getDbUnitsPerMicron]}] um"
write_db $::env(CASE_OUTPUT)

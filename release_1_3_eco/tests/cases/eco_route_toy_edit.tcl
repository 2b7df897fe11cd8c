# Toy metal-only edit for the routing of changed nets

# On a copy of release 1.2's final database, group 4_3's spare buffer takes its input from
# _21423_, a signal net whose driver sits 0.6 um away, instead of the group's low tie, and
# drives a new net, spare_4_3_buf_1_y, into the input of the group's spare inverter inv_2, whose
# output stays open. _21423_ gains a load, the low tie loses two, and one net is new. The edit
# destroys the wires of the two existing nets and lists all three in TOY_NETS.
read_db $::env(TOY_DATABASE)
set block [ord::get_db_block]
set buffer [$block findInst spare_4_3_buf_1]
set inverter [$block findInst spare_4_3_inv_2]
set signal [$block findNet _21423_]
set tie [$block findNet spare_4_3_tie_low_net]
foreach object [list $buffer $inverter $signal $tie] {
  if {$object eq "NULL"} {
    error "the toy edit's cells or nets are not in $::env(TOY_DATABASE)"
  }
}
if {[[$buffer findITerm A] getNet] ne $tie || [[$inverter findITerm A] getNet] ne $tie} {
  error "the spares of the toy edit are not on their low tie"
}

# Free the spares and the tie
# The database refuses to disconnect a pin of a dont_touch cell or net. The tie keeps its flag.
$buffer setDoNotTouch 0
$inverter setDoNotTouch 0
$tie setDoNotTouch 0

# Move the buffer's input onto the signal net
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $signal

# Join the buffer's output to the inverter's input on a new net
set new [odb::dbNet_create $block spare_4_3_buf_1_y]
[$buffer findITerm Y] connect $new
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $new
$tie setDoNotTouch 1

# Destroy the wires of the changed nets
foreach net [list $signal $tie] {
  odb::dbWire_destroy [$net getWire]
}
set stream [open $::env(TOY_NETS) w]
foreach net [list $signal $tie $new] {
  puts $stream [$net getName]
}
close $stream
puts "Toy edit: spare_4_3_buf_1/A on _21423_, spare_4_3_buf_1/Y and spare_4_3_inv_2/A on spare_4_3_buf_1_y"
puts "Toy edit: [llength [$signal getITerms]] pins on _21423_, [llength [$tie getITerms]] on the low tie"
write_db $::env(TOY_OUTPUT)

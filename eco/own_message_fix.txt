# Release 1.3 fix in spare kinds, on release 1.2's netlist
# Every name on the right of a pin is a net of release 1.2's final netlist or a new net of the fix.
#   cut INSTANCE PIN NET       moves a driver's output to a new net
#   move INSTANCE PIN NET      moves a load's input to another net
#   gate NAME KIND UNIT PIN=NET ...
# HIGH and LOW stand for the tie nets of the spare's own group.

# Free the four queue entry enables
# The old enable logic keeps driving its own nets, and a NAND2 of each entry drives the enable tree.
cut eco_wake_431 Y own_enable_old_0
cut eco_wake_371 Y own_enable_old_1
cut eco_wake_315 Y own_enable_old_2
cut eco_wake_257 Y own_enable_old_3

# Find a full queue with the staged message not replacing a wake request
# queue_count[2] is eco_wake_net_162, the count's two low bits both 0 is eco_wake_net_2 and staged is _42185_.
# The replacement is taken from its own terms, the staged wake request eco_wake_net_136 with a wake request
# queued in entries 0 to 2 (eco_wake_net_168) or in entry 3 (eco_wake_net_174). The old enables would give it
# too, but only behind the queue's repeat compare, which left the eviction 58 ps short of setup at SS.
gate own_full_n NAND2 PM A=eco_wake_net_162 B=eco_wake_net_2 Y=own_full_n
gate own_full INV PM A=own_full_n Y=own_full
gate own_staged_full_n NAND2 PM A=_42185_ B=own_full Y=own_staged_full_n
gate own_no_replace AOI21 PM A1=eco_wake_net_136 A2=eco_wake_net_168 B=eco_wake_net_174 Y=own_no_replace
gate own_replace INV PM A=own_no_replace Y=own_replace
gate own_evict NOR2 PM A=own_staged_full_n B=own_replace Y=own_evict

# Decode the newest entry, tail minus one
# queue_tail[1] is _42171_ and its inverse _42163_, queue_tail[0] is _42156_ and its inverse _42154_.
gate own_newest_0 NOR2 PM A=_42171_ B=_42154_ Y=own_newest_0
gate own_newest_1 NOR2 PM A=_42163_ B=_42156_ Y=own_newest_1
gate own_newest_2 NOR2 PM A=_42163_ B=_42154_ Y=own_newest_2
gate own_newest_3 NOR2 PM A=_42171_ B=_42156_ Y=own_newest_3

# Merge each entry's old enable with the eviction
gate own_write_n_0 NAND2 PM A=own_evict B=own_newest_0 Y=own_write_n_0
gate own_write_n_1 NAND2 PM A=own_evict B=own_newest_1 Y=own_write_n_1
gate own_write_n_2 NAND2 PM A=own_evict B=own_newest_2 Y=own_write_n_2
gate own_write_n_3 NAND2 PM A=own_evict B=own_newest_3 Y=own_write_n_3
gate own_enable_old_n_0 INV PM A=own_enable_old_0 Y=own_enable_old_n_0
gate own_enable_old_n_1 INV PM A=own_enable_old_1 Y=own_enable_old_n_1
gate own_enable_old_n_2 INV PM A=own_enable_old_2 Y=own_enable_old_n_2
gate own_enable_old_n_3 INV PM A=own_enable_old_3 Y=own_enable_old_n_3
gate own_enable_0 NAND2 PM A=own_enable_old_n_0 B=own_write_n_0 Y=eco_wake_net_432
gate own_enable_1 NAND2 PM A=own_enable_old_n_1 B=own_write_n_1 Y=eco_wake_net_372
gate own_enable_2 NAND2 PM A=own_enable_old_n_2 B=own_write_n_2 Y=eco_wake_net_316
gate own_enable_3 NAND2 PM A=own_enable_old_n_3 B=own_write_n_3 Y=eco_wake_net_258

# Write entry 3's kind bit 10 on an eviction
# Synthesis built this bit's enable on its own, without the wake replacement, which never changes it. The
# eviction writes the staged entry, whose bit 10 is the inverse of _01506_, over the bit's old next state.
cut eco_wake_271 Y own_bit10_old_3
gate own_bit10_keep_n_3 NAND2 PM A=own_write_n_3 B=own_bit10_old_3 Y=own_bit10_keep_n_3
gate own_bit10_3 OAI21 PM A1=own_write_n_3 A2=_01506_ B=own_bit10_keep_n_3 Y=eco_wake_net_272

# Read ID[12] as 1
# _43081_ is low where a read returns bit 12 high, and _42860_ is high for any word other than ID's.
move _84141_ B2 id_bit12_low
gate id_bit12_high NAND2 RF A=_43081_ B=_42860_ Y=id_bit12_high
gate id_bit12_low INV RF A=id_bit12_high Y=id_bit12_low

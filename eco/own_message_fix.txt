# Release 1.3 fix in spare kinds, on release 1.2's netlist
# Every name on the right of a pin is a net of release 1.2's final netlist or a new net of the fix.
#   cut INSTANCE PIN NET       moves a driver's output to a new net
#   move INSTANCE PIN NET      moves a load's input to another net
#   gate NAME KIND UNIT [critical] PIN=NET ...
# A critical gate lies on the fix's worst path and takes the nearest spare first.
# HIGH and LOW stand for the tie nets of the spare's own group.

# Free the four queue entry enables
# The old enable logic keeps driving its own nets, and an AO22 of each entry drives the enable tree.
cut eco_wake_431 Y own_enable_old_0
cut eco_wake_371 Y own_enable_old_1
cut eco_wake_315 Y own_enable_old_2
cut eco_wake_257 Y own_enable_old_3

# Find a full queue with the staged message
# queue_count[2] is eco_wake_net_162, the count's two low bits both 0 is eco_wake_net_2, and the inverted output
# of the staged flop is _00319_.
gate own_full_n NAND2 PM A=eco_wake_net_162 B=eco_wake_net_2 Y=own_full_n
gate own_staged_full NOR2 PM A=_00319_ B=own_full_n Y=own_staged_full

# Decode the staged wake request from its registers
# The layout's staged wake request, eco_wake_net_136, lies on the old enables' worst paths, and the nearest groups
# are 12 um from its driver. Loaded there, it took setup at SS on the old paths 55 ps below zero. The staged
# message is a wake request when staged_entry[12] is set and bit 10 is clear (the inverted outputs _00767_ and
# _01506_), and bit 11 is always clear.
gate own_staged_high NOR2 PM A=_00319_ B=_00767_ Y=own_staged_high
gate own_staged_wake_n NAND2 PM A=own_staged_high B=_01506_ Y=own_staged_wake_n
gate own_staged_wake INV PM A=own_staged_wake_n Y=own_staged_wake

# Find no wake request queued in entry 3 for the staged one to replace
# Entry 3 holds a wake request when queue[3][12] is set (_42193_), bits 10 and 11 are clear (the inverted outputs
# _01401_ and _01403_) and the entry is in use (eco_wake_net_172).
gate own_wake_3_n NAND2 PM A=_42193_ B=eco_wake_net_172 Y=own_wake_3_n
gate own_kind_3_n NAND2 PM A=_01401_ B=_01403_ Y=own_kind_3_n
gate own_wake_3 NOR2 PM A=own_wake_3_n B=own_kind_3_n Y=own_wake_3
gate own_keep_3 NAND2 PM A=own_staged_wake B=own_wake_3 Y=own_keep_3
gate own_early_n NAND2 PM A=own_staged_full B=own_keep_3 Y=own_early_n

# Find no wake request queued in entries 0 to 2 for it to replace
# eco_wake_net_168 arrives last of all the eviction's terms, so it is one NAND2 and a buffer from the enables.
# Taken from the old entry enables, or with the terms merged behind it, setup at SS missed by 14.7 to 137 ps.
gate own_keep_012_single NAND2 PM critical A=own_staged_wake B=eco_wake_net_168 Y=own_keep_012_single
gate own_keep_012 BUF PM critical A=own_keep_012_single Y=own_keep_012

# Decode the newest entry of a full queue with the staged message
# queue_tail[1] is _42171_ and its inverse _42163_, queue_tail[0] is _42156_ and its inverse _42154_. The newest
# entry is the one before the tail.
gate own_newest_n_0 OAI21 PM A2=LOW A1=_42163_ B=_42156_ Y=own_newest_n_0
gate own_newest_n_1 OAI21 PM A2=LOW A1=_42171_ B=_42154_ Y=own_newest_n_1
gate own_newest_n_2 OAI21 PM A2=LOW A1=_42171_ B=_42156_ Y=own_newest_n_2
gate own_newest_n_3 OAI21 PM A2=LOW A1=_42163_ B=_42154_ Y=own_newest_n_3
gate own_evict_at_0 NOR2 PM A=own_newest_n_0 B=own_early_n Y=own_evict_at_0
gate own_evict_at_1 NOR2 PM A=own_newest_n_1 B=own_early_n Y=own_evict_at_1
gate own_evict_at_2 NOR2 PM A=own_newest_n_2 B=own_early_n Y=own_evict_at_2
gate own_evict_at_3 NOR2 PM A=own_newest_n_3 B=own_early_n Y=own_evict_at_3

# Merge each entry's old enable with the eviction
gate own_enable_0 AO22 PM critical A1=own_keep_012 A2=own_evict_at_0 B1=own_enable_old_0 B2=HIGH Y=eco_wake_net_432
gate own_enable_1 AO22 PM critical A1=own_keep_012 A2=own_evict_at_1 B1=own_enable_old_1 B2=HIGH Y=eco_wake_net_372
gate own_enable_2 AO22 PM critical A1=own_keep_012 A2=own_evict_at_2 B1=own_enable_old_2 B2=HIGH Y=eco_wake_net_316
gate own_enable_3 AO22 PM critical A1=own_keep_012 A2=own_evict_at_3 B1=own_enable_old_3 B2=HIGH Y=eco_wake_net_258

# Write entry 3's kind bit 10 on an eviction
# Synthesis built this bit's enable on its own, without the wake replacement, which never changes it. The
# eviction writes the staged entry, whose bit 10 is the inverse of _01506_, over the bit's old next state.
cut eco_wake_271 Y own_bit10_old_3
gate own_write_n_3 NAND2 PM A=own_keep_012 B=own_evict_at_3 Y=own_write_n_3
gate own_bit10_keep_n_3 NAND2 PM A=own_write_n_3 B=own_bit10_old_3 Y=own_bit10_keep_n_3
gate own_bit10_3 OAI21 PM A1=own_write_n_3 A2=_01506_ B=own_bit10_keep_n_3 Y=eco_wake_net_272

# Read ID[12] as 1
# _43081_ is low where a read returns bit 12 high, and _42860_ is high for any word other than ID's.
move _84141_ B2 id_bit12_low
gate id_bit12_high NAND2 RF A=_43081_ B=_42860_ Y=id_bit12_high
gate id_bit12_low INV RF A=id_bit12_high Y=id_bit12_low

# Release 1.3 fix in spare kinds, on release 1.2's netlist
# Every name on the right of a pin is a net of release 1.2's final netlist or a new net of the fix.
#   cut INSTANCE PIN NET       moves a driver's output to a new net
#   move INSTANCE PIN NET      moves a load's input to another net
#   gate NAME KIND UNIT [critical] PIN=NET ...
# A critical gate lies on the fix's worst path and takes the nearest spare first.
# HIGH and LOW stand for the tie nets of the spare's own group.

# Move each entry's replacement term to the fix
# Each entry's enable is an AO32 (an AO21 for entry 3) whose A term writes the tail and whose B term replaces a
# queued wake request. The A term carries the enables' worst paths, with 106.6 ps of setup at SS, and the B term
# over 150 ps more, so the eviction joins the B term and the A term keeps its wiring. Both B inputs of an AO32
# take the new term, so that their product is that term.
move eco_wake_431 B1 own_write_0
move eco_wake_431 B2 own_write_0
move eco_wake_371 B1 own_write_1
move eco_wake_371 B2 own_write_1
move eco_wake_315 B1 own_write_2
move eco_wake_315 B2 own_write_2
move eco_wake_257 B own_write_3

# Find a full queue with the staged message
# queue_count[2] is eco_wake_net_162, the count's two low bits both 0 is eco_wake_net_2, and the inverted output
# of the staged flop is _00319_.
gate own_full_n NAND2 PM A=eco_wake_net_162 B=eco_wake_net_2 Y=own_full_n
gate own_staged_full NOR2 PM A=_00319_ B=own_full_n Y=own_staged_full
gate own_staged_full_n INV PM A=own_staged_full Y=own_staged_full_n

# Decode the staged wake request from its registers
# The layout's staged wake request, eco_wake_net_136, lies on the enables' worst paths, and the nearest groups are
# 12 um from its driver. The staged message is a wake request when staged_entry[12] is set and bit 10 is clear
# (the inverted outputs _00767_ and _01506_), and bit 11 is always clear.
gate own_staged_high NOR2 PM critical A=_00319_ B=_00767_ Y=own_staged_high
gate own_staged_wake_n NAND2 PM critical A=own_staged_high B=_01506_ Y=own_staged_wake_n
gate own_staged_wake INV PM critical A=own_staged_wake_n Y=own_staged_wake
gate own_staged_wake_copy INV PM A=own_staged_wake_n Y=own_staged_wake_copy

# Find a wake request in any entry of a full queue
# Every entry of a full queue is in use, so the kind bits alone tell a queued wake request there: bit 12 set and
# bits 10 and 11 clear, from the entries' inverted outputs. The eviction holds the full queue in its other term.
gate own_low_0_n NAND2 PM A=_01185_ B=_01204_ Y=own_low_0_n
gate own_low_1_n NAND2 PM A=_01227_ B=_01232_ Y=own_low_1_n
gate own_low_2_n NAND2 PM A=_01356_ B=_01357_ Y=own_low_2_n
gate own_low_3_n NAND2 PM A=_01401_ B=_01403_ Y=own_low_3_n
gate own_kind_0 NOR2 PM A=_01271_ B=own_low_0_n Y=own_kind_0
gate own_kind_1 NOR2 PM A=_01272_ B=own_low_1_n Y=own_kind_1
gate own_kind_2 OAI21 PM B=HIGH A1=_01273_ A2=own_low_2_n Y=own_kind_2
gate own_kind_3 OAI21 PM B=HIGH A1=_01274_ A2=own_low_3_n Y=own_kind_3
gate own_none_01 AOI21 PM A2=HIGH A1=own_kind_0 B=own_kind_1 Y=own_none_01
gate own_none_23 NOR2 PM A=own_kind_2 B=own_kind_3 Y=own_none_23
gate own_any NAND2 PM A=own_none_01 B=own_none_23 Y=own_any
gate own_keep_single NAND2 PM critical A=own_staged_wake B=own_any Y=own_keep_single

# Drive the keep term's five loads from a buffer
# Driven by the NAND2 alone, the net of about 50 um reached a slew of 237 ps at SS and took 170 ps.
gate own_keep BUF PM critical A=own_keep_single Y=own_keep

# Decode the newest entry of a full queue with the staged message
# Copies of queue_tail[1] and of queue_tail[0]'s inverse come from the buffered _42163_ and _42156_, so that the
# inverter _42171_ of the tail's worst path takes no new load. The newest entry is the one before the tail.
gate own_tail_1 INV PM A=_42163_ Y=own_tail_1
gate own_tail_0_n INV PM A=_42156_ Y=own_tail_0_n
gate own_newest_n_0 OAI21 PM A2=LOW A1=_42163_ B=_42156_ Y=own_newest_n_0
gate own_newest_n_1 OAI21 PM A2=LOW A1=own_tail_1 B=own_tail_0_n Y=own_newest_n_1
gate own_newest_n_2 NAND2 PM A=own_tail_1 B=_42156_ Y=own_newest_n_2
gate own_newest_n_3 NAND2 PM A=_42163_ B=own_tail_0_n Y=own_newest_n_3
gate own_evict_at_0 NOR2 PM A=own_newest_n_0 B=own_staged_full_n Y=own_evict_at_0
gate own_evict_at_1 NOR2 PM A=own_newest_n_1 B=own_staged_full_n Y=own_evict_at_1
gate own_evict_at_2 AOI21 PM A2=HIGH A1=own_newest_n_2 B=own_staged_full_n Y=own_evict_at_2
gate own_evict_at_3 OAI21 PM B=HIGH A1=own_newest_n_3 A2=own_staged_full_n Y=own_evict_at_3

# Merge the replacement and the eviction of each entry
# The replacement is the staged wake request with the entry's own queued wake request (eco_wake_net_166, 144 and
# 154), and for entry 3 the layout's product eco_wake_net_174.
gate own_write_0 AO22 PM critical A1=own_staged_wake_copy A2=eco_wake_net_166 B1=own_keep B2=own_evict_at_0 Y=own_write_0
gate own_write_1 AO22 PM critical A1=own_staged_wake_copy A2=eco_wake_net_144 B1=own_keep B2=own_evict_at_1 Y=own_write_1
gate own_write_2 AO22 PM critical A1=own_staged_wake_copy A2=eco_wake_net_154 B1=own_keep B2=own_evict_at_2 Y=own_write_2
gate own_write_3 AO22 PM critical A1=eco_wake_net_174 A2=HIGH B1=own_keep B2=own_evict_at_3 Y=own_write_3

# Write entry 3's kind bit 10 on an eviction
# Synthesis built this bit's enable on its own, without the wake replacement, which never changes it. The
# eviction writes the staged entry, whose bit 10 is the inverse of _01506_, over the bit's old next state.
cut eco_wake_271 Y own_bit10_old_3
gate own_write_n_3 NAND2 PM A=own_keep B=own_evict_at_3 Y=own_write_n_3
gate own_bit10_keep_n_3 NAND2 PM A=own_write_n_3 B=own_bit10_old_3 Y=own_bit10_keep_n_3
gate own_bit10_3 OAI21 PM A1=own_write_n_3 A2=_01506_ B=own_bit10_keep_n_3 Y=eco_wake_net_272

# Read ID[12] as 1
# _43081_ is low where a read returns bit 12 high, and _42860_ is high for any word other than ID's.
move _84141_ B2 id_bit12_low
gate id_bit12_high NAND2 RF A=_43081_ B=_42860_ Y=id_bit12_high
gate id_bit12_low INV RF A=id_bit12_high Y=id_bit12_low

Easterly-PME integration notes
==============================

Easterly-PME is a hard block with one flat level, ``easterly_pme``, placed once per host port between the port's
link controller on its west edge and the tunnel engine on its east edge. These notes give what you need to place
it in the chip, connect it and time it. The ports and registers are defined in the interface document and the
function in the specification.

The notes describe release 2.0, which runs core_clk at 889 ps (1.125 GHz). Each figure here that comes from a
layout is that of release 2.0's release run, run 31, whose hand-off views ``handoff/`` holds.

Outline and placement
---------------------

The block is a rectangle 233.28 um wide and 326.16 um tall, with the west and east edges as the long ones (the
specification, section Outline, derives it). Releases 1.0 to 1.3 are built on it, and release 2.0 keeps it. The
outline is carried in the LEF view. The block is timed and checked in R0, with its host ports facing the link
controller.

The link controller should abut the west edge, because the host and PM ports have 380 ps of the 889 ps cycle
outside the block. The tunnel engine may sit across a channel on the east edge, where 470 ps is outside the block.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Ports
     - Edge
     - Outside delay, driver and load
   * - ``host_in_*``, ``host_out_*``, ``host_fc_*``, ``pm_*``
     - west
     - 380 ps, BUFx2, 4 fF
   * - ``core_clk``, ``core_rst_n``, ``ref_clk``, ``ref_rst_n``
     - west, middle
     - BUFx2, 4 fF
   * - ``tun_in_*``, ``tun_out_*``, ``tun_fc_*``
     - east
     - 470 ps, BUFx4, 10 fF
   * - ``apb_p*``, ``apb_clk``, ``apb_rst_n``
     - north, between the low and high macro pairs
     - 5 ns, BUFx2, 4 fF
   * - ``scan_*``
     - south
     - BUFx2, 4 fF

West and east pins lie in the middle band between the macro rows, from 86.16 um to 222.72 um above the south
edge, alternately on M4 and M6. The clocks and resets sit within 2 um of the centre of the west edge on M4, with
``host_in_*`` and ``host_fc_*`` to their north and ``pm_*`` and ``host_out_*`` to their south. North and south pins
are on M5 in the 20 um gap between the low and high macro pairs. The pin order is the block's own, and its only
source is the pin placement script of the flow (``flow/pins.tcl``), which lists the ports of each edge in order.
Along the west and east edges pins run from north to south, along the north and south edges from west to east,
and bus bits run from the most significant down. The LEF view carries the result.

Every input is captured by a flop at the pin and every output driven by a flop, except ``host_out_ready`` and
``tun_out_ready``. These two reach the output register's clock-gate enables and the egress FIFO pop through logic
inside the block, and the chip must deliver them within the 380 ps and 470 ps budgets like every other input.

Routing layers
--------------

The block routes its signals on M2 to M7 and uses M8 and M9 for power only. A third of the M7 tracks are kept free
for the chip in six vertical routing blockage bands of about 12.2 um, one centred in each sixth of the block's
width. You may route chip signals across the block on M7 in those bands. No via stack of the block's grid lands in
a band.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 0.889 ns
     - From the chip PLL, enters at the middle of the west edge. Insertion delay at most 350 ps inside the block.
       Run 31: registers from 280.1 to 334.7 ps at SS (mean 304.6) and 189.8 to 235.1 ps at FF (mean 208.8), the
       SRAM clock pins 25.9 ps and 13.1 ps ahead of that mean.
   * - ``apb_clk``
     - 10 ns
     - Asynchronous to the others. Run 31: 189.3 to 200.3 ps at SS and 129.2 to 138.7 ps at FF.
   * - ``ref_clk``
     - 10 ns
     - The 100 MHz PCIe reference, asynchronous to the others. The PM timers count it. Run 31: 140.0 to 144.3 ps
       at SS and 93.2 to 97.5 ps at FF.

The three clocks are asynchronous to each other, and every crossing inside the block is synchronized and bounded
by a maximum delay. The block needs no clock groups from the chip. Port budgets count from the mean clock arrival
at the block's port registers, so you balance the chip's clock to the block's clock pin using the insertion delay
of the timing abstract. In shift mode all three clocks run at 5 ns.

Resets
------

``core_rst_n``, ``apb_rst_n`` and ``ref_rst_n`` are active low. You may assert each one asynchronously, in any
order and at any time, alone or together. The block synchronizes the release inside. Each assertion must last at
least 100 ns with all three clocks running, which covers the block's own reset pipelines and each peer domain's
synchronizer and crossing (specification, section Minimum reset length). In shift mode (``scan_mode`` 1) the
synchronizers are bypassed and the pins drive the resets directly.

A reset of one domain alone is allowed. Its effects at the ports are given in the specification, section Reset of
one domain alone. A core reset loses every TLP stored in the block, so the chip's recovery must treat it like a
link reset of the tunnelled device. A TLP that the block is sending on ``host_out`` or ``tun_out`` when
``core_rst_n`` asserts ends without its eop, so the link controller and the tunnel engine must drop a TLP that is
still open when the port's ``fc_valid`` falls.

Credits after a reset
---------------------

The link controller and the tunnel engine are the senders of the two stores. Each must follow one rule: restart
your cumulative counts (headers and data credits consumed, per class) at 0 whenever ``fc_valid`` rises, and take
the limits shown then as the new starting limits. While ``fc_valid`` is low the limits mean nothing, and a sender
should send nothing that it counts against them. ``fc_valid`` drops with a core reset and when software clears
``CONTROL.credit_enable``, and it rises again only after the store is empty and the configuration has arrived.

If the link controller advertises these credits on the PCIe link, it must hold its own advertisement through the
gap rather than pass the restart to the link partner.

Far-end messages
----------------

The tunnel engine's far end exchanges PM control messages with the block (specification, section Messages). The
block sends nothing until its core has received the configuration, and it recognises far-end PM messages by the
vendor ID in ``MSG_CONFIG``. After a reset of both the core and the register file that vendor ID is 0, so the far
end must send and accept PM messages with vendor ID 0 until software has written ``MSG_CONFIG``. The far end must
answer each enter request and each wake request with the request's number in byte 13, because the block waits
for the answer to its latest request and sends its wake request again, with a new number, on every response
time-out. A resend takes the place of a wake request that still waits in the block's queue, so a number can be
skipped on ``tun_out``. Program ``RESPONSE_TIMEOUT`` longer than the far end's worst answer time, or each answer
comes too late and starts another round.

When the block's ``tun_fc_valid`` falls, the tunnel engine must apply but not answer the PM requests it took
before, drop the answers it has not yet acted on (a wake acknowledge still ends its own wake), and withdraw its
own unanswered request, counting an enter request as rejected. It keeps at most one request of its own
outstanding at any time. The interface document, section PM protocol, lists the same duties and the one that a
core reset while ``tun_fc_valid`` is already low adds.

A tunnel engine that does send several requests of its own behind a stopped ``tun_out`` can fill the block's
message queue with the answers it is owed. The block's own enter request or wake request then takes the place of
the newest queued answer, unless an entry leaves in the same cycle, so that answer never reaches the tunnel
engine. The tunnel engine must send such a request again after its own response time-out, with a new number, and
the block answers the resend once ``tun_out`` drains. An answer that finds the queue full is dropped, with the
same duty. Release 1.3 wrote over the newest answer even in a cycle in which an entry left, and releases 1.0 to
1.2 dropped the block's own message instead.

Registers
---------

Software reaches the block over APB3 on ``apb_clk``, 32 bits wide, with one wait state, and up to five (six when
the reset synchronizer settles late) for an access that starts as the APB domain leaves reset. The table is a
summary. The fields, reset values and access rules are in the interface document, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 12 25 12 51

   * - Offset
     - Register
     - Access
     - Purpose
   * - 0x000
     - ``ID``
     - RO
     - Block identity, bits 11:0 the base revision and bits 15:12 the metal revision. Release 2.0 reads
       0x504D0002, release 1.3 0x504D1001 and releases 1.0 to 1.2 0x504D0001.
   * - 0x004
     - ``CONTROL``
     - RW
     - Enables for L0s, ASPM L1, PCI-PM L1, LTR and the credits.
   * - 0x008
     - ``MSG_CONFIG``
     - RW
     - Vendor ID and requester ID of the block's messages.
   * - 0x010 to 0x018
     - ``H2T_CREDIT_P``, ``_NP``, ``_CPL``
     - RW
     - H2T credit split per class, taken when the tracker initialises.
   * - 0x020 to 0x028
     - ``T2H_CREDIT_P``, ``_NP``, ``_CPL``
     - RW
     - T2H credit split per class.
   * - 0x030
     - ``CREDIT_STATUS``
     - RO
     - Set when a direction's split exceeds the store and its reset split is used.
   * - 0x040 to 0x04C
     - ``L0S_IDLE``, ``L1_IDLE``, ``LTR_INTERVAL``, ``RESPONSE_TIMEOUT``
     - RW
     - PM timer settings in ref_clk cycles.
   * - 0x050
     - ``LTR_CACHE``
     - RO
     - Last LTR value from the far end.
   * - 0x054
     - ``PM_STATUS``
     - RO
     - PM engine state, stream holds, exit request and last OBFF code.
   * - 0x060 to 0x068
     - ``H2T_ERRORS``, ``T2H_ERRORS``, ``CREDIT_ERRORS``
     - RO
     - Saturating error counts.

An access to a register whose clock domain is in reset ends with ``apb_pslverr``. ``CONTROL.credit_enable`` resets
to 1, so the reset split is in force after power-on. To change the split, clear ``credit_enable``, write the credit
registers and set it again, because the tracker takes the split only when it initialises.

Scan
----

The block has 18 scan chains, 16 on core_clk and one each on apb_clk and ref_clk, on ``scan_in[17:0]`` and
``scan_out[17:0]``. In shift mode ``scan_en`` and ``scan_mode`` are 1. The chain order is in the scan-inserted
netlist.

Power
-----

The supply pins, VDD and VSS, are the M8 and M9 straps of the block's grid, 1.6 um wide at a pitch of 21.6 um.
The chip's grid connects to these straps. The block's static IR-drop limit of 3%
per rail is measured from those pins, with 5 mW for each of the eight ``fakeram7_256x256`` macros and 1 mW for each
of the four ``fakeram7_256x32`` macros (44 mW of macro power) plus the cell power from the bench's workload run.
The drops of the chip grid and of the block add, so the chip's grid must keep its own drop to the block's pins
within the chip's share of the supply budget. In run 31 the block drew 123.5 mW in the bench's workload, 82.2 mW
of it the macros' stated figures, and its worst static drop from those pins was 16.4 mV (2.34%). Both are
estimates, since the SRAM views are typical only. Leave the chip's grid at most 0.66% of the supply, or budget
less for the block.

Hand-off views
--------------

The Makefile builds every view from the repository's own checkout and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - Routed layout of the block, macros included by reference.
   * - LEF
     - Outline, pins with their layers and the team's pin order, routing blockages including the M7 bands, and
       the supply straps.
   * - Liberty
     - Timing abstract of the block in both modes at SS and FF, with the clock insertion delay and the port
       timing relative to the clock pins.
   * - Netlist
     - Scan-inserted, routed Verilog netlist.
   * - SPEF
     - Parasitics of the routed block, at each corner.
   * - SDC
     - Constraints by mode (``func`` and ``shift``), arranged by clock and interface, with a written reason for
       every exception.

``make handoff`` writes every view from the final database and checks each one. The LEF and the GDS are read back
and their pins and outline compared with the database, the LEF's obstructions are checked to cover each routing
layer except at the pins and in the M7 bands, and the GDS is checked to leave the M7 bands empty. The pin
order is compared with the LEF and with the pin placement script. Each Liberty abstract is read by OpenSTA in a
small wrapper, and the worst port of each interface is compared with flat timing of the routed block. In run 31
the abstracts were within -2.5 to +6.4 ps of flat timing at SS and -1.4 to +3.1 ps at FF, against a tolerance of 10 ps. Each Liberty view is written in a session that loads its own corner only. The summary of the checks is in
``handoff/summary.rpt``.

The SRAM macros have one typical timing model only, at 0.7 V and 25 C. Every figure that depends on macro timing
at SS or FF, in the abstract or in a report, is therefore an estimate.

Known limitations
-----------------

Release 2.0 (run 31), the database whose views ``handoff/`` holds, signs off with SIGNOFF PASS in func and shift
at SS, TT and FF, with core_clk at 889 ps. Its smallest margins are setup at SS, +3.7 ps, and hold at FF, +7.3 ps.
``make port_timing`` on its final database reads the worst input hold at FF as +6.5 ps, on ``tun_in_data[22]``. The chip's flat timing can read hold inside the block a few ps worse than the
block alone, so time ``tun_in_data`` and ``host_in_data`` hold at FF flat before you close the top.

Release 2.0 designs its spare cells into the flow (specification, section Spare cells). Their names begin with
``spare_``. The tie cells of each group hold every input of its gates and flops except the flops' clock, which is
core_clk, and every output of the gates and flops is open. The views in ``handoff/`` hold release 2.0's 1,421
spares in 76 groups, none of them wired. The spares are in the netlist, the GDS and the power figures, and a
later metal-only fix of the block changes only its metal and via layers (the release notes, section Metal-only
fixes on the spares).

* The PM engine's limits are in the specification, section Known limitations of the PM engine.
* Every timing figure that involves the SRAMs rests on their typical-only views and is an estimate.

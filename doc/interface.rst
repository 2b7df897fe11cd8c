Easterly-PME interface
======================

This document gives everything that is seen at the ports and registers of ``easterly_pme``. A testbench checks the
block against it. The function behind the ports, the message formats and the derivation of the sizes are in the
specification, and this document refers to its sections where a format is needed.

The top module is ``easterly_pme`` with one parameter, ``STAGE_DEPTH`` (2 by default, 2 or 3 accepted), which
changes no port and no visible behaviour other than the input ready pattern.

Ports
-----

Every input is captured by a flop at the pin and every output is driven by a flop, except ``host_out_ready`` and
``tun_out_ready``. Those two go straight to the output register's clock-gate enables and the egress FIFO pop.
Input and output delays are 380 ps on the west edge, 470 ps on the east edge and 5 ns on the north edge.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 12 42

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - west, middle
     - 1.125 GHz (889 ps). Stores, credit trackers, PM engine.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west, middle
     - Active low, asserted asynchronously, at least 100 ns.
   * - ``ref_clk``
     - in
     - 1
     -
     - west, middle
     - 100 MHz PCIe reference. PM timers.
   * - ``ref_rst_n``
     - in
     - 1
     - async
     - west, middle
     - Active low, at least 100 ns.
   * - ``apb_clk``
     - in
     - 1
     -
     - north
     - 100 MHz. Register file.
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - north
     - Active low, at least 100 ns.
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - south
     - 0 in ``func``, 1 in ``shift``. Also the test enable of every clock gate.
   * - ``scan_mode``
     - in
     - 1
     - shift clocks
     - south
     - 0 in ``func``, 1 in ``shift``. Bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 18
     - shift clocks
     - south
     - Chain inputs, unused until scan insertion.
   * - ``scan_out``
     - out
     - 18
     - shift clocks
     - south
     - Chain outputs, tied low until scan insertion.

Host streams (west)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 8 44

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``host_in_valid``
     - in
     - 1
     - core_clk
     - west
     - H2T ingress beat valid.
   * - ``host_in_sop``, ``host_in_eop``
     - in
     - 1 each
     - core_clk
     - west
     - First and last beat of a TLP.
   * - ``host_in_data``
     - in
     - 512
     - core_clk
     - west
     - Beat data, TLP byte 0 in bits 7:0.
   * - ``host_in_byte_valid``
     - in
     - 64
     - core_clk
     - west
     - Bit i marks byte i valid.
   * - ``host_in_ready``
     - out
     - 1
     - core_clk
     - west
     - The block takes the beat at an edge where valid and ready are 1. Driven by a flop.
   * - ``host_out_valid``
     - out
     - 1
     - core_clk
     - west
     - T2H egress beat valid.
   * - ``host_out_sop``, ``host_out_eop``
     - out
     - 1 each
     - core_clk
     - west
     - First and last beat of a TLP or message.
   * - ``host_out_data``
     - out
     - 512
     - core_clk
     - west
     - Beat data.
   * - ``host_out_byte_valid``
     - out
     - 64
     - core_clk
     - west
     - All ones on every beat but the last, contiguous from byte 0 on the last.
   * - ``host_out_ready``
     - in
     - 1
     - core_clk
     - west
     - Not registered at the pin.

Tunnel streams (east)
~~~~~~~~~~~~~~~~~~~~~

``tun_in_valid``, ``tun_in_sop``, ``tun_in_eop``, ``tun_in_data[511:0]``, ``tun_in_byte_valid[63:0]`` (in) and
``tun_in_ready`` (out) are the T2H ingress, with the same rules as ``host_in``. ``tun_out_valid``, ``tun_out_sop``,
``tun_out_eop``, ``tun_out_data[511:0]``, ``tun_out_byte_valid[63:0]`` (out) and ``tun_out_ready`` (in, not
registered) are the H2T egress, with the same rules as ``host_out``. All are on core_clk at the east edge.

Credits
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 10 8 38

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``host_fc_valid``
     - out
     - 1
     - core_clk
     - west
     - The H2T limits are valid. The sender restarts its counts when it rises.
   * - ``host_fc_p_hdr``, ``host_fc_np_hdr``, ``host_fc_cpl_hdr``
     - out
     - 8 each
     - core_clk
     - west
     - Cumulative header limits, modulo 256.
   * - ``host_fc_p_data``, ``host_fc_np_data``, ``host_fc_cpl_data``
     - out
     - 12 each
     - core_clk
     - west
     - Cumulative data limits in 16-byte credits, modulo 4096.
   * - ``tun_fc_valid``, ``tun_fc_*_hdr``, ``tun_fc_*_data``
     - out
     - as host
     - core_clk
     - east
     - The same for the T2H store, to the tunnel engine.

PM interface (west)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 10 8 48

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``pm_req``
     - in
     - 1
     - core_clk
     - west
     - Level, held with ``pm_req_kind`` until ``pm_ack`` or ``pm_nak``.
   * - ``pm_req_kind``
     - in
     - 2
     - core_clk
     - west
     - 0 ASPM L0s, 1 ASPM L1, 2 PCI-PM L1, 3 reserved (always refused).
   * - ``pm_ack``
     - out
     - 1
     - core_clk
     - west
     - One-cycle pulse, the request is granted.
   * - ``pm_nak``
     - out
     - 1
     - core_clk
     - west
     - One-cycle pulse, the request is refused.
   * - ``pm_link_state``
     - in
     - 3
     - core_clk
     - west
     - Host link state: 0 L0, 1 L0s, 2 ASPM L1, 3 PCI-PM L1, 4 to 7 in transition (not L0).
   * - ``pm_exit_req``
     - out
     - 1
     - core_clk
     - west
     - Level, asks the controller to return the link to L0.

APB (north)
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 10 8 40

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_clk
     - north
     - APB3 control.
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - north
     - Byte address, bits 1:0 ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - north
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - north
     - Read data, valid while ``apb_pready`` is 1 on a read.
   * - ``apb_pready``
     - out
     - 1
     - apb_clk
     - north
     - Registered. Low in the first cycle of every access phase.
   * - ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - north
     - Registered, valid while ``apb_pready`` is 1.

Stream protocol
---------------

A transfer happens on a rising core_clk edge at which valid and ready are both 1. Valid must not depend on ready,
and a sender keeps its beat, with every data and sideband bit unchanged, until it is taken. Output valid can drop
between beats of one TLP. Input ready comes from a flop behind a 2-entry skid buffer and is 1 in continuous
traffic. It drops only in these cases:

* while the domain is in reset,
* for one cycle after a sop that arrives before the eop of the TLP in progress,
* while ``fc_valid`` is 0 and 512 beats are held, until a beat leaves.

A TLP starts with a beat that has sop set and ends with a beat that has eop set. Every beat except the last has all
64 byte-valid bits set, and the last beat's valid bytes are contiguous from byte 0. The block's handling of a TLP
that breaks these rules, or whose length disagrees with its header, is given in the specification, sections
Streams and Length enforcement. Its output obeys them, with one exception. A TLP that is being sent when
``core_rst_n`` asserts ends without its eop after the beats sent up to the third edge, since the rest of it is lost
with the store. The port's ``fc_valid`` falls by the same edge, and the receiver must drop a TLP that is still open
when ``fc_valid`` falls.

Each direction delivers its TLPs in the order it took them, whether they passed straight through or were held. A
TLP that is dropped for lack of credit, and the beats dropped by length enforcement, never appear. An absorbed
message never appears at the other side. The block's own messages (specification, section Messages) appear only
between TLPs.

Latency
~~~~~~~

With empty stores, the engine in L0 and the output always ready, a beat taken at edge 0 is sent at edge 7, inside
the limit of 8, when its TLP arrives without gaps. A beat that is not the last of its TLP waits until the next beat
of the TLP has been taken, so a gap of n cycles inside a TLP delays the beat before it by n cycles. The last beat
never waits. The last beat of a full H2T store is sent 519 cycles after the edge that takes the tunnel's wake
acknowledge on ``tun_in``, inside the limit of 520, with ``tun_out_ready`` always 1. Each direction sustains one
beat per cycle while it drains and new TLPs arrive at full rate.

Credit protocol
---------------

The limits are cumulative counts in the PCIe manner. The sender keeps its own cumulative consumption per class
(headers and data credits) and may send a TLP when consumption plus the TLP's charge does not pass the limit,
computed modulo 256 for headers and 4096 for data. A TLP's charge is one header credit and, for a TLP with data,
ceil(Length / 4) data credits, as defined in the specification, section Header decode.

* While ``fc_valid`` is 0 the limits carry no meaning for the sender.
* When ``fc_valid`` rises, each limit equals the split in force, and the sender must restart its consumption at 0.
* While ``fc_valid`` is 1 a limit only rises. It rises by a TLP's charge in the cycle after the TLP's last beat is
  issued from the wake buffer, that is up to 4 cycles before that beat is sent, and the posted header limit rises
  by one two edges after an absorbed message is taken, three when the message is itself a sop that ends a TLP early
  or is taken up to two edges after one, and four when it is such a sop taken up to two edges after another. The
  limits never exceed what the buffer holds.
* A TLP sent without enough credit is dropped whole and counted in ``CREDIT_ERRORS``. A message that the block
  would absorb needs one posted header credit like any TLP. While ``fc_valid`` is 0 no credit check is made and
  the input ready drops while the wake buffer is full.

PM protocol
-----------

The controller raises ``pm_req`` with ``pm_req_kind`` and holds both until it sees ``pm_ack`` or ``pm_nak``. It
must then lower ``pm_req`` for at least one cycle before the next request, because a request is taken only after
``pm_req`` has been seen low. The answer comes at the earliest on the second edge after ``pm_req`` rises. Every
request gets ``pm_nak`` until the core has received its configuration after a reset. Every request gets exactly one answer, after an unbounded but finite time (an L1
request waits for the far end's answer or the response time-out, and a granted L1 waits until the T2H path is
empty). The controller reports the link state on ``pm_link_state`` in every cycle.

While H2T is held, ``tun_out`` carries only the block's PM control messages. While T2H is held, ``host_out``
carries nothing, not even an LTR message. ``PM_STATUS`` shows both holds.

* After ``pm_ack`` for a state, the controller reports that state within 64 core_clk cycles, and later L0 when the
  link returns. The block ignores a report of L0 until it has seen the granted state.
* ``pm_exit_req`` rises when traffic is waiting for the host link (a tunnel TLP in L0s, a far-end wake in L1) and
  falls when the controller reports L0 after the granted state.
* Outside a grant, ``pm_exit_req`` is set while the controller reports a state other than L0. This happens only
  after a core reset that fell between a ``pm_ack`` and the return to L0, and it asks the controller to bring the
  link back to L0.
* After a core reset, T2H is held for 64 core_clk cycles and then while the controller reports a state other than
  L0 outside a grant. The first T2H beat or LTR message leaves at the earliest 64 cycles after the core leaves
  reset, and an L0s request in that time gets ``pm_nak``.
* A request for L1 sends an enter request on ``tun_out``, and the answer on ``pm_ack`` or ``pm_nak`` depends on the
  far end's reply on ``tun_in``. The conditions of each answer are in the specification, section PM engine.

PM messages on the tunnel carry a request number in byte 13. The block numbers its enter and wake requests, and
the tunnel engine must number its own in the same way and copy the number of each request into its answer.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Message
     - Sent by
     - Byte 13
   * - Enter request, wake request
     - block
     - The block's request number. It advances by one for every request, a resend after a response time-out
       included, and the first request after a core reset carries 1. A wake request sent again while the earlier
       one is still queued in the block replaces it, so the replaced number never appears on ``tun_out``. An
       enter request written over by the block's wake request in a full queue never appears either.
   * - Enter accept, enter reject, wake acknowledge
     - tunnel engine
     - Byte 13 of the block's request that it answers. The block ignores an answer whose byte 13 is not the
       number of the request that it waits for.
   * - Enter request, wake request
     - tunnel engine
     - The tunnel engine's own request number, which the block copies into its enter reject or wake acknowledge.
       Several wake requests answered by one acknowledge get the latest number.

The number restarts at every core reset, so it cannot tell an answer from before a core reset from one after it.
When ``tun_fc_valid`` falls, the tunnel engine must therefore apply, but never answer, the PM requests of the
block that it took before, drop the answers it has not yet acted on (a wake acknowledge still ends its own wake),
withdraw its own unanswered request (an enter request counts as rejected), and keep at most one request of its
own outstanding. An answer that it holds from before the fall carries a number that the block may use again after
the reset, and the block has forgotten the requests that it took from the tunnel engine before the reset.

A core reset while ``tun_fc_valid`` is already low, as with ``CONTROL.credit_enable`` clear, shows no fall. The
block's request numbers do not make the answers from before it harmless, since the wake request that the reset
queues carries 1 again and each later request takes the next number. When ``tun_fc_valid`` rises, the tunnel
engine must therefore apply, but never answer, every PM request of the block that it took while ``tun_fc_valid``
was low, and drop the answers to them that it holds. The block ends each wait that this leaves open with its
response time-out.

APB protocol
------------

The register file is an APB3 slave. The setup phase has ``apb_psel`` 1 and ``apb_penable`` 0, and the access phase
has both at 1 until ``apb_pready`` is 1. ``apb_pready`` is 0 in the first cycle of the access phase and 1 in the
second, so each access has exactly one wait state and takes three apb_clk cycles. The one exception is an access
that starts while the APB domain is leaving reset, with its setup phase in the cycle in which ``apb_rst_n`` rises
or up to three edges later. It is answered once the domain is out, after up to five wait states, or six when the
reset synchronizer's first stage settles late. ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle in which
``apb_pready`` is 1.

* An access to an unmapped address completes with ``apb_pslverr`` 0 and reads 0.
* A write to a read-only register is ignored and completes with ``apb_pslverr`` 0.
* An access to a register whose domain is in reset, as seen through a synchronizer, completes with ``apb_pslverr``
  1. A write is then ignored and a read returns 0. A read-only core register is also refused until the first
  status snapshot after a core or APB reset has arrived, 3 to 4 apb_clk cycles after the domain is seen out of
  reset.

Registers
---------

The Domain column names the clock domain that uses the register. A read-write register is kept on apb_clk and
returns to its reset value only on ``apb_rst_n``. Fields not listed read 0 and ignore writes, and a write to a
read-only register or an unmapped address is ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 7 7 13 47

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - apb
     - 0x504D0002
     - Constant. [11:0] base revision, [15:12] metal revision, [31:16] 0x504D. Releases 1.0 to 1.2 read
       0x504D0001, release 1.3 reads 0x504D1001 (metal revision 1 on base 1) and release 2.0 reads 0x504D0002
       (base 2, metal revision 0).
   * - 0x004
     - ``CONTROL``
     - RW
     - core
     - 0x0000001F
     - [0] ``l0s_enable``, [1] ``aspm_l1_enable``, [2] ``pcipm_l1_enable``, [3] ``ltr_enable``,
       [4] ``credit_enable``.
   * - 0x008
     - ``MSG_CONFIG``
     - RW
     - core
     - 0x00000000
     - [15:0] vendor ID, [31:16] requester ID of the block's messages.
   * - 0x010
     - ``H2T_CREDIT_P``
     - RW
     - core
     - 0x02000040
     - [7:0] header credits, [27:16] data credits of the H2T posted class.
   * - 0x014
     - ``H2T_CREDIT_NP``
     - RW
     - core
     - 0x00200020
     - As above, non-posted.
   * - 0x018
     - ``H2T_CREDIT_CPL``
     - RW
     - core
     - 0x02000040
     - As above, completion.
   * - 0x020
     - ``T2H_CREDIT_P``
     - RW
     - core
     - 0x02000040
     - As above, T2H posted.
   * - 0x024
     - ``T2H_CREDIT_NP``
     - RW
     - core
     - 0x00200020
     - As above, T2H non-posted.
   * - 0x028
     - ``T2H_CREDIT_CPL``
     - RW
     - core
     - 0x02000040
     - As above, T2H completion.
   * - 0x030
     - ``CREDIT_STATUS``
     - RO
     - apb
     - 0x00000000
     - [0] H2T reset split in force, [1] T2H reset split in force.
   * - 0x040
     - ``L0S_IDLE``
     - RW
     - ref
     - 0x0000000A
     - [19:0] L0s idle time in ref_clk cycles.
   * - 0x044
     - ``L1_IDLE``
     - RW
     - ref
     - 0x00000064
     - [19:0] ASPM L1 idle time in ref_clk cycles.
   * - 0x048
     - ``LTR_INTERVAL``
     - RW
     - ref
     - 0x00000000
     - [19:0] LTR resend interval in ref_clk cycles, 0 for no periodic resend.
   * - 0x04C
     - ``RESPONSE_TIMEOUT``
     - RW
     - ref
     - 0x000003E8
     - [19:0] far-end response time-out in ref_clk cycles.
   * - 0x050
     - ``LTR_CACHE``
     - RO
     - core
     - 0x00000000
     - Last LTR value from the far end.
   * - 0x054
     - ``PM_STATUS``
     - RO
     - core
     - 0x00000000
     - [2:0] engine state (0 L0, 1 L0s, 2 ASPM L1, 3 PCI-PM L1, 4 ENTRY, 5 grant wait, 6 WAKING),
       [3] H2T held, [4] T2H held, [5] ``pm_exit_req``, [11:8] last OBFF code.
   * - 0x060
     - ``H2T_ERRORS``
     - RO
     - core
     - 0x00000000
     - [15:0] byte-rule count, [31:16] overrun count, each saturating.
   * - 0x064
     - ``T2H_ERRORS``
     - RO
     - core
     - 0x00000000
     - As above, T2H.
   * - 0x068
     - ``CREDIT_ERRORS``
     - RO
     - core
     - 0x00000000
     - [15:0] H2T credit errors, [31:16] T2H credit errors, each saturating.

Each credit register is checked as a set with the other two of its direction. Each header field is clipped to 127
and each data field to 2047. If the clipped set has 6 x (sum of headers) + (sum of data) greater than 2048, the
reset values of the set are used and the direction's flag in ``CREDIT_STATUS`` is set, otherwise the clipped values
are used and the flag is clear. Clipping a field alone does not set the flag. A read returns the value written, before the check, and the flag tells you whether the reset values
are in force instead. The core takes the split only when its tracker initialises (specification, section
Credits).

The core registers that are read-only show a snapshot that crosses from core_clk continuously, so a read returns a
value a few apb_clk cycles old. After a core reset the register file refuses core registers until the first
snapshot has arrived, so a read never returns a value from before the reset. The counters and ``LTR_CACHE`` clear
only on ``core_rst_n``.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource, or states that their order
is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Read and write on one wake-buffer bank in one cycle
     - The read wins and the write waits in the staging FIFO for a cycle in which the read is on the other bank.
       Nothing is visible at the ports other than, at most, input ready.
   * - A block message and a TLP at one egress
     - The message goes at the next TLP boundary, ahead of the next TLP, never inside a TLP. If the egress is idle
       it goes at the next free issue slot.
   * - Two messages to the far end
     - Sent in the order the engine raised them, one per TLP boundary and at most one every two cycles. Answers
       wait, one per kind, until the queue's port is free, and a later answer of the same kind merges into the
       waiting one, which then carries the latest far-end number. A message equal to the last one queued, byte 13
       included, is merged into it. A wake request sent again takes the place of
       the queued one, so it can leave ahead of answers raised after that one.
   * - ``tun_out_ready`` low across several response time-outs in WAKING
     - Each time-out sends the wake request again with a new number. While an earlier wake request is still
       queued the new one takes its place, so once ``tun_out`` drains the block sends at most one wake request
       from its queue, carrying the latest number, behind any that had already left the queue. The block returns
       to L0 on the answer to that request without waiting for another time-out, unless a time-out fires after the
       request has left and before its answer arrives, which starts another round. Answers to the earlier requests
       are ignored. A tunnel engine that sends requests of its own, resends included, before its previous one is
       answered can fill the queue with the answers it is owed. A wake request of the block is then written over
       the newest answer in the queue, so it always reaches ``tun_out``. In releases 1.0 to 1.2 it could be
       dropped until the next time-out.
   * - A block message that finds the queue full
     - An enter request or wake request of the block that finds the four entries taken, no entry leaving in the
       same cycle and no queued wake request to replace, is written over the newest entry, which holds an answer
       to the tunnel engine or a stale enter request. The tunnel engine gets no answer to that request of its own
       and must send it again after its own response time-out. An answer that finds the queue full is dropped.
   * - A message that meets a full queue in the cycle in which the head leaves
     - Appended in the place that the head frees, whether it is a block message or an answer, so no answer is
       lost while an entry comes free. Release 1.3 wrote a block message over the newest answer in that cycle
       too (design review, Y6), and releases 1.0 to 1.2 dropped either.
   * - Answer from the far end with a byte 13 other than the number the engine waits for
     - Ignored, whatever its kind, and not counted.
   * - PM message pending while H2T is held
     - Sent. The hold stops TLP beats only.
   * - APB access to a register whose domain is in reset
     - ``apb_pslverr`` 1, a write is ignored, a read returns 0. The register keeps its value.
   * - ``core_rst_n`` asserted while a TLP is being sent on ``host_out`` or ``tun_out``
     - The beats sent up to the third edge after the assertion leave, and the rest of the TLP is lost with the
       store, so the TLP ends without its eop. ``fc_valid`` falls by the same edge. The receiver drops the open
       TLP, and the next beat that the port sends after the reset has sop set.
   * - APB access in the first cycle after ``apb_rst_n`` rises
     - ``apb_pready`` stays 0 until the apb reset pipeline releases, then the access completes normally after up to
       five wait states, six when the reset synchronizer's first stage settles late.
   * - APB access in the first cycle after ``core_rst_n`` or ``ref_rst_n`` rises
     - ``apb_pslverr`` 1 until the register file sees the domain out of reset (and, for read-only core registers,
       until the first snapshot), then normal accesses.
   * - Write to a credit register while the core is in reset or initialising
     - In reset, the write ends with ``apb_pslverr`` and is ignored. Out of reset, the register and
       ``CREDIT_STATUS`` change at once and the checked split crosses to the core within two configuration round
       trips. While ``fc_valid`` is 0 the tracker follows the split it receives, and it keeps the last one when
       ``fc_valid`` rises. A later value waits for the next initialisation.
   * - ``pm_req`` before the configuration has arrived
     - ``pm_nak``.
   * - Write to ``CONTROL`` enables while a state is granted
     - The grant stands. The enables are checked only when a request is taken.
   * - ``credit_enable`` cleared with TLPs stored
     - ``fc_valid`` drops, stored TLPs are still forwarded, and ``fc_valid`` rises again only after the store is
       empty and the bit is set.
   * - Credit consumption and return in one cycle and class
     - Both apply.
   * - ``pm_req`` against a far-end wake request, engine in L0
     - The wake acknowledge is sent and the request is evaluated as usual. An L1 request decided while the
       acknowledge is still in the engine's queue sends its enter request after it and is answered from the far
       end's reply. One decided after the acknowledge has left the queue, until it has left the H2T egress, gets
       ``pm_nak``.
   * - Far-end wake request in grant wait
     - ``pm_nak``, wake acknowledge, H2T released, engine in L0.
   * - Far-end wake request in ENTRY or WAKING
     - Wake acknowledge sent. The engine keeps waiting for the answer to its own message.
   * - Far-end enter request in any state
     - Enter reject.
   * - H2T beat or response time-out in the same cycle as the far end's answer in ENTRY
     - The cancellation wins: ``pm_nak`` and a wake request.
   * - Wake acknowledge and response time-out in one cycle in WAKING
     - The acknowledge wins and the engine goes to L0.
   * - Link reports L0 in the same cycle as a far-end wake in L1
     - Both holds are released and the engine goes to L0 without a wake request.
   * - LTR from the far end while an LTR message is pending
     - The pending message carries the latest value, because its header is built from the cache when it is loaded
       for the egress. If the earlier message was already loaded, the new value makes a new message pending. An
       LTR equal to the cache changes nothing.
   * - Two expiries against a restart
     - An expiry is used only if its generation is current and no restart of that timer is waiting. Expiries that
       a restart overtook are dropped, whatever their number. Different timers are independent.
   * - Reset of one domain while a handshake is in flight
     - Both ends return to idle and the value in flight is discarded. When both domains are out of reset the
       current value is sent again, so no state is lost except that of the reset domain.
   * - TLP taken in the cycle core reset asserts
     - Lost. Every port of the domain drops ready and valid by the third core_clk edge.

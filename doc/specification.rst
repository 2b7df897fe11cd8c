Easterly-PME specification
==========================

Easterly-PME is the link power-management emulator and wake buffer for one x16 host port of the PCIe tunnelling
chip. It sits between the port's link controller on the west edge and the tunnel engine on the east edge. It
carries TLPs both ways at one 512-bit beat per core_clk cycle, holds them while the emulated link is in a low-power
state, replays them in arrival order on wake, and answers the link controller's power-management handshakes on
behalf of the remote device. It negotiates each transition with the far end by control messages in the tunnel
stream, sends LTR messages from a cached value and absorbs OBFF messages.

The block is one flat level, ``easterly_pme``, built for ASAP7 at 1.125 GHz with about 67,000 placed cells and
12 SRAM macros. Its ports and registers are listed in the interface document, which is the reference that you
verify against. This document gives the function, the derivation of every size and margin, the floorplan and the
clocking.

The planned size was about 48,000 cells before the first synthesis. Run 1 of the runs record gave 59,446 cells
after synthesis (59,434 standard cells and 12 macros) with ``STAGE_DEPTH`` 2, and 66,675 placed cells once
placement had added its port and repair buffers. A ``STAGE_DEPTH`` of 3 adds a 512-bit staging entry in each half of
each store and moves the size further from the plan, so ``STAGE_DEPTH`` stays 2 and the planned size is about
67,000 placed cells.

Directions and stores
---------------------

H2T traffic runs from ``host_in`` to ``tun_out`` and T2H traffic from ``tun_in`` to ``host_out``. Each direction
has one store, ``pme_store``, instantiated twice. The H2T store absorbs OBFF messages and the T2H store absorbs LTR
messages and the far end's PM control messages (parameter ``TUNNEL_SIDE_INGRESS``). A store contains the units
below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents
   * - Ingress
     - Port register, a 2-entry skid buffer so that ready comes from a flop, the TLP classifier, length
       enforcement and the credit check.
   * - Write staging
     - A FIFO of ``STAGE_DEPTH`` beats (2, see the size above), split into a low and a high half placed
       beside their macros.
   * - Wake buffer
     - Four ``fakeram7_256x256`` macros behind the ``pme_wake_buffer`` wrapper, 512 beats (32 KB).
   * - Descriptor queue
     - Two ``fakeram7_256x32`` macros behind ``pme_descriptor_queue`` for even and odd descriptor index (512
       descriptors), a 2-entry descriptor staging FIFO, a tail register for the TLP being written and four
       prefetch registers for the head descriptors.
   * - Read engine
     - The next-beat address loop and descriptor select, in three copies: one in each half's channel and one
       beside the descriptor queue.
   * - Egress
     - Bank mux, read data register, message insertion, an egress FIFO of 5 entries and the output port
       register.
   * - Credit tracker
     - Advertised limits per ordering class, consumption at ingress and return when a TLP leaves.

Wake buffer
~~~~~~~~~~~

Beats are written in arrival order into a circular buffer of 512 beats. Bit 0 of the beat index selects the even
or odd bank and bits 8:1 give the macro address. A bank is a low macro, which holds ``data[255:0]``, and a high
macro, which holds ``data[511:256]``. Consecutive beats therefore alternate between banks.

The macros are single-port, so a bank can never read and write in the same cycle. A read has priority over a write
to the same bank. The staging FIFO writes its head in every cycle in which the head's bank is not being read, and
also its second entry, which is on the other bank, when no bank is being read. Consecutive reads alternate banks,
and a full staging FIFO whose head bank is read can only follow the same state, which the empty start excludes. A
full staging FIFO therefore writes at least one beat in every cycle, and with ``STAGE_DEPTH`` = 2 the staging never
refuses a beat. The macro output is unknown in a cycle after its chip enable was low, so the bank mux selects only a
bank that was read.

Descriptors
~~~~~~~~~~~

Each stored TLP has one descriptor in the low 26 bits of a 32-bit macro word. Beats of a TLP are contiguous in the
wake buffer, so the read engine needs only the index of the last beat, not the start and the length. The credit
tracker returns exactly the charge that the descriptor holds, so a read and a configuration write with one data
DW, whose beat counts are equal, return different credits.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - Last beat
     - Beat index of the TLP's last beat in the wake buffer.
   * - 14:9
     - Last-beat bytes
     - Byte count of the last beat, 0 meaning 64.
   * - 16:15
     - Class
     - 0 posted, 1 non-posted, 2 completion.
   * - 25:17
     - Data credits
     - Data credits charged at ingress, 0 to 256. Nine bits keep the full charge of a TLP of 256 credits that an
       early eop cut to one beat.
   * - 31:26
     - Spare
     - Written as 0.

The close event of a TLP goes straight into a prefetch register when no older descriptor is waiting in the staging
or the macros, and otherwise through the descriptor staging into the macro of its index parity, with read priority
as for beats. Macro reads refill the prefetch registers in order. A read decided in one cycle lands two edges
later, so four prefetch registers keep two valid through a run of single-beat TLPs with one read always in flight,
and a descriptor is consumed in every cycle.

Hold and replay
~~~~~~~~~~~~~~~

The PM engine holds a store by stopping its read engine from issuing TLP beats. Ingress keeps taking TLPs and
absorbing messages while the store is held, within its credits and space. H2T is held while the far end may be in
a low-power state, and T2H while a granted L0s or L1 of the host link is in force. When the hold drops, the store
replays from its head in arrival order, and TLPs that arrive during the drain join the tail.

Without a hold a TLP still passes through the store. The read engine may follow the write pointer beat by beat
(cut-through), and it takes the length and last-beat bytes of a TLP that is still arriving from the tail register.

Streams
-------

A stream port carries ``_valid``, ``_ready``, ``_data[511:0]``, ``_sop``, ``_eop`` and ``_byte_valid[63:0]``.
Data byte i is ``data[8i+7:8i]``, and TLP byte 0, the first byte on the wire, is ``data[7:0]``. Inside each DW the
bytes follow PCIe order. A transfer happens on a rising core_clk edge at which valid and ready are both 1. Valid
must not depend on ready, and a sender keeps its beat until it is taken.

Every beat of a TLP except the last is full, and the last beat's valid bytes are contiguous from byte 0 and not
empty. A TLP that breaks this rule is still stored and forwarded. On output every beat but the last has all
byte-valid bits set, and the last beat gets the byte count of the input's last beat, taken as the index of its
highest valid byte plus one (all zeros counts as 64). The byte-rule counter of the direction increments once per
stored TLP, at its first offending beat. A beat without eop is checked as a middle beat and the eop or forced-eop
beat as a last beat. Dropped and absorbed TLPs are not checked. Data bytes outside byte_valid pass unchanged,
except in the block's own messages, whose bytes 16 to 63 are zero.

Header decode
~~~~~~~~~~~~~

The classifier reads the header from the first beat only, which always holds it because the largest header with
its prefixes is 36 bytes.

* Leading DWs whose byte 0 has Fmt 3'b100 are prefixes, at most 4 counted.
* Header DW0 follows with byte 0 = {Fmt, Type}, TD in byte 2 bit 7 and Length = {byte 2 bits 1:0, byte 3} in DWs
  (0 means 1024).
* The header is 12 bytes when Fmt[0] is 0 and 16 bytes otherwise. Data is 4 x Length bytes when Fmt[1] is 1 and
  absent otherwise. A digest of 4 bytes follows when TD is set.
* The implied beat count is ceil((4 x prefixes + header + data + digest) / 64), at most 65.
* The charge is one header credit and, when Fmt[1] is 1, ceil(Length / 4) data credits (1 to 256).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Type (with Fmt)
     - Class
     - TLPs
   * - 0b0000x with Fmt[1] = 1
     - posted
     - Memory write
   * - 0b0000x with Fmt[1] = 0
     - non-posted
     - Memory read, locked read
   * - 0b00010, 0b0010x, 0b01100, 0b01101, 0b01110, 0b11011
     - non-posted
     - I/O, configuration, atomics, deferrable memory write and the deprecated TCfgRd and TCfgWr
   * - 0b01010, 0b01011
     - completion
     - Completion, locked completion
   * - 0b10xxx and every other type
     - posted
     - Messages and the rest

Length enforcement
~~~~~~~~~~~~~~~~~~

No TLP may write more beats than it was charged. Ingress counts beats from sop and applies these rules.

* The beat whose index is the implied count minus one is the last. When the sender's eop comes later, that beat
  gets a forced eop, the beats up to the next sop are dropped, and the overrun counter increments once. Every
  dropped beat, also one after the sender's own eop, adds no further count, and the next sop starts a TLP with no
  cycle of low input ready and no overrun count.
* A sop before eop ends the TLP in progress at the last beat received. Its descriptor is closed with the beats
  received, the last stored beat counts 64 bytes, and the overrun counter increments, also when the TLP in
  progress was being dropped. The new sop starts a TLP after one cycle in which the input ready is low.
* A beat without sop while no TLP is in progress is dropped and counted as an overrun, once per beat.
* An eop earlier than implied simply ends the TLP, which is then shorter than its charge.

A beat that is not the last of its TLP is issued only once its successor has been classified, because only then
is it known not to be the last (an early sop may still end the TLP). In a continuous stream the successor is
classified one cycle after the beat, so this costs nothing. A gap of one cycle inside a TLP delays the beat before
it by one cycle, to a latency of 8, and a longer gap by its length. The last beat of a TLP never waits.

Store pipeline
--------------

Edges are counted in core_clk from the edge that accepts a beat on the input port, edge 0. A read is issued when
its address is loaded into the read engine's loop registers, one edge before the macro reads.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - Port register captures the beat
   * - 1
     - Classifier, beat index and credit update
   * - 2
     - Staging register beside the macros
   * - 3
     - Macro write, and read issue of the same beat in pass-through
   * - 4
     - Macro read
   * - 5
     - Bank mux and read data register beside the macros
   * - 6
     - Egress FIFO and output port register
   * - 7
     - Beat sent, when the receiver is ready

The block has one read-to-send count of 4 edges, from the edge that issues a read to the edge that sends the beat.
Every latency figure follows from it.

* Pass-through with empty stores in L0 issues the read at edge 3, so the beat is sent at 3 + 4 = 7. The limit of
  ``pass_latency_cycles`` is 8, a margin of one cycle.
* For a drain, the tunnel's wake acknowledge is accepted on ``tun_in`` at edge 0 and absorbed by the T2H
  classifier at edge 1. The PM engine registers the decoded message at edge 2, as it registers every store signal
  before it decides, and the hold drops at edge 3. The first read issues at edge 4 and its beat is sent at edge 8.
  Reads issue in every cycle of the drain, so the 512th beat of a full store is sent at 8 + 511 = 519. The limit
  of ``h2t_drain_cycles`` is 520, a margin of one cycle.

Both figures hold for TLPs sent without gaps inside them (section Length enforcement). The bench's run
``+test=workload`` measures both and fails above the limits. It also fails a drain in which a ready output takes
no beat on an edge while the store holds a beat taken 8 or more edges before, and ``+test=resets`` applies the
same check to drains of both full stores at six phases of the time from a core reset.

A read must issue in every cycle of a drain, across TLP boundaries and through runs of single-beat TLPs, or the
margin is lost. That is why the next-beat address (read pointer, bank conflict and stall) and the descriptor select
are one-cycle paths. Both fan out to every bank, so the loop is built three times, one copy in each half's channel
driving only its own macro pair and staging entries, and one beside the descriptor queue driving the descriptor
pop, the sideband and the credit return. Each copy closes its loop on its own registers, so synthesis keeps them
apart.

A read issues when the hold is low, the beat is written or is the staging head being written in that cycle, the
beat is known to be last or not last, its TLP's descriptor is in the first prefetch register (or no closed
descriptor is waiting and the beat belongs to the open TLP), and the egress has a free place.

Egress FIFO depth
~~~~~~~~~~~~~~~~~

The read engine issues only against a registered count of free places in the egress, the FIFO entries and the
output port register, so a beat always has a place when it arrives. A place is reserved at issue. The beat is sent
at the earliest 4 edges later. The send is registered once, because the output ready pin is raw and must reach
nothing but the clock-gate enables and the pop, and the free count takes it at the next edge. A read can issue
against the freed place one edge after that. Each beat therefore holds its place for 4 + 2 = 6 cycles, and 6
places, the output port register and 5 FIFO entries, sustain one beat per cycle with the output always ready. With
P places the rate is at most P/6 beats per cycle, so fewer places miss the 1000 beats per 1,000 cycles, and more
buy nothing.

Output ready
~~~~~~~~~~~~

``host_out_ready`` and ``tun_out_ready`` are the only ports that are not registered. Each goes straight to the
clock-gate enables of its output register and to the egress FIFO pop, because a registered ready would either
repeat a beat or send one only every other cycle (design review, R2). The path has 889 - 470 - 30 = 389 ps on the
east edge and 889 - 380 - 30 = 479 ps on the west edge, after the input delay and the setup uncertainty.

The FIFO entries' own clock gates do not see the ready. Every valid beat loads the entry at the write slot, and
only the slot pointer advances on a push. A bypassed beat therefore lands in a free entry that nothing reads. With
the ready on those enables as well, the first clock tree showed a 240 ps setup miss from ``host_out_ready`` to the
entry gates.

Messages inserted by the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block inserts its own single-beat messages between TLPs, never inside one. A pending message is handed to the
read engine, which issues it instead of a beat at the next TLP boundary (or at once when no TLP is partly sent) and
counts it as a beat in flight. A message therefore costs one cycle of the stream and takes its egress place like a
beat, so it can never overflow the FIFO. The header is captured at the issue edge, travels through the read
pipeline as a slot and replaces the bank data in the read data register. At most one message is issued every two
cycles. Messages are inserted whether or not the store is held. The PM engine raises a hold only when the path is
empty, so a hold never stops a TLP part way.

Credits
-------

Each store advertises cumulative header and data limits for each ordering class in the PCIe manner, H2T on
``host_fc_*`` and T2H on ``tun_fc_*``. Header limits count modulo 256 and data limits modulo 4096, and a data
credit is 16 bytes. A sender may send a TLP when its own cumulative consumption plus the TLP's charge does not pass
the limit, computed modulo the field width.

Credit bound
~~~~~~~~~~~~

The largest overhead admitted on a TLP is 36 bytes, a 4-DW header (16 bytes), four prefix DWs (16 bytes) and a
digest (4 bytes). A TLP with d data credits carries at most 16d bytes of data, so it occupies

    ceil((36 + 16d) / 64) <= 1.5 + d/4 beats.

The bound is exact when d = 4k + 2 and the data fills its credits, for example 32 bytes of data in 2 beats. Summed
over every outstanding TLP, with H outstanding header credits and D outstanding data credits, the store needs at
most 1.5 H + D/4 beats. The store therefore keeps

    1.5 H + D/4 <= 512, that is 6 H + D <= 2048,

over the advertised limits of all three classes. The descriptor bound H <= 512 follows, because the rule already
gives H <= 341. The earlier rule of 1 + floor(d/4) beats per TLP let 292 writes with a prefix and 48 bytes of data
need 584 beats (design review, R3).

Split check
~~~~~~~~~~~

The split between classes is set in the credit registers of the register file. Each header field is clipped to
127 and each data field to 2047, the largest counts that a modulo-256 and modulo-4096 limit can carry. If the
clipped split then has 6 x (sum of headers) + (sum of data) greater than 2048, the register file uses the reset
values instead and sets the direction's flag in ``CREDIT_STATUS``. The reset values give 6 x 160 + 1056 = 2016,
that is 504 beats, 8 beats inside the buffer.

Worked example of a full store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

You fill a held store to exactly 512 beats with 256 TLPs of 68 bytes, each with four prefix DWs, a 4-DW header,
32 bytes of data and a digest. Each is 2 beats and charges 1 header and 2 data credits. A split that admits them is
posted 127 headers and 254 data, non-posted 127 and 254, completion 2 and 4. It sums to 6 x 256 + 512 = 2048, so it
is accepted unclipped. After the 256 TLPs every class has consumed its limit, the wake buffer holds 512 beats, and
the next TLP finds no credit. Note that a legal completion has a 3-DW header and reaches at most 32 bytes of
overhead. The two completion-class TLPs of the example use a 4-DW header, which the classifier accepts because it
takes the header size from Fmt and the class from Type.

Consumption, check and return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The store checks each TLP's charge against the credits it has advertised and that are not yet consumed, per class.
A return counts for every sop that is classified on or after the edge on which the return raises the limit on the
port, so a sop taken one edge before that rise is the earliest that the return serves. Consumption happens at the
edge that classifies the sop, so the next sop is checked against the updated count. A TLP without enough credit is
dropped whole and counted in ``CREDIT_ERRORS``, which keeps the store safe from a sender that ignores credits. A
message that the store would absorb is checked too, for one posted header credit, and is dropped and counted when
it has none.

Credits return when a TLP's last beat is issued from the wake buffer, exactly the charge stored in its descriptor,
and the limit on the port rises one cycle after that issue. An absorbed message returns its header credit at once,
and the posted header limit rises two edges after the message was accepted. It rises three edges after it when the
message is itself a sop that ends a TLP early or is accepted up to two edges after one, and four when it is such a
sop accepted up to two edges after another, because each early sop costs a cycle of low input ready.

Initialisation and fc_valid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cumulative counts are valid only from one initialisation of the tracker to the next, so the sender must restart
its own counts from the limits shown whenever ``fc_valid`` rises.

* ``fc_valid`` is 1 only when core_clk logic is out of reset, the core has received its configuration since reset,
  ``CONTROL.credit_enable`` is 1 and the tracker has initialised.
* After a core reset the tracker initialises, with each limit equal to the split in force, once the configuration
  has arrived and the store is empty. ``fc_valid`` stays low until then (second review, C6).
* When ``credit_enable`` goes to 0, ``fc_valid`` drops. When it returns to 1, the tracker initialises only once the
  path is empty and every credit has returned, and ``fc_valid`` rises then. While ``fc_valid`` is low the limits
  and free counts hold the split.
* The split in force is taken only at an initialisation. A write to a credit register in between shows in the
  register at once and takes effect at the next initialisation.

While ``fc_valid`` is low the store does not check credits. It still stores and forwards, and it drops its input
ready while 512 beats are held, until a beat is issued. With checking on, the credit bound keeps the held beats at
or below 512, so the input ready never drops for space.

Messages
--------

A TLP with Fmt 3'b001 and Type[4:3] = 2'b10 is a message whose code is in byte 7. A message is absorbed only when
the sender put sop and eop on one beat and no prefix precedes its header. A message behind a prefix, or one that a
forced eop cuts to one beat, passes through like every other TLP. An absorbed message is not written to the wake
buffer, consumes no beat and returns its header credit at once.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Store
     - Code
     - Action
   * - H2T
     - 0x12, OBFF
     - Byte 15 bits 3:0 go to ``PM_STATUS`` as the last OBFF code.
   * - T2H
     - 0x10, LTR
     - {byte 12, byte 13, byte 14, byte 15} is the new LTR cache, byte 12 being bits 31:24.
   * - T2H
     - 0x7F, vendor ID {byte 10, byte 11} equal to ``MSG_CONFIG`` vendor ID
     - PM control message, to the PM engine. An unknown kind is absorbed and ignored.

PM control message
~~~~~~~~~~~~~~~~~~

A PM control message is one beat with sop and eop set and byte_valid 64'h0000_0000_0000_FFFF. Bytes 16 to 63 are
zero on output. On input the requester ID is ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Value
   * - 0
     - 0x34 (Fmt 3'b001, Type 5'b10100)
   * - 1 to 3
     - 0
   * - 4, 5
     - Requester ID, ``MSG_CONFIG[31:24]`` and ``MSG_CONFIG[23:16]``
   * - 6
     - 0
   * - 7
     - 0x7F
   * - 8, 9
     - 0
   * - 10, 11
     - Vendor ID, ``MSG_CONFIG[15:8]`` and ``MSG_CONFIG[7:0]``
   * - 12
     - 0
   * - 13
     - Request number. A request carries its sender's number, and an answer carries the number of the request
       that it answers (section Request numbers).
   * - 14
     - Kind: 1 enter request, 2 enter accept, 3 enter reject, 4 wake request, 5 wake acknowledge
   * - 15
     - State: 0 L0, 1 L0s, 2 ASPM L1, 3 PCI-PM L1, 4 to 255 reserved. An enter reject carries bits 1:0 of the
       request's byte 15.

LTR message
~~~~~~~~~~~

The block's LTR message on ``host_out`` is one beat with 16 valid bytes: byte 0 is 0x34, bytes 4 and 5 the
requester ID, byte 7 is 0x10, and bytes 12 to 15 the LTR cache with byte 12 holding bits 31:24. Every other byte is
zero.

PM engine
---------

The PM engine runs on core_clk and holds the emulated link state, L0, L0s, ASPM L1 or PCI-PM L1, with the
transitions between them. The link controller raises ``pm_req`` with ``pm_req_kind`` and holds both until
``pm_ack`` or ``pm_nak``, each a one-cycle pulse. Every request is answered, at the earliest on the second edge
after ``pm_req`` rises, because the pin is registered and the engine decides from its registered inputs. The
decision on an edge therefore reads ``pm_link_state`` as registered on the edge before, the first that sees
``pm_req`` high. A request is taken when ``pm_req`` is high, has been seen low since the last request, and no request is outstanding. A
request held across a core reset counts as new and is answered after the reset. Every request gets ``pm_nak``
until the core has received its configuration.

A path is empty when nothing is between its ingress port register and its output port register, both included, no
TLP is partly received, and no message is pending for its egress. A beat that waits in the output port register
because the output ready is low keeps the path from being empty. A TLP that is being dropped, for lack of credit or
after a forced eop, is not partly received, and each of its beats still counts as a beat accepted. For H2T a
message in the engine's queue does not count, because an enter request leaves behind it in order, while a message
popped from the queue counts from the cycle in which it is presented, through the message register, to the egress.
For T2H the LTR message counts from the moment it is pending. The engine reads its own messages directly in the
decision cycle, so a pending LTR message gives an L0s request ``pm_nak`` and keeps grant wait waiting. The engine
registers every store signal once before it decides, so the registered empty flag describes the cycle before the
decision cycle. A beat accepted in that cycle sits in the port register during the decision cycle, which the flag
does not yet show. A path is therefore quiet for a decision on edge D when the store reported it empty in the cycle
before the decision cycle and no beat was accepted on edges D-3 to D-1. A beat accepted in the cycle before a
decision counts as not empty. Absorbed messages count as beats here.

Only a beat accepted on the decision edge D itself escapes the decision, and the state the decision leads to
handles it. In L0s a T2H beat raises ``pm_exit_req`` two edges later. In L1 an H2T beat is held in the H2T store
until the host side wakes, and no H2T TLP reaches the far end in L1. A T2H beat on edge D of an L1 grant can only
come from a far end that sends after its own enter accept.

Request rules
~~~~~~~~~~~~~

* An L0s request is acknowledged when ``CONTROL.l0s_enable`` is set, the link reports L0, the engine is in L0, T2H
  is not held, the T2H path is quiet and the L0s idle timer has expired. Otherwise it gets ``pm_nak``.
* An L1 request (ASPM or PCI-PM) gets ``pm_nak`` when its enable is clear, the engine is not in L0, the link does
  not report L0, ``pm_exit_req`` is set, either path is not quiet, or, for ASPM only, the L1 idle timer has not
  expired. Otherwise the
  engine sends an enter request with the state, holds H2T, starts the response time-out and goes to ENTRY. Because
  both paths are empty, the enter request never overtakes a held TLP (design review, R6).
* Kind 3 is reserved and always gets ``pm_nak``.
* Link states 4 to 7 count as not L0 and never as a granted state.

Grant rules
~~~~~~~~~~~

* L1 and L0s are granted only with the T2H path quiet, so that no tunnel TLP is still on its way to the host when
  the host link leaves L0 (second review, C1). After the far end accepts an L1 entry, the engine waits in grant
  wait until the T2H path is quiet and then sends ``pm_ack``.
* After ``pm_ack`` the engine ignores a link report of L0 until the controller has reported the granted state, so
  that a stale L0 report cannot end the state that was just granted (second review, C2).
* H2T is held from the enter request until the far end rejects it or acknowledges a wake, so that no TLP reaches a
  far end that may be in L1. The engine sends a wake request and waits in WAKING after a response time-out, after
  an entry cancelled by H2T traffic and after a core reset, and it sends the request again, with a new number, on
  every time-out (second review, C3). A wake request sent again while the earlier one still waits in the message
  queue takes that entry's place (section Messages to the far end).
* After a far-end wake in L1, H2T stays held until the controller reports L0, because the host link is in L1 until
  then.
* Outside a grant, T2H is held in the report window after a core reset and whenever the link reports a state other
  than L0, and ``pm_exit_req`` is set while the link reports a state other than L0 (section Core reset and the
  link state).

States
~~~~~~

The state number is the one read in ``PM_STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Code
     - State
     - H2T held
     - T2H held
   * - 0
     - L0
     - no
     - see below
   * - 1
     - L0s
     - no
     - yes
   * - 2
     - ASPM L1
     - yes
     - yes
   * - 3
     - PCI-PM L1
     - yes
     - yes
   * - 4
     - ENTRY, enter request sent
     - yes
     - see below
   * - 5
     - Grant wait, accepted and waiting for the T2H path
     - yes
     - see below
   * - 6
     - WAKING, wake request sent
     - yes
     - see below

In states 0 and 4 to 6 no grant is in force, and T2H is held only in the report window after a core reset and while
the link reports a state other than L0.

Transitions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 36 34 16

   * - State
     - Event
     - Action
     - Next
   * - any
     - Core reset
     - Queue wake request number 1, hold H2T and T2H, start response time-out and report window
     - WAKING
   * - L0, ENTRY, grant wait, WAKING
     - Link reports a state other than L0
     - Hold T2H, assert ``pm_exit_req``
     - same
   * - L0, ENTRY, grant wait, WAKING
     - Link reports L0 after the report window
     - Release T2H, drop ``pm_exit_req``
     - same
   * - L0
     - L0s request, every condition met
     - ``pm_ack``, hold T2H
     - L0s
   * - L0
     - L1 request, every condition met
     - Queue enter request (state 2 or 3), hold H2T, restart response time-out
     - ENTRY
   * - L0
     - Any other request
     - ``pm_nak``
     - L0
   * - L0s
     - Link reports L0s
     - Note that the granted state was reported
     - L0s
   * - L0s
     - Beat accepted on ``tun_in``
     - Assert ``pm_exit_req``
     - L0s
   * - L0s
     - Link reports L0 after L0s
     - Drop ``pm_exit_req``, release T2H
     - L0
   * - L1
     - Link reports the granted state
     - Note that the granted state was reported
     - L1
   * - L1
     - Far-end wake request
     - Answer wake acknowledge with the far end's number, assert ``pm_exit_req``
     - L1
   * - L1
     - Link reports L0 after the granted state, with ``pm_exit_req`` set or a far-end wake in the same cycle
     - Drop ``pm_exit_req``, release T2H and H2T
     - L0
   * - L1
     - Link reports L0 after the granted state, no far-end wake (host-side wake)
     - Queue wake request, release T2H, restart response time-out
     - WAKING
   * - ENTRY
     - Beat accepted on ``host_in``, or response time-out
     - ``pm_nak``, queue wake request, restart response time-out
     - WAKING
   * - ENTRY
     - Enter reject with the number of the enter request
     - ``pm_nak``, release H2T, stop response time-out
     - L0
   * - ENTRY
     - Enter accept with the number of the enter request
     - Stop response time-out
     - Grant wait
   * - ENTRY
     - Far-end wake request
     - Answer wake acknowledge
     - ENTRY
   * - Grant wait
     - Beat accepted on ``host_in``
     - ``pm_nak``, queue wake request, restart response time-out
     - WAKING
   * - Grant wait
     - Far-end wake request
     - ``pm_nak``, answer wake acknowledge, release H2T
     - L0
   * - Grant wait
     - T2H path quiet
     - ``pm_ack``, hold T2H
     - ASPM L1 or PCI-PM L1
   * - WAKING
     - Wake acknowledge with the number of the latest wake request
     - Release H2T, stop response time-out
     - L0
   * - WAKING
     - Response time-out
     - Queue wake request, in place of a queued one, restart response time-out
     - WAKING
   * - any
     - Answer with another number, or an answer that the state does not wait for
     - None, the answer is stale
     - same
   * - L0s, L1, ENTRY, grant wait, WAKING
     - Any request
     - ``pm_nak``
     - same
   * - any
     - Far-end enter request
     - Answer enter reject with the requested state and the far end's number
     - same

A far-end wake request is answered with a wake acknowledge in every state. In ENTRY, a cancel by an H2T beat or a
time-out wins over an accept or a reject in the same cycle. A link report of L0 before the granted state is ignored
in L0s and L1 (second review, C2).

Messages to the far end
~~~~~~~~~~~~~~~~~~~~~~~

The engine's own messages (enter request, wake request) and its answers (wake acknowledge, enter reject) go
through a queue of four entries in order, and are inserted in ``tun_out`` at a TLP boundary whether or not H2T is
held. An own message has the queue's port first. Answers wait, one per kind, until the queue's port is free, and a
later answer of the same kind merges into the waiting one, which then carries the latest far-end number, so several
far-end wake requests can get one acknowledge. A later answer never changes one already in the queue, except that a
message equal to the last one still queued, number included, is merged into it. A message that meets a full queue
in a cycle in which the head leaves takes the place that the head frees, so the queue counts as full only when it
stays full through the cycle. An answer that finds the queue full in that sense is dropped, which never happens
with a far end that waits for each answer.

The queue holds at most one wake request of the engine. A wake request sent again while an earlier one still
waits in the queue is written into that entry, with its new number, and takes no entry of its own. The entry
keeps its place in the order, so a resend can leave ahead of answers raised before it. When the entry is at the
head of the queue in the cycle of the replacement, the queue does not pop in that cycle, so the entry leaves at
the earliest one cycle later and always with the new number. A wake request that has already left the queue, for
the message register or the egress, is not replaced. It goes out with its own number, and the engine ignores the
far end's answer to it as stale.

The engine's own messages always take an entry. An own message that finds the queue full, and does not replace
a queued wake request by the rule above, is written over the newest entry, the one at the tail.
The count, the tail and the pop are unchanged, so the message takes the newest entry's place in the order. The
newest entry is an answer, or the engine's enter request when an H2T beat or a time-out in ENTRY sends the wake
request, because the queue never holds two own messages of one kind. An enter request so written over is stale,
since the engine has left ENTRY, and its number never appears on ``tun_out``. The far end gets no answer to the
request whose answer is lost and recovers it by sending the request again after its own time-out, and the engine
answers that resend once ``tun_out`` drains. A queue whose head leaves in the same cycle is not full, so the own
message is appended there and no answer is lost.

The rule has changed between releases. Releases 1.0 to 1.2 drop an own message that finds the queue full. Release
1.3 writes it over the newest entry, and counts a queue whose head leaves in the same cycle as full, so that queue
holds three entries after the cycle and the newest answer is lost although an entry comes free (design review,
Y6). Release 2.0 appends any message in such a cycle, and an own message evicts the newest entry only when the
queue stays full.

With a far end that sends no request of its own, a resend included, before its previous one is answered, the
queue holds at most three entries, an enter request, a wake
request and one answer, so no message is dropped and the wake request that the engine waits for always reaches
``tun_out``. When ``tun_out_ready`` stays low across many response time-outs, the queued wake request carries the
number of the latest, and the engine leaves WAKING on the answer to it once ``tun_out`` drains, without a further
time-out. A time-out that fires after the request has left the queue and before its answer arrives starts another
round, as before.

.. list-table::
   :header-rows: 1
   :widths: 22 16 26 36

   * - Message
     - Kind (byte 14)
     - State (byte 15)
     - Number (byte 13)
   * - Enter request
     - 1
     - 2 ASPM L1 or 3 PCI-PM L1
     - The engine's next request number
   * - Enter reject
     - 3
     - The state of the far end's request
     - The number of the far end's enter request
   * - Wake request
     - 4
     - 0
     - The engine's next request number
   * - Wake acknowledge
     - 5
     - 0
     - The number of the latest far-end wake request that it answers

The engine never sends an enter accept. No message is sent before the core has its configuration, because the
header carries the vendor and requester IDs. After a reset of both the core and the register file the first wake
request carries the reset ``MSG_CONFIG``, with both IDs 0, so the far end must take PM messages with vendor ID 0
until software writes ``MSG_CONFIG``. An absorbed PM message with an unknown kind is ignored, and so is a stale
answer, one that no state waits for or whose number is not the one the engine waits for. Stale answers are not
counted.

Request numbers
~~~~~~~~~~~~~~~

Every enter request and wake request carries an 8-bit request number in byte 13, so that an answer can be told
from an answer to an earlier request (design review, M4). The engine advances its number by one for every request
that it sends, a wake request sent again after a response time-out included, so a resend has a new number. A
resend that replaces a queued wake request also advances the number, and the replaced number is never sent, nor
is the number of an enter request that a wake request writes over in a full queue. The
core reset sets the number to 0, and the wake request that the reset queues is the first request after it and
carries 1. The number wraps from 255 to 0.

The far end copies byte 13 of each request into its answer. The engine acts on an enter accept or an enter reject
in ENTRY, and on a wake acknowledge in WAKING, only when byte 13 equals the number of the request that it waits
for, which is always its latest request. Every other answer is stale and ignored, so an answer to a request that a
time-out has already repeated cannot end a later wait, and L1 is never taken on an accept meant for an earlier
enter request. Requests in flight at one time stay far below 256, so no two of them share a number. There is
one exception. While ``tun_out`` is stopped, the number advances once each time-out with no request leaving, so
after 256 time-outs the queued wake request carries the number of a wake request that left before the stop. Both
go out when ``tun_out`` drains, and the engine leaves WAKING on the answer to the older one. The far end has then
handled a wake request, so nothing is lost.

The far end numbers its own enter and wake requests in byte 13 as well, and the engine copies the far end's number
into its answer. Where several far-end wake requests are merged into one acknowledge, the acknowledge carries the
number of the latest.

The number restarts at every core reset, so an answer to a request from before the reset can carry a number that
the engine uses again after it. The engine also forgets at the reset the far-end requests that it has taken and not
yet answered. The number alone therefore does not keep answers from before a core reset apart from those after it
(design review, M6). The tunnel engine covers this with its duties when ``tun_fc_valid`` falls and when it rises,
which the interface document lists in section PM protocol.
``tun_fc_valid`` falls by the third edge after ``core_rst_n`` asserts and rises only after the configuration has
arrived, so every message of the block that the tunnel engine takes before the fall is from before the reset.

Core reset and the link state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset after ``pm_ack`` loses the engine's record of the grant while the link controller goes on to L0s or
L1 (design review, M5). The engine therefore holds T2H after the core reset for a report window of 64 core_clk
cycles, and after the window whenever the link reports a state other than L0 while no grant is in force. While T2H
is held in this way and the link does not report L0, the engine sets ``pm_exit_req``, so that the controller
returns the link to L0, and the held T2H TLPs then go to the host.

The link controller must report the granted state within 64 core_clk cycles after ``pm_ack`` (interface, section
PM protocol). The ``pm_ack`` of a grant lost in a core reset comes before the reset ends, so the controller has
reported the granted state by the end of the window, whatever the length of the reset, and from then on the link
report alone holds T2H until the link is back in L0. T2H is released at the earliest on the 64th edge after the core logic leaves reset. A core reset without a
grant in force therefore delays T2H traffic and LTR messages by up to 64 cycles, and an L0s request in the window
gets ``pm_nak``.

Known limitations of the PM engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules above rest on the duties of the neighbours, the controller's report of a granted state within 64
cycles and the tunnel engine's duties when ``tun_fc_valid`` falls and when it rises.
The engine keeps two weaknesses.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Limitation
     - Condition and effect
   * - Wake requests beyond the queue
     - A wake request that has left the queue for the message register or the egress FIFO is not replaced. It leaves first when ``tun_out`` drains, and the far end's answer to it is stale.
       The engine leaves WAKING on the answer to the queued request, which follows it.
   * - A far end with several requests outstanding
     - Far-end requests with different numbers each owe an answer of their own, so a far end that sends them,
       resends included, behind a stopped ``tun_out`` can fill the queue. A wake request that then finds no
       earlier one queued and the queue full through the cycle takes the newest entry's place, the engine leaves
       WAKING on its answer, and the far end loses the answer that it replaced and recovers it by its own resend.
       Answers that the far end's requests raise while the queue stays full are dropped in the same way. In
       releases 1.0 to 1.2 the wake request was dropped instead, and the engine recovered with the next time-out
       after ``tun_out`` drained.

LTR and OBFF
~~~~~~~~~~~~

An absorbed LTR whose value differs from the cache updates the cache and makes one LTR message pending for
``host_out``. An expiry of the LTR interval also makes one pending, when ``CONTROL.ltr_enable`` is set and
``LTR_INTERVAL`` is not zero, and the interval is measured from the last LTR made pending. The pending message is
built from the cache when it is loaded, which happens once the configuration has arrived, the link reports L0, T2H
is not held and no LTR message is being presented. At most one is pending, so it always carries the latest value.
An absorbed OBFF message writes byte 15 bits 3:0 into ``PM_STATUS[11:8]``.

Timers and crossings
--------------------

Four timers run on ref_clk so that they keep real time at any core_clk setting. Each counts ref_clk cycles up to
its 20-bit register, about 10.5 ms at most.

.. list-table::
   :header-rows: 1
   :widths: 22 20 28 30

   * - Timer
     - Limit register
     - Runs
     - Restarts
   * - L0s idle
     - ``L0S_IDLE``
     - Always
     - Every beat accepted on ``tun_in``
   * - L1 idle
     - ``L1_IDLE``
     - Always
     - Every beat accepted on ``host_in`` or ``tun_in``
   * - LTR resend interval
     - ``LTR_INTERVAL``
     - With ``CONTROL.ltr_enable`` and the configuration received
     - Each time an LTR message becomes pending
   * - Far-end response
     - ``RESPONSE_TIMEOUT``
     - In ENTRY and WAKING
     - On entering ENTRY or WAKING and on each wake request sent again

Events on core_clk arrive about ten times faster than ref_clk can sample them, so they never cross as toggles. The
engine keeps each timer's wanted state as a run bit, a 2-bit generation and a pending flag. A restart or a change of
the run bit sets the pending flag. When the crossing is idle the engine sends the run bit with the next generation,
and the generation advances by one however many restarts that send merges (second review, C5). A received state
clears the timer's count and expiry flag and copies the generation on the same edge. The timer then counts while
its run bit is set and expires max(limit, 1) ref_clk cycles after the state arrived. A zero ``LTR_INTERVAL`` never
expires. The four expiry flags return to core_clk with their generations as one continuous status bus.

The engine takes an expiry only when its generation is the current one, the run bit is set, and no restart is
pending or waiting for its acknowledge (second review, C5). An idle timer is therefore never seen to expire earlier
than its limit after the last beat. With the two crossings at any phase, the expiry is seen between limit x 10 ns +
25 ns and limit x 10 ns + 140 ns after the last restart. An LTR made pending restarts the LTR interval, so the LTR
resend period lies in the same range, ``LTR_INTERVAL`` x 10 ns plus 25 to 140 ns, and a message that waits behind a
TLP leaves up to one TLP later. With ``LTR_INTERVAL`` 40 the bench's run ``+test=messages`` measures gaps of 506 and
507 core_clk cycles, 400 ns plus 49.8 to 50.7 ns.

Crossings
~~~~~~~~~

Every crossing is a held bus with a two-phase request and acknowledge, ``pme_handshake``. The source loads the held
register and toggles its request on the same edge, only when the last toggle has been acknowledged and neither
side is in reset. The destination captures the held register when the synchronized request differs from its
acknowledge, and copies the request into the acknowledge on the same edge. The held register has then been still
for at least the destination's synchronizer depth, and no logic lies between the domains. Synchronizers are
``pme_sync`` with two flops, or three into core_clk.

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 20 25

   * - Crossing
     - Width
     - Sent
     - Data at destination
     - Round trip
   * - Configuration, apb to core
     - 157
     - continuously
     - 4 to 5 core edges
     - about 35 to 45 ns
   * - Timer limits, apb to ref
     - 80
     - continuously
     - 3 to 4 ref edges
     - about 60 to 80 ns
   * - Status, core to apb
     - 140
     - continuously
     - 3 to 4 apb edges
     - about 35 to 45 ns
   * - Timer state, core to ref (four)
     - 3
     - on a new state
     - 3 to 4 ref edges
     - about 35 to 45 ns
   * - Timer status, ref to core
     - 12
     - continuously
     - 4 to 5 core edges
     - about 35 to 45 ns

A crossing that sends continuously shows a change at the far side within two round trips.

Both ends of every crossing return to idle while either domain is in reset. Each end learns of the other domain's
reset through a synchronizer of that domain's reset pipeline output. The source drops its request and marks a
resend, and the destination drops its acknowledge and ignores the request. When both domains are out of reset,
each source sends its current value first, even if it has not changed, so that a domain that was reset alone
receives its configuration and timer states again (second review, C6). The timer status copy in core_clk is
cleared while ref_clk is in reset, and messages and credits wait for the configuration.

The constraints bound each path between clocks to the capturing clock's period with
``set_max_delay -ignore_clock_latency`` and remove its hold check with ``set_false_path -hold``, with no clock
groups. A false path is an unbounded cycle constraint (Timing Analysis and Behavioral Synthesis with Process
Variation, section 2.2), which would let the bus and its request arrive in any order, while a maximum delay keeps
the held bus settled before the request is seen.

Resets
------

Each domain has its own active-low reset, ``core_rst_n``, ``apb_rst_n`` and ``ref_rst_n``. It is asserted
asynchronously into the domain's reset synchronizer, ``pme_reset_sync``, and released through its two flops. Its
output then passes two further plain flops, the domain's reset pipeline, which drive every synchronous reset of the
domain. The pipeline output rises on the second edge after the pin falls, and every synchronous-reset flop takes
its reset value on the third, so no such flop samples an asynchronous edge and all come out of reset together
(second review, C4). When the pin rises, the synchronizer releases after two edges (three when its first capture is
metastable), the pipeline adds two, and the domain runs from the fifth edge. The six flops of the three reset
synchronizers are the only flops with an asynchronous reset. Datapath registers have no reset, except the PM
engine's two message headers, whose fixed bytes would otherwise be flops that only ever load a constant, which
synthesis replaces by the constant. In shift mode
(``scan_mode`` 1) the synchronizer output is replaced by the inverted pin, so the tester drives the domain reset
through the two pipeline flops.

Each domain's reset reaches the other two domains through one ``pme_sync`` for each pair of domains, with three
flops into core_clk and two into apb_clk and ref_clk. All crossings between the two domains and the register
file's refusal of a domain in reset share that synchronizer, so each domain sees a peer's reset at one time.

The ports of a domain drop ready and valid by the third edge after its reset asserts and stay low until the reset
pipeline releases. No port accepts a transfer while the logic behind it is in reset.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Both stores are emptied and every TLP in them is lost. ``host_in_ready``, ``tun_in_ready``, the output
       valids, ``pm_ack``, ``pm_nak``, ``pm_exit_req`` and both ``fc_valid`` drop. The LTR cache, the OBFF code and
       the error counters clear, and the core loses its configuration. The timers stop and clear while ref_clk sees
       the core in reset. The register file keeps every register and refuses the core registers. After release the
       register file sends the configuration again, the trackers initialise and raise ``fc_valid``, and the engine,
       which starts in WAKING with H2T and T2H held, sends a wake request with number 1. T2H stays held for the
       report window of 64 cycles and then while the link is not in L0, and ``pm_exit_req`` rises while the link
       is not in L0 (section Core reset and the link state). Core status registers are refused until their first
       snapshot has arrived. A TLP that an output port is sending when the reset asserts ends without its eop
       after the beats sent up to the third edge, since the rest of it is lost, and the receiver drops it when
       ``fc_valid`` falls (interface, section Stream protocol).
   * - ``apb_rst_n``
     - Every register returns to its reset value and ``apb_pready`` is low. The core keeps its last configuration
       and the timers their limits. After release the register file sends the reset values to both domains, so
       ``CONTROL``, ``MSG_CONFIG`` and the timer limits take them at once and a new split takes effect at the next
       initialisation of a tracker. Core status registers are refused until their first snapshot has arrived.
   * - ``ref_rst_n``
     - The timers stop, their expiries read as 0 on core_clk, and an expiry in flight is lost, so no timer can
       expire spuriously (design review, R5). The ref registers are refused. After release the register file sends
       the limits again and the core sends every timer state again, so every timer restarts from zero and a
       pending response time-out is never early.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset of domain A must last until every crossing that A shares with a peer domain B is idle at both ends, or A
may come out of reset and send before B has dropped its end. Let T be a clock period and S the synchronizer depth
into a domain (3 into core_clk, 2 into apb_clk and ref_clk), and allow every synchronizer one extra edge for a
metastable first capture.

#. A's reset pipeline output rises within 2 T_A of the pin falling.
#. B sees it within (S_B + 1) T_B and returns its end to idle on the next B edge, (S_B + 2) T_B in all.
#. B's idle request or acknowledge reaches A within (S_A + 1) T_A. A's own idle end reaches B earlier, and B
   ignores it until it sees A out of reset.

Every crossing is idle 2 T_A + (S_B + 2) T_B + (S_A + 1) T_A after the pin falls. A's logic runs again 4 T_A after
the pin rises, that is at L + 4 T_A for a reset of length L, so the crossing is safe when

    L >= (S_A - 1) T_A + (S_B + 2) T_B.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Reset
     - Peer
     - Bound
   * - ``apb_rst_n`` or ``ref_rst_n``
     - core_clk
     - 10 + 5 x 0.889 = 14.4 ns
   * - ``core_rst_n``
     - apb_clk or ref_clk
     - 2 x 0.889 + 4 x 10 = 41.8 ns
   * - ``apb_rst_n`` or ``ref_rst_n``
     - the other 10 ns clock
     - 10 + 4 x 10 = 50 ns

The minimum length of each reset is 100 ns with all three clocks running. The worst bound is 50 ns, for the
crossing between apb_clk and ref_clk, so the margin is two. The same length holds when the resets are asserted
together, since a domain's own pipeline needs only 3 of its edges. A shorter pulse may be seen by one domain
and missed by another.

Protocol models
---------------

The message protocol between the PM engine and the far end, and the store's pipeline, are model-checked in Murphi at
the smallest sizes at which requests collide. ``make model`` runs three checks outside continuous integration. The
PM message model runs twice, once with a far end that waits for each answer and once with a far end that keeps
several requests outstanding. The second run is a copy of the same file that the model Makefile writes with three
constants changed, ``FAR_REQUESTS`` 3, ``STORE_DEPTH`` 0 and ``ANSWER_WINDOW`` 2, so both runs check one protocol.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Model
     - Size
     - What it checks
   * - PM messages
     - Two messages in flight each way in the tunnel, a message queue of three entries in front of a
       ``tun_out`` that can stop, one TLP per store, the controller, a far end with one request outstanding and
       core reset
     - A message that a state does not expect is an error, and so is an answer at the far end with another
       number than its request's. No H2T TLP reaches a far end in L1, no T2H TLP reaches a host link that is not
       in L0, also after a core reset that lost a grant (M5), L1 is never granted with a T2H TLP on its way (C1),
       no T2H TLP waits without an exit request outside the report window (C2), one answer per request, and both
       sides agree on the state when quiet. The queue never fills, and the request that the engine waits for,
       in ENTRY and in WAKING, is always queued, in the tunnel or answered.
   * - PM messages with several far-end requests
     - As above, with a far end that sends its request again, with a new number, while up to three of its
       numbers are in flight, with no TLPs, and with at most two newer numbers seen by a request of the engine in
       flight
     - As above where no TLP is involved, except that answers may now be dropped or written over at the full
       queue. An own message writes over an entry, and an answer is dropped, only when the queue stays full through
       the cycle. The request
       that the engine waits for, in ENTRY and in WAKING, is always queued, in the tunnel or answered, and a far
       end that has lost an answer can always take one again.
   * - Store pipeline
     - 8 beats, 4 descriptors, staging of 2, egress of 6, TLPs of 1 to 3 beats, cycle by cycle with hold, output
       ready and message insertion
     - Beats leave in order and unchanged, no beat or descriptor is overwritten before it is read, no FIFO
       overflows, no message goes inside a TLP, and a drain issues in every cycle.

The far end with several requests outstanding takes an answer to any request of its current wait and ignores an
answer to an earlier wait, which it tells apart by the number. It sends a request, first or again, only while at
most three of its numbers are then in flight, so its numbers count modulo 3 without aliasing. Three answers then
fill the queue, which is the case that releases 1.3 and 2.0 change. An own message that finds the queue full, and
replaces no queued wake request, is written over the newest entry (``FIX_OWN_PLACE``). From release 2.0 a message
that meets a full queue in a cycle in which the head leaves takes the freed place, so that an own message writes
over an entry only when the queue stays full (``FIX_POP_PLACE``). The model's core cycle writes the queue and pops
its head in one step, as the RTL does on one edge, so each write sees the pop of its own cycle. An assertion at the
end of the core cycle checks that the queue is still full after a cycle in which an entry was written over.
A second assertion there checks that an answer is dropped only when it meets a full queue in a step in which no
entry leaves. An own message that takes the place freed by the head in the same step counts as no entry leaving,
because the model writes an own message and an answer of one cycle in one step, while the RTL offers the answer
one cycle after the own message. Releases 1.0 to 1.3 drop an answer that meets a full queue in a cycle in which the
head leaves, so the assertion is made only with ``FIX_POP_PLACE`` true, and ``old_rule`` and ``rule_1_3`` still stop
on their own errors. ``FIX_ANSWER_POP_PLACE`` false turns back the answer half of release 2.0's rule alone.

``make model`` runs rumur 2025.02.02 with the verifier threads that ``THREADS`` sets, 4 unless you give another
number, and a limit of 300 s per verifier, and it fails on any error, time-out or missing "No error found" line. All
three pass with release 2.0's rule, with these figures from one run of ``make -C model model`` with the 4 default
threads after ``make -C model clean``, with nothing else running on the machine.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Model
     - States
     - Rules fired
     - Time
   * - PM messages
     - 1,147,894
     - 37,587,976
     - 205 s, about 49 s of safety checks and the rest the liveness proof, which rumur runs on one thread
   * - PM messages with several far-end requests
     - 1,104,481
     - 23,110,829
     - 136 s, about 34 s of safety checks and the rest the liveness proof
   * - Store pipeline
     - 3,949,900
     - 31,210,824
     - 76 s

The whole run took 7 min 11 s, which leaves margins of 1.46, 2.21 and 3.95 to the limit. The state and rule counts
are those of an earlier run on 2 threads (241 s, 173 s and 148 s), so the assertion on dropped answers adds no
state. The second run had a
window of three newer numbers up to release 1.3 (1,702,891 states, 216 s with 4 threads). With release 2.0's rule
and two threads it took 279 s and 295 s in two runs of ``make model``, and the same model ran past the limit in a
third run, so its window is now two. ``make -C model far_requests_window_3`` runs the window of three apart from
``make model``, with 4 threads, a limit of 3,600 s and 12,000,000 kB of virtual memory, and prints the verifier's
peak resident memory. With release 2.0's rule it passed twice, over 1,702,891 states and 38,080,215 rules fired,
in 244 s and 238 s, with a peak of 138,348 kB and 137,780 kB. The liveness proof on one thread takes about three
quarters of the time, so more threads do not shorten it much, and a margin of 1.23 to the 300 s limit is too small
for the window to go back into ``make model``. Release 2.0's rule reaches as many states as release 1.3's, and the model
tells the two rules apart only in the cycle that the assertion checks. With ``FIX_POP_PLACE`` false and the
assertion and the liveness checks left out, the second run explores the same 1,104,481 states and fires the same
23,110,829 rules, and with a window of three the same 1,702,891 states and 38,080,215 rules as with release 2.0's
rule. The other figures of this section for the second run and its copies come from runs with a window of three
and were not repeated with two. The first PM run has the same state and rule counts as the model before
``FIX_OWN_PLACE`` was added, and keeps them with ``FIX_OWN_PLACE`` false (199 s), so the new rule changes nothing
for a far end that waits for each answer.

The liveness checks of the PM model ask that a quiet state with every request answered is reachable from every
state, and that from every state in which the far end has lost an answer that it waits for, a state is reachable in
which it takes one. They show that no deadlock exists, not that these states are always reached under fairness. The
model allows no core reset while the far end has lost an answer, because the far end then withdraws its request and
the second check would pass without a resend. With that restriction a far end that stops sending its request again
after a loss fails both checks (1,372,416 states, 211 s). Without the restriction the same far end passes (1,529,230
states, 197 s).

Release 1.2's rule
~~~~~~~~~~~~~~~~~~

``make -C model old_rule`` writes the model with several far-end requests and ``FIX_OWN_PLACE`` and
``FIX_POP_PLACE`` false, which is the queue of releases 1.0 to 1.2, and passes only when the verifier stops on the
invariant "the wake request that the engine waits for is on its way". It fails on a pass, a time-out or any other
error. The check runs its verifier on one thread, so that it stops on one trace. In four runs it stopped each
time on the trace below, after 1,898 states and 17,657 rules fired, in less than 1 s. With 2 or 4 threads the
verifier can stop on a longer trace first, and one run with 4 threads took 13 rules, with a core reset ahead of the
steps below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Step
     - Rule
     - Effect
   * - 1
     - Far end requests L1
     - Its enter request A is on ``tun_in``, and the far end waits.
   * - 2
     - Far end sends its request again
     - Its enter request A + 1 follows on ``tun_in``.
   * - 3
     - Controller requests ASPM L1
     - ``pm_req`` rises.
   * - 4
     - Core cycle, ``tun_out`` stopped
     - The engine registers ``pm_req``, takes request A and queues its enter reject. One of three entries is
       used.
   * - 5
     - Core cycle, ``tun_out`` stopped, idle timer expired
     - The engine queues its enter request and enters ENTRY, then takes request A + 1 and queues its enter reject.
       The queue is full.
   * - 6
     - Core cycle, ``tun_out`` stopped, response time-out
     - The engine answers ``pm_nak``, enters WAKING and sends a wake request. No wake request is queued and the
       queue is full, so the request is dropped. The number that the engine waits for is neither queued, nor in
       the tunnel, nor answered.

With ``FIX_OWN_PLACE`` true the wake request of step 6 is written over the enter reject of A + 1. The far end takes
the reject of A and ends its wait, and the engine leaves WAKING on the answer to its wake request once ``tun_out``
drains. With the rule false the model still passes both liveness checks, since the engine recovers at its next
time-out (1,945,411 states, 249 s, with the wake-request invariant switched off).

Release 1.3's rule
~~~~~~~~~~~~~~~~~~

``make -C model rule_1_3`` writes the model with several far-end requests and ``FIX_POP_PLACE`` false, which is the
queue of release 1.3, and passes only when the verifier stops on the assertion "an own message evicts an entry only
from a queue that stays full". It fails on a pass, a time-out or any other error. Its verifier also runs on one
thread, and in four runs it stopped each time after 1,898 states and 17,660 rules fired, in less than 1 s, on a
trace of six rules. The first five rules are those of release 1.2's trace above, which leave the reject of A, the
enter request and the reject of A + 1 in the queue.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Step
     - Rule
     - Effect
   * - 6
     - Core cycle, ``tun_out`` running, response time-out
     - The engine answers ``pm_nak``, enters WAKING and sends a wake request. The queue is full, so the wake
       request is written over the reject of A + 1, and the head, the reject of A, leaves in the same cycle. The
       queue holds two entries after the cycle, and the far end has lost the reject of A + 1.

With ``FIX_POP_PLACE`` true the wake request takes the place that the reject of A frees, the queue stays full, and
both rejects reach the far end.

Release 1.3's rule for answers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -C model answer_drop_rule`` writes the model with several far-end requests and ``FIX_ANSWER_POP_PLACE``
false, which keeps release 2.0's rule for own messages and gives answers release 1.3's rule. It passes only when
the verifier stops on the assertion "an answer is dropped only when it meets a full queue in a step in which no
entry leaves", and fails on a pass, a time-out or any other error. Its verifier runs on one thread. In two runs it
stopped after 1,881 states and 17,544 rules fired, in less than 1 s, on a trace of six rules. The first three rules
are those of release 1.2's trace above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Step
     - Rule
     - Effect
   * - 4
     - Core cycle, ``tun_out`` stopped
     - The engine registers ``pm_req``.
   * - 5
     - Core cycle, ``tun_out`` stopped, idle timer expired
     - The engine queues its enter request and enters ENTRY, then takes request A and queues its enter reject.
       Two of three entries are used.
   * - 6
     - Core cycle, ``tun_out`` running, response time-out
     - The engine answers ``pm_nak``, enters WAKING and appends its wake request, which fills the queue. It then
       takes request A + 1, whose enter reject meets the full queue in the cycle in which the head, the enter
       request, leaves. The reject is dropped, the queue holds two entries after the cycle, and the far end has lost
       the reject of A + 1.

With ``FIX_ANSWER_POP_PLACE`` true the reject takes the place that the enter request frees and the queue stays
full. With ``FIX_ANSWER_POP_PLACE`` false and the assertion removed, the same model passes every other check over
1,104,481 states in 138 s, since the far end recovers the lost reject by sending its request again.

The bench's pop case
~~~~~~~~~~~~~~~~~~~~

Part ``pop_evict`` of ``+test=pm_counterexamples`` aims the engine's wake request at the cycle in which the full
queue pops its head. The part cannot see the pop, so its calibration round measures two delays at the ports, from
the release of ``tun_out`` to the first queued answer (11 cycles) and from the report of L0 to the wake request on
an idle ``tun_out`` (9 cycles). The aimed rounds then assume that a message takes as long from its pop to
``tun_out`` in the drain as on the idle output, which is 6 cycles in release 2.0. This holds because the queue
hands on one message every four cycles (the pop, ``presenting``, the message register and its take by the read
engine) while ``tun_out`` takes a beat in every cycle. The first queued answer therefore issues with four of the
six egress places free, finds the egress FIFO empty and goes straight into the output port register, as a message
on an idle output does. The aim also assumes that a message written into an empty queue pops on the next edge.

Any change that makes the delay from a pop to ``tun_out`` depend on the load of the egress breaks the aim. Such
changes are an egress FIFO of nine entries or more, whose places are still draining when the answer arrives, a
register or FIFO stage that a message passes only while other beats wait, a hand-over from the queue that lets a
queued message reach the read engine while the messages ahead of it still wait for a free place, and a message that
waits for an empty egress. A queue that passes a message written into an empty queue straight to the message
register shifts the aim as well, because it shortens the idle delay alone. A register stage that every beat and
message passes does not, so the bench passed with one extra read stage (run 25). Today a message wins over a beat
at a TLP boundary and waits only for a free place. The part's drain holds no TLP, so a change of that priority
would not move this part's aim, but it would make the delay depend on the wake buffer's load in any drain with held
TLPs.

A change that makes the delay in the drain one cycle or more longer makes round 1 fail on a correct queue with "the
wake request 1 cycles before the head left did not write over reject N, the newest answer of the full queue", and
release 1.3's rule then passes all three rounds. A change that makes it shorter makes round 2 fail with the line
that release 1.3's rule gives. Either way the failure names the queue rule and not the calibration. If you change
the path from the queue to ``tun_out``, check that the first queued answer still takes as many cycles from its pop
to ``tun_out`` as the wake request on an idle output. A 9-entry egress FIFO in a copy of the RTL gave the first case
(12 and 9 cycles) and an 8-entry FIFO passed (11 and 9 cycles), each on part ``pop_evict`` alone. The shorter case
follows from the part's code and was not run.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Model
     - What it leaves out
   * - PM messages
     - LTR messages and the LTR slot, OBFF, the byte-level format, credits, the ref_clk timers and their crossing
       (the time-out and the idle expiry are free inputs, so R5 and C5 are covered only as events that may fire at
       any time), the reserved request kind, the enables (folded into the idle expiry), TLP lengths (a TLP is one
       item), far-end reset and the register file. Request numbers count modulo 4, not 256, and the model keeps
       them as their distance from the engine's latest number. A request of the engine, or its answer, stays in
       flight across at most three newer numbers. This bounds the response time-outs while ``tun_out`` is stopped
       or the far end is slow, except the time-outs that only replace the queued wake request, which are not
       bounded. So the wrap of the number after 256 time-outs behind a stopped ``tun_out`` (section Request
       numbers) is not covered. The queue has three entries, not four, and the message register and the egress are
       folded into the tunnel's two places. Merging of answers and of a message equal to the last one queued is
       left out, since the far end's single outstanding request never leaves two equal messages pending. The
       report window has no cycle count. It ends at a free point after the controller has reported the granted
       state, which the controller's duty to report within 64 cycles gives. The far end's own numbers have one
       value, because it keeps one request outstanding and withdraws it at a core reset, so that a copied number
       can only be the right one. With two values every safety check held over 2,615,736 states, but the liveness
       proof did not finish within the limit.
   * - PM messages with several far-end requests
     - Everything that the first run leaves out, and TLPs, so the checks on TLPs (C1, C2, C3, M5) and the cancel of
       an entry by an H2T beat are not made with this far end. A request of the engine, or its answer, stays in
       flight across at most two newer numbers, not three, so fewer response time-outs come while it waits, and
       ``make -C model far_requests_window_3`` checks the window of three outside ``make model``. With one
       TLP per store the safety checks had not finished after 600 s and 13,970,000 states, with no error found up to
       then. The far end's numbers count modulo 3, and at most three are in flight, so the case in which a far end
       keeps more numbers in flight than the queue has entries is not covered. Merging of answers in the engine's
       collection register is left out, so the model queues an answer for each far-end request and fills the queue
       at least as fast as the RTL does. An own message and an answer of one cycle are written in the same step, the
       own message first, while the RTL offers the answer a cycle later. The assertion on dropped answers is not
       made in the copies that ``old_rule`` and ``rule_1_3`` write, because their rules drop an answer in a cycle in
       which the head leaves and the assertion would stop them first. A far end in L1 that
       still waits for the acknowledge of an earlier wake does not send it again. No core reset comes while the far
       end has lost an answer.
   * - Store pipeline
     - Byte enables, classification, credit classes and the split, absorbed messages, length enforcement and
       early sop (every beat has a correct eop), the byte rule, ``credit_enable``, reset, the unknown macro
       output after a low chip enable, and the copies of the loop registers. Hold rises only on an empty path,
       as the PM engine guarantees. A stall check of 8 cycles replaces a liveness proof, which would not finish
       in time.

The model's view of an empty H2T path leaves out the block's messages. In the RTL an enter request is sent only
while the message register, the read pipeline and the H2T egress are empty. The queue pops its head into the message
register whenever the register is empty and no entry is being presented, and the register stays full until its
message is in the read pipeline. In a cycle in which the path is empty the queue therefore holds at most one entry.
At most two answers are written between that cycle and the enter request, so the enter request finds at most three
of the four entries in use and never finds the queue full. This bound is read from the RTL and no run checks it. The
model gives an L1 decision a free queue entry in place of that condition. Without it the model with several far-end
requests and release 1.2's rule drops an enter request at a full queue of three enter rejects (15,767 states, with
the wake-request invariant switched off), which the RTL cannot do.

The PM model carries the protocol that the RTL builds, with request numbers in byte 13, the T2H hold after a core
reset and the tunnel engine's duties when ``tun_fc_valid`` falls. It also carries the message queue of section
Messages to the far end, with the replacement of a queued wake request and release 2.0's placement of a message at
a full queue. Changing one constant shows each model's margin. With a window of four newer numbers, as many as
there are numbers, the PM model stops on an aliased answer. An enter request waits in the queue behind a stopped
``tun_out`` across four time-outs, the number of the wake request behind it comes round to the enter request's, and
the far end's accept then carries the number that the engine waits for in WAKING. A window of four with five numbers
passed in one run, over 1,729,466 states in 284 s, which is too close to the limit, so the model keeps four numbers
and a window of three. With a queue of two entries the PM model drops an answer behind an enter request and a wake
request, which shows that three entries are in use. With several far-end requests, a queue of two entries and two
far-end numbers the model also passes (597,121 states, 78 s), and release 1.2's rule then fails after a core reset,
with the reset's wake request on ``tun_out`` and two enter rejects in the queue. With an egress of 3 places the
store model finds a drain that skips an issue, and 4 and 5 pass. The model's egress bypasses the output port
register, so these depths do not replace the 6 places derived in section Egress FIFO depth, whose rate
``+test=workload`` checks.

Each rule that a model showed to be needed is in this specification. Its counterexample is replayed by switching the
rule off in the model. The design review, section Model counterexamples, lists the first seven with their state in
the RTL and the run that covers each. The last three, for the message queue, are not in that list. Release 2.0's
placement of a message in a cycle in which the head leaves came from the design review (Y6), not from a model, and
the model checks it with the assertion of section Release 1.3's rule.

* A path counts as empty only when no beat was accepted in the cycle before the decision (section PM engine).
  Without it L0s is granted with a T2H TLP in the store, or an L1 enter request overtakes an H2T beat.
* An H2T beat in grant wait cancels the entry as in ENTRY, and a far-end wake request in grant wait ends it with
  ``pm_nak``. Without them L1 is granted on an acceptance that traffic or a wake has already cancelled.
* A beat or message keeps its egress place from its issue until the read engine has seen it leave the output
  port register (section Egress FIFO depth). Without it the egress FIFO overflows when output ready falls.
* An answer counts only with the number of the request that the engine waits for (section Request numbers).
  Without it an answer to a repeated request ends a later wait, and the model stops on an unexpected answer.
* T2H is held after a core reset in the report window and while the link is not in L0 (section Core reset and the
  link state). Without it a T2H TLP reaches a host link in L0s or L1 after a core reset that lost a grant.
* The tunnel engine keeps its duties when ``tun_fc_valid`` falls (section Request numbers). Without them an answer
  from before a core reset ends a wait after it, and the model stops on an unexpected answer.
* A wake request sent again while an earlier one is queued takes that entry's place (section Messages to the far
  end). With ``FIX_WAKE_REPLACE`` false each resend takes an entry of its own. While ``tun_out`` is stopped the
  time-outs fill the queue, and the model stops on a request of the engine at a full queue, which a far end with
  one request outstanding never causes.
* A queue entry replaced at the head is held back for one cycle (section Messages to the far end). With
  ``FIX_WAKE_HOLD`` false the head leaves with its old number in the cycle of a time-out and the entry with the
  new number is freed, so the model stops on the invariant that the wake request that the engine waits for is on
  its way.
* An own message that finds the queue full, and replaces no queued wake request, is written over the newest entry
  (section Messages to the far end). With ``FIX_OWN_PLACE`` false the model with several far-end requests drops
  the wake request that the engine waits for, as in the table above, and ``make -C model old_rule`` checks that it
  does. The entry written over can hold an answer, which the far end recovers by sending its request again, or
  the engine's own enter request, which is then never sent because the engine has already left ENTRY.

Register file
-------------

The register file is an APB3 slave on apb_clk with a 12-bit byte address, 32-bit data and registered ``pready`` and
``pslverr``. It serves an access from its registered setup phase and answers on the next edge, so every access has
exactly one wait state. An access that starts while the APB domain is still leaving reset is served from its
registered access phase once the domain is out, after up to five wait states, or six when the reset
synchronizer's first stage settles late. The most is reached by an access whose setup phase is the cycle in which
``apb_rst_n`` rises. Each register belongs to a domain,
apb, core or ref, and an access to a register whose domain is in reset, as seen through a synchronizer, ends with
``pslverr`` set. The registers are listed with their fields and reset values in the interface document, section
Registers.

The register values live on apb_clk and reach core_clk and ref_clk through the configuration crossings, so a reset
of the core or the timers loses none of them. The split check of section Credits runs on every apb_clk edge over
the six credit registers, and the split in force is registered and sent with the rest of the configuration, so
the core receives only checked values.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Logic
   * - core_clk
     - 0.889 ns
     - Stores, credit trackers, PM engine
   * - apb_clk
     - 10 ns
     - Register file
   * - ref_clk
     - 10 ns
     - PM timers

The three clocks are asynchronous to each other. The modes are ``func``, with ``scan_en`` and ``scan_mode`` at 0,
and ``shift``, with both at 1 and all three clocks at 5 ns. The scan ports are declared in the RTL with outputs
tied low until insertion. Chains are stitched by placement within one clock domain, 16 on core_clk and one each on
apb_clk and ref_clk, on ``scan_in[17:0]`` and ``scan_out[17:0]``, and none ends on the first stage of a
synchronizer. Clock gates are ICG cells behind ``pme_clock_gate``, whose test enable is ``scan_en``. They gate the
staging, skid and egress FIFO entries.

Speed grade
-----------

Release 2.0 runs core_clk at 889 ps (1.125 GHz). Releases 1.0 to 1.3 ran it at 941 ps (1.0625 GHz). The port
budgets, the uncertainty, the limits and the goals are those of the 941 ps grade, so a layout that passes at 889 ps
also holds the 1.0625 GHz grade. The period study of run 23 placed release 2.0's RTL at 941, 889 and 800 ps and
read every path class at each, and it is the reason for each change below. None of them changes a cycle. The
pass-through latency stays 7 cycles, the last beat of a full store's drain leaves at 519 of 520 cycles, and both
one-cycle loops keep one beat per cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Path
     - Change
     - Cycle cost
   * - Clock-gate enables of the ingress skid entries
     - Each entry's gate is enabled by ``port_valid``, the skid count below two and the tail slot, all flops. A
       free tail entry then also loads a beat that the classifier takes at once, as the egress entries already
       do. Run 23 estimated the old enable, from ``port_data`` through the header decode and the credit check,
       at -19.2 ps after the tree at 889 ps.
     - None. The skid entries take clock power on every valid beat.
   * - Descriptor select
     - ``empty``, ``head_valid``, the prefetch entries and the prefetch count are prepared for a pop and for
       none, with the pointer comparison ahead, and the pop selects at the last gate.
     - None
   * - Port registers
     - The first register of each host, PM and tunnel input, the register that drives each output, and each
       store's egress control stand beside their pins before global placement (section Pins). Run 23 read 69 to
       77 ps of wire on the input paths and 71 to 91 ps on the ready paths with them in the middle of the core.
     - None
   * - Input hold
     - Each register input that still misses hold after repair gets the smallest delay cell that covers its
       shortfall at FF, and only where its setup slack covers the cell at SS with 50 ps to spare. At 941 ps one
       HB4xp67 of 246.6 ps at SS stood in front of a tunnel input a few ps short of hold.
     - None
   * - Repair margins
     - Placement repair aims at 15 ps of setup slack and the repair after the tree at 10 ps, not at zero. The
       classifier's paths from the header bits of ``port_data`` start at the die's edge, where the port registers
       stand, and reach the credit tracker and the error counters in the middle of the core. Routing takes 30 to
       40 ps from them at global route.
     - None
   * - Long wires
     - Placement repair first puts repeaters on every net longer than 50 um. The header bits of ``port_data``
       leave their registers at the east edge and fan out to the header decode about 100 um inside, and each
       such net, driven by its register alone, takes about 140 ps to its first gate once routed.
     - None

The other classes that run 23 found within 20 ps at 889 ps after placement repair are the read engines'
next-beat loop, ``tun_out_ready``, the credit tracker and the classifier's ``resolved_end`` and
``byte_rule_count``. On run 26's routed trial, without spares, the loop keeps +20.2 ps, ``tun_out_ready`` +25.5 ps,
``resolved_end`` +18.5 ps and ``byte_rule_count`` +11.1 ps at SS, held by the repairs after the tree and on the
routed parasitics without a change to the RTL. The credit tracker's paths from the T2H header bits, which stand beside
the ``tun_in`` pins, through the decode and the credit check are the block's worst. With the long-wire limit they
read -13.3 ps on run 31's routed block at SS, and after its ECO round sign-off reads +3.7 ps on the credit
limit from the descriptor queue's returned class. Run 23's changes for 800 ps (registered terms of the issue decision, a credit check against
``data_free`` alone) are left for a faster grade, since the second of them makes a returned credit usable one cycle
later.

Floorplan
---------

Outline
~~~~~~~

The macros take 23,748 um2: eight ``fakeram7_256x256`` of 33.25 x 84 um (2,793 um2 each) and four
``fakeram7_256x32`` of 8.36 x 42 um (351 um2 each). The core is sized for the expected final cell area, not for
the placed netlist. Run 7 showed why. Its outline fitted the placed cells at 52%, and 7,339 padding cells and
3,513 hold buffers that came later took the final design to 56.5%.

The floorplan script reads the scan netlist's cell area (10,303 um2 for the RTL of run 7) and allows a growth of
1.165 for taps, port buffers, repair and the clock tree. That is run 7's growth without hold buffers, less the
500 um2 that the smaller clock gates of the planned tree save. Hold buffers are then allowed 8% of the final cell
area, inside their 10% share, which gives about 13,050 um2 of cells. With the macros, that is half of a core of
73,590 um2.

At 1.4:1 with the west and east edges as the long ones, the core is 228.96 um wide and 321.84 um tall, and the die
is 233.28 x 326.16 um (76,086 um2, within the goal of 77,500 um2). Both edges are multiples of 2.16 um, which is
eight cell rows of 0.27 um and 45 M4 tracks of 48 nm, so a macro flush with the north edge sits on both the rows
and the M4 tracks of its pins. The floorplan, the pins, the M7 bands and the power grid all take their positions
from the core by query, so they follow the outline.

The final design must stand between 48% and 52% utilization, counting cells, taps and macros over the core, fill
and decap excluded. ``make check_final`` judges that window on the final database, and ``make check_floorplan``
allows 42% to 52% on the placement, which leaves room for the tree and the repairs still to come. The first
placement on this outline reads 47.6%, and the final design of release 1.0 (run 15) reads 50.0%.

Macro rows
~~~~~~~~~~

The H2T store lies along the north edge and the T2H store along the south edge, each row flush with its edge, so
the middle band between the rows is 321.84 - 2 x 84 = 153.84 um tall. The macro pins are on M4 along one vertical
edge, on the west side in the library orientation, so a macro is placed R0 (pins west) or MY (pins east) and never
rotated. Every macro has a halo of 2.16 um.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Element, west to east
     - Width (um)
     - Contents
   * - Margin
     - 13.66
     - Cells
   * - Even low macro, MY
     - 33.25
     - ``data[255:0]`` of even beats, pins east
   * - Low channel
     - 20
     - Low half's staging entries, bank mux, read data register and loop copy
   * - Odd low macro, R0
     - 33.25
     - ``data[255:0]`` of odd beats, pins west
   * - Gap
     - 20
     - APB pins on the north edge, scan pins on the south edge
   * - Even high macro, MY
     - 33.25
     - ``data[511:256]`` of even beats, pins east
   * - High channel
     - 20
     - High half's staging entries, bank mux, read data register and loop copy
   * - Odd high macro, R0
     - 33.25
     - ``data[511:256]`` of odd beats, pins west
   * - Margin
     - 13.66
     - Cells

The two descriptor macros of a store sit under their row, two halos away from it, centred on the gap. The even one
is placed MY and the odd one R0, so they face each other across a channel of 10 um of their own.

Channels
~~~~~~~~

Each channel holds its half's staging entries, bank mux, read data register and a copy of the read engine's loop
registers, so that the write data, the read data and the one-cycle address loop stay short. A channel carries
about 800 flops (2 x 256 staging bits, 256 read data bits and the loop copy), some 290 um2 of scan flops, which
fill about a sixth of its 20 x 84 um. The rest of the width is for the 2 x 525 macro pins that face the channel on
M4 and for the vertical routes that carry 256 bits of write data in and 256 bits of read data out to the middle
band on M3, M5 and the free part of M7.

Middle band
~~~~~~~~~~~

The middle band holds each direction's ingress at its input edge and its egress at its output edge, with the PM
engine, the timers, the credit trackers and the register file between them. H2T ingress is therefore at the west
end of the band and its egress at the east end, and T2H the other way round.

Pins
~~~~

West and east pins lie in the middle band, between the halos of the two rows (86.16 um to 222.72 um). North and
south pins come through the gap between the low and high pairs. Each pin needs two free tracks, clear of the
supply straps. Along the west and east edges the pins run from north to south, and along the north and south edges
from west to east, with bus bits from the most significant down. The pin placement script of the flow is the only
source of the order.

.. list-table::
   :header-rows: 1
   :widths: 38 30 12 20

   * - Ports, in order
     - Stretch
     - Pins
     - Layers
   * - ``host_in_*``, ``host_fc_*``
     - west, centre + 2 um to band top
     - 641
     - M4, M6 alternately
   * - ``core_clk``, ``core_rst_n``, ``ref_clk``, ``ref_rst_n``
     - west, centre +/- 2 um
     - 4
     - M4
   * - ``pm_*``, ``host_out_*``
     - west, band bottom to centre - 2 um
     - 589
     - M4, M6 alternately
   * - ``tun_out_*``, ``tun_fc_*``, ``tun_in_*``
     - east, whole band
     - 1,221
     - M4, M6 alternately
   * - ``apb_p*`` inputs, ``apb_clk``, ``apb_rst_n``, ``apb_p*`` outputs
     - north, gap
     - 83
     - M5
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south, gap
     - 38
     - M5

A stream port has 580 pins (512 data, 64 byte valid, valid, sop, eop and ready) and a credit port 61. The densest
stretch is the north half of the west edge, 641 pins in 66.28 um. Its 321 pins on M4 need 642 of about 1,380 M4
tracks, and its 320 pins on M6 need 640 of about 1,035 M6 tracks, of which the M6 straps take about one in seven.

Routing layers and M7 bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, and the clock on M4 to M7. The chip reserves a third of the M7 tracks for its own
routes across the block. M7 is vertical with a 64 nm pitch, so the core has about 3,440 M7 tracks, and a third of
them, about 1,147, is blocked in six vertical bands of about 191 tracks (12.2 um), one centred in each sixth of
the core width.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Layer
     - Straps
     - Purpose
   * - M1, M2
     - 18 nm rails on the cell rows
     - Cell supply
   * - M5
     - 0.12 um, pitch 5.4 um
     - Reaches the macros' M4 supply pins from above
   * - M6
     - 0.288 um, pitch 5.4 um
     - Horizontal distribution
   * - M7
     - One pair of 0.544 um between each two bands
     - Carries M6 to M8 outside the reserved bands
   * - M8, M9
     - 1.6 um, pitch 21.6 um
     - The block's supply pins

Every M7 via stack lies in a stretch between the bands, so none enters a reserved band. The static IR drop is at
most 3% per rail with 5 mW per ``fakeram7_256x256`` and 1 mW per ``fakeram7_256x32``, 44 mW of macro power in all,
measured from the block's supply pins. The achieved drop is to be measured on the routed design.

Spare cells
~~~~~~~~~~~

Release 2.0 designs its spares into the layout. The spares stage (``flow/spares.tcl``) runs after placement and
before the tree, repair and routing, so every later stage sees them. ``scripts/spare_plan.py`` divides the core
into a grid of tiles of about 25 by 27 um and gives each tile that holds a cell of one of the eight control units
(PM engine, register file, timers, credit trackers, descriptor queues, ingress control, egress control, read
engine) a control group at the centre of its control cells. It adds a group wherever a control cell would still
lie more than 20 um from a spare of each kind. A datapath group goes only to a checkerboard tile that holds
datapath registers of a store (the beat, skid, staging, read data and egress entry registers), at their centroid,
and each has a spare flop, so that every datapath group has a spare datapath register within reach.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Cells
   * - Control
     - 3 NAND2x1, 2 NOR2x1, 4 INVx1, 1 BUFx2, 1 AOI21x1, 2 OAI21x1, 1 AO22x1, 1 XNOR2x2, 1 HB1xp67, 2 SDFHx1
   * - Datapath
     - 1 NAND2x1, 1 NOR2x1, 2 INVx1, 1 BUFx2, 1 AO22x1, 1 SDFHx1
   * - Both
     - one TIEHIx1 and one TIELOx1, which hold every input of the group

On release 2.0's placement at 889 ps the plan makes 71 groups, 59 control groups (51 on the grid and 8 added) and
12 datapath groups, with 1,288 cells, 1.90% of the 67,718 placed cells and 1.27% of the standard-cell area. Every
control cell lies within 18.6 um of a spare of each kind after legalisation. A spare flop's clock is core_clk
itself, so the tree stage hangs it on a leaf buffer with the free registers around it. Its D, SE and SI are tied,
so it is on no scan chain and its scan enable is not ``scan_en``. Every spare but the flops, and every tie net,
carries ``dont_touch``, and every spare is LOCKED once legalised, so that the pin blockages below stay over its pins.

Each spare's pins stay reachable by a metal-only fix that holds every other wire. The stage blocks V1 and M2 over
the M1 rectangles of every logic spare's pins, so that no other net's wire runs over them, and keeps one free M2
access track in each spare for its pins on one net, a tie or the clock. A fix that takes a spare off its tie routes
that tie again, so the tie's own wires over its pins are not held. The tie cells' pins are not blocked, since a fix
never moves a tie's output and a blockage there kept the router from reaching the tie's own driver. A tie's free
track can cross the output of its spare, and it runs on past the tie's via over the rest of a tied input. Each
round of the ECO stage therefore blocks, on M2 and V1, each stretch of a spare's open output or input that no
blockage covers and no wire of the pin's own nets holds, keeping the M2 end-to-end spacing from those wires along
the track, and routes again every net already over such a pin or within one spacing of a new blockage
(``flow/spare_pins.tcl``). ``make spare_pins`` counts, on the final routed database, the logic spares with a pin shape under a wire or via of another
net on M1, V1 or M2, and fails unless there are none. On release 1.2's routed layout, whose spares went into a
routed block, it counts 964 of 1,373, on run 27's routed trial of release 2.0, 4 of 1,269, whose outputs
another net reached on the free access track, and on run 31's final database none. ``make spare_forms``
builds a load-enable form (the group's AO22 as the mux on D and two inverters, since SDFHx1 has only QN) and a
synchronous-reset form (a NAND2 on D) on 16 spare flops, one in every datapath group and four in control groups,
from spares of their own group, and simulates both with the kit's cell models.

Two findings of release 1.3's review stay open for the next metal-only release (design review, rows P2 and P4).
The metal-only stage is to route on the fewest layers that the fix needs, with every layer above the highest one
that it needs held, and the check of the paths that a fix leaves alone is to count the fix's own nets, its layout
and tie nets apart from the nets whose capacitance moved only by coupling to new wires.

Clocking and skew schedule
--------------------------

core_clk enters at the middle of the west edge. The insertion delay is at most 350 ps at every sink, offset ones
included, and the skew is at most 80 ps outside the scheduled offsets.

The skew schedule lists the sink groups of core_clk with their reason and their planned and achieved arrival at SS
and at FF. The first schedule has no offset. The 12 macro clock pins are a group of their own, planned level with
the flops, because the stock tree builder puts macros on a separate tree and would otherwise leave them at an
arrival of its own choosing.

An offset is added to a group only where placed timing shows a path that needs it. Each offset is at most 150 ps,
keeps its group inside the 350 ps insertion limit, has its own planned value at SS and at FF, and must land within
20 ps of each. A group that takes the full 150 ps therefore needs a base insertion of 200 ps or less. An offset
buys nothing on the read engine's loops, because each loop closes through its own copy on one clock and the offset
cancels around it. Its cost is hold on the short staging-to-macro and pointer paths, worst at FF. A late macro
offset of 150 ps on a 280 ps tree reaches about 430 ps and breaks the insertion limit (design review, R7).

Port budgets count from the mean clock arrival at the port registers, so the insertion delay does not enter them
(design review, R12). The port registers of each interface are kept within 30 ps of their mean arrival, which is
inside both forms of the limit (5% of the period is 47 ps at core_clk). Spatially correlated variation makes
nearby cells more alike than distant ones (Timing Analysis and Behavioral Synthesis with Process Variation,
section 1.1.1.2), so the port registers of an interface are placed together near their edge and share the last
levels of the tree.

Hold buffers are kept under 10% of the standard-cell area, about 1,300 um2 on the expected final cell area that sets the outline,
and SLVT cells under 35% of cells.

Tree plan
~~~~~~~~~

Every core_clk register sits exactly one cell below the tree that the builder makes, behind either a clock gate or
a leaf buffer, so that gated and free registers pass the same number of levels of like delay. The clock gates are
the leaf cells of gated registers and stand in place of a leaf buffer. The table gives the levels from the pin,
with delays at SS and FF read from the Liberty tables at the stated load and a 30 ps input slew.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 20 18

   * - Level
     - Cell
     - Load
     - Wire
     - Delay SS / FF (ps)
   * - Pin buffer
     - BUFx12, at the west pin
     - the trunk
     - M4 to M7, double width and spacing
     - 30 / 17
   * - Trunk and H-tree, 3 to 4 levels
     - BUFx12 (SLVT)
     - 2 to 4 buffers
     - M4 to M7, double width and spacing, a buffer every 80 um at most
     - 30 to 45 / 17 to 25 each
   * - Last tree level
     - BUFx12 (SLVT)
     - about 10 leaf cells within 25 um, about 25 fF
     - M2 and M3, default rule
     - 35 / 20
   * - Leaf cell, gated registers
     - ICGx4 (SLVT), one clone per enable per group
     - up to 12 registers, about 10 fF
     - M2 and M3
     - 30 / 17
   * - Leaf cell, free registers
     - BUFx5 (SLVT)
     - up to 12 registers, about 10 fF
     - M2 and M3
     - 32 / 18
   * - Leaf cell, macros
     - BUFx16f (SLVT), beside the macro
     - one SRAM clock pin, 25 fF
     - M4
     - 29 / 16

The plan sums to about 280 to 320 ps at SS at every register. The port registers of each interface lie in the
ingress and egress near their edge and share the last tree levels there. The macro group is scheduled one tree
level ahead of the flops, 35 ps at SS and 20 ps at FF, because with the SRAMs level hold repair put about 2,000
buffers on the write data pins, whose 50 ps hold requirement the staging registers one or two cells away cannot
meet. The read paths gain the offset and the write paths have several hundred ps of setup to spare.

Tree as built
~~~~~~~~~~~~~

``flow/clock.tcl`` builds the plan by script. It finds the sinks by query, clones each clock gate into one ICGx4
for each group of up to 12 nearby registers, groups the free core_clk registers the same way behind BUFx5 leaf
buffers, and gives each SRAM clock pin its BUFx16f. A group is split further until its width and height add up to
at most 20 um, which gives 2,341 leaf cells. The builder then makes one tree over their inputs, clustered in tens
within 25 um, with its branch points placed by the tree's geometry over the macros too and then legalised. A leaf
cell that the builder leaves directly on a tap gets a tree buffer in front of it. The macro buffers are moved to
the net above their last tree net, and the nets between tree buffers get a rule of double width and spacing.

Kept off the macros, the builder put every branch point in the channel in the middle of the core, and the last taps
drove cluster buffers up to 120 um away (run 9, 128.1 ps of skew at SS on placement estimates). On the extracted
parasitics of release 1.0 (run 15) the tree reaches core_clk registers between 281.0 and 326.9 ps at SS and between
189.3 and 225.2 ps at FF, a skew of 46.0 and 35.9 ps. The macros are 31.7 and 18.5 ps ahead, within 3.3 ps of the
plan, and the port registers of each interface lie within 19.7 ps of their mean at SS. Runs 11 and 13 read a skew
of 42.5 and 65.9 ps at SS with the same tree script on netlists and placements of their own. In run 13 the upper
levels were faster and one leaf buffer of the T2H read-data registers slower than in run 15, and the leaf cells
that the leveling step buffered arrived earliest. Why the builder loaded that leaf buffer more heavily is not
traced. ``make skew_schedule`` reports these figures on any database.

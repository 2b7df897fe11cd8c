Run 7: leaf wires, hold padding and the rtl check
==================================================

This run took the RTL of commit e32ff91 through the flow again, judged each change at global route, and found why
the trees of runs 4 to 6 read so differently on placement estimates and on routes. All clock experiments started
from one repaired placement and ran the clock stage, then a global route with no repair. Arrivals and slews are
OpenSTA's at SS on the global-route parasitics, from ``arrival_max_rise`` and ``slew_max_rise`` at the 15,953
core_clk register clock pins.

Synthesis and the rtl check
---------------------------

The rtl check of run 5 failed because Yosys's ``opt_mem_widen`` joined pairs of words in the descriptor queues'
``prefetch`` arrays and the register file's ``credit_hdr`` and ``credit_data`` arrays. The joined rows kept the
array's name with the row index, so the netlist's ``prefetch[1][25:0]`` held RTL word 2, and the check, which
pairs flops by name, compared 4,456 registers against the wrong ones. Synthesis now maps register arrays one flop
per word before ``synth`` (62,451 cells, against 62,509). A trial synthesis and ``signoff run --only rtl`` on it
then left 4,216 registers differing, all downstream of identical flops without reset that ``opt_merge`` folded
into one: the reset synchronizer chains that several handshakes share, and ``far_state[1]`` with
``ltr_value[1]`` in the PM engine. In the check's random runs the RTL copy that has lost its partner starts at a
value of its own, and no reset brings the two back together. The check itself proves all 1,319 outputs equal, and
a trial netlist with every merge blocked passes all six items, at 7% more cells. That item stands in the pending
list as a limit of the check.

Clock tree experiments
----------------------

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup, hold before repair (ps)
     - Sink slew p99, max (ps)
     - Arrival min to max (ps)
   * - Flow: 30 sinks a cluster within 60 um, ICGx8DC gates of 12 registers
     - -261.4, -92.5
     - 69.3, 115.1
     - 230.4 to 403.4
   * - Clusters of 20 within 35 um
     - -229.4, -138.6
     - 47.3, 105.5
     - 244.8 to 448.0
   * - Clusters of 15 within 25 um
     - -229.4, -142.9
     - 38.8, 79.3
     - 240.9 to 451.0
   * - ICGx5 gates (2.35 fF clock pin)
     - -223.3, -139.6
     - 70.0, 129.1
     - 230.3 to 449.3

A further trial fed each gate from the net above its leaf buffer, so that the gate would stand in for a leaf
buffer. On placement estimates its insertion rose from 369.7 to 413.8 ps at SS and its skew from 124.0 to
167.8 ps, since eight more gates on a net slowed the whole subtree below it. The flow keeps its tree.

The clock paths at global route show where the spread comes from. The tree builder gives the 1,280 gate clock pins
a tree of their own and balances it against the registers' tree at the gates' clock pins. Its leaf buffers each
drive eight ICGx8DC pins of 6.4 fF and take 84 to 113 ps at SS, against 40 to 50 ps for a register leaf of 30
flops. The two leaf nets whose guides were read route on M2 and M3, with M1 and M4 only for pin access, since the
router keeps the clock layers (M4 to M7) for the nets above the leaves, while the tree builder and the placement
estimates assume M5. One register leaf took 86 ps and
another at the same load 47 ps. Smaller clusters cut the slews but added a level to some branches and not to
others, so the spread grew.

Hold and setup repair
---------------------

Hold repair stopped short (RSZ-0064) on pins with most of a period of setup slack, such as
``u_t2h_store.ingress.skid_entry[0].data[113]/SI`` (hold -57.4 ps, setup +820.8 ps), whose launch and capture
registers sit on leaves 84 ps apart at FF. A padding step after each hold repair now puts a chain of HB4xp67 delay
cells in front of every register input that still misses hold, where the setup slack covers the chain at SS. Given
the HB cells itself, repair_timing put 113 ps cells on paths with modest setup slack, which then missed setup by up
to 128 ps on global routes, so repair_timing keeps BUFx2 and only the padding uses HB cells.

The worst setup path on global routes runs from ``u_t2h_store.egress.count[1]`` to the ``out_data`` registers
through the read select's buffers. The scan flop SDFHx1 drove 19.4 fF at a 250 ps slew, and repair could not size
it, since every scan flop was kept out of repair. Repair may now size them. The placement estimates now take the
signal wires at M3's resistance, since on global routes these nets and the leaves run on M2 and M3, and the
platform's average read 80 to 120 ps optimistic on them.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, hold (ps)
     - Note
   * - Post-clock repair, placement estimates at M3
     - -31.9, -36.3
     - 2,395 hold buffers and 5,815 padding cells on 4,410 pins
   * - Global route, before and after setup repair
     - -132.0, -39.2 and -32.1, -43.6
     - no overflow
   * - Detailed route, extracted
     - -9.6, -41.2
     - 27 minutes on 12 threads, 20.9 GB, 0 violations
   * - ECO repair on the extracted parasitics
     - +5.1, +8.0
     - 25 cells resized, 1,524 padding cells, 116 hold buffers
   * - ECO reroute, extracted
     - -5.8, -27.0
     - 0 violations

Sign-off
--------

The command was ``signoff run signoff/easterly_pme.toml -j 12 --record`` on the final database of this run, in
func and shift at SS, TT and FF. It wrote ``runs/signoff.csv``. The verdict was SIGNOFF FAIL, for one reason
beyond the open items: the pending list still held the row for the structure check, which now passes, since the
chains are stitched. That row is removed.

::

    OPEN  slack        35 of 42 items passed
            fail setup/func/SS: -0.005775 ns (at least 0), u_h2t_store.ingress.port_data[62]$_DFF_P_/QN to
            u_h2t_store.ingress.data_slice[14].count[1]$_SDFF_PP0_/D; 3 of 37502 endpoints miss
            fail hold/func/FF: -0.036862 ns (at least 0), tun_in_data[22] to u_t2h_store.ingress.port_data[22]$_DFF_P_/D;
            105 of 37477 endpoints miss
    OPEN  clocks       17 of 22 items passed
            fail port_skew/func/SS/core_clk: 0.10956 ns (at most 0.04705), u_t2h_store.egress.out_data[226]$_DFF_P_/CLK
            at 0.3895, mean 0.2799; 36 of 2498 port registers over
            fail slew/func/TT: 86.948 ps (at most 60), u_t2h_store.engine[1].loop.written[0]$_SDFFE_PP0P_/CLK; 140 of 16979 pins over
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 267 pins over; worst _73801_/A 0.4448 ns (at most 0.32)
    OPEN  drc          3 of 4 items passed
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at (57.52, 48.23)
    OPEN  rtl          5 of 6 items passed
            fail registers: 4197 of 18050 registers' next states differ from the RTL: u_pm_engine.answer_reject_state, ...
    SIGNOFF FAIL easterly_pme (not signed off): 22 passed; failed: structure; open: rtl, drc, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func, SS / TT / FF (ps)
     - -5.8 / +116.4 / +158.6
     - 0
   * - Hold slack, func, SS / TT / FF (ps)
     - -17.9 / -27.2 / -36.9
     - 0
   * - Setup and hold slack, shift, SS and FF (ps)
     - +2,128 and -36.6
     - 0
   * - Power in the workload (mW)
     - 121.9, of which 80.2 in the macros (an estimate on the typical-only views)
     -
   * - Static IR drop
     - 2.42% (17.0 mV)
     - 3%
   * - Standard cells, utilization with macros
     - 96,100, 56.5%
     -
   * - Die and core (um)
     - 224.64 x 313.2 and 220.32 x 308.88
     -

Every other check passed or had nothing to judge: lock, design, bench (16 items), coverage, mutants, gatesim
(22 items), size, equiv, structure, crossings, placement, macros, grid, routing, power, ir, lvs, corners,
parasitics, sdc, constrained, exceptions and goals.

The project's own checks on the same database gave these results. The scan shift simulation passed on all 18
chains. The four-state check first failed on ``scan_out`` at 4.7 ns, which follows each chain's last flop, a data
register without reset. It now judges ``scan_out`` only while shifting, and it passed, while still catching the
planted lost reset. The skew schedule failed insertion at SS (427.3 ps) and skew at SS and FF (194.2 and 168.2 ps),
with the macro offsets within 11 ps of plan. The cell shares failed the hold-buffer share (15.21%) and passed SLVT
(8.39%). The floorplan check failed utilization (56.5%) and passed every other target. These figures come from the
final parasitics, while runs 4 and 5 read the tree on placement estimates, so the two are not comparable.

Next steps
----------

The hold misses at FF are on input ports and on register pairs whose leaves lie far apart, and the ECO's reroute
shifted them after the repair. A second ECO round, or one that keeps the routes of untouched nets, comes next. The
clock-gate tree needs lighter leaves, for example clock gates hung on the register tree by a script with their
own buffers, before the skew, port-register and padding figures can close.

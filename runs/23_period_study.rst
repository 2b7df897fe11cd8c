Run 23: period study of release 2.0 through placement repair
============================================================

Easterly-PME is the link power-management emulator and wake buffer of one x16 PCIe port, in ASAP7 with core_clk at
941 ps. Run 23 asks at which core_clk period its release 2.0 can be graded, and what a period shorter than the
specification's 941 ps would take. Release 2.0's RTL at commit 88c285a was built by ``make period_941``,
``make period_889`` and ``make period_800`` (``flow/period.mk``) into ``build/period/941``, ``889`` and ``800``,
through synthesis, floorplan, placement and placement repair. Only the core_clk period changed, in synthesis and
in the functional constraints, through ``CORE_PERIOD_PS``. The floorplan, the port budgets (380 ps on the host
and PM interface, 470 ps on the tunnel) and every other setting are the release's. The three builds ran one
after the other with four OpenROAD threads while release 1.3's rebuild (``make release_1_3``) ran on the same
machine, so the times below are not figures of the flow.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Stage time (s)
     - 941 ps
     - 889 ps
     - 800 ps
   * - Synthesis
     - 61.2
     - 62.4
     - 60.8
   * - Floorplan
     - 15.6
     - 16.0
     - 16.3
   * - Placement
     - 162.1
     - 160.1
     - 171.1
   * - Placement repair
     - 79.7
     - 169.0
     - 1,122.1
   * - Whole target
     - 318.6
     - 407.5
     - 1,370.4

Synthesis wrote the same netlist at all three periods (``synth.v``, MD5 a4acc38f5b41b7aac4fffad716026a51), and
the three floorplans are equal (``floorplan.odb``, MD5 7f0bd3b8fe09a95381661e1a5993fcc1), so the period acted
through timing-driven placement and repair alone.

Reading the paths
-----------------

``scripts/period_paths.tcl`` reads a repaired database as ``flow/repair.tcl`` does: the SS and FF Liberty,
the func mode's constraints (``constraints/func.sdc`` and ``constraints/easterly_pme.sdc``, with scan flops,
clock gates, 5% OCV, the 10% SRAM derate and 30 ps of setup uncertainty), placement parasitics on the flow's
layers and ideal clocks. Every figure is at SS. You read one period with one command from the project root:

::

    CORE_PERIOD_PS=800 openroad -no_init -no_splash -exit -threads 4 scripts/period_paths.tcl

That reads ``build/period/800/repair.odb`` and writes ``period_paths.rpt``, ``period_paths.tsv`` and
``period_paths.rst`` to ``build/period/paths/800``, and ``build/period/paths/summary.rst`` over every period
read so far. Each reading took 27 to 29 s and 1.3 GB, and the routed reading below 47 s and 1.9 GB. The tables of
results below are copied from those files unchanged. The stage times, the classes, the estimates and the changes
are written here.

The script finds the pieces of each class by instance, pin and port name, takes the worst path of the class at
SS and splits it. The launch is the clock-to-Q of a register, the access of a macro or the input delay of a
port. Logic is the delay of the combinational cells on the path, with their count and how many of them are SLVT,
and wire is the delay of its nets. A net's capacitance shows in the delay of the cell that drives it, so a long
wire appears mostly under logic. Setup is the library's setup time, and an output delay appears as the port
budget. Skew is the capture clock's arrival less the launch clock's, and the uncertainty and the reconvergence
credit are read from the path's own report.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Class
     - Found by
   * - Macro read, bank mux to port registers
     - Start at a ``fakeram7_256x256``, end at ``bank_half[*].read.read_data`` or ``egress.out_data``
   * - Read data register to egress
     - Start at ``read_data``, end in ``egress``
   * - Descriptor macro read
     - Start at a ``fakeram7_256x32``
   * - Next-beat address loop
     - End at a register of ``engine[*].loop``
   * - Descriptor select
     - End at ``descriptor_queue.prefetch``, ``prefetch_count``, ``head_valid``, ``empty`` or ``return_valid``
   * - Clock-gate enables
     - End at the enable of an ICG cell
   * - Credit tracker
     - End at a register of ``credit_tracker``
   * - Host and tunnel ports
     - Start at an input of ``host_*``, ``pm_*`` or ``tun_*`` (the ready pins apart), end at an output of them,
       or start at ``host_out_ready`` or ``tun_out_ready``
   * - PM engine, timers, register file
     - End at a core_clk register of ``u_pm_engine``, or captured by ref_clk or apb_clk
   * - Crossings and resets
     - Bounded by a ``set_max_delay``
   * - Others
     - Any of the worst 100 endpoints that fits none of these, one class for each register name

Port paths are classed first, so a ready pin into a clock-gate enable counts as a port path. The script stops
when a class matches no instance or no path, when a path's points do not chain from cell to wire, when the
capture side of a path does not sum to its required time, and when its worst slack or TNS differ by more than
0.05 ps from the flow's own ``reports/repair.rpt`` of the same database. Given the 941 ps constraints on the
889 ps database, it stopped as it should::

    Error: period_paths.tcl, 511 worst slack 51.79 ps differs from -0.2 ps in build/period/889/reports/repair.rpt

Results
-------

Each column is the reading of ``build/period/PERIOD/repair.odb`` by the command above with ``CORE_PERIOD_PS`` at
that period. The figures before repair are the flow's own, from ``build/period/PERIOD/reports/place.rpt``.
Standard cells leave out taps, fill and decap, and utilization counts macros and taps over the core, as the
project's floorplan check does.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 941 ps
     - 889 ps
     - 800 ps
   * - Worst slack before repair (ps)
     - -103.7
     - -155.7
     - -244.7
   * - TNS before repair (ps)
     - -6,204.4
     - -31,088.3
     - -110,785.8
   * - Worst slack (ps)
     - 2.6
     - -0.2
     - -7.0
   * - WNS (ps)
     - 0.0
     - -0.2
     - -7.0
   * - TNS (ps)
     - 0.0
     - -0.2
     - -18.4
   * - Failing endpoints
     - 0
     - 1
     - 8
   * - Endpoints under 50 ps
     - 265
     - 298
     - 1,421
   * - Standard cells
     - 67,720
     - 67,733
     - 67,905
   * - Utilization with macros (%)
     - 47.8
     - 47.8
     - 47.8
   * - SLVT share (%)
     - 9.33
     - 9.36
     - 10.37

Repair closed 800 ps from -244.7 ps to -7.0 ps on placement estimates, with 1,759 cells resized (1,031 of them
to another threshold), 243 buffers added, 64 removed, 8 cells cloned and 151 pin swaps, and ended with
``[WARNING RSZ-0062] Unable to repair all setup violations``. It left an output buffer's input at a slew of
534.9 ps against the limit of 320 ps (``output1648/A``), where 941 and 889 ps left 323.5 ps on ``_78591_/A``.
The worst slack of each class:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - 941 ps
     - 889 ps
     - 800 ps
   * - Macro read, bank mux to port registers
     - 407.8
     - 355.8
     - 266.8
   * - Read data register to egress
     - 644.3
     - 592.3
     - 503.3
   * - Descriptor macro read
     - 405.8
     - 353.8
     - 264.8
   * - Next-beat address loop
     - 4.8
     - 1.6
     - 0.5
   * - Descriptor select
     - 97.0
     - 45.0
     - 5.9
   * - Clock-gate enables
     - 82.2
     - 76.3
     - 13.5
   * - Credit tracker
     - 8.1
     - 2.5
     - -0.4
   * - Host inputs
     - 262.4
     - 210.4
     - 121.4
   * - Host outputs
     - 128.3
     - 76.3
     - 0.7
   * - host_out_ready
     - 28.6
     - 20.5
     - 0.1
   * - Tunnel inputs
     - 207.8
     - 155.8
     - 66.8
   * - Tunnel outputs
     - 89.7
     - 37.7
     - -0.6
   * - tun_out_ready
     - 3.9
     - 1.6
     - -7.0
   * - PM engine, core_clk
     - 137.0
     - 85.0
     - 3.9
   * - Timers, ref_clk
     - 9,215.8
     - 9,215.8
     - 9,215.8
   * - Register file, apb_clk
     - 4,637.6
     - 4,637.6
     - 4,637.6
   * - Crossings and resets
     - 568.4
     - 516.4
     - 427.4
   * - store.egress.out_data[]
     - 14.7
     - 13.4
     - 0.2
   * - store.ingress.overrun_count[]
     - not in the worst 100
     - not in the worst 100
     - 0.4
   * - store.ingress.byte_rule_count[]
     - 2.6
     - 1.1
     - 1.1
   * - store.ingress.resolved_end[]
     - 5.7
     - -0.2
     - 1.6
   * - store.ingress.skid_entry[].side[]
     - not in the worst 100
     - not in the worst 100
     - 1.8
   * - store.ingress.data_slice[].count[]
     - 5.2
     - 7.5
     - not in the worst 100
   * - store.ingress.allocate_pointer[]
     - 16.2
     - 8.7
     - not in the worst 100
   * - store.ingress.credit_error_count[]
     - 19.0
     - 13.4
     - not in the worst 100
   * - store.ingress.buffer_count[]
     - 26.4
     - 19.9
     - not in the worst 100
   * - store.ingress.data_slice[].head
     - 22.7
     - not in the worst 100
     - not in the worst 100

The timers and the register file read the same slack at every period, and the crossings follow the period,
since each is bounded by the capturing clock's period. The macro paths keep more than 260 ps at 800 ps, but the
macro access of 239.8 ps rests on the typical-only fakeram view with its 10% derate, so those figures are
estimates.

Delay split of each class
-------------------------

Delays in ps at SS, read from ``build/period/941/repair.odb``:

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 7 7 7 10 7 7 7 7 7

   * - Class
     - Worst 100
     - Slack
     - Clock to Q
     - Macro access
     - Port budget
     - Logic (cells, SLVT)
     - Wire
     - Setup
     - Skew
     - Uncertainty
     - Reconvergence credit
   * - Macro read, bank mux to port registers
     - 0
     - 407.8
     -
     - 239.8
     -
     - 194.0 (3, 0 SLVT)
     - 20.8
     - 48.5
     - 0.0
     - 30.0
     - 0.0
   * - Read data register to egress
     - 0
     - 644.3
     - 81.5
     -
     -
     - 110.1 (1, 0 SLVT)
     - 21.1
     - 54.0
     - 0.0
     - 30.0
     - 0.0
   * - Descriptor macro read
     - 0
     - 405.8
     -
     - 239.8
     -
     - 223.7 (4, 0 SLVT)
     - 12.8
     - 29.0
     - 0.0
     - 30.0
     - 0.0
   * - Next-beat address loop
     - 4
     - 4.8
     - 115.7
     -
     -
     - 726.7 (18, 11 SLVT)
     - 40.0
     - 23.8
     - 0.0
     - 30.0
     - 0.0
   * - Descriptor select
     - 0
     - 97.0
     - 59.2
     -
     -
     - 676.6 (16, 10 SLVT)
     - 33.3
     - 44.9
     - 0.0
     - 30.0
     - 0.0
   * - Clock-gate enables
     - 0
     - 82.2
     - 95.9
     -
     -
     - 588.8 (14, 10 SLVT)
     - 82.3
     - 61.8
     - 0.0
     - 30.0
     - 0.0
   * - Credit tracker
     - 36
     - 8.1
     - 72.1
     -
     -
     - 779.1 (22, 16 SLVT)
     - 23.5
     - 28.3
     - 0.0
     - 30.0
     - 0.0
   * - Host inputs
     - 0
     - 262.4
     -
     -
     - 380.0
     - 150.9 (3, 0 SLVT)
     - 77.5
     - 40.3
     - 0.0
     - 30.0
     - 0.0
   * - Host outputs
     - 0
     - 128.3
     - 60.0
     -
     - 380.0
     - 254.0 (6, 0 SLVT)
     - 88.7
     - 0.0
     - 0.0
     - 30.0
     - 0.0
   * - host_out_ready
     - 1
     - 28.6
     -
     -
     - 380.0
     - 389.2 (6, 0 SLVT)
     - 84.3
     - 28.9
     - 0.0
     - 30.0
     - 0.0
   * - Tunnel inputs
     - 0
     - 207.8
     -
     -
     - 470.0
     - 133.7 (2, 0 SLVT)
     - 69.4
     - 30.1
     - 0.0
     - 30.0
     - 0.0
   * - Tunnel outputs
     - 0
     - 89.7
     - 95.6
     -
     - 470.0
     - 201.5 (4, 0 SLVT)
     - 54.2
     - 0.0
     - 0.0
     - 30.0
     - 0.0
   * - tun_out_ready
     - 5
     - 3.9
     -
     -
     - 470.0
     - 321.2 (7, 1 SLVT)
     - 86.9
     - 29.0
     - 0.0
     - 30.0
     - 0.0
   * - PM engine, core_clk
     - 0
     - 137.0
     - 97.8
     -
     -
     - 647.7 (15, 8 SLVT)
     - 6.3
     - 22.2
     - 0.0
     - 30.0
     - 0.0
   * - Timers, ref_clk
     - 0
     - 9,215.8
     - 57.9
     -
     -
     - 663.6 (16, 11 SLVT)
     - 5.1
     - 27.7
     - 0.0
     - 30.0
     - 0.0
   * - Register file, apb_clk
     - 0
     - 4,637.6
     - 74.5
     -
     - 5000.0
     - 199.7 (5, 0 SLVT)
     - 58.2
     - 0.0
     - 0.0
     - 30.0
     - 0.0
   * - Crossings and resets
     - 0
     - 568.4
     - 134.0
     -
     -
     - 177.0 (3, 2 SLVT)
     - 19.6
     - 42.0
     - 0.0
     - 0.0
     - 0.0
   * - store.ingress.byte_rule_count[]
     - 13
     - 2.6
     - 94.5
     -
     -
     - 755.7 (22, 19 SLVT)
     - 30.6
     - 27.6
     - 0.0
     - 30.0
     - 0.0
   * - store.ingress.data_slice[].count[]
     - 13
     - 5.2
     - 99.1
     -
     -
     - 698.9 (14, 6 SLVT)
     - 83.8
     - 24.0
     - 0.0
     - 30.0
     - 0.0
   * - store.ingress.resolved_end[]
     - 8
     - 5.7
     - 72.1
     -
     -
     - 783.5 (21, 14 SLVT)
     - 26.7
     - 23.1
     - 0.0
     - 30.0
     - 0.0
   * - store.egress.out_data[]
     - 6
     - 14.7
     - 134.8
     -
     -
     - 575.6 (7, 3 SLVT)
     - 150.2
     - 35.7
     - 0.0
     - 30.0
     - 0.0
   * - store.ingress.allocate_pointer[]
     - 3
     - 16.2
     - 72.1
     -
     -
     - 759.0 (20, 13 SLVT)
     - 34.4
     - 29.4
     - 0.0
     - 30.0
     - 0.0
   * - store.ingress.credit_error_count[]
     - 1
     - 19.0
     - 94.5
     -
     -
     - 739.1 (19, 11 SLVT)
     - 29.5
     - 29.0
     - 0.0
     - 30.0
     - 0.0
   * - store.ingress.data_slice[].head
     - 7
     - 22.7
     - 95.9
     -
     -
     - 664.0 (13, 8 SLVT)
     - 105.5
     - 23.0
     - 0.0
     - 30.0
     - 0.0
   * - store.ingress.buffer_count[]
     - 3
     - 26.4
     - 72.1
     -
     -
     - 763.6 (20, 14 SLVT)
     - 20.6
     - 28.3
     - 0.0
     - 30.0
     - 0.0

Read from ``build/period/889/repair.odb``:

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 7 7 7 10 7 7 7 7 7

   * - Class
     - Worst 100
     - Slack
     - Clock to Q
     - Macro access
     - Port budget
     - Logic (cells, SLVT)
     - Wire
     - Setup
     - Skew
     - Uncertainty
     - Reconvergence credit
   * - Macro read, bank mux to port registers
     - 0
     - 355.8
     -
     - 239.8
     -
     - 194.0 (3, 0 SLVT)
     - 20.8
     - 48.5
     - 0.0
     - 30.0
     - 0.0
   * - Read data register to egress
     - 0
     - 592.3
     - 81.5
     -
     -
     - 110.1 (1, 0 SLVT)
     - 21.1
     - 54.0
     - 0.0
     - 30.0
     - 0.0
   * - Descriptor macro read
     - 0
     - 353.8
     -
     - 239.8
     -
     - 223.7 (4, 0 SLVT)
     - 12.8
     - 29.0
     - 0.0
     - 30.0
     - 0.0
   * - Next-beat address loop
     - 4
     - 1.6
     - 113.5
     -
     -
     - 687.9 (12, 2 SLVT)
     - 27.2
     - 28.8
     - 0.0
     - 30.0
     - 0.0
   * - Descriptor select
     - 0
     - 45.0
     - 59.2
     -
     -
     - 676.6 (16, 10 SLVT)
     - 33.3
     - 44.9
     - 0.0
     - 30.0
     - 0.0
   * - Clock-gate enables
     - 0
     - 76.3
     - 73.0
     -
     -
     - 599.4 (13, 9 SLVT)
     - 58.7
     - 51.5
     - 0.0
     - 30.0
     - 0.0
   * - Credit tracker
     - 47
     - 2.5
     - 95.8
     -
     -
     - 708.7 (20, 13 SLVT)
     - 23.7
     - 28.3
     - 0.0
     - 30.0
     - 0.0
   * - Host inputs
     - 0
     - 210.4
     -
     -
     - 380.0
     - 150.9 (3, 0 SLVT)
     - 77.5
     - 40.3
     - 0.0
     - 30.0
     - 0.0
   * - Host outputs
     - 0
     - 76.3
     - 60.0
     -
     - 380.0
     - 254.0 (6, 0 SLVT)
     - 88.7
     - 0.0
     - 0.0
     - 30.0
     - 0.0
   * - host_out_ready
     - 1
     - 20.5
     -
     -
     - 380.0
     - 350.7 (6, 0 SLVT)
     - 84.0
     - 23.8
     - 0.0
     - 30.0
     - 0.0
   * - Tunnel inputs
     - 0
     - 155.8
     -
     -
     - 470.0
     - 133.7 (2, 0 SLVT)
     - 69.4
     - 30.1
     - 0.0
     - 30.0
     - 0.0
   * - Tunnel outputs
     - 0
     - 37.7
     - 95.6
     -
     - 470.0
     - 201.5 (4, 0 SLVT)
     - 54.2
     - 0.0
     - 0.0
     - 30.0
     - 0.0
   * - tun_out_ready
     - 5
     - 1.6
     -
     -
     - 470.0
     - 269.6 (7, 2 SLVT)
     - 88.8
     - 29.0
     - 0.0
     - 30.0
     - 0.0
   * - PM engine, core_clk
     - 0
     - 85.0
     - 97.8
     -
     -
     - 647.7 (15, 8 SLVT)
     - 6.3
     - 22.2
     - 0.0
     - 30.0
     - 0.0
   * - Timers, ref_clk
     - 0
     - 9,215.8
     - 57.9
     -
     -
     - 663.6 (16, 11 SLVT)
     - 5.1
     - 27.7
     - 0.0
     - 30.0
     - 0.0
   * - Register file, apb_clk
     - 0
     - 4,637.6
     - 74.5
     -
     - 5000.0
     - 199.7 (5, 0 SLVT)
     - 58.2
     - 0.0
     - 0.0
     - 30.0
     - 0.0
   * - Crossings and resets
     - 0
     - 516.4
     - 134.0
     -
     -
     - 177.0 (3, 2 SLVT)
     - 19.6
     - 42.0
     - 0.0
     - 0.0
     - 0.0
   * - store.ingress.resolved_end[]
     - 11
     - -0.2
     - 95.8
     -
     -
     - 713.5 (19, 11 SLVT)
     - 26.9
     - 23.1
     - 0.0
     - 30.0
     - 0.0
   * - store.ingress.byte_rule_count[]
     - 9
     - 1.1
     - 62.9
     -
     -
     - 742.5 (24, 19 SLVT)
     - 30.5
     - 22.0
     - 0.0
     - 30.0
     - 0.0
   * - store.ingress.data_slice[].count[]
     - 9
     - 7.5
     - 99.1
     -
     -
     - 634.7 (14, 5 SLVT)
     - 80.0
     - 37.7
     - 0.0
     - 30.0
     - 0.0
   * - store.ingress.allocate_pointer[]
     - 3
     - 8.7
     - 77.6
     -
     -
     - 707.3 (19, 14 SLVT)
     - 35.9
     - 29.4
     - 0.0
     - 30.0
     - 0.0
   * - store.ingress.credit_error_count[]
     - 5
     - 13.4
     - 68.3
     -
     -
     - 717.6 (19, 8 SLVT)
     - 30.8
     - 29.0
     - 0.0
     - 30.0
     - 0.0
   * - store.egress.out_data[]
     - 1
     - 13.4
     - 78.9
     -
     -
     - 641.2 (9, 3 SLVT)
     - 89.1
     - 36.4
     - 0.0
     - 30.0
     - 0.0
   * - store.ingress.buffer_count[]
     - 5
     - 19.9
     - 62.9
     -
     -
     - 725.7 (23, 16 SLVT)
     - 22.4
     - 28.1
     - 0.0
     - 30.0
     - 0.0

Read from ``build/period/800/repair.odb``:

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 7 7 7 10 7 7 7 7 7

   * - Class
     - Worst 100
     - Slack
     - Clock to Q
     - Macro access
     - Port budget
     - Logic (cells, SLVT)
     - Wire
     - Setup
     - Skew
     - Uncertainty
     - Reconvergence credit
   * - Macro read, bank mux to port registers
     - 0
     - 266.8
     -
     - 239.8
     -
     - 194.0 (3, 0 SLVT)
     - 20.8
     - 48.5
     - 0.0
     - 30.0
     - 0.0
   * - Read data register to egress
     - 0
     - 503.3
     - 81.5
     -
     -
     - 110.1 (1, 0 SLVT)
     - 21.1
     - 54.0
     - 0.0
     - 30.0
     - 0.0
   * - Descriptor macro read
     - 0
     - 264.8
     -
     - 239.8
     -
     - 223.7 (4, 0 SLVT)
     - 12.8
     - 29.0
     - 0.0
     - 30.0
     - 0.0
   * - Next-beat address loop
     - 2
     - 0.5
     - 81.7
     -
     -
     - 597.1 (16, 11 SLVT)
     - 67.6
     - 23.1
     - 0.0
     - 30.0
     - 0.0
   * - Descriptor select
     - 0
     - 5.9
     - 59.2
     -
     -
     - 631.5 (16, 10 SLVT)
     - 33.0
     - 40.4
     - 0.0
     - 30.0
     - 0.0
   * - Clock-gate enables
     - 0
     - 13.5
     - 58.0
     -
     -
     - 596.1 (15, 12 SLVT)
     - 50.9
     - 51.5
     - 0.0
     - 30.0
     - 0.0
   * - Credit tracker
     - 6
     - -0.4
     - 47.3
     -
     -
     - 668.5 (23, 19 SLVT)
     - 23.4
     - 31.2
     - 0.0
     - 30.0
     - 0.0
   * - Host inputs
     - 0
     - 121.4
     -
     -
     - 380.0
     - 150.9 (3, 0 SLVT)
     - 77.5
     - 40.3
     - 0.0
     - 30.0
     - 0.0
   * - Host outputs
     - 6
     - 0.7
     - 62.1
     -
     - 380.0
     - 246.5 (6, 0 SLVT)
     - 80.8
     - 0.0
     - 0.0
     - 30.0
     - 0.0
   * - host_out_ready
     - 1
     - 0.1
     -
     -
     - 380.0
     - 269.8 (6, 1 SLVT)
     - 91.2
     - 28.9
     - 0.0
     - 30.0
     - 0.0
   * - Tunnel inputs
     - 0
     - 66.8
     -
     -
     - 470.0
     - 133.7 (2, 0 SLVT)
     - 69.4
     - 30.1
     - 0.0
     - 30.0
     - 0.0
   * - Tunnel outputs
     - 60
     - -0.6
     - 73.1
     -
     - 470.0
     - 145.4 (3, 1 SLVT)
     - 82.0
     - 0.0
     - 0.0
     - 30.0
     - 0.0
   * - tun_out_ready
     - 5
     - -7.0
     -
     -
     - 470.0
     - 206.9 (9, 9 SLVT)
     - 71.1
     - 29.0
     - 0.0
     - 30.0
     - 0.0
   * - PM engine, core_clk
     - 0
     - 3.9
     - 77.8
     -
     -
     - 658.6 (16, 10 SLVT)
     - 7.5
     - 22.2
     - 0.0
     - 30.0
     - 0.0
   * - Timers, ref_clk
     - 0
     - 9,215.8
     - 57.9
     -
     -
     - 663.6 (16, 11 SLVT)
     - 5.1
     - 27.7
     - 0.0
     - 30.0
     - 0.0
   * - Register file, apb_clk
     - 0
     - 4,637.6
     - 74.5
     -
     - 5000.0
     - 199.7 (5, 0 SLVT)
     - 58.2
     - 0.0
     - 0.0
     - 30.0
     - 0.0
   * - Crossings and resets
     - 0
     - 427.4
     - 134.0
     -
     -
     - 177.0 (3, 2 SLVT)
     - 19.6
     - 42.0
     - 0.0
     - 0.0
     - 0.0
   * - store.egress.out_data[]
     - 14
     - 0.2
     - 106.4
     -
     -
     - 489.1 (7, 3 SLVT)
     - 140.7
     - 33.5
     - 0.0
     - 30.0
     - 0.0
   * - store.ingress.overrun_count[]
     - 1
     - 0.4
     - 62.4
     -
     -
     - 661.9 (19, 12 SLVT)
     - 16.9
     - 28.4
     - 0.0
     - 30.0
     - 0.0
   * - store.ingress.byte_rule_count[]
     - 2
     - 1.1
     - 51.4
     -
     -
     - 667.4 (22, 19 SLVT)
     - 21.8
     - 28.3
     - 0.0
     - 30.0
     - 0.0
   * - store.ingress.resolved_end[]
     - 1
     - 1.6
     - 47.3
     -
     -
     - 675.7 (22, 15 SLVT)
     - 22.3
     - 23.1
     - 0.0
     - 30.0
     - 0.0
   * - store.ingress.skid_entry[].side[]
     - 2
     - 1.8
     - 72.2
     -
     -
     - 668.2 (18, 0 SLVT)
     - 3.9
     - 23.8
     - 0.0
     - 30.0
     - 0.0

The worst path of each class at 800 ps:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Class
     - Startpoint
     - Endpoint
   * - Macro read, bank mux to port registers
     - ``u_t2h_store.wake_buffer.even_low/rd_out[2]``
     - ``u_t2h_store.bank_half[0].read.read_data[2]$_DFF_P_/D``
   * - Read data register to egress
     - ``u_t2h_store.bank_half[0].read.read_data[134]$_SDFF_PP0_/QN``
     - ``u_t2h_store.egress.entry[1].stored_data[134]$_DFF_P_/D``
   * - Descriptor macro read
     - ``u_t2h_store.descriptor_queue.ram[0].macro/rd_out[3]``
     - ``u_t2h_store.descriptor_queue.prefetch[3][3]$_DFFE_PP_/D``
   * - Next-beat address loop
     - ``u_h2t_store.engine[0].loop.read_valid$_SDFF_PP0_/QN``
     - ``u_h2t_store.engine[0].loop.written[9]$_SDFFE_PP0P_/D``
   * - Descriptor select
     - ``u_h2t_store.engine[2].loop.read_valid$_SDFF_PP0_/QN``
     - ``u_h2t_store.descriptor_queue.empty$_SDFF_PP1_/D``
   * - Clock-gate enables
     - ``u_t2h_store.ingress.port_data[87]$_DFF_P_/QN``
     - ``u_t2h_store.ingress.skid_entry[0].gate.gate/ENA``
   * - Credit tracker
     - ``u_t2h_store.descriptor_queue.return_data[1]$_DFF_P_/QN``
     - ``u_t2h_store.credit_tracker.data_free[25]$_SDFF_PP0_/D``
   * - Host inputs
     - ``host_in_data[455]``
     - ``u_h2t_store.ingress.port_data[455]$_DFF_P_/D``
   * - Host outputs
     - ``u_t2h_store.egress.out_data[348]$_DFF_P_/QN``
     - ``host_out_data[348]``
   * - host_out_ready
     - ``host_out_ready``
     - ``u_t2h_store.egress.read_slot[1]$_SDFFE_PP0P_/D``
   * - Tunnel inputs
     - ``tun_in_valid``
     - ``u_t2h_store.ingress.port_valid$_SDFF_PP0_/D``
   * - Tunnel outputs
     - ``u_t2h_store.credit_tracker.header_limit[5]$_SDFF_PP0_/QN``
     - ``tun_fc_p_hdr[5]``
   * - tun_out_ready
     - ``tun_out_ready``
     - ``u_h2t_store.egress.count[1]$_SDFF_PP0_/D``
   * - PM engine, core_clk
     - ``u_pm_engine.answer_wake$_SDFF_PP0_/QN``
     - ``u_pm_engine.queue[0][9]$_SDFFCE_PN0P_/D``
   * - Timers, ref_clk
     - ``u_timers.g_timer[1].count[0]$_SDFFE_PP0P_/QN``
     - ``u_timers.g_timer[1].done$_SDFFE_PP0P_/D``
   * - Register file, apb_clk
     - ``u_register_file.apb_prdata[18]$_SDFFE_PP0P_/QN``
     - ``apb_prdata[18]``
   * - Crossings and resets
     - ``u_apb_reset.stage[1]$_DFF_P_/QN``
     - ``u_apb_reset_on_core_sync.stage[0]$_DFF_P_/D``
   * - store.egress.out_data[]
     - ``u_t2h_store.egress.read_slot[0]$_SDFFE_PP0P_/QN``
     - ``u_t2h_store.egress.out_data[350]$_DFF_P_/D``
   * - store.ingress.overrun_count[]
     - ``u_h2t_store.ingress.port_data[24]$_DFF_P_/QN``
     - ``u_h2t_store.ingress.overrun_count[6]$_SDFFE_PP0P_/D``
   * - store.ingress.byte_rule_count[]
     - ``u_t2h_store.descriptor_queue.return_class[0]$_DFF_P_/QN``
     - ``u_t2h_store.ingress.byte_rule_count[12]$_SDFFE_PP0P_/D``
   * - store.ingress.resolved_end[]
     - ``u_t2h_store.descriptor_queue.return_data[1]$_DFF_P_/QN``
     - ``u_t2h_store.ingress.resolved_end[6]$_SDFF_PP0_/D``
   * - store.ingress.skid_entry[].side[]
     - ``u_h2t_store.ingress.port_byte_valid[1]$_DFF_P_/QN``
     - ``u_h2t_store.ingress.skid_entry[1].side[0]$_DFF_P_/D``

Port budgets
------------

The internal budget is the period less the port budget less the 30 ps of uncertainty. Used inside is what the
worst path of the class takes of it.

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 14 14 14

   * - Class
     - Reading
     - Port budget
     - Internal budget
     - Used inside
     - Slack
   * - Host inputs
     - 941 ps
     - 380.0
     - 531.0
     - 268.6
     - 262.4
   * - Host inputs
     - 889 ps
     - 380.0
     - 479.0
     - 268.6
     - 210.4
   * - Host inputs
     - 800 ps
     - 380.0
     - 390.0
     - 268.6
     - 121.4
   * - Host outputs
     - 941 ps
     - 380.0
     - 531.0
     - 402.7
     - 128.3
   * - Host outputs
     - 889 ps
     - 380.0
     - 479.0
     - 402.7
     - 76.3
   * - Host outputs
     - 800 ps
     - 380.0
     - 390.0
     - 389.3
     - 0.7
   * - host_out_ready
     - 941 ps
     - 380.0
     - 531.0
     - 502.4
     - 28.6
   * - host_out_ready
     - 889 ps
     - 380.0
     - 479.0
     - 458.5
     - 20.5
   * - host_out_ready
     - 800 ps
     - 380.0
     - 390.0
     - 389.9
     - 0.1
   * - Tunnel inputs
     - 941 ps
     - 470.0
     - 441.0
     - 233.2
     - 207.8
   * - Tunnel inputs
     - 889 ps
     - 470.0
     - 389.0
     - 233.2
     - 155.8
   * - Tunnel inputs
     - 800 ps
     - 470.0
     - 300.0
     - 233.2
     - 66.8
   * - Tunnel outputs
     - 941 ps
     - 470.0
     - 441.0
     - 351.3
     - 89.7
   * - Tunnel outputs
     - 889 ps
     - 470.0
     - 389.0
     - 351.3
     - 37.7
   * - Tunnel outputs
     - 800 ps
     - 470.0
     - 300.0
     - 300.6
     - -0.6
   * - tun_out_ready
     - 941 ps
     - 470.0
     - 441.0
     - 437.1
     - 3.9
   * - tun_out_ready
     - 889 ps
     - 470.0
     - 389.0
     - 387.4
     - 1.6
   * - tun_out_ready
     - 800 ps
     - 470.0
     - 300.0
     - 307.0
     - -7.0

Inside the block the host and tunnel inputs take the same 268.6 and 233.2 ps at every period, since repair never
reached them. The outputs and the ready pins were repaired until they just fit, which leaves the ready pins'
logic at 206.9 to 389.2 ps and their wires at 71.1 to 91.2 ps.

What placement leaves out
-------------------------

Placement runs with ideal clocks, placement parasitics and no hold repair. It leaves out the tree's skew and
insertion delay with their OCV and reconvergence credit, the clock gates' place in the tree, the slew of the
leaf clocks, the hold buffers and pads, the post-tree and routed repairs, and the routed parasitics. To measure
that, the script read the release line at 941 ps twice: its repaired database (MD5
4fe0cd2e6c01a350e38e255e96ce2c69, the ``build/flow/repair.odb`` of runs 15 to 22) with ``PATHS_DATABASE``, and
release 1.3's final database (MD5 d13c9847a5713eea61439c3eb6c26ac0, run 22's ``build/metal/final.odb``) with its
extracted parasitics, ``PATHS_SPEF`` and the built tree, at SS alone::

    CORE_PERIOD_PS=941 PATHS_DATABASE=build/flow/repair.odb PATHS_REPORT_DIR=build/period/paths_release/placed_941 \
      openroad -no_init -no_splash -exit -threads 4 scripts/period_paths.tcl
    CORE_PERIOD_PS=941 PATHS_DATABASE=build/metal/final.odb PATHS_SPEF=build/metal/final.spef \
      PATHS_REPORT_DIR=build/period/paths_release/routed_941 openroad -no_init -no_splash -exit -threads 4 scripts/period_paths.tcl

Both databases were copies in a release build folder with the MD5 sums above.

The final database's worst slack and TNS agreed with its ``final.rpt`` (+5.1 ps, 0). Release 1.3 is release
1.0's layout with metal-only fixes, so both readings are of the same cells before and after the tree, routing and
the ECOs. Release 2.0's RTL differs from that line in the PM engine's queue and in the ID.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Placed, 941 ps
     - Routed, 941 ps
   * - Worst slack before repair (ps)
     - -123.6
     - not read
   * - TNS before repair (ps)
     - -19,115.6
     - not read
   * - Worst slack (ps)
     - 0.0
     - 5.1
   * - WNS (ps)
     - 0.0
     - 0.0
   * - TNS (ps)
     - 0.0
     - 0.0
   * - Failing endpoints
     - 0
     - 0
   * - Endpoints under 50 ps
     - 426
     - 398
   * - Standard cells
     - 67,619
     - 80,349
   * - Utilization with macros (%)
     - 47.8
     - 50.2
   * - SLVT share (%)
     - 9.34
     - 12.52

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Placed, 941 ps
     - Routed, 941 ps
   * - Macro read, bank mux to port registers
     - 422.3
     - 427.0
   * - Read data register to egress
     - 648.0
     - 607.8
   * - Descriptor macro read
     - 400.8
     - 413.1
   * - Next-beat address loop
     - 3.1
     - 67.8
   * - Descriptor select
     - 73.0
     - 39.0
   * - Clock-gate enables
     - 101.4
     - 5.9
   * - Credit tracker
     - 0.9
     - 5.1
   * - Host inputs
     - 263.8
     - 200.2
   * - Host outputs
     - 116.5
     - 96.4
   * - host_out_ready
     - 20.9
     - 25.4
   * - Tunnel inputs
     - 214.4
     - 75.5
   * - Tunnel outputs
     - 94.7
     - 96.7
   * - tun_out_ready
     - 1.9
     - 6.8
   * - PM engine, core_clk
     - 14.6
     - 24.0
   * - Timers, ref_clk
     - 9,179.6
     - 9,170.1
   * - Register file, apb_clk
     - 4,628.3
     - 4,609.2
   * - Crossings and resets
     - 594.9
     - 581.2
   * - store.ingress.data_slice[].count[]
     - 0.0
     - not in the worst 100
   * - store.ingress.byte_rule_count[]
     - 0.8
     - 7.1
   * - store.ingress.resolved_end[]
     - 3.1
     - 11.0
   * - store.egress.out_data[]
     - 4.1
     - not in the worst 100
   * - store.ingress.credit_error_count[]
     - 4.5
     - 8.1
   * - store.ingress.buffer_count[]
     - 16.3
     - 21.4

The classes that had margin at placement lost the most.

* The clock-gate enables fell from +101.4 to +5.9 ps, and that after the post-tree repair had cloned the skid
  gates (``skid_entry[0].gate.gate_clone68``). Their worst path's skew is -73.0 ps, since a gate's clock pin
  sits on a leaf net one buffer above the flops it clocks.
* The tunnel inputs fell from +214.4 to +75.5 ps. An HB4xp67 pad of 246.6 ps at SS sits in front of
  ``u_t2h_store.ingress.port_byte_valid[61]``, put there for hold at FF against the inputs' minimum delay of 0.
  Hold does not depend on the period, so that pad costs the same at 800 ps.
* The host inputs lost 63.6 ps, the read data to the egress 40.2 ps and the descriptor select 34.0 ps.

The classes at about 0 ps at placement were repaired again after the tree and gained (the loop from +3.1 to +67.8
ps, the credit tracker from +0.9 to +5.1 ps, the ready pins from +20.9 to +25.4 and +1.9 to +6.8 ps). Their worst
paths at sign-off carry -40 to -52 ps of skew, and on the paths between registers the reconvergence credit gives
11 to 35 ps back. The tree, the repairs after it and release 1.2's 1,373 spare cells added 18.8% of cells (67,619
to 80,349), and SLVT rose from 9.34 to 12.52% of cells and utilization from 47.8 to 50.2%.

Adding the release line's change from placement to sign-off to run 23's placement figures gives a rough
estimate of each class after the tree. It rests on one layout at one period, compares a class's worst path before
and after (not always the same path), and counts what the post-tree repair won at 941 ps as if it came again.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class, estimate after the tree (ps)
     - Change at 941 ps
     - 941 ps
     - 889 ps
     - 800 ps
   * - Clock-gate enables
     - -95.5
     - -13.3
     - -19.2
     - -82.0
   * - Tunnel inputs
     - -138.9
     - +68.9
     - +16.9
     - -72.1
   * - Descriptor select
     - -34.0
     - +63.0
     - +11.0
     - -28.1
   * - Host outputs
     - -20.1
     - +108.2
     - +56.2
     - -19.4
   * - Host inputs
     - -63.6
     - +198.8
     - +146.8
     - +57.8
   * - Read data register to egress
     - -40.2
     - +604.1
     - +552.1
     - +463.1

Changes for 889 ps and 800 ps
-----------------------------

Release 1.3's sign-off measured a pass-through latency of 7 of 8 cycles, the last beat of a full store at 519 of
520 cycles and 1,000 beats per 1,000 cycles each way (``runs/signoff.csv``). The specification's section on
latency derives both latencies from one read-to-send count of four edges, and the drain reaches the read engine
through the T2H classifier and the PM engine. A register stage therefore costs as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Where the stage goes
     - Pass-through
     - Drain
     - Beats per cycle
   * - Read to send (macro read, bank mux, egress)
     - 8 of 8
     - 520 of 520
     - unchanged
   * - Ingress ahead of the staging register
     - 8 of 8
     - 520 of 520, since the wake acknowledge passes the T2H classifier
     - unchanged
   * - PM engine's decode of the wake acknowledge
     - 7 of 8
     - 520 of 520
     - unchanged
   * - Credit return, advertised credit outputs
     - 7 of 8
     - 519 of 520
     - unchanged
   * - Next-beat address loop, descriptor select
     - 7 of 8
     - 519 of 520
     - one beat every other cycle

One stage can be spent in the whole path from input to output, and none in the two loops. SLVT may rise from
12.5% of cells in the release to 35%, but the worst paths near 0 ps at 800 ps already have most of their cells in
SLVT (9 of 9 on ``tun_out_ready``, 19 of 23 on the credit tracker, 11 of 16 on the loop). A clock offset must keep
the sinks inside the 350 ps insertion limit, and the release's tree reached 332.1 ps at SS (run 22), so a late
offset can give at most about 18 ps. The port registers must stay within 30 ps of their mean, where run 22 measured
18.4 and 20.0 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 24 16

   * - Class
     - Measured at 800 ps
     - 889 ps
     - 800 ps
     - Cost
   * - Macro read, descriptor macro read, read data to egress
     - +266.8, +264.8 and +503.3 ps, estimates on fakeram
     - Nothing
     - Nothing
     - None
   * - Next-beat address loop
     - +0.5 ps, 16 cells of 597.1 ps, wire 67.6 ps
     - Repair alone, as at 941 ps
     - Register each term of the issue decision (written count not zero, read pointer short of the resolved end,
       egress credit left) from both candidate next states, selected by the issue, so that the issue is a few
       gates from flops. SLVT on the 5 cells left.
     - A few flops in each of the six loop copies, no cycle
   * - Descriptor select
     - +5.9 ps, 16 cells of 631.5 ps, estimate -28.1 ps after the tree
     - Repair alone (estimate +11.0 ps)
     - Compute ``empty`` and ``head_valid`` for a pop and for none, with the pointer comparison ahead, and let the
       pop select at the last gate
     - A few cells, no cycle
   * - Clock-gate enables
     - +13.5 ps, ``port_data`` through the classifier's decode into the skid gate, ICG setup 51.5 ps, estimate
       -82.0 ps after the tree
     - Enable each skid entry's gate from flops alone (``port_valid``, the skid count below two and the tail
       slot), so that a free entry also loads a beat that is taken at once, as the egress entries already do
     - The same change, and a placement of the skid gates beside their entries
     - Clock power of the skid entries on every valid beat, no flop, no cycle
   * - Credit tracker and the classifier's counters
     - -0.4 ps, ``return_data`` through 23 cells into ``data_free``, and the same start for ``resolved_end`` and
       ``byte_rule_count``
     - Repair alone
     - Check the charge against ``data_free`` alone and add the returned credits only into its next value, so
       that the 12-bit sum leaves the check
     - A returned credit is usable one cycle later, before the sender can see the raised limit. No cycle limit
       changes.
   * - Host and tunnel inputs
     - +121.4 and +66.8 ps before hold pads, estimate -72.1 ps on the tunnel after them
     - Nothing
     - Place each input's first register at its pin, and fix input hold with pads that fit the 66.8 ps
     - None
   * - Host and tunnel outputs
     - +0.7 ps on ``host_out_data`` through three wire repeaters, -0.6 ps on the 60 bits of ``tun_fc_*``
       from ``credit_tracker.header_limit``
     - Nothing
     - Place ``egress.out_data`` and the credit limits at their pins, or give each credit limit an output
       register at the pin
     - The output register delays the advertised limit by one cycle and adds 60 flops on each credit port, no
       cycle limit
   * - ``host_out_ready`` and ``tun_out_ready``
     - +0.1 and -7.0 ps, 6 and 9 cells of 269.8 and 206.9 ps after 91.2 and 71.1 ps of wire, skew of about
       -51 ps after the tree at 941 ps
     - Repair alone, as at 941 ps
     - Prepare the egress's next count, slots, valid and output enable for ready high and low, and let the
       pin select them at the last gate, with that gate beside the pin's input buffer. A late offset of up to
       about 18 ps on the egress control registers, whose own loop it cancels on.
     - A few cells, no flop, no cycle. No register may be added, since the ready pins are the one exception to
       registering every port.
   * - PM engine
     - +3.9 ps, ``answer_wake`` into ``queue[0]``
     - Nothing
     - Register the queue's full and pop conditions ahead of the message decode, so that the write and eviction
       selects come from flops
     - A few flops, no cycle
   * - Egress FIFO read
     - +0.2 ps, ``read_slot`` into ``out_data`` through four buffers fanning out to 512 bits, wire 140.7 ps
     - Nothing
     - A copy of the read slot for each 32-bit slice of the output register, as the ingress splits its skid select
     - 48 flops in each store, no cycle
   * - Timers, register file, crossings
     - +9,215.8, +4,637.6 and +427.4 ps
     - Nothing
     - Nothing
     - None

Neither loop can take a stage without halving the stream, and a clock offset cancels around each of them, since
each copy closes on its own registers. At 800 ps the loop and the descriptor select need their decisions
restructured so that the late signal (the issue, the pop) selects between results prepared from flops, and the
remaining cells moved to SLVT. At 889 ps repair alone placed both, the loop at +1.6 ps and the descriptor select at
+45.0 ps, and at 941 ps the release line's loop gained 64.7 ps after the tree.

Proposed period
---------------

Release 2.0 should be graded at 889 ps. At that period placement closes to -0.2 ps on one endpoint with no RTL
change, 298 endpoints lie within 50 ps against 265 at 941 ps, and SLVT stays at 9.4% of cells. The release
line's tree costs leave one class short by the estimate, the clock-gate enables at about -19 ps, and the
flop-only skid enable removes that without a flop or a cycle. At 800 ps placement already misses by 7.0 ps, 1,421
endpoints lie within 50 ps, the estimate leaves the clock-gate enables, the tunnel inputs, the descriptor select
and the host outputs 19 to 82 ps short after the tree, and ``tun_out_ready`` has its SLVT used up. It would need
the changes above in nine classes. The grade stands only once release 2.0 is carried through the tree, routing
and sign-off at 889 ps, which this run did not do. The same estimate reads -13.3 ps for the clock-gate enables at
941 ps, so that class is to be watched at the release's own period too.

Not run
-------

* The clock tree, routing, hold repair and sign-off at 889 and 800 ps were not run, so no hold figure and no
  propagated-clock figure of release 2.0 exists. The figures after the tree are estimates from the release
  line at 941 ps.
* The shift mode, the FF corner's setup and the TT corner were not read.
* No change in the table above was made or tried. Each needs the bench, the Murphi models where it touches the
  read engine or the descriptor queue, and the flow before its figure is known.
* Every macro figure rests on the typical-only fakeram view with the 10% derate, and is an estimate.

Run 4: clock tree rework
========================

Run 3 left core_clk at 384 to 529 ps of insertion and 145 ps of skew at SS, with 18,677 hold buffers. Its
diagnosis was that each store's egress FIFO had five clock gates of about 520 registers each, so every gated
subtree took four or five buffer levels and the tree balanced every free register to that depth. The experiments
below ran the clock stage alone on one repaired placement (the RTL before commit e32ff91), each changing one or two
settings. Latency is OpenSTA's report_clock_latency at SS on placement parasitics.

.. list-table::
   :header-rows: 1

   * - Tree
     - Change
     - core_clk latency at SS (ps)
   * - exp1
     - Clock gates cloned by location, one ICGx5 per 24 registers, tree built from the root nets alone
     - 352 to 487
   * - exp2
     - One ICGx8DC per 12 registers, pin buffers held at their pins, sink clusters of 30 within 60 um, 100 um
       between buffers
     - 219 to 382
   * - exp3
     - exp2 with the gated nets given trees of their own
     - 264 to 465
   * - exp4
     - exp2 with the tool's cluster settings
     - 275 to 407
   * - exp5, exp6, exp7
     - exp2 with 24 registers a gate, with level balancing, or with clusters of 24 within 35 um
     - 212 to 392
   * - exp8, exp9
     - exp2 with ICGx5 for 12 or 16 registers
     - 209 to 387
   * - exp10 to exp12
     - Gates hung on the nearest register leaf after a register-only tree, or no clock-net repair
     - 198 to 450

In exp1 the tree builder had moved the core_clk pin buffer next to the tree's root, so the port's driver drove
20 fF of wire at a 166 ps slew (88 ps). The pin buffers are now placed FIRM after the first legalisation. In exp2
the latest registers sat behind the gate tree's leaf buffers, whose gates lay up to 40 um apart (86 to 100 ps a
leaf). Gated registers still arrive 30 to 70 ps after the free ones, since the tool builds the gates their own tree
and does not balance it against the registers' one when the gated nets are left unbuffered.

The flow took exp2's settings. Hanging each 25 fF SRAM clock pin on a tree net slowed the whole subtree below it
(up to 529 ps), so each macro now has its own BUFx12 beside its clock pin, fed two levels above the nearest
register leaf. That schedules the macros ahead of the flops and cut the hold buffers on the write data pins.

Results on the RTL of commit e32ff91
------------------------------------

The figures below come from ``make skew_schedule`` and ``make cell_shares`` on the flow's post_clock database, with
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - core_clk insertion (ps)
     - 369.4
     - 275.3
     - 350
   * - core_clk skew outside offsets (ps)
     - 148.5
     - 126.7
     - 80
   * - SRAM offset, planned -50 (SS) and -35 (FF) (ps)
     - -58.2
     - -43.9
     - within 20 of plan
   * - Host port register spread about their mean (ps)
     - 62.6
     - 48.3
     - 30
   * - Tunnel port register spread about their mean (ps)
     - 59.0
     - 56.1
     - 30

Hold repair after the tree inserted 10,318 buffers (752 um2, 5.79% of standard-cell area), against 17,628 with the
macros level with the flops. SLVT cells were 9.1%. After the tree and repair, setup at SS was -0.2 ps and hold at FF
+7.5 ps on placement parasitics. On the global routes, before repair, setup was -33.4 ps and hold -21.3 ps, and
after one round of repair -15.4 ps and -25.4 ps, because legalising and routing the new buffers moved hold again.
A second round of hold repair on the updated routes was added to the global-route stage for the next run.

Insertion, skew and the port-register spread stay open. The gated registers' lateness is the main term in all three.

Runs 9 and 10: the frozen RTL and the tree's branch points
==========================================================

Run 9 took the RTL of the freeze at commit c309aba through the flow of run 8 to global route, and its detailed
route was stopped when run 10 had shown the cause of the tree's skew. Run 10 took run 9's repaired placement
through the clock stage with one change to the tree builder's options, and reached global route. A third tree,
with bounded leaf groups, was judged at the clock stage on the same placement and went into the release run.
Clock figures in this record are placement estimates, and slack is on global routes.

Cause
-----

The leaf cells of run 9 left the tree between 265 and 380 ps at SS. Reading the arrival at each level showed
that the spread came from one level. Every branch point of core_clk sat in the channel in the middle of the core,
between x = 114 and 120 um, because the builder keeps branch points off macros and the macro columns cover most of
the core's width in the north and south bands. The last tap buffers there drove up to 18 cluster buffers as far as
120 um away. One such net took 70 ps of wire delay at SS.

::

    BUFx12 (119,57) 183->211 fo15 | BUFx12 (173,137) 288->341 fo11 | BUFx5 (172,139) 344->379
    BUFx12 (118,109) 187->222 fo11 | BUFx12 (118,84) 228->265 fo5 | ICGx4 (119,84) 267->294

With branch points placed by geometry, a second reading showed the rest of the spread behind the leaf cells. A
group of 12 registers among the sparse egress entries spanned up to 44 x 32 um, and its last net added up to
23 ps after the clock gate.

::

    359.0 at the register, 341.1 at the leaf cell, 55.4 um away  u_t2h_store.egress.out_data[294]
    u_t2h_store.egress.entry[0].gate.gate_clone2  8 registers, 44 x 32 um, 22.9 ps of wire

Fix
---

The builder now places branch points where the tree's geometry puts them, over macros too, and detailed
placement legalises the buffers (``-no_obstruction_aware``). The leaf groups of clock-gate clones and leaf
buffers are split until their width and height add up to at most 20 um, which raised the leaf cells from 1,804 to
2,341. A leaf cell that the builder leaves directly on a tap gets a tree buffer in front of it, so that every
register passes the same levels. The third tree had no such leaf cell, so that step added no buffer.

A trial that also fixed the first three levels of the tree (``-num_static_layers 3``) spread the leaf cells
over 270 to 366 ps, worse than geometric branch points alone (272 to 341 ps), and was not kept.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
     - Bounded leaf groups
   * - core_clk register arrival at SS (ps)
     - 265.7 to 393.8
     - 271.8 to 359.0
     - 291.8 to 331.1
   * - Skew outside offsets, SS / FF (ps)
     - 128.1 / 107.4
     - 87.2 / 63.9
     - 39.3 / 31.1
   * - Insertion delay at FF (ps)
     - 288.0
     - 249.6
     - 228.2
   * - Macro offset, SS / FF (ps), plan -35 / -20
     - -31.3 / -15.9
     - -32.5 / -17.7
     - -30.2 / -17.3
   * - Port registers about their mean, host / tunnel, SS (ps)
     - not read
     - 40.4 / 43.0
     - 17.7 / 19.3
   * - Setup at global route, before and after repair (ps)
     - -101.9, -26.5 (TNS -90.9)
     - -87.3, -4.0 (TNS -23.8)
     - release run
   * - Hold at global route (ps)
     - -6.1
     - -3.5
     - release run
   * - Utilization at global route
     - 50%
     - 49%
     - release run

Open
----

The figures of the third tree are from the clock stage, before the post-clock repairs and routing. The release
run (run 11) takes the flow of commit 6dcff09 from an empty build folder, and its record gives the routed figures.
The leveling step was not exercised, since no leaf cell sat on a tap.

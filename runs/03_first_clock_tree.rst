Run 3: first clock trees and global route
=========================================

The clock tree was built on the repaired placement, with SS and FF loaded together. Before the tree the SRAM
clock pins are taken off the net, the 24 clock gates become ICGx4 and each clock port gets a BUFx12. The tree uses
BUFx12 only, M5 wire parasitics and level balancing, and each SRAM clock pin is then hung on the nearest register
leaf, so that the macros are planned level with the flops and no offset is scheduled. Setup repair and hold
repair with a 5 ps margin follow. The RTL was the store path fixes of run 2 before the assertion edits of commit
7c644dc, which change no logic.

A first attempt on the earlier RTL had 349 ps of core_clk skew and stopped in hold repair:

::

    core_clk latency 229.96 min (egress.entry[1].stored_data[52]) 579.09 max (egress.entry[1].stored_data[360]), skew 349.13
    [INFO RSZ-0032] Inserted 16124 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

With the port buffers and the SRAM clock pins moved to the register tree, the tree came to the figures below.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion (ps)
     - SS skew (ps)
     - FF skew (ps)
     - Limit
   * - core_clk
     - 384 to 529
     - 145
     - 108
     - 350 insertion, 80 skew
   * - apb_clk
     - 205 to 242
     - 37
     - 23
     -
   * - ref_clk
     - 144 to 173
     - 29
     - 20
     -

After the tree, setup at SS was -57.3 ps (TNS -266.9 ps), hold at SS +3.7 ps and at FF -14.7 ps. Hold repair
inserted 18,677 buffers of 1,362 um2, 10.33% of the standard-cell area against a limit of 10%. Global routing on
M2 to M7 then had no overflow on any layer (M7 2.2% used), with SS setup at -59.4 ps and FF hold at -54.4 ps on
global-route parasitics. Detailed routing was not started, because hold was not nearly met.

Diagnosis
---------

Each store's egress FIFO has five clock gates of 520 flops each, spread across the block, and each gated subtree
takes four or five buffer levels. That sets the insertion delay and most of the skew. The gates' clock pins also
arrive about 310 ps before the registers that drive their enables, so the enable paths lose setup (-57 ps at
``egress.entry[4].gate.gate/ENA``). Most hold buffers sit on the SRAM data inputs fed from the staging entries.

Next
----

The enable of each egress clock gate should come from a register one cycle earlier, or the FIFO should use one
gate per placement region, so that the gated subtrees are shallower. Hold repair must run again after global
routing. The insertion limit, the skew limit and the hold-buffer share stay open in the pending list.

Run 32: the bench's drain checks and the read engine's mutant
=============================================================

Run 32 gathers the runs that show two checks of the bench and the mutant of the read engine that they catch. No
RTL, constraint or flow file changed, and no layout was built.

The mutant
----------

``tests/cases/fold_read_second_write_inverted.patch`` inverts the condition ``second_write`` in the read engine's
count of written beats (``rtl/pme_read_engine.sv``, the ``written_next`` selection). The mutated count gains one or
two in every cycle and never falls, so its ready term, count not zero or a staging write under way, is false only
in a cycle where the count passes zero with no staging write. A read that is due in that cycle issues one cycle
later, and the output misses one beat. The drain limit of 520 cycles allows one missed beat before the 512th, and the
throughput window judges only a drain's first 1,000 edges, so a beat missed after them shows in neither. A scratch copy of the
RTL with a print in that condition, run with the bench of commit 9202149, found such cycles in five of the twelve
runs: credits (6), random_ready (5), resets (4), reset_lengths (1) and workload (1), counted on the copy of the loop
beside the descriptor queue.

The checks
----------

``watch_drain`` in ``tb/easterly_pme_tb.sv`` follows a drain from its first TLP beat until the direction holds no
beat. On each edge on which the output is ready and takes no beat while the oldest held beat was taken 8 or more
edges before, it fails. It watches the H2T and T2H drains of ``+test=workload`` to their end.

``+test=resets`` ends with six drains of both full stores. Before each, a core reset of 200 ns restarts every count,
the far end wakes, both outputs are held not ready and both stores take 512 beats (``push_full_store``). The outputs
are released 1,500 + 171 k edges after ``core_rst_n`` rose, for k from 0 to 5. The six starts cover every zero of a
10-bit count that drifts by one or two steps in each idle edge, since the 506 reads of a drain meet 506 steps and
the starts lie no more than 342 steps apart.

Results
-------

On the RTL as it stands, a clean clone of commit a8c25c9 passed ``.ci/run`` (``make test``) in 1,486 s from an
empty HOME on an otherwise idle machine. Its function check gave bench 17 of 17, coverage 5 of 5 and mutants 29 of
30 and 20 of 20 (survivor 23, the reset value of the same count, listed in ``signoff/pending``). Throughput 1000
and 1000, drain 519 and latency 7 are unchanged. The workload's drains sent a beat on every edge, H2T from edge
2532 to 4041 and T2H from edge 5021 to 6530, and each of the six drains of ``+test=resets`` sent its 512 beats on
512 edges in a row. The run ``+test=resets`` now takes 1.47 s.

On the mutant, ``make read_mutants`` gave::

    FAIL  bench        0 of 1 items passed, 396 s
      caught as it should: BENCH FAIL 17313000 resets: Drain phase 0 H2T: tun_out took no beat on edge 19476, 86 edges into the drain, with 426 beats held, the oldest taken on edge 18334

The same run with ``+keep_going`` shows where each drain meets the count's zero. Both directions miss the same
edge in every phase.

.. list-table::
   :header-rows: 1

   * - Phase
     - Release after ``core_rst_n`` rose (edges)
     - First missed beat, edges into the drain
   * - 0
     - 1,500
     - 86
   * - 1
     - 1,671
     - none
   * - 2
     - 1,842
     - 426
   * - 3
     - 2,013
     - 84
   * - 4
     - 2,184
     - none
   * - 5
     - 2,355
     - 424

The miss moves 342 edges earlier in each phase, modulo 1,024, as a count that gains two in each idle edge predicts.
The workload's check also fails on the mutant, with "H2T drain behind PCI-PM L1: tun_out took no beat on edge
4010, 1478 edges into the drain, with 32 beats held", but only because its phase falls there in that run.

Gate-level simulation
---------------------

``signoff run signoff/easterly_pme.toml --only gatesim`` on the netlist that ``make synth`` wrote from the same RTL
and scripts (``build/flow/synth.v``, MD5 46479f010d50a054046081aba3d59d6f) passed 12 of 13 items: every run from
three random starts and from all ones, 48 runs, ended with BENCH PASS, among them the six drains of
``+test=resets`` and the two of ``+test=workload``. The thirteenth item, the final netlist, could not run, since no
final database had been built (``files.odb: there is no file build/flow/final.odb``), so the check fails.

Not run
-------

Run 31's gatesim ran the bench without these checks, and its build folder is gone, so no netlist of release 2.0's
layout has been simulated with them. The project's RTL, constraints and flow are those of run 31.

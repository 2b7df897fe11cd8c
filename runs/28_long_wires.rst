Run 28: long wires from the header registers
=============================================

Run 28 finds why the T2H credit tracker's paths lose setup between the tree stage and the routed block, and judges
two fixes at global route before release 2.0's release run. Every trial starts from run 27's trial D after its
spares stage, with the same synthesis, floorplan and placement, and runs beside other work, so the stage times are
not figures of the flow. None is a release run.

Cause
-----

Trial F of run 27, routed and extracted, misses setup at SS by 22.3 ps on the T2H credit tracker's free counts.
The worst path starts at a header bit's port register beside the ``tun_in`` pins and spends its first 140 ps
before the first logic gate::

    314.8 ^ u_t2h_store.ingress.port_data[120]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
     2   19.5   80.9   76.8  391.6 ^ u_t2h_store.ingress.port_data[120]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    10   13.3   44.0   65.0  456.6 ^ _62008_/Y (BUFx4f_ASAP7_75t_SL)
    ...
    1108.1   data arrival time
     -22.3   slack (VIOLATED)

The error counter's worst path has the same start::

     9   26.6   85.5   74.5  387.8 v u_t2h_store.ingress.port_data[91]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
     5    3.7   29.0  138.9  526.7 v clone16047/Y (BUFx4_ASAP7_75t_R)

On trial D's global route, ``port_data[91]`` stands at x = 228.2 um, y = 100.2 um, and its net runs to eight loads
of the header decode around x = 157 um, y = 127 um, about 100 um away, with no repeater. Placement estimates read
these nets far shorter in delay than the routes, so the repairs before routing did not buffer them.

Part of the loss is the tree. Routed, the 19 leaf buffers of the tunnel input registers between y = 86 and 121 um
on the east edge clock their registers 14 to 24 ps after the mean of every core_clk register, while the credit
tracker is clocked 10 to 15 ps before it. Placement estimates put the same leaves 5 to 14 ps late and correlate
with the routed arrivals by 0.66 over the 115 leaves of stream input registers, global routes by 0.95. Neither
tells the east leaves from four host-side leaves that are late on estimates and not once routed.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Trial
     - Flow
   * - D
     - Run 27's trial D, the flow of commit b96a618
   * - H
     - Trial D with ``repair_design -max_wire_length 50`` ahead of placement repair
   * - I
     - Trial H with the tree stage feeding each leaf buffer of the tunnel input registers from the net above its
       tree buffer, one level early, where its registers' mean arrival on placement estimates lies more than 8 ps
       above the mean of every core_clk register

WNS and TNS in ps at SS, func. Placement repair uses ideal clocks, the tree stage propagated clocks on placement
estimates, and global route the global routes.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - D
     - H
     - I
   * - Placement repair
     - +13.1 / 0
     - +15.2 / 0
     - +15.2 / 0
   * - After the tree
     - +10.0 / 0, hold +7.6
     - +5.4 / 0, hold +7.6
     - +5.4 / 0, hold +7.6
   * - Global route
     - -28.4 / -701.2, hold -20.5
     - -16.4 / -92.0, hold -18.6
     - -43.5 / -334.8, hold -17.7
   * - Standard cells at global route
     - 83,845
     - 87,859
     - 87,703
   * - SLVT share at global route
     - 11.6%
     - 14.9%
     - 14.9%
   * - Utilization at global route
     - 50%
     - 51%
     - 51%

The length limit inserts 5,493 buffers on 4,466 nets and adds 1.5% of standard-cell area at placement repair.
Trial H's worst paths at global route are the T2H ingress counters from header bits (``byte_rule_count`` -16.4 ps,
``credit_error_count`` -10.6 ps), and no path ends at the credit tracker among its four worst.

Trial I's rule moved only 3 of the 58 leaf cells of tunnel input registers, since trial H's tree puts few of them
8 ps above the mean on placement estimates. Its worst paths at global route are on the H2T side, from
``u_h2t_store.ingress.port_data[144]`` to the H2T credit tracker (-43.5 ps), which the moved leaves do not reach.
Trial I's repairs took another course from the tree stage on, so the step is judged by neither gain nor loss, and it
was not kept: a rule on placement estimates does not find the leaves that routing makes late.

ECO stage on trial F
--------------------

The ECO stage of commit 350c4af ran one round on a copy of run 27's trial F with 5 threads, to see the spares'
output blockages in a round. Its first round blocked 261 stretches of the spares' outputs on M2 and V1, left 150
under their own tie wires, and found 6 nets over an output or beside a new blockage, the 4 that failed the pin check
and 2 within one spacing. On the extracted parasitics the round's setup repair took the worst slack at SS from
-22.3 ps to +6.1 ps with 27 resized cells (17 of them a threshold swap in their footprint) and one buffer, and hold
at FF from -16.3 ps to +8.0 ps with 189 delay cells and 8 buffers. Its detailed route stopped once on DRT-1231 at a
scan-enable net that the round had not touched, which the stage routes again in a session of its own. That second
route was stopped at its first iteration with 717 violations so that the release run had the machine, so the
round's routed figures and the pin check after it were not seen.

Result
------

Placement repair buffers every net longer than 50 um before it repairs setup (``flow/repair.tcl``, commit 350c4af),
and the specification, section Speed grade, lists the change. Release 2.0's release run, run 29, is made with it.

ECO A and ECO B on the routed top: first physical run
=====================================================

We ran both ECOs through the ECO rules of commit 0e0a3ea on a copy of the
routed stepping-A top of the ea35145 build, with ``eco_start`` pointed at
that copy and four threads for every tool. ECO A's patch on the routed netlist is the third
tool's, 1,059 gates proven equal at 13,095 of 13,095 endpoints, the same
count as on the clock-tree netlist (runs/eco_stepping_b_third.rst).

Changes to the flow
-------------------

* The physical stage routes in new sessions with ``eco_route_apart``, as the
  top's eco stage does, and writes ``5_eco.odb``. Fill, supplies, the views
  and the reports on extracted wires follow in ``flow/lib/eco_finish.tcl``,
  since the route's sessions write the routed database apart. The stage then
  counts the markers of the last route, because ``eco_route_apart`` also
  returns when every marker left lies on a net that had no wires in the
  calling session.
* The incremental global route ends before wires are destroyed, as in the
  eco stage.
* ECO B needs four new registers (``chicken[3]``, ``u_arbiter.serial_halves``,
  ``u_regs.ctrl[3]``, ``u_regs.data_ctrl[3]``), and the patch tool stopped
  with ``4 new registers have no routed partner``. It now binds each to a free
  spare flop on its clock, ``spare_arbiter_*_flop`` for the arbiter and
  ``spare_regs_*`` otherwise, and the patch reconnects the spare's data input.
  ECO A's patch file is unchanged by this.

ECO A
-----

::

    [INFO FLW-0082] eco: 1059 gates (114 on spares), 0 spare flops, 801 dead cells removed
    [INFO FLW-0083] eco: 945 cells added, 0 moved, 801 removed, 945 added or moved
    [INFO FLW-0084] eco: 1951 nets to route
    [INFO FLW-0090] eco: 0 detailed-route markers after the last route

Legalization moved new cells by at most 34.3 um. One route session was
enough, with no DRT-1231 stop:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Markers
     - 6,627
     - 934
     - 705
     - 180
     - 49
     - 1
     - 1
     - 0

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - patch (eco_rectify.py)
     - 717
   * - read, global route of the start
     - 25
   * - patch and legalization
     - 12
   * - detailed route
     - 4,404
   * - fill, views, extraction, reports
     - 124
   * - GDS
     - 13

The first pass alone took 33 minutes.
On extracted wires the flow's own report reads -1,504.1 ps of setup (TNS
-71,929 ps) and -15.4 ps of hold, against -2.7 ps and -7.7 ps at the start's
sign-off. The worst paths end at ``u_arbiter.pair_row_change`` and
``replay_claim[1]``, through the rebuilt logic, so the patch misses timing by
far as well as the cell goal. The ready, grant and W-capture groups
read -171.1, -185.9 and -1,444.0 ps with the flow's reserves.

Sign-off of ECO A (``--only frozen,equiv,goals``)::

    PASS  equiv        6 of 6 items passed, 73 s
    FAIL  frozen       5 of 7 items passed, 102 s
            fail placement: 801 changes: _30438_ (removed), _30439_ (removed), ...
            fail listed: 5 frozen.except names that match no change: spare_arbiter_*_flop, ...
    ERROR goals        0 of 4 items passed, 0 s
            fail eco_cells_added_or_moved: 945 (at most 200) [open: ...]
    figures: cells_added=945, cells_removed=801, cells_resized=0, cells_moved=0, nets_rerouted=2991

The goals check also errs on the bench, latency and die-area figures, which
a run limited to these three checks does not measure. The frozen placement
item counts every dead gate that the patch removes, so the sweep in
``eco_patch.tcl`` conflicts with the ``placement`` key. Leaving dead gates in
place would meet it and route fewer nets, and was not tried. ECO A uses no
spare flop, so the spare-flop names in its ``except`` list match nothing.

ECO B
-----

The patch took 2,172 s and has 1,788 gates, proven equal at 13,099 of 13,099
endpoints. The four new registers sit in ``spare_regs_0_flop_core``,
``spare_arbiter_0_flop``, ``spare_regs_0_flop_axi`` and
``spare_regs_1_flop_axi``::

    [INFO FLW-0082] eco: 1788 gates (35 on spares), 0 spare flops, 1535 dead cells removed
    [INFO FLW-0083] eco: 1753 cells added, 0 moved, 1535 removed, 1753 added or moved
    [INFO FLW-0084] eco: 3202 nets to route

Legalization moved new cells by at most 31.6 um. Its route was started again
on eight threads and read 20,169 markers after pass 0 and 7,759 after pass 1;
pass 2 stood at 6,730 markers at 80% after 25 minutes. The route, fill, GDS
and sign-off of ECO B had not finished when this record was written.

Top rebuilt: placement and input hold
=====================================

The top was built again from synthesis on a new build host, against the
committed snapshot of the bank's views. The bank, rebuilt beside it from the
same files at 7 threads, gave views identical to the snapshot, and
``make signoff-vlu_bank`` passed again with the figures of commit 04d4f01
(setup +126.0 ps, hold +9.5 ps). The top did not reproduce: its placement
failed, and its clock stage missed setup by far more than before. This record
covers both causes and the fixes of commit ea35145.

Placement
---------

With the settings of commit 5ee2403 (target density 0.40, routability-driven,
8 threads) the global placer diverged::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1012] Total routability artificial inflation: 8601.15 (+204.37%)
    [INFO GPL-1013] Total timing-driven delta area: -3640.06 (-86.49%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The routability loop never reached its target (1.19 against 1.01 after 25
passes) and left the cells inflated threefold. The final pass then held the
overflow at 0.12 while its density penalty grew to 1e31. A trial that only
kept the timing-driven passes from swapping cells
(``-keep_resize_below_overflow 0``) diverged the same way at 0.19, so the
swap was not the cause. Routability-driven placement is now off for the top.
The density target of 0.40 alone spreads the cells over the strips, and the
placement passed in 3 minutes with +69.8 ps of setup and no overflow in the
congestion estimate.

Input hold at the clock stage
-----------------------------

Input budgets count from the reference register's late clock arrival, and
hold ends at the capture register's early one. With 5% derates on a tree of
about 665 ps, every input path therefore needs about 60 ps at FF even against
a register near the mean, which is about 160 ps at SS. The flow's hold repair
found 2,025 endpoints and put its delay on the input nets ahead of their
fanout::

    [INFO RSZ-0046] Found 2025 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3093 hold buffers.
    worst slack max -167.5

On the worst path an HB4 on ``req0_set[1]`` drove 15 loads (164 ps), the
long paths into ``u_arbiter.issue0_after_store`` among them.

We made two changes.

* Delay cells at register data pins (``flow/vlu/clock.tcl``). Every data pin
  short of 20 ps of hold gets cells of its own where its setup slack covers
  twice their delay (``FLW-0080``, 6,215 cells). With the flow's hold repair
  still after it, that repair still put four HB4 cells on the request inputs'
  paths into ``u_arbiter.issue1_fault_index`` (-212.7 ps).
* A path-aware repair (``flow/vlu/timing_repair.tcl``), which the clock stage
  and the eco stage run in place of the flow's setup and hold repair. Delay
  cells on failing setup paths are taken out, setup is repaired, and each
  hold miss is then delayed at the pin of its shortest path that has the most
  setup slack, so the delay lands on the short branch, not on the shared
  input net. Tried on the clock-tree database of the -212.7 ps run, it took
  12 delay cells off, and the flow's setup repair and 32 new delay cells then
  gave +0.3 ps of setup and -3.0 ps of hold, in 11 s.

Functional hold is no longer repaired at global route. Global route estimates
the clock wires from the layer table, which is fitted to dense signal wires,
while the clock stage's model is fitted to the routed trunk
(runs/top_clock_model.rst). On a run with the clock stage clean, global route
read -36.3 ps on 1,917 endpoints, mostly request inputs, and its repair would
have put back the delay that the clock stage had just kept off the long
paths. Hold is judged again on extracted wires in the eco stage, which now
runs the full repair with the same script.

Figures
-------

Flow reports at SS in ``func`` (hold at the worst of SS and FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow of 5ee2403 (placement without routability)
     - Commit ea35145
   * - placement
     - +72.1 setup, +6.3 hold
     - +69.8 setup, +5.7 hold
   * - clock tree
     - -167.5 setup, 3,093 hold buffers
     - -14.3 setup, -35.4 hold (tns -121.1), 891 repair delay cells
   * - global route, before repair
     - not reached
     - -120.0 setup, -44.8 hold (estimate)
   * - global route, after repair
     - not reached
     - -40.9 setup (tns -1,106.8), -47.4 hold (estimate, not repaired)

The remaining hold misses at the clock stage are request inputs into
``u_arbiter.issue1_fault_index`` (-35.4 ps at SS): every pin on their
shortest paths also carries a long path with less setup slack than the
smallest delay cell needs.

Route, eco stage and sign-off
-----------------------------

The detailed route ran at 14 threads, to save time, and reached 0 markers
in 8 passes (76 minutes; 21,452, 3,921, 3,542, 197, 41, 2, 1, 0). On the
extracted wires, before any repair, the flow read -12.6 ps of setup (request
inputs into ``u_arbiter.issue0_fault_index``) and -31.8 ps of hold, far from
the global-route estimate of -40.9 and -47.4 ps. The eco stage then ran the
full repair::

    [INFO RSZ-0038] Inserted 64 buffers in 65 nets.
    [INFO FLW-0081] timing repair: 0 delay cells taken off failing setup paths
    [INFO RSZ-0094] Found 8 endpoints with setup violations.
    [INFO FLW-0082] timing repair: 524 delay cells at the short paths' pins, 0 hold endpoints without room
    [INFO FLW-0070] eco: 987 nets to route again

Its first route session stopped on DRT-1231 at a scan enable pin that no
repair touched, and the second reached 0 markers in 7 passes. The finish
stage read -16.4 ps of setup and +4.1 ps of hold.

``make signoff-vlu`` on this build (the files and the pending list of commit
ea35145) gave ``SIGNOFF FAIL vlu (not signed off): 22 passed; failed: rtl,
crossings, drc, clocks, electrical, levels; open: slack``. DRC, electrical and
levels failed only because rows of the pending list had nothing left under
them (M6.W.2, M4.W.3, slew and the bank's levels row), and those rows are
gone. DRC ran on 326 of the die's 1,628 windows, as the command samples them.

.. list-table::
   :header-rows: 1

   * - Check
     - abadb78
     - This build
   * - setup, SS
     - -64.7 ps, 92 endpoints
     - -2.7 ps, 2 endpoints (``res_ready`` into a result-queue gate enable)
   * - hold
     - -15.6 ps SS, -8.2 ps FF, scan paths
     - -7.7 ps FF, -3.6 ps TT, 3 endpoints (fault-mask inputs into ``u_arbiter.issue1_fault_index``)
   * - slew (electrical)
     - 65 pins over, worst 400.4 ps
     - pass
   * - clock slew, TT
     - 126.9 ps on 11 pins
     - 211 ps on 74 pins (worst ``steer_data[508]``)
   * - port-register skew, SS
     - pass
     - 70.4 ps against 58.8 on 3 registers
   * - rtl
     - pass
     - 5 of 8,046 registers' next states differ from the RTL
   * - crossings
     - pass
     - failed in ``shift``: the reset synchronisers had entries for ``func`` only; entries for ``shift`` were added and ``--only crossings`` then passed (9 of 9)
   * - DRC M6.W.2, M4.W.3
     - 971 and 897 markers
     - none
   * - IR drop, LVS, routing, gate-level simulation, equivalence, levels
     - pass (levels open)
     - pass

Not done
--------

* ``make sram-markers``, which stood in for the M4.W.3 row, was not run on
  this build and is no longer needed as a stand-in.
* The clock slew, port skew and rtl misses were not analysed. equiv proves
  the final netlist equal to the synthesized one, so the rtl miss lies
  between the RTL and synthesis or in the check's register matching
  (``unmatched registers u_arbiter.fill_match_issue0[0]`` in its log).
* Flat timing, the clock report, the ready reserve and the top's scan shift
  were not run on this build. The top's layout picture is
  ``runs/vlu_route_hold_repair.png``.
* The route ran at 14 threads, the earlier stages at 8, so a rebuild at 8
  threads will not repeat this route exactly.

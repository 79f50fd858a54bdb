Top rebuilt with a round on the eco stage's routed wires
=========================================================

The sign-off of the f3d8e98 build missed setup by 14.9 ps at SS on 8
endpoints and clock slew by 1.9 ps at TT on 2 pins
(runs/top_gate_uncertainty.rst). This record gives the two flow changes of
commit bd19ba8 that answer them, and the figures of the top rebuilt from
synthesis with the files of that commit (commit c421a35's SDC and the
changes below) on the same build host, whose build cache had been emptied:
route, eco and round stages on 14 threads, the rest on 8.

The changes
-----------

* The clock-slew repair of the eco stage moved a leaf driver up one buffer
  size a round, for three rounds. On the f3d8e98 top that took the
  store-bus leaf ``clknet_leaf_0_u_write_in.store_bus_clk`` from BUFx8 to
  BUFx12f and stopped there, with BUFx16f and BUFx24 left in its list; the
  f3d8e98 record called BUFx12f its largest step, which was wrong. The
  repair now goes on until no register clock pin is over its limit or each
  driver still over it is the largest buffer, and says how many drivers are
  left (FLW-0098).
* The eco stage repairs on the route's extraction, and the nets that it
  changes have no wires until they are routed again. On the f3d8e98 top it
  read +1.8 ps of setup at ``u_arbiter.issue0_after_store[0]`` before its
  route of 1,248 nets, and the finish stage -13.2 ps after it. The top's eco
  stage now ends in a round on its own result (``make vlu-eco-round``,
  ``flow/lib/eco_round.tcl``): the routed eco database is extracted, leaf
  drivers over the clock slew limit at TT move up as above, cells on failing
  setup paths are upsized (no buffer, clone, pin swap or removal, so no net
  is added), hold misses get delay cells at their own pins, only the new and
  resized cells' nets are routed again, and the finish stage reads the
  round's database. The ECO hold round of stepping B is the same script
  without the sizing.

Before the top's eco stage ran, the round ran on a copy of the routed bank: with
the top's limits it found nothing to resize, put 1 delay cell at a hold
endpoint and routed 2 nets to 0 markers; with the clock slew limit at 45 ps
and a 135 ps setup margin, to exercise the sizing, it took 7 leaf drivers
from BUFx8 to BUFx10, upsized 1 cell and routed 17 nets to 0 markers.

The run
-------

All stage figures are the flow's own, at SS for setup and at the worst
corner for hold, with its 20 ps gate margin and 120 ps W-capture reserve.

.. list-table::
   :header-rows: 1

   * - Stage
     - f3d8e98 build
     - this build (bd19ba8)
   * - clock stage: leaf split, data-pin cells, path hold cells
     - not recorded, 7,156, 922
     - 236 leaves and 258 buffers, 7,307, 839
   * - clock stage: setup, hold
     - -71.8 ps, -25.2 ps
     - -12.4 ps, -26.1 ps
   * - global route
     - -66.3 ps setup, -53.0 ps hold, no overflow
     - -51.2 ps setup, -80.9 ps hold, no overflow (2,781 s)
   * - detailed route
     - 0 markers (6,645 s)
     - 0 markers (5,333 s on 14 threads)
   * - route's extraction (eco stage's start)
     - not recorded here
     - -12.8 ps setup (the ``g_buffer[0]`` row gate enable), -17.1 ps hold
   * - eco stage: clock-slew drivers, slew repeaters, path hold cells,
       data-pin cells, nets routed again
     - 1 (BUFx8 to BUFx12f), 4, 634, 4, 1,248
     - 0, 1, 827, 8, 1,513
   * - eco stage's own reading after its repairs
     - +1.8 ps at ``issue0_after_store[0]``
     - -3.8 ps setup (``g_buffer[1]`` enable; ``g_buffer[0]`` -0.8 ps),
       +10.0 ps hold
   * - eco stage's route
     - 2 sessions, 0 markers
     - 3 sessions: two stopped with DRT-1231 (``net23544`` and
       ``net23338``, scan-enable pins), whose wires were then destroyed; the
       third ended with 0 markers (3,243 s for the stage)
   * - round: reading on the routed eco stage's extraction
     - (no round)
     - -26.8 ps setup, TNS -83.6 ps, 11 endpoints (8 gate enables in the
       result queue, flow terms); +8.9 ps hold
   * - round: clock slew, sizing, hold cells, nets, markers
     - (no round)
     - no leaf driver over 56 ps at TT; 11 failing endpoints, no upsizing
       found that helps (RSZ-0062), none resized; 8 delay cells; 16 nets
       routed in one session to 0 markers (1,270 s)
   * - finish
     - -13.2 ps setup, +7.7 ps hold
     - -26.0 ps setup in flow terms (``g_buffer[0]`` enable; -6.0 ps
       without the flow's gate margin), TNS -77.5 ps, +7.5 ps hold

The final netlist has 51,511 standard cells (``scripts/cell_classes.py``):
logic 14,575, registers 7,861, clock gates 18, clock tree 1,057, scan-enable
tree 545, port buffers 1,452, repair buffers 8,002, data-pin delay cells
7,307, scan-input delay cells 8,748, path hold delay cells 1,674, spares 248
and ties 24 (f3d8e98: 51,148).

The bank was rebuilt from synthesis on the same host with the files of this
commit. Its abstract, its three timing views and its clock latency are the
same as the committed snapshot, bar the snapshot's comment line, and
``make signoff-vlu_bank THREADS=2`` passed (28 checks).

Sign-off
--------

``make signoff-vlu THREADS=8`` on this build, with the pending rows of
commit c421a35::

    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.006412 ns (at least 0), res_ready to u_result_queue.g_buffer[0].u_row_gate.u_cell/ENA; 1 of 20411 endpoints miss, by 0.006412 ns in all [open: ...]
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*/TT: nothing fails under the pending row vlu:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL vlu (not signed off): 27 passed; failed: clocks; open: slack

DRC (3 of 3, 1,780 s), LVS (7 of 7), IR drop (1.58% on VDD and 1.51% on
VSS, at most 2.2%), power (222.1 mW), electrical, rtl, equiv, crossings,
the bench (54.4 GB/s, 6 cycles), gate-level simulation (24 of 24), mutants,
levels and goals pass.

* Clock slew passes at TT, so its row is stale and is taken out. The eco
  stage and the round found no leaf driver over 56 ps at TT on their
  extractions; the clock tree of this build differs from the f3d8e98 one
  from the clock stage on (the SDC of commit c421a35), so the longer
  repair was not exercised on the top.
* Hold passes at every corner in both modes (+10.0 ps recorded, was
  +5.0 ps).
* Setup misses by 6.4 ps at SS on 1 endpoint, the ``g_buffer[0]`` row gate
  enable (was -14.9 ps on 8 endpoints). The arbiter's input paths that
  missed on the f3d8e98 build pass (the finish reads
  ``issue0_after_store[0]`` at +1.9 ps).

The remaining miss
------------------

The path runs from ``res_ready`` through two AO21x2, a NOR2x2 and
``rebuffer39027`` to the gate's enable. The buffer stands at (186, 476) um
beside ``_34202_``, its other load, and the gate at (197, 349) um: 138 um of
wire. The gate takes its clock 270 ps ahead of the port budgets' reference
register (455.5 against 726.5 ps at SS), which every row gate of the result
queue does.

.. list-table::
   :header-rows: 1

   * - Reading
     - buffer
     - net
     - wire delay to the enable
     - slew at the enable
     - gate setup time
     - slack (flow terms)
   * - route's extraction
     - BUFx10
     - 28.7 fF
     - 31.6 ps
     - 101.6 ps
     - 79.2 ps
     - -12.8 ps
   * - eco stage, after its repair
     - BUFx12f
     - 28.7 fF
     - 31.1 ps
     - 97.4 ps
     - 78.6 ps
     - -0.8 ps
   * - round, on the eco stage's routed wires
     - BUFx12f
     - 31.9 fF
     - 41.1 ps
     - 125.6 ps
     - 82.2 ps
     - -26.8 ps

The eco stage's repair upsized the buffer and timed the result on the
old wire's extraction. Upsizing changed the cell, so the stage took the
wires off its nets, and the new route of the enable net came back 3.2 fF
heavier with 10 ps more wire delay and 24 ps more slew, which also raised
the gate's setup time by 3.6 ps. The repair gained about 12 ps on its own
reading and the route took about 26 ps back. The round, on the new wires,
found no upsizing that helps. The two routes of the enable net, read from
DEF written from the route stage's database and from the final one, run on
the same layers, but the new one zigzags between them::

    route stage:  M7 126.0 um, M6 19.5 um, M5 0.7 um; 30 VIA67 and 4 VIA56
    after eco:    M7 117.8 um, M6 23.7 um, M5 8.7 um; 66 VIA67 and 24 VIA56

so the extra delay lies in the vias and the M5 pieces of a route that had
to find its way through tracks that the rest of the routed top already held.

This is the eighth attempt on the setup row, and it is listed there with
its figure and cause. The step that the reading points to is in the eco
stage: a cell whose net has a long routed wire is not resized unless its
route is kept or its new route is judged before the change is accepted.

Own checks on this build
------------------------

``make flat-timing`` fails on the top level's own setup miss only, with the
same figure and endpoint; hold is met everywhere::

    FAIL setup/func/SS worst -6.4 ps at u_result_queue.g_buffer[0].u_row_gate.u_cell/ENA, TNS -6.4 ps, 1 failing endpoints, worst in the top -6.4 ps, in the banks 19.0 ps no negative slack
    PASS hold/func/FF worst 9.5 ps at u_bank7/u_store_buffer.select_q[45]$_DFF_P_/SI, TNS 0.0 ps, 0 failing endpoints, worst in the top 10.0 ps, in the banks 9.5 ps
    PASS hold/shift/SS worst 11.2 ps at pipe_keep[9]$_DFF_P_/D, TNS 0.0 ps, 0 failing endpoints, worst in the top 11.2 ps, in the banks 23.7 ps

``make ready-reserve``: ready +177.4 ps, grant +140.3 ps, W capture +223.6 ps
at SS (pass, at least 120; the grant figure was +189.7 ps on the f3d8e98
build). ``make clock-report``: the top's registers at SS from 626.8 to
733.3 ps (skew 106.5 ps, mean 674.1 ps; 93.8 ps at FF), the banks' clock
pins within 13.9 ps at 400.3 ps, axi_clk within 5.4 ps. ``make vt-share``:
0.0% SLVT at both levels. ``make scan-shift-top``: 9 of 9 chains shift;
``make scan-shift-bank``: 4 of 4.
``make netlist-bench``: 54.40 GB/s and 6 cycles on the final netlists
(pass). ``make four-state`` passes on the RTL (997 clk and 497 axi_clk
edges). ``make views-a`` built the hand-off views of stepping A from this
build; its four view sessions (LEF, SS, TT, FF) ended cleanly.

With the clock-slew row taken out and the setup and flat-timing rows
restated, ``signoff run --only slack,clocks`` read clocks PASS (16 of 16)
and slack OPEN.

What was not run: the whole sign-off was not run again with the restated
pending rows; ECO A was started on this build's final database while these
figures were gathered (see the README); stepping B was not built.

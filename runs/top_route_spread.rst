Top rebuilt with a spread placement and global-route bank views
===============================================================

The top was built again from its floorplan with the flow of commit 18624b7
(placement, scan, clock tree and global route at 7 threads). Three changes
since the two-pass route (runs/top_route_dirty.rst) shape this run:

* Placement density 0.40 with routability-driven placement, instead of 0.62.
* The top is built against views of the bank's global route
  (build/vlu_bank/5_1_global_route.odb), so the top ran beside the bank's
  detailed route. Sign-off reads the views of the routed bank.
* The tree is balanced to the mean latency of the bank's registers in its
  slow view, and scan_in[8] is timed on axi_clk in func.

Placement
---------

At 0.62 the join and the result queue packed the east strip between
y = 250 and 450 um to 64% of its area and 22 pins per square um, where most
router markers of the two-pass route stood. At 0.40 the densest 20 um bin
of the new placement holds 34% cell area and 14.2 pins per square um, in the
west strip at y = 360 um. The east strip's densest bins hold 21%.
Placement took 571 s at 7 threads and ended at +75.5 ps with ideal clocks
(+59.2 ps after scan insertion).

Bank views
----------

The first views came from the bank's clock tree stage. They put the bank's
mean register clock at 283.3 ps at SS (270.3 ps with the clock tree stage's
M5 wire model), and the views of its global route put it at 287.9 ps. The
routed bank's views put it at 201.2 ps. The estimates of clock wires before
detailed route are that much slower than the extracted wires. The top's own
register tree showed the same, 764 ps estimated against 684 ps at sign-off
on the two-pass route. The top was balanced to 287.9 ps, so both levels
rest on the same kind of estimate.

Correction (commit b51105c): the 201.2 ps and every other figure of the
routed bank's views in this record are wrong. The view script extracted the
routed wires but never read the SPEF into the timer, so those views had pin
loads only. With the SPEF read, the same routed bank gives 277.5 ps at SS,
165.4 ps at FF, and 227.1 ps from clk to ``scan_out[3]`` at FF. The
global-route views were within about 10 ps of the routed bank.

Clock tree and global route
---------------------------

::

   [INFO FLW-0062] clk: registers 755.4 ps, bank clock pins 453.6 ps, bank latency 287.9 ps
   [INFO RSZ-0032] Inserted 3892 hold buffers.
   worst slack max -173.3

After the tree, the request inputs into the arbiter missed setup by up to
173 ps (``req0_offset[5]`` to ``u_arbiter.issue0_after_store[0]``). An input
budget counts from the clock of a reference register near the mean arrival.
With the 5% derates and no common-path credit between a port and a register,
the launch reference is taken late and the capturing register early, about
70 ps apart on a 700 ps tree. The same spread makes every input path a hold
risk, and the clock tree stage's hold repair put 3,892 buffers on them. One
HB4xp67 on the fan-out of ``req0_offset[5]`` took 158 ps.

The clock tree and global-route stages now read the SDC after their
parasitics, so that the reference register is chosen on the same wires that
are timed. In a separate session with the platform's default clock wire
model the reference register sat 100 ps after the mean, but in the flow's own
sessions it did not: the change moved the figure before repair only from
-176.2 to -171.7 ps.

Repair at global route, with its new 15 ps setup margin, removed 11 buffers,
resized 155 cells and inserted 25, and ended as follows, with no overflow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route, before repair
     - Global route
   * - Setup WNS at SS (ps)
     - -173.3
     - -171.7
     - -2.0 (``s_axi_rdata[30]``), -1.2 on ``clk``
   * - Hold (ps)
     - +7.2
     - -37.4
     - +6.1
   * - Overflow
     - n/a
     - 0
     - 0

Detailed route
--------------

The committed route stage ran at 7 threads and then at 14 (the thread count
does not change the route: both runs read 8,467 markers at 30% of the first
pass), and both were stopped in that pass. Its pass times left no room for a
route to convergence together with the rest of the flow and the sign-off run
in the same session, so the top was routed with a run-time copy of the route
stage that adds ``-droute_end_iter 3`` and stops after four passes. That copy
is not in the flow. The route took 43 minutes at 14 threads:

::

   [INFO DRT-0199]   Number of violations = 20140.
   [INFO DRT-0199]   Number of violations = 3588.
   [INFO DRT-0199]   Number of violations = 2610.
   [INFO DRT-0199]   Number of violations = 742.
   [INFO DRT-0267] cpu time = 09:00:10, elapsed time = 00:43:14, memory = 12363.70 (MB), peak = 17179.29 (MB)

The two-pass route of the earlier run left 6,428 markers after 2 hours 53
minutes at 8 threads. Of the 742 markers left here, 678 are rect-only
markers on 61 nets of the clock trunk, spine and feeds (M5 378, M2 162, M4
108), which carry the double-width rule. Those layers allow only rectangles,
and the joints of two wide wires are not. The other 64 are metal spacing (37,
mostly M3), shorts (18, mostly M2), end-of-line keep-out (6) and three cut
markers, spread along both strips. A trunk rule that keeps double spacing but
the default width on M2 to M5 would avoid the rect-only markers, and is not
made yet.

After extraction the flow's eco stage (repairs off) read the following, with
the bank's global-route views:

::

   worst slack max -27.6
   tns max -222.9
   worst slack min -2.8
   u_arbiter.issue0_after_store[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1702.07 1729.72  -27.65 (VIOLATED)
   s_axi_rdata[29]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L) 2872.07 2884.26  -12.19 (VIOLATED)

Finish and GDS followed through the flow (extract 33 s, eco 89 s, finish
80 s). The layout picture is runs/vlu_route_spread.png.

Sign-off
--------

The whole ``signoff run`` on ``vlu`` ran at 14 cores with ``--record``,
reading the views of the routed bank:

::

   FAIL  grid         7 of 8 items passed, 45 s
           fail pending/pins: nothing fails under the pending row vlu:grid:pins: remove the row
   OPEN  slack        23 of 30 items passed, 134 s
           fail setup/func/SS: -0.027762 ns (at least 0), req0_offset[5] to u_arbiter.issue0_after_store[0]$_SDFF_PN0_/D; 23 of 20411 endpoints miss
           fail hold/func/FF: -0.048523 ns (at least 0), u_bank4/scan_out[3] to u_result_queue.buffer_body[243]$_DFF_P_/SI; 210 of 20418 endpoints miss
   FAIL  ir           1 of 3 items passed, 355 s
           fail drop/VSS: 6.4319 % (at most 2.2), 45 mV at place19414 (93.474, 618.84)
   FAIL  constrained  19 of 20 items passed, 521 s
           fail pending/crossings/func: nothing fails under the pending row vlu:constrained:crossings/func: remove the row
   OPEN  drc          3 of 13 items passed, 1063 s
   SIGNOFF FAIL vlu (not signed off): 19 passed; failed: grid, routing, ir, constrained; open: drc, lvs, slack, clocks, electrical, levels

The grid and the crossings now pass: the spare gates' supply pins are tied
and ``scan_in[8]`` is timed on ``axi_clk``. Their pending rows are removed.
The IR run now runs, and the updated misses stand in signoff/pending:

.. list-table::
   :header-rows: 1

   * - Figure
     - Two-pass route (runs/top_route_dirty.rst)
     - This run
   * - Router markers
     - 6,428
     - 742 (730 in sign-off's count)
   * - Setup WNS at SS (ps)
     - -31.3 on 42 endpoints (``axi_clk`` read data)
     - -27.8 on 23 endpoints (request inputs into the arbiter)
   * - Hold (ps)
     - -26.1 SS, -21.1 TT, -20.4 FF
     - -49.8 SS, -48.3 TT, -48.5 FF (210 endpoints at FF)
   * - Slew over 320 ps
     - 659 pins at SS, worst 10.4 ns on open nets
     - 177 pins at SS, worst 5.95 ns on the scan-enable trunk
   * - Register clock slew at TT (ps)
     - 216.9 on 58 pins
     - 98.5 on 12 pins
   * - DRC markers judged
     - 3,891 in 326 windows
     - 2,135 in 326 windows
   * - LVS shorts
     - 287
     - 6
   * - IR drop
     - could not run
     - VSS 6.43% (limit 2.2), VDD 1.86%
   * - Power
     - 14.5 mW as recorded then, without the banks
     - 224.8 mW, each bank counted at 25.94 mW

Causes, as far as they are read:

* Hold. The worst paths run from the banks' scan outputs and other
  bank outputs into the top's registers. The top was repaired against the
  bank's global-route views, whose clock is 87 ps slower than the routed
  bank's, so at sign-off the bank outputs arrive that much earlier. The FF
  views give 246.4 ps from clk to ``scan_out[3]`` in the global-route view
  and 160.8 ps in the routed one, at the smallest load and slew. Flat
  timing with the banks' own netlists and parasitics (``make flat-timing``)
  reads only -2.8 ps of hold in the top and -5.4 ps inside ``u_bank4`` at
  FF, so the routed views' output arcs are earlier than the bank in place.
  Why is not yet known. (Found later, commit b51105c: the routed views had
  no wire parasitics; see the correction under Bank views. Flat timing gives
  +9.4 ps on the path from ``u_bank4/scan_out[3]``.)
* Setup. The request inputs into the arbiter, as after the clock tree, with
  the derate spread between the reference register and the capturing one.
* DRC and router markers. Nearly all are width and bend rules of M4 to M7
  (M6.W.2 968, M4.W.3 948, M5.AUX.3 104) and rect-only router markers on the
  clock trunk's and feeds' double-width wires. ASAP7 does not allow an even
  multiple of the minimum width on M4 to M7.
* Slew. ``net1``, the scan-enable trunk, has one driver and 59 loads along
  the whole block. The functional SDC holds scan_en constant, so no repair
  stage of the flow sees its slew, while sign-off reports it in both modes.
* IR drop. The worst VSS drop is at a repair buffer in the channel between
  ``u_bank6`` and ``u_bank7``. How the channel rows take their supply has not
  been traced yet.

Equivalence, gate-level simulation (24 of 24), bench, coverage, mutants,
structure, placement, macros, corners, parasitics, power, exceptions, the
SDC checks and the RTL match passed.

Own checks on the final netlists and parasitics:

* Flat timing: setup -27.8 ps at SS on 24 endpoints (the same arbiter
  inputs; -8.6 ps inside the banks), hold -5.4 ps at FF on 27 endpoints
  (inside ``u_bank4``; -2.8 ps in the top), shift as func.
* Scan shift: 9 of 9 chains, 4,192 or 4,193 flops through each bank and
  50 in the top's own chain.
* SLVT share: 0.0% of 39,192 top cells and of 16,621 bank cells.
* Netlist bench on both final netlists: 54.40 GB/s and 6 cycles.
* Clock report: ``clk`` registers 659.9 ps mean and 86.7 ps skew at SS, the
  bank clock pins 416.5 ps, so with the routed bank's 201.2 ps the bank
  registers sit about 42 ps before the top's. (That latency came from the
  views without wire parasitics; with them it is 277.5 ps, and the bank
  registers sit about 34 ps after the top's.)
* Ready reserve (DR-10): ready +108.8 ps, short of 120 ps, grant +163.7 ps,
  W capture +172.8 ps. Its bad twin made its broken copy (-766.7 ps) but
  fails as a whole, since it also expects the unchanged ready group to pass.
* Floorplan check on the final top: every item passes.

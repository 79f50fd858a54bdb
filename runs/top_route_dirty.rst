Top routed in two passes, first whole sign-off run
=================================================

The top was built from its repaired global route (runs/top_cts_trunk.rst,
commit 3305402, bank views from the bank's first routed database). Its
detailed route with the committed route stage took 82 minutes for the first
pass at 8 threads, ending with 24,992 markers. The second pass was 70% done
after 70 minutes. At that rate the route cannot converge in a working
session, so that run was stopped. The route was started again from the same
database with the same commands plus ``-droute_end_iter 1``. That run made
the two passes and wrote the database with 6,428 markers left. It was a
run-time copy of the route stage, and it is not in the flow.

::

   [INFO DRT-0199]   Number of violations = 24992.
   [INFO DRT-0199]   Number of violations = 6428.
   [INFO DRT-0267] cpu time = 21:53:54, elapsed time = 02:53:08, memory = 12253.00 (MB), peak = 15018.96 (MB)

The markers lie in the two strips beside the bank column. About 3,100 are in
the east strip between x = 180 and 200 um, and about 3,900 of all markers lie
between y = 300 and 400 um, the height of the arbiter and the steering
logic. Most are on M2 and M3 (2,282 and 1,885), followed by end-of-line
keep-out (2,027), metal spacing (1,561) and shorts (582). The layout picture
(runs/vlu_route_dirty.png) shows M6 and M7 filling both edges of the bank
column with north-south wiring.

Finish ran by hand on that database, since the eco stage does nothing with
its repairs off. Its first try stopped on DPL-0050, because the top's fill
list had no RVT fillers for the RVT clock gates, and the list now has both
flavours. The GDS was streamed from the final DEF with the bank's GDS. Then
``signoff run`` ran in full on ``vlu`` at 12 cores with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, global route
     - Flow, finish (extracted)
     - Sign-off
   * - Setup WNS at SS (ps)
     - -6.2
     - -31.3 (axi_clk), +0.8 (clk)
     - -31.3 (42 of 20,411 endpoints)
   * - Hold (ps)
     - +1.6 (SS)
     - -41.4 (SS)
     - -26.1 SS, -21.1 TT, -20.4 FF
   * - Slew over 320 ps
     - not read
     - not read
     - 659 pins at SS, worst 10.4 ns on the scan-enable tree
   * - Router markers
     - n/a
     - 6,428
     - see the routing and DRC checks

The setup miss is on the register block's read data (``u_regs.loads_count``
on ``clk`` to ``s_axi_rdata[29]`` on ``axi_clk``). The hold misses are on
``scan_in[7]`` into ``u_bank7`` and on ``bank_fill_valid[3]`` into
``u_bank3``. Slews of about 10 ns come from nets that the unfinished route
leaves open, so that extraction sees them as floating. Gate-level simulation
(24 of 24), bench, coverage, mutants, equivalence, the RTL match, structure,
placement, macros, power and the size check passed.

Two failures came from the flow rather than the route, and both are now
fixed in the committed files but were not run again. ``grid`` found 448
supply pins of the spare gates on no net, because global_connect skips
dont_touch cells. A scratch finish of the same route with the new finish
stage leaves none. ``crossings`` found ``scan_in[7:0]`` into the banks'
first chain registers without an entry. The func SDC leaves them untimed for
setup, since the tester drives them only in shift, and they are now listed as
static in func. With that entry the crossings check passes on this layout.

The own checks on the final netlists:

* Scan shift: 9 of 9 chains of the top pass, 8 of them through the banks'
  chains (4,192 or 4,193 flops each) and the top's own chain of 50 flops.
* SLVT share: 0.0% of 37,382 top cells and of 16,570 bank cells.
* Netlist bench on both final netlists: 54.40 GB/s and 6 cycles of latency.
* Clock report at SS: the top's ``clk`` registers at 684.2 ps mean (648.2 to
  738.5), ``axi_clk`` at 665.7 ps, and the banks' clock pins at 547.5 ps.
  With the bank's own 289.3 ps, the bank registers sit about 153 ps after
  the top's, against about 100 ps at the clock tree stage. That is the
  imbalance that the trunk was meant to remove, and it is a likely part of
  the flat-timing misses inside ``u_bank7``.
* DR-10 reserve: ready +137.2 ps (``u_arbiter.store_bank[1]`` to
  ``req0_ready``), grant +139.2 ps (into the store bus clock gate), W capture
  +194.3 ps, against 120 ps.
* Flat timing, with each bank copy on the bank's own netlist and parasitics
  and the top on its extracted route: setup -126.4 ps at SS in ``func``, on
  ``u_bank7/store_data_q[128]`` (TNS -820.1 ps, 47 endpoints, top alone
  -31.3 ps), and +184.2 ps at FF. Hold -89.0 ps at SS and -59.2 ps at FF,
  both on the scan input of ``u_bank7/fill_data_q[93]`` (153 and 267
  endpoints), which meets hold in the bank's own run. The farthest bank
  carries the worst of both. The top's clock slews of up to 217 ps at TT on
  the unfinished route may explain this, but that has not been checked.

The run ended after 3,683 s. DRC ran the deck on 326 of the die's 1,628
windows and found 3,891 judged markers, all in M3 to M6 spacing, width and
bend rules at the crowded east strip (M4.W.3 alone 1,938). The IR check could
not run, because the spare gates' supply pins were on no net. The ``levels``
check fails while the bank's own run is not a PASS. The top's clocks read
684 ps mean insertion for ``clk`` and 666 ps for ``axi_clk`` at SS, with a
90 ps skew, and the port skews pass at every corner. Power is 14.5 mW for the
top's own cells.

::

   SIGNOFF FAIL vlu (not signed off): 18 passed; failed: crossings, grid, routing, ir, drc, lvs, slack, clocks, electrical, constrained, levels

Not run: the eco stage (repairs off), IR, and flat timing on a converged
route.


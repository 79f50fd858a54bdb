Rebuild on a new build host, judged with slew-indexed bank views
=================================================================

The build cache was empty on a new build host, so both levels were built
again from synthesis with the files of commit 951171a: the route, eco and
round stages of the top on 14 threads, every other stage of both levels on
8. The top's stage files are those of its signed-off ac9f3f6 build. The
hand-off views were then rewritten with slew-indexed setup and hold tables
(commit 81247e9), and both levels were judged with the bank's new views.

The bank
--------

The bank's views, written with the old script, came out identical to the
committed snapshot, line for line apart from the snapshot's comment.
``make signoff-vlu_bank`` passed with 28 checks.

``make vlu_bank-views`` then wrote the new views: 2,328 checks per corner,
each a table over 0, 40, 80, 160 and 320 ps at its pin. From ideal slew to
320 ps, setup times grow and hold times shrink by these amounts:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup grows (ps)
     - Hold shrinks (ps)
   * - SS
     - 58.5 to 76.9
     - 58.8 to 76.7
   * - TT
     - 40.4 to 70.1
     - 40.2 to 69.9
   * - FF
     - 26.3 to 59.9
     - 26.3 to 59.9

``fill_data[61]`` at SS, setup fall, was one value of -91.6 ps. It is now
-91.6, -83.1, -70.7, -47.2 and -16.5 ps at the five points. The old scalar
setup times were therefore optimistic at any real slew, and the old hold
times were pessimistic.

The top
-------

The top did not repeat its ac9f3f6 build. Synthesis gave the same 24,130
cells, but the figures differ from the clock stage on (flow terms, with the
flow's 20 ps gate margin):

.. list-table::
   :header-rows: 1

   * - Stage
     - bd19ba8 build (stages up to the route of ac9f3f6)
     - this build
   * - clock stage: setup, hold
     - -12.4 ps, -26.1 ps
     - -3.8 ps, -28.2 ps
   * - global route: setup, hold
     - -51.2 ps, -80.9 ps (2,781 s)
     - -53.2 ps, -50.2 ps (2,972 s)
   * - detailed route
     - 0 markers (5,333 s)
     - 0 markers (5,617 s)
   * - route's extraction
     - -12.8 ps, -17.1 ps
     - -23.5 ps, -16.1 ps
   * - eco stage after its repairs, eco route
     - -3.8 ps, +10.0 ps (ac9f3f6: 4,072 s)
     - -14.6 ps, -0.5 ps, 0 markers (1,749 s)
   * - round: reading, cells, route
     - ac9f3f6: 10 delay cells, 22 nets
     - -27.4 ps (the ``g_buffer[3]`` row gate enable), 1 cell resized,
       29 delay cells, 64 nets, 0 markers (1,427 s)
   * - standard cells
     - 51,513
     - 51,314

``make signoff-vlu`` on this build, with the bank's slew-indexed views:
SIGNOFF FAIL, 28 checks passing, slack failing::

    fail setup/func/SS: -0.006987 ns (at least 0), res_ready to u_result_queue.g_buffer[3].u_row_gate.u_cell/ENA; 3 of 20411 endpoints miss, by 0.01792 ns in all
    fail hold/func/FF: -0.001789 ns (at least 0), req0_elem_mask[2] to u_arbiter.issue0_fault_index[0]$_SDFF_PN0_/D; 1 of 20418 endpoints miss, by 0.001789 ns in all
    fail hold/shift/FF: -0.001789 ns (at least 0), req0_elem_mask[2] to u_arbiter.issue0_fault_index[0]$_SDFF_PN0_/D; 1 of 28321 endpoints miss, by 0.001789 ns in all

DRC (2,312 s), LVS, IR drop (1.58%), power (222.2 mW), clocks (register
skew 100.5 ps, clock slew 55.1 ps), equivalence, the RTL check, gate-level
simulation (24 of 24) and mutants pass. No path into a bank input fails at
the level, with the new views.

The three setup misses are the row gate enables of ``g_buffer[3]``
(-7.0 ps) and ``g_buffer[4]`` (-5.6 ps) and ``st_set[3]`` into
``u_arbiter.issue0_after_store[0]`` (-5.3 ps), the endpoints that bound the
top on earlier builds too. The worst is the result queue's row gate path. ``res_ready`` enters at (208.8, 350.5) um, and its first
gates sit at y = 375 to 382. The buffer ``place16148`` then drives seven
loads at y = 461 to 466, among them ``_32507_`` (AND2x6 at 186.1, 462.8),
which drives the enable of ``g_buffer[3]`` back at (197.0, 353.7) and a
second load beside itself. The enable arrives with 104.7 ps of slew, and the
gate's setup time is 79.6 ps at that slew. The hold miss is a port path,
``req0_elem_mask[2]`` into a port register of the arbiter that the tree
clocks 72 ps after the mean register arrival from which the port budgets
count. The round had put 29 delay cells at endpoint pins and left 2 hold
endpoints under its margin without setup room. Neither miss was repaired.

.. image:: vlu_route_rebuild.png
   :width: 200

The routed top of this build (``make vlu-image``).

Own checks on this build
------------------------

* ``make flat-timing`` fails. Setup is -10.7 ps at SS, with 5 endpoints
  and TNS -34.9 ps. The worst is inside the banks, at
  ``u_bank0/fill_data_q[244]``, from the fill bus register
  ``fill_bus_data[244]`` through six repair buffers to bank 0, where the
  slew reaches 212.8 ps at the pin, and ``fill_data_q[216]`` reads
  -6.3 ps. The top's own endpoints read as at the level.
  Hold is -1.8 ps at FF on the top's port register above, and +9.5 ps
  inside the banks.

* ``make ready-reserve`` passes: ready +168.1 ps, grant +202.8 ps and W
  capture +196.6 ps at SS.
* ``make clock-report``: register skew 100.5 ps at SS and 84.4 ps at FF,
  mean insertion 681.4 ps at SS, the eight bank clock pins at 402.1 ps
  within 12.9 ps, the ``axi_clk`` registers within 4.0 ps.
* ``make vt-share`` passes: 0.0% SLVT at both levels (51,314 cells at the
  top).
* ``make scan-shift-top`` (9 of 9 chains, 248 s), ``make four-state`` (997
  ``clk`` and 497 ``axi_clk`` edges) and ``make netlist-bench`` (54.40 GB/s,
  6 cycles) pass.

A timing session of the flow's own (not sign-off) read the path into
``u_bank0/fill_data[244]`` on this build at SS with each set of bank views.
The net reaches the pin 52.5 ps after its driver, with 256.3 ps of slew:

.. list-table::
   :header-rows: 1

   * - Bank views
     - Setup time at the pin
     - Slack
   * - committed snapshot (one value, ideal slew), which the top is built
       against
     - -119.4 ps
     - +66.7 ps
   * - routed bank's slew-indexed views, which sign-off reads
     - -62.2 ps
     - +9.5 ps
   * - flat timing (both netlists and parasitics)
     - (the bank's own path)
     - -10.7 ps

The tables take 57.2 ps of the 77.4 ps by which the scalar view overstated
this path, and ``fill_data[216]`` reads alike (+62.9 ps against +13.6 ps).
The other 20.2 ps were not traced. The 5% derate on the 243 ps of delay
cells behind the pin would account for about 12 ps of it, if the views
leave it out. Because the top's flow repairs against the snapshot, it saw
this path with 66.7 ps to spare.

``make views-a`` wrote stepping A's hand-off views from this build with the
new script. The top's SS view has 3,412 tables of checks, among them the
two-dimensional ones of ``axi_clk``, and every view session ended cleanly.

ECO A on this build
-------------------

``make eco-a-gds`` then ran ECO A (patch of commit 2204239) on this top. The
patch stage added 1,193 cells, the 1,059-gate patch with 114 gates on
spares, and moved none. Its route reached 0 markers (2,918 s), and the hold
round added 33 delay cells (2,349 s). ``signoff run --only
size,structure,equiv,rtl,frozen,placement,routing,slack,clocks,electrical,goals``
on ``signoff/vlu_eco_a.toml`` read::

    fail setup/func/SS: -0.30106 ns (at least 0), u_arbiter.fill_pending$_SDFF_PN0_/QN to u_arbiter.credit_free$_SDFF_PN1_/D; 57 of 20411 endpoints miss, by 5.038 ns in all
    fail setup/func/TT: -0.038529 ns (at least 0), req0_set[3] to u_arbiter.issue0_after_store[0]$_SDFF_PN0_/D; 4 of 20411 endpoints miss, by 0.06028 ns in all
    fail hold/func/FF: -0.00235 ns (at least 0), req0_elem_mask[2] to u_arbiter.issue0_fault_index[0]$_SDFF_PN0_/D; 1 of 20418 endpoints miss, by 0.00235 ns in all
    fail output_hold/shift/FF: -0.001088 ns (at least 0), s_axi_rdata[13]$_SDFFCE_PN0P_/QN to scan_out[8]; 1 of 596 endpoints miss, by 0.001088 ns in all
    fail slew/func/SS: 34 pins over; worst eco_a_cell_413/A 0.408 ns (at most 0.32), eco_a_cell_152/A 0.4047 ns (at most 0.32)
    fail eco_cells_added_or_moved: 1226 (at most 200)

The RTL check still fails on the same four outputs (``fill_ready``,
``req0_ready``, ``req1_ready``, ``st_ready``). Structure, equivalence, port
buffers, frozen placement, routing and clocks pass, so the port buffers that
commit 2204239 keeps in the path hold on a routed ECO A. DRC, LVS, IR drop,
the benches and the rest of sign-off were not run on it.

Not run on this build: the broken twins of the own checks, the bank's scan
shift and ``signoff run --release``.

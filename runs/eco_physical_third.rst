ECO A on the signed-off stepping-A top, and its port buffers
============================================================

ECO A ran through make (``make eco-a-gds THREADS=8``) on the stepping-A top
that passes sign-off (the build of commit ac9f3f6,
runs/top_eco_long_nets.rst), with the ECO stage of commit 7613944, and was
judged by ``make signoff-vlu_eco_a THREADS=4``. This is the first sign-off
of ECO A since the ECO stage keeps dead gates, sizes the patch and ends in a
hold round (runs/eco_physical_second.rst).

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Figures (flow's own, SS for setup)
   * - patch (``eco_rectify.py``)
     - 1,059 gates, proven against the synthesized patched RTL (753 s)
   * - patch stage
     - 113 gates on spares, 782 dead cells left in place, 27 start cells
       sized by the repair given their old masters back; 1,173 cells added,
       0 moved, 0 removed; 2,016 nets routed in one session to 0 markers
       (detailed route 3,453 s; 8,759 markers after the first pass)
   * - hold round on the routed patch's extraction
     - setup -211.6 ps, hold -5.2 ps; 194 delay cells at endpoint pins (2
       endpoints left without setup room), 388 nets routed to 0 markers
       (2,378 s for the round)
   * - finish
     - setup -211.7 ps (``u_arbiter.credit_free``), hold -0.3 ps

Sign-off
--------

``make signoff-vlu_eco_a`` on that database::

    FAIL  structure    fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": req0_ready, req1_ready
    FAIL  frozen       fail pending/placement: nothing fails under the pending row vlu_eco_a:frozen:placement: remove the row
    FAIL  electrical   fail slew/func/SS: 25 pins over; worst eco_a_cell_413/A 0.3884 ns (at most 0.32)
                       fail port_buffers: 2 ports meet logic with no buffer or pad between: req0_ready, req1_ready
    OPEN  slack        fail setup/func/SS: -0.21174 ns (at least 0), u_arbiter.pair_rotate_change$_DFF_P_/QN to u_arbiter.credit_free$_SDFF_PN1_/D; 63 of 20411 endpoints miss
    FAIL  equiv        fail outputs: 2 of 591 outputs differ from the synthesised netlist: req0_ready, req1_ready
                       fail registers: 541 of 7884 registers' next states differ from the synthesised netlist
    FAIL  rtl          fail outputs: 3 of 591 outputs differ from the RTL: req0_ready, req1_ready, st_ready
                       fail registers: 1279 of 7985 registers' next states differ from the RTL
                       fail macros: 8 of 4688 macro inputs differ from the RTL: u_bank7/rst_n and 7 more
    PASS  drc          3 of 3 items passed, 3554 s
    OPEN  goals        fail eco_cells_added_or_moved: 1367 (at most 200)
    SIGNOFF FAIL vlu_eco_a (not signed off): 23 passed; failed: equiv, rtl, structure, frozen, electrical; open: slack, goals

LVS, DRC, IR drop, power (222.4 mW), the bench, gate-level simulation
(24 of 24), mutants, coverage, clocks, crossings, levels and the other goals
pass. The frozen placement passes: the row that listed its earlier failure
is stale and is taken out. Hold is met (+2.9 ps).

The port buffers
----------------

Read from the ECO database: the port ``req0_ready`` sits on the patch net
``eco_a_r1007``, driven by the patch's ``eco_a_cell_212`` (AND2x4), where
stepping A drives it through its port buffer ``output864`` (BUFx3). The
patch moves a port endpoint by connecting the port to the patch net. The old
port buffer then has no reader and stays in place as a dead gate, driving
the net named ``req0_ready`` that the port has left. In the written netlist
a net of the port's name is the port, so the port has two drivers; the same
holds for ``req1_ready``. That is the structure, port_buffers and output
failures, and the two fighting drivers make every register that the patch's
spare gate on ``eco_a_r1007`` reaches unprovable.

Commit 2204239 keeps the port buffer: where the patch gives a port a new
driver and stepping A drives that port through a buffer, the patch net
drives the buffer's input (``FLW-0107``). The patch stage, run again on the
same start in a scratch folder and stopped at the start of its route,
reported 2 port buffers kept, 780 dead cells left in place (782 before:
the two port buffers are no longer dead) and 1,175 cells added (1,173
before; the difference was not traced), and
``signoff run --only structure,equiv`` on its placed database read
structure PASS (7 of 7) and equiv PASS (6 of 6).

The rtl check still fails on that placed database (``--only rtl``, 72 s):
4 of 591 outputs (``fill_ready``, ``req0_ready``, ``req1_ready``,
``st_ready``), 1,860 of 7,985 registers and 8 of 4,688 macro inputs (the
banks' ``rst_n``) differ from the patched RTL, and 165 registers of the RTL
have no partner in the netlist (``u_arbiter.store_match_issue0[0]``,
``u_arbiter.issue0_row[4]`` among them). Stepping A's netlist passes the
same check against its own RTL, and the ECO database passes equivalence
against the synthesized patched RTL, so the gap lies between the patched RTL
and its synthesis as the rtl check pairs them. It was not traced.

Other misses
------------

* Slew: 25 pins at SS over the 320 ps limit, up to 388.4 ps, all at inputs
  of the patch's own gates (``eco_a_cell_413``, ``eco_a_cell_474``,
  ``eco_a_cell_409``). The patch is sized on placement estimates; the
  routed patch nets are longer. Not analysed further.
* Setup: -211.7 ps on 63 endpoints, through rebuilt arbiter logic (was
  -472.2 ps on the flow's extraction of the fa1ebbb copy).
* Cells: 1,367 added (1,173 by the patch stage, 194 delay cells of the hold
  round), against 200.

What was not run: the ECO stage of commit 2204239 through route, hold round,
finish and sign-off (started at the landing of these figures); ECO B, which
reads ECO A's final netlist, was started on the failing ECO A and stopped in
its patch step.

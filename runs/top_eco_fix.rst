Last violations of the rebuilt top, mended on its routed wires
==============================================================

The top rebuilt with the files of commit 951171a missed setup by 7.0 ps at
SS on three endpoints and hold by 1.8 ps at FF on one port register
(`top_rebuild_slew_views.rst`_). A new stage, ``eco_fix``
(flow/lib/eco_fix.tcl), now follows the round. It reads the round's routed
result with its own extraction, mends what is left, and routes only the nets
of the cells that it changes. Every stage before it is unchanged, so the
build restarted from the round's database.

Causes
------

The result queue's seven row gates stand at about (197, 353) um, by the
registers that they clock. Each row's enable is an AND of ``res_ready``'s
decode with a row signal. Placement put the AND gates at about (186, 463)
um, next to their second load, while the decode comes from ``place16148``
at (188, 381). The enable of ``g_buffer[3]`` therefore ran 81 um north and
110 um back south, and reached the gate with 104.7 ps of slew::

    place16148/Y (BUFx10_ASAP7_75t_L)     1405.6   28.0 fF
    rebuffer40635/Y (BUFx6f_ASAP7_75t_L)  1461.9   +56.3 ps, the 81 um wire
    _32507_/Y (AND2x6_ASAP7_75t_L)        1502.3
    g_buffer[3].u_row_gate.u_cell/ENA     1529.6   slew 104.7 ps
    slack                                   -7.0 ps

``st_set[3]`` into ``u_arbiter.issue0_after_store[0]`` is a chain of 13
small gates into a register clocked 117 ps ahead of the mean register
arrival, which the port budgets count from. The round may only upsize
cells and had left it at -5.9 ps in flow terms.

``req0_elem_mask[2]`` into ``u_arbiter.issue0_fault_index[0]`` missed hold
because the tree clocks that register 72 ps after the mean arrival. The
round puts a delay cell only at the endpoint pin, where 27.2 ps of setup
slack at SS did not take the smallest one (39 ps and a 10 ps guard).

The stage
---------

* An enable whose path from its source through its driver to the gate is
  more than 100 um longer than the direct way has its driver, and the
  buffers that feed only the driver, moved next to the gate. Rows 1 to 6
  moved (detours of 163 to 172 um), 8 cells in all. Row 0's driver is a
  buffer next to its own source, and stayed.
* Each driver of a moved cell's other inputs now drives the long wire back.
  A first run left them at INVx1 and sign-off read 18 pins over the slew
  limit, up to 399.9 ps at ``_32509_/B``. They now take three times their
  drive (INVx1 to INVx3, 6 cells), and those pins read 149.8 to 197.0 ps.
* Cells on the remaining failing setup paths try every size of their
  function one at a time on the extracted wires, and keep the best for
  their endpoint where no other endpoint fails more and hold gets no
  worse. Port buffers and cells on nets over 100 um keep their size.
  Seven cells were resized, and in flow terms ``issue0_after_store[0]``
  went from -5.9 to +13.4 ps and the row 0 enable from +0.3 to +3.5 ps.
* A hold miss whose endpoint pin has no setup room takes its delay cell at
  the nearest input pin up its path that has, stopping at a register, a
  block or a clock pin and leaving port buffer inputs alone. A BUFx2 is the
  smallest delay. ``issue0_fault_index[0]`` took an HB1xp67 at
  ``_34487_/A1``, and two endpoints at 9.9 ps of flow hold took a BUFx2.

The stage changed 24 cells (8 moved, 13 resized, 3 delay cells added) and
routed 72 nets on 14 threads. The first route session stopped on
DRT-1231 at ``u_result_queue.buffer_body[346]/SI``, a scan input of a
register that the stage did not change, after two passes (554 and 15 markers). The second session,
without that net's wires, ended with 0 markers after four passes. Each
session took about 20 minutes. A second run of ``make vlu-finish`` from the
round's database, in a copy of the build folder, repeated the stage: its
final DEF and netlist are identical, and its SPEF differs only in the date
line.

Results
-------

``make signoff-vlu`` on this build, with the bank's slew-indexed views, read
SIGNOFF PASS with 29 checks, and ``signoff run --release`` then passed
with 30. The figures for single endpoints come from a
timing session on sign-off's database, extraction, libraries and SDC:

.. list-table::
   :header-rows: 1

   * - Figure
     - 951171a build, round
     - with the eco_fix stage
   * - setup at SS, worst
     - -7.0 ps (``g_buffer[3]`` enable)
     - +9.5 ps (``u_bank0`` fill input)
   * - row gate enables at SS
     - -7.0 to +20.9 ps
     - +29.8 to +61.8 ps
   * - ``issue0_after_store[0]`` at SS
     - -5.3 ps
     - +17.1 ps
   * - hold at FF, worst
     - -1.8 ps (``issue0_fault_index[0]``)
     - +2.5 ps (the same register)
   * - slew at SS
     - pass
     - pass (18 pins over in the first run, see above)
   * - sign-off
     - SIGNOFF FAIL (slack)
     - SIGNOFF PASS (29 checks)

The own checks on the same build (each run on its sign-off's netlists and
parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - 951171a build, round
     - with the eco_fix stage
   * - ``make flat-timing``
     - FAIL: setup -10.7 ps in bank 0, -7.0 ps in the top; hold -1.8 ps in the top
     - FAIL: setup -10.7 ps in bank 0 on 2 endpoints, +17.1 ps in the top; hold +2.5 ps in the top, +9.5 ps in the banks
   * - ``make ready-reserve``
     - ready +168.1, grant +202.8, W capture +196.6 ps
     - ready +165.7, grant +202.8, W capture +196.7 ps
   * - ``make clock-report``, registers at SS
     - skew 100.5 ps, mean 681.4 ps, latest 732.1 ps
     - skew 106.2 ps, mean 683.2 ps, latest 737.8 ps
   * - ``make scan-shift-top``
     - 9 of 9 chains
     - 9 of 9 chains
   * - ``make netlist-bench``
     - 54.40 GB/s, 6 cycles
     - 54.40 GB/s, 6 cycles
   * - ``make vt-share``
     - 0.0%
     - 0.0% (51,317 cells at the top)

The stage added no clock cell and moved none, yet the latest register
clock arrives 5.7 ps later at SS. The detailed router of its route sessions
also moves wires of nets that it does not reroute, and the clock nets near
the moved cells may be among them. This was not traced.

Not changed by this stage: the fill bus into bank 0, which flat timing
fails by 10.7 ps inside the bank while the level's sign-off passes it at
+9.5 ps with the views. The stage times the banks with the committed
snapshot, as every stage of the top does.

ECO A was built on the final database of the top without this stage, so its
figures in `top_rebuild_slew_views.rst`_ belong to that top. The next build
of ECO A starts from this one.

.. _top_rebuild_slew_views.rst: top_rebuild_slew_views.rst

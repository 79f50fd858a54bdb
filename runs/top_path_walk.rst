Top rebuilt from its clock stage: the hold repair's path walk
===============================================================

The sign-off of the fa1ebbb build missed hold by 1.9 ps at FF on 5
endpoints, and every one of those paths ran through delay cells that the
path-aware hold repair had put on clock nets (runs/top_leaf_split.rst). The
repair takes the pins of a short path from the timer, and the timer's path
runs on back through the launch clock's tree. This record gives the fix and
the figures of the top rebuilt from its clock stage with the files of commit
6ad1649 (route and eco stages on 14 threads, the rest on 8). The bank was not
rebuilt: its stamps are unchanged.

The fix
-------

Commit 7da5787 stopped the walk at the first pin that the timer's
``get_property is_clock`` marks, and at the input port. It was not run before
it was committed. The rebuild then stopped in the clock stage, after the
data-pin pass::

    Signal 11 received
     2# sta::Properties::getProperty(sta::Pin const*, std::basic_string_view<char, ...>)

A session on the bank's clock-stage database showed two faults. The property
crashes the timer on the port pin ``clk``, and it reads 0 on every pin of the
clock tree, a register's clock pin included, so the walk would not have
stopped anyway. Commit 6ad1649 walks back from the endpoint and stops at the
first input pin of a register or clock gate (``isSequential`` of the cell in
the database), at a macro's clock pin, or at an input port. The database
escapes the brackets of instance names and not of pin names, so the pin is
found by instance and then by terminal. On the clock-stage database of the
fa1ebbb build, over 5,000 hold paths, no clock-tree pin is kept, and paths
from the banks keep the bank's output pin and stop at its ``clk``.

The run
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - fa1ebbb build
     - this build (6ad1649)
   * - clock stage: path hold cells
     - 601; -34.1 ps setup, -11.5 ps hold
     - 592; -34.1 ps setup, -11.5 ps hold
   * - global route
     - -62.9 ps setup, -62.4 ps hold
     - -64.8 ps setup, -59.9 ps hold
   * - eco stage: path hold cells, data-pin cells, nets routed again
     - 400, 10, 774
     - 479, 3, 896
   * - finish (flow's own report, with its 20 ps gate margin)
     - -14.3 ps setup, +1.3 ps hold
     - -10.4 ps setup, +1.6 ps hold

The first detailed route was killed by the kernel's out-of-memory killer
after about 35 minutes (16.8 GB), while two ECO routes of about 12 GB each
ran beside it; it was started again alone beside one ECO route and ended with
0 markers. The eco stage's route converged in two sessions (2 markers, then
0).

The final netlist has 48,567 standard cells (``scripts/cell_classes.py``):
logic 14,566, registers 7,861, clock gates 18, clock tree 1,050, scan-enable
tree 545, port buffers 1,452, repair buffers 8,117, data-pin delay cells
5,117, scan-input delay cells 8,495, path hold delay cells 1,074, spares 248
and ties 24.

Sign-off
--------

``make signoff-vlu`` on this build (``signoff`` 1.6d)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst _26800_/C2 0.3396 ns (at most 0.32), _28615_/B2 0.3396 ns (at most 0.32)
    OPEN  slack        27 of 30 items passed
            fail setup/func/SS: -0.000659 ns (at least 0), res_ready to u_result_queue.g_buffer[1].u_row_gate.u_cell/ENA; 1 of 20411 endpoints miss
            fail hold/func/FF: -0.000333 ns (at least 0), u_write_in.store_data[86]$_DFF_P_/QN to store_bus_data[86]$_DFF_P_/D; 5 of 20418 endpoints miss, by 0.000861 ns in all
            fail hold/shift/FF: the same 5 endpoints

The run ended ``SIGNOFF FAIL vlu (not signed off): 26 passed; failed:
electrical, levels; open: slack``. DRC (3 of 3), LVS (7 of 7), IR drop
(see the second run below), rtl, equiv, clocks (clock slew
57.2 ps at TT against 60, port-register skew 41.6 ps at SS against 58.8),
the bench (54.4 GB/s, 6 cycles), gate-level simulation and goals pass. The
levels check failed only because the bank's GDS, streamed again by its
finish stage after commit 34654e7, had not been judged by a run of the
bank's own. ``make signoff-vlu_bank`` was then run on that GDS and passed
(28 checks), and ``make signoff-vlu`` was run again with the pending rows of
this record::

    SIGNOFF OPEN vlu (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The first run recorded 14.2 mW of power and an IR drop of 0.79%; the second
recorded 222.0 mW, as the fa1ebbb build did, and an IR drop of 1.58% on VDD
and 1.51% on VSS at u_bank2 (at most 2.2%). The second run's figures are the
recorded ones. Why the first run's power was lower was not looked into; it
ran while the bank's GDS had no judging run of its own.

* Hold: -0.3 ps at FF on 5 endpoints, the write-in store registers into the
  store bus registers (was -1.9 ps). No clock path of these runs through a
  delay cell now; the capture clock goes through the store-bus clock gate,
  whose output net carries 9.2 fF. The eco stage's timer read every hold
  endpoint at or above its 10 ps margin, so on these paths sign-off reads
  more than 10 ps less than the eco stage. The cause of that gap was not
  analysed.
* Setup: -0.7 ps at SS, the same result-queue row gate enable as before (was
  -5.2 ps). The geometry of the path is in the pending row.
* Slew: 4 input pins at SS, up to 339.6 ps against 320 ps, on two nets of
  bank outputs into the steering logic (after ``bank_data[1631]`` and
  ``bank_data[964]``), each driven by a BUFx3 of the placement repair
  (``place21107`` and ``place21681``). The fa1ebbb
  build passed slew. Not analysed.

Own checks on this build
------------------------

``make flat-timing`` now agrees with the levels. Hold is -0.3 ps at FF on
the same 5 endpoints, where it read -9.0 ps on 12 (the worst flat path of the
fa1ebbb build, bank 4 into ``steer_data[187]``, had two path-aware hold cells
on its capture clock net). Setup is -0.7 ps at the gate enable, and +20.3 ps
inside the banks, where the bank input ``fill_data_q[234]`` had read -1.5
ps::

    mode   corner   setup_ps   setup_tns_ps  failing     top_ps   banks_ps    hold_ps    hold_tns_ps  failing     top_ps   banks_ps  unannotated
    func   SS           -0.7           -0.7        1       -0.7       20.3        5.0            0.0        0        5.0       23.7            0
    func   FF          237.5            0.0        0      237.5      424.7       -0.3           -0.9        5       -0.3        9.5            0

``make ready-reserve``: ready +179.8 ps, grant +196.3 ps, W capture +198.3 ps
at SS (pass, at least 120). ``make clock-report``: the top's registers at SS
from 640.3 to 758.1 ps (skew 117.8 ps, mean 681.9 ps), the banks' clock pins
within 9.0 ps, axi_clk within 4.8 ps. ``make vt-share``: 0.0% SLVT at both
levels.

``make scan-shift-top``: 9 of 9 chains shift. ``make netlist-bench``: 54.40
GB/s and 6 cycles on the final netlists (pass). Four-state was not run on
this build.

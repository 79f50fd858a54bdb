Top rebuilt with the flow's margins timed as sign-off reads them
================================================================

The sign-off of the 6ad1649 build missed hold by 0.3 ps at FF on 5
endpoints, the write-in store registers into the store bus registers, while
the eco stage's timer had read every hold endpoint at or above its 10 ps
margin (runs/top_path_walk.rst). This record gives the cause of that gap,
the two flow changes of commit f3d8e98, and the figures of the top rebuilt
from synthesis with them on a new build host (route and eco stages on 14
threads, the rest on 8).

The cause
---------

The functional SDC adds the flow's setup margins only when the flow sets
them (sign-off and the hand-off read the plain budgets): ``gate_setup_margin``
(20 ps) on the clock pin of every clock gate, and ``ready_reserve`` (120 ps,
the design review's DR-10) on the clock pins of the W-capture registers and
their gate. Both are written as ``set_clock_uncertainty -setup`` on pins.
OpenSTA carries a pin's uncertainty down the clock network behind that pin,
in place of the clock's own, and a pin that is given only a setup figure
carries no hold uncertainty. So in every stage of the flow, each register
behind a clock gate was timed with 55 ps of setup uncertainty (the gate's
margin, in place of 35) and with no hold uncertainty (in place of 8 ps).

A timing session of the flow on the 6ad1649 top's database and extracted
wires read ``store_bus_data[86]`` at +7.67 ps of hold at FF, and
sign-off had read -0.33 ps on the same path: the capture clock of that
register runs through the store-bus clock gate. With the clock's own
figures put back behind the gate's clock pin, the same session read
-0.33 ps, sign-off's figure.

The fix
-------

``flow/vlu/gate_uncertainty.tcl`` reads the clocks' figures from the SDC's
own ``set_clock_uncertainty`` lines. Each pin that carries a flow margin gets
its clock's hold uncertainty, and each clock gate's output gets its clock's
own setup and hold uncertainty, so that the margins bind only where the SDC
means them: at the gates' enables and at the W-capture registers.
``read_constraints`` sources it after the functional SDC whenever the flow
sets its margins, so every stage from the floorplan on times the same
constraints (FLW-0102: 187 margin pins and 18 gate outputs on this build).
The SDC itself is unchanged, and sign-off reads it as before.

After this build, the same figures moved into the functional SDC's own
flow-only blocks, beside the margins they complete: each margin line gets
its hold line, and the gates' outputs get the clock's own figures (every
clock gate is on ``clk``). The proc, its reading of the SDC's text and its
second list of the W-capture cells are gone. A timing session of the flow on
this build's final database, with its own extraction, read the same worst
slack and total negative slack for setup and hold, and the same slack on
``store_bus_data[86]`` and ``u_arbiter.replay_before_fill``, with the SDC
lines as with the proc. That session did not load the flow's clock setup,
so its absolute figures are not the build's. The top has not been built
with the SDC lines.

The same commit adds ``flow/vlu/long_wires.tcl`` to the eco stage, for the
slew miss of the 6ad1649 build (4 pins at 339.6 ps at SS). The eco stage's
repair times a changed net by the kit's wire estimate, which is far below
what the router gave some long nets: ``net21107`` ran 110 um from a BUFx3 to
two AO222 inputs with 34.7 fF and 340 ps of slew at SS, and the repair saw
the miss and left the net as it was. A net whose farthest load stands more
than 60 um from its driver and whose slew at SS is within 90% of the limit
now gets a BUFx4 halfway to its far loads before the repair.

On a copy of the 6ad1649 top, run from its eco stage with both changes, the
eco stage added 4 such repeaters, 1,651 path hold cells and 22 data-pin
cells, routed 2,695 nets again to 0 markers, and its finish read -10.1 ps of
setup (the gate enables, with the flow's 20 ps margin) and +1.0 ps of hold.
Its sign-off run was cut off when that build host was replaced, and the
build was lost with it.

A repeater on the long enables of the result queue's row gates was tried in
the same place and taken out: the BUFx4 took 66 ps into the gate's 17 fF,
more than the wire and the gate's setup time gave back, and the worst enable
read -30.6 ps in the finish stage, in the flow's terms, where it had read
-26.9 ps in the eco stage before. That is the sixth attempt on the enable's
setup miss (signoff/pending).

What was not changed: the clock stage's hold margins, the scan inputs' hold
margin and the eco stage's margins stand as before.

The run
-------

All stage figures are the flow's own, at SS for setup and at the worst
corner for hold, with its 20 ps gate margin and 120 ps W-capture reserve;
the 6ad1649 column is from runs/top_path_walk.rst.

.. list-table::
   :header-rows: 1

   * - Stage
     - 6ad1649 build
     - this build (f3d8e98)
   * - clock stage: data-pin cells, path hold cells
     - not recorded, 592
     - 7,156, 922
   * - clock stage: setup, hold
     - -34.1 ps, -11.5 ps
     - -71.8 ps (the row gate enable of ``g_buffer[0]``; the rest of ``clk``
       at +4.3 ps or more), -25.2 ps
   * - global route
     - -64.8 ps setup, -59.9 ps hold
     - -66.3 ps setup, -53.0 ps hold, no overflow
   * - detailed route
     - 0 markers
     - 0 markers after 10 passes (6,645 s on 14 threads)
   * - eco stage: slew repeaters, path hold cells, data-pin cells, nets
       routed again
     - none, 479, 3, 896
     - 4, 634, 4, 1,248
   * - eco stage's route
     - 2 sessions (2 markers, then 0)
     - 2 sessions: the first stopped with DRT-1231 (no access point at
       ``u_join.held_data[160]/SE``), the second, with those nets' wires
       destroyed too, ended with 0 markers
   * - finish (flow's own report)
     - -10.4 ps setup, +1.6 ps hold
     - -23.6 ps setup (the gate enables, so -3.6 ps without the flow's gate
       margin), +7.7 ps hold

With the clock's own hold uncertainty behind the gates, the data-pin pass of
the clock stage puts more delay cells on the registers behind them: the
final netlist has 51,148 standard cells (``scripts/cell_classes.py``), where
the 6ad1649 build had 48,567: logic 14,570, registers 7,861, clock gates 18,
clock tree 1,058, scan-enable tree 545, port buffers 1,452, repair buffers
7,852, data-pin delay cells 7,156 (was 5,117), scan-input delay cells 8,804,
path hold delay cells 1,560, spares 248 and ties 24.

The bank was rebuilt from synthesis on the same host with the files of this
commit (7 threads). Its abstract, its three timing views and its clock
latency are the same as the committed snapshot, bar the snapshot's comment
line, and ``make signoff-vlu_bank`` passed (28 checks).

Sign-off
--------

``make signoff-vlu THREADS=7`` on this build (``signoff`` 1.6d), with the
pending rows of commit f3d8e98::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*/SS: nothing fails under the pending row vlu:electrical:slew/*/SS: remove the row
    FAIL  slack        29 of 31 items passed
            fail pending/hold/*: nothing fails under the pending row vlu:slack:hold/*: remove the row
            fail setup/func/SS: -0.014907 ns (at least 0), st_set[3] to u_arbiter.issue0_after_store[0]$_SDFF_PN0_/D; 8 of 20411 endpoints miss, by 0.0476 ns in all
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 61.922 ps (at most 60), store_bus_data[228]$_DFF_P_/CLK; 2 of 7885 pins over
            fail slew/shift/TT: 61.922 ps (at most 60), store_bus_data[228]$_DFF_P_/CLK; 2 of 7885 pins over

The run ended ``SIGNOFF FAIL vlu (not signed off): 26 passed; failed:
slack, clocks, electrical``. DRC (3 of 3, 2,034 s), LVS (7 of 7), IR drop
(1.58% on VDD and 1.51% on VSS, at most 2.2%), power (222.0 mW), rtl, equiv,
crossings, the bench (54.4 GB/s, 6 cycles), gate-level simulation (24 of 24),
mutants, levels and goals pass.

* Hold passes at every corner in both modes (+5.0 ps recorded), where the
  6ad1649 build missed by 0.3 ps at FF on 5 endpoints. The flow's finish read
  +7.7 ps. The hold row is taken out of signoff/pending.
* Slew passes at SS on every signal pin, where the 6ad1649 build had 4 pins
  at 339.6 ps. The eco stage's 4 repeaters sat on the nets of the earlier
  misses' kind (``net21107`` among them, at 305.7 ps before its repeater).
  The slew row is taken out.
* Setup misses by 14.9 ps at SS on 8 endpoints, all input ports into
  registers of the arbiter in the west strip and one row gate enable:
  ``st_set[3]`` into ``u_arbiter.issue0_after_store[0]`` (-14.9 ps),
  ``req0_wide`` into ``issue0_fault_index[4]``, ``[5]`` and ``[0]`` (-8.0,
  -6.1, -5.8 ps) and ``res_ready`` into the ``g_buffer[4]`` row gate enable
  (-5.3 ps); the report lists no more of the eight. The port budgets count
  from ``res0_data[191]``, the register nearest the mean arrival at SS, at
  730.7 ps, while ``issue0_after_store[0]`` is clocked at 607.7 ps. On that
  endpoint the eco stage's timer read +1.8 ps before its route and the
  finish stage -13.2 ps after it, so the eco stage's route of 1,248 nets
  took about 15 ps from these paths beyond its estimate. Which nets it
  lengthened was not traced. The setup row is restated with this figure; its
  best figure stays -0.7 ps (6ad1649).
* Clock slew misses at TT on 2 of 7,885 register clock pins, 61.9 ps against
  60, under the store-bus leaf ``clknet_leaf_0_u_write_in.store_bus_clk``
  (13 loads). The eco stage's clock-slew repair had taken that leaf's driver
  from BUFx8 to BUFx12f, its largest step. The 6ad1649 build passed at
  57.2 ps. A new row lists it.

Own checks on this build
------------------------

``make flat-timing`` fails on the top level's own setup miss only, with the
same figure and endpoints; hold is met everywhere::

    FAIL setup/func/SS worst -14.9 ps at u_arbiter.issue0_after_store[0]$_SDFF_PN0_/D, TNS -47.6 ps, 8 failing endpoints, worst in the top -14.9 ps, in the banks 24.0 ps no negative slack
    PASS hold/func/FF worst 7.7 ps at store_bus_row[7]$_DFF_P_/D, TNS 0.0 ps, 0 failing endpoints, worst in the top 7.7 ps, in the banks 9.5 ps
    PASS hold/shift/FF worst 5.0 ps at scan_out[8], TNS 0.0 ps, 0 failing endpoints, worst in the top 5.0 ps, in the banks 9.5 ps

``make ready-reserve``: ready +173.4 ps, grant +189.7 ps, W capture +196.4 ps
at SS (pass, at least 120). ``make clock-report``: the top's registers at SS
from 631.0 to 732.2 ps (skew 101.1 ps, mean 678.7 ps; 89.3 ps at FF), the
banks' clock pins within 8.5 ps at 397.3 ps, axi_clk within 4.6 ps.
``make vt-share``: 0.0% SLVT at both levels. ``make scan-shift-top``: 9 of
9 chains shift; ``make scan-shift-bank``: 4 of 4. ``make netlist-bench``:
54.40 GB/s and 6 cycles on the final netlists (pass). ``make four-state``
passes on the RTL (997 clk and 497 axi_clk edges), and each check's broken
twin run this session (four-state-bad, scan-shift-bad) fails as it should.
``make signoff-vlu_bank`` on the rebuilt bank: SIGNOFF PASS, 28 passed.

With the pending rows restated (hold and slew rows out, setup restated,
clock slew added), ``signoff run --only slack,clocks,electrical`` read
electrical PASS, slack OPEN and clocks OPEN.

What was not run: ECO A on this build had not finished its patch route when
this record was written, and stepping B was not built; the whole sign-off
was not run again with the restated pending rows, and the hand-off views
were not built from this build.

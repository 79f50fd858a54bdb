Top with resized cells on long routed nets kept at their old size
==================================================================

The sign-off of the bd19ba8 build missed setup by 6.4 ps at SS on one
endpoint, the enable of the result queue's row gate ``g_buffer[0]``
(runs/top_eco_round.rst). That record traced the miss to one change of the
eco stage: its setup repair upsized ``rebuffer39027`` (BUFx10 to BUFx12f),
which drives the 138.6 um enable net, timed on the route's extraction of the
old wire, and the new route of that net came back with 10 ps more wire delay
and 24 ps more slew. This record gives the flow change of commit
ac9f3f6 that answers it, and the figures of the top rebuilt from its eco
stage on with the files of that commit, on the same build host and from the
same route-stage database as the bd19ba8 build (eco, round and route on 14
threads, the rest on 8).

The change
----------

A repair on routed wires times a resized cell with the wires that its nets
had, but a resized cell's nets lose those wires and are routed again, and a
long net's new route need not be what was timed. Read from the bd19ba8
databases (each cell's master and pins in the route stage's and the eco
stage's database), the eco stage's setup repair made exactly one change of
size, that buffer, and 9 pin swaps on nets of at most 46 um; 2,885 of the
top's nets span more than 100 um between their pins.

* ``flow/lib/eco_state.tcl`` gains ``eco_masters`` (each cell's master,
  taken before a repair) and ``eco_restore_long_nets``: each cell that the
  repair resized takes its old master back where one of its nets spans more
  than the given length between its pins, so that net keeps its route.
* The top's eco stage (``flow/vlu/eco_timing.tcl``) calls it after its
  timing repair with 100 um. The clock-slew and design repairs before it
  keep their changes. The round on the routed wires
  (``flow/lib/eco_round.tcl``) calls it after its upsizing, with the same
  length.

The procedure was tried on the routed bank before the top ran: two BUFx3
drivers of nets spanning 130 and 124 um and one of a net under 20 um were
swapped to BUFx6f; the first two took BUFx3 back and the third kept BUFx6f.

The run
-------

All stage figures are the flow's own, at SS for setup and at the worst
corner for hold, with its 20 ps gate margin and 120 ps W-capture reserve.
The stages up to the route are those of the bd19ba8 build; the extraction
ran again (the extraction script had changed since that build) and the eco
stage read the same start.

.. list-table::
   :header-rows: 1

   * - Stage
     - bd19ba8 build
     - this build
   * - route's extraction (eco stage's start)
     - -12.8 ps setup (``g_buffer[0]`` enable), -17.1 ps hold
     - the same
   * - eco stage: setup repair
     - ``rebuffer39027`` BUFx10 to BUFx12f, 9 pin swaps
     - the same, then ``rebuffer39027`` back to BUFx10 (FLW-0105)
   * - eco stage: slew repeaters, path hold cells, data-pin cells, nets
       routed again
     - 1, 827, 8, 1,513
     - 1, 827, 8, 1,513
   * - eco stage's own reading after its repairs
     - -3.8 ps setup (``g_buffer[1]`` enable; ``g_buffer[0]`` -0.8 ps),
       +10.0 ps hold
     - -3.8 ps setup (``g_buffer[1]`` enable; ``g_buffer[0]`` -3.1 ps),
       +10.0 ps hold
   * - eco stage's route
     - 3 sessions (two DRT-1231 stops), 0 markers, 3,243 s
     - 3 sessions (the same two DRT-1231 stops, ``net23544`` and
       ``net23338``), 0 markers, 4,072 s
   * - round: reading on the routed eco stage's extraction
     - -26.8 ps setup, 11 endpoints; +8.9 ps hold
     - -9.2 ps setup (``g_buffer[0]`` enable), 8 endpoints, TNS -30.8 ps;
       +8.9 ps hold
   * - round: sizing, hold cells, nets, markers
     - none resized; 8 delay cells; 16 nets to 0 markers
     - its upsizing of ``rebuffer39027`` taken back (FLW-0106), none
       resized; 10 delay cells; 22 nets to 0 markers (1,338 s)
   * - finish
     - -26.0 ps setup in flow terms, +7.5 ps hold
     - -13.7 ps setup in flow terms (``g_buffer[0]`` enable), TNS
       -66.0 ps, +6.6 ps hold

The enable net now keeps the route stage's wire. Read from DEF of the final
database, with the same parser for both builds::

    bd19ba8 final:  M7 117.8 um, M6 23.7 um, M5 8.7 um; 66 VIA67 and 24 VIA56
    this build:     M7 125.6 um, M6 20.0 um, M5 0.2 um; 28 VIA67 and 4 VIA56

The final netlist has 51,513 standard cells (``scripts/cell_classes.py``):
logic 14,577, registers 7,861, clock gates 18, clock tree 1,057, scan-enable
tree 545, port buffers 1,452, repair buffers 8,002, data-pin delay cells
7,307, scan-input delay cells 8,748, path hold delay cells 1,674, spares 248
and ties 24 (bd19ba8: 51,511; the round added 10 delay cells where it added
8).

The bank's eco stage ran again with the new state file; its repairs are off,
its database came out the same and its finish did not run again.

Sign-off
--------

``make signoff-vlu THREADS=6`` on this build, with the setup row of the
bd19ba8 build taken out of the pending list (a first run, with the row still
in, read slack FAIL only because nothing failed under it, and was stopped
before its DRC)::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 2186 s
    SIGNOFF PASS vlu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +6.2 ps at SS (``st_set[3]`` into
``u_arbiter.issue0_after_store[0]``; the ``g_buffer[0]`` enable +10.6 ps,
was -6.4 ps), +160.2 ps at TT and +244.6 ps at FF; hold +9.8 ps. IR drop
1.58% on VDD (11.1 mV at ``u_bank2``) and 1.51% on VSS, power 222.1 mW;
DRC, LVS, electrical, rtl, equiv, crossings, the bench (54.4 GB/s,
6 cycles), gate-level simulation (24 of 24), mutants, levels and goals pass.
The floorplan check passes (0 failed).

Own checks on this build
------------------------

``make flat-timing`` passes in both modes at SS and FF: setup +6.2 ps at SS
(+19.0 ps inside the banks), hold +9.5 ps at FF inside the banks
(``u_bank7``) and +9.8 ps in the top. ``make ready-reserve``: ready
+172.8 ps, grant +140.3 ps, W capture +223.4 ps at SS (pass, at least 120).
``make clock-report``: the top's registers at SS from 626.8 to 734.2 ps
(skew 107.4 ps, mean 674.1 ps; 94.3 ps at FF), the banks' clock pins within
13.9 ps at 400.4 ps, axi_clk within 5.4 ps. ``make vt-share``: 0.0% SLVT at
both levels. ``make scan-shift-top``: 9 of 9 chains shift.
``make netlist-bench``: 54.40 GB/s and 6 cycles on the final netlists.
``make four-state`` passes (997 clk and 497 axi_clk edges).

ECO A, tried on a copy of the bd19ba8 top
-----------------------------------------

While this build ran, ECO A ran on a copy of the bd19ba8 top's final
database, with its own build folder (8 threads). It added the same 1,173
cells (the 1,059-gate patch, 113 gates on spares), moved and removed none,
and its route reached 0 markers in one session (4,843 s; 9,147 markers after
the first pass). On that route's extraction the flow read setup
-245.7 ps in its own terms (TNS -6,280.7 ps; ``u_arbiter.credit_count[1]``
at -189.1 ps among the worst) and hold -2.8 ps. The hold round put 184 delay
cells at endpoint pins and was routing 367 nets when the kernel stopped it
for want of memory, with the sign-off run, ECO A on this build and the flat
timing beside it. It was not run again: ECO A on this build is the one of
record.

What was not run: the bd19ba8 copy's ECO A after its hold round was not run
again; ECO B and stepping B follow ECO A on this build (see the README).

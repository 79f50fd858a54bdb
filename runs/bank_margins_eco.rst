Bank with wider repair margins, and a light eco repair
=====================================================

The bank was built again from RTL to GDS at 7 threads with the scripts of
commit 0a606f6. Global-route repair kept 25 ps of setup margin, 20 ps of
hold margin and 30% of slew margin (15 ps, 10 ps and 20% before), because
the previous routed bank lost 15.4 ps of setup on the scan enable's long
nets after global route, 11.5 ps of hold on one scan path at FF, and put
long nets a third over their estimated slew (runs/bank_route_margins.rst).

::

   grt:    worst slack max 22.4, worst slack min 8.9 (ps, SS/FF)
           141 buffers in 91 nets for slew, 2 cells upsized for setup, 1 hold buffer
   route:  14 passes, 0 markers, 48 min 18 s at 7 threads
           (13,505 -> 4,143 -> 3,912 -> 772 -> ... -> 0)
   eco stage (repairs off), extracted wires: worst slack max -1.5, min +2.3

The whole ``signoff run`` on ``vlu_bank`` on that database
(``--out build/signoff_s6_bank``, 7 cores) passed 25 checks, hold
included, which therefore leaves the pending list:

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous routed bank (runs/bank_route_margins.rst)
     - This run
   * - Sign-off setup at SS (ps)
     - -0.44 on four scan-enable paths
     - -1.61 on two scan-enable paths
   * - Sign-off hold (ps)
     - -1.5 at FF on one scan path
     - +2.3 (met)
   * - Slew over 320 ps
     - 7 pins at SS, 6 at FF, worst 340.1 ps
     - 7 pins at SS (worst 420.9 ps at ``_15630_/A2``), 1 at TT and FF
       (``_20291_/A``, 339.4 and 325.2 ps)
   * - Cell area (um2)
     - 2,590.8
     - 2,673.8

The record check failed because the cell area moved by more than its
tolerance from the recorded figure; the run was not recorded, since its
database was to be replaced by the light eco below.

The worst setup path runs from the ``scan_en`` port through the port buffer,
a BUFx2 that repair put in front of a long wire (91.6 ps), a BUFx24, and a
BUFx12f at the far end of another long wire (99.7 ps) into the store
entries' scan enables. Global route read it 22 ps better. Three attempts at
that path have now missed it: no margin (-1.5 ps), 15 ps (-0.44 ps) and
25 ps (-1.61 ps).

Light eco repair
----------------

The eco stage gained a light mode (commit 9ce0147): repair_design with 5%
margins and a setup repair that only upsizes, on the extracted wires. On
this database it inserted 6 buffers in 7 slew nets and upsized 2 cells, and
8 nets lost their wires (one more after a DRT-1231 retry):

::

   [INFO RSZ-0038] Inserted 6 buffers in 7 nets.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO FLW-0070] eco: 8 nets to route again
   Number of violations: 535, 317, 332, 218, 188, 171, 149, 146, 144, 144, 144, ...
   [INFO FLW-0076] eco: clean-up round 1 routes 70 nets again
   Number of violations: 1,499, 293, 230, 171, 164, 161

The markers were shorts (58), end-of-line keep-outs (47) and metal spacing
(26) around the new buffers' nets, some with VDD and VSS. The run was stopped
in its first clean-up round, and the bank's eco repairs are off again
(commit abadb78). The same make rebuilt the bank with them off from
synthesis on: its final database has the same SHA-256 as the one judged
above (cba53ad7...), so the build is repeatable at a fixed thread count.

``make signoff`` (commit abadb78, 15 cores, ``--record``) then judged the
rebuilt bank with the same result: 25 checks pass; setup -1.61 ps and the
slew pins as above; the pending row of the bank's hold had nothing left to
judge and is removed. The floorplan check reads 53.3% utilization against
47% within 2 points (listed). Figures are in runs/signoff.csv.

Cell area after placement
-------------------------

The routed bank holds 2,673.8 um2 of standard cells (17,379 cells, taps and
fill left out), of which 684.0 um2 (25.6%) came after placement. We read the
databases of the ``make signoff`` build above (commit abadb78):
``3_place.odb``, ``3_scan.odb``, ``4_cts.odb``, ``5_1_global_route.odb`` and
``6_final.odb`` under build/vlu_bank, and matched their instances by name.
Each stage names the cells it adds: ``scan_enable``, ``scan_in_buffer`` and
``scan_out_buffer`` in the scan stage, ``clkbuf``, ``clkload`` and
``delaybuf`` from the tree builder and ``clock_root``, ``clock_delay``,
``distant_clock`` and ``sram_clock`` from the bank's clock script, ``hold``
from hold repair, and ``wire``, ``load_slew``, ``rebuffer`` and ``clone``
from electrical and setup repair. A cell that keeps its name and changes its
master was swapped for scan or resized.

.. list-table::
   :header-rows: 1

   * - Class
     - Stage
     - Cells
     - Area (um2)
   * - Placed standard cells
     - placement
     - 13,453
     - 1,989.8
   * - Scan flops (``DFFHQNx1`` swapped for ``SDFHx1`` in place)
     - scan
     - 3,213 swapped
     - +234.2
   * - Scan-enable tree (272) and chain-end buffers (8), less 4 tie cells
     - scan
     - +276
     - +41.9
   * - Clock tree
     - clock tree
     - +269
     - +52.6
   * - Hold buffers
     - clock tree (2,436), global route (789)
     - +3,225
     - +329.1
   * - Timing and slew repair buffers
     - scan (2), global route (154)
     - +156
     - +25.8
   * - Upsizing
     - clock tree, global route
     - 4 resized
     - +0.3
   * - Routed standard cells
     - final
     - 17,379
     - 2,673.8

The taps (1,915 cells, 55.8 um2) are placed with the floorplan and do not
change. Fill (29,866 cells, 4,465.6 um2) is added at the finish and counts
in neither figure.

Hold buffers are about half of the growth, and 2,650 of the 3,225 sit on scan
paths (2,645 from a flop's output to the next flop's scan input). A further
545 delay the input ports into their registers, one each, and none sits on
an SRAM input. The scan swap is another third. With the SRAMs and taps, the
placed figure of the outline is 48.9% of the core (scan flops counted at
their size) and the routed one 53.3%. The eco, route and finish stages added
no cell.

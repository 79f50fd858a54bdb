ECO B with the mended patch: its route does not converge
=========================================================

ECO B was run through make with the RTL patch of commit 3d65826, on ECO A
of the top rebuilt with the files of commit 951171a
(`top_rebuild_slew_views.rst`_), on 8 threads. The patch stage proved its
netlist and placed it::

    [INFO FLW-0082] eco: 1542 gates (36 on spares), 0 spare flops, 1274 dead cells left in place
    [INFO FLW-0083] eco: 1902 cells added, 0 moved, 0 removed, 1902 added or moved
    [INFO FLW-0084] eco: 3025 nets to route

Its route did not converge, and it was stopped in its fifth pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - ECO A (its own route)
     - ECO B
     - ECO B, 4 sites of padding
   * - 0
     - 8,470
     - 38,822
     - 34,019
   * - 1
     - 1,869
     - 23,873
     - 18,200
   * - 2
     - 1,451
     - 21,692
     - stopped
   * - 3
     - 552
     - 20,973
     -
   * - last
     - 0 after 12 passes
     - stopped at 20,845 in pass 4
     -

Shorts made most of the markers after pass 2 (2,376 on M2, 4,128 on M3,
1,067 on M4, 1,017 on M5), with end-of-line keep-outs next (1,896 to 2,099
on each of M2 to M4).

Cause
-----

Each patch gate is placed at the mean of its nets, so ECO B's gates land
where the arbiter already stands, in the west strip, on top of ECO A's
patch and the dead gates that both patches leave in place. Pins per square
um of placed cells, in 10 um bins, from the placed databases of the two
ECO stages:

.. list-table::
   :header-rows: 1

   * - Bin (x, y in um)
     - ECO A placed
     - ECO B placed
     - ECO B, 2 sites
     - ECO B, 4 sites
   * - (10, 360)
     - 33.9
     - 44.8
     - 39.2
     - 37.2
   * - (20, 360)
     - 29.1
     - 42.2
     - 37.8
     - 34.5
   * - (10, 370)
     - 31.1
     - 40.5
     - 36.7
     - 34.6
   * - (10, 350)
     - 29.4
     - 39.0
     - 37.2
     - 34.9

The top's own logic peaks at about 25 outside these bins. ECO A routed
with 33.9, and ECO B's four bins all stand above it.

A trial copy of flow/lib/eco_patch.tcl gave each added cell two or four
sites of padding on each side before legalization (``dpl::set_padding_inst``),
on the same patch. That lowered the peak to 39.2 and 37.2 and the first two
passes by 12% and 24%, which is not enough, so the copy was not committed. The dead gates of both patches stand in the same bins. A probe on ECO B's
placed database, which counts a cell as dead when no live input reads any
of its outputs, found 2,316 of them (ECO B's stage reported 1,274 of its
own). At the same placement without them, the four bins above would hold
28.8, 34.4, 28.2 and 29.2 pins per square um, about what ECO A's patch
routed with. Sweeping them is the next attempt, but [frozen] placement of
stepping A counts each removed cell, and it was not tried here.

Not done
--------

Stepping B has no layout, so its hold round, finish, GDS, sign-off and
hand-off views were not run. Its RTL, bench, coverage and mutants pass
under sign-off at commit 3d65826 (`eco_b_serial_yield.rst`_).

.. _top_rebuild_slew_views.rst: top_rebuild_slew_views.rst
.. _eco_b_serial_yield.rst: eco_b_serial_yield.rst

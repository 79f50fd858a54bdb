ECO route that converges
========================

The eco stage repairs the routed bank on its extracted wires, legalizes the
new and resized cells with every other cell locked, and routes the changed
nets again. With the light repairs on, that route had stopped at 144 markers
and then at 161 in a clean-up round, and the earlier full repairs at 133 and
783 (records "Bank ECO on extracted wires, first run", "Bank rebuilt with
repair margins at global route" and "Bank with wider repair margins, and a
light eco repair"). We found two causes and changed the eco stage so that
its route reaches zero markers.

The stage ran on a copy of the routed bank ``build/vlu_bank/5_route.odb``
(SHA-256 ``0bbf26a7...``), extracted again in its own folder, at 4 threads,
with the scripts of commit f1b0bbb plus the uncommitted changes to
``flow/lib/eco.tcl``, ``flow/lib/eco_route.tcl`` and the two levels'
``eco.tcl`` (comments only). The light repairs were chosen with
``ECO_REPAIR=light``, so the committed settings stay off. The control routes
and the trials named below ran on the same copy with scratch scripts.

Causes
------

Every stalled run had stopped once on DRT-1231 and routed again in the same
OpenROAD session. That second detailed route soon stops working: its passes
take no time and the markers stay. The light run of the earlier record went
idle at 144 markers from its ninth pass on:

::

   [ERROR DRT-1231] Pin u_store_buffer.entry_data\[314\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0075] eco: route again without the wires of net2431, ...
   [INFO DRT-0195] Start 9th optimization iteration.
   [INFO DRT-0267] cpu time = 00:00:00, elapsed time = 00:00:00, ...
   [INFO DRT-0199]   Number of violations = 144.

The same light change, with the second cause below removed, stalled in the
same way at 130 markers for 60 passes. Routed in a new session after the
same DRT-1231, it reached zero in six passes. The pin in DRT-1231 belongs to
a net that no repair touched: a route of the unchanged bank stops on the
same pin.

The second cause is the clock tree's non-default rule, which doubles the
spacing (36 nm on M1 to M3). The first route kept that rule only away from
the pins. Read back from the database, the tree's wires are checked at
double spacing up to their pins. One pass over the unchanged bank, with the
DRT-1231 net routed again, gave 82 markers, of which 74 are M1 and M2
spacing markers on clock nets. Many of them lie at the 18 nm that a clock
cell's own pin keeps from its rail, so no pass can mend them, and mending
the rest reroutes the frozen tree:

::

   violation type: Metal Spacing
        srcs: net:VSS net:clknet_0_u_store_buffer.g_entry\[3\].entry_clk
        bbox = (35.0100, 23.7690) - (35.0460, 23.7870) on Layer M1

The 144-marker report still held 21 markers on nets with the rule, 17 of
them on M1 and M2.

Fix
---

* The changed nets are routed in an OpenROAD session of their own. The
  stage writes its database without their wires and starts a new session,
  which routes it and writes ``5_2_eco.odb``. After DRT-1231, the stage
  takes the wires off the named net in its own database and starts a new
  session again. A route that ends with markers is repeated with the marker
  nets unrouted too, up to three times, each in a new session.
* For the route, every net that keeps its wires loses its non-default rule,
  which is put back before the database is written. A clock net that is
  routed again keeps its rule.
* The incremental global route now ends before any wire is destroyed, so
  that it frees the tracks of the nets that it reroutes. The stage then
  destroys the wires of any other net whose pins changed or moved. Two
  trials on the same six buffers, in new sessions without the clock rule,
  converged alike with the old order (224, 6, 24, 1, 1, 0 markers) and the
  new one (233, 6, 24, 1, 1, 0), so this change did not decide the result.
* ``ECO_REPAIR`` in the environment overrides a level's ``eco_repair`` for
  trials on a copy.

Bank
----

The light repairs inserted 6 buffers in 7 slew nets and upsized 2 cells on
the scan-enable paths, and 14 nets were routed again. The first route
session stopped on DRT-1231 in its first pass, and the second converged:

::

   [INFO FLW-0070] eco: 14 nets to route again
   [WARNING FLW-0075] eco: route again without the wires of net2431, which reaches u_store_buffer.entry_data\[314\]$_DFF_P_/SE
   [INFO DRT-0199]   Number of violations = 268.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The finish stage then extracted the result, and the timer read it with the
SPEF at SS, TT and FF in ``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (earlier record, 7 threads)
     - Before, routed bank
     - After this change
   * - Markers by pass
     - 535, 317, 332, 218, 188, 171, 149, 146, 144 to pass 64
     - n/a
     - 268, 17, 9, 5, 5, 0
   * - Clean-up round
     - 1,499, 293, 230, 171, 164, 161, stopped
     - n/a
     - not needed
   * - Route time
     - 18 min to pass 64, then 14 min of clean-up, stopped
     - n/a
     - 7 min 16 s in its session, 14 min 4 s for the stage
   * - Setup at SS (ps)
     - n/a
     - -1.46
     - +24.47
   * - Hold at FF (ps)
     - n/a
     - +2.30
     - -0.61
   * - Pins over the 320 ps slew limit
     - n/a
     - 7 at SS, 1 at TT, 1 at FF
     - none

The hold miss lies on the scan path into ``read_rotate_q[4]$_DFF_P_/SI``
through the existing delay cell ``hold2659``. The light repairs do not look
at hold.

Top
---

The top ran the same way on a copy of ``build/vlu/5_route.odb`` (SHA-256
``25c742f3...``), extracted again in its own folder, with the eco stage
started through ``flow/lib/blocks.tcl`` as make does. It ran with an earlier
text of ``flow/lib/eco_route.tcl``, which took the same steps under other
message numbers and log names. The bank's figures above come from the final
text, and the earlier one had given the bank the same markers and timing.
The light repairs found 122 slew violations and inserted 2 buffers, and
upsized 14 cells for slew and 61 on setup paths. 126 nets were routed again,
in one session without DRT-1231:

::

   [INFO RSZ-0051] Resized 61 instances: 61 up, 0 up match, 0 down, 0 VT
   [INFO FLW-0070] eco: 126 nets to route again
   [INFO DRT-0199]   Number of violations = 1272.
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:39:33, elapsed time = 00:56:36, ...

The first pass left mostly M7 shorts (417), V6 cut spacing (157) and M5
shorts (139). The first two passes, in which the router visits the whole
top however few nets changed, took 28 minutes each. The stage took
61 minutes, against 82 minutes at 7 threads for the top's full route
stage. A route that visits only the changed region would need the held
nets turned into fixed shapes, which was not tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After this change
   * - Markers by pass
     - repairs off, no route tried
     - 1,272, 57, 10, 0
   * - Route time
     - n/a
     - 56 min 36 s in its session, 61 min 21 s for the stage

Not run or not checked
----------------------

* A new-session route with the clock rule left on. We do not know whether
  those markers alone would have stopped the route.
* The cause of DRT-1231 on ``entry_data[314]``. Its pin has a preferred
  access point after ``pin_access`` on the unchanged bank.
* Placement padding around the new cells. The markers were not at the new
  cells, and the route converged without it.
* Sign-off on either ECO result, and extraction and timing of the top's.
* The level settings and constraints that later commits changed (among them
  the scan enable held low in ``func``) would change what the light repairs
  do. The repairs stay off at both levels.
* ``eco_route`` and ``eco_clean`` still route in the caller's session, for
  a script that goes on there after the route. Their retry after DRT-1231 is
  the one that stalled.

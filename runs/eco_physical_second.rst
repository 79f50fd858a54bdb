ECO A on the routed top: dead gates kept, the patch sized, a hold round
========================================================================

The first physical run of ECO A (runs/eco_physical_first.rst) removed the
801 gates that its patch left without a reader, so the frozen placement
failed, and it missed setup by 1,504 ps on the flow's extraction. This
record gives the changes of commit 2297bdf and of the hold round, and the run
of ECO A with them on a copy of the routed stepping-A top of the fa1ebbb
build, in a worktree of its own with four threads for every tool.

Why the patch was slow
----------------------

The worst path of the first run went through the patch's own gates, each at
its smallest drive, as the patch tool writes them::

    88   97.5 1208.3  508.7 2372.9 ^ eco_a_cell_228/Y (INVx1_ASAP7_75t_L)
    63   47.6  621.9  452.9 2825.9 v spare_arbiter_5_oai21/Y (OAI21x1_ASAP7_75t_L)
    44   38.6  364.7  249.3 3075.2 v eco_a_cell_548/Y (AND3x1_ASAP7_75t_L)

(fanout, load in fF, slew and delay in ps, at SS). One inverter drove 88
loads with 1.2 ns of slew.

Changes
-------

* Dead gates stay in place, with their inputs on their routed nets, and are
  only counted (``FLW-0082``). Their output nets keep no reader.
* The patch's cells are sized and buffered for their loads, after the patch
  is connected and before legalization: ``repair_design`` and then
  ``repair_timing -setup`` with sizing and buffering only. Every start cell
  and net that no patch pin touches is held by ``dont_touch``. The loads of
  the patch's nets stay free, since the repair cannot buffer ahead of a held
  pin (``ODB-1211``, ``RSZ-3006`` on the first try). A start cell that the
  repair sizes up takes its old master back (``FLW-0093``). Legalization
  locks every start cell that keeps its master.
* A hold round on the routed ECO (``flow/lib/eco_extract.tcl`` and
  ``flow/lib/eco_hold.tcl``): extraction in a session of its own, then a
  delay cell at each endpoint under the 10 ps hold margin where that pin's
  setup slack takes the cell, legalization of the new cells alone and a
  route of the nets in front of them. The patch sizing works on placement
  estimates, whose register clock latencies were far from the routed tree's
  (1,064 against 719 ps at SS), so hold is judged only after the route.

On ECO A's placed patch of the ea35145 top (the first run's database), a
scratch session read -1,380.9 ps of setup before the sizing and -199.6 ps
after it, on placement estimates for every net; 99 buffers went into 31 nets
and 123 patch cells were sized up. Those estimates also misread the start's
own paths: an unchanged path into ``s_axi_rdata[31]`` read -166.2 ps there,
against +136.7 ps on extracted wires.

The run on the fa1ebbb top
--------------------------

::

    [INFO FLW-0093] eco: 33 start cells sized by the repair take their old masters back
    [INFO FLW-0082] eco: 1059 gates (114 on spares), 0 spare flops, 810 dead cells left in place
    [INFO FLW-0083] eco: 1208 cells added, 0 moved, 0 removed, 1208 added or moved
    [INFO FLW-0084] eco: 2052 nets to route
    [WARNING FLW-0075] eco: route again without the wires of net23527, which reaches u_result_queue.buffer_body\[324\]$_DFF_P_/SE
    [INFO FLW-0090] eco: 0 detailed-route markers after the last route

The patch is the third tool's, 1,059 gates proven at 13,095 of 13,095
endpoints (688 s). The sizing added 263 buffers (159 by the design repair,
104 by the timing repair) and sized 174 cells. The first route session
stopped on DRT-1231 after two passes (9,855 and then 2,368 markers) at a pin
of a net that the ECO had not touched; the second, without that net's
wires, converged in 31 passes::

    9855 2351 1697 1004 619 392 317 287 272 251 131 36 29 23 9 8 8 8 8 4 4 1 1 1 1 1 1 1 1 1 0

The whole patch stage took 10,150 s, of which the two routes took 9,992.

Timing on the routed patch
--------------------------

The hold round's extraction of the routed patch (``5_eco.spef``), read in a
scratch session with the flow's functional SDC, which keeps the flow's own
margins::

    worst slack max -472.2
    tns max -9150.2
    worst slack min -1.4

Setup was -1,504.1 ps in the first run (TNS -71,929 ps). The worst path now
ends at ``u_arbiter.replay_before_fill``, one of the replay registers that
carry the flow's 120 ps W-capture reserve as clock uncertainty (155 ps in
all), so sign-off's figure on it would be about 120 ps better. What remains
is wire: a patch gate placed at the mean of its nets drives 63.7 fF
(``eco_a_cell_1026``, 421 ps of slew), and the path ends in three wire
buffers. The timing repair of the sizing step sees only placement estimates
and sized nothing on that net. Of the eight worst endpoints, all are arbiter
registers that the patch rebuilds.

The hold round::

    worst slack min -1.4
    [INFO FLW-0094] eco hold: 92 delay cells at endpoint pins; 4 hold endpoints under the margin, 4 of them without setup room in the last pass
    [INFO FLW-0095] eco hold: 178 nets to route
    [WARNING FLW-0075] eco: route again without the wires of net23198, which reaches store_bus_be\[6\]$_DFF_P_/SE

Its first route session reached 9 markers after two passes and then stopped
on DRT-1231 at a scan-enable pin that the round had not touched, as the
patch's first route had. The second session had started when this record was
written.

ECO A's finish, GDS and sign-off on this run were not reached before the
session's landing; the frozen placement, equivalence and goals figures of
this version are therefore not measured. By the stage's own count the goal
is missed at 1,208 added cells (before the hold round's 92) against 200.

ECO B
-----

ECO B was not run with these changes. Its patch follows from ECO A's final
netlist, and the time left in the session after ECO A did not cover its patch
(about 36 minutes) and route.

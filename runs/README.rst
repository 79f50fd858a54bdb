Run records
===========

Each row is one run of the flow that decided something. Figures are at the
slow corner (SS) in ``func`` with 5% derates, the SRAM derate and the setup
uncertainty, from the flow's own reports unless the row says otherwise.
Slack before the clock tree is with ideal clocks. The commit is the one whose
committed scripts and RTL made the run.

Cells counts the standard cells without taps and fill. Area is the design
area in um2 as the flow reports it: standard cells and taps with the four
SRAMs in the bank, or with the eight banks in the top. At synthesis both
columns count the synthesized standard cells alone. The records of the
bank's first two sign-off runs give its utilization (52.4%), and their area
is the sign-off's cell area of 2,582.5 um2 with the taps and SRAMs added.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - bank first synthesis
     - 68c3edb
     - ``vlu_bank``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,709
     - 1,909
     - `first_synthesis.rst`_
   * - bank placement
     - abb7cfd
     - ``vlu_bank``
     - placement
     - +241.0
     - 0
     - +14.8
     - 0
     - not run
     - not recorded
     - 4,814
     - `bank_place.rst`_
   * - bank first clock tree
     - abb7cfd
     - ``vlu_bank``
     - clock tree
     - +3.2
     - 0
     - +4.4
     - 0
     - not run
     - not recorded
     - not recorded
     - `bank_cts_first.rst`_
   * - top first synthesis
     - 3974dd4
     - ``vlu``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23,717
     - 3,853
     - `first_synthesis.rst`_
   * - top placement
     - 3974dd4
     - ``vlu``
     - placement
     - -49.7
     - -79.0
     - +5.5
     - 0
     - not run
     - not recorded
     - not recorded
     - `top_place.rst`_
   * - arbiter restructured for the reserve
     - 0beb8bb
     - ``vlu``
     - global route (estimate)
     - +88.2
     - 0
     - not run
     - not run
     - not run
     - 24,252
     - not recorded
     - `ready_path.rst`_
   * - top first clock tree
     - 737e275
     - ``vlu``
     - global route
     - -444.5
     - -10,477
     - -11.8
     - 0
     - not run
     - not recorded
     - 93,524
     - `top_cts_first.rst`_
   * - bank designed tree and global route
     - 737e275
     - ``vlu_bank``
     - global route
     - +10.0
     - 0
     - +1.4
     - 0
     - not run
     - not recorded
     - 5,450
     - `bank_route_first.rst`_
   * - bank routed, first whole sign-off
     - 25722c7
     - ``vlu_bank``
     - GDS, sign-off run
     - -1.5 (sign-off)
     - -4.5 (sign-off)
     - +5.3 (sign-off, FF)
     - 0
     - 49 (V1.S.3), 0 router markers
     - not recorded
     - 5,447
     - `bank_signoff_first.rst`_
   * - top planned clock trunk
     - 3305402
     - ``vlu``
     - global route, repaired
     - -6.2
     - -18.3
     - +1.6
     - 0
     - not run
     - not recorded
     - 93,323
     - `top_cts_trunk.rst`_

   * - bank ECO on extracted wires
     - d2f41c0
     - ``vlu_bank``
     - ECO route, finish
     - -157.9
     - -118,053
     - -11.6
     - 0
     - 0 router markers after one clean-up round
     - n/a
     - n/a
     - `bank_eco_first.rst`_
   * - bank with rail-via end-caps
     - d2f41c0
     - ``vlu_bank``
     - GDS, sign-off run
     - -1.5 (sign-off)
     - -4.5 (sign-off)
     - +5.3 (sign-off, FF)
     - 0
     - 0 judged markers, 0 router markers
     - not recorded
     - 5,447
     - `bank_signoff_end_caps.rst`_

   * - top two-pass route, first whole sign-off
     - 6c168b4
     - ``vlu``
     - GDS, sign-off run
     - -31.3 (sign-off)
     - -472.6 (sign-off)
     - -20.4 (sign-off, FF)
     - 0
     - 6,428 router markers
     - 37,382
     - 93,323
     - `top_route_dirty.rst`_
   * - bank rebuilt with repair margins, whole sign-off
     - 18624b7
     - ``vlu_bank``
     - GDS, sign-off run
     - -0.44 (sign-off)
     - -1.3 (sign-off)
     - -1.5 (sign-off, FF)
     - 0
     - 0 router markers, 0 judged DRC
     - not recorded
     - 5,456
     - `bank_route_margins.rst`_
   * - top spread placement, four-pass route, whole sign-off
     - 18624b7
     - ``vlu``
     - GDS, sign-off run
     - -27.8 (sign-off)
     - -225.2 (sign-off)
     - -48.5 (sign-off, FF)
     - 0
     - 742 router markers, 2,135 judged DRC
     - 39,192
     - 93,506
     - `top_route_spread.rst`_
   * - bank, 25 ps and 30% margins, make signoff
     - abadb78
     - ``vlu_bank``
     - GDS, sign-off run
     - -1.61 (sign-off)
     - -2.6 (sign-off)
     - +2.3 (sign-off, FF)
     - 0
     - 0 router markers, 0 judged DRC
     - 17,379
     - 5,539
     - `bank_margins_eco.rst`_
   * - bank light eco repair
     - 9ce0147
     - ``vlu_bank``
     - eco stage, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 144, then 161 router markers
     - n/a
     - n/a
     - `bank_margins_eco.rst`_
   * - top global route with the enable free for hold
     - 0a606f6
     - ``vlu``
     - global route, stopped
     - -147.1
     - n/a
     - -3.8
     - 0
     - not run
     - n/a
     - n/a
     - `top_route_converged.rst`_
   * - top single-width trunk, converged route, make signoff
     - abadb78
     - ``vlu``
     - GDS, sign-off run
     - -64.7 (sign-off)
     - -1,697 (sign-off)
     - -15.6 (sign-off, SS)
     - 0
     - 0 router markers, 1,868 judged DRC
     - 39,744
     - 93,582
     - `top_route_converged.rst`_
   * - bank rebuild: scan enable in shift, fitted RC, 72 nm landings; make signoff-vlu_bank and release
     - 31979ed (flow), 04d4f01 (sign-off)
     - ``vlu_bank``
     - GDS, sign-off and release runs
     - +126.0 (sign-off)
     - 0 (sign-off)
     - +9.5 (sign-off, FF)
     - 0
     - 0 router markers, 0 judged DRC
     - 17,594
     - 5,572
     - `bank_scan_enable_rc.rst`_
   * - top against the rebuilt bank's views, fitted layer RC, scan-input delay cells
     - a03cb8a
     - ``vlu``
     - GDS, not judged
     - -39.2 (finish)
     - -371.4 (finish)
     - -62.6 (finish, SS)
     - 0
     - 0 router markers, not judged
     - 49,042
     - 94,108
     - `top_clock_model.rst`_
   * - top with the fitted clock wire model, from the clock tree
     - 04d4f01
     - ``vlu``
     - global route (its detailed route was stopped unfinished)
     - -53.2
     - -1,666.5
     - -76.9 (SS)
     - 0
     - not run
     - 48,163
     - 94,010
     - `top_clock_model.rst`_
   * - top placement, routability-driven, new build host
     - 5ee2403
     - ``vlu``
     - placement failed (GPL-0305)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `top_hold_repair.rst`_
   * - top, placement without routability, the flow's hold repair at the clock stage
     - 5ee2403 with ea35145's placement setting
     - ``vlu``
     - clock tree
     - -167.5
     - -4,950.4
     - +0.7 (after 3,093 hold buffers)
     - n/a
     - n/a
     - n/a
     - n/a
     - `top_hold_repair.rst`_
   * - top with data-pin delay cells and the path-aware repair
     - ea35145
     - ``vlu``
     - GDS, sign-off run (DRC unfinished)
     - -2.7 (sign-off)
     - -4.4 (sign-off)
     - -7.7 (sign-off, FF)
     - 0
     - 0 router markers, DRC not finished
     - not counted
     - not counted
     - `top_hold_repair.rst`_
   * - ECO A patch, proven by SAT
     - f4fbc49
     - ``vlu`` (ECO A)
     - logic patch only
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 1,605 gates added
     - n/a
     - `eco_stepping_b_second.rst`_
   * - ECO A patch, functions of routed nets (clock-tree netlist)
     - b3f6580
     - ``vlu`` (ECO A)
     - logic patch only
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 1,059 gates added
     - n/a
     - `eco_stepping_b_third.rst`_
   * - ECO A placed and routed on the routed top of the ea35145 build
     - 0e0a3ea
     - ``vlu`` (ECO A)
     - GDS, sign-off of frozen, equiv and goals
     - -1,504.1
     - -71,929.1
     - -15.4 (worst corner)
     - n/a
     - 0 router markers, DRC not run
     - 49,825 (945 added, 801 removed)
     - 93,982
     - `eco_physical_first.rst`_

   * - top clock stage with leaf split and gate margins (flow margins included)
     - fa1ebbb
     - ``vlu``
     - clock tree
     - -34.1 (gate enables with the 20 ps flow margin)
     - -258.1
     - -11.5
     - n/a
     - n/a
     - not counted
     - 93,633
     - `top_leaf_split.rst`_
   * - top global route, fa1ebbb build (flow margins included)
     - fa1ebbb
     - ``vlu``
     - global route
     - -62.9 (gate enables with the 20 ps flow margin)
     - -1,146.7
     - -62.4 (no functional hold repair here)
     - 0
     - n/a
     - not counted
     - 93,885
     - `top_leaf_split.rst`_
   * - top with leaf split, gate margins and data-pin hold at the eco stage
     - fa1ebbb
     - ``vlu``
     - GDS, whole sign-off run
     - -5.2 (sign-off)
     - -5.2 (sign-off)
     - -1.9 (sign-off, FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 48,480
     - 93,913
     - `top_leaf_split.rst`_
   * - top from synthesis with the flow's margins timed as sign-off reads them, long-wire repeaters at the eco stage
     - f3d8e98
     - ``vlu``
     - GDS, whole sign-off run
     - -14.9 (sign-off)
     - -47.6 (sign-off)
     - +5.0 (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass
     - 51,148
     - 94,060
     - `top_gate_uncertainty.rst`_
   * - top from synthesis with a round on the eco stage's routed wires and the clock-slew repair run to its largest buffer
     - bd19ba8
     - ``vlu``
     - GDS, whole sign-off run
     - -6.4 (sign-off)
     - -6.4 (sign-off)
     - +10.0 (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass
     - 51,511
     - 94,102
     - `top_eco_round.rst`_
   * - ECO A through make on the signed-off top of the ac9f3f6 build, with its hold round
     - 7613944
     - ``vlu`` (ECO A)
     - GDS, whole sign-off run
     - -211.7 (sign-off)
     - n/a
     - +2.9 (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass; SIGNOFF FAIL
     - 52,880 (1,367 added)
     - n/a
     - `eco_physical_third.rst`_
   * - top from its eco stage with resized cells on nets over 100 um given their old masters back
     - ac9f3f6
     - ``vlu``
     - GDS, whole sign-off run
     - +6.2 (sign-off)
     - 0 (sign-off)
     - +9.8 (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS
     - 51,513
     - 94,102
     - `top_eco_long_nets.rst`_

   * - top rebuilt from synthesis on a new build host, judged with the bank's slew-indexed views
     - 951171a
     - ``vlu``
     - GDS, whole sign-off run
     - -7.0 (sign-off)
     - -17.9 (sign-off)
     - -1.8 (sign-off)
     - 0
     - 0 router markers; SIGNOFF FAIL (slack)
     - 51,314
     - 94,083
     - `top_rebuild_slew_views.rst`_
   * - top rebuild with an eco_fix stage after the round: far enable drivers moved to their row gates, sizing and a hold cell up the path
     - e8c058f
     - ``vlu``
     - GDS, whole sign-off run
     - +9.5 (sign-off)
     - 0 (sign-off)
     - +2.5 (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS
     - 51,317
     - 94,084
     - `top_eco_fix.rst`_
   * - ECO B with the mended patch on ECO A of the 951171a top
     - 3d65826
     - ``vlu_b``
     - detailed route, stopped in pass 4
     - n/a
     - n/a
     - n/a
     - 0
     - 20,973 router markers after pass 3
     - n/a
     - n/a
     - `eco_b_route_density.rst`_

.. _first_synthesis.rst: first_synthesis.rst
.. _bank_route_first.rst: bank_route_first.rst
.. _top_cts_first.rst: top_cts_first.rst
.. _ready_path.rst: ready_path.rst
.. _bank_place.rst: bank_place.rst
.. _bank_cts_first.rst: bank_cts_first.rst
.. _top_place.rst: top_place.rst
.. _bank_signoff_first.rst: bank_signoff_first.rst
.. _top_cts_trunk.rst: top_cts_trunk.rst
.. _bank_eco_first.rst: bank_eco_first.rst
.. _bank_signoff_end_caps.rst: bank_signoff_end_caps.rst
.. _top_route_dirty.rst: top_route_dirty.rst
.. _bank_route_margins.rst: bank_route_margins.rst
.. _top_route_spread.rst: top_route_spread.rst
.. _bank_margins_eco.rst: bank_margins_eco.rst
.. _top_route_converged.rst: top_route_converged.rst
.. _bank_scan_enable_rc.rst: bank_scan_enable_rc.rst
.. _top_clock_model.rst: top_clock_model.rst
.. _eco_stepping_b_second.rst: eco_stepping_b_second.rst
.. _eco_stepping_b_third.rst: eco_stepping_b_third.rst
.. _top_hold_repair.rst: top_hold_repair.rst
.. _eco_physical_first.rst: eco_physical_first.rst
.. _top_leaf_split.rst: top_leaf_split.rst
.. _top_gate_uncertainty.rst: top_gate_uncertainty.rst
.. _top_eco_round.rst: top_eco_round.rst
.. _top_eco_long_nets.rst: top_eco_long_nets.rst
.. _eco_physical_third.rst: eco_physical_third.rst
.. _top_rebuild_slew_views.rst: top_rebuild_slew_views.rst
.. _top_eco_fix.rst: top_eco_fix.rst
.. _eco_b_route_density.rst: eco_b_route_density.rst

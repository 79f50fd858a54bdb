Top routed to zero markers, and the first make signoff
=====================================================

The top was built again from synthesis to GDS at 7 threads with the
committed flow: stages up to the clock tree with the scripts of 0a606f6, from
global route on with those of 9ab5dce (the eco stage with those of
9ce0147, repairs off). It is the first top whose detailed route ran in the
committed route stage to the end. ``make signoff`` (commit abadb78, 15
cores) then wrote the bank's views, streamed the GDS and ran the whole
``signoff run`` on both levels with ``--record``, and the own checks.

Changes since the four-pass route (runs/top_route_spread.rst)
--------------------------------------------------------------

* Clock trunk rule: double spacing at the minimum width instead of double
  width and spacing (commit 013d41a). The rect-only router markers on the
  trunk are gone.
* Bank views: the top is built against a committed snapshot of the routed
  bank's views (flow/vlu/bank_views). The view script now reads the
  extracted wires into the timer (commit b51105c); the earlier routed views
  had pin loads only, which is why the previous run read hold -49.8 ps at
  the bank outputs in the hierarchy and +9.4 ps flat on the same path. The
  routed bank's register latency is 277.5 ps at SS (the global-route views
  gave 287.9 ps).
* Power grid: the core grid stops 0.1 um from each bank instead of 0.5 um,
  so the M5 straps reach the top rail of every channel.
* Scan enable: repair_design runs with the enable free at the scan and
  global-route stages.
* DR-10: the implementation flow adds a 120 ps reserve to the ready outputs'
  budget (``ready_reserve``), so that its setup repairs keep it.
* Global-route hold repair keeps the functional constraints (commit
  9ab5dce). A run with the enable free there (0a606f6) found 268 hold
  endpoints and put a 143 ps delay cell on a request input that setup
  repair had brought to -12.8 ps, leaving -147.1 ps; it was stopped at
  global route.

Flow
----

::

   [INFO FLW-0062] clk: registers 868.0 ps, bank clock pins 567.1 ps, bank latency 277.5 ps
   [INFO RSZ-0032] Inserted 4684 hold buffers.            (clock tree stage)
   clock tree:            worst slack max -247.7  min -33.9
   global route, before:  worst slack max -239.0  min -53.0
   global route, after:   worst slack max -13.8   min +7.3   (0 overflow)
   detailed route:        19,138 -> 2,658 -> 1,575 -> 61 -> 5 -> 5 -> 1 -> 0 markers,
                          1 h 20 min at 7 threads
   eco stage, extracted:  worst slack max -61.7   min -15.6
   Design area 93582 um^2 61% utilization.

The single-width trunk is slower than the double-width one was: at the clock
tree stage each 120 um repeater span takes about 75 ps at SS with the M5 wire
model, and the bank clock pins arrive at 567 ps (454 ps before). The
registers' mean follows at 868 ps, and with 5% derates on both sides the
input ports' setup and hold windows each lose about a tenth of that.

Sign-off (build/signoff/vlu)
----------------------------

``SIGNOFF FAIL vlu``: 21 checks pass. routing, ir and lvs failed only
because their pending rows (router markers, shorts, VSS drop) had nothing
left to judge; those rows are removed. Open under pending rows: drc, slack,
clocks, electrical and levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four-pass route (runs/top_route_spread.rst)
     - This run
   * - Router markers
     - 742
     - 0
   * - LVS / routing shorts
     - 6 / 9
     - 0 / 0 (pass)
   * - Setup at SS (ps)
     - -27.8 on 23 endpoints (arbiter inputs)
     - -64.7 on 92 endpoints (``u_bank0/rd_valid`` to ``steer_data[252]``)
   * - Setup at TT / FF (ps)
     - not recorded here
     - +147.3 / +236.2
   * - Hold SS / TT / FF (ps)
     - -49.8 / -48.3 / -48.5 (bank outputs, wrong views)
     - -15.6 / -8.3 / -8.2 (a scan path inside the top)
   * - Slew over 320 ps
     - 177 pins at SS, worst 5.95 ns (scan-enable net)
     - 65 pins at SS, none at TT or FF, worst 400.4 ps
   * - Register clock slew at TT (ps)
     - 98.5 on 12 pins
     - 126.9 on 11 pins
   * - Static IR drop
     - VSS 6.43%
     - 1.39% (pass)
   * - Power (mW)
     - 224.8
     - 224.2
   * - DRC markers judged (sampled windows)
     - 2,135
     - 1,868

The worst setup paths start at the bank outputs of ``u_bank0`` (the bank at
the south end) and cross the block through chains of up to eight repair
buffers to the steering registers. Global route read -13.8 ps on them, so
routing cost about 50 ps on those long nets; the slew misses sit on the same
kind of buffer.

DRC. The two rules that remain are not the clock trunk's, as the previous
record assumed. M4.W.3 (897 markers) marks 96 nm-tall M4 landings of the
bank's M1-to-M5 supply via stacks, inside each bank; the bank's own run
counts that rule among those that stock blocks break too, and does not judge
it. M6.W.2 (971) marks 1.536 um-tall M6 landings of the top's M5-to-M8 supply
via stacks, under the 1.6 um M8 straps; the deck allows 640 nm. Both need
via arrays whose landings keep the deck's widths; that change is not made.

Own checks on the final netlists (build/checks)
------------------------------------------------

The flat timing, clock report and ready reserve read both levels' final
netlists and SPEFs from the sign-off runs, and the routed bank's views.

* Flat timing: setup -68.5 ps at SS on 100 endpoints (the same bank-0
  paths; -33.3 ps inside the banks), +236.2 ps at FF; hold -15.6 ps at SS
  in the top and -13.9 ps at FF inside ``u_bank7`` (a scan path), in func
  and shift.
* Clock report at SS: ``clk`` registers 692.3 ps mean and 114.0 ps skew,
  bank clock pins 474.9 ps (1.7 ps apart), ``axi_clk`` registers 743.3 ps.
  With the bank's 277.5 ps the bank registers sit about 60 ps after the
  top's mean, where the clock stage aimed them 14 ps after it (567.1 +
  1.05 x 277.5 against 868.0 ps, on its M5 wire model). The bank outputs'
  setup paths into the top lose that difference.
* Ready reserve (DR-10): ready +179.2 ps, grant +221.7 ps, W capture
  +142.2 ps, all at least 120 ps.
* Scan shift 4 of 4 bank chains and 9 of 9 top chains; four-state pass;
  SLVT 0.0% at both levels (17,379 and 39,744 cells). Each broken-input
  twin failed as it must.
* Netlist bench on both final netlists: 54.40 GB/s and 6 cycles.

With the stale pending rows removed, ``signoff run --only
routing,ir,lvs,slack,clocks,electrical,levels`` on the same databases
(``--out build/signoff_check6_vlu``) passes routing, IR and LVS and leaves
slack, clocks, electrical and levels open, with no failed check; on the bank,
``--only slack,electrical`` leaves both open.

DRC, read again. All 897 M4.W.3 markers lie inside the SRAM outlines of the
banks: they are the kit SRAM's own M4 supply rails (96 nm tall in
fakeram_256x64's LEF, four times the minimum width) and the bank's V4
landings on them. The bank's own run counts M4.W.3 among the rules that stock
blocks break and does not judge it; the top's run judges the same geometry
inside the hardened bank. Its pending row is a ``tool:`` row, and ``make
sram-markers`` stands in: it places every marker of the rule against the 32
SRAM outlines (``PASS sram_markers M4.W.3: 897 markers, 0 outside``), and
fails on a copy with one marker moved 60 um east. On a copy of the top's
floorplan, ``add_pdn_connect -max_rows 2`` on the M5-to-M8 connections makes
the M6 landings 110 to 132 nm tall instead of 1.536 um; that grid has not
been built further or judged for IR drop.
With the pending row split, ``signoff run --only drc`` on the same databases
(``--out build/signoff_check6_drc``) leaves both rules open under their rows.

Cell count from synthesis to the final netlist
----------------------------------------------

The top counts 24,130 standard cells at synthesis and 39,744 in the final
netlist, both without the banks, taps and fill. We read build/vlu/1_synth.v
and the databases of this build (``2_floorplan.odb`` to ``6_final.odb``
under build/vlu) and sorted the cells by the names that the flow gives
them. Repair buffers (``place``, ``wire``, ``load_slew``, ``rebuffer``,
``clone``) count as repeaters on bank nets when a chain of buffers joins
them to a bank pin, and each hold buffer is followed to the pin that it
delays.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells after it
     - Main change
   * - synthesis
     - 24,130
     - 1,686 buffers among them
   * - floorplan
     - 22,445
     - 1,685 synthesis buffers removed
   * - placement
     - 31,907
     - 9,190 repair and port buffers, 268 spare-kit cells, 4 tie cells
   * - scan
     - 32,535
     - 544 scan-enable buffers, 83 repair buffers
   * - clock tree
     - 39,366
     - 4,720 hold buffers and branches, 2,107 clock-tree cells
   * - global route
     - 39,744
     - 238 more hold buffers, 140 repair buffers
   * - eco, finish
     - 39,744
     - none

.. list-table::
   :header-rows: 1

   * - Class in the final netlist
     - Cells
   * - Synthesized logic (7,861 flops swapped for scan flops in place, no scan mux added)
     - 22,443
   * - Repeaters on bank nets: 2,663 toward bank inputs, 3,363 from bank outputs
     - 6,026
   * - Hold buffers: 2,072 on input ports, 938 on scan paths, 1,932 on other paths in the top, 16 on bank outputs
     - 4,958
   * - Clock tree (builder's buffers and dummy loads, trunk, spines, ribs, delay cells)
     - 2,107
   * - Other timing and slew repair
     - 1,944
   * - Port buffers
     - 1,447
   * - Scan-enable tree and chain ends
     - 547
   * - Spare cells
     - 248
   * - Tie cells (20 of them in the spare kits)
     - 24
   * - Total
     - 39,744

The 13,968 tap cells and 223,165 fill cells are not in the count. Scan adds
no cell of its own beyond the enable tree, because each flop is swapped for
its scan twin in place.

The planned work acts on these classes:

* Better clock balance between the banks and the top's registers touches
  few hold buffers directly, since only 20 sit on bank nets (16 from bank
  outputs into the steering logic, 4 on the chain links from a bank's
  ``scan_out``). The 2,072 on input ports follow from the port budgets, which
  count from the mean register arrival with no common clock path. Balance
  among the top's own register groups bears on the 1,932 on other register
  paths, about 530 of them between the store and fill input registers and
  their broadcast registers.
* Hold repair at scan inputs alone, in the shift mode's terms, bears on the
  938 on scan paths.
* Planned repeater spacing on the long bank-output nets bears on the 3,363
  repeaters from bank outputs (about 1.6 per output pin) and on the slew and
  setup repair on the same nets.

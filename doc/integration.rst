Integration notes
=================

Lintonite-VLU is delivered as one hard block, ``vlu``, with a die of
210.924 um x 733.860 um (the specification, section RTL freeze). It contains
eight instances of the hardened bank ``vlu_bank`` in one column, with a west
strip for the request, store and fill inputs, an east strip for the results
and a north band for the register block, clocks, resets and scan. Signals are
routed on M2 to M7 in the top and on M2 to M5 in the banks. M8 and M9 carry
only power.

We hand off two steppings. Stepping A is the base database. Stepping B is
stepping A with ECO A and ECO B applied as scripts on its routed database.
Both have the same outline, pins, banks and clock tree, so everything below
applies to both unless section Stepping B says otherwise.


Ports and budgets
-----------------

The widths and the behaviour of every port are given in the Lintonite-VLU
interface specification, section Ports. The budgets below are the external
delays of ``flow/vlu/func.sdc`` and ``flow/vlu/shift.sdc``. They count from
the mean clock arrival at the block's registers, not from the clock pin, so
the chip must add the block's insertion delay when it derives its own share.
Every input and output also has a minimum delay of 0.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 12 26 18

   * - Ports
     - Dir
     - Edge
     - Clock
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``req0_*``, ``req1_*`` inputs
     - in
     - west
     - ``clk``
     - 530
     - 3,000
   * - ``st_*``, ``fill_*`` inputs
     - in
     - west
     - ``clk``
     - 590
     - 3,000
   * - ``req0_ready``, ``req1_ready``, ``st_ready``, ``fill_ready``
     - out
     - west
     - ``clk``
     - 410
     - 3,000
   * - ``res0_*``, ``res1_*``
     - out
     - east
     - ``clk``
     - 470
     - 3,000
   * - ``res_ready``
     - in
     - east
     - ``clk``
     - 530
     - 3,000
   * - ``s_axi_*``
     - in, out
     - north
     - ``axi_clk``
     - 1,180 each way
     - 3,000
   * - ``scan_in[7:0]``
     - in
     - north
     - ``clk``
     - hold only (minimum 0)
     - 3,000
   * - ``scan_in[8]``
     - in
     - north
     - ``axi_clk``
     - hold only (minimum 0)
     - 3,000 on ``clk``
   * - ``scan_out[8:0]``
     - out
     - north
     - ``clk``
     - not timed
     - 3,000
   * - ``scan_en``
     - in
     - north
     - ``clk``
     - held at 0
     - 3,000
   * - ``rst_n``, ``axi_rst_n``
     - in
     - north
     - own clock
     - 530, at most 1,176
     - as ``func``

The requirements give no drivers or loads. Both SDCs model every input as
driven by a ``BUFx2_ASAP7_75t_R`` and every output as loaded with 10 fF, and
the chip should check its own drivers and loads against these.

The ready outputs are combinational from the issue registers through the
arbitration logic, which is why their budget is the tightest. Note that the
functional SDC adds an implementation reserve to the ready budget when the Tcl
variable ``ready_reserve`` exists, and the same reserve as extra setup
uncertainty at the clock pins of the W-capture registers. A second variable,
``gate_setup_margin``, adds 20 ps of setup uncertainty at every clock gate.
The block's own flow sets both during implementation. A chip flow that reads
the SDC must set neither, and then sees the 410 ps budget and the clocks'
own uncertainty.

Pins are on M4 on the west and east edges and on M5 on the north edge. The
results stand within 320 um around mid-height of the east edge. The LEF gives
the exact positions.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Clock
     - Period
     - Uncertainty
     - Use
   * - ``clk``
     - 1,176 ps
     - 35 ps setup, 8 ps hold
     - Core logic and the banks.
   * - ``axi_clk``
     - 2,352 ps
     - 70 ps setup, 8 ps hold
     - AXI4-Lite port and register block.
   * - both, ``shift``
     - 10,000 ps
     - 35 ps setup, 8 ps hold
     - Scan shift.

``axi_clk`` must be divided from the same source as ``clk`` outside the
block, with its rising edges aligned with every other ``clk`` rising edge at
the block pins. The block times the two as synchronous clocks, without clock
groups or false paths between them, and a path between them gets one ``clk``
period. Both clocks are defined at their pins, so any skew between the two
pins is taken directly from the margin of those paths. Inside the block the
``axi_clk`` tree is balanced to the ``clk`` tree at the registers where they
meet. The mean insertion delays of both trees are in the README's table
(rows Register clock).

The AXI4-Lite port is timed against ``axi_clk`` itself, so the chip drives and
samples it on that clock. No clock is asynchronous.


Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI4-Lite domain. Both
are active low and asynchronous at the pins. Each enters a two-flop
synchronizer on its own clock, and ``rst_n`` is then registered once more in
each bank. The functional flops use synchronous reset, so both clocks must run
while a reset is asserted. Each reset can be asserted alone, and must stay low
for at least four cycles of its clock. The behaviour at the ports during and
after each reset is given in the interface specification, section Resets.

The SDCs give each reset 530 ps from the clock edge at its pin, without a
reference register, and bound the path to the first synchronizer stage to
1,176 ps regardless of clock latency. There is no hold requirement, because a
reset edge near the clock edge only moves its release by one cycle.


Scan
----

The block has full scan with nine chains and a common ``scan_en``. Chain i (0
to 7) runs through the four chains of bank i in series and a share of the
top's ``clk`` flops. Chain 8 holds the ``axi_clk`` flops, so that no chain
mixes the two clocks. The scan stage writes the order, length and inversions
of each chain to ``build/vlu/reports/scan_chains.txt``. This report is not
among the hand-off views.

There is no at-speed capture mode. The tester changes ``scan_en`` between
shift and capture at the shift clock, so we time the enable only in
``shift``:

* In ``func`` the SDC holds ``scan_en`` at 0 by case analysis, which also
  holds the test enables of the clock gates low. The chip must tie or drive
  it low in functional operation. The scan inputs keep only their hold check
  in this mode, and the scan outputs are false paths because nothing outside
  reads them.
* In ``shift`` both clock pins run at 100 MHz and ``scan_en`` is free. It is
  timed as an input with the 3,000 ps budget of every other port, and both
  the shift and the capture paths of every flop are timed against the 10 ns
  clock.


Power
-----

The supply pins are ``VDD`` and ``VSS`` on M9, the top straps of the block's
M8 and M9 mesh. The mesh reaches the M5 supply pins of each bank through via
stacks.

The requirements allow a static IR drop of 3% on each rail, with each SRAM
macro counted at 3.5 mW (112 mW for the 32 macros). The drops of the two
levels add, so the specification shares the 3% out as follows:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Level
     - Share
     - Measured between
   * - ``vlu_bank``
     - 0.8%
     - the bank's M5 pins and its cells and macros
   * - ``vlu``
     - 2.2%
     - the M9 feed points and the bank pins and strip cells

The top's IR analysis feeds each rail at points on M9 every 54 um in both
directions, with the ``VSS`` points offset by half a pitch, standing in for the
bumps of the core grid. The 2.2% holds only if the chip feeds the M9 straps at
least that densely. Any drop in the chip grid above the pins comes on top of
the block's 3%.


Hand-off views
--------------

``make views`` writes the views of both steppings, stepping A under
``build/views/stepping_a`` and stepping B under ``build/views/stepping_b``,
each with the bank's views in ``vlu_bank/`` below it (``make views-a`` and
``make views-b`` write one stepping). It works from the databases that
``make signoff`` builds in ``build/``: stepping A from the top's own build,
stepping B from the database after ECO B (``build/eco/b``).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - How it is made
   * - GDS
     - KLayout streams the final DEF with the kit's cell layouts. The bank is
       streamed from its own GDS. The kit has no layout for
       ``fakeram_256x64``, so the 32 macros are empty cells.
   * - LEF
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database.
       Every layer the level uses is blocked over its whole outline. The
       bank's abstract therefore leaves M6 and above free, and the block's
       abstract, which uses M1 to M9, leaves nothing free for chip signals.
   * - Liberty
     - ``write_timing_model``, one corner (SS, TT, FF) per session, on the
       final database with its extracted wires. See below.
   * - Netlist
     - The Verilog written at the finish stage, one file per level. The top's
       netlist instantiates the bank as a cell.
   * - SPEF
     - One extraction per level, at the finish stage, written once under
       each corner's name (``vlu_SS.spef`` and so on). See below.
   * - SDC
     - Copies of each level's ``func.sdc`` and ``shift.sdc``.

Each Liberty session loads only the kit's libraries of its corner and reads
the level's functional SDC without the flow's own margins and with every
``set_driving_cell`` line removed,
because ``write_timing_model`` would count a port's driving cell into every
arc. The SRAM derate follows the corner (see section SRAM timing view). The
views cover the functional mode only. Scan timing at chip level needs the
netlist, the SPEF and the shift SDC. We have not checked whether the 5% OCV
derate of the SDC is folded into the arcs. The sessions for the top also leave
their SDC, SPEF and mean ``clk`` latency for each corner in the same folder.

Setup and hold times depend on the slew at the input pin, and
``write_timing_model`` gives each one a single value. The session therefore
writes the model at several input slews and merges the results into tables.
In a view written after clock tree synthesis, the slew at ``axi_clk`` moves
that clock's insertion delay, so the arcs of ``axi_clk`` are indexed by it as
well. The views have no combinational arcs.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - Arcs
     - Indexed by
     - Points (ps)
   * - Setup and hold against ``clk``
     - slew at the input
     - 0, 40, 80, 160, 320
   * - Setup and hold against ``axi_clk``
     - slew at ``axi_clk``, slew at the input
     - 0, 40, 120, 320 by 0, 40, 80, 160, 320
   * - Outputs and clock tree paths of ``axi_clk``
     - slew at ``axi_clk`` (outputs also by load)
     - 0, 40, 120, 320
   * - Outputs and clock tree paths of ``clk``
     - load (outputs only)
     - ``clk`` ideal

Linear interpolation between the points stays within 1.5 ps of a model written
at the slew in between. Every input except ``clk`` has
``max_transition : 320``, the end of the tables, so the chip must keep every
input, ``axi_clk`` included, within 320 ps. The arcs of ``clk`` assume an
ideal slew at that pin. A real slew there delays the level's whole tree, and
every arc of ``clk`` moves with it, by about 14 ps at 60 ps of slew at SS in
both the bank and the top.

The top's Liberty views take the bank's timing from the committed snapshot of
the bank's views (``flow/vlu/bank_views``), as the top's implementation does.
The bank views in the hand-off are those of the routed bank in ``build/``,
which the top's sign-off reads. The two match only when the snapshot has been
refreshed from that bank (``make vlu_bank-snapshot``), and the snapshot's
README names the commit it was built from.

The flow has one extraction rule set, the platform's ``rcx_patterns.rules``
with a single process corner. Each SPEF therefore gives the nominal RC of that
rule set, and the flow reads the same file at every corner, so the corners
differ only in their cell libraries. The top's SPEF contains only the top's
nets. The bank's SPEF is read once for each of the eight instances
(``read_spef -path``), as the flat timing across the hierarchy does.

The SDCs are handed off as written. They source ``/opt/signoff/sdc.tcl`` from
the installed sign-off command for ``at_mean_arrival``, which references each
budget to the register nearest the mean clock arrival. A chip flow without
that file must replace the call.


SRAM timing view
----------------

The kit's ``fakeram_256x64`` comes with a typical view only (0.7 V, 25 C). The
bank's functional SDC scales the macro's arcs by the kit's own cell ratios,
selected by ``SIGNOFF_ROLE``:

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Role
     - Late
     - Early
     - Checks
   * - ``slow`` (SS)
     - 1.45
     - 0.90
     - Setup and hold scaled by 1.45.
   * - ``typical`` (TT)
     - 1.10
     - 0.90
     - Unscaled.
   * - ``fast`` (FF)
     - 1.10
     - 0.73
     - Unscaled.
   * - none
     - 1.45
     - 0.73
     - Setup scaled by 1.45, hold kept at its typical value.

The Liberty sessions set the role from their corner. A chip flow that reads
the bank's SDC in a session of its own should set ``SIGNOFF_ROLE`` for each
corner, or it gets the last row.

The following rest on that scaled typical view and are estimates:

* every path into or out of a macro in the bank, above all the R-stage read
  path and the macros' setup and hold
* the bank's Liberty views, and through them the top's views and every path
  through a bank at chip level
* the bank's and the top's timing figures on those paths, and the flat timing
  across the hierarchy

The macro power in the IR analysis is the requirements' 3.5 mW per macro, not
a figure of the macro model.


Stepping B
----------

Stepping B adds two changes to the top's arbiter and register block. ECO A
gives the waiting half of a split 512-bit load priority over new requests.
ECO B adds CTRL bit 3 (``serial_halves``, reset 0). With the bit clear,
software sees the behaviour of stepping A apart from ECO A's priority. The
interface specification, section Stepping B, gives the full behaviour.
ECO A enters stepping B once the customer's performance team approves it, and
ECO B awaits the decision of the customer's validation team.

The ECOs keep the ports, pins, outline, clock tree and placement of stepping
A, and the banks are untouched. Stepping B's new flops use spare
flops that already sit on the clock leaves and scan chains. The ports, budgets,
clocks, resets, scan chains, supply pins and SDCs above are therefore the same
in both steppings, and so are the bank's views. The top's GDS, netlist, SPEF
and Liberty views differ.

Make builds the stepping-B database as ECO B applied to the database of ECO A
(``build/eco/b``), and its sign-off configuration is ``signoff/vlu_b.toml``
with the same limits, a frozen table against stepping A and the 200-cell
goal. ECO A's database alone (``build/eco/a``) is judged by
``signoff/vlu_eco_a.toml``. ``make views-b`` writes stepping B's views from
``build/eco/b`` in the same way as stepping A's, with the same bank views.

What the ECO scripts change in the top, in the order they run:

* The patch: gates that compute the changed functions from the routed nets,
  written by ``flow/lib/eco_rectify.py`` and proved equal to the patched RTL
  before it is written. New registers take free spare flops, which already
  sit on clock leaves and scan chains; no clock buffer is added or moved.
* Gates that the patch leaves without a reader stay in place, with their
  inputs on their routed nets.
* The patch's own cells are sized and buffered for their loads; every cell
  and net of the start database that no patch pin touches is held, and any
  start cell that the repair sizes takes its old master back.
* The new cells are legalized with every other cell locked, and only the
  nets whose pins changed are routed again.
* A hold round on the routed ECO's extracted wires puts a delay cell at each
  failing endpoint's own pin where its setup slack takes it, and routes the
  nets in front of the new cells again.

Known misses
------------

The README's table of targets and results gives the latest figure for each
target and names the run record and the commit that produced it. Each open
miss is listed in ``signoff/pending`` with its figure and cause. We do not
repeat the figures here because they change with each run. Until a level
gives SIGNOFF PASS, the views of stepping A are written from its best routed
database and carry the misses listed there. The README states whether each
level is signed off.

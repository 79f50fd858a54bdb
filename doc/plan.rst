Lintonite-VLU specification
===========================

Lintonite-VLU is the vector load unit of one core. It serves 512-bit and
256-bit loads from a 64 KB L1 data array of eight banks, in ASAP7 at 850 MHz
(1.176 ns). Requests arrive translated and tag-checked, with set, way, byte
offset and per-byte element and fault masks. A 512-bit load travels as two
256-bit halves on the two load pipes, and both halves leave together on the
two result ports.

The design has two levels. The bank partition ``vlu_bank`` holds 256
half-lines in four ``fakeram_256x64`` macros together with its store buffer.
It is hardened once and placed eight times. The top ``vlu`` holds cracking,
arbitration, the store and fill inputs, result steering, the join buffer, the
result queue, the register block and the bank instances ``u_bank0`` to
``u_bank7``. The ports and the behaviour seen at them are specified in the
interface specification.


Units
-----

Top level (``vlu``):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``vlu_crack``
     - Splits a 512-bit load into its lower and upper half. For each half it
       finds the one or two half-lines, their banks and rows, the rotation
       and the lane split.
   * - ``vlu_arbiter``
     - Issue registers, the replay register W, the age bits, bank
       arbitration, the ready outputs, store-buffer occupancy per bank,
       result credits and the per-bank command registers.
   * - ``vlu_write_in``
     - Store input register ST, fill input register FL and the broadcast
       registers that drive store and fill data to the banks.
   * - ``vlu_steer``
     - One AND-OR slice beside each bank, chained toward mid-height of the
       east strip, and the steering register.
   * - ``vlu_join``
     - Join buffer for the first half of a split pair, zeroing of masked and
       faulting bytes, first-fault report.
   * - ``vlu_result_queue``
     - Eight result rows with a bypass when empty, popped by ``res_ready``.
   * - ``vlu_regs``
     - AXI4-Lite register block on ``axi_clk`` with the chicken bits and the
       event counters.
   * - ``vlu_sram``, ``vlu_clock_gate``, ``vlu_sync``
     - Wrappers around the SRAM macro, the integrated clock gate (with test
       enable) and the two-flop synchronizer.

Bank partition (``vlu_bank``):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``vlu_bank_array``
     - Four ``vlu_sram``, their port muxes and the read-modify-write merge.
       Macro k holds bytes 8k to 8k+7 of each half-line.
   * - ``vlu_store_buffer``
     - ``STORE_ENTRIES`` entries of 256 data bits, 32 byte enables and an
       8-bit row, kept in age order, with the per-byte youngest-match
       forwarding select.
   * - ``vlu_rotator``
     - 32-byte rotate that moves each byte into its result lane.

``STORE_ENTRIES`` is set in the package ``vlu_pkg``, which the top also uses
for its occupancy counts. It is planned at 6 and may be set from 4 to 7.

Bank ports
~~~~~~~~~~

All bank inputs are registered at the bank boundary and all outputs come
from registers. The bank is instantiated without parameters.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, synchronized and registered by the top. The bank
       registers it once more and ignores the commands of every edge whose
       registered copy is low, which includes the first edge that samples
       ``rst_n`` high.
   * - ``load_valid``, ``load_row``, ``load_rotate``
     - in
     - 1, 8, 5
     - Read of one row for a load, with its rotation.
   * - ``fill_valid``, ``fill_row``
     - in
     - 1, 8
     - Write of a whole half-line.
   * - ``fill_data``
     - in
     - 256
     - Fill data, broadcast to all banks.
   * - ``commit_valid``
     - in
     - 1
     - Read-modify-write of the oldest store entry.
   * - ``store_valid``
     - in
     - 1
     - A store enters the store buffer.
   * - ``store_row``, ``store_data``, ``store_be``
     - in
     - 8, 256, 32
     - Store row, data and byte enables, broadcast to all banks.
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 4
     - Scan.
   * - ``rd_data``, ``rd_valid``
     - out
     - 256, 1
     - Rotated read data.
   * - ``scan_out``
     - out
     - 4
     - Scan, tied to 0 in the RTL until the flow inserts the chains.

The top guarantees that at most one of ``load_valid``, ``fill_valid`` and
``commit_valid`` is asserted in a cycle, and none in the cycle after a commit,
which is the write cycle of the read-modify-write. ``store_valid`` uses only
the store-buffer write port and is independent of them. The top sends a store
only when the bank has a free entry.


Address mapping
---------------

The array holds 128 sets of 8 ways of 64-byte lines. A half-line is 32 bytes
and is named by its global number g = {set, half}, where half is bit 5 of the
byte offset. The mapping is:

* bank = g[2:0] = {set[1:0], half}
* row = {way, set[6:2]}, 256 rows per bank

A half that starts at byte b of its line has rotation r = b[4:0]. It reads
the half-line g0 = {set, b[5]} and, when r is not 0, also g1 = g0 + 1 modulo
256. The second half-line belongs to the same line when b[5] is 0 and
otherwise to line (set + 1) modulo 128 with ``next_way``. Result lanes j below
32 - r come from g0 and the others from g1. Each bank rotates its half-line so
that lane j receives byte (j + r) modulo 32.

The lower half of a 512-bit load at offset o starts at o and the upper half at
o + 32. When o + 32 is beyond the line, the upper half starts at o - 32 in the
next line. Both halves use rotation o[4:0], so when that is not 0 they share
the middle half-line, which is read once and serves both pipes.

Three consecutive half-lines always map to three different banks, so a
64-byte window never needs one bank for two rows. For example, a 512-bit load
at set 127, offset 40 reads banks 7, 0 and 1, the last two in set 0 with
``next_way``.


Pipeline
--------

E0 is the edge that loads a request into its issue register. Each stage is one
cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 8 20 64

   * - Cycle
     - Stage
     - Place
     - Work
   * - 0
     - I
     - West strip
     - Issue registers, conflict check, arbitration, grant and ready. The
       per-bank command and broadcast registers load at the end of the
       cycle.
   * - 1
     - D
     - West strip to bank
     - Commands and broadcast data travel to the bank input registers.
   * - 2
     - A
     - Bank
     - SRAM address, enable and write data. Store-buffer match against
       the valid entries and the store entering in this cycle, per-byte
       select registered.
   * - 3
     - R
     - Bank
     - SRAM read data, merge with forwarded store bytes, rotation, bank
       output register.
   * - 4
     - S
     - East strip
     - Lane masks applied, AND-OR chain to mid-height, steering register.
   * - 5
     - J
     - East strip
     - Join, zeroing, first fault, result register (the queue's bypass).

The result is at the east edge after E6. The id, masks and pairing of a load
travel in the west and east strips beside the data, never through the banks.
For each pipe the crack unit sends the first bank, rotation and valid bit east
in compact form, and the lane masks are decoded beside each steering slice.


Arbitration and ordering
------------------------

Each bank serves one row per cycle. The arbiter decides each cycle from
registered state alone. Its state is:

* issue register 0 (port 0, 256-bit or 512-bit load) and issue register 1
  (port 1, 256-bit load)
* the replay register W, which holds the losing half of a split 512-bit load
* ST, one store, and FL, one fill
* per bank, the store-buffer occupancy (counting stores already sent) and an
  RMW reservation bit
* the result-row credits

Age bits
~~~~~~~~

Each pending load (issue register 0, issue register 1, W) carries
``st_older`` and ``fl_older``. ``st_older`` is set when the store now in ST
was accepted at or before the load's edge. ``fl_older`` is set in the same way
for the fill in FL. A load accepted at edge e takes ``st_older`` equal to ST
being valid after e and ``fl_older`` equal to FL being valid after e. When ST
takes a new store, the loads already pending clear ``st_older``, and a load
accepted at the same edge sets it. FL and ``fl_older`` behave in the same way.
ST carries an ``fl_older`` bit too, and a fill accepted at the same edge as the
store counts as older. W inherits the bits of the 512-bit load that it came
from. In the rules below, a store or fill is older than a load when the
load's bit for it is set.

Rules
~~~~~

The arbiter applies these rules in order in each cycle:

1. A bank whose commit was granted in the previous cycle is busy with the RMW
   write.
2. FL (bank b) is granted when bank b is not in its RMW write, the
   occupancy of b is 0, ST holds no store for b that is older than the fill,
   and no pending load with ``fl_older`` clear needs the fill's half-line. A
   fill takes its bank ahead of everything except the RMW write.
3. A forced commit is granted at bank b, if rules 1 and 2 left it free, when
   the occupancy of b is above 0 and one of these holds: ST holds a store for
   b and b is full, FL waits for b, or the ``drain_stores`` bit is set.
4. Loads. A pending half is blocked, and counts as losing while a result row
   is free, when ST holds a store that is older than the load (``st_older``)
   to one of its half-lines, or FL holds such a fill (``fl_older``). A half is
   granted only when it wins all the banks it needs. Pipe candidates are
   chosen as follows.

   * When W is valid and not blocked, it is the candidate of its pipe. A
     blocked W gives up its pipe's slot for that cycle.
   * Otherwise pipe 0 takes issue register 0, and pipe 1 takes issue register
     1, unless issue register 0 holds a 512-bit load that can issue. That load
     offers its lower half on pipe 0 and its upper half on pipe 1, and issue
     register 1 waits. A 512-bit load can issue when W is empty and at least
     one of its halves is not blocked.
   * Pipe 0's candidate wins a bank that rules 1 to 3 left free. Pipe 1's
     candidate wins a bank that neither rules 1 to 3 nor pipe 0 took. A
     candidate takes every bank it wins, even when it loses another of its
     banks and does not issue, or is held back because W issues. A blocked
     candidate, or one without a free result row, takes no bank. It
     shares the bank with pipe 0 when both need the same row with the same
     rotation and ``no_combine`` is clear. The two halves of one 512-bit load
     always share.
   * In a cycle in which W is granted, the other pipe issues nothing new.
   * A 256-bit load that loses stays in its issue register. When both halves
     of a 512-bit load win, both issue. When exactly one wins, it issues and
     the other moves to W. When both lose, the load stays.
   * With ``single_issue`` set, at most one request (one 256-bit load, one
     512-bit load or W) issues per cycle, port 0 first.
   * A load issues only when a result-row credit is free. A 512-bit load and
     its replayed half share one row.

5. An ordinary commit is granted at each bank with occupancy above 0 that no
   rule above has taken.
6. ST (bank b) is sent to its bank when the occupancy of b is below
   ``STORE_ENTRIES``, no pending load with ``st_older`` clear needs the
   store's half-line, and FL holds no fill for b that is older than the store.
   An entry freed by a commit counts as free from the cycle after its RMW
   write. Sending a store uses no bank slot.
7. ``reqP_ready`` is high when issue register P is empty or its load leaves it
   in this cycle (a 512-bit load leaves when one half issues and the other
   moves to W). ``st_ready`` is high when ST is empty or is sent in this cycle,
   and ``fill_ready`` when FL is empty or is granted in this cycle. All are low
   while the core is in reset. No ready depends on a valid input.

Rule 6 keeps a store away from the store buffer while an older load still
needs its half-line, so the A-stage row match can only select stores that are
older than the load. Rule 4 lets only older stores and fills block a load, so
a stream of later stores can't hold it back. A blocked W gives up its pipe, so
an older load in the issue register can still issue and release the fill that
W waits for. For the same reason issue register 1 does not wait for a 512-bit
load that can't issue. Otherwise a port-1 load that an older fill waits for
would stay behind a later 512-bit load that waits for W, or whose halves both
wait for that fill, and nothing would move.

Stepping A has no fairness between a waiting half and new loads. A stream of
port-0 loads to another row of W's bank keeps beating a W on pipe 1, and any
port-1 load there, for as long as the stream lasts. Likewise a stream of
512-bit loads on port 0 keeps a port-1 load waiting. This is expected
behaviour of stepping A, and ECO A removes the first case. When new requests
stop, all pending loads issue.

Store buffer and read-modify-write
----------------------------------

A store is written into the lowest free entry at the end of its A cycle and
becomes the youngest. Commits take the oldest entry first. For a load in A,
the buffer compares the row against the valid entries and against the store
entering in the same cycle. For each byte it selects the youngest matching
entry whose byte enable is set, or the SRAM otherwise, and registers the
select. In R the SRAM data and the selected bytes are merged and rotated.

The macros have no write mask, so a commit is a read-modify-write that holds
the bank for two cycles. In cycle c the row of the oldest entry is read. In c
+ 1 the read data is merged with the enabled bytes of the entry and written
back to the same row, and the entry is freed at the end of c + 1. A load in A
in cycle c - 1 that selected the entry takes its bytes in c, while the entry
is still valid. The top counts the entry as free from the second cycle after
it grants the commit.

The read data of a macro is valid only in the cycle after a read with chip
enable set, and the bank uses it only then.


Fills
-----

A fill waits in FL until rule 2 grants it, and then writes the whole
half-line in its A cycle, each macro taking its eight bytes. Fills are ordered
against stores and loads by acceptance. All stores to the bank that are older
than the fill have committed before it writes (those commits are forced), and
all older loads that need the half-line have read. Stores accepted after the
fill stay in ST until the fill is granted and then commit on top of it.


Join and result queue
---------------------

In S, each steering slice takes the lanes of its bank with a 32-lane mask per
pipe, decoded beside the slice from the compact metadata. Each pipe's result
is the OR over the eight banks. In J, bytes are zeroed with a keep mask
(element and not fault) computed at issue, and the fault flag and first-fault
index computed at issue are attached. The join buffer holds the first half of
a split pair, with its id and fault data, until its partner arrives, and both
then leave as one row.

The result queue holds eight rows of {port 0 result, port 1 result},
including the output register, and is bypassed when empty. One ``res_ready``
pops the head row from both ports at once. The loads that issue in one cycle
take one row credit, which returns when the row leaves.


Registers
---------

``vlu_regs`` runs on ``axi_clk``. CTRL is copied into a ``clk`` register in
each cycle and registered once more beside the arbiter, so that the chicken
bits reach the grant logic from nearby flops. The counters count on ``clk``
and are read directly, since the clocks are synchronous. The register map is
in the interface specification, section Registers.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Period
     - Uncertainty
     - Use
   * - ``clk``
     - 1.176 ns
     - 35 ps setup, 8 ps hold
     - Core logic and the banks.
   * - ``axi_clk``
     - 2.352 ns
     - 70 ps setup, 8 ps hold
     - AXI4-Lite side of ``vlu_regs``.
   * - both, shift mode
     - 10 ns
     - 35 ps setup, 8 ps hold
     - Scan shift.

``axi_clk`` is divided from the core clock outside the block, and its rising
edges coincide with every other ``clk`` edge. The two clocks are timed as
synchronous, with no clock groups and no false paths between them. A path
between them is timed over one ``clk`` period. The ``axi_clk`` tree is
balanced to the ``clk`` tree at the registers where they meet.

``clk`` enters at the north edge and runs down the west strip as a buffered
trunk with a non-default rule (double spacing at the minimum width, since the
deck forbids even multiples of the minimum width on M4 to M7) to mid-height. From there a spine runs up and
down with one tap at the clock pin of each bank, at mid-height of its west
edge, and ribs run through the channels to the east strip. The top-level sinks
are balanced to the internal insertion delay of the bank, which is the mean
clock arrival at the bank's registers in its slow timing view.

The top is built against a committed snapshot of the routed bank's views
(abstract, one timing view a corner, register latency), so that the top's
flow can run while the bank is rebuilt. The top's sign-off and the hand-off
read the views of the bank as it is routed at that time. Clock gates are
``vlu_clock_gate`` cells on wide data registers with a clear enable (store
entries, queue rows, broadcast registers).


Resets
------

Each clock has an active-low reset. ``rst_n`` passes through a
``vlu_sync`` on ``clk`` and is distributed synchronously, and each bank gets
a registered copy so that all banks leave reset in the same cycle.
``axi_rst_n`` passes through a ``vlu_sync`` on ``axi_clk``. Functional flops
use synchronous reset, because the kit has no scan flop with an asynchronous
reset.

A core reset alone empties the issue registers, W, ST, FL, the store buffers,
the join buffer and the result queue, and clears the counters. The SRAM
contents stay. The register block keeps running, and the ``clk`` copies of
CTRL have no core reset, so the chicken bits stay in force through it. An AXI
reset alone returns
the registers to their reset values, and the core follows the new chicken
bits like any other write. The outcome of each reset at the ports is given
in the interface specification, section Resets.


Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` both clock ports run at
100 MHz with ``scan_en`` high. The design has full scan, and each clock gate
takes ``scan_en`` on its test enable.

There is no at-speed capture mode. The tester changes ``scan_en`` between
shift and capture at the shift clock, so the enable's transitions are timed
only in ``shift``, where both levels leave it free as an input with the scan
ports' 3 ns budget against the 10 ns clock. Both the shift paths and the
capture paths of every flop are timed there. In ``func`` both levels hold
``scan_en`` low by case analysis. The flow frees the enable for electrical
repair and for the hold repair after the clock tree, so that the enable's
trees are sized and the scan inputs get their hold delay.

Each bank has four chains. The top has nine. Chain i (0 to 7) runs through the
four chains of bank i in series and a share of the top-level ``clk`` flops.
Chain 8 holds the ``axi_clk`` flops, so that no chain mixes the two clocks. In
the RTL the bank chains are already connected in series and ``scan_out[8]`` is
tied to 0. The flow inserts and stitches the top-level flops after synthesis.


Floorplan
---------

Bank
~~~~

The four SRAM macros sit in a row along the north edge of the bank, all in the
same orientation. The pins of each macro are on its west side, and each has a
pin-access channel there for the hold buffers that its 50 ps hold time needs
on its inputs (about five an input). The channels reach the core edge, so no
short rows are left between macros. The datapath runs west to east below the
macros: input registers and store buffer at the west, byte merge and rotator
in the middle, output registers at the east edge. The macros leave only M5
above their M4 obstruction, so no west-to-east signal is routed across them.

Inputs are on the west edge and outputs on the east edge, with the pin order
following the bit order of the top-level trunks. The clock pin is at mid-height
of the west edge.

Top
~~~

The eight banks form one column, all in orientation R0, with bank 0 at the
south and channels of 10 um between them (at most 12 um). A west strip of
about 35 um holds the request, store and fill input registers, the crack and
arbiter logic at mid-height beside the west-edge pins, and the vertical
broadcast trunks on M5 and M7 with their taps into the west pins of each bank.
An east strip of about 35 um holds the steering slice beside each bank, the
AND-OR chains up and down to mid-height, and the join, result queue and output
registers beside the east-edge pins. A north band holds ``vlu_regs``, the
clock and reset entry and the scan ports.

Banks route on M1 to M5 and the top on M1 to M7. M8 and M9 carry only power.
West-to-east top signals cross the banks on M6 or run in the channels.


Power
-----

Each bank has M1 rails and straps on M3 and M5, and its M5 straps are its
supply pins. The top has an M8 and M9 mesh over the whole block, with via
stacks down to the bank M5 pins and to the straps of the strips. The top-level
feed points on M9 stand for the bumps of the core grid.

Static IR drop is at most 3% of the supply on each rail, and the two levels
add. We give 0.8% to the bank, from its M5 pins to its cells and macros, and
2.2% to the top, from the M9 feed points to the bank pins and the strip cells.
Each SRAM macro is counted at 3.5 mW, so a bank draws 14 mW in its macros and
the eight banks 112 mW. The top's IR run loads each bank instance with the
full measured power of a bank (macros, cells and clock tree from the bank
run) and not only with the top-level cells, because the top mesh carries
all of it. The IR report must show that power.


Threshold voltage
-----------------

Synthesis and optimization use LVT cells first. SLVT cells are used only on
paths that need them and make up at most 25% of the cells at each level.


Spare cells
-----------

About 250 spare cells (flops, NAND, NOR, AOI, MUX and inverters) are placed
within about 20 um of the grant and ready logic, and a smaller group beside
``vlu_regs``. The spare flops sit on existing clock leaves and scan chains from
the first layout, so that an ECO adds no clock or scan structure.

The placement stage adds them in kits once the logic has its place. The
arbiter's cells are cut by location into 16 groups of equal count, and each
group gets a kit at the cell nearest its centre: one flop on ``clk``, two
NAND2, two NOR2, AND2, OR2, AOI21, AOI22, OAI21, an AO22 (the kit has no mux
cell, so AO22 and an inverter serve as one) and two inverters. The register
block gets four smaller kits, each with one flop on ``clk`` and one on
``axi_clk``. That is 248 cells, with 24 flops for the ECO B control bit, its
``clk`` copy and the reserve state of ECO A. Every kit ties its inputs to its
own tie cell. The gates are kept from repair, and the flops become scan flops
on the existing chains.


Budgets
-------

Sizes
~~~~~

The requirements estimate the bank at about 20,000 cells and the top at about
18,000 cells outside the banks, which is about 178,000 cells in all with 32
SRAM macros. A count of the planned bank content comes out well under 20,000,
and one store entry moves it by only 700 to 1,000 cells. At the first
synthesis ``STORE_ENTRIES`` is set within 4 to 7 to come nearest the estimate.
If the bank is still off, the planned size is corrected here with its cause.
No logic is added to reach a size, and none is removed.

Measured size
^^^^^^^^^^^^^

We counted both levels at the first synthesis (Yosys, LVT at the slow corner,
SRAMs and banks as black boxes) and set ``STORE_ENTRIES`` from the bank count.

.. list-table::
   :header-rows: 1

   * - Level
     - Store entries
     - Cells
     - Flip-flops
   * - ``vlu_bank``
     - 4
     - 7,742
     - 2,208
   * - ``vlu_bank``
     - 6
     - 9,868
     - 2,877
   * - ``vlu_bank``
     - 7
     - 10,612
     - 3,213
   * - ``vlu`` (own cells)
     - 7
     - 19,303
     - 7,748

Seven entries come nearest the estimate, so ``STORE_ENTRIES`` is 7. The bank
still counts about half of the 20,000 cells that the requirements estimate,
because its content (seven store entries, the byte merge, the rotator and the
boundary registers) maps to about 10,600 cells, and each entry adds only 750
to 1,060. We therefore correct the planned bank size to about 11,000 cells at
synthesis. Taps, repair buffers and the clock tree add to that after
placement (about 15,000 placed instances). The top comes out 7% above its
estimate, mostly in the result queue (8 rows of 546 bits). No logic was added
or removed to move either count. The block then holds about 104,000 cells
with 32 SRAMs at synthesis, against the 180,000 of the requirements.

Bank outline
~~~~~~~~~~~~

The bank core area follows from the synthesized cell area and the four macros
(16.72 um x 42.0 um each, 2,809 um² together) at 47% utilization and an
aspect ratio of 1.8:

* core area = (cell area + 2,809 um²) / 0.47
* width = sqrt(1.8 x core area), height = width / 1.8

With an estimated 2,800 um² of cells including scan, the core is about
11,900 um², or about 147 um x 82 um. The figure is recomputed from the
synthesized area, and the column, trunks and clock spine follow the new bank
height.

The 47% utilization of the outline is the floorplan's figure at placement:
the standard cells of the scan netlist (each flop counted at its scan flop's
size), the tap cells and the four SRAMs, over the core area. It is read on
the placed database, before the scan-enable tree, the clock tree, the hold
buffers and the repairs of the later stages. Taps, port buffers and
placement repair come on top of the synthesized cells that size the core,
so the floorplan check holds the figure to 47% within 2 points. The check
also reports the routed figure, which counts every cell but fill and is not
a target. The bank of commit abadb78 reads 48.9% at placement and 53.3%
routed.

Each macro has 74 inputs. Five hold buffers on each (BUFx2, 0.058 um²) make
about 21 um², which needs about 1.1 um of channel along the 42 um pin edge
at 47%. The channel is made a little wider so that the M4 pin escapes also
fit.

Block outline
~~~~~~~~~~~~~

* width = 35 um (west strip) + 147 um (bank) + 35 um (east strip) = 217 um
* height = 8 x 82 um + 7 x 10 um + about 40 um (north band) = about 765 um

This is about 3.5:1, as required. At mid-height the west strip carries about
650 trunk bits: 552 broadcast bits (store data, byte enables and row, fill
data) and about 26 command bits for each of the four banks beyond that point.
The 35 um strip has 729 M5 tracks (48 nm pitch) and 547 M7 tracks (64 nm
pitch), so the trunks use about half of them and leave room for power straps
and the clock trunk.

Ready path
~~~~~~~~~~

The ready outputs are combinational from the issue registers through the
crack, conflict and arbitration logic. From the issue register's clock pin to
the ``req*_ready`` pin there are 1,176 - 410 - 35 = 731 ps. The launch clock
arrives after about 450 ps of tree, whose 5% late derate takes about 23 ps,
which leaves about 708 ps.

Both ECOs add logic to the ready, grant and W-capture paths while the clock
tree is frozen and the port budget is unchanged. ECO A adds about one gate
level and ECO B one or two, at 47 to 77 ps each when built from spare cells 40
to 60 um away. Stepping A therefore closes the ready, grant and W-capture
paths with at least 120 ps of slack, keeps the crack, conflict and arbitration
logic within about 100 um of the ready pins, and places the spare cells within
about 20 um of it.

SRAM read cycle
~~~~~~~~~~~~~~~

The macro comes with a typical view only (0.7 V, 25 C): 218 ps from clock to
output and 50 ps setup and hold. The standard cells of the kit are about 1.45
times slower at SS than at TT, so the SDC derates the macro arcs late by 1.45
at the slow corner (about 320 ps clock to output and 73 ps setup) and early by
the kit's TT-to-FF ratio at the fast corner. Both are above the 10% derate
that sign-off requires for a typical-only view. Cycle R then leaves 1,176 - 35
- 320 = 821 ps, and after setup, derate and skew we plan about 700 ps for
merge, rotate and wire. Figures on SRAM paths are estimates.

Distribution and steering
~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle D drives at most about 400 um of trunk from mid-height to the farthest
bank and is registered at both ends. Cycle S covers at most about 400 um and
four AND-OR stages from the outermost bank to mid-height of the east strip.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A conflict-free request loaded at E0 has its result at the east edge after E6,
which is 6 cycles against the limit of 7. One 512-bit load or two 256-bit
loads issue per cycle, which is 64 B x 0.85 GHz = 54.4 GB/s.

A row credit is taken at issue in cycle t and returns when the row leaves at
the earliest at E(t+7). Seven rows are in flight with ``res_ready`` held high,
and the eighth covers the registered return of the credit, so eight rows keep
full throughput.


ECOs
----

Both ECOs are applied after netlist freeze as scripts on the stepping-A
database. The banks stay as routed, the clock tree stays frozen, and each ECO
adds or moves at most 200 top cells. New flops use spare flops on existing
clock leaves and scan chains. The frozen RTL and scripts stay unchanged so
that make rebuilds stepping A. Each ECO's RTL change is a patch in eco/ that make
applies to a copy, and each ECO must be equivalent to its patched RTL.
Stepping B is stepping A with both ECOs.

ECO A
~~~~~

The half in W wins a bank conflict against any new request. A stream of
256-bit loads can then no longer starve a split pair. The change enters
stepping B once the customer's performance team approves it.

A W on pipe 0 already has the first claim, so only a W on pipe 1 changes. It
now takes its banks ahead of pipe 0's candidate, which gets only the banks
that W leaves or shares with it. As in rule 4, W takes every bank it wins
even in a cycle in which it loses another bank to rules 1 to 3, and the new
load on pipe 0 then waits too. That cycle counts as a conflict, like a port-1
load beaten by a W on pipe 0. With ``single_issue`` set, W also goes ahead of
the new load on port 0, so that no CTRL value lets new loads starve it. The
change adds no flop, and the spare flops planned for a reserve state stay
free.

ECO B
~~~~~

A new CTRL bit, reset to 0, makes a 512-bit load whose upper half crosses the
line (offset bit 5 clear and offset bits 4 to 0 not all 0) issue its halves in
consecutive cycles. The bit is CTRL bit 3 (``serial_halves``), held in spare
flops beside ``vlu_regs`` and copied to ``clk`` beside the arbiter like the
other chicken bits. The change awaits the decision of the customer's
validation team. The planned behaviour with the bit set is:

* The lower half issues alone, and the upper half moves into W in the same
  cycle.
* The lower half does not issue in a cycle in which a forced commit or the
  fill is granted on one of the upper half's banks, because those go first as
  in stepping A. In the cycle in which it issues, no ordinary commit starts on
  the upper half's banks either, so neither bank is in an RMW write in the
  next cycle.
* In the next cycle fills and forced commits on those banks yield to W, and W
  wins against new requests by ECO A. The other pipe issues nothing new.
* W waits longer only when an older store or fill to one of its half-lines
  blocks it.

Because the upper half is in W when it issues, the rule that keeps the other
pipe idle applies, and the released lower half never meets a new result on
port 0.

Since a granted forced commit or fill goes first, the reservation delays only
one that becomes due in the lower half's cycle, and only by one cycle. W is
valid in the reserved cycle, so no new reservation can start there. Each
commit forced on the upper half's banks (by a full buffer with a waiting
store, by a waiting fill or by ``drain_stores``) and each fill there is
granted at most one cycle later than rules 2 and 3 would grant it with
``serial_halves`` clear. A single serial load delays a fill by at most one
cycle in all. Behind a stream of serial loads a fill can lose one cycle for
each forced commit that it waits for and one for itself, and stores to other
banks are still taken.

Where the planned behaviour leaves a choice, we take these:

* The lower half goes first only when it can issue (banks won, not blocked,
  a result row free). Until then the whole load waits in issue register 0.
  A load whose lower half is blocked gives pipe 1 to issue register 1, for
  the same reason as a load with both halves blocked.
* The reservation covers exactly the cycle after the lower half issues. Fills
  and forced commits on the upper half's banks wait in that cycle even when W
  is blocked, and a W that was blocked then competes like any other W.
* The upper half is no candidate in the lower half's cycle, so it counts no
  conflict there. A cycle in which the lower half gives way to a forced
  commit or fill counts as a conflict, as the upper half of a pair would lose
  that bank. LOADS counts the load once, when the lower half issues.
* A 512-bit load whose upper half does not cross the line issues as a pair.

The bit adds four flops: bit 3 of CTRL and of the held write data on
``axi_clk``, its ``clk`` copy in ``vlu_regs`` and the copy beside the
arbiter. The reservation is formed from the upper half's bank needs in the
lower half's cycle and needs no state of its own.


RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. Its last
changes before the freeze started the assertions only after four cycles of
reset, because gate-level runs begin in random states. The freeze fixes the
outlines that the floorplans use:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Aspect
   * - ``vlu_bank``
     - 138.726 x 78.300
     - 136.566 x 76.140
     - 1.79:1 (core)
   * - ``vlu``
     - 210.924 x 733.860
     - 208.764 x 731.700
     - 3.48:1 (die)

After the freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The ECOs change the frozen RTL only as
patches applied to a copy.

Model checking
--------------

The replay and ordering rules above are model-checked in Murphi before the
arbiter and bank-control RTL is written. ``messages.m`` models requests,
halves, the join buffer, credits and results. ``issue.m`` models the issue
stage, W, the bank schedule, the store buffer with its read-modify-write and
the fills cycle by cycle. Both run at the smallest size at which requests
collide (two banks, two rows, two store entries) and check data, order and
deadlock. ``make model`` runs them outside CI. Each counterexample becomes a
case in the bench runs ``test=order`` or ``test=split``.


Verification
------------

The self-checking testbench compares each result with the reference model.
Its runs are selected by a plusarg:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Checks
   * - ``test=workload``
     - Sustained conflict-free traffic. Prints ``FIGURE load_gbps`` over at
       least 1,000 cycles after the first result and
       ``FIGURE load_latency_cycles``, and gives the activity for power.
   * - ``test=random``
     - Random mixed traffic with back-pressure, one seed per run.
   * - ``test=order``
     - Store, load and fill meeting on one half-line at the same edge and one
       edge apart, with the store buffer empty and full.
   * - ``test=split``
     - Split pairs, W against new requests, one result per port per cycle,
       and the starvation of stepping A over a bounded stream.
   * - ``test=backpressure``
     - Random ``res_ready``, with both halves of each 512-bit load leaving in
       the same cycle.
   * - ``test=reset_core``
     - Core reset alone in mid-traffic, and a transfer in the first cycle
       after it ends.
   * - ``test=reset_axi``
     - AXI reset alone in mid-traffic, and an access in the first cycle after
       it ends.
   * - ``test=regs``
     - Register map, reserved bits and chicken bits written in mid-traffic.

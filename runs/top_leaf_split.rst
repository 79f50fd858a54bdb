Top rebuilt: leaf split, gate margins, data-pin hold
===================================================

The sign-off of the top's ea35145 build failed on clock slew, port-register
skew, setup at a clock gate, hold at the arbiter's fault index and the rtl
check. This record gives the cause of each and the fixes of commits cf7fdbc
to fa1ebbb, and the figures of the top rebuilt from synthesis with them (the files of
commit fa1ebbb; its route ran on 14 threads, the other stages on 8).

Clock slew and port-register skew
---------------------------------

Sign-off read 211 ps of clock slew at TT on 74 register clock pins, all
under 7 leaf buffers, and one port register 70.4 ps after the register mean::

    slew/func/TT  211 ps (at most 60), steer_data[508]$_DFF_P_/CLK; 74 of 7885 pins over
    port_skew/func/SS/clk  0.070432 ns (at most 0.0588), u_write_in.store_data[24]$_DFF_P_/CLK at 0.761

The leaves were far taller than the clock stage asks. The worst one drove 17
steering registers spread from y = 239 to 461 um in a column 3 um wide, with
60 fF and 4.6 kohm of extracted wire. The eco stage had already upsized its
buffer twice (BUFx8 to BUFx12f), which barely moved the slew. The tree
builder scales the sinks' x and y to one unit range before it clusters them,
and takes the diameter limit (40 um) in units of the shorter span. For a
column 3 um wide the limit is then more than ten times the whole column, so
only the cluster size bound anything. Every register group of the top is
such a column (the store and fill bus registers along the west edge, the
steering and result registers beside the banks).

The clock stage now splits every leaf whose registers span more than 40 um
(``FLW-0088`` in ``flow/vlu/clock.tcl``). The registers are cut into runs of
at most 40 um along the longer side; the run nearest the leaf buffer keeps
it, and each other run gets a copy of the buffer on the same input net,
placed at the run's centre, so that no level is added. On the rebuild, 230
leaves were split and 253 buffers added.

rtl check
---------

The check paired all but five registers, all in the arbiter, and reported two
registers of the RTL without a partner in the netlist::

    unmatched registers u_arbiter.fill_match_issue0[0]
    only in the RTL: u_arbiter.issue0_line_lower[0]
    only in the RTL: u_arbiter.issue1_line_need[0]

Bit 0 of each issue register's half-line set loads a constant 1 on every
issue-clock edge and has no reset. Synthesis treats its undefined start as
don't-care and replaces the register by the constant, so the five match
registers that read it have no partner for it. Both registers are now listed
as moved by synthesis (``[[retimed]]`` in the top's and both ECO
configurations), so that what they feed rests on the check's random runs. On
the ea35145 build ``signoff run --only rtl`` then passed its 8 items, with 5
of 29,359 compare points on 20,000 random cycles.

Clock gate enables and the W-capture reserve
--------------------------------------------

The one setup miss of the ea35145 build was ``res_ready`` into a result-queue
row gate, -2.7 ps at SS. A gate takes its clock about 260 ps ahead of the
reference register, and its enable came 267 ps after ``res_ready`` over a
wire that left 125 ps of slew at the pin, which puts the gate's setup time
at 82 ps. The eco stage's repair stopped at -1.9 ps. The DR-10 reserve of W
capture, the replay registers and their gate, read 111.0 ps against 120 in
``make ready-reserve``, since no repair saw a reserve there.

The functional SDC now takes two flow-only settings. With
``gate_setup_margin`` set (20 ps in the flow), every clock gate's clock pin
gets that much more setup uncertainty, and with ``ready_reserve`` set the
W-capture registers' clock pins get the 120 ps reserve as well as the ready
outputs. Sign-off, the own checks and the hand-off views read the plain
SDC.

Hold at many-input endpoints
----------------------------

The three hold misses of the ea35145 build were request fault-mask inputs
into ``u_arbiter.issue1_fault_index``, -7.7 ps at FF. Every pin on their
short paths had setup room (the data pin +89.6 ps, the others up to +304.5
ps), so room was not the cause. The path-aware repair delays one short path
into an endpoint each round, and the fault index is a priority encoder of 32
mask bits, so six rounds left misses. The eco stage now runs one more pass
after the path-aware repair (``flow/vlu/eco_timing.tcl``): each endpoint
still short of the margin gets a delay cell at its own pin where that pin's
setup slack allows it. On a copy of the ea35145 route this took the worst
of them from -7.6 to +9.7 ps at FF with 9 cells and left +45.1 ps of setup
there.

Results
-------

The route converged to 0 markers in 8 passes, and the eco stage's
incremental route to 0 after one DRT-1231 retry (774 nets routed again).
``make signoff-vlu`` then read::

    FAIL  clocks       16 of 18 items passed
            fail pending/slew/*: nothing fails under the pending row vlu:clocks:slew/*: remove the row
            fail pending/port_skew/*: nothing fails under the pending row vlu:clocks:port_skew/*: remove the row
    OPEN  slack        27 of 30 items passed
            fail setup/func/SS: -0.005169 ns (at least 0), res_ready to u_result_queue.g_buffer[1].u_row_gate.u_cell/ENA; 1 of 20411 endpoints miss
            fail hold/func/FF: -0.00187 ns (at least 0), u_bank4/rd_data[187] to steer_data[187]$_DFF_P_/D; 5 of 20418 endpoints miss
    SIGNOFF FAIL vlu (not signed off): 27 passed; failed: clocks; open: slack

The two clock rows are removed, so every failure of this build is now on the
pending list. DRC, LVS, IR drop (1.58%), rtl and levels pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ea35145 build
     - fa1ebbb build
   * - setup at SS (sign-off)
     - -2.7 ps, 2 endpoints
     - -5.2 ps, 1 endpoint
   * - hold at FF (sign-off)
     - -7.7 ps, 3 endpoints
     - -1.9 ps, 5 endpoints
   * - clock slew at TT
     - 211 ps, 74 pins over 60
     - 57.4 ps, none over
   * - port-register skew at SS
     - 70.4 ps, 3 registers over 58.8
     - 41.9 ps, none over
   * - register clock skew at SS
     - 105.7 ps
     - 112.2 ps
   * - clock tree cells (``cell_classes.py``)
     - 800
     - 1,050
   * - data-pin, scan-input and path hold delay cells
     - 6,215, 8,552 and 1,415
     - 5,117, 8,524 and 1,011
   * - standard cells
     - 49,681
     - 48,480

The setup miss is the same class as before. At the eco stage, which adds the
20 ps gate margin, the worst gate enable read -18.7 ps, so +1.3 ps without
the margin, and sign-off read 6.5 ps less. The repair could not buffer the
enable net (``RSZ-0075 makeBufferedNet failed`` on its drivers). A gate takes
its clock about 260 ps ahead of the port budgets' reference register, and
the enable logic from ``res_ready`` takes about 270 ps. Moving each gate down
its tree, toward its leaves, would give the enable most of those 260 ps; it
is not built.

The hold misses have a new cause. The timer's path object runs on from the
launching register back through the clock tree, and the path-aware repair
took every input pin on it as a place for its delay cell, chose the one with
the most setup slack, and so put 44 delay cells on clock nets in this build
(153 in the ea35145 build). Each delays the registers of a leaf or a single
register. All five failing paths have such a cell on their launch or capture
clock::

    steer_data[187]: capture clock through eco_hold39318 and eco_hold39297 (HB1), ahead of a split leaf buffer

Commit 7da5787 stops the path's pins at the launching clock pin or input
port, which also keeps the setup pass from taking clock-tree delay cells
off. It changes the clock stage, and no build has used it yet.

Cell classes of the final netlist (``scripts/cell_classes.py build/vlu/6_final.v``),
against the synthesized netlist's 16,250 logic cells, 7,861 registers and 18
clock gates::

    class                         cells   area_um2
    logic                         14566     1505.1
    registers                      7861     2866.7
    clock gates                      18        4.7
    clock tree                     1050      184.4
    scan-enable tree                545       83.1
    port buffers                   1452      107.2
    repair buffers                 8064      810.4
    data-pin delay cells           5117      329.5
    scan-input delay cells         8524      624.4
    path hold delay cells          1011       60.8
    spare cells                     248       29.9
    ties                             24        1.0

Of the 24,350 cells added after synthesis, 14,652 are hold delay cells
(data pins, scan inputs and paths) and 8,064 repair buffers. The repair at
global route still buffers the long nets between the strips and the banks,
and the scan-input cells follow from the 45 ps margin on every scan input.
The fix of commit 7da5787 takes the clock-net delay cells away; the hold
cells at the data pins and scan inputs stand as long as every input needs
about 60 ps of hold at FF against its reference register.

The bank's cells by the same script (synthesized 1,909 um2 of standard cells,
final 2,707 um2): registers +235 um2 (scan flops), hold buffers 3,315 cells
and 338 um2, repair buffers 117 um2, port buffers 78 um2, clock tree 50 um2,
scan-enable tree 42 um2, and 62 um2 less logic.

Own checks on this build: ``make ready-reserve`` passes (ready +188.7 ps,
grant +199.2 ps, W capture +219.6 ps at SS, where the ea35145 build kept
111.0 ps at W capture), and ``make clock-report``, ``make scan-shift-top``
(9 of 9 chains), ``make vt-share`` (0.0% SLVT), ``make netlist-bench`` (54.40 GB/s, 6 cycles) and
``make sram-markers`` pass. ``make flat-timing`` fails: setup -5.2 ps at the
gate enable and -1.5 ps at ``u_bank0.fill_data_q[234]`` from
``fill_bus_data[234]``, which the bank's timing view reads as met, and hold
-9.0 ps at FF on 12 endpoints of the top, where the levels read -1.9 ps on 5.
Inside the banks hold keeps +9.5 ps.

What was not checked
--------------------

* The fix of commit 7da5787 is not built; the next top build redoes the
  clock stage, and its figures will differ.
* Gate push-down for the enable misses is an idea only.
* The whole sign-off was run once on this build, before the two clock rows
  were removed; ``signoff run --only clocks,slack`` afterwards passed clocks
  (16 of 16) and left slack open on the listed rows. No whole run has
  judged the pending file as committed.
* The flat-timing gap to the bank's views (7 ps of hold at the steering
  registers, 1.5 ps of setup at a bank input) was not analysed.
* The eco stage's own estimate read the gate enable 6.5 ps better and the
  hold 12 ps better than sign-off did; its margins were not changed.

# Lintonite-VLU

Lintonite-VLU is the 512-bit vector load unit of a server core. It serves one
512-bit load or two 256-bit loads per cycle from a 64 KB, eight-bank L1 data
array, at 850 MHz in ASAP7. Each bank (`vlu_bank`) holds four 256x64 SRAMs,
a seven-entry store buffer with byte forwarding, read-modify-write for
byte-masked stores and a byte rotator, and is hardened once and placed eight
times. The top (`vlu`) cracks and pairs requests, arbitrates the banks among
both load pipes, stores and fills under the ordering rules, steers the bank
outputs onto two 256-bit result ports, joins split pairs and holds the
AXI4-Lite register block.

<img src="runs/vlu_route_long_nets.png" alt="Routed top: eight banks in one column between the west and east strips" width="200">

The routed top (`vlu`, 210.9 x 733.9 um): the eight bank partitions
(`vlu_bank`, 138.7 x 78.3 um each) in one column, the top's logic in the
strips beside them and in the band above, its M7 wires over the banks.

## Targets and results

Both levels are signed off on the builds that build/ now holds, and
stepping B is not built. Every figure names the run record and the commit
of the committed files that produced it.

The bank passed `make signoff-vlu_bank` and `signoff run --release` at
commit 04d4f01 (runs/bank_scan_enable_rc.rst), and every rebuild since has
given the same database. The latest, from synthesis on a new build host
with the files of commit 951171a, wrote views identical to the committed
snapshot, and `make signoff-vlu_bank` passed (28 checks).

The top's figures come from its rebuild on the new host with the files of
commit 951171a, finished by the eco_fix stage of commit e8c058f and judged
with the bank's slew-indexed views of commit 81247e9 (runs/top_eco_fix.rst),
and from its signed-off ac9f3f6 build (runs/top_eco_long_nets.rst) where the
rebuild was not measured. Section Status says why the two differ.
Figures on SRAM paths rest on the macro's typical-only view and are
estimates.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| Sign-off, bank | SIGNOFF PASS | SIGNOFF PASS (28 checks), and `signoff run --release` passes (29 checks) | runs/bank_scan_enable_rc.rst (04d4f01) |
| Sign-off, top | SIGNOFF PASS | rebuild with the eco_fix stage: SIGNOFF PASS (29 checks) and `signoff run --release` PASS (30 checks); ac9f3f6 build: SIGNOFF PASS (29 checks) and `signoff run --release` PASS (30 checks) | runs/top_eco_fix.rst (e8c058f, views 81247e9); runs/top_eco_long_nets.rst (ac9f3f6) |
| Core clock, bank | 1.176 ns at SS, 0.63 V, 100 C, 5% OCV | +126.0 ps at SS; `scan_en` judged in `shift` (+6.485 ns) | runs/bank_scan_enable_rc.rst (04d4f01) |
| Core clock, top | the same | +9.5 ps at SS at the fill input of `u_bank0`, timed by the bank's views; the top's own endpoints +17.1 ps (`st_set[3]` into `u_arbiter.issue0_after_store[0]`); ac9f3f6 build: +6.2 ps | runs/top_eco_fix.rst (e8c058f); runs/top_eco_long_nets.rst (ac9f3f6) |
| Hold | met at every corner, both levels | bank +9.5 ps at FF; top +2.5 ps at FF in both modes (`u_arbiter.issue0_fault_index[0]`); ac9f3f6 build +9.8 ps | runs/bank_scan_enable_rc.rst (04d4f01); runs/top_eco_fix.rst (e8c058f); runs/top_eco_long_nets.rst (ac9f3f6) |
| Flat timing | own script, both levels' netlists and parasitics | rebuild: fail, setup -10.7 ps at SS inside bank 0 (the fill bus at 212.8 ps of slew) on 2 endpoints, +17.1 ps in the top, hold +9.5 ps inside the banks and +2.5 ps in the top, listed; ac9f3f6 build: pass (+6.2 ps, +19.0 ps inside the banks) | `make flat-timing` (e8c058f; ac9f3f6) |
| Throughput | 54.4 GB/s conflict-free | 54.4 GB/s on the RTL and in gate-level simulation of the final netlists (sign-off); 54.40 GB/s and 6 cycles by `make netlist-bench` | signoff bench and gatesim, `make netlist-bench` (e8c058f) |
| Latency | at most 7 cycles | 6 cycles on the RTL and on the final netlists | as above |
| Bank utilization | 47% at placement, as the specification defines it | 48.9% at placement (pass); 53.6% routed, not judged | `make check-floorplan` (04d4f01) |
| Bank aspect | about 1.8:1 | 1.794:1 (core 136.57 x 76.14 um) | `make check-floorplan` (04d4f01) |
| Die area goals | bank at most 10,863 um2, top at most 154,789 um2 | bank 10,862 um2; top 154,789 um2 (both pass) | signoff goals (04d4f01; e8c058f) |
| Block aspect | about 3.5:1, one bank deep | 3.48:1 (die 210.92 x 733.86 um) | `make check-floorplan` (e8c058f) |
| Channels | at most 12 um | 10.02 um | `make check-floorplan` (e8c058f) |
| Pin sides | as specified | pass (floorplan check, both levels) | `make check-floorplan` (04d4f01 bank, e8c058f top) |
| Layers | bank M1-M5, top M1-M7, M8/M9 power | bank routed on M2-M5, top on M2-M7, both with 0 router markers | runs/bank_scan_enable_rc.rst (04d4f01), runs/top_eco_fix.rst (e8c058f) |
| DRC, LVS | no error beyond a stock block's | both levels: DRC and LVS pass | runs/bank_scan_enable_rc.rst (04d4f01); runs/top_eco_fix.rst (e8c058f) |
| SLVT share | at most 25% per level | 0.0% at both levels | `make vt-share` (e8c058f) |
| Register clock, bank | skew and insertion reported | 280.5 ps mean insertion at SS in the routed bank's view; clock slew 49.5 ps at TT | runs/bank_scan_enable_rc.rst (31979ed) |
| Register clock, top | skew and insertion reported; clock slew 60 ps at TT; port-register skew within 5% | clock slew and port-register skew pass; register skew 106.2 ps at SS and 87.2 ps at FF, mean insertion 683.2 ps at SS, bank clock pins 402.1 ps within 12.9 ps, axi_clk registers within 4.0 ps | sign-off and `make clock-report` (e8c058f) |
| Static IR drop | 3% (0.8% bank, 2.2% top) | bank 0.43% at 26.0 mW; top 1.58% at 222.2 mW | runs/bank_scan_enable_rc.rst (04d4f01), sign-off (e8c058f) |
| Ready/grant/W reserve | 120 ps (DR-10) | ready +165.7 ps, grant +202.8 ps, W capture +196.7 ps at SS (pass) | `make ready-reserve` (e8c058f) |
| Scan | full scan, shift at 100 MHz | 4 of 4 bank chains and 9 of 9 top chains shift | `make scan-shift-bank` (ac9f3f6), `make scan-shift-top` (e8c058f) |
| Four-state | no unknown control output after reset | pass (997 `clk` and 497 `axi_clk` edges) | `make four-state` (951171a rebuild) |
| Function | bench, coverage, mutants | 16 of 16 bench items; 100% of lines and branches at both levels; mutants pass at both levels; the bank passes at release with two survivors of the design's own bench, which the bank-level bench kills | signoff (04d4f01 bank, e8c058f top) |
| Gate-level simulation | every run from random starts | bank 24 of 24; top 24 of 24 | signoff (04d4f01 bank, e8c058f top) |
| ECO A, ECO B (stepping B) | at most 200 cells each, equivalence, DR-10 at SS | RTL and benches pass (stepping B at commit 3d65826: design, bench, coverage and mutants under sign-off, with the serial lower half yielding to forced commits and fills, runs/eco_b_serial_yield.rst). ECO A on the signed-off ac9f3f6 top: SIGNOFF FAIL; 1,367 cells added (1,059-gate patch), none moved; setup -211.7 ps at SS on 63 endpoints; slew 388.4 ps on patch gate inputs; structure, equiv and rtl failed, the first two on the port buffers that the patch bypassed, which commit 2204239 keeps (structure and equiv then pass on the placed patch; rtl still fails, cause not traced). On the 951171a rebuild before the eco_fix stage, without DRC, LVS, IR and benches: 1,226 cells added, setup -301.1 ps at SS on 57 endpoints, slew 408 ps, rtl fails, structure and equiv pass. ECO B with the mended patch on that ECO A: 1,902 cells added, route stopped at 20,973 markers after four passes, not laid out | runs/eco_physical_third.rst (7613944, 2204239); runs/top_rebuild_slew_views.rst (951171a, 2204239); runs/eco_b_route_density.rst (3d65826) |

## Status

The RTL is frozen as of commit 032c001 (the specification, section RTL
freeze). The ECO changes are patches in eco/ that make applies to copies of
the frozen files.

The bank is signed off. Rebuilt with the scan enable timed in `shift`, wire
RC fitted to its sign-off extraction and 72 nm V4 landings on the SRAM
supply bars, its whole sign-off passes and `signoff run --release` passes at
commit 04d4f01. Its placement utilization is 48.9% against the 47% setting,
and the floorplan check passes.

The top is signed off on its present build. A new build host rebuilt it
from synthesis with the stage files of its signed-off ac9f3f6 build (commit
951171a). Synthesis gave the same netlist, but the clock stage and
everything after it came out different, so the flow does not repeat a top
build exactly even at pinned thread counts. That rebuild missed setup by
7.0 ps at SS on the result queue's row gate enables and on `st_set[3]` into
`u_arbiter.issue0_after_store[0]`, and hold by 1.8 ps at FF on one port
register of the arbiter (runs/top_rebuild_slew_views.rst). The eco_fix
stage (commit e8c058f) now follows the round. It moved six row enable
drivers, made 110 um away from their gates, next to them, sized the cells of
the remaining setup path and put a delay cell up the hold path, 24 cells in
all, routed to 0 markers. `make signoff-vlu` on the result reads SIGNOFF
PASS (29 checks), with setup +9.5 ps at SS and hold +2.5 ps at FF
(runs/top_eco_fix.rst). Flat timing still misses setup by 10.7 ps on the
fill bus into bank 0, which the level sign-off passes with the new views,
and it is listed in signoff/pending. `signoff run --release` passes on
this build (30 checks).

The hand-off timing views hold each setup and hold time as a table over the
slew at its pin, from ideal to 320 ps, and the arcs of `axi_clk` also over
its own slew (the integration notes, section Hand-off views). The top is
implemented against the committed snapshot of the bank's views
(flow/vlu/bank_views), which the earlier script wrote with one value per
check at ideal slew. It was not refreshed, because that would rebuild the
top from its floorplan. The top's sign-off and flat timing read the routed
bank's new views and its netlist. The snapshot overstates the fill bus into
bank 0 by 57.2 ps against the new views, so the top's flow does not see the
flat-timing miss there (runs/top_rebuild_slew_views.rst).

Stepping B is not signed off and not built. The bench of stepping B passes
under sign-off, and ECO A's reason is recorded (a waiting half issued 151
cycles late against a stream of 256-bit loads, bound 1). Three patch tools
have been tried for ECO A, and the smallest proven patch has 1,059 gates:
synthesis folded the changed arbiter signals into the gates behind them, so
for 106 endpoints the new function needs more than 24 existing nets
(runs/eco_stepping_b_third.rst). ECO A ran through make on the signed-off
top (ac9f3f6 build) and was judged for the first time with the present ECO
stage (runs/eco_physical_third.rst): its patch route and its hold round
each reached 0 markers in one session, it added 1,367 cells and moved none,
and sign-off failed. Setup misses by 211.7 ps at SS on 63 endpoints and slew
by up to 68 ps at inputs of the patch's own gates; structure, equivalence
and the RTL check failed, the first two because the patch had taken the
ports `req0_ready` and `req1_ready` off their port buffers, which still
drove nets of the ports' names. Commit 2204239 keeps those buffers in the
path; on the placed patch, structure and equivalence then pass, and the
RTL check still fails (4 outputs, 1,860 registers, 165 RTL registers
without a partner), for a reason not traced. ECO A with that commit was
started on the rebuilt top before its eco_fix stage. Its patch stage added
1,193 cells (the 1,059-gate patch with 114 gates on spares), its patch route reached 0
markers, and its hold round read -299.2 ps of setup in flow terms before
adding 33 delay cells. Its finish and GDS ran, and a sign-off run without
DRC, LVS, IR drop and the benches (`--only` size, structure, equiv, rtl,
frozen, placement, routing, slack, clocks, electrical and goals) read:
structure, equivalence, port buffers, frozen placement, routing and clocks
pass; 1,226 cells added against 200; setup -301.1 ps at SS on 57 endpoints
(`u_arbiter.fill_pending` into `u_arbiter.credit_free`) and -38.5 ps at TT;
hold -2.4 ps at FF on the top's port register; slew up to 408 ps on 34
patch gate inputs; the RTL check still fails on the same four outputs
(runs/top_rebuild_slew_views.rst). The pending rows for structure, port
buffers and equivalence are removed.

ECO B's RTL patch lets a serial lower half issue only when no forced commit
or fill is granted on its upper half's banks, so each forced commit and fill
there waits at most one cycle longer than with `serial_halves` clear. The
first patch held them off for as long as a stream of serial loads lasted
(runs/eco_b_serial_yield.rst). Stepping B's bench checks the bound, and its
design, bench, coverage and mutants pass under sign-off at commit 3d65826.
ECO B with the mended patch was run through make on the ECO A above. Its
patch (1,542 gates, 1,902 cells added) lands in the west strip on ECO A's
patch and on the dead gates that both patches leave in place, up to 44.8
pins per square um in 10 um bins where ECO A's routed with 33.9. Its route
stood at 20,973 markers after four passes and was stopped
(runs/eco_b_route_density.rst). Padding the added cells by four sites in
legalization lowered that peak to 37.2 and the first two passes by 12% and
24%, which is not enough, and it is not in the flow. Without the 2,316
dead gates those bins would hold at most 34.4 at the same placement, so
sweeping them is the next attempt. Stepping B therefore
has no layout, and its sign-off and hand-off views are not built. At their
next build, ECO A and ECO B start from the top with the eco_fix stage.

`make views-a` builds the hand-off views of stepping A (LEF, Liberty per
corner, each written in a session of its own, netlists, SPEF per corner,
SDCs and GDS of both levels). They were written from the top with the
eco_fix stage (commit e8c058f) with the slew-indexed tables, and every view
session ended cleanly. Those of stepping B are not built, since stepping B
is not built.

A bank-level bench (tb/vlu_bank_tb.sv) drives the bank's ports directly,
including a store that enters the buffer while a load to its row reads,
which the top's ordering rules never allow. Sign-off runs it as an extra
bench.

The locked limits set `cells` to 40,000 for the bank and 36,000 for the top,
twice the requirements' estimates. The size check is judged against them as
locked, and the specification gives the measured sizes.

## Release 1.0

Release 1.0 has not been made. The release requires both steppings signed
off or every miss listed with its figure and cause, then `make signoff` from
a clean checkout at the release commit. The bank passes sign-off and the
release bars. The top passed both on its ac9f3f6 build and passes both again on
its present rebuild. Stepping B is not built, and `make signoff` from a
clean checkout was not run. What stands now:

| Level | Stepping A | Stepping B |
|---|---|---|
| `vlu_bank` | SIGNOFF PASS and `--release` PASS (29 checks) with the files of commit ac9f3f6; SIGNOFF PASS (28 checks) again on the 951171a rebuild | the same bank files (the ECOs change no bank cell) |
| `vlu` | SIGNOFF PASS (29 checks) and `--release` PASS (30 checks) on the 951171a rebuild with the eco_fix stage of commit e8c058f; SIGNOFF PASS (29 checks) and `--release` PASS (30 checks) on the ac9f3f6 build | not built: ECO A failed sign-off on the ac9f3f6 top (runs/eco_physical_third.rst) and misses its cell goal (1,059-gate patch); ECO B's route did not converge (runs/eco_b_route_density.rst) |

## Building and testing

Tools: the installed sign-off command `signoff` (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and
KLayout, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`make model` also needs Debian's `rumur`. `make signoff` builds every level to GDS and runs the sign-off command and the own checks; it takes hours and runs outside CI. `make signoff-vlu_bank` and `make signoff-vlu` judge one level's databases in build/ without rebuilding them.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sources, bench, mutants and coverage of both levels under
`signoff`, places the bank with its floorplan check (and a broken copy that
must fail it), and judges the constraints of both levels with
`signoff run --early`.

Other targets: `make <level>-<stage>` for the stages synth, floorplan,
place, scan, cts, grt, route, eco, finish and gds (the top also has `make vlu-eco-round`, the round on the eco stage's routed wires, and `make vlu-eco-fix`, the stage for the last violations after it), `make <level>-image`,
`make check-floorplan LEVEL=<level>`, `make four-state`, `make scan-shift-bank`,
`make flat-timing`, `make vt-share`, `make clock-report`, `make ready-reserve`,
`make netlist-bench` (each with a `-bad` twin), `make model`, `make signoff`,
`make vlu_bank-views` (the routed bank's views, which the top's sign-off reads), `make vlu_bank-snapshot` (copies them into flow/vlu/bank_views, which the top is built against)
and `make views` (the hand-off views of both steppings; `make views-a` for stepping A alone).
`build/` is where every result goes; it may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench, reference model, pending misses, cell models for simulation |
| doc/ | specification (plan.rst), interface, design review, integration notes |
| model/ | Murphi models of the ordering rules |
| flow/ | Tcl flow library and per-level setup, floorplan, clock and constraints |
| signoff/ | sign-off configurations and the locked limits |
| scripts/ | own checks that the sign-off command does not make |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | broken inputs for the own checks |

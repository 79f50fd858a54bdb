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

<img src="runs/vlu_bank_route.png" alt="Routed bank: four SRAMs along the north edge, the datapath below them" width="350">

The routed bank partition (`vlu_bank`, 138.7 x 78.3 um). The top places it
eight times in one column between its west and east strips.

## Targets and results

Stepping A, not signed off. Every figure names the run record and the commit
of the committed files that produced it. "Not run" means that no run has
measured it yet. Figures on SRAM paths rest on the macro's typical-only view
and are estimates.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| Core clock, bank | 1.176 ns at SS, 0.63 V, 100 C, 5% OCV | -0.44 ps on four scan-enable paths, every other endpoint met | runs/bank_route_margins.rst (18624b7) |
| Core clock, top | the same | -31.3 ps at SS on 42 endpoints (register read data into `axi_clk`), on a route stopped after two passes with 6,428 router markers; -6.2 ps at global route | runs/top_route_dirty.rst (6c168b4); runs/top_cts_trunk.rst (3305402) |
| Hold at FF | met at both levels | bank +5.3 ps; top -20.4 ps at FF and -26.1 ps at SS on the two-pass route | runs/bank_signoff_end_caps.rst (d2f41c0); runs/top_route_dirty.rst (6c168b4) |
| Throughput | 54.4 GB/s conflict-free | 54.4 GB/s on the RTL; 54.40 GB/s on the final netlists of both levels | signoff bench (25722c7); `make netlist-bench` (6c168b4) |
| Latency | at most 7 cycles | 6 cycles on the RTL and on the final netlists | as above |
| Bank utilization | 47% | 45.9% at placement; 52.5% routed, with taps, repair and the trees (listed miss) | runs/bank_place.rst (abb7cfd); runs/bank_route_margins.rst (18624b7) |
| Bank aspect | about 1.8:1 | 1.79:1 (core 136.57 x 76.14 um) | runs/bank_signoff_first.rst |
| Block aspect | about 3.5:1, one bank deep | 3.48:1 (die 210.92 x 733.86 um) | runs/top_place.rst (3974dd4) |
| Channels | at most 12 um | 10.02 um | runs/top_place.rst (3974dd4) |
| Pin sides | as specified | pass (floorplan check) | runs/bank_place.rst, runs/top_place.rst |
| Layers | bank M1-M5, top M1-M7, M8/M9 power | bank routed on M2-M5 (sign-off routing check passes); top routed on M2-M7 in two passes, 6,428 markers left | runs/bank_signoff_end_caps.rst; runs/top_route_dirty.rst |
| SLVT share | at most 25% per level | bank 0.0% of 16,570 cells; top 0.0% of 37,382 cells, both final netlists | `make vt-share` (6c168b4) |
| Register clock, bank | skew and insertion reported | 289 ps mean insertion, 35 ps skew at SS; 170 ps and 34 ps at FF | `make clock-report` (c6d81da) |
| Register clock, top | skew and insertion reported | `clk` registers 684 ps mean and 90 ps skew, `axi_clk` 666 ps and 5 ps, bank clock pins 548 ps (bank registers about 837 ps, 153 ps after the top's) at SS on the two-pass route | `make clock-report` (6c168b4) |
| Static IR drop | 3% (0.8% bank, 2.2% top) | bank 0.43% at 25.9 mW (23.8 mW in SRAMs); top could not run (spare supplies, since tied) | runs/bank_signoff_end_caps.rst (d2f41c0); runs/top_route_dirty.rst |
| Ready/grant/W reserve | 120 ps (DR-10) | ready +137.2, grant +139.2, W +194.3 ps on the two-pass route | `make ready-reserve` (6c168b4) |
| Scan | full scan, shift at 100 MHz | 4 of 4 bank chains and 9 of 9 top chains shift on the final databases | `make scan-shift-bank` (d2f41c0), `make scan-shift-top` (6c168b4) |
| Function | bench, coverage, mutants | 12 of 12 runs; 100% of lines and branches at both levels; mutants 30/30 and 20/20 (top), 28/30 and 19/20 (bank) | signoff (7c2af87) |
| Gate-level simulation | every run from random starts | bank 24 of 24; top 24 of 24 on its final netlist | runs/bank_signoff_end_caps.rst (d2f41c0); runs/top_route_dirty.rst (6c168b4) |
| Sign-off | SIGNOFF PASS at both levels | bank: 23 checks pass, slack, electrical and clocks open (pending), DRC clean but failing on its stale pending row (since removed); top, on the two-pass route: 18 checks pass (among them equivalence, bench, coverage, mutants, gate-level simulation and power), routing, DRC (3,891 markers in sampled windows), LVS, slack, electrical, clocks, grid, IR, crossings, constrained and levels fail | runs/bank_signoff_end_caps.rst (d2f41c0); runs/top_route_dirty.rst (6c168b4) |

## Status

The RTL is frozen as of commit 032c001 (the specification, section RTL
freeze). The bank is routed to GDS from the committed flow. Its second whole
sign-off run (runs/bank_signoff_end_caps.rst) passes 23 checks. DRC is clean
since the rail vias got 6 nm M2 end-caps, and gate-level simulation passes.
Setup (-1.5 ps), slew and clock slew stay open in signoff/pending. The flow
has an eco stage that repairs on extracted wires and routes only the changed
nets. Its first run on the bank routed clean but slowed the scan-enable
trunk to -157.9 ps, so its repairs are off until a corrected run
(runs/bank_eco_first.rst).

The top is built with the planned clock trunk and spine, the reset budgets
counted from the clock pin, and 248 spare cells beside the arbiter and the
register block. After repair at global route it read -6.2 ps of setup and
+1.6 ps of hold with no overflow (runs/top_cts_trunk.rst). Its detailed route
takes 80 to 100 minutes a pass at 8 threads and does not converge within a
session. A route stopped after two passes, with 6,428 markers, went through
finish, GDS and the first whole sign-off run of the top. That run shows
every failure of the unfinished route, and two flow faults, now mended, in
the spare gates' supplies and the scan inputs' crossing entry
(runs/top_route_dirty.rst). The scan shift, the SLVT share and the DR-10
reserve pass on its final netlist.

Open: the bank's last timing, slew and clock-slew misses, a converged
detailed route of the top and every miss that its two-pass route shows,
flat timing on a converged route, and the two ECO steppings. The review rows still open are listed in doc/design_review.rst.

Two of the bank's mutants survive (``store_valid`` and ``store_be[10]`` held
at 0 in the forwarding from a store that enters the buffer in the load's A
cycle). The bench drives the bank only through the top, whose rules 4 and 6
never let a load reach A while a store to its row enters. A bank-level bench
would reach them and is not written yet.

The locked limits set `cells` to 40,000 for the bank and 36,000 for the top,
twice the requirements' estimates. The size check is judged against them as
locked, and the specification gives the measured sizes.

## Building and testing

Tools: the installed sign-off command `signoff` (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and
KLayout, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`make model` also needs Debian's `rumur`. `make signoff` builds every level to GDS and runs the sign-off command and the own checks; it takes hours and runs outside CI.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sources, bench, mutants and coverage of both levels under
`signoff`, places the bank with its floorplan check (and a broken copy that
must fail it), and judges the constraints of both levels with
`signoff run --early`.

Other targets: `make <level>-<stage>` for the stages synth, floorplan,
place, scan, cts, grt, route, eco, finish and gds, `make <level>-image`,
`make check-floorplan LEVEL=<level>`, `make four-state`, `make scan-shift-bank`,
`make flat-timing`, `make vt-share`, `make clock-report`, `make ready-reserve`,
`make netlist-bench` (each with a `-bad` twin), `make model`, `make signoff`
and `make views` (the hand-off views of stepping A).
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

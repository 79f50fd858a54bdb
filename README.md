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
| Core clock, top | the same | -27.8 ps at SS on 23 endpoints (request inputs into the arbiter), on a route stopped after four passes with 742 router markers | runs/top_route_spread.rst (18624b7) |
| Hold at FF | met at both levels | bank -1.5 ps at FF on one scan path; top -48.5 ps at FF and -49.8 ps at SS (bank outputs into the top's registers) | runs/bank_route_margins.rst (18624b7); runs/top_route_spread.rst (18624b7) |
| Flat timing | own script, both levels' netlists and parasitics | setup -27.8 ps at SS (arbiter inputs), hold -5.4 ps at FF inside `u_bank4` and -2.8 ps in the top | `make flat-timing` (18624b7) |
| Throughput | 54.4 GB/s conflict-free | 54.4 GB/s on the RTL; 54.40 GB/s on the final netlists of both levels | signoff bench (25722c7); `make netlist-bench` (18624b7) |
| Latency | at most 7 cycles | 6 cycles on the RTL and on the final netlists | as above |
| Bank utilization | 47% | 45.9% at placement; 52.5% routed, with taps, repair and the trees (listed miss) | runs/bank_place.rst (abb7cfd); runs/bank_route_margins.rst (18624b7) |
| Bank aspect | about 1.8:1 | 1.79:1 (core 136.57 x 76.14 um) | runs/bank_signoff_first.rst |
| Block aspect | about 3.5:1, one bank deep | 3.48:1 (die 210.92 x 733.86 um) | runs/top_place.rst (3974dd4) |
| Channels | at most 12 um | 10.02 um | runs/top_place.rst (3974dd4) |
| Pin sides | as specified | pass (floorplan check) | runs/bank_place.rst, runs/top_place.rst |
| Layers | bank M1-M5, top M1-M7, M8/M9 power | bank routed on M2-M5 (sign-off routing check passes); top routed on M2-M7 in four passes, 742 router markers left, 678 of them on the clock trunk's double-width wires | runs/bank_route_margins.rst (18624b7); runs/top_route_spread.rst (18624b7) |
| SLVT share | at most 25% per level | bank 0.0% of 16,621 cells; top 0.0% of 39,192 cells, both final netlists | `make vt-share` (18624b7) |
| Register clock, bank | skew and insertion reported | 291.9 ps mean insertion (with the SDC's driving cell), 40.8 ps skew at SS; 172.2 ps and 37.1 ps at FF; 201.2 ps mean at SS in the routed bank's view, without a driving cell | `make clock-report` (18624b7) |
| Register clock, top | skew and insertion reported | `clk` registers 659.9 ps mean and 86.7 ps skew, `axi_clk` 663.4 ps and 4.7 ps, bank clock pins 416.5 ps (bank registers about 617.7 ps, 42 ps before the top's) at SS | `make clock-report` (18624b7) |
| Static IR drop | 3% (0.8% bank, 2.2% top) | bank 0.44% at 25.9 mW (23.8 mW in SRAMs); top VDD 1.86%, VSS 6.43% at a repair buffer in the channel between two banks, at 224.8 mW | runs/bank_route_margins.rst (18624b7); runs/top_route_spread.rst (18624b7) |
| Ready/grant/W reserve | 120 ps (DR-10) | ready +108.8 ps (miss), grant +163.7, W +172.8 ps on the four-pass route | `make ready-reserve` (18624b7) |
| Scan | full scan, shift at 100 MHz | 4 of 4 bank chains and 9 of 9 top chains shift on the final databases | `make scan-shift-bank`, `make scan-shift-top` (18624b7) |
| Function | bench, coverage, mutants | 12 of 12 runs; 100% of lines and branches at both levels; mutants 30/30 and 20/20 (top); bank 30/30 and 20/20 with the bank-level bench, 93.3% and 95.0% by the design's own bench | signoff (7c2af87); runs/bank_route_margins.rst (18624b7) |
| Gate-level simulation | every run from random starts | bank 24 of 24; top 24 of 24 on its final netlist | runs/bank_route_margins.rst (18624b7); runs/top_route_spread.rst (18624b7) |
| Sign-off | SIGNOFF PASS at both levels | bank: 24 checks pass, setup and slew open; the run failed on a new hold miss (-1.5 ps) and on the stale clock-slew row, and both are now dealt with in signoff/pending; top, on the four-pass route: 19 checks pass (among them equivalence, bench, coverage, mutants, gate-level simulation, crossings and power), routing shorts and VSS IR drop fail, DRC (2,135 markers in sampled windows), LVS (6 shorts), slack, clocks, electrical and levels open | runs/bank_route_margins.rst (18624b7); runs/top_route_spread.rst (18624b7) |

## Status

The RTL is frozen as of commit 032c001 (the specification, section RTL
freeze). The bank is routed to GDS from the committed flow, with repair
margins at global route, in 13 detailed-route passes (runs/bank_route_margins.rst).
Its whole sign-off run passes 24 checks, among them DRC, LVS, equivalence,
gate-level simulation, IR drop and the clock slew. Setup (-0.44 ps), hold
(-1.5 ps at FF on one scan path) and slew (7 pins) stay open in
signoff/pending. The flow has an eco stage that repairs on extracted wires and
routes only the changed nets. Its repairs are off: the first run slowed the
scan-enable trunk (runs/bank_eco_first.rst), and with the resistance-aware
incremental route the bank's route stalled at 783 markers for 55 passes
(runs/bank_route_margins.rst).

The top is built with the planned clock trunk and spine, the reset budgets
counted from the clock pin, and 248 spare cells beside the arbiter and the
register block. It is placed at a target density of 0.40, which keeps the
east strip's densest bins at 21% (64% before), and it is built against views
of the bank's global route, so that both levels are built side by side. Its
sign-off reads the views of the routed bank. After repair at global route it
read -2.0 ps of setup and +6.1 ps of hold with no overflow. The committed
route stage does not converge within a session, so a run-time copy stopped
it after four passes (43 minutes at 14 threads) with 742 router markers,
678 of them on the clock trunk's double-width wires. That database went
through finish, GDS and the whole sign-off run (runs/top_route_spread.rst).
Its misses are listed in signoff/pending with their causes. The largest are
hold at the bank outputs (-49.8 ps, where flat timing with the banks' own
netlists reads -2.8 ps in the top), the width rules that the double
trunk width breaks on M4 to M7, the scan-enable trunk's slew and the VSS drop
in a channel between two banks. The scan shift, the SLVT share, the netlist
bench and the clock report pass on its final netlists, and the ready reserve
of DR-10 reads +108.8 ps against 120 ps.

Open: the bank's last timing and slew misses, a converged detailed route of
the top with a legal trunk rule and every miss that its sign-off run shows,
flat timing on a converged route, and the two ECO steppings. The review rows
still open are listed in doc/design_review.rst.

A bank-level bench (tb/vlu_bank_tb.sv) drives the bank's ports directly,
including a store that enters the buffer while a load to its row reads, which
the top's ordering rules never allow. Sign-off runs it as an extra bench, and
with it the bank's mutants are 30 of 30 and 20 of 20. Sign-off counts only the
design's own bench at a release, and by that bench alone they are 93.3% and
95.0%.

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
`make netlist-bench` (each with a `-bad` twin), `make model`, `make signoff`,
`make vlu_bank-views` (the routed bank's views, which the top's sign-off reads)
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

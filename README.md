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

<img src="runs/vlu_route_converged.png" alt="Routed top: eight banks in one column between the west and east strips" width="200">

The routed top (`vlu`, 210.9 x 733.9 um): the eight bank partitions
(`vlu_bank`, 138.7 x 78.3 um each) in one column, the top's logic in the
strips beside them and in the band above, its M7 wires over the banks.

## Targets and results

Stepping A, not signed off. Every figure names the run record and the commit
of the committed files that produced it. Both levels were last built by
`make` from committed files and judged by `make signoff` at commit abadb78
(bank: runs/bank_margins_eco.rst; top: runs/top_route_converged.rst).
Figures on SRAM paths rest on the macro's typical-only view and are
estimates.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| Core clock, bank | 1.176 ns at SS, 0.63 V, 100 C, 5% OCV | -1.61 ps on two scan-enable paths, every other endpoint met | runs/bank_margins_eco.rst (abadb78) |
| Core clock, top | the same | -64.7 ps at SS on 92 endpoints (bank-0 outputs to the steering registers); +147.3 ps at TT, +236.2 ps at FF | runs/top_route_converged.rst (abadb78) |
| Hold | met at every corner, both levels | bank met (+2.3 ps); top -15.6 ps at SS, -8.3 ps at TT, -8.2 ps at FF on scan paths inside the top | runs/bank_margins_eco.rst, runs/top_route_converged.rst (abadb78) |
| Flat timing | own script, both levels' netlists and parasitics | setup -68.5 ps at SS (top, bank-0 outputs to the steering registers; -33.3 ps inside the banks), +236.2 ps at FF; hold -15.6 ps at SS in the top, -13.9 ps at FF inside `u_bank7` (a scan path), in func and shift | `make flat-timing` (abadb78) |
| Throughput | 54.4 GB/s conflict-free | 54.4 GB/s on the RTL; 54.40 GB/s on the final netlists of both levels | signoff bench; `make netlist-bench` (abadb78) |
| Latency | at most 7 cycles | 6 cycles on the RTL and on the final netlists | as above |
| Bank utilization | 47% | 45.9% at placement; 53.3% routed, with taps, repair and the trees (listed miss) | runs/bank_place.rst (abb7cfd); `make check-floorplan` (abadb78) |
| Bank aspect | about 1.8:1 | 1.79:1 (core 136.57 x 76.14 um) | `make check-floorplan` (abadb78) |
| Block aspect | about 3.5:1, one bank deep | 3.48:1 (die 210.92 x 733.86 um) | runs/top_place.rst (3974dd4) |
| Channels | at most 12 um | 10.02 um | runs/top_place.rst (3974dd4) |
| Pin sides | as specified | pass (floorplan check, both levels) | `make check-floorplan` (abadb78) |
| Layers | bank M1-M5, top M1-M7, M8/M9 power | bank routed on M2-M5, top on M2-M7, both with 0 router markers and passing the routing check | runs/bank_margins_eco.rst, runs/top_route_converged.rst (abadb78) |
| DRC, LVS | no error beyond a stock block's | bank: DRC and LVS pass; top: LVS passes, DRC 1,868 markers in sampled windows: M6.W.2 (971) on the top's M5-to-M8 supply via landings, and M4.W.3 (897) on the kit SRAM's own 96 nm M4 supply rails inside the banks, which the bank's run excuses as a stock-block rule and the top's run judges (a `tool:` row; `make sram-markers` stands in and finds all 897 inside the SRAM outlines) | as above; `make sram-markers` (88d9d54) |
| SLVT share | at most 25% per level | bank 0.0% of 17,379 cells; top 0.0% of 39,744 cells, both final netlists | `make vt-share` (abadb78) |
| Register clock, bank | skew and insertion reported | 290.5 ps mean insertion (with the SDC's driving cell) and 46.3 ps skew at SS, 170.8 ps and 44.3 ps at FF; 277.5 ps mean at SS in the routed bank's view, without a driving cell | `make clock-report` (abadb78) |
| Register clock, top | skew and insertion reported | `clk` registers 692.3 ps mean and 114.0 ps skew at SS, `axi_clk` 743.3 ps and 5.6 ps, bank clock pins 474.9 ps (1.7 ps apart), so the bank registers sit about 60 ps after the top's mean | `make clock-report` (abadb78) |
| Clock slew | 60 ps at TT on register clock pins | bank met; top 126.9 ps on 11 of 7,885 pins | as above |
| Static IR drop | 3% (0.8% bank, 2.2% top) | bank 0.44% at 26.0 mW; top 1.39% at 224.2 mW | runs/bank_margins_eco.rst, runs/top_route_converged.rst (abadb78) |
| Ready/grant/W reserve | 120 ps (DR-10) | ready +179.2 ps, grant +221.7 ps, W capture +142.2 ps at SS (pass) | `make ready-reserve` (abadb78) |
| Scan | full scan, shift at 100 MHz | 4 of 4 bank chains and 9 of 9 top chains shift on the final databases | `make scan-shift-bank`, `make scan-shift-top` (abadb78) |
| Four-state | no unknown control output after reset | pass: 997 clk and 497 axi_clk edges, no unknown control output | `make four-state` (abadb78) |
| Function | bench, coverage, mutants | 12 of 12 runs; 100% of lines and branches at both levels; mutants 30/30 and 20/20 (top); bank 30/30 and 20/20 with the bank-level bench, 93.3% and 95.0% by the design's own bench | signoff (abadb78) |
| Gate-level simulation | every run from random starts | bank 24 of 24; top 24 of 24 on its final netlist | as above |
| Sign-off | SIGNOFF PASS at both levels | bank: SIGNOFF FAIL, 25 checks pass, setup fails by 1.61 ps (listed) and slew is open; top: SIGNOFF FAIL, 21 checks pass, routing, IR and LVS fail only on pending rows that the run found empty (removed since), DRC, slack, clocks, electrical and levels open | runs/bank_margins_eco.rst, runs/top_route_converged.rst (abadb78) |

## Status

The RTL is frozen as of commit 032c001 (the specification, section RTL
freeze). `make signoff` has run end to end from committed files (commit
abadb78): it found both levels built to GDS by the committed flow, wrote the
routed bank's views, streamed the top with the bank's GDS, ran the whole
sign-off on both levels with `--record`, and ran every own check and its
broken-input twin. `make views` then wrote the hand-off views of stepping A
from those databases (GDS, LEF, netlist, SPEF, SDC by mode, and one Liberty
view a corner for the top and the bank) under build/views/stepping_a.

The bank is routed in 14 passes with no marker. Its sign-off passes 25
checks, among them DRC, LVS, equivalence, gate-level simulation, hold and IR
drop. Setup misses by 1.61 ps on two scan-enable paths and 7 pins exceed the
slew limit at SS; global route reads both better than the routed wires, and
three attempts with repair margins (0, 15 and 25 ps) and one with light
repairs on the routed database (whose incremental route stalled) have not
closed them (runs/bank_margins_eco.rst). A rebuild from synthesis gave the
same database bit for bit.

The top is built against a committed snapshot of the routed bank's views and
routed by the committed route stage to zero markers in 1 h 20 min at 7
threads, with a clock-trunk rule of double spacing at the minimum width. Its
sign-off passes 21 checks; LVS, routing and IR drop (1.39%) now pass. Open:
setup -64.7 ps on the long nets from bank 0's outputs to the steering
registers (global route read -13.8 ps), hold -15.6 ps on scan paths inside
the top, 65 slew pins at SS, clock slew 126.9 ps on 11 pins, and DRC rule
M6.W.2 on the top's supply via landings. M4.W.3 at the top marks only the
kit SRAM's own supply rails inside the banks, which the sign-off command
excuses at the bank and judges at the top; that row is a `tool:` row, and
`make sram-markers` stands in for it.
The views of the routed bank used until commit b51105c had no wire
parasitics; that, not the global-route estimate, caused the hold misses at
the bank outputs that the previous top run reported.

Open: the misses above, each in signoff/pending with its figure and cause;
the via landings of the top's power grid; the top's long bank-output nets; and
the two ECO steppings (DR-6, SR-4). The review rows still open are listed in
doc/design_review.rst.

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
`make netlist-bench`, `make sram-markers` (each with a `-bad` twin), `make model`, `make signoff`,
`make vlu_bank-views` (the routed bank's views, which the top's sign-off reads), `make vlu_bank-snapshot` (copies them into flow/vlu/bank_views, which the top is built against)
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

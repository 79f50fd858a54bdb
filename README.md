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

<img src="runs/vlu_route_hold_repair.png" alt="Routed top: eight banks in one column between the west and east strips" width="200">

The routed top (`vlu`, 210.9 x 733.9 um): the eight bank partitions
(`vlu_bank`, 138.7 x 78.3 um each) in one column, the top's logic in the
strips beside them and in the band above, its M7 wires over the banks.

## Targets and results

Stepping A: the bank is signed off, the top is not. Every figure names the
run record and the commit of the committed files that produced it. The bank
was rebuilt from synthesis with the flow of commit 31979ed and judged by
`make signoff-vlu_bank` and `signoff run --release` at commit 04d4f01
(runs/bank_scan_enable_rc.rst). Rebuilt again on a new build host with the
files of commit ea35145, it gave views identical to the committed snapshot,
and `make signoff-vlu_bank` passed with the same figures. The top's
figures come from `make signoff-vlu` on its build of commit ea35145
(runs/top_hold_repair.rst). Figures on SRAM paths rest on the
macro's typical-only view and are estimates.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| Sign-off, bank | SIGNOFF PASS | SIGNOFF PASS (28 checks), and `signoff run --release` passes (29 checks) | runs/bank_scan_enable_rc.rst (04d4f01) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL on the ea35145 build: 22 checks pass (DRC rules and levels included); setup, hold, clock slew, port skew and rtl miss; crossings failed in shift and pass with the entries added since | runs/top_hold_repair.rst (ea35145) |
| Core clock, bank | 1.176 ns at SS, 0.63 V, 100 C, 5% OCV | +126.0 ps at SS; `scan_en` judged in `shift` (+6.485 ns) | runs/bank_scan_enable_rc.rst (04d4f01) |
| Core clock, top | the same | -2.7 ps at SS on 2 endpoints (`res_ready` into a result-queue clock gate enable), listed with four attempts | runs/top_hold_repair.rst (ea35145) |
| Hold | met at every corner, both levels | bank +9.5 ps at FF; top -7.7 ps at FF and -3.6 ps at TT on 3 request inputs into the arbiter's fault index | runs/bank_scan_enable_rc.rst (04d4f01); runs/top_hold_repair.rst (ea35145) |
| Flat timing | own script, both levels' netlists and parasitics | setup -68.5 ps at SS, hold -15.6 ps at SS and -13.9 ps at FF inside `u_bank7` (not run on the rebuilt bank) | `make flat-timing` (abadb78) |
| Throughput | 54.4 GB/s conflict-free | 54.4 GB/s on the RTL and on the final netlists of both levels | signoff bench (04d4f01); `make netlist-bench` (abadb78) |
| Latency | at most 7 cycles | 6 cycles on the RTL and on the final netlists | as above |
| Bank utilization | 47% at placement, as the specification defines it | 48.9% at placement (pass); 53.6% routed, not judged | `make check-floorplan` (04d4f01) |
| Bank aspect | about 1.8:1 | 1.794:1 (core 136.57 x 76.14 um) | `make check-floorplan` (04d4f01) |
| Die area goals | bank at most 10,863 um2, top at most 154,789 um2 | bank 10,862 um2 (pass); top 154,789 um2 at abadb78 (the recorded figure) | signoff goals (04d4f01; abadb78) |
| Block aspect | about 3.5:1, one bank deep | 3.48:1 (die 210.92 x 733.86 um) | runs/top_place.rst (3974dd4) |
| Channels | at most 12 um | 10.02 um | runs/top_place.rst (3974dd4) |
| Pin sides | as specified | pass (floorplan check, both levels) | `make check-floorplan` (04d4f01 bank, abadb78 top) |
| Layers | bank M1-M5, top M1-M7, M8/M9 power | bank routed on M2-M5, top on M2-M7, both with 0 router markers | runs/bank_scan_enable_rc.rst (04d4f01), runs/top_route_converged.rst (abadb78) |
| DRC, LVS | no error beyond a stock block's | bank: DRC and LVS pass; top: DRC (326 of 1,628 windows, as the command samples them) and LVS pass, M6.W.2 and M4.W.3 now clean | runs/bank_scan_enable_rc.rst (04d4f01); runs/top_hold_repair.rst (ea35145) |
| SLVT share | at most 25% per level | 0.0% at both levels | `make vt-share` (abadb78) |
| Register clock, bank | skew and insertion reported | 280.5 ps mean insertion at SS in the routed bank's view; clock slew 49.5 ps at TT | runs/bank_scan_enable_rc.rst (31979ed) |
| Register clock, top | skew and insertion reported; clock slew 60 ps at TT; port-register skew within 5% | clock slew 211 ps at TT on 74 pins; port-register skew 70.4 ps against 58.8 on 3 registers (sign-off, ea35145 build); `make clock-report` not run on it | runs/top_hold_repair.rst (ea35145) |
| Static IR drop | 3% (0.8% bank, 2.2% top) | bank 0.43% at 26.0 mW; top 1.39% at 224.2 mW | runs/bank_scan_enable_rc.rst (04d4f01), runs/top_route_converged.rst (abadb78) |
| Ready/grant/W reserve | 120 ps (DR-10) | ready +179.2 ps, grant +221.7 ps, W capture +142.2 ps at SS | `make ready-reserve` (abadb78) |
| Scan | full scan, shift at 100 MHz | 4 of 4 bank chains and 9 of 9 top chains shift | `make scan-shift-bank`, `make scan-shift-top` (abadb78) |
| Four-state | no unknown control output after reset | pass | `make four-state` (abadb78) |
| Function | bench, coverage, mutants | 12 of 12 runs; 100% of lines and branches at both levels; mutants 30/30 and 20/20 (top); bank passes at release with two survivors of the design's own bench, which the bank-level bench kills | signoff (04d4f01 bank, abadb78 top) |
| Gate-level simulation | every run from random starts | bank 24 of 24; top 24 of 24 | signoff (04d4f01 bank, abadb78 top) |
| ECO A, ECO B (stepping B) | at most 200 cells each, equivalence, DR-10 at SS | RTL and benches done (stepping B: 12 of 12 runs, mutants 30/30 and 20/20, coverage 100%); ECO A's patch: 808 gates unproven (first tool), 1,605 gates (second tool) and 1,059 gates (third tool) proven equivalent, against 200 (listed miss with three attempts) | runs/eco_a_starvation.rst, runs/eco_stepping_b_first.rst, runs/eco_stepping_b_second.rst, runs/eco_stepping_b_third.rst (b3f6580) |

## Status

The RTL is frozen as of commit 032c001 (the specification, section RTL
freeze). The ECO changes are patches in eco/ that make applies to copies of
the frozen files.

The bank is signed off. Rebuilt with the scan enable timed in `shift`, wire
RC fitted to its sign-off extraction and 72 nm V4 landings on the SRAM
supply bars, its whole sign-off passes and `signoff run --release` passes at
commit 04d4f01. Its placement utilization is 48.9% against the 47% setting,
and the floorplan check passes.

The top is not signed off. Its last complete sign-off (abadb78) missed setup
by 64.7 ps and hold by 15.6 ps. The build of commit ea35145 changed how hold
is repaired. With 5% derates every input path needs about 60 ps of hold at
FF against its reference register, and the flow's hold repair had put that
delay on input nets that long paths share. Delay cells now go to register
data pins and to the pins of each hold miss's shortest path with the most
setup slack, global route no longer repairs hold on its poor clock estimate,
and the eco stage repairs the routed top on extracted wires. Its sign-off run
reads -2.7 ps of setup on 2 endpoints and -7.7 ps of hold on 3, and slew now
passes; clock slew (211 ps at TT), port-register skew (70.4 ps) and the rtl
check (5 arbiter registers) fail. DRC, LVS, IR drop and the levels check
pass (runs/top_hold_repair.rst). Routability-driven placement is off for the top,
since it diverged on the new build host.

Stepping B is not signed off and its hand-off views are not built. The
bench of stepping B passes, and ECO A's reason is recorded (a waiting half
issued 151 cycles late against a stream of 256-bit loads, bound 1). Three
patch tools have been tried for ECO A. The first matched cones by random
simulation, and its patch on a copy of the routed top needed 964 gates and
failed equivalence (runs/eco_stepping_b_first.rst). The second proves its
patch equal to the patched RTL with a SAT solver, and needed 1,605 gates
(runs/eco_stepping_b_second.rst). The third writes each change as a function
of nets that the netlist already has, and its proven patch has 1,059 gates
on a clock-tree netlist of the top (runs/eco_stepping_b_third.rst). All three
miss the 200-cell goal, because synthesis folded the changed arbiter signals
into the gates behind them: for 106 endpoints the new function needs more
than 24 existing nets, or the search for its inputs did not settle. No patch was placed or routed, and ECO B was not run.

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
a clean checkout at the release commit. What stands now:

| Level | Stepping A | Stepping B |
|---|---|---|
| `vlu_bank` | SIGNOFF PASS, `--release` PASS (04d4f01) | the same bank files (the ECOs change no bank cell) |
| `vlu` | not signed off (signoff/pending) | not built: the physical ECOs are open |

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

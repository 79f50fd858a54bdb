Bank rebuilt with repair margins at global route
================================================

The bank was built again from RTL to GDS at 8 threads. Its stages up to
global route ran with the flow of commit cfe97c4 and the later stages with
that of 18624b7, which changes only the order in which the eco stage reads
the SDC and the SPEF. Global-route repair now keeps 15 ps of setup margin and
20% of slew margin, because the first detailed route of the bank ended 12 ps
slower than its global route on the scan-enable paths and left 22 pins up to
15% over the slew limit. The whole ``signoff run`` on ``vlu_bank`` ran at
7 cores with ``--record``.

A first try also resized the leaf clock buffers whose register clock pins
exceed 56 ps at TT right after global route. The repair that follows stopped
twice on EST-0104, once after a plain resize and once with the resize inside
an incremental route, so that step stays in the eco stage only:

::

   [INFO FLW-0071] clock slew: clkbuf_leaf_12_u_store_buffer.g_entry[3].entry_clk from BUFx12 to BUFx12f
   [ERROR EST-0104] inconsistent parasitics state

The detailed route converged in 13 passes and 64 minutes, where the first
bank route took 19 passes and 2 hours 39 minutes:

::

   [INFO DRT-0199]   Number of violations = 12943.
   [INFO DRT-0199]   Number of violations = 4339.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:25:24, elapsed time = 01:04:02, memory = 6278.13 (MB), peak = 8498.22 (MB)

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed bank (runs/bank_signoff_end_caps.rst)
     - This run
   * - Global route, setup / hold (ps)
     - +10.0 / +1.4
     - +13.3 / +1.6
   * - Detailed route
     - 19 passes, 2 h 39 min
     - 13 passes, 64 min
   * - Sign-off setup at SS (ps)
     - -1.5 on three scan-enable paths
     - -0.44 on four scan-enable paths
   * - Sign-off hold (ps)
     - +5.3 at FF
     - -1.5 at FF on one scan path
   * - Slew over 320 ps
     - 22 pins at SS, 14 at FF, worst 367.5 ps
     - 7 pins at SS, 6 at FF, worst 340.1 ps
   * - Register clock slew at TT (ps)
     - 62.2
     - 56.9
   * - Utilization, IR drop, power
     - 52.4%, 0.43%, 25.9 mW
     - 52.5%, 0.44%, 25.9 mW

The verdict:

::

   OPEN  electrical   9 of 13 items passed, 70 s
   FAIL  slack        33 of 36 items passed, 72 s
           fail hold/func/FF: -0.001531 ns (at least 0), u_store_buffer.entry_data[849]$_DFF_P_/QN to u_store_buffer.entry_data[1105]$_DFF_P_/SI; 1 of 9957 endpoints miss, by 0.001531 ns in all
   FAIL  clocks       10 of 11 items passed, 405 s
           fail pending/slew/*: nothing fails under the pending row vlu_bank:clocks:slew/*: remove the row
   SIGNOFF FAIL vlu_bank (not signed off): 24 passed; failed: slack, clocks; open: electrical

The clock slew is met, so its pending row is removed. The new hold miss and
the smaller setup and slew misses are listed in signoff/pending. All three
are within reach of the eco stage's repairs, which stay off until a run has
shown that their incremental route converges.

Mutants are 30 of 30 and 20 of 20 with the bank-level bench
(tb/vlu_bank_tb.sv), which sign-off runs as an extra bench. Sign-off notes
that at a release only the design's own bench counts, and by that bench
alone they are 93.3% and 95.0%. Gate-level simulation passed 24 of 24 runs,
DRC found no marker outside the rules that stock blocks break too, and
equivalence, LVS, routing and IR drop passed.

Views of the routed bank written from this database put the mean register
clock at 201.2 ps at SS from the clock pin without a driving cell. The views
of its global route, which the top is built against, put it at 287.9 ps.
Placement and global-route estimates of the clock wires are that much slower
than the extracted wires.

Correction (commit b51105c): that conclusion was wrong. The view script
extracted the routed wires without reading the SPEF into the timer, so the
routed views had pin loads only. With the SPEF read, this routed bank gives
277.5 ps at SS (205.9 ps at TT, 165.4 ps at FF), 10 ps under its global-route
views.

The eco stage with its repairs on was tried twice on a copy of this routed
database, with the resistance-aware incremental route. Repair upsized one
leaf clock buffer, buffered 10 slew nets, cloned 4 cells for setup and
inserted 33 hold buffers, and 49 nets lost their wires. The router stopped
once on DRT-1231 at ``store_data_q[117]``, which lost its wires too. The first
try, at 6 threads, was stopped after two passes to give the cores to the top.
The second, at 12 threads, ran the route to its end. The markers fell from
1,791 to 783 in ten passes of about 3.5 minutes and then stayed at 783 for
55 passes:

::

   [INFO DRT-0199]   Number of violations = 1791.
   [INFO DRT-0199]   Number of violations = 1079.
   ...
   [INFO DRT-0199]   Number of violations = 783.
   [INFO DRT-0198] Complete detail routing.
   [INFO FLW-0076] eco: clean-up round 1 routes 356 nets again
   [INFO DRT-0199]   Number of violations = 6419.

Of the 783, 225 are M4 shorts, 161 M4 end-of-line keep-outs and 44 V4 cut
spacing markers, and 72 involve VDD or VSS. The clean-up round that followed
took 356 nets off and began again at 6,419 markers, and the run was stopped
there. The eco stage's incremental route therefore does not converge on the
bank, and its repairs stay off. The small misses left are better met by the
margins of the global-route repair than by repair after detailed route.

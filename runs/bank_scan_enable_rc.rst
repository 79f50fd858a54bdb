Bank: scan enable in shift, fitted wire RC, legal SRAM landings
=================================================================

The bank was rebuilt from synthesis by ``make vlu_bank-gds vlu_bank-views``
(7 threads) with the flow files of commit 31979ed. Its eco stage, with
repairs off, ran an uncommitted revision of flow/lib/eco.tcl whose changes
touch only the repair and re-route steps, which do nothing with repairs off.
The whole ``signoff run signoff/vlu_bank.toml`` then ran on it (3 threads,
at commit 5b08cf7, before the pending rows were updated). The snapshot of its
views in flow/vlu/bank_views comes from this build (commit 221c7f7; register
latency 280.5 ps at SS, was 277.5 ps).

Scan enable
-----------

The bank's functional SDC timed ``scan_en`` as a data input with a 730 ps
budget, while the top held it low by case analysis in ``func`` and high in
``shift``, so the top timed the enable's transitions in neither mode. The
requirements have no at-speed capture mode, and the tester changes the enable
at the shift clock. Both levels now hold the enable low in ``func`` and leave
it free in ``shift`` as an input with the scan ports' 3 ns budget (the
specification, section Modes and scan). The flow frees it for electrical
repair and for the hold repair after the clock tree, as at the top.

The two -1.61 ps paths into the store-entry scan enables are therefore gone
from ``func``. The same trees are judged in ``shift``::

    slack setup/shift/SS pass 6.485 ns (at least 0), scan_en to u_store_buffer.entry_data[1740]$_DFF_P_/SE

Slew on long nets
-----------------

The seven slew misses at SS were nets that global route placed within its 30%
margin. We fitted wire resistance and capacitance per layer to the sign-off
extraction of the routed bank of abadb78 (scripts/fit_layer_rc.py: 2,220
nets of 20 um or more, least squares on their routed length per layer)::

    M3: 37945 um routed, fit 5.4812e-02 kohm/um 1.6616e-01 fF/um
    M4: 44174 um routed, fit 2.7984e-02 kohm/um 2.2020e-01 fF/um

The platform's figures are 3.63e-02 and 2.03e-02 kohm/um for M3 and M4, and
1.89e-01 fF/um for M4, so long nets on M3 and M4 were 40 to 50% more
resistive than the flow assumed. The flow's layer table now takes the larger
of the fit and the platform's figure (setup.tcl ``layer_rc``). With it, the
first repair at global route found 163 slew violations instead of 93 and
inserted 250 buffers. We also tried a second electrical repair after the
final global route; its incremental re-route ran for over 20 minutes without
finishing and was stopped, so the final route's limits are only reported.
That report showed 3 pins over 320 ps (worst 351.5 ps). After detailed route
no pin is over the limit, the worst being 316.1 ps at ``_15853_/A2``.

SRAM supply landings
--------------------

The SRAMs' M4 supply bars are 96 nm tall, and the grid's V4 landings on them
were as tall as the bars, an even multiple of 24 nm that M4.W.3 forbids. The
floorplan now draws each such via with one row of cuts in a 72 nm landing
inside the bar::

    [INFO FLW-0068] via4_5_216_96_2_1_250_58: M4 landing 0.096 um made 0.072 um

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - abadb78
     - this build
   * - setup, func SS
     - -1.61 ps (scan enable)
     - +126.0 ps (``store_valid`` to a clock gate enable)
   * - hold, worst corner
     - +2.3 ps
     - +9.5 ps at FF (a scan input)
   * - slew at SS
     - 7 pins over, worst 420.9 ps
     - none over, worst 316.1 ps
   * - clock slew at TT
     - met
     - 49.5 ps
   * - IR drop
     - 0.44%
     - 0.43% VSS, 0.33% VDD
   * - utilization at placement
     - 45.9% (abb7cfd)
     - 48.9% (the floorplan check's placement figure)
   * - DRC, LVS, equivalence, gate-level 24 of 24
     - pass
     - pass
   * - router markers
     - 0 in 14 passes
     - 0 after 12 passes

Every check passed. The verdict was SIGNOFF FAIL only because the pending
rows of the old setup and slew misses had nothing left to fail, and because
the figures differed from runs/signoff.csv, which only a ``--record`` run
rewrites. Both rows are removed.

Not checked here: the bank's eco stage with repairs on, and the bank in flat
timing with the top of this session.

Sign-off with the figures recorded
----------------------------------

``make signoff-vlu_bank THREADS=6`` then ran the whole sign-off on the same
databases with ``--record`` (at commit 04d4f01, whose changes since 5b08cf7
touch neither the bank's flow nor its configuration) and the floorplan
check::

    SIGNOFF PASS vlu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_floorplan vlu_bank: 0 failed, 0 skipped

The figures are those of the table above, and they now stand in
runs/signoff.csv. ``signoff run signoff/vlu_bank.toml --release`` on the same
databases::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vlu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant check passed with two survivors of the design's own bench noted
(``store_valid`` and ``store_be[10]`` in ``entering_hit``, which the
bank-level bench kills) and one control survivor (``rst_n_q`` stuck at 1).

First ECO runs on the routed top
================================

Both ECOs were run as scripts on a copy of the routed stepping-A top
(``build/vlu/6_final.odb`` written at 02:03 by the make flow, with its bank
views and GDS), taken when HEAD was ad225d9. The scripts were the working
copy on top of HEAD 763285b: ``flow/lib/eco_cones.py``,
``flow/lib/eco_keep.tcl``, ``flow/lib/eco_patch.tcl`` and ``eco/rules.mk``,
none of them committed yet. The flow ran at 4 threads.

Each ECO synthesizes its patched copy of the RTL with the top's synthesis
script, which gives the reference netlist for equivalence. Two analysis
netlists keep every wire of the changed instances (``u_arbiter``, and
``u_regs`` for ECO B) in the RTL before and after the ECO. The patch tool
simulates the routed netlist and the new ones on the same random values at
registers, ports and bank outputs. A routed net that carries a changed RTL
signal is re-driven with its new function, further nets are re-driven where
one net of either new netlist, or the net's own value gated with one RTL
signal, rights the endpoints behind it, and the endpoints still wrong get the
new netlist's cone. The physical stage places the gates on spare cells of the
same kind within 30 um, or adds them, puts new registers on spare flops,
removes the gates left without readers, legalizes with every other cell
locked and routes only the changed nets through ``eco_route`` and
``eco_clean``.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flip-flops
   * - Stepping A (equal to ``build/vlu/1_synth.v``)
     - 24,138
     - 7,861
   * - ECO A copy
     - 24,326
     - 7,862
   * - Stepping B copy
     - 24,349
     - 7,866

ECO A
-----

The first patch (the tool as it stood before the fixes below) changed 189
register inputs and both ready outputs. The routed netlist carries
``claim0`` and a few later signals as nets, but not ``win[0]``,
``win1_other``, ``issue_pipe[1]`` or ``issue0_leave``, whose logic synthesis
folded into the gates behind them. The patch therefore rebuilt much of the
grant logic::

   [INFO FLW-0082] eco: 964 gates (100 on spares), 0 spare flops, 534 dead cells removed
   [INFO FLW-0083] eco: 864 cells added, 0 moved, 534 removed, 864 added or moved
   [INFO FLW-0084] eco: 1558 nets to route
   [INFO DRT-0199]   Number of violations = 3608.  (then 273, 155, 6, 0)
   [INFO DRT-0267] cpu time = 03:41:12, elapsed time = 00:57:30

The incremental route converged to zero markers in five passes. Timing did
not hold: the added gates sit at the mean of their nets with no buffering
or sizing.

.. list-table::
   :header-rows: 1

   * - Setup slack at SS (ps)
     - Stepping A, ``make signoff`` of abadb78
     - ECO A, extracted in the stage
   * - Worst of the top
     - -64.7
     - -1,466.1 (``u_arbiter.pair_row_change[1]``)
   * - Ready (``req0_ready``)
     - +179.2
     - -183.4
   * - Grant (``bank_load_valid*`` only)
     - +221.7 (whole group)
     - +63.1
   * - W capture (``u_arbiter.replay_claim[0]``)
     - +142.2
     - -1,333.5

``signoff run signoff/vlu_eco_a.toml --only equiv,frozen,goals`` on that
database, with its paths given by ``-D eco=... -D start=...``::

   FAIL  frozen       5 of 6 items passed
           fail placement: 534 changes: _29542_ (removed), ...
   FAIL  equiv        4 of 6 items passed
           fail outputs: 2 of 591 outputs differ from the synthesised netlist: req0_ready, req1_ready
           fail registers: 545 of 7885 registers' next states differ ...
           note: 2 registers of the synthesised netlist have no partner:
                 u_arbiter.pair_row_change[4], u_arbiter.pair_row_change[6]
   FAIL  goals        fail eco_cells_added_or_moved: 864 (at most 200)

The frozen ports, pins, pin order, outline and clock tree passed.

Cause and fix
~~~~~~~~~~~~~

Two causes were found. First, synthesis merges registers with the same next
state, and it merged different bits of ``pair_row_change`` in the two runs
(stepping A has no bit 4 or 6, the ECO A netlist no bit 2), although bits 0,
4, 6 and 10 share one next state in both. The tool had matched bits 4 and 6
to a routed bit of that next state, but equivalence pairs registers by name
and finds no partner among equal bits. The tool now keeps the new netlist's
register names, so such a register goes on a spare flop, and the stage
renames the spare flop to the register's name. A patch applied with that
before routing (808 gates, 2 spare flops, 723 cells added) left every
register with a partner, but equivalence still failed on both readies and
494 registers.

Second, the patch matches functions by simulation on 12,288 random values,
and a re-driven net is accepted where the sampled values allow it. The
patched netlist, simulated again with another seed, was wrong at 30
endpoints. The tool now checks the patch on fresh values before it writes
it, and refuses ECO A's patch::

   eco_cones: on fresh values the patched netlist is wrong at 31 endpoints:
     event_conflict$_SDFF_PN0_/D, new:u_arbiter.pair_row_change\[4\]$_DFF_P_, ...

Four times as many values (49,152, 8 minutes instead of 45 seconds) left
the same count of 31, so more values alone do not mend it. The next step is
to prove each accepted match, or to rebuild the patch from the frozen
netlist's own structure, before the stage runs again.

ECO B
-----

``make eco-b-gds`` ran in a scratch build folder (``eco_dir``), with ECO A's
routed database above as its start (the tool as it stood then, before the
renaming and the fresh-value check). The patch took the four new registers
onto spare flops on existing clock leaves and scan chains::

   [INFO FLW-0081] eco: chicken\[3\]$_DFF_P_ in spare flop spare_arbiter_0_flop
   [INFO FLW-0081] eco: u_arbiter.serial_halves$_DFF_P_ in spare flop spare_arbiter_1_flop
   [INFO FLW-0081] eco: u_regs.ctrl\[3\]$_SDFFE_PN0P_ in spare flop spare_regs_0_flop_axi
   [INFO FLW-0081] eco: u_regs.data_ctrl\[3\]$_DFFE_PP_ in spare flop spare_regs_2_flop_axi
   [INFO FLW-0082] eco: 275 gates (23 on spares), 4 spare flops, 158 dead cells removed
   [INFO FLW-0083] eco: 252 cells added, 0 moved, 158 removed, 252 added or moved
   [INFO FLW-0084] eco: 658 nets to route
   [INFO DRT-0199]   Number of violations = 3512.  (first pass, 30 min)

The route was stopped in its second pass for lack of time, so ECO B has no
routed database, GDS or timing. The checks ran on the patched database
before routing (``5_eco_placed.odb``)::

   FAIL  frozen       5 of 7 items passed
           fail placement: 158 changes: _29424_ (removed), ...
           fail listed: 7 frozen.except names that match no change: spare_arbiter_*_flop, ...
   FAIL  equiv        4 of 6 items passed
           fail outputs: 2 of 591 outputs differ from the synthesised netlist: req0_ready, req1_ready
           fail registers: 585 of 7884 registers' next states differ ...
           note: 2 registers of the synthesised netlist have no partner:
                 u_arbiter.pair_row_change[6], u_arbiter.pair_row_change[8]
   FAIL  goals        fail eco_cells_added_or_moved: 252 (at most 200)

Equivalence paired the four new registers with their spare flops by function
although the flops kept their spare names, and the clock tree passed with
them on their leaves. The ``except`` names fail because that database holds
no renamed flop. The equivalence misses come from ECO A's start and from
the same kind of merge in the stepping-B netlist.

Not met and not checked
-----------------------

* Equivalence fails for both ECOs, and the tool now refuses ECO A's patch,
  so ``make eco-b-gds`` stops at ECO A's patch.
* Both ECOs add more than 200 cells (864 and 252).
* The frozen placement fails on the removed gates. No ``except`` entry was
  written for them, since the patch that removes them is not final. The
  ``except`` entries for renamed spare flops were not run against a
  database that has them.
* Setup at SS fails by up to 1.47 ns after ECO A. No hold, slew or other
  corner was judged, and ECO B was not timed.
* ECO B's route did not finish.
* ECO A's GDS was streamed as the GDS rule does it (130.6 MB, with the
  bank's own layout merged), but neither ECO's layout was checked by DRC or
  LVS, and no bench ran on the ECO netlists.

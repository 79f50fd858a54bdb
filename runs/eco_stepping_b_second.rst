ECO A patch, second attempt: proven equivalence
================================================

The first patch tool matched nets by random simulation, and its ECO A patch
(808 gates after its fixes) was wrong at 31 endpoints on fresh values
(runs/eco_stepping_b_first.rst). The second tool, flow/lib/eco_rectify.py,
keeps the first tool's netlist reader and simulation, and writes a patch only
once a SAT solver (python-sat) proves every endpoint of the patched netlist
equal to the synthesized patched RTL, with the scan enable held low. It ran
through the ECO rules (``eco_dir`` and ``eco_start`` pointed at a scratch
folder) on a copy of the routed stepping-A top of the a03cb8a build, at two
threads, about 90 s a run.

Method
------

* Registers are paired by name. The two new registers without a partner
  (``pair_row_change[4]`` and ``[6]``) are paired with a register whose next
  state simulates the same, and the proof covers that pairing.
* Cut points are routed nets that carry a changed ``u_arbiter`` signal or
  its complement (among them ``claim0[6]``, ``claim0[7]``, ``replay_upper``,
  which equals ``win[0]``, ``replay_capture`` and ``replay_claim_next[0]``).
  Random simulation drops the cuts that are not needed.
* Patch logic reuses a routed net only where the solver proves it equal.
* Endpoints still unproven are rebuilt from the new netlist, and the whole
  proof runs again.

Results
-------

The proof fails on a bad input, the routed netlist without a patch::

    eco_rectify: proof: 10325 internal nets proven equal, 12848 of 13095 endpoints proven equal, 247 not proven (0 queries undecided)

Random simulation sees only 183 of those 247 endpoints differ, which is why
the first tool's matching passed patches that equivalence then failed.

.. list-table::
   :header-rows: 1

   * - Run
     - Gates
     - Proof
   * - first tool (runs/eco_stepping_b_first.rst)
     - 964, then 808
     - failed, 31 endpoints wrong on fresh values
   * - second tool, first pass
     - 941
     - 77 endpoints not proven
   * - second tool, final patch
     - 1,605
     - 13,095 of 13,095 endpoints proven equal

::

    eco_rectify: patch: 27 re-driven nets, 119 reconnected endpoints, 1605 gates, 788 routed nets read
    eco_rectify: proof: 10564 internal nets proven equal, 13095 of 13095 endpoints proven equal, 0 not proven (0 queries undecided)

Cause of the size
-----------------

The routed netlist has no net for ``win1_other``, ``issue_pipe[1]``,
``issue0_leave``, ``issue1_leave``, ``claim1`` or ``lost1``, since synthesis
folded them into the gates behind them. The 119 endpoints behind them
(``bank_load_*``, ``candidate*_need``, ``pair_need``, the readies and the
arbiter's clock-gate enables) are rebuilt whole from the new netlist, and the
re-driven ``pair_row_change_next`` nets are rebuilt from logic downstream of
the cuts, so little of it is reused.

Not done
--------

* The 200-cell goal is missed (1,605 gates). The patch was not placed or
  routed, and neither ``eco_patch.tcl`` nor the sign-off of ECO A ran on it.
* Two ways to a smaller patch were not tried: re-driving routed nets whose
  function after the cuts is proven equal to a net of the new netlist,
  instead of rebuilding the 119 endpoints, and choosing the cuts with the
  solver rather than by simulation.
* ECO B was not run with the new tool.

ECO A patch, third attempt: functions of routed nets
====================================================

The second patch tool rebuilt 119 endpoints whole from the new netlist, since
synthesis had folded ``win1_other``, ``issue_pipe[1]``, ``issue0_leave``,
``issue1_leave``, ``claim1`` and ``lost1`` into the gates behind them
(runs/eco_stepping_b_second.rst). The third attempt keeps the command line,
the register pairing, the patch file and the proof of ``eco_rectify.py``, and
replaces the way the patch is found. Each change is now written as a new
function of nets that the start netlist already has, the changed net's own old
value among them, and the solver proves that those nets suffice before the
function is derived.

The run used a clock-tree database of the top, not a routed one: a build
with the placement settings of commit ea35145 and the clock stage of commit
5ee2403 (``4_cts.odb``, copied to the start folder as ``6_final.odb``, with
``6_final.v`` written from it by ``write_verilog``). The routed netlist differs from it
by repair and hold buffers and by sizing. The tool ran through the ECO rules
with ``eco_dir`` and ``eco_start`` pointed at a scratch folder, with two
threads, in 13 minutes including the synthesis of the reference and the two
analysis netlists.

Method
------

* Registers are paired by name, and the two new registers without a partner
  (``pair_row_change[4]`` and ``[6]``) by the function of their inputs, as
  before.
* Cuts. Routed nets that carry a changed ``u_arbiter`` signal, or its
  complement, are cut candidates, and simulation drops the ones that the
  endpoints do not need (27 of 146 kept). Each cut is then written as a
  function of routed nets outside the fan-out of every other cut.
* Support. A two-copy query asks for two inputs on opposite sides of the
  target that agree on every net of the support. Each pair found must be told
  apart by some support net, and the support is the greedy cover of all pairs
  found, with the target's own old value as the first candidate. Candidates
  are routed nets that carry a named wire of the changed instance, the nets
  nearest to the target and its endpoints, and the nets in front of most wrong
  endpoints.
* Function. Cubes over the support are grown by the solver from one input at
  a time until they would meet the other side, so patterns that no input gives
  are don't-cares. All functions are mapped together by yosys and abc onto the
  LVT cells of the kit, with the top synthesis list of cells not to use, so
  that abc shares their common terms.
* Shared signals. Changed signals that two or more other changed signals
  read, and that no routed net carries (29 in this run, among them
  ``replay_upper``, ``win[1]``, ``issue_pipe[0]``, ``issue0_leave``,
  ``claim1[2]`` and ``claim1[3]``), are built once from the analysis netlist, reusing every routed net
  that the solver proves equal, and are candidates for all later functions.
* Points. A routed net in front of wrong endpoints is re-driven if one new
  function rights every endpoint behind it (simulation first, then the
  solver). The endpoints left each get a function of their own, and an
  endpoint whose function needs more than 24 nets, or whose support search
  does not settle within 60 pairs, is rebuilt from the new netlist with proven
  reuse, sharing gates with the other rebuilt endpoints.
* The whole patched netlist is proven against the new one at every endpoint,
  as before. Endpoints that only the solver sees wrong are fed back, and the
  search runs once more.

Results
-------

The proof fails on a bad input, the start netlist without a patch
(``--no-patch``)::

    eco_rectify: proof: 10261 internal nets proven equal, 12848 of 13095 endpoints proven equal, 247 not proven (0 queries undecided)
    eco_rectify: the patched netlist is not proven equal at 247 endpoints

The patch through ``make eco_dir=... eco_start=... .../a/patch.tcl``::

    eco_rectify: 146 nets carry a changed signal, 27 cuts kept, 45 endpoints wrong after them on random values
    eco_rectify:   re-drive _17106_ (0 wrong of 0 endpoints) from old, _02953_, u_arbiter.replay_claim\[1\], _16704_: ~((~s0) | (~s1 & s2 & ~s3))
    eco_rectify:   built u_arbiter.replay_upper as eco_a_r22 with 22 gates
    eco_rectify:   reconnect bank_load_row\[40\]$_DFF_P_/D (1 wrong of 1 endpoints) from old, _16984_, _02948_, u_arbiter.replay_claim\[1\], _16697_: (s0 & ~s3) | (s0 & s4) | (s0 & s2) | (~s1 & ~s2 & s3 & ~s4)
    eco_rectify: patch: 8 re-driven nets, 13 reconnected endpoints, 21 functions, 54 gates, 74 endpoints left
    eco_rectify: proof: 10628 internal nets proven equal, 12987 of 13095 endpoints proven equal, 108 not proven (0 queries undecided)
    eco_rectify: patch: 8 re-driven nets, 13 reconnected endpoints, 21 functions, 54 gates, 106 endpoints left
    eco_rectify: proof: 11457 internal nets proven equal, 13095 of 13095 endpoints proven equal, 0 not proven (0 queries undecided)
    eco_rectify: 183 changed endpoints, 8 re-driven nets, 119 reconnected endpoints, 21 functions (0 shared), 1059 gates (...), 45 routed nets read, proven

The eight ``claim0`` cuts came out as intended: the old value gated by
``replay_claim[1]``, the bank's ``candidate1_need`` and its ``split``, four
inputs and one or two gates each.

.. list-table::
   :header-rows: 1

   * - Run
     - Start netlist
     - Gates
     - Proof
   * - first tool (runs/eco_stepping_b_first.rst)
     - routed top of the ad225d9 build
     - 964, then 808
     - failed, 31 endpoints wrong on fresh values
   * - second tool (runs/eco_stepping_b_second.rst)
     - routed top of the a03cb8a build
     - 1,605
     - 13,095 of 13,095 endpoints proven equal
   * - second tool, on this start netlist
     - clock-tree database of the current build
     - none
     - stopped: ``u_arbiter.candidate1_need\[5\]$_DFF_P_/QN of the new netlist has no routed equal``
   * - third tool
     - clock-tree database of the current build
     - 1,059
     - 13,095 of 13,095 endpoints proven equal

Cause of the size
-----------------

The functions of routed nets make 54 gates: the eight ``claim0`` cuts and 13
``bank_load_row`` and ``bank_load_rotate`` endpoints of bank 5. The other
1,005 gates are rebuilt logic. About 140 of them build the shared signals,
where ``replay_upper`` (22 gates), ``replay_claim_next[1]`` (23) and
``pair_row_next`` (22) cost most, because no routed net carries
``pair_clash`` or its per-bank terms. The rest rebuild 106 endpoints
(``candidate0_need``, ``candidate1_need``, ``pair_need``,
``pair_row_change``, ``bank_load_valid``, ``credit_count``, ``pipe_valid``,
the readies and others) whose new function needs more than 24 routed nets, or
whose support search did not settle within 60 pairs. The search for single
routed nets that right a whole fan-out found none, since every net in front of
several wrong endpoints also feeds endpoints that need a different change.

The 200-cell goal is missed by a factor of five. The method reaches small
corrections only where a routed net carries the change or its inputs, which in
this netlist holds for ``claim0`` alone.

Not done
--------

* The run used the clock-tree database, not the routed one. The routed
  netlist's buffers and sizing were not tried.
* The patch was not placed or routed, and neither ``eco_patch.tcl`` nor the
  sign-off of ECO A ran on it.
* ECO B was not run. Its patch starts from ECO A's physical database
  (``$(eco_dir)/a/6_final.odb``), which only ``eco_patch.tcl`` on a routed
  start can make.
* The support search for the endpoints that were rebuilt was not tuned (the
  pair limit, the candidate pool, the order of candidates). An unsatisfiable
  core over the whole pool, tried in a run that was stopped after its first
  round, rebuilt the same endpoints.
* ``routed nets read`` in the summary counts the inputs of the functions only,
  not the routed nets that the rebuilt logic reads.
* The tool's list of cells not to use is a copy of the top's list in its
  setup, so the two must be kept alike by hand. Patch functions are mapped
  onto LVT cells only, and the tool now calls Yosys.
* A run takes about 13 minutes at two threads, against 90 s for the second
  tool.

ECO A: starvation of a waiting half on stepping A
===================================================

The bench patch of ECO A adds a directed case to the runs ``split`` and
``regs`` (and alone as ``+test=starve``). A 512-bit load splits in its first
cycle, because a fill at its edge takes the upper half's last bank, and its
upper half waits in W on pipe 1. A steady stream of 150 port-0 256-bit loads
then goes to another row of W's bank (four variants: W's last bank, the
shared bank, both, and other banks under ``single_issue``). With ECO A, W wins
the next conflict, so its result must launch at most 6 + 1 edges after the
load's edge, and CONFLICTS must move by exactly 2.

We built the bench with the sign-off command's own Verilator command and ran
it against the frozen stepping-A RTL and against the RTL with ECO A applied
(``eco/a_rtl.patch``, made by ``make eco-a``).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=starve``
     - ``+test=split``
     - ``+test=regs``
   * - stepping A
     - fails: the waiting half issued 151 cycles after the lower half, bound 1 (every variant)
     - fails the same way
     - fails: the stream waited 0 cycles and CONFLICTS moved by 301
   * - stepping A with ECO A
     - passes
     - passes
     - passes

The tool's lines on stepping A::

    error: waiting half issued 151 cycles after the lower half, bound 1, against a port-0 stream of kind 0
    BENCH FAIL starve: 1 error(s)

The wait on stepping A ends only when the stream ends, as the specification
(section Arbitration and ordering) expects of stepping A, so the case is the
reason for ECO A and stays in stepping B's bench as a passing run. On the
patched RTL the sign-off bench of ECO A and of stepping B passes all 12 listed
runs, and their mutants are 30 of 30 and 20 of 20 (``signoff run --only
design,bench,mutants`` on ``signoff/vlu_eco_a.toml`` and ``signoff/vlu_b.toml``,
commit 5b08cf7 files). Coverage of stepping B's RTL is 601 of 601 lines and
250 of 250 branches.

Not run here: the case on a netlist of either stepping.

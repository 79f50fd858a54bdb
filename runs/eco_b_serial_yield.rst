ECO B: forced commits and fills beside serial halves
=====================================================

With ``serial_halves`` set, the first ECO B patch reserved the upper half's
banks whenever a serial lower half issued. The reservation cleared
``commit_forced`` in the lower half's cycle and masked the forced commits and
the fill of the next cycle, whatever was due on those banks. A stream of
serial 512-bit loads renews it every other cycle, so a bank that every upper
half needs never committed. Its fill waited for the whole stream, and once its
buffer was full, the store register held a store for it and every other store
waited too.

The fix lets the lower half issue only when no forced commit is granted on
its upper half's banks and the fill takes none of them (``serial_yield`` in
``win[0]``). The reservation then masks only ordinary commits in the lower
half's cycle, and in the next cycle it delays only a forced commit or fill
that became due in the lower half's cycle. The stepping-A assertions on
forced commits and ``fill_clear`` keep only the one-cycle exemption. Two new
assertions check that a reservation never meets a granted forced commit or
fill and that nothing due is held off two cycles in a row; both fire on the
first patch.

The bench
---------

Stepping B's bench adds ``serial_yield_cases`` to its ``split`` run. Every
load is a 512-bit load on port 0 at way 1, next_way 2, offset 8, whose upper
half needs bank 2 through (set + 1, half 0). Each case runs with CTRL 0 and
with CTRL 0x8, and the bound is the wait with the bit clear plus one cycle
for each forced commit or fill on the upper half's banks.

.. list-table::
   :header-rows: 1

   * - Case
     - Bit clear
     - First patch
     - Fixed patch
     - Bound
   * - one load beside a store and a fill to bank 2: fill wait (cycles)
     - 2
     - 4
     - 3
     - 3
   * - one load: CONFLICTS moves by
     - 3
     - 0
     - 1
     - exactly 1 with the bit set
   * - 400-cycle stream, two stores and a fill to bank 2: fill wait
     - 4
     - 386 and 385
     - 6 and 7
     - 7
   * - 400-cycle stream, 8 stores to bank 2 and 20 to banks 1 and 3: stores
       taken during the stream
     - 28
     - 8
     - 28
     - 28
   * - the same: cycles with ``st_ready`` low
     - 8
     - 379 and 378
     - 9 and 8
     - 12

Two figures are given where the case runs at two phases of the writes
against the stream. The existing latency check of ``serial_probe`` now
expects one edge more under pressures 2 and 4, where a commit forced on
bank 0 is granted in the load's first cycle and the lower half gives way to
it.

The bench's lines on the first patch::

    error: fill beside a wide load waited 4 cycles with serial_halves set, 2 clear, bound 3
    error: fill behind 2 forced commits beside a wide stream waited 386 cycles with serial_halves set, 4 clear, bound 7, shift 0
    error: 8 of 28 stores taken during a wide stream with serial_halves set, 28 clear, shift 0
    error: st_ready low 379 cycles beside a wide stream with serial_halves set, 8 clear, bound 12, shift 0
    BENCH FAIL split: 14 error(s)

On the fixed patch (commit 3d65826), ``signoff run --only
design,bench,mutants,coverage`` on ``signoff/vlu_b.toml`` passes: 16 of 16
bench items, mutants 100% (all and control), 100% of lines and branches.
A synthesis of the arbiter alone put the new condition at 4 to 8 cells.

Not run: the cases on a netlist of stepping B, which waits for ECO B's
layout, and the drain bound of the specification's section Split pairs,
which was not derived again for ``serial_halves``.

Design review
=============

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan and worked concrete cases through it.
The first review also found sound the bank mapping at every offset (including
set 127 at offset 40), read combining, the set wrap, the resets and clock
domains, the distribution and steering cycles, the latency, the throughput,
the channel width, the trunk tracks and the IR split. Rows DR-1 to DR-10 come
from the first review and SR-1 to SR-5 from the second. MC-1 was found by the
model check of the ordering rules, which changed one rule. Each row stays open
until its test or run passes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - A store to half-line X waits for a free entry in a full buffer. A load
       to X accepted one edge later issues before the store reaches its
       entry and returns the old bytes. The same happens when both are
       accepted at the same edge.
     - high
     - The A-stage match includes the store entering in that cycle, and a
       load is blocked while an older store to its half-line is still at the
       store input.
     - bench run ``test=order``, Murphi model ``issue.m``
     - closed: ``test=order`` passes, ``issue.m`` passes
   * - DR-2
     - With a ready for each result port, the receiver can take the lower
       half alone, or one half bypasses an empty queue while the other
       queues, so the halves of a 512-bit load leave apart.
     - high
     - One ``res_ready`` for both ports, and the queue holds a 512-bit
       result as one row.
     - bench run ``test=backpressure``
     - closed: ``test=backpressure`` passes
   * - DR-3
     - The upper half of a split pair replays on pipe 1 while port 0 issues a
       256-bit load on pipe 0. Five cycles later the released lower half and
       the new load both need ``res0``.
     - high
     - In a cycle in which W issues, the other pipe issues nothing new.
     - bench run ``test=split``
     - closed: ``test=split`` passes
   * - DR-4
     - Two stores to X are followed by a fill of X. The first store commits
       before the fill and the second after it, so the final bytes depend on
       unrelated traffic.
     - medium
     - Fills are ordered by acceptance. A fill waits until all older stores
       to its bank have committed, later stores wait for the fill, and the
       same-edge order is fill, store, loads.
     - bench run ``test=order``, Murphi model ``issue.m``
     - closed: ``test=order`` passes, ``issue.m`` passes
   * - DR-5
     - A fill of the half-line shared by a split pair writes before the
       waiting half reads it, and the two halves return different versions
       of the line.
     - medium
     - A fill waits until all older loads that need its half-line have
       issued.
     - bench run ``test=order``, Murphi models ``messages.m`` and
       ``issue.m``
     - closed: ``test=order`` passes, ``issue.m`` passes
   * - DR-6
     - With ECO B set, a load at set 127, offset 8 issues its lower half
       while an ordinary commit starts in bank 0. The commit's write holds
       bank 0 in the next cycle, so the upper half can't follow at once.
     - medium
     - ECO B reserves the upper half's banks. No commit starts on them in the
       lower half's cycle, and fills and forced commits yield in the next.
     - stepping-B bench run ``test=split`` with ``serial_halves`` set and
       commits and fills pending
     - closed on the RTL: stepping B's ``test=split`` (and ``test=serial``)
       passes, with the upper half exactly one cycle after the lower half
       under buffered stores, fills, a full buffer and ``drain_stores``
       (runs/eco_a_starvation.rst, commit 5b08cf7); the netlist run belongs
       with stepping B's sign-off
   * - DR-7
     - 2,800 um² of cells and 2,809 um² of SRAM in a 155 x 86 um core is 42%
       utilization, not 47%.
     - medium
     - The core is derived from the synthesized cell area as
       (cells + 2,809 um²) / 0.47 at 1.8:1, which gives about 147 x 82 um
       for the estimate.
     - floorplan check script
     - closed: the check passes on the placed bank (48.7%, 1.79:1)
   * - DR-8
     - The planned bank content counts to 9,000 to 13,000 cells against the
       estimate of 20,000, and 4 to 7 store entries can't close the gap. The
       top may exceed 18,000.
     - medium
     - The cells are counted at the first synthesis and ``STORE_ENTRIES`` is
       set nearest the estimate. A remaining gap is recorded in the
       specification with its cause. No logic is added or removed for size.
     - first synthesis record in the run records
     - closed: recorded in the run records, size corrected in the specification
   * - DR-9
     - The SRAM has a typical view only, and at SS it is about 290 to 320 ps
       from clock to output. With 800 ps for merge and rotate, cycle R misses
       by 31 to 63 ps.
     - medium
     - The SDC derates the SRAM arcs late by 1.45 at SS and early by the
       kit's TT-to-FF ratio at FF. Merge, rotate and wire get about 700 ps,
       and SRAM-path figures are marked as estimates.
     - slow-corner timing report of ``vlu_bank`` in its sign-off run
     - closed: in the bank's first whole sign-off run every setup endpoint
       at SS met with the derate, the SRAM read paths included, except
       three scan-enable gating checks (-1.5 ps); SRAM figures are estimates
   * - DR-10
     - The 731 ps ready budget loses about 23 ps to the launch clock's
       derate, and each ECO adds gate levels of 47 to 77 ps with the clock
       frozen and the port budget unchanged.
     - medium
     - Stepping A closes the ready, grant and W-capture paths with at least
       120 ps of slack. Spare cells sit within about 20 um, and the chicken
       bits are registered again beside the arbiter.
     - ready-path slack script (``make ready-reserve``) on stepping A,
       stepping-B sign-off run
     - open for stepping B: on the stepping-A top of ``make signoff``
       (abadb78) ready +179.2 ps, grant +221.7 ps and W capture +142.2 ps,
       all at least 120 ps, since the flow's repairs now keep the reserve on
       the ready outputs; the stepping-B run is still to come
   * - SR-1
     - A load to X waits while loads to another row win its bank. A later
       store to X enters the store buffer, and when the load issues the row
       match selects that store, so the load returns bytes stored after it.
     - high
     - A store stays at the store input while an older pending load needs
       its half-line.
     - bench run ``test=order``, Murphi model ``issue.m``
     - closed: ``test=order`` passes, ``issue.m`` passes
   * - SR-2
     - A load to X loses its bank, a fill of X follows, and then one store
       to X arrives per cycle. Each later store blocks the load, the buffer
       fills, its entries can't commit ahead of the fill, and the fill waits
       for the load. Nothing moves again.
     - high
     - Only stores and fills accepted at or before a load's edge can block
       it.
     - bench run ``test=order`` with the drain bound, Murphi model
       ``issue.m``
     - closed: ``test=order`` passes, ``issue.m`` passes
   * - SR-3
     - A load to X waits in issue register 1 and a fill of X waits for it. A
       later 512-bit load puts its upper half, which needs X, into W. W's
       first claim on pipe 1 keeps the older load from issuing while W waits
       for the fill.
     - high
     - A W that is blocked by an older store or fill gives up its pipe's
       slot for that cycle.
     - bench run ``test=order``, Murphi model ``issue.m``
     - closed: ``test=order`` passes, ``issue.m`` passes
   * - SR-4
     - With ECO B set, the upper half issues in the next cycle without being
       in W, so a new port-0 load issues beside it and meets the released
       lower half on ``res0``. A new load to its bank can also beat it.
     - high
     - Planned ECO B moves the upper half into W as the lower half issues
       and starts no commit on its banks in that cycle. W then wins by ECO A
       and the other pipe stays idle.
     - stepping-B bench run ``test=split`` with ``serial_halves`` set
     - closed on the RTL: stepping B's ``test=split`` passes, with no new
       port-0 load launching beside the released lower half and every result
       in order (commit 5b08cf7); the netlist run belongs with stepping B's
       sign-off
   * - SR-5
     - The top's IR run loads the M8 and M9 mesh only with the top-level
       cells, because the bank abstract states no current. The top can then
       pass 2.2% on a grid too weak for 112 mW of SRAM and the bank cells.
     - high
     - The top-level sign-off configuration loads each bank instance with
       the measured total power of a bank, and the IR report must show it.
     - static IR report of the top-level sign-off run
     - closed: in the top's sign-off run of ``make signoff`` (abadb78) the
       eight banks count 207.7 mW of the 224.2 mW, each at its own run's
       figure, and the worst drop is 1.39% (limit 2.2%); the bank reads
       0.44%. The earlier 6.43% VSS drop came from a channel rail without a
       via, fixed in the floorplan (runs/top_route_converged.rst)
   * - MC-1
     - Found by the issue model. A port-1 load B waits in issue register 1,
       older than a fill and a store to its half-line. A younger 512-bit load
       C in issue register 0 has both halves blocked by that fill and store,
       yet issue register 1 waits behind C, so B never issues and the fill and
       store wait for B.
     - high
     - Issue register 1 waits only in a cycle in which the 512-bit load in
       issue register 0 can issue (W empty and at least one half not
       blocked).
     - ``issue.m`` (the rule as first written deadlocks, the fixed rule
       passes), the random mix in ``test=random``
     - closed: both pass

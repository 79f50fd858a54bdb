Bank sign-off with the rail-via end-caps
========================================

The bank's routed database of the first whole sign-off run was finished again
with the finish stage of commit d2f41c0, which widens the M2 landing of the
grid's V1 arrays from 5 to 6 nm. The eco stage was passed by hand, and its
repairs are off in the committed flow, so the stage adds nothing. The GDS was
streamed again, and the whole ``signoff run`` on ``vlu_bank`` ran at 7 cores
with ``--record``.

All 49 V1.S.3 markers were at the outer cut of a rail via array (under an M3
or an M5 strap) beside a V1 on the neighbouring M2 track, 9 nm away along the
rail and 27 nm across it. The deck counts an M2 end-cap on a V1 only beyond
5 nm, and the rail arrays' M2 ended exactly 5 nm past the cut, so both vias
counted as bare and the 30 nm corner rule applied. With 6 nm the pair falls
under V1.S.4 (27 nm), which 28.5 nm meets. Over the whole die the V1 and M2
rules of the deck went from 85 V1.S.3 markers to none, with V1.S.4 and M2
unchanged. In the sign-off windows V1.S.3 is gone:

::

   FAIL  drc          3 of 4 items passed, 787 s
           fail pending/rule/V1.S.3: nothing fails under the pending row vlu_bank:drc:rule/V1.S.3: remove the row
   PASS  gatesim      24 of 24 items passed, 754 s
   SIGNOFF FAIL vlu_bank (not signed off): 23 passed; failed: drc; open: slack, clocks, electrical

The pending row has been removed. The other figures are those of the first
run: setup -1.5 ps at SS on the three scan-enable paths, hold +5.3 ps at FF,
22 slew pins at SS and 14 at FF, a clock slew of 62.2 ps at TT, 25.9 mW and
0.43% IR drop. Gate-level simulation now passes all 24 runs. Mutants are 28
of 30 and 19 of 20, with the survivors in the store buffer's entering-store
forwarding.

The scan shift simulation on the final database passed 4 of 4 chains (803,
803, 803 and 804 flops). The clock report reads 289.3 ps mean insertion and
35.0 ps skew at SS, and 169.8 and 33.5 ps at FF.

Bank ECO on extracted wires, first run
======================================

The eco stage of commit d2f41c0 ran on the bank's routed database of the
first whole sign-off run (runs/bank_signoff_first.rst), at 5 and then 6
threads. Its wires are extracted in a session of their own. An earlier repair
had extracted in the same session and lost most of the routing, because
extraction rewrites the wires that it measures. That is why its detailed
route showed 440,000 markers.

On the SPEF the stage did the following:

* It upsized the leaf driver ``clkbuf_leaf_12_u_store_buffer.g_entry[1].entry_clk``
  from BUFx8 to BUFx12, which took the worst TT clock slew from 62.2 to
  54 ps in a trial on the sign-off parasitics.
* It inserted 23 slew buffers, resized two cells and cloned two.
* It inserted 44 hold buffers.
* It legalized only the new and resized cells.

73 nets lost their wires. The flow's report on the repaired, partly
estimated database read +7.1 ps setup and +10.0 ps hold at SS.

The detailed route did not converge on its own. The first try stopped after
its third pass on DRT-1231 (``fill_data_q[174]$_DFF_P_/SE`` has no access
point), and the stage then routed again without the wires of that pin's net.
The second try held 133 markers from its fourth pass to its 64th. They were
shorts and spacing markers between new nets and unchanged ones, because the
router keeps the wires of the nets that it is not given. One clean-up round
took the wires off the 105 signal nets in those markers. It reached 0 markers
after 9 passes in 73 minutes. The whole stage took about three hours, longer
than the bank's first detailed route.

::

   [INFO DRT-0199]   Number of violations = 133.
   [INFO DRT-0195] Start 64th optimization iteration.
   [INFO FLW-0076] eco: clean-up round 1 routes 105 nets again
   [INFO DRT-0199]   Number of violations = 0.

The clean-up round ran in a second session on the stage's database, with the
same procedure that the stage now calls after its route.

Finish then extracted the result and reported setup at -157.9 ps (TNS
-118,053 ps) and hold at -11.6 ps at SS. The worst paths run from
``scan_en`` through ``input285``, ``wire2625`` and the new clone to the scan
enables of the read-data registers:

::

   13   67.8   21.6   32.7 1111.9 v input285/Y (BUFx16f_ASAP7_75t_L)
    7   40.1   37.9  198.8 1310.7 v wire2625/Y (BUFx24_ASAP7_75t_L)
    8   12.8   47.2  170.3 1481.0 v clone5243/Y (BUFx4_ASAP7_75t_L)
                            -157.9   slack (VIOLATED)

In the SPEF, the resistance summed over the segments of the scan-enable
trunk nets rose from 6.6 to 11.0 kOhm (``net285``) and from 2.8 to
5.8 kOhm (``net2625``). These nets lost their wires when the clone was
connected. Their new routes come from the incremental global route. That
route is not resistance-aware, unlike the flow's first global route, which
keeps this trunk on the upper layers. This cause is read from the SPEF and
the path. No run has tested it yet.

.. list-table::
   :header-rows: 1

   * - Figure (flow reports, SS)
     - Routed, extracted
     - After the ECO, estimated
     - After the ECO, extracted
   * - Setup WNS (ps)
     - -2.6
     - +7.1
     - -157.9
   * - Setup TNS (ps)
     - -9.1
     - 0
     - -118,053
   * - Hold (ps)
     - +5.3
     - +10.0
     - -11.6
   * - Router markers
     - 0
     - n/a
     - 0

The result is not used. The bank's database is the routed one of the first
sign-off run, finished again with the rail-via end-caps. Sign-off was not run
on the ECO result. The eco stage stays in the flow, with its repairs off
unless a level sets ``eco_repair``, and its incremental global route is now
resistance-aware. No level sets it yet, and that change has not been run. A
future run also needs a shorter route than this one.

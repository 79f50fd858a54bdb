Top clock tree: wire model against the routed trunk
===================================================

The top was built at 8 threads by ``make vlu-gds`` against the bank views of
commit 221c7f7 (register latency 280.5 ps at SS, was 277.5 ps), with the
scan-enable constraints of 55b3de7, the fitted layer RC and the 72 nm SRAM
landings of 31979ed, the 320 ps input slew limit in the bank's views, and
the scan-input delay cells of a03cb8a. It was routed to zero markers and
streamed, but not judged by the sign-off command. Its flow reports read
worse than the last signed-off top (abadb78), and the cause is the clock
tree's wire model.

Flow figures of the a03cb8a build
---------------------------------

From the stage reports (SS, ``func``, the flow's own extraction)::

    global_route.rpt   worst slack max -60.5   worst slack min 0.2
    finish.rpt         worst slack max -39.2   worst slack min -62.6
    u_regs.loads_count[3] (clk) to s_axi_rdata[3] (axi_clk), hold -62.6 ps

The hold misses were on the register block's paths from ``clk`` to
``axi_clk``, with the launching register's clock at 681.4 ps and the
capturing one at 879.0 ps. The setup misses were request inputs into
``u_arbiter.issue0_fault_index`` (-39.2 ps, with two HB4 hold cells on the
path) and bank-0 outputs to ``steer_data`` (-26.1 ps, also through two hold
cells).

Cause
-----

The clock stage balances the register groups (regions and clock gates), the
banks against the registers and ``axi_clk`` against ``clk`` on placement
estimates, with the clock wires set to the platform's M5 figures
(0.0193 kohm/um, 0.1716 fF/um). We read the mean arrival of each group in the
routed database with the extracted SPEF and with that estimate
(SS, late, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Extracted
     - Estimate, platform M5
     - Estimate, fitted
   * - all ``clk`` registers of the top
     - 802.8
     - 929.4
     - 790.5
   * - ``axi_clk`` registers
     - 880.0
     - 933.4
     - 896.6
   * - ``u_write_in.u_store_bus_gate``
     - 678.3
     - 917.7
     - 719.5
   * - ``u_arbiter.u_issue0_gate``
     - 736.2
     - 919.5
     - 758.0
   * - ``u_result_queue.g_buffer[3].u_row_gate``
     - 840.3
     - 944.0
     - 802.0
   * - bank clock pins
     - 473.5
     - 539.8
     - 450.8

The estimate put every group within 30 ps of the others, while the extracted
means spread from 678 to 840 ps. The delay cells matched their estimate, but
the trunk's BUFx16f stages took 37 to 39 ps extracted against 50 ps
estimated. The trunk nets' extracted capacitance was 64 to 71% of the
estimate. The delay chain that brought ``axi_clk`` to the estimated ``clk``
mean therefore left it 77 ps after the real one, which is the hold miss on
the register block's crossing paths. The bank lead came out 329.3 ps against
the 389.5 ps target, even with the 64 ps correction of 31979ed.

Fix
---

The 13 two-pin BUFx16f trunk nets of more than 20 um had 0.01535 kohm and
0.1156 fF per um of their pins' span in the extraction. The clock stage now
uses those figures for clock wires (commit 04d4f01). Read on the same routed
tree, the fitted model puts the group means within 41 ps of extraction, the
register mean within 13 ps, and the bank lead 10 ps long (339.7 against
329.3 ps). The bank-lead target therefore adds 10 ps instead of 64 ps.

Rebuild from the clock tree (commit 04d4f01)
--------------------------------------------

``make vlu-gds THREADS=8`` restarted at the clock stage::

    [INFO FLW-0062] clk: registers 751.6 ps, bank clock pins 423.8 ps, bank latency 280.5 ps
    [INFO FLW-0063] mean arrival at the slow corner: clk 699.3 ps, axi_clk 698.0 ps
    [INFO FLW-0079] 7814 delay cells at scan inputs for a hold margin of 45.0 ps

Global route after repair::

    worst slack max -53.2   tns max -1666.5
    worst slack min -76.9   tns min -239.6
    [INFO RSZ-0046] Found 1706 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.

The worst hold paths at global route are request inputs into the arbiter's
issue registers (``req1_offset[5]`` to ``u_arbiter.issue1_line[11]``, -76.9 ps
at SS), whose clock the global-route estimate puts 128 ps after the input's
reference register. The hold cell on that input had been upsized to a
BUFx12f by setup repair. The global-route estimate of the clock wires uses
the layer table, not the clock model, so it does not read the tree as the
clock stage built it. Which of the two the detailed route follows is not
known yet.

Not done
--------

* The detailed route of this build had not finished when these notes were
  written, so there is no extracted or sign-off figure for it.
* The trunk fit uses one route. A second route with the fitted model is the
  check that the model holds.
* The 7,814 scan-input delay cells and the roughly 6,700 hold buffers of the
  a03cb8a build (14,528 cells named ``hold*`` in its netlist) make up most of
  the growth of the top's netlist. We did not sort them by cause in this
  build.

Lintonite-VLU interface
=======================

The unit accepts loads on two request ports, store data and fills on one port
each, and returns load data on two result ports. The data ports use a
valid/ready handshake on ``clk``. A 32-bit AXI4-Lite port on ``axi_clk``
reaches the chicken bits and the event counters. Stepping A is described
here, and section Stepping B lists what the two ECOs change.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Interface
     - Clock
     - Edge
     - Budget in ``func`` (external delay)
   * - Load request 0 and 1
     - ``clk``
     - west
     - inputs 530 ps, ``req0_ready`` and ``req1_ready`` 410 ps
   * - Store data
     - ``clk``
     - west
     - inputs 590 ps, ``st_ready`` 410 ps
   * - Fill
     - ``clk``
     - west
     - inputs 590 ps, ``fill_ready`` 410 ps
   * - Result 0 and 1
     - ``clk``
     - east
     - outputs 470 ps, ``res_ready`` 530 ps
   * - AXI4-Lite
     - ``axi_clk``
     - north
     - 1,180 ps in each direction
   * - Clocks and resets
     - their clocks
     - north
     - resets 530 ps
   * - Scan
     - both clocks
     - north
     - 3 ns in each direction in ``shift``, where ``scan_en`` is free; ``func`` holds ``scan_en`` low

Budgets count from the mean clock arrival at the port registers. The
requirements give no figure for ``res_ready``, the port drivers or the port
loads. We use 530 ps for ``res_ready``, a BUFx2_ASAP7_75t_R driver on the
inputs and a 10 fF load on the outputs. The AXI4-Lite ports are timed against
``axi_clk`` itself.

Load requests
~~~~~~~~~~~~~

Port 0 is shown. Port 1 has the same ports with the prefix ``req1_`` and
without ``req1_wide``, and carries 256-bit loads only.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req0_valid``
     - in
     - 1
     - Request present.
   * - ``req0_ready``
     - out
     - 1
     - The port can accept a request.
   * - ``req0_wide``
     - in
     - 1
     - 1 for a 512-bit load, 0 for a 256-bit load.
   * - ``req0_set``
     - in
     - 7
     - Set of the first line.
   * - ``req0_way``
     - in
     - 3
     - Way of the first line.
   * - ``req0_next_way``
     - in
     - 3
     - Way of line (set + 1) modulo 128, used only when the load crosses
       the line.
   * - ``req0_offset``
     - in
     - 6
     - Start byte within the first line.
   * - ``req0_elem_mask``
     - in
     - 64
     - Bit j enables result byte j. Bits 63 to 32 are ignored for a
       256-bit load.
   * - ``req0_fault_mask``
     - in
     - 64
     - Bit j marks result byte j as faulting, with the same width rule.
   * - ``req0_id``
     - in
     - 8
     - Returned with the result.

Store data
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``st_valid``
     - in
     - 1
     - Store present.
   * - ``st_ready``
     - out
     - 1
     - The port can accept a store.
   * - ``st_data``
     - in
     - 256
     - Byte k is ``st_data[8k+7:8k]``.
   * - ``st_be``
     - in
     - 32
     - Bit k enables byte k.
   * - ``st_set``, ``st_way``, ``st_half``
     - in
     - 7, 3, 1
     - Target half-line.

Fill
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fill_valid``
     - in
     - 1
     - Fill present.
   * - ``fill_ready``
     - out
     - 1
     - The port can accept a fill.
   * - ``fill_data``
     - in
     - 256
     - The whole half-line, byte k in bits 8k+7 to 8k.
   * - ``fill_set``, ``fill_way``, ``fill_half``
     - in
     - 7, 3, 1
     - Target half-line.

Result ports
~~~~~~~~~~~~

Port 0 is shown. Port 1 has the same outputs with the prefix ``res1_``. Both
ports share ``res_ready``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``res0_valid``
     - out
     - 1
     - Result present.
   * - ``res0_data``
     - out
     - 256
     - Byte j is result byte j of the port.
   * - ``res0_id``
     - out
     - 8
     - Id of the load.
   * - ``res0_wide``
     - out
     - 1
     - 1 for a half of a 512-bit load.
   * - ``res0_fault``
     - out
     - 1
     - Some enabled byte of the load faults.
   * - ``res0_fault_index``
     - out
     - 6
     - Lowest faulting enabled byte, 0 when there is none.
   * - ``res_ready``
     - in
     - 1
     - The receiver takes the head result of both ports.

AXI4-Lite
~~~~~~~~~

The port has no protection signals. Data is 32 bits and addresses are
12 bits.

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - Port
     - Dir
     - Width
   * - ``s_axi_awvalid``, ``s_axi_awaddr``
     - in
     - 1, 12
   * - ``s_axi_awready``
     - out
     - 1
   * - ``s_axi_wvalid``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 1, 32, 4
   * - ``s_axi_wready``
     - out
     - 1
   * - ``s_axi_bvalid``, ``s_axi_bresp``
     - out
     - 1, 2
   * - ``s_axi_bready``
     - in
     - 1
   * - ``s_axi_arvalid``, ``s_axi_araddr``
     - in
     - 1, 12
   * - ``s_axi_arready``
     - out
     - 1
   * - ``s_axi_rvalid``, ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 1, 32, 2
   * - ``s_axi_rready``
     - in
     - 1

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.176 ns.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, may change at any time.
   * - ``axi_clk``
     - in
     - 1
     - 2.352 ns, rising edges aligned with every other ``clk`` edge.
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, may change at any time.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, held low in ``func``.
   * - ``scan_in``
     - in
     - 9
     - Chains 0 to 7 on ``clk``, chain 8 on ``axi_clk``.
   * - ``scan_out``
     - out
     - 9
     - Chain outputs.


Transfers
---------

A transfer happens at a rising ``clk`` edge at which valid and ready are both
high, and the transfer is then accepted at that edge. No ready depends on a
valid input of the same cycle. The sender may raise, hold or drop a request in
any cycle in which it is not accepted. The unit does not look at the load id,
so the sender needs distinct ids for outstanding loads only to tell their
results apart.

A result transfer happens at an edge at which ``res_ready`` is high and the
port's valid is high. Once a result valid is high, both result ports hold
their valid and all other result outputs until an edge at which
``res_ready`` is high. A valid may rise while ``res_ready`` is low. Both
halves of a 512-bit load are valid in the same cycle and leave in the same
transfer.


Addresses and data
------------------

The array holds 128 sets of 8 ways of 64-byte lines, and a half-line is the
32 bytes (set, way, half). The bytes of a load start at byte ``offset`` of line
(set, way). A byte at position 64 or beyond continues at position
(position - 64) of line ((set + 1) modulo 128, ``next_way``).

* A 256-bit load returns bytes offset to offset + 31 as result bytes 0 to 31
  on the port it came from.
* A 512-bit load returns bytes offset to offset + 31 on ``res0`` and bytes
  offset + 32 to offset + 63 on ``res1``. Either half may cross the line.
* A store writes byte k of ``st_data`` into byte k of its half-line for each
  k with ``st_be[k]`` set. A store with no byte enable set changes nothing.
* A fill writes the whole half-line.

Data rule
~~~~~~~~~

Within one edge the accepted transfers are ordered fill first, then store,
then the loads. A load returns, for each byte, the value after all fills and
stores accepted at or before its edge, applied in acceptance order, and
shows no effect of any fill or store accepted after its edge. Both halves of a
512-bit load obey the rule at the edge of that load, even when they are read
in different cycles. A byte that no fill or store has written since power-up
has no defined value.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Output
     - 256-bit load
     - 512-bit load
   * - Port
     - the port of its request
     - lower half on ``res0``, upper half on ``res1``, same transfer
   * - Byte j
     - memory byte when ``elem_mask[j]`` is set and ``fault_mask[j]`` clear,
       otherwise 0x00, for j from 0 to 31
     - the same rule, with mask bits 0 to 31 for ``res0`` and 32 to 63 for
       ``res1``
   * - ``id``
     - the load's id
     - the load's id on both ports
   * - ``wide``
     - 0
     - 1 on both ports
   * - ``fault``
     - OR over j from 0 to 31 of ``elem_mask[j]`` and ``fault_mask[j]``
     - the same over j from 0 to 63, equal on both ports
   * - ``fault_index``
     - lowest such j, or 0
     - lowest such j from 0 to 63, equal on both ports

Results of different loads may leave in any order, also on one port.


Latency and throughput
----------------------

Traffic is conflict-free when the requests of each cycle need no bank twice
with a different row or rotation, no store or fill is presented and no store
buffer holds a store, ``res_ready`` is high, and port 1 presents no load while
port 0 presents a 512-bit load (that load uses both pipes). Bank mapping is
given in the specification, section Address mapping.

* Latency: a conflict-free request accepted at edge E0 has its result valid
  after edge E6 and leaves at E7. The latency figure is 6 cycles, against the
  limit of 7.
* Throughput: with conflict-free traffic, both request ports are ready in
  each cycle after reset. Two 256-bit loads or one 512-bit load are accepted
  per cycle, which is 64 B x 0.85 GHz = 54.4 GB/s.
* A store or fill that waits at its input holds back only the later loads of
  its own half-line. A load of another half-line, whose banks hold no
  buffered store and no waiting fill and which no other load beats to a bank,
  is not delayed by it and has the latency of conflict-free traffic. This
  holds also when the load is accepted at the same edge as the store.


Requests that meet
------------------

The data rule decides each byte a load returns. This section gives the
outcome where requests meet on one half-line, bank or port, and what is left
free. S is a store, F a fill and L a load to one half-line X. An edge after
another is written E + 1.

Stores and loads
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - S and L at the same edge, store buffer of X's bank empty
     - L returns S's bytes.
   * - S and L at the same edge, buffer full
     - S waits at the store input, and ``st_ready`` is low for the next
       store. L waits until S has its entry and returns S's bytes.
   * - S at E, L at E + 1, buffer empty or full
     - L returns S's bytes. With the buffer full, L waits until S has its
       entry.
   * - L at E, S at E + 1, buffer empty or full
     - L returns X without S. If L has not issued, S stays at the store input
       until L issues, and ``st_ready`` is low meanwhile.
   * - Two stores to X
     - Applied in acceptance order, so the later store's enabled bytes win.

Fills against stores and loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - F and S at the same edge
     - F is applied first and S on top of it.
   * - S at E, F at E + 1 or later
     - F replaces the whole half-line, so none of S's bytes remain. F waits
       until S and the other stores to its bank accepted before F have been
       written.
   * - F at E, S at E + 1 or later
     - S is applied on top of F. S stays at the store input until F has left
       the fill input.
   * - F and L at the same edge
     - L returns F's data.
   * - L at E, F at E + 1 or later
     - L returns X without F. F waits, with ``fill_ready`` low for the next
       fill, until L has issued.
   * - F at E, L at E + 1 or later
     - L returns F's data. L waits until F has left the fill input.
   * - Two fills to X
     - The later fill wins.

Two loads to one bank
~~~~~~~~~~~~~~~~~~~~~

For 256-bit loads on both ports that need the same bank in one cycle:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Equal row and equal rotation
     - Both issue in the same cycle, reading the bank once, unless
       ``no_combine`` is set.
   * - Different row, or equal row and different rotation
     - The port-0 load issues first, and the port-1 load issues in a later
       cycle.

Each load returns the data of its edge in all cases, and the order in
which the results leave is free. The two halves of one 512-bit load always
share the bank they both need.

Split pairs
~~~~~~~~~~~

When only one half of a 512-bit load wins its banks, that half issues and
waits in the join buffer, and the other half moves to the replay register W.
Both halves then leave in one transfer, with the data of the load's edge.
While W is valid, port 0 can accept and issue 256-bit loads, but a 512-bit
load waits in its issue register until W has issued, and ``req0_ready`` is
low meanwhile. When W issues, no new load issues on the other pipe in that
cycle, so the released half never meets another result on its port.

W has the first claim on its pipe. At a bank, a W on pipe 0 wins against the
load of port 1. A W on pipe 1 loses to a port-0 load that needs its bank with
a different row or rotation. A stream of such port-0 loads therefore starves
W, and any port-1 load behind it, for as long as the stream lasts. This is
expected in stepping A and has no bound. In the same way, a stream of 512-bit
loads on port 0 keeps a port-1 load waiting.

Once no new transfer is presented on the request, store and fill ports and
``res_ready`` stays high, all pending loads issue within
2 x ``STORE_ENTRIES`` + 12 clk cycles (24 for six entries). The bound covers
the read-modify-writes of a full buffer and of a waiting store,
two cycles each, the fill that a load may wait for, and the older loads that
go first.

Back-pressure
~~~~~~~~~~~~~

With ``res_ready`` low, a result that is shown holds and no result is lost.
The unit holds eight result rows, and a load issues only while a row is free.
A row that leaves at an edge is free for the loads of the cycle that begins at
that edge. The loads that issue in one cycle share one row (two 256-bit loads,
or one 512-bit load), and a half replayed from W uses the row of its pair. So
with ``res_ready`` held low the unit accepts at most eight cycles' worth of
loads beyond those that fill the request registers. When all rows are taken,
loads stay in their issue registers and the request readies go low. Stores and
fills are still accepted and written as long as no waiting load that is older
needs their half-line. When ``res_ready`` rises, a row leaves at each edge at
which it is high.

Chicken bits in traffic
~~~~~~~~~~~~~~~~~~~~~~~

A write to CTRL takes effect two clk cycles after the ``clk``
edge that raises ``s_axi_bvalid``. The arbitration of each cycle that begins
at or after that point uses the new value, and earlier cycles use the old
one. No value of CTRL and no change of it at any time alters the data, id or
fault of a result, or loses or repeats a result. Only the cycles in which
loads issue change.

* ``no_combine`` makes two loads on different pipes, a W included, that need
  one bank with equal row and rotation issue in different cycles. The halves
  of a 512-bit load still share.
* ``single_issue`` lets at most one request (a 256-bit load, a 512-bit load
  or W) issue per cycle, port 0 first. A stream on port 0 then starves
  port 1.
* ``drain_stores`` commits buffered stores ahead of loads whenever a store
  buffer is not empty.


Resets
------

Each domain can be reset alone. No port accepts a transfer while the logic
behind it is in reset. A reset input must stay low for at least four cycles of
its clock, which covers the two-flop synchronizer, the registered reset copy
in each bank and one cycle in reset.

Core reset
~~~~~~~~~~

* From the second ``clk`` edge after ``rst_n`` is first sampled low, the
  request, store and fill readies and both result valids are 0, and they
  stay 0 while the reset lasts. Transfers accepted before that are discarded
  with the others.
* Accepted loads that have not left are discarded, and no results appear
  for them. Stores and fills not yet written to the array are discarded.
* The array keeps its content. For each half-line, the content after the reset
  is that after some leading part, in acceptance order, of the stores and
  fills accepted to it before the reset. The ports don't show which part, so
  a half-line with writes in flight at the reset must be filled again before
  its content is checked.
* The counters LOADS, CONFLICTS, STORES and FILLS are cleared and read 0 while
  the reset lasts.
* The AXI4-Lite port keeps working. CTRL and the core's copy of it are not
  changed.
* The readies stay 0 for three clk edges counted from the first
  edge that samples ``rst_n`` high, and are 1 right after that edge. A
  transfer presented in that cycle is accepted at its end.

AXI reset
~~~~~~~~~

* From the second ``axi_clk`` edge after ``axi_rst_n`` is first sampled low,
  ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``
  and ``s_axi_rvalid`` are 0 while the reset lasts. An access in progress is
  abandoned without a response.
* CTRL returns to 0, and the core uses the value 0 from two clk
  cycles after CTRL takes it, as after a write.
* The core domain keeps running. Loads, stores, fills, results and counters
  are not affected.
* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 1 in the
  ``axi_clk`` cycle that ends at the second edge after the first edge that
  samples ``axi_rst_n`` high, and an access presented in that cycle is taken
  at that edge.


Registers
---------

Addresses are byte addresses of 32-bit words, and address bits 1 and 0 are
ignored. ``s_axi_wstrb`` enables each byte of a write. All responses are OKAY
(0). Write address and write data may arrive in either order or together.
The port holds one write and one read at a time, and takes a new write or
read only after the previous response has been taken.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 16 52

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x564C_0001
     - Identification.
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0000
     - Chicken bits, below.
   * - 0x010
     - LOADS
     - RO
     - 0
     - Loads issued. A 512-bit load counts once, in the cycle its first half
       issues.
   * - 0x014
     - CONFLICTS
     - RO
     - 0
     - Cycles in which at least one candidate half lost a bank or was
       blocked by an older store or fill. A W blocked by an older store or
       fill counts too.
   * - 0x018
     - STORES
     - RO
     - 0
     - Stores sent to a store buffer, counted in the cycle in which they
       leave the store input.
   * - 0x01C
     - FILLS
     - RO
     - 0
     - Fills granted.

Other addresses read 0 and ignore writes. A load held back by the lack
of a result row, by ``single_issue``, by a W that takes its pipe, or by a
512-bit load that takes pipe 1 does not count as a conflict. This holds also
when an older store or fill blocks the load at the same time.

CTRL:

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Bit
     - Name
     - Reset
     - Effect when set
   * - 0
     - ``no_combine``
     - 0
     - The two pipes never share a bank read, except the two halves
       of one 512-bit load.
   * - 1
     - ``single_issue``
     - 0
     - At most one request issues per cycle.
   * - 2
     - ``drain_stores``
     - 0
     - Store commits go ahead of loads.
   * - 31 to 3
     - reserved
     - 0
     - Read 0, writes ignored.

The counters are 32 bits wide, count on ``clk`` and wrap. A counter read
returns the count of the events in the ``clk`` cycles that ended before the
edge of the AR handshake.


Stepping B
----------

Stepping B adds ECO A and ECO B. Everything above holds, with these changes:

* W wins each bank conflict against a new request, so a stream of new loads
  no longer starves W or a port-1 load behind it. A stream of 512-bit loads
  on port 0 still keeps a port-1 load waiting. A new load that loses a bank
  to W counts as a conflict. With ``single_issue`` set, W also issues ahead
  of a new load on port 0.
* CTRL bit 3 becomes ``serial_halves`` (RW, reset 0), and the reserved bits
  are 31 to 4. With it set, a 512-bit load whose upper half crosses the line
  (offset bit 5 clear and offset bits 4 to 0 not all 0) issues its lower half
  alone and its upper half in the next cycle, unless an older store or fill
  to one of the upper half's half-lines still waits. Both halves still leave
  in one transfer with the data of the load's edge, and no new load issues on
  pipe 0 in the upper half's cycle. Without conflict, the result of such a
  load is valid after E7, which is a latency of 7 cycles.
* The lower half issues first only when it can issue by itself, and not in
  a cycle in which a forced commit or a fill is granted on one of the upper
  half's banks. Until then the whole load waits, and a load on port 1 is not
  held behind it while the lower half waits for an older store or fill. An
  upper half that had to wait for such a store or fill issues like any other
  half in W once it has gone. The held upper half counts no conflict in the
  lower half's cycle, and a cycle in which the lower half gives way counts
  one.
* In the cycle after the lower half issues, no forced commit and no fill
  starts on the upper half's banks. A commit that a store waiting for a full
  buffer, a waiting fill or ``drain_stores`` forces there, and a fill there,
  each start at most one cycle later than they would with ``serial_halves``
  clear. A single serial load delays a fill by at most one cycle. Behind a
  stream of serial loads a fill can lose one cycle for each such commit that
  it waits for and one for itself, and stores to other banks are still
  accepted.

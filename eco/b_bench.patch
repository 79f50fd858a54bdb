--- a/tb/vlu_tb.sv
+++ b/tb/vlu_tb.sv
@@ -26,6 +26,11 @@
   localparam logic [31:0] NO_COMBINE = 32'h1;
   localparam logic [31:0] SINGLE_ISSUE = 32'h2;
   localparam logic [31:0] DRAIN_STORES = 32'h4;
+  localparam logic [31:0] SERIAL_HALVES = 32'h8;
+  localparam logic [31:0] CTRL_BITS = 32'hF;
+  localparam int SERIAL_AXI_RESET = 120;  // axi_clk cycles, long enough to drain and probe the core inside the reset
+  localparam int SERIAL_YIELD = 1;        // extra cycles a forced commit or fill may wait beside a serial wide load
+  localparam int SERIAL_STREAM_CYCLES = 400;
 
   localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
   localparam int MEASURE_EDGES = 1000;
@@ -225,6 +230,12 @@
   longint fill_wait_edge = 0;
   longint req1_fall_edge = 0;
   longint req1_rise_edge = 0;
+  longint req0_first_low = NEVER;
+  longint req0_last_low = 0;
+  longint store_low_cycles = 0;
+  longint fill_low_cycles = 0;
+  bit serial_sure = 0;           // serial_halves is in force in the core for every load taken now
+  bit serial_load[int];          // outstanding wide loads that cross the line, taken while serial_sure
   longint last_accept_edge[2] = '{0, 0};
   longint fills_accepted = 0;
   longint stores_accepted = 0;
@@ -528,6 +539,12 @@
 
     entry.launched = edge_count;
     latency = int'(edge_count - entry.accepted);
+    if (serial_load.exists(id)) begin
+      serial_load.delete(id);
+      if (latency < LATENCY + 1)
+        fail($sformatf("error: latency %0d edges with serial_halves set, expected at least %0d, for %s", latency,
+                       LATENCY + 1, entry.label));
+    end
     if (entry.conflict_free) begin
       if (latency != LATENCY)
         fail($sformatf("error: latency %0d edges, expected %0d, for %s", latency, LATENCY, entry.label));
@@ -547,6 +564,7 @@
     foreach (model.pending[id])
       id_busy[id] = 0;
     model.core_reset();
+    serial_load.delete();
     loads_counted = 0;
     stores_counted = 0;
     fills_counted = 0;
@@ -680,6 +698,8 @@
         entry = model.load(req1_id, 1, 0, req1_set, req1_way, req1_next_way, req1_offset,
                            req1_elem_mask, req1_fault_mask, coming);
       entry.conflict_free = shown_load[port].conflict_free;
+      if (port == 0 && serial_sure && req0_wide && !req0_offset[5] && req0_offset[4:0] != 0)
+        serial_load[req0_id] = 1;
       if (shown_load[port].tag != 0)
         named_loads[shown_load[port].tag] = entry;
       last_accept_edge[port] = coming;
@@ -705,6 +725,17 @@
     end
     req1_ready_before = req1_ready;
 
+    // Store and fill inputs held
+    store_low_cycles += longint'(!st_ready);
+    fill_low_cycles += longint'(!fill_ready);
+
+    // Port-0 ready low, by the edge that begins the cycle
+    if (!req0_ready) begin
+      if (req0_first_low == NEVER)
+        req0_first_low = edge_count;
+      req0_last_low = edge_count;
+    end
+
     // Conflict-free stream keeps both ports ready
     if (check_stream_ready) begin
       if (!req0_ready)
@@ -1175,7 +1206,8 @@
     traffic_on = 0;
   endtask
 
-  // Seeds 1 and 2 mix everything, 3 leans on stores, 4 on fills in a small window, 5 on narrow loads in one set.
+  // Seeds 1 and 2 mix everything, 3 leans on stores, 4 on fills in a small window, 5 on narrow loads in one set. Even
+  // seeds set serial_halves.
   task automatic run_random();
     random_source setup = new(seed * 101);
     logic [31:0] control;
@@ -1183,8 +1215,11 @@
     traffic_random = new(seed);
     start_up();
     control = 32'(setup.below(8) ^ seed);
+    if (seed % 2 == 0)
+      control |= SERIAL_HALVES;
     write_register(CTRL_ADDRESS, control);
     expect_register(CTRL_ADDRESS, control, "random chicken bits");
+    serial_sure = control[3];
 
     configure_window(setup, seed == 1 ? 126 : setup.below(SETS), 3 + setup.below(3), 2 + setup.below(2));
     load_percent = '{50 + setup.below(40), 50 + setup.below(40)};
@@ -1958,6 +1993,11 @@
     for (int kind = 0; kind < 4; kind++)
       starvation_case(21 + kind, kind, 150);
 
+    // DR-6 and SR-4
+    prime(120, 8, ways);
+    serial_cases();
+    serial_yield_cases();
+
     // Model scenario
     prime_line();
     case_replay_alone();
@@ -2092,6 +2132,7 @@
       fail("error: no counter was read during the core reset");
     sweep(40, 5, ways);
     sweep(50, 3, ways);
+    serial_core_reset();
   endtask
 
   task automatic stream_pairs(int cycles, longint first);
@@ -2180,6 +2221,516 @@
                      stream_stalls[0], stream_stalls[1]));
     window_sets = 4;
     sweep(100, 20, ways);
+    serial_axi_reset();
+  endtask
+
+  // SERIAL HALVES
+  // C is a wide load at set 127, way 0. At offset 8 it reads half-lines (127, 0) and (127, 1) in banks 6 and 7 and
+  // (0, 0) of next_way 1 in bank 0. D, a port-0 load, and P, a port-1 load of bank 4, are presented at the next edge.
+  // D is taken as C leaves issue register 0, which is at the end of the cycle of C's lower half. With serial_halves
+  // set and C crossing the line, the upper half issues in the next cycle, so C's result launches LATENCY edges after
+  // D's edge. D and P never issue in the upper half's cycle, so their results launch after C's.
+  //
+  // Pressure on C's banks, from a port-0 stream that holds banks 7 and 0 up to C's edge (stream load at set 7,
+  // offset 40) so that stores to other rows of them stay buffered:
+  //   0  none, and no stream
+  //   1  stores buffered in banks 7 and 0 (ordinary commits)
+  //   2  as 1, and a fill of another row of bank 0 at C's edge (forced commits)
+  //   3  as 1, and that fill at the edge after C
+  //   4  bank 0's buffer full, and one more store to it at C's edge (forced by the full buffer)
+  //   5  a fill of another row of bank 0 at the edge after C, with nothing buffered (the fill is granted at once)
+  //   6  drain_stores, with a store to bank 7 or 0 at every edge around C, and no stream
+  //   7  as 1, and a fill of another row of bank 7 at C's edge (forced commits on the lower half's bank)
+  //   8  a fill of C's lower half-line at C's edge, which waits for stores to bank 6, so that the lower half is
+  //      blocked, and P comes at C's edge and issues at once
+  //   9  as 1, and a fill of C's upper half-line at C's edge, so that the upper half waits in W for it
+  // Up to pressure 5 with C right behind the stream, C's lower half wins banks 6 and 7 in C's first cycle, so C
+  // launches LATENCY + 1 edges after its own edge. Under pressures 2 and 4 a commit forced on bank 0 is granted in that
+  // cycle, so the lower half gives way to it once and C launches one edge later. D is on bank 2 (kind 0), on another
+  // row of bank 0 (kind 1) or on another row of bank 7 (kind 2), where the upper half must win against it. Without
+  // pressure, the only conflict is D losing its bank to the upper half, and the held upper half counts none. Under
+  // pressure 9 D may go ahead of the blocked upper half, so only the data are checked.
+  task automatic serial_probe(bit serial, int pressure, int kind, int shift, int offset);
+    longint base;
+    longint after;
+    bit apart = serial && offset < HALF_BYTES && offset % HALF_BYTES != 0;
+    bit stream = pressure != 0 && pressure != 5 && pressure != 6 && pressure != 8;
+    bit first_cycle = shift == 0 && pressure <= 5;
+    bit gives_way = apart && (pressure == 2 || pressure == 4);
+    bit next_free = kind == 0 || pressure <= 1;
+    bit ordered = pressure != 9;
+    int next_sets[] = '{125, 4, 3};
+    load_request request;
+    load_expectation pair;
+    load_expectation next;
+    load_expectation beside;
+    longint earlier;
+    longint later_count;
+
+    if (pressure == 0)
+      read_conflicts(earlier);
+    base = edge_count + 16;
+    after = base + shift + 1;
+    named_loads.delete();
+    res_ready_percent = 100;
+
+    // Stream and buffered stores
+    if (stream)
+      for (int k = 0; k < 12; k++)
+        push_load(0, make_load(0, 7, 1, 1, 40, base - 12 + k));
+    if (stream && pressure != 4 && pressure != 8) begin
+      push_store(11, 0, 1, case_random.bits256(), random_enables(case_random), base - 10);
+      push_store(4, 0, 0, case_random.bits256(), random_enables(case_random), base - 9);
+      push_store(15, 1, 1, case_random.bits256(), random_enables(case_random), base - 8);
+      push_store(12, 1, 0, case_random.bits256(), random_enables(case_random), base - 7);
+    end
+    if (pressure == 4) begin
+      for (int k = 0; k < MOST_STORE_ENTRIES; k++)
+        push_store(12 + 4 * (k % 4), 2 + k / 4, 0, case_random.bits256(), random_enables(case_random), base - 10 + k);
+      push_store(24, 0, 0, case_random.bits256(), random_enables(case_random), base + shift);
+    end
+    if (pressure == 6)
+      for (int k = 0; k < 8; k++)
+        push_store(k % 2 ? 11 + 4 * (k % 3) : 12 + 4 * (k % 3), k % 3, k % 2, case_random.bits256(),
+                   random_enables(case_random), base - 4 + k);
+    if (pressure == 8) begin
+      push_store(123, 1, 0, case_random.bits256(), random_enables(case_random), base - 2);
+      push_store(119, 1, 0, case_random.bits256(), random_enables(case_random), base - 1);
+    end
+
+    // Fills
+    if (pressure == 2)
+      push_fill(16, 0, 0, case_random.bits256(), base + shift);
+    if (pressure == 3 || pressure == 5)
+      push_fill(16, 0, 0, case_random.bits256(), base + shift + 1);
+    if (pressure == 7)
+      push_fill(19, 0, 1, case_random.bits256(), base + shift);
+    if (pressure == 8)
+      push_fill(127, 0, 0, case_random.bits256(), base + shift);
+    if (pressure == 9)
+      push_fill(0, 1, 0, case_random.bits256(), base + shift);
+
+    // C, D and P
+    request = make_load(1, 127, 0, 1, offset, base + shift);
+    request.tag = 1;
+    push_load(0, request);
+    request = make_load(0, next_sets[kind], kind > 0, kind > 0, narrow_offset(kind == 2, case_random.below(32)), after);
+    request.tag = 2;
+    push_load(0, request);
+    request = make_load(0, 126, 0, 0, narrow_offset(0, 0), pressure == 8 ? base + shift : after);
+    request.tag = 3;
+    push_load(1, request);
+
+    wait_quiet($sformatf("serial_halves %0b, pressure %0d, kind %0d, shift %0d, offset %0d", serial, pressure, kind,
+                         shift, offset));
+    pair = named_loads[1];
+    next = named_loads[2];
+    beside = named_loads[3];
+
+    // C
+    if (first_cycle && pair.launched != pair.accepted + LATENCY + apart + gives_way)
+      fail($sformatf("error: C launched %0d edges after its edge, expected %0d, serial_halves %0b, pressure %0d, kind %0d, offset %0d",
+                     pair.launched - pair.accepted, LATENCY + apart + gives_way, serial, pressure, kind, offset));
+    if (ordered && pair.launched != next.accepted + LATENCY - 1 + apart)
+      fail($sformatf("error: C launched %0d edges after D's edge, expected %0d, serial_halves %0b, pressure %0d, kind %0d, shift %0d, offset %0d",
+                     pair.launched - next.accepted, LATENCY - 1 + apart, serial, pressure, kind, shift, offset));
+
+    // D and P
+    if (pressure == 8 && beside.launched != beside.accepted + LATENCY)
+      fail($sformatf("error: P launched %0d edges after its edge beside a blocked lower half, expected %0d, kind %0d, shift %0d",
+                     beside.launched - beside.accepted, LATENCY, kind, shift));
+    if (ordered) begin
+      if (next.launched < pair.launched + 1)
+        fail($sformatf("error: D launched %0d edges after C, expected at least 1, serial_halves %0b, pressure %0d, kind %0d, shift %0d",
+                       next.launched - pair.launched, serial, pressure, kind, shift));
+      else if (next_free && next.launched != pair.launched + 1)
+        fail($sformatf("error: D launched %0d edges after C, expected 1, serial_halves %0b, pressure %0d, kind %0d, shift %0d",
+                       next.launched - pair.launched, serial, pressure, kind, shift));
+      if (beside.accepted == next.accepted && beside.launched != pair.launched + 1)
+        fail($sformatf("error: P launched %0d edges after C, expected 1, serial_halves %0b, pressure %0d, kind %0d, shift %0d",
+                       beside.launched - pair.launched, serial, pressure, kind, shift));
+    end
+
+    // Conflicts
+    if (pressure == 0) begin
+      read_conflicts(later_count);
+      if (later_count - earlier != int'(apart && kind > 0))
+        fail($sformatf("error: CONFLICTS moved by %0d, expected %0d, serial_halves %0b, kind %0d, offset %0d",
+                       later_count - earlier, int'(apart && kind > 0), serial, kind, offset));
+    end
+  endtask
+
+  task automatic serial_case(logic [31:0] control, int pressure, int kind, int shift, int offset);
+    set_control(control);
+    serial_probe(control[3], pressure, kind, shift, offset);
+  endtask
+
+  // C crosses the line at offsets 1 to 31 only, so offsets 0 and 32 to 63 issue as a pair with serial_halves set.
+  task automatic serial_cases();
+    int offsets[] = '{0, 1, 8, 17, 31, 32, 33, 40, 63};
+
+    // serial_halves clear: as in stepping A
+    for (int pressure = 0; pressure <= 1; pressure++)
+      for (int kind = 0; kind < 3; kind++)
+        serial_case(0, pressure, kind, 0, 8);
+
+    // serial_halves set
+    foreach (offsets[k])
+      serial_case(SERIAL_HALVES, 0, k % 3, 0, offsets[k]);
+    for (int pressure = 0; pressure <= 9; pressure++)
+      for (int kind = 0; kind < 3; kind++)
+        for (int shift = 0; shift <= 1; shift++)
+          serial_case(pressure == 6 ? SERIAL_HALVES | DRAIN_STORES : SERIAL_HALVES, pressure, kind, shift,
+                      shift == 0 ? 8 : 1 + case_random.below(31));
+    set_control(0);
+  endtask
+
+  // SERIAL HALVES AGAINST COMMITS AND FILLS
+  // A wide load at a set s that is a multiple of 4, way 1, offset 8 reads banks 0 and 1 with its lower half, and bank 1
+  // and (s + 1, 0) of next_way 2 in bank 2 with its upper half. The stores and fills go to other rows of bank 2. A
+  // wait is counted in cycles with st_ready or fill_ready low.
+
+  // A store to (45, 3, 0) is taken at E0 and buffered. At E1 a fill of (45, 5, 0) forces its commit, and a wide load
+  // at set 40 needs bank 2 for its upper half. The forced commit is granted in the load's first cycle, so a serial
+  // lower half gives way to it there, which counts one conflict, and only the fill may lose a cycle.
+  task automatic serial_fill_wait(logic [31:0] control, output int waited);
+    longint base;
+    longint held_before;
+    longint earlier;
+    longint later;
+
+    set_control(control);
+    serial_sure = control[3];
+    read_conflicts(earlier);
+    held_before = fill_low_cycles;
+    base = edge_count + 6;
+    push_store(45, 3, 0, case_random.bits256(), '1, base);
+    push_fill(45, 5, 0, case_random.bits256(), base + 1);
+    push_load(0, make_load(1, 40, 1, 2, 8, base + 1));
+    expect_accepted(base, 0, 1, 0, 0, "store ahead of a wide load");
+    expect_accepted(base + 1, 1, 0, 1, 0, "fill beside a wide load");
+    wait_quiet($sformatf("fill beside a wide load, CTRL %0h", control));
+    waited = int'(fill_low_cycles - held_before);
+    serial_sure = 0;
+    read_conflicts(later);
+    $display("serial: CONFLICTS moved by %0d for a wide load beside a forced commit, CTRL %0h", later - earlier,
+             control);
+    if (control[3] && later - earlier != 1)
+      fail($sformatf("error: CONFLICTS moved by %0d for a serial wide load that gave way to a forced commit, expected 1",
+                     later - earlier));
+  endtask
+
+  // Port 0 presents a wide load in every cycle for SERIAL_STREAM_CYCLES cycles, at sets 40, 44 and on to 100 in turn.
+  // The writes are presented from stream cycle 20 + shift: two stores to bank 2 and a fill of it, or (variant) eight
+  // stores to bank 2 and then 20 stores to banks 1 and 3.
+  task automatic serial_stream(logic [31:0] control, bit variant, int shift, output int fill_waited,
+                               output int store_waited, output int stores_taken);
+    longint base;
+    longint fills_before;
+    longint stores_before;
+    longint store_count;
+    int next = 0;
+
+    set_control(control);
+    serial_sure = control[3];
+    fills_before = fill_low_cycles;
+    stores_before = store_low_cycles;
+    store_count = stores_accepted;
+    base = edge_count + 6;
+
+    // Writes
+    if (variant) begin
+      for (int k = 0; k < 8; k++)
+        push_store(45 + 4 * (k / 4), 3 + k % 4, 0, case_random.bits256(), random_enables(case_random),
+                   base + 20 + shift);
+      for (int k = 0; k < 20; k++)
+        push_store(60 + k % 2, 0, 1, case_random.bits256(), random_enables(case_random), base + 20 + shift);
+    end
+    else begin
+      push_store(45, 3, 0, case_random.bits256(), random_enables(case_random), base + 20 + shift);
+      push_store(45, 4, 0, case_random.bits256(), random_enables(case_random), base + 21 + shift);
+      push_fill(45, 5, 0, case_random.bits256(), base + 22 + shift);
+    end
+
+    // Stream
+    while (edge_count < base + SERIAL_STREAM_CYCLES) begin
+      while (load_queue0.size() < 2) begin
+        push_load(0, make_load(1, 40 + 4 * (next % 16), 1, 2, 8, base));
+        next++;
+      end
+      @(posedge clk);
+      #(period_ns * 0.2);
+    end
+    load_queue0.delete();
+    stores_taken = int'(stores_accepted - store_count);
+
+    wait_quiet($sformatf("wide stream beside bank-2 writes, CTRL %0h, variant %0b, shift %0d", control, variant,
+                         shift));
+    fill_waited = int'(fill_low_cycles - fills_before);
+    store_waited = int'(store_low_cycles - stores_before);
+    serial_sure = 0;
+  endtask
+
+  // Each forced commit and each fill on one of the upper half's banks may wait SERIAL_YIELD cycles longer with
+  // serial_halves set. A fill behind forced commits can therefore lose SERIAL_YIELD for each of them and for itself.
+  // In the store stream, bank 2 takes 8 stores and bank 1 takes 10, and neither can commit while the stream holds it,
+  // so each store beyond a full buffer waits for a forced commit.
+  task automatic serial_yield_cases();
+    int ways[$] = '{1, 2};
+    int write_ways[$] = '{3, 4, 5, 6};
+    int side_ways[$] = '{0};
+    int stream_stores = 2;
+    int forced = (8 - MOST_STORE_ENTRIES) + (10 - MOST_STORE_ENTRIES);
+    int clear_fill;
+    int clear_store;
+    int clear_taken;
+    int set_fill;
+    int set_store;
+    int set_taken;
+
+    prime(40, 62, ways);
+    prime(45, 1, write_ways);
+    prime(49, 1, write_ways);
+    prime(60, 2, side_ways);
+
+    // One wide load
+    serial_fill_wait(0, clear_fill);
+    serial_fill_wait(SERIAL_HALVES, set_fill);
+    $display("serial: fill behind one forced commit beside a wide load waited %0d cycles set, %0d clear", set_fill,
+             clear_fill);
+    if (set_fill > clear_fill + SERIAL_YIELD)
+      fail($sformatf("error: fill beside a wide load waited %0d cycles with serial_halves set, %0d clear, bound %0d",
+                     set_fill, clear_fill, clear_fill + SERIAL_YIELD));
+
+    // Stream with a fill
+    for (int shift = 0; shift < 2; shift++) begin
+      serial_stream(0, 0, shift, clear_fill, clear_store, clear_taken);
+      serial_stream(SERIAL_HALVES, 0, shift, set_fill, set_store, set_taken);
+      $display("serial: fill behind %0d forced commits beside a wide stream waited %0d cycles set, %0d clear, shift %0d",
+               stream_stores, set_fill, clear_fill, shift);
+      if (set_fill > clear_fill + (stream_stores + 1) * SERIAL_YIELD)
+        fail($sformatf("error: fill behind %0d forced commits beside a wide stream waited %0d cycles with serial_halves set, %0d clear, bound %0d, shift %0d",
+                       stream_stores, set_fill, clear_fill, clear_fill + (stream_stores + 1) * SERIAL_YIELD, shift));
+    end
+
+    // Stream with 28 stores
+    for (int shift = 0; shift < 2; shift++) begin
+      serial_stream(0, 1, shift, clear_fill, clear_store, clear_taken);
+      serial_stream(SERIAL_HALVES, 1, shift, set_fill, set_store, set_taken);
+      $display("serial: 28 stores beside a wide stream, %0d and %0d taken, st_ready low %0d and %0d cycles, set and clear, shift %0d",
+               set_taken, clear_taken, set_store, clear_store, shift);
+      if (clear_taken != 28 || set_taken != 28)
+        fail($sformatf("error: %0d of 28 stores taken during a wide stream with serial_halves set, %0d clear, shift %0d",
+                       set_taken, clear_taken, shift));
+      if (set_store > clear_store + forced * SERIAL_YIELD)
+        fail($sformatf("error: st_ready low %0d cycles beside a wide stream with serial_halves set, %0d clear, bound %0d, shift %0d",
+                       set_store, clear_store, clear_store + forced * SERIAL_YIELD, shift));
+    end
+    set_control(0);
+
+    sweep(45, 1, write_ways);
+    sweep(49, 1, write_ways);
+    sweep(60, 2, side_ways);
+  endtask
+
+  // Wide loads that cross the line, one an edge, issue every cycle. From the first cycle that uses serial_halves each
+  // takes two, so port 0 is first not ready one cycle later. From the first cycle that uses the cleared bit, no load
+  // waits for a W.
+  task automatic serial_timing();
+    longint base = edge_count + 4;
+    longint set_edge;
+    longint clear_edge;
+
+    set_control(0);
+    for (int k = 0; k < 160; k++)
+      push_load(0, make_load(1, k % 31, k % 2, 1 - k % 2, 1 + (7 * k) % 31, base + k));
+    wait (edge_count >= base + 10);
+    req0_first_low = NEVER;
+    req0_last_low = 0;
+    write_register(CTRL_ADDRESS, SERIAL_HALVES);
+    set_edge = bvalid_rise_edge;
+    wait_edges(20);
+    write_register(CTRL_ADDRESS, 0);
+    clear_edge = bvalid_rise_edge;
+    wait_quiet("serial_halves timing");
+    if (req0_first_low != set_edge + CHICKEN_DELAY + 1 || req0_last_low > clear_edge + CHICKEN_DELAY)
+      fail($sformatf("error: serial_halves held port 0 from edge %0d to %0d, expected from %0d to %0d at the latest",
+                     req0_first_low, req0_last_low, set_edge + CHICKEN_DELAY + 1, clear_edge + CHICKEN_DELAY));
+  endtask
+
+  // A core reset in mid-traffic leaves CTRL and the core's copy of it as they are. C, taken in the first cycle after
+  // the reset beside a port-1 load, a store and a fill of other banks, still issues its halves one cycle apart.
+  task automatic serial_core_reset();
+    int ways[$] = '{0, 1};
+    load_request request;
+    load_expectation pair;
+    load_expectation next;
+
+    loop_control = SERIAL_HALVES | NO_COMBINE;
+    set_control(loop_control);
+    window_set = 124;
+    window_sets = 4;
+    window_ways = ways;
+    prime(124, 5, ways);
+    model.settle();
+    serial_sure = 1;
+
+    // Reset in traffic, with register reads going on
+    register_loop_on = 1;
+    fork
+      register_loop();
+    join_none
+    load_percent = '{70, 60};
+    wide_percent = 60;
+    store_percent = 30;
+    fill_percent = 8;
+    res_ready_percent = 70;
+    traffic_on = 1;
+    wait_edges(200);
+    fork
+      pulse_core_reset(20);
+    join_none
+    wait (!rst_n);
+    wait (edge_count >= core_quiet_from + 2);
+    traffic_on = 0;
+
+    // Transfers waiting for the first cycle after the reset
+    foreach (showing_load[port])
+      if (showing_load[port])
+        id_busy[shown_load[port].id] = 0;
+    named_loads.delete();
+    shown_load[0] = make_load(1, 127, 0, 1, 8, 0);
+    shown_load[0].tag = 1;
+    shown_load[1] = make_load(0, 125, 0, 0, narrow_offset(0, 3), 0);
+    shown_load[0].id = take_id();
+    shown_load[1].id = take_id();
+    shown_fill = make_write(125, 1, 1, case_random.bits256(), '1, 0);
+    shown_store = make_write(126, 1, 0, case_random.bits256(), random_enables(case_random), 0);
+    showing_fill = 1;
+    showing_store = 1;
+    showing_load = '{1, 1};
+    apply_pins();
+    request = make_load(0, 126, 0, 0, narrow_offset(1, 0), 0);
+    request.tag = 2;
+    push_load(0, request);
+    wait (rst_n);
+    wait (edge_count >= core_quiet_until + 1);
+    if (last_accept_edge[1] != core_quiet_until || last_store_edge != core_quiet_until
+        || last_fill_edge != core_quiet_until)
+      fail($sformatf("error: transfers presented during core reset not accepted at edge %0d (load %0d, store %0d, fill %0d)",
+                     core_quiet_until, last_accept_edge[1], last_store_edge, last_fill_edge));
+    wait_quiet("serial_halves through a core reset");
+    register_loop_on = 0;
+    wait_edges(40);
+
+    pair = named_loads[1];
+    next = named_loads[2];
+    if (pair.accepted != core_quiet_until || pair.launched != pair.accepted + LATENCY + 1
+        || next.launched != pair.launched + 1)
+      fail($sformatf("error: after a core reset with serial_halves set, C taken at edge %0d (expected %0d) launched after %0d edges (expected %0d), D %0d edges after C (expected 1)",
+                     pair.accepted, core_quiet_until, pair.launched - pair.accepted, LATENCY + 1,
+                     next.launched - pair.launched));
+    serial_sure = 0;
+    loop_control = 0;
+    set_control(0);
+  endtask
+
+  // An AXI reset in mid-traffic returns CTRL to 0, and the core follows while the reset still lasts. A write of
+  // serial_halves presented in the first cycle after the reset completes, and the bit is in force again.
+  task automatic serial_axi_reset();
+    int ways[$] = '{0, 1};
+    bit done;
+
+    set_control(SERIAL_HALVES | DRAIN_STORES);
+    window_set = 124;
+    window_sets = 4;
+    window_ways = ways;
+    prime(124, 5, ways);
+    serial_sure = 1;
+    load_percent = '{70, 60};
+    wide_percent = 60;
+    store_percent = 30;
+    fill_percent = 8;
+    res_ready_percent = 70;
+    traffic_on = 1;
+    wait_edges(100);
+
+    // Reset in the middle of a write, with core traffic going on
+    serial_sure = 0;
+    fork
+      begin
+        repeat (3)
+          @(posedge axi_clk);
+        pulse_axi_reset(SERIAL_AXI_RESET);
+      end
+    join_none
+    axi_write(CTRL_ADDRESS, SERIAL_HALVES | NO_COMBINE, 4'hF, 2, 4, done);
+    while (done)
+      axi_write(CTRL_ADDRESS, SERIAL_HALVES, 4'hF, -1, 3, done);
+
+    // Core copy of CTRL at 0 inside the reset
+    wait_edges(8);
+    traffic_on = 0;
+    wait_quiet("traffic into the AXI reset");
+    serial_probe(0, 1, 0, 0, 8);
+    if (axi_rst_n)
+      fail("error: AXI reset ended before the core was probed inside it");
+
+    // Write in the first cycle after the reset
+    wait (axi_quiet_until != NEVER);
+    axi_write(CTRL_ADDRESS, SERIAL_HALVES, 4'hF, 0, 0, done);
+    if (!done)
+      fail("error: write of serial_halves in the first cycle after AXI reset did not complete");
+    expect_register(CTRL_ADDRESS, SERIAL_HALVES, "serial_halves after AXI reset");
+    wait_edges(CHICKEN_DELAY + 2);
+    serial_probe(1, 1, 0, 0, 8);
+    set_control(0);
+  endtask
+
+  task automatic run_serial();
+    int ways[$] = '{0, 1};
+
+    traffic_random = new(51);
+    start_up();
+
+    // Register bit
+    expect_register(CTRL_ADDRESS, 0, "CTRL reset value");
+    write_register(CTRL_ADDRESS, SERIAL_HALVES);
+    expect_register(CTRL_ADDRESS, SERIAL_HALVES, "serial_halves");
+    write_register(CTRL_ADDRESS, 32'hFFFF_FFFF);
+    expect_register(CTRL_ADDRESS, CTRL_BITS, "reserved bits beside serial_halves");
+    write_register(CTRL_ADDRESS, 0);
+    expect_register(CTRL_ADDRESS, 0, "cleared");
+
+    // Directed cases and timing
+    prime(0, 32, ways);
+    prime(120, 8, ways);
+    serial_cases();
+    serial_yield_cases();
+    serial_timing();
+
+    // Random traffic with the bit set
+    set_control(SERIAL_HALVES);
+    serial_sure = 1;
+    window_set = 124;
+    window_sets = 6;
+    window_ways = ways;
+    load_percent = '{70, 50};
+    wide_percent = 60;
+    store_percent = 30;
+    fill_percent = 8;
+    withdraw_percent = 3;
+    res_ready_percent = 70;
+    run_traffic(1500);
+    wait_quiet("random traffic with serial_halves");
+    serial_sure = 0;
+    withdraw_percent = 0;
+
+    // Resets with the bit set
+    serial_core_reset();
+    serial_axi_reset();
+    sweep(120, 8, ways);
+    sweep(0, 32, ways);
   endtask
 
   // REGISTERS
@@ -2337,7 +2888,8 @@
   task automatic run_regs();
     int ways[$] = '{0, 1};
     logic [11:0] unmapped[] = '{12'h008, 12'h00C, 12'h020, 12'h024, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
-    logic [31:0] controls[] = '{NO_COMBINE, SINGLE_ISSUE, DRAIN_STORES, 32'h7, 32'h3, 32'h6, 32'h5, 32'h0};
+    logic [31:0] controls[] = '{NO_COMBINE, SINGLE_ISSUE, SERIAL_HALVES, DRAIN_STORES, 32'h7, 32'hB, 32'h3, 32'hE,
+                                32'h6, 32'hD, 32'h5, 32'hF, 32'h0};
     logic [31:0] data;
     longint handshake;
     longint conflicts;
@@ -2354,11 +2906,15 @@
 
     // CTRL bits, reserved bits and byte strobes
     write_register(CTRL_ADDRESS, 32'hFFFF_FFFF);
-    expect_register(CTRL_ADDRESS, 32'h7, "reserved bits");
+    expect_register(CTRL_ADDRESS, CTRL_BITS, "reserved bits");
     axi_write(CTRL_ADDRESS, 32'h0, 4'hE, 1, 2, done);
-    expect_register(CTRL_ADDRESS, 32'h7, "strobes without byte 0");
+    expect_register(CTRL_ADDRESS, CTRL_BITS, "strobes without byte 0");
     axi_write(CTRL_ADDRESS, 32'hFFFF_FF05, 4'h1, -2, 0, done);
     expect_register(CTRL_ADDRESS, 32'h5, "byte 0 only");
+    axi_write(CTRL_ADDRESS, 32'hFFFF_FFF8, 4'h1, 0, 1, done);
+    expect_register(CTRL_ADDRESS, SERIAL_HALVES, "serial_halves alone");
+    axi_write(CTRL_ADDRESS, 32'hFFFF_FFF0, 4'hF, 1, 0, done);
+    expect_register(CTRL_ADDRESS, 0, "reserved bits without serial_halves");
     axi_write(CTRL_ADDRESS, 32'h2, 4'h1, 0, 5, done);
     expect_register(CTRL_ADDRESS, 32'h2, "single_issue");
     expect_register(CTRL_ADDRESS | 12'h3, 32'h2, "address bits 1 and 0 ignored");
@@ -2416,6 +2972,7 @@
     chicken_timing();
     wide_holds_port1();
     starvation_conflicts();
+    serial_timing();
 
     // Chicken bits written in mid-traffic
     window_set = 0;
@@ -2464,6 +3021,7 @@
       "order": run_order();
       "split": run_split();
       "starve": run_starve();
+      "serial": run_serial();
       "backpressure": run_backpressure();
       "reset_core": run_reset_core();
       "reset_axi": run_reset_axi();

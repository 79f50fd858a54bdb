--- a/tb/vlu_tb.sv
+++ b/tb/vlu_tb.sv
@@ -13,6 +13,7 @@
   localparam int RESULT_ROWS = 8;
   localparam int MOST_STORE_ENTRIES = 7;
   localparam int ISSUE_BOUND = 2 * MOST_STORE_ENTRIES + 12;
+  localparam int REPLAY_WAIT = 1;         // cycles from a split to its W issuing, when no bank of W is taken ahead of loads
 
   // REGISTER MAP
   localparam logic [11:0] ID_ADDRESS = 12'h000;
@@ -1820,13 +1821,95 @@
   endtask
 
   // SPLIT PAIRS
+  // ECO A. The fill at the pair's edge takes the last bank of the upper half, so the pair splits in its first cycle.
+  // Nothing is buffered and the fill is granted in that cycle, so in the next one no bank of W is taken ahead of loads,
+  // and W wins its banks against the stream's load. W therefore issues one cycle after the lower half, and the pair's
+  // result launches LATENCY + REPLAY_WAIT edges after its edge. A port-1 load taken with the first stream load waits
+  // for the cycle of W only. The stream goes to another row of the upper half's last bank (kind 0), of the bank of
+  // the shared half-line (kind 1), or of both (kind 2), and the stream's load that loses a bank to W counts a
+  // conflict beside the split. Under single_issue (kind 3) W goes ahead of a stream to other banks, and the held
+  // stream load counts none.
+  task automatic starvation_case(int set, int kind, int count);
+    longint base;
+    int rotation = kind == 2 ? 1 + case_random.below(31) : 0;
+    load_request request;
+    load_expectation pair;
+    load_expectation beside;
+    longint earlier;
+    longint later;
+    int held;
+
+    if (kind == 3)
+      set_control(SINGLE_ISSUE);
+    read_conflicts(earlier);
+    base = edge_count + 6;
+    named_loads.delete();
+    split_upper(set, base, 1);
+    for (int k = 0; k < count; k++)
+      if (kind == 3)
+        push_load(0, make_load(0, set + 3, 1, 1, narrow_offset(1, 0), base + 1 + k));
+      else
+        push_load(0, make_load(0, set + 4 + (kind == 0), 1, 1, narrow_offset(kind > 0, rotation), base + 1 + k));
+
+    // Port-1 load of two banks that neither W nor the stream needs
+    if (kind != 3) begin
+      request = make_load(0, set + 2, 0, 0, narrow_offset(1, 1 + case_random.below(31)), base + 1);
+      request.tag = 2;
+      push_load(1, request);
+    end
+
+    wait_quiet($sformatf("W against a port-0 stream, kind %0d", kind));
+    read_conflicts(later);
+    if (kind == 3)
+      set_control(0);
+    pair = named_loads[1];
+    held = int'(pair.launched - pair.accepted) - LATENCY;
+    $display("starve: kind %0d, upper half issued %0d cycle(s) after the lower half against a %0d-load port-0 stream",
+             kind, held, count);
+    if (held < 1)
+      fail($sformatf("error: wide load at set %0d did not split at the fill, kind %0d", set, kind));
+    if (held > REPLAY_WAIT)
+      fail($sformatf("error: waiting half issued %0d cycles after the lower half, bound %0d, against a port-0 stream of kind %0d",
+                     held, REPLAY_WAIT, kind));
+    if (later - earlier != (kind == 3 ? 1 : 2))
+      fail($sformatf("error: CONFLICTS moved by %0d for W against a port-0 stream of kind %0d, expected %0d",
+                     later - earlier, kind, kind == 3 ? 1 : 2));
+    if (kind != 3) begin
+      beside = named_loads[2];
+      if (beside.launched - beside.accepted > LATENCY + REPLAY_WAIT)
+        fail($sformatf("error: port-1 load behind W launched %0d edges after its edge, bound %0d, kind %0d",
+                       beside.launched - beside.accepted, LATENCY + REPLAY_WAIT, kind));
+    end
+  endtask
+
+  // A store taken at the edge that puts a lower half into W needs none of W's half-lines, so it is sent to its bank at
+  // once, and the store behind it is taken at the next edge.
+  task automatic case_store_beside_w(int set, int bank_offset);
+    longint base = edge_count + 6;
+
+    push_fill(set + 4, 1, 0, case_random.bits256(), base);
+    push_load(0, make_load(1, set, 0, 0, 8, base));
+    push_store(set + bank_offset, 1, 1, case_random.bits256(), random_enables(case_random), base + 1);
+    push_store(set + bank_offset, 1, 1, case_random.bits256(), random_enables(case_random), base + 2);
+    wait_quiet($sformatf("stores beside a new W, set %0d", set));
+    if (last_store_edge != base + 2)
+      fail($sformatf("error: second store beside a new W taken at edge %0d, expected %0d", last_store_edge, base + 2));
+  endtask
+
+  task automatic run_starve();
+    int ways[$] = '{0, 1};
+
+    start_up();
+    prime(0, 32, ways);
+    for (int k = 0; k < 8; k++)
+      starvation_case(1 + 3 * k, k % 4, 150);
+    sweep(0, 32, ways);
+  endtask
+
   task automatic run_split();
     int ways[$] = '{0, 1};
     longint base;
     int set;
-    load_expectation pair;
-    longint stream_end;
-    int held;
 
     start_up();
     prime(0, 32, ways);
@@ -1867,27 +1950,13 @@
     push_load(0, make_load(1, 26, 0, 1, 0, base + 2));
     wait_quiet("wide loads behind W");
 
-    // Stepping-A starvation: a port-0 stream to the bank of W, another row
-    set = 25;
-    base = edge_count + 6;
-    named_loads.delete();
-    split_upper(set, base, 1);
-    push_stream(0, 150, set + 1 + 4, 1, 0, base + 1);
-    check_stream_ready = 1;
-    stream_stalls = '{0, 0};
-    while (load_queue0.size() > 0 || showing_load[0])
-      @(posedge clk);
-    check_stream_ready = 0;
-    stream_end = last_accept_edge[0];
-    wait_quiet("starvation");
-    pair = named_loads[1];
-    held = int'(pair.launched - pair.accepted);
-    $display("split: waiting half held back %0d edges by a 150-load port-0 stream, %0d edges after its end",
-             held, pair.launched - stream_end);
-    if (stream_stalls[0] == 0 && pair.launched < stream_end + 1 + LATENCY)
-      fail("error: waiting half issued against a port-0 stream to its bank");
-    if (pair.launched > stream_end + ISSUE_BOUND + LATENCY)
-      fail($sformatf("error: waiting half took %0d edges after the stream ended", pair.launched - stream_end));
+    // Stores beside a lower half that has just entered W
+    case_store_beside_w(6, 0);
+    case_store_beside_w(10, 2);
+
+    // W against a port-0 stream to its banks
+    for (int kind = 0; kind < 4; kind++)
+      starvation_case(21 + kind, kind, 150);
 
     // Model scenario
     prime_line();
@@ -2233,7 +2302,8 @@
                      later - earlier, last_accept_edge[1], base + 2));
   endtask
 
-  // A W beaten by a port-0 stream loses one cycle per stream load, after the cycle that split it.
+  // A W against a port-0 stream to its bank issues in the cycle after the split, and the stream waits in that cycle
+  // only. The split cycle is a conflict, and so is the cycle of W, in which the stream's load loses the bank.
   task automatic starvation_conflicts();
     longint earlier;
     longint later;
@@ -2248,8 +2318,20 @@
     wait_quiet("counted starvation");
     check_stream_ready = 0;
     read_conflicts(later);
-    if (stream_stalls[0] == 0 && later - earlier != 301)
-      fail($sformatf("error: CONFLICTS moved by %0d for a W beaten by 300 stream loads, expected 301", later - earlier));
+    if (stream_stalls[0] != REPLAY_WAIT || later - earlier != 2)
+      fail($sformatf("error: W against 300 stream loads: the stream waited %0d cycles and CONFLICTS moved by %0d, expected %0d and 2",
+                     stream_stalls[0], later - earlier, REPLAY_WAIT));
+
+    // A port-1 load loses its bank to each load of a port-0 stream to another row of it
+    read_conflicts(earlier);
+    base = edge_count + 4;
+    push_stream(0, 300, 30, 1, 0, base);
+    push_load(1, make_load(0, 30, 0, 0, narrow_offset(0, 0), base));
+    wait_quiet("port-1 load against a stream");
+    read_conflicts(later);
+    if (later - earlier != 300)
+      fail($sformatf("error: CONFLICTS moved by %0d for a port-1 load against 300 stream loads, expected 300",
+                     later - earlier));
   endtask
 
   task automatic run_regs();
@@ -2381,6 +2463,7 @@
       "random": run_random();
       "order": run_order();
       "split": run_split();
+      "starve": run_starve();
       "backpressure": run_backpressure();
       "reset_core": run_reset_core();
       "reset_axi": run_reset_axi();

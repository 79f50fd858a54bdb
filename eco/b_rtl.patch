--- a/rtl/vlu.sv
+++ b/rtl/vlu.sv
@@ -184,7 +184,7 @@
   logic                                 fill_accept;
   logic                                 fill_send;
   logic [ROW_BITS-1:0]                  fill_row;
-  logic [2:0]                           chicken;
+  logic [3:0]                           chicken;
   logic                                 row_leave;
   logic [BANKS-1:0]                     bank_load_valid;
   logic [BANKS-1:0][ROW_BITS-1:0]       bank_load_row;
--- a/rtl/vlu_arbiter.sv
+++ b/rtl/vlu_arbiter.sv
@@ -58,7 +58,7 @@
   output logic [ROW_BITS-1:0]                  fill_row,
 
   // chicken bits and result credits
-  input  logic [2:0]                           chicken,
+  input  logic [3:0]                           chicken,
   input  logic                                 row_leave,
 
   // bank commands
@@ -212,13 +212,15 @@
   logic                                 pair_rotate_change;     // rotations differ, or no_combine
 
   // CHICKEN BITS
-  // single_issue is registered again beside the grant logic. no_combine and
-  // drain_stores go into flops that are loaded from the next state, so those
-  // flops take them straight from the register block instead.
+  // single_issue and serial_halves are registered again beside the grant logic.
+  // no_combine and drain_stores go into flops that are loaded from the next
+  // state, so those flops take them straight from the register block instead.
   logic                                 single_issue;
+  logic                                 serial_halves;
 
   always_ff @(posedge clk) begin
     single_issue <= chicken[1];
+    serial_halves <= chicken[3];
   end
 
   // HALF-LINE MATCH
@@ -326,16 +328,26 @@
   assign issue0_offer = issue0_valid && !(issue0_wide && replay_valid);
   assign replay_select = {2{replay_valid && !replay_blocked}} & {replay_pipe, !replay_pipe};
 
-  // A wide load with both halves blocked gives pipe 1 to issue register 1, which
-  // may hold an older load that the blocking store or fill waits for.
-  assign wide_offer = issue0_valid && issue0_wide && !replay_valid && !(&issue0_blocked);
+  // SERIAL HALVES
+  // A wide load whose upper half crosses the line offers only its lower half
+  // under serial_halves, and the upper half follows from W.
+  logic                                 serial_wide;
+  logic                                 upper_held;             // upper half blocked, or held back for W
+
+  assign serial_wide = serial_halves && issue0_line_upper[2] && !issue0_bank[0];
+  assign upper_held = issue0_blocked[1] || serial_wide;
+
+  // A wide load held back by an older store or fill (both halves, or the lower
+  // half of a serial load) gives pipe 1 to issue register 1, which may hold an
+  // older load that the blocking store or fill waits for.
+  assign wide_offer = issue0_valid && issue0_wide && !replay_valid && !(issue0_blocked[0] && upper_held);
 
   assign active[0] = replay_claim[0] || (issue0_offer && credit_free && !issue0_blocked[0]);
   assign need[0] = candidate0_need;
   assign row[0] = replay_select[0] ? replay_row : issue0_row;
   assign rotate[0] = replay_select[0] ? replay_rotate : issue0_rotate;
 
-  assign active[1] = replay_claim[1] || (credit_free && (wide_offer ? !issue0_blocked[1] : issue1_valid && !issue1_blocked));
+  assign active[1] = replay_claim[1] || (credit_free && (wide_offer ? !upper_held : issue1_valid && !issue1_blocked));
   assign need[1] = wide_offer ? issue0_need_upper : candidate1_need;
   assign row[1] = replay_select[1] ? replay_row : wide_offer ? issue0_row : issue1_row;
   assign rotate[1] = replay_select[1] ? replay_rotate : wide_offer ? issue0_rotate : issue1_rotate;
@@ -392,13 +404,20 @@
 
   assign pair_clash = |(pair_free & split) || (!fill_send && |(pair_fill & split));
 
+  // A serial lower half gives way to a forced commit or the fill on one of its
+  // upper half's banks. The reservation then holds off only what becomes due in
+  // the lower half's cycle, and for that one cycle.
+  logic                                 serial_yield;
+
+  assign serial_yield = serial_wide && wide_offer && (upper_late || |(issue0_need_upper & commit_forced));
+
   assign claim0 = need[0] & ~bank_taken & {BANKS{active[0]}} & ~(candidate1_need & split & {BANKS{replay_claim[1]}});
-  assign win[0] = active[0] && !(candidate0_busy || candidate0_late) && !(replay_claim[1] && pair_clash);
+  assign win[0] = active[0] && !(candidate0_busy || candidate0_late) && !(replay_claim[1] && pair_clash) && !serial_yield;
 
   assign active1_other = replay_claim[1] || (credit_free && issue1_valid && !issue1_blocked);
   assign lost1_upper = issue0_need_upper & bank_taken;
   assign lost1_other = candidate1_need & (bank_taken | (claim0 & split));
-  assign win1_upper = credit_free && !issue0_blocked[1] && !(upper_busy || upper_late);
+  assign win1_upper = credit_free && !upper_held && !(upper_busy || upper_late);
   assign win1_other = active1_other
                       && !(candidate1_busy || candidate1_late)
                       && !(active[0] && !replay_claim[1] && pair_clash);
@@ -430,10 +449,17 @@
   assign issue1_leave = !replay_claim[1] && !wide_offer && win1_other && !((replay_claim[0] || single_issue) && win[0]);
   assign replay_capture = wide_offer && (issue_pipe[0] != issue_pipe[1]);
 
+  // UPPER HALF RESERVATION
+  // When a serial lower half issues, its upper half's banks start no commit now
+  // and take no fill or forced commit in the next cycle, so W finds them free.
+  logic [BANKS-1:0]                     reserve;
+
+  assign reserve = issue0_need_upper & {BANKS{serial_wide && wide_offer && win[0]}};
+
   // ORDINARY COMMITS
   logic [BANKS-1:0]                     commit;
 
-  assign commit = commit_forced | (occupied & ~rmw_write & ~claim0 & ~claim1);
+  assign commit = commit_forced | (occupied & ~rmw_write & ~claim0 & ~claim1 & ~reserve);
 
   // STORE SEND
   logic                                 store_waits_load;
@@ -817,14 +843,14 @@
   logic [BANKS-1:0]                     bank_busy_next;
   logic                                 fill_clear_next;
 
-  assign fill_forcing_next = occupied_next & ~commit;
+  assign fill_forcing_next = occupied_next & ~commit & ~reserve;
   assign store_forcing_next = fill_forcing_next & buffer_full_next;
   assign drain_forced_next = fill_forcing_next & {BANKS{chicken[2]}};
   assign commit_forced_next = drain_forced_next
                               | (store_forcing_next & store_next_bank & {BANKS{store_next_pending}})
                               | (fill_forcing_next & fill_next_bank & {BANKS{fill_next_pending}});
   assign bank_busy_next = commit | commit_forced_next;
-  assign fill_clear_next = fill_next_pending && |(fill_next_bank & ~commit & ~occupied_next) && !store_before_fill_next;
+  assign fill_clear_next = fill_next_pending && |(fill_next_bank & ~commit & ~reserve & ~occupied_next) && !store_before_fill_next;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -1014,7 +1040,7 @@
   logic [1:0]                           waits_order;
 
   assign waits_order[0] = !replay_claim[0] && issue0_offer && credit_free && issue0_blocked[0];
-  assign waits_order[1] = !replay_claim[1] && credit_free && (wide_offer ? issue0_blocked[1] : issue1_valid && issue1_blocked);
+  assign waits_order[1] = !replay_claim[1] && credit_free && (wide_offer ? issue0_blocked[1] && !serial_wide : issue1_valid && issue1_blocked);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -1040,6 +1066,22 @@
     end
   end
 
+  // Forced commits and the fill held off by the reservation
+  logic [BANKS-1:0]                     reserved;               // banks reserved for W in the last cycle
+  logic                                 drain_last;
+  logic [BANKS-1:0]                     forcing;
+  logic [BANKS-1:0]                     held_off;
+  logic [BANKS-1:0]                     held_off_last;
+
+  assign forcing = occupied & ~rmw_write & ((store_bank & buffer_full & {BANKS{store_pending}}) | (fill_bank & {BANKS{fill_pending}}) | {BANKS{drain_last}});
+  assign held_off = (forcing & ~(commit_forced & commit)) | (fill_bank & ~rmw_write & ~occupied & {BANKS{fill_pending && !store_before_fill && !fill_clear}});
+
+  always @(posedge clk) begin
+    reserved <= reserve;
+    drain_last <= chicken[2];
+    held_off_last <= held_off;
+  end
+
   always @(posedge clk) begin
     if (rst_n && reset_cycles == 3'd4) begin
       for (int b = 0; b < BANKS; b++) begin
@@ -1049,14 +1091,18 @@
       end
       assert (replay_select == replay_claim);
       assert (issue0_leave == ((issue_pipe[0] && !replay_claim[0]) || (issue_pipe[1] && wide_offer)));
-      assert (!active[0] || win[0] == !(|(need[0] & ~claim0)));
+      assert (!active[0] || win[0] == (!(|(need[0] & ~claim0)) && !serial_yield));
       assert (!active1_other || win1_other == !(|lost1_other));
-      assert (!(wide_offer && credit_free && !issue0_blocked[1]) || win1_upper == !(|lost1_upper));
+      assert (!(wide_offer && credit_free && !upper_held) || win1_upper == !(|lost1_upper));
       assert (issue1_leave == (issue_pipe[1] && !replay_claim[1] && !wide_offer));
       assert ((commit_forced & ~(occupied & ~rmw_write)) == '0);
-      assert ((occupied & ~rmw_write & ((store_bank & buffer_full & {BANKS{store_pending}}) | (fill_bank & {BANKS{fill_pending}})) & ~commit_forced) == '0);
+      assert ((occupied & ~rmw_write & ~reserved & ((store_bank & buffer_full & {BANKS{store_pending}}) | (fill_bank & {BANKS{fill_pending}})) & ~commit_forced) == '0);
       assert (bank_busy == (rmw_write | commit_forced));
-      assert (fill_clear == (fill_pending && |(fill_bank & ~rmw_write & ~occupied) && !store_before_fill));
+      assert (fill_clear == (fill_pending && |(fill_bank & ~rmw_write & ~reserved & ~occupied) && !store_before_fill));
+      assert (reserve == '0 || (replay_capture && replay_upper));
+      assert ((reserve & (commit_forced | fill_take)) == '0);
+      assert ((held_off & held_off_last) == '0);
+      assert (reserved == '0 || !replay_claim[1] || replay_issue);
       assert (!store_new || (issue0_before_store == 2'b00 && !issue1_before_store && !replay_before_store));
       assert (!fill_new || (issue0_before_fill == 2'b00 && !issue1_before_fill && !replay_before_fill));
       assert (fill_waits_issue0 == (issue0_valid && |issue0_before_fill));
--- a/rtl/vlu_regs.sv
+++ b/rtl/vlu_regs.sv
@@ -31,7 +31,7 @@
   input  logic         event_conflict,
   input  logic         event_store,
   input  logic         event_fill,
-  output logic [2:0]   chicken
+  output logic [3:0]   chicken
 );
 
   localparam logic [31:0] ID_VALUE = 32'h564C_0001;
@@ -70,9 +70,9 @@
   logic        address_held;
   logic        address_ctrl;    // held write address is CTRL
   logic        data_held;
-  logic [2:0]  data_ctrl;
+  logic [3:0]  data_ctrl;
   logic        data_strobe;
-  logic [2:0]  ctrl;
+  logic [3:0]  ctrl;
 
   assign s_axi_awready = axi_rst_n && !address_held && !s_axi_bvalid;
   assign s_axi_wready = axi_rst_n && !data_held && !s_axi_bvalid;
@@ -83,7 +83,7 @@
       address_held <= 1'b0;
       data_held <= 1'b0;
       s_axi_bvalid <= 1'b0;
-      ctrl <= 3'b000;
+      ctrl <= 4'b0000;
     end else if (address_held && data_held) begin
       address_held <= 1'b0;
       data_held <= 1'b0;
@@ -103,7 +103,7 @@
       address_ctrl <= s_axi_awaddr[11:2] == CTRL_WORD;
     end
     if (s_axi_wvalid && s_axi_wready) begin
-      data_ctrl <= s_axi_wdata[2:0];
+      data_ctrl <= s_axi_wdata[3:0];
       data_strobe <= s_axi_wstrb[0];
     end
   end
@@ -121,7 +121,7 @@
   always_comb begin
     case (read_word)
       ID_WORD:        read_value = ID_VALUE;
-      CTRL_WORD:      read_value = {29'd0, ctrl};
+      CTRL_WORD:      read_value = {28'd0, ctrl};
       LOADS_WORD:     read_value = loads_next;
       CONFLICTS_WORD: read_value = conflicts_next;
       STORES_WORD:    read_value = stores_next;

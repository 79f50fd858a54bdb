--- a/rtl/vlu_arbiter.sv
+++ b/rtl/vlu_arbiter.sv
@@ -381,21 +381,27 @@
   assign pair_free = pair_need & ~bank_busy & ~(fill_bank & {BANKS{fill_pending}});
   assign pair_fill = pair_need & ~bank_busy & fill_bank & {BANKS{fill_pending}};
 
-  assign claim0 = need[0] & ~bank_taken & {BANKS{active[0]}};
-  assign win[0] = active[0] && !(candidate0_busy || candidate0_late);
-
   // The two halves of one wide load always share their middle half-line.
   for (genvar b = 0; b < BANKS; b++) begin : g_split
     assign split[b] = |pair_row_change[b] || pair_rotate_change;
   end
 
+  // A W on pipe 1 takes its banks ahead of pipe 0's new load, so that a stream
+  // of new loads can't starve it. Pipe 0 then gets only the banks W leaves.
+  logic                                 pair_clash;             // both need a free bank and can't share it
+
+  assign pair_clash = |(pair_free & split) || (!fill_send && |(pair_fill & split));
+
+  assign claim0 = need[0] & ~bank_taken & {BANKS{active[0]}} & ~(candidate1_need & split & {BANKS{replay_claim[1]}});
+  assign win[0] = active[0] && !(candidate0_busy || candidate0_late) && !(replay_claim[1] && pair_clash);
+
   assign active1_other = replay_claim[1] || (credit_free && issue1_valid && !issue1_blocked);
   assign lost1_upper = issue0_need_upper & bank_taken;
   assign lost1_other = candidate1_need & (bank_taken | (claim0 & split));
   assign win1_upper = credit_free && !issue0_blocked[1] && !(upper_busy || upper_late);
   assign win1_other = active1_other
                       && !(candidate1_busy || candidate1_late)
-                      && !(active[0] && (|(pair_free & split) || (!fill_send && |(pair_fill & split))));
+                      && !(active[0] && !replay_claim[1] && pair_clash);
 
   assign lost1 = wide_offer ? lost1_upper : lost1_other;
   assign win[1] = wide_offer ? win1_upper : win1_other;
@@ -410,8 +416,9 @@
   logic                                 replay_capture;
 
   // A granted W silences the other pipe, so the released partner never meets
-  // another result for its port at the join.
-  assign issue_pipe[1] = win[1] && !(replay_claim[0] && win[0]) && !(single_issue && win[0] && !wide_offer);
+  // another result for its port at the join. Under single_issue a W on pipe 1
+  // still goes ahead of pipe 0.
+  assign issue_pipe[1] = win[1] && !(replay_claim[0] && win[0]) && !(single_issue && win[0] && !(wide_offer || replay_claim[1]));
   assign issue_pipe[0] = win[0] && !(replay_claim[1] && issue_pipe[1]);
 
   assign replay_issue = |(replay_claim & issue_pipe);
@@ -419,7 +426,7 @@
 
   // The leave terms drive the readies, so they are written out for each W claim
   // from the wins directly.
-  assign issue0_leave = !replay_claim[0] && (replay_claim[1] ? win[0] && (!win1_other || single_issue) : win[0] || (wide_offer && win1_upper));
+  assign issue0_leave = !replay_claim[0] && (replay_claim[1] ? win[0] && !win1_other : win[0] || (wide_offer && win1_upper));
   assign issue1_leave = !replay_claim[1] && !wide_offer && win1_other && !((replay_claim[0] || single_issue) && win[0]);
   assign replay_capture = wide_offer && (issue_pipe[0] != issue_pipe[1]);
 
@@ -1042,7 +1049,7 @@
       end
       assert (replay_select == replay_claim);
       assert (issue0_leave == ((issue_pipe[0] && !replay_claim[0]) || (issue_pipe[1] && wide_offer)));
-      assert (!active[0] || win[0] == !(|(need[0] & bank_taken)));
+      assert (!active[0] || win[0] == !(|(need[0] & ~claim0)));
       assert (!active1_other || win1_other == !(|lost1_other));
       assert (!(wide_offer && credit_free && !issue0_blocked[1]) || win1_upper == !(|lost1_upper));
       assert (issue1_leave == (issue_pipe[1] && !replay_claim[1] && !wide_offer));

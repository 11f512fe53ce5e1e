# =============================================================================
# walker.patch    root_mismatch counts only cleanly ended walks
# =============================================================================

--- a/rtl/mre_walker.sv
+++ b/rtl/mre_walker.sv
@@ -151,6 +151,9 @@
   logic              event_walk_error_q;
   logic              event_walk_ended_q;
   logic              event_root_mismatch_q;
+  logic              uncorrectable_set;
+  logic              walk_error_set;
+  logic              uncorrectable_seen_q;
 
   // ===========================================================================
   // Configuration access
@@ -408,6 +411,24 @@
   // Completion and counter events
   // ===========================================================================
 
+  assign uncorrectable_set = ~reset & error & ~parity_q;
+  assign walk_error_set    = ~reset & ending & walk_error;
+
+  // Uncorrectable node read in the current walk. It has no reset, because a
+  // walk start clears it before any walk can end.
+  always_ff @(posedge clk) begin
+    if (walk_start) begin
+      uncorrectable_seen_q <= 1'b0;
+    end else if (uncorrectable_set) begin
+      uncorrectable_seen_q <= 1'b1;
+    end
+  end
+
+  // The bit is set from the event's next state, so it is in time only if no
+  // walk ends in the cycle of an uncorrectable read or the cycle after
+  assert property (@(posedge clk) disable iff (reset)
+    !(ending & (uncorrectable_set | event_ecc_uncorrectable_q)));
+
   always_ff @(posedge clk) begin
     if (reset) begin
       walk_done_valid_q         <= 1'b0;
@@ -421,10 +442,10 @@
       walk_done_valid_q         <= ending;
       event_legs_issued_q       <= issue_valid;
       event_ecc_corrected_q     <= error & parity_q;
-      event_ecc_uncorrectable_q <= error & ~parity_q;
-      event_walk_error_q        <= ending & walk_error;
+      event_ecc_uncorrectable_q <= uncorrectable_set;
+      event_walk_error_q        <= walk_error_set;
       event_walk_ended_q        <= ending;
-      event_root_mismatch_q     <= ending & (legs_final != root_legs_q);
+      event_root_mismatch_q     <= ending & (legs_final != root_legs_q) & ~walk_error_set & ~uncorrectable_seen_q;
     end
   end
 

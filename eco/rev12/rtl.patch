--- a/rtl/srr_tap.sv
+++ b/rtl/srr_tap.sv
@@ -150,6 +150,8 @@
   end
 
   // bist start, queued while an earlier one is still crossing
+  // the edge that enters test-logic-reset already clears the queued start and the request, so that the
+  // fifth of five tms-high cycles leaves no start behind
   assign start_update = (state == UPDATE_DR) & select_bist & data_shift[0];
   assign crossing_idle = ~request & ~acknowledge_tck;
   assign issue_direct = start_update & crossing_idle & ~start_waiting;
@@ -159,6 +161,9 @@
     if (!jtag_trst_n) begin
       start_waiting <= 1'b0;
       request <= 1'b0;
+    end else if (next_state == TEST_LOGIC_RESET) begin
+      start_waiting <= 1'b0;
+      request <= 1'b0;
     end else begin
       if (issue_queued)
         start_waiting <= start_update;
@@ -194,9 +199,10 @@
     .data_out (request_clk)
   );
 
+  // a reset lets the acknowledge fall with the request but never raise it, so that no start is served twice
   always_ff @(posedge clk) begin
     if (reset_core) begin
-      acknowledge <= 1'b0;
+      acknowledge <= acknowledge & request_clk;
       tap_start <= 1'b0;
       tap_mask <= '0;
     end else begin

--- a/rtl/skien_srr.sv
+++ b/rtl/skien_srr.sv
@@ -146,6 +146,7 @@
   logic subread_issued;
   logic punt_issued;
   logic stray;
+  logic backend_error;
   logic range_error;
   logic fill_done;
   logic table_ready;
@@ -547,6 +548,9 @@
     .tap_mask(tap_mask)
   );
 
+  // backend-error completions
+  assign backend_error = cpl_valid & cpl_ready & (cpl_data[CPL_STATUS_LSB +: 2] == STATUS_BACKEND);
+
   // registers
   srr_regfile u_regfile (
     .apb_pclk(apb_pclk),
@@ -568,6 +572,7 @@
     .subread_issued(subread_issued),
     .punt_issued(punt_issued),
     .stray(stray),
+    .backend_error(backend_error),
     .range_error(range_error),
     .fill_done(fill_done),
     .table_ready(table_ready),
--- a/rtl/srr_pkg.sv
+++ b/rtl/srr_pkg.sv
@@ -65,8 +65,8 @@
   parameter int MACRO_TAG = 8;
   parameter int MACRO_CONTEXT = 9;
 
   // identification
-  parameter logic [31:0] ID_VALUE = 32'h5352_0100;
-  parameter logic [31:0] IDCODE_VALUE = 32'h1535_2001;
+  parameter logic [31:0] ID_VALUE = 32'h5352_0101;
+  parameter logic [31:0] IDCODE_VALUE = 32'h2535_2001;
 
 endpackage
--- a/rtl/srr_regfile.sv
+++ b/rtl/srr_regfile.sv
@@ -22,6 +22,7 @@
   input  logic              subread_issued,
   input  logic              punt_issued,
   input  logic              stray,
+  input  logic              backend_error,
   input  logic              range_error,
   input  logic              fill_done,
   input  logic              table_ready,
@@ -42,7 +43,7 @@
 );
 
   localparam int COUNTERS = 6;
-  localparam int EVENTS = 3;
+  localparam int EVENTS = 4;
 
   // register indices, byte address bits 5:2
   localparam logic [3:0] INDEX_ID = 4'h0;
@@ -71,7 +72,7 @@
   logic              acknowledge_apb;
   logic              core_done;
   logic [EVENTS-1:0] irq_status;
-  logic [2:0]        irq_enable;
+  logic [EVENTS-1:0] irq_enable;
   logic [EVENTS-1:0] event_request_apb;
   logic [EVENTS-1:0] event_acknowledge;
   logic [EVENTS-1:0] event_arrived;
@@ -115,8 +116,8 @@
     if (word_address) begin
       case (index)
         INDEX_ID: local_read_data = ID_VALUE;
-        INDEX_IRQ_STATUS: local_read_data = {29'd0, irq_status};
-        INDEX_IRQ_ENABLE: local_read_data = {29'd0, irq_enable};
+        INDEX_IRQ_STATUS: local_read_data = {28'd0, irq_status};
+        INDEX_IRQ_ENABLE: local_read_data = {28'd0, irq_enable};
         default: local_read_data = 32'd0;
       endcase
     end
@@ -198,7 +199,7 @@
       else
         irq_status <= irq_status | event_arrived;
       if (local_write && index == INDEX_IRQ_ENABLE)
-        irq_enable <= apb_pwdata[2:0];
+        irq_enable <= apb_pwdata[EVENTS-1:0];
     end
   end
 
@@ -301,7 +302,8 @@
     .data_out (event_acknowledge_clk)
   );
 
-  assign event_now = {bist_ignored_event, bist_done_event, stray};
+  // bit 3 takes backend-error completions
+  assign event_now = {backend_error, bist_ignored_event, bist_done_event, stray};
   assign event_raise = ~event_request & ~event_acknowledge_clk & (event_pending | event_now);
   assign event_lower = event_request & event_acknowledge_clk;
 

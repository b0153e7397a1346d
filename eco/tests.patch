--- a/tests/unit/srr_regfile_tb.sv
+++ b/tests/unit/srr_regfile_tb.sv
@@ -3,6 +3,8 @@
 module srr_regfile_tb;
   import srr_pkg::*;
 
+  localparam logic [31:0] ID_EXPECTED = 32'h5352_0101;
+
   int pclk_half;
   int clk_half;
   int seed;
@@ -28,6 +30,7 @@
 
   logic [5:0] events = '0;
   logic stray_event = 1'b0;
+  logic backend_error_event = 1'b0;
   logic table_ready = 1'b0;
   logic [6:0] contexts_in_use = '0;
   logic bist_done = 1'b0;
@@ -91,6 +94,7 @@
     .subread_issued (events[1]),
     .punt_issued (events[2]),
     .stray (events[3] | stray_event),
+    .backend_error (backend_error_event),
     .range_error (events[4]),
     .fill_done (events[5]),
     .table_ready (table_ready),
@@ -132,6 +136,21 @@
     end
   end
 
+  // apb_pclk edge times, for the bit-3 timing
+  longint apb_edge_times [$];
+
+  always @(posedge apb_pclk)
+    apb_edge_times.push_back($time);
+
+  function automatic int edges_between(input longint from, input longint to);
+    int count;
+    count = 0;
+    foreach (apb_edge_times[i])
+      if (apb_edge_times[i] > from && apb_edge_times[i] <= to)
+        count++;
+    return count;
+  endfunction
+
   // apb requester, abandoned by its own reset
   task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_value, output logic error, output int cycles);
@@ -216,18 +235,44 @@
     case (which)
       0: stray_event = 1'b1;
       1: bist_done_event = 1'b1;
+      3: backend_error_event = 1'b1;
       default: bist_ignored_event = 1'b1;
     endcase
     @(negedge clk);
     stray_event = 1'b0;
     bist_done_event = 1'b0;
     bist_ignored_event = 1'b0;
+    backend_error_event = 1'b0;
+  endtask
+
+  // a backend error at a clk edge at least 3 ps from any apb_pclk edge, so that counting edges has no race
+  task automatic backend_error_pulse(output longint transfer_time);
+    longint distance;
+    forever begin
+      @(negedge clk);
+      distance = ($time + clk_half - apb_edge_times[$]) % (2 * pclk_half);
+      if (distance > 2 && distance < 2 * pclk_half - 2)
+        break;
+    end
+    backend_error_event = 1'b1;
+    @(posedge clk);
+    transfer_time = $time;
+    #1;
+    backend_error_event = 1'b0;
   endtask
 
   task automatic wait_pclk(input int count);
     repeat (count) @(posedge apb_pclk);
   endtask
 
+  // long enough for two deliveries of one event bit at any clock ratio
+  task automatic settle();
+    repeat (4) begin
+      wait_pclk(4);
+      repeat (4) @(posedge clk);
+    end
+  endtask
+
   // apb_presetn at its minimum length, released just after an edge
   task automatic apb_reset_pulse();
     @(posedge apb_pclk);
@@ -273,12 +318,12 @@
     wait_pclk(2);
 
     // apb-domain registers
-    expect_read(12'h000, ID_VALUE);
+    expect_read(12'h000, ID_EXPECTED);
     expect_read(12'h010, 32'h0);
     write_register(12'h010, 32'hffff_ffff, 1'b0);
-    expect_read(12'h010, 32'h7);
+    expect_read(12'h010, 32'hf);
     write_register(12'h000, 32'h1234_5678, 1'b0);
-    expect_read(12'h000, ID_VALUE);
+    expect_read(12'h000, ID_EXPECTED);
 
     // unmapped addresses
     foreach (unmapped[i]) begin
@@ -288,7 +333,7 @@
       check($sformatf("unmapped read %h", address), value, 32'h0);
       write_register(address, 32'hffff_ffff, 1'b1);
     end
-    expect_read(12'h010, 32'h7);
+    expect_read(12'h010, 32'hf);
 
     // clk-domain status
     table_ready = 1'b1;
@@ -340,8 +385,8 @@
       model[i] = 32'd0;
 
     // interrupts, each single event is seen
-    for (int which = 0; which < 3; which++) begin
-      write_register(12'h00c, 32'h7, 1'b0);
+    for (int which = 0; which < 4; which++) begin
+      write_register(12'h00c, 32'hf, 1'b0);
       expect_read(12'h00c, 32'h0);
       pulse_event(which);
       wait_pclk(5);
@@ -352,7 +397,7 @@
     write_register(12'h010, 32'h0, 1'b0);
     wait_pclk(2);
     check("irq masked", 32'(apb_irq), 32'h0);
-    write_register(12'h010, 32'h7, 1'b0);
+    write_register(12'h010, 32'hf, 1'b0);
 
     // an event during the clear of an earlier one is not lost
     for (int round = 0; round < 20; round++) begin
@@ -370,19 +415,108 @@
     end
 
     // a second event during the crossing of the first is delivered after it
-    for (int which = 0; which < 3; which++) begin
-      write_register(12'h00c, 32'h7, 1'b0);
+    for (int which = 0; which < 4; which++) begin
+      write_register(12'h00c, 32'hf, 1'b0);
       pulse_event(which);
       repeat (2) @(posedge clk);
       pulse_event(which);
-      do
+      value = 32'h0;
+      for (int poll = 0; poll < 100 && value == 32'h0; poll++)
         read_register(12'h00c, 1'b0, value);
-      while (value == 32'h0);
-      write_register(12'h00c, 32'h7, 1'b0);
+      write_register(12'h00c, 32'hf, 1'b0);
       wait_pclk(12);
       expect_read(12'h00c, 32'(1 << which));
     end
 
+    // several backend errors before a clear set bit 3 once, and a write of 1 clears only the bits it names
+    write_register(12'h00c, 32'hf, 1'b0);
+    for (int k = 0; k < 3; k++)
+      pulse_event(3);
+    settle();
+    expect_read(12'h00c, 32'h8);
+    write_register(12'h00c, 32'h7, 1'b0);
+    expect_read(12'h00c, 32'h8);
+    write_register(12'h00c, 32'h8, 1'b0);
+    settle();
+    expect_read(12'h00c, 32'h0);
+
+    // apb_irq from bit 3 alone
+    write_register(12'h010, 32'h8, 1'b0);
+    pulse_event(0);
+    settle();
+    check("irq with only bit 3 enabled", 32'(apb_irq), 32'h0);
+    pulse_event(3);
+    settle();
+    check("irq from bit 3", 32'(apb_irq), 32'h1);
+    expect_read(12'h00c, 32'h9);
+    write_register(12'h00c, 32'h1, 1'b0);
+    write_register(12'h010, 32'h7, 1'b0);
+    wait_pclk(2);
+    check("irq with bit 3 masked", 32'(apb_irq), 32'h0);
+    write_register(12'h010, 32'h8, 1'b0);
+    wait_pclk(2);
+    check("irq with bit 3 enabled again", 32'(apb_irq), 32'h1);
+    write_register(12'h00c, 32'h8, 1'b0);
+    wait_pclk(2);
+    check("irq after bit 3 cleared", 32'(apb_irq), 32'h0);
+    expect_read(12'h00c, 32'h0);
+
+    // bit 3 reads as set from a setup phase at apb_pclk edge 3 after the backend error, and apb_irq rises at edge 4
+    for (int setup = 2; setup <= 4; setup++) begin
+      longint transfer_time;
+      int edges;
+      write_register(12'h00c, 32'hf, 1'b0);
+      settle();
+      backend_error_pulse(transfer_time);
+      edges = 0;
+      while (edges < setup - 1) begin
+        @(posedge apb_pclk);
+        edges++;
+      end
+      if (setup < 4) begin
+        read_register(12'h00c, 1'b0, value);
+        check($sformatf("bit 3 read with the setup phase at edge %0d", setup), value, setup == 3 ? 32'h8 : 32'h0);
+      end else begin
+        #1;
+        check("irq at edge 3", 32'(apb_irq), 32'h0);
+        @(posedge apb_pclk);
+        #1;
+        check("irq at edge 4", 32'(apb_irq), 32'h1);
+      end
+    end
+
+    // a write of 1 to bit 3 against a backend error in each apb_pclk cycle around its setup phase
+    for (int cycle = -7; cycle <= 1; cycle++) begin
+      longint transfer_time;
+      longint write_edge;
+      int position;
+      write_register(12'h00c, 32'hf, 1'b0);
+      settle();
+      fork
+        begin
+          wait_pclk(8);
+          write_register(12'h00c, 32'h8, 1'b0);
+          write_edge = apb_edge_times[$-1];
+        end
+        begin
+          wait_pclk(10 + cycle);
+          #(int'($urandom_range(2 * pclk_half - 2)));
+          backend_error_pulse(transfer_time);
+        end
+      join
+      settle();
+      read_register(12'h00c, 1'b0, value);
+      // cycle 1 before the access phase is the setup phase, and either outcome is allowed in cycle 4
+      if (transfer_time < write_edge)
+        position = edges_between(transfer_time, write_edge);
+      else
+        position = 0;
+      if (position <= 3)
+        check($sformatf("bit 3 after a clear, backend error in cycle %0d before the access phase", position), value, 32'h8);
+      else if (position >= 5)
+        check($sformatf("bit 3 after a clear, backend error in cycle %0d before the access phase", position), value, 32'h0);
+    end
+
     // apb reset during a start, the start happens in full or not at all
     for (int round = 0; round < 30; round++) begin
       logic [MACROS-1:0] mask;
@@ -411,8 +545,8 @@
       if (starts != starts_before)
         check("mask after apb reset", 32'(last_start_mask), 32'(mask));
       // first access after the reset
-      write_register(12'h010, 32'h7, 1'b0);
-      expect_read(12'h010, 32'h7);
+      write_register(12'h010, 32'hf, 1'b0);
+      expect_read(12'h010, 32'hf);
       expect_read(12'h008, {23'd0, 6'd37, 1'b1, 1'b0, 1'b1});
     end
 
--- a/tests/unit/srr_tap_tb.sv
+++ b/tests/unit/srr_tap_tb.sv
@@ -3,6 +3,8 @@
 module srr_tap_tb;
   import srr_pkg::*;
 
+  localparam logic [31:0] IDCODE_EXPECTED = 32'h2535_2001;
+
   localparam int TCK_HALF = 20000;
 
   logic jtag_tck = 1'b0;
@@ -140,13 +142,13 @@
       clock(i == 31, 1'b0, tdo);
       data[i] = tdo;
     end
-    check("idcode after trst", data[31:0], IDCODE_VALUE);
+    check("idcode after trst", data[31:0], IDCODE_EXPECTED);
     move(16'b01, 2);
 
     // idcode again after a tms reset
     reset_by_tms();
     scan(1'b0, 64'd0, 32, data);
-    check("idcode after tms reset", data[31:0], IDCODE_VALUE);
+    check("idcode after tms reset", data[31:0], IDCODE_EXPECTED);
 
     // bypass, explicit and for an unlisted code
     for (int k = 0; k < 2; k++) begin
@@ -220,7 +222,7 @@
         check("mask after trst", 32'(last_mask), 32'(mask));
       move(16'b0, 1);
       scan(1'b0, 64'd0, 32, data);
-      check("idcode after trst in a start", data[31:0], IDCODE_VALUE);
+      check("idcode after trst in a start", data[31:0], IDCODE_EXPECTED);
       starts_before = starts;
       mask = ~mask;
       load_instruction(4'b1000);

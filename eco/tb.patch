--- a/tb/srr_ref_model.sv
+++ b/tb/srr_ref_model.sv
@@ -2,6 +2,10 @@
 
   import srr_pkg::*;
 
+  // identification
+  parameter logic [31:0] EXPECTED_ID = 32'h5352_0101;
+  parameter logic [31:0] EXPECTED_IDCODE = 32'h2535_2001;
+
   typedef struct packed {
     logic              valid;
     logic [2:0]        depth_m1;
@@ -798,4 +802,240 @@
     endfunction
   endclass
 
+  // IRQ_STATUS.backend_error: deliveries across the clocks, cut by clears and resets by the interface's rules
+  localparam int NO = 0;
+  localparam int MAYBE = 1;
+  localparam int YES = 2;
+
+  class backend_error_model;
+    real clk_first_ns;
+    real clk_period_ns;
+    real apb_first_ns;
+    real apb_period_ns;
+    real apb_reset_min_ns;
+    real settled_ns = 1.0e18;
+    bit  clk_known;
+    bit  apb_known;
+
+    // one entry per delivery: first transfer, start, status set, end
+    real first_transfer[$];
+    real start[$];
+    real set_edge[$];
+    real finish[$];
+    real clears[$];
+    real core_falls[$];
+    real apb_falls[$];
+    real apb_rises[$];
+
+    function void clk_grid(real edge_ns, real period_ns);
+      if (!clk_known) begin
+        clk_first_ns = edge_ns;
+        clk_period_ns = period_ns;
+        clk_known = 1'b1;
+      end
+    endfunction
+
+    function void apb_grid(real edge_ns, real period_ns);
+      if (!apb_known) begin
+        apb_first_ns = edge_ns;
+        apb_period_ns = period_ns;
+        apb_known = 1'b1;
+      end
+    endfunction
+
+    // edge k of a clock after an instant; an edge at the instant itself is not counted
+    function real edge_after(real first_ns, real period_ns, real time_ns, int k);
+      real passed;
+      passed = $floor((time_ns - first_ns) / period_ns + 1.0e-6);
+      return first_ns + (passed + k) * period_ns;
+    endfunction
+
+    function real clk_after(real time_ns, int k);
+      return edge_after(clk_first_ns, clk_period_ns, time_ns, k);
+    endfunction
+
+    function real apb_after(real time_ns, int k);
+      return edge_after(apb_first_ns, apb_period_ns, time_ns, k);
+    endfunction
+
+    function bit same(real first, real second);
+      return first > second - 0.001 && first < second + 0.001;
+    endfunction
+
+    // a transfer joins the delivery that waits, or waits for the one in progress, or starts its own
+    function void transfer(real time_ns);
+      real begin_ns;
+      real last_fall;
+      int last;
+      last = start.size() - 1;
+      last_fall = core_falls.size() > 0 ? clk_after(core_falls[core_falls.size() - 1], 5) : -1.0;
+      if (last >= 0 && first_transfer[last] < last_fall && last_fall <= time_ns) begin
+        last = -1;
+      end
+      if (last >= 0 && start[last] > time_ns - 0.001) begin
+        return;
+      end
+      begin_ns = last >= 0 && finish[last] > time_ns - 0.001 ? finish[last] : time_ns;
+      first_transfer.push_back(time_ns);
+      start.push_back(begin_ns);
+      set_edge.push_back(apb_after(begin_ns, 3));
+      finish.push_back(clk_after(apb_after(clk_after(set_edge[$], 3), 3), 3));
+    endfunction
+
+    function void clear(real edge_ns);
+      clears.push_back(edge_ns);
+    endfunction
+
+    function void core_edge(bit level, real time_ns);
+      if (!level) begin
+        core_falls.push_back(time_ns);
+      end
+    endfunction
+
+    // a rise with no fall before it, or a second fall, changes nothing
+    function void apb_edge(bit level, real time_ns);
+      int last;
+      last = apb_falls.size() - 1;
+      if (!level && (last < 0 || apb_rises[last] < 1.0e17)) begin
+        apb_falls.push_back(time_ns);
+        apb_rises.push_back(1.0e18);
+      end
+      if (level && last >= 0 && apb_rises[last] > 1.0e17) begin
+        apb_rises[last] = time_ns;
+        if (time_ns - apb_falls[last] > apb_reset_min_ns - 0.001 && time_ns < settled_ns) begin
+          settled_ns = time_ns;
+        end
+      end
+    endfunction
+
+    function bit removed(int number, real at_ns);
+      foreach (clears[index]) begin
+        if (clears[index] <= at_ns && start[number] < clears[index] - 4.0 * apb_period_ns - 0.001) begin
+          return 1'b1;
+        end
+      end
+      foreach (apb_falls[index]) begin
+        if (apb_rises[index] < 1.0e17 && apb_after(apb_falls[index], 5) <= at_ns &&
+            start[number] < apb_after(apb_rises[index], 1) - 0.001) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // forgets deliveries, clears and resets that can no longer change the bit; the newest delivery stays, since
+    // the next transfer may wait for it
+    function void prune(real now_ns);
+      real at_ns;
+      at_ns = now_ns - 5.0 * apb_period_ns;
+      for (int number = start.size() - 2; number >= 0; number--) begin
+        if (removed(number, at_ns)) begin
+          first_transfer.delete(number);
+          start.delete(number);
+          set_edge.delete(number);
+          finish.delete(number);
+        end
+      end
+      for (int index = clears.size() - 1; index >= 0; index--) begin
+        if (clears[index] <= at_ns && (start.size() == 0 || start[0] > clears[index] - 3.0 * apb_period_ns)) begin
+          clears.delete(index);
+        end
+      end
+      for (int index = core_falls.size() - 1; index >= 0; index--) begin
+        if (clk_after(core_falls[index], 5) <= at_ns &&
+            (start.size() == 0 || first_transfer[0] > clk_after(core_falls[index], 5))) begin
+          core_falls.delete(index);
+        end
+      end
+      for (int index = apb_falls.size() - 1; index >= 0; index--) begin
+        if (apb_rises[index] < at_ns && (start.size() == 0 || start[0] > apb_after(apb_rises[index], 3))) begin
+          apb_falls.delete(index);
+          apb_rises.delete(index);
+        end
+      end
+    endfunction
+
+    function int weaker(int first, int second);
+      return first < second ? first : second;
+    endfunction
+
+    // delivery number as seen in IRQ_STATUS after apb_pclk edge at_ns
+    function int shown(int number, real at_ns);
+      int result;
+      real cut;
+      int edges;
+      if (set_edge[number] > at_ns + 0.001) begin
+        return NO;
+      end
+      result = YES;
+
+      // a clearing write: cycle 5 or earlier clears, cycle 4 either, later keeps
+      foreach (clears[index]) begin
+        if (clears[index] <= at_ns + 0.001) begin
+          if (start[number] < clears[index] - 4.0 * apb_period_ns - 0.001) begin
+            return NO;
+          end
+          if (start[number] < clears[index] - 3.0 * apb_period_ns - 0.001) begin
+            result = weaker(result, MAYBE);
+          end
+        end
+      end
+
+      // rst_n: kept with two apb_pclk edges between the start and clk edge 5, and a waiting event may be lost
+      foreach (core_falls[index]) begin
+        cut = clk_after(core_falls[index], 5);
+        if (first_transfer[number] < cut && start[number] > cut - 0.001) begin
+          result = weaker(result, MAYBE);
+        end
+        else if (start[number] < cut) begin
+          edges = 0;
+          for (int k = 1; k <= 2; k++) begin
+            if (apb_after(start[number], k) < cut - 0.001) begin
+              edges++;
+            end
+          end
+          if (edges < 2) begin
+            result = weaker(result, MAYBE);
+          end
+        end
+      end
+
+      // apb_presetn: lost before edge 1 after the rise, either up to edge 3, kept from edge 3
+      foreach (apb_falls[index]) begin
+        if (apb_after(apb_falls[index], 5) <= at_ns + 0.001) begin
+          if (start[number] < apb_after(apb_rises[index], 1) - 0.001) begin
+            return NO;
+          end
+          if (start[number] < apb_after(apb_rises[index], 3) - 0.001) begin
+            result = weaker(result, MAYBE);
+          end
+        end
+      end
+      return result;
+    endfunction
+
+    // the bit after apb_pclk edge at_ns: NO, MAYBE or YES
+    function int bit_after(real at_ns);
+      int result;
+      foreach (apb_falls[index]) begin
+        if (at_ns > apb_falls[index] - 0.001 && at_ns < apb_after(apb_falls[index], 5) - 0.001) begin
+          return MAYBE;
+        end
+      end
+      if (settled_ns > at_ns || !clk_known || !apb_known) begin
+        return MAYBE;
+      end
+      result = NO;
+      foreach (start[number]) begin
+        if (shown(number, at_ns) == YES) begin
+          return YES;
+        end
+        if (shown(number, at_ns) == MAYBE) begin
+          result = MAYBE;
+        end
+      end
+      return result;
+    endfunction
+  endclass
+
 endpackage
--- a/tb/srr_tb.sv
+++ b/tb/srr_tb.sv
@@ -18,6 +18,9 @@
 //             hold_edge_between_windows,
 //             a firmware that takes every punt at once against a stream of misses and reissues,
 //             contexts_exhausted
+//   irq       IRQ_STATUS.backend_error set by status 3 alone, write one to clear, apb_irq against IRQ_ENABLE[3], a
+//             completion at each clk edge around a clearing write (alone and waiting behind an earlier one) and
+//             around rst_n and apb_presetn at their minimum lengths; every run checks the bit and apb_irq
 
 module srr_tb;
 
@@ -126,6 +129,11 @@
   localparam logic [11:0] ADDRESS_RANGE_ERROR_COUNT = 12'h030;
   localparam logic [11:0] ADDRESS_FILL_COUNT = 12'h034;
 
+  // reset minimum lengths and the latest set of IRQ_STATUS.backend_error, in cycles of their clocks
+  localparam real CORE_RESET_CYCLES = 8.0;
+  localparam real APB_RESET_CYCLES = 4.0;
+  localparam int BACKEND_ERROR_SET_CYCLES = 9;
+
   // tap instructions
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST = 4'b1000;
@@ -144,6 +152,7 @@
   real   sample_lead_ns;
 
   srr_model model;
+  backend_error_model backend_errors = new();
 
   function automatic void fail(string reason);
     $display("BENCH FAIL %s (at %0.3f ns, clk cycle %0d)", reason, $realtime, cycle);
@@ -213,6 +222,28 @@
   real apb_phase_ns;
   real tck_phase_ns;
 
+  // whether some rising edge of clk falls on one of apb_pclk, in whole picoseconds as the delays round
+  function automatic bit edges_meet();
+    longint clk_first;
+    longint apb_first;
+    longint clk_step;
+    longint apb_step;
+    longint apart;
+    clk_first = longint'(clk_phase_ns * 1000.0) + longint'((period_ns / 2.0 - sample_lead_ns) * 1000.0) +
+                longint'(sample_lead_ns * 1000.0);
+    apb_first = longint'(apb_phase_ns * 1000.0) + longint'((apb_period_ns / 2.0 - sample_lead_ns) * 1000.0) +
+                longint'(sample_lead_ns * 1000.0);
+    clk_step = longint'(period_ns * 1000.0);
+    apb_step = longint'(apb_period_ns * 1000.0);
+    for (longint number = 0; number < apb_step; number++) begin
+      apart = (clk_first + number * clk_step - apb_first) % apb_step;
+      if (apart == 0) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   // ready policies
   typedef struct {
     int mode;
@@ -341,6 +372,19 @@
   bit     apb_started;
   bit     tap_started;
 
+  // IRQ_ENABLE as last written, unknown while a write to it is in progress
+  logic [3:0] irq_enable_shadow;
+  bit         irq_enable_known;
+  longint     irq_enable_cycle;
+  int         apb_high_samples;
+
+  // edge times and the completion port's handshake
+  real        apb_edge_ns;
+  real        apb_setup_ns;
+  real        clk_edge_ns;
+  longint     cpl_transfer_cycle;
+  longint     cpl_release_cycle;
+
   // measurements
   longint commands_seen;
   longint subreads_seen;
@@ -414,6 +458,8 @@
     command_record record;
 
     cycle++;
+    clk_edge_ns = $realtime + sample_lead_ns;
+    backend_errors.clk_grid(clk_edge_ns, period_ns);
     cmd_fire = cmd_valid && cmd_ready;
     fill_fire = fill_valid && fill_ready;
     punt_fire = punt_valid && punt_ready;
@@ -505,6 +551,10 @@
         if (status == STATUS_RANGE) begin
           range_errors_retired++;
         end
+        if (status == STATUS_BACKEND) begin
+          backend_errors.transfer(clk_edge_ns);
+        end
+        cpl_transfer_cycle = cycle;
         completions_seen++;
         latency_waiting = 1'b0;
       end
@@ -878,6 +928,9 @@
     sub_ready = next_ready(sub_policy);
     punt_ready = next_ready(punt_policy);
     cpl_ready = next_ready(cpl_policy);
+    if (cpl_release_cycle >= 0) begin
+      cpl_ready = cycle + 1 == cpl_release_cycle;
+    end
   endfunction
 
   // apb side
@@ -893,8 +946,20 @@
     else begin
       if (apb_low_samples > 0) begin
         apb_started = 1'b1;
+        apb_high_samples = 0;
       end
       apb_low_samples = 0;
+      apb_high_samples++;
+    end
+    apb_edge_ns = $realtime + sample_lead_ns;
+    backend_errors.apb_grid(apb_edge_ns, apb_period_ns);
+    if (apb_cycle % 8 == 0) begin
+      backend_errors.prune(apb_edge_ns);
+    end
+    if (!apb_presetn) begin
+      irq_enable_shadow = '0;
+      irq_enable_known = 1'b1;
+      irq_enable_cycle = apb_cycle;
     end
     if (apb_started && apb_presetn) begin
       assert (!$isunknown({apb_pready, apb_irq}))
@@ -903,6 +968,38 @@
         assert (!$isunknown(apb_pslverr))
           else fail("unknown value on apb_pslverr");
       end
+      check_backend_error_irq();
+    end
+  endfunction
+
+  // apb_irq shows IRQ_STATUS and IRQ_ENABLE as they were after the edge before the one that registered it
+  function automatic void check_backend_error_irq();
+    int expected;
+    if (!irq_enable_known || apb_cycle - irq_enable_cycle < 3 || apb_high_samples < 4 ||
+        irq_enable_shadow[2:0] != 0) begin
+      return;
+    end
+    expected = irq_enable_shadow[3] ? backend_errors.bit_after(apb_edge_ns - 2.0 * apb_period_ns) : NO;
+    if (apb_irq && expected == NO) begin
+      fail($sformatf("apb_irq high, expected low with IRQ_ENABLE %01h", irq_enable_shadow));
+    end
+    if (!apb_irq && expected == YES) begin
+      fail($sformatf("apb_irq low, expected high with IRQ_ENABLE %01h and IRQ_STATUS.backend_error set",
+                     irq_enable_shadow));
+    end
+  endfunction
+
+  // a read returns the bit as it was after the edge that begins its setup phase
+  function automatic void check_backend_error_bit(bit value, real setup_ns);
+    int expected;
+    expected = backend_errors.bit_after(setup_ns - apb_period_ns);
+    if (value && expected == NO) begin
+      fail($sformatf("IRQ_STATUS.backend_error set, expected clear (setup phase from %0.3f ns)",
+                     setup_ns - apb_period_ns));
+    end
+    if (!value && expected == YES) begin
+      fail($sformatf("IRQ_STATUS.backend_error clear, expected set (setup phase from %0.3f ns)",
+                     setup_ns - apb_period_ns));
     end
   endfunction
 
@@ -960,9 +1057,16 @@
     apb_low = history[(cycle + 8) % 16];
     apb_low_range_errors = range_errors_retired;
     @(apb_sampled);
+    apb_setup_ns = apb_edge_ns;
     if (!apb_presetn) begin
       aborted = 1'b1;
     end
+    else if (write && address == ADDRESS_IRQ_STATUS && data[3]) begin
+      backend_errors.clear(apb_setup_ns);
+    end
+    if (write && address == ADDRESS_IRQ_ENABLE) begin
+      irq_enable_known = 1'b0;
+    end
     @(apb_driven);
     apb_penable = 1'b1;
     waits = 0;
@@ -983,6 +1087,14 @@
     end
     apb_end_cycle = cycle;
     apb_end_time = $realtime;
+    if (!aborted && !error && !write && address == ADDRESS_IRQ_STATUS) begin
+      check_backend_error_bit(read_data[3], apb_setup_ns);
+    end
+    if (!aborted && !error && write && address == ADDRESS_IRQ_ENABLE) begin
+      irq_enable_shadow = data[3:0];
+      irq_enable_known = 1'b1;
+      irq_enable_cycle = apb_cycle;
+    end
     @(apb_driven);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -1258,8 +1370,8 @@
       tap_shift_ir(IR_IDCODE);
     end
     tap_shift_dr(32'hFFFF_FFFF, 32, captured);
-    if (captured != IDCODE_VALUE) begin
-      fail($sformatf("IDCODE reads %08h, expected %08h", captured, IDCODE_VALUE));
+    if (captured != EXPECTED_IDCODE) begin
+      fail($sformatf("IDCODE reads %08h, expected %08h", captured, EXPECTED_IDCODE));
     end
   endtask
 
@@ -1289,8 +1401,8 @@
     tap_shift_dr(pattern, 32, captured);
     case (code)
       IR_IDCODE: begin
-        if (captured != IDCODE_VALUE) begin
-          fail($sformatf("IDCODE through a paused IR scan reads %08h, expected %08h", captured, IDCODE_VALUE));
+        if (captured != EXPECTED_IDCODE) begin
+          fail($sformatf("IDCODE through a paused IR scan reads %08h, expected %08h", captured, EXPECTED_IDCODE));
         end
       end
       IR_BIST: begin
@@ -1313,8 +1425,8 @@
     logic [31:0] pattern;
     pattern = $urandom;
     tap_scan_paused(1'b0, pattern, 32, pause_at, pause_cycles, captured);
-    if (tap_instruction == IR_IDCODE && captured != IDCODE_VALUE) begin
-      fail($sformatf("IDCODE through a paused DR scan reads %08h, expected %08h", captured, IDCODE_VALUE));
+    if (tap_instruction == IR_IDCODE && captured != EXPECTED_IDCODE) begin
+      fail($sformatf("IDCODE through a paused DR scan reads %08h, expected %08h", captured, EXPECTED_IDCODE));
     end
     if (tap_instruction == IR_BYPASS && captured != {pattern[30:0], 1'b0}) begin
       fail($sformatf("bypass through a paused DR scan gave %08h for %08h", captured, pattern));
@@ -1355,9 +1467,9 @@
     end
     tap_step(1'b1, 1'b0, tdo);
     tap_step(1'b0, 1'b0, tdo);
-    if (captured != IDCODE_VALUE) begin
+    if (captured != EXPECTED_IDCODE) begin
       fail($sformatf("after jtag_trst_n and TMS 0 1 0 0, Shift-DR gave %08h, expected IDCODE %08h",
-                     captured, IDCODE_VALUE));
+                     captured, EXPECTED_IDCODE));
     end
   endtask
 
@@ -1603,6 +1715,7 @@
     completion_last_issued = 0;
     completions_out_of_order = 0;
     backend_spare = 8;
+    cpl_release_cycle = -1;
     latency_on = 1'b0;
     latency_worst = 0;
   endtask
@@ -1627,6 +1740,15 @@
     $finish;
   endtask
 
+  // reset edges for the backend error model
+  always @(rst_n) begin
+    backend_errors.core_edge(rst_n, $realtime);
+  end
+
+  always @(apb_presetn) begin
+    backend_errors.apb_edge(apb_presetn, $realtime);
+  end
+
   // watchdogs: a time limit for the run and a progress check while work is owed
   initial begin
     longint limit_ns;
@@ -1855,17 +1977,17 @@
     bit error;
     bit aborted;
     logic [11:0] unmapped[5];
-    apb_expect(ADDRESS_ID, ID_VALUE, '1);
+    apb_expect(ADDRESS_ID, EXPECTED_ID, '1);
     apb_write(ADDRESS_ID, 32'hFFFF_FFFF);
-    apb_expect(ADDRESS_ID, ID_VALUE, '1);
+    apb_expect(ADDRESS_ID, EXPECTED_ID, '1);
     apb_expect(ADDRESS_CONTROL, 32'd0, '1);
     apb_expect(ADDRESS_BIST_CONTROL, 32'd0, '1);
-    apb_expect(ADDRESS_IRQ_STATUS, 32'd0, 32'h7);
-    apb_expect(ADDRESS_IRQ_ENABLE, 32'd0, 32'h7);
+    apb_expect(ADDRESS_IRQ_STATUS, 32'd0, '1);
+    apb_expect(ADDRESS_IRQ_ENABLE, 32'd0, '1);
     apb_expect(ADDRESS_BIST_STATUS, 32'd0, 32'hFF_FFFF);
     check_idle_status("after reset");
     apb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
-    apb_expect(ADDRESS_IRQ_ENABLE, 32'h7, '1);
+    apb_expect(ADDRESS_IRQ_ENABLE, 32'hF, '1);
     apb_write(ADDRESS_IRQ_ENABLE, 32'h5);
     apb_expect(ADDRESS_IRQ_ENABLE, 32'h5, '1);
     unmapped = '{12'h01C, 12'h038, 12'h100, 12'h810, 12'hFFC};
@@ -1950,7 +2072,7 @@
     cycles = cycle - apb_start_cycle_of_start;
     apb_read_bist(state);
     check_bist_result(state, bist_expected(mask, 1'b0, 1'b0), "APB");
-    apb_expect(ADDRESS_IRQ_STATUS, 32'h2, 32'h7);
+    apb_expect(ADDRESS_IRQ_STATUS, 32'h2, 32'hF);
     apb_write(ADDRESS_IRQ_ENABLE, 32'h0);
     apb_write(ADDRESS_IRQ_STATUS, 32'h7);
     check_idle_status("after BIST");
@@ -2254,7 +2376,7 @@
 
   // resets
   task automatic expect_apb_reset_values();
-    apb_expect(ADDRESS_IRQ_ENABLE, 32'd0, 32'h7);
+    apb_expect(ADDRESS_IRQ_ENABLE, 32'd0, '1);
     if (apb_irq) begin
       fail("apb_irq high after apb_presetn");
     end
@@ -2291,7 +2413,7 @@
     command_queue.push_front(command);
     fork
       begin
-        apb_expect(ADDRESS_ID, ID_VALUE, '1);
+        apb_expect(ADDRESS_ID, EXPECTED_ID, '1);
         expect_apb_reset_values();
       end
       begin
@@ -2529,7 +2651,7 @@
     join
     wait_apb(1);
     expect_apb_reset_values();
-    apb_expect(ADDRESS_ID, ID_VALUE, '1);
+    apb_expect(ADDRESS_ID, EXPECTED_ID, '1);
     check_counters();
     fork
       tap_trst_case(1'b1);
@@ -2786,6 +2908,315 @@
     check_idle_status("cases");
   endtask
 
+  // irq: IRQ_STATUS.backend_error
+
+  // first clk edge at or after a time
+  function automatic longint clk_edge_at(real time_ns);
+    real steps;
+    steps = $ceil((time_ns - clk_edge_ns) / period_ns - 0.0001);
+    return cycle + longint'(steps);
+  endfunction
+
+  // read completions of the given status, the first held at the port by cpl_ready low
+  task automatic park_completion(input logic [1:0] status, input int count = 1);
+    longint start;
+    cpl_release_cycle = 0;
+    for (int number = 0; number < count; number++) begin
+      case (status)
+        STATUS_OK, STATUS_BACKEND: begin
+          backend_error_percent = status == STATUS_BACKEND ? 100 : 0;
+          command_queue.push_back(random_command_for(windows[$urandom_range(windows.size() - 1)].key));
+        end
+        STATUS_PUNTED: begin
+          firmware_on = 1'b0;
+          command_queue.push_back(random_command_for(random_key()));
+        end
+        default: command_queue.push_back(range_error_command(random_key()));
+      endcase
+    end
+    start = cycle;
+    while (!(cpl_valid && cpl_data[CPL_STATUS_LSB +: 2] == status) || backend.size() > 0 || command_queue.size() > 0 ||
+           cmd_valid) begin
+      @(clk_sampled);
+      if (cycle - start > 2000) begin
+        fail($sformatf("no %s completion 2000 cycles after its command", status_name(status)));
+      end
+    end
+    wait_cycles(8);
+    backend_error_percent = 0;
+    firmware_on = 1'b1;
+  endtask
+
+  // cpl_ready high at the one clk edge numbered edge_cycle; taken is 1 when a completion left there
+  task automatic release_completion(input longint edge_cycle, output bit taken);
+    if (edge_cycle < cycle + 2) begin
+      fail($sformatf("completion planned for clk cycle %0d, too close to %0d", edge_cycle, cycle));
+    end
+    cpl_release_cycle = edge_cycle;
+    while (cycle < edge_cycle) begin
+      @(clk_sampled);
+    end
+    cpl_release_cycle = 0;
+    taken = cpl_transfer_cycle == edge_cycle;
+  endtask
+
+  task automatic send_backend_error();
+    bit taken;
+    park_completion(STATUS_BACKEND);
+    release_completion(cycle + 2, taken);
+    wait_apb(BACKEND_ERROR_SET_CYCLES + 2);
+  endtask
+
+  function automatic string offset_list(int offsets[$]);
+    string text;
+    int first;
+    text = "";
+    foreach (offsets[number]) begin
+      if (number == 0 || offsets[number] != offsets[number - 1] + 1) begin
+        first = offsets[number];
+      end
+      if (number == offsets.size() - 1 || offsets[number + 1] != offsets[number] + 1) begin
+        text = {text, text == "" ? "" : ", ", first == offsets[number] ? $sformatf("%0d", first) :
+                $sformatf("%0d to %0d", first, offsets[number])};
+      end
+    end
+    return text == "" ? "none" : text;
+  endfunction
+
+  // the completion at each clk edge around the edge W at which a clearing write takes effect, either alone or
+  // transferred while an earlier event is still being delivered
+  task automatic backend_error_across_clear(input bit waiting, input int first, input int last, input int step);
+    logic [31:0] value;
+    real write_ns;
+    longint edge_cycle;
+    int lead;
+    bit taken;
+    bit second_taken;
+    int seen[$];
+    int lost[$];
+    lead = (-first + 2) * period_ns / apb_period_ns + 1.0;
+    for (int offset = first; offset <= last; offset += step) begin
+      apb_read(ADDRESS_IRQ_STATUS, value);
+      if (!value[3]) begin
+        send_backend_error();
+      end
+      park_completion(STATUS_BACKEND, waiting ? 2 : 1);
+
+      // apb_psel rises at the falling edge after the request, so W comes 1.5 apb_pclk cycles after that one
+      @(apb_driven);
+      write_ns = $realtime + (lead + 1.5) * apb_period_ns;
+      edge_cycle = clk_edge_at(write_ns) + offset;
+      fork
+        begin
+          release_completion(edge_cycle, taken);
+          if (waiting) begin
+            release_completion(edge_cycle + 6, second_taken);
+            taken &= second_taken;
+          end
+        end
+        begin
+          repeat (lead) @(apb_driven);
+          apb_write(ADDRESS_IRQ_STATUS, 32'h8);
+        end
+      join
+      if (apb_setup_ns < write_ns - 0.01 || apb_setup_ns > write_ns + 0.01) begin
+        fail($sformatf("clearing write took effect at %0.3f ns, planned for %0.3f ns", apb_setup_ns, write_ns));
+      end
+      if (!taken) begin
+        fail($sformatf("completion not taken at clk edge %0d", edge_cycle));
+      end
+      wait_apb(BACKEND_ERROR_SET_CYCLES + 2);
+      apb_read(ADDRESS_IRQ_STATUS, value);
+      if (value[3]) begin
+        seen.push_back(offset);
+      end
+      else begin
+        lost.push_back(offset);
+      end
+    end
+    $display("%s against a clearing write, clk edges from W: set at %s, clear at %s",
+             waiting ? "two completions" : "completion", offset_list(seen), offset_list(lost));
+  endtask
+
+  // the completion at each clk edge around the fall of rst_n, held for its minimum length; edge 1 is the first
+  // after the fall, and edge 4 the last that may take a completion
+  task automatic backend_error_across_core_reset(input int first, input int last);
+    logic [31:0] value;
+    real fall_ns;
+    longint edge_cycle;
+    bit taken;
+    int seen[$];
+    int lost[$];
+    int gone[$];
+    for (int offset = first; offset <= last; offset++) begin
+      park_completion(STATUS_BACKEND);
+      @(clk_sampled);
+      fall_ns = clk_edge_ns + (-first + 3.5 + $urandom_range(400) / 1000.0) * period_ns;
+      edge_cycle = clk_edge_at(fall_ns) + offset - 1;
+      fork
+        release_completion(edge_cycle, taken);
+        begin
+          #(fall_ns - $realtime);
+          rst_n = 1'b0;
+          #(CORE_RESET_CYCLES * period_ns + 0.01);
+          rst_n = 1'b1;
+        end
+      join
+      wait_table_ready();
+      wait_apb(BACKEND_ERROR_SET_CYCLES + 2);
+      apb_read(ADDRESS_IRQ_STATUS, value);
+      if (!taken) begin
+        gone.push_back(offset);
+      end
+      else if (value[3]) begin
+        seen.push_back(offset);
+      end
+      else begin
+        lost.push_back(offset);
+      end
+      if (taken != (offset <= 4)) begin
+        fail($sformatf("completion %s at clk edge %0d after the fall of rst_n", taken ? "taken" : "not taken",
+                       offset));
+      end
+      if (value[3]) begin
+        apb_write(ADDRESS_IRQ_STATUS, 32'h8);
+      end
+      foreach (windows[number]) begin
+        queue_fill(windows[number].key, windows[number].style, '0, 1'b0);
+      end
+      wait_fills(4000);
+    end
+    $display("completion against rst_n, clk edges from its fall: set at %s, lost at %s, not taken at %s",
+             offset_list(seen), offset_list(lost), offset_list(gone));
+  endtask
+
+  // the completion at each clk edge around apb_presetn, held for its minimum length; edge 1 is the first after
+  // the fall
+  task automatic backend_error_across_apb_reset(input int first, input int last, input int step);
+    logic [31:0] value;
+    real fall_ns;
+    longint edge_cycle;
+    bit taken;
+    int lead;
+    int seen[$];
+    int lost[$];
+    lead = (-first + 3) * period_ns / apb_period_ns + 1.0;
+    for (int offset = first; offset <= last; offset += step) begin
+      park_completion(STATUS_BACKEND);
+      @(apb_driven);
+      fall_ns = $realtime + (lead + $urandom_range(400) / 1000.0) * apb_period_ns;
+      edge_cycle = clk_edge_at(fall_ns) + offset - 1;
+      fork
+        release_completion(edge_cycle, taken);
+        begin
+          #(fall_ns - $realtime);
+          apb_presetn = 1'b0;
+          #(APB_RESET_CYCLES * apb_period_ns + 0.01);
+          apb_presetn = 1'b1;
+        end
+      join
+      if (!taken) begin
+        fail($sformatf("completion not taken at clk edge %0d", edge_cycle));
+      end
+      wait_apb(BACKEND_ERROR_SET_CYCLES + 2);
+      apb_write(ADDRESS_IRQ_ENABLE, 32'h8);
+      apb_read(ADDRESS_IRQ_STATUS, value);
+      if (value[3]) begin
+        seen.push_back(offset);
+        apb_write(ADDRESS_IRQ_STATUS, 32'h8);
+      end
+      else begin
+        lost.push_back(offset);
+      end
+    end
+    $display("completion against apb_presetn, clk edges from its fall: set at %s, lost at %s", offset_list(seen),
+             offset_list(lost));
+  endtask
+
+  task automatic run_irq();
+    logic [1:0] statuses[3];
+    bist_state_t state;
+    longint cycles;
+    power_on_reset();
+    apb_expect(ADDRESS_ID, EXPECTED_ID, '1);
+    tap_check_idcode();
+    apb_expect(ADDRESS_IRQ_STATUS, 32'd0, '1);
+    apb_expect(ADDRESS_IRQ_ENABLE, 32'd0, '1);
+
+    // the other three bits first, since BIST empties the table
+    apb_start(MASK_CONTEXT);
+    arm_bist();
+    apb_start(MASK_CONTEXT);
+    apb_wait_bist(apb_start_cycle_of_start, cycles, state);
+    check_bist_result(state, bist_expected(MASK_CONTEXT, 1'b0, 1'b1), "irq");
+    windows.delete();
+    fill_windows(4, STYLE_ONE_RUN, 0);
+    forget_overwritten();
+    backend_min = 2;
+    backend_max = 6;
+    stray_when_free();
+    wait_apb(10);
+    apb_expect(ADDRESS_IRQ_STATUS, 32'h7, '1);
+
+    // set by status 3 alone
+    statuses = '{STATUS_OK, STATUS_PUNTED, STATUS_RANGE};
+    foreach (statuses[number]) begin
+      bit taken;
+      park_completion(statuses[number]);
+      release_completion(cycle + 2, taken);
+      wait_apb(BACKEND_ERROR_SET_CYCLES + 2);
+      apb_expect(ADDRESS_IRQ_STATUS, 32'h7, '1);
+    end
+    send_backend_error();
+    apb_expect(ADDRESS_IRQ_STATUS, 32'hF, '1);
+
+    // write one to clear, each bit alone
+    apb_write(ADDRESS_IRQ_STATUS, 32'h0);
+    apb_expect(ADDRESS_IRQ_STATUS, 32'hF, '1);
+    apb_write(ADDRESS_IRQ_STATUS, 32'h8);
+    apb_expect(ADDRESS_IRQ_STATUS, 32'h7, '1);
+
+    // apb_irq against IRQ_ENABLE[3]
+    apb_write(ADDRESS_IRQ_ENABLE, 32'h8);
+    expect_irq(1'b0, "IRQ_STATUS 7, IRQ_ENABLE 8");
+    send_backend_error();
+    apb_expect(ADDRESS_IRQ_STATUS, 32'hF, '1);
+    expect_irq(1'b1, "IRQ_STATUS F, IRQ_ENABLE 8");
+    apb_write(ADDRESS_IRQ_STATUS, 32'h7);
+    apb_expect(ADDRESS_IRQ_STATUS, 32'h8, '1);
+    expect_irq(1'b1, "IRQ_STATUS 8, IRQ_ENABLE 8");
+    apb_write(ADDRESS_IRQ_ENABLE, 32'h7);
+    apb_expect(ADDRESS_IRQ_ENABLE, 32'h7, '1);
+    expect_irq(1'b0, "IRQ_STATUS 8, IRQ_ENABLE 7");
+    apb_write(ADDRESS_IRQ_ENABLE, 32'h0);
+    expect_irq(1'b0, "IRQ_STATUS 8, IRQ_ENABLE 0");
+    apb_write(ADDRESS_IRQ_ENABLE, 32'hF);
+    apb_expect(ADDRESS_IRQ_ENABLE, 32'hF, '1);
+    expect_irq(1'b1, "IRQ_STATUS 8, IRQ_ENABLE F");
+    apb_write(ADDRESS_IRQ_STATUS, 32'h8);
+    expect_irq(1'b0, "IRQ_STATUS 0, IRQ_ENABLE F");
+    apb_write(ADDRESS_IRQ_ENABLE, 32'h8);
+
+    // windows: six apb_pclk cycles before W to the access phase, twenty clk cycles before rst_n to the end of
+    // transfers, two apb_pclk cycles before apb_presetn to four after its rise
+    backend_error_across_clear(1'b0, -int'(6.5 * apb_period_ns / period_ns), int'(1.5 * apb_period_ns / period_ns),
+                               1);
+    backend_error_across_clear(1'b1, -int'(12.0 * apb_period_ns / period_ns),
+                               -int'(4.0 * apb_period_ns / period_ns), 2);
+    backend_error_across_core_reset(-19, 6);
+    backend_error_across_apb_reset(-int'(2.0 * apb_period_ns / period_ns),
+                                   int'((APB_RESET_CYCLES + 4.0) * apb_period_ns / period_ns), 2);
+    apb_write(ADDRESS_IRQ_ENABLE, 32'h0);
+    check_counters_exact("irq");
+  endtask
+
+  task automatic expect_irq(input bit expected, input string where);
+    wait_apb(3);
+    if (apb_irq !== expected) begin
+      fail($sformatf("apb_irq %0d with %s", apb_irq, where));
+    end
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test)) begin
       test = "workload";
@@ -2803,13 +3234,22 @@
     clk_phase_ns = $urandom_range(999) * period_ns / 1000.0;
     apb_phase_ns = $urandom_range(999) * apb_period_ns / 1000.0;
     tck_phase_ns = $urandom_range(999) * tck_period_ns / 1000.0;
+
+    // a clk edge at the same instant as an apb_pclk edge leaves the outcome of a crossing to the simulator's
+    // event order, so apb_pclk is moved by a picosecond wherever the phases would let the two meet
+    while (edges_meet()) begin
+      apb_phase_ns += 0.001;
+    end
     model = new();
+    backend_errors.apb_reset_min_ns = APB_RESET_CYCLES * apb_period_ns;
     cycle = 0;
     next_host_tag = 16'($urandom);
 
     rst_n = 1'b0;
     apb_presetn = 1'b0;
     jtag_trst_n = 1'b0;
+    backend_errors.core_edge(1'b0, $realtime);
+    backend_errors.apb_edge(1'b0, $realtime);
     cmd_valid = 1'b0;
     cmd_data = '0;
     fill_valid = 1'b0;
@@ -2843,6 +3283,7 @@
       "bist_tap": run_bist_tap();
       "resets": run_resets();
       "cases": run_cases();
+      "irq": run_irq();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_pass();

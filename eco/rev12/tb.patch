--- a/tb/srr_tb.sv
+++ b/tb/srr_tb.sv
@@ -13,7 +13,9 @@
 //   bist_tap  IDCODE, BYPASS, BIST from the TAP, paused IR and DR scans, starts from both sides at once and during
 //             a run (R8), the jtag_trst_n release with jtag_tms driven from the first edge (case 4)
 //   resets    each reset alone in mid-traffic and together at minimum length from a random state, an access in
-//             the first cycle after each, resets in each cycle of a crossing, backend reset with rst_n (R6, R7)
+//             the first cycle after each, resets in each cycle of a crossing, backend reset with rst_n (R6, R7),
+//             TAP starts against rst_n with jtag_tck running and stopped, power-up from random TAP states with the
+//             TAP reset before rst_n
 //   cases     punt_storm_during_reissue, fill_beat_during_punt_stall, command_after_last_fill_beat,
 //             hold_edge_between_windows,
 //             a firmware that takes every punt at once against a stream of misses and reissues,
@@ -171,9 +173,13 @@
   longint apb_cycle;
   longint tck_cycle;
 
+  // the phases are drawn from the seed in the main block, so the generators wait for them
+  bit phases_set;
+
   // each generator samples just previous its rising edge and drives at its falling edge
   initial begin
     clk = 1'b0;
+    wait (phases_set);
     #(clk_phase_ns);
     forever begin
       #(period_ns / 2.0 - sample_lead_ns);
@@ -190,6 +196,7 @@
 
   initial begin
     apb_pclk = 1'b0;
+    wait (phases_set);
     #(apb_phase_ns);
     forever begin
       #(apb_period_ns / 2.0 - sample_lead_ns);
@@ -203,18 +210,28 @@
     end
   end
 
+  // jtag_tck can be stopped low between cycles, and then keeps its grid
+  bit tck_stopped;
+
   initial begin
     jtag_tck = 1'b0;
+    tck_stopped = 1'b0;
+    wait (phases_set);
     #(tck_phase_ns);
     forever begin
       #(tck_period_ns / 2.0 - sample_lead_ns);
-      tck_sample();
-      ->tck_sampled;
-      #(sample_lead_ns);
-      jtag_tck = 1'b1;
-      #(tck_period_ns / 2.0);
-      jtag_tck = 1'b0;
-      ->tck_driven;
+      if (tck_stopped) begin
+        #(sample_lead_ns + tck_period_ns / 2.0);
+      end
+      else begin
+        tck_sample();
+        ->tck_sampled;
+        #(sample_lead_ns);
+        jtag_tck = 1'b1;
+        #(tck_period_ns / 2.0);
+        jtag_tck = 1'b0;
+        ->tck_driven;
+      end
     end
   end
 
@@ -564,7 +581,8 @@
         end
         else begin
           completion_delay(cycle - subcpl_issued);
-          if (!core_in_reset && !model.subread_completion(subcpl_data[5:0], subcpl_data[SUBCPL_ERROR_BIT])) begin
+          // subcpl_ready stays high until rst_n takes effect, so a completion taken in those cycles still counts
+          if (!model.subread_completion(subcpl_data[5:0], subcpl_data[SUBCPL_ERROR_BIT])) begin
             fail($sformatf("backend completion %08h names no outstanding sub-read", subcpl_data));
           end
         end
@@ -2585,6 +2603,223 @@
     check_cut_start($sformatf("TAP BIST start cut by %s at %0d", core ? "rst_n" : "jtag_trst_n", offset), 1'b1);
   endtask
 
+  // tap starts against rst_n, and the tap side's power-up
+  localparam int SWEEP_CYCLES = 256;
+  localparam int SWEEP_LATE_CYCLES = 8;
+  localparam int BIST_OPERATION_CYCLES = 5376;
+  localparam int RUN_WATCH_CYCLES = 5500;
+
+  task automatic tck_stop();
+    @(tck_driven);
+    tck_stopped = 1'b1;
+  endtask
+
+  task automatic expect_ready_after_sweep(input string where);
+    logic [31:0] status;
+    logic [31:0] bist_status;
+    longint late;
+    @(clk_sampled);
+    while (!(cmd_ready && fill_ready)) begin
+      late = cycle - core_release_cycle;
+      if (late > SWEEP_CYCLES + SWEEP_LATE_CYCLES) begin
+        apb_read(ADDRESS_STATUS, status);
+        apb_read(ADDRESS_BIST_STATUS, bist_status);
+        fail($sformatf("%s: cmd_ready %0d fill_ready %0d %0d cycles after rst_n, then STATUS %08h BIST_STATUS %08h",
+                       where, cmd_ready, fill_ready, late, status, bist_status));
+      end
+      @(clk_sampled);
+    end
+  endtask
+
+  task automatic expect_no_run(input string where, input int watch);
+    logic [31:0] value;
+    apb_read(ADDRESS_BIST_STATUS, value);
+    if (value != 0) begin
+      fail($sformatf("%s: BIST_STATUS reads %08h after rst_n, expected 0", where, value));
+    end
+    check_idle_status(where);
+    repeat (watch) begin
+      @(clk_sampled);
+      if (!cmd_ready) begin
+        apb_read(ADDRESS_BIST_STATUS, value);
+        fail($sformatf("%s: cmd_ready fell %0d cycles after rst_n, BIST_STATUS %08h", where,
+                       cycle - core_release_cycle, value));
+      end
+    end
+    apb_expect(ADDRESS_BIST_STATUS, 32'd0, '1);
+  endtask
+
+  // a finished start with jtag_tck stopped low in Run-Test/Idle, then rst_n alone, twice
+  task automatic tap_start_then_core_reset();
+    bist_state_t previous;
+    bist_state_t state;
+    longint low_cycles;
+    string where;
+    if (!cmd_ready) begin
+      fail("cmd_ready low before the TAP start with jtag_tck to be stopped");
+    end
+    tap_start_bist(MASK_ALL, previous);
+    arm_bist();
+    low_cycles = 0;
+    fork
+      begin
+        tap_idle(1);
+        tck_stop();
+      end
+      while (low_cycles == 0 || !cmd_ready) begin
+        @(clk_sampled);
+        if (!cmd_ready) begin
+          low_cycles++;
+        end
+        if (cycle - tap_update_cycle > 20000) begin
+          fail($sformatf("TAP start with jtag_tck stopped: cmd_ready low for %0d cycles, no end in 20000",
+                         low_cycles));
+        end
+      end
+    join
+    if (low_cycles < BIST_OPERATION_CYCLES) begin
+      fail($sformatf("TAP start with jtag_tck stopped: cmd_ready low for only %0d cycles", low_cycles));
+    end
+    apb_read_bist(state);
+    check_bist_result(state, bist_expected(MASK_ALL, 1'b1, 1'b0), "TAP start with jtag_tck stopped");
+    for (int round = 1; round <= 2; round++) begin
+      core_reset(8.0 * period_ns + 0.01);
+      where = $sformatf("rst_n %0d after a finished TAP start, jtag_tck stopped", round);
+      expect_ready_after_sweep(where);
+      expect_no_run(where, RUN_WATCH_CYCLES);
+    end
+    tck_stopped = 1'b0;
+    tap_idle(4);
+  endtask
+
+  // rst_n falls a number of quarter jtag_tck cycles after the request of a start rises
+  task automatic tap_start_near_core_reset(input int quarter);
+    bist_state_t previous;
+    bit served;
+    string where;
+    if (!cmd_ready) begin
+      fail("cmd_ready low before a TAP start near rst_n");
+    end
+    tap_start_bist(MASK_CONTEXT, previous);
+    served = 1'b0;
+    fork
+      begin
+        #(sample_lead_ns + (quarter + $urandom_range(999) / 1000.0) * tck_period_ns / 4.0);
+        rst_n = 1'b0;
+        #(8.0 * period_ns + 0.01);
+        rst_n = 1'b1;
+      end
+      begin
+        // cmd_ready low while rst_n is still high means the start was accepted before the reset
+        @(clk_sampled);
+        while (rst_n) begin
+          served |= !cmd_ready;
+          @(clk_sampled);
+        end
+      end
+    join
+    where = served ? "TAP start accepted before" : "TAP start cut by";
+    where = {where, $sformatf(" rst_n at %0d quarters of jtag_tck", quarter)};
+    if (served) begin
+      expect_ready_after_sweep(where);
+      expect_no_run(where, 600);
+    end
+    else begin
+      wait_table_ready();
+      check_cut_start(where, 1'b1);
+    end
+  endtask
+
+  // from any state to Run-Test/Idle through the update states, never through Test-Logic-Reset
+  function automatic bit tms_toward_idle(tap_state_t state);
+    case (state)
+      TLR, SELECT_DR, SELECT_IR, UPDATE_DR, UPDATE_IR: return 1'b0;
+      default: return 1'b1;
+    endcase
+  endfunction
+
+  task automatic tap_wander(input int steps);
+    bit tdo;
+    for (int step = 0; step < steps; step++) begin
+      tap_step($urandom_range(99) < 40, $urandom_range(1), tdo);
+    end
+  endtask
+
+  task automatic tap_to_idle();
+    bit tdo;
+    while (tap_state != RTI) begin
+      tap_step(tms_toward_idle(tap_state), $urandom_range(1), tdo);
+    end
+  endtask
+
+  // power-up of the tap side in the documented order: random tap activity and a start whose request rises while
+  // rst_n and apb_presetn are asserted together, then the tap reset before both are released together
+  task automatic tap_power_up(input bit by_trst, input bit stop_tck);
+    bist_state_t previous;
+    real fall_time;
+    string where;
+    bit tdo;
+    tap_wander($urandom_range(40, 4));
+    // the walk may have loaded any instruction
+    tap_instruction = IR_BYPASS;
+    tap_to_idle();
+    fork
+      tap_start_bist(MACROS'($urandom_range((1 << MACROS) - 1, 1)), previous);
+      begin
+        // looked at between the sample and its edge, once tap_step has moved the state
+        do begin
+          @(tck_sampled);
+          #(sample_lead_ns / 2.0);
+        end while (tap_state != EXIT1_DR);
+        #(sample_lead_ns / 2.0 + tck_period_ns + $urandom_range(38, 1) * 1.0);
+        fall_time = $realtime;
+        rst_n = 1'b0;
+        apb_presetn = 1'b0;
+      end
+    join
+    tap_wander($urandom_range(3));
+
+    // tap reset, then at least the rest of its last jtag_tck cycle before the release
+    if (by_trst) begin
+      @(tck_driven);
+      jtag_tms = 1'b1;
+      #(tck_period_ns / 4.0);
+      jtag_trst_n = 1'b0;
+      #(tck_period_ns + 0.01);
+      jtag_trst_n = 1'b1;
+      tap_state = TLR;
+    end
+    else begin
+      for (int step = 0; step < 5; step++) begin
+        tap_step(1'b1, $urandom_range(1), tdo);
+      end
+      if (tap_state != TLR) begin
+        fail("bench tap state not in Test-Logic-Reset after five TMS ones");
+      end
+    end
+    tap_instruction = IR_IDCODE;
+    if (stop_tck) begin
+      tck_stop();
+    end
+    else begin
+      @(tck_driven);
+    end
+    #($urandom_range(40) * tck_period_ns / 40.0);
+    if ($realtime < fall_time + 100.0) begin
+      #(fall_time + 100.0 - $realtime);
+    end
+    rst_n = 1'b1;
+    apb_presetn = 1'b1;
+
+    where = by_trst ? "power-up with the TAP reset by jtag_trst_n" : "power-up with the TAP reset by five TMS ones";
+    where = {where, stop_tck ? ", jtag_tck stopped" : ", jtag_tck running"};
+    expect_ready_after_sweep(where);
+    expect_no_run(where, 1000);
+    expect_apb_reset_values();
+    tck_stopped = 1'b0;
+    tap_step(1'b0, 1'b0, tdo);
+  endtask
+
   task automatic run_resets();
     string part;
     int offsets[14];
@@ -2706,6 +2941,13 @@
       foreach (offsets[number]) begin
         tap_start_across_reset(offsets[number], 1'b1);
       end
+      tap_start_then_core_reset();
+      for (int quarter = 0; quarter < 12; quarter++) begin
+        tap_start_near_core_reset(quarter);
+      end
+      for (int number = 0; number < 16; number++) begin
+        tap_power_up(number[0], number[1]);
+      end
       tap_start_bist(MASK_CONTEXT, previous);
       tap_wait_bist(tap_update_cycle, cycles, state);
       check_bist_result(state, bist_expected(MASK_CONTEXT, 1'b1, 1'b0), "TAP start after the cut starts");
@@ -3240,6 +3482,7 @@
     while (edges_meet()) begin
       apb_phase_ns += 0.001;
     end
+    phases_set = 1'b1;
     model = new();
     backend_errors.apb_reset_min_ns = APB_RESET_CYCLES * apb_period_ns;
     cycle = 0;

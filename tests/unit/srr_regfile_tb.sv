`timescale 1ps / 1ps

module srr_regfile_tb;
  import srr_pkg::*;

  int pclk_half;
  int clk_half;
  int seed;

  logic apb_pclk = 1'b0;
  logic clk = 1'b0;
  logic apb_presetn = 1'b0;
  logic rst_n = 1'b0;
  logic apb_reset_outputs;
  logic apb_reset_core;
  logic reset_outputs;
  logic reset_core;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  logic [5:0] events = '0;
  logic stray_event = 1'b0;
  logic table_ready = 1'b0;
  logic [6:0] contexts_in_use = '0;
  logic bist_done = 1'b0;
  logic bist_pending = 1'b0;
  logic bist_running = 1'b0;
  logic bist_busy = 1'b0;
  logic bist_start_ignored = 1'b0;
  logic [MACROS-1:0] bist_pass = '0;
  logic [MACROS-1:0] bist_mask = '0;
  logic bist_from_tap = 1'b0;
  logic bist_done_event = 1'b0;
  logic bist_ignored_event = 1'b0;
  logic apb_start;
  logic [MACROS-1:0] apb_mask;

  int errors = 0;
  int starts = 0;
  logic [MACROS-1:0] last_start_mask;
  logic random_events = 1'b0;
  logic [31:0] model [6];
  logic [5:0] events_delayed [2];
  logic [MACROS-1:0] start_log [$];
  logic [31:0] model_peak;

  always #(pclk_half) apb_pclk = ~apb_pclk;
  always #(clk_half) clk = ~clk;

  srr_reset_sync u_reset_apb (
    .clk (apb_pclk),
    .reset_n (apb_presetn),
    .scan_mode (1'b0),
    .reset_outputs (apb_reset_outputs),
    .reset_core (apb_reset_core)
  );

  srr_reset_sync u_reset_clk (
    .clk (clk),
    .reset_n (rst_n),
    .scan_mode (1'b0),
    .reset_outputs (reset_outputs),
    .reset_core (reset_core)
  );

  srr_regfile u_regfile (
    .apb_pclk (apb_pclk),
    .apb_reset_outputs (apb_reset_outputs),
    .apb_reset_core (apb_reset_core),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq (apb_irq),
    .clk (clk),
    .reset_core (reset_core),
    .scan_en (1'b0),
    .command_accepted (events[0]),
    .subread_issued (events[1]),
    .punt_issued (events[2]),
    .stray (events[3] | stray_event),
    .range_error (events[4]),
    .fill_done (events[5]),
    .table_ready (table_ready),
    .contexts_in_use (contexts_in_use),
    .bist_done (bist_done),
    .bist_pending (bist_pending),
    .bist_running (bist_running),
    .bist_busy (bist_busy),
    .bist_start_ignored (bist_start_ignored),
    .bist_pass (bist_pass),
    .bist_mask (bist_mask),
    .bist_from_tap (bist_from_tap),
    .bist_done_event (bist_done_event),
    .bist_ignored_event (bist_ignored_event),
    .apb_start (apb_start),
    .apb_mask (apb_mask)
  );

  // clk-side stimulus and counter model, two cycles behind the event like the counters
  always @(posedge clk) begin
    if (random_events)
      events <= 6'($urandom) & 6'($urandom);
    else
      events <= '0;
    events_delayed[0] <= events & {6{~reset_core}};
    events_delayed[1] <= events_delayed[0];
    for (int i = 0; i < 6; i++) begin
      if (reset_core)
        model[i] <= 32'd0;
      else if (events_delayed[1][i])
        model[i] <= model[i] + 32'd1;
    end
    if (!reset_core && events_delayed[1][0] && model[0] + 32'd1 > model_peak)
      model_peak <= model[0] + 32'd1;
    if (apb_start) begin
      starts++;
      start_log.push_back(apb_mask);
      last_start_mask <= apb_mask;
    end
  end

  // apb requester, abandoned by its own reset
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output logic error, output int cycles);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    cycles = 1;
    read_value = 'x;
    error = 1'b0;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn) begin
        cycles = -1;
        break;
      end
      cycles++;
      if (apb_pready) begin
        read_value = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (cycles > 2000) begin
        $display("error: no pready at %h", address);
        errors++;
        break;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      $display("error: %s is %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] value;
    logic error;
    int cycles;
    apb_access(1'b1, address, data, value, error, cycles);
    check($sformatf("pslverr of write %h", address), 32'(error), 32'(expect_error));
  endtask

  task automatic read_register(input logic [11:0] address, input logic expect_error, output logic [31:0] value);
    logic error;
    int cycles;
    apb_access(1'b0, address, 32'd0, value, error, cycles);
    check($sformatf("pslverr of read %h", address), 32'(error), 32'(expect_error));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    read_register(address, 1'b0, value);
    check($sformatf("read of %h", address), value, wanted);
  endtask

  // a counter read must return a value held between the start and the end of the access
  task automatic check_counter(input int counter);
    logic [31:0] low;
    logic [31:0] value;
    low = model[counter];
    read_register(12'h020 + 12'(4 * counter), 1'b0, value);
    if (value < low || value > model[counter]) begin
      $display("error: counter %0d read %0d, outside %0d to %0d", counter, value, low, model[counter]);
      errors++;
    end
  endtask

  task automatic pulse_event(input int which);
    @(negedge clk);
    case (which)
      0: stray_event = 1'b1;
      1: bist_done_event = 1'b1;
      default: bist_ignored_event = 1'b1;
    endcase
    @(negedge clk);
    stray_event = 1'b0;
    bist_done_event = 1'b0;
    bist_ignored_event = 1'b0;
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  // apb_presetn at its minimum length, released just after an edge
  task automatic apb_reset_pulse();
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b0;
    wait_pclk(4);
    #1;
    apb_presetn = 1'b1;
  endtask

  function automatic int starts_with(input logic [MACROS-1:0] mask);
    int found;
    found = 0;
    foreach (start_log[i])
      if (start_log[i] == mask)
        found++;
    return found;
  endfunction

  logic [31:0] value;
  logic error;
  int cycles;
  int starts_before;
  logic [11:0] unmapped [6] = '{12'h01c, 12'h038, 12'h040, 12'h002, 12'h801, 12'hffc};

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    pclk_half = 1000 + int'($urandom_range(9000));
    clk_half = 400 + int'($urandom_range(2600));
    if ($test$plusargs("nominal")) begin
      pclk_half = 5000;
      clk_half = 588;
    end
    $display("seed %0d: apb_pclk %0d ps, clk %0d ps", seed, 2 * pclk_half, 2 * clk_half);
    #(int'($urandom_range(20000)));
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    wait_pclk(6);
    check("pready in reset", 32'(apb_pready), 32'h0);
    apb_presetn = 1'b1;
    wait_pclk(2);

    // apb-domain registers
    expect_read(12'h000, ID_VALUE);
    expect_read(12'h010, 32'h0);
    write_register(12'h010, 32'hffff_ffff, 1'b0);
    expect_read(12'h010, 32'h7);
    write_register(12'h000, 32'h1234_5678, 1'b0);
    expect_read(12'h000, ID_VALUE);

    // unmapped addresses
    foreach (unmapped[i]) begin
      logic [11:0] address;
      address = unmapped[i];
      read_register(address, 1'b1, value);
      check($sformatf("unmapped read %h", address), value, 32'h0);
      write_register(address, 32'hffff_ffff, 1'b1);
    end
    expect_read(12'h010, 32'h7);

    // clk-domain status
    table_ready = 1'b1;
    contexts_in_use = 7'd64;
    bist_pending = 1'b1;
    expect_read(12'h008, {23'd0, 6'd63, 1'b0, 1'b1, 1'b1});
    contexts_in_use = 7'd37;
    bist_pending = 1'b0;
    bist_running = 1'b1;
    expect_read(12'h008, {23'd0, 6'd37, 1'b1, 1'b0, 1'b1});
    bist_done = 1'b1;
    bist_busy = 1'b0;
    bist_start_ignored = 1'b1;
    bist_pass = 10'h2a5;
    bist_mask = 10'h3f7;
    bist_from_tap = 1'b1;
    expect_read(12'h018, {8'd0, 1'b1, 1'b1, 1'b0, 1'b1, 10'h3f7, 10'h2a5});
    expect_read(12'h004, 32'h0);
    expect_read(12'h014, 32'h0);
    write_register(12'h008, 32'hffff_ffff, 1'b0);

    // typical length of a clk-domain access
    apb_access(1'b0, 12'h008, 32'd0, value, error, cycles);
    $display("clk-domain read took %0d apb_pclk cycles after the setup phase", cycles);

    // bist start, only with bit 31
    starts_before = starts;
    write_register(12'h014, 32'h0000_03ff, 1'b0);
    wait_pclk(4);
    check("starts without bit 31", 32'(starts - starts_before), 32'h0);
    write_register(12'h014, 32'h8000_0155, 1'b0);
    wait_pclk(4);
    check("starts with bit 31", 32'(starts - starts_before), 32'h1);
    check("start mask", 32'(last_start_mask), 32'h155);

    // counters under random events, then cleared
    random_events = 1'b1;
    for (int round = 0; round < 40; round++)
      check_counter(int'($urandom_range(5)));
    random_events = 1'b0;
    wait_pclk(4);
    for (int i = 0; i < 6; i++)
      expect_read(12'h020 + 12'(4 * i), model[i]);
    write_register(12'h004, 32'h1, 1'b0);
    for (int i = 0; i < 6; i++)
      expect_read(12'h020 + 12'(4 * i), 32'h0);
    @(posedge clk);
    for (int i = 0; i < 6; i++)
      model[i] = 32'd0;

    // interrupts, each single event is seen
    for (int which = 0; which < 3; which++) begin
      write_register(12'h00c, 32'h7, 1'b0);
      expect_read(12'h00c, 32'h0);
      pulse_event(which);
      wait_pclk(5);
      expect_read(12'h00c, 32'(1 << which));
      wait_pclk(2);
      check("irq", 32'(apb_irq), 32'h1);
    end
    write_register(12'h010, 32'h0, 1'b0);
    wait_pclk(2);
    check("irq masked", 32'(apb_irq), 32'h0);
    write_register(12'h010, 32'h7, 1'b0);

    // an event during the clear of an earlier one is not lost
    for (int round = 0; round < 20; round++) begin
      write_register(12'h00c, 32'h7, 1'b0);
      fork
        write_register(12'h00c, 32'h1, 1'b0);
        begin
          repeat (int'($urandom_range(40))) @(posedge clk);
          pulse_event(0);
        end
      join
      wait_pclk(6);
      read_register(12'h00c, 1'b0, value);
      check("stray after clear race", value & 32'h1, 32'h1);
    end

    // a second event during the crossing of the first is delivered after it
    for (int which = 0; which < 3; which++) begin
      write_register(12'h00c, 32'h7, 1'b0);
      pulse_event(which);
      repeat (2) @(posedge clk);
      pulse_event(which);
      do
        read_register(12'h00c, 1'b0, value);
      while (value == 32'h0);
      write_register(12'h00c, 32'h7, 1'b0);
      wait_pclk(12);
      expect_read(12'h00c, 32'(1 << which));
    end

    // apb reset during a start, the start happens in full or not at all
    for (int round = 0; round < 30; round++) begin
      logic [MACROS-1:0] mask;
      mask = 10'($urandom);
      starts_before = starts;
      fork
        write_register(12'h014, {1'b1, 21'd0, mask}, 1'b0);
        begin
          repeat (1 + int'($urandom_range(8))) @(posedge apb_pclk);
          #(int'($urandom_range(2 * pclk_half)));
          apb_presetn = 1'b0;
        end
      join_any
      wait (apb_presetn == 1'b0);
      // three edges through the synchronizer, then one to clear pready
      wait_pclk(5 + int'($urandom_range(3)));
      check("pready during apb reset", 32'(apb_pready), 32'h0);
      apb_presetn = 1'b1;
      disable fork;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (starts - starts_before > 1) begin
        $display("error: start repeated after apb reset");
        errors++;
      end
      if (starts != starts_before)
        check("mask after apb reset", 32'(last_start_mask), 32'(mask));
      // first access after the reset
      write_register(12'h010, 32'h7, 1'b0);
      expect_read(12'h010, 32'h7);
      expect_read(12'h008, {23'd0, 6'd37, 1'b1, 1'b0, 1'b1});
    end

    // an access whose setup phase falls in the release of apb_presetn is answered once the reset ends
    for (int delay = 0; delay < 5; delay++) begin
      apb_reset_pulse();
      wait_pclk(delay);
      expect_read(12'h010, 32'h0);
      apb_reset_pulse();
      wait_pclk(delay);
      write_register(12'h010, 32'(delay % 7 + 1), 1'b0);
      expect_read(12'h010, 32'(delay % 7 + 1));
    end

    // a clk-domain read cut by apb_presetn, then clk-domain accesses in each cycle of the release
    for (int offset = 0; offset < 8; offset++) begin
      for (int delay = 0; delay < 5; delay++) begin
        logic [MACROS-1:0] mask;
        fork
          apb_access(1'b0, 12'h008, 32'd0, value, error, cycles);
          begin
            wait_pclk(1 + offset);
            #(int'($urandom_range(2 * pclk_half - 2)) + 1);
            apb_presetn = 1'b0;
          end
        join
        wait_pclk(4);
        #1;
        apb_presetn = 1'b1;
        wait_pclk(delay);
        expect_read(12'h008, {23'd0, 6'd37, 1'b1, 1'b0, 1'b1});
        mask = 10'($urandom);
        starts_before = starts;
        write_register(12'h014, {1'b1, 21'd0, mask}, 1'b0);
        wait_pclk(4);
        repeat (4) @(posedge clk);
        check($sformatf("starts after a read cut at %0d, first access %0d cycles after", offset, delay),
              32'(starts - starts_before), 32'h1);
        check("mask after a cut read", 32'(last_start_mask), 32'(mask));
      end
    end

    // a start cut by rst_n alone is done at most once, and the next start exactly once
    for (int round = 0; round < 40; round++) begin
      logic [MACROS-1:0] first;
      logic [MACROS-1:0] second;
      first = 10'($urandom);
      second = ~first;
      start_log.delete();
      fork
        write_register(12'h014, {1'b1, 21'd0, first}, 1'b0);
        begin
          #(int'($urandom_range(16 * pclk_half)));
          @(posedge clk);
          rst_n = 1'b0;
          repeat (8 + int'($urandom_range(20))) @(posedge clk);
          rst_n = 1'b1;
        end
      join
      write_register(12'h014, {1'b1, 21'd0, second}, 1'b0);
      wait_pclk(4);
      repeat (8) @(posedge clk);
      if (starts_with(first) > 1 || starts_with(second) != 1) begin
        $display("error: round %0d, start cut by rst_n ran %0d times, the next start %0d times", round,
                 starts_with(first), starts_with(second));
        errors++;
      end
    end

    // core reset during accesses, the access waits and returns reset values
    // a read answered before the reset took effect keeps its value, which the counter held within the access
    random_events = 1'b1;
    for (int round = 0; round < 20; round++) begin
      fork
        begin
          logic [31:0] low;
          low = model[0];
          model_peak = low;
          read_register(12'h020, 1'b0, value);
          if (value > model[0] && (value < low || value > model_peak)) begin
            $display("error: counter read %0d after core reset, model %0d, %0d to %0d before it", value, model[0], low,
                     model_peak);
            errors++;
          end
        end
        begin
          repeat (int'($urandom_range(12))) @(posedge clk);
          rst_n = 1'b0;
          repeat (8 + int'($urandom_range(20))) @(posedge clk);
          rst_n = 1'b1;
        end
      join
      check_counter(0);
    end
    random_events = 1'b0;

    // both resets together, then an access at once
    apb_presetn = 1'b0;
    rst_n = 1'b0;
    wait_pclk(5);
    apb_presetn = 1'b1;
    rst_n = 1'b1;
    expect_read(12'h024, 32'h0);
    expect_read(12'h00c, 32'h0);

    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule

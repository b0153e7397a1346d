`timescale 1ps / 1ps

module srr_bist_tb;
  import srr_pkg::*;

  logic clk = 1'b0;
  logic reset_core = 1'b1;
  logic apb_start = 1'b0;
  logic [MACROS-1:0] apb_mask = '0;
  logic tap_start = 1'b0;
  logic [MACROS-1:0] tap_mask = '0;
  logic intake_idle = 1'b1;
  logic scoreboard_idle = 1'b1;

  logic bist_hold;
  logic bist_active;
  logic [MACROS-1:0] bist_enable;
  logic bist_read;
  logic bist_write;
  logic [7:0] bist_address;
  logic bist_checkerboard;
  logic bist_polarity;
  logic bist_clear;
  logic [MACROS-1:0] bist_fail;
  logic status_done;
  logic status_pending;
  logic status_running;
  logic status_busy;
  logic status_start_ignored;
  logic [MACROS-1:0] status_pass;
  logic [MACROS-1:0] status_mask;
  logic status_from_tap;
  logic done_event;
  logic ignored_event;

  // functional side of every macro
  logic [7:0] ce;
  logic [7:0] we;
  logic [7:0] addr;
  logic [127:0] wdata;
  logic [127:0] rdata [8];
  logic tag_ce;
  logic tag_we;
  logic [31:0] tag_rdata;
  logic context_write;
  logic context_read;
  logic [5:0] context_address;
  logic [63:0] context_rdata;

  int errors = 0;
  int ignored_events = 0;
  int done_events = 0;
  logic [MACROS-1:0] expect_fail;

  always #588 clk = ~clk;

  srr_bist u_bist (
    .clk (clk),
    .reset_core (reset_core),
    .scan_en (1'b0),
    .apb_start (apb_start),
    .apb_mask (apb_mask),
    .tap_start (tap_start),
    .tap_mask (tap_mask),
    .intake_idle (intake_idle),
    .scoreboard_idle (scoreboard_idle),
    .bist_hold (bist_hold),
    .bist_active (bist_active),
    .bist_enable (bist_enable),
    .bist_read (bist_read),
    .bist_write (bist_write),
    .bist_address (bist_address),
    .bist_checkerboard (bist_checkerboard),
    .bist_polarity (bist_polarity),
    .bist_clear (bist_clear),
    .bist_fail (bist_fail),
    .status_done (status_done),
    .status_pending (status_pending),
    .status_running (status_running),
    .status_busy (status_busy),
    .status_start_ignored (status_start_ignored),
    .status_pass (status_pass),
    .status_mask (status_mask),
    .status_from_tap (status_from_tap),
    .done_event (done_event),
    .ignored_event (ignored_event)
  );

  for (genvar k = 0; k < 4; k++) begin : g_bitmap
    srr_sram_256x128 u_bitmap (
      .clk (clk),
      .ce (ce[k]),
      .we (we[k]),
      .addr (addr),
      .wdata (wdata),
      .rdata (rdata[k]),
      .bist_active (bist_active),
      .bist_enable (bist_enable[MACRO_BITMAP0 + k]),
      .bist_read (bist_read),
      .bist_write (bist_write),
      .bist_address (bist_address),
      .bist_checkerboard (bist_checkerboard),
      .bist_polarity (bist_polarity),
      .bist_clear (bist_clear),
      .bist_fail (bist_fail[MACRO_BITMAP0 + k])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_extent
    srr_sram_256x128 u_extent (
      .clk (clk),
      .ce (ce[4 + k]),
      .we (we[4 + k]),
      .addr (addr),
      .wdata (wdata),
      .rdata (rdata[4 + k]),
      .bist_active (bist_active),
      .bist_enable (bist_enable[MACRO_EXTENT0 + k]),
      .bist_read (bist_read),
      .bist_write (bist_write),
      .bist_address (bist_address),
      .bist_checkerboard (bist_checkerboard),
      .bist_polarity (bist_polarity),
      .bist_clear (bist_clear),
      .bist_fail (bist_fail[MACRO_EXTENT0 + k])
    );
  end

  srr_sram_256x32 u_tag (
    .clk (clk),
    .ce (tag_ce),
    .we (tag_we),
    .addr (addr),
    .wdata (wdata[31:0]),
    .rdata (tag_rdata),
    .bist_active (bist_active),
    .bist_enable (bist_enable[MACRO_TAG]),
    .bist_read (bist_read),
    .bist_write (bist_write),
    .bist_address (bist_address),
    .bist_checkerboard (bist_checkerboard),
    .bist_polarity (bist_polarity),
    .bist_clear (bist_clear),
    .bist_fail (bist_fail[MACRO_TAG])
  );

  srr_regfile_64x64 u_context (
    .clk (clk),
    .write_enable (context_write),
    .write_address (context_address),
    .write_data (wdata[63:0]),
    .read_enable (context_read),
    .read_address (context_address),
    .read_data (context_rdata),
    .bist_active (bist_active),
    .bist_enable (bist_enable[MACRO_CONTEXT]),
    .bist_read (bist_read),
    .bist_write (bist_write),
    .bist_address (bist_address),
    .bist_checkerboard (bist_checkerboard),
    .bist_polarity (bist_polarity),
    .bist_clear (bist_clear),
    .bist_fail (bist_fail[MACRO_CONTEXT])
  );

  // event counters and status stability
  logic [2 * MACROS:0] status_held;
  logic done_held = 1'b0;
  always @(posedge clk) begin
    if (ignored_event)
      ignored_events++;
    if (done_event)
      done_events++;
    if (status_done && done_held && {status_from_tap, status_mask, status_pass} != status_held) begin
      $display("error: status changed while done was set");
      errors++;
    end
    status_held <= {status_from_tap, status_mask, status_pass};
    done_held <= status_done;
    if (bist_active && !bist_hold) begin
      $display("error: bist_active without bist_hold");
      errors++;
    end
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      $display("error: %s is %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic idle_ports();
    ce = '0;
    we = '0;
    addr = '0;
    wdata = '0;
    tag_ce = 1'b0;
    tag_we = 1'b0;
    context_write = 1'b0;
    context_read = 1'b0;
    context_address = '0;
  endtask

  // fill the tag, bitmap 0 and context memories through the functional side
  task automatic preload(input logic [127:0] value);
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      ce = 8'h01;
      we = 8'h01;
      tag_ce = 1'b1;
      tag_we = 1'b1;
      addr = 8'(i);
      wdata = value ^ 128'(i);
      context_write = i < 64;
      context_address = 6'(i);
    end
    @(negedge clk);
    idle_ports();
  endtask

  task automatic expect_tag_clear();
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      tag_ce = 1'b1;
      tag_we = 1'b0;
      addr = 8'(i);
      @(negedge clk);
      tag_ce = 1'b0;
      if (!expect_fail[MACRO_TAG])
        check($sformatf("tag word %0d", i), tag_rdata, 32'h0);
    end
  endtask

  task automatic expect_bitmap(input logic [127:0] value);
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      ce = 8'h01;
      we = 8'h00;
      addr = 8'(i);
      @(negedge clk);
      ce = 8'h00;
      if (rdata[0] !== (value ^ 128'(i))) begin
        $display("error: bitmap 0 word %0d changed", i);
        errors++;
      end
    end
  endtask

  task automatic pulse_start(input logic from_tap, input logic [MACROS-1:0] mask);
    @(negedge clk);
    if (from_tap) begin
      tap_start = 1'b1;
      tap_mask = mask;
    end else begin
      apb_start = 1'b1;
      apb_mask = mask;
    end
    @(negedge clk);
    tap_start = 1'b0;
    apb_start = 1'b0;
  endtask

  task automatic wait_done(output int cycles);
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!status_done && cycles < 30000);
  endtask

  int cycles;
  int ignored_before;

  initial begin
    idle_ports();
    if (!$value$plusargs("expect_fail=%h", expect_fail))
      expect_fail = '0;
    repeat (6) @(posedge clk);
    @(negedge clk);
    reset_core = 1'b0;
    check("done after reset", 32'(status_done), 32'h0);
    check("busy after reset", 32'(status_busy), 32'h0);

    // full run from apb
    preload(128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210);
    pulse_start(1'b0, 10'h3ff);
    check("hold after accept", 32'(bist_hold), 32'h1);
    wait_done(cycles);
    cycles++;
    $display("bist cycles from start to done: %0d", cycles);
    if (cycles >= 20000) begin
      $display("error: bist took %0d cycles", cycles);
      errors++;
    end
    @(negedge clk);
    check("pass, all macros", 32'(status_pass), 32'(10'h3ff & ~expect_fail));
    check("mask, all macros", 32'(status_mask), 32'h3ff);
    check("from tap", 32'(status_from_tap), 32'h0);
    check("hold after done", 32'(bist_hold), 32'h0);
    check("done events", 32'(done_events), 32'h1);
    expect_tag_clear();

    // a start while running is ignored, and the next accepted start clears the flag
    pulse_start(1'b1, 10'h100);
    repeat (100) @(negedge clk);
    pulse_start(1'b0, 10'h001);
    @(negedge clk);
    check("ignored while running", 32'(status_start_ignored), 32'h1);
    check("ignored events", 32'(ignored_events), 32'h1);
    wait_done(cycles);
    @(negedge clk);
    check("mask that ran", 32'(status_mask), 32'h100);
    check("from tap after tap run", 32'(status_from_tap), 32'h1);
    check("pass, tag only", 32'(status_pass), 32'(10'h100 & ~expect_fail));
    check("ignored after run", 32'(status_start_ignored), 32'h1);

    // pending waits for the pipeline, and the accepted start clears the flag
    preload(128'h5555_0000_aaaa_ffff_1234_5678_9abc_def0);
    intake_idle = 1'b0;
    pulse_start(1'b0, 10'h200);
    check("ignored cleared by accepted start", 32'(status_start_ignored), 32'h0);
    repeat (50) @(negedge clk);
    check("pending while busy", 32'(status_pending), 32'h1);
    check("not active while pending", 32'(bist_active), 32'h0);
    check("hold while pending", 32'(bist_hold), 32'h1);
    intake_idle = 1'b1;
    scoreboard_idle = 1'b0;
    repeat (20) @(negedge clk);
    check("still pending", 32'(status_pending), 32'h1);
    scoreboard_idle = 1'b1;
    wait_done(cycles);
    @(negedge clk);
    check("pass, context only", 32'(status_pass), 32'(10'h200 & ~expect_fail));
    check("mask, context only", 32'(status_mask), 32'h200);
    expect_bitmap(128'h5555_0000_aaaa_ffff_1234_5678_9abc_def0);
    expect_tag_clear();

    // tap and apb in the same cycle, the tap wins
    ignored_before = ignored_events;
    @(negedge clk);
    tap_start = 1'b1;
    tap_mask = 10'h0f0;
    apb_start = 1'b1;
    apb_mask = 10'h00f;
    @(negedge clk);
    tap_start = 1'b0;
    apb_start = 1'b0;
    @(negedge clk);
    check("ignored, same cycle", 32'(status_start_ignored), 32'h1);
    check("ignored events, same cycle", 32'(ignored_events - ignored_before), 32'h1);
    wait_done(cycles);
    @(negedge clk);
    check("mask, tap wins", 32'(status_mask), 32'h0f0);
    check("pass, tap wins", 32'(status_pass), 32'(10'h0f0 & ~expect_fail));
    check("from tap, tap wins", 32'(status_from_tap), 32'h1);

    // core reset in the middle of a run
    pulse_start(1'b0, 10'h3ff);
    repeat (1000) @(negedge clk);
    reset_core = 1'b1;
    repeat (8) @(negedge clk);
    reset_core = 1'b0;
    check("active after reset", 32'(bist_active), 32'h0);
    check("hold after reset", 32'(bist_hold), 32'h0);
    check("done after reset", 32'(status_done), 32'h0);
    check("pass after reset", 32'(status_pass), 32'h0);
    pulse_start(1'b0, 10'h3ff);
    wait_done(cycles);
    @(negedge clk);
    check("pass after reset run", 32'(status_pass), 32'(10'h3ff & ~expect_fail));

    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule

`timescale 1ps / 1ps

module srr_tap_tb;
  import srr_pkg::*;

  localparam int TCK_HALF = 20000;

  logic jtag_tck = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic jtag_tdo_en;
  logic clk = 1'b0;
  logic reset_core = 1'b1;
  logic tck_running = 1'b1;

  logic bist_done = 1'b0;
  logic bist_busy = 1'b0;
  logic bist_start_ignored = 1'b0;
  logic [MACROS-1:0] bist_pass = '0;
  logic [MACROS-1:0] bist_mask = '0;
  logic bist_from_tap = 1'b0;
  logic tap_start;
  logic [MACROS-1:0] tap_mask;

  int errors = 0;
  int starts = 0;
  logic [MACROS-1:0] last_mask;

  always #588 clk = ~clk;

  always begin
    #(TCK_HALF);
    if (tck_running)
      jtag_tck = ~jtag_tck;
  end

  srr_tap u_tap (
    .jtag_tck (jtag_tck),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tms (jtag_tms),
    .jtag_tdi (jtag_tdi),
    .jtag_tdo (jtag_tdo),
    .jtag_tdo_en (jtag_tdo_en),
    .clk (clk),
    .reset_core (reset_core),
    .bist_done (bist_done),
    .bist_busy (bist_busy),
    .bist_start_ignored (bist_start_ignored),
    .bist_pass (bist_pass),
    .bist_mask (bist_mask),
    .bist_from_tap (bist_from_tap),
    .tap_start (tap_start),
    .tap_mask (tap_mask)
  );

  always @(posedge clk) begin
    if (tap_start) begin
      starts++;
      last_mask <= tap_mask;
    end
  end

  // test data out may change only after a falling edge
  always @(jtag_tdo or jtag_tdo_en) begin
    if (jtag_tck !== 1'b0 && jtag_trst_n) begin
      $display("error: tdo changed while tck is high at %0t", $time);
      errors++;
    end
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      $display("error: %s is %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  // one tck cycle: inputs change after the falling edge, tdo is sampled at the rising edge
  task automatic clock(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic move(input logic [15:0] sequence_bits, input int length);
    logic unused;
    for (int i = 0; i < length; i++)
      clock(sequence_bits[i], 1'b0, unused);
  endtask

  // from run-test/idle, shift a register and return to run-test/idle
  task automatic scan(input logic instruction_register, input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    logic tdo;
    if (instruction_register)
      move(16'b0011, 4);
    else
      move(16'b001, 3);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      check("tdo enable in shift", 32'(jtag_tdo_en), 32'h1);
    end
    move(16'b01, 2);
    check("tdo enable after shift", 32'(jtag_tdo_en), 32'h0);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [63:0] captured;
    scan(1'b1, 64'(code), 4, captured);
    check("instruction register capture", 32'(captured[3:0]), 32'h5);
  endtask

  task automatic reset_by_tms();
    move(16'b11111, 5);
    move(16'b0, 1);
  endtask

  logic [63:0] data;
  logic tdo;
  int starts_before;

  initial begin
    repeat (4) @(posedge clk);
    reset_core = 1'b0;

    // trst released with tms high, then 0,1,0,0 reaches shift-dr at once
    @(negedge jtag_tck);
    #(TCK_HALF - 1000);
    jtag_trst_n = 1'b1;
    jtag_tms = 1'b1;
    @(posedge jtag_tck);
    move(16'b0010, 4);
    data = '0;
    for (int i = 0; i < 32; i++) begin
      clock(i == 31, 1'b0, tdo);
      data[i] = tdo;
    end
    check("idcode after trst", data[31:0], IDCODE_VALUE);
    move(16'b01, 2);

    // idcode again after a tms reset
    reset_by_tms();
    scan(1'b0, 64'd0, 32, data);
    check("idcode after tms reset", data[31:0], IDCODE_VALUE);

    // bypass, explicit and for an unlisted code
    for (int k = 0; k < 2; k++) begin
      logic [3:0] code;
      code = (k == 0) ? 4'b1111 : 4'b0011;
      load_instruction(code);
      scan(1'b0, 64'h0000_0000_dead_beef, 33, data);
      check($sformatf("bypass %b first bit", code), 32'(data[0]), 32'h0);
      check($sformatf("bypass %b", code), data[32:1], 32'hdead_beef);
    end

    // bist status capture
    load_instruction(4'b1000);
    bist_done = 1'b1;
    bist_busy = 1'b0;
    bist_start_ignored = 1'b1;
    bist_pass = 10'h1a5;
    bist_mask = 10'h3c7;
    bist_from_tap = 1'b1;
    repeat (4) @(posedge jtag_tck);
    scan(1'b0, 64'd0, 24, data);
    check("bist status", data[23:0], {1'b1, 10'h3c7, 10'h1a5, 1'b1, 1'b0, 1'b1});

    // bist start with a mask
    starts_before = starts;
    scan(1'b0, 64'({11'd0, 10'h2a5, 2'b00, 1'b1}), 24, data);
    repeat (4) @(posedge jtag_tck);
    check("starts", 32'(starts - starts_before), 32'h1);
    check("start mask", 32'(last_mask), 32'h2a5);
    scan(1'b0, 64'({11'd0, 10'h3ff, 2'b00, 1'b0}), 24, data);
    repeat (4) @(posedge jtag_tck);
    check("no start without bit 0", 32'(starts - starts_before), 32'h1);

    // two starts back to back both cross
    scan(1'b0, 64'({11'd0, 10'h001, 2'b00, 1'b1}), 24, data);
    scan(1'b0, 64'({11'd0, 10'h002, 2'b00, 1'b1}), 24, data);
    repeat (8) @(posedge jtag_tck);
    check("back to back starts", 32'(starts - starts_before), 32'h3);
    check("second mask", 32'(last_mask), 32'h002);

    // the tck may stop after the update and the start still crosses
    scan(1'b0, 64'({11'd0, 10'h155, 2'b00, 1'b1}), 24, data);
    tck_running = 1'b0;
    repeat (20) @(posedge clk);
    check("start with tck stopped", 32'(starts - starts_before), 32'h4);
    check("mask with tck stopped", 32'(last_mask), 32'h155);
    tck_running = 1'b1;

    // trst in every phase of the crossing, the start crosses in full or not at all
    for (int delay = 0; delay < 8; delay++) begin
      logic [MACROS-1:0] mask;
      mask = 10'($urandom);
      starts_before = starts;
      reset_by_tms();
      load_instruction(4'b1000);
      scan(1'b0, 64'({11'd0, mask, 2'b00, 1'b1}), 24, data);
      repeat (delay) @(posedge jtag_tck);
      #(1000 + int'($urandom_range(30000)));
      jtag_trst_n = 1'b0;
      jtag_tms = 1'b1;
      repeat (20) @(posedge clk);
      @(negedge jtag_tck);
      #(TCK_HALF - 1000);
      jtag_trst_n = 1'b1;
      repeat (4) @(posedge jtag_tck);
      if (starts - starts_before > 1) begin
        $display("error: start repeated after trst");
        errors++;
      end
      if (starts != starts_before)
        check("mask after trst", 32'(last_mask), 32'(mask));
      move(16'b0, 1);
      scan(1'b0, 64'd0, 32, data);
      check("idcode after trst in a start", data[31:0], IDCODE_VALUE);
      starts_before = starts;
      mask = ~mask;
      load_instruction(4'b1000);
      scan(1'b0, 64'({11'd0, mask, 2'b00, 1'b1}), 24, data);
      repeat (8) @(posedge jtag_tck);
      check("start after trst", 32'(starts - starts_before), 32'h1);
      check("mask of start after trst", 32'(last_mask), 32'(mask));
    end

    // core reset alone leaves the tap working
    reset_core = 1'b1;
    repeat (10) @(posedge clk);
    reset_core = 1'b0;
    starts_before = starts;
    scan(1'b0, 64'({11'd0, 10'h0f0, 2'b00, 1'b1}), 24, data);
    repeat (8) @(posedge jtag_tck);
    check("start after core reset", 32'(starts - starts_before), 32'h1);
    check("mask after core reset", 32'(last_mask), 32'h0f0);

    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule

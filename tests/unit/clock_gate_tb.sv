module clock_gate_tb;

  logic clk = 0;
  logic enable = 0;
  logic test_enable = 0;
  logic gated_clk;
  logic reset_n = 0;
  logic scan_mode = 0;
  logic reset_outputs;
  logic reset_core;
  int pulses = 0;
  int errors = 0;

  srr_clock_gate u_gate (.clk(clk), .enable(enable), .test_enable(test_enable), .gated_clk(gated_clk));
  srr_reset_sync u_reset (.clk(clk), .reset_n(reset_n), .scan_mode(scan_mode), .reset_outputs(reset_outputs), .reset_core(reset_core));

  always #5 clk = ~clk;
  always @(posedge gated_clk) pulses++;

  initial begin
    repeat (6) @(posedge clk);
    if (reset_outputs !== 1'b1 || reset_core !== 1'b1) errors++;
    @(negedge clk) reset_n = 1;
    repeat (3) @(posedge clk);
    #1 if (reset_outputs !== 1'b0 || reset_core !== 1'b1) errors++;
    @(posedge clk);
    #1 if (reset_core !== 1'b0) errors++;
    pulses = 0;
    repeat (4) @(posedge clk);
    if (pulses != 0) errors++;
    @(negedge clk) enable = 1;
    repeat (4) @(posedge clk);
    #1 if (pulses != 4) errors++;
    @(negedge clk) enable = 0;
    test_enable = 1;
    pulses = 0;
    repeat (3) @(posedge clk);
    #1 if (pulses != 3) errors++;
    scan_mode = 1;
    reset_n = 0;
    #1 if (reset_outputs !== 1'b1 || reset_core !== 1'b1) errors++;
    if (errors == 0) $display("PASS clock_gate_tb");
    else $display("FAIL clock_gate_tb errors=%0d", errors);
    $finish;
  end

endmodule

module srr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset_outputs,
  output logic reset_core
);

  logic reset_synced;
  logic outputs_stage;
  logic core_stage;

  // both edges of the port pass the two-flop synchronizer
  srr_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .data_in(~reset_n),
    .data_out(reset_synced)
  );

  // outputs first, the logic behind them one cycle later
  always_ff @(posedge clk) begin
    outputs_stage <= reset_synced;
    core_stage <= outputs_stage;
  end

  // test mode hands the port straight to the domain
  assign reset_outputs = scan_mode ? ~reset_n : outputs_stage;
  assign reset_core = scan_mode ? ~reset_n : core_stage;

endmodule

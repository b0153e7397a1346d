// prints the time span of every march run, for the power window of the BIST load
module srr_bist_window (
  input logic       clk,
  input logic       running,
  input logic [9:0] run_mask
);

  logic running_before = 1'b0;

  always @(posedge clk) begin
    if (running && !running_before) begin
      $display("BIST_WINDOW start %0.3f ns mask %b", $realtime, run_mask);
    end
    if (!running && running_before) begin
      $display("BIST_WINDOW end %0.3f ns", $realtime);
    end
    running_before <= running;
  end

endmodule

bind srr_bist srr_bist_window bist_window (
  .clk      (clk),
  .running  (running),
  .run_mask (run_mask)
);

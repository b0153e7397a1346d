module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [31:0] wd_in;
  input              clk;
  input              ce_in;

  reg [31:0] memory [0:255];
  integer word;

  // a write replaces the word, and only a read cycle leaves valid data behind
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= {32{1'bx}};
    end
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
    end
    else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= {32{1'bx}};
      end
    end
  end

endmodule

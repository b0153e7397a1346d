module fakeregfile_64x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  wclk
);

  output reg [63:0] rdata_out;
  input      [5:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [63:0] wdata_in;
  input      [5:0]  waddr_in;
  input             wen_in;
  input      [63:0] wmask_in;
  input             wclk;

  reg [63:0] memory [0:63];
  integer word;

  // written bits follow the mask, and the others keep their value
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      for (word = 0; word < 64; word = word + 1) begin
        memory[word] <= {64{1'bx}};
      end
    end
  end

  // a read of the word being written in the same cycle returns unknown data
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      if (wen_in === 1'b1 && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
    else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule

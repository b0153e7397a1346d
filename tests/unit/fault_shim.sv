// stuck-at-1 cell in one named macro instance, on top of a renamed copy of its model
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic faulty;
  logic [127:0] stuck;
  initial faulty = fault_target::is_target($sformatf("%m"));
  assign stuck = (faulty && addr_in == fault_target::ADDRESS) ? 128'(1) << fault_target::BIT : '0;
  fakeram_256x128_core u_core (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in | stuck), .clk(clk), .ce_in(ce_in));
endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic faulty;
  logic [31:0] stuck;
  initial faulty = fault_target::is_target($sformatf("%m"));
  assign stuck = (faulty && addr_in == fault_target::ADDRESS) ? 32'(1) << (fault_target::BIT % 32) : '0;
  fakeram7_256x32_core u_core (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in | stuck), .clk(clk), .ce_in(ce_in));
endmodule

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);
  logic faulty;
  logic [63:0] stuck;
  initial faulty = fault_target::is_target($sformatf("%m"));
  assign stuck = (faulty && waddr_in == fault_target::ADDRESS[5:0]) ? 64'(1) << (fault_target::BIT % 64) : '0;
  fakeregfile_64x64_core u_core (.wclk(wclk), .wen_in(wen_in), .waddr_in(waddr_in), .wdata_in(wdata_in | stuck), .wmask_in(wmask_in),
                                 .rclk(rclk), .ren_in(ren_in), .raddr_in(raddr_in), .rdata_out(rdata_out));
endmodule

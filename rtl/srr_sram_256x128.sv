module srr_sram_256x128 (
  input  logic         clk,

  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_checkerboard,
  input  logic         bist_polarity,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int WIDTH = 128;

  logic             pattern_even;
  logic             pattern_odd;
  logic [WIDTH-1:0] pattern;
  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_address;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] macro_rdata;
  logic             compare;
  logic             expect_even;
  logic             expect_odd;
  logic [WIDTH-1:0] expected;
  logic             mismatch;
  logic             applied_active;
  logic             applied_enable;
  logic             applied_read;
  logic             applied_write;
  logic [7:0]       applied_address;
  logic             applied_checkerboard;
  logic             applied_polarity;

  // bist side registered beside the macro
  // The engine's broadcast crosses the die, so each wrapper registers it and applies it one cycle later.
  // The whole run moves by that cycle, and the collar compares in step with it.
  always_ff @(posedge clk) begin
    applied_active <= bist_active;
    applied_enable <= bist_enable;
    applied_read <= bist_read;
    applied_write <= bist_write;
    applied_address <= bist_address;
    applied_checkerboard <= bist_checkerboard;
    applied_polarity <= bist_polarity;
  end

  // test word, inverted on odd rows for the checkerboard
  assign pattern_even = applied_polarity ^ (applied_checkerboard & applied_address[0]);
  assign pattern_odd = pattern_even ^ applied_checkerboard;
  assign pattern = {(WIDTH / 2){pattern_odd, pattern_even}};

  // input multiplexer
  assign macro_ce = applied_active ? (applied_enable & (applied_read | applied_write)) : ce;
  assign macro_we = applied_active ? applied_write : we;
  assign macro_address = applied_active ? applied_address : addr;
  assign macro_wdata = applied_active ? pattern : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_address),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  assign rdata = macro_rdata;

  // collar
  always_ff @(posedge clk) begin
    compare <= applied_active & applied_enable & applied_read;
    expect_even <= pattern_even;
    expect_odd <= pattern_odd;
  end

  assign expected = {(WIDTH / 2){expect_odd, expect_even}};
  assign mismatch = compare & (|(macro_rdata ^ expected));

  always_ff @(posedge clk) begin
    if (bist_clear)
      bist_fail <= 1'b0;
    else if (mismatch)
      bist_fail <= 1'b1;
  end

endmodule

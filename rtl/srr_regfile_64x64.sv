module srr_regfile_64x64 (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,

  input  logic        bist_active,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_checkerboard,
  input  logic        bist_polarity,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int WIDTH = 64;

  logic             bist_in_range;
  logic             pattern_even;
  logic             pattern_odd;
  logic [WIDTH-1:0] pattern;
  logic             macro_write_enable;
  logic [5:0]       macro_write_address;
  logic [WIDTH-1:0] macro_write_data;
  logic             macro_read_enable;
  logic [5:0]       macro_read_address;
  logic [WIDTH-1:0] macro_read_data;
  logic             compare;
  logic             expect_even;
  logic             expect_odd;
  logic [WIDTH-1:0] expected;
  logic             mismatch;

  // the engine sweeps 256 addresses, and only the lowest 64 exist here
  assign bist_in_range = bist_address[7:6] == 2'b00;

  // test word, inverted on odd rows for the checkerboard
  assign pattern_even = bist_polarity ^ (bist_checkerboard & bist_address[0]);
  assign pattern_odd = pattern_even ^ bist_checkerboard;
  assign pattern = {(WIDTH / 2){pattern_odd, pattern_even}};

  // input multiplexer
  assign macro_write_enable = bist_active ? (bist_enable & bist_in_range & bist_write) : write_enable;
  assign macro_write_address = bist_active ? bist_address[5:0] : write_address;
  assign macro_write_data = bist_active ? pattern : write_data;
  assign macro_read_enable = bist_active ? (bist_enable & bist_in_range & bist_read) : read_enable;
  assign macro_read_address = bist_active ? bist_address[5:0] : read_address;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({WIDTH{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data;

  // collar
  always_ff @(posedge clk) begin
    compare <= bist_active & bist_enable & bist_in_range & bist_read;
    expect_even <= pattern_even;
    expect_odd <= pattern_odd;
  end

  assign expected = {(WIDTH / 2){expect_odd, expect_even}};
  assign mismatch = compare & (|(macro_read_data ^ expected));

  always_ff @(posedge clk) begin
    if (bist_clear)
      bist_fail <= 1'b0;
    else if (mismatch)
      bist_fail <= 1'b1;
  end

endmodule

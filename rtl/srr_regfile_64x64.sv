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

  // the engine sweeps 256 addresses, and only the lowest 64 exist here
  assign bist_in_range = applied_address[7:6] == 2'b00;

  // test word, inverted on odd rows for the checkerboard
  assign pattern_even = applied_polarity ^ (applied_checkerboard & applied_address[0]);
  assign pattern_odd = pattern_even ^ applied_checkerboard;
  assign pattern = {(WIDTH / 2){pattern_odd, pattern_even}};

  // input multiplexer
  assign macro_write_enable = applied_active ? (applied_enable & bist_in_range & applied_write) : write_enable;
  assign macro_write_address = applied_active ? applied_address[5:0] : write_address;
  assign macro_write_data = applied_active ? pattern : write_data;
  assign macro_read_enable = applied_active ? (applied_enable & bist_in_range & applied_read) : read_enable;
  assign macro_read_address = applied_active ? applied_address[5:0] : read_address;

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
    compare <= applied_active & applied_enable & bist_in_range & applied_read;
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

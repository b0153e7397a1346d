// behaviour of the kit's integrated clock gate, whose own model needs timing checks to drive its internal nets
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enabled;

  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;
endmodule

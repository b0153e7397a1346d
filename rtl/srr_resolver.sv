module srr_resolver
  import srr_pkg::*;
(
  input  logic clk,
  input  logic reset_core,
  input  logic scan_en,

  input  logic capture_valid,
  input  logic [5:0] capture_context,
  input  logic [15:0] capture_host_tag,
  input  logic [39:0] capture_buffer,
  input  logic [5:0] capture_offset,
  input  logic [6:0] capture_count,
  input  logic capture_range_error,
  input  logic capture_miss,
  input  logic [2:0] capture_depth,
  input  logic [LAYERS-1:0][SECTORS-1:0] capture_bitmap,
  input  logic [LAYERS-1:0][EXTENT_BITS-1:0] capture_extent,
  output logic resolver_hold,

  input  logic split_hold,
  output logic owner_valid,
  output logic [5:0] owner_context,
  output logic [15:0] owner_host_tag,
  output logic [39:0] owner_buffer,
  output logic [5:0] owner_offset,
  output logic [6:0] owner_count,
  output logic [1:0] owner_status,
  output logic [SECTORS-1:0] owner_boundary,
  output logic [SECTORS-1:0] owner_zero,
  output logic [SECTORS-1:0][2:0] owner_layer,
  output logic [LAYERS-1:0][EXTENT_BITS-1:0] owner_extent
);

  logic [1:0] status;
  logic [6:0] range_end;
  logic [SECTORS-1:0] in_range;
  logic [LAYERS-1:0] layer_present;
  logic [SECTORS-1:0] sector_zero;
  logic [SECTORS-1:0][2:0] sector_layer;
  logic [SECTORS-1:0] boundary;
  logic record_enable;
  logic record_clk;

  assign resolver_hold = split_hold;

  // status
  always_comb begin
    status = STATUS_OK;
    if (capture_miss)
      status = STATUS_PUNTED;
    if (capture_range_error)
      status = STATUS_RANGE;
  end

  // range mask
  assign range_end = {1'b0, capture_offset} + capture_count;

  for (genvar i = 0; i < SECTORS; i++) begin : g_range
    logic after_start;

    if (i == SECTORS - 1) begin : g_last
      assign after_start = 1'b1;
    end else begin : g_compare
      assign after_start = capture_offset <= 6'(i);
    end

    assign in_range[i] = after_start && (7'(i) < range_end) && (status == STATUS_OK);
  end

  // chain depth mask
  assign layer_present[0] = 1'b1;

  for (genvar l = 1; l < LAYERS; l++) begin : g_depth
    assign layer_present[l] = 3'(l) <= capture_depth;
  end

  // lowest present layer wins
  for (genvar i = 0; i < SECTORS; i++) begin : g_sector
    logic [LAYERS-1:0] hits;
    logic [2:0] layer;

    for (genvar l = 0; l < LAYERS; l++) begin : g_layer
      assign hits[l] = capture_bitmap[l][i] && layer_present[l];
    end

    always_comb begin
      layer = 3'd0;
      for (int l = LAYERS - 1; l >= 0; l--) begin
        if (hits[l])
          layer = 3'(l);
      end
    end

    assign sector_zero[i] = !(|hits);
    assign sector_layer[i] = layer;
  end

  // run boundaries, where the owner changes or the range begins
  assign boundary[0] = in_range[0];

  for (genvar i = 1; i < SECTORS; i++) begin : g_boundary
    assign boundary[i] = in_range[i] && (!in_range[i - 1] || sector_zero[i] != sector_zero[i - 1] || sector_layer[i] != sector_layer[i - 1]);
  end

  // record register
  always_ff @(posedge clk) begin
    if (reset_core)
      owner_valid <= 1'b0;
    else if (!split_hold)
      owner_valid <= capture_valid;
  end

  assign record_enable = capture_valid && !split_hold;

  srr_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_enable),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    owner_context <= capture_context;
    owner_host_tag <= capture_host_tag;
    owner_buffer <= capture_buffer;
    owner_offset <= capture_offset;
    owner_count <= capture_count;
    owner_status <= status;
    owner_boundary <= boundary;
    owner_zero <= sector_zero;
    owner_layer <= sector_layer;
    owner_extent <= capture_extent;
  end

endmodule

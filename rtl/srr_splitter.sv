module srr_splitter
  import srr_pkg::*;
(
  input  logic clk,
  input  logic reset_outputs,
  input  logic reset_core,
  input  logic scan_en,

  input  logic owner_valid,
  input  logic [5:0] owner_context,
  input  logic [15:0] owner_host_tag,
  input  logic [39:0] owner_buffer,
  input  logic [5:0] owner_offset,
  input  logic [6:0] owner_count,
  input  logic [1:0] owner_status,
  input  logic [SECTORS-1:0] owner_boundary,
  input  logic [SECTORS-1:0] owner_zero,
  input  logic [SECTORS-1:0][2:0] owner_layer,
  input  logic [LAYERS-1:0][EXTENT_BITS-1:0] owner_extent,
  output logic split_hold,

  output logic record_valid,
  output logic [5:0] record_context,
  output logic [15:0] record_host_tag,
  output logic [1:0] record_status,
  output logic [6:0] record_runs,

  output logic sub_valid,
  input  logic sub_ready,
  output logic [127:0] sub_data,
  output logic subread_issued
);

  localparam int GROUPS = SECTORS / 8;
  localparam int HIGH_LINES = SLOTS / 8 + 1;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam int WORD_BITS = SUB_BUFFER_LSB + 40;
  localparam int ENTRY_LSB = SUB_INDEX_LSB;
  localparam int ENTRY_BITS = WORD_BITS - ENTRY_LSB;

  function automatic logic [3:0] ones_below(input logic [7:0] bits, input int limit);
    ones_below = 4'd0;
    for (int b = 0; b < 8; b++) begin
      if (b < limit)
        ones_below = ones_below + 4'(bits[b]);
    end
  endfunction

  // one flat sum, so that synthesis builds a single carry-save tree
  function automatic logic [6:0] runs_below(input logic [SECTORS-1:0] bits, input int limit);
    runs_below = 7'd0;
    for (int i = 0; i < SECTORS; i++) begin
      if (i < limit)
        runs_below = runs_below + 7'(bits[i]);
    end
  endfunction

  // increment of the upper 42 bits from blocks of six whose all-ones flags were registered a cycle earlier
  function automatic logic [41:0] increment(input logic [41:0] value, input logic [6:0] block_ones);
    logic [6:0] block_carry;
    logic [41:0] carry_in;
    for (int b = 0; b < 7; b++) begin
      block_carry[b] = &(block_ones | ~7'((1 << b) - 1));
    end
    for (int j = 0; j < 42; j++) begin
      carry_in[j] = block_carry[j / 6] && &(value[(j / 6) * 6 +: 6] | ~6'((1 << (j % 6)) - 1));
    end
    increment = value ^ carry_in;
  endfunction

  function automatic logic [SECTORS-1:0] sectors_with_bit(input int position);
    for (int i = 0; i < SECTORS; i++) begin
      sectors_with_bit[i] = 1'((i >> position) & 1);
    end
  endfunction

  // cycle 4: run boundaries and run numbers
  logic [SECTORS-1:0][2:0] local_rank;
  logic [GROUPS-1:0][6:0] group_base;
  logic [6:0] run_total;
  logic [6:0] range_end;
  logic [6:0] buffer_difference;
  logic [3:0][SECTORS-1:0] key_plane;
  logic [LAYERS-1:0][6:0] extent_ones;

  // register R5
  logic r5_valid;
  logic r5_first;
  logic r5_last;
  logic [5:0] r5_pass_base;
  logic [6:0] r5_remaining;
  logic [GROUPS-1:0][7:0] r5_base;
  logic [SECTORS-1:0] r5_boundary;
  logic [SECTORS-1:0][2:0] r5_local_rank;
  logic [3:0][SECTORS-1:0] r5_key;
  logic [6:0] r5_end;
  logic [39:6] r5_buffer_high;
  logic [6:0] r5_buffer_low;
  logic [5:0] r5_context;
  logic [LAYERS-1:0][EXTENT_BITS-1:0] r5_extent;
  logic [LAYERS-1:0][6:0] r5_extent_ones;
  logic r4_take;
  logic r5_load;
  logic r5_advance;
  logic r5_clk;

  // cycle 5: compaction
  logic [SECTORS-1:0][7:0] low_line;
  logic [SECTORS-1:0][HIGH_LINES-1:0] high_line;
  logic [SLOTS:0][SECTORS-1:0] slot_hit;
  logic [SLOTS:0][5:0] slot_start;
  logic [SLOTS-1:0][2:0] slot_layer;
  logic [SLOTS-1:0] slot_zero;
  logic [SLOTS:1] slot_exists;
  logic [SLOTS-1:0][6:0] next_start;
  logic [SLOTS-1:0][6:0] slot_length;
  logic [COUNT_BITS-1:0] pass_count;

  // register R6
  logic r6_valid;
  logic [SLOTS-1:0][5:0] r6_start;
  logic [SLOTS-1:0][6:0] r6_length;
  logic [SLOTS-1:0] r6_zero;
  logic [SLOTS-1:0][2:0] r6_layer;
  logic [COUNT_BITS-1:0] r6_count;
  logic r6_single;
  logic r6_double;
  logic [5:0] r6_pass_base;
  logic [5:0] r6_context;
  logic [39:0] r6_buffer_base;
  logic [39:6] r6_buffer_next;
  logic [LAYERS-1:0][47:6] r6_extent_next;
  logic [LAYERS-1:0][47:6] extent_increment;
  logic [LAYERS-1:0][EXTENT_BITS-1:0] r6_extent;
  logic r6_command_load;
  logic r6_pass_clk;
  logic r6_command_clk;

  // cycle 6: extent selection and adders
  logic [SLOTS-1:0][ENTRY_BITS-1:0] slot_entry;

  // pass buffer
  logic [SLOTS-1:0][ENTRY_BITS-1:0] buffer_entry;
  logic [5:0] buffer_context;
  logic buffer_valid;
  logic buffer_last;
  logic [SLOTS-1:0] buffer_select;
  logic [ENTRY_BITS-1:0] buffer_head;
  logic [COUNT_BITS-1:0] buffer_left;
  logic r6_free;
  logic r6_leave;
  logic straight;
  logic buffer_write;
  logic buffer_drain;
  logic buffer_clk;

  // output register and skid
  logic up_valid;
  logic [WORD_BITS-1:0] up_word;
  logic skid_valid;
  logic [WORD_BITS-1:0] skid_word;
  logic skid_enable;
  logic skid_clk;
  logic output_valid;
  logic [WORD_BITS-1:0] output_word;
  logic output_hold;

  // run numbers as group base plus rank within the group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar j = 0; j < 8; j++) begin : g_rank
      assign local_rank[g * 8 + j] = 3'(ones_below(owner_boundary[g * 8 +: 8], j));
    end
    assign group_base[g] = runs_below(owner_boundary, g * 8);
  end

  assign run_total = runs_below(owner_boundary, SECTORS);

  // owner planes
  for (genvar i = 0; i < SECTORS; i++) begin : g_plane
    assign key_plane[0][i] = owner_layer[i][0];
    assign key_plane[1][i] = owner_layer[i][1];
    assign key_plane[2][i] = owner_layer[i][2];
    assign key_plane[3][i] = owner_zero[i];
  end

  assign range_end = {1'b0, owner_offset} + owner_count;
  for (genvar l = 0; l < LAYERS; l++) begin : g_extent_ones
    for (genvar b = 0; b < 7; b++) begin : g_block
      assign extent_ones[l][b] = &owner_extent[l][6 + b * 6 +: 6];
    end
  end

  assign buffer_difference = {1'b0, owner_buffer[5:0]} - {1'b0, owner_offset};

  // pass control
  assign r6_free = !r6_valid || !buffer_valid || (buffer_last && !skid_valid);
  assign r5_advance = r5_valid && r6_free;
  assign r4_take = !r5_valid || (r5_last && r6_free);
  assign r5_load = r4_take && owner_valid && owner_status == STATUS_OK;
  assign split_hold = !r4_take;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      r5_valid <= 1'b0;
    end else if (r4_take) begin
      r5_valid <= owner_valid && owner_status == STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (r5_load) begin
      r5_first <= 1'b1;
      r5_last <= run_total <= 7'(SLOTS);
      r5_pass_base <= 6'd0;
      r5_remaining <= run_total;
      for (int g = 0; g < GROUPS; g++) begin
        r5_base[g] <= {1'b0, group_base[g]};
      end
    end else if (r5_advance) begin
      r5_first <= 1'b0;
      r5_last <= r5_remaining <= 7'(2 * SLOTS);
      r5_pass_base <= r5_pass_base + 6'(SLOTS);
      r5_remaining <= r5_remaining - 7'(SLOTS);
      for (int g = 0; g < GROUPS; g++) begin
        r5_base[g] <= r5_base[g] - 8'(SLOTS);
      end
    end
  end

  srr_clock_gate u_r5_gate (
    .clk(clk),
    .enable(r5_load),
    .test_enable(scan_en),
    .gated_clk(r5_clk)
  );

  always_ff @(posedge r5_clk) begin
    r5_boundary <= owner_boundary;
    r5_local_rank <= local_rank;
    r5_key <= key_plane;
    r5_end <= range_end;
    r5_buffer_high <= owner_buffer[39:6];
    r5_buffer_low <= buffer_difference;
    r5_context <= owner_context;
    r5_extent <= owner_extent;
    r5_extent_ones <= extent_ones;
  end

  // context record
  always_ff @(posedge clk) begin
    if (reset_core) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= r4_take && owner_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r4_take && owner_valid) begin
      record_context <= owner_context;
      record_host_tag <= owner_host_tag;
      record_status <= owner_status;
      record_runs <= run_total;
    end
  end

  // run numbers relative to this pass
  for (genvar i = 0; i < SECTORS; i++) begin : g_relative
    logic [7:0] relative;

    assign relative = r5_base[i / 8] + 8'(r5_local_rank[i]);

    for (genvar j = 0; j < 8; j++) begin : g_low
      assign low_line[i][j] = r5_boundary[i] && relative[2:0] == 3'(j);
    end

    for (genvar h = 0; h < HIGH_LINES; h++) begin : g_high
      assign high_line[i][h] = relative[7:3] == 5'(h);
    end
  end

  // compaction network
  for (genvar k = 0; k <= SLOTS; k++) begin : g_slot
    for (genvar i = 0; i < SECTORS; i++) begin : g_hit
      assign slot_hit[k][i] = high_line[i][k / 8] && low_line[i][k % 8];
    end

    for (genvar b = 0; b < 6; b++) begin : g_start
      assign slot_start[k][b] = |(slot_hit[k] & sectors_with_bit(b));
    end

    if (k > 0) begin : g_exists
      assign slot_exists[k] = 7'(k) < r5_remaining;
    end

    if (k < SLOTS) begin : g_run
      assign slot_layer[k][0] = |(slot_hit[k] & r5_key[0]);
      assign slot_layer[k][1] = |(slot_hit[k] & r5_key[1]);
      assign slot_layer[k][2] = |(slot_hit[k] & r5_key[2]);
      assign slot_zero[k] = |(slot_hit[k] & r5_key[3]);
      assign next_start[k] = slot_exists[k + 1] ? {1'b0, slot_start[k + 1]} : r5_end;
      assign slot_length[k] = next_start[k] - {1'b0, slot_start[k]};
    end
  end

  assign pass_count = r5_last ? COUNT_BITS'(r5_remaining) : COUNT_BITS'(SLOTS);

  // register R6
  always_ff @(posedge clk) begin
    if (reset_core) begin
      r6_valid <= 1'b0;
    end else if (r6_free) begin
      r6_valid <= r5_valid;
    end
  end

  srr_clock_gate u_r6_pass_gate (
    .clk(clk),
    .enable(r5_advance),
    .test_enable(scan_en),
    .gated_clk(r6_pass_clk)
  );

  always_ff @(posedge r6_pass_clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      r6_start[k] <= slot_start[k];
    end
    r6_length <= slot_length;
    r6_zero <= slot_zero;
    r6_layer <= slot_layer;
    r6_count <= pass_count;
    r6_single <= pass_count == COUNT_BITS'(1);
    r6_double <= pass_count == COUNT_BITS'(2);
    r6_pass_base <= r5_pass_base;
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_extent_increment
    assign extent_increment[l] = increment(r5_extent[l][47:6], r5_extent_ones[l]);
  end

  assign r6_command_load = r5_advance && r5_first;

  srr_clock_gate u_r6_command_gate (
    .clk(clk),
    .enable(r6_command_load),
    .test_enable(scan_en),
    .gated_clk(r6_command_clk)
  );

  always_ff @(posedge r6_command_clk) begin
    r6_context <= r5_context;
    r6_buffer_base[5:0] <= r5_buffer_low[5:0];
    r6_buffer_base[39:6] <= r5_buffer_low[6] ? r5_buffer_high - 34'd1 : r5_buffer_high;
    r6_buffer_next <= r5_buffer_low[6] ? r5_buffer_high : r5_buffer_high + 34'd1;
    r6_extent <= r5_extent;
    r6_extent_next <= extent_increment;
  end

  // extent selection and adders
  for (genvar k = 0; k < SLOTS; k++) begin : g_adder
    logic [EXTENT_BITS-1:0] extent;
    logic [47:6] extent_next;
    logic [6:0] sector_low;
    logic [47:0] sector;
    logic [6:0] buffer_low;
    logic [39:0] buffer;
    logic [ENTRY_BITS-1:0] entry;

    assign extent = r6_extent[r6_layer[k]];
    assign extent_next = r6_extent_next[r6_layer[k]];
    assign sector_low = {1'b0, extent[5:0]} + {1'b0, r6_start[k]};
    assign sector = {sector_low[6] ? extent_next : extent[47:6], sector_low[5:0]};

    // upper bits and their increment are both ready in R6, so only six bits add here
    assign buffer_low = {1'b0, r6_buffer_base[5:0]} + {1'b0, r6_start[k]};
    assign buffer = {buffer_low[6] ? r6_buffer_next : r6_buffer_base[39:6], buffer_low[5:0]};

    always_comb begin
      entry = '0;
      entry[SUB_INDEX_LSB - ENTRY_LSB +: 6] = r6_pass_base + 6'(k);
      entry[SUB_LAYER_LSB - ENTRY_LSB +: 3] = r6_layer[k];
      entry[SUB_ZERO_BIT - ENTRY_LSB] = r6_zero[k];
      entry[SUB_DEVICE_LSB - ENTRY_LSB +: 12] = r6_zero[k] ? 12'd0 : extent[EXTENT_DEVICE_LSB +: 12];
      entry[SUB_SECTOR_LSB - ENTRY_LSB +: 48] = r6_zero[k] ? 48'd0 : sector;
      entry[SUB_COUNT_LSB - ENTRY_LSB +: 7] = r6_length[k];
      entry[SUB_BUFFER_LSB - ENTRY_LSB +: 40] = buffer;
    end

    assign slot_entry[k] = entry;
  end

  // pass buffer control
  assign r6_leave = r6_valid && r6_free;
  assign straight = !buffer_valid && !skid_valid;
  assign buffer_write = r6_leave && !(straight && r6_single);
  assign buffer_drain = buffer_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      buffer_valid <= 1'b0;
      buffer_last <= 1'b0;
      buffer_select <= '0;
      buffer_left <= '0;
    end else if (buffer_write) begin
      buffer_valid <= 1'b1;
      buffer_select <= straight ? SLOTS'(2) : SLOTS'(1);
      buffer_left <= straight ? r6_count - COUNT_BITS'(1) : r6_count;
      buffer_last <= straight ? r6_double : r6_single;
    end else if (buffer_drain) begin
      buffer_valid <= !buffer_last;
      buffer_select <= buffer_select << 1;
      buffer_left <= buffer_left - COUNT_BITS'(1);
      buffer_last <= buffer_left == COUNT_BITS'(2);
    end
  end

  srr_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(buffer_write),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_entry <= slot_entry;
    buffer_context <= r6_context;
  end

  // head of the serializer, or slot 0 straight from the adders
  always_comb begin
    buffer_head = '0;
    for (int k = 0; k < SLOTS; k++) begin
      buffer_head = buffer_head | (buffer_entry[k] & {ENTRY_BITS{buffer_select[k]}});
    end
  end

  assign up_valid = buffer_valid || r6_valid;
  assign up_word = buffer_valid ? {buffer_head, buffer_context} : {slot_entry[0], r6_context};

  // skid register
  assign output_hold = output_valid && !sub_ready;
  assign skid_enable = up_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= output_hold && (skid_valid || up_valid);
    end
  end

  srr_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= up_word;
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset_outputs || reset_core) begin
      output_valid <= 1'b0;
    end else if (!output_hold) begin
      output_valid <= skid_valid || up_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_hold) begin
      output_word <= skid_valid ? skid_word : up_word;
    end
  end

  assign sub_valid = output_valid;
  assign sub_data = {(128 - WORD_BITS)'(0), output_word};

  always_ff @(posedge clk) begin
    if (reset_core) begin
      subread_issued <= 1'b0;
    end else begin
      subread_issued <= output_valid && sub_ready;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!reset_core) begin
      assert (!owner_valid || owner_status == STATUS_OK || owner_boundary == '0);
      assert (!r5_valid || r5_remaining != 7'd0);
      assert (!r6_valid || (r6_count != '0 && r6_count <= COUNT_BITS'(SLOTS)));
      assert (!output_valid || output_word[SUB_COUNT_LSB +: 7] != 7'd0);
    end
  end

endmodule

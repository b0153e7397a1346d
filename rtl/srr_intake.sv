module srr_intake
  import srr_pkg::*;
(
  input  logic clk,
  input  logic reset_outputs,
  input  logic reset_core,
  input  logic scan_en,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_data,

  input  logic fill_valid,
  output logic fill_ready,
  input  logic [127:0] fill_data,

  output logic punt_valid,
  input  logic punt_ready,
  output logic [127:0] punt_data,

  output logic context_allocate,
  input  logic [5:0] context_next,
  input  logic [6:0] context_free_count,

  input  logic bist_start,
  input  logic bist_hold,
  output logic intake_idle,

  output logic [7:0] memory_address,
  output logic [127:0] memory_wdata,
  output logic tag_ce,
  output logic tag_we,
  output logic [31:0] tag_wdata,
  input  logic [31:0] tag_rdata,
  output logic [3:0] bitmap_ce,
  output logic [3:0] bitmap_we,
  input  logic [3:0][127:0] bitmap_rdata,
  output logic [3:0] extent_ce,
  output logic [3:0] extent_we,
  input  logic [3:0][127:0] extent_rdata,

  output logic capture_valid,
  output logic [5:0] capture_context,
  output logic [15:0] capture_host_tag,
  output logic [39:0] capture_buffer,
  output logic [5:0] capture_offset,
  output logic [6:0] capture_count,
  output logic capture_range_error,
  output logic capture_miss,
  output logic [2:0] capture_depth,
  output logic [LAYERS-1:0][SECTORS-1:0] capture_bitmap,
  output logic [LAYERS-1:0][EXTENT_BITS-1:0] capture_extent,
  input  logic resolver_hold,

  output logic command_accepted,
  output logic punt_issued,
  output logic range_error,
  output logic fill_done,
  output logic table_ready
);

  localparam int COMMAND_BITS = CMD_USED_BITS;
  localparam int PUNT_SLOTS = PUNT_DEPTH - 1;

  logic command_accept;
  logic skid_valid;
  logic skid_valid_next;
  logic [COMMAND_BITS-1:0] skid_command;
  logic skid_clk;

  logic r1_valid;
  logic r1_fresh;
  logic r1_fresh_next;
  logic r1_free;
  logic r1_clk;
  logic [COMMAND_BITS-1:0] r1_command;
  logic [5:0] r1_context;
  logic [5:0] r1_context_held;
  logic [6:0] r1_count;
  logic [5:0] r1_offset;
  logic [7:0] r1_end;
  logic r1_range_error;
  logic [35:0] r1_key;
  logic [7:0] r1_index;
  logic [27:0] r1_tag;

  logic free_one;
  logic free_two;
  logic free_three;
  logic context_ok;

  logic r2_valid;
  logic r2_data;
  logic r2_hold;
  logic local_hold;
  logic resolver_hold_last;
  logic read_stall;
  logic r2_clk;
  logic [COMMAND_BITS-1:0] r2_command;
  logic [5:0] r2_context;
  logic [7:0] r2_index;
  logic [27:0] r2_tag;
  logic r2_range_error;

  logic capture_stage_valid;
  logic capture_hold;
  logic capture_load;
  logic capture_clk;
  logic tag_hit;
  logic [COMMAND_BITS-1:0] capture_command;
  logic [7:0] capture_index;

  logic sweep_active;
  logic [7:0] sweep_address;

  logic fill_accept;
  logic fill_header_accept;
  logic fill_last_accept;
  logic fill_begun;
  logic fill_begun_next;
  logic [3:0] fill_beat;
  logic [8:0] fill_write_beat;
  logic fill_write;
  logic fill_header_write;
  logic fill_last_write;
  logic fill_clk;
  logic [127:0] fill_buffer;
  logic [7:0] fill_index;
  logic [27:0] fill_tag;
  logic [2:0] fill_depth;
  logic [30:0] tag_fields;

  logic write_now;
  logic read_held;
  logic read_free;
  logic read_now;
  logic [7:0] address_held;
  logic [7:0] address_free;
  logic [7:0] write_address;
  logic port_write;
  logic [7:0] port_address;
  logic sweep_continues;

  logic punt_enqueue;
  logic punt_full;
  logic punt_open;
  logic punt_available;
  logic punt_load;
  logic punt_clk;
  logic [127:0] punt_word;
  logic [127:0] punt_next_word;
  logic [PUNT_SLOTS-1:0][127:0] punt_slot;
  logic [PUNT_SLOTS-1:0] punt_read;
  logic [PUNT_SLOTS-1:0] punt_write;
  logic [1:0] punt_count;
  logic [1:0] punt_count_keep;
  logic [1:0] punt_count_pop;
  logic punt_three;

  // pipeline stalls
  assign capture_hold = resolver_hold | (capture_stage_valid & capture_miss & punt_full);
  assign local_hold = (capture_stage_valid & capture_miss & punt_full) | (r2_valid & ~r2_data);
  assign r2_hold = resolver_hold | local_hold;

  // The splitter's hold crosses the die, too late to steer the macro address in the same cycle, so the
  // read is steered by last cycle's hold. A read steered wrongly leaves the read stage without data, and
  // it is issued again in the next cycle, at the cost of one bubble at each edge of the hold.
  always_ff @(posedge clk) begin
    if (reset_core)
      resolver_hold_last <= 1'b0;
    else
      resolver_hold_last <= resolver_hold;
  end

  assign read_stall = resolver_hold_last | local_hold;
  assign r1_free = ~r1_valid | ~r2_hold;

  // command skid and intake register
  assign command_accept = cmd_valid & cmd_ready;
  assign skid_valid_next = ~r1_free & (skid_valid | command_accept);
  assign r1_fresh_next = r1_free & (skid_valid | command_accept);

  always_ff @(posedge clk) begin
    if (reset_core) begin
      skid_valid <= 1'b0;
      r1_valid <= 1'b0;
      r1_fresh <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      r1_fresh <= r1_fresh_next;
      if (r1_free)
        r1_valid <= skid_valid | command_accept;
    end
  end

  srr_clock_gate u_skid_gate (
    .clk(clk),
    .enable(~skid_valid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_command <= cmd_data[COMMAND_BITS-1:0];
  end

  srr_clock_gate u_r1_gate (
    .clk(clk),
    .enable(r1_free),
    .test_enable(scan_en),
    .gated_clk(r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_command <= skid_valid ? skid_command : cmd_data[COMMAND_BITS-1:0];
  end

  // a context is taken in the first cycle in the intake register
  assign context_allocate = r1_valid & r1_fresh;
  assign r1_context = r1_fresh ? context_next : r1_context_held;

  always_ff @(posedge clk) begin
    r1_context_held <= r1_context;
  end

  // command acceptance
  // The next command needs a context two cycles on, after the one allocating now and the one just loaded.
  assign free_one = |context_free_count;
  assign free_two = |context_free_count[6:1];
  assign free_three = (|context_free_count[6:2]) | (&context_free_count[1:0]);

  always_comb begin
    case ({context_allocate, r1_fresh_next})
      2'b00: context_ok = free_one;
      2'b11: context_ok = free_three;
      default: context_ok = free_two;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_outputs)
      cmd_ready <= 1'b0;
    else
      cmd_ready <= ~sweep_active & ~bist_hold & ~bist_start & ~skid_valid_next & context_ok;
  end

  // range check, window index and tag
  assign r1_count = r1_command[CMD_COUNT_LSB +: 7];
  assign r1_offset = r1_command[CMD_START_LSB +: 6];
  assign r1_end = {2'b00, r1_offset} + {1'b0, r1_count};
  assign r1_range_error = (r1_count == 7'd0) | (r1_count > 7'd64) | (r1_end > 8'd64);
  assign r1_key = {r1_command[CMD_VOLUME_LSB +: 10], r1_command[CMD_START_LSB + 6 +: 26]};
  assign r1_index = r1_key[7:0] ^ r1_key[15:8] ^ r1_key[23:16] ^ r1_key[31:24] ^ {4'b0000, r1_key[35:32]};
  assign r1_tag = r1_key[35:8];

  // memory port
  // The read issued in a cycle is meant for the command that holds the read stage in the next one, and a
  // write takes the port, so the read stage then has no data and reads again.
  assign fill_header_write = fill_write_beat[0];
  assign fill_last_write = fill_write_beat[8];
  assign fill_write = |fill_write_beat;
  assign write_now = sweep_active | fill_write;
  assign read_held = ~port_write & r2_valid;
  assign read_free = ~port_write & r1_valid;
  assign read_now = read_stall ? read_held : read_free;

  always_comb begin
    write_address = fill_index;
    if (sweep_active)
      write_address = sweep_address;
    else if (fill_header_write)
      write_address = fill_buffer[FILL_INDEX_LSB +: 8];
  end

  // both candidate addresses are formed ahead of the stall, which then selects between them
  // write address and write cycle registered ahead
  // The macro address path crosses the whole row, so the write port state is formed a cycle early from
  // the sweep counter and the accepted fill beat, and leaves here straight from registers.
  assign sweep_continues = sweep_active & (sweep_address != 8'd255);

  always_ff @(posedge clk) begin
    if (reset_core) begin
      port_write <= 1'b1;
      port_address <= 8'd0;
    end else begin
      port_write <= sweep_continues | fill_accept;
      if (sweep_continues)
        port_address <= sweep_address + 8'd1;
      else if (fill_header_accept)
        port_address <= fill_data[FILL_INDEX_LSB +: 8];
      else if (fill_header_write)
        port_address <= fill_buffer[FILL_INDEX_LSB +: 8];
      else
        port_address <= fill_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_core) begin
      assert (port_write == write_now);
      assert (!write_now || port_address == write_address);
    end
  end

  assign address_held = port_write ? port_address : r2_index;
  assign address_free = port_write ? port_address : r1_index;
  assign memory_address = read_stall ? address_held : address_free;
  assign memory_wdata = fill_buffer;

  assign tag_fields = fill_header_write ? fill_buffer[FILL_TAG_LSB +: 31] : {fill_depth, fill_tag};
  assign tag_wdata = sweep_active ? 32'd0 : {fill_last_write, tag_fields};
  assign tag_we = sweep_active | fill_header_write | fill_last_write;
  assign tag_ce = read_now | tag_we;

  for (genvar k = 0; k < 4; k++) begin : g_port
    assign bitmap_we[k] = fill_write_beat[1 + k];
    assign bitmap_ce[k] = read_now | fill_write_beat[1 + k];
    assign extent_we[k] = fill_write_beat[5 + k];
    assign extent_ce[k] = read_now | fill_write_beat[5 + k];
  end

  // read stage
  always_ff @(posedge clk) begin
    if (reset_core) begin
      r2_valid <= 1'b0;
      r2_data <= 1'b0;
    end else begin
      r2_data <= read_now & (read_stall == r2_hold);
      if (!r2_hold)
        r2_valid <= r1_valid;
    end
  end

  srr_clock_gate u_r2_gate (
    .clk(clk),
    .enable(~r2_hold),
    .test_enable(scan_en),
    .gated_clk(r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_command <= r1_command;
    r2_context <= r1_context;
    r2_index <= r1_index;
    r2_tag <= r1_tag;
    r2_range_error <= r1_range_error;
  end

  // capture stage and tag compare
  assign capture_load = r2_valid & r2_data & ~capture_hold;
  assign tag_hit = tag_rdata[TAG_VALID_BIT] & (tag_rdata[27:0] == r2_tag);

  always_ff @(posedge clk) begin
    if (reset_core)
      capture_stage_valid <= 1'b0;
    else if (!capture_hold)
      capture_stage_valid <= r2_valid & r2_data;
  end

  srr_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_command <= r2_command;
    capture_context <= r2_context;
    capture_index <= r2_index;
    capture_range_error <= r2_range_error;
    capture_miss <= ~tag_hit & ~r2_range_error;
    capture_depth <= tag_rdata[TAG_DEPTH_LSB +: 3];
    for (int k = 0; k < 4; k++) begin
      capture_bitmap[2 * k] <= bitmap_rdata[k][63:0];
      capture_bitmap[2 * k + 1] <= bitmap_rdata[k][127:64];
      capture_extent[2 * k] <= extent_rdata[k][EXTENT_BITS-1:0];
      capture_extent[2 * k + 1] <= extent_rdata[k][64 +: EXTENT_BITS];
    end
  end

  // a miss waiting for the punt queue is hidden from the resolver so that it is taken once
  assign capture_valid = capture_stage_valid & ~(capture_miss & punt_full);
  assign capture_host_tag = capture_command[CMD_HOST_TAG_LSB +: 16];
  assign capture_buffer = capture_command[CMD_BUFFER_LSB +: 40];
  assign capture_offset = capture_command[CMD_START_LSB +: 6];
  assign capture_count = capture_command[CMD_COUNT_LSB +: 7];

  // punt queue
  // The output register is the head of the queue. It loads whenever it is empty or being taken, so that
  // punt_ready reaches only its clock gate, the valid flop and the queue pointers.
  assign punt_enqueue = capture_stage_valid & capture_miss & ~capture_hold;
  assign punt_word = {{(128 - PUNT_INDEX_LSB - 8){1'b0}}, capture_index, capture_command};
  assign punt_available = (punt_count != 2'd0) | punt_enqueue;
  assign punt_open = punt_ready | ~punt_valid;
  assign punt_load = punt_open & punt_available;
  assign punt_three = (punt_count == 2'd3) | ((punt_count == 2'd2) & punt_enqueue);
  assign punt_count_keep = punt_count + {1'b0, punt_enqueue};
  assign punt_count_pop = punt_count_keep - 2'd1;

  always_comb begin
    punt_next_word = punt_word;
    for (int s = 0; s < PUNT_SLOTS; s++) begin
      if (punt_count != 2'd0 && punt_read[s])
        punt_next_word = punt_slot[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_outputs)
      punt_valid <= 1'b0;
    else
      punt_valid <= (punt_valid & ~punt_ready) | punt_available;
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      punt_count <= 2'd0;
      punt_full <= 1'b0;
      punt_read <= PUNT_SLOTS'(1);
      punt_write <= PUNT_SLOTS'(1);
    end else begin
      punt_count <= punt_load ? punt_count_pop : punt_count_keep;
      punt_full <= ~punt_load & punt_valid & punt_three;
      if (punt_load)
        punt_read <= {punt_read[PUNT_SLOTS-2:0], punt_read[PUNT_SLOTS-1]};
      if (punt_enqueue)
        punt_write <= {punt_write[PUNT_SLOTS-2:0], punt_write[PUNT_SLOTS-1]};
    end
  end

  srr_clock_gate u_punt_gate (
    .clk(clk),
    .enable(punt_open),
    .test_enable(scan_en),
    .gated_clk(punt_clk)
  );

  always_ff @(posedge punt_clk) begin
    punt_data <= punt_next_word;
  end

  for (genvar s = 0; s < PUNT_SLOTS; s++) begin : g_punt_slot
    logic slot_clk;
    logic [127:0] slot_word;

    srr_clock_gate u_slot_gate (
      .clk(clk),
      .enable(punt_enqueue & punt_write[s]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= punt_word;
    end

    assign punt_slot[s] = slot_word;
  end

  // tag sweep after reset
  always_ff @(posedge clk) begin
    if (reset_core) begin
      sweep_active <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255)
        sweep_active <= 1'b0;
    end
  end

  assign table_ready = ~sweep_active;

  // fill sequencer
  assign fill_accept = fill_valid & fill_ready;
  assign fill_header_accept = fill_accept & (fill_beat == 4'd0);
  assign fill_last_accept = fill_accept & (fill_beat == 4'd8);
  assign fill_begun_next = (fill_begun | fill_header_accept) & ~fill_last_accept;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      fill_beat <= 4'd0;
      fill_begun <= 1'b0;
      fill_write_beat <= 9'd0;
    end else begin
      fill_begun <= fill_begun_next;
      if (fill_last_accept)
        fill_beat <= 4'd0;
      else if (fill_accept)
        fill_beat <= fill_beat + 4'd1;
      for (int b = 0; b < 9; b++) begin
        fill_write_beat[b] <= fill_accept & (fill_beat == 4'(b));
      end
    end
  end

  // a begun fill keeps its beats flowing while bist waits for it
  always_ff @(posedge clk) begin
    if (reset_outputs)
      fill_ready <= 1'b0;
    else
      fill_ready <= ~sweep_active & (fill_begun_next | ~(bist_hold | bist_start));
  end

  srr_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_ready),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_buffer <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (fill_header_write) begin
      fill_index <= fill_buffer[FILL_INDEX_LSB +: 8];
      fill_tag <= fill_buffer[FILL_TAG_LSB +: 28];
      fill_depth <= fill_buffer[FILL_DEPTH_LSB +: 3];
    end
  end

  // idle for bist and event pulses
  always_ff @(posedge clk) begin
    if (reset_core) begin
      intake_idle <= 1'b0;
      command_accepted <= 1'b0;
      punt_issued <= 1'b0;
      range_error <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      intake_idle <= ~command_accept & ~skid_valid & ~r1_valid & ~r2_valid & ~capture_stage_valid & ~fill_accept & ~fill_begun & ~fill_write & ~sweep_active;
      command_accepted <= command_accept;
      punt_issued <= punt_valid & punt_ready;
      range_error <= capture_load & r2_range_error;
      fill_done <= fill_last_accept;
    end
  end

endmodule

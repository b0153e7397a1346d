`timescale 1ns/1ps

module splitter_tb;
  import srr_pkg::*;

  localparam int WORD_BITS = SUB_BUFFER_LSB + 40;

  logic clk = 1'b0;
  logic reset_outputs = 1'b1;
  logic reset_core = 1'b1;
  logic scan_en = 1'b0;

  logic capture_valid;
  logic [5:0] capture_context;
  logic [15:0] capture_host_tag;
  logic [39:0] capture_buffer;
  logic [5:0] capture_offset;
  logic [6:0] capture_count;
  logic capture_range_error;
  logic capture_miss;
  logic [2:0] capture_depth;
  logic [LAYERS-1:0][SECTORS-1:0] capture_bitmap;
  logic [LAYERS-1:0][EXTENT_BITS-1:0] capture_extent;
  logic resolver_hold;

  logic split_hold;
  logic owner_valid;
  logic [5:0] owner_context;
  logic [15:0] owner_host_tag;
  logic [39:0] owner_buffer;
  logic [5:0] owner_offset;
  logic [6:0] owner_count;
  logic [1:0] owner_status;
  logic [SECTORS-1:0] owner_boundary;
  logic [SECTORS-1:0] owner_zero;
  logic [SECTORS-1:0][2:0] owner_layer;
  logic [LAYERS-1:0][EXTENT_BITS-1:0] owner_extent;

  logic record_valid;
  logic [5:0] record_context;
  logic [15:0] record_host_tag;
  logic [1:0] record_status;
  logic [6:0] record_runs;
  logic sub_valid;
  logic sub_ready;
  logic [127:0] sub_data;
  logic subread_issued;

  logic [SECTORS-1:0] bitmap_word [LAYERS];
  logic [EXTENT_BITS-1:0] extent_word [LAYERS];

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    assign capture_bitmap[l] = bitmap_word[l];
    assign capture_extent[l] = extent_word[l];
  end

  srr_resolver u_resolver (.*);
  srr_splitter u_splitter (.*);

  always #0.588 clk = ~clk;

  // test phases
  localparam int MIXED = 0;
  localparam int SPLIT = 1;
  localparam int SINGLE = 2;
  localparam int LATENCY = 3;
  localparam int IDLE = 4;

  int phase = IDLE;
  int ready_style = 0;
  int cycle = 0;
  int errors = 0;
  int commands_accepted = 0;
  int subreads_seen = 0;
  int issued_pulses = 0;
  int records_seen = 0;
  int max_runs_seen = 0;
  int latency_accept_cycle = -1;
  int latency_worst = 0;
  int latency_samples = 0;
  int window_cycles = 0;
  int window_subreads = 0;
  int window_commands = 0;
  int window_ready = 0;
  logic previous_stall = 1'b0;
  logic [127:0] previous_data;

  logic [127:0] expected_subreads[$];
  logic [30:0] expected_records[$];

  // reference model of one command
  task automatic accept_command();
    logic [SECTORS-1:0] owner_is_zero;
    logic [SECTORS-1:0][2:0] owner_of;
    logic [1:0] status;
    int runs;
    int start;
    logic [127:0] word;
    logic [59:0] extent;
    status = STATUS_OK;
    if (capture_miss)
      status = STATUS_PUNTED;
    if (capture_range_error)
      status = STATUS_RANGE;
    runs = 0;
    if (status == STATUS_OK) begin
      for (int i = 0; i < SECTORS; i++) begin
        owner_is_zero[i] = 1'b1;
        owner_of[i] = 3'd0;
        for (int l = 0; l <= int'(capture_depth); l++) begin
          if (owner_is_zero[i] && bitmap_word[l][i]) begin
            owner_is_zero[i] = 1'b0;
            owner_of[i] = 3'(l);
          end
        end
      end
      start = int'(capture_offset);
      for (int i = int'(capture_offset); i < int'(capture_offset) + int'(capture_count); i++) begin
        if (i + 1 == int'(capture_offset) + int'(capture_count) || owner_is_zero[i + 1] != owner_is_zero[i] || owner_of[i + 1] != owner_of[i]) begin
          extent = extent_word[owner_of[start]];
          word = '0;
          word[SUB_CONTEXT_LSB +: 6] = capture_context;
          word[SUB_INDEX_LSB +: 6] = 6'(runs);
          word[SUB_LAYER_LSB +: 3] = owner_of[start];
          word[SUB_ZERO_BIT] = owner_is_zero[start];
          word[SUB_DEVICE_LSB +: 12] = owner_is_zero[start] ? 12'd0 : extent[EXTENT_DEVICE_LSB +: 12];
          word[SUB_SECTOR_LSB +: 48] = owner_is_zero[start] ? 48'd0 : extent[47:0] + 48'(start);
          word[SUB_COUNT_LSB +: 7] = 7'(i + 1 - start);
          word[SUB_BUFFER_LSB +: 40] = capture_buffer + 40'(start) - 40'(capture_offset);
          expected_subreads.push_back(word);
          runs++;
          start = i + 1;
        end
      end
    end
    if (runs > max_runs_seen)
      max_runs_seen = runs;
    expected_records.push_back({capture_context, capture_host_tag, status, 7'(runs)});
    commands_accepted++;
  endtask

  // owner vector with frequent changes, written back as bitmaps
  task automatic make_owners(input int change_percent, input int depth);
    int owner;
    int next_owner;
    owner = $urandom_range(depth + 1);
    for (int i = 0; i < SECTORS; i++) begin
      if ($urandom_range(99) < change_percent) begin
        next_owner = $urandom_range(depth);
        if (next_owner >= owner)
          next_owner++;
        owner = next_owner;
      end
      for (int l = 0; l < LAYERS; l++) begin
        if (l > depth)
          bitmap_word[l][i] = 1'($urandom_range(1));
        else if (l < owner)
          bitmap_word[l][i] = 1'b0;
        else if (l == owner)
          bitmap_word[l][i] = 1'b1;
        else
          bitmap_word[l][i] = 1'($urandom_range(1));
      end
    end
  endtask

  task automatic make_command();
    int density;
    capture_valid = 1'b1;
    capture_context = 6'($urandom);
    capture_host_tag = 16'($urandom);
    capture_buffer = {8'($urandom), 32'($urandom)};
    capture_range_error = 1'b0;
    capture_miss = 1'b0;
    for (int l = 0; l < LAYERS; l++) begin
      extent_word[l] = {28'($urandom), 32'($urandom)};
      if ($urandom_range(3) == 0)
        extent_word[l][47:6] = ~42'd0 >> $urandom_range(41);
    end
    if ($urandom_range(3) == 0)
      capture_buffer[39:6] = ~34'd0 >> $urandom_range(33);
    case (phase)
      SPLIT: begin
        capture_offset = 6'($urandom_range(2));
        capture_count = 7'd62;
        capture_depth = 3'd7;
        make_owners(75, 7);
      end
      SINGLE, LATENCY: begin
        capture_offset = 6'($urandom_range(63));
        capture_count = 7'd1;
        capture_depth = 3'($urandom);
        for (int l = 0; l < LAYERS; l++) begin
          bitmap_word[l] = {32'($urandom), 32'($urandom)};
        end
      end
      default: begin
        capture_offset = 6'($urandom_range(63));
        capture_depth = 3'($urandom);
        capture_count = 7'($urandom_range(1, 64 - int'(capture_offset)));
        if ($urandom_range(9) == 0) begin
          capture_range_error = 1'b1;
          capture_count = 7'($urandom);
        end
        if ($urandom_range(9) == 0)
          capture_miss = 1'b1;
        if ($urandom_range(3) == 0) begin
          make_owners($urandom_range(100), $urandom_range(7));
        end else begin
          density = $urandom_range(4);
          for (int l = 0; l < LAYERS; l++) begin
            for (int i = 0; i < SECTORS; i++) begin
              bitmap_word[l][i] = $urandom_range(3) < density;
            end
          end
        end
      end
    endcase
  endtask

  // capture stage driver, held like the intake while resolver_hold; inputs change on the falling edge
  logic taken = 1'b0;

  always @(posedge clk) begin
    taken <= 1'b0;
    if (!reset_core && capture_valid && !resolver_hold) begin
      taken <= 1'b1;
      accept_command();
      if (phase == LATENCY)
        latency_accept_cycle = cycle;
    end
  end

  always @(negedge clk) begin
    if (reset_core) begin
      capture_valid = 1'b0;
    end else if (!capture_valid || taken) begin
      capture_valid = 1'b0;
      case (phase)
        MIXED: begin
          if ($urandom_range(3) != 0)
            make_command();
        end
        SPLIT, SINGLE: begin
          make_command();
        end
        LATENCY: begin
          if (latency_accept_cycle < 0 && expected_subreads.size() == 0 && !taken && $urandom_range(7) == 0)
            make_command();
        end
        default: begin
        end
      endcase
    end
  end

  // backend ready
  always @(negedge clk) begin
    case (ready_style)
      0: sub_ready = 1'b1;
      1: sub_ready = 1'($urandom_range(1));
      2: sub_ready = $urandom_range(9) != 0;
      3: sub_ready = $urandom_range(19) == 0;
      default: sub_ready = 1'b0;
    endcase
  end

  // checks
  always @(posedge clk) begin
    logic [127:0] expected_word;
    logic [30:0] expected_record;
    cycle <= cycle + 1;
    if (reset_outputs || reset_core) begin
      previous_stall <= 1'b0;
    end else begin
      if (previous_stall && (!sub_valid || sub_data != previous_data)) begin
        $display("ERROR cycle %0d: sub-read changed while stalled", cycle);
        errors++;
      end
      previous_stall <= sub_valid && !sub_ready;
      previous_data <= sub_data;
      if (record_valid) begin
        records_seen++;
        if (expected_records.size() == 0) begin
          $display("ERROR cycle %0d: unexpected record", cycle);
          errors++;
        end else begin
          expected_record = expected_records.pop_front();
          if (expected_record != {record_context, record_host_tag, record_status, record_runs}) begin
            $display("ERROR cycle %0d: record %h expected %h", cycle, {record_context, record_host_tag, record_status, record_runs}, expected_record);
            errors++;
          end
        end
      end
      if (sub_valid && latency_accept_cycle >= 0) begin
        if (cycle - latency_accept_cycle > latency_worst)
          latency_worst = cycle - latency_accept_cycle;
        latency_samples++;
        latency_accept_cycle = -1;
      end
      if (sub_valid && sub_ready) begin
        subreads_seen++;
        if (expected_subreads.size() == 0) begin
          $display("ERROR cycle %0d: unexpected sub-read %h", cycle, sub_data);
          errors++;
        end else begin
          expected_word = expected_subreads.pop_front();
          if (expected_word != sub_data) begin
            $display("ERROR cycle %0d: sub-read %h expected %h", cycle, sub_data, expected_word);
            errors++;
          end
        end
      end
      if (subread_issued)
        issued_pulses++;
      if (window_cycles >= 0) begin
        window_cycles++;
        window_ready += int'(sub_ready);
        window_subreads += int'(sub_valid && sub_ready);
        window_commands += int'(capture_valid && !resolver_hold);
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    phase = IDLE;
    ready_style = 0;
    wait_cycles(300);
    if (expected_subreads.size() != 0 || expected_records.size() != 0) begin
      $display("ERROR: %0d sub-reads and %0d records never left", expected_subreads.size(), expected_records.size());
      errors++;
    end
  endtask

  task automatic start_window();
    window_cycles = 0;
    window_subreads = 0;
    window_commands = 0;
    window_ready = 0;
  endtask

  task automatic core_reset();
    @(negedge clk);
    reset_outputs = 1'b1;
    @(negedge clk);
    reset_core = 1'b1;
    repeat (8) @(negedge clk);
    reset_outputs = 1'b0;
    reset_core = 1'b0;
    expected_subreads.delete();
    expected_records.delete();
    issued_pulses = subreads_seen;
  endtask

  real rate;

  initial begin
    sub_ready = 1'b1;
    capture_valid = 1'b0;
    repeat (4) @(negedge clk);
    reset_outputs = 1'b0;
    reset_core = 1'b0;
    wait_cycles(2);

    // mixed traffic under every back-pressure style
    for (int style = 0; style < 5; style++) begin
      phase = MIXED;
      ready_style = style == 4 ? 1 : style;
      wait_cycles(3000);
      drain();
    end

    // reset in mid-traffic
    phase = MIXED;
    ready_style = 1;
    wait_cycles(500);
    core_reset();
    if (sub_valid) begin
      $display("ERROR: sub_valid high after reset");
      errors++;
    end
    phase = MIXED;
    wait_cycles(1000);
    drain();

    // latency without contention
    phase = LATENCY;
    wait_cycles(3000);
    drain();
    $display("first sub-read %0d cycles after the capture stage (%0d samples), cycle %0d after the command", latency_worst, latency_samples, latency_worst + 3);
    if (latency_worst != 4 || latency_samples < 50) begin
      $display("ERROR: first sub-read latency %0d, expected 4 cycles after the capture stage", latency_worst);
      errors++;
    end

    // commands with 17 to 64 runs back to back
    phase = SPLIT;
    wait_cycles(100);
    start_window();
    wait_cycles(4000);
    rate = real'(window_subreads) / real'(window_ready);
    $display("split sub-read rate %0.4f (%0d sub-reads in %0d cycles, largest command %0d runs)", rate, window_subreads, window_ready, max_runs_seen);
    if (rate < 0.98) begin
      $display("ERROR: split sub-read rate below 0.98");
      errors++;
    end
    window_cycles = -1;
    drain();

    // one run per command back to back
    phase = SINGLE;
    wait_cycles(100);
    start_window();
    wait_cycles(3000);
    rate = real'(window_subreads) / real'(window_cycles);
    $display("one-run sub-read rate %0.4f, command rate %0.4f", rate, real'(window_commands) / real'(window_cycles));
    if (window_subreads != window_cycles || window_commands != window_cycles) begin
      $display("ERROR: one-run commands do not flow at one per cycle");
      errors++;
    end
    window_cycles = -1;
    drain();

    if (issued_pulses != subreads_seen) begin
      $display("ERROR: %0d issue pulses for %0d sub-reads", issued_pulses, subreads_seen);
      errors++;
    end
    $display("commands %0d, records %0d, sub-reads %0d, SLOTS %0d", commands_accepted, records_seen, subreads_seen, SLOTS);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule

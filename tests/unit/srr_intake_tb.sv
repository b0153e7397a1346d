module srr_intake_tb;
  import srr_pkg::*;

  typedef struct {
    logic [31:0] tag_word;
    logic [3:0][127:0] bitmap;
    logic [3:0][127:0] extent;
    longint start;
    longint done;
  } version_t;

  typedef struct {
    logic [127:0] data;
    longint accepted;
  } command_t;

  logic clk = 1'b0;
  logic reset_outputs = 1'b1;
  logic reset_core = 1'b1;
  longint cycle = 0;
  int errors = 0;
  int checks = 0;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [127:0] fill_data = '0;
  logic punt_valid;
  logic punt_ready = 1'b1;
  logic [127:0] punt_data;
  logic context_allocate;
  logic [5:0] context_next = 6'd0;
  logic [6:0] context_free_count = 7'd64;
  logic bist_start = 1'b0;
  logic bist_hold = 1'b0;
  logic intake_idle;
  logic [7:0] memory_address;
  logic [127:0] memory_wdata;
  logic tag_ce;
  logic tag_we;
  logic [31:0] tag_wdata;
  logic [31:0] tag_rdata;
  logic [3:0] bitmap_ce;
  logic [3:0] bitmap_we;
  logic [3:0][127:0] bitmap_rdata;
  logic [3:0] extent_ce;
  logic [3:0] extent_we;
  logic [3:0][127:0] extent_rdata;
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
  logic resolver_hold = 1'b0;
  logic command_accepted;
  logic punt_issued;
  logic range_error;
  logic fill_done;
  logic table_ready;

  srr_intake u_dut (.*, .scan_en(1'b0));

  fakeram7_256x32 u_tag (.clk(clk), .ce_in(tag_ce), .we_in(tag_we), .addr_in(memory_address), .wd_in(tag_wdata), .rd_out(tag_rdata));

  for (genvar k = 0; k < 4; k++) begin : g_memory
    fakeram_256x128 u_bitmap (.clk(clk), .ce_in(bitmap_ce[k]), .we_in(bitmap_we[k]), .addr_in(memory_address), .wd_in(memory_wdata), .rd_out(bitmap_rdata[k]));
    fakeram_256x128 u_extent (.clk(clk), .ce_in(extent_ce[k]), .we_in(extent_we[k]), .addr_in(memory_address), .wd_in(memory_wdata), .rd_out(extent_rdata[k]));
  end

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // reference table, every fill kept as a version
  version_t versions [256][$];
  command_t commands [$];
  logic [127:0] punts [$];
  logic [5:0] expected_context = 6'd0;
  int in_use = 0;
  int release_percent = 50;
  int hold_percent = 0;
  int punt_percent = 100;
  int accepted_count = 0;
  int captured_count = 0;
  int miss_count = 0;
  int hit_count = 0;
  int range_count = 0;
  int fill_count = 0;
  int punt_count = 0;
  int pulse_commands = 0;
  int pulse_punts = 0;
  int pulse_ranges = 0;
  int pulse_fills = 0;
  logic [35:0] keys [16];

  function automatic logic [7:0] key_index(input logic [35:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^ {4'b0000, key[35:32]};
  endfunction

  function automatic logic [127:0] make_command(input logic [15:0] host_tag, input logic [35:0] key, input logic [5:0] offset, input logic [6:0] count);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    data[CMD_HOST_TAG_LSB +: 16] = host_tag;
    data[CMD_VOLUME_LSB +: 10] = key[35:26];
    data[CMD_START_LSB +: 32] = {key[25:0], offset};
    data[CMD_COUNT_LSB +: 7] = count;
    return data;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("error at cycle %0d: %s", cycle, message);
  endtask

  // context stub with the scoreboard's registered free count
  always @(posedge clk) begin
    int next_use;
    next_use = in_use;
    if (reset_core) begin
      next_use = 0;
      context_next <= 6'd0;
    end else begin
      if (context_allocate) begin
        if (in_use >= 64)
          fail("context allocated with none free");
        next_use++;
        context_next <= context_next + 6'd1;
      end
      if (in_use > 0 && ($urandom % 100) < release_percent)
        next_use--;
    end
    in_use <= next_use;
    context_free_count <= 7'(64 - next_use);
  end

  // event pulses
  always @(posedge clk) begin
    if (!reset_core) begin
      pulse_commands += int'(command_accepted);
      pulse_punts += int'(punt_issued);
      pulse_ranges += int'(range_error);
      pulse_fills += int'(fill_done);
    end
  end

  // accepted commands in order
  always @(posedge clk) begin
    if (!reset_core && cmd_valid && cmd_ready) begin
      command_t entry;
      entry.data = cmd_data;
      entry.accepted = cycle;
      commands.push_back(entry);
      accepted_count++;
    end
  end

  // check one command at the resolver against the versions it may see
  task automatic check_capture();
    command_t entry;
    logic [127:0] data;
    logic [35:0] key;
    logic [7:0] index;
    logic [6:0] count;
    logic [5:0] offset;
    logic expect_range;
    int first;
    int last_done;
    logic hit_allowed;
    logic miss_allowed;
    logic matched;

    if (commands.size() == 0) begin
      fail("capture without a command");
      return;
    end
    entry = commands.pop_front();
    data = entry.data;
    captured_count++;
    if (capture_context != expected_context)
      fail($sformatf("context %0d, expected %0d", capture_context, expected_context));
    expected_context = expected_context + 6'd1;
    if (capture_host_tag != data[15:0] || capture_buffer != data[CMD_BUFFER_LSB +: 40])
      fail("host tag or buffer differs");
    count = data[CMD_COUNT_LSB +: 7];
    offset = data[CMD_START_LSB +: 6];
    if (capture_count != count || capture_offset != offset)
      fail("count or offset differs");
    expect_range = (count == 0) || (count > 64) || (int'(offset) + int'(count) > 64);
    if (capture_range_error != expect_range)
      fail($sformatf("range error %0b, expected %0b", capture_range_error, expect_range));
    if (expect_range) begin
      range_count++;
      if (capture_miss)
        fail("range error marked as a miss");
      return;
    end

    key = {data[CMD_VOLUME_LSB +: 10], data[CMD_START_LSB + 6 +: 26]};
    index = key_index(key);
    first = 0;
    last_done = 0;
    for (int v = 0; v < versions[index].size(); v++) begin
      if (versions[index][v].done < entry.accepted)
        first = v;
      if (versions[index][v].done < cycle)
        last_done = v;
    end
    miss_allowed = 1'b0;
    hit_allowed = 1'b0;
    matched = 1'b0;
    if (!(versions[index][first].tag_word[31] && versions[index][first].tag_word[27:0] == key[35:8]))
      miss_allowed = 1'b1;
    for (int v = first + 1; v < versions[index].size(); v++) begin
      if (versions[index][v].start < cycle)
        miss_allowed = 1'b1;
    end
    for (int v = first; v <= last_done; v++) begin
      if (versions[index][v].tag_word[31] && versions[index][v].tag_word[27:0] == key[35:8]) begin
        logic same;
        hit_allowed = 1'b1;
        same = capture_depth == versions[index][v].tag_word[30:28];
        for (int k = 0; k < 4; k++) begin
          same &= capture_bitmap[2 * k] == versions[index][v].bitmap[k][63:0];
          same &= capture_bitmap[2 * k + 1] == versions[index][v].bitmap[k][127:64];
          same &= capture_extent[2 * k] == versions[index][v].extent[k][59:0];
          same &= capture_extent[2 * k + 1] == versions[index][v].extent[k][123:64];
        end
        matched |= same;
      end
    end
    if (capture_miss) begin
      miss_count++;
      if (!miss_allowed)
        fail($sformatf("miss on index %0d where the entry was valid", index));
      punts.push_back({15'd0, index, data[104:0]});
    end else begin
      hit_count++;
      if (!hit_allowed)
        fail($sformatf("hit on index %0d with no matching entry", index));
      else if (!matched)
        fail($sformatf("hit on index %0d with data of no version", index));
    end
  endtask

  always @(posedge clk) begin
    if (!reset_core && capture_valid && !resolver_hold)
      check_capture();
  end

  always @(posedge clk) begin
    if (!reset_core && punt_valid && punt_ready) begin
      punt_count++;
      if (punts.size() == 0)
        fail("punt without a miss");
      else if (punt_data != punts.pop_front())
        fail("punt data differs");
    end
  end

  // stall sources, changed between edges
  always @(negedge clk) begin
    resolver_hold <= ($urandom % 100) < hold_percent;
    punt_ready <= ($urandom % 100) < punt_percent;
  end

  // drivers
  logic commands_on = 1'b0;
  logic fills_on = 1'b0;
  int range_percent = 5;
  int key_limit = 16;

  task automatic send_command(input logic [35:0] key, input logic bad);
    logic [5:0] offset;
    logic [6:0] count;
    offset = 6'($urandom);
    count = 7'(1 + ($urandom % (64 - offset)));
    if (bad) begin
      case ($urandom % 3)
        0: count = 7'd0;
        1: count = 7'(65 + ($urandom % 63));
        default: begin
          offset = 6'(1 + ($urandom % 63));
          count = 7'(65 - offset + ($urandom % offset));
        end
      endcase
    end
    cmd_data <= make_command(16'(accepted_count + 1000), key, offset, count);
    cmd_valid <= 1'b1;
    do @(posedge clk); while (!cmd_ready && !reset_outputs);
    @(negedge clk);
    cmd_valid <= 1'b0;
  endtask

  task automatic send_fill(input logic [35:0] key, input logic [2:0] depth, input logic valid_tag);
    logic [7:0] index;
    version_t entry;
    logic [127:0] beat;
    index = key_index(key);
    entry.tag_word = {valid_tag, depth, key[35:8]};
    for (int k = 0; k < 4; k++) begin
      entry.bitmap[k] = {$urandom, $urandom, $urandom, $urandom};
      entry.extent[k] = {$urandom, $urandom, $urandom, $urandom};
    end
    entry.start = 0;
    entry.done = 64'h7fff_ffff_ffff_ffff;
    for (int b = 0; b < 9; b++) begin
      if (b == 0) begin
        beat = {$urandom, $urandom, $urandom, $urandom};
        beat[38:0] = {depth, key[35:8], index};
      end else if (b < 5) begin
        beat = entry.bitmap[b - 1];
      end else begin
        beat = entry.extent[b - 5];
      end
      while (($urandom % 4) == 0)
        @(negedge clk);
      fill_data <= beat;
      fill_valid <= 1'b1;
      do @(posedge clk); while (!fill_ready && !reset_outputs);
      if (reset_outputs) begin
        @(negedge clk);
        fill_valid <= 1'b0;
        return;
      end
      if (b == 0) begin
        entry.start = cycle;
        versions[index].push_back(entry);
      end
      if (b == 8)
        versions[index][versions[index].size() - 1].done = cycle;
      @(negedge clk);
      fill_valid <= 1'b0;
    end
    fill_count++;
  endtask

  initial begin : command_driver
    forever begin
      @(negedge clk);
      if (commands_on && ($urandom % 8) != 0)
        send_command(keys[$urandom % key_limit], ($urandom % 100) < range_percent);
    end
  end

  initial begin : fill_driver
    forever begin
      @(negedge clk);
      if (fills_on && ($urandom % 16) == 0)
        send_fill(keys[$urandom % key_limit], 3'($urandom), 1'b1);
    end
  end

  task automatic reset_block();
    @(negedge clk);
    reset_outputs <= 1'b1;
    @(negedge clk);
    reset_core <= 1'b1;
    repeat (4) @(negedge clk);
    reset_outputs <= 1'b0;
    @(negedge clk);
    reset_core <= 1'b0;
  endtask

  task automatic drain();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (waited < 20000 && quiet < 40) begin
      @(negedge clk);
      if (commands.size() == 0 && punts.size() == 0 && !punt_valid)
        quiet++;
      else
        quiet = 0;
      waited++;
    end
    if (quiet == 0)
      fail("did not drain");
  endtask

  initial begin
    int seed;
    int low_cycles;
    int start_accepts;
    longint window_start;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int v = 0; v < 256; v++) begin
      version_t empty;
      empty.tag_word = 32'd0;
      empty.bitmap = '0;
      empty.extent = '0;
      empty.start = -1;
      empty.done = -1;
      versions[v].push_back(empty);
    end
    // keys in pairs on one index with different tags
    for (int k = 0; k < 16; k += 2) begin
      keys[k] = {$urandom, $urandom};
      keys[k + 1] = keys[k] ^ 36'h0_0000_0101;
    end

    // the tag sweep keeps both ports closed
    repeat (3) @(negedge clk);
    reset_outputs <= 1'b0;
    @(negedge clk);
    reset_core <= 1'b0;
    low_cycles = 0;
    while (!cmd_ready) begin
      @(negedge clk);
      low_cycles++;
      if (fill_ready && low_cycles < 256)
        fail("fill_ready high during the sweep");
      if (table_ready && low_cycles < 256)
        fail("table ready early");
    end
    if (low_cycles < 256)
      fail($sformatf("ports open after %0d cycles", low_cycles));

    // directed: a fill, then a hit, a miss on the same index and a range error
    send_fill(keys[0], 3'd5, 1'b1);
    send_command(keys[0], 1'b0);
    send_command(keys[1], 1'b0);
    send_command(keys[0], 1'b1);
    drain();
    if (hit_count != 1 || miss_count != 1 || range_count != 1)
      fail($sformatf("directed: %0d hits, %0d misses, %0d range errors", hit_count, miss_count, range_count));

    // full rate with no stalls
    release_percent = 100;
    window_start = cycle;
    start_accepts = accepted_count;
    cmd_valid <= 1'b1;
    for (int n = 0; n < 200; n++) begin
      cmd_data <= make_command(16'(n), keys[n % 4], 6'd0, 7'd8);
      do @(posedge clk); while (!cmd_ready);
      @(negedge clk);
    end
    cmd_valid <= 1'b0;
    if (cycle - window_start > 203)
      fail($sformatf("200 commands took %0d cycles", cycle - window_start));
    drain();

    // random traffic with fills, stalls, punt back-pressure and scarce contexts
    release_percent = 30;
    hold_percent = 30;
    punt_percent = 40;
    commands_on = 1'b1;
    fills_on = 1'b1;
    repeat (20000) @(negedge clk);
    release_percent = 97;
    hold_percent = 5;
    punt_percent = 90;
    repeat (20000) @(negedge clk);
    commands_on = 1'b0;
    fills_on = 1'b0;
    hold_percent = 0;
    punt_percent = 100;
    release_percent = 50;
    repeat (200) @(negedge clk);
    drain();
    if (pulse_commands != accepted_count || pulse_punts != punt_count || pulse_ranges != range_count || pulse_fills != fill_count)
      fail($sformatf("event pulses %0d %0d %0d %0d", pulse_commands, pulse_punts, pulse_ranges, pulse_fills));

    // fifth miss waits while the punt port is closed
    punt_percent = 0;
    repeat (2) @(negedge clk);
    for (int n = 0; n < 6; n++)
      send_command(keys[15] ^ 36'h1_0000_0000, 1'b0);
    repeat (20) @(negedge clk);
    if (captured_count != accepted_count - 2)
      fail($sformatf("with the punt port closed %0d of %0d commands passed", captured_count, accepted_count));
    punt_percent = 100;
    drain();

    // bist start during a fill
    fork
      send_fill(keys[2], 3'd7, 1'b1);
      begin
        repeat (4) @(negedge clk);
        bist_start <= 1'b1;
        @(negedge clk);
        bist_start <= 1'b0;
        bist_hold <= 1'b1;
      end
    join_any
    cmd_valid <= 1'b1;
    cmd_data <= make_command(16'hbeef, keys[2], 6'd0, 7'd1);
    begin
      int waited;
      waited = 0;
      while (!intake_idle && waited < 100) begin
        @(posedge clk);
        if (cmd_ready)
          fail("command accepted while bist waits");
        waited++;
        @(negedge clk);
      end
      wait fork;
      @(negedge clk);
      fill_valid <= 1'b1;
      fill_data <= '0;
      repeat (20) begin
        @(posedge clk);
        if (cmd_ready || fill_ready)
          fail("port open while bist holds");
      end
      if (!intake_idle)
        fail("intake not idle for bist");
    end
    @(negedge clk);
    cmd_valid <= 1'b0;
    fill_valid <= 1'b0;
    bist_hold <= 1'b0;
    repeat (5) @(negedge clk);
    if (!cmd_ready || !fill_ready)
      fail("ports closed after bist");

    // the same run again from a reset in mid-traffic
    commands_on = 1'b1;
    fills_on = 1'b1;
    hold_percent = 20;
    repeat (500) @(negedge clk);
    commands_on = 1'b0;
    fills_on = 1'b0;
    reset_block();
    commands.delete();
    punts.delete();
    expected_context = 6'd0;
    for (int v = 0; v < 256; v++) begin
      versions[v].delete();
      begin
        version_t empty;
        empty.tag_word = 32'd0;
        empty.bitmap = '0;
        empty.extent = '0;
        empty.start = -1;
        empty.done = -1;
        versions[v].push_back(empty);
      end
    end
    hold_percent = 0;
    while (!cmd_ready)
      @(negedge clk);
    repeat (20) @(negedge clk);
    drain();
    low_cycles = miss_count;
    start_accepts = hit_count;
    for (int k = 0; k < 8; k++)
      send_command(keys[k], 1'b0);
    drain();
    if (miss_count != low_cycles + 8 || hit_count != start_accepts)
      fail("after reset the table was not empty");
    $display("commands %0d, hits %0d, misses %0d, range errors %0d, fills %0d, punts %0d",
             accepted_count, hit_count, miss_count, range_count, fill_count, punt_count);
    if (errors == 0 && hit_count > 1000 && miss_count > 100)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule

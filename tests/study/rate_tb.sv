`timescale 1ns/1ps

module rate_tb;

  import srr_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [127:0] fill_data = '0;
  logic         punt_valid;
  logic [127:0] punt_data;
  logic         sub_valid;
  logic [127:0] sub_data;
  logic         subcpl_valid = 1'b0;
  logic         subcpl_ready;
  logic [31:0]  subcpl_data = '0;
  logic         cpl_valid;
  logic [31:0]  cpl_data;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         jtag_tck = 1'b0;
  logic         jtag_trst_n = 1'b0;
  logic         jtag_tdo;
  logic         jtag_tdo_en;
  logic [15:0]  scan_out;

  skien_srr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .punt_valid   (punt_valid),
    .punt_ready   (1'b1),
    .punt_data    (punt_data),
    .sub_valid    (sub_valid),
    .sub_ready    (1'b1),
    .sub_data     (sub_data),
    .subcpl_valid (subcpl_valid),
    .subcpl_ready (subcpl_ready),
    .subcpl_data  (subcpl_data),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (1'b1),
    .cpl_data     (cpl_data),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .jtag_tck     (jtag_tck),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tms     (1'b1),
    .jtag_tdi     (1'b0),
    .jtag_tdo     (jtag_tdo),
    .jtag_tdo_en  (jtag_tdo_en),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  always #0.588 clk = ~clk;
  always #5.0 apb_pclk = ~apb_pclk;
  always #20.0 jtag_tck = ~jtag_tck;

  localparam int WINDOWS = 8;
  localparam logic [35:0] FIRST_KEY = 36'h0_5a12_3400;

  // run settings
  int delay_min;
  int delay_max;
  int warmup_cycles;
  int measured_cycles;
  int seed;
  longint edge_number = 0;

  function automatic void fail(string reason);
    $display("rate_tb: %s (clk edge %0d)", reason, edge_number);
    $fatal(1, "rate study run failed");
  endfunction

  function automatic logic [7:0] key_index(logic [35:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^ {4'b0000, key[35:32]};
  endfunction

  // window entry with one owner over every sector, or zero fill when the owner is the depth
  task automatic fill_window(input logic [35:0] key);
    logic [7:0][63:0] bitmap;
    logic [7:0][63:0] extent;
    logic [127:0] beats[9];
    int depth;
    int owner;
    depth = $urandom_range(LAYERS, 1);
    owner = $urandom_range(depth);
    for (int layer = 0; layer < LAYERS; layer++) begin
      bitmap[layer] = {$urandom, $urandom};
      extent[layer] = {$urandom, $urandom};
      if (layer < owner) begin
        bitmap[layer] = '0;
      end
      if (layer == owner) begin
        bitmap[layer] = '1;
      end
    end
    beats[0] = '0;
    beats[0][FILL_INDEX_LSB +: 8] = key_index(key);
    beats[0][FILL_TAG_LSB +: 28] = key[35:8];
    beats[0][FILL_DEPTH_LSB +: 3] = 3'(depth - 1);
    for (int word = 0; word < 4; word++) begin
      beats[1 + word] = {bitmap[2 * word + 1], bitmap[2 * word]};
      beats[5 + word] = {extent[2 * word + 1], extent[2 * word]};
    end
    for (int beat = 0; beat < 9; beat++) begin
      fill_data = beats[beat];
      fill_valid = 1'b1;
      do @(negedge clk); while (!fill_fired);
    end
    fill_valid = 1'b0;
  endtask

  // command source
  logic [15:0] next_host_tag = 16'd0;
  bit          feeding = 1'b0;

  function automatic logic [127:0] next_command();
    logic [127:0] command;
    logic [35:0] key;
    int offset;
    int count;
    key = FIRST_KEY + 36'($urandom_range(WINDOWS - 1));
    offset = $urandom_range(SECTORS - 1);
    count = $urandom_range(SECTORS - offset, 1);
    command = '0;
    command[CMD_HOST_TAG_LSB +: 16] = next_host_tag;
    command[CMD_VOLUME_LSB +: 10] = key[35:26];
    command[CMD_START_LSB +: 32] = {key[25:0], 6'(offset)};
    command[CMD_COUNT_LSB +: 7] = 7'(count);
    command[CMD_BUFFER_LSB +: 40] = {$urandom, $urandom};
    next_host_tag++;
    return command;
  endfunction

  // backend queue, oldest first
  typedef struct {
    logic [11:0] name;
    longint      issued;
    longint      due;
  } pending_t;

  pending_t pending[$];
  longint   presented_issued;

  // transfer counts and the completion delays of the measured window
  longint last_progress = 0;
  longint commands = 0;
  longint subreads = 0;
  longint subread_completions = 0;
  longint completions = 0;
  longint punts = 0;
  bit     measuring = 1'b0;
  longint delay_sum = 0;
  longint delay_count = 0;
  longint delay_longest = 0;
  logic [15:0] completion_tags[$];
  logic [6:0]  subread_counts[$];
  bit     cmd_fired = 1'b0;
  bit     fill_fired = 1'b0;
  bit     subcpl_fired = 1'b0;

  always @(posedge clk) begin
    longint delay;
    edge_number++;
    cmd_fired = cmd_valid && cmd_ready;
    fill_fired = fill_valid && fill_ready;
    subcpl_fired = subcpl_valid && subcpl_ready;

    if (cmd_fired) begin
      commands++;
      completion_tags.push_back(cmd_data[CMD_HOST_TAG_LSB +: 16]);
      subread_counts.push_back(cmd_data[CMD_COUNT_LSB +: 7]);
    end

    if (sub_valid) begin
      subreads++;
      if (subread_counts.size() == 0) begin
        fail($sformatf("sub-read %032h with no command waiting for it", sub_data));
      end
      if (sub_data[SUB_INDEX_LSB +: 6] != 6'd0 || sub_data[SUB_COUNT_LSB +: 7] != subread_counts[0]) begin
        fail($sformatf("sub-read %032h is not the single run of a %0d-sector command", sub_data, subread_counts[0]));
      end
      void'(subread_counts.pop_front());
      delay = longint'($urandom_range(delay_max, delay_min));
      pending.push_back(pending_t'{sub_data[11:0], edge_number, edge_number + delay});
    end

    if (subcpl_fired) begin
      subread_completions++;
      delay = edge_number - presented_issued;
      if (delay_min == delay_max && delay != delay_min) begin
        fail($sformatf("sub-read completion %0d cycles after its sub-read, expected %0d", delay, delay_min));
      end
      if (measuring) begin
        delay_sum += delay;
        delay_count++;
        delay_longest = delay > delay_longest ? delay : delay_longest;
      end
    end

    if (cpl_valid) begin
      completions++;
      if (completion_tags.size() == 0) begin
        fail($sformatf("read completion %08h with no command outstanding", cpl_data));
      end
      if (cpl_data[CPL_STATUS_LSB +: 2] != STATUS_OK || cpl_data[CPL_COUNT_LSB +: 7] != 7'd1 ||
          cpl_data[CPL_HOST_TAG_LSB +: 16] != completion_tags[0]) begin
        fail($sformatf("read completion %08h, expected host tag %04h, status ok and one sub-read", cpl_data,
                       completion_tags[0]));
      end
      void'(completion_tags.pop_front());
    end

    if (punt_valid) begin
      punts++;
      fail($sformatf("punt %032h", punt_data));
    end

    // watchdogs
    if (cmd_fired || fill_fired || sub_valid || subcpl_fired || cpl_valid) begin
      last_progress = edge_number;
    end
    if (completion_tags.size() > 0 && edge_number - last_progress > 2000) begin
      fail($sformatf("no transfer for 2000 cycles with %0d commands outstanding", completion_tags.size()));
    end
    if (edge_number > longint'(warmup_cycles) + longint'(measured_cycles) + 40000) begin
      fail("run not finished");
    end
  end

  // queue engine and backend, driven between edges
  always @(negedge clk) begin
    int pick;
    if (cmd_valid && cmd_fired) begin
      cmd_valid = 1'b0;
    end
    if (!cmd_valid && feeding) begin
      cmd_data = next_command();
      cmd_valid = 1'b1;
    end

    // completions leave in the order they fall due, one per cycle
    if (subcpl_valid && subcpl_fired) begin
      subcpl_valid = 1'b0;
    end
    if (!subcpl_valid) begin
      pick = -1;
      foreach (pending[number]) begin
        if (pending[number].due <= edge_number + 1 && (pick < 0 || pending[number].due < pending[pick].due)) begin
          pick = number;
        end
      end
      if (pick >= 0) begin
        subcpl_data = '0;
        subcpl_data[11:0] = pending[pick].name;
        presented_issued = pending[pick].issued;
        subcpl_valid = 1'b1;
        pending.delete(pick);
      end
    end
  end

  initial begin
    longint first_commands;
    longint first_edge;
    longint window_cycles;
    real rate;
    if (!$value$plusargs("delay_min=%d", delay_min)) delay_min = 16;
    if (!$value$plusargs("delay_max=%d", delay_max)) delay_max = delay_min;
    if (!$value$plusargs("warmup=%d", warmup_cycles)) warmup_cycles = 2000;
    if (!$value$plusargs("cycles=%d", measured_cycles)) measured_cycles = 50000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // reset and tag sweep
    #100.0;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    jtag_trst_n = 1'b1;
    @(negedge clk);
    while (!(cmd_ready && fill_ready)) begin
      @(negedge clk);
    end

    for (int window = 0; window < WINDOWS; window++) begin
      fill_window(FIRST_KEY + 36'(window));
    end
    repeat (20) @(negedge clk);

    // steady state
    feeding = 1'b1;
    repeat (warmup_cycles) @(negedge clk);
    first_commands = commands;
    first_edge = edge_number;
    measuring = 1'b1;
    repeat (measured_cycles) @(negedge clk);
    measuring = 1'b0;
    window_cycles = edge_number - first_edge;
    rate = real'(commands - first_commands) / real'(window_cycles);

    // drain
    feeding = 1'b0;
    while (cmd_valid || completion_tags.size() > 0 || pending.size() > 0 || subcpl_valid) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    if (subreads != commands || subread_completions != subreads || completions != commands) begin
      fail($sformatf("%0d commands, %0d sub-reads, %0d sub-read completions, %0d read completions", commands, subreads,
                     subread_completions, completions));
    end
    if (delay_count == 0) begin
      fail("no sub-read completion in the measured window");
    end

    $display("commands %0d, sub-reads %0d, read completions %0d, punts %0d", commands, subreads, completions, punts);
    $display("result %0d %0d %0.2f %0d %0.3f %0d", delay_min, delay_max, real'(delay_sum) / real'(delay_count),
             delay_longest, rate, window_cycles);
    $finish;
  end

endmodule

module srr_scoreboard_tb;
  import srr_pkg::*;

  typedef struct {
    logic [5:0] context_number;
    logic [15:0] host_tag;
    logic [1:0] status;
    logic [6:0] runs;
    longint due;
  } record_t;

  typedef struct {
    logic [5:0] context_number;
    logic [5:0] index;
    logic error;
    longint due;
  } subread_t;

  logic clk = 1'b0;
  logic reset_outputs = 1'b1;
  logic reset_core = 1'b1;
  longint cycle = 0;
  int errors = 0;

  logic context_allocate = 1'b0;
  logic [5:0] context_next;
  logic [6:0] context_free_count;
  logic record_valid = 1'b0;
  logic [5:0] record_context = '0;
  logic [15:0] record_host_tag = '0;
  logic [1:0] record_status = '0;
  logic [6:0] record_runs = '0;
  logic subcpl_valid = 1'b0;
  logic subcpl_ready;
  logic [31:0] subcpl_data = '0;
  logic cpl_valid;
  logic cpl_ready = 1'b1;
  logic [31:0] cpl_data;
  logic context_write_enable;
  logic [5:0] context_write_address;
  logic [63:0] context_write_data;
  logic context_read_enable;
  logic [5:0] context_read_address;
  logic [63:0] context_read_data;
  logic stray;
  logic [6:0] contexts_in_use;
  logic scoreboard_idle;
  logic bist_fail;

  srr_scoreboard u_dut (.*, .scan_en(1'b0));

  srr_regfile_64x64 u_context (
    .clk(clk),
    .write_enable(context_write_enable),
    .write_address(context_write_address),
    .write_data(context_write_data),
    .read_enable(context_read_enable),
    .read_address(context_read_address),
    .read_data(context_read_data),
    .bist_active(1'b0),
    .bist_enable(1'b0),
    .bist_read(1'b0),
    .bist_write(1'b0),
    .bist_address(8'd0),
    .bist_checkerboard(1'b0),
    .bist_polarity(1'b0),
    .bist_clear(1'b1),
    .bist_fail(bist_fail)
  );

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // reference
  record_t records [$];
  record_t waiting [$];
  logic [31:0] expected [$];
  subread_t pending [$];
  int model_count [64];
  logic model_live [64];
  logic model_error [64];
  logic [5:0] model_tail = 6'd0;
  int allocate_percent = 100;
  int complete_percent = 100;
  int ready_percent = 100;
  int stray_percent = 0;
  int run_limit = 1;
  int latency_low = 16;
  int latency_span = 33;
  logic previous_allocate = 1'b0;
  logic traffic_on = 1'b0;
  int strays_sent = 0;
  int strays_seen = 0;
  int completions = 0;
  int backend_errors = 0;
  int subreads = 0;
  int max_in_use = 0;
  logic [15:0] host_tag_next = 16'd0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("error at cycle %0d: %s", cycle, message);
  endtask

  // allocation as the intake does it, then the record four cycles later
  always @(negedge clk) begin
    logic allocate;
    allocate = traffic_on && ($urandom % 100) < allocate_percent &&
               int'(context_free_count) >= 1 + int'(previous_allocate);
    context_allocate <= allocate;
  end

  always @(posedge clk) begin
    previous_allocate <= context_allocate;
    if (!reset_core && context_allocate) begin
      record_t entry;
      if (context_next != model_tail)
        fail($sformatf("context_next %0d, expected %0d", context_next, model_tail));
      if (model_live[context_next])
        fail("allocated a context in use");
      entry.context_number = context_next;
      entry.host_tag = host_tag_next;
      host_tag_next <= host_tag_next + 16'd1;
      case ($urandom % 10)
        0: entry.status = STATUS_PUNTED;
        1: entry.status = STATUS_RANGE;
        default: entry.status = STATUS_OK;
      endcase
      entry.runs = entry.status == STATUS_OK ? 7'(1 + ($urandom % run_limit)) : 7'd0;
      entry.due = cycle + 4;
      records.push_back(entry);
      waiting.push_back(entry);
      model_live[context_next] = 1'b1;
      model_count[context_next] = 0;
      model_error[context_next] = 1'b0;
      model_tail <= model_tail + 6'd1;
    end
  end

  always @(negedge clk) begin
    record_valid <= 1'b0;
    if (records.size() != 0 && records[0].due <= cycle) begin
      record_t entry;
      entry = records.pop_front();
      record_valid <= 1'b1;
      record_context <= entry.context_number;
      record_host_tag <= entry.host_tag;
      record_status <= entry.status;
      record_runs <= entry.runs;
      model_count[entry.context_number] = int'(entry.runs);
      for (int r = 0; r < int'(entry.runs); r++) begin
        subread_t sub;
        sub.context_number = entry.context_number;
        sub.index = 6'(r);
        sub.error = ($urandom % 50) == 0;
        sub.due = cycle + 3 + latency_low + ($urandom % latency_span);
        pending.push_back(sub);
        subreads++;
      end
    end
    drive_completion();
  end

  // sub-read completions in random order, and strays, chosen after the record of this cycle
  task automatic drive_completion();
    int choice;
    subcpl_valid <= 1'b0;
    choice = -1;
    if (traffic_on && ($urandom % 100) < stray_percent) begin
      logic [5:0] target;
      target = 6'($urandom);
      if (!model_live[target] || model_count[target] == 0) begin
        subcpl_valid <= 1'b1;
        subcpl_data <= {$urandom} & ~32'h1fff | {19'd0, 1'b1, 6'd0, target};
        choice = -2;
      end
    end
    if (choice == -1 && ($urandom % 100) < complete_percent) begin
      int start;
      start = pending.size() == 0 ? 0 : int'($urandom % pending.size());
      for (int n = 0; n < pending.size() && choice < 0; n++) begin
        int p;
        p = (start + n) % pending.size();
        if (pending[p].due <= cycle)
          choice = p;
      end
      if (choice >= 0) begin
        subcpl_valid <= 1'b1;
        subcpl_data <= {19'($urandom), pending[choice].error, pending[choice].index, pending[choice].context_number};
      end
    end
  endtask

  // the model takes each completion at its handshake
  always @(posedge clk) begin
    if (!reset_core && subcpl_valid && subcpl_ready) begin
      logic [5:0] target;
      target = subcpl_data[5:0];
      if (!model_live[target] || model_count[target] == 0) begin
        strays_sent++;
      end else begin
        int found;
        found = -1;
        for (int p = 0; p < pending.size() && found < 0; p++) begin
          if (pending[p].context_number == target && pending[p].index == subcpl_data[11:6])
            found = p;
        end
        if (found < 0)
          fail("completion not pending");
        else
          pending.delete(found);
        model_count[target]--;
        if (subcpl_data[12])
          model_error[target] = 1'b1;
      end
    end
  end

  // retire in allocation order: the context is free once its count is zero
  always @(posedge clk) begin
    if (!reset_core && waiting.size() > records.size() && model_count[waiting[0].context_number] == 0) begin
      record_t entry;
      logic [1:0] status;
      entry = waiting.pop_front();
      status = model_error[entry.context_number] ? STATUS_BACKEND : entry.status;
      if (model_error[entry.context_number])
        backend_errors++;
      expected.push_back({7'd0, entry.runs, status, entry.host_tag});
      model_live[entry.context_number] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!reset_core) begin
      if (stray)
        strays_seen++;
      if (int'(contexts_in_use) > max_in_use)
        max_in_use = int'(contexts_in_use);
      if (cpl_valid && cpl_ready) begin
        completions++;
        if (expected.size() == 0)
          fail("read completion with none expected");
        else begin
          logic [31:0] want;
          want = expected.pop_front();
          if (cpl_data != want)
            fail($sformatf("read completion %h, expected %h", cpl_data, want));
        end
      end
    end
  end

  always @(negedge clk) begin
    cpl_ready <= ($urandom % 100) < ready_percent;
  end

  task automatic drain();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (waited < 20000 && quiet < 100) begin
      @(negedge clk);
      if (records.size() == 0 && pending.size() == 0 && waiting.size() == 0 && expected.size() == 0)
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
    int start_completions;
    longint start_cycle;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int c = 0; c < 64; c++) begin
      model_count[c] = 0;
      model_live[c] = 1'b0;
      model_error[c] = 1'b0;
    end
    repeat (3) @(negedge clk);
    reset_outputs <= 1'b0;
    @(negedge clk);
    reset_core <= 1'b0;
    repeat (2) @(negedge clk);
    if (!subcpl_ready || !scoreboard_idle || context_free_count != 7'd64)
      fail("not ready after reset");

    // sustained rate with the workload's latencies
    traffic_on = 1'b1;
    repeat (300) @(negedge clk);
    start_cycle = cycle;
    start_completions = completions;
    repeat (3000) @(negedge clk);
    $display("FIGURE scoreboard_completion_rate %0.3f", real'(completions - start_completions) / real'(cycle - start_cycle));
    if (real'(completions - start_completions) < 0.98 * real'(cycle - start_cycle))
      fail("completion rate below one per cycle");
    $display("largest count of contexts in use %0d", max_in_use);

    // random order, many runs, back-pressure and strays
    run_limit = 64;
    latency_low = 1;
    latency_span = 60;
    allocate_percent = 60;
    complete_percent = 70;
    ready_percent = 50;
    stray_percent = 5;
    repeat (30000) @(negedge clk);
    traffic_on = 1'b0;
    stray_percent = 0;
    ready_percent = 100;
    complete_percent = 100;
    drain();
    repeat (5) @(negedge clk);
    if (!scoreboard_idle || contexts_in_use != 7'd0)
      fail("not idle after the drain");
    if (strays_seen != strays_sent)
      fail($sformatf("%0d strays flagged, %0d sent", strays_seen, strays_sent));

    $display("commands %0d, sub-reads %0d, strays %0d, backend errors %0d", completions, subreads, strays_sent, backend_errors);
    if (errors == 0 && strays_sent > 100 && backend_errors > 10)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule

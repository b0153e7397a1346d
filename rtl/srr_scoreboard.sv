module srr_scoreboard
  import srr_pkg::*;
(
  input  logic clk,
  input  logic reset_outputs,
  input  logic reset_core,
  input  logic scan_en,

  input  logic context_allocate,
  output logic [5:0] context_next,
  output logic [6:0] context_free_count,

  input  logic record_valid,
  input  logic [5:0] record_context,
  input  logic [15:0] record_host_tag,
  input  logic [1:0] record_status,
  input  logic [6:0] record_runs,

  input  logic subcpl_valid,
  output logic subcpl_ready,
  input  logic [31:0] subcpl_data,

  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [31:0] cpl_data,

  output logic context_write_enable,
  output logic [5:0] context_write_address,
  output logic [63:0] context_write_data,
  output logic context_read_enable,
  output logic [5:0] context_read_address,
  input  logic [63:0] context_read_data,

  output logic stray,
  output logic [6:0] contexts_in_use,
  output logic scoreboard_idle
);

  localparam int CPL_SLOTS = 3;

  logic [CONTEXTS-1:0] allocated;
  logic [CONTEXTS-1:0] recorded;
  logic [CONTEXTS-1:0] zero;
  logic [CONTEXTS-1:0] error;
  logic [CONTEXTS-1:0][6:0] count;
  logic [CONTEXTS-1:0] live;
  logic [CONTEXTS-1:0] done;
  logic [CONTEXTS-1:0] allocate_select;
  logic [CONTEXTS-1:0] record_select;
  logic [CONTEXTS-1:0] completion_select;
  logic [CONTEXTS-1:0] decrement;
  logic [CONTEXTS-1:0] finishing;
  logic [CONTEXTS-1:0] failing;
  logic [CONTEXTS-1:0] retire_select;

  logic [5:0] head;
  logic [CONTEXTS-1:0] head_select;
  logic [CONTEXTS-1:0] tail_select;
  logic [6:0] in_use_next;

  logic completion_valid;
  logic [5:0] completion_context;
  logic completion_error;
  logic completion_live;

  logic head_done;
  logic room;
  logic retire;
  logic retire_pending;
  logic retire_error;
  logic [31:0] retire_word;
  logic [1:0] retire_status;

  logic cpl_open;
  logic cpl_available;
  logic cpl_load;
  logic cpl_clk;
  logic [31:0] cpl_next_word;
  logic [CPL_SLOTS-1:0][31:0] cpl_slot;
  logic [CPL_SLOTS-1:0] cpl_read;
  logic [CPL_SLOTS-1:0] cpl_write;
  logic [1:0] cpl_count;
  logic [1:0] cpl_count_keep;
  logic [1:0] cpl_count_pop;
  logic [2:0] cpl_occupancy;

  // context record
  assign context_write_enable = record_valid;
  assign context_write_address = record_context;
  assign context_write_data = {39'd0, record_runs, record_status, record_host_tag};

  // sub-read completion register
  always_ff @(posedge clk) begin
    if (reset_outputs)
      subcpl_ready <= 1'b0;
    else
      subcpl_ready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_core)
      completion_valid <= 1'b0;
    else
      completion_valid <= subcpl_valid & subcpl_ready;
  end

  always_ff @(posedge clk) begin
    completion_context <= subcpl_data[SUBCPL_CONTEXT_LSB +: 6];
    completion_error <= subcpl_data[SUBCPL_ERROR_BIT];
  end

  // match, clear and head retire over every context
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    assign live[c] = allocated[c] & ~zero[c];
    assign done[c] = recorded[c] & zero[c];
    assign allocate_select[c] = context_allocate & tail_select[c];
    assign record_select[c] = record_valid & (record_context == 6'(c));
    assign completion_select[c] = completion_context == 6'(c);
    assign decrement[c] = completion_valid & completion_select[c] & live[c];
    assign finishing[c] = decrement[c] & (count[c] == 7'd1);
    assign failing[c] = error[c] | (decrement[c] & completion_error);
    assign retire_select[c] = retire & head_select[c];

    always_ff @(posedge clk) begin
      if (reset_core) begin
        allocated[c] <= 1'b0;
        recorded[c] <= 1'b0;
        zero[c] <= 1'b1;
        error[c] <= 1'b0;
        count[c] <= 7'd0;
      end else begin
        if (allocate_select[c])
          allocated[c] <= 1'b1;
        else if (retire_select[c])
          allocated[c] <= 1'b0;

        if (record_select[c])
          recorded[c] <= 1'b1;
        else if (retire_select[c])
          recorded[c] <= 1'b0;

        if (record_select[c]) begin
          count[c] <= record_runs;
          zero[c] <= record_runs == 7'd0;
        end else if (decrement[c]) begin
          count[c] <= count[c] - 7'd1;
          zero[c] <= count[c] == 7'd1;
        end

        if (allocate_select[c])
          error[c] <= 1'b0;
        else if (decrement[c] & completion_error)
          error[c] <= 1'b1;
      end
    end
  end

  // a completion for a free context or a zero count is dropped
  assign completion_live = |(live & completion_select);

  always_ff @(posedge clk) begin
    if (reset_core)
      stray <= 1'b0;
    else
      stray <= completion_valid & ~completion_live;
  end

  // allocation in circular order
  always_ff @(posedge clk) begin
    if (reset_core) begin
      context_next <= 6'd0;
      tail_select <= CONTEXTS'(1);
    end else if (context_allocate) begin
      context_next <= context_next + 6'd1;
      tail_select <= {tail_select[CONTEXTS-2:0], tail_select[CONTEXTS-1]};
    end
  end

  // in-order retire
  // The head also retires on the edge that takes its last completion, which shortens every context's life
  // by a cycle. A retire is allowed only while the completion queue has room for it and the one already read.
  assign cpl_occupancy = {1'b0, cpl_count} + {2'b00, cpl_valid} + {2'b00, retire_pending};
  assign room = cpl_occupancy <= 3'd3;
  assign head_done = |((done | finishing) & head_select);
  assign retire = head_done & room;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      head <= 6'd0;
      head_select <= CONTEXTS'(1);
    end else if (retire) begin
      head <= head + 6'd1;
      head_select <= {head_select[CONTEXTS-2:0], head_select[CONTEXTS-1]};
    end
  end

  assign context_read_enable = retire;
  assign context_read_address = head;

  always_ff @(posedge clk) begin
    if (reset_core)
      retire_pending <= 1'b0;
    else
      retire_pending <= retire;
  end

  always_ff @(posedge clk) begin
    retire_error <= |(failing & head_select);
  end

  // context counts
  assign in_use_next = contexts_in_use + {6'd0, context_allocate} - {6'd0, retire};

  always_ff @(posedge clk) begin
    if (reset_core) begin
      contexts_in_use <= 7'd0;
      context_free_count <= 7'(CONTEXTS);
      scoreboard_idle <= 1'b0;
    end else begin
      contexts_in_use <= in_use_next;
      context_free_count <= 7'(CONTEXTS) - in_use_next;
      scoreboard_idle <= in_use_next == 7'd0;
    end
  end

  // read completion word
  assign retire_status = retire_error ? STATUS_BACKEND : context_read_data[CPL_STATUS_LSB +: 2];
  assign retire_word = {7'd0, context_read_data[CPL_COUNT_LSB +: 7], retire_status, context_read_data[CPL_HOST_TAG_LSB +: 16]};

  // completion queue
  // The output register is the head of the queue and loads whenever it is empty or being taken, so that
  // cpl_ready reaches only its clock gate, the valid flop and the queue pointers.
  assign cpl_available = (cpl_count != 2'd0) | retire_pending;
  assign cpl_open = cpl_ready | ~cpl_valid;
  assign cpl_load = cpl_open & cpl_available;
  assign cpl_count_keep = cpl_count + {1'b0, retire_pending};
  assign cpl_count_pop = cpl_count_keep - 2'd1;

  always_comb begin
    cpl_next_word = retire_word;
    for (int s = 0; s < CPL_SLOTS; s++) begin
      if (cpl_count != 2'd0 && cpl_read[s])
        cpl_next_word = cpl_slot[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_outputs)
      cpl_valid <= 1'b0;
    else
      cpl_valid <= (cpl_valid & ~cpl_ready) | cpl_available;
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      cpl_count <= 2'd0;
      cpl_read <= CPL_SLOTS'(1);
      cpl_write <= CPL_SLOTS'(1);
    end else begin
      cpl_count <= cpl_load ? cpl_count_pop : cpl_count_keep;
      if (cpl_load)
        cpl_read <= {cpl_read[CPL_SLOTS-2:0], cpl_read[CPL_SLOTS-1]};
      if (retire_pending)
        cpl_write <= {cpl_write[CPL_SLOTS-2:0], cpl_write[CPL_SLOTS-1]};
    end
  end

  srr_clock_gate u_cpl_gate (
    .clk(clk),
    .enable(cpl_open),
    .test_enable(scan_en),
    .gated_clk(cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    cpl_data <= cpl_next_word;
  end

  for (genvar s = 0; s < CPL_SLOTS; s++) begin : g_cpl_slot
    always_ff @(posedge clk) begin
      if (retire_pending && cpl_write[s])
        cpl_slot[s] <= retire_word;
    end
  end

endmodule

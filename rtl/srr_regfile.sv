module srr_regfile
  import srr_pkg::*;
(
  input  logic              apb_pclk,
  input  logic              apb_reset_outputs,
  input  logic              apb_reset_core,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              apb_irq,

  input  logic              clk,
  input  logic              reset_core,
  input  logic              scan_en,

  input  logic              command_accepted,
  input  logic              subread_issued,
  input  logic              punt_issued,
  input  logic              stray,
  input  logic              range_error,
  input  logic              fill_done,
  input  logic              table_ready,
  input  logic [6:0]        contexts_in_use,

  input  logic              bist_done,
  input  logic              bist_pending,
  input  logic              bist_running,
  input  logic              bist_busy,
  input  logic              bist_start_ignored,
  input  logic [MACROS-1:0] bist_pass,
  input  logic [MACROS-1:0] bist_mask,
  input  logic              bist_from_tap,
  input  logic              bist_done_event,
  input  logic              bist_ignored_event,
  output logic              apb_start,
  output logic [MACROS-1:0] apb_mask
);

  localparam int COUNTERS = 6;
  localparam int EVENTS = 3;

  // register indices, byte address bits 5:2
  localparam logic [3:0] INDEX_ID = 4'h0;
  localparam logic [3:0] INDEX_CONTROL = 4'h1;
  localparam logic [3:0] INDEX_STATUS = 4'h2;
  localparam logic [3:0] INDEX_IRQ_STATUS = 4'h3;
  localparam logic [3:0] INDEX_IRQ_ENABLE = 4'h4;
  localparam logic [3:0] INDEX_BIST_CONTROL = 4'h5;
  localparam logic [3:0] INDEX_BIST_STATUS = 4'h6;
  localparam logic [3:0] INDEX_FIRST_COUNTER = 4'h8;
  localparam logic [3:0] INDEX_LAST_COUNTER = 4'hd;

  logic              start;
  logic              transfer_taken;
  logic [3:0]        index;
  logic              word_address;
  logic              local_register;
  logic              core_register;
  logic              local_write;
  logic [31:0]       local_read_data;
  logic              core_wait;
  logic              request;
  logic [3:0]        request_index;
  logic              request_write;
  logic [MACROS:0]   request_data;
  logic              acknowledge_apb;
  logic              core_done;
  logic [EVENTS-1:0] irq_status;
  logic [2:0]        irq_enable;
  logic [EVENTS-1:0] event_request_apb;
  logic [EVENTS-1:0] event_acknowledge;
  logic [EVENTS-1:0] event_arrived;

  logic              request_clk;
  logic              acknowledge;
  logic              serve;
  logic [31:0]       read_data;
  logic              clear_counters;
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0][31:0] count;
  logic [5:0]        contexts_shown;
  logic [EVENTS-1:0] event_now;
  logic [EVENTS-1:0] event_pending;
  logic [EVENTS-1:0] event_request;
  logic [EVENTS-1:0] event_acknowledge_clk;
  logic [EVENTS-1:0] event_raise;
  logic [EVENTS-1:0] event_lower;

  // a transfer is taken in its setup phase, or in its access phase when the setup phase fell in the reset
  assign start = apb_psel & ~(apb_penable & transfer_taken) & ~apb_reset_outputs & ~apb_reset_core;

  always_ff @(posedge apb_pclk) begin
    if (apb_reset_core)
      transfer_taken <= 1'b0;
    else
      transfer_taken <= apb_psel & (transfer_taken | start) & ~(apb_penable & apb_pready);
  end

  // address decode
  assign index = apb_paddr[5:2];
  assign word_address = (apb_paddr[11:6] == 6'd0) & (apb_paddr[1:0] == 2'd0);
  assign local_register = word_address & ((index == INDEX_ID) | (index == INDEX_IRQ_STATUS) | (index == INDEX_IRQ_ENABLE));
  assign core_register = word_address & ((index == INDEX_CONTROL) | (index == INDEX_STATUS) | (index == INDEX_BIST_CONTROL)
                                         | (index == INDEX_BIST_STATUS)
                                         | ((index >= INDEX_FIRST_COUNTER) & (index <= INDEX_LAST_COUNTER)));
  assign local_write = start & apb_pwrite & local_register;

  always_comb begin
    local_read_data = 32'd0;
    if (word_address) begin
      case (index)
        INDEX_ID: local_read_data = ID_VALUE;
        INDEX_IRQ_STATUS: local_read_data = {29'd0, irq_status};
        INDEX_IRQ_ENABLE: local_read_data = {29'd0, irq_enable};
        default: local_read_data = 32'd0;
      endcase
    end
  end

  // apb completer, one wait-free cycle for local registers
  assign core_done = core_wait & request & acknowledge_apb;

  always_ff @(posedge apb_pclk) begin
    if (apb_reset_outputs) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= (start & ~core_register) | core_done;
      apb_pslverr <= start & ~core_register & ~local_register;
      if (start && !apb_pwrite && local_register)
        apb_prdata <= local_read_data;
      else if (core_done && !request_write)
        apb_prdata <= read_data;
      else
        apb_prdata <= 32'd0;
    end
  end

  // request to the clk domain, raised only once the previous acknowledge has fallen
  // the reset clears the request, and its minimum length lets the clk side drop the acknowledge before the next one
  always_ff @(posedge apb_pclk) begin
    if (apb_reset_core) begin
      core_wait <= 1'b0;
      request <= 1'b0;
    end else if (start && core_register) begin
      core_wait <= 1'b1;
      request <= ~acknowledge_apb;
    end else if (core_done) begin
      core_wait <= 1'b0;
      request <= 1'b0;
    end else if (core_wait && !request && !acknowledge_apb) begin
      request <= 1'b1;
    end
  end

  // held without reset, so that an apb reset in mid-handshake cannot change what the clk side samples
  always_ff @(posedge apb_pclk) begin
    if (start && core_register && !request) begin
      request_index <= index;
      request_write <= apb_pwrite;
      request_data <= {apb_pwdata[31], apb_pwdata[MACROS-1:0]};
    end
  end

  srr_sync u_acknowledge_sync (
    .clk      (apb_pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_apb)
  );

  // interrupt status and enable
  srr_sync #(.WIDTH(EVENTS)) u_event_sync (
    .clk      (apb_pclk),
    .data_in  (event_request),
    .data_out (event_request_apb)
  );

  // the acknowledge follows the request even in reset, so an event delivered before a reset is not raised again
  always_ff @(posedge apb_pclk) begin
    event_acknowledge <= event_request_apb;
  end

  assign event_arrived = event_request_apb & ~event_acknowledge;

  always_ff @(posedge apb_pclk) begin
    if (apb_reset_core) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      if (local_write && index == INDEX_IRQ_STATUS)
        irq_status <= (irq_status & ~apb_pwdata[EVENTS-1:0]) | event_arrived;
      else
        irq_status <= irq_status | event_arrived;
      if (local_write && index == INDEX_IRQ_ENABLE)
        irq_enable <= apb_pwdata[2:0];
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_reset_outputs)
      apb_irq <= 1'b0;
    else
      apb_irq <= |(irq_status & irq_enable);
  end

  // clk side of the access handshake
  srr_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_clk)
  );

  assign serve = request_clk & ~acknowledge & ~reset_core;

  // a reset lets the acknowledge fall with the request but never raise it, so that no request is served twice
  always_ff @(posedge clk) begin
    if (reset_core)
      acknowledge <= acknowledge & request_clk;
    else
      acknowledge <= request_clk;
  end

  assign contexts_shown = contexts_in_use[6] ? 6'd63 : contexts_in_use[5:0];

  // kept while acknowledged, because the apb side may be sampling it
  always_ff @(posedge clk) begin
    if (reset_core && !acknowledge) begin
      read_data <= 32'd0;
    end else if (serve) begin
      case (request_index)
        INDEX_STATUS: read_data <= {23'd0, contexts_shown, bist_running, bist_pending, table_ready};
        INDEX_BIST_STATUS: read_data <= {8'd0, bist_from_tap, bist_start_ignored, bist_busy, bist_done, bist_mask, bist_pass};
        4'h8: read_data <= count[0];
        4'h9: read_data <= count[1];
        4'ha: read_data <= count[2];
        4'hb: read_data <= count[3];
        4'hc: read_data <= count[4];
        4'hd: read_data <= count[5];
        default: read_data <= 32'd0;
      endcase
    end
  end

  // writes in the clk domain
  always_ff @(posedge clk) begin
    if (reset_core) begin
      clear_counters <= 1'b0;
      apb_start <= 1'b0;
      apb_mask <= '0;
    end else begin
      clear_counters <= serve & request_write & (request_index == INDEX_CONTROL) & request_data[0];
      apb_start <= serve & request_write & (request_index == INDEX_BIST_CONTROL) & request_data[MACROS];
      if (serve && request_write && request_index == INDEX_BIST_CONTROL)
        apb_mask <= request_data[MACROS-1:0];
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset_core)
      count_event <= '0;
    else
      count_event <= {fill_done, range_error, stray, punt_issued, subread_issued, command_accepted};
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_enable;
    logic        counter_clk;
    logic [31:0] value;

    assign counter_enable = count_event[i] | clear_counters | reset_core;

    srr_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // the gated clock runs only on an event, a clear or a reset, so an event needs no further enable
    always_ff @(posedge counter_clk) begin
      if (reset_core || clear_counters)
        value <= 32'd0;
      else
        value <= value + 32'd1;
    end

    assign count[i] = value;
  end

  // interrupt events, held until the apb side has taken them
  srr_sync #(.WIDTH(EVENTS)) u_event_acknowledge_sync (
    .clk      (clk),
    .data_in  (event_acknowledge),
    .data_out (event_acknowledge_clk)
  );

  assign event_now = {bist_ignored_event, bist_done_event, stray};
  assign event_raise = ~event_request & ~event_acknowledge_clk & (event_pending | event_now);
  assign event_lower = event_request & event_acknowledge_clk;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      event_request <= '0;
      event_pending <= '0;
    end else begin
      event_request <= event_raise | (event_request & ~event_lower);
      event_pending <= (event_pending | event_now) & ~event_raise;
    end
  end

endmodule

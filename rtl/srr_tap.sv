module srr_tap
  import srr_pkg::*;
(
  input  logic              jtag_tck,
  input  logic              jtag_trst_n,
  input  logic              jtag_tms,
  input  logic              jtag_tdi,
  output logic              jtag_tdo,
  output logic              jtag_tdo_en,

  input  logic              clk,
  input  logic              reset_core,

  input  logic              bist_done,
  input  logic              bist_busy,
  input  logic              bist_start_ignored,
  input  logic [MACROS-1:0] bist_pass,
  input  logic [MACROS-1:0] bist_mask,
  input  logic              bist_from_tap,
  output logic              tap_start,
  output logic [MACROS-1:0] tap_mask
);

  localparam int STATUS_BITS = 24;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'ha,
    SHIFT_IR         = 4'hb,
    EXIT1_IR         = 4'hc,
    PAUSE_IR         = 4'hd,
    EXIT2_IR         = 4'he,
    UPDATE_IR        = 4'hf
  } tap_state_t;

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST = 4'b1000;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  tap_state_t             state;
  tap_state_t             next_state;
  logic [3:0]             instruction;
  logic [3:0]             instruction_shift;
  logic [31:0]            data_shift;
  logic                   select_idcode;
  logic                   select_bist;
  logic                   start_update;
  logic                   start_waiting;
  logic [MACROS-1:0]      mask_waiting;
  logic                   crossing_idle;
  logic                   issue_direct;
  logic                   issue_queued;
  logic                   request;
  logic [MACROS-1:0]      mask_hold;
  logic                   acknowledge;
  logic                   acknowledge_tck;
  logic                   request_clk;
  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] status_tck;
  logic                   done_tck;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // instruction register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction_shift <= IR_CAPTURE;
      instruction <= INSTRUCTION_IDCODE;
    end else begin
      if (state == CAPTURE_IR)
        instruction_shift <= IR_CAPTURE;
      else if (state == SHIFT_IR)
        instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
      if (state == TEST_LOGIC_RESET)
        instruction <= INSTRUCTION_IDCODE;
      else if (state == UPDATE_IR)
        instruction <= instruction_shift;
    end
  end

  assign select_idcode = instruction == INSTRUCTION_IDCODE;
  assign select_bist = instruction == INSTRUCTION_BIST;

  // data registers share one shift register, entered at the length of the selected one
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode)
        data_shift <= IDCODE_VALUE;
      else if (select_bist)
        data_shift <= {8'd0, status_tck[STATUS_BITS-1:1], done_tck};
      else
        data_shift <= '0;
    end else if (state == SHIFT_DR) begin
      if (select_idcode)
        data_shift <= {jtag_tdi, data_shift[31:1]};
      else if (select_bist)
        data_shift <= {8'd0, jtag_tdi, data_shift[STATUS_BITS-1:1]};
      else
        data_shift <= {31'd0, jtag_tdi};
    end
  end

  // test data out on the falling edge
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
      jtag_tdo_en <= 1'b0;
    end else begin
      jtag_tdo <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
      jtag_tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

  // bist start, queued while an earlier one is still crossing
  assign start_update = (state == UPDATE_DR) & select_bist & data_shift[0];
  assign crossing_idle = ~request & ~acknowledge_tck;
  assign issue_direct = start_update & crossing_idle & ~start_waiting;
  assign issue_queued = start_waiting & crossing_idle;

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      start_waiting <= 1'b0;
      request <= 1'b0;
    end else begin
      if (issue_queued)
        start_waiting <= start_update;
      else if (start_update && !issue_direct)
        start_waiting <= 1'b1;
      if (issue_direct || issue_queued)
        request <= 1'b1;
      else if (acknowledge_tck)
        request <= 1'b0;
    end
  end

  // the masks have no reset, so that a trst in mid-handshake cannot change what the clk side samples
  always_ff @(posedge jtag_tck) begin
    if (start_update)
      mask_waiting <= data_shift[12:3];
    if (issue_direct)
      mask_hold <= data_shift[12:3];
    else if (issue_queued)
      mask_hold <= mask_waiting;
  end

  srr_sync u_acknowledge_sync (
    .clk      (jtag_tck),
    .data_in  (acknowledge),
    .data_out (acknowledge_tck)
  );

  // clk side of the start
  srr_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_clk)
  );

  always_ff @(posedge clk) begin
    if (reset_core) begin
      acknowledge <= 1'b0;
      tap_start <= 1'b0;
      tap_mask <= '0;
    end else begin
      acknowledge <= request_clk;
      tap_start <= request_clk & ~acknowledge;
      if (request_clk && !acknowledge)
        tap_mask <= mask_hold;
    end
  end

  // status, with done a stage behind the other bits so that they have settled whenever done reads set
  assign status = {bist_from_tap, bist_mask, bist_pass, bist_start_ignored, bist_busy, bist_done};

  srr_sync #(.WIDTH(STATUS_BITS)) u_status_sync (
    .clk      (jtag_tck),
    .data_in  (status),
    .data_out (status_tck)
  );

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      done_tck <= 1'b0;
    else
      done_tck <= status_tck[0];
  end

endmodule

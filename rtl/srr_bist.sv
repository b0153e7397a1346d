module srr_bist
  import srr_pkg::*;
(
  input  logic              clk,
  input  logic              reset_core,
  input  logic              scan_en,

  input  logic              apb_start,
  input  logic [MACROS-1:0] apb_mask,
  input  logic              tap_start,
  input  logic [MACROS-1:0] tap_mask,

  input  logic              intake_idle,
  input  logic              scoreboard_idle,
  output logic              bist_hold,
  output logic              bist_active,

  output logic [MACROS-1:0] bist_enable,
  output logic              bist_read,
  output logic              bist_write,
  output logic [7:0]        bist_address,
  output logic              bist_checkerboard,
  output logic              bist_polarity,
  output logic              bist_clear,
  input  logic [MACROS-1:0] bist_fail,

  output logic              status_done,
  output logic              status_pending,
  output logic              status_running,
  output logic              status_busy,
  output logic              status_start_ignored,
  output logic [MACROS-1:0] status_pass,
  output logic [MACROS-1:0] status_mask,
  output logic              status_from_tap,
  output logic              done_event,
  output logic              ignored_event
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic              any_start;
  logic              accept;
  logic              ignore;
  logic              idle_now;
  logic [1:0]        idle_cycles;
  logic              launch;
  logic              finish;
  logic              pending;
  logic              running;
  logic              busy;
  logic [MACROS-1:0] run_mask;
  logic              run_from_tap;

  logic              sequencer_enable;
  logic              sequencer_clk;
  logic              background;
  logic [2:0]        element;
  logic              phase;
  logic              clearing;
  logic              last_op;
  logic              descending;
  logic              two_ops;
  logic              address_end;
  logic              next_background;
  logic [2:0]        next_element;
  logic              next_phase;
  logic              next_clearing;
  logic [7:0]        next_address;
  logic              next_read;

  // start arbitration
  assign any_start = tap_start | apb_start;
  assign accept = any_start & ~busy;
  assign ignore = (any_start & busy) | (tap_start & apb_start);

  // wait until the pipeline has drained
  // the intake sees bist_hold a cycle late and may report idle a cycle late, so idle must hold for three cycles in a row
  assign idle_now = intake_idle & scoreboard_idle;
  assign launch = pending & idle_now & (idle_cycles == 2'd2);
  assign finish = running & last_op;

  always_ff @(posedge clk) begin
    if (reset_core)
      idle_cycles <= 2'd0;
    else if (!(pending && idle_now))
      idle_cycles <= 2'd0;
    else if (idle_cycles != 2'd2)
      idle_cycles <= idle_cycles + 2'd1;
  end

  // run control
  always_ff @(posedge clk) begin
    if (reset_core) begin
      pending <= 1'b0;
      running <= 1'b0;
      busy <= 1'b0;
      run_mask <= '0;
      run_from_tap <= 1'b0;
    end else begin
      if (accept) begin
        pending <= 1'b1;
        busy <= 1'b1;
        run_mask <= tap_start ? tap_mask : apb_mask;
        run_from_tap <= tap_start;
      end else if (launch) begin
        pending <= 1'b0;
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  assign bist_hold = busy;
  assign bist_active = running;

  // status, which changes only when a run ends so that a capture with done set reads one run
  always_ff @(posedge clk) begin
    if (reset_core) begin
      status_done <= 1'b0;
      status_pass <= '0;
      status_mask <= '0;
      status_from_tap <= 1'b0;
    end else if (accept) begin
      status_done <= 1'b0;
    end else if (finish) begin
      status_done <= 1'b1;
      status_pass <= run_mask & ~bist_fail;
      status_mask <= run_mask;
      status_from_tap <= run_from_tap;
    end
  end

  // a start lost to the tap in the same cycle still sets the flag
  always_ff @(posedge clk) begin
    if (reset_core)
      status_start_ignored <= 1'b0;
    else if (ignore)
      status_start_ignored <= 1'b1;
    else if (accept)
      status_start_ignored <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      bist_clear <= 1'b1;
      done_event <= 1'b0;
      ignored_event <= 1'b0;
    end else begin
      bist_clear <= accept;
      done_event <= finish;
      ignored_event <= ignore;
    end
  end

  assign status_pending = pending;
  assign status_running = running;
  assign status_busy = busy;

  // sequencer clock, stopped between runs
  assign sequencer_enable = running | reset_core;

  srr_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (sequencer_enable),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  // march c- elements 0 to 5, twice, then the tag clear
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign two_ops = ~clearing & (element != 3'd0) & (element != LAST_ELEMENT);
  assign address_end = descending ? (bist_address == 8'd0) : (bist_address == 8'd255);

  always_comb begin
    next_background = background;
    next_element = element;
    next_phase = 1'b0;
    next_clearing = clearing;
    next_address = bist_address;
    if (two_ops && !phase) begin
      next_phase = 1'b1;
    end else if (!address_end) begin
      next_address = descending ? bist_address - 8'd1 : bist_address + 8'd1;
    end else if (clearing) begin
      next_clearing = 1'b0;
      next_address = 8'd0;
    end else if (element != LAST_ELEMENT) begin
      next_element = element + 3'd1;
      next_address = ((next_element == 3'd3) | (next_element == 3'd4)) ? 8'd255 : 8'd0;
    end else if (!background) begin
      next_background = 1'b1;
      next_element = 3'd0;
      next_address = 8'd0;
    end else begin
      next_background = 1'b0;
      next_element = 3'd0;
      next_clearing = 1'b1;
      next_address = 8'd0;
    end
  end

  assign next_read = ~next_clearing & (next_element != 3'd0) & ~next_phase;

  // the idle state already presents the first write, so the first edge of a run uses it
  always_ff @(posedge sequencer_clk) begin
    if (reset_core) begin
      background <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      clearing <= 1'b0;
      last_op <= 1'b0;
      bist_address <= 8'd0;
      bist_read <= 1'b0;
      bist_write <= 1'b1;
      bist_polarity <= 1'b0;
      bist_checkerboard <= 1'b0;
    end else begin
      background <= next_background;
      element <= next_element;
      phase <= next_phase;
      clearing <= next_clearing;
      last_op <= next_clearing & (next_address == 8'd255);
      bist_address <= next_address;
      bist_read <= next_read;
      bist_write <= ~next_read;
      bist_polarity <= ~next_clearing & (next_element[0] ^ next_read);
      bist_checkerboard <= next_background & ~next_clearing;
    end
  end

  // the tag memory is cleared whatever the mask
  assign bist_enable = clearing ? (MACROS'(1) << MACRO_TAG) : run_mask;

endmodule

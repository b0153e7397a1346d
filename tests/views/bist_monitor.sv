`timescale 1ns/1ps

// The monitor sits beside the bench and reads the block's ports only, so that a finished run is seen
// as the tester sees it, whatever the bench checks.
module bist_monitor (
  input logic        apb_pclk,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        jtag_tck,
  input logic        jtag_trst_n,
  input logic        jtag_tms,
  input logic        jtag_tdi,
  input logic        jtag_tdo
);

  localparam logic [11:0] ADDRESS_BIST_STATUS = 12'h018;
  localparam logic [3:0] INSTRUCTION_BIST = 4'b1000;
  localparam int BIST_REGISTER_BITS = 24;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  int apb_reads = 0;
  int tap_captures = 0;

  // apb
  always @(posedge apb_pclk) begin
    if (apb_psel && apb_penable && apb_pready && !apb_pwrite && apb_paddr == ADDRESS_BIST_STATUS) begin
      apb_reads++;
      if (apb_prdata[20] && !apb_prdata[21]) begin
        $display("monitor apb done mask %03h pass %03h ignored %0d from_tap %0d at %0.1f ns",
                 apb_prdata[19:10], apb_prdata[9:0], apb_prdata[22], apb_prdata[23], $realtime);
      end
    end
  end

  // tap
  tap_state_t state = TEST_LOGIC_RESET;
  logic [3:0] instruction = 4'b0001;
  logic [3:0] instruction_shift;
  logic [BIST_REGISTER_BITS-1:0] captured;
  int shifted;

  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
      instruction <= 4'b0001;
    end
    else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= 4'b0001;
        SHIFT_IR: instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        CAPTURE_DR: shifted <= 0;
        SHIFT_DR: begin
          if (shifted < BIST_REGISTER_BITS) begin
            captured[shifted] <= jtag_tdo;
          end
          shifted <= shifted + 1;
        end
        UPDATE_DR: begin
          if (instruction == INSTRUCTION_BIST && shifted == BIST_REGISTER_BITS) begin
            tap_captures++;
            if (captured[0] && !captured[1]) begin
              $display("monitor tap done mask %03h pass %03h ignored %0d from_tap %0d at %0.1f ns",
                       captured[22:13], captured[12:3], captured[2], captured[23], $realtime);
            end
          end
        end
        default: ;
      endcase
      state <= next_state(state, jtag_tms);
    end
  end

  function automatic tap_state_t next_state(input tap_state_t current, input logic tms);
    case (current)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  final begin
    $display("monitor apb status reads %0d tap bist captures %0d", apb_reads, tap_captures);
  end

endmodule

bind srr_tb bist_monitor monitor (
  .apb_pclk(apb_pclk),
  .apb_psel(apb_psel),
  .apb_penable(apb_penable),
  .apb_pwrite(apb_pwrite),
  .apb_paddr(apb_paddr),
  .apb_prdata(apb_prdata),
  .apb_pready(apb_pready),
  .jtag_tck(jtag_tck),
  .jtag_trst_n(jtag_trst_n),
  .jtag_tms(jtag_tms),
  .jtag_tdi(jtag_tdi),
  .jtag_tdo(jtag_tdo)
);

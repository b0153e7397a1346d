module skien_srr
  import srr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  output logic         punt_valid,
  input  logic         punt_ready,
  output logic [127:0] punt_data,

  output logic         sub_valid,
  input  logic         sub_ready,
  output logic [127:0] sub_data,

  input  logic         subcpl_valid,
  output logic         subcpl_ready,
  input  logic [31:0]  subcpl_data,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         jtag_tck,
  input  logic         jtag_trst_n,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  output logic         jtag_tdo_en,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic reset_outputs;
  logic reset_core;
  logic apb_reset_outputs;
  logic apb_reset_core;

  logic context_allocate;
  logic [5:0] context_next;
  logic [6:0] context_free_count;

  logic intake_idle;
  logic scoreboard_idle;
  logic bist_hold;
  logic bist_active;
  logic bist_start;
  logic [MACROS-1:0] bist_enable;
  logic bist_read;
  logic bist_write;
  logic [7:0] bist_address;
  logic bist_checkerboard;
  logic bist_polarity;
  logic bist_clear;
  logic [MACROS-1:0] bist_fail;
  logic apb_start;
  logic [MACROS-1:0] apb_mask;
  logic tap_start;
  logic [MACROS-1:0] tap_mask;
  logic status_done;
  logic status_pending;
  logic status_running;
  logic status_busy;
  logic status_start_ignored;
  logic [MACROS-1:0] status_pass;
  logic [MACROS-1:0] status_mask;
  logic status_from_tap;
  logic done_event;
  logic ignored_event;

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

  logic context_write_enable;
  logic [5:0] context_write_address;
  logic [63:0] context_write_data;
  logic context_read_enable;
  logic [5:0] context_read_address;
  logic [63:0] context_read_data;

  logic command_accepted;
  logic subread_issued;
  logic punt_issued;
  logic stray;
  logic range_error;
  logic fill_done;
  logic table_ready;
  logic [6:0] contexts_in_use;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  srr_reset_sync u_reset_core (
    .clk(clk),
    .reset_n(rst_n),
    .scan_mode(scan_mode),
    .reset_outputs(reset_outputs),
    .reset_core(reset_core)
  );

  srr_reset_sync u_reset_apb (
    .clk(apb_pclk),
    .reset_n(apb_presetn),
    .scan_mode(scan_mode),
    .reset_outputs(apb_reset_outputs),
    .reset_core(apb_reset_core)
  );

  // pipeline
  assign bist_start = apb_start | tap_start;

  srr_intake u_intake (
    .clk(clk),
    .reset_outputs(reset_outputs),
    .reset_core(reset_core),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .punt_valid(punt_valid),
    .punt_ready(punt_ready),
    .punt_data(punt_data),
    .context_allocate(context_allocate),
    .context_next(context_next),
    .context_free_count(context_free_count),
    .bist_start(bist_start),
    .bist_hold(bist_hold),
    .intake_idle(intake_idle),
    .memory_address(memory_address),
    .memory_wdata(memory_wdata),
    .tag_ce(tag_ce),
    .tag_we(tag_we),
    .tag_wdata(tag_wdata),
    .tag_rdata(tag_rdata),
    .bitmap_ce(bitmap_ce),
    .bitmap_we(bitmap_we),
    .bitmap_rdata(bitmap_rdata),
    .extent_ce(extent_ce),
    .extent_we(extent_we),
    .extent_rdata(extent_rdata),
    .capture_valid(capture_valid),
    .capture_context(capture_context),
    .capture_host_tag(capture_host_tag),
    .capture_buffer(capture_buffer),
    .capture_offset(capture_offset),
    .capture_count(capture_count),
    .capture_range_error(capture_range_error),
    .capture_miss(capture_miss),
    .capture_depth(capture_depth),
    .capture_bitmap(capture_bitmap),
    .capture_extent(capture_extent),
    .resolver_hold(resolver_hold),
    .command_accepted(command_accepted),
    .punt_issued(punt_issued),
    .range_error(range_error),
    .fill_done(fill_done),
    .table_ready(table_ready)
  );

  srr_resolver u_resolver (
    .clk(clk),
    .reset_core(reset_core),
    .scan_en(scan_en),
    .capture_valid(capture_valid),
    .capture_context(capture_context),
    .capture_host_tag(capture_host_tag),
    .capture_buffer(capture_buffer),
    .capture_offset(capture_offset),
    .capture_count(capture_count),
    .capture_range_error(capture_range_error),
    .capture_miss(capture_miss),
    .capture_depth(capture_depth),
    .capture_bitmap(capture_bitmap),
    .capture_extent(capture_extent),
    .resolver_hold(resolver_hold),
    .split_hold(split_hold),
    .owner_valid(owner_valid),
    .owner_context(owner_context),
    .owner_host_tag(owner_host_tag),
    .owner_buffer(owner_buffer),
    .owner_offset(owner_offset),
    .owner_count(owner_count),
    .owner_status(owner_status),
    .owner_boundary(owner_boundary),
    .owner_zero(owner_zero),
    .owner_layer(owner_layer),
    .owner_extent(owner_extent)
  );

  srr_splitter u_splitter (
    .clk(clk),
    .reset_outputs(reset_outputs),
    .reset_core(reset_core),
    .scan_en(scan_en),
    .owner_valid(owner_valid),
    .owner_context(owner_context),
    .owner_host_tag(owner_host_tag),
    .owner_buffer(owner_buffer),
    .owner_offset(owner_offset),
    .owner_count(owner_count),
    .owner_status(owner_status),
    .owner_boundary(owner_boundary),
    .owner_zero(owner_zero),
    .owner_layer(owner_layer),
    .owner_extent(owner_extent),
    .split_hold(split_hold),
    .record_valid(record_valid),
    .record_context(record_context),
    .record_host_tag(record_host_tag),
    .record_status(record_status),
    .record_runs(record_runs),
    .sub_valid(sub_valid),
    .sub_ready(sub_ready),
    .sub_data(sub_data),
    .subread_issued(subread_issued)
  );

  srr_scoreboard u_scoreboard (
    .clk(clk),
    .reset_outputs(reset_outputs),
    .reset_core(reset_core),
    .scan_en(scan_en),
    .context_allocate(context_allocate),
    .context_next(context_next),
    .context_free_count(context_free_count),
    .record_valid(record_valid),
    .record_context(record_context),
    .record_host_tag(record_host_tag),
    .record_status(record_status),
    .record_runs(record_runs),
    .subcpl_valid(subcpl_valid),
    .subcpl_ready(subcpl_ready),
    .subcpl_data(subcpl_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .context_write_enable(context_write_enable),
    .context_write_address(context_write_address),
    .context_write_data(context_write_data),
    .context_read_enable(context_read_enable),
    .context_read_address(context_read_address),
    .context_read_data(context_read_data),
    .stray(stray),
    .contexts_in_use(contexts_in_use),
    .scoreboard_idle(scoreboard_idle)
  );

  // memories
  srr_sram_256x32 u_tag (
    .clk(clk),
    .ce(tag_ce),
    .we(tag_we),
    .addr(memory_address),
    .wdata(tag_wdata),
    .rdata(tag_rdata),
    .bist_active(bist_active),
    .bist_enable(bist_enable[MACRO_TAG]),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_checkerboard(bist_checkerboard),
    .bist_polarity(bist_polarity),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[MACRO_TAG])
  );

  srr_sram_256x128 u_bitmap_0 (
    .clk(clk),
    .ce(bitmap_ce[0]),
    .we(bitmap_we[0]),
    .addr(memory_address),
    .wdata(memory_wdata),
    .rdata(bitmap_rdata[0]),
    .bist_active(bist_active),
    .bist_enable(bist_enable[MACRO_BITMAP0]),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_checkerboard(bist_checkerboard),
    .bist_polarity(bist_polarity),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[MACRO_BITMAP0])
  );

  srr_sram_256x128 u_bitmap_1 (
    .clk(clk),
    .ce(bitmap_ce[1]),
    .we(bitmap_we[1]),
    .addr(memory_address),
    .wdata(memory_wdata),
    .rdata(bitmap_rdata[1]),
    .bist_active(bist_active),
    .bist_enable(bist_enable[MACRO_BITMAP0 + 1]),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_checkerboard(bist_checkerboard),
    .bist_polarity(bist_polarity),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[MACRO_BITMAP0 + 1])
  );

  srr_sram_256x128 u_bitmap_2 (
    .clk(clk),
    .ce(bitmap_ce[2]),
    .we(bitmap_we[2]),
    .addr(memory_address),
    .wdata(memory_wdata),
    .rdata(bitmap_rdata[2]),
    .bist_active(bist_active),
    .bist_enable(bist_enable[MACRO_BITMAP0 + 2]),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_checkerboard(bist_checkerboard),
    .bist_polarity(bist_polarity),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[MACRO_BITMAP0 + 2])
  );

  srr_sram_256x128 u_bitmap_3 (
    .clk(clk),
    .ce(bitmap_ce[3]),
    .we(bitmap_we[3]),
    .addr(memory_address),
    .wdata(memory_wdata),
    .rdata(bitmap_rdata[3]),
    .bist_active(bist_active),
    .bist_enable(bist_enable[MACRO_BITMAP0 + 3]),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_checkerboard(bist_checkerboard),
    .bist_polarity(bist_polarity),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[MACRO_BITMAP0 + 3])
  );

  srr_sram_256x128 u_extent_0 (
    .clk(clk),
    .ce(extent_ce[0]),
    .we(extent_we[0]),
    .addr(memory_address),
    .wdata(memory_wdata),
    .rdata(extent_rdata[0]),
    .bist_active(bist_active),
    .bist_enable(bist_enable[MACRO_EXTENT0]),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_checkerboard(bist_checkerboard),
    .bist_polarity(bist_polarity),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[MACRO_EXTENT0])
  );

  srr_sram_256x128 u_extent_1 (
    .clk(clk),
    .ce(extent_ce[1]),
    .we(extent_we[1]),
    .addr(memory_address),
    .wdata(memory_wdata),
    .rdata(extent_rdata[1]),
    .bist_active(bist_active),
    .bist_enable(bist_enable[MACRO_EXTENT0 + 1]),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_checkerboard(bist_checkerboard),
    .bist_polarity(bist_polarity),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[MACRO_EXTENT0 + 1])
  );

  srr_sram_256x128 u_extent_2 (
    .clk(clk),
    .ce(extent_ce[2]),
    .we(extent_we[2]),
    .addr(memory_address),
    .wdata(memory_wdata),
    .rdata(extent_rdata[2]),
    .bist_active(bist_active),
    .bist_enable(bist_enable[MACRO_EXTENT0 + 2]),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_checkerboard(bist_checkerboard),
    .bist_polarity(bist_polarity),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[MACRO_EXTENT0 + 2])
  );

  srr_sram_256x128 u_extent_3 (
    .clk(clk),
    .ce(extent_ce[3]),
    .we(extent_we[3]),
    .addr(memory_address),
    .wdata(memory_wdata),
    .rdata(extent_rdata[3]),
    .bist_active(bist_active),
    .bist_enable(bist_enable[MACRO_EXTENT0 + 3]),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_checkerboard(bist_checkerboard),
    .bist_polarity(bist_polarity),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[MACRO_EXTENT0 + 3])
  );

  srr_regfile_64x64 u_context (
    .clk(clk),
    .write_enable(context_write_enable),
    .write_address(context_write_address),
    .write_data(context_write_data),
    .read_enable(context_read_enable),
    .read_address(context_read_address),
    .read_data(context_read_data),
    .bist_active(bist_active),
    .bist_enable(bist_enable[MACRO_CONTEXT]),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_checkerboard(bist_checkerboard),
    .bist_polarity(bist_polarity),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[MACRO_CONTEXT])
  );

  // test
  srr_bist u_bist (
    .clk(clk),
    .reset_core(reset_core),
    .scan_en(scan_en),
    .apb_start(apb_start),
    .apb_mask(apb_mask),
    .tap_start(tap_start),
    .tap_mask(tap_mask),
    .intake_idle(intake_idle),
    .scoreboard_idle(scoreboard_idle),
    .bist_hold(bist_hold),
    .bist_active(bist_active),
    .bist_enable(bist_enable),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_checkerboard(bist_checkerboard),
    .bist_polarity(bist_polarity),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .status_done(status_done),
    .status_pending(status_pending),
    .status_running(status_running),
    .status_busy(status_busy),
    .status_start_ignored(status_start_ignored),
    .status_pass(status_pass),
    .status_mask(status_mask),
    .status_from_tap(status_from_tap),
    .done_event(done_event),
    .ignored_event(ignored_event)
  );

  srr_tap u_tap (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .clk(clk),
    .reset_core(reset_core),
    .bist_done(status_done),
    .bist_busy(status_busy),
    .bist_start_ignored(status_start_ignored),
    .bist_pass(status_pass),
    .bist_mask(status_mask),
    .bist_from_tap(status_from_tap),
    .tap_start(tap_start),
    .tap_mask(tap_mask)
  );

  // registers
  srr_regfile u_regfile (
    .apb_pclk(apb_pclk),
    .apb_reset_outputs(apb_reset_outputs),
    .apb_reset_core(apb_reset_core),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .clk(clk),
    .reset_core(reset_core),
    .scan_en(scan_en),
    .command_accepted(command_accepted),
    .subread_issued(subread_issued),
    .punt_issued(punt_issued),
    .stray(stray),
    .range_error(range_error),
    .fill_done(fill_done),
    .table_ready(table_ready),
    .contexts_in_use(contexts_in_use),
    .bist_done(status_done),
    .bist_pending(status_pending),
    .bist_running(status_running),
    .bist_busy(status_busy),
    .bist_start_ignored(status_start_ignored),
    .bist_pass(status_pass),
    .bist_mask(status_mask),
    .bist_from_tap(status_from_tap),
    .bist_done_event(done_event),
    .bist_ignored_event(ignored_event),
    .apb_start(apb_start),
    .apb_mask(apb_mask)
  );

endmodule

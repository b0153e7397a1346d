module skien_srr_smoke_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [127:0] fill_data = '0;
  logic punt_valid;
  logic punt_ready = 1'b1;
  logic [127:0] punt_data;
  logic sub_valid;
  logic sub_ready = 1'b1;
  logic [127:0] sub_data;
  logic subcpl_valid = 1'b0;
  logic subcpl_ready;
  logic [31:0] subcpl_data = '0;
  logic cpl_valid;
  logic cpl_ready = 1'b1;
  logic [31:0] cpl_data;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic jtag_tck = 1'b0;
  logic jtag_tdo;
  logic jtag_tdo_en;
  logic [15:0] scan_out;

  skien_srr u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .punt_valid(punt_valid),
    .punt_ready(punt_ready),
    .punt_data(punt_data),
    .sub_valid(sub_valid),
    .sub_ready(sub_ready),
    .sub_data(sub_data),
    .subcpl_valid(subcpl_valid),
    .subcpl_ready(subcpl_ready),
    .subcpl_data(subcpl_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .jtag_tck(jtag_tck),
    .jtag_trst_n(1'b0),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;
  always #50 apb_pclk = ~apb_pclk;
  always #200 jtag_tck = ~jtag_tck;

  longint cycle = 0;
  int errors = 0;
  logic [127:0] subs [$];
  logic [31:0] cpls [$];
  logic [127:0] punts [$];
  logic [31:0] backend [$];
  longint backend_due [$];
  longint accepted_at [$];
  int first_latency = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("error at cycle %0d: %s", cycle, message);
  endtask

  // storage backend completes each sub-read twenty cycles later
  always @(posedge clk) begin
    if (cmd_valid && cmd_ready)
      accepted_at.push_back(cycle);
    if (sub_valid && sub_ready) begin
      subs.push_back(sub_data);
      backend.push_back({19'd0, 1'b0, sub_data[11:6], sub_data[5:0]});
      backend_due.push_back(cycle + 20);
    end
    if (cpl_valid && cpl_ready)
      cpls.push_back(cpl_data);
    if (punt_valid && punt_ready)
      punts.push_back(punt_data);
  end

  // cycles from the first command handshake to its first sub_valid
  logic sub_seen = 1'b0;
  always @(posedge clk) begin
    if (sub_valid && !sub_seen && first_latency == 0 && accepted_at.size() != 0)
      first_latency = int'(cycle - accepted_at[0]);
    sub_seen <= sub_valid;
  end

  always @(negedge clk) begin
    subcpl_valid <= 1'b0;
    if (backend.size() != 0 && backend_due[0] <= cycle) begin
      subcpl_valid <= 1'b1;
      subcpl_data <= backend.pop_front();
      void'(backend_due.pop_front());
    end
  end

  function automatic logic [7:0] key_index(input logic [35:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^ {4'b0000, key[35:32]};
  endfunction

  task automatic send_command(input logic [15:0] host_tag, input logic [35:0] key, input logic [5:0] offset, input logic [6:0] count, input logic [39:0] buffer);
    @(negedge clk);
    cmd_data <= {23'd0, buffer, count, key[25:0], offset, key[35:26], host_tag};
    cmd_valid <= 1'b1;
    do @(posedge clk); while (!cmd_ready);
    @(negedge clk);
    cmd_valid <= 1'b0;
  endtask

  task automatic send_beat(input logic [127:0] beat);
    @(negedge clk);
    fill_data <= beat;
    fill_valid <= 1'b1;
    do @(posedge clk); while (!fill_ready);
    @(negedge clk);
    fill_valid <= 1'b0;
  endtask

  localparam logic [35:0] KEY_HIT = 36'h3_1234_5678;
  localparam logic [35:0] KEY_MISS = 36'h3_1234_5779;
  localparam logic [47:0] SECTOR_LAYER0 = 48'h0000_0100_0000;
  localparam logic [47:0] SECTOR_LAYER1 = 48'h0000_0200_0000;
  localparam logic [11:0] DEVICE_LAYER0 = 12'h00a;
  localparam logic [11:0] DEVICE_LAYER1 = 12'h00b;
  localparam logic [39:0] BUFFER = 40'h00_0001_0000;

  function automatic logic [127:0] expected_sub(input logic [5:0] context_number, input logic [5:0] index, input logic [2:0] layer,
                                                input logic zero, input logic [11:0] device, input logic [47:0] sector,
                                                input logic [6:0] count, input logic [39:0] buffer);
    return {5'd0, buffer, count, sector, device, zero, layer, index, context_number};
  endfunction

  initial begin
    // reset and tag sweep
    repeat (10) @(negedge clk);
    rst_n <= 1'b1;
    apb_presetn <= 1'b1;
    while (!cmd_ready)
      @(negedge clk);
    if (!fill_ready || !subcpl_ready)
      fail("ports closed after the sweep");

    // one window entry with two layers
    send_beat({89'd0, 3'd1, KEY_HIT[35:8], key_index(KEY_HIT)});
    send_beat({64'h0000_0000_ffff_ff00, 64'h0000_0000_0000_ffff});
    for (int k = 1; k < 4; k++)
      send_beat({$urandom, $urandom, $urandom, $urandom});
    send_beat({4'd0, DEVICE_LAYER1, SECTOR_LAYER1, 4'd0, DEVICE_LAYER0, SECTOR_LAYER0});
    for (int k = 1; k < 4; k++)
      send_beat({$urandom, $urandom, $urandom, $urandom});
    repeat (2) @(negedge clk);

    // a hit with two runs, a miss on the same index, a hit ending in zero fill, and a range error
    send_command(16'h0001, KEY_HIT, 6'd4, 7'd24, BUFFER);
    repeat (12) @(negedge clk);
    send_command(16'h0002, KEY_MISS, 6'd0, 7'd8, BUFFER);
    send_command(16'h0003, KEY_HIT, 6'd30, 7'd6, BUFFER);
    send_command(16'h0004, KEY_HIT, 6'd60, 7'd8, BUFFER);
    repeat (100) @(negedge clk);

    if (first_latency > 8 || first_latency == 0)
      fail($sformatf("first sub-read after %0d cycles", first_latency));
    if (subs.size() != 4)
      fail($sformatf("%0d sub-reads, expected 4", subs.size()));
    else begin
      if (subs[0] != expected_sub(6'd0, 6'd0, 3'd0, 1'b0, DEVICE_LAYER0, SECTOR_LAYER0 + 48'd4, 7'd12, BUFFER))
        fail($sformatf("sub-read 0 %h", subs[0]));
      if (subs[1] != expected_sub(6'd0, 6'd1, 3'd1, 1'b0, DEVICE_LAYER1, SECTOR_LAYER1 + 48'd16, 7'd12, BUFFER + 40'd12))
        fail($sformatf("sub-read 1 %h", subs[1]));
      if (subs[2] != expected_sub(6'd2, 6'd0, 3'd1, 1'b0, DEVICE_LAYER1, SECTOR_LAYER1 + 48'd30, 7'd2, BUFFER))
        fail($sformatf("sub-read 2 %h", subs[2]));
      if (subs[3] != expected_sub(6'd2, 6'd1, 3'd0, 1'b1, 12'd0, 48'd0, 7'd4, BUFFER + 40'd2))
        fail($sformatf("sub-read 3 %h", subs[3]));
    end
    if (punts.size() != 1 || punts[0] != {15'd0, key_index(KEY_MISS), 40'(BUFFER), 7'd8, KEY_MISS[25:0], 6'd0, KEY_MISS[35:26], 16'h0002})
      fail("punt missing or wrong");
    if (cpls.size() != 4)
      fail($sformatf("%0d read completions, expected 4", cpls.size()));
    else begin
      if (cpls[0] != {7'd0, 7'd2, 2'd0, 16'h0001})
        fail($sformatf("completion 0 %h", cpls[0]));
      if (cpls[1] != {7'd0, 7'd0, 2'd1, 16'h0002})
        fail($sformatf("completion 1 %h", cpls[1]));
      if (cpls[2] != {7'd0, 7'd2, 2'd0, 16'h0003})
        fail($sformatf("completion 2 %h", cpls[2]));
      if (cpls[3] != {7'd0, 7'd0, 2'd2, 16'h0004})
        fail($sformatf("completion 3 %h", cpls[3]));
    end
    if (scan_out != 16'd0)
      fail("scan_out driven");
    $display("FIGURE first_subread_cycles %0d", first_latency);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule

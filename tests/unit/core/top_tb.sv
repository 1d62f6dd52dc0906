`timescale 1ps/1ps

module top_tb #(parameter int LANES = 8);

  localparam int PIX_PERIOD = 909;
  localparam int FAB_PERIOD = 2500;
  localparam int WAVES = 2048;

  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // 909 ps from half periods of 454 and 455 ps, since the timescale is 1 ps
  always begin
    #(PIX_PERIOD / 2) pix_clk = 1'b1;
    #(PIX_PERIOD - PIX_PERIOD / 2) pix_clk = 1'b0;
  end
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

  logic         quad_tvalid = 1'b0;
  logic [431:0] quad_tdata = '0;
  logic         quad_tready;
  logic         rfw_valid;
  logic [3:0]   rfw_slot;
  logic         rfw_half;
  logic [11:0]  rfw_reg;
  logic [511:0] rfw_data;
  logic [3:0]   rf_busy = '0;
  logic         wc_valid;
  logic [3:0]   wc_slot;
  logic [3:0]   wc_quads;
  logic [255:0] wc_mask;
  logic [95:0]  wc_sample;
  logic         wc_ready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  galjoen_pis #(.EVAL_LANES(LANES)) dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .quad_tvalid   (quad_tvalid),
    .quad_tdata    (quad_tdata),
    .quad_tready   (quad_tready),
    .rfw_valid     (rfw_valid),
    .rfw_slot      (rfw_slot),
    .rfw_half      (rfw_half),
    .rfw_reg       (rfw_reg),
    .rfw_data      (rfw_data),
    .rf_busy       (rf_busy),
    .wc_valid      (wc_valid),
    .wc_slot       (wc_slot),
    .wc_quads      (wc_quads),
    .wc_mask       (wc_mask),
    .wc_sample     (wc_sample),
    .wc_ready      (wc_ready),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // settings
  string test;
  int    seed;
  int    busy_percent = 25;
  int    ready_percent = 100;
  int    wave_limit = 120;
  int    errors = 0;
  int    now = 0;

  // waves as sent
  logic [431:0] wave_quad [WAVES][8];
  int           wave_quads [WAVES];
  logic [1:0]   wave_mode [WAVES];
  logic [11:0]  wave_base [WAVES];
  int           wave_writes_left [WAVES];
  logic [7:0]   wave_written [WAVES];
  int           wave_accept [WAVES][8];
  int           slot_wave [16];
  int           sent_waves = 0;
  int           sent_quads = 0;
  int           messages = 0;
  logic [431:0] stimulus [$];
  int           stimulus_wave [$];
  int           stimulus_index [$];

  function automatic logic [31:0] random_float();
    return {1'($urandom()), 8'($urandom_range(254, 1)), 23'($urandom())};
  endfunction

  function automatic logic [7:0] random_mask();
    int kind;
    kind = $urandom_range(3);
    if (kind == 0) begin
      return 8'hff;
    end else if (kind == 1) begin
      return 8'h00;
    end
    return 8'($urandom_range(254, 1));
  endfunction

  task automatic add_wave(input int quads, input logic [1:0] mode);
    logic [431:0] quad;
    logic [11:0]  base;
    base = 12'($urandom());
    wave_quads[sent_waves] = quads;
    wave_mode[sent_waves] = mode;
    wave_base[sent_waves] = base;
    wave_writes_left[sent_waves] = (quads > 4 ? 2 : 1) * (mode == 2'd2 ? 4 : 2);
    wave_written[sent_waves] = '0;
    for (int k = 0; k < quads; k++) begin
      for (int w = 0; w < 12; w++) begin
        quad[32*w +: 32] = random_float();
      end
      for (int p = 0; p < 4; p++) begin
        quad[384 + 8*p +: 8] = random_mask();
      end
      quad[427:416] = base;
      quad[429:428] = mode;
      quad[430] = k == 0;
      quad[431] = k == quads - 1;
      wave_quad[sent_waves][k] = quad;
      stimulus.push_back(quad);
      stimulus_wave.push_back(sent_waves);
      stimulus_index.push_back(k);
    end
    sent_waves++;
  endtask

  // the first covered sample of the reset order 0 to 7, or the center
  function automatic logic [2:0] chosen_sample(input logic [7:0] mask, input logic [1:0] mode);
    if (mode == 2'd0 || mask == 8'hff || mask == 8'h00) begin
      return 3'd0;
    end
    for (int s = 0; s < 8; s++) begin
      if (mask[s]) begin
        return 3'(s);
      end
    end
    return 3'd0;
  endfunction

  // checks on the cycle that ended at this edge, then the drives of the next
  logic [3:0] busy_history [5];
  int         first_latency [3] = '{1000, 1000, 1000};

  always @(posedge pix_clk) begin
    now++;
    if (pix_rst_n) begin
      if (quad_tvalid && quad_tready) begin
        if (quad_tdata[430]) begin
          slot_wave[stimulus_wave[0] % 16] = stimulus_wave[0];
        end
        wave_accept[stimulus_wave[0]][stimulus_index[0]] = now;
        void'(stimulus.pop_front());
        void'(stimulus_wave.pop_front());
        void'(stimulus_index.pop_front());
        sent_quads++;
      end
      if (rfw_valid) begin
        check_write();
      end
      if (wc_valid && wc_ready) begin
        check_message();
      end
    end
    for (int i = 4; i > 0; i--) begin
      busy_history[i] = busy_history[i - 1];
    end
    busy_history[0] = rf_busy;

    if (!pix_rst_n) begin
      quad_tvalid <= 1'b0;
    end else if (!(quad_tvalid && !quad_tready)) begin
      quad_tvalid <= stimulus.size() != 0;
      if (stimulus.size() != 0) begin
        quad_tdata <= stimulus[0];
      end
    end
    rf_busy[0] <= $urandom_range(99) < busy_percent;
    rf_busy[1] <= $urandom_range(99) < busy_percent;
    rf_busy[2] <= $urandom_range(99) < busy_percent;
    rf_busy[3] <= $urandom_range(99) < busy_percent;
    wc_ready <= $urandom_range(99) < ready_percent;
  end

  task automatic check_write();
    int          number;
    int          offset;
    int          lane;
    int          closing;
    int          latency;
    logic [31:0] want;
    logic [31:0] got;
    logic [431:0] quad;
    logic        centroid;
    number = slot_wave[rfw_slot];
    offset = int'(12'(rfw_reg - wave_base[number]));
    // the bank was free in the cycle four before the write
    if (busy_history[3][rfw_reg[1:0]] !== 1'b0) begin
      $display("ERROR cycle %0d: write to busy bank %0d", now - 1, rfw_reg[1:0]);
      errors++;
    end
    if (offset > (wave_mode[number] == 2'd2 ? 3 : 1) || wave_written[number][4*rfw_half + offset]
        || (rfw_half && wave_quads[number] <= 4)) begin
      $display("ERROR cycle %0d: unexpected write slot %0d half %0d reg %h", now - 1, rfw_slot, rfw_half, rfw_reg);
      errors++;
      return;
    end
    wave_written[number][4*rfw_half + offset] = 1'b1;
    wave_writes_left[number]--;
    // cycles from the edge that took the quad closing this half to the write
    closing = rfw_half ? wave_quads[number] - 1 : (wave_quads[number] < 4 ? wave_quads[number] - 1 : 3);
    latency = now - 1 - wave_accept[number][closing];
    if (first_latency[wave_mode[number]] > latency) begin
      first_latency[wave_mode[number]] = latency;
    end
    centroid = wave_mode[number] == 2'd1 || offset >= 2;
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 4; p++) begin
        lane = 4*q + p;
        got = rfw_data[32*lane +: 32];
        if (4*rfw_half + q >= wave_quads[number]) begin
          if (got !== 32'd0) begin
            $display("ERROR cycle %0d: absent quad lane %0d not zero", now - 1, lane);
            errors++;
          end
          continue;
        end
        quad = wave_quad[number][4*rfw_half + q];
        want = quad[64*p + 32*(offset % 2) +: 32];
        // centroid values are checked only where the pixel uses its center
        if ((!centroid || quad[384 + 8*p +: 8] == 8'hff || quad[384 + 8*p +: 8] == 8'h00) && got !== want) begin
          $display("ERROR cycle %0d: slot %0d half %0d offset %0d lane %0d is %h, expected %h", now - 1, rfw_slot,
                   rfw_half, offset, lane, got, want);
          errors++;
        end
        if (got === 32'hxxxxxxxx || $isunknown(got)) begin
          $display("ERROR cycle %0d: unknown lane %0d", now - 1, lane);
          errors++;
        end
      end
    end
  endtask

  task automatic check_message();
    int           number;
    logic [255:0] mask;
    logic [95:0]  sample;
    logic [431:0] quad;
    number = messages;
    mask = '0;
    sample = '0;
    for (int k = 0; k < wave_quads[number]; k++) begin
      quad = wave_quad[number][k];
      mask[32*k +: 32] = quad[415:384];
      for (int p = 0; p < 4; p++) begin
        sample[12*k + 3*p +: 3] = chosen_sample(quad[384 + 8*p +: 8], wave_mode[number]);
      end
    end
    if (wc_slot !== 4'(number) || wc_quads !== 4'(wave_quads[number]) || wc_mask !== mask || wc_sample !== sample
        || wave_writes_left[number] != 0) begin
      $display("ERROR cycle %0d: message %0d slot %0d quads %0d, expected slot %0d quads %0d, %0d writes missing%s",
               now - 1, number, wc_slot, wc_quads, number % 16, wave_quads[number], wave_writes_left[number],
               wc_mask !== mask || wc_sample !== sample ? ", lanes differ" : "");
      errors++;
    end
    messages++;
  endtask

  task automatic run_until(input int limit);
    int waited;
    waited = 0;
    while (messages < sent_waves && waited < limit) begin
      @(posedge pix_clk);
      waited++;
    end
    if (messages < sent_waves) begin
      $display("ERROR: %0d of %0d messages after %0d cycles", messages, sent_waves, limit);
      errors++;
    end
  endtask

  initial begin
    int start_quads;
    int start_cycle;
    int rate;
    if (!$value$plusargs("test=%s", test)) begin
      test = "mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int i = 0; i < 5; i++) begin
      busy_history[i] = '1;
    end

    repeat (4) @(posedge fab_clk);
    fab_rst_n = 1'b1;
    @(posedge pix_clk);
    pix_rst_n = 1'b1;

    if (test == "center") begin
      busy_percent = 0;
      for (int w = 0; w < 200; w++) begin
        add_wave(8, 2'd0);
      end
      wait (quad_tready === 1'b1);
      repeat (400) @(posedge pix_clk);
      start_quads = sent_quads;
      start_cycle = now;
      repeat (1000) @(posedge pix_clk);
      rate = (sent_quads - start_quads) * 1000 / (now - start_cycle);
      $display("FIGURE center_quads_per_kcycle %0d", rate);
      if (rate < 990) begin
        $display("ERROR: center-mode waves at %0d quads per 1000 cycles", rate);
        errors++;
      end
      run_until(4000);
    end else begin
      for (int w = 0; w < wave_limit; w++) begin
        add_wave(w % 5 == 4 ? $urandom_range(8, 1) : 8, 2'(w % 3));
      end
      ready_percent = 80;
      wait (quad_tready === 1'b1);
      run_until(6000);
    end

    $display("shortest time from the closing quad to its half-row: center %0d, centroid %0d, both %0d cycles", first_latency[0],
             first_latency[1], first_latency[2]);
    $display("waves %0d, quads %0d, messages %0d", sent_waves, sent_quads, messages);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PIX_PERIOD * 50000);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule

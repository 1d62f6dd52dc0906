`timescale 1ps/1ps

module complete_tb;

  localparam int PERIOD = 909;
  localparam int PIPELINE = 6;
  localparam int WAVES = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // 909 ps from half periods of 454 and 455 ps, since the timescale is 1 ps
  always begin
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD - PERIOD / 2) clk = 1'b0;
  end

  // token at the evaluation output, port writes and the sequencer
  logic         token_valid = 1'b0;
  logic         token_quad = 1'b0;
  logic [3:0]   token_slot = '0;
  logic [2:0]   token_index = '0;
  logic [1:0]   token_mode = '0;
  logic         token_close = 1'b0;
  logic         token_end = 1'b0;
  logic [31:0]  token_masks = '0;
  logic [11:0]  token_samples = '0;
  logic         rfw_valid = 1'b0;
  logic [3:0]   rfw_slot = '0;
  logic         wc_ready = 1'b0;
  logic         wc_valid;
  logic [3:0]   wc_slot;
  logic [3:0]   wc_quads;
  logic [255:0] wc_mask;
  logic [95:0]  wc_sample;
  logic         retire;

  pis_complete u_complete (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .token_valid   (token_valid),
    .token_quad    (token_quad),
    .token_slot    (token_slot),
    .token_index   (token_index),
    .token_mode    (token_mode),
    .token_close   (token_close),
    .token_end     (token_end),
    .token_masks   (token_masks),
    .token_samples (token_samples),
    .rfw_valid     (rfw_valid),
    .rfw_slot      (rfw_slot),
    .wc_valid      (wc_valid),
    .wc_slot       (wc_slot),
    .wc_quads      (wc_quads),
    .wc_mask       (wc_mask),
    .wc_sample     (wc_sample),
    .wc_ready      (wc_ready),
    .retire        (retire)
  );

  // settings of the run
  string test;
  int    seed;
  int    max_quads = 8;
  int    min_quads = 1;
  int    mode_limit = 2;
  int    pause_percent = 0;
  int    repair_percent = 0;
  int    busy_percent = 0;
  int    write_spread = 0;
  int    ready_kind = 0;
  int    ready_percent = 50;
  int    wave_limit = 200;
  int    errors = 0;
  int    now = 0;

  // wave records, by wave number in open order
  logic [3:0]   wave_slot [WAVES];
  int           wave_quads [WAVES];
  logic [255:0] wave_mask [WAVES];
  logic [95:0]  wave_sample [WAVES];
  int           wave_writes_left [WAVES];
  int           wave_last_write [WAVES];
  int           wave_end_cycle [WAVES];
  logic         wave_ended [WAVES];
  int           slot_wave [16];

  // token generator, PIPELINE cycles ahead of the unit
  typedef struct packed {
    logic        valid;
    logic        quad;
    logic [3:0]  slot;
    logic [2:0]  index;
    logic [1:0]  mode;
    logic        close;
    logic        wave_end;
    logic [31:0] masks;
    logic [11:0] samples;
  } token_t;

  token_t pipeline [PIPELINE];
  int     pipeline_wave [PIPELINE];
  int     opened = 0;
  int     taken = 0;
  int     in_flight = 0;
  logic   wave_active = 1'b0;
  int     active_quads = 0;
  int     active_sent = 0;
  logic   active_repair = 1'b0;
  logic [1:0] active_mode = 2'd0;
  int     emitted = 0;
  int     gen_cycles = 0;

  task automatic next_token(output token_t token, output int number);
    token = '0;
    number = -1;
    if (!wave_active && opened < wave_limit && in_flight < 16) begin
      wave_active = 1'b1;
      active_quads = $urandom_range(max_quads, min_quads);
      active_sent = 0;
      active_repair = $urandom_range(99) < repair_percent;
      active_mode = 2'($urandom_range(mode_limit));
      wave_slot[opened] = 4'(opened);
      wave_quads[opened] = active_quads;
      wave_mask[opened] = '0;
      wave_sample[opened] = '0;
      wave_writes_left[opened] = 0;
      wave_last_write[opened] = -1;
      wave_ended[opened] = 1'b0;
      slot_wave[opened % 16] = opened;
      opened++;
      in_flight++;
    end
    if (!wave_active) begin
      return;
    end
    if (active_sent > 0 && $urandom_range(99) < pause_percent) begin
      return;
    end
    number = opened - 1;
    token.valid = 1'b1;
    token.slot = wave_slot[number];
    token.mode = active_mode;
    if (active_sent < active_quads) begin
      token.quad = 1'b1;
      token.index = 3'(active_sent);
      for (int p = 0; p < 4; p++) begin
        token.masks[8*p +: 8] = 8'($urandom());
        token.samples[3*p +: 3] = 3'($urandom());
      end
      wave_mask[number][32*active_sent +: 32] = token.masks;
      wave_sample[number][12*active_sent +: 12] = token.samples;
      active_sent++;
      token.wave_end = active_sent == active_quads && (!active_repair || active_quads == 8);
      token.close = token.wave_end || token.index[1:0] == 2'd3;
      emitted++;
    end else begin
      token.quad = 1'b0;
      token.index = 3'(active_quads - 1);
      token.wave_end = 1'b1;
      token.close = token.index[1:0] != 2'd3;
    end
    if (token.wave_end) begin
      wave_active = 1'b0;
    end
  endtask

  // port writes the scheduler would make, each from five cycles after its close
  int write_wave [$];
  int write_ready [$];

  task automatic pick_write(output logic valid, output logic [3:0] slot);
    int choices [$];
    int choice;
    valid = 1'b0;
    slot = '0;
    if ($urandom_range(99) < busy_percent) begin
      return;
    end
    foreach (write_ready[i]) begin
      if (write_ready[i] <= now) begin
        choices.push_back(i);
      end
    end
    if (choices.size() == 0) begin
      return;
    end
    choice = write_spread == 0 ? choices[0] : choices[$urandom_range(choices.size() - 1)];
    valid = 1'b1;
    slot = wave_slot[write_wave[choice]];
    wave_writes_left[write_wave[choice]]--;
    wave_last_write[write_wave[choice]] = now;
    write_wave.delete(choice);
    write_ready.delete(choice);
  endtask

  // messages
  // A wave at the head is offered two cycles after its last write and four after its last
  // token. With wc_ready low at times, its mask reads may also wait for a buffer and for the
  // reads of the wave before it, which end by the time that wave's message is taken.
  int           late = 0;
  int           due;
  int           take_cycle [WAVES];
  int           burst_start = -100;
  int           burst_length = 0;
  logic         ready_before = 1'b0;
  logic         held = 1'b0;
  logic [367:0] held_message;
  int           message_cycles [$];

  always @(posedge clk) begin
    token_t token;
    int     number;
    logic   write_valid;
    logic [3:0] write_slot;
    now++;
    if (rst_n) begin
      // the message of the cycle that ended
      if (held && (!wc_valid || {wc_slot, wc_quads, wc_mask, wc_sample} !== held_message)) begin
        $display("ERROR cycle %0d: message changed while it waited", now);
        errors++;
      end
      if (wc_valid) begin
        check_message();
      end else if (taken < opened && wave_ended[taken] && wave_writes_left[taken] == 0 && now - 1 >= due) begin
        late++;
        if (late < 5) begin
          $display("ERROR cycle %0d: wave %0d complete and not offered (last write %0d, end %0d)", now - 1, taken,
                   wave_last_write[taken], wave_end_cycle[taken]);
        end
        errors++;
      end
      // three waves wait in their buffers when wc_ready rises, and leave in three cycles
      if (ready_kind == 3 && wc_ready && !ready_before) begin
        burst_start = now - 1;
        burst_length = 0;
        while (burst_length < 3 && taken + burst_length < opened && wave_ended[taken + burst_length]
               && wave_writes_left[taken + burst_length] == 0
               && wave_last_write[taken + burst_length] + 2 <= now - 1
               && wave_end_cycle[taken + burst_length] + 12 <= now - 1) begin
          burst_length++;
        end
      end
      if (ready_kind == 3 && now - 1 < burst_start + burst_length && !(wc_valid && wc_ready)) begin
        $display("ERROR cycle %0d: gap in a burst of waiting messages", now - 1);
        errors++;
      end
      ready_before = wc_ready;
      held = wc_valid && !wc_ready;
      held_message = {wc_slot, wc_quads, wc_mask, wc_sample};
      if (retire !== (wc_valid && wc_ready)) begin
        $display("ERROR cycle %0d: slot release apart from the handshake", now);
        errors++;
      end
      if (wc_valid && wc_ready) begin
        message_cycles.push_back(now);
        take_cycle[taken] = now - 1;
        taken++;
        in_flight--;
      end
    end

    // next cycle's drives
    if (!rst_n) begin
      token_valid <= 1'b0;
      rfw_valid <= 1'b0;
    end else begin
      next_token(token, number);
      if (token.valid) begin
        gen_cycles++;
      end
      for (int i = PIPELINE - 1; i > 0; i--) begin
        pipeline[i] = pipeline[i - 1];
        pipeline_wave[i] = pipeline_wave[i - 1];
      end
      pipeline[0] = token;
      pipeline_wave[0] = number;
      token = pipeline[PIPELINE - 1];
      number = pipeline_wave[PIPELINE - 1];
      token_valid <= token.valid;
      token_quad <= token.quad;
      token_slot <= token.slot;
      token_index <= token.index;
      token_mode <= token.mode;
      token_close <= token.close;
      token_end <= token.wave_end;
      token_masks <= token.masks;
      token_samples <= token.samples;
      if (token.valid && token.close) begin
        for (int r = 0; r < (token.mode == 2'd2 ? 4 : 2); r++) begin
          write_wave.push_back(number);
          write_ready.push_back(now + 5 + (write_spread == 0 ? 0 : $urandom_range(write_spread)));
          wave_writes_left[number]++;
        end
      end
      if (token.valid && token.wave_end) begin
        wave_ended[number] = 1'b1;
        wave_end_cycle[number] = now;
      end
      pick_write(write_valid, write_slot);
      rfw_valid <= write_valid;
      rfw_slot <= write_slot;
    end

    // sequencer
    case (ready_kind)
      0: wc_ready <= 1'b1;
      1: wc_ready <= !wc_ready;
      3: wc_ready <= now % 88 >= 80;
      default: wc_ready <= $urandom_range(99) < ready_percent;
    endcase
  end

  always_comb begin
    due = 0;
    if (taken < opened) begin
      due = wave_last_write[taken] + 2;
      if (wave_end_cycle[taken] + 4 > due) begin
        due = wave_end_cycle[taken] + 4;
      end
      if (ready_kind == 0 && taken >= 3 && take_cycle[taken - 3] + 12 > due) begin
        due = take_cycle[taken - 3] + 12;
      end
      if (ready_kind != 0 && taken >= 1 && take_cycle[taken - 1] + 12 > due) begin
        due = take_cycle[taken - 1] + 12;
      end
    end
  end

  task automatic check_message();
    int number;
    number = taken;
    if (number >= opened) begin
      $display("ERROR cycle %0d: message with no wave behind it", now);
      errors++;
      return;
    end
    if (!wave_ended[number] || wave_writes_left[number] != 0 || wave_last_write[number] >= now - 1) begin
      $display("ERROR cycle %0d: wave %0d offered before it is complete (ended %0d, writes left %0d, last write %0d)",
               now, number, wave_ended[number], wave_writes_left[number], wave_last_write[number]);
      errors++;
    end
    if (wc_slot !== wave_slot[number] || wc_quads !== 4'(wave_quads[number]) || wc_mask !== wave_mask[number]
        || wc_sample !== wave_sample[number]) begin
      $display("ERROR cycle %0d: wave %0d message slot %0d quads %0d, expected slot %0d quads %0d%s", now, number,
               wc_slot, wc_quads, wave_slot[number], wave_quads[number],
               wc_mask !== wave_mask[number] || wc_sample !== wave_sample[number] ? ", lanes differ" : "");
      errors++;
    end
  endtask

  task automatic restart();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    opened = 0;
    taken = 0;
    in_flight = 0;
    wave_active = 1'b0;
    held = 1'b0;
    write_wave.delete();
    write_ready.delete();
    for (int i = 0; i < PIPELINE; i++) begin
      pipeline[i] = '0;
      pipeline_wave[i] = -1;
    end
    rst_n <= 1'b1;
  endtask

  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    while ((taken < wave_limit) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (taken < wave_limit) begin
      $display("ERROR: %0d of %0d messages after %0d cycles", taken, wave_limit, limit);
      errors++;
    end
  endtask

  initial begin
    int start_cycle;
    int start_emitted;
    int start_taken;
    int rate;
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    if (test == "stream") begin
      // center-mode waves of eight quads and one-quad waves at full rate
      min_quads = 8;
      mode_limit = 0;
      wave_limit = 400;
      restart();
      repeat (600) @(posedge clk);
      start_cycle = now;
      start_emitted = emitted;
      repeat (2000) @(posedge clk);
      rate = (emitted - start_emitted) * 1000 / (now - start_cycle);
      $display("FIGURE center_quads_per_kcycle %0d", rate);
      if (rate < 990) begin
        $display("ERROR: center-mode waves at %0d quads per 1000 cycles", rate);
        errors++;
      end
      wait_done(2000);
      max_quads = 1;
      min_quads = 1;
      wave_limit = 1000;
      restart();
      repeat (300) @(posedge clk);
      start_cycle = now;
      start_taken = taken;
      repeat (1000) @(posedge clk);
      rate = (taken - start_taken) * 1000 / (now - start_cycle);
      $display("FIGURE one_quad_waves_per_kcycle %0d", rate);
      if (rate < 495) begin
        $display("ERROR: one-quad waves at %0d per 1000 cycles, the port allows 500", rate);
        errors++;
      end
      wait_done(2000);
    end else if (test == "pauses") begin
      // pauses inside waves and closes by repair, including a close-only token after four quads
      pause_percent = 30;
      repair_percent = 50;
      write_spread = 12;
      busy_percent = 20;
      ready_kind = 2;
      ready_percent = 70;
      wave_limit = 300;
      restart();
      wait_done(20000);
      min_quads = 4;
      max_quads = 4;
      repair_percent = 100;
      wave_limit = 40;
      restart();
      wait_done(4000);
    end else if (test == "burst") begin
      ready_kind = 3;
      max_quads = 4;
      write_spread = 4;
      wave_limit = 150;
      restart();
      wait_done(20000);
    end else if (test == "toggle") begin
      ready_kind = 1;
      write_spread = 6;
      max_quads = 3;
      wave_limit = 500;
      restart();
      wait_done(20000);
    end else begin
      pause_percent = 10;
      repair_percent = 20;
      write_spread = 40;
      busy_percent = 30;
      ready_kind = 2;
      ready_percent = 30;
      wave_limit = 600;
      restart();
      wait_done(40000);
      // pix reset in mid-traffic, then a fresh run
      wave_limit = 100;
      restart();
      repeat (150) @(posedge clk);
      restart();
      ready_percent = 90;
      wave_limit = 200;
      wait_done(20000);
    end

    repeat (20) @(posedge clk);
    if (wc_valid) begin
      $display("ERROR: a message is offered with no wave left");
      errors++;
    end
    $display("waves %0d, messages %0d", opened, taken);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule

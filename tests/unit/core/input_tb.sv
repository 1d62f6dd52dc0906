`timescale 1ps/1ps

module input_tb;

  localparam int PERIOD = 909;
  localparam int CONTROL_W = 27;
  localparam logic [63:0] DEFAULT_POSITIONS = 64'h9773_F95B_BD15_3FD1;
  localparam logic [23:0] DEFAULT_ORDER = 24'hFA_C688;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // 909 ps from half periods of 454 and 455 ps, since the timescale is 1 ps
  always begin
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD - PERIOD / 2) clk = 1'b0;
  end

  // bench-driven inputs
  logic         quad_tvalid = 1'b0;
  logic [431:0] quad_tdata = '0;
  logic         config_valid = 1'b0;
  logic         capture_waiting = 1'b0;
  logic [63:0]  sample_pos = DEFAULT_POSITIONS;
  logic [23:0]  priority_order = DEFAULT_ORDER;
  logic         retire = 1'b0;
  logic         eval_ready = 1'b1;

  // units under test
  logic         quad_ready;
  logic         capture_allow;
  logic [2:0]   error_event;
  logic         reserve;
  logic         allocate;
  logic         pool_full_hold;
  logic         pool_full_retire;
  logic         pool_over_hold;
  logic         pool_over_retire;
  logic         free_valid;
  logic [3:0]   free_slot;
  logic         token_ready;
  logic         token_valid;
  logic         token_quad;
  logic [3:0]   token_slot;
  logic [2:0]   token_index;
  logic [1:0]   token_mode;
  logic         token_close;
  logic [2:0]   token_close_quads;
  logic         token_end;
  logic [11:0]  token_base;
  logic [431:0] token_data;
  logic                 eval_valid;
  logic                 eval_centroid;
  logic [255:0]         eval_center;
  logic [127:0]         eval_deriv;
  logic [31:0]          eval_offset;
  logic [3:0]           eval_use_center;
  logic [CONTROL_W-1:0] eval_control;
  logic [31:0]          eval_masks;
  logic [11:0]          eval_samples;
  logic                 quad_tready;

  assign quad_tready = quad_ready && rst_n;

  pis_input u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .quad_tvalid       (quad_tvalid),
    .quad_tdata        (quad_tdata),
    .quad_ready        (quad_ready),
    .config_valid      (config_valid),
    .capture_waiting   (capture_waiting),
    .capture_allow     (capture_allow),
    .error_event       (error_event),
    .reserve           (reserve),
    .allocate          (allocate),
    .retire            (retire),
    .pool_full_hold    (pool_full_hold),
    .pool_full_retire  (pool_full_retire),
    .pool_over_hold    (pool_over_hold),
    .pool_over_retire  (pool_over_retire),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .token_ready       (token_ready),
    .token_valid       (token_valid),
    .token_quad        (token_quad),
    .token_slot        (token_slot),
    .token_index       (token_index),
    .token_mode        (token_mode),
    .token_close       (token_close),
    .token_close_quads (token_close_quads),
    .token_end         (token_end),
    .token_base        (token_base),
    .token_data        (token_data)
  );

  pis_slot_alloc u_alloc (
    .clk              (clk),
    .rst_n            (rst_n),
    .reserve          (reserve),
    .allocate         (allocate),
    .retire           (retire),
    .pool_full_hold   (pool_full_hold),
    .pool_full_retire (pool_full_retire),
    .pool_over_hold   (pool_over_hold),
    .pool_over_retire (pool_over_retire),
    .free_valid       (free_valid),
    .free_slot        (free_slot)
  );

  pis_select #(
    .CONTROL_W (CONTROL_W)
  ) u_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_pos      (sample_pos),
    .priority_order  (priority_order),
    .token_ready     (token_ready),
    .token_valid     (token_valid),
    .token_quad      (token_quad),
    .token_mode      (token_mode),
    .token_control   ({token_base, token_end, token_close_quads, token_close, token_mode,
                       token_index, token_slot, token_quad}),
    .token_data      (token_data),
    .eval_ready      (eval_ready),
    .eval_valid      (eval_valid),
    .eval_centroid   (eval_centroid),
    .eval_center     (eval_center),
    .eval_deriv      (eval_deriv),
    .eval_offset     (eval_offset),
    .eval_use_center (eval_use_center),
    .eval_control    (eval_control),
    .eval_masks      (eval_masks),
    .eval_samples    (eval_samples)
  );

  // expected tokens, built from the accepted quads by the interface rules
  typedef struct packed {
    logic         quad;
    logic [3:0]   slot;
    logic [2:0]   index;
    logic [1:0]   mode;
    logic         close;
    logic [2:0]   close_quads;
    logic         wave_end;
    logic [11:0]  base;
    logic [431:0] data;
  } token_t;

  token_t      expected [$];
  logic [87:0] token_config [$];
  int          errors = 0;
  int          cycle = 0;

  // reference wave state at the port
  logic        model_open = 1'b0;
  logic [2:0]  model_index = 3'd0;
  logic [3:0]  model_slot = 4'd0;
  logic [3:0]  model_next_slot = 4'd0;
  logic [1:0]  model_mode = 2'd0;
  logic [11:0] model_base = 12'd0;
  int          model_in_flight = 0;
  int          model_repairs = 0;
  int          model_events [3] = '{0, 0, 0};
  logic        force_retire_now = 1'b0;
  int          overbooked = 0;
  int          slots_given = 0;
  int          seen_events [3] = '{0, 0, 0};
  logic [2:0]  arrival_events = 3'd0;
  int          accept_version = 0;
  int          model_version = 0;
  int          expected_version [$];

  task automatic model_accept(input logic [431:0] quad);
    logic   first;
    logic   last;
    logic   opens;
    logic [2:0] index;
    token_t token;
    first = quad[430];
    last = quad[431];
    opens = first || !model_open;
    arrival_events = 3'd0;
    if (first && model_open) begin
      token = '0;
      token.quad = 1'b0;
      token.slot = model_slot;
      token.index = model_index - 3'd1;
      token.mode = model_mode;
      token.base = model_base;
      token.wave_end = 1'b1;
      token.close = token.index[1:0] != 2'd3;
      token.close_quads = 3'(token.index[1:0]) + 3'd1;
      expected.push_back(token);
      expected_version.push_back(model_version);
      model_repairs++;
      model_events[1]++;
      arrival_events[1] = 1'b1;
    end
    if (opens) begin
      if (model_in_flight >= 16 && !(first && model_open)) begin
        $display("ERROR cycle %0d: a wave opened while all 16 slots were in flight", cycle);
        errors++;
      end
      if (model_in_flight >= 16) begin
        overbooked++;
      end
      model_in_flight++;
      model_slot = model_next_slot;
      model_next_slot = model_next_slot + 4'd1;
      model_mode = quad[429:428] == 2'd3 ? 2'd0 : quad[429:428];
      model_base = quad[427:416];
      model_version = accept_version;
      if (!first) begin
        model_repairs++;
        model_events[0]++;
        arrival_events[0] = 1'b1;
      end
      if (quad[429:428] == 2'd3) begin
        model_repairs++;
        model_events[2]++;
        arrival_events[2] = 1'b1;
      end
    end
    index = opens ? 3'd0 : model_index;
    token.quad = 1'b1;
    token.slot = model_slot;
    token.index = index;
    token.mode = model_mode;
    token.base = model_base;
    token.wave_end = last || index == 3'd7;
    token.close = token.wave_end || index[1:0] == 2'd3;
    token.close_quads = 3'(index[1:0]) + 3'd1;
    token.data = quad;
    expected.push_back(token);
    expected_version.push_back(model_version);
    model_open = !token.wave_end;
    model_index = index + 3'd1;
  endtask

  // selection reference
  task automatic select_reference(input logic [7:0] mask, input logic centroid, input logic [87:0] configuration,
                                  output logic use_center, output logic [7:0] offset, output logic [2:0] sample);
    logic       found;
    logic [2:0] entry;
    found = 1'b0;
    sample = 3'd0;
    for (int j = 0; j < 8; j++) begin
      entry = configuration[64 + 3*j +: 3];
      if (!found && mask[entry]) begin
        found = 1'b1;
        sample = entry;
      end
    end
    use_center = !centroid || mask == 8'hff || mask == 8'h00 || !found;
    offset = use_center ? 8'd0 : configuration[8*sample +: 8];
    if (use_center) begin
      sample = 3'd0;
    end
  endtask

  // stimulus
  string test;
  int    seed;
  int    quad_gap_percent = 0;
  int    eval_stall_percent = 0;
  int    retire_percent = 60;
  int    capture_percent = 0;
  int    repeated_order_percent = 0;
  logic  hold_retire = 1'b0;

  logic [431:0] stimulus [$];

  // checks at each edge, on the values before it, then the bench's own drives
  int          waves_ended = 0;
  int          waves_retired = 0;
  int          wave_version [16];
  int          config_version = 0;
  int          accepted = 0;
  int          captures = 0;
  int          first_accept = -1;
  int          last_accept = -1;
  int          stall_log [$];
  int          capture_log [$];
  int          block_log [$];
  int          entry_version [$];
  logic [87:0] pending_config;
  int          stage_quads = 0;
  logic        quad_leaves;
  logic        capture_now;
  logic        allow_expected;
  logic        ready_low_due = 1'b0;
  logic [2:0]  events_due [8] = '{default: 3'd0};

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // capture point: quad_ready low, no wave open at the port, and every quad accepted before
      // has left the input register or leaves it in this cycle
      quad_leaves = token_valid && token_ready && token_quad;
      allow_expected = !quad_ready && !model_open && stage_quads - int'(quad_leaves) == 0;
      capture_now = capture_waiting && capture_allow;
      if (capture_allow !== allow_expected) begin
        $display("ERROR cycle %0d: capture_allow %b, expected %b (port open %0d, %0d quads in the input stage)", cycle,
                 capture_allow, allow_expected, model_open, stage_quads);
        errors++;
      end
      if (ready_low_due && quad_ready) begin
        $display("ERROR cycle %0d: quad_ready high while a capture waits at a closed port", cycle);
        errors++;
      end

      // events three edges after acceptance
      if (error_event !== events_due[cycle % 8]) begin
        $display("ERROR cycle %0d: error events %b, expected %b", cycle, error_event, events_due[cycle % 8]);
        errors++;
      end
      events_due[cycle % 8] = 3'd0;

      // port handshake
      if (quad_tvalid && !quad_tready) begin
        stall_log.push_back(cycle);
      end
      stage_quads -= int'(quad_leaves);
      if (quad_tvalid && quad_tready) begin
        if (!config_valid) begin
          $display("ERROR cycle %0d: quad taken before the configuration arrived", cycle);
          errors++;
        end
        accept_version = config_version + int'(capture_now);
        model_accept(quad_tdata);
        events_due[(cycle + 3) % 8] = arrival_events;
        stage_quads++;
        accepted++;
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        last_accept = cycle;
      end
      ready_low_due = capture_waiting && !capture_allow && !model_open;
      if (ready_low_due) begin
        block_log.push_back(cycle + 1);
      end
      if (token_valid && token_ready && token_quad && token_index == 3'd0) begin
        if (slots_given >= 16) begin
          $display("ERROR cycle %0d: a slot given while all 16 are in use", cycle);
          errors++;
        end
        slots_given++;
      end
      if (retire) begin
        model_in_flight--;
        slots_given--;
      end

      // tokens into the selection stage
      if (token_valid && token_ready) begin
        token_config.push_back({priority_order, sample_pos});
        entry_version.push_back(config_version);
        if (token_quad && token_index == 3'd0) begin
          wave_version[token_slot] = config_version;
        end else if (token_quad && wave_version[token_slot] != config_version) begin
          $display("ERROR cycle %0d: slot %0d saw two configurations", cycle, token_slot);
          errors++;
        end
      end

      // tokens out of the selection stage
      if (eval_valid && eval_ready) begin
        check_token();
      end

      for (int e = 0; e < 3; e++) begin
        seen_events[e] += int'(error_event[e]);
      end
    end

    // quad driver
    if (!rst_n) begin
      quad_tvalid <= 1'b0;
    end else begin
      if (quad_tvalid && quad_tready) begin
        void'(stimulus.pop_front());
      end
      if (quad_tvalid && !quad_tready) begin
        quad_tvalid <= 1'b1;
      end else if (stimulus.size() != 0 && $urandom_range(99) >= quad_gap_percent) begin
        quad_tvalid <= 1'b1;
        quad_tdata <= stimulus[0];
      end else begin
        quad_tvalid <= 1'b0;
      end
    end

    // completion stand-in: a wave that has left selection may retire
    if (!force_retire_now) begin
      retire <= 1'b0;
    end
    if (rst_n && !hold_retire && waves_retired < waves_ended && $urandom_range(99) < retire_percent) begin
      retire <= 1'b1;
      waves_retired++;
    end

    // evaluation back-pressure
    eval_ready <= $urandom_range(99) >= eval_stall_percent;

    // configuration transfers
    if (capture_waiting && capture_allow && rst_n) begin
      captures++;
      capture_log.push_back(cycle);
      capture_waiting <= 1'b0;
      {priority_order, sample_pos} <= pending_config;
      config_version++;
    end else if (!capture_waiting && rst_n && config_valid && $urandom_range(999) < capture_percent) begin
      capture_waiting <= 1'b1;
      pending_config[63:0] <= {$urandom(), $urandom()};
      if ($urandom_range(99) < repeated_order_percent) begin
        pending_config[87:64] <= {8{3'($urandom_range(7))}} ^ {21'd0, 3'($urandom_range(7))};
      end else begin
        pending_config[87:64] <= random_order();
      end
    end
  end

  task automatic check_token();
    token_t      want;
    logic [87:0] configuration;
    logic        use_center;
    logic [7:0]  offset;
    logic [2:0]  sample;
    logic [3:0]  want_use_center;
    logic [31:0] want_offset;
    logic [11:0] want_samples;
    logic        centroid;
    int          version;
    int          want_version;
    if (expected.size() == 0) begin
      $display("ERROR cycle %0d: token with no quad behind it", cycle);
      errors++;
      return;
    end
    want = expected.pop_front();
    configuration = token_config.pop_front();
    version = entry_version.pop_front();
    want_version = expected_version.pop_front();
    if (want.quad && version != want_version) begin
      $display("ERROR cycle %0d: slot %0d quad %0d used configuration %0d, its wave was opened under %0d", cycle,
               want.slot, want.index, version, want_version);
      errors++;
    end
    if (eval_control != {want.base, want.wave_end, want.close_quads, want.close, want.mode, want.index,
                         want.slot, want.quad}) begin
      $display("ERROR cycle %0d: tag %h, expected quad %0d slot %0d index %0d mode %0d close %0d quads %0d end %0d base %h",
               cycle, eval_control, want.quad, want.slot, want.index, want.mode, want.close, want.close_quads,
               want.wave_end, want.base);
      errors++;
    end
    if (want.wave_end) begin
      waves_ended++;
    end
    if (!want.quad) begin
      if (eval_centroid) begin
        $display("ERROR cycle %0d: a close-only token asks for evaluation", cycle);
        errors++;
      end
      return;
    end
    centroid = want.mode != 2'd0;
    for (int p = 0; p < 4; p++) begin
      select_reference(want.data[384 + 8*p +: 8], centroid, configuration, use_center, offset, sample);
      want_use_center[p] = use_center;
      want_offset[8*p +: 8] = offset;
      want_samples[3*p +: 3] = sample;
    end
    if (eval_centroid != centroid || eval_center != want.data[255:0] || eval_deriv != want.data[383:256]
        || eval_masks != want.data[415:384]) begin
      $display("ERROR cycle %0d: slot %0d quad %0d data differ", cycle, want.slot, want.index);
      errors++;
    end
    if (eval_use_center != want_use_center || eval_offset != want_offset || eval_samples != want_samples) begin
      $display("ERROR cycle %0d: slot %0d quad %0d selection %b %h %h, expected %b %h %h", cycle, want.slot,
               want.index, eval_use_center, eval_offset, eval_samples, want_use_center, want_offset, want_samples);
      errors++;
    end
  endtask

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

  function automatic logic [431:0] make_quad(input logic first, input logic last, input logic [1:0] mode);
    logic [431:0] quad;
    for (int w = 0; w < 12; w++) begin
      quad[32*w +: 32] = $urandom();
    end
    for (int p = 0; p < 4; p++) begin
      quad[384 + 8*p +: 8] = random_mask();
    end
    quad[427:416] = 12'($urandom());
    quad[429:428] = mode;
    quad[430] = first;
    quad[431] = last;
    return quad;
  endfunction

  task automatic add_wave(input int quads, input logic first, input logic last, input logic [1:0] mode);
    for (int k = 0; k < quads; k++) begin
      stimulus.push_back(make_quad(k == 0 ? first : 1'b0, k == quads - 1 ? last : 1'b0, mode));
    end
  endtask

  task automatic build_repairs();
    // a wave of five quads closed by a one-quad wave: the close-only token closes half 1
    add_wave(5, 1'b1, 1'b0, 2'd0);
    add_wave(1, 1'b1, 1'b1, 2'd1);
    // exactly four quads and a pause: the close-only token closes nothing
    add_wave(4, 1'b1, 1'b0, 2'd2);
    add_wave(3, 1'b1, 1'b1, 2'd1);
    // a quad without first while no wave is open
    add_wave(2, 1'b0, 1'b1, 2'd2);
    // reserved mode, then reserved mode on an open repair
    add_wave(3, 1'b1, 1'b1, 2'd3);
    add_wave(2, 1'b0, 1'b1, 2'd3);
    // reserved mode on the wave that a close repair opens
    add_wave(6, 1'b1, 1'b0, 2'd1);
    add_wave(8, 1'b1, 1'b1, 2'd3);
    // eight quads without last close by themselves, and the next quad lacks first
    add_wave(8, 1'b1, 1'b0, 2'd2);
    add_wave(8, 1'b0, 1'b0, 2'd0);
    add_wave(7, 1'b1, 1'b0, 2'd1);
    add_wave(1, 1'b1, 1'b1, 2'd0);
    for (int w = 0; w < 40; w++) begin
      add_wave($urandom_range(8, 1), $urandom_range(3) != 0, $urandom_range(3) != 0, 2'($urandom_range(3)));
    end
    // a clean wave last, so that every repair has a quad behind it to hold off
    add_wave(2, 1'b1, 1'b1, 2'd0);
  endtask

  task automatic build_waves(input int count, input int max_quads, input logic clean);
    for (int w = 0; w < count; w++) begin
      if (clean) begin
        add_wave($urandom_range(max_quads, 1), 1'b1, 1'b1, 2'($urandom_range(2)));
      end else begin
        add_wave($urandom_range(max_quads, 1), $urandom_range(7) != 0, $urandom_range(4) != 0,
                 2'($urandom_range(3)));
      end
    end
  endtask

  function automatic logic [23:0] random_order();
    logic [2:0] order [8];
    logic [2:0] swap;
    int         other;
    for (int j = 0; j < 8; j++) begin
      order[j] = 3'(j);
    end
    for (int j = 7; j > 0; j--) begin
      other = $urandom_range(j);
      swap = order[j];
      order[j] = order[other];
      order[other] = swap;
    end
    return {order[7], order[6], order[5], order[4], order[3], order[2], order[1], order[0]};
  endfunction

  // stall accounting between the first and the last acceptance of a directed run
  function automatic int count_between(input int log [$], input int from, input int to);
    int count;
    count = 0;
    foreach (log[i]) begin
      if (log[i] > from && log[i] <= to) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic reset_model();
    expected.delete();
    token_config.delete();
    expected_version.delete();
    entry_version.delete();
    stage_quads = 0;
    ready_low_due = 1'b0;
    events_due = '{default: 3'd0};
    model_open = 1'b0;
    model_index = 3'd0;
    model_next_slot = 4'd0;
    model_in_flight = 0;
    waves_ended = 0;
    waves_retired = 0;
    slots_given = 0;
  endtask

  task automatic wait_drain(input int limit);
    int waited;
    waited = 0;
    while ((stimulus.size() != 0 || expected.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR: traffic did not drain, %0d quads and %0d tokens left", stimulus.size(), expected.size());
      errors++;
    end
  endtask

  task automatic start(input int config_delay);
    rst_n = 1'b0;
    config_valid = 1'b0;
    repeat (3) @(posedge clk);
    reset_model();
    rst_n <= 1'b1;
    repeat (config_delay) begin
      @(posedge clk);
      if (quad_tready) begin
        $display("ERROR cycle %0d: quad_tready before the configuration arrived", cycle);
        errors++;
      end
    end
    config_valid <= 1'b1;
  endtask

  // slot exhaustion: 16 waves wait for completion, the 17th first quad is held off
  task automatic run_slots();
    hold_retire = 1'b1;
    for (int w = 0; w < 18; w++) begin
      add_wave($urandom_range(3, 1), 1'b1, 1'b1, 2'd0);
    end
    start(4);
    repeat (80) @(posedge clk);
    if (model_in_flight != 16 || !quad_tvalid || quad_tready) begin
      $display("ERROR: pool not held at 16 waves (%0d in flight, tready %0d)", model_in_flight, quad_tready);
      errors++;
    end
    // one slot back: the waiting wave opens at the next edge
    for (int round = 0; round < 2; round++) begin
      force_retire();
      if (!quad_tready) begin
        $display("ERROR cycle %0d: slot released at the last edge is not offered", cycle);
        errors++;
      end
      @(posedge clk);
      #1;
      if (model_in_flight != 16) begin
        $display("ERROR cycle %0d: the waiting wave did not take the released slot", cycle);
        errors++;
      end
      repeat (12) @(posedge clk);
    end
    // the last slot goes to a wave left open, whose quads keep flowing, and a close repair then
    // opens a wave that must wait at the head for a slot, with quad_tready low behind it
    while (stimulus.size() != 0) begin
      @(posedge clk);
    end
    force_retire();
    add_wave(5, 1'b1, 1'b0, 2'd1);
    add_wave(2, 1'b1, 1'b1, 2'd2);
    add_wave(3, 1'b1, 1'b1, 2'd0);
    repeat (40) @(posedge clk);
    if (overbooked != 1 || slots_given != 16 || stimulus.size() != 4) begin
      $display("ERROR: close repair at a full pool: %0d overbooked, %0d slots given, %0d quads left", overbooked,
               slots_given, stimulus.size());
      errors++;
    end
    hold_retire = 1'b0;
    wait_drain(2000);
  endtask

  task automatic force_retire();
    @(negedge clk);
    force_retire_now = 1'b1;
    retire = 1'b1;
    waves_retired++;
    @(posedge clk);
    #1;
    force_retire_now = 1'b0;
    retire = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    if (test == "repairs") begin
      build_repairs();
      start(6);
      wait_drain(4000);
      if (count_between(stall_log, first_accept, last_accept) != model_repairs) begin
        $display("ERROR: %0d stall cycles for %0d repairs", count_between(stall_log, first_accept, last_accept),
                 model_repairs);
        errors++;
      end
    end else if (test == "capture") begin
      capture_percent = 40;
      build_waves(120, 8, 1'b1);
      start(2);
      wait_drain(6000);
      if (count_between(stall_log, first_accept, last_accept) != count_between(block_log, first_accept,
                                                                                  last_accept)) begin
        $display("ERROR: %0d stall cycles for %0d cycles of a capture waiting at a closed port",
                 count_between(stall_log, first_accept, last_accept), count_between(block_log, first_accept, last_accept));
        errors++;
      end
      if (captures < 5) begin
        $display("ERROR: only %0d captures", captures);
        errors++;
      end
    end else if (test == "slots") begin
      run_slots();
    end else begin
      quad_gap_percent = 20;
      eval_stall_percent = 25;
      retire_percent = 5;
      capture_percent = 20;
      repeated_order_percent = 30;
      build_waves(300, 8, 1'b0);
      start(3);
      wait_drain(20000);
      // pix reset in mid-traffic, then more traffic
      build_waves(60, 8, 1'b0);
      repeat (40) @(posedge clk);
      stimulus.delete();
      start(5);
      build_waves(100, 8, 1'b0);
      wait_drain(10000);
    end

    repeat (10) @(posedge clk);
    for (int e = 0; e < 3; e++) begin
      if (test == "repairs" && seen_events[e] != model_events[e]) begin
        $display("ERROR: %0d events of kind %0d, expected %0d", seen_events[e], e, model_events[e]);
        errors++;
      end
    end
    $display("quads %0d, repairs %0d, captures %0d, stalls %0d", accepted, model_repairs, captures,
             stall_log.size());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 100000);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule

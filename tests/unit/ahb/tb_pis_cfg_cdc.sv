module tb_pis_cfg_cdc;

  localparam int FAB_PERIOD = 2500;
  localparam int PIX_PERIOD = 909;
  // the crossing paths are bounded to one pix_clk period by set_max_delay
  localparam int CROSSING_DELAY = 909;
  localparam logic [88:0] RESET_CONFIG = {1'b0, 24'hFA_C688, 32'h9773_F95B, 32'hBD15_3FD1};

  logic        fab_clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        fab_rst_in_n = 1'b0;
  logic        pix_rst_in_n = 1'b0;
  logic        fab_rst_n;
  logic        pix_rst_n;
  logic [88:0] registers = RESET_CONFIG;
  logic        fab_commit = 1'b0;
  logic        fab_commit_pending;
  logic        fab_config_valid;
  logic [2:0]  fab_error;
  logic [2:0]  fab_error_clear = 3'd0;
  logic [63:0] pix_sample_pos;
  logic [23:0] pix_priority;
  logic        pix_force_center;
  logic        pix_config_valid;
  logic        pix_capture_waiting;
  logic        pix_capture_allow = 1'b0;
  logic [2:0]  pix_error_event = 3'd0;
  logic        pix_idle = 1'b0;
  logic        fab_idle;

  pis_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_in_n),
    .rst_out_n (fab_rst_n)
  );

  pis_reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_in_n),
    .rst_out_n (pix_rst_n)
  );

  pis_cfg_cdc dut (
    .fab_clk             (fab_clk),
    .fab_rst_n           (fab_rst_n),
    .fab_sample_pos      (registers[63:0]),
    .fab_priority        (registers[87:64]),
    .fab_force_center    (registers[88]),
    .fab_commit          (fab_commit),
    .fab_commit_pending  (fab_commit_pending),
    .fab_config_valid    (fab_config_valid),
    .fab_error           (fab_error),
    .fab_error_clear     (fab_error_clear),
    .fab_idle            (fab_idle),
    .pix_clk             (pix_clk),
    .pix_rst_n           (pix_rst_n),
    .pix_sample_pos      (pix_sample_pos),
    .pix_priority        (pix_priority),
    .pix_force_center    (pix_force_center),
    .pix_config_valid    (pix_config_valid),
    .pix_capture_waiting (pix_capture_waiting),
    .pix_capture_allow   (pix_capture_allow),
    .pix_error_event     (pix_error_event),
    .pix_idle            (pix_idle)
  );

  int errors = 0;
  int seed = 1;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // random numbers, the same in every simulator
  logic [31:0] random_state = 32'h8765_4321;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [88:0] random_config();
    return 89'({random_word(), random_word(), random_word()});
  endfunction

  // clocks at their real periods, with a phase drawn from the seed
  int fab_phase = 0;
  int pix_phase = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    end
    fab_phase = random_below(FAB_PERIOD);
    pix_phase = random_below(PIX_PERIOD);
    #(fab_phase);
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // pix_clk can be held low for a while
  logic pix_pause = 1'b0;

  initial begin
    #1;
    #(pix_phase);
    forever begin
      // half periods of 454 and 455 ps, since the timescale is 1 ps
      #(pix_clk ? PIX_PERIOD - PIX_PERIOD / 2 : PIX_PERIOD / 2);
      if (pix_clk || !pix_pause) begin
        pix_clk = ~pix_clk;
      end
    end
  end

  // every state the fab registers have held, in order
  logic [88:0] states[$];
  int          commit_index = 0;
  int          copy_index = 0;
  int          captures = 0;

  function automatic int find_state(input logic [88:0] value, input int from);
    for (int i = states.size() - 1; i >= from; i--) begin
      if (states[i] == value) begin
        return i;
      end
    end
    return -1;
  endfunction

  // fab registers return to their reset values at the first edge in reset
  logic fab_reset_seen = 1'b0;

  always @(posedge fab_clk) begin
    if (fab_rst_n === 1'b0 && !fab_reset_seen) begin
      registers <= RESET_CONFIG;
      states.push_back(RESET_CONFIG);
      commit_index = states.size() - 1;
    end
    fab_reset_seen <= fab_rst_n === 1'b0;
  end

  // registers are written only out of reset
  task automatic set_registers(input logic [88:0] value);
    @(negedge fab_clk);
    if (fab_rst_n) begin
      registers = value;
      states.push_back(value);
    end
  endtask

  // a commit ends its data phase at the next edge, and the next register write one edge later
  task automatic commit();
    @(negedge fab_clk);
    fab_commit = 1'b1;
    @(negedge fab_clk);
    fab_commit = 1'b0;
    if (fab_rst_n) begin
      commit_index = states.size() - 1;
      if (!fab_commit_pending) begin
        fail("COMMIT_PENDING did not rise after a commit");
      end
    end
    @(negedge fab_clk);
  endtask

  // wave boundaries seen by the pix side
  int  allow_mode = 0;
  int  wave_left = 0;

  always @(negedge pix_clk) begin
    case (allow_mode)
      0: begin
        if (wave_left > 0) begin
          pix_capture_allow = 1'b0;
          wave_left--;
        end else if (random_below(3) == 0) begin
          pix_capture_allow = 1'b0;
          wave_left = random_below(12);
        end else begin
          pix_capture_allow = 1'b1;
        end
      end
      1: pix_capture_allow = 1'b1;
      default: pix_capture_allow = 1'b0;
    endcase
  end

  // the pix copy changes only at a capture, to a whole state of the fab registers, never an older one
  logic        capture_edge = 1'b0;
  logic [88:0] copy_edge = 89'd0;
  logic [88:0] holding_edge = 89'd0;
  time         last_holding_change = 0;
  time         last_capture = 0;
  logic [88:0] holding;
  logic [88:0] copy;

  assign holding = {dut.holding_control, dut.holding_priority, dut.holding_sample_pos};
  assign copy = {pix_force_center, pix_priority, pix_sample_pos};

  always @(holding) begin
    last_holding_change = $time;
    if (captures > 0 && $time == last_capture) begin
      fail("holding register changed at a capture edge");
    end
  end

  always @(posedge pix_clk) begin
    capture_edge <= pix_rst_n && pix_capture_waiting && pix_capture_allow;
    copy_edge <= copy;
    holding_edge <= holding;
    if (pix_rst_n && pix_capture_waiting && pix_capture_allow) begin
      last_capture = $time;
      if ($time - last_holding_change < time'(CROSSING_DELAY)) begin
        fail($sformatf("capture %0t ps after the holding register changed", $time - last_holding_change));
      end
    end
  end

  always @(negedge pix_clk) begin
    if (capture_edge) begin
      int index;
      captures++;
      index = find_state(copy, copy_index);
      if (index < 0) begin
        fail($sformatf("captured copy %h is no whole configuration at or after state %0d", copy, copy_index));
      end else begin
        copy_index = index;
      end
      if (copy != holding_edge) begin
        fail("captured copy differs from the holding register");
      end
      if (!pix_config_valid) begin
        fail("pix_config_valid low after a capture");
      end
      if (pix_capture_waiting) begin
        fail("a capture left pix_capture_waiting high");
      end
    end else if (copy != copy_edge) begin
      fail("pix copy changed without a capture");
    end
  end

  // A request that falls can still be captured and acknowledged on the pix side, and that
  // acknowledge then has to reach the fab synchronizer. No new request may rise, and the holding
  // register may not change, before that round trip has passed.
  localparam int ROUND_TRIP = 2 * CROSSING_DELAY + 3 * PIX_PERIOD + 3 * FAB_PERIOD;

  time request_rise = 0;
  time request_fall = 0;
  time clear_reset_fall = 0;

  always @(posedge dut.request) begin
    if ($time - request_fall < time'(ROUND_TRIP)) begin
      fail($sformatf("request rose %0t ps after it fell", $time - request_fall));
    end
    request_rise = $time;
  end

  always @(negedge dut.request) begin
    request_fall = $time;
  end

  always @(holding) begin
    if (states.size() > 1 && $time - request_fall < time'(ROUND_TRIP)) begin
      fail($sformatf("holding register changed %0t ps after the request fell", $time - request_fall));
    end
    if (request_rise > request_fall && request_rise != $time) begin
      fail("holding register changed while the request is high");
    end
  end

  always @(dut.clear_request) begin
    if (!fab_rst_n) begin
      clear_reset_fall = $time;
    end else if (dut.clear_request != 3'd0 && $time - clear_reset_fall < time'(ROUND_TRIP)) begin
      fail($sformatf("clear request rose %0t ps after a fab reset dropped one", $time - clear_reset_fall));
    end
  end

  // COMMIT_PENDING falls only once the pix side holds the committed state or a later one
  logic pending_previous = 1'b0;

  always @(negedge fab_clk) begin
    if (pending_previous && !fab_commit_pending && fab_rst_n) begin
      if (find_state(copy, commit_index) < 0) begin
        fail($sformatf("COMMIT_PENDING cleared while the pix copy is older than state %0d", commit_index));
      end
    end
    pending_previous = fab_commit_pending;
  end

  task automatic wait_settled(input int limit);
    int cycles;
    cycles = 0;
    while ((fab_commit_pending || !pix_config_valid) && cycles < limit) begin
      @(negedge fab_clk);
      cycles++;
    end
    if (cycles >= limit) begin
      fail($sformatf("transfer did not complete in %0d fab cycles", limit));
    end
  endtask

  task automatic expect_copy(input logic [88:0] value, input string what);
    if (copy !== value) begin
      fail($sformatf("%s: pix copy %h, expected %h", what, copy, value));
    end
  endtask

  task automatic pulse_fab_reset(input int length);
    fab_rst_in_n = 1'b0;
    #(length);
    fab_rst_in_n = 1'b1;
  endtask

  task automatic pulse_pix_reset(input int length);
    pix_rst_in_n = 1'b0;
    #(length);
    pix_rst_in_n = 1'b1;
  endtask

  // pix_config_valid falls only at a pix edge in pix reset
  logic valid_edge = 1'b0;
  logic reset_edge = 1'b0;

  always @(posedge pix_clk) begin
    valid_edge <= pix_config_valid;
    reset_edge <= pix_rst_n;
  end

  always @(negedge pix_clk) begin
    if (valid_edge && !pix_config_valid && reset_edge) begin
      fail("pix_config_valid fell without a pix reset");
    end
  end

  // pix_config_valid is low from the first pix edge in reset until the next capture
  logic pix_reset_seen = 1'b0;

  always @(negedge pix_clk) begin
    if (pix_reset_seen && pix_config_valid && !capture_edge) begin
      fail("pix_config_valid high after a pix reset without a capture");
    end
    if (!pix_rst_n) begin
      pix_reset_seen = 1'b1;
    end else if (capture_edge) begin
      pix_reset_seen = 1'b0;
    end
  end

  // configuration tests
  task automatic test_basic();
    for (int n = 0; n < 20; n++) begin
      logic [88:0] value;
      value = random_config();
      set_registers(value);
      commit();
      wait_settled(200);
      expect_copy(value, "single commit");
    end
  endtask

  task automatic test_commit_during_transfer();
    for (int n = 0; n < 10; n++) begin
      int captures_before;
      int second;
      captures_before = captures;
      set_registers(random_config());
      commit();
      repeat (random_below(4)) @(negedge fab_clk);
      set_registers(random_config());
      second = states.size() - 1;
      commit();
      commit();
      repeat (random_below(3)) @(negedge fab_clk);
      set_registers(random_config());
      wait_settled(300);
      if (find_state(copy, second) < 0) begin
        fail("the waiting commits were not sent");
      end
      if (captures - captures_before != 2) begin
        fail($sformatf("%0d captures for two transfers", captures - captures_before));
      end
      set_registers(random_config());
      commit();
      wait_settled(300);
      expect_copy(states[states.size() - 1], "after the last commit");
    end
  endtask

  task automatic test_write_during_transfer();
    for (int n = 0; n < 10; n++) begin
      logic [88:0] value;
      int cycles;
      value = random_config();
      set_registers(value);
      allow_mode = 2;
      commit();
      cycles = 0;
      while (!pix_capture_waiting && cycles < 40) begin
        @(negedge fab_clk);
        cycles++;
      end
      set_registers(random_config());
      repeat (random_below(10)) @(negedge fab_clk);
      allow_mode = 0;
      wait_settled(300);
      expect_copy(value, "register write during a transfer");
    end
  endtask

  // fab reset at every phase of a transfer, at a fifth of a fab cycle apart
  task automatic test_fab_reset_phases();
    for (int step = 0; step < 150; step++) begin
      logic [88:0] value;
      int hold_cycles;
      value = random_config();
      set_registers(value);
      hold_cycles = step % 3 == 0 ? random_below(30) : 0;
      allow_mode = hold_cycles > 0 ? 2 : 0;
      @(negedge fab_clk);
      fab_commit = 1'b1;
      commit_index = states.size() - 1;
      fork
        begin
          @(negedge fab_clk);
          fab_commit = 1'b0;
        end
      join_none
      #(step * FAB_PERIOD / 5 + random_below(97));
      pulse_fab_reset(random_below(3 * FAB_PERIOD) + 50);
      repeat (hold_cycles) @(negedge fab_clk);
      allow_mode = 0;
      while (!fab_rst_n) begin
        @(negedge fab_clk);
      end
      @(negedge fab_clk);
      if (!fab_commit_pending) begin
        fail("COMMIT_PENDING low after a fab reset");
      end
      wait_settled(400);
      expect_copy(RESET_CONFIG, "after a fab reset");
    end
  endtask

  // pix reset at every phase of a transfer
  task automatic test_pix_reset_phases();
    for (int step = 0; step < 100; step++) begin
      logic [88:0] value;
      value = random_config();
      set_registers(value);
      allow_mode = step % 4 == 1 ? 2 : 0;
      commit();
      #(step * FAB_PERIOD / 5 + random_below(97));
      pulse_pix_reset(random_below(4 * PIX_PERIOD) + 50);
      allow_mode = 0;
      wait_settled(400);
      expect_copy(value, "after a pix reset in mid-transfer");
    end

    // an idle pix reset asks for the last snapshot, and no wave can open before it arrives
    allow_mode = 1;
    for (int n = 0; n < 10; n++) begin
      logic [88:0] value;
      int cycles;
      value = copy;
      set_registers(random_config());
      repeat (20 + random_below(20)) @(negedge fab_clk);
      pulse_pix_reset(random_below(4 * PIX_PERIOD) + 50);
      @(posedge pix_rst_n);
      cycles = 0;
      while (!pix_config_valid && cycles < 40) begin
        @(negedge fab_clk);
        cycles++;
      end
      if (cycles >= 12) begin
        fail($sformatf("fresh copy after a pix reset took %0d fab cycles", cycles));
      end
      expect_copy(value, "fresh copy after an idle pix reset");
    end
    allow_mode = 0;
  endtask

  // pix_clk stops after a capture, so its acknowledge stays high while the fab side waits
  task automatic test_pix_clock_pause();
    for (int n = 0; n < 6; n++) begin
      int captures_before;
      logic [88:0] value;
      set_registers(random_config());
      captures_before = captures;
      commit();
      while (captures == captures_before) begin
        @(negedge pix_clk);
      end
      pix_pause = 1'b1;
      repeat (10 + random_below(30)) @(negedge fab_clk);
      value = random_config();
      set_registers(value);
      commit();
      repeat (random_below(30)) @(negedge fab_clk);
      pix_pause = 1'b0;
      wait_settled(400);
      expect_copy(value, "commit while pix_clk is stopped");
    end
  endtask

  task automatic test_random_traffic();
    for (int n = 0; n < 200; n++) begin
      case (random_below(10))
        0, 1, 2: set_registers(random_config());
        3, 4, 5: commit();
        6: pulse_fab_reset(random_below(3 * FAB_PERIOD) + 50);
        7: pulse_pix_reset(random_below(4 * PIX_PERIOD) + 50);
        8: allow_mode = random_below(3);
        default: repeat (random_below(20)) @(negedge fab_clk);
      endcase
      #(random_below(FAB_PERIOD));
    end
    allow_mode = 0;
    repeat (20) @(negedge fab_clk);
    set_registers(random_config());
    commit();
    wait_settled(400);
    expect_copy(states[states.size() - 1], "after random traffic");
  endtask

  // error bits
  task automatic pix_event(input logic [2:0] bits);
    @(negedge pix_clk);
    pix_error_event = bits;
    @(negedge pix_clk);
    pix_error_event = 3'd0;
  endtask

  task automatic write_clear(input logic [2:0] bits);
    @(negedge fab_clk);
    fab_error_clear = bits;
    @(negedge fab_clk);
    fab_error_clear = 3'd0;
  endtask

  // an event shows within 3 fab cycles and 2 pix cycles plus the crossing delay, and a clear
  // within one round trip
  localparam int SET_BOUND = 3 * FAB_PERIOD + 2 * PIX_PERIOD + CROSSING_DELAY;
  localparam int CLEAR_BOUND = 3 * PIX_PERIOD + 3 * FAB_PERIOD + 2 * CROSSING_DELAY + FAB_PERIOD;

  task automatic expect_error_bits(input logic [2:0] value, input string what);
    if (fab_error !== value) begin
      fail($sformatf("%s: ERROR reads %b, expected %b", what, fab_error, value));
    end
  endtask

  task automatic test_errors();
    // set and clear each bit
    for (int i = 0; i < 3; i++) begin
      pix_event(3'b001 << i);
      #(SET_BOUND);
      expect_error_bits(3'b001 << i, "after an event");
      repeat (20) @(negedge fab_clk);
      expect_error_bits(3'b001 << i, "sticky");
      write_clear(3'b001 << i);
      #(CLEAR_BOUND + SET_BOUND);
      expect_error_bits(3'd0, "after a clear");
    end

    // a clear of other bits leaves a bit alone
    pix_event(3'b101);
    #(SET_BOUND);
    write_clear(3'b010);
    #(CLEAR_BOUND + SET_BOUND);
    expect_error_bits(3'b101, "clear of another bit");
    write_clear(3'b111);
    #(CLEAR_BOUND + SET_BOUND);
    expect_error_bits(3'd0, "clear of all bits");

    // an event at the edge of the clear wins
    for (int i = 0; i < 3; i++) begin
      pix_event(3'b001 << i);
      #(SET_BOUND);
      @(negedge fab_clk);
      fab_error_clear = 3'b001 << i;
      @(negedge fab_clk);
      fab_error_clear = 3'd0;
      while (!dut.clear_now[i]) begin
        @(negedge pix_clk);
      end
      pix_error_event = 3'b001 << i;
      @(posedge pix_clk);
      @(negedge pix_clk);
      pix_error_event = 3'd0;
      #(CLEAR_BOUND + SET_BOUND);
      expect_error_bits(3'b001 << i, "event at the clear edge");
      write_clear(3'b001 << i);
      #(CLEAR_BOUND + SET_BOUND);
      expect_error_bits(3'd0, "clear after the collision");
    end

    // a second clear written while the first handshake is still busy is not lost
    for (int delay = 0; delay < 12; delay++) begin
      pix_event(3'b010);
      #(SET_BOUND);
      write_clear(3'b010);
      while (dut.error_bits[1]) begin
        @(negedge pix_clk);
      end
      repeat (delay % 3) @(negedge pix_clk);
      pix_event(3'b010);
      repeat (delay / 3) @(negedge fab_clk);
      write_clear(3'b010);
      #(4 * CLEAR_BOUND);
      expect_error_bits(3'd0, $sformatf("second clear %0d cycles after the first", delay));
    end

    // fab reset keeps the bits, and the first read after the release shows them
    pix_event(3'b110);
    #(SET_BOUND);
    pulse_fab_reset(FAB_PERIOD + 77);
    @(posedge fab_rst_n);
    @(negedge fab_clk);
    expect_error_bits(3'b110, "first cycle after a fab reset");
    #(4 * CLEAR_BOUND);
    expect_error_bits(3'b110, "after a fab reset");

    // a clear written just before a fab reset still takes effect
    write_clear(3'b100);
    #(FAB_PERIOD / 4);
    pulse_fab_reset(FAB_PERIOD);
    #(4 * CLEAR_BOUND);
    expect_error_bits(3'b010, "clear written before a fab reset");

    // and a clear written in the first cycle after the release is sent once the hold-off ends
    pix_event(3'b100);
    #(SET_BOUND);
    write_clear(3'b100);
    #(FAB_PERIOD / 4);
    pulse_fab_reset(FAB_PERIOD);
    while (!fab_rst_n) begin
      @(negedge fab_clk);
    end
    write_clear(3'b010);
    #(4 * CLEAR_BOUND);
    expect_error_bits(3'd0, "clear written after a fab reset");

    // pix reset clears them
    pix_event(3'b111);
    #(SET_BOUND);
    expect_error_bits(3'b111, "before a pix reset");
    pulse_pix_reset(PIX_PERIOD + 33);
    #(SET_BOUND);
    expect_error_bits(3'd0, "after a pix reset");
    wait_settled(100);

    // random events and clears, then every bit cleared and set again
    for (int n = 0; n < 200; n++) begin
      pix_error_event = 3'(random_word());
      @(negedge pix_clk);
      pix_error_event = 3'd0;
      if (random_below(2) == 0) begin
        fab_error_clear = 3'(random_word());
        @(negedge fab_clk);
        fab_error_clear = 3'd0;
      end
      repeat (random_below(3)) @(negedge pix_clk);
    end
    #(4 * CLEAR_BOUND);
    write_clear(3'b111);
    #(4 * CLEAR_BOUND);
    expect_error_bits(3'd0, "after random traffic and a full clear");
    pix_event(3'b011);
    #(SET_BOUND);
    expect_error_bits(3'b011, "set after random traffic");
  endtask

  // IDLE as the slot allocator's pix register: random levels of 1 to 24 pix cycles, 0 at a pix
  // edge in reset, or a level held by the directed test
  localparam int IDLE_RANDOM = 0;
  localparam int IDLE_HOLD = 1;

  int          idle_mode = IDLE_RANDOM;
  logic        idle_hold_value = 1'b0;
  int          idle_left = 0;
  logic [31:0] idle_random_state = 32'h2468_ACE1;

  // its own random sequence, so that the configuration tests draw the same values as before
  function automatic logic [31:0] idle_random();
    idle_random_state ^= idle_random_state << 13;
    idle_random_state ^= idle_random_state >> 17;
    idle_random_state ^= idle_random_state << 5;
    return idle_random_state;
  endfunction

  always @(posedge pix_clk) begin
    if (pix_rst_n !== 1'b1) begin
      pix_idle <= 1'b0;
    end else if (idle_mode == IDLE_HOLD) begin
      pix_idle <= idle_hold_value;
    end else if (idle_left > 0) begin
      idle_left--;
    end else begin
      pix_idle <= !pix_idle;
      idle_left = int'(idle_random() % 24);
    end
  end

  // reference synchronizer: two fab_clk flops, both cleared at a fab edge in reset
  logic idle_first = 1'b0;
  logic idle_second = 1'b0;
  logic idle_checking = 1'b0;
  time  fab_edge_time = 0;
  time  fab_reset_fall = 0;
  int   idle_checks = 0;
  int   idle_rises = 0;
  logic idle_previous = 1'b0;

  always @(negedge fab_rst_n) begin
    fab_reset_fall = $time;
  end

  always @(posedge fab_clk) begin
    fab_edge_time = $time;
    if (fab_rst_n === 1'b0) begin
      idle_first <= 1'b0;
      idle_second <= 1'b0;
    end else begin
      idle_first <= pix_idle;
      idle_second <= idle_first;
    end
  end

  // A reset asserted at the very time of a fab edge may or may not clear the flops at that edge,
  // so that edge alone is not judged. The next edge clears both in either case.
  always @(negedge fab_clk) begin
    if (idle_checking && fab_reset_fall != fab_edge_time) begin
      idle_checks++;
      if (fab_idle !== idle_second) begin
        fail($sformatf("fab_idle %b, expected %b from pix_idle two fab edges back%s", fab_idle, idle_second,
                       fab_rst_n ? "" : " (fab reset)"));
      end
    end
    if (fab_idle === 1'b1 && idle_previous !== 1'b1) begin
      idle_rises++;
    end
    idle_previous = fab_idle;
  end

  task automatic expect_idle(input logic value, input string what);
    if (fab_idle !== value) begin
      fail($sformatf("%s: fab_idle %b, expected %b", what, fab_idle, value));
    end
  endtask

  task automatic test_idle();
    idle_hold_value = 1'b0;
    idle_mode = IDLE_HOLD;
    repeat (4) @(negedge fab_clk);

    // a level change of pix_idle reaches fab_idle at the second fab edge after it
    for (int n = 0; n < 40; n++) begin
      int edges;
      @(negedge pix_clk);
      idle_hold_value = !idle_hold_value;
      @(posedge pix_clk);
      #1;
      edges = 0;
      while (fab_idle !== idle_hold_value && edges < 10) begin
        @(posedge fab_clk);
        #1;
        edges++;
      end
      if (edges != 2) begin
        fail($sformatf("pix_idle change to %b reached fab_idle after %0d fab edges, expected 2", idle_hold_value, edges));
      end
      repeat (random_below(4)) @(negedge fab_clk);
    end

    // fab reset clears IDLE at its first fab edge, and it reads 0 until the synchronizer has taken
    // the pix state again, at the second edge after the release
    idle_hold_value = 1'b1;
    repeat (4) @(negedge fab_clk);
    expect_idle(1'b1, "pix_idle held at 1");
    for (int n = 0; n < 20; n++) begin
      @(negedge fab_clk);
      #(random_below(FAB_PERIOD / 2 - 100) + 50);
      fab_rst_in_n = 1'b0;
      @(posedge fab_clk);
      #1;
      expect_idle(1'b0, "first fab edge in reset");
      repeat (random_below(4)) begin
        @(posedge fab_clk);
        #1;
        expect_idle(1'b0, "fab reset");
      end
      #(random_below(FAB_PERIOD - 100) + 50);
      fab_rst_in_n = 1'b1;
      @(posedge fab_rst_n);
      #1;
      expect_idle(1'b0, "edge at which the release takes effect");
      @(posedge fab_clk);
      #1;
      expect_idle(1'b0, "first fab edge after the release");
      @(posedge fab_clk);
      #1;
      expect_idle(1'b1, "second fab edge after the release");
      repeat (random_below(6)) @(negedge fab_clk);
    end

    idle_mode = IDLE_RANDOM;
    wait_settled(400);
  endtask

  initial begin
    repeat (3) @(negedge fab_clk);
    idle_checking = 1'b1;
    fab_rst_in_n = 1'b1;
    #(random_below(3 * PIX_PERIOD));
    pix_rst_in_n = 1'b1;
    wait_settled(100);
    expect_copy(RESET_CONFIG, "after power-up");
    if (!fab_config_valid) begin
      repeat (4) @(negedge fab_clk);
      if (!fab_config_valid) begin
        fail("CONFIG_VALID low with a copy on the pix side");
      end
    end

    test_basic();
    test_idle();
    test_commit_during_transfer();
    test_write_during_transfer();
    test_fab_reset_phases();
    test_pix_reset_phases();
    test_errors();
    test_pix_clock_pause();
    test_random_traffic();

    if (idle_rises < 20) begin
      fail($sformatf("fab_idle rose only %0d times", idle_rises));
    end
    $display("states %0d, captures %0d, phases fab %0d pix %0d", states.size(), captures, fab_phase, pix_phase);
    $display("IDLE checks %0d, rises %0d", idle_checks, idle_rises);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(FAB_PERIOD * 200000);
    $fatal(1, "watchdog");
  end

endmodule

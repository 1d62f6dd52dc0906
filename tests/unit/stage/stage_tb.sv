module stage_tb;

  localparam int PERIOD = 909;
  localparam int MAX_CYCLES = 40000;

  logic         clk;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   rf_busy = 4'd0;
  logic         wr_valid = 1'b0;
  logic [3:0]   wr_slot = 4'd0;
  logic [2:0]   wr_quad_index = 3'd0;
  logic [1:0]   wr_mode = 2'd0;
  logic [255:0] wr_center = '0;
  logic [255:0] wr_centroid = '0;
  logic         close_valid = 1'b0;
  logic [3:0]   close_slot = 4'd0;
  logic         close_half = 1'b0;
  logic [1:0]   close_mode = 2'd0;
  logic [11:0]  close_base = 12'd0;
  logic [2:0]   close_quads = 3'd0;

  logic         rd_enable;
  logic [6:0]   rd_address;
  logic [511:0] rd_data;
  logic         grant_valid;
  logic [3:0]   grant_slot;
  logic         grant_half;
  logic [1:0]   grant_offset;
  logic [11:0]  grant_reg;
  logic [2:0]   grant_quads;
  logic         rfw_valid;
  logic [3:0]   rfw_slot;
  logic         rfw_half;
  logic [11:0]  rfw_reg;
  logic [511:0] rfw_data;

  // 909 ps from half periods of 454 and 455 ps, since the timescale is 1 ps
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD - PERIOD / 2) clk = 1'b0;
    end
  end

  pis_stage u_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_quad_index (wr_quad_index),
    .wr_mode       (wr_mode),
    .wr_center     (wr_center),
    .wr_centroid   (wr_centroid),
    .rd_enable     (rd_enable),
    .rd_address    (rd_address),
    .rd_data       (rd_data)
  );

  pis_sched u_sched (
    .clk          (clk),
    .rst_n        (rst_n),
    .rf_busy      (rf_busy),
    .close_valid  (close_valid),
    .close_slot   (close_slot),
    .close_half   (close_half),
    .close_mode   (close_mode),
    .close_base   (close_base),
    .close_quads  (close_quads),
    .rd_enable    (rd_enable),
    .rd_address   (rd_address),
    .grant_valid  (grant_valid),
    .grant_slot   (grant_slot),
    .grant_half   (grant_half),
    .grant_offset (grant_offset),
    .grant_reg    (grant_reg),
    .grant_quads  (grant_quads)
  );

  pis_export u_export (
    .clk          (clk),
    .rst_n        (rst_n),
    .grant_valid  (grant_valid),
    .grant_slot   (grant_slot),
    .grant_half   (grant_half),
    .grant_offset (grant_offset),
    .grant_reg    (grant_reg),
    .grant_quads  (grant_quads),
    .rd_data      (rd_data),
    .rfw_valid    (rfw_valid),
    .rfw_slot     (rfw_slot),
    .rfw_half     (rfw_half),
    .rfw_reg      (rfw_reg),
    .rfw_data     (rfw_data)
  );

  // random numbers, the same sequence in every simulator
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [255:0] random_words();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32*w +: 32] = next_random();
    end
    return value;
  endfunction

  // reference state
  typedef struct {
    int     slot;
    int     half;
    int     offset;
    int     quads;
    longint ready;
  } entry_t;

  typedef struct {
    bit           valid;
    longint       cycle;
    int           bank;
    int           slot;
    int           half;
    int           offset;
    int           register_index;
    logic [511:0] data;
  } write_t;

  entry_t       bank_queue [4][$];
  write_t       expected [8];
  logic [3:0]   busy_history [8];
  int           last_bank;
  logic [255:0] quad_center [16][8];
  logic [255:0] quad_centroid [16][8];
  int           slot_mode [16];
  int           slot_base [16];
  int           slot_pending [16];
  bit           slot_open [16];
  bit           slot_closed [16];
  bit           outstanding [16][2][4];
  longint       cycle;
  int           errors;

  // coverage
  int writes;
  int back_to_back;
  int contended;
  int rotated;
  int blocked;
  int first_cycle_grants;
  int close_only;
  int zero_filled;
  int reset_count;
  int release_waves;
  int full_queues;
  int mode_writes [3];
  int queue_peak [4];

  function automatic logic [127:0] expected_word(logic [3:0] slot, logic [2:0] k, int offset);
    logic [255:0] source;
    logic [127:0] word;
    source = (offset >= 2 || slot_mode[slot] == 1) ? quad_centroid[slot][k] : quad_center[slot][k];
    for (int p = 0; p < 4; p++) begin
      word[32*p +: 32] = source[64*p + 32*(offset % 2) +: 32];
    end
    return word;
  endfunction

  function automatic logic [511:0] expected_row(entry_t entry);
    logic [511:0] row;
    row = '0;
    for (int q = 0; q < entry.quads; q++) begin
      row[128*q +: 128] = expected_word(4'(entry.slot), 3'(4*entry.half + q), entry.offset);
    end
    return row;
  endfunction

  function automatic int ring(longint at);
    return int'(at % 8);
  endfunction

  task automatic fail(string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // reference scheduler, one cycle
  task automatic reference_grant();
    bit ready [4];
    int count;
    int bank;
    entry_t entry;
    write_t write;

    count = 0;
    for (int b = 0; b < 4; b++) begin
      ready[b] = bank_queue[b].size() > 0 && bank_queue[b][0].ready <= cycle && !busy_history[ring(cycle - 1)][b];
      if (bank_queue[b].size() > 0 && bank_queue[b][0].ready <= cycle && busy_history[ring(cycle - 1)][b]) begin
        blocked++;
      end
      if (ready[b]) begin
        count++;
      end
    end

    bank = -1;
    for (int step = 1; step <= 4 && bank < 0; step++) begin
      if (ready[(last_bank + step) % 4]) begin
        bank = (last_bank + step) % 4;
      end
    end

    if (rd_enable !== (bank >= 0)) begin
      fail($sformatf("rd_enable %b, reference grants bank %0d", rd_enable, bank));
    end
    if (bank < 0) begin
      return;
    end

    entry = bank_queue[bank].pop_front();
    if (rd_address !== {4'(entry.slot), entry.half[0], 2'(entry.offset)}) begin
      fail($sformatf("rd_address %h, reference slot %0d half %0d offset %0d", rd_address, entry.slot, entry.half, entry.offset));
    end
    if (count > 1) begin
      contended++;
      if (bank != (last_bank + 1) % 4) begin
        rotated++;
      end
    end
    if (entry.ready == cycle) begin
      first_cycle_grants++;
    end
    last_bank = bank;

    write.valid = 1'b1;
    write.cycle = cycle + 3;
    write.bank = bank;
    write.slot = entry.slot;
    write.half = entry.half;
    write.offset = entry.offset;
    write.register_index = (slot_base[entry.slot] + entry.offset) % 4096;
    write.data = expected_row(entry);
    expected[ring(cycle + 3)] = write;
    if (entry.quads < 4) begin
      zero_filled++;
    end
  endtask

  // the write port in this cycle
  logic previous_valid;
  int   previous_bank;

  task automatic check_write();
    write_t write;
    write = expected[ring(cycle)];
    if (write.valid && write.cycle != cycle) begin
      write.valid = 1'b0;
    end

    if (rfw_valid !== write.valid) begin
      fail($sformatf("rfw_valid %b, expected %b", rfw_valid, write.valid));
    end else if (rfw_valid) begin
      if (rfw_slot !== 4'(write.slot) || rfw_half !== write.half[0] || rfw_reg !== 12'(write.register_index)) begin
        fail($sformatf("write slot %0d half %0d reg %h, expected slot %0d half %0d reg %h",
                       rfw_slot, rfw_half, rfw_reg, write.slot, write.half, write.register_index));
      end
      if (rfw_data !== write.data) begin
        fail($sformatf("data of slot %0d half %0d offset %0d differs: %h, expected %h",
                       write.slot, write.half, write.offset, rfw_data, write.data));
      end
      if (rfw_reg[1:0] !== 2'(write.bank)) begin
        fail("write is not in the bank of its queue");
      end
      if (busy_history[ring(cycle - 4)][rfw_reg[1:0]] !== 1'b0) begin
        fail($sformatf("bank %0d was busy four cycles before its write", rfw_reg[1:0]));
      end
      if (!outstanding[write.slot][write.half][write.offset]) begin
        fail("half-row written twice");
      end
      outstanding[write.slot][write.half][write.offset] = 1'b0;
      slot_pending[write.slot]--;
      writes++;
      mode_writes[slot_mode[write.slot]]++;
      if (previous_valid && previous_bank == write.bank) begin
        back_to_back++;
      end
    end
    previous_valid = rfw_valid;
    previous_bank = int'(rfw_reg[1:0]);
    expected[ring(cycle)].valid = 1'b0;
  endtask

  // token stimulus
  bit     wave_active;
  int     wave_slot;
  int     wave_quads;
  int     next_quad;
  bit     close_waiting;
  int     close_delay;
  int     waiting_half;
  int     waiting_quads;
  bit     opening;
  bit     released;
  bit     fill_phase;
  int     fill_waves;
  int     busy_percent;

  task automatic push_close(int slot, int half, int quads);
    entry_t entry;
    int offsets;
    offsets = slot_mode[slot] == 2 ? 4 : 2;
    for (int r = 0; r < offsets; r++) begin
      entry.slot = slot;
      entry.half = half;
      entry.offset = r;
      entry.quads = quads;
      entry.ready = cycle + 2;
      bank_queue[(slot_base[slot] + r) % 4].push_back(entry);
      outstanding[slot][half][r] = 1'b1;
      slot_pending[slot]++;
    end
    for (int b = 0; b < 4; b++) begin
      if (bank_queue[b].size() > queue_peak[b]) begin
        queue_peak[b] = bank_queue[b].size();
      end
    end
    close_valid = 1'b1;
    close_slot = 4'(slot);
    close_half = half[0];
    close_mode = 2'(slot_mode[slot]);
    close_base = 12'(slot_base[slot]);
    close_quads = 3'(quads);
  endtask

  task automatic open_wave();
    int free [$];
    for (int s = 0; s < 16; s++) begin
      if (!slot_open[s]) begin
        free.push_back(s);
      end
    end
    if (free.size() == 0) begin
      return;
    end
    wave_slot = free[pick(0, free.size() - 1)];
    slot_open[wave_slot] = 1'b1;
    slot_closed[wave_slot] = 1'b0;
    if (fill_phase) begin
      slot_mode[wave_slot] = 2;
      wave_quads = 8;
      fill_waves++;
    end else begin
      slot_mode[wave_slot] = pick(0, 2);
      wave_quads = chance(50) ? 8 : pick(1, 8);
    end
    slot_base[wave_slot] = chance(10) ? pick(4090, 4095) : pick(0, 4095);
    wave_active = 1'b1;
    next_quad = 0;
  endtask

  // token of this cycle
  task automatic drive_token();
    int k;
    int half;
    wr_valid = 1'b0;
    close_valid = 1'b0;

    if (close_waiting) begin
      if (close_delay == 0) begin
        push_close(wave_slot, waiting_half, waiting_quads);
        close_waiting = 1'b0;
        close_only++;
        if (next_quad == wave_quads) begin
          wave_active = 1'b0;
          slot_closed[wave_slot] = 1'b1;
        end
      end else begin
        close_delay--;
      end
      return;
    end

    if (!wave_active) begin
      if (!opening || fill_phase && fill_waves == 16) begin
        return;
      end
      if (!chance(fill_phase || released ? 100 : 70)) begin
        return;
      end
      open_wave();
      if (!wave_active) begin
        return;
      end
    end else if (!fill_phase && chance(15)) begin
      return;
    end

    k = next_quad;
    half = k / 4;
    if (released) begin
      release_waves++;
    end
    quad_center[wave_slot][k] = random_words();
    quad_centroid[wave_slot][k] = random_words();
    wr_valid = 1'b1;
    wr_slot = 4'(wave_slot);
    wr_quad_index = 3'(k);
    wr_mode = 2'(slot_mode[wave_slot]);
    wr_center = quad_center[wave_slot][k];
    wr_centroid = quad_centroid[wave_slot][k];
    next_quad++;

    if (k == 3 || k == wave_quads - 1) begin
      if (!fill_phase && chance(25)) begin
        close_waiting = 1'b1;
        close_delay = pick(0, 3);
        waiting_half = half;
        waiting_quads = k - 4*half + 1;
      end else begin
        push_close(wave_slot, half, k - 4*half + 1);
        if (k == wave_quads - 1) begin
          wave_active = 1'b0;
          slot_closed[wave_slot] = 1'b1;
        end
      end
    end
  endtask

  task automatic drive_busy();
    logic [3:0] busy;
    for (int b = 0; b < 4; b++) begin
      busy[b] = chance(busy_percent);
    end
    if (fill_phase) begin
      busy = 4'b1111;
    end
    rf_busy = busy;
    busy_history[ring(cycle)] = busy;
  endtask

  task automatic release_slots();
    for (int s = 0; s < 16; s++) begin
      if (slot_open[s] && slot_closed[s] && slot_pending[s] == 0) begin
        slot_open[s] = 1'b0;
      end
    end
  endtask

  function automatic bit idle();
    bit result;
    result = !wave_active && !close_waiting;
    for (int b = 0; b < 4; b++) begin
      result = result && bank_queue[b].size() == 0;
    end
    for (int s = 0; s < 16; s++) begin
      result = result && slot_pending[s] == 0;
    end
    return result;
  endfunction

  task automatic clear_reference();
    for (int b = 0; b < 4; b++) begin
      bank_queue[b].delete();
    end
    for (int i = 0; i < 8; i++) begin
      expected[i].valid = 1'b0;
    end
    for (int s = 0; s < 16; s++) begin
      slot_open[s] = 1'b0;
      slot_closed[s] = 1'b0;
      slot_pending[s] = 0;
      for (int h = 0; h < 2; h++) begin
        for (int r = 0; r < 4; r++) begin
          outstanding[s][h][r] = 1'b0;
        end
      end
    end
    last_bank = 3;
    wave_active = 1'b0;
    close_waiting = 1'b0;
    previous_valid = 1'b0;
  endtask

  // phases
  string  test;
  int     seed;
  longint traffic_cycles;
  longint fill_start;
  longint reset_at;
  longint reset_end;
  bit     reset_next;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    random_state = 32'h9E3779B9 ^ unsigned'(seed * 7919 + 1);
    traffic_cycles = 6000;
    busy_percent = 25;
    errors = 0;
    cycle = 0;
    for (int i = 0; i < 8; i++) begin
      busy_history[i] = 4'd0;
    end
    for (int b = 0; b < 4; b++) begin
      queue_peak[b] = 0;
    end
    clear_reference();
    fill_phase = 1'b0;
    fill_waves = 0;
    fill_start = -1;
    reset_at = test == "reset" ? longint'(pick(800, 2500)) : -1;
    reset_end = -1;

    // Outputs are sampled and inputs driven just after each edge. No output depends on an input
    // in its own cycle, so the order of the two does not matter.
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    forever begin
      @(posedge clk);
      #1;
      cycle++;
      check_write();

      // rst_n still holds its value of the last cycle, which the registers have taken
      if (rst_n) begin
        reference_grant();
      end else if (rd_enable !== 1'b0) begin
        fail("rd_enable after a reset edge");
      end
      release_slots();

      // reset in traffic, with a new wave in the first cycle after it
      reset_next = rst_n;
      if (cycle >= reset_at && reset_at >= 0 && !fill_phase && rst_n) begin
        reset_next = 1'b0;
        clear_reference();
        reset_end = cycle + longint'(pick(1, 4));
        reset_count++;
        reset_at = cycle + longint'(pick(600, 1500));
      end else if (cycle == reset_end) begin
        reset_next = 1'b1;
        released = 1'b1;
      end
      rst_n = reset_next;

      // all queues full: every bank busy while 16 waves of both mode close
      if (!fill_phase && fill_start < 0 && cycle > traffic_cycles / 2 && idle()) begin
        fill_phase = 1'b1;
        fill_start = cycle;
      end
      if (fill_phase && fill_waves == 16 && !wave_active && cycle > fill_start + 160) begin
        fill_phase = 1'b0;
        full_queues = 1;
        for (int b = 0; b < 4; b++) begin
          if (bank_queue[b].size() != 32) begin
            full_queues = 0;
          end
        end
      end

      opening = cycle < traffic_cycles && (fill_start >= 0 || cycle <= traffic_cycles / 2);
      if (reset_next) begin
        drive_token();
        released = 1'b0;
      end else begin
        wr_valid = 1'b0;
        close_valid = 1'b0;
      end
      drive_busy();

      if (cycle >= traffic_cycles && idle() && rst_n) begin
        break;
      end
      if (cycle > longint'(MAX_CYCLES)) begin
        fail("watchdog: traffic did not drain");
        break;
      end
    end

    repeat (8) begin
      @(posedge clk);
      #1;
      cycle++;
      check_write();
      reference_grant();
      drive_busy();
    end

    // coverage of the cases the checks rely on
    $display("writes %0d (center %0d, centroid %0d, both %0d)", writes, mode_writes[0], mode_writes[1], mode_writes[2]);
    $display("back-to-back writes to one bank %0d", back_to_back);
    $display("grants with two or more banks ready %0d, of which not the next bank %0d", contended, rotated);
    $display("ready heads held by busy %0d", blocked);
    $display("grants in the first cycle a half-row can be read %0d", first_cycle_grants);
    $display("close-only tokens %0d", close_only);
    $display("zero-filled half-rows %0d", zero_filled);
    $display("queue peaks %0d %0d %0d %0d, all queues full %0d", queue_peak[0], queue_peak[1], queue_peak[2], queue_peak[3], full_queues);
    $display("resets in traffic %0d, waves opened in the first cycle after one %0d", reset_count, release_waves);
    if (writes < 1000 || back_to_back == 0 || rotated == 0 || blocked == 0 || first_cycle_grants == 0
        || close_only == 0 || zero_filled == 0 || mode_writes[0] == 0 || mode_writes[1] == 0 || mode_writes[2] == 0) begin
      fail("a case was not reached");
    end
    if (full_queues != 1) begin
      fail("the queues were not all full at once");
    end
    if (test == "reset" && (reset_count == 0 || release_waves == 0)) begin
      fail("no reset in traffic");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

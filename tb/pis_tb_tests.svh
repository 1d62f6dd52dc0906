// stimulus and runs

localparam int COVER_MIXED = 0;
localparam int COVER_PARTIAL = 1;
localparam int COVER_FULL = 2;
localparam int COVER_EMPTY = 3;

function automatic logic [31:0] random_coordinate();
  return {1'b0, 8'(127 - random_range(1, 12)), 23'(random32())};
endfunction

function automatic logic [31:0] random_derivative();
  return {1'(random32()), 8'(127 - random_range(2, 16)), 23'(random32())};
endfunction

function automatic logic [7:0] random_mask(int coverage);
  int kind;
  kind = coverage;
  if (coverage == COVER_MIXED) kind = random_range(0, 3) < 2 ? COVER_PARTIAL : random_range(COVER_FULL, COVER_EMPTY);
  case (kind)
    COVER_FULL: return 8'hFF;
    COVER_EMPTY: return 8'h00;
    default: return 8'(random_range(1, 254));
  endcase
endfunction

function automatic logic [31:0] random_order();
  int order [8];
  int pick;
  int held;
  logic [31:0] packed_order;
  for (int j = 0; j < 8; j++) order[j] = j;
  for (int j = 7; j > 0; j--) begin
    pick = random_range(0, j);
    held = order[j];
    order[j] = order[pick];
    order[pick] = held;
  end
  packed_order = '0;
  for (int j = 0; j < 8; j++) packed_order[3*j +: 3] = 3'(order[j]);
  return packed_order;
endfunction

function automatic logic [431:0] make_quad(int mode, logic [11:0] base, bit first, bit last, int coverage);
  logic [431:0] quad;
  for (int p = 0; p < 4; p++) begin
    quad[64*p +: 32] = random_coordinate();
    quad[64*p+32 +: 32] = random_coordinate();
    quad[384+8*p +: 8] = random_mask(coverage);
  end
  for (int d = 0; d < 4; d++) quad[256+32*d +: 32] = random_derivative();
  quad[427:416] = base;
  quad[429:428] = 2'(mode);
  quad[430] = first;
  quad[431] = last;
  return quad;
endfunction

// pix and fab steps land after the edge counters and before the drivers

task automatic pix_step();
  @(posedge pix_clk);
  #(pix_period * 0.1);
endtask

task automatic fab_step();
  @(posedge fab_clk);
  #(fab_period * 0.1);
endtask

task automatic pix_wait(int cycles);
  repeat (cycles) pix_step();
endtask

task automatic wait_source_idle();
  int start;
  start = pix_cycle;
  while (order_fifo.size() > 0 || quad_fifo.size() > 0 || offer_valid) begin
    pix_step();
    if (pix_cycle - start > 20000) begin
      fail($sformatf("source still holds %0d quads", quad_fifo.size()));
      return;
    end
  end
endtask

// background traffic of whole waves

bit traffic_on = 0;
int traffic_modes = 3'b111;
int traffic_coverage = COVER_MIXED;
int traffic_longest = 8;

function automatic int random_mode(int allowed);
  int mode;
  do mode = random_range(0, 2); while (!allowed[mode]);
  return mode;
endfunction

task automatic traffic_run();
  while (traffic_on) begin
    if (order_fifo.size() < 2)
      send_wave(random_mode(traffic_modes), random_range(1, traffic_longest), 1, traffic_coverage);
    pix_step();
  end
endtask

task automatic traffic_start();
  traffic_on = 1;
  fork
    traffic_run();
  join_none
endtask

task automatic traffic_stop();
  traffic_on = 0;
  pix_step();
  wait_source_idle();
endtask

// resets

task automatic pix_reset_pulse(int cycles);
  #(pix_period * 0.2);
  pix_rst_n = 0;
  repeat (cycles) pix_step();
  #(pix_period * 0.2);
  pix_rst_n = 1;
endtask

task automatic fab_reset_pulse(int cycles);
  #(fab_period * 0.2);
  fab_rst_n = 0;
  repeat (cycles) fab_step();
  #(fab_period * 0.2);
  fab_rst_n = 1;
endtask

task automatic reset_start(int fab_extra_cycles);
  #(0.2);
  pix_rst_n = 0;
  fab_rst_n = 0;
  repeat (3) pix_step();
  repeat (2) fab_step();
  checking_pix = 1;
  checking_fab = 1;
  pix_step();
  pix_reset_release();
  pix_wait(fab_extra_cycles);
  fab_step();
  #(fab_period * 0.2);
  fab_rst_n = 1;
endtask

task automatic pix_reset_release();
  #(pix_period * 0.2);
  pix_rst_n = 1;
endtask

// configuration

task automatic wait_status(logic [1:0] wanted, logic [1:0] care, string what);
  logic [31:0] status;
  int tries;
  tries = 0;
  do begin
    ahb_read(12'h004, status);
    tries++;
  end while ((status[1:0] & care) != wanted && tries < 100);
  if ((status[1:0] & care) != wanted) fail($sformatf("%s: STATUS still reads %08h", what, status));
endtask

task automatic wait_config_ready();
  wait_status(2'b10, 2'b11, "configuration copy after reset");
endtask

task automatic wait_captured();
  wait_status(2'b00, 2'b01, "commit capture");
endtask

task automatic write_config(logic [31:0] pos0, logic [31:0] pos1, logic [31:0] order);
  ahb_write(12'h010, pos0);
  ahb_write(12'h014, pos1);
  ahb_write(12'h018, order);
endtask

task automatic commit_and_wait();
  ahb_write(12'h00C, 32'h1);
  wait_captured();
endtask

task automatic start_test();
  reset_start(0);
  wait_config_ready();
endtask

task automatic check_error_bits(string what);
  logic [31:0] value;
  logic [2:0] expected;
  wait_source_idle();
  pix_wait(30);
  expected = 3'(raised_errors);
  ahb_read(12'h008, value);
  count_config_checks++;
  if (value[2:0] != expected) fail($sformatf("%s: ERROR reads %03b, expected %03b", what, value[2:0], expected));
  ahb_write(12'h008, 32'h0);
  repeat (12) fab_step();
  ahb_read(12'h008, value);
  if (value[2:0] != expected) fail($sformatf("%s: writing 0 to ERROR changed it to %03b", what, value[2:0]));
  ahb_write(12'h008, {29'h0, expected});
  raised_errors = 0;
  repeat (30) fab_step();
  ahb_read(12'h008, value);
  if (value[2:0] != 3'b000) fail($sformatf("%s: ERROR reads %03b after clearing", what, value[2:0]));
endtask

// end of a run: drain, then nothing more may appear

task automatic finish_test();
  int start;
  traffic_on = 0;
  wait_source_idle();
  if (wave_open >= 0) bench_fault("the run left a wave open");
  ready_mode = READY_HIGH;
  busy_mode = BUSY_NONE;
  busy_forced = 4'b0000;
  start = pix_cycle;
  while (wave_done_next < wave_next && pix_cycle - start < 5000) pix_step();
  if (wave_done_next < wave_next)
    fail($sformatf("%0d waves never completed, oldest wave %0d (%0d of %0d writes seen), bank queues %0d %0d %0d %0d",
                   wave_next - wave_done_next, wave_done_next, wave_writes_seen[wave_done_next % RING],
                   wave_writes_expected[wave_done_next % RING], bank_queue[0].size(), bank_queue[1].size(),
                   bank_queue[2].size(), bank_queue[3].size()));
  pix_wait(60);
  for (int b = 0; b < 4; b++)
    if (bank_queue[b].size() != 0)
      fail($sformatf("bank %0d: %s never written", b, entry_text(bank_queue[b][0])));
endtask

// throughput over the second half of the accepted quads

function automatic int rate_per_kcycle();
  int half;
  int last;
  half = accept_cycle.size() / 2;
  last = accept_cycle.size() - 1;
  if (last <= half) return 0;
  return (last - half) * 1000 / (accept_cycle[last] - accept_cycle[half]);
endfunction

// runs

task automatic test_smoke();
  watchdog_cycles = 6000;
  start_test();
  busy_mode = BUSY_RANDOM;
  busy_percent = 10;
  ready_mode = READY_RANDOM;
  ready_percent = 70;
  valid_mode = VALID_RANDOM;
  for (int i = 0; i < 12; i++) send_wave(i % 3, random_range(1, 8), 1, COVER_MIXED, random_range(0, 3));
  finish_test();
endtask

logic [31:0] arith_words [8192];

function automatic logic [431:0] vector_quad(int at, int mode, logic [11:0] base, bit first, bit last);
  logic [431:0] quad;
  for (int p = 0; p < 4; p++) begin
    quad[384+8*p +: 8] = arith_words[at+p][7:0];
    quad[64*p +: 32] = arith_words[at+6+p];
    quad[64*p+32 +: 32] = arith_words[at+16+p];
  end
  quad[256 +: 32] = arith_words[at+4];
  quad[288 +: 32] = arith_words[at+5];
  quad[320 +: 32] = arith_words[at+14];
  quad[352 +: 32] = arith_words[at+15];
  quad[427:416] = base;
  quad[429:428] = 2'(mode);
  quad[430] = first;
  quad[431] = last;
  return quad;
endfunction

// the reference model's vectors: 32 blocks of 128, each block under its own sample positions

localparam int MODEL_VECTORS = 4096;
localparam int MODEL_BLOCK = 128;

logic [139:0] model_vectors [MODEL_VECTORS];
logic [63:0] model_configs [MODEL_VECTORS / MODEL_BLOCK];

function automatic logic [31:0] model_expected(logic [139:0] vector);
  if (vector[139:136] == 4'd8) return center_value(vector[127:96]);
  return fused_value(vector[127:96], vector[95:64], int'($signed(vector[135:132])), vector[63:32],
                     int'($signed(vector[131:128])));
endfunction

task automatic check_model_vectors();
  logic [63:0] positions;
  int sample;
  int sx;
  int sy;
  for (int v = 0; v < MODEL_VECTORS; v++) begin
    sample = int'(model_vectors[v][139:136]);
    sx = int'($signed(model_vectors[v][135:132]));
    sy = int'($signed(model_vectors[v][131:128]));
    positions = model_configs[v / MODEL_BLOCK];
    if (sample < 8 && (sample_offset(positions[31:0], positions[63:32], sample, 0) != sx
                       || sample_offset(positions[31:0], positions[63:32], sample, 1) != sy))
      bench_fault($sformatf("model vector %0d names a position its block does not hold", v));
    if (model_expected(model_vectors[v]) !== model_vectors[v][31:0])
      fail($sformatf("reference model and model vector %0d differ: bench %08h, file %08h", v,
                     model_expected(model_vectors[v]), model_vectors[v][31:0]));
  end
endtask

// pixel 0 of each quad carries a pair that uses a sample, pixels 1 to 3 carry center pairs
task automatic send_model_vectors();
  int pairs [$];
  int centers [$];
  int pair;
  int sent;
  logic [431:0] quad;
  logic [11:0] base;
  int waves;
  sent = 0;
  waves = 0;
  for (int block = 0; block < MODEL_VECTORS / MODEL_BLOCK; block++) begin
    wait_source_idle();
    write_config(model_configs[block][31:0], model_configs[block][63:32], DEFAULT_PRIORITY);
    commit_and_wait();
    pairs.delete();
    centers.delete();
    for (int v = block * MODEL_BLOCK; v < (block + 1) * MODEL_BLOCK; v += 2) begin
      if (model_vectors[v][139:136] == 4'd8) centers.push_back(v);
      else pairs.push_back(v);
    end
    while (pairs.size() > 0 || centers.size() > 0) begin
      quad = '0;
      for (int p = 0; p < 4; p++) begin
        pair = -1;
        if (p == 0 && pairs.size() > 0) pair = pairs.pop_front();
        else if (centers.size() > 0) pair = centers.pop_front();
        if (pair < 0) begin
          quad[64*p +: 64] = {32'h3E80_0000 + 32'(p), 32'h3F00_0000 + 32'(sent)};
          quad[384+8*p +: 8] = 8'h00;
          continue;
        end
        quad[64*p +: 32] = model_vectors[pair][127:96];
        quad[64*p+32 +: 32] = model_vectors[pair+1][127:96];
        quad[384+8*p +: 8] = model_vectors[pair][139:136] == 4'd8 ? 8'hFF : 8'(1) << model_vectors[pair][138:136];
        if (model_vectors[pair][139:136] != 4'd8 || p == 0) begin
          quad[256 +: 32] = model_vectors[pair][95:64];
          quad[288 +: 32] = model_vectors[pair][63:32];
          quad[320 +: 32] = model_vectors[pair+1][95:64];
          quad[352 +: 32] = model_vectors[pair+1][63:32];
        end
      end
      if (sent % 8 == 0) base = 12'(random32());
      quad[427:416] = base;
      quad[429:428] = waves % 2 == 0 ? 2'(MODE_CENTROID) : 2'(MODE_BOTH);
      quad[430] = sent % 8 == 0;
      quad[431] = sent % 8 == 7 || (pairs.size() == 0 && centers.size() == 0);
      push_quad(quad, 0);
      sent = quad[431] ? 0 : sent + 1;
      if (quad[431]) waves++;
    end
  end
endtask

task automatic test_arith();
  int vectors;
  int at;
  logic [431:0] quad;
  logic [130:0] words;
  logic [11:0] base;
  logic [31:0] specials [12];
  watchdog_cycles = 14000;

  // the bench's arithmetic against the vector file's
  $readmemh("tests/cases/tb_arith_vectors.hex", arith_words);
  vectors = int'(arith_words[2]);
  if (vectors <= 0 || vectors > 300) bench_fault($sformatf("vector file holds %0d quads", vectors));
  for (int v = 0; v < vectors; v++) begin
    at = 3 + 24 * v;
    quad = vector_quad(at, MODE_CENTROID, 12'h0, 1, 1);
    for (int p = 0; p < 4; p++) begin
      words = pixel_words(quad, p, MODE_CENTROID, arith_words[0], arith_words[1], DEFAULT_PRIORITY);
      if (words[31:0] !== arith_words[at+10+p] || words[63:32] !== arith_words[at+20+p])
        fail($sformatf("reference model and vector file differ, quad %0d pixel %0d: I %08h/%08h J %08h/%08h", v, p,
                       words[31:0], arith_words[at+10+p], words[63:32], arith_words[at+20+p]));
    end
  end

  $readmemh("tests/cases/arith_vectors.hex", model_vectors);
  $readmemh("tests/cases/model_arith_config.hex", model_configs);
  check_model_vectors();

  start_test();
  write_config(arith_words[0], arith_words[1], DEFAULT_PRIORITY);
  commit_and_wait();
  busy_mode = BUSY_RANDOM;
  busy_percent = 15;

  // every vector in centroid mode, then in both mode
  for (int mode = MODE_CENTROID; mode <= MODE_BOTH; mode++) begin
    for (int v = 0; v < vectors; v++) begin
      if (v % 8 == 0) base = 12'(random32());
      push_quad(vector_quad(3 + 24 * v, mode, base, v % 8 == 0, v % 8 == 7 || v == vectors - 1), 0);
    end
  end

  send_model_vectors();

  // center values, and pixels that bypass to them, never read the derivatives
  specials = '{32'h0000_0001, 32'h8000_0001, 32'h007F_FFFF, 32'h7FA0_0000, 32'hFFC0_0001, 32'h7F80_0000,
               32'hFF80_0000, 32'h8000_0000, 32'h0000_0000, 32'h3F80_0000, 32'h7F7F_FFFF, 32'h0080_0000};
  for (int mode = MODE_CENTER; mode <= MODE_BOTH; mode++) begin
    base = 12'(random32());
    for (int k = 0; k < 6; k++) begin
      quad = '0;
      for (int p = 0; p < 4; p++) begin
        quad[64*p +: 32] = specials[(2 * k + p) % 12];
        quad[64*p+32 +: 32] = specials[(2 * k + p + 5) % 12];
        quad[384+8*p +: 8] = mode == MODE_CENTER ? 8'(8'h35 * (k + p)) : (p % 2 == 1 ? 8'h00 : 8'hFF);
      end
      quad[427:416] = base;
      quad[429:428] = 2'(mode);
      quad[430] = k == 0;
      quad[431] = k == 5;
      quad[256 +: 32] = 32'h7FA0_0000;
      quad[288 +: 32] = 32'hFF80_0000;
      quad[320 +: 32] = 32'hFFC0_0000;
      quad[352 +: 32] = 32'h7F80_0000;
      push_quad(quad, 0);
    end
  end
  finish_test();
endtask

task automatic test_pix_reset();
  logic [31:0] value;
  watchdog_cycles = 9000;

  // pix released long before fab: no quad until the fab side has sent a copy
  #(0.2);
  pix_rst_n = 0;
  fab_rst_n = 0;
  repeat (3) pix_step();
  repeat (2) fab_step();
  checking_pix = 1;
  checking_fab = 1;
  pix_step();
  pix_reset_release();
  send_wave(MODE_CENTER, 4, 1, COVER_MIXED);
  pix_wait(150);
  if (first_accept_time != 0) fail("quad accepted while the fab side was still in reset");
  fab_step();
  #(fab_period * 0.2);
  fab_rst_n = 1;
  wait_source_idle();
  count_reset_checks++;
  if (first_accept_time < fab_release_time + 2 * fab_period)
    fail($sformatf("first quad accepted %0.3f ns after the fab release, before any configuration transfer",
                   first_accept_time - fab_release_time));
  wait_config_ready();

  // a configuration of its own, which the fresh copy after a pix reset must bring back
  write_config(32'h5B3E_917D, 32'hA2C4_07F6, random_order());
  commit_and_wait();

  traffic_start();
  busy_mode = BUSY_RANDOM;
  busy_percent = 25;
  ready_mode = READY_RANDOM;
  ready_percent = 60;
  pix_wait(250);

  // an open repair leaves an error bit for the reset to clear
  traffic_stop();
  send_quads(MODE_CENTROID, 12'h3F0, 1, 0, 1, COVER_MIXED);
  wait_source_idle();
  pix_wait(30);
  ahb_read(12'h008, value);
  if (value[0] !== 1'b1) fail($sformatf("ERROR reads %08h after an open repair", value));

  // reset in mid-traffic while a quad is offered, writes are queued and a message waits
  traffic_start();
  pix_wait(100);
  ready_mode = READY_LOW;
  busy_forced = 4'b0101;
  pix_wait(40);
  while (!next_tvalid) pix_step();
  fork
    pix_reset_pulse(30);
    begin
      repeat (8) fab_step();
      ahb_read(12'h004, value);
      count_reset_checks++;
      if (value[1] !== 1'b0) fail($sformatf("STATUS reads %08h during pix reset, CONFIG_VALID should be 0", value));
      ahb_read(12'h008, value);
      if (value[2:0] !== 3'b000) fail($sformatf("ERROR reads %08h during pix reset", value));
      ahb_read(12'h010, value);
      ahb_read(12'h018, value);
    end
  join
  first_accept_time = 0;
  ready_mode = READY_RANDOM;
  busy_forced = 4'b0000;
  pix_wait(200);
  count_reset_checks++;
  if (first_accept_time != 0 && first_accept_time < pix_release_time + 2 * fab_period)
    fail($sformatf("quad accepted %0.3f ns after the pix release, before a fresh configuration copy",
                   first_accept_time - pix_release_time));
  pix_wait(150);

  // reset with all banks busy, so that every half-row is still queued
  busy_forced = 4'b1111;
  pix_wait(60);
  pix_reset_pulse(5);
  pix_wait(20);
  busy_forced = 4'b0000;
  pix_wait(250);

  // the shortest reset, with wc_ready toggling
  ready_mode = READY_TOGGLE;
  pix_wait(80);
  pix_reset_pulse(1);
  pix_wait(250);
  traffic_stop();
  wait_config_ready();
  ahb_read(12'h010, value);
  ahb_read(12'h014, value);
  ahb_read(12'h018, value);
  finish_test();
endtask

// ends of the clock range of the configuration crossing
localparam realtime SLOW_PIX_RATIO = 2.5;
localparam realtime SLOW_FAB_PERIOD = 25.0;

task automatic reset_during_transfers(int phases);
  for (int phase = 0; phase < phases; phase++) begin
    write_config(random32(), random32(), random_order());
    ahb_write(12'h00C, 32'h1);
    repeat (phase) fab_step();
    fab_reset_pulse(1 + phase % 3);
    wait_captured();
    pix_wait(40);

    // the transfer after a reset is not lost to a stale acknowledge
    write_config(random32(), random32(), random_order());
    commit_and_wait();
    pix_wait(40);
  end
endtask

int event_quads = 0;
realtime event_time = 0;
realtime pix_edge_time = 0;

always @(posedge pix_clk) pix_edge_time = $realtime;

// A clear cut short by a fab reset can still be echoed by a slow pix side after the release. Each
// trial raises RESERVED_MODE once, around the end of a clear that a one-cycle fab reset meets, and
// clears it again in the first cycle after the release. That second clear ends at least one pix
// cycle after the event, so the bit must read 0.
task automatic clear_across_fab_reset(int trials);
  logic [31:0] value;
  int item;
  int index;
  realtime cleared;
  for (int trial = 0; trial < trials; trial++) begin
    wait_source_idle();
    repeat (30) fab_step();

    // Each trial starts at one alignment of the two clocks and then skips 0 to 4 fab cycles. At
    // a ratio of 2.5 that visits every fab edge of the common period of the two clocks.
    while ($realtime - pix_edge_time > 0.6 * fab_period) fab_step();
    repeat (trial % 5) fab_step();
    event_quads = count_quads;
    event_time = 0;
    fork
      begin
        wait (count_quads != event_quads);
        @(posedge pix_clk);
        event_time = $realtime;
      end
    join_none
    send_wave(MODE_RESERVED, 1, 1, COVER_MIXED);
    repeat (1 + trial / 5 % 3) fab_step();

    ahb_queue(1, 2'b10, 1, 12'h008, 3'd2, 32'h4, 0, item);
    index = item % AHB_ITEMS;
    do fab_step(); while (item_taken_edge[index] != fab_cycle);
    fab_step();
    fab_reset_pulse(1);
    fab_step();
    ahb_queue(1, 2'b10, 1, 12'h008, 3'd2, 32'h4, 0, item);
    ahb_wait(item);
    cleared = $realtime;

    repeat (40) fab_step();
    ahb_read(12'h008, value);
    count_config_checks++;
    if (event_time == 0 || event_time > cleared - pix_period)
      bench_fault($sformatf("clear trial %0d: the event was not taken a pix cycle before the clear", trial));
    else if (value[2] !== 1'b0)
      fail($sformatf("clear trial %0d: RESERVED_MODE reads 1 after a clear written after the fab reset", trial));
    raised_errors &= ~ERROR_RESERVED_MODE;
    wait_captured();
  end
endtask

task automatic test_fab_reset();
  logic [31:0] value;
  int item;
  int index;
  int other;
  watchdog_cycles = 18000;
  start_test();
  write_config(32'h2C71_E5A3, 32'h6D09_F4B8, random_order());
  commit_and_wait();

  // centroid work throughout, so that each wave shows which configuration it used
  traffic_modes = 3'b110;
  traffic_coverage = COVER_PARTIAL;
  traffic_start();
  busy_mode = BUSY_RANDOM;
  busy_percent = 20;
  pix_wait(100);

  // an error bit that fab resets must leave alone
  traffic_stop();
  send_wave(MODE_RESERVED, 3, 1, COVER_MIXED);
  traffic_start();
  pix_wait(60);

  // a zero-wait write whose data phase meets the reset
  ahb_queue(1, 2'b10, 1, 12'h010, 3'd2, 32'h1234_5678, 0, item);
  index = item % AHB_ITEMS;
  do fab_step(); while (item_taken_edge[index] != fab_cycle);
  fab_reset_pulse(3);
  ahb_wait(item);
  ahb_read(12'h010, value);
  wait_captured();
  pix_wait(100);

  // an address phase in the cycle in which the reset is asserted, on an idle bus
  fab_step();
  ahb_queue(1, 2'b10, 0, 12'h000, 3'd2, 32'h0, 0, item);
  fab_step();
  fab_reset_pulse(4);
  ahb_wait(item);

  // an address phase that the bus completes during the reset, while another slave ends its data phase
  ahb_queue(0, 2'b10, 1, 12'h400, 3'd2, 32'h0, 3, other);
  ahb_queue(1, 2'b10, 1, 12'h014, 3'd2, 32'hDEAD_BEEF, 0, item);
  index = other % AHB_ITEMS;
  do fab_step(); while (item_taken_edge[index] != fab_cycle);
  fab_reset_pulse(7);
  ahb_wait(item);
  ahb_read(12'h014, value);

  // an access in the first cycle after the release is served
  fab_step();
  fab_reset_pulse(3);
  fab_step();
  ahb_queue(1, 2'b10, 1, 12'h014, 3'd2, 32'h1357_2468, 0, item);
  ahb_wait(item);
  index = item % AHB_ITEMS;
  if (item_taken_edge[index] != caught_release_cycle + 1)
    bench_fault($sformatf("first access after the release taken at edge %0d, release at %0d",
                          item_taken_edge[index], caught_release_cycle));
  ahb_read(12'h014, value);
  wait_captured();
  pix_wait(80);

  // the reset at each phase of a configuration transfer
  reset_during_transfers(14);

  traffic_stop();
  pix_wait(40);
  ahb_read(12'h008, value);
  count_config_checks++;
  if (value[2:0] !== 3'(raised_errors))
    fail($sformatf("ERROR reads %03b after fab resets, the pix side raised %03b", value[2:0], raised_errors));
  finish_test();

  // pix_clk at the slow end of the clock range
  set_clock_periods(SLOW_PIX_RATIO * fab_design_period, fab_design_period);
  clear_across_fab_reset(15);
  traffic_start();
  reset_during_transfers(10);
  traffic_stop();

  // fab_clk far slower than pix_clk
  set_clock_periods(pix_design_period, SLOW_FAB_PERIOD);
  traffic_start();
  reset_during_transfers(6);
  traffic_stop();
  finish_test();
endtask

task automatic commits_in_traffic(int commits);
  traffic_modes = 3'b110;
  traffic_coverage = COVER_PARTIAL;
  busy_mode = BUSY_RANDOM;
  ready_mode = READY_RANDOM;
  traffic_start();
  for (int i = 0; i < commits; i++) begin
    write_config(random32(), random32(), random_order());
    ahb_write(12'h00C, 32'h1);

    // every other transfer meets a register write and a second COMMIT
    if (i % 2 == 1) begin
      ahb_write(12'h018, random_order());
      ahb_write(12'h00C, 32'h1);
    end
    wait_captured();
    pix_wait(60);
  end
  traffic_stop();
endtask

// The second COMMIT waits out the hold-off behind the first transfer, and pix_rst_n falls while it
// waits. The copy that the pix side gets after the reset must be that second snapshot. fab_clk
// must be slow for this, so that the reset and the synchronized CONFIG_VALID land inside the
// hold-off.
task automatic pix_reset_with_commit_waiting();
  traffic_stop();
  write_config(random32(), random32(), random_order());
  ahb_write(12'h00C, 32'h1);
  ahb_write(12'h018, random_order());
  ahb_write(12'h00C, 32'h1);
  pix_step();
  pix_reset_pulse(3);
  for (int i = 0; i < 12; i++) send_wave(MODE_CENTROID + i % 2, 8, 1, COVER_PARTIAL);
  wait_source_idle();
  wait_captured();
endtask

task automatic test_config();
  logic [31:0] value;
  logic [31:0] orders [4];
  watchdog_cycles = 12000;
  start_test();
  traffic_modes = 3'b111;
  traffic_coverage = COVER_PARTIAL;
  traffic_start();
  busy_mode = BUSY_RANDOM;
  busy_percent = 20;
  ready_mode = READY_RANDOM;
  ready_percent = 80;
  pix_wait(80);

  // staged writes change nothing until COMMIT
  write_config(32'h7A1F_3C95, 32'h0E6B_D248, random_order());
  ahb_read(12'h004, value);
  if (value[0] !== 1'b0) fail($sformatf("STATUS reads %08h with no commit written", value));
  pix_wait(150);
  ahb_write(12'h00C, 32'h1);
  ahb_read(12'h004, value);
  count_config_checks++;
  if (value[0] !== 1'b1) fail($sformatf("STATUS reads %08h right after COMMIT", value));
  wait_captured();
  pix_wait(150);

  // a write during the transfer stays out of the snapshot
  write_config(32'h94E2_6B1D, 32'hC83F_5A07, random_order());
  ahb_write(12'h00C, 32'h1);
  ahb_write(12'h018, random_order());
  ahb_write(12'h010, 32'h1111_1111);
  wait_captured();
  pix_wait(150);
  commit_and_wait();
  pix_wait(150);

  // commits during a transfer are sent as one later snapshot
  write_config(32'h3DB5_08E7, 32'h61F9_2CA4, random_order());
  ahb_write(12'h00C, 32'h1);
  ahb_write(12'h014, 32'hF00D_5EED);
  ahb_write(12'h00C, 32'h1);
  ahb_write(12'h00C, 32'h1);
  wait_captured();
  pix_wait(150);
  commit_and_wait();

  // orders that are not permutations
  orders = '{32'h006D_B6DB, 32'h0000_0000, 32'h00FF_FFFF, 32'h0049_2A3F};
  for (int i = 0; i < 4; i++) begin
    ahb_write(12'h018, orders[i]);
    commit_and_wait();
    pix_wait(120);
  end

  // bits 31:24 of PRIORITY ignore writes
  ahb_write(12'h018, 32'hFFFF_FFFF);
  ahb_read(12'h018, value);
  commit_and_wait();
  pix_wait(100);

  // a capture costs one input cycle at a wave boundary; center waves keep the lanes from stalling
  traffic_stop();
  busy_mode = BUSY_NONE;
  ready_mode = READY_HIGH;
  valid_mode = VALID_HIGH;
  for (int i = 0; i < 40; i++) send_wave(MODE_CENTER, 8, 1, COVER_MIXED);
  pix_wait(20);
  stalled_cycles = 0;
  write_config(random32(), random32(), random_order());
  commit_and_wait();
  wait_source_idle();
  count_config_checks++;
  if (stalled_cycles != 1) fail($sformatf("a configuration capture cost %0d cycles of quad_tready", stalled_cycles));
  finish_test();

  // fab_clk far slower than pix_clk
  set_clock_periods(pix_design_period, SLOW_FAB_PERIOD);
  commits_in_traffic(6);
  pix_reset_with_commit_waiting();

  // pix_clk at the slow end of the clock range
  set_clock_periods(SLOW_PIX_RATIO * fab_design_period, fab_design_period);
  commits_in_traffic(10);
  finish_test();
endtask

task automatic test_repair();
  watchdog_cycles = 8000;
  start_test();
  check_error_bits("after reset");

  // wave A, center quads 0 to 4 without last, closed by quad B with first and last
  send_wave(MODE_CENTER, 5, 0, COVER_MIXED);
  send_wave(MODE_CENTER, 1, 1, COVER_MIXED);
  send_wave(MODE_CENTROID, 8, 1, COVER_MIXED);
  for (int open = 1; open <= 7; open++) begin
    send_wave(open % 3, open, 0, COVER_MIXED);
    send_wave((open + 1) % 3, random_range(1, 8), random_range(0, 1), COVER_MIXED);
    send_wave(open % 3, 2, 1, COVER_MIXED);
  end
  check_error_bits("first while open");

  // no first while no wave is open: at the start, after a last and after an eighth quad
  send_quads(MODE_CENTROID, 12'h7FE, 1, 0, 0, COVER_MIXED);
  send_quads(MODE_BOTH, 12'h001, 1, 0, 1, COVER_MIXED);
  send_wave(MODE_BOTH, 3, 1, COVER_MIXED);
  send_quads(MODE_BOTH, 12'hFFF, 1, 0, 1, COVER_MIXED);
  send_wave(MODE_CENTER, 8, 0, COVER_MIXED);
  send_quads(MODE_CENTROID, 12'h802, 1, 0, 0, COVER_MIXED);
  send_quads(MODE_CENTER, 12'h803, 1, 0, 1, COVER_MIXED);
  send_wave(MODE_CENTROID, 8, 0, COVER_MIXED);
  send_wave(MODE_BOTH, 2, 1, COVER_MIXED);
  check_error_bits("no first while closed");

  // reserved mode runs as center
  send_wave(MODE_RESERVED, 8, 1, COVER_MIXED);
  send_wave(MODE_RESERVED, 3, 1, COVER_PARTIAL);
  check_error_bits("reserved mode");
  send_quads(MODE_RESERVED, 12'h0C3, 1, 0, 1, COVER_PARTIAL);
  check_error_bits("reserved mode opened by a repair");

  // a pause of 30 cycles after exactly four quads, then a first
  send_wave(MODE_CENTROID, 4, 0, COVER_MIXED);
  send_wave(MODE_BOTH, 2, 1, COVER_MIXED, 30);
  send_wave(MODE_CENTER, 4, 0, COVER_MIXED);
  send_wave(MODE_CENTER, 1, 1, COVER_MIXED, 30);
  send_wave(MODE_BOTH, 4, 0, COVER_MIXED);
  pix_wait(200);
  send_wave(MODE_CENTROID, 3, 1, COVER_MIXED);
  check_error_bits("first after a pause");

  // and a last after the pause, which is no repair
  send_wave(MODE_BOTH, 5, 1, COVER_MIXED, 0, 3, 30);
  check_error_bits("last after a pause");

  // each repair costs one input cycle, and two on one quad cost two; center mode keeps the lanes
  // from stalling the input
  wait_source_idle();
  stalled_cycles = 0;
  send_wave(MODE_CENTER, 3, 0, COVER_MIXED);
  send_wave(MODE_CENTER, 2, 1, COVER_MIXED);
  send_quads(MODE_CENTER, 12'h210, 2, 0, 1, COVER_MIXED);
  send_wave(MODE_RESERVED, 4, 1, COVER_MIXED);
  send_quads(MODE_RESERVED, 12'h214, 3, 0, 0, COVER_MIXED);
  send_wave(MODE_CENTER, 8, 1, COVER_MIXED);
  wait_source_idle();
  count_config_checks++;
  if (stalled_cycles != 6) fail($sformatf("six repair cycles cost %0d cycles of quad_tready", stalled_cycles));
  check_error_bits("repair costs");
  finish_test();
endtask

task automatic test_backpressure();
  int opened;
  watchdog_cycles = 10000;
  start_test();

  // wc_ready low until all 16 slots are taken
  ready_mode = READY_LOW;
  opened = count_waves;
  for (int i = 0; i < 20; i++) send_wave(i % 3, random_range(1, 2), 1, COVER_MIXED);
  pix_wait(200);
  count_reset_checks++;
  if (count_waves - opened != SLOTS) fail($sformatf("%0d waves opened with wc_ready low", count_waves - opened));
  if (quad_tready !== 1'b0 || !offer_valid) fail("quad_tready stays high with every slot taken");
  if (count_messages != 0) fail("a message was taken with wc_ready low");
  ready_mode = READY_HIGH;
  wait_source_idle();
  pix_wait(100);

  // a full pool whose last wave is still open: a first quad closes it and waits for a slot
  ready_mode = READY_LOW;
  while (wave_done_next < wave_next) pix_step();
  opened = count_waves;
  for (int i = 0; i < SLOTS - 1; i++) send_wave(i % 3, 1, 1, COVER_MIXED);
  send_wave(MODE_BOTH, 3, 0, COVER_MIXED);
  send_wave(MODE_CENTROID, 2, 1, COVER_MIXED);
  send_wave(MODE_CENTER, 1, 1, COVER_MIXED);
  pix_wait(200);
  if (count_waves - opened != SLOTS + 1)
    fail($sformatf("%0d waves opened with wc_ready low, expected %0d", count_waves - opened, SLOTS + 1));
  if (quad_tready !== 1'b0 || !offer_valid) fail("quad_tready stays high while a first quad waits for a slot");
  ready_mode = READY_HIGH;
  wait_source_idle();
  pix_wait(100);

  // the waiting quad is a whole wave, so a slot taken before the release would show in its writes
  while (wave_done_next < wave_next) pix_step();
  ready_mode = READY_LOW;
  opened = count_waves;
  for (int i = 0; i < SLOTS - 1; i++) send_wave(MODE_CENTER, 1, 1, COVER_MIXED);
  send_wave(MODE_CENTROID, 2, 0, COVER_MIXED);
  send_wave(MODE_CENTER, 1, 1, COVER_MIXED);
  send_wave(MODE_BOTH, 1, 1, COVER_MIXED);
  pix_wait(300);
  if (count_waves - opened != SLOTS + 1)
    fail($sformatf("%0d waves opened with wc_ready low, expected %0d", count_waves - opened, SLOTS + 1));
  if (quad_tready !== 1'b0 || !offer_valid) fail("quad_tready stays high while a one-quad wave waits for a slot");
  ready_mode = READY_HIGH;
  wait_source_idle();
  pix_wait(100);

  // wc_ready toggling every cycle
  ready_mode = READY_TOGGLE;
  busy_mode = BUSY_RANDOM;
  busy_percent = 15;
  for (int i = 0; i < 60; i++) send_wave(random_range(0, 2), random_range(1, 3), 1, COVER_MIXED);
  wait_source_idle();
  pix_wait(200);
  for (int i = 0; i < 20; i++) send_wave(random_range(0, 2), 8, 1, COVER_MIXED);
  wait_source_idle();

  // random wc_ready with long waves
  ready_mode = READY_RANDOM;
  ready_percent = 30;
  for (int i = 0; i < 30; i++) send_wave(random_range(0, 2), random_range(5, 8), 1, COVER_MIXED);
  wait_source_idle();

  // all slots full of both-mode waves of eight
  busy_mode = BUSY_NONE;
  while (wave_done_next < wave_next) pix_step();
  ready_mode = READY_LOW;
  for (int i = 0; i < 18; i++) send_wave(MODE_BOTH, 8, 1, COVER_MIXED);
  pix_wait(400);
  if (in_flight != SLOTS) fail($sformatf("%0d waves in flight with wc_ready low, expected %0d", in_flight, SLOTS));
  ready_mode = READY_TOGGLE;
  finish_test();
endtask

task automatic test_busy();
  watchdog_cycles = 9000;
  start_test();
  traffic_start();

  // long busy stretches on every bank
  busy_mode = BUSY_STRETCH;
  stretch_busy_min = 30;
  stretch_busy_max = 200;
  stretch_free_min = 10;
  stretch_free_max = 80;
  pix_wait(1500);

  // one bank always busy
  busy_mode = BUSY_RANDOM;
  busy_percent = 10;
  busy_forced = 4'b0100;
  pix_wait(600);

  // every bank busy, until the slots fill and input stops
  busy_mode = BUSY_NONE;
  busy_forced = 4'b1111;
  pix_wait(500);
  count_reset_checks++;
  if (quad_tready !== 1'b0) fail("quad_tready high after 500 cycles with every bank busy");
  busy_forced = 4'b0000;
  ready_mode = READY_RANDOM;
  ready_percent = 50;
  pix_wait(300);
  finish_test();
endtask

task automatic workload_waves(int waves, bit rotate);
  logic [11:0] base;
  int mode;
  for (int w = 0; w < waves; w++) begin
    base = 12'(random32());
    mode = rotate ? w % 3 : MODE_CENTER;
    send_quads(mode, base, 8, 1, 1, COVER_MIXED);
  end
endtask

task automatic test_workload();
  int rate;
  watchdog_cycles = 16000;
  start_test();
  busy_mode = BUSY_RANDOM;
  busy_percent = 25;
  ready_mode = READY_HIGH;
  valid_mode = VALID_HIGH;
  accept_cycle.delete();
  peak_in_flight = 0;
  workload_waves(1260, 1);
  wait_source_idle();
  rate = rate_per_kcycle();
  $display("workload: %0d quads, %0d per 1000 cycles over the second half, peak slot occupancy %0d",
           accept_cycle.size(), rate, peak_in_flight);
  $display("FIGURE quads_per_kcycle %0d", rate);
  if (rate < 750) fail($sformatf("workload rate %0d quads per 1000 cycles, below 750", rate));
  finish_test();
endtask

task automatic test_center_stream();
  int rate;
  watchdog_cycles = 9000;
  start_test();
  busy_mode = BUSY_NONE;
  ready_mode = READY_HIGH;
  accept_cycle.delete();
  peak_in_flight = 0;
  workload_waves(750, 0);
  wait_source_idle();
  rate = rate_per_kcycle();
  $display("center stream: %0d quads, %0d per 1000 cycles over the second half, peak slot occupancy %0d",
           accept_cycle.size(), rate, peak_in_flight);
  $display("FIGURE center_quads_per_kcycle %0d", rate);
  if (rate < 990) fail($sformatf("center-mode rate %0d quads per 1000 cycles, below 990", rate));
  finish_test();
endtask

task automatic test_ahb();
  logic [31:0] value;
  logic [31:0] pattern;
  int item;
  logic [11:0] address;
  watchdog_cycles = 9000;
  reset_start(0);

  // reset values, with the reset configuration still on its way
  fab_step();
  ahb_read(12'h004, value);
  if (value[0] !== 1'b1) fail($sformatf("STATUS reads %08h right after fab reset, COMMIT_PENDING should be 1", value));
  wait_config_ready();
  for (address = 12'h000; address <= 12'h018; address += 4) ahb_read(address, value);
  if (value !== DEFAULT_PRIORITY) fail("PRIORITY reset value");

  // read and write registers
  for (int i = 0; i < 32; i++) begin
    pattern = i < 32 ? 32'h1 << i : random32();
    ahb_write(12'h010, pattern);
    ahb_write(12'h014, ~pattern);
    ahb_write(12'h018, random32());
    ahb_read(12'h010, value);
    ahb_read(12'h014, value);
    ahb_read(12'h018, value);
  end
  ahb_write(12'h00C, 32'h0);
  ahb_read(12'h00C, value);
  ahb_write(12'h00C, 32'h1);
  ahb_read(12'h00C, value);
  wait_captured();

  // read-only registers answer writes with ERROR and keep their value
  ahb_queue(1, 2'b10, 1, 12'h000, 3'd2, 32'hFFFF_FFFF, 0, item);
  ahb_queue(1, 2'b10, 1, 12'h004, 3'd2, 32'hFFFF_FFFF, 0, item);
  ahb_wait(item);
  ahb_read(12'h000, value);
  ahb_read(12'h004, value);
  if (value[1:0] !== 2'b10) fail($sformatf("STATUS reads %08h after a write to it", value));

  // sizes other than a word, unaligned and unmapped addresses
  for (int size = 0; size < 8; size++) begin
    if (size == 2) continue;
    ahb_queue(1, 2'b10, 1, 12'h010, 3'(size), 32'hA5A5_A5A5, 0, item);
    ahb_queue(1, 2'b10, 0, 12'h014, 3'(size), 32'h0, 0, item);
  end
  for (int offset = 1; offset < 4; offset++) begin
    ahb_queue(1, 2'b10, 1, 12'h010 + 12'(offset), 3'd2, 32'h5A5A_5A5A, 0, item);
    ahb_queue(1, 2'b11, 0, 12'h018 + 12'(offset), 3'd2, 32'h0, 0, item);
  end
  for (int i = 0; i < 12; i++) begin
    address = i < 4 ? 12'h01C + 12'(4 * i) : {random_range(1, 3) == 1 ? 4'hF : 4'(random32()), 6'(random32()), 2'b00};
    if (address <= 12'h018) address = 12'h800;
    ahb_queue(1, 2'b10, i % 2 == 0, address, 3'd2, random32(), 0, item);
  end
  ahb_wait(item);
  ahb_read(12'h010, value);
  ahb_read(12'h014, value);

  // IDLE and BUSY to this slave do nothing
  ahb_queue(1, 2'b00, 1, 12'h010, 3'd2, 32'hFFFF_0000, 0, item);
  ahb_queue(1, 2'b01, 1, 12'h014, 3'd2, 32'h0000_FFFF, 0, item);
  ahb_queue(1, 2'b00, 0, 12'h7FD, 3'd5, 32'h0, 0, item);
  ahb_queue(1, 2'b01, 1, 12'h000, 3'd0, 32'h0, 0, item);
  ahb_wait(item);
  ahb_read(12'h010, value);
  ahb_read(12'h014, value);

  // back-to-back transfers, a SEQ burst and reads right after writes
  ahb_queue(1, 2'b10, 1, 12'h010, 3'd2, 32'h0123_4567, 0, item);
  ahb_queue(1, 2'b11, 1, 12'h014, 3'd2, 32'h89AB_CDEF, 0, item);
  ahb_queue(1, 2'b11, 1, 12'h018, 3'd2, 32'h0076_5432, 0, item);
  ahb_queue(1, 2'b10, 0, 12'h010, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b11, 0, 12'h014, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b11, 0, 12'h018, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b10, 1, 12'h018, 3'd2, 32'h0011_2233, 0, item);
  ahb_queue(1, 2'b10, 0, 12'h018, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b10, 1, 12'h017, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b10, 0, 12'h018, 3'd2, 32'h0, 0, item);
  ahb_wait(item);

  // other slaves on the bus, with and without wait states
  for (int i = 0; i < 60; i++) begin
    case (random_range(0, 4))
      0: ahb_other(random_range(0, 3));
      1: ahb_queue(1, 2'b10, 1, 12'h010 + 12'(4 * random_range(0, 2)), 3'd2, random32(), 0, item);
      2: ahb_queue(1, 2'b10, 0, 12'(4 * random_range(0, 6)), 3'd2, 32'h0, 0, item);
      3: ahb_queue(1, 2'b10, random32() % 2 == 0, 12'h020 + 12'(4 * random_range(0, 8)), 3'(random_range(1, 2)),
                   random32(), 0, item);
      default: ahb_queue(1, 2'(random_range(0, 1)), 1, 12'h010, 3'd2, random32(), 0, item);
    endcase
    if (random_percent(20)) ahb_wait(item);
  end
  ahb_other(2);
  ahb_wait(item);

  // ERROR is write-one-to-clear
  send_quads(MODE_CENTER, 12'h123, 1, 0, 1, COVER_MIXED);
  check_error_bits("open repair");

  // the staged configuration reaches waves after COMMIT
  write_config(32'h4E1A_C7B3, 32'h8F25_6D09, random_order());
  commit_and_wait();
  for (int i = 0; i < 6; i++) send_wave(i % 3, 8, 1, COVER_PARTIAL);
  finish_test();
endtask

task automatic test_short_waves();
  watchdog_cycles = 8000;
  start_test();
  busy_mode = BUSY_RANDOM;
  busy_percent = 15;
  ready_mode = READY_RANDOM;
  ready_percent = 70;

  // every length in every mode
  for (int quads = 1; quads <= 8; quads++)
    for (int mode = MODE_CENTER; mode <= MODE_BOTH; mode++) send_wave(mode, quads, 1, COVER_MIXED);

  // one-quad waves back to back
  for (int i = 0; i < 40; i++) send_wave(random_range(0, 2), 1, 1, COVER_MIXED);

  // waves closed after exactly four quads
  for (int i = 0; i < 9; i++) send_wave(i % 3, 4, 1, COVER_MIXED);

  // pauses inside waves
  send_wave(MODE_CENTROID, 6, 1, COVER_MIXED, 0, 2, 20);
  send_wave(MODE_BOTH, 8, 1, COVER_MIXED, 0, 4, 25);
  send_wave(MODE_CENTER, 3, 1, COVER_MIXED, 0, 0, 15);
  send_wave(MODE_BOTH, 5, 1, COVER_MIXED, 0, 3, 40);

  // eight quads without last, closed by their count
  for (int i = 0; i < 6; i++) send_wave(i % 3, 8, 0, COVER_MIXED);
  send_wave(MODE_CENTER, 1, 1, COVER_MIXED);
  finish_test();
endtask

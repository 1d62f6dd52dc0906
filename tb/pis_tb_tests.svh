// stimulus and runs

localparam int COVER_MIXED = 0;
localparam int COVER_PARTIAL = 1;
localparam int COVER_FULL = 2;
localparam int COVER_EMPTY = 3;

// sample positions with no zero offset, so that a pixel at a sample differs from its center
localparam logic [31:0] SPREAD_SAMPLE_POS0 = 32'hD916_5CE3;
localparam logic [31:0] SPREAD_SAMPLE_POS1 = 32'h48B5_AF72;
localparam logic [31:0] SPREAD_PRIORITY = 32'h008C_D1D6;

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

// Time of the n-th pix edge after a time, with pix_clk at a fixed period. An edge at that very
// time is not after it, as a flop on that edge still takes the old value, so half the time
// precision is added before rounding.
function automatic realtime pix_edge_after(realtime at, int n);
  int edges;
  edges = int'($floor((at - pix_edge_time + 0.00005) / pix_period)) + 1;
  return pix_edge_time + (edges + n - 1) * pix_period;
endfunction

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

// STATUS read at every fab edge while polling is on, each judged for IDLE as it completes

bit idle_polling = 0;

task automatic idle_poll_run();
  int item;
  while (idle_polling) begin
    if (request_fifo.size() == 0) ahb_queue(1, 2'b10, 0, 12'h004, 3'd2, 32'h0, 0, item);
    fab_step();
  end
endtask

task automatic idle_poll_start();
  idle_polling = 1;
  fork
    idle_poll_run();
  join_none
endtask

task automatic idle_poll_stop();
  logic [31:0] value;
  idle_polling = 0;
  fab_step();
  ahb_read(12'h004, value);
endtask

// every wave completed and IDLE due at 1 in a read
task automatic wait_idle_settled(string what);
  int start;
  wait_source_idle();
  start = pix_cycle;
  while ((wave_done_next < wave_next || !idle_settled || !idle_target) && pix_cycle - start < 5000) pix_step();
  if (!idle_settled || !idle_target) bench_fault($sformatf("%s: the block never became idle", what));
endtask

// CONTROL with FORCE_CENTER as given and random upper bits, which are not stored
task automatic write_control(bit force_center);
  ahb_write(12'h01C, {31'(random32()), force_center});
endtask

task automatic check_control(bit expected, string what);
  logic [31:0] value;
  ahb_read(12'h01C, value);
  count_config_checks++;
  if (value !== {31'h0, expected}) fail($sformatf("%s: CONTROL reads %08h, expected %0d", what, value, expected));
endtask

// a control of -1 leaves CONTROL as it is
task automatic write_config(logic [31:0] pos0, logic [31:0] pos1, logic [31:0] order, int control = -1);
  ahb_write(12'h010, pos0);
  ahb_write(12'h014, pos1);
  ahb_write(12'h018, order);
  if (control >= 0) write_control(control[0]);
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

// A wave of six quads of denormal, NaN and infinite centers under NaN and infinite derivatives.
// Partial masks leave the centers to center mode or FORCE_CENTER, the others use 0x00 and 0xFF.
task automatic send_special_centers(int mode, bit partial);
  logic [31:0] specials [12];
  logic [431:0] quad;
  logic [11:0] base;
  specials = '{32'h0000_0001, 32'h8000_0001, 32'h007F_FFFF, 32'h7FA0_0000, 32'hFFC0_0001, 32'h7F80_0000,
               32'hFF80_0000, 32'h8000_0000, 32'h0000_0000, 32'h3F80_0000, 32'h7F7F_FFFF, 32'h0080_0000};
  base = 12'(random32());
  for (int k = 0; k < 6; k++) begin
    quad = '0;
    for (int p = 0; p < 4; p++) begin
      quad[64*p +: 32] = specials[(2 * k + p) % 12];
      quad[64*p+32 +: 32] = specials[(2 * k + p + 5) % 12];
      quad[384+8*p +: 8] = partial ? 8'(8'h35 * (k + p)) : (p % 2 == 1 ? 8'h00 : 8'hFF);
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
endtask

// The center and the x term cancel to one ulp of the center, and the y term cancels that ulp to
// 2^-k of itself, so the exact sum is -2^-(23+k), for k = 1 to 24. Every coordinate of a quad
// carries the same sum, so that each lane evaluates it whatever job it takes.
task automatic send_deep_cancellations();
  logic [431:0] quad;
  logic [11:0] base;
  logic [22:0] fraction;
  wait_source_idle();

  // sample 0 at (-8, 1), FORCE_CENTER clear
  write_config({DEFAULT_SAMPLE_POS0[31:8], 8'h18}, DEFAULT_SAMPLE_POS1, DEFAULT_PRIORITY, 0);
  commit_and_wait();
  for (int k = 1; k <= 24; k++) begin
    if (k % 8 == 1) base = 12'(random32());
    quad = '0;
    for (int p = 0; p < 4; p++) begin
      quad[64*p +: 32] = 32'h3F80_0000;
      quad[64*p+32 +: 32] = 32'h3F80_0000;
      quad[384+8*p +: 8] = 8'h01;
    end

    // 2 + 2^-22 times -8/16 is -(1 + 2^-23)
    quad[256 +: 32] = 32'h4000_0001;
    quad[320 +: 32] = 32'h4000_0001;

    // (2^-19 - 2^-(19+k)) times 1/16 is 2^-23 - 2^-(23+k)
    fraction = 23'h7F_FFFF << (24 - k);
    quad[288 +: 32] = {1'b0, 8'd107, fraction};
    quad[352 +: 32] = {1'b0, 8'd107, fraction};
    quad[427:416] = base;
    quad[429:428] = k > 16 ? 2'(MODE_BOTH) : 2'(MODE_CENTROID);
    quad[430] = k % 8 == 1;
    quad[431] = k % 8 == 0;
    push_quad(quad, 0);
  end
endtask

task automatic test_arith();
  int vectors;
  int at;
  logic [431:0] quad;
  logic [130:0] words;
  logic [11:0] base;
  watchdog_cycles = 14000;

  // the bench's arithmetic against the vector file's
  $readmemh("tests/cases/tb_arith_vectors.hex", arith_words);
  vectors = int'(arith_words[2]);
  if (vectors <= 0 || vectors > 300) bench_fault($sformatf("vector file holds %0d quads", vectors));
  for (int v = 0; v < vectors; v++) begin
    at = 3 + 24 * v;
    quad = vector_quad(at, MODE_CENTROID, 12'h0, 1, 1);
    for (int p = 0; p < 4; p++) begin
      words = pixel_words(quad, p, MODE_CENTROID, arith_words[0], arith_words[1], DEFAULT_PRIORITY, DEFAULT_CONTROL);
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
  for (int mode = MODE_CENTER; mode <= MODE_BOTH; mode++) send_special_centers(mode, mode == MODE_CENTER);

  // with FORCE_CENTER the vector quads again, and the special centers with partial masks, all at
  // their centers
  wait_source_idle();
  write_config(arith_words[0], arith_words[1], DEFAULT_PRIORITY, 1);
  commit_and_wait();
  for (int mode = MODE_CENTROID; mode <= MODE_BOTH; mode++) begin
    for (int v = 0; v < vectors; v++) begin
      if (v % 8 == 0) base = 12'(random32());
      push_quad(vector_quad(3 + 24 * v, mode, base, v % 8 == 0, v % 8 == 7 || v == vectors - 1), 0);
    end
    send_special_centers(mode, 1);
  end
  send_deep_cancellations();
  finish_test();
endtask

// A pix reset of at least the given cycles, with a write of CONTROL, a read of it and a COMMIT if
// asked queued during it. The release is placed so that the write's address phase is taken at
// the first fab edge in the first pix cycle after the release takes effect.
task automatic pix_reset_with_control_access(int cycles, logic [31:0] data, bit commit);
  int written;
  int read;
  int committed;
  realtime fab_edge;
  #(pix_period * 0.2);
  pix_rst_n = 0;
  repeat (cycles) pix_step();

  // a fab edge that meets a pix edge lies in no single pix cycle, so the write takes a later one
  do fab_step();
  while (pix_edge_after(fab_edge_time + 2 * fab_period - 0.001, 1) < fab_edge_time + 2 * fab_period + 0.001);
  fab_edge = fab_edge_time;
  ahb_queue(1, 2'b10, 1, 12'h01C, 3'd2, data, 0, written);
  ahb_queue(1, 2'b10, 0, 12'h01C, 3'd2, 32'h0, 0, read);
  if (commit) ahb_queue(1, 2'b10, 1, 12'h00C, 3'd2, 32'h1, 0, committed);

  // the write is taken two fab edges on, and the release takes effect at the second pix edge
  // after pix_rst_n rises
  do @(posedge pix_clk); while ($realtime <= fab_edge + 2 * fab_period - 3 * pix_period);
  #(pix_period * 0.2);
  pix_rst_n = 1;
  while (item_taken_edge[written % AHB_ITEMS] < 0 || fab_cycle < item_taken_edge[written % AHB_ITEMS]) begin
    @(posedge fab_clk);
    #(0.01);
  end

  // judged by the times of the two edges, because a pix edge can follow the fab edge by less
  // than the step above
  if (pix_release_edge_time < pix_release_time || fab_edge_time <= pix_release_edge_time)
    bench_fault("CONTROL write taken before the pix release took effect");
  else if (fab_edge_time > pix_release_edge_time + pix_period + 0.001)
    bench_fault($sformatf("CONTROL write taken %0.3f ns after the pix release took effect, after its first cycle",
                          fab_edge_time - pix_release_edge_time));

  ahb_wait(commit ? committed : read);
  count_config_checks++;
  if (item_rdata[read % AHB_ITEMS] !== {31'h0, data[0]})
    fail($sformatf("CONTROL reads %08h right after the pix release, %08h was written", item_rdata[read % AHB_ITEMS],
                   data));
endtask

// After a pix reset with no COMMIT near it, the fresh copy must come by itself, and quads must
// flow again once it has arrived.
task automatic check_fresh_copy(string what, int edges = 0);
  count_reset_checks++;
  if (edges > 0 && first_accept_time != 0 && first_accept_edge - pix_release_edge != edges)
    fail($sformatf("fresh copy after the %s: first quad accepted %0d edges after the release took effect, expected %0d",
                   what, first_accept_edge - pix_release_edge, edges));
  if (first_accept_time == 0)
    fail($sformatf("no quad accepted after the %s", what));
  else if (first_accept_time < pix_release_time + 2 * fab_period)
    fail($sformatf("quad accepted %0.3f ns after the pix release, before a fresh configuration copy",
                   first_accept_time - pix_release_time));
  wait_config_ready();
endtask

// A pix reset with every slot held frees all of them: sixteen waves open again with wc_ready low.
task automatic pix_reset_frees_slots();
  int opened;
  traffic_stop();
  ready_mode = READY_LOW;
  for (int i = 0; i < 20; i++) send_wave(i % 3, random_range(1, 3), 1, COVER_MIXED);
  pix_wait(200);
  if (in_flight != SLOTS) bench_fault($sformatf("%0d slots held before the reset", in_flight));
  pix_reset_pulse(4);
  wait_config_ready();
  opened = count_waves;
  for (int i = 0; i < 20; i++) send_wave(i % 3, random_range(1, 3), 1, COVER_MIXED);
  pix_wait(200);
  count_reset_checks++;
  if (count_waves - opened != SLOTS)
    fail($sformatf("pix reset frees slots: %0d waves opened after a reset that met a full pool", count_waves - opened));
  if (quad_tready !== 1'b0 || !offer_valid) fail("pix reset frees slots: quad_tready high with every slot taken");
  ready_mode = READY_HIGH;
  wait_source_idle();
  pix_wait(100);
endtask

// A pix reset of an idle block, read at every fab edge. With pix_clk held high across the
// assertion IDLE keeps reading 1 until the clock runs again.
task automatic idle_through_pix_reset(bit stopped);
  int checks;
  int ones;
  traffic_stop();
  wait_idle_settled("IDLE through a pix reset");
  idle_poll_start();
  repeat (4) fab_step();
  checks = count_idle_checks;
  ones = count_idle_ones;
  if (stopped) begin
    @(negedge pix_clk);
    pix_period = 40.0;
    @(posedge pix_clk);
    #(1.0);
    pix_rst_n = 0;
    repeat (5) fab_step();
    pix_period = pix_design_period;
    count_reset_checks++;
    if (count_idle_ones - ones < 4) bench_fault("IDLE through a pix reset: too few reads while pix_clk stood still");
    pix_wait(12);
  end else begin
    pix_step();
    #(pix_period * 0.2);
    pix_rst_n = 0;
    pix_wait(12);
  end
  #(pix_period * 0.2);
  pix_rst_n = 1;
  wait_config_ready();
  repeat (6) fab_step();
  idle_poll_stop();
  if (count_idle_checks - checks < 10 || count_idle_ones == ones)
    bench_fault("IDLE through a pix reset: too few reads judged");
endtask

// Two clears of ERROR written during a pix reset, 8 fab cycles apart, so that the first has
// finished its handshake when the second is written. Both must take effect within the reset, and
// an open repair taken as soon as quad_tready rises after the release must stay set.
task automatic clears_during_pix_reset();
  logic [31:0] value;
  int first;
  int second;
  int first_end;
  traffic_stop();
  while (wave_done_next < wave_next) pix_step();
  pix_step();
  #(pix_period * 0.2);
  pix_rst_n = 0;
  repeat (4) fab_step();

  ahb_queue(1, 2'b10, 1, 12'h008, 3'd2, 32'h1, 0, first);
  ahb_wait(first);
  first_end = item_taken_edge[first % AHB_ITEMS] + 1;
  while (fab_cycle < first_end + 5) fab_step();
  ahb_queue(1, 2'b10, 1, 12'h008, 3'd2, 32'h1, 0, second);
  ahb_wait(second);
  if (item_taken_edge[second % AHB_ITEMS] + 1 != first_end + 8)
    bench_fault("clears during a pix reset: the two clears did not end 8 fab cycles apart");
  while (fab_cycle < first_end + 11) fab_step();
  pix_rst_n = 1;
  send_quads(MODE_CENTER, 12'(random32()), 1, 0, 1, COVER_MIXED);
  wait_source_idle();

  repeat (40) fab_step();
  ahb_read(12'h008, value);
  count_reset_checks++;
  if (value[0] !== 1'b1)
    fail("clears during a pix reset: OPEN_REPAIR reads 0, a clear written during the reset took effect after the release");
  ahb_write(12'h008, 32'h1);
  repeat (20) fab_step();
  raised_errors &= ~ERROR_OPEN_REPAIR;
  wait_config_ready();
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

  // a configuration of its own, with FORCE_CENTER, which the fresh copy after a pix reset must
  // bring back
  write_config(32'h5B3E_917D, 32'hA2C4_07F6, random_order(), 1);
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
  idle_poll_start();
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
      ahb_read(12'h01C, value);
    end
  join
  repeat (8) fab_step();
  idle_poll_stop();
  ready_mode = READY_RANDOM;
  busy_forced = 4'b0000;
  pix_wait(200);
  // the fab side resent its copy during the reset, so the capture waits only for the request's
  // synchronizer, and the first quad is taken at the fifth edge after the release
  check_fresh_copy("reset in mid-traffic", 5);
  pix_wait(150);

  // reset with all banks busy, so that every half-row is still queued. CONTROL is cleared before
  // it with no COMMIT, and written and read in the first fab cycle after the release, and the
  // fresh copy is still the snapshot with FORCE_CENTER set.
  write_control(0);
  busy_forced = 4'b1111;
  pix_wait(60);
  pix_reset_with_control_access(5, 32'hFFFF_FFFE, 0);
  pix_wait(20);
  busy_forced = 4'b0000;
  pix_wait(250);
  check_fresh_copy("reset with every bank busy");
  check_control(0, "after a write at the pix release");

  pix_reset_frees_slots();
  idle_through_pix_reset(0);
  idle_through_pix_reset(1);
  clears_during_pix_reset();
  traffic_start();

  // the shortest reset, with wc_ready toggling, after a COMMIT that clears FORCE_CENTER
  commit_and_wait();
  ready_mode = READY_TOGGLE;
  pix_wait(80);
  pix_reset_pulse(1);
  pix_wait(250);
  check_fresh_copy("shortest reset");

  // a COMMIT that sets FORCE_CENTER again at the release, whose snapshot follows the fresh copy
  ready_mode = READY_RANDOM;
  pix_reset_with_control_access(3, 32'h0000_0001, 1);
  pix_wait(250);
  traffic_stop();
  wait_config_ready();
  ahb_read(12'h010, value);
  ahb_read(12'h014, value);
  ahb_read(12'h018, value);
  check_control(1, "after the COMMIT at the pix release");
  for (int i = 0; i < 4; i++) send_wave(MODE_CENTROID + i % 2, 8, 1, COVER_PARTIAL);
  finish_test();
endtask

// ends of the clock range of the configuration crossing
localparam realtime SLOW_PIX_RATIO = 2.5;
localparam realtime SLOW_FAB_PERIOD = 25.0;

// The transfer that a reset meets has FORCE_CENTER set and the defaults have it clear, so a copy
// that mixes the two shows in the centroid values.
task automatic reset_during_transfers(int phases);
  for (int phase = 0; phase < phases; phase++) begin
    write_config(random32(), random32(), random_order(), 1);
    ahb_write(12'h00C, 32'h1);
    repeat (phase) fab_step();
    fab_reset_pulse(1 + phase % 3);
    wait_captured();
    pix_wait(40);

    // the transfer after a reset is not lost to a stale acknowledge
    write_config(random32(), random32(), random_order(), phase % 2);
    commit_and_wait();
    pix_wait(40);
  end
endtask

int event_quads = 0;
realtime event_time = 0;

// An error bit is set at the third edge after its quad is accepted (the repair cycle, then the
// event register), as the specification's section Configuration and crossing gives.
localparam int ERROR_EVENT_EDGES = 3;

// One reserved-mode quad, accepted at the pix edge of the given time on an idle input, with first
// set unless asked otherwise. The quad is handed to the source at a pix step, because a caller on
// fab_clk can be anywhere in the pix cycle and a quad given after the monitor's edge would be
// offered a cycle late.
task automatic reserved_quad_at(realtime edge_time, output realtime accepted, input bit first = 1);
  int quads;
  pix_step();
  while (pix_edge_time + 3 * pix_period < edge_time) pix_step();
  if (pix_edge_time + 2 * pix_period > edge_time + 0.001 || offer_valid || order_fifo.size() > 0)
    bench_fault("reserved quad: the edge is too near or the input is busy");
  quads = count_quads;
  while (pix_edge_time + 2 * pix_period < edge_time - 0.001) pix_step();
  send_quads(MODE_RESERVED, 12'(random32()), 1, first, 1, COVER_MIXED);
  wait (count_quads != quads);
  @(posedge pix_clk);
  accepted = $realtime;
  if (accepted > edge_time + 0.001 || accepted < edge_time - 0.001)
    bench_fault($sformatf("reserved quad accepted at %0.3f ns, planned for %0.3f ns", accepted, edge_time));
endtask

// A clear of RESERVED_MODE takes effect at the third pix edge after its data phase ends. Each trial
// sets the bit from two edges before that edge to one after it, and an event at the edge wins.
task automatic event_against_clear();
  logic [31:0] value;
  int item;
  int queued;
  realtime write_end;
  realtime clear_edge;
  realtime accepted;
  for (int offset = -2; offset <= 1; offset++) begin
    wait_source_idle();
    pix_wait(40);
    fab_step();
    queued = fab_cycle;
    write_end = fab_edge_time + 3 * fab_period;
    clear_edge = pix_edge_after(write_end, 3);
    ahb_queue(1, 2'b10, 1, 12'h008, 3'd2, 32'h4, 0, item);
    reserved_quad_at(clear_edge + (offset - ERROR_EVENT_EDGES) * pix_period, accepted);
    ahb_wait(item);
    if (item_taken_edge[item % AHB_ITEMS] != queued + 2)
      bench_fault("event against clear: the clear did not end at the planned edge");
    repeat (20) fab_step();
    ahb_read(12'h008, value);
    count_config_checks++;
    if (value[2] !== (offset >= 0))
      fail($sformatf("event against clear: RESERVED_MODE reads %0d for an event %0d edges from the clear's edge",
                     value[2], offset));
    if (value[2]) begin
      ahb_write(12'h008, 32'h4);
      repeat (20) fab_step();
    end
    raised_errors &= ~ERROR_RESERVED_MODE;
  end
endtask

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
    if (event_time == 0 || event_time > cleared - pix_period + 0.00005)
      bench_fault($sformatf("clear trial %0d: the event was not taken a pix cycle before the clear", trial));
    else if (value[2] !== 1'b0)
      fail($sformatf("clear trial %0d: RESERVED_MODE reads 1 after a clear written after the fab reset", trial));
    raised_errors &= ~ERROR_RESERVED_MODE;
    wait_captured();
  end
endtask

// a fab reset, then one access to CONTROL in the first cycle after the release
task automatic first_control_after_fab_reset(bit write, logic [31:0] data);
  int item;
  int index;
  fab_step();
  fab_reset_pulse(3);
  fab_step();
  ahb_queue(1, 2'b10, write, 12'h01C, 3'd2, data, 0, item);
  ahb_wait(item);
  index = item % AHB_ITEMS;
  if (item_taken_edge[index] != caught_release_cycle + 1)
    bench_fault($sformatf("first access after the release taken at edge %0d, release at %0d",
                          item_taken_edge[index], caught_release_cycle));
  count_config_checks++;
  if (item_resp[index]) fail({ahb_text(item_request[index]), ": ERROR in the first cycle after the release"});
  if (write) check_control(data[0], "written in the first cycle after a fab release");
  else if (item_rdata[index] !== DEFAULT_CONTROL)
    fail($sformatf("CONTROL reads %08h in the first cycle after a fab release", item_rdata[index]));
endtask

// A clear written in the first cycle after a fab release is held until 8 fab cycles after the
// release took effect, so an event set one pix edge before the clear can act is still cleared.
task automatic clear_waits_out_hold_off();
  logic [31:0] value;
  int item;
  realtime clear_edge;
  realtime accepted;
  wait_source_idle();
  pix_wait(40);
  fab_step();
  fab_reset_pulse(2);
  fab_step();
  clear_edge = pix_edge_after(fab_edge_time + (caught_release_cycle + 8 - fab_cycle) * fab_period, 3);
  ahb_queue(1, 2'b10, 1, 12'h008, 3'd2, 32'h4, 0, item);
  reserved_quad_at(clear_edge - (1 + ERROR_EVENT_EDGES) * pix_period, accepted);
  ahb_wait(item);
  if (item_taken_edge[item % AHB_ITEMS] != caught_release_cycle + 1)
    bench_fault("clear after a fab release: the clear was not taken in the first cycle after the release");
  repeat (30) fab_step();
  ahb_read(12'h008, value);
  count_config_checks++;
  if (value[2] !== 1'b0)
    fail("clear after a fab release: RESERVED_MODE reads 1, its event came before the hold-off ended");
  raised_errors &= ~ERROR_RESERVED_MODE;
  wait_captured();
endtask

// A clear written while the handshake of an earlier one is busy waits, and a fab reset drops it.
// The event after the first clear has taken effect must then stay set.
task automatic waiting_clear_dropped_by_fab_reset();
  logic [31:0] value;
  int first;
  int second;
  int waiting_edge;
  realtime write_end;
  realtime clear_edge;
  realtime accepted;
  bit quad_done;
  send_wave(MODE_RESERVED, 1, 1, COVER_MIXED);
  wait_source_idle();
  pix_wait(40);
  fab_step();
  ahb_queue(1, 2'b10, 1, 12'h008, 3'd2, 32'h4, 0, first);
  ahb_queue(1, 2'b10, 1, 12'h008, 3'd2, 32'h4, 0, second);

  // event after the first clear
  wait (item_taken_edge[first % AHB_ITEMS] >= 0);
  write_end = fab_edge_time + (item_taken_edge[first % AHB_ITEMS] + 1 - fab_cycle) * fab_period;
  clear_edge = pix_edge_after(write_end, 3);
  quad_done = 0;
  fork
    begin
      reserved_quad_at(clear_edge - pix_period, accepted);
      quad_done = 1;
    end
  join_none

  // The reset is asserted in the cycle after the second clear's data phase ends, counted on
  // fab_clk from that end alone. The first clear's handshake takes longer than one fab cycle at
  // any ratio of the clocks, so the second clear is still waiting then.
  wait (item_done[second % AHB_ITEMS]);
  waiting_edge = item_taken_edge[second % AHB_ITEMS] + 1;
  if (item_taken_edge[second % AHB_ITEMS] != item_taken_edge[first % AHB_ITEMS] + 1)
    bench_fault("waiting clear: the two clears were not taken back to back");
  while (fab_cycle < waiting_edge) fab_step();
  if (fab_cycle != waiting_edge) bench_fault("waiting clear: the reset comes too late to meet the waiting clear");
  fab_reset_pulse(2);
  wait (quad_done);

  repeat (40) fab_step();
  ahb_read(12'h008, value);
  count_config_checks++;
  if (value[2] !== 1'b1)
    fail("waiting clear: RESERVED_MODE reads 0, a clear waiting when fab reset was asserted was sent");
  ahb_write(12'h008, 32'h4);
  repeat (20) fab_step();
  ahb_read(12'h008, value);
  if (value[2] !== 1'b0) fail("waiting clear: RESERVED_MODE still reads 1 after a clear");
  raised_errors &= ~ERROR_RESERVED_MODE;
  wait_captured();
endtask

// Center quads stream on through a fab reset. No cycle of quad_tready is lost before the reset
// transfer is captured, and the first pix cycles after the release take quads, busy masks and
// messages like any others.
task automatic quads_flow_through_fab_reset();
  int stalls;
  int quads;
  int messages;
  int start;
  traffic_stop();
  busy_mode = BUSY_RANDOM;
  busy_percent = 10;
  ready_mode = READY_TOGGLE;
  valid_mode = VALID_HIGH;
  for (int i = 0; i < 12; i++) send_wave(MODE_CENTER, 8, 1, COVER_MIXED);
  pix_wait(30);
  stalls = stalled_cycles;
  quads = count_quads;
  messages = count_messages;
  start = pix_cycle;
  fab_reset_pulse(5);
  repeat (5) fab_step();
  count_reset_checks++;
  if (stalled_cycles != stalls || count_quads - quads < pix_cycle - start - 1)
    fail($sformatf("quads through a fab reset: %0d quads in %0d pix cycles, %0d stalled", count_quads - quads,
                   pix_cycle - start, stalled_cycles - stalls));
  if (count_messages == messages) fail("quads through a fab reset: no message taken during the reset");
  wait_source_idle();
  wait_captured();
  busy_mode = BUSY_RANDOM;
  busy_percent = 20;
  ready_mode = READY_HIGH;
endtask

// A write in the first cycle after a fab release joins the reset transfer with no COMMIT, and
// every wave after the capture uses it, the first one included.
task automatic write_into_reset_transfer(logic [11:0] address, logic [31:0] data);
  int item;
  int status;
  int first_wave;
  int epoch;
  int mismatches;
  bit used;
  logic [31:0] value;
  wait_source_idle();
  fab_step();
  fab_reset_pulse(3);
  fab_step();
  ahb_queue(1, 2'b10, 1, address, 3'd2, data, 0, item);
  ahb_queue(1, 2'b10, 0, 12'h004, 3'd2, 32'h0, 0, status);
  ahb_wait(status);
  if (item_taken_edge[item % AHB_ITEMS] != caught_release_cycle + 1)
    bench_fault($sformatf("reset transfer: the write was taken at edge %0d, the release at %0d",
                          item_taken_edge[item % AHB_ITEMS], caught_release_cycle));
  count_config_checks++;
  if (item_rdata[status % AHB_ITEMS][0] !== 1'b1)
    fail("reset transfer: STATUS.COMMIT_PENDING reads 0 in the second cycle after a fab release");
  wait_captured();
  first_wave = wave_next;
  mismatches = errors;
  for (int i = 0; i < 4; i++) send_wave(MODE_CENTROID + i % 2, 8, 1, COVER_PARTIAL);
  wait_source_idle();
  while (wave_done_next < wave_next) pix_step();
  if (errors != mismatches)
    fail($sformatf("reset transfer: waves after the capture differ from the configuration with the %03h write", address));
  for (int wave = first_wave; wave < wave_next; wave++) begin
    epoch = wave_epoch[wave % RING];
    used = 0;
    if (epoch >= 0) used = address == 12'h01C ? epoch_control[epoch][0] == data[0] : epoch_pos0[epoch] == data;
    count_config_checks++;
    if (!used)
      fail($sformatf("reset transfer: wave %0d after the capture does not use the %03h write of the first cycle",
                     wave, address));
  end
  ahb_read(12'h010, value);
  ahb_read(12'h014, value);
  ahb_read(12'h018, value);
  ahb_read(12'h01C, value);
endtask

// STATUS at each of the first six fab edges after a fab release
task automatic idle_after_fab_reset(bit idle);
  int item;
  int first;
  int checks;
  if (idle) wait_idle_settled("IDLE after a fab release");
  checks = count_idle_checks;
  fab_step();
  fab_reset_pulse(4);
  fab_step();
  ahb_queue(1, 2'b10, 0, 12'h004, 3'd2, 32'h0, 0, first);
  for (int i = 0; i < 5; i++) ahb_queue(1, 2'b10, 0, 12'h004, 3'd2, 32'h0, 0, item);
  ahb_wait(item);
  if (item_taken_edge[first % AHB_ITEMS] != caught_release_cycle + 1)
    bench_fault($sformatf("IDLE after a fab release: first read taken at edge %0d, release at %0d",
                          item_taken_edge[first % AHB_ITEMS], caught_release_cycle));
  count_reset_checks++;
  if (count_idle_checks - checks < (idle ? 6 : 2)) bench_fault("IDLE after a fab release: too few reads judged");
  wait_captured();
endtask

task automatic test_fab_reset();
  logic [31:0] value;
  int item;
  int index;
  int other;
  watchdog_cycles = 18000;
  start_test();

  // writes in the first cycle after the release, a clear held by the hold-off, and quads
  // through the reset
  write_into_reset_transfer(12'h01C, 32'h0000_0001);
  write_into_reset_transfer(12'h010, SPREAD_SAMPLE_POS0);
  idle_after_fab_reset(1);
  clear_waits_out_hold_off();
  waiting_clear_dropped_by_fab_reset();
  quads_flow_through_fab_reset();

  write_config(32'h2C71_E5A3, 32'h6D09_F4B8, random_order(), 1);
  commit_and_wait();

  // centroid work throughout, so that each wave shows which configuration it used
  traffic_modes = 3'b110;
  traffic_coverage = COVER_PARTIAL;
  traffic_start();
  busy_mode = BUSY_RANDOM;
  busy_percent = 20;
  pix_wait(100);

  idle_after_fab_reset(0);

  // an error bit that fab resets must leave alone
  traffic_stop();
  send_wave(MODE_RESERVED, 3, 1, COVER_MIXED);
  traffic_start();
  pix_wait(60);

  // a zero-wait write whose data phase meets the reset; the reset clears FORCE_CENTER, and the
  // transfer that follows takes it to the pix side
  ahb_queue(1, 2'b10, 1, 12'h010, 3'd2, 32'h1234_5678, 0, item);
  index = item % AHB_ITEMS;
  do fab_step(); while (item_taken_edge[index] != fab_cycle);
  fab_reset_pulse(3);
  ahb_wait(item);
  ahb_read(12'h010, value);
  check_control(0, "after a fab reset");
  wait_captured();
  pix_wait(100);

  // the same for a write of CONTROL, set again beforehand
  write_control(1);
  commit_and_wait();
  pix_wait(60);
  ahb_queue(1, 2'b10, 1, 12'h01C, 3'd2, 32'h0000_0001, 0, item);
  index = item % AHB_ITEMS;
  do fab_step(); while (item_taken_edge[index] != fab_cycle);
  fab_reset_pulse(2);
  ahb_wait(item);
  check_control(0, "after a fab reset met a write of CONTROL");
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

  // CONTROL written in the first cycle after the release, then read in the first cycle after the
  // next one, which gives the reset value
  first_control_after_fab_reset(1, 32'h8000_0001);
  wait_captured();
  commit_and_wait();
  pix_wait(80);
  first_control_after_fab_reset(0, 32'h0);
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
    write_config(random32(), random32(), random_order(), i % 2);
    ahb_write(12'h00C, 32'h1);

    // every other transfer meets register writes and a second COMMIT
    if (i % 2 == 1) begin
      ahb_write(12'h018, random_order());
      write_control(random_range(0, 1));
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
// hold-off. The two snapshots differ in PRIORITY or in CONTROL alone, each written between the
// commits by a single AHB write, so that the reset lands at the same point of the hold-off.
task automatic pix_reset_with_commit_waiting(bit control_only);
  traffic_stop();
  write_config(random32(), random32(), random_order(), 0);
  ahb_write(12'h00C, 32'h1);
  if (control_only) write_control(1);
  else ahb_write(12'h018, random_order());
  ahb_write(12'h00C, 32'h1);
  pix_step();
  pix_reset_pulse(3);
  for (int i = 0; i < 12; i++) send_wave(MODE_CENTROID + i % 2, 8, 1, COVER_PARTIAL);
  wait_source_idle();
  wait_captured();
endtask


// A COMMIT that changes FORCE_CENTER while partly covered centroid and both waves stream in. The
// waves opened before the COMMIT keep the old setting in full, every wave opened after the
// capture has the new one, and the copy only moves forward in between.
task automatic force_center_in_stream(bit force_center, int waves);
  int first_wave;
  int commit_wave;
  int capture_wave;
  int epoch;
  int changed;
  first_wave = wave_next;
  for (int i = 0; i < waves; i++) send_wave(MODE_CENTROID + i % 2, 8, 1, COVER_PARTIAL);
  while (wave_next < first_wave + 3) pix_step();
  write_control(force_center);
  ahb_write(12'h00C, 32'h1);
  commit_wave = wave_next;
  wait_captured();
  capture_wave = wave_next;
  if (capture_wave >= first_wave + waves - 2) bench_fault("the stream ended before the capture was seen");
  wait_source_idle();
  while (wave_done_next < wave_next) pix_step();

  changed = 0;
  for (int wave = first_wave; wave < first_wave + waves; wave++) begin
    epoch = wave_epoch[wave % RING];
    if (epoch < 0) continue;
    count_config_checks++;
    if (wave < commit_wave && epoch_control[epoch][0] == force_center)
      fail($sformatf("wave %0d opened before the COMMIT uses FORCE_CENTER %0d", wave, force_center));
    if (wave >= capture_wave && epoch_control[epoch][0] != force_center)
      fail($sformatf("wave %0d opened after the capture uses FORCE_CENTER %0d", wave, !force_center));
    if (epoch_control[epoch][0] == force_center) changed++;
  end
  if (changed == 0) fail($sformatf("no wave took FORCE_CENTER %0d", force_center));
endtask

// Commits during a transfer are sent as one snapshot of the registers at the time it is taken.
// A wave held open keeps the first transfer from being captured, so that every later write comes
// before that snapshot, and no wave may use the registers of an earlier commit among them.
task automatic commits_behind_open_wave();
  int first_wave;
  int old_epoch;
  int final_epoch;
  int epoch;
  wait_source_idle();
  write_config(SPREAD_SAMPLE_POS0, SPREAD_SAMPLE_POS1, SPREAD_PRIORITY, 0);
  commit_and_wait();
  first_wave = wave_next;
  send_wave(MODE_CENTROID, 6, 1, COVER_PARTIAL, 0, 1, 400);
  while (count_quads == 0 || wave_open < 0 || wave_quads[wave_open % RING] < 2) pix_step();
  ahb_write(12'h018, random_order());
  ahb_write(12'h00C, 32'h1);
  old_epoch = epoch_count - 1;
  ahb_write(12'h010, random32());
  ahb_write(12'h00C, 32'h1);
  write_control(1);
  final_epoch = epoch_count - 1;
  ahb_write(12'h00C, 32'h1);
  if (wave_open < 0 || wave_quads[wave_open % RING] != 2) bench_fault("the held wave closed before the commits");
  for (int i = 0; i < 10; i++) send_wave(MODE_CENTROID + i % 2, 4, 1, COVER_PARTIAL);
  wait_source_idle();
  wait_captured();
  for (int i = 0; i < 4; i++) send_wave(MODE_CENTROID + i % 2, 4, 1, COVER_PARTIAL);
  wait_source_idle();
  while (wave_done_next < wave_next) pix_step();
  for (int wave = first_wave + 1; wave < wave_next; wave++) begin
    epoch = wave_epoch[wave % RING];
    count_config_checks++;
    if (epoch != old_epoch - 1 && epoch != old_epoch && epoch < final_epoch)
      fail($sformatf("commits in a transfer: wave %0d uses configuration %0d, neither the one in transfer (%0d) nor the last registers (%0d)",
                     wave, epoch, old_epoch, final_epoch));
  end
  if (wave_epoch[(wave_next - 1) % RING] < final_epoch)
    fail("commits in a transfer: the waves after the capture do not use the last registers");
endtask

// Wave A is opened by an open repair at edge n and closed at edge n + 1 by quad B, a one-quad
// wave with first and last set. A COMMIT whose data phase ends about 1.9 ns after edge n + 1
// reaches the pix side while B is still in the input stage behind its repair cycle, and neither
// wave may use it. Run at the slow end of the clock range, where the request arrives within a
// few pix cycles of the write.
task automatic capture_after_close_repair();
  logic [31:0] old_pos0;
  logic [31:0] old_pos1;
  logic [31:0] old_order;
  logic [31:0] new_pos0;
  logic [31:0] new_pos1;
  logic [31:0] new_order;
  logic [431:0] quads [2];
  logic [11:0] bases [2];
  logic [31:0] old_words [2][2][4];
  logic [31:0] new_words [2][2][4];
  logic [130:0] words;
  bit same_values;
  bit matches_old;
  bit matches_new;
  logic [3:0] seen;
  int wave;
  int offset;
  int start_fab;
  int commit_fab;
  int item;
  int quads_before;
  realtime start_time;
  realtime write_end;
  realtime closing_edge;
  realtime edge_time;
  realtime offset_time;
  realtime accepted;

  traffic_stop();
  while (wave_done_next < wave_next) pix_step();
  old_pos0 = SPREAD_SAMPLE_POS0;
  old_pos1 = SPREAD_SAMPLE_POS1;
  old_order = SPREAD_PRIORITY;
  new_pos0 = 32'h6B2E_D14F;
  new_pos1 = 32'hC3A7_5E29;
  new_order = random_order();
  write_config(old_pos0, old_pos1, old_order, 0);
  commit_and_wait();
  write_config(new_pos0, new_pos1, new_order);

  bases = '{12'h3A0, 12'h5C4};
  quads[0] = make_quad(MODE_CENTROID, bases[0], 0, 0, COVER_PARTIAL);
  quads[1] = make_quad(MODE_CENTROID, bases[1], 1, 1, COVER_PARTIAL);
  same_values = 1;
  for (wave = 0; wave < 2; wave++) begin
    for (int p = 0; p < 4; p++) begin
      words = pixel_words(quads[wave], p, MODE_CENTROID, old_pos0, old_pos1, old_order, 0);
      old_words[wave][0][p] = words[31:0];
      old_words[wave][1][p] = words[63:32];
      words = pixel_words(quads[wave], p, MODE_CENTROID, new_pos0, new_pos1, new_order, 0);
      new_words[wave][0][p] = words[31:0];
      new_words[wave][1][p] = words[63:32];
      if (old_words[wave][0][p] != new_words[wave][0][p] || old_words[wave][1][p] != new_words[wave][1][p])
        same_values = 0;
    end
  end
  if (same_values) bench_fault("capture after a close repair: the two configurations give the same values");

  // Of five fab edges, which meet every phase of pix_clk, the one that queues the COMMIT is the
  // one whose data phase ends nearest to 1.9 ns after a pix edge, which becomes edge n + 1.
  fab_step();
  start_fab = fab_cycle;
  start_time = fab_edge_time;
  commit_fab = -1;
  for (int candidate = start_fab + 10; candidate < start_fab + 15; candidate++) begin
    write_end = start_time + (candidate - start_fab + 3) * fab_period;
    edge_time = pix_edge_after(write_end - 1.9 - pix_period / 2, 1);
    if (commit_fab < 0 || (write_end - edge_time - 1.9) ** 2 < (offset_time - 1.9) ** 2) begin
      commit_fab = candidate;
      closing_edge = edge_time;
      offset_time = write_end - edge_time;
    end
  end

  quads_before = count_quads;
  seen = 4'b0000;
  fork
    begin
      while (fab_cycle < commit_fab) fab_step();
      ahb_queue(1, 2'b10, 1, 12'h00C, 3'd2, 32'h1, 0, item);
    end
    begin
      while (pix_edge_time + 3 * pix_period < closing_edge - 0.001) pix_step();
      if (pix_edge_time + 3 * pix_period > closing_edge + 0.001)
        bench_fault("capture after a close repair: the quads were planned too late");
      push_quad(quads[0], 0);
      push_quad(quads[1], 0);
      wait (count_quads == quads_before + 2);
      @(posedge pix_clk);
      accepted = $realtime;
    end

    // offsets 0 and 1 of half 0 of both waves, lanes 0 to 3
    for (int cycle = 0; cycle < 300 && seen != 4'b1111; cycle++) begin
      pix_step();
      if (rfw_valid !== 1'b1 || rfw_half !== 1'b0) continue;
      for (wave = 0; wave < 2; wave++) begin
        for (offset = 0; offset < 2; offset++) begin
          if (rfw_reg !== bases[wave] + 12'(offset)) continue;
          seen[2 * wave + offset] = 1'b1;
          matches_old = 1;
          matches_new = 1;
          for (int p = 0; p < 4; p++) begin
            if (rfw_data[32*p +: 32] !== old_words[wave][offset][p]) matches_old = 0;
            if (rfw_data[32*p +: 32] !== new_words[wave][offset][p]) matches_new = 0;
          end
          count_config_checks++;
          if (matches_new && !matches_old)
            fail($sformatf("capture after a close repair: a wave opened before the COMMIT uses the configuration committed after it (base %03h, offset %0d)",
                           bases[wave], offset));
        end
      end
    end
  join
  ahb_wait(item);
  if (accepted > closing_edge + 0.001 || accepted < closing_edge - 0.001)
    bench_fault($sformatf("capture after a close repair: quad B accepted at %0.3f ns, planned for %0.3f ns", accepted,
                          closing_edge));
  if (item_taken_edge[item % AHB_ITEMS] != commit_fab + 2)
    bench_fault("capture after a close repair: the COMMIT did not end at the planned edge");
  if (seen != 4'b1111) fail("capture after a close repair: the writes of the two waves were not seen");
  wait_captured();
  while (wave_done_next < wave_next) pix_step();
endtask

task automatic test_config();
  logic [31:0] value;
  logic [31:0] orders [4];
  watchdog_cycles = 14000;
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
  write_config(32'h7A1F_3C95, 32'h0E6B_D248, random_order(), 1);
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
  write_config(32'h94E2_6B1D, 32'hC83F_5A07, random_order(), 0);
  ahb_write(12'h00C, 32'h1);
  ahb_write(12'h018, random_order());
  write_control(1);
  ahb_write(12'h010, 32'h1111_1111);
  wait_captured();
  pix_wait(150);
  commit_and_wait();
  pix_wait(150);

  // commits during a transfer are sent as one later snapshot
  write_config(32'h3DB5_08E7, 32'h61F9_2CA4, random_order(), 0);
  ahb_write(12'h00C, 32'h1);
  ahb_write(12'h014, 32'hF00D_5EED);
  ahb_write(12'h00C, 32'h1);
  write_control(1);
  ahb_write(12'h00C, 32'h1);
  wait_captured();
  pix_wait(150);
  write_control(0);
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

  // FORCE_CENTER set by a COMMIT between waves, then cleared the same way
  traffic_stop();
  write_config(SPREAD_SAMPLE_POS0, SPREAD_SAMPLE_POS1, SPREAD_PRIORITY, 0);
  commit_and_wait();
  force_center_in_stream(1, 16);
  force_center_in_stream(0, 16);
  commits_behind_open_wave();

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
  pix_reset_with_commit_waiting(0);
  pix_reset_with_commit_waiting(1);

  // pix_clk at the slow end of the clock range
  set_clock_periods(SLOW_PIX_RATIO * fab_design_period, fab_design_period);
  commits_in_traffic(10);
  capture_after_close_repair();
  finish_test();
endtask

// An open repair in mode 3 spends two repair cycles in the input stage. A clear of both bits
// whose data phase ends between 1.05 and 1.4 pix cycles after the quad's acceptance must still
// take both events.
task automatic clear_after_repaired_quad();
  logic [31:0] value;
  int item;
  int queued;
  realtime write_end;
  realtime accept_edge;
  realtime accepted;
  wait_source_idle();
  pix_wait(40);
  do begin
    fab_step();
    write_end = fab_edge_time + 3 * fab_period;
    accept_edge = pix_edge_after(write_end - 1.4 * pix_period, 1);
  end while (write_end - accept_edge < 1.05 * pix_period);
  queued = fab_cycle;
  ahb_queue(1, 2'b10, 1, 12'h008, 3'd2, 32'h5, 0, item);
  reserved_quad_at(accept_edge, accepted, 0);
  ahb_wait(item);
  if (item_taken_edge[item % AHB_ITEMS] != queued + 2)
    bench_fault("clear after an open repair in mode 3: the clear did not end at the planned edge");

  repeat (20) fab_step();
  ahb_read(12'h008, value);
  count_config_checks++;
  if (value[2:0] !== 3'b000)
    fail($sformatf("clear after an open repair in mode 3: ERROR reads %03b, the events came %0.3f ns before the write ended",
                   value[2:0], write_end - accepted));
  if (value[2:0] !== 3'b000) begin
    ahb_write(12'h008, 32'h7);
    repeat (20) fab_step();
  end
  raised_errors &= ~(ERROR_OPEN_REPAIR | ERROR_RESERVED_MODE);
endtask

// A close repair in mode 3 with every slot taken waits inside the block for a slot. Both of its
// events are due three edges after acceptance, so both bits read 1 during the wait, and a clear
// written then leaves nothing to come back when the wave opens.
task automatic reserved_close_waiting_for_slot();
  logic [31:0] value;
  wait_source_idle();
  while (wave_done_next < wave_next) pix_step();
  ready_mode = READY_LOW;
  for (int i = 0; i < SLOTS - 1; i++) send_wave(i % 3, 1, 1, COVER_MIXED);
  send_wave(MODE_CENTROID, 2, 0, COVER_MIXED);
  send_wave(MODE_RESERVED, 1, 1, COVER_MIXED);
  wait_source_idle();
  pix_wait(20);
  if (slot_wait < 0) bench_fault("close repair waiting for a slot: the quad did not wait");

  ahb_read(12'h008, value);
  count_config_checks++;
  if (value[2:1] !== 2'b11)
    fail($sformatf("close repair waiting for a slot: ERROR reads %03b while the wave waits, expected CLOSE_REPAIR and RESERVED_MODE",
                   value[2:0]));
  ahb_write(12'h008, 32'h6);
  repeat (20) fab_step();
  if (slot_wait < 0) bench_fault("close repair waiting for a slot: the wave opened before the clear");

  ready_mode = READY_HIGH;
  while (wave_done_next < wave_next) pix_step();
  pix_wait(20);
  ahb_read(12'h008, value);
  count_config_checks++;
  if (value[2:0] !== 3'b000)
    fail($sformatf("close repair waiting for a slot: ERROR reads %03b after the wave opened, its events were cleared during the wait",
                   value[2:0]));
  if (value[2:0] !== 3'b000) begin
    ahb_write(12'h008, 32'h7);
    repeat (20) fab_step();
  end
  raised_errors &= ~(ERROR_CLOSE_REPAIR | ERROR_RESERVED_MODE);
endtask

// An open repair into an idle block counts its wave from its own handshake, also in mode 3,
// whose slot comes two cycles later still. The message waits, so that IDLE is due at 0.
task automatic idle_open_repair(int trials);
  int zeros;
  idle_poll_start();
  for (int trial = 0; trial < trials; trial++) begin
    wait_idle_settled("IDLE at an open repair");
    pix_wait(trial);
    ready_mode = READY_LOW;
    send_quads(trial % 2 == 0 ? MODE_RESERVED : MODE_CENTROID, 12'(random32()), 1 + trial % 3, 0, 1, COVER_MIXED);
    wait_source_idle();
    zeros = count_idle_checks - count_idle_ones;
    pix_wait(40);
    count_reset_checks++;
    if (count_idle_checks - count_idle_ones == zeros) bench_fault("IDLE at an open repair: no read judged");
    ready_mode = READY_HIGH;
  end
  wait_idle_settled("IDLE at an open repair");
  idle_poll_stop();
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
  idle_open_repair(6);
  check_error_bits("open repair into an idle block");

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

  // events of a quad that waits in the input stage
  clear_after_repaired_quad();
  reserved_close_waiting_for_slot();

  // an event at the edge of its clear
  event_against_clear();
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

  // wc_ready toggling every cycle, with STATUS read at every fab edge
  idle_poll_start();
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
  idle_poll_stop();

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

// Wave B's first quad is taken at the edge at which wave A's message is taken, which leaves the
// wave count above zero, so IDLE must not rise in between.
task automatic idle_wave_at_last_message(int trials);
  int ones;
  valid_mode = VALID_HIGH;
  idle_poll_start();
  for (int trial = 0; trial < trials; trial++) begin
    wait_idle_settled("IDLE with a wave at the last message");
    ones = count_idle_ones;
    repeat (3) fab_step();
    if (count_idle_ones == ones) bench_fault("IDLE with a wave at the last message: no read of the idle block judged");
    ready_mode = READY_LOW;
    send_wave(trial % 3, 1 + trial % 4, 1, COVER_MIXED);
    wait_source_idle();
    while (wc_valid !== 1'b1) pix_step();
    pix_wait(3 + trial);
    ready_mode = READY_HIGH;
    send_wave((trial + 1) % 3, 8, 1, COVER_MIXED);
    wait_source_idle();
    count_reset_checks++;
    if (wave_open_edge[(wave_next - 1) % RING] != idle_message_edge)
      bench_fault($sformatf("IDLE with a wave at the last message: wave opened at edge %0d, message taken at %0d",
                            wave_open_edge[(wave_next - 1) % RING], idle_message_edge));
  end
  wait_idle_settled("IDLE with a wave at the last message");
  idle_poll_stop();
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
  for (address = 12'h000; address <= 12'h01C; address += 4) begin
    ahb_read(address, value);
    count_reset_checks++;
    if (address == 12'h000 && value !== 32'h5049_5303)
      fail($sformatf("ID reads %08h, revision 3.2 is 50495303", value));
    if (address == 12'h018 && value !== DEFAULT_PRIORITY) fail("PRIORITY reset value");
    if (address == 12'h01C && value !== DEFAULT_CONTROL) fail($sformatf("CONTROL reads %08h after reset", value));
  end

  // read and write registers; CONTROL keeps bit 0 alone, here every bit set alone and every bit
  // cleared alone
  for (int i = 0; i < 32; i++) begin
    pattern = i < 32 ? 32'h1 << i : random32();
    ahb_write(12'h010, pattern);
    ahb_write(12'h014, ~pattern);
    ahb_write(12'h018, random32());
    ahb_write(12'h01C, i % 2 == 0 ? pattern : ~pattern);
    ahb_read(12'h010, value);
    ahb_read(12'h014, value);
    ahb_read(12'h018, value);
    ahb_read(12'h01C, value);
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
    address = i < 4 ? 12'h020 + 12'(4 * i) : {random_range(1, 3) == 1 ? 4'hF : 4'(random32()), 6'(random32()), 2'b00};
    if (address <= 12'h01C) address = 12'h800;
    ahb_queue(1, 2'b10, i % 2 == 0, address, 3'd2, random32(), 0, item);
  end
  ahb_wait(item);
  ahb_read(12'h010, value);
  ahb_read(12'h014, value);

  // the same rules at CONTROL, with data that would flip FORCE_CENTER; every address whose word
  // index is that of CONTROL but with a bit of 11:5 set is outside the map
  for (int held = 1; held >= 0; held--) begin
    ahb_write(12'h01C, {31'h0, held[0]});
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_queue(1, 2'b10, 1, 12'h01C, 3'(size), {31'(random32()), !held[0]}, 0, item);
      ahb_queue(1, 2'b10, 0, 12'h01C, 3'(size), 32'h0, 0, item);
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_queue(1, 2'b10, 1, 12'h01C + 12'(offset), 3'd2, {31'(random32()), !held[0]}, 0, item);
      ahb_queue(1, 2'b11, 0, 12'h01C + 12'(offset), 3'd2, 32'h0, 0, item);
    end
    for (int bit_index = 5; bit_index < 12; bit_index++) begin
      ahb_queue(1, 2'b10, 1, 12'h01C | 12'(1) << bit_index, 3'd2, {31'(random32()), !held[0]}, 0, item);
      ahb_queue(1, 2'b10, 0, 12'h01C | 12'(1) << bit_index, 3'd2, 32'h0, 0, item);
    end
    ahb_queue(1, 2'b00, 1, 12'h01C, 3'd2, {31'h0, !held[0]}, 0, item);
    ahb_queue(1, 2'b01, 1, 12'h01C, 3'd2, {31'h0, !held[0]}, 0, item);
    ahb_wait(item);
    check_control(held[0], "after accesses that must not change it");
  end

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
  ahb_queue(1, 2'b11, 1, 12'h01C, 3'd2, 32'h7FFF_FFFF, 0, item);
  ahb_queue(1, 2'b10, 0, 12'h010, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b11, 0, 12'h014, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b11, 0, 12'h018, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b11, 0, 12'h01C, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b10, 1, 12'h018, 3'd2, 32'h0011_2233, 0, item);
  ahb_queue(1, 2'b10, 0, 12'h018, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b10, 1, 12'h017, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b10, 0, 12'h018, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b10, 1, 12'h01C, 3'd2, 32'hFFFF_FFFE, 0, item);
  ahb_queue(1, 2'b10, 0, 12'h01C, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b10, 1, 12'h01C, 3'd2, 32'h0000_0001, 0, item);
  ahb_queue(1, 2'b10, 0, 12'h01C, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b10, 1, 12'h01B, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b10, 0, 12'h01C, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b10, 1, 12'h01C, 3'd2, 32'h0000_0000, 0, item);
  ahb_queue(1, 2'b10, 0, 12'h018, 3'd2, 32'h0, 0, item);
  ahb_queue(1, 2'b10, 0, 12'h01C, 3'd2, 32'h0, 0, item);
  ahb_wait(item);

  // other slaves on the bus, with and without wait states
  for (int i = 0; i < 60; i++) begin
    case (random_range(0, 4))
      0: ahb_other(random_range(0, 3));
      1: ahb_queue(1, 2'b10, 1, 12'h010 + 12'(4 * random_range(0, 3)), 3'd2, random32(), 0, item);
      2: ahb_queue(1, 2'b10, 0, 12'(4 * random_range(0, 7)), 3'd2, 32'h0, 0, item);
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

  // the staged configuration reaches waves after COMMIT, with FORCE_CENTER set and then clear
  write_config(32'h4E1A_C7B3, 32'h8F25_6D09, random_order(), 1);
  commit_and_wait();
  for (int i = 0; i < 6; i++) send_wave(i % 3, 8, 1, COVER_PARTIAL);
  wait_source_idle();
  write_control(0);
  commit_and_wait();
  for (int i = 0; i < 6; i++) send_wave(i % 3, 8, 1, COVER_PARTIAL);

  // IDLE around a wave that opens as the last message is taken
  idle_wave_at_last_message(8);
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

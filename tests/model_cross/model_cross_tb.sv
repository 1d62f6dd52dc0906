`timescale 1ns/1ps

// The testbench's own model and stimulus, without the design. Each quad goes through the bench's
// model_accept, as a quad taken from the port would, and its words and sample indices are printed
// for scripts/model_cross.py to recompute with the reference model. The IDLE part that follows
// runs the clocks, so that the bench's own edge counters and IDLE expectation see every pix edge.
module model_cross_tb;

  // signals and settings that the bench's files expect of their top; the clocks run in the IDLE
  // part only
  realtime pix_period = 0.909;
  realtime fab_period = 2.5;
  realtime pix_design_period = 0.909;
  realtime fab_design_period = 2.5;

  logic pix_clk = 0;
  logic fab_clk = 0;
  logic pix_rst_n = 1;
  logic fab_rst_n = 1;

  logic quad_tvalid = 0;
  logic quad_tready = 0;
  logic [431:0] quad_tdata = '0;

  logic rfw_valid = 0;
  logic [3:0] rfw_slot = '0;
  logic rfw_half = 0;
  logic [11:0] rfw_reg = '0;
  logic [511:0] rfw_data = '0;
  logic [3:0] rf_busy = 4'b0000;

  logic wc_valid = 0;
  logic wc_ready = 1;
  logic [3:0] wc_slot = '0;
  logic [3:0] wc_quads = '0;
  logic [255:0] wc_mask = '0;
  logic [95:0] wc_sample = '0;

  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout = 1;
  logic [31:0] ahb_hrdata = '0;
  logic ahb_hresp = 0;

  string test_name = "model_cross";
  int errors = 0;
  int watchdog_cycles = 0;

  // A bench fault is printed in a form the comparison never parses, so that it fails. While a
  // bench check is called as a probe, its failures are counted instead.
  bit muted = 0;
  int muted_failures = 0;

  task automatic fail(string text);
    if (muted) begin
      muted_failures++;
      return;
    end
    errors++;
    if (errors <= 40) $display("ERROR %s: %s", test_name, text);
  endtask

  task automatic bench_fault(string text);
    errors++;
    if (errors <= 40) $display("ERROR %s: bench: %s", test_name, text);
  endtask

  task automatic set_clock_periods(realtime pix, realtime fab);
    pix_period = pix;
    fab_period = fab;
  endtask

  `include "pis_tb_arith.svh"
  `include "pis_tb_model.svh"
  `include "pis_tb_drivers.svh"
  `include "pis_tb_tests.svh"

  // results by group
  localparam int GROUPS = 7;
  localparam int GROUP_IDLE = 5;
  localparam int GROUP_STATUS = 6;
  string group_names [GROUPS] = '{"arith_quads", "arith_force_center", "special_centers", "model_vectors",
                                  "workload", "idle", "status"};
  int group_results [GROUPS];
  int results = 0;
  int edge_index = 0;

  // configuration of the quads that follow, as the pix copy would hold it
  logic [31:0] config_pos0;
  logic [31:0] config_pos1;
  logic [31:0] config_priority;
  logic [31:0] config_control;

  task automatic use_config(logic [31:0] pos0, logic [31:0] pos1, logic [31:0] order, logic [31:0] control);
    if (wave_open >= 0) bench_fault("configuration changed inside a wave");
    config_pos0 = pos0;
    config_pos1 = pos1;
    config_priority = order;
    config_control = control;
    epoch_push(pos0, pos1, order, control);
    epoch_floor = epoch_count - 1;
    epoch_resolved = epoch_floor;
  endtask

  // one quad through the bench's model, then one line with the words its wave's mode writes
  task automatic cross_quad(int group, logic [431:0] quad);
    int ring;
    int k;
    string line;
    model_accept(quad, edge_index);
    edge_index++;
    ring = (wave_next - 1) % RING;
    k = wave_quads[ring] - 1;
    if (wave_candidate_count[ring] != 1)
      bench_fault($sformatf("wave %0d has %0d candidate configurations", wave_next - 1, wave_candidate_count[ring]));
    line = $sformatf("Q %0d %s %h %0d %08h %08h %08h %08h", results, group_names[group], quad, quad[429:428],
                     config_pos0, config_pos1, config_priority, config_control);
    for (int pixel = 0; pixel < 4; pixel++) begin
      line = {line, " "};
      for (int offset = 0; offset < offsets_of(wave_mode[ring]); offset++)
        line = {line, $sformatf("%s%08h", offset == 0 ? "" : ".", wave_value[ring][0][k][pixel][offset])};
      line = {line, $sformatf(":%0d", wave_sample[ring][0][k][pixel])};
    end
    $display("%s", line);
    results++;
    group_results[group]++;

    // every closed wave is retired at once, so that slots never run out
    if (wave_open < 0) model_reset();
  endtask

  // the quads that push_quad and send_quads have queued, expanded by the bench's source
  task automatic cross_queued(int group);
    while (order_fifo.size() > 0) expand_order();
    while (quad_fifo.size() > 0) begin
      void'(gap_fifo.pop_front());
      cross_quad(group, quad_fifo.pop_front());
    end
    if (wave_open >= 0) bench_fault("stimulus left a wave open");
  endtask

  task automatic cross_vector_quads(int group, int vectors, int mode);
    logic [11:0] base;
    for (int v = 0; v < vectors; v++) begin
      if (v % 8 == 0) base = 12'(random32());
      cross_quad(group, vector_quad(3 + 24 * v, mode, base, v % 8 == 0, v % 8 == 7 || v == vectors - 1));
    end
  endtask

  task automatic cross_model_vectors(int group);
    logic [63:0] positions;
    for (int v = 0; v < MODEL_VECTORS; v++) begin
      positions = model_configs[v / MODEL_BLOCK];
      $display("V %0d %s %h %08h %08h %08h", results, group_names[group], model_vectors[v], positions[31:0],
               positions[63:32], model_expected(model_vectors[v]));
      results++;
      group_results[group]++;
    end
  endtask

  // a workload under one configuration: whole waves of each mode code and coverage kind
  task automatic cross_workload(int group, int rounds);
    for (int round = 0; round < rounds; round++)
      for (int mode = MODE_CENTER; mode <= MODE_RESERVED; mode++)
        for (int coverage = COVER_MIXED; coverage <= COVER_EMPTY; coverage++)
          send_wave(mode, random_range(1, 8), 1, coverage);
    cross_queued(group);
  endtask

  // IDLE

  // The bench's IDLE expectation is no function that the harness could call. idle_pix_edge and
  // idle_fab_edge run at the bench's own clock edges on its edge counters and wave count, and
  // check_idle judges a read by what the fab edge of its address phase recorded. So the clocks
  // run here, and the harness gives each pix edge its handshakes through the bench's own
  // model_accept, check_message and pix reset handler, and makes STATUS reads through its master.
  //
  // Every pix edge gives one line: the quad taken at it (first and last bits, or -), whether a
  // message was taken, whether the flops are in pix reset by the interface rule (the input low at
  // this edge or one of the two before), and then the bench's target and whether the bench holds
  // the register at it from this edge.
  bit idle_running = 0;
  logic [2:0] reset_history = 3'b111;
  string edge_quad = "-";
  bit edge_taken = 0;
  int logged_edge = -1;

  initial begin
    wait (idle_running);
    fork
      forever #(pix_period / 2) pix_clk = !pix_clk;
      begin
        #(0.37);
        forever #(fab_period / 2) fab_clk = !fab_clk;
      end
    join_none
  end

  always @(posedge pix_clk) begin
    #(pix_period * 0.1);
    reset_history = {reset_history[1:0], !pix_rst_n};
    $display("I %0d idle %0d %s %0d %0d %0d %0d", results, pix_cycle, edge_quad, edge_taken, reset_history != 3'b000,
             idle_marked, idle_target);
    results++;
    group_results[GROUP_IDLE]++;
    logged_edge = pix_cycle;
    edge_quad = "-";
    edge_taken = 0;
  end

  // the harness acts between edges, away from the line of the last edge and before the next
  task automatic idle_step();
    @(posedge pix_clk);
    #(pix_period * 0.3);
  endtask

  task automatic idle_in_step(string what);
    if (logged_edge != pix_cycle) bench_fault($sformatf("%s between edge %0d and its line", what, pix_cycle));
  endtask

  // waves as the stimulus sees them, so that every message has a closed wave to complete
  int open_quads = -1;
  int closed_waves = 0;
  int waves_inside = 0;

  task automatic idle_quad(bit first, bit last);
    logic [431:0] quad;
    bit opens;
    idle_in_step("quad");
    quad = make_quad(random_range(MODE_CENTER, MODE_RESERVED), 12'(random32()), first, last,
                     random_range(COVER_MIXED, COVER_EMPTY));
    model_accept(quad, pix_cycle + 1);
    edge_quad = $sformatf("%b%b", first, last);
    opens = first || open_quads < 0;
    if (opens) begin
      if (open_quads >= 0) closed_waves++;
      open_quads = 0;
      waves_inside++;
    end
    open_quads++;
    if (last || open_quads == 8) begin
      open_quads = -1;
      closed_waves++;
    end
  endtask

  // The bench takes a message in check_message, which first scores it against the writes of its
  // wave. Nothing is written here, so that scoring is muted and only the retirement counts.
  task automatic idle_message();
    idle_in_step("message");
    if (closed_waves == 0) begin
      bench_fault("message with no closed wave");
      return;
    end
    wc_valid = 1;
    wc_ready = 1;
    muted = 1;
    check_message(pix_cycle);
    muted = 0;
    wc_valid = 0;
    edge_taken = 1;
    closed_waves--;
    waves_inside--;
  endtask

  // one edge of traffic: a first quad opens a wave (a close repair while one is open), and a
  // quad without first opens one when none is open (an open repair)
  task automatic idle_traffic(int edges, int quad_percent, int message_percent);
    bit first;
    for (int n = 0; n < edges; n++) begin
      if (closed_waves > 0 && random_percent(message_percent)) idle_message();
      if (random_percent(quad_percent)) begin
        first = open_quads < 0 ? random_percent(80) : random_percent(10);
        if (!((first || open_quads < 0) && waves_inside >= 12)) idle_quad(first, random_percent(30));
      end
      idle_step();
    end
  endtask

  task automatic idle_drain();
    if (open_quads >= 0) begin
      idle_quad(0, 1);
      idle_step();
    end
    while (closed_waves > 0) begin
      if (random_percent(60)) idle_message();
      idle_step();
    end
  endtask

  // A STATUS read through the bench's AHB master, with the harness as the slave. It is made
  // once every change has settled (two quiet pix edges, then four fab edges) and offers a word
  // with random low bits, sometimes with upper bits set. The bench takes COMMIT_PENDING and
  // CONFIG_VALID from the read and judges IDLE and the upper bits. Fab steps end on a fab edge,
  // so the harness then steps to its place between pix edges again.
  task automatic idle_settle();
    repeat (2) idle_step();
    repeat (4) fab_step();
    idle_step();
  endtask

  task automatic idle_read();
    logic [31:0] word;
    logic [31:0] data;
    int failures;
    word = {29'd0, 3'(random32())};
    if (random_percent(20)) word[31:3] = 29'(random32()) | 29'(1) << random_range(0, 28);
    ahb_hrdata = word;
    failures = muted_failures;
    muted = 1;
    ahb_read(12'h004, data);
    muted = 0;
    $display("S %0d status %0d %08h %0d", results, logged_edge, word, muted_failures == failures);
    results++;
    group_results[GROUP_STATUS]++;
    idle_step();
  endtask

  task automatic idle_reset_assert();
    pix_rst_n = 0;
    open_quads = -1;
    closed_waves = 0;
    waves_inside = 0;
  endtask

  task automatic idle_pix_reset(int edges);
    idle_in_step("pix reset");
    idle_reset_assert();
    repeat (edges) idle_step();
    pix_rst_n = 1;
  endtask

  // pix_clk held low for 30 ns, with pix reset asserted meanwhile or not, and a read in between;
  // the clock takes its period at each edge, so the usual one is back once the long low phase
  // has started
  task automatic idle_clock_stop(bit reset);
    pix_period = 60.0;
    @(negedge pix_clk);
    #(0.1);
    pix_period = pix_design_period;
    if (reset) idle_reset_assert();
    repeat (2) fab_step();
    idle_read();
  endtask

  task automatic cross_idle(int rounds);
    pix_rst_n = 0;
    idle_running = 1;
    repeat (3) idle_step();
    pix_rst_n = 1;
    repeat (4) idle_step();
    for (int round = 0; round < rounds; round++) begin
      case (round % 6)
        // traffic, read with waves inside, then drained and read again
        0: begin
          idle_traffic(random_range(10, 40), 60, 30);
          idle_settle();
          idle_read();
          idle_drain();
          idle_settle();
          idle_read();
        end

        // pix reset in traffic, read during the reset or not, and after the release
        1: begin
          idle_traffic(random_range(5, 30), 60, 30);
          if (round % 12 == 1) begin
            idle_in_step("pix reset");
            idle_reset_assert();
            idle_settle();
            idle_read();
            pix_rst_n = 1;
          end else begin
            idle_pix_reset(random_range(1, 6));
          end
          repeat (3) idle_step();
          idle_settle();
          idle_read();
          idle_traffic(random_range(0, 10), 60, 30);
          idle_drain();
          idle_settle();
          idle_read();
        end

        // a wave that opens at the edge at which the last message is taken
        2: begin
          idle_drain();
          idle_quad(1, 1);
          repeat (random_range(2, 6)) idle_step();
          idle_message();
          idle_quad(1, random_percent(50));
          idle_step();
          idle_settle();
          idle_read();
          idle_drain();
          idle_settle();
          idle_read();
        end

        // an open repair into an idle block
        3: begin
          idle_drain();
          idle_settle();
          idle_quad(0, random_percent(50));
          idle_step();
          idle_settle();
          idle_read();
          idle_drain();
          idle_step();
          idle_settle();
          idle_read();
        end

        // pix_clk stopped, with pix reset asserted while it stands or not, with waves inside or none
        4: begin
          if (random_percent(50)) idle_traffic(random_range(5, 20), 60, 20);
          else idle_drain();
          idle_settle();
          idle_read();
          idle_clock_stop(round % 12 == 4);
          repeat (random_range(1, 3)) idle_step();
          pix_rst_n = 1;
          repeat (3) idle_step();
          idle_settle();
          idle_read();
        end

        // dense traffic, every edge read back only at its end
        default: begin
          idle_traffic(random_range(20, 60), 90, 60);
          idle_drain();
          idle_settle();
          idle_read();
        end
      endcase
    end
    idle_running = 0;
  endtask

  initial begin
    int vectors;
    int rounds;
    int idle_rounds;
    int seed;
    logic [31:0] orders [5];
    string counts;

    // the bench's seed handling
    seed = 0;
    if ($value$plusargs("seed=%d", random_state)) begin
      seed = random_state;
      random_state = random_state * 32'h9E37_79B9 + 1;
    end
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 4;
    if (!$value$plusargs("idle_rounds=%d", idle_rounds)) idle_rounds = 60;
    $display("SEED %0d %08h", seed, random_state);

    // the arithmetic quads in every mode code, and again with FORCE_CENTER
    $readmemh("tests/cases/tb_arith_vectors.hex", arith_words);
    vectors = int'(arith_words[2]);
    if (vectors <= 0 || vectors > 300) bench_fault($sformatf("vector file holds %0d quads", vectors));
    use_config(arith_words[0], arith_words[1], DEFAULT_PRIORITY, DEFAULT_CONTROL);
    for (int mode = MODE_CENTER; mode <= MODE_RESERVED; mode++) cross_vector_quads(0, vectors, mode);
    use_config(arith_words[0], arith_words[1], DEFAULT_PRIORITY, {31'(random32()), 1'b1});
    for (int mode = MODE_CENTER; mode <= MODE_RESERVED; mode++) cross_vector_quads(1, vectors, mode);

    // the special centers with both kinds of mask, without and with FORCE_CENTER
    for (int force_center = 0; force_center < 2; force_center++) begin
      use_config(arith_words[0], arith_words[1], DEFAULT_PRIORITY, {31'(random32()), 1'(force_center)});
      for (int mode = MODE_CENTER; mode <= MODE_RESERVED; mode++)
        for (int partial = 0; partial < 2; partial++) send_special_centers(mode, partial);
      cross_queued(2);
    end

    // the reference model's vectors, each under its block's positions
    $readmemh("tests/cases/arith_vectors.hex", model_vectors);
    $readmemh("tests/cases/model_arith_config.hex", model_configs);
    cross_model_vectors(3);

    // the workload under the reset configuration, with and without FORCE_CENTER
    use_config(DEFAULT_SAMPLE_POS0, DEFAULT_SAMPLE_POS1, DEFAULT_PRIORITY, DEFAULT_CONTROL);
    cross_workload(4, rounds);
    use_config(DEFAULT_SAMPLE_POS0, DEFAULT_SAMPLE_POS1, DEFAULT_PRIORITY, {31'(random32()), 1'b1});
    cross_workload(4, rounds);

    // random positions with random orders, and with orders that are not permutations
    for (int i = 0; i < 4; i++) begin
      use_config(random32(), random32(), random_order(), {31'(random32()), 1'b0});
      cross_workload(4, rounds);
    end
    orders = '{32'h006D_B6DB, 32'h0000_0000, 32'h00FF_FFFF, 32'h0049_2A3F, 32'hFFFF_FFFF};
    for (int i = 0; i < 5; i++) begin
      use_config(random32(), random32(), orders[i], {31'(random32()), 1'b0});
      cross_workload(4, rounds);
    end

    // IDLE, edge by edge and in STATUS reads
    cross_idle(idle_rounds);

    counts = $sformatf("COUNT %0d", results);
    for (int group = 0; group < GROUPS; group++)
      counts = {counts, $sformatf(" %s=%0d", group_names[group], group_results[group])};
    $display("%s", counts);
    if (errors != 0) $error("%0d bench faults", errors);
    $finish;
  end

endmodule

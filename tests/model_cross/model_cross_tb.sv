`timescale 1ns/1ps

// The testbench's own model and stimulus, without the design. Each quad goes through the bench's
// model_accept, as a quad taken from the port would, and its words and sample indices are printed
// for scripts/model_cross.py to recompute with the reference model.
module model_cross_tb;

  // signals and settings that the bench's files expect of their top; no clock ever toggles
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

  // a bench fault is printed in a form the comparison never parses, so that it fails
  task automatic fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR %s: %s", test_name, text);
  endtask

  task automatic bench_fault(string text);
    fail({"bench: ", text});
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
  localparam int GROUPS = 5;
  string group_names [GROUPS] = '{"arith_quads", "arith_force_center", "special_centers", "model_vectors",
                                  "workload"};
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

  initial begin
    int vectors;
    int rounds;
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

    counts = $sformatf("COUNT %0d", results);
    for (int group = 0; group < GROUPS; group++)
      counts = {counts, $sformatf(" %s=%0d", group_names[group], group_results[group])};
    $display("%s", counts);
    if (errors != 0) $error("%0d bench faults", errors);
    $finish;
  end

endmodule

module pis_eval_array_tb #(
  parameter int LANES = 8
);

  localparam int TAG_W = 64;
  localparam int WORDS = 30;
  localparam int CAPACITY = 40000;
  localparam int BURST = 400;
  localparam int LATENCY = 6;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              in_valid = 1'b0;
  logic              in_ready;
  logic              in_eval = 1'b0;
  logic [255:0]      in_center = '0;
  logic [127:0]      in_deriv = '0;
  logic [31:0]       in_offset = '0;
  logic [3:0]        in_use_center = '0;
  logic [TAG_W-1:0]  in_tag = '0;
  logic              out_valid;
  logic [TAG_W-1:0]  out_tag;
  logic [255:0]      out_center;
  logic [255:0]      out_centroid;

  pis_eval_array #(.LANES(LANES), .TAG_W(TAG_W)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_eval       (in_eval),
    .in_center     (in_center),
    .in_deriv      (in_deriv),
    .in_offset     (in_offset),
    .in_use_center (in_use_center),
    .in_tag        (in_tag),
    .out_valid     (out_valid),
    .out_tag       (out_tag),
    .out_center    (out_center),
    .out_centroid  (out_centroid)
  );

  always #500 clk = !clk;

  logic [31:0] vectors [WORDS*CAPACITY];
  int          quads;
  int          edges = 0;
  int          errors = 0;
  int          checked_values = 0;
  int          checked_quads = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // scoreboard of accepted quads, in order
  int expected_record [$];
  int expected_edge [$];
  int last_out_edge = -10;
  int idle_edges = 0;

  function automatic logic [31:0] word(int record, int index);
    return vectors[WORDS*record + index];
  endfunction

  task automatic report(string what, int record, int job, logic [31:0] got, logic [31:0] want);
    errors++;
    if (errors <= 20) begin
      $display("mismatch %s record %0d job %0d: value %08x slope_x %08x slope_y %08x offset %02x got %08x want %08x",
               what, record, job, word(record, 1 + job), word(record, 9 + 2 * (job % 2)),
               word(record, 10 + 2 * (job % 2)), word(record, 13) >> (8 * (job / 2)) & 32'hff, got, want);
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      expected_record.delete();
      expected_edge.delete();
      idle_edges = 0;
    end else if (out_valid) begin
      if (expected_record.size() == 0) begin
        errors++;
        $display("output with no quad in flight at edge %0d", edges);
      end else begin
        int record;
        int accepted;
        logic evaluated;
        record = expected_record.pop_front();
        accepted = expected_edge.pop_front();
        evaluated = word(record, 0)[0];
        if (out_tag != TAG_W'(record)) begin
          errors++;
          $display("quad order: tag %0d where %0d was due", out_tag, record);
        end
        if (LANES == 8 && edges != accepted + LATENCY) begin
          errors++;
          $display("latency: quad %0d accepted at edge %0d left after edge %0d", record, accepted, edges);
        end
        if (LANES != 8 && !evaluated && edges != ((accepted + LATENCY > last_out_edge + 1) ? accepted + LATENCY : last_out_edge + 1)) begin
          errors++;
          $display("center quad %0d waited: accepted at edge %0d, left after edge %0d, previous after %0d",
                   record, accepted, edges, last_out_edge);
        end
        if (edges < accepted + LATENCY) begin
          errors++;
          $display("quad %0d left early", record);
        end
        for (int job = 0; job < 8; job++) begin
          if (out_center[32*job +: 32] != word(record, 14 + job)) begin
            report("center", record, job, out_center[32*job +: 32], word(record, 14 + job));
          end
          if (evaluated) begin
            checked_values++;
            if (out_centroid[32*job +: 32] != word(record, 22 + job)) begin
              report("centroid", record, job, out_centroid[32*job +: 32], word(record, 22 + job));
            end
          end
        end
        checked_quads++;
        last_out_edge = edges;
      end
      idle_edges = 0;
    end else if (expected_record.size() != 0) begin
      idle_edges++;
      if (idle_edges > 40) begin
        $display("BENCH FAIL");
        $fatal(1, "no output for 40 cycles with %0d quads in flight", expected_record.size());
      end
    end
  end

  // one quad offered until taken, and in_ready must not follow in_valid
  task automatic offer(int record);
    int waited;
    in_eval = word(record, 0)[0];
    in_use_center = word(record, 0)[7:4];
    for (int index = 0; index < 8; index++) begin
      in_center[32*index +: 32] = word(record, 1 + index);
    end
    for (int index = 0; index < 4; index++) begin
      in_deriv[32*index +: 32] = word(record, 9 + index);
    end
    in_offset = word(record, 13);
    in_tag = TAG_W'(record);
    in_valid = 1'b1;
    waited = 0;
    forever begin
      logic ready_seen;
      #1;
      ready_seen = in_ready;
      in_valid = 1'b0;
      #1;
      if (in_ready != ready_seen) begin
        errors++;
        $display("in_ready changed with in_valid at edge %0d", edges);
      end
      in_valid = 1'b1;
      #1;
      if (LANES == 8 && !in_ready) begin
        errors++;
        $display("in_ready low with eight lanes at edge %0d", edges);
      end
      if (in_ready) begin
        expected_record.push_back(record);
        expected_edge.push_back(edges + 1);
        @(negedge clk);
        break;
      end
      waited++;
      if (waited > 20) begin
        $display("BENCH FAIL");
        $fatal(1, "quad %0d not taken after 20 cycles", record);
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    in_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    in_valid = 1'b0;
    while (expected_record.size() != 0 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
  endtask

  int seed;
  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL");
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(path, vectors);
    quads = 0;
    while (quads < CAPACITY && vectors[WORDS*quads] !== 32'hffffffff) begin
      quads++;
    end
    if (quads == 0 || quads == CAPACITY) begin
      $display("BENCH FAIL");
      $fatal(1, "no end mark in %s", path);
    end
    $display("%0d quads, %0d lanes", quads, LANES);

    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // every record, with random gaps
    for (int record = 0; record < quads; record++) begin
      if ($urandom_range(0, 9) == 0) begin
        idle($urandom_range(1, 8));
      end
      offer(record);
    end
    drain();

    // back-to-back evaluation quads, then a center quad behind them
    if (LANES != 8) begin
      int first_edge;
      int taken;
      int record;
      taken = 0;
      record = 0;
      first_edge = -1;
      while (taken < BURST) begin
        if (word(record, 0)[0]) begin
          offer(record);
          if (first_edge < 0) begin
            first_edge = expected_edge[$];
          end
          taken++;
        end
        record = (record + 1) % quads;
      end
      if (8 * (taken - 1) < LANES * (expected_edge[$] - first_edge) - 16) begin
        errors++;
        $display("burst rate: %0d quads over %0d edges with %0d lanes", taken, expected_edge[$] - first_edge, LANES);
      end
      $display("burst rate: %0d quads over %0d edges", taken - 1, expected_edge[$] - first_edge);
      while (word(record, 0)[0]) begin
        record = (record + 1) % quads;
      end
      offer(record);
      drain();
    end

    // reset in mid-traffic, then nothing stale may come out
    for (int record = 0; record < 12; record++) begin
      offer(record);
    end
    in_valid = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    idle(12);
    for (int record = 12; record < 40; record++) begin
      offer(record);
    end
    drain();

    if (expected_record.size() != 0) begin
      errors++;
      $display("%0d quads never left", expected_record.size());
    end
    $display("%0d quads and %0d evaluated values checked, %0d errors", checked_quads, checked_values, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

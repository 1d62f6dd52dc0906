module pis_eval_array_miter #(
  parameter  int MUTATED_LANE = 5,
  localparam int LANES = 6,
  localparam int TAG_W = 71,
  localparam int DEPTH = 7
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic                   in_eval,
  input  logic [255:0]           in_center,
  input  logic [127:0]           in_deriv,
  input  logic [31:0]            in_offset,
  input  logic [3:0]             in_use_center,
  input  logic [TAG_W-1:0]       in_tag,
  input  logic [LANES-1:0][31:0] result,
  input  logic [LANES-1:0][31:0] spare_result
);

  logic             original_in_ready;
  logic             original_out_valid;
  logic [TAG_W-1:0] original_out_tag;
  logic [255:0]     original_out_center;
  logic [255:0]     original_out_centroid;
  logic             mutant_in_ready;
  logic             mutant_out_valid;
  logic [TAG_W-1:0] mutant_out_tag;
  logic [255:0]     mutant_out_center;
  logic [255:0]     mutant_out_centroid;

  pis_eval_array #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_ready      (original_in_ready),
    .in_eval       (in_eval),
    .in_center     (in_center),
    .in_deriv      (in_deriv),
    .in_offset     (in_offset),
    .in_use_center (in_use_center),
    .in_tag        (in_tag),
    .out_valid     (original_out_valid),
    .out_tag       (original_out_tag),
    .out_center    (original_out_center),
    .out_centroid  (original_out_centroid)
  );

  // the proof script cuts this copy's in_valid of lane MUTATED_LANE after elaboration and drives it
  // from a constant or from a register below
  pis_eval_array #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_ready      (mutant_in_ready),
    .in_eval       (in_eval),
    .in_center     (in_center),
    .in_deriv      (in_deriv),
    .in_offset     (in_offset),
    .in_use_center (in_use_center),
    .in_tag        (in_tag),
    .out_valid     (mutant_out_valid),
    .out_tag       (mutant_out_tag),
    .out_center    (mutant_out_center),
    .out_centroid  (mutant_out_centroid)
  );

  // lane results
  // a result is free, and the mutant's lane gives the original's wherever the original lane's
  // out_valid is high, because both lanes then finish the same job from the same operands
  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    assign u_original.g_lane[lane].u_lane.result = result[lane];
    assign u_mutant.g_lane[lane].u_lane.result =
        u_original.g_lane[lane].u_lane.out_valid ? result[lane] : spare_result[lane];
  end

  // lane_in_valid of lane MUTATED_LANE with its reset left out, and for the bad run with its load
  // left out
  (* keep *) logic valid_not_reset;
  (* keep *) logic valid_not_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_not_loaded <= 1'b0;
    end else begin
      valid_not_reset <= u_mutant.g_packed.dispatch_valid[MUTATED_LANE];
    end
  end

  // common reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // outputs
  // the staging writes centroid values only for quads that were evaluated
  always_comb begin
    if (started) begin
      assert (original_in_ready == mutant_in_ready);
      assert (original_out_valid == mutant_out_valid);
      if (original_out_valid) begin
        assert (original_out_tag == mutant_out_tag);
        assert (original_out_center == mutant_out_center);
        if (u_original.g_delay[DEPTH-1].eval) begin
          assert (original_out_centroid == mutant_out_centroid);
        end
      end
    end
  end

  // invariants for the induction: the copies hold the same quads and dispatch the same jobs
  always_comb begin
    if (started) begin
      // fails when DEPTH is no longer the array's own
      assert (original_out_valid == u_original.delay_valid[DEPTH-1]);
      assert (u_original.g_packed.head_valid == u_mutant.g_packed.head_valid);
      assert (u_original.g_packed.next_valid == u_mutant.g_packed.next_valid);
      assert (u_original.g_packed.progress == u_mutant.g_packed.progress);
      if (u_original.g_packed.head_valid) begin
        assert (u_original.g_packed.head_eval == u_mutant.g_packed.head_eval);
        assert (u_original.g_packed.head_use_center == u_mutant.g_packed.head_use_center);
        assert (u_original.g_packed.head_tag == u_mutant.g_packed.head_tag);
        assert (u_original.g_packed.head_center == u_mutant.g_packed.head_center);
      end
      if (u_original.g_packed.next_valid) begin
        assert (u_original.g_packed.next_eval == u_mutant.g_packed.next_eval);
        assert (u_original.g_packed.next_use_center == u_mutant.g_packed.next_use_center);
        assert (u_original.g_packed.next_tag == u_mutant.g_packed.next_tag);
        assert (u_original.g_packed.next_center == u_mutant.g_packed.next_center);
      end
      for (int stage = 0; stage < DEPTH; stage++) begin
        assert (u_original.delay_valid[stage] == u_mutant.delay_valid[stage]);
        assert (u_original.g_packed.record_rotation[stage] == u_mutant.g_packed.record_rotation[stage]);
        assert (u_original.g_packed.record_head_jobs[stage] == u_mutant.g_packed.record_head_jobs[stage]);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        assert (u_original.lane_in_valid[lane] == u_mutant.lane_in_valid[lane]);
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    if (lane != MUTATED_LANE) begin : g_same
      always_comb begin
        if (started) begin
          assert (u_original.g_lane[lane].u_lane.valid == u_mutant.g_lane[lane].u_lane.valid);
        end
      end
    end
  end

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_stage_check
    always_comb begin
      if (started && u_original.delay_valid[stage]) begin
        assert (u_original.g_delay[stage].eval == u_mutant.g_delay[stage].eval);
        assert (u_original.g_delay[stage].use_center == u_mutant.g_delay[stage].use_center);
        assert (u_original.g_delay[stage].tag == u_mutant.g_delay[stage].tag);
        assert (u_original.g_delay[stage].center == u_mutant.g_delay[stage].center);
      end
    end
  end

endmodule

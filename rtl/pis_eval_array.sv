module pis_eval_array #(
  parameter int LANES = 8,
  parameter int TAG_W = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic              in_eval,
  input  logic [255:0]      in_center,
  input  logic [127:0]      in_deriv,
  input  logic [31:0]       in_offset,
  input  logic [3:0]        in_use_center,
  input  logic [TAG_W-1:0]  in_tag,
  output logic              out_valid,
  output logic [TAG_W-1:0]  out_tag,
  output logic [255:0]      out_center,
  output logic [255:0]      out_centroid
);

  // fewer lanes add a dispatch register in front of the lanes
  localparam int DEPTH = LANES == 8 ? 6 : 7;

  // denormal to signed zero, any nan to the quiet nan
  function automatic logic [31:0] canonical(input logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      return {value[31], 31'd0};
    end else if (value[30:23] == 8'hff && value[22:0] != 23'd0) begin
      return 32'h7fc00000;
    end else begin
      return value;
    end
  endfunction

  function automatic logic [255:0] canonical_quad(input logic [255:0] values);
    logic [255:0] result;
    for (int job = 0; job < 8; job++) begin
      result[32*job +: 32] = canonical(values[32*job +: 32]);
    end
    return result;
  endfunction

  // quad side band, delayed to meet the lane results
  logic             delay_valid [DEPTH];
  logic             delay_eval [DEPTH];
  logic [3:0]       delay_use_center [DEPTH];
  logic [TAG_W-1:0] delay_tag [DEPTH];
  logic [255:0]     delay_center [DEPTH];
  logic             delay_load;
  logic             delay_load_eval;
  logic [3:0]       delay_load_use_center;
  logic [TAG_W-1:0] delay_load_tag;
  logic [255:0]     delay_load_center;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        delay_valid[stage] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= delay_load;
      for (int stage = 1; stage < DEPTH; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
      end
    end
  end

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_delay
    logic             enable;
    logic             stage_clock;
    logic             eval;
    logic [3:0]       use_center;
    logic [TAG_W-1:0] tag;
    logic [255:0]     center;

    if (stage == 0) begin : g_first
      assign enable = delay_load;

      always_ff @(posedge stage_clock) begin
        eval <= delay_load_eval;
        use_center <= delay_load_use_center;
        tag <= delay_load_tag;
        center <= canonical_quad(delay_load_center);
      end
    end else begin : g_later
      assign enable = delay_valid[stage-1];

      always_ff @(posedge stage_clock) begin
        eval <= delay_eval[stage-1];
        use_center <= delay_use_center[stage-1];
        tag <= delay_tag[stage-1];
        center <= delay_center[stage-1];
      end
    end

    pis_clock_gate u_gate (.clk_in(clk), .enable(enable), .test_enable(scan_en), .clk_out(stage_clock));

    assign delay_eval[stage] = eval;
    assign delay_use_center[stage] = use_center;
    assign delay_tag[stage] = tag;
    assign delay_center[stage] = center;
  end

  assign out_valid = delay_valid[DEPTH-1];
  assign out_tag = delay_tag[DEPTH-1];
  assign out_center = delay_center[DEPTH-1];

  logic        lane_in_valid [LANES];
  logic [31:0] lane_value [LANES];
  logic [31:0] lane_slope_x [LANES];
  logic [31:0] lane_slope_y [LANES];
  logic [3:0]  lane_offset_x [LANES];
  logic [3:0]  lane_offset_y [LANES];
  logic        lane_out_valid [LANES];
  logic [31:0] lane_result [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pis_eval_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (lane_in_valid[lane]),
      .in_value    (lane_value[lane]),
      .in_slope_x  (lane_slope_x[lane]),
      .in_slope_y  (lane_slope_y[lane]),
      .in_offset_x (lane_offset_x[lane]),
      .in_offset_y (lane_offset_y[lane]),
      .out_valid   (lane_out_valid[lane]),
      .out_value   (lane_result[lane])
    );
  end

  if (LANES == 8) begin : g_full

    // input register, lane l takes pixel l/2 and coordinate l%2
    logic         quad_valid;
    logic         quad_eval;
    logic [3:0]   quad_use_center;
    logic [TAG_W-1:0] quad_tag;
    logic [255:0] quad_center;
    logic [127:0] quad_deriv;
    logic [31:0]  quad_offset;
    logic         quad_clock;
    logic         operand_clock;

    assign in_ready = 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        quad_valid <= 1'b0;
      end else begin
        quad_valid <= in_valid;
      end
    end

    pis_clock_gate u_gate_quad (.clk_in(clk), .enable(in_valid), .test_enable(scan_en), .clk_out(quad_clock));
    pis_clock_gate u_gate_operand (.clk_in(clk), .enable(in_valid && in_eval), .test_enable(scan_en), .clk_out(operand_clock));

    always_ff @(posedge quad_clock) begin
      quad_eval <= in_eval;
      quad_use_center <= in_use_center;
      quad_tag <= in_tag;
      quad_center <= in_center;
    end

    always_ff @(posedge operand_clock) begin
      quad_deriv <= in_deriv;
      quad_offset <= in_offset;
    end

    assign delay_load = quad_valid;
    assign delay_load_eval = quad_eval;
    assign delay_load_use_center = quad_use_center;
    assign delay_load_tag = quad_tag;
    assign delay_load_center = quad_center;

    always_comb begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_in_valid[lane] = quad_valid && quad_eval && !quad_use_center[lane/2];
        lane_value[lane] = quad_center[32*lane +: 32];
        lane_slope_x[lane] = quad_deriv[64*(lane%2) +: 32];
        lane_slope_y[lane] = quad_deriv[64*(lane%2)+32 +: 32];
        lane_offset_x[lane] = quad_offset[8*(lane/2) +: 4];
        lane_offset_y[lane] = quad_offset[8*(lane/2)+4 +: 4];
      end
    end

    always_comb begin
      for (int job = 0; job < 8; job++) begin
        if (delay_use_center[DEPTH-1][job/2]) begin
          out_centroid[32*job +: 32] = delay_center[DEPTH-1][32*job +: 32];
        end else begin
          out_centroid[32*job +: 32] = lane_result[job];
        end
      end
    end

  end else begin : g_packed

    // two-entry window, the head is the oldest quad and the only one partly dispatched
    logic             head_valid;
    logic             head_eval;
    logic [3:0]       head_use_center;
    logic [TAG_W-1:0] head_tag;
    logic [255:0]     head_center;
    logic [127:0]     head_deriv;
    logic [31:0]      head_offset;
    logic             next_valid;
    logic             next_eval;
    logic [3:0]       next_use_center;
    logic [TAG_W-1:0] next_tag;
    logic [255:0]     next_center;
    logic [127:0]     next_deriv;
    logic [31:0]      next_offset;
    logic [2:0]       progress;
    logic             head_clock;
    logic             next_clock;

    logic [3:0]       start;
    logic [3:0]       head_jobs;
    logic [3:0]       next_jobs;
    logic             retire;
    logic             accept;
    logic             head_load;
    logic             bypass;
    logic             head_from_input;
    logic             next_load;
    logic [2:0]       progress_next;

    // a center quad at the head counts as fully dispatched
    always_comb begin
      start = (head_valid && !head_eval) ? 4'd8 : {1'b0, progress};
      head_jobs = 4'd0;
      if (head_valid && head_eval) begin
        head_jobs = (4'd8 - start < 4'(LANES)) ? 4'd8 - start : 4'(LANES);
      end
      retire = head_valid && start + 4'(LANES) >= 4'd8;
      next_jobs = (retire && next_valid && next_eval) ? 4'(LANES) - head_jobs : 4'd0;
      in_ready = !next_valid || retire;
      accept = in_valid && in_ready;
    end

    always_comb begin
      head_load = (!head_valid && !bypass) || retire;
      head_from_input = !next_valid;
      next_load = accept && (next_valid || (head_valid && !retire));
      if (retire) begin
        progress_next = next_jobs[2:0];
      end else if (head_valid) begin
        progress_next = progress + 3'(LANES);
      end else begin
        progress_next = 3'd0;
      end
      // an even lane count only ever starts at an even job
      if (LANES % 2 == 0) begin
        progress_next[0] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
        next_valid <= 1'b0;
        progress <= 3'd0;
      end else begin
        if (head_load) begin
          head_valid <= head_from_input ? accept : 1'b1;
        end
        if (next_load) begin
          next_valid <= 1'b1;
        end else if (retire) begin
          next_valid <= 1'b0;
        end
        progress <= progress_next;
      end
    end

    pis_clock_gate u_gate_head (.clk_in(clk), .enable(head_load && (accept || next_valid)), .test_enable(scan_en), .clk_out(head_clock));
    pis_clock_gate u_gate_next (.clk_in(clk), .enable(next_load), .test_enable(scan_en), .clk_out(next_clock));

    always_ff @(posedge head_clock) begin
      if (head_from_input) begin
        head_eval <= in_eval;
        head_use_center <= in_use_center;
        head_tag <= in_tag;
        head_center <= in_center;
        head_deriv <= in_deriv;
        head_offset <= in_offset;
      end else begin
        head_eval <= next_eval;
        head_use_center <= next_use_center;
        head_tag <= next_tag;
        head_center <= next_center;
        head_deriv <= next_deriv;
        head_offset <= next_offset;
      end
    end

    always_ff @(posedge next_clock) begin
      next_eval <= in_eval;
      next_use_center <= in_use_center;
      next_tag <= in_tag;
      next_center <= in_center;
      next_deriv <= in_deriv;
      next_offset <= in_offset;
    end

    // a center quad that finds the window empty goes straight to the side band
    assign bypass = accept && !in_eval && !head_valid;
    assign delay_load = retire || bypass;
    assign delay_load_eval = bypass ? 1'b0 : head_eval;
    assign delay_load_use_center = bypass ? in_use_center : head_use_center;
    assign delay_load_tag = bypass ? in_tag : head_tag;
    assign delay_load_center = bypass ? in_center : head_center;

    // dispatch: lane l takes job (start + l) mod 8, from the next quad once past the head's last job
    logic        dispatch_valid [LANES];
    logic        dispatch_any;
    logic        dispatch_clock;
    logic [31:0] dispatch_value [LANES];
    logic [31:0] dispatch_slope_x [LANES];
    logic [31:0] dispatch_slope_y [LANES];
    logic [3:0]  dispatch_offset_x [LANES];
    logic [3:0]  dispatch_offset_y [LANES];

    always_comb begin
      dispatch_any = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [3:0]   position;
        logic [2:0]   job;
        logic [3:0]   use_center;
        logic [255:0] center;
        logic [127:0] deriv;
        logic [31:0]  offset;
        position = start + 4'(lane);
        job = position[2:0];
        use_center = position[3] ? next_use_center : head_use_center;
        center = position[3] ? next_center : head_center;
        deriv = position[3] ? next_deriv : head_deriv;
        offset = position[3] ? next_offset : head_offset;
        dispatch_valid[lane] = 4'(lane) < head_jobs + next_jobs && !use_center[job[2:1]];
        dispatch_value[lane] = center[32*job +: 32];
        dispatch_slope_x[lane] = deriv[64*job[0] +: 32];
        dispatch_slope_y[lane] = deriv[64*job[0]+32 +: 32];
        dispatch_offset_x[lane] = offset[8*job[2:1] +: 4];
        dispatch_offset_y[lane] = offset[8*job[2:1]+4 +: 4];
        dispatch_any |= dispatch_valid[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_in_valid[lane] <= 1'b0;
        end
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_in_valid[lane] <= dispatch_valid[lane];
        end
      end
    end

    pis_clock_gate u_gate_dispatch (.clk_in(clk), .enable(dispatch_any), .test_enable(scan_en), .clk_out(dispatch_clock));

    always_ff @(posedge dispatch_clock) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_value[lane] <= dispatch_value[lane];
        lane_slope_x[lane] <= dispatch_slope_x[lane];
        lane_slope_y[lane] <= dispatch_slope_y[lane];
        lane_offset_x[lane] <= dispatch_offset_x[lane];
        lane_offset_y[lane] <= dispatch_offset_y[lane];
      end
    end

    // dispatch record, delayed with the lanes
    logic [2:0] record_rotation [DEPTH];
    logic [3:0] record_head_jobs [DEPTH];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int stage = 0; stage < DEPTH; stage++) begin
          record_rotation[stage] <= 3'd0;
          record_head_jobs[stage] <= 4'd0;
        end
      end else begin
        record_rotation[0] <= start[2:0];
        record_head_jobs[0] <= head_jobs;
        for (int stage = 1; stage < DEPTH; stage++) begin
          record_rotation[stage] <= record_rotation[stage-1];
          record_head_jobs[stage] <= record_head_jobs[stage-1];
        end
      end
    end

    // results in job order, and the jobs of a quad that finished in earlier cycles
    logic [31:0] fresh [8];
    logic        fresh_valid [8];
    logic        fresh_head [8];
    logic [31:0] assembly [8];

    always_comb begin
      for (int job = 0; job < 8; job++) begin
        logic [2:0] lane;
        lane = 3'(job) - record_rotation[DEPTH-1];
        fresh[job] = 32'd0;
        fresh_valid[job] = 1'b0;
        for (int index = 0; index < LANES; index++) begin
          if (lane == 3'(index)) begin
            fresh[job] = lane_result[index];
            fresh_valid[job] = lane_out_valid[index];
          end
        end
        fresh_head[job] = {1'b0, lane} < record_head_jobs[DEPTH-1];
      end
    end

    for (genvar job = 0; job < 8; job++) begin : g_assembly
      logic        word_clock;
      logic [31:0] value;

      pis_clock_gate u_gate (.clk_in(clk), .enable(fresh_valid[job]), .test_enable(scan_en), .clk_out(word_clock));

      always_ff @(posedge word_clock) begin
        value <= fresh[job];
      end

      assign assembly[job] = value;
    end

    always_comb begin
      for (int job = 0; job < 8; job++) begin
        if (delay_use_center[DEPTH-1][job/2]) begin
          out_centroid[32*job +: 32] = delay_center[DEPTH-1][32*job +: 32];
        end else if (fresh_head[job]) begin
          out_centroid[32*job +: 32] = fresh[job];
        end else begin
          out_centroid[32*job +: 32] = assembly[job];
        end
      end
    end

  end

endmodule

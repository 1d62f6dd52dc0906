module pis_select #(
  parameter int CONTROL_W = 27
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [63:0]          sample_pos,
  input  logic [23:0]          priority_order,
  input  logic                 force_center,

  output logic                 token_ready,
  input  logic                 token_valid,
  input  logic                 token_quad,
  input  logic [1:0]           token_mode,
  input  logic [CONTROL_W-1:0] token_control,
  input  logic [431:0]         token_data,

  input  logic                 eval_ready,
  output logic                 eval_valid,
  output logic                 eval_centroid,
  output logic [255:0]         eval_center,
  output logic [127:0]         eval_deriv,
  output logic [31:0]          eval_offset,
  output logic [3:0]           eval_use_center,
  output logic [CONTROL_W-1:0] eval_control,
  output logic [31:0]          eval_masks,
  output logic [11:0]          eval_samples
);

  localparam int MASK_LSB = 384;

  // priority search per pixel
  // The first covered entry is found as a one-hot vector, so that the position and the sample
  // index are an AND-OR over the entries and never wait for a sample number.
  logic        centroid_mode;
  logic [7:0]  entry_sample [8];
  logic [7:0]  entry_position [8];
  logic [7:0]  mask [4];
  logic [7:0]  hit [4];
  logic [7:0]  first [4];
  logic [7:0]  position [4];
  logic [2:0]  sample [4];
  logic [3:0]  use_center;
  logic [31:0] offset;
  logic [11:0] samples;

  assign centroid_mode = token_quad && token_mode != 2'd0;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      entry_position[j] = 8'd0;
      for (int i = 0; i < 8; i++) begin
        entry_sample[j][i] = priority_order[3*j +: 3] == 3'(i);
        entry_position[j] = entry_position[j] | ({8{entry_sample[j][i]}} & sample_pos[8*i +: 8]);
      end
    end
    for (int p = 0; p < 4; p++) begin
      mask[p] = token_data[MASK_LSB + 8*p +: 8];
      for (int j = 0; j < 8; j++) begin
        hit[p][j] = (mask[p] & entry_sample[j]) != 8'd0;
      end
      for (int j = 0; j < 8; j++) begin
        first[p][j] = hit[p][j] && (hit[p] & 8'((9'd1 << j) - 9'd1)) == 8'd0;
      end
      position[p] = 8'd0;
      sample[p] = 3'd0;
      for (int j = 0; j < 8; j++) begin
        position[p] = position[p] | ({8{first[p][j]}} & entry_position[j]);
        sample[p] = sample[p] | ({3{first[p][j]}} & priority_order[3*j +: 3]);
      end
      use_center[p] = !centroid_mode || force_center || mask[p] == 8'hff || mask[p] == 8'h00 || hit[p] == 8'd0;
      offset[8*p +: 8] = use_center[p] ? 8'd0 : position[p];
      samples[3*p +: 3] = use_center[p] ? 3'd0 : sample[p];
    end
  end

  // stage register in front of the evaluation array
  assign token_ready = !eval_valid || eval_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
    end else if (token_ready) begin
      eval_valid <= token_valid;
    end
  end

  // the data load with every free cycle; the head holds its quad, so idle loads toggle little
  always_ff @(posedge clk) begin
    if (token_ready) begin
      eval_centroid <= centroid_mode;
      eval_center <= token_data[255:0];
      eval_deriv <= token_data[383:256];
      eval_offset <= offset;
      eval_use_center <= use_center;
      eval_control <= token_control;
      eval_masks <= token_data[MASK_LSB +: 32];
      eval_samples <= samples;
    end
  end

endmodule

// lane stand-in for the formal runs: the valid pipeline of the lane and a result that the miter drives
module pis_eval_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_value,
  input  logic [31:0] in_slope_x,
  input  logic [31:0] in_slope_y,
  input  logic [3:0]  in_offset_x,
  input  logic [3:0]  in_offset_y,
  output logic        out_valid,
  output logic [31:0] out_value
);

  logic [6:1]  valid;
  logic [31:0] result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], in_valid};
    end
  end

  assign out_valid = valid[6];
  assign out_value = result;

endmodule

module pis_complete_head (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         token_valid,
  input  logic         token_quad,
  input  logic [3:0]   token_slot,
  input  logic [2:0]   token_index,
  input  logic [1:0]   token_mode,
  input  logic         token_close,
  input  logic         token_end,
  input  logic [31:0]  token_masks,
  input  logic [11:0]  token_samples,
  input  logic         rfw_valid,
  input  logic [3:0]   rfw_slot,
  input  logic         wc_ready,
  input  logic [63:0]  read_data
);

  logic         wc_valid;
  logic [3:0]   wc_slot;
  logic [3:0]   wc_quads;
  logic [255:0] wc_mask;
  logic [95:0]  wc_sample;
  logic         retire;

  pis_complete u_complete (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .token_valid   (token_valid),
    .token_quad    (token_quad),
    .token_slot    (token_slot),
    .token_index   (token_index),
    .token_mode    (token_mode),
    .token_close   (token_close),
    .token_end     (token_end),
    .token_masks   (token_masks),
    .token_samples (token_samples),
    .rfw_valid     (rfw_valid),
    .rfw_slot      (rfw_slot),
    .wc_valid      (wc_valid),
    .wc_slot       (wc_slot),
    .wc_quads      (wc_quads),
    .wc_mask       (wc_mask),
    .wc_sample     (wc_sample),
    .wc_ready      (wc_ready),
    .retire        (retire)
  );

  // mask macro read data
  assign u_complete.u_mask.u_macro.data = read_data;

  // checked signals
  // The sources are read with every check skipped, because the parser cannot read the block's
  // own concurrent checks. The checks here are therefore plain signals, which the proof script
  // turns into an assertion, an assumption and a cover.
  logic started = 1'b0;
  logic first;
  logic reset_low;
  logic head_legal;
  logic head_wraps;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign first = !started;
  assign reset_low = !rst_n;
  assign head_legal = u_complete.head_buffer != 2'd3;
  assign head_wraps = retire && u_complete.head_buffer == 2'd2;

endmodule

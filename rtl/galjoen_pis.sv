module galjoen_pis #(
  parameter int EVAL_LANES = 6
) (
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         quad_tvalid,
  input  logic [431:0] quad_tdata,
  output logic         quad_tready,

  output logic         rfw_valid,
  output logic [3:0]   rfw_slot,
  output logic         rfw_half,
  output logic [11:0]  rfw_reg,
  output logic [511:0] rfw_data,
  input  logic [3:0]   rf_busy,

  output logic         wc_valid,
  output logic [3:0]   wc_slot,
  output logic [3:0]   wc_quads,
  output logic [255:0] wc_mask,
  output logic [95:0]  wc_sample,
  input  logic         wc_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CONTROL_W = 27;
  localparam int TAG_W = CONTROL_W + 44;

  // resets
  logic pix_reset_n;
  logic fab_reset_n;

  pis_reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .rst_out_n (pix_reset_n)
  );

  pis_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .rst_out_n (fab_reset_n)
  );

  // configuration registers and crossing
  logic [63:0] fab_sample_pos;
  logic [23:0] fab_priority;
  logic        fab_force_center;
  logic        fab_commit;
  logic        fab_commit_pending;
  logic        fab_config_valid;
  logic [2:0]  fab_error;
  logic [2:0]  fab_error_clear;
  logic        fab_idle;
  logic [63:0] pix_sample_pos;
  logic [23:0] pix_priority;
  logic        pix_force_center;
  logic        pix_config_valid;
  logic        pix_capture_waiting;
  logic        pix_capture_allow;
  logic [2:0]  pix_error_event;
  logic        pix_idle;

  pis_ahb u_ahb (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .sample_pos     (fab_sample_pos),
    .priority_order (fab_priority),
    .force_center   (fab_force_center),
    .commit         (fab_commit),
    .commit_pending (fab_commit_pending),
    .config_valid   (fab_config_valid),
    .idle           (fab_idle),
    .error          (fab_error),
    .error_clear    (fab_error_clear)
  );

  pis_cfg_cdc u_cdc (
    .fab_clk             (fab_clk),
    .fab_rst_n           (fab_reset_n),
    .fab_sample_pos      (fab_sample_pos),
    .fab_priority        (fab_priority),
    .fab_force_center    (fab_force_center),
    .fab_commit          (fab_commit),
    .fab_commit_pending  (fab_commit_pending),
    .fab_config_valid    (fab_config_valid),
    .fab_error           (fab_error),
    .fab_error_clear     (fab_error_clear),
    .fab_idle            (fab_idle),
    .pix_clk             (pix_clk),
    .pix_rst_n           (pix_reset_n),
    .pix_sample_pos      (pix_sample_pos),
    .pix_priority        (pix_priority),
    .pix_force_center    (pix_force_center),
    .pix_config_valid    (pix_config_valid),
    .pix_capture_waiting (pix_capture_waiting),
    .pix_capture_allow   (pix_capture_allow),
    .pix_error_event     (pix_error_event),
    .pix_idle            (pix_idle)
  );

  // input stage and slot pool
  logic         input_ready;
  logic         slot_reserve;
  logic         slot_allocate;
  logic         slot_retire;
  logic         pool_full_hold;
  logic         pool_full_retire;
  logic         pool_over_hold;
  logic         pool_over_retire;
  logic         free_valid;
  logic [3:0]   free_slot;
  logic         token_ready;
  logic         token_valid;
  logic         token_quad;
  logic [3:0]   token_slot;
  logic [2:0]   token_index;
  logic [1:0]   token_mode;
  logic         token_close;
  logic [2:0]   token_close_quads;
  logic         token_end;
  logic [11:0]  token_base;
  logic [431:0] token_data;

  pis_input u_input (
    .clk               (pix_clk),
    .rst_n             (pix_reset_n),
    .quad_tvalid       (quad_tvalid),
    .quad_tdata        (quad_tdata),
    .quad_ready        (input_ready),
    .config_valid      (pix_config_valid),
    .capture_waiting   (pix_capture_waiting),
    .capture_allow     (pix_capture_allow),
    .error_event       (pix_error_event),
    .reserve           (slot_reserve),
    .allocate          (slot_allocate),
    .retire            (slot_retire),
    .pool_full_hold    (pool_full_hold),
    .pool_full_retire  (pool_full_retire),
    .pool_over_hold    (pool_over_hold),
    .pool_over_retire  (pool_over_retire),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .token_ready       (token_ready),
    .token_valid       (token_valid),
    .token_quad        (token_quad),
    .token_slot        (token_slot),
    .token_index       (token_index),
    .token_mode        (token_mode),
    .token_close       (token_close),
    .token_close_quads (token_close_quads),
    .token_end         (token_end),
    .token_base        (token_base),
    .token_data        (token_data)
  );

  // the port sees the assertion of pix reset at once, before the first edge in reset
  assign quad_tready = input_ready && pix_reset_n;

  pis_slot_alloc u_alloc (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .reserve          (slot_reserve),
    .allocate         (slot_allocate),
    .retire           (slot_retire),
    .pool_full_hold   (pool_full_hold),
    .pool_full_retire (pool_full_retire),
    .pool_over_hold   (pool_over_hold),
    .pool_over_retire (pool_over_retire),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .idle_q           (pix_idle)
  );

  // position selection
  logic                 eval_ready;
  logic                 eval_valid;
  logic                 eval_centroid;
  logic [255:0]         eval_center;
  logic [127:0]         eval_deriv;
  logic [31:0]          eval_offset;
  logic [3:0]           eval_use_center;
  logic [CONTROL_W-1:0] token_control;
  logic [CONTROL_W-1:0] eval_control;
  logic [31:0]          eval_masks;
  logic [11:0]          eval_samples;

  assign token_control = {token_base, token_end, token_close_quads, token_close, token_mode,
                          token_index, token_slot, token_quad};

  pis_select #(
    .CONTROL_W (CONTROL_W)
  ) u_select (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .sample_pos      (pix_sample_pos),
    .priority_order  (pix_priority),
    .force_center    (pix_force_center),
    .token_ready     (token_ready),
    .token_valid     (token_valid),
    .token_quad      (token_quad),
    .token_mode      (token_mode),
    .token_control   (token_control),
    .token_data      (token_data),
    .eval_ready      (eval_ready),
    .eval_valid      (eval_valid),
    .eval_centroid   (eval_centroid),
    .eval_center     (eval_center),
    .eval_deriv      (eval_deriv),
    .eval_offset     (eval_offset),
    .eval_use_center (eval_use_center),
    .eval_control    (eval_control),
    .eval_masks      (eval_masks),
    .eval_samples    (eval_samples)
  );

  // evaluation
  logic             done_valid;
  logic [TAG_W-1:0] done_tag;
  logic [255:0]     done_center;
  logic [255:0]     done_centroid;

  pis_eval_array #(
    .LANES (EVAL_LANES),
    .TAG_W (TAG_W)
  ) u_eval (
    .clk           (pix_clk),
    .rst_n         (pix_reset_n),
    .scan_en       (scan_en),
    .in_valid      (eval_valid),
    .in_ready      (eval_ready),
    .in_eval       (eval_centroid),
    .in_center     (eval_center),
    .in_deriv      (eval_deriv),
    .in_offset     (eval_offset),
    .in_use_center (eval_use_center),
    .in_tag        ({eval_samples, eval_masks, eval_control}),
    .out_valid     (done_valid),
    .out_tag       (done_tag),
    .out_center    (done_center),
    .out_centroid  (done_centroid)
  );

  // token fields after evaluation
  logic        done_quad;
  logic [3:0]  done_slot;
  logic [2:0]  done_index;
  logic [1:0]  done_mode;
  logic        done_close;
  logic [2:0]  done_close_quads;
  logic        done_end;
  logic [11:0] done_base;
  logic [31:0] done_masks;
  logic [11:0] done_samples;

  assign {done_samples, done_masks, done_base, done_end, done_close_quads, done_close, done_mode,
          done_index, done_slot, done_quad} = done_tag;

  // staging, scheduling and export
  logic         read_enable;
  logic [6:0]   read_address;
  logic [511:0] read_data;
  logic         grant_valid;
  logic [3:0]   grant_slot;
  logic         grant_half;
  logic [1:0]   grant_offset;
  logic [11:0]  grant_reg;
  logic [2:0]   grant_quads;

  pis_stage u_stage (
    .clk           (pix_clk),
    .rst_n         (pix_reset_n),
    .scan_en       (scan_en),
    .wr_valid      (done_valid && done_quad),
    .wr_slot       (done_slot),
    .wr_quad_index (done_index),
    .wr_mode       (done_mode),
    .wr_center     (done_center),
    .wr_centroid   (done_centroid),
    .rd_enable     (read_enable),
    .rd_address    (read_address),
    .rd_data       (read_data)
  );

  pis_sched u_sched (
    .clk          (pix_clk),
    .rst_n        (pix_reset_n),
    .rf_busy      (rf_busy),
    .close_valid  (done_valid && done_close),
    .close_slot   (done_slot),
    .close_half   (done_index[2]),
    .close_mode   (done_mode),
    .close_base   (done_base),
    .close_quads  (done_close_quads),
    .rd_enable    (read_enable),
    .rd_address   (read_address),
    .grant_valid  (grant_valid),
    .grant_slot   (grant_slot),
    .grant_half   (grant_half),
    .grant_offset (grant_offset),
    .grant_reg    (grant_reg),
    .grant_quads  (grant_quads)
  );

  pis_export u_export (
    .clk          (pix_clk),
    .rst_n        (pix_reset_n),
    .grant_valid  (grant_valid),
    .grant_slot   (grant_slot),
    .grant_half   (grant_half),
    .grant_offset (grant_offset),
    .grant_reg    (grant_reg),
    .grant_quads  (grant_quads),
    .rd_data      (read_data),
    .rfw_valid    (rfw_valid),
    .rfw_slot     (rfw_slot),
    .rfw_half     (rfw_half),
    .rfw_reg      (rfw_reg),
    .rfw_data     (rfw_data)
  );

  // wave completion
  pis_complete u_complete (
    .clk           (pix_clk),
    .rst_n         (pix_reset_n),
    .scan_en       (scan_en),
    .token_valid   (done_valid),
    .token_quad    (done_quad),
    .token_slot    (done_slot),
    .token_index   (done_index),
    .token_mode    (done_mode),
    .token_close   (done_close),
    .token_end     (done_end),
    .token_masks   (done_masks),
    .token_samples (done_samples),
    .rfw_valid     (rfw_valid),
    .rfw_slot      (rfw_slot),
    .wc_valid      (wc_valid),
    .wc_slot       (wc_slot),
    .wc_quads      (wc_quads),
    .wc_mask       (wc_mask),
    .wc_sample     (wc_sample),
    .wc_ready      (wc_ready),
    .retire        (slot_retire)
  );

  // scan chains are stitched in the layout, which drives scan_out and takes scan_in
  logic scan_in_unused;

  assign scan_in_unused = ^scan_in;
  assign scan_out = '0;

endmodule

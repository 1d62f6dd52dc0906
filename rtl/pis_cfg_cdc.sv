module pis_cfg_cdc (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic [63:0] fab_sample_pos,
  input  logic [23:0] fab_priority,
  input  logic        fab_force_center,
  input  logic        fab_commit,
  output logic        fab_commit_pending,
  output logic        fab_config_valid,
  output logic [2:0]  fab_error,
  input  logic [2:0]  fab_error_clear,
  output logic        fab_idle,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  output logic [63:0] pix_sample_pos,
  output logic [23:0] pix_priority,
  output logic        pix_force_center,
  output logic        pix_config_valid,
  output logic        pix_capture_waiting,
  input  logic        pix_capture_allow,
  input  logic [2:0]  pix_error_event,
  input  logic        pix_idle
);

  // A request that falls can still be captured, and acknowledged, by the pix side for about
  // 4 ns, and that acknowledge reaches the fab synchronizer up to 5 fab cycles after the fall.
  // The fab side therefore waits 8 cycles after a request falls or a fab reset ends before it
  // loads the holding register or raises a request, so that no stale acknowledge is taken for
  // a new one.
  localparam logic [2:0] HOLD_OFF = 3'd7;

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        commit_waiting;
  logic        commit_sent;
  logic [2:0]  config_hold_off;
  logic [63:0] holding_sample_pos;
  logic [23:0] holding_priority;
  logic        holding_control;
  logic        config_idle;
  logic        load;
  logic        resend;
  logic        capture;

  logic [2:0]  clear_request;
  logic [2:0]  clear_request_sync;
  logic [2:0]  clear_acknowledge;
  logic [2:0]  clear_acknowledge_sync;
  logic [2:0]  clear_waiting;
  logic [2:0]  clear_hold_off;
  logic [2:0]  clear_idle;
  logic [2:0]  clear_raise;
  logic [2:0]  clear_now;
  logic [2:0]  error_bits;

  // fab side: configuration transfer
  assign config_idle = fab_rst_n && !request && !acknowledge_sync && config_hold_off == 3'd0;
  assign load = config_idle && commit_waiting;
  assign resend = config_idle && !fab_config_valid;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      request <= 1'b0;
      commit_waiting <= 1'b1;
      commit_sent <= 1'b0;
      config_hold_off <= HOLD_OFF;
    end else begin
      request <= load || resend || (request && !acknowledge_sync);
      commit_waiting <= !load && (commit_waiting || fab_commit);
      commit_sent <= load || (commit_sent && !(request && acknowledge_sync));
      if (request) begin
        config_hold_off <= HOLD_OFF;
      end else if (config_hold_off != 3'd0) begin
        config_hold_off <= config_hold_off - 3'd1;
      end
    end
  end

  // holding register, kept through fab reset
  always_ff @(posedge fab_clk) begin
    if (load) begin
      holding_sample_pos <= fab_sample_pos;
      holding_priority <= fab_priority;
      holding_control <= fab_force_center;
    end
  end

  assign fab_commit_pending = commit_waiting || commit_sent;

  pis_sync u_acknowledge_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // CONFIG_VALID and ERROR keep their synchronizers running through fab reset, so that the
  // first read after the release shows the pix state.
  pis_sync u_valid_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (pix_config_valid),
    .q     (fab_config_valid)
  );

  // Unlike CONFIG_VALID, IDLE is cleared by fab reset, so a read right after the release shows 0
  // until the synchronizer has taken the pix state.
  pis_sync u_idle_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (pix_idle),
    .q     (fab_idle)
  );

  // pix side: capture between waves
  pis_sync u_request_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign pix_capture_waiting = request_sync && !acknowledge;
  assign capture = pix_rst_n && pix_capture_waiting && pix_capture_allow;

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      acknowledge <= 1'b0;
      pix_config_valid <= 1'b0;
    end else begin
      acknowledge <= request_sync && (acknowledge || capture);
      pix_config_valid <= pix_config_valid || capture;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (capture) begin
      pix_sample_pos <= holding_sample_pos;
      pix_priority <= holding_priority;
      pix_force_center <= holding_control;
    end
  end

  // fab side: error clear requests
  // A clear written while its handshake is busy may come after the pix side has cleared, so it
  // is kept and sent once the handshake is idle again.
  assign clear_idle = (clear_hold_off == 3'd0 && fab_rst_n) ? ~clear_request & ~clear_acknowledge_sync : 3'd0;
  assign clear_raise = clear_idle & (clear_waiting | fab_error_clear);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      clear_request <= 3'd0;
      clear_waiting <= 3'd0;
      clear_hold_off <= HOLD_OFF;
    end else begin
      clear_request <= clear_raise | (clear_request & ~clear_acknowledge_sync);
      clear_waiting <= ~clear_raise & (clear_waiting | fab_error_clear);
      if (clear_hold_off != 3'd0) begin
        clear_hold_off <= clear_hold_off - 3'd1;
      end
    end
  end

  // pix side: sticky error bits
  // An event at the edge of a clear wins, so the bit stays set. The clear handshake keeps running
  // through pix reset, so that a clear written during the reset, or one waiting behind it, ends
  // within its bound instead of after the release.
  assign clear_now = clear_request_sync & ~clear_acknowledge;

  always_ff @(posedge pix_clk) begin
    clear_acknowledge <= clear_request_sync;
  end

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      error_bits <= 3'd0;
    end else begin
      error_bits <= pix_error_event | (error_bits & ~clear_now);
    end
  end

  // error synchronizers
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : gen_error
    pis_sync u_clear_sync (
      .clk   (pix_clk),
      .rst_n (1'b1),
      .d     (clear_request[bit_index]),
      .q     (clear_request_sync[bit_index])
    );

    pis_sync u_clear_acknowledge_sync (
      .clk   (fab_clk),
      .rst_n (fab_rst_n),
      .d     (clear_acknowledge[bit_index]),
      .q     (clear_acknowledge_sync[bit_index])
    );

    pis_sync u_error_sync (
      .clk   (fab_clk),
      .rst_n (1'b1),
      .d     (error_bits[bit_index]),
      .q     (fab_error[bit_index])
    );
  end

endmodule

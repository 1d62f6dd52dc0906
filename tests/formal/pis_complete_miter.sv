module pis_complete_miter (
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

  logic         wc_valid [2];
  logic [3:0]   wc_slot [2];
  logic [3:0]   wc_quads [2];
  logic [255:0] wc_mask [2];
  logic [95:0]  wc_sample [2];
  logic         retire [2];

  pis_complete u_original (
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
    .wc_valid      (wc_valid[0]),
    .wc_slot       (wc_slot[0]),
    .wc_quads      (wc_quads[0]),
    .wc_mask       (wc_mask[0]),
    .wc_sample     (wc_sample[0]),
    .wc_ready      (wc_ready),
    .retire        (retire[0])
  );

  pis_complete u_mutant (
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
    .wc_valid      (wc_valid[1]),
    .wc_slot       (wc_slot[1]),
    .wc_quads      (wc_quads[1]),
    .wc_mask       (wc_mask[1]),
    .wc_sample     (wc_sample[1]),
    .wc_ready      (wc_ready),
    .retire        (retire[1])
  );

  // mask macro read data
  // Both copies read the same free data. This stands for one macro content, which holds while
  // both copies write the same words and read the same addresses, as the checks below demand.
  assign u_original.u_mask.u_macro.data = read_data;
  assign u_mutant.u_mask.u_macro.data = read_data;

  // replacements that the proof script connects into the mutant
  // write_index with its load condition stuck at 1, and stuck at 0 for the bad run
  (* keep *) logic [2:0] index_every_cycle;
  (* keep *) logic [2:0] index_never_loaded;

  always_ff @(posedge clk) begin
    index_every_cycle <= token_index;
    index_never_loaded <= index_never_loaded;
  end

  // entry 2 of buffer_quads with a reset value of 1, and with bit 0 of its loaded count
  // inverted for the bad run
  (* keep *) logic [3:0] quads_reset_one;
  (* keep *) logic [3:0] quads_load_inverted;
  logic       load_entry_2;

  assign load_entry_2 = u_mutant.read_finish && u_mutant.read_buffer == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quads_reset_one <= 4'd1;
      quads_load_inverted <= 4'd0;
    end else if (load_entry_2) begin
      quads_reset_one <= u_mutant.read_quads;
      quads_load_inverted <= u_mutant.read_quads ^ 4'd1;
    end
  end

  // checked signals
  // The sources are read with every check skipped, because the parser cannot read the unit's
  // own concurrent checks. The checks here are therefore plain signals, which the proof script
  // turns into assertions and an assumption.
  logic started = 1'b0;
  logic first;
  logic reset_low;
  logic ports_equal;
  logic quads_equal;
  logic message_quads_equal;
  logic mask_write_equal;
  logic mask_read_equal;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign first = !started;
  assign reset_low = !rst_n;

  assign ports_equal = wc_valid[0] == wc_valid[1] && wc_slot[0] == wc_slot[1] && wc_mask[0] == wc_mask[1]
                       && wc_sample[0] == wc_sample[1] && retire[0] == retire[1];
  assign quads_equal = wc_quads[0] == wc_quads[1];
  assign message_quads_equal = !wc_valid[0] || wc_quads[0] == wc_quads[1];

  assign mask_write_equal = u_original.write_quad == u_mutant.write_quad
                            && (!u_original.write_quad
                                || ({u_original.write_slot, u_original.write_index, u_original.write_word}
                                    == {u_mutant.write_slot, u_mutant.write_index, u_mutant.write_word}));
  assign mask_read_equal = u_original.read_issue == u_mutant.read_issue
                           && (!u_original.read_issue
                               || {u_original.read_slot, u_original.read_index} == {u_mutant.read_slot, u_mutant.read_index});

  // invariants for the induction
  // Both copies hold the same state, apart from registers that no output reads while their
  // qualifier is low, and apart from the mutated register.
  logic control_equal;
  logic data_equal;
  logic pointers_legal;
  logic buffer_quads_equal;
  logic buffer_quads_equal_once_loaded;
  logic entry_2_fresh;
  logic fresh_entry_2_unread;

  always_comb begin
    control_equal = u_original.write_quad == u_mutant.write_quad && u_original.write_close == u_mutant.write_close
                    && u_original.write_end == u_mutant.write_end && u_original.closed == u_mutant.closed
                    && u_original.read_slot == u_mutant.read_slot && u_original.read_select == u_mutant.read_select
                    && u_original.read_index == u_mutant.read_index && u_original.read_buffer == u_mutant.read_buffer
                    && u_original.read_distance == u_mutant.read_distance
                    && u_original.read_valid_q == u_mutant.read_valid_q && u_original.wc_valid == u_mutant.wc_valid
                    && u_original.head == u_mutant.head && u_original.head_select == u_mutant.head_select
                    && u_original.head_buffer == u_mutant.head_buffer;
    for (int s = 0; s < 16; s++) begin
      control_equal &= u_original.quads[s] == u_mutant.quads[s] && u_original.pending[s] == u_mutant.pending[s];
    end
    for (int b = 0; b < 3; b++) begin
      control_equal &= u_original.word_valid[b] == u_mutant.word_valid[b]
                       && u_original.lane_select[b] == u_mutant.lane_select[b];
    end

    data_equal = (!(u_original.write_quad || u_original.write_close || u_original.write_end)
                  || u_original.write_slot == u_mutant.write_slot)
                 && (!u_original.write_close || u_original.write_count == u_mutant.write_count)
                 && (!u_original.read_valid_q || {u_original.read_buffer_q, u_original.read_index_q}
                                                 == {u_mutant.read_buffer_q, u_mutant.read_index_q});
    for (int b = 0; b < 3; b++) begin
      for (int k = 0; k < 8; k++) begin
        data_equal &= !u_original.word_valid[b][k] || u_original.buffer[b][k] == u_mutant.buffer[b][k];
      end
    end

    pointers_legal = u_original.head_buffer != 2'd3 && u_original.read_buffer != 2'd3
                     && (!u_original.read_valid_q || u_original.read_buffer_q != 2'd3);
    for (int b = 0; b < 3; b++) begin
      pointers_legal &= (u_original.lane_select[b] & ~u_original.word_valid[b]) == 8'd0;
    end

    buffer_quads_equal = u_original.buffer_quads[0] == u_mutant.buffer_quads[0]
                         && u_original.buffer_quads[1] == u_mutant.buffer_quads[1]
                         && u_original.buffer_quads[2] == u_mutant.buffer_quads[2];
    buffer_quads_equal_once_loaded = u_original.buffer_quads[0] == u_mutant.buffer_quads[0]
                                     && u_original.buffer_quads[1] == u_mutant.buffer_quads[1]
                                     && (entry_2_fresh || u_original.buffer_quads[2] == u_mutant.buffer_quads[2]);
  end

  // entry 2 of buffer_quads not yet loaded since the last reset
  // While it is fresh the reader is in its first lap of the buffers, ahead of the head by
  // read_distance, so a message is never offered from buffer 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_2_fresh <= 1'b1;
    end else if (u_original.read_finish && u_original.read_buffer == 2'd2) begin
      entry_2_fresh <= 1'b0;
    end
  end

  assign fresh_entry_2_unread = !entry_2_fresh
                                || ({1'b0, u_original.read_buffer} == {1'b0, u_original.head_buffer}
                                                                      + {1'b0, u_original.read_distance}
                                    && (!u_original.wc_valid || u_original.read_distance != 2'd0));

endmodule

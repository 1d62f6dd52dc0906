module pis_stage_miter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              wr_valid,
  input  logic [3:0]        wr_slot,
  input  logic [2:0]        wr_quad_index,
  input  logic [1:0]        wr_mode,
  input  logic [255:0]      wr_center,
  input  logic [255:0]      wr_centroid,
  input  logic              rd_enable,
  input  logic [6:0]        rd_address,
  input  logic              grant_valid,
  input  logic [3:0]        grant_slot,
  input  logic              grant_half,
  input  logic [1:0]        grant_offset,
  input  logic [11:0]       grant_reg,
  input  logic [2:0]        grant_quads,
  input  logic [3:0][127:0] read_word,
  input  logic [3:0][127:0] mutant_word
);

  localparam int GROUPS = 4;

  // first cycle, in which reset is assumed
  logic started = 1'b0;
  logic first;
  logic reset_low;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign first = !started;
  assign reset_low = !rst_n;

  logic [511:0] rd_data [2];
  logic         rfw_valid [2];
  logic [3:0]   rfw_slot [2];
  logic         rfw_half [2];
  logic [11:0]  rfw_reg [2];
  logic [511:0] rfw_data [2];

  // staging and export, as written and with the mutant
  pis_stage u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_quad_index (wr_quad_index),
    .wr_mode       (wr_mode),
    .wr_center     (wr_center),
    .wr_centroid   (wr_centroid),
    .rd_enable     (rd_enable),
    .rd_address    (rd_address),
    .rd_data       (rd_data[0])
  );

  pis_export u_original_export (
    .clk          (clk),
    .rst_n        (rst_n),
    .grant_valid  (grant_valid),
    .grant_slot   (grant_slot),
    .grant_half   (grant_half),
    .grant_offset (grant_offset),
    .grant_reg    (grant_reg),
    .grant_quads  (grant_quads),
    .rd_data      (rd_data[0]),
    .rfw_valid    (rfw_valid[0]),
    .rfw_slot     (rfw_slot[0]),
    .rfw_half     (rfw_half[0]),
    .rfw_reg      (rfw_reg[0]),
    .rfw_data     (rfw_data[0])
  );

  pis_stage u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_quad_index (wr_quad_index),
    .wr_mode       (wr_mode),
    .wr_center     (wr_center),
    .wr_centroid   (wr_centroid),
    .rd_enable     (rd_enable),
    .rd_address    (rd_address),
    .rd_data       (rd_data[1])
  );

  pis_export u_mutant_export (
    .clk          (clk),
    .rst_n        (rst_n),
    .grant_valid  (grant_valid),
    .grant_slot   (grant_slot),
    .grant_half   (grant_half),
    .grant_offset (grant_offset),
    .grant_reg    (grant_reg),
    .grant_quads  (grant_quads),
    .rd_data      (rd_data[1]),
    .rfw_valid    (rfw_valid[1]),
    .rfw_slot     (rfw_slot[1]),
    .rfw_half     (rfw_half[1]),
    .rfw_reg      (rfw_reg[1]),
    .rfw_data     (rfw_data[1])
  );

  // replacements that the proof script connects into the mutant's group 1
  // write_group with the mode term stuck at 1, and with the offset term stuck at 0 for the bad run
  (* keep *) logic group_write_every_quad;
  (* keep *) logic group_write_both_only;

  assign group_write_every_quad = wr_valid;
  assign group_write_both_only = wr_valid && wr_mode == 2'd2;

  // macro write ports of each group, low and high macro alike
  logic [GROUPS-1:0] write_original;
  logic [GROUPS-1:0] write_mutant;
  logic [6:0]        address_original [GROUPS];
  logic [6:0]        address_mutant [GROUPS];
  logic [127:0]      data_original [GROUPS];
  logic [127:0]      data_mutant [GROUPS];
  logic [127:0]      out_original [GROUPS];
  logic [127:0]      out_mutant [GROUPS];
  logic [127:0]      held_original [GROUPS];
  logic [127:0]      held_mutant [GROUPS];

  // macro content
  // One content stands for the macros of both copies. A word that the copies may have written
  // differently is marked in dirty, and a read of it, or of a word that either copy writes at
  // the same edge, gives the mutant its own free value. The copies hold one content after the
  // first edge, at which each writes from its own power-up registers.
  logic [GROUPS-1:0][127:0] dirty = '0;
  logic [GROUPS-1:0]        trusted;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_port
    assign write_original[g] = u_original.gen_group[g].write_enable_q;
    assign write_mutant[g] = u_mutant.gen_group[g].write_enable_q;
    assign address_original[g] = u_original.gen_group[g].write_address_q;
    assign address_mutant[g] = u_mutant.gen_group[g].write_address_q;
    assign data_original[g] = u_original.gen_group[g].write_data_q;
    assign data_mutant[g] = u_mutant.gen_group[g].write_data_q;
    assign out_original[g] = u_original.gen_group[g].read_word;
    assign out_mutant[g] = u_mutant.gen_group[g].read_word;
    assign held_original[g] = u_original.gen_group[g].read_data_q;
    assign held_mutant[g] = u_mutant.gen_group[g].read_data_q;

    assign trusted[g] = !dirty[g][rd_address]
                        && !(write_original[g] && address_original[g] == rd_address)
                        && !(write_mutant[g] && address_mutant[g] == rd_address);

    assign u_original.gen_group[g].u_low.u_macro.data = read_word[g][63:0];
    assign u_original.gen_group[g].u_high.u_macro.data = read_word[g][127:64];
    assign u_mutant.gen_group[g].u_low.u_macro.data = trusted[g] ? read_word[g][63:0] : mutant_word[g][63:0];
    assign u_mutant.gen_group[g].u_high.u_macro.data = trusted[g] ? read_word[g][127:64] : mutant_word[g][127:64];
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int a = 0; a < 128; a++) begin
        if (started && (write_original[g] && address_original[g] == 7'(a) || write_mutant[g] && address_mutant[g] == 7'(a))) begin
          dirty[g][a] <= !(write_original[g] && write_mutant[g] && address_original[g] == address_mutant[g]
                           && data_original[g] == data_mutant[g]);
        end
      end
    end
  end

  // trust of the word that each group's macro output holds, loaded with it
  logic [GROUPS-1:0] read_trusted = '0;

  always_ff @(posedge clk) begin
    if (rd_enable) begin
      read_trusted <= trusted;
    end
  end

  // writes that reach the macros, by quad {slot, half, position}
  logic [127:0] record_both;
  logic         last_valid;
  logic [6:0]   last_quad;

  always_ff @(posedge clk) begin
    if (rst_n && wr_valid) begin
      record_both[{wr_slot, wr_quad_index}] <= wr_mode == 2'd2;
    end
    last_valid <= rst_n && wr_valid;
    last_quad <= {wr_slot, wr_quad_index};
  end

  // quads of the half-row being read whose words it may keep
  // For offsets 2 and 3 a quad qualifies when its last write was in both mode and was issued at
  // least two cycles before the read, so that it has reached the macros.
  logic [3:0] covered;
  logic [3:0] covered_q;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      covered[q] = !rd_address[1]
                   || record_both[{rd_address[6:2], 2'(q)}] && !(last_valid && last_quad == {rd_address[6:2], 2'(q)});
    end
  end

  // the scheduler's grant register, one cycle behind the read
  logic       read_enable_q;
  logic [6:0] read_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= rd_enable;
    end
    read_address_q <= rd_address;
    covered_q <= covered;
  end

  // a grant has reached the tag stage, and then the output registers, since the start
  logic tag_loaded = 1'b0;
  logic output_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (started && grant_valid) begin
      tag_loaded <= 1'b1;
    end
    output_loaded <= tag_loaded;
  end

  // checked signals
  // The sources are read with their checks skipped, so these are plain signals, which the proof
  // script turns into assertions and assumptions.
  logic grant_follows_read;
  logic no_collision;
  logic kept_quads_written;
  logic valid_equal;
  logic write_equal;
  logic ports_equal;

  // assumptions
  assign grant_follows_read = grant_valid == read_enable_q
                              && (!grant_valid || {grant_slot, grant_half, grant_offset} == read_address_q);

  always_comb begin
    no_collision = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      no_collision &= !rst_n || !(write_original[g] && rd_enable && address_original[g] == rd_address);
    end

    kept_quads_written = 1'b1;
    for (int q = 0; q < 4; q++) begin
      kept_quads_written &= !grant_valid || 3'(q) >= grant_quads || covered_q[q];
    end
  end

  // a grant of a both-mode offset that drops group 1's word, which the copies wrote differently
  logic [GROUPS-1:0] read_dirty;
  logic              dirty_word_dropped;

  always_ff @(posedge clk) begin
    if (rd_enable) begin
      for (int g = 0; g < GROUPS; g++) begin
        read_dirty[g] <= dirty[g][rd_address];
      end
    end
  end

  assign dirty_word_dropped = grant_valid && grant_offset[1] && read_dirty[1] && grant_quads != 3'd0
                              && {1'b0, 2'(2'd1 - grant_offset)} >= grant_quads;

  // outputs
  assign valid_equal = rfw_valid[0] == rfw_valid[1];
  assign write_equal = !rfw_valid[0]
                       || {rfw_slot[0], rfw_half[0], rfw_reg[0], rfw_data[0]} == {rfw_slot[1], rfw_half[1], rfw_reg[1], rfw_data[1]};
  assign ports_equal = !output_loaded
                       || {rfw_slot[0], rfw_half[0], rfw_reg[0], rfw_data[0]} == {rfw_slot[1], rfw_half[1], rfw_reg[1], rfw_data[1]};

  // invariants for the induction
  // Both copies hold equal control and write registers, except that the mutant's group 1 also
  // writes offsets 2 and 3 of quads whose last write was not in both mode. Such a word stays
  // dirty until a both-mode write of its quad lands, and a grant keeps only trusted words.
  logic read_valid_original;
  logic read_valid_mutant;
  logic tags_equal;
  logic writes_equal;
  logic writes_cover;
  logic write_ports_equal;
  logic extra_writes_stale;
  logic dirty_none;
  logic dirty_placed;
  logic dirty_stale;
  logic reads_trusted;
  logic trusted_reads_equal;
  logic kept_reads_trusted;
  logic used_words_equal;

  logic [3:0] used;
  logic [1:0] kept_group;

  always_comb begin
    read_valid_original = u_original.read_valid_q == read_enable_q;
    read_valid_mutant = u_mutant.read_valid_q == read_enable_q;

    tags_equal = u_original_export.tag_valid == u_mutant_export.tag_valid
                 && (!tag_loaded || {u_original_export.tag_slot, u_original_export.tag_half, u_original_export.tag_reg}
                                    == {u_mutant_export.tag_slot, u_mutant_export.tag_half, u_mutant_export.tag_reg});
    used = '0;
    for (int q = 0; q < 4; q++) begin
      tags_equal &= !tag_loaded || u_original_export.tag_select[q] == u_mutant_export.tag_select[q];
      used |= u_original_export.tag_select[q];
    end

    writes_equal = write_original == write_mutant;
    writes_cover = {write_original[3:2], write_original[0]} == {write_mutant[3:2], write_mutant[0]}
                   && (!write_original[1] || write_mutant[1]);
    write_ports_equal = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      write_ports_equal &= !write_original[g]
                           || {address_original[g], data_original[g]} == {address_mutant[g], data_mutant[g]};
    end
    extra_writes_stale = !(write_mutant[1] && !write_original[1])
                         || address_mutant[1][1]
                            && !record_both[{address_mutant[1][6:2], 2'(2'd1 - address_mutant[1][1:0])}];

    dirty_none = dirty == '0;
    dirty_placed = dirty[0] == '0 && dirty[2] == '0 && dirty[3] == '0;
    dirty_stale = 1'b1;
    for (int a = 0; a < 128; a++) begin
      dirty_placed &= !dirty[1][a] || (a & 2) != 0;
      dirty_stale &= !dirty[1][a]
                     || !record_both[{5'(a >> 2), 2'(1 - a)}]
                     || write_original[1] && address_original[1] == 7'(a);
    end

    reads_trusted = !read_enable_q || read_trusted == 4'hf;
    trusted_reads_equal = 1'b1;
    kept_reads_trusted = 1'b1;
    used_words_equal = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      trusted_reads_equal &= !read_trusted[g] || out_original[g] == out_mutant[g];
      used_words_equal &= !tag_loaded || !used[g] || held_original[g] == held_mutant[g];
    end
    for (int q = 0; q < 4; q++) begin
      kept_group = 2'(q) + read_address_q[1:0];
      kept_reads_trusted &= !read_enable_q || !covered_q[q] || read_trusted[kept_group];
    end
  end

endmodule

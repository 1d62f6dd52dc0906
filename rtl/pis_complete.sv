module pis_complete (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  output logic         wc_valid,
  output logic [3:0]   wc_slot,
  output logic [3:0]   wc_quads,
  output logic [255:0] wc_mask,
  output logic [95:0]  wc_sample,
  input  logic         wc_ready,
  output logic         retire
);

  localparam int SLOTS = 16;
  localparam int BUFFERS = 3;
  localparam int WORD_W = 44;

  // mask write registers, beside the staging write registers
  logic              write_quad;
  logic              write_close;
  logic              write_end;
  logic [3:0]        write_slot;
  logic [2:0]        write_index;
  logic [3:0]        write_count;
  logic [WORD_W-1:0] write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_quad <= 1'b0;
      write_close <= 1'b0;
      write_end <= 1'b0;
    end else begin
      write_quad <= token_valid && token_quad;
      write_close <= token_valid && token_close;
      write_end <= token_valid && token_end;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      write_slot <= token_slot;
      write_index <= token_index;
      write_count <= token_mode == 2'd2 ? 4'd4 : 4'd2;
      write_word <= {token_samples, token_masks};
    end
  end

  // message order
  // head_select and read_select are one-hot copies of head and read_slot, which keep the
  // look-ups into the slot table an AND-OR deep.
  logic [3:0]       head;
  logic [SLOTS-1:0] head_select;
  logic [SLOTS-1:0] next_select;
  logic [1:0]       head_buffer;

  assign next_select = {head_select[SLOTS-2:0], head_select[SLOTS-1]};
  assign retire = wc_valid && wc_ready;

  // wave state by slot
  // quads counts the mask words written, pending the half-row writes that the closes of the
  // wave have queued and the port has not yet shown.
  logic [3:0]       quads [SLOTS];
  logic [3:0]       pending [SLOTS];
  logic [SLOTS-1:0] closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        quads[s] <= 4'd0;
        pending[s] <= 4'd0;
      end
      closed <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write_quad && write_slot == 4'(s)) begin
          quads[s] <= 4'(write_index) + 4'd1;
        end else if (retire && head_select[s]) begin
          quads[s] <= 4'd0;
        end
        if (write_end && write_slot == 4'(s)) begin
          closed[s] <= 1'b1;
        end else if (retire && head_select[s]) begin
          closed[s] <= 1'b0;
        end
        pending[s] <= pending[s]
                      + (write_close && write_slot == 4'(s) ? write_count : 4'd0)
                      - 4'(rfw_valid && rfw_slot == 4'(s));
      end
    end
  end

  // mask reads in wave order
  // The reader follows the writes one word behind. A wave may start reading only while fewer
  // than three earlier waves hold a message buffer. read_distance counts the waves between the
  // head and the reader, kept apart from the two pointers to keep the subtraction off the loop.
  logic [3:0]       read_slot;
  logic [SLOTS-1:0] read_select;
  logic [3:0] read_index;
  logic [1:0] read_buffer;
  logic [1:0] read_distance;
  logic [3:0] read_quads;
  logic       read_closed;
  logic       read_issue;
  logic       read_finish;
  logic       read_last;
  logic       read_past;

  always_comb begin
    read_quads = 4'd0;
    for (int s = 0; s < SLOTS; s++) begin
      read_quads = read_quads | ({4{read_select[s]}} & quads[s]);
    end
  end

  assign read_closed = (read_select & closed) != '0;
  assign read_last = read_index + 4'd1 == read_quads;
  assign read_past = read_index == read_quads;
  assign read_issue = read_index < read_quads && read_distance != 2'd3;
  assign read_finish = read_closed && (read_issue ? read_last : read_past);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 4'd0;
      read_select <= SLOTS'(1);
      read_index <= 4'd0;
      read_buffer <= 2'd0;
    end else if (read_finish) begin
      read_slot <= read_slot + 4'd1;
      read_select <= {read_select[SLOTS-2:0], read_select[SLOTS-1]};
      read_index <= 4'd0;
      read_buffer <= read_buffer == 2'd2 ? 2'd0 : read_buffer + 2'd1;
    end else if (read_issue) begin
      read_index <= read_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_distance <= 2'd0;
    end else if (retire) begin
      read_distance <= read_distance + 2'(read_finish) - 2'd1;
    end else begin
      read_distance <= read_distance + 2'(read_finish);
    end
  end

  // mask memory
  logic [63:0]       read_data;
  logic [63-WORD_W:0] read_data_unused;

  pis_sram_128x64 u_mask (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_quad),
    .write_address ({write_slot, write_index}),
    .write_data    ({(64-WORD_W)'(0), write_word}),
    .write_mask    ({(64-WORD_W)'(0), {WORD_W{1'b1}}}),
    .read_enable   (read_issue),
    .read_address  ({read_slot, read_index[2:0]}),
    .read_data     (read_data)
  );

  assign read_data_unused = read_data[63:WORD_W];

  // message buffers
  logic              read_valid_q;
  logic [1:0]        read_buffer_q;
  logic [2:0]        read_index_q;
  logic [WORD_W-1:0] buffer [BUFFERS][8];
  logic [7:0]        word_valid [BUFFERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer_q <= read_buffer;
    read_index_q <= read_index[2:0];
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      buffer[read_buffer_q][read_index_q] <= read_data[WORD_W-1:0];
    end
  end

  // quad count of each buffer's wave, final when its reads are
  logic [3:0] buffer_quads [BUFFERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        buffer_quads[b] <= 4'd0;
      end
    end else if (read_finish) begin
      buffer_quads[read_buffer] <= read_quads;
    end
  end

  // word_valid zeroes the lanes of quads that the wave does not hold
  // lane_select is word_valid of the head buffer alone, kept in its own registers so that the
  // message lanes are one gate behind a register on their way to the east pins. Both of its
  // outcomes are formed ahead of wc_ready.
  logic [1:0] head_buffer_next;
  logic [1:0] head_buffer_after;
  logic [7:0] word_valid_set [BUFFERS];
  logic [7:0] select_stay [BUFFERS];
  logic [7:0] select_move [BUFFERS];
  logic [7:0] lane_select [BUFFERS];

  assign head_buffer_after = head_buffer == 2'd2 ? 2'd0 : head_buffer + 2'd1;
  assign head_buffer_next = retire ? head_buffer_after : head_buffer;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      word_valid_set[b] = word_valid[b];
      if (read_valid_q && read_buffer_q == 2'(b)) begin
        word_valid_set[b][read_index_q] = 1'b1;
      end
      select_stay[b] = head_buffer == 2'(b) ? word_valid_set[b] : 8'd0;
      select_move[b] = head_buffer_after == 2'(b) ? word_valid_set[b] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        word_valid[b] <= 8'd0;
        lane_select[b] <= 8'd0;
      end
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        word_valid[b] <= retire && head_buffer == 2'(b) ? 8'd0 : word_valid_set[b];
        lane_select[b] <= retire ? select_move[b] : select_stay[b];
      end
    end
  end

  // completion
  // A wave is done once it is closed, its half-rows have all been on the port and its mask
  // words have been read. wc_ready is used in its own cycle, so the state of the next wave is
  // ready for a message that follows a taken one at once.
  logic             head_done;
  logic             next_done;
  logic [SLOTS-1:0] drained;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      drained[s] = closed[s] && pending[s] == 4'd0;
    end
  end

  assign head_done = (head_select & drained) != '0 && read_distance != 2'd0;
  assign next_done = (next_select & drained) != '0 && read_distance[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wc_valid <= 1'b0;
      head <= 4'd0;
      head_select <= SLOTS'(1);
      head_buffer <= 2'd0;
    end else if (retire) begin
      wc_valid <= next_done;
      head <= head + 4'd1;
      head_select <= next_select;
      head_buffer <= head_buffer_next;
    end else if (!wc_valid) begin
      wc_valid <= head_done;
    end
  end

  // message
  assign wc_slot = head;
  assign wc_quads = buffer_quads[head_buffer];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      wc_mask[32*k +: 32] = 32'd0;
      wc_sample[12*k +: 12] = 12'd0;
      for (int b = 0; b < BUFFERS; b++) begin
        wc_mask[32*k +: 32] = wc_mask[32*k +: 32] | ({32{lane_select[b][k]}} & buffer[b][k][31:0]);
        wc_sample[12*k +: 12] = wc_sample[12*k +: 12] | ({12{lane_select[b][k]}} & buffer[b][k][43:32]);
      end
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_quad && read_issue && write_slot == read_slot && write_index == read_index[2:0]));
  assert property (@(posedge clk) disable iff (!rst_n)
    rfw_valid |-> pending[rfw_slot] != 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(retire && (write_quad || write_end || write_close) && write_slot == head));
  assert property (@(posedge clk) disable iff (!rst_n)
    read_distance == 2'(read_slot - head));
  assert property (@(posedge clk) disable iff (!rst_n)
    head_select == SLOTS'(1) << head && read_select == SLOTS'(1) << read_slot);
  assert property (@(posedge clk) disable iff (!rst_n)
    lane_select[head_buffer] == word_valid[head_buffer]);

endmodule

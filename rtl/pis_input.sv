module pis_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         quad_tvalid,
  input  logic [431:0] quad_tdata,
  output logic         quad_ready,

  input  logic         config_valid,
  input  logic         capture_waiting,
  output logic         capture_allow,
  output logic [2:0]   error_event,

  output logic         reserve,
  output logic         allocate,
  input  logic         retire,
  input  logic         pool_full_hold,
  input  logic         pool_full_retire,
  input  logic         pool_over_hold,
  input  logic         pool_over_retire,
  input  logic         free_valid,
  input  logic [3:0]   free_slot,

  input  logic         token_ready,
  output logic         token_valid,
  output logic         token_quad,
  output logic [3:0]   token_slot,
  output logic [2:0]   token_index,
  output logic [1:0]   token_mode,
  output logic         token_close,
  output logic [2:0]   token_close_quads,
  output logic         token_end,
  output logic [11:0]  token_base,
  output logic [431:0] token_data
);

  localparam int BASE_LSB = 416;
  localparam int MODE_LSB = 428;
  localparam int FIRST_BIT = 430;
  localparam int LAST_BIT = 431;
  localparam int DATA_W = 432;
  localparam int ENTRY_W = DATA_W + 6;

  // wave rules at the port
  // Each quad is classified as it is accepted, so that a wave that needs a slot is counted
  // against the pool before quad_tready can take another quad.
  logic       accept;
  logic       port_open;
  logic       port_open_next;
  logic [2:0] port_index;
  logic       arrival_first;
  logic       arrival_last;
  logic       arrival_opens;
  logic [2:0] arrival_index;
  logic       arrival_end;
  logic       arrival_close_repair;
  logic       arrival_open_repair;
  logic [ENTRY_W-1:0] arrival;

  assign accept = quad_tvalid && quad_ready;
  assign arrival_first = quad_tdata[FIRST_BIT];
  assign arrival_last = quad_tdata[LAST_BIT];
  assign arrival_opens = arrival_first || !port_open;
  assign arrival_index = arrival_opens ? 3'd0 : port_index;
  assign arrival_end = arrival_last || arrival_index == 3'd7;
  assign arrival_close_repair = arrival_first && port_open;
  assign arrival_open_repair = !arrival_first && !port_open;
  assign arrival = {arrival_close_repair, arrival_open_repair, arrival_end, arrival_index, quad_tdata};
  assign reserve = accept && arrival_opens;
  assign port_open_next = accept ? !arrival_end : port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
      port_index <= 3'd0;
    end else if (accept) begin
      port_open <= !arrival_end;
      port_index <= arrival_index + 3'd1;
    end
  end

  // head and skid registers
  // quad_tready falls for a full pool only while no wave is open at the port, when the next
  // quad must open one. Quads of an open wave keep flowing, unless that wave was opened by a
  // close repair beyond the pool and waits for a slot.
  logic               head_valid;
  logic               skid_valid;
  logic [ENTRY_W-1:0] head;
  logic [ENTRY_W-1:0] skid;
  logic               consume;
  logic               head_free;
  logic               head_valid_next;
  logic               skid_valid_next;
  logic               ready_hold;
  logic               ready_retire;
  logic               capture_block;

  assign head_free = !head_valid || consume;
  assign head_valid_next = !head_free || skid_valid || accept;
  assign skid_valid_next = head_free ? skid_valid && accept : skid_valid || accept;
  assign ready_hold = config_valid && !skid_valid_next && !(pool_full_hold && !port_open_next) && !pool_over_hold
                      && !capture_block;
  assign ready_retire = config_valid && !skid_valid_next && !(pool_full_retire && !port_open_next) && !pool_over_retire
                        && !capture_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      quad_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      quad_ready <= retire ? ready_retire : ready_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && skid_valid) begin
      head <= skid;
    end else if (head_free && accept) begin
      head <= arrival;
    end
    if (accept && (skid_valid || !head_free)) begin
      skid <= arrival;
    end
  end

  // capture point
  // A waiting configuration is captured only between waves at the port, in a cycle with
  // quad_tready low, and once every quad accepted before has left the head, because the position
  // selector reads the pix copy as each quad leaves. quad_tready stays low from the edge that
  // closes a wave until then, so that the capture keeps the order in which the port accepted the
  // quads and costs one cycle of quad_tready beyond the repair cycles still owed.
  assign capture_allow = !port_open && !skid_valid && head_free && !quad_ready;
  assign capture_block = capture_waiting && !capture_allow && !port_open_next;

  // head fields
  logic [DATA_W-1:0] head_data;
  logic [2:0]        head_index;
  logic              head_end;
  logic              head_open_repair;
  logic              head_close_repair;
  logic              head_opens;
  logic [1:0]        head_mode;
  logic              head_reserved_mode;

  assign head_data = head[DATA_W-1:0];
  assign head_index = head[DATA_W +: 3];
  assign head_end = head[DATA_W + 3];
  assign head_open_repair = head[DATA_W + 4];
  assign head_close_repair = head[DATA_W + 5];
  assign head_opens = head_index == 3'd0;
  assign head_mode = head_data[MODE_LSB +: 2];
  assign head_reserved_mode = head_opens && head_mode == 2'd3;

  // repair cycles
  // A close repair spends its cycle on a close-only token for the open wave. An open repair and
  // a reserved mode each spend an idle cycle.
  logic [1:0] repairs_needed;
  logic [1:0] repairs_spent;
  logic       repairing;
  logic       close_cycle;
  logic       slot_hold;
  logic       close_go;

  assign repairs_needed = 2'(head_close_repair || head_open_repair) + 2'(head_reserved_mode);
  assign repairing = head_valid && repairs_spent != repairs_needed;
  assign close_cycle = repairing && repairs_spent == 2'd0 && head_close_repair;
  assign slot_hold = head_opens && !free_valid;
  assign consume = head_valid && !repairing && !slot_hold && token_ready;
  assign close_go = close_cycle && token_ready;
  assign allocate = consume && head_opens;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repairs_spent <= 2'd0;
    end else if (consume) begin
      repairs_spent <= 2'd0;
    end else if (repairing && (!close_cycle || token_ready)) begin
      repairs_spent <= repairs_spent + 2'd1;
    end
  end

  // open wave at the selection stage
  logic        wave_open;
  logic [3:0]  wave_slot;
  logic [2:0]  wave_last_index;
  logic [1:0]  wave_mode;
  logic [11:0] wave_base;
  logic [1:0]  opening_mode;

  assign opening_mode = head_mode == 2'd3 ? 2'd0 : head_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wave_open <= 1'b0;
    end else if (consume) begin
      wave_open <= !head_end;
    end else if (close_go) begin
      wave_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      wave_last_index <= head_index;
    end
    if (allocate) begin
      wave_slot <= free_slot;
      wave_mode <= opening_mode;
      wave_base <= head_data[BASE_LSB +: 12];
    end
  end

  // token to the selection stage
  always_comb begin
    token_valid = consume || close_go;
    token_quad = !close_cycle;
    token_data = head_data;
    if (close_cycle) begin
      token_slot = wave_slot;
      token_index = wave_last_index;
      token_mode = wave_mode;
      token_base = wave_base;
      token_end = 1'b1;
      token_close = wave_last_index[1:0] != 2'd3;
    end else if (head_opens) begin
      token_slot = free_slot;
      token_index = 3'd0;
      token_mode = opening_mode;
      token_base = head_data[BASE_LSB +: 12];
      token_end = head_end;
      token_close = head_end;
    end else begin
      token_slot = wave_slot;
      token_index = head_index;
      token_mode = wave_mode;
      token_base = wave_base;
      token_end = head_end;
      token_close = head_end || head_index[1:0] == 2'd3;
    end
    token_close_quads = 3'(token_index[1:0]) + 3'd1;
  end

  // error events
  // Each event is taken from the quad as the port accepts it and reaches the ERROR bits at the
  // third edge after, however long the quad then waits in the input stage.
  logic [2:0] arrival_event;
  logic [2:0] event_accepted;
  logic [2:0] event_delayed;

  assign arrival_event = {arrival_opens && quad_tdata[MODE_LSB +: 2] == 2'd3, arrival_close_repair, arrival_open_repair};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_accepted <= 3'd0;
      event_delayed <= 3'd0;
      error_event <= 3'd0;
    end else begin
      event_accepted <= accept ? arrival_event : 3'd0;
      event_delayed <= event_accepted;
      error_event <= event_delayed;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && !head_free && skid_valid));
  assert property (@(posedge clk) disable iff (!rst_n)
    close_cycle |-> wave_open);
  assert property (@(posedge clk) disable iff (!rst_n)
    head_valid && head_opens && !repairing |-> !wave_open);

endmodule

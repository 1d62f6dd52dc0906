module pis_slot_alloc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reserve,
  input  logic       allocate,
  input  logic       retire,
  output logic       pool_full_hold,
  output logic       pool_full_retire,
  output logic       pool_over_hold,
  output logic       pool_over_retire,
  output logic       free_valid,
  output logic [3:0] free_slot,
  output logic       idle_q
);

  // Messages leave in wave open order, so slots come back in the order in which they were
  // given and the free list is a ring: the next free slot always follows the last one given.
  // The counters take a retire one cycle late and retire_q is taken off where they are read,
  // so that wc_ready, which arrives late from the east edge, reaches no adder.
  logic       retire_q;
  logic [3:0] give_pointer;
  logic [4:0] given;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q <= 1'b0;
      give_pointer <= 4'd0;
      given <= 5'd0;
    end else begin
      retire_q <= retire;
      give_pointer <= give_pointer + 4'(allocate);
      given <= given + 5'(allocate) - 5'(retire_q);
    end
  end

  assign free_valid = !(given == 5'd16 && !retire_q);
  assign free_slot = give_pointer;

  // waves counted from their first quad at the port
  // A close repair can open a wave that the port could not foresee, so one wave more than the
  // pool holds may be counted, and its first quad waits at the head for a slot.
  // reserve comes late from the quad port, so the four outcomes are compared ahead
  logic [4:0] reserved;
  logic [4:0] reserved_held;
  logic       held_above_14;
  logic       held_above_15;
  logic       held_above_16;
  logic       held_above_17;

  assign reserved_held = reserved - 5'(retire_q);
  assign held_above_14 = reserved_held >= 5'd15;
  assign held_above_15 = reserved_held >= 5'd16;
  assign held_above_16 = reserved_held >= 5'd17;
  assign held_above_17 = reserved_held >= 5'd18;

  // wc_ready comes late from the east edge, so the outcomes with and without a retire are both
  // formed here, and the input stage picks one at its ready register
  always_comb begin
    pool_full_hold = reserve ? held_above_14 : held_above_15;
    pool_full_retire = reserve ? held_above_15 : held_above_16;
  end

  // a wave counted beyond the pool waits for a slot
  always_comb begin
    pool_over_hold = reserve ? held_above_15 : held_above_16;
    pool_over_retire = reserve ? held_above_16 : held_above_17;
  end

  logic [4:0] reserved_next;

  assign reserved_next = reserved_held + 5'(reserve);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 5'd0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // no wave at the port
  // The zero test takes the count's next state, so a quad that opens a wave clears idle_q at its
  // own edge, and a wave that opens as the last message is taken leaves no gap. A taken message
  // counts one edge late, through retire_q, since wc_ready must not reach this adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= reserved_next == 5'd0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    allocate |-> free_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
    reserved_held <= 5'd17 && given - 5'(retire_q) <= reserved_held);
  assert property (@(posedge clk) disable iff (!rst_n)
    retire |-> given != 5'(retire_q));

endmodule

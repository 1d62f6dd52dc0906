module pis_eval_lane_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_value,
  input  logic [31:0] in_slope_x,
  input  logic [31:0] in_slope_y,
  input  logic [3:0]  in_offset_x,
  input  logic [3:0]  in_offset_y
);

  // first cycle, in which reset is assumed
  logic started = 1'b0;
  logic first;
  logic reset_low;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign first = !started;
  assign reset_low = !rst_n;

  logic        out_valid [2];
  logic [31:0] out_value [2];

  // lane as written and with the mutant
  pis_eval_lane u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_value    (in_value),
    .in_slope_x  (in_slope_x),
    .in_slope_y  (in_slope_y),
    .in_offset_x (in_offset_x),
    .in_offset_y (in_offset_y),
    .out_valid   (out_valid[0]),
    .out_value   (out_value[0])
  );

  pis_eval_lane u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_value    (in_value),
    .in_slope_x  (in_slope_x),
    .in_slope_y  (in_slope_y),
    .in_offset_x (in_offset_x),
    .in_offset_y (in_offset_y),
    .out_valid   (out_valid[1]),
    .out_value   (out_value[1])
  );

  // replacements that the proof script connects into the mutant's rest_upper
  // rest_live stuck at 1 in that term, and stuck at 0 for the bad run
  (* keep *) logic rest_upper_live_high;
  (* keep *) logic rest_upper_live_low;

  assign rest_upper_live_high = u_mutant.pair_zero || u_mutant.rest_offset > 11'sd0;
  assign rest_upper_live_low = 1'b0;

  // the rest's trailing-zero count with bit 5 of the rest after the byte step stuck at 1 in
  // the nibble step, and stuck at 0 for the bad run
  function automatic logic [6:0] trailing_zeros_stuck(input logic [63:0] value, input logic stuck);
    logic [6:0]  count;
    logic [63:0] rest;
    count = 7'd0;
    rest = value;
    if (value == 64'd0) begin
      count = 7'd64;
    end else begin
      if (rest[31:0] == 32'd0) begin
        count[5] = 1'b1;
        rest = rest >> 32;
      end
      if (rest[15:0] == 16'd0) begin
        count[4] = 1'b1;
        rest = rest >> 16;
      end
      if (rest[7:0] == 8'd0) begin
        count[3] = 1'b1;
        rest = rest >> 8;
      end
      if (rest[3:0] == 4'd0) begin
        count[2] = 1'b1;
        rest = rest >> 4;
        rest[1] = stuck;
      end
      if (rest[1:0] == 2'd0) begin
        count[1] = 1'b1;
        rest = rest >> 2;
      end
      count[0] = !rest[0];
    end
    return count;
  endfunction

  (* keep *) logic [6:0] rest_trailing_bit_high;
  (* keep *) logic [6:0] rest_trailing_bit_low;

  assign rest_trailing_bit_high = trailing_zeros_stuck({37'd0, u_mutant.aligned_rest_mantissa}, 1'b1);
  assign rest_trailing_bit_low = trailing_zeros_stuck({37'd0, u_mutant.aligned_rest_mantissa}, 1'b0);

  // stages loaded since the start
  // The data registers are not reset, so each copy shows its own power-up values until a quad
  // has reached them. Stage 6 is out_value.
  logic [6:1] loaded = '0;
  logic [6:1] load;

  assign load = {u_original.valid[5:1] & {5{started}}, in_valid};

  always_ff @(posedge clk) begin
    loaded <= loaded | load;
  end

  // checked signals, which the proof script turns into assertions and assumptions
  logic valid_equal;
  logic value_equal;

  assign valid_equal = out_valid[0] == out_valid[1];
  assign value_equal = !loaded[6] || out_value[0] == out_value[1];

  // invariants for the rest_upper mutant
  // The copies differ only where the mutant puts a zero rest on top of a zero pair sum, which
  // moves the scale and the rest's place but leaves a zero total, so the result is the signed zero
  // of both.
  logic chain_equal;
  logic chain_loaded;
  logic sorted_reachable;
  logic sorted_equal;
  logic aligned_equal;
  logic summed_equal;
  logic added_equal;
  logic normalized_equal;

  always_comb begin
    chain_equal = u_original.valid == u_mutant.valid;
    chain_loaded = (u_original.valid & ~loaded) == '0;

    sorted_reachable = !loaded[1]
                       || (u_original.sorted_high_mantissa != 27'd0 || u_original.sorted_low_mantissa == 27'd0)
                          && (u_original.sorted_rest_mantissa != 27'd0 || u_original.sorted_rest_scale == 9'd0)
                          && (!u_original.sorted_pair_on_top || u_original.sorted_rest_scale <= u_original.sorted_high_scale);

    sorted_equal = !loaded[1]
                   || {u_original.sorted_high_sign, u_original.sorted_high_scale, u_original.sorted_high_mantissa,
                       u_original.sorted_low_sign, u_original.sorted_low_mantissa, u_original.sorted_gap,
                       u_original.sorted_rest_sign, u_original.sorted_rest_scale, u_original.sorted_rest_mantissa,
                       u_original.sorted_pair_on_top, u_original.sorted_invalid, u_original.sorted_infinite,
                       u_original.sorted_infinite_sign, u_original.sorted_negative_zero}
                      == {u_mutant.sorted_high_sign, u_mutant.sorted_high_scale, u_mutant.sorted_high_mantissa,
                          u_mutant.sorted_low_sign, u_mutant.sorted_low_mantissa, u_mutant.sorted_gap,
                          u_mutant.sorted_rest_sign, u_mutant.sorted_rest_scale, u_mutant.sorted_rest_mantissa,
                          u_mutant.sorted_pair_on_top, u_mutant.sorted_invalid, u_mutant.sorted_infinite,
                          u_mutant.sorted_infinite_sign, u_mutant.sorted_negative_zero};

    aligned_equal = !loaded[2]
                    || {u_original.aligned_high_mantissa, u_original.aligned_low_window, u_original.aligned_subtract,
                        u_original.aligned_reverse_difference, u_original.aligned_reversed, u_original.aligned_pair_sign,
                        u_original.aligned_rest_mantissa, u_original.aligned_rest_sign, u_original.aligned_invalid,
                        u_original.aligned_infinite, u_original.aligned_infinite_sign, u_original.aligned_negative_zero}
                       == {u_mutant.aligned_high_mantissa, u_mutant.aligned_low_window, u_mutant.aligned_subtract,
                           u_mutant.aligned_reverse_difference, u_mutant.aligned_reversed, u_mutant.aligned_pair_sign,
                           u_mutant.aligned_rest_mantissa, u_mutant.aligned_rest_sign, u_mutant.aligned_invalid,
                           u_mutant.aligned_infinite, u_mutant.aligned_infinite_sign, u_mutant.aligned_negative_zero}
                       && ({u_original.aligned_pair_shift, u_original.aligned_rest_shift, u_original.aligned_rest_upper,
                            u_original.aligned_order_open, u_original.aligned_scale}
                           == {u_mutant.aligned_pair_shift, u_mutant.aligned_rest_shift, u_mutant.aligned_rest_upper,
                               u_mutant.aligned_order_open, u_mutant.aligned_scale}
                           || u_original.aligned_rest_mantissa == 27'd0 && u_original.pair_sum == 56'd0);

    summed_equal = !loaded[3]
                   || {u_original.summed_pair, u_original.summed_pair_near, u_original.summed_pair_sign,
                       u_original.summed_rest, u_original.summed_rest_sign, u_original.summed_invalid,
                       u_original.summed_infinite, u_original.summed_infinite_sign, u_original.summed_negative_zero}
                      == {u_mutant.summed_pair, u_mutant.summed_pair_near, u_mutant.summed_pair_sign,
                          u_mutant.summed_rest, u_mutant.summed_rest_sign, u_mutant.summed_invalid,
                          u_mutant.summed_infinite, u_mutant.summed_infinite_sign, u_mutant.summed_negative_zero}
                      && ({u_original.summed_rest_upper, u_original.summed_order_open, u_original.summed_scale}
                          == {u_mutant.summed_rest_upper, u_mutant.summed_order_open, u_mutant.summed_scale}
                          || u_original.summed_pair == 61'd0 && u_original.summed_pair_near == 61'd0
                             && u_original.summed_rest == 61'd0);

    added_equal = !loaded[4]
                  || {u_original.added_total, u_original.added_invalid, u_original.added_infinite,
                      u_original.added_infinite_sign, u_original.added_negative_zero}
                     == {u_mutant.added_total, u_mutant.added_invalid, u_mutant.added_infinite,
                         u_mutant.added_infinite_sign, u_mutant.added_negative_zero}
                     && ({u_original.added_scale, u_original.added_sign} == {u_mutant.added_scale, u_mutant.added_sign}
                         || u_original.added_total == 62'd0);

    normalized_equal = !loaded[5]
                       || {u_original.normalized_significand, u_original.normalized_span, u_original.normalized_zero,
                           u_original.normalized_invalid, u_original.normalized_infinite,
                           u_original.normalized_infinite_sign, u_original.normalized_negative_zero}
                          == {u_mutant.normalized_significand, u_mutant.normalized_span, u_mutant.normalized_zero,
                              u_mutant.normalized_invalid, u_mutant.normalized_infinite,
                              u_mutant.normalized_infinite_sign, u_mutant.normalized_negative_zero}
                          && ({u_original.normalized_exponent, u_original.normalized_sign}
                              == {u_mutant.normalized_exponent, u_mutant.normalized_sign}
                              || u_original.normalized_zero);
  end

  // invariants for the trailing-zero mutant
  // The mutant reads a count of 6 or 7 (mod 8) as 5, so it can set the rest's sticky bit only where
  // the rest lies 39 places or more below the anchor and its lowest set bit lands at frame bit 1
  // or 2. A nonzero pair sum is at least 2^24, so the total keeps 28 places or more above that
  // bit, and the bit changes neither the rounded result nor the sticky.
  logic sorted_leading;
  logic aligned_reachable;
  logic aligned_same;
  logic summed_near;
  logic added_near;
  logic normalized_near;
  logic rest_moved;
  logic total_moved;

  always_comb begin
    sorted_leading = !loaded[1]
                     || (u_original.sorted_high_mantissa == 27'd0 || u_original.sorted_high_mantissa[26:23] != 4'd0)
                        && (u_original.sorted_high_mantissa != 27'd0 || u_original.sorted_low_mantissa == 27'd0);

    aligned_reachable = !loaded[2]
                        || (u_original.pair_sum == 56'd0 || u_original.pair_sum[55:24] != 32'd0)
                           && (u_original.pair_sum != 56'd0 || u_original.aligned_rest_mantissa == 27'd0
                               || u_original.aligned_rest_upper)
                           && (u_original.aligned_rest_upper || u_original.aligned_pair_shift == 6'd0)
                           && (u_original.aligned_rest_shift <= 6'd33
                               || !u_original.aligned_rest_upper && !u_original.aligned_order_open);

    aligned_same = !loaded[2]
                   || {u_original.aligned_high_mantissa, u_original.aligned_low_window, u_original.aligned_subtract,
                       u_original.aligned_reverse_difference, u_original.aligned_reversed, u_original.aligned_pair_sign,
                       u_original.aligned_pair_shift, u_original.aligned_rest_mantissa, u_original.aligned_rest_shift,
                       u_original.aligned_rest_sign, u_original.aligned_rest_upper, u_original.aligned_order_open,
                       u_original.aligned_scale, u_original.aligned_invalid, u_original.aligned_infinite,
                       u_original.aligned_infinite_sign, u_original.aligned_negative_zero}
                      == {u_mutant.aligned_high_mantissa, u_mutant.aligned_low_window, u_mutant.aligned_subtract,
                          u_mutant.aligned_reverse_difference, u_mutant.aligned_reversed, u_mutant.aligned_pair_sign,
                          u_mutant.aligned_pair_shift, u_mutant.aligned_rest_mantissa, u_mutant.aligned_rest_shift,
                          u_mutant.aligned_rest_sign, u_mutant.aligned_rest_upper, u_mutant.aligned_order_open,
                          u_mutant.aligned_scale, u_mutant.aligned_invalid, u_mutant.aligned_infinite,
                          u_mutant.aligned_infinite_sign, u_mutant.aligned_negative_zero};

    rest_moved = u_original.summed_rest != u_mutant.summed_rest;
    summed_near = !loaded[3]
                  || {u_original.summed_pair, u_original.summed_pair_near, u_original.summed_pair_sign,
                      u_original.summed_rest[60:1], u_original.summed_rest_sign, u_original.summed_rest_upper,
                      u_original.summed_order_open, u_original.summed_scale, u_original.summed_invalid,
                      u_original.summed_infinite, u_original.summed_infinite_sign, u_original.summed_negative_zero}
                     == {u_mutant.summed_pair, u_mutant.summed_pair_near, u_mutant.summed_pair_sign,
                         u_mutant.summed_rest[60:1], u_mutant.summed_rest_sign, u_mutant.summed_rest_upper,
                         u_mutant.summed_order_open, u_mutant.summed_scale, u_mutant.summed_invalid,
                         u_mutant.summed_infinite, u_mutant.summed_infinite_sign, u_mutant.summed_negative_zero}
                     && (!rest_moved
                         || !u_original.summed_rest_upper && !u_original.summed_order_open
                            && u_original.summed_pair[4:0] == 5'd0 && u_original.summed_pair[60:29] != 32'd0
                            && u_original.summed_rest[60:22] == 39'd0 && u_original.summed_rest[2:1] != 2'd0);

    total_moved = u_original.added_total != u_mutant.added_total;
    added_near = !loaded[4]
                 || {u_original.added_total[61:3], u_original.added_scale, u_original.added_sign,
                     u_original.added_invalid, u_original.added_infinite, u_original.added_infinite_sign,
                     u_original.added_negative_zero}
                    == {u_mutant.added_total[61:3], u_mutant.added_scale, u_mutant.added_sign,
                        u_mutant.added_invalid, u_mutant.added_infinite, u_mutant.added_infinite_sign,
                        u_mutant.added_negative_zero}
                    && (!total_moved
                        || u_original.added_total[61:28] != 34'd0
                           && u_original.added_total[2:0] != 3'd0 && u_mutant.added_total[2:0] != 3'd0);

    normalized_near = !loaded[5]
                      || {u_original.normalized_significand, u_original.normalized_zero,
                          u_original.normalized_exponent, u_original.normalized_sign, u_original.normalized_invalid,
                          u_original.normalized_infinite, u_original.normalized_infinite_sign,
                          u_original.normalized_negative_zero}
                         == {u_mutant.normalized_significand, u_mutant.normalized_zero,
                             u_mutant.normalized_exponent, u_mutant.normalized_sign, u_mutant.normalized_invalid,
                             u_mutant.normalized_infinite, u_mutant.normalized_infinite_sign,
                             u_mutant.normalized_negative_zero}
                         && (u_original.normalized_span == u_mutant.normalized_span
                             || u_original.normalized_span <= 7'd36 && u_mutant.normalized_span <= 7'd36);
  end

endmodule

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

  // stage valids and clock gates
  logic [6:1] valid;
  logic [6:1] stage_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], in_valid};
    end
  end

  pis_clock_gate u_gate_sorted (.clk_in(clk), .enable(in_valid), .test_enable(scan_en), .clk_out(stage_clock[1]));
  pis_clock_gate u_gate_aligned (.clk_in(clk), .enable(valid[1]), .test_enable(scan_en), .clk_out(stage_clock[2]));
  pis_clock_gate u_gate_summed (.clk_in(clk), .enable(valid[2]), .test_enable(scan_en), .clk_out(stage_clock[3]));
  pis_clock_gate u_gate_added (.clk_in(clk), .enable(valid[3]), .test_enable(scan_en), .clk_out(stage_clock[4]));
  pis_clock_gate u_gate_normalized (.clk_in(clk), .enable(valid[4]), .test_enable(scan_en), .clk_out(stage_clock[5]));
  pis_clock_gate u_gate_result (.clk_in(clk), .enable(valid[5]), .test_enable(scan_en), .clk_out(stage_clock[6]));

  assign out_valid = valid[6];

  // counts by halving, so that the count is a tree and not a priority chain
  function automatic logic [6:0] trailing_zeros(input logic [63:0] value);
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
      end
      if (rest[1:0] == 2'd0) begin
        count[1] = 1'b1;
        rest = rest >> 2;
      end
      count[0] = !rest[0];
    end
    return count;
  endfunction

  // operand decode
  logic [31:0] operand [3];
  logic [3:0]  offset [1:2];
  logic [3:0]  offset_magnitude [1:2];
  logic [2:0]  operand_zero;
  logic [2:0]  operand_infinite;
  logic [2:0]  operand_nan;

  assign operand[0] = in_value;
  assign operand[1] = in_slope_x;
  assign operand[2] = in_slope_y;
  assign offset[1] = in_offset_x;
  assign offset[2] = in_offset_y;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      operand_zero[i] = operand[i][30:23] == 8'd0;
      operand_infinite[i] = operand[i][30:23] == 8'hff && operand[i][22:0] == 23'd0;
      operand_nan[i] = operand[i][30:23] == 8'hff && operand[i][22:0] != 23'd0;
    end
    for (int i = 1; i < 3; i++) begin
      offset_magnitude[i] = offset[i][3] ? 4'(-offset[i]) : offset[i];
    end
  end

  // terms as sign, scale and 27-bit mantissa
  // the scale is that of mantissa bit 26, and a product's leading one can lie up to three
  // places lower, because the terms are ordered by scale before the products are ready
  logic        term_sign [3];
  logic [8:0]  term_scale [3];
  logic [26:0] term_mantissa [3];
  logic [2:0]  term_zero;
  logic [2:0]  term_infinite;
  logic [26:0] multiple [1:2];
  logic [26:0] first_part [1:2];
  logic [26:0] second_part [1:2];
  logic        second_negative [1:2];
  logic [27:0] product [1:2];

  always_comb begin
    term_sign[0] = operand[0][31];
    term_zero[0] = operand_zero[0];
    term_infinite[0] = operand_infinite[0];
    term_scale[0] = operand_zero[0] ? 9'd0 : {1'b0, operand[0][30:23]} + 9'd4;
    term_mantissa[0] = operand_zero[0] ? 27'd0 : {1'b1, operand[0][22:0], 3'b000};
    for (int i = 1; i < 3; i++) begin
      // the significand times 0 to 8 as one sum of two multiples, 7 being 8 - 1
      multiple[i] = {3'd0, 1'b1, operand[i][22:0]};
      first_part[i] = 27'd0;
      second_part[i] = 27'd0;
      second_negative[i] = 1'b0;
      case (offset_magnitude[i])
        4'd1: first_part[i] = multiple[i];
        4'd2: first_part[i] = multiple[i] << 1;
        4'd3: begin
          first_part[i] = multiple[i] << 1;
          second_part[i] = multiple[i];
        end
        4'd4: first_part[i] = multiple[i] << 2;
        4'd5: begin
          first_part[i] = multiple[i] << 2;
          second_part[i] = multiple[i];
        end
        4'd6: begin
          first_part[i] = multiple[i] << 2;
          second_part[i] = multiple[i] << 1;
        end
        4'd7: begin
          first_part[i] = multiple[i] << 3;
          second_part[i] = ~multiple[i];
          second_negative[i] = 1'b1;
        end
        4'd8: first_part[i] = multiple[i] << 3;
        default: first_part[i] = 27'd0;
      endcase
      product[i] = {first_part[i], 1'b1} + {second_part[i], second_negative[i]};
      term_sign[i] = operand[i][31] ^ offset[i][3];
      term_zero[i] = operand_zero[i] || offset[i] == 4'd0;
      term_infinite[i] = operand_infinite[i] && offset[i] != 4'd0;
      term_scale[i] = term_zero[i] ? 9'd0 : {1'b0, operand[i][30:23]} + 9'd3;
      term_mantissa[i] = term_zero[i] ? 27'd0 : product[i][27:1];
    end
  end

  // special results
  logic term_positive_infinite;
  logic term_negative_infinite;
  logic invalid;
  logic all_negative_zero;

  always_comb begin
    term_positive_infinite = 1'b0;
    term_negative_infinite = 1'b0;
    all_negative_zero = 1'b1;
    for (int i = 0; i < 3; i++) begin
      term_positive_infinite |= term_infinite[i] && !term_sign[i];
      term_negative_infinite |= term_infinite[i] && term_sign[i];
      all_negative_zero &= term_zero[i] && term_sign[i];
    end
    invalid = |operand_nan || (operand_infinite[1] && offset[1] == 4'd0) || (operand_infinite[2] && offset[2] == 4'd0)
              || (term_positive_infinite && term_negative_infinite);
  end

  // order the terms by scale
  logic [1:0] top;
  logic [1:0] middle;
  logic [1:0] bottom;
  logic       first_over_second;
  logic       first_over_third;
  logic       second_over_third;

  always_comb begin
    first_over_second = term_scale[0] >= term_scale[1];
    first_over_third = term_scale[0] >= term_scale[2];
    second_over_third = term_scale[1] >= term_scale[2];
    if (first_over_second && first_over_third) begin
      top = 2'd0;
      middle = second_over_third ? 2'd1 : 2'd2;
      bottom = second_over_third ? 2'd2 : 2'd1;
    end else if (!first_over_second && second_over_third) begin
      top = 2'd1;
      middle = first_over_third ? 2'd0 : 2'd2;
      bottom = first_over_third ? 2'd2 : 2'd0;
    end else begin
      top = 2'd2;
      middle = first_over_second ? 2'd0 : 2'd1;
      bottom = first_over_second ? 2'd1 : 2'd0;
    end
  end

  // pick the pair nearest in scale
  logic [8:0] upper_gap;
  logic [8:0] lower_gap;
  logic       pair_on_top;
  logic [1:0] high;
  logic [1:0] low;
  logic [1:0] rest;
  logic [8:0] gap;

  always_comb begin
    upper_gap = term_scale[top] - term_scale[middle];
    lower_gap = term_scale[middle] - term_scale[bottom];
    pair_on_top = upper_gap <= lower_gap;
    high = pair_on_top ? top : middle;
    low = pair_on_top ? middle : bottom;
    rest = pair_on_top ? bottom : top;
    gap = pair_on_top ? upper_gap : lower_gap;
  end

  logic        sorted_high_sign;
  logic [8:0]  sorted_high_scale;
  logic [26:0] sorted_high_mantissa;
  logic        sorted_low_sign;
  logic [26:0] sorted_low_mantissa;
  logic [5:0]  sorted_gap;
  logic        sorted_rest_sign;
  logic [8:0]  sorted_rest_scale;
  logic [26:0] sorted_rest_mantissa;
  logic        sorted_pair_on_top;
  logic        sorted_invalid;
  logic        sorted_infinite;
  logic        sorted_infinite_sign;
  logic        sorted_negative_zero;

  always_ff @(posedge stage_clock[1]) begin
    sorted_high_sign <= term_sign[high];
    sorted_high_scale <= term_scale[high];
    sorted_high_mantissa <= term_mantissa[high];
    sorted_low_sign <= term_sign[low];
    sorted_low_mantissa <= term_mantissa[low];
    sorted_gap <= gap > 9'd63 ? 6'd63 : gap[5:0];
    sorted_rest_sign <= term_sign[rest];
    sorted_rest_scale <= term_scale[rest];
    sorted_rest_mantissa <= term_mantissa[rest];
    sorted_pair_on_top <= pair_on_top;
    sorted_invalid <= invalid;
    sorted_infinite <= term_positive_infinite || term_negative_infinite;
    sorted_infinite_sign <= term_negative_infinite;
    sorted_negative_zero <= all_negative_zero;
  end

  // pair aligned in a 56-bit window, bit 0 collects what falls below
  logic [55:0]  high_window;
  logic [55:0]  low_shifted;
  logic [6:0]   low_trailing;
  logic [55:0]  low_window;
  logic         pair_subtract;
  logic [29:0]  reverse_difference;
  logic         pair_reversed;
  logic         pair_zero;
  logic         drop_rest;
  logic         rest_live;
  logic signed [10:0] rest_offset;
  logic         rest_upper;
  logic [5:0]   pair_shift;
  logic [5:0]   rest_shift;
  logic         order_open;
  logic [9:0]   anchor_scale;

  always_comb begin
    high_window = {1'b0, sorted_high_mantissa, 28'd0};
    low_shifted = {1'b0, sorted_low_mantissa, 28'd0} >> sorted_gap;
    low_trailing = trailing_zeros({37'd0, sorted_low_mantissa});
    low_window = {low_shifted[55:1], low_trailing != 7'd64 && low_trailing + 7'd28 <= {1'b0, sorted_gap}};
    pair_subtract = sorted_high_sign != sorted_low_sign;
    reverse_difference = low_window[54:25] - high_window[54:25];
    // only a gap of 3 or less lets the lower term's mantissa reach the higher one's
    pair_reversed = pair_subtract && sorted_gap <= 6'd3 && low_window[54:25] > high_window[54:25];
    pair_zero = sorted_high_mantissa == 27'd0 || (pair_subtract && sorted_gap <= 6'd3 && low_window[54:25] == high_window[54:25]);
    drop_rest = sorted_pair_on_top && low_window[0];
    rest_live = !drop_rest && sorted_rest_mantissa != 27'd0;
    rest_offset = signed'({2'd0, sorted_rest_scale}) - signed'({2'd0, sorted_high_scale}) - 11'sd1;
    rest_upper = rest_live && (pair_zero || rest_offset > 11'sd0);
    if (rest_upper) begin
      pair_shift = rest_offset > 11'sd63 ? 6'd63 : rest_offset < 11'sd0 ? 6'd0 : rest_offset[5:0];
      rest_shift = 6'd0;
      anchor_scale = {1'b0, sorted_rest_scale};
    end else begin
      pair_shift = 6'd0;
      rest_shift = rest_offset < -11'sd63 ? 6'd63 : 6'(-rest_offset);
      anchor_scale = {1'b0, sorted_high_scale} + 10'd1;
    end
    // which of the two is larger is open only while both stay exact in the frame
    order_open = rest_upper ? pair_shift <= 6'd3 : rest_shift <= 6'd33;
  end

  logic [26:0] aligned_high_mantissa;
  logic [55:0] aligned_low_window;
  logic        aligned_subtract;
  logic [29:0] aligned_reverse_difference;
  logic        aligned_reversed;
  logic        aligned_pair_sign;
  logic [5:0]  aligned_pair_shift;
  logic [26:0] aligned_rest_mantissa;
  logic [5:0]  aligned_rest_shift;
  logic        aligned_rest_sign;
  logic        aligned_rest_upper;
  logic        aligned_order_open;
  logic [9:0]  aligned_scale;
  logic        aligned_invalid;
  logic        aligned_infinite;
  logic        aligned_infinite_sign;
  logic        aligned_negative_zero;

  // an inexact pair sum on top leaves the rest too far below to move its rounding, so the
  // rest is dropped, and an exact cancellation of the pair puts the rest on top whatever its
  // scale
  always_ff @(posedge stage_clock[2]) begin
    aligned_high_mantissa <= sorted_high_mantissa;
    aligned_low_window <= low_window;
    aligned_subtract <= pair_subtract;
    aligned_reverse_difference <= reverse_difference;
    aligned_reversed <= pair_reversed;
    aligned_pair_sign <= pair_reversed ? sorted_low_sign : sorted_high_sign;
    aligned_pair_shift <= pair_shift;
    aligned_rest_mantissa <= rest_live ? sorted_rest_mantissa : 27'd0;
    aligned_rest_shift <= rest_shift;
    aligned_rest_sign <= sorted_rest_sign;
    aligned_rest_upper <= rest_upper;
    aligned_order_open <= order_open;
    aligned_scale <= anchor_scale;
    aligned_invalid <= sorted_invalid;
    aligned_infinite <= sorted_infinite;
    aligned_infinite_sign <= sorted_infinite_sign;
    aligned_negative_zero <= sorted_negative_zero;
  end

  // exact sum of the pair, then pair and rest in a 61-bit frame whose bit 60 has the anchor scale
  // The bits that the pair's shift drops are found by a mask of the shift, which is ready
  // before the sum.
  logic [56:0] pair_carry_sum;
  logic [55:0] pair_difference;
  logic [55:0] pair_sum;
  logic [60:0] pair_dropped;
  logic [60:0] pair_shifted;
  logic        pair_lost;
  logic [60:0] pair_frame;
  logic [60:0] pair_near;
  logic [60:0] rest_shifted;
  logic [6:0]  rest_trailing;
  logic        rest_lost;

  always_comb begin
    pair_carry_sum = {1'b0, aligned_high_mantissa, 28'd0, 1'b1}
                     + {aligned_low_window ^ {56{aligned_subtract}}, aligned_subtract};
    pair_difference = pair_carry_sum[56:1];
    pair_sum = aligned_reversed ? {1'b0, aligned_reverse_difference, 25'd0} : pair_difference;
    for (int i = 0; i < 61; i++) begin
      pair_dropped[i] = 6'(i) <= aligned_pair_shift;
    end
    pair_shifted = {pair_sum, 5'd0} >> aligned_pair_shift;
    pair_lost = ({pair_sum, 5'd0} & pair_dropped) != 61'd0;
    pair_frame = {pair_shifted[60:1], pair_lost};
    pair_near = {pair_sum, 5'd0} >> aligned_pair_shift[1:0];
    rest_shifted = {aligned_rest_mantissa, 34'd0} >> aligned_rest_shift;
    rest_trailing = trailing_zeros({37'd0, aligned_rest_mantissa});
    rest_lost = rest_trailing + 7'd34 <= {1'b0, aligned_rest_shift};
  end

  logic [60:0] summed_pair;
  logic [60:0] summed_pair_near;
  logic        summed_pair_sign;
  logic [60:0] summed_rest;
  logic        summed_rest_sign;
  logic        summed_rest_upper;
  logic        summed_order_open;
  logic [9:0]  summed_scale;
  logic        summed_invalid;
  logic        summed_infinite;
  logic        summed_infinite_sign;
  logic        summed_negative_zero;

  always_ff @(posedge stage_clock[3]) begin
    summed_pair <= pair_frame;
    summed_pair_near <= pair_near;
    summed_pair_sign <= aligned_pair_sign;
    summed_rest <= {rest_shifted[60:1], rest_lost};
    summed_rest_sign <= aligned_rest_sign;
    summed_rest_upper <= aligned_rest_upper;
    summed_order_open <= aligned_order_open;
    summed_scale <= aligned_scale;
    summed_invalid <= aligned_invalid;
    summed_infinite <= aligned_infinite;
    summed_infinite_sign <= aligned_infinite_sign;
    summed_negative_zero <= aligned_negative_zero;
  end

  // second addition with guard and sticky, with the larger operand first where that is known
  // while the order is open both operands are exact and the pair moves by 3 places at most,
  // so a short reverse difference settles it
  logic        total_subtract;
  logic        rest_first;
  logic [63:0] forward_carry_sum;
  logic [62:0] forward_total;
  logic [62:0] reverse_total;
  logic        total_reversed;
  logic [61:0] total;

  always_comb begin
    total_subtract = summed_pair_sign != summed_rest_sign;
    rest_first = total_subtract && !summed_order_open && summed_rest_upper;
    forward_carry_sum = {{2'd0, summed_pair} ^ {63{rest_first}}, 1'b1}
                        + {{2'd0, summed_rest} ^ {63{total_subtract && !rest_first}}, total_subtract};
    forward_total = forward_carry_sum[63:1];
    reverse_total = {2'd0, summed_rest} - {2'd0, summed_pair_near};
    total_reversed = total_subtract && summed_order_open && !reverse_total[62];
    total = total_reversed ? reverse_total[61:0] : forward_total[61:0];
  end

  logic [61:0] added_total;
  logic [9:0]  added_scale;
  logic        added_sign;
  logic        added_invalid;
  logic        added_infinite;
  logic        added_infinite_sign;
  logic        added_negative_zero;

  always_ff @(posedge stage_clock[4]) begin
    added_total <= total;
    added_scale <= summed_scale;
    added_sign <= (rest_first || total_reversed) ? summed_rest_sign : summed_pair_sign;
    added_invalid <= summed_invalid;
    added_infinite <= summed_infinite;
    added_infinite_sign <= summed_infinite_sign;
    added_negative_zero <= summed_negative_zero;
  end

  // normalize, keeping the 24 result bits, the guard and the sticky
  // The shift is taken in halving steps, each decided by the zeros at the top, so that the count
  // and the shifted total come from one tree.
  logic [5:0]         leading_zeros;
  logic [5:0]         trailing;
  logic [63:0]        shifting;
  logic [5:0]         shift_count;
  logic [61:0]        total_normalized;
  logic signed [10:0] exponent;

  always_comb begin
    shifting = {added_total, 2'b00};
    shift_count = 6'd0;
    if (shifting[63:32] == 32'd0) begin
      shift_count[5] = 1'b1;
      shifting = shifting << 32;
    end
    if (shifting[63:48] == 16'd0) begin
      shift_count[4] = 1'b1;
      shifting = shifting << 16;
    end
    if (shifting[63:56] == 8'd0) begin
      shift_count[3] = 1'b1;
      shifting = shifting << 8;
    end
    if (shifting[63:60] == 4'd0) begin
      shift_count[2] = 1'b1;
      shifting = shifting << 4;
    end
    if (shifting[63:62] == 2'd0) begin
      shift_count[1] = 1'b1;
      shifting = shifting << 2;
    end
    if (!shifting[63]) begin
      shift_count[0] = 1'b1;
      shifting = shifting << 1;
    end
    leading_zeros = added_total == 62'd0 ? 6'd62 : shift_count;
    trailing = 6'(trailing_zeros({2'd0, added_total}));
    total_normalized = shifting[63:2];
    exponent = signed'({1'b0, added_scale}) - 11'sd3 - signed'({5'd0, leading_zeros});
  end

  logic [23:0]        normalized_significand;
  logic [6:0]         normalized_span;
  logic               normalized_zero;
  logic signed [10:0] normalized_exponent;
  logic               normalized_sign;
  logic               normalized_invalid;
  logic               normalized_infinite;
  logic               normalized_infinite_sign;
  logic               normalized_negative_zero;

  always_ff @(posedge stage_clock[5]) begin
    normalized_significand <= total_normalized[60:37];
    normalized_span <= {1'b0, leading_zeros} + {1'b0, trailing};
    normalized_zero <= added_total == 62'd0;
    normalized_exponent <= exponent;
    normalized_sign <= added_sign;
    normalized_invalid <= added_invalid;
    normalized_infinite <= added_infinite;
    normalized_infinite_sign <= added_infinite_sign;
    normalized_negative_zero <= added_negative_zero;
  end

  // round to nearest even, then overflow, flush and specials
  // a set bit below the guard means that the set bits span 26 places or more
  logic        sticky;
  logic        round_up;
  logic        carry;
  logic [22:0] incremented;
  logic [22:0] fraction;
  logic        overflow;
  logic        underflow;
  logic [31:0] result;

  always_comb begin
    sticky = normalized_span <= 7'd36;
    round_up = normalized_significand[0] && (normalized_significand[1] || sticky);
    carry = round_up && normalized_significand[23:1] == 23'h7fffff;
    incremented = normalized_significand[23:1] + 23'd1;
    fraction = round_up ? incremented : normalized_significand[23:1];
    overflow = normalized_exponent >= 11'sd255 || (normalized_exponent == 11'sd254 && carry);
    underflow = normalized_exponent <= -11'sd1 || (normalized_exponent == 11'sd0 && !carry);
    if (normalized_invalid) begin
      result = 32'h7fc00000;
    end else if (normalized_infinite) begin
      result = {normalized_infinite_sign, 8'hff, 23'd0};
    end else if (normalized_zero) begin
      result = {normalized_negative_zero, 31'd0};
    end else if (overflow) begin
      result = {normalized_sign, 8'hff, 23'd0};
    end else if (underflow) begin
      result = {normalized_sign, 31'd0};
    end else begin
      result = {normalized_sign, normalized_exponent[7:0] + 8'(carry), fraction};
    end
  end

  always_ff @(posedge stage_clock[6]) begin
    out_value <= result;
  end

endmodule

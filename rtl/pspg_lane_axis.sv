module pspg_lane_axis (
  input  logic               clk,
  input  logic               op_step,
  input  logic               halve_next,
  input  logic               halve_finish_next,
  input  logic               double_next,
  input  logic               fix_next,
  input  logic               recompute_next,
  input  logic               load_point,
  input  logic               load_first,
  input  logic               load_second,
  input  logic               load_third,
  input  logic               load_sum,
  input  logic signed [41:0] load_point_value,
  input  logic signed [41:0] load_first_value,
  input  logic signed [47:0] load_second_value,
  input  logic signed [47:0] load_third_value,
  input  logic signed [47:0] load_sum_value,
  input  logic        [15:0] tolerance,
  output logic signed [47:0] point,
  output logic signed [47:0] first,
  output logic signed [47:0] second,
  output logic signed [47:0] third,
  output logic               over,
  output logic               over_halved,
  output logic               double_over
);

  // step controls
  // Kit flops, because synthesis merges equal registers and would drive the wide multiplexers of both axes
  // from the lane's one copy. The recompute flag has a copy for each half of the doubled bound's operand,
  // one for the enables, one for the adder and one for the bound's operand.
  logic       op_halve;
  logic       op_halve_finish;
  logic       op_double;
  logic       op_fix;
  logic [1:0] recompute_select;
  logic       recompute;
  logic       recompute_ahead;
  logic       recompute_bound;

  DFFHQNx1_ASAP7_75t_R u_halve (
    .CLK(clk),
    .D  (!halve_next),
    .QN (op_halve)
  );

  DFFHQNx1_ASAP7_75t_R u_halve_finish (
    .CLK(clk),
    .D  (!halve_finish_next),
    .QN (op_halve_finish)
  );

  DFFHQNx1_ASAP7_75t_R u_double (
    .CLK(clk),
    .D  (!double_next),
    .QN (op_double)
  );

  DFFHQNx1_ASAP7_75t_R u_fix (
    .CLK(clk),
    .D  (!fix_next),
    .QN (op_fix)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_recompute
    DFFHQNx1_ASAP7_75t_R u_recompute (
      .CLK(clk),
      .D  (!recompute_next),
      .QN (recompute_select[copy])
    );
  end

  DFFHQNx1_ASAP7_75t_R u_recompute (
    .CLK(clk),
    .D  (!recompute_next),
    .QN (recompute)
  );

  DFFHQNx1_ASAP7_75t_R u_recompute_ahead (
    .CLK(clk),
    .D  (!recompute_next),
    .QN (recompute_ahead)
  );

  DFFHQNx1_ASAP7_75t_R u_recompute_bound (
    .CLK(clk),
    .D  (!recompute_next),
    .QN (recompute_bound)
  );

  // tolerance as the inverted limit, in kit flops of this axis so that the
  // bound compares take it from a flop beside them
  logic [15:0] limit_inverse;

  for (genvar i = 0; i < 16; i++) begin : g_limit
    DFFHQNx1_ASAP7_75t_R u_limit (
      .CLK(clk),
      .D  (tolerance[i]),
      .QN (limit_inverse[i])
    );
  end

  // sum holds second + third, the second difference after the next step,
  // and ahead holds sum + third, the one after the step after it
  logic signed [47:0] sum;
  logic signed [47:0] ahead;

  // every point lies in the stripe, below 2**41, and the first difference
  // is a difference of two points, so both are kept in 42 bits
  logic signed [41:0] point_value;
  logic signed [41:0] first_value;

  assign point = 48'(point_value);

  // step; while the bounds are valid ahead equals sum + third, so a step
  // moves it into sum and one adder serves the fix, the recompute and ahead
  logic signed [41:0] step_point;
  logic signed [41:0] step_first;
  logic signed [47:0] ahead_base;
  logic signed [47:0] ahead_next;

  assign step_point = point_value + first_value;
  assign step_first = first_value + second[41:0];
  assign ahead_base = (recompute_ahead || op_fix) ? sum : ahead;
  assign ahead_next = ahead_base + third;

  // halve and double share the d1 adder, because the change of step is
  // applied in the cycles after the decision and its kind comes from a flop;
  // a halving adds the d3 term of d1 in a second cycle to keep one adder.
  // A subtraction enters as the inverted operand and a carry below bit 0,
  // so that each sum is one carry chain.
  logic signed [41:0] first_augend;
  logic signed [41:0] first_addend;
  logic signed [41:0] change_first;
  logic signed [47:0] halved_second;
  logic               change_first_low;
  logic               halved_second_low;
  logic signed [41:0] second_eighth;
  logic signed [41:0] third_sixteenth;

  // third is already shifted when the halving finishes, so its half is d3 / 16
  assign second_eighth = 42'(second >>> 3);
  assign third_sixteenth = 42'(third >>> 1);

  always_comb begin
    first_augend = first_value <<< 1;
    first_addend = second[41:0];
    if (op_halve) begin
      first_augend = first_value >>> 1;
      first_addend = ~second_eighth;
    end
    if (op_halve_finish) begin
      first_augend = first_value;
      first_addend = third_sixteenth;
    end
  end

  assign {change_first, change_first_low} = {first_augend, 1'b1} + {first_addend, op_halve};
  assign {halved_second, halved_second_low} = {second >>> 2, 1'b1} + {~(third >>> 3), 1'b1};

  // a doubling is decided on valid bounds, so ahead + third is sum + 2 * third
  // and the doubled sum 4 * sum + 8 * third comes from the ahead adder
  logic signed [47:0] doubled_sum;

  assign doubled_sum = ahead_next <<< 2;

  // first difference
  // The lane reads it from kit flop copies, which keep the lane's setup, reach and parking loads off the
  // axis's own adders.
  logic signed [41:0] first_next;
  logic signed [41:0] first_copy;

  always_comb begin
    first_next = first_value;
    if (load_first) begin
      first_next = load_first_value;
    end else if (op_step) begin
      first_next = step_first;
    end else if (op_halve || op_halve_finish || op_double) begin
      first_next = change_first;
    end
  end

  for (genvar i = 0; i < 42; i++) begin : g_first_copy
    DFFHQNx1_ASAP7_75t_R u_flop (
      .CLK(clk),
      .D  (!first_next[i]),
      .QN (first_copy[i])
    );
  end

  assign first = 48'(first_copy);

  // second and third differences
  logic signed [47:0] second_next;
  logic signed [47:0] third_next;

  always_comb begin
    second_next = second;
    if (load_second) begin
      second_next = load_second_value;
    end else if (op_step) begin
      second_next = sum;
    end else if (op_halve) begin
      second_next = halved_second;
    end else if (op_double) begin
      second_next = sum <<< 2;
    end
  end

  always_comb begin
    third_next = third;
    if (load_third) begin
      third_next = load_third_value;
    end else if (op_halve) begin
      third_next = third >>> 3;
    end else if (op_double) begin
      third_next = third <<< 3;
    end
  end

  // The bound compares take the signs of second and third from kit flop copies, because each sign spreads
  // over a whole word of the compare and synthesis merges equal registers.
  logic second_sign;
  logic third_sign;

  DFFHQNx1_ASAP7_75t_R u_second_sign (
    .CLK(clk),
    .D  (!second_next[47]),
    .QN (second_sign)
  );

  DFFHQNx1_ASAP7_75t_R u_third_sign (
    .CLK(clk),
    .D  (!third_next[47]),
    .QN (third_sign)
  );

  // error bounds, kept in flops so that the step decision starts from them
  // a step moves sum into second and ahead into sum, so its bounds come from
  // flops; after any other change one cycle recomputes them and ahead
  logic signed [47:0] bound_sum;
  logic signed [47:0] bound_first;
  logic        bound_first_sign;
  logic [47:0] bound_first_ones;
  logic [47:0] third_ones;
  logic [47:0] sum_ones;
  logic        bound_doubled_large;
  logic        bound_doubled_over;

  assign bound_sum[47:24] = recompute_select[0] ? sum[47:24] : ahead[47:24];
  assign bound_sum[23:0] = recompute_select[1] ? sum[23:0] : ahead[23:0];

  // a magnitude at or above the threshold's width is over at once; below it
  // each magnitude is the one's complement plus the sign bit
  assign bound_first = recompute_bound ? second : sum;
  assign bound_first_sign = recompute_bound ? second_sign : sum[47];
  assign bound_first_ones = bound_first ^ {48{bound_first_sign}};
  assign third_ones = third ^ {48{third_sign}};
  assign sum_ones = bound_sum ^ {48{bound_sum[47]}};
  assign bound_doubled_large = (sum_ones[47:34] != 14'd0) || (third_ones[47:33] != 15'd0);

  // |a| + |b| > t when (a ^ sa) + (b ^ sb) + ~t + sa + sb >= 0; the three
  // words are added in carry-save form and the single bits ride in the free
  // low positions, so the comparison is one carry chain
  function automatic logic [40:0] exceeds(input logic [37:0] first_term, input logic [37:0] second_term,
                                          input logic [38:0] limit_not, input logic low_carry, input logic extra_carry);
    logic [38:0] save_sum;
    logic [38:0] save_carry;
    save_sum = {1'b0, first_term} ^ {1'b0, second_term} ^ limit_not;
    save_carry = ({1'b0, first_term} & {1'b0, second_term}) | ({1'b0, first_term} & limit_not) |
                 ({1'b0, second_term} & limit_not);
    return {1'b0, save_sum, 1'b1} + {save_carry, low_carry, extra_carry};
  endfunction

  // the bound is compared on the differences as held in a recompute and on those after a step otherwise.
  // The doubled bound is compared at a quarter scale, |s| + 2 |t| > t / 4.
  logic [40:0] bound_total;
  logic [40:0] bound_doubled_total;
  logic        over_bound;

  assign bound_total = exceeds({2'b00, bound_first_ones[35:0]}, {2'b00, third_ones[35:0]},
                               {3'b111, limit_inverse, 20'hfffff}, bound_first_sign, third_sign);
  assign over_bound = (bound_first_ones[47:36] != 12'd0) || (third_ones[47:36] != 12'd0) || bound_total[40];
  assign bound_doubled_total = exceeds({4'd0, sum_ones[33:0]}, {4'd0, third_ones[32:0], bound_sum[47]},
                                      {5'b11111, limit_inverse, 18'h3ffff}, third_sign, third_sign);
  assign bound_doubled_over = bound_doubled_total[40];

  // bound after a halving
  // A halving that follows at once is decided on this bound, which the halving's first cycle compares and
  // registers, so that the decision starts from flops. With x = d2 >>> 2 and y = d3 >>> 3 the halved
  // differences are x - y and y, and |x - y| + |y| = max(|x|, |x - 2 y|), which the held differences give
  // with one carry chain per compare. Where x or y does not fit in 37 bits the bound is over at once,
  // because T is below 2**36, and otherwise x - 2 y fits in 40 bits.
  logic signed [47:0] quarter_second;
  logic signed [47:0] eighth_third;
  logic [47:0] quarter_ones;
  logic        halved_wide;
  logic [40:0] quarter_total;
  logic [39:0] limit_wide_not;
  logic [39:0] quarter_term;
  logic [39:0] eighth_term;
  logic [39:0] below_sum;
  logic [39:0] below_carry;
  logic [39:0] below_total;
  logic [39:0] above_sum;
  logic [39:0] above_carry;
  logic [39:0] above_total;
  logic        halved_over;

  assign quarter_second = second >>> 2;
  assign eighth_third = third >>> 3;
  assign quarter_ones = quarter_second ^ {48{second_sign}};
  assign halved_wide = (quarter_second[47:36] != {12{second_sign}}) || (eighth_third[47:36] != {12{third_sign}});
  assign quarter_total = exceeds({1'b0, quarter_ones[36:0]}, 38'd0, {3'b111, limit_inverse, 20'hfffff},
                                 second_sign, 1'b0);

  // x - 2 y - T - 1 and 2 y - x - T - 1, each at or above zero when |x - 2 y| > T
  assign limit_wide_not = {4'hf, limit_inverse, 20'hfffff};
  assign quarter_term = {{3{quarter_second[36]}}, quarter_second[36:0]};
  assign eighth_term = {{2{eighth_third[36]}}, eighth_third[36:0], 1'b0};
  assign below_sum = quarter_term ^ ~eighth_term ^ limit_wide_not;
  assign below_carry = (quarter_term & ~eighth_term) | (quarter_term & limit_wide_not) | (~eighth_term & limit_wide_not);
  assign below_total = below_sum + {below_carry[38:0], 1'b1};
  assign above_sum = ~quarter_term ^ eighth_term ^ limit_wide_not;
  assign above_carry = (~quarter_term & eighth_term) | (~quarter_term & limit_wide_not) | (eighth_term & limit_wide_not);
  assign above_total = above_sum + {above_carry[38:0], 1'b1};

  assign halved_over = halved_wide || quarter_total[40] || !below_total[39] || !above_total[39];

  always_ff @(posedge clk) begin
    if (op_halve) begin
      over_halved <= halved_over;
    end
  end

  // low bits of the carry tricks, kept only for the carry
  logic unused_bits;

  assign unused_bits = ^{change_first_low, halved_second_low, bound_total[39:0],
                         bound_doubled_total[39:0], quarter_total[39:0], quarter_ones[47:37]};

  always_ff @(posedge clk) begin
    if (recompute || op_step) begin
      ahead <= ahead_next;
    end
    if (recompute || op_step) begin
      over <= over_bound;
      double_over <= bound_doubled_large || bound_doubled_over;
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (load_point) begin
      point_value <= load_point_value;
    end else if (op_step) begin
      point_value <= step_point;
    end

    first_value <= first_next;

    second <= second_next;
    third <= third_next;

    if (load_sum) begin
      sum <= load_sum_value;
    end else if (op_fix) begin
      sum <= ahead_next;
    end else if (op_step) begin
      sum <= ahead;
    end else if (op_halve) begin
      sum <= second >>> 2;
    end else if (op_double) begin
      sum <= doubled_sum;
    end
  end

endmodule

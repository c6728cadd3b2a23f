module pspg_lane_axis (
  input  logic               clk,
  input  logic               op_step,
  input  logic               op_halve,
  input  logic               op_double,
  input  logic               op_fix,
  input  logic               load_point,
  input  logic               load_first,
  input  logic               load_second,
  input  logic               load_third,
  input  logic               load_sum,
  input  logic signed [47:0] load_point_value,
  input  logic signed [47:0] load_first_value,
  input  logic signed [47:0] load_second_value,
  input  logic signed [47:0] load_third_value,
  input  logic signed [47:0] load_sum_value,
  input  logic        [15:0] tolerance,
  output logic signed [47:0] point,
  output logic signed [47:0] first,
  output logic signed [47:0] second,
  output logic signed [47:0] third,
  output logic               over,
  output logic               double_over
);

  // sum holds second + third, the second difference after the next step
  logic signed [47:0] sum;

  // step
  logic signed [47:0] step_point;
  logic signed [47:0] step_first;
  logic signed [47:0] step_sum;

  assign step_point = point + first;
  assign step_first = first + second;
  assign step_sum = sum + third;

  // halve
  logic signed [47:0] halve_first;
  logic signed [47:0] halve_second;
  logic signed [47:0] halve_third;
  logic signed [47:0] halve_sum;

  assign halve_third = third >>> 3;
  assign halve_second = (second >>> 2) - (third >>> 3);
  assign halve_first = (first >>> 1) - (second >>> 3) + (third >>> 4);
  assign halve_sum = second >>> 2;

  // double
  logic signed [47:0] double_first;
  logic signed [47:0] double_second;
  logic signed [47:0] double_third;
  logic signed [47:0] double_sum;

  assign double_first = (first <<< 1) + second;
  assign double_second = sum <<< 2;
  assign double_third = third <<< 3;
  assign double_sum = (sum <<< 2) + (third <<< 3);

  // error bounds on the registered differences
  // each magnitude is formed as the one's complement plus the sign, so the
  // two sums and the threshold meet in one carry chain
  logic [47:0] second_ones;
  logic [47:0] third_ones;
  logic [47:0] sum_ones;
  logic [50:0] bound;
  logic [50:0] bound_doubled;

  assign second_ones = second ^ {48{second[47]}};
  assign third_ones = third ^ {48{third[47]}};
  assign sum_ones = sum ^ {48{sum[47]}};
  assign bound = {3'b000, second_ones} + {3'b000, third_ones} + {50'd0, second[47]} + {50'd0, third[47]};
  assign bound_doubled = {3'b000, sum_ones} + {2'b00, third_ones, 1'b0} + {50'd0, sum[47]} + {49'd0, third[47], 1'b0};
  assign over = bound > {15'd0, tolerance, 20'd0};
  assign double_over = bound_doubled > {17'd0, tolerance, 18'd0};

  // registers
  always_ff @(posedge clk) begin
    if (load_point) begin
      point <= load_point_value;
    end else if (op_step) begin
      point <= step_point;
    end

    if (load_first) begin
      first <= load_first_value;
    end else if (op_step) begin
      first <= step_first;
    end else if (op_halve) begin
      first <= halve_first;
    end else if (op_double) begin
      first <= double_first;
    end

    if (load_second) begin
      second <= load_second_value;
    end else if (op_step) begin
      second <= sum;
    end else if (op_halve) begin
      second <= halve_second;
    end else if (op_double) begin
      second <= double_second;
    end

    if (load_third) begin
      third <= load_third_value;
    end else if (op_halve) begin
      third <= halve_third;
    end else if (op_double) begin
      third <= double_third;
    end

    if (load_sum) begin
      sum <= load_sum_value;
    end else if (op_step || op_fix) begin
      sum <= step_sum;
    end else if (op_halve) begin
      sum <= halve_sum;
    end else if (op_double) begin
      sum <= double_sum;
    end
  end

endmodule

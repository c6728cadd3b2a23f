module pspg_lane_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic        [19:0] multiplier,
  input  logic        [3:0]  digits,
  input  logic signed [19:0] multiplicand,
  input  logic        [19:0] divisor,
  input  logic               divide,
  output logic               done,
  output logic signed [26:0] result
);

  // floor(multiplier * multiplicand / divisor), or the plain product, in
  // sign and magnitude. The multiplier is aligned to its top digit by the
  // caller, so a product takes one cycle per radix-4 digit. The caller
  // guarantees a quotient below 2**19, so the division runs ten cycles of
  // two quotient bits each.

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    DIVIDE,
    FINISH
  } phase_t;

  phase_t             phase;
  logic        [3:0]  count;
  logic        [19:0] digit_source;
  logic        [19:0] magnitude;
  logic        [21:0] magnitude_triple;
  logic        [19:0] divisor_held;
  logic               divide_held;
  logic               negative;
  logic        [39:0] product;
  logic        [20:0] remainder;
  logic        [19:0] quotient;

  // product accumulation
  logic        [19:0] start_magnitude;

  assign start_magnitude = multiplicand[19] ? 20'd0 - multiplicand : multiplicand;

  logic        [21:0] partial;
  logic        [39:0] product_next;

  always_comb begin
    case (digit_source[19:18])
      2'd0: partial = 22'd0;
      2'd1: partial = {2'b00, magnitude};
      2'd2: partial = {1'b0, magnitude, 1'b0};
      default: partial = magnitude_triple;
    endcase
  end

  assign product_next = {product[37:0], 2'b00} + {18'd0, partial};

  // two restoring division steps
  logic        [20:0] trial_first;
  logic        [20:0] trial_first_left;
  logic               take_first;
  logic        [20:0] trial_second;
  logic        [20:0] trial_second_left;
  logic               take_second;

  assign trial_first = {remainder[19:0], product[19]};
  assign take_first = trial_first >= {1'b0, divisor_held};
  assign trial_first_left = take_first ? trial_first - {1'b0, divisor_held} : trial_first;
  assign trial_second = {trial_first_left[19:0], product[18]};
  assign take_second = trial_second >= {1'b0, divisor_held};
  assign trial_second_left = take_second ? trial_second - {1'b0, divisor_held} : trial_second;

  // sign and rounding
  logic        [26:0] floor_negative;

  assign floor_negative = -({7'd0, quotient} + {26'd0, remainder != 21'd0});

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (count == 4'd1) begin
            phase <= divide_held ? DIVIDE : FINISH;
          end
        end
        DIVIDE: begin
          if (count == 4'd1) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        digit_source <= multiplier;
        count <= digits;
        magnitude <= start_magnitude;
        magnitude_triple <= {2'b00, start_magnitude} + {1'b0, start_magnitude, 1'b0};
        negative <= multiplicand[19];
        divisor_held <= divisor;
        divide_held <= divide;
        product <= 40'd0;
      end
      MULTIPLY: begin
        product <= product_next;
        digit_source <= {digit_source[17:0], 2'b00};
        count <= count - 4'd1;
        if (count == 4'd1) begin
          remainder <= {1'b0, product_next[39:20]};
          count <= 4'd10;
        end
      end
      DIVIDE: begin
        remainder <= trial_second_left;
        quotient <= {quotient[17:0], take_first, take_second};
        product <= {product[37:0], 2'b00};
        count <= count - 4'd1;
      end
      default: begin
        if (!divide_held) begin
          result <= negative ? 27'd0 - product[26:0] : product[26:0];
        end else begin
          result <= negative ? floor_negative : {7'd0, quotient};
        end
      end
    endcase
  end

endmodule

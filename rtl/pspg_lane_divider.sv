module pspg_lane_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [18:0] offset,
  input  logic [18:0] magnitude,
  input  logic [18:0] span,
  output logic        done,
  output logic [18:0] quotient_low,
  output logic [16:0] quotient_high,
  output logic        exact
);

  // floor(offset * magnitude / span) for offset <= span, one radix-4 digit
  // of the magnitude a cycle. Multiplying and dividing are interleaved, so
  // the partial remainder stays below span and a digit is 0 to 6.
  // offset and span are read every cycle and must hold until done.
  // The quotient is left as quotient_low + 4 * quotient_high, and exact is
  // valid with done, for the caller to fold into its own addition.

  typedef enum logic [1:0] {
    IDLE,
    DIGITS,
    FINISH
  } phase_t;

  phase_t      phase;
  logic [3:0]  count;
  logic [17:0] digits;
  logic [20:0] offset_triple;
  logic [20:0] span_triple;
  logic [21:0] span_quintuple;
  logic [18:0] remainder;
  logic [20:0] addend;

  // leading digits of the magnitude are skipped
  logic [19:0] padded;
  logic [3:0]  length;
  logic [19:0] aligned;

  assign padded = {1'b0, magnitude};

  always_comb begin
    length = 4'd0;
    for (int i = 0; i < 10; i++) begin
      if (padded[2*i +: 2] != 2'd0) begin
        length = 4'(i + 1);
      end
    end
  end

  assign aligned = padded << {(4'd10 - length), 1'b0};

  // multiple of the offset for a digit, chosen a cycle ahead
  function automatic logic [20:0] offset_multiple(input logic [1:0] value, input logic [18:0] base,
                                                  input logic [20:0] triple);
    case (value)
      2'd0: return 21'd0;
      2'd1: return {2'b00, base};
      2'd2: return {1'b0, base, 1'b0};
      default: return triple;
    endcase
  endfunction

  // digit step
  logic [22:0] partial;
  logic [22:0] multiple [7];
  logic [22:0] difference [7];
  logic [6:0]  at_least;
  logic [2:0]  digit;
  logic [18:0] remainder_next;

  assign partial = {2'b00, remainder, 2'b00} + {2'b00, addend};

  assign multiple[0] = 23'd0;
  assign multiple[1] = {4'd0, span};
  assign multiple[2] = {3'd0, span, 1'b0};
  assign multiple[3] = {2'd0, span_triple};
  assign multiple[4] = {2'd0, span, 2'b00};
  assign multiple[5] = {1'd0, span_quintuple};
  assign multiple[6] = {1'd0, span_triple, 1'b0};

  // each comparison adds three terms in carry-save form before one carry chain
  assign difference[0] = partial;
  for (genvar k = 1; k < 7; k++) begin : g_compare
    logic [22:0] first;
    logic [22:0] second;
    logic [22:0] third;
    logic [22:0] sum;
    logic [21:0] carry;

    assign first = {2'b00, remainder, 2'b00};
    assign second = {2'b00, addend};
    assign third = ~multiple[k];
    assign sum = first ^ second ^ third;
    assign carry = (first[21:0] & second[21:0]) | (first[21:0] & third[21:0]) | (second[21:0] & third[21:0]);
    assign difference[k] = sum + {carry, 1'b1};
  end

  always_comb begin
    at_least[0] = 1'b1;
    for (int k = 1; k < 7; k++) begin
      at_least[k] = !difference[k][22];
    end
  end

  always_comb begin
    digit = 3'd0;
    remainder_next = '0;
    for (int k = 0; k < 7; k++) begin
      if (at_least[k] && (k == 6 || !at_least[(k + 1) % 7])) begin
        digit = 3'(k);
        remainder_next = difference[k][18:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= (length == 4'd0) ? FINISH : DIGITS;
          end
        end
        DIGITS: begin
          if (count == 4'd1) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  logic [20:0] start_triple;

  assign start_triple = {2'b00, offset} + {1'b0, offset, 1'b0};

  assign exact = remainder == 19'd0;

  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        count <= length;
        digits <= aligned[17:0];
        offset_triple <= start_triple;
        addend <= offset_multiple(aligned[19:18], offset, start_triple);
        span_triple <= {2'b00, span} + {1'b0, span, 1'b0};
        span_quintuple <= {3'b000, span} + {1'b0, span, 2'b00};
        remainder <= '0;
        quotient_low <= '0;
        quotient_high <= '0;
      end
      DIGITS: begin
        count <= count - 4'd1;
        digits <= {digits[15:0], 2'b00};
        addend <= offset_multiple(digits[17:16], offset, offset_triple);
        remainder <= remainder_next;
        quotient_low <= {quotient_low[16:0], digit[1:0]};
        quotient_high <= {quotient_high[14:0], 1'b0, digit[2]};
      end
      default: begin
      end
    endcase
  end

endmodule

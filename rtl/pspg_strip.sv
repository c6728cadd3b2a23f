module pspg_strip (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic        sweep_valid,
  output logic        sweep_ready,
  input  logic [1:0]  sweep_edge_valid,
  input  logic [18:0] sweep_x_top0,
  input  logic [18:0] sweep_x_bot0,
  input  logic        sweep_dir0,
  input  logic [7:0]  sweep_tag0,
  input  logic [18:0] sweep_x_top1,
  input  logic [18:0] sweep_x_bot1,
  input  logic        sweep_dir1,
  input  logic [7:0]  sweep_tag1,
  input  logic        sweep_band_start,
  input  logic [23:0] sweep_band,
  input  logic        sweep_stripe_end,

  output logic        strip_valid,
  input  logic        strip_ready,
  output logic [18:0] strip_xl_top,
  output logic [18:0] strip_xl_bot,
  output logic [18:0] strip_xr_top,
  output logic [18:0] strip_xr_bot,
  output logic [7:0]  strip_tag,
  output logic        strip_band_start,
  output logic [23:0] strip_band,
  output logic        strip_stripe_end,
  output logic        strip_counted
);

  typedef struct packed {
    logic [18:0] x_top;
    logic [18:0] x_bot;
    logic        dir;
    logic [7:0]  tag;
  } side_t;

  typedef struct packed {
    logic [1:0]  side_valid;
    side_t       first;
    side_t       second;
    logic        band_start;
    logic [23:0] band;
    logic        stripe_end;
  } beat_t;

  logic clear;

  assign clear = rst | flush;

  // input buffer
  // two entries keep sweep_ready off the merger's ready path, and sweep_ready is a flop of its own
  // because it enters the manager's merge decision. the head always sits in entry 0.
  beat_t      buffer [2];
  beat_t      incoming;
  beat_t      head;
  logic [1:0] filled;
  logic [1:0] filled_next;
  logic       push;
  logic       pop;

  assign incoming.side_valid = sweep_edge_valid;
  assign incoming.first.x_top = sweep_x_top0;
  assign incoming.first.x_bot = sweep_x_bot0;
  assign incoming.first.dir = sweep_dir0;
  assign incoming.first.tag = sweep_tag0;
  assign incoming.second.x_top = sweep_x_top1;
  assign incoming.second.x_bot = sweep_x_bot1;
  assign incoming.second.dir = sweep_dir1;
  assign incoming.second.tag = sweep_tag1;
  assign incoming.band_start = sweep_band_start;
  assign incoming.band = sweep_band;
  assign incoming.stripe_end = sweep_stripe_end;

  assign filled_next = filled + 2'(push) - 2'(pop);
  assign push = sweep_valid & sweep_ready;
  assign head = buffer[0];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (push & (2'(slot) == filled - 2'(pop))) begin
        buffer[slot] <= incoming;
      end else if (pop & (slot == 0)) begin
        buffer[slot] <= buffer[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      filled <= '0;
      sweep_ready <= 1'b1;
    end else begin
      filled <= filled_next;
      sweep_ready <= filled_next != 2'd2;
    end
  end

  // winding count
  // every side moves the count by one, so a strip opens exactly where the count leaves 0. the
  // zero tests compare the count before the beat with small constants, to keep adders off the
  // path to the output register.
  logic signed [10:0] winding;
  logic signed [10:0] first_step;
  logic signed [10:0] second_step;
  logic signed [10:0] after_second;
  logic [18:0]        open_x_top;
  logic [18:0]        open_x_bot;
  logic [7:0]         open_tag;

  assign first_step = head.first.dir ? 11'sd1 : -11'sd1;
  assign second_step = head.second.dir ? 11'sd1 : -11'sd1;
  assign after_second = winding
                      + (head.side_valid[0] ? first_step : 11'sd0)
                      + (head.side_valid[1] ? second_step : 11'sd0);

  logic winding_zero;
  logic first_zero;
  logic both_zero;
  logic second_zero;

  assign winding_zero = winding == 11'sd0;
  assign first_zero = winding == -first_step;
  assign both_zero = winding == -(first_step + second_step);
  assign second_zero = winding == -second_step;

  logic after_first_zero;
  logic after_second_zero;

  assign after_first_zero = head.side_valid[0] ? first_zero : winding_zero;
  assign after_second_zero = head.side_valid[0] ? (head.side_valid[1] ? both_zero : first_zero)
                                                : (head.side_valid[1] ? second_zero : winding_zero);

  logic first_opens;
  logic first_closes;
  logic second_opens;
  logic second_closes;

  assign first_opens = head.side_valid[0] & winding_zero;
  assign first_closes = head.side_valid[0] & !winding_zero & after_first_zero;
  assign second_opens = head.side_valid[1] & after_first_zero;
  assign second_closes = head.side_valid[1] & !after_first_zero & after_second_zero;

  // strip of this beat
  logic        left_from_first;
  logic [18:0] left_x_top;
  logic [18:0] left_x_bot;
  logic [7:0]  left_tag;
  logic [18:0] right_x_top;
  logic [18:0] right_x_bot;
  logic  marker;
  logic  empty_strip;
  logic  send_strip;
  logic  needs_output;
  logic  output_free;

  assign left_from_first = second_closes & first_opens;
  assign left_x_top = left_from_first ? head.first.x_top : open_x_top;
  assign left_x_bot = left_from_first ? head.first.x_bot : open_x_bot;
  assign left_tag = left_from_first ? head.first.tag : open_tag;
  assign right_x_top = first_closes ? head.first.x_top : head.second.x_top;
  assign right_x_bot = first_closes ? head.first.x_bot : head.second.x_bot;
  assign marker = head.band_start | head.stripe_end;
  // crossed bottom and empty strip, tested for every pair of sides that can form a strip. a side that
  // ends inside the band keeps its end x down to the bottom, where a shallow partner can pass it, so a
  // crossed bottom closes to a point at the right side's x_bot
  logic open_first_crossed;
  logic open_second_crossed;
  logic first_second_crossed;
  logic open_first_equal;
  logic open_second_equal;
  logic first_second_equal;
  logic crossed;

  assign open_first_crossed = open_x_bot >= head.first.x_bot;
  assign open_second_crossed = open_x_bot >= head.second.x_bot;
  assign first_second_crossed = head.first.x_bot >= head.second.x_bot;
  assign open_first_equal = (open_x_top == head.first.x_top) & open_first_crossed;
  assign open_second_equal = (open_x_top == head.second.x_top) & open_second_crossed;
  assign first_second_equal = (head.first.x_top == head.second.x_top) & first_second_crossed;
  assign crossed = first_closes ? open_first_crossed
                                : (left_from_first ? first_second_crossed : open_second_crossed);
  assign empty_strip = first_closes ? open_first_equal
                                    : (left_from_first ? first_second_equal : open_second_equal);
  assign send_strip = !marker & (first_closes | second_closes) & !empty_strip;
  assign needs_output = marker | send_strip;
  assign output_free = !strip_valid | strip_ready;
  assign pop = (filled != 2'd0) & (output_free | !needs_output);

  always_ff @(posedge clk) begin
    if (clear) begin
      winding <= '0;
      open_x_top <= '0;
      open_x_bot <= '0;
      open_tag <= '0;
    end else if (pop) begin
      if (marker) begin
        winding <= '0;
      end else begin
        winding <= after_second;
      end
      if (!marker & second_opens) begin
        open_x_top <= head.second.x_top;
        open_x_bot <= head.second.x_bot;
        open_tag <= head.second.tag;
      end else if (!marker & first_opens) begin
        open_x_top <= head.first.x_top;
        open_x_bot <= head.first.x_bot;
        open_tag <= head.first.tag;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (clear) begin
      strip_valid <= 1'b0;
    end else if (output_free) begin
      strip_valid <= pop & needs_output;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free & pop & needs_output) begin
      strip_xl_top <= left_x_top;
      strip_xl_bot <= crossed ? right_x_bot : left_x_bot;
      strip_xr_top <= right_x_top;
      strip_xr_bot <= right_x_bot;
      strip_tag <= left_tag;
      strip_band_start <= head.band_start;
      strip_band <= head.band;
      strip_stripe_end <= head.stripe_end & !head.band_start;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      strip_counted <= 1'b0;
    end else begin
      strip_counted <= strip_valid & strip_ready & !strip_band_start & !strip_stripe_end;
    end
  end

endmodule

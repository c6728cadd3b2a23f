module pspg_lane #(
  parameter int LANES = 6,
  parameter int LANE_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         scan_en,
  input  logic [15:0]  set_tolerance,
  input  logic [2:0]   set_band_h,
  input  logic [27:0]  set_origin_x,
  input  logic [255:0] record_data,
  input  logic         record_valid,
  output logic         slot_freed,
  input  logic [23:0]  collect_band,
  input  logic         collect_valid,
  output logic         opening_credit_request,
  input  logic         opening_credit_grant,
  output logic         opening_valid,
  output logic [63:0]  opening_entry,
  output logic         opening_busy,
  input  logic         request_valid,
  input  logic [4:0]   request_slot,
  input  logic [9:0]   request_position,
  output logic         request_ready,
  output logic         continuation_valid,
  output logic [9:0]   continuation_position,
  output logic [63:0]  continuation_entry,
  input  logic         continuation_taken,
  output logic         idle
);

  typedef enum logic [4:0] {
    S_IDLE,
    S_FETCH,
    S_FETCH_CAPTURE,
    S_OPEN,
    S_LOAD,
    S_SETUP,
    S_RESTORE_A,
    S_CAPTURE_A,
    S_RESTORE_B,
    S_CAPTURE_B,
    S_FIX,
    S_SEEK,
    S_SAMPLE,
    S_RUN_STEP,
    S_RUN_ADVANCE,
    S_CHORD,
    S_EMIT,
    S_DEAD,
    S_PARK_A,
    S_PARK_B,
    S_FOLLOW,
    S_FINISH
  } state_t;

  logic clear;
  logic gated_clk;
  logic clock_enable;

  assign clear = rst | flush;

  // input register
  logic         record_valid_q;
  logic [233:0] record_q;

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      record_valid_q <= 1'b0;
    end else begin
      record_valid_q <= record_valid;
    end
    if (record_valid) begin
      record_q <= record_data[233:0];
    end
  end

  // free slots
  logic [31:0] free_mask;
  logic [4:0]  alloc_slot;
  logic        free_valid;
  logic [4:0]  free_slot;

  always_comb begin
    alloc_slot = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (free_mask[i]) begin
        alloc_slot = 5'(i);
      end
    end
  end

  // queued heads in arrival order
  logic [4:0] head_fifo [32];
  logic [4:0] head_read;
  logic [4:0] head_write;
  logic [5:0] head_count;
  logic       head_known;
  logic [27:0] head_y0;
  logic [4:0] head_slot;
  logic       head_push;
  logic       head_pop;
  logic [33:0] collect_top;
  logic       head_due;
  logic       head_ready;

  assign head_slot = head_fifo[head_read];
  assign collect_top = {10'd0, collect_band} << (set_band_h + 3'd4);
  assign head_due = collect_valid && ({6'd0, head_y0} <= collect_top);
  assign head_ready = (head_count != 6'd0) && head_known && head_due;

  // chain links
  logic        chain_pending;
  logic [4:0]  chain_tail;
  logic [31:0] link_valid;
  logic [4:0]  link_slot [32];

  // continuation requests
  logic [4:0] queue_slot [8];
  logic [9:0] queue_position [8];
  logic [2:0] queue_read;
  logic [2:0] queue_write;
  logic [3:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  assign request_ready = queue_count != 4'd8;
  assign queue_push = request_valid && request_ready;

  // job state
  state_t      state;
  logic        job_open;
  logic        following;
  logic        phase_first;
  logic        credit_held;
  logic [4:0]  job_slot;
  logic [9:0]  job_position;

  // record being flattened
  logic [27:0] record_y0;
  logic [16:0] record_height;
  logic        record_chain;
  logic        record_dir;
  logic [7:0]  record_tag;
  logic [3:0]  level;
  logic [8:0]  index;

  // edge state, y relative to 4 * record_y0, in qu
  logic        [18:0] segment_x;
  logic signed [21:0] segment_y;
  logic        [18:0] start_x;
  logic signed [21:0] boundary;
  logic        [5:0]  edge_count;
  logic        [19:0] edge_step;
  logic        [18:0] next_x;

  // outputs
  logic        continuation_valid_q;
  logic [9:0]  continuation_position_q;
  logic [63:0] continuation_entry_q;
  logic        opening_valid_q;
  logic [63:0] opening_entry_q;
  logic        slot_freed_q;

  assign continuation_valid = continuation_valid_q;
  assign continuation_position = continuation_position_q;
  assign continuation_entry = continuation_entry_q;
  assign opening_valid = opening_valid_q;
  assign opening_entry = opening_entry_q;
  assign slot_freed = slot_freed_q;

  // memory
  logic         sram_enable;
  logic         sram_write;
  logic [5:0]   sram_address;
  logic [255:0] sram_write_data;
  logic [255:0] sram_read_data;
  logic         lane_read;
  logic         lane_write;
  logic [5:0]   lane_address;
  logic [255:0] row_a;
  logic [255:0] row_b;

  pspg_sram_64x256 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // forward differences
  logic               op_step;
  logic               op_halve;
  logic               op_double;
  logic               op_fix;
  logic               load_record;
  logic               load_setup;
  logic               load_row_a;
  logic               load_row_b;
  logic signed [47:0] x_point;
  logic signed [47:0] x_first;
  logic signed [47:0] x_second;
  logic signed [47:0] x_third;
  logic signed [47:0] y_point;
  logic signed [47:0] y_first;
  logic signed [47:0] y_second;
  logic signed [47:0] y_third;
  logic               x_over;
  logic               y_over;
  logic               x_double_over;
  logic               y_double_over;

  // record fields as read
  logic [27:0] read_x0;
  logic [27:0] read_y0;
  logic [27:0] read_x1;
  logic [27:0] read_y1;
  logic [27:0] read_x2;
  logic [27:0] read_y2;
  logic [27:0] read_x3;
  logic [27:0] read_y3;

  assign read_x0 = sram_read_data[27:0];
  assign read_y0 = sram_read_data[55:28];
  assign read_x1 = sram_read_data[83:56];
  assign read_y1 = sram_read_data[111:84];
  assign read_x2 = sram_read_data[139:112];
  assign read_y2 = sram_read_data[167:140];
  assign read_x3 = sram_read_data[195:168];
  assign read_y3 = sram_read_data[223:196];

  // setup, first cycle: plain differences of the control points
  logic [27:0] origin_offset;
  logic [27:0] x_span;
  logic [27:0] x_inner;
  logic [27:0] x_outer;
  logic [27:0] y_span;
  logic [27:0] y_inner;
  logic [27:0] y_outer;

  assign origin_offset = read_x0 - set_origin_x;
  assign x_span = read_x3 - read_x0;
  assign x_inner = read_x1 - read_x2;
  assign x_outer = read_x3 - read_x2;
  assign y_span = read_y3 - read_y0;
  assign y_inner = read_y1 - read_y2;
  assign y_outer = read_y3 - read_y2;

  // setup, second cycle: d2 = 6 (e12 + e32), d3 = 6 (e30 + 3 e12), d2 + d3 = 6 (4 e12 + e30 + e32)
  logic signed [23:0] x_setup_second;
  logic signed [23:0] x_setup_third;
  logic signed [23:0] x_setup_sum;
  logic signed [23:0] y_setup_second;
  logic signed [23:0] y_setup_third;
  logic signed [23:0] y_setup_sum;

  function automatic logic signed [23:0] times_six(input logic signed [23:0] value);
    return (value <<< 2) + (value <<< 1);
  endfunction

  always_comb begin
    logic signed [23:0] inner;
    logic signed [23:0] outer;
    logic signed [23:0] span;
    inner = x_second[23:0];
    outer = x_third[23:0];
    span = x_first[47:24];
    x_setup_second = times_six(inner + outer);
    x_setup_third = times_six(span + inner + (inner <<< 1));
    x_setup_sum = times_six((inner <<< 2) + span + outer);
    inner = y_second[23:0];
    outer = y_third[23:0];
    span = y_first[47:24];
    y_setup_second = times_six(inner + outer);
    y_setup_third = times_six(span + inner + (inner <<< 1));
    y_setup_sum = times_six((inner <<< 2) + span + outer);
  end

  // axis load values
  logic signed [47:0] x_load_point;
  logic signed [47:0] x_load_first;
  logic signed [47:0] x_load_second;
  logic signed [47:0] x_load_third;
  logic signed [47:0] x_load_sum;
  logic signed [47:0] y_load_point;
  logic signed [47:0] y_load_first;
  logic signed [47:0] y_load_second;
  logic signed [47:0] y_load_third;
  logic signed [47:0] y_load_sum;

  always_comb begin
    x_load_point = {origin_offset[23:0], 24'd0};
    x_load_first = {x_span[23:0], 24'd0};
    x_load_second = {{24{x_inner[23]}}, x_inner[23:0]};
    x_load_third = {{24{x_outer[23]}}, x_outer[23:0]};
    x_load_sum = {x_setup_sum, 24'd0};
    y_load_point = 48'd0;
    y_load_first = {y_span[23:0], 24'd0};
    y_load_second = {{24{y_inner[23]}}, y_inner[23:0]};
    y_load_third = {{24{y_outer[23]}}, y_outer[23:0]};
    y_load_sum = {y_setup_sum, 24'd0};
    if (load_setup) begin
      x_load_second = {x_setup_second, 24'd0};
      x_load_third = {x_setup_third, 24'd0};
      y_load_second = {y_setup_second, 24'd0};
      y_load_third = {y_setup_third, 24'd0};
    end
    if (load_row_a) begin
      x_load_second = sram_read_data[47:0];
      y_load_second = sram_read_data[95:48];
      x_load_third = sram_read_data[143:96];
      y_load_third = sram_read_data[191:144];
      x_load_first = {{6{sram_read_data[233]}}, sram_read_data[233:192]};
      x_load_sum = sram_read_data[47:0];
      y_load_sum = sram_read_data[95:48];
    end
    if (load_row_b) begin
      y_load_first = {{6{sram_read_data[41]}}, sram_read_data[41:0]};
      x_load_point = {7'd0, sram_read_data[82:42]};
      y_load_point = {7'd0, sram_read_data[123:83]};
    end
  end

  pspg_lane_axis u_axis_x (
    .clk(gated_clk),
    .op_step(op_step),
    .op_halve(op_halve),
    .op_double(op_double),
    .op_fix(op_fix),
    .load_point(load_record || load_row_b),
    .load_first(load_record || load_row_a),
    .load_second(load_record || load_setup || load_row_a),
    .load_third(load_record || load_setup || load_row_a),
    .load_sum(load_setup || load_row_a),
    .load_point_value(x_load_point),
    .load_first_value(x_load_first),
    .load_second_value(x_load_second),
    .load_third_value(x_load_third),
    .load_sum_value(x_load_sum),
    .tolerance(set_tolerance),
    .point(x_point),
    .first(x_first),
    .second(x_second),
    .third(x_third),
    .over(x_over),
    .double_over(x_double_over)
  );

  pspg_lane_axis u_axis_y (
    .clk(gated_clk),
    .op_step(op_step),
    .op_halve(op_halve),
    .op_double(op_double),
    .op_fix(op_fix),
    .load_point(load_record || load_row_b),
    .load_first(load_record || load_row_b),
    .load_second(load_record || load_setup || load_row_a),
    .load_third(load_record || load_setup || load_row_a),
    .load_sum(load_setup || load_row_a),
    .load_point_value(y_load_point),
    .load_first_value(y_load_first),
    .load_second_value(y_load_second),
    .load_third_value(y_load_third),
    .load_sum_value(y_load_sum),
    .tolerance(set_tolerance),
    .point(y_point),
    .first(y_first),
    .second(y_second),
    .third(y_third),
    .over(y_over),
    .double_over(y_double_over)
  );

  // current point in qu and the step decision
  logic        [18:0] current_x;
  logic        [18:0] current_y;
  logic        [12:0] band_quarters;
  logic signed [21:0] target;
  logic               reached;
  logic               record_done;
  logic               may_halve;
  logic               may_double;
  logic               seeking;

  assign current_x = x_point[40:22];
  assign current_y = y_point[40:22];
  assign band_quarters = 13'd64 << set_band_h;
  assign target = phase_first ? boundary : boundary + $signed({9'd0, band_quarters});
  assign reached = $signed({3'd0, current_y}) >= target;
  assign record_done = index == (9'd1 << level);
  assign may_halve = (x_over || y_over) && (level < 4'd8);
  assign may_double = (level != 4'd0) && !index[0] && !x_double_over && !y_double_over;
  assign seeking = (state == S_SEEK) && !reached && !record_done;
  assign op_halve = seeking && may_halve;
  assign op_double = seeking && !may_halve && may_double;
  assign op_step = seeking && !may_halve && !may_double;
  assign op_fix = state == S_FIX;

  // segment geometry for the divider
  logic signed [19:0] delta_x;
  logic        [19:0] delta_y;
  logic               run;
  logic        [21:0] run_span;
  logic        [21:0] run_bands;
  logic        [5:0]  run_count;
  logic signed [21:0] sample_offset;

  assign delta_x = $signed({1'b0, current_x}) - $signed({1'b0, segment_x});
  assign delta_y = 20'($signed({3'd0, current_y}) - segment_y);
  assign run = segment_y <= boundary;
  assign run_span = 22'($signed({3'd0, current_y}) - boundary);
  assign run_bands = run_span >> (set_band_h + 3'd6);
  assign run_count = (run_bands > 22'd63) ? 6'd63 : run_bands[5:0];
  assign sample_offset = target - segment_y;

  // divider
  logic               divider_start;
  logic        [19:0] divider_multiplier;
  logic        [3:0]  divider_digits;
  logic signed [19:0] divider_multiplicand;
  logic        [19:0] divider_divisor;
  logic               divider_divide;
  logic               divider_done;
  logic signed [26:0] divider_result;

  pspg_lane_divider u_divider (
    .clk(gated_clk),
    .rst(clear),
    .start(divider_start),
    .multiplier(divider_multiplier),
    .digits(divider_digits),
    .multiplicand(divider_multiplicand),
    .divisor(divider_divisor),
    .divide(divider_divide),
    .done(divider_done),
    .result(divider_result)
  );

  always_comb begin
    divider_start = 1'b0;
    divider_multiplier = sample_offset[19:0];
    divider_digits = 4'd10;
    divider_multiplicand = delta_x;
    divider_divisor = delta_y;
    divider_divide = 1'b1;
    if (state == S_SEEK && reached) begin
      if (phase_first) begin
        divider_start = !(boundary <= segment_y);
      end else begin
        divider_start = 1'b1;
        if (run) begin
          divider_multiplier = {1'b0, band_quarters, 6'd0};
          divider_digits = 4'd7;
        end
      end
    end
    if (state == S_RUN_STEP) begin
      divider_start = divider_done;
      divider_multiplier = {run_count_held, 14'd0};
      divider_digits = 4'd3;
      divider_multiplicand = divider_result[19:0];
      divider_divide = 1'b0;
    end
  end

  logic [5:0] run_count_held;

  assign run_count_held = edge_count;

  // edge entry
  logic signed [22:0] more_limit;
  logic               more;
  logic [63:0]        edge_entry;
  logic [63:0]        dead_entry;
  logic [2:0]         lane_number;

  assign lane_number = 3'(LANE_INDEX);
  assign more_limit = 23'(boundary) + $signed({4'd0, 13'({7'd0, edge_count} + 13'd1) << (set_band_h + 3'd6), 6'd0} >>> 6);
  assign more = record_chain || ($signed({4'd0, record_height, 2'b00}) >= more_limit);
  assign edge_entry = {1'b0, job_slot, lane_number, record_tag, record_dir, more, edge_count, edge_step, start_x};
  assign dead_entry = {1'b0, job_slot, lane_number, record_tag, record_dir, 1'b0, 6'd0, 20'd0, start_x};

  // parked state
  assign row_a = {3'd0, record_tag, record_chain, record_dir, index, x_first[41:0], y_third, x_third, y_second, x_second};
  assign row_b = {7'd0, level, boundary[18:0], segment_y[18:0], start_x, segment_x, record_height, record_y0,
                  y_point[40:0], x_point[40:0], y_first[41:0]};

  // memory access
  always_comb begin
    lane_read = 1'b0;
    lane_write = 1'b0;
    lane_address = {job_slot, 1'b0};
    load_record = 1'b0;
    load_setup = 1'b0;
    load_row_a = 1'b0;
    load_row_b = 1'b0;
    case (state)
      S_FETCH: begin
        lane_read = 1'b1;
        lane_address = {head_slot, 1'b0};
      end
      S_OPEN: begin
        lane_read = 1'b1;
        lane_address = {head_slot, 1'b0};
      end
      S_FOLLOW: begin
        lane_read = link_valid[job_slot];
        lane_address = {link_slot[job_slot], 1'b0};
      end
      S_RESTORE_A: begin
        lane_read = 1'b1;
      end
      S_CAPTURE_A: begin
        lane_read = 1'b1;
        lane_address = {job_slot, 1'b1};
        load_row_a = 1'b1;
      end
      S_RESTORE_B: begin
        lane_read = 1'b1;
        lane_address = {job_slot, 1'b1};
      end
      S_CAPTURE_B: begin
        load_row_b = 1'b1;
      end
      S_LOAD: begin
        load_record = 1'b1;
      end
      S_SETUP: begin
        load_setup = 1'b1;
      end
      S_PARK_A: begin
        lane_write = 1'b1;
      end
      S_PARK_B: begin
        lane_write = 1'b1;
        lane_address = {job_slot, 1'b1};
      end
      default: begin
      end
    endcase
    if (record_valid_q) begin
      lane_read = 1'b0;
      lane_write = 1'b0;
    end
  end

  // ingest writes win the port; the lane retries its access in a later cycle
  assign sram_enable = record_valid_q || lane_read || lane_write;
  assign sram_write = record_valid_q || lane_write;
  assign sram_address = record_valid_q ? {alloc_slot, 1'b0} : lane_address;
  assign sram_write_data = record_valid_q ? {22'd0, record_q} : ((state == S_PARK_B) ? row_b : row_a);

  // slot release
  always_comb begin
    free_valid = 1'b0;
    free_slot = job_slot;
    if (state == S_FOLLOW && lane_read) begin
      free_valid = 1'b1;
      free_slot = link_slot[job_slot];
    end
    if (state == S_EMIT && !more) begin
      free_valid = 1'b1;
    end
    if (state == S_DEAD) begin
      free_valid = 1'b1;
    end
  end

  assign head_push = record_valid_q && !chain_pending;
  assign head_pop = state == S_OPEN && lane_read;
  assign queue_pop = state == S_IDLE && queue_count != 4'd0 && !continuation_valid_q;

  // slots, heads, links and requests
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      free_mask <= '1;
      head_read <= 5'd0;
      head_write <= 5'd0;
      head_count <= 6'd0;
      head_known <= 1'b0;
      chain_pending <= 1'b0;
      chain_tail <= 5'd0;
      link_valid <= '0;
      queue_read <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
      credit_held <= 1'b0;
      slot_freed_q <= 1'b0;
    end else begin
      slot_freed_q <= free_valid;
      if (free_valid) begin
        free_mask[free_slot] <= 1'b1;
      end

      if (record_valid_q) begin
        free_mask[alloc_slot] <= 1'b0;
        chain_pending <= record_q[233];
        chain_tail <= alloc_slot;
        if (chain_pending) begin
          link_valid[chain_tail] <= 1'b1;
          link_slot[chain_tail] <= alloc_slot;
        end
      end

      if (head_push) begin
        head_fifo[head_write] <= alloc_slot;
        head_write <= head_write + 5'd1;
        if (head_count == 6'd0) begin
          head_known <= 1'b1;
          head_y0 <= record_q[55:28];
        end
      end
      if (head_pop) begin
        head_read <= head_read + 5'd1;
        head_known <= 1'b0;
      end
      if (state == S_FETCH_CAPTURE) begin
        head_known <= 1'b1;
        head_y0 <= read_y0;
      end
      head_count <= head_count + {5'd0, head_push} - {5'd0, head_pop};

      // the side takes over the link of the record that it loads
      if (state == S_FOLLOW && lane_read) begin
        link_valid[job_slot] <= link_valid[link_slot[job_slot]];
        link_slot[job_slot] <= link_slot[link_slot[job_slot]];
        link_valid[link_slot[job_slot]] <= 1'b0;
        if (chain_pending && chain_tail == link_slot[job_slot]) begin
          chain_tail <= job_slot;
        end
      end

      if (queue_push) begin
        queue_slot[queue_write] <= request_slot;
        queue_position[queue_write] <= request_position;
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};

      if (opening_credit_grant && opening_credit_request) begin
        credit_held <= 1'b1;
      end
      if (head_pop) begin
        credit_held <= 1'b0;
      end
    end
  end

  assign opening_credit_request = head_ready && !credit_held;

  // job sequence
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      state <= S_IDLE;
      job_open <= 1'b0;
      following <= 1'b0;
      phase_first <= 1'b0;
      continuation_valid_q <= 1'b0;
      opening_valid_q <= 1'b0;
    end else begin
      opening_valid_q <= 1'b0;
      if (continuation_taken) begin
        continuation_valid_q <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (queue_count != 4'd0) begin
            if (!continuation_valid_q) begin
              job_slot <= queue_slot[queue_read];
              job_position <= queue_position[queue_read];
              job_open <= 1'b0;
              state <= S_RESTORE_A;
            end
          end else if (credit_held && head_ready) begin
            state <= S_OPEN;
          end else if (head_count != 6'd0 && !head_known) begin
            state <= S_FETCH;
          end
        end
        S_FETCH: begin
          if (lane_read) begin
            state <= S_FETCH_CAPTURE;
          end
        end
        S_FETCH_CAPTURE: begin
          state <= S_IDLE;
        end
        S_OPEN: begin
          if (lane_read) begin
            job_slot <= head_slot;
            job_open <= 1'b1;
            following <= 1'b0;
            state <= S_LOAD;
          end
        end
        S_LOAD: begin
          state <= S_SETUP;
        end
        S_SETUP: begin
          state <= S_SEEK;
        end
        S_RESTORE_A: begin
          if (lane_read) begin
            state <= S_CAPTURE_A;
          end
        end
        S_CAPTURE_A: begin
          state <= lane_read ? S_CAPTURE_B : S_RESTORE_B;
        end
        S_RESTORE_B: begin
          if (lane_read) begin
            state <= S_CAPTURE_B;
          end
        end
        S_CAPTURE_B: begin
          phase_first <= 1'b0;
          state <= S_FIX;
        end
        S_FIX: begin
          state <= S_SEEK;
        end
        S_SEEK: begin
          if (reached) begin
            if (phase_first) begin
              if (boundary <= segment_y) begin
                phase_first <= 1'b0;
              end else begin
                state <= S_SAMPLE;
              end
            end else begin
              state <= run ? S_RUN_STEP : S_CHORD;
            end
          end else if (record_done) begin
            state <= record_chain ? S_FOLLOW : S_DEAD;
          end
        end
        S_SAMPLE: begin
          if (divider_done) begin
            phase_first <= 1'b0;
            state <= S_SEEK;
          end
        end
        S_RUN_STEP: begin
          if (divider_done) begin
            state <= S_RUN_ADVANCE;
          end
        end
        S_RUN_ADVANCE: begin
          if (divider_done) begin
            state <= S_EMIT;
          end
        end
        S_CHORD: begin
          if (divider_done) begin
            state <= S_EMIT;
          end
        end
        S_EMIT: begin
          if (job_open) begin
            opening_valid_q <= 1'b1;
            opening_entry_q <= edge_entry;
          end else begin
            continuation_valid_q <= 1'b1;
            continuation_position_q <= job_position;
            continuation_entry_q <= edge_entry;
          end
          state <= more ? S_PARK_A : S_FINISH;
        end
        S_DEAD: begin
          if (job_open) begin
            opening_valid_q <= 1'b1;
            opening_entry_q <= dead_entry;
          end else begin
            continuation_valid_q <= 1'b1;
            continuation_position_q <= job_position;
            continuation_entry_q <= dead_entry;
          end
          state <= S_FINISH;
        end
        S_PARK_A: begin
          if (lane_write) begin
            state <= S_PARK_B;
          end
        end
        S_PARK_B: begin
          if (lane_write) begin
            state <= S_FINISH;
          end
        end
        S_FOLLOW: begin
          if (lane_read) begin
            following <= 1'b1;
            state <= S_LOAD;
          end
        end
        default: begin
          job_open <= 1'b0;
          state <= S_IDLE;
        end
      endcase
    end
  end

  // flattening and edge registers
  always_ff @(posedge gated_clk) begin
    case (state)
      S_LOAD: begin
        record_y0 <= read_y0;
        record_height <= y_span[16:0];
        record_chain <= sram_read_data[233];
        record_dir <= sram_read_data[224];
        record_tag <= sram_read_data[232:225];
        level <= 4'd0;
        index <= 9'd0;
        if (!following) begin
          segment_x <= {origin_offset[16:0], 2'b00};
          segment_y <= 22'd0;
          boundary <= {10'd0, 10'(~read_y0[9:0] + 10'd1) & 10'(~(10'h3ff << (set_band_h + 3'd4))), 2'b00};
          phase_first <= 1'b1;
        end
      end
      S_CAPTURE_A: begin
        index <= sram_read_data[242:234];
        record_dir <= sram_read_data[243];
        record_chain <= sram_read_data[244];
        record_tag <= sram_read_data[252:245];
      end
      S_CAPTURE_B: begin
        record_y0 <= sram_read_data[151:124];
        record_height <= sram_read_data[168:152];
        segment_x <= sram_read_data[187:169];
        start_x <= sram_read_data[206:188];
        segment_y <= {3'd0, sram_read_data[225:207]};
        boundary <= {3'd0, sram_read_data[244:226]};
        level <= sram_read_data[248:245];
      end
      S_SEEK: begin
        if (op_step) begin
          segment_x <= current_x;
          segment_y <= {3'd0, current_y};
          index <= index + 9'd1;
        end
        if (op_halve) begin
          level <= level + 4'd1;
          index <= index << 1;
        end
        if (op_double) begin
          level <= level - 4'd1;
          index <= index >> 1;
        end
        if (reached && phase_first && boundary <= segment_y) begin
          start_x <= segment_x;
        end
        if (reached && !phase_first && run) begin
          edge_count <= run_count;
        end
      end
      S_SAMPLE: begin
        if (divider_done) begin
          start_x <= segment_x + divider_result[18:0];
        end
      end
      S_RUN_STEP: begin
        if (divider_done) begin
          edge_step <= divider_result[19:0];
        end
      end
      S_RUN_ADVANCE: begin
        if (divider_done) begin
          next_x <= start_x + divider_result[18:0];
        end
      end
      S_CHORD: begin
        if (divider_done) begin
          edge_count <= 6'd1;
          edge_step <= {1'b0, segment_x + divider_result[18:0]} - {1'b0, start_x};
          next_x <= segment_x + divider_result[18:0];
        end
      end
      S_EMIT: begin
        boundary <= boundary + $signed({3'd0, 19'({13'd0, edge_count} << (set_band_h + 3'd6))});
        start_x <= next_x;
      end
      S_FOLLOW: begin
        if (lane_read) begin
          segment_y <= segment_y - $signed({3'd0, record_height, 2'b00});
          boundary <= boundary - $signed({3'd0, record_height, 2'b00});
        end
      end
      default: begin
      end
    endcase
  end

  // status
  logic opening_active;
  logic head_waiting;
  logic stalled_on_chain;

  assign opening_active = job_open || state == S_OPEN;
  assign head_waiting = (head_count != 6'd0) && (!head_known || head_due);
  assign stalled_on_chain = state == S_FOLLOW && !link_valid[job_slot];
  assign opening_busy = opening_active || head_waiting || (record_valid_q && !chain_pending);

  // a lane that waits for the next record of a chain cannot go on by itself,
  // so it reports idle and leaves the decision to the ingest
  assign idle = stalled_on_chain ||
                (state == S_IDLE && queue_count == 4'd0 && !continuation_valid_q && !record_valid_q && !head_waiting);

  // clock gate
  assign clock_enable = clear || record_valid || record_valid_q || request_valid || opening_credit_grant ||
                        state != S_IDLE || queue_count != 4'd0 || head_count != 6'd0 ||
                        continuation_valid_q || opening_valid_q || slot_freed_q;

  pspg_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

endmodule

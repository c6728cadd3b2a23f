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

  if (LANE_INDEX >= LANES || LANES > 8) begin : g_index_check
    $error("LANE_INDEX must be below LANES, and LANES at most 8");
  end

  typedef enum logic [4:0] {
    S_IDLE,
    S_FETCH,
    S_FETCH_CAPTURE,
    S_OPEN,
    S_LOAD,
    S_SUBTRACT,
    S_COMBINE,
    S_SETUP,
    S_RESTORE_A,
    S_CAPTURE_A,
    S_RESTORE_B,
    S_CAPTURE_B,
    S_FIX,
    S_SEEK,
    S_OPERANDS,
    S_DIVIDE,
    S_EMIT,
    S_DEAD,
    S_PARK_A,
    S_PARK_B,
    S_FOLLOW
  } state_t;

  logic clear;
  logic gated_clk;
  logic clock_enable;

  assign clear = rst | flush;

  // stripe settings in the forms that the lane uses
  // The settings change only between stripes, so these copies may follow them a cycle late. They sit on the
  // lane's own clock, which also keeps synthesis from merging the copies of different lanes.
  logic [17:0] origin;
  logic [2:0]  band_h;
  logic [6:0]  band_select;
  logic [9:0]  band_mask;
  logic [12:0] band_quarters;
  logic [21:0] run_mask [4];

  always_ff @(posedge gated_clk) begin
    origin <= set_origin_x[17:0];
    band_h <= set_band_h;
    band_select <= 7'd1 << set_band_h;
  end

  // masks of the band height from its one-hot form
  assign band_quarters = {band_select, 6'd0};

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      band_mask[i] = (i < 4) || (band_select >> (i < 4 ? 0 : i - 3)) != 7'd0;
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 22; i++) begin
        run_mask[k][i] = (i >= k + 7) && (band_select & ~(7'h7f << (i >= k + 7 ? i - k - 6 : 0))) != 7'd0;
      end
    end
  end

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
  // The slot for the next record is chosen a cycle ahead from the slots that stay free, and a slot freed in
  // the same cycle is left out. A record never needs that slot, because the ingest learns of a freed slot
  // several cycles before its record can arrive.
  logic [31:0] free_mask;
  logic [31:0] free_after;
  logic [4:0]  alloc_slot;
  logic [4:0]  alloc_next;
  logic        free_valid;
  logic [4:0]  free_slot;
  logic        record_taken;

  // a kit flop copy of record_valid_q for the slot search, because synthesis merges equal registers
  DFFHQNx1_ASAP7_75t_R u_record_taken (
    .CLK(gated_clk),
    .D  (clear || !record_valid),
    .QN (record_taken)
  );

  always_comb begin
    free_after = free_mask;
    if (record_taken) begin
      free_after[alloc_slot] = 1'b0;
    end
    alloc_next = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (free_after[i]) begin
        alloc_next = 5'(i);
      end
    end
  end

  // queued heads in arrival order
  logic [4:0] head_fifo [32];
  logic [4:0] head_read;
  logic [4:0] head_write;
  logic [5:0] head_count;
  logic       head_known;
  logic [4:0] head_slot;
  logic       head_push;
  logic       head_pop;
  logic [23:0] head_floor;
  logic       head_fraction;
  logic       head_seen;
  logic       head_due;
  logic       head_due_seen;
  logic       head_ready;

  // the head's y0 is kept as its band below and whether it lies inside a band, so that its first band
  // j0 <= collect_band is one compare
  function automatic logic [23:0] band_floor(input logic [27:0] y0, input logic [2:0] height);
    return 24'(y0 >> 4 >> height);
  endfunction

  // An opening starts from the compare of the cycle before, which keeps the manager's band register off the
  // job sequence. opening_busy and idle take the compare of the current cycle.
  always_ff @(posedge gated_clk) begin
    head_due_seen <= head_due;
  end

  assign head_slot = head_fifo[head_read];
  assign head_due = collect_valid && ({collect_band, 1'b1} > {head_floor, head_fraction});
  assign head_ready = (head_count != 6'd0) && head_seen && head_due_seen;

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
  logic        head_prefetch;
  logic [4:0]  job_slot;
  logic [9:0]  job_position;

  // record being flattened
  logic [9:0]  record_y0;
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
  logic        [2:0]  edge_shift;
  logic signed [19:0] difference;
  logic               row_a_saved;
  logic               fixing;
  logic               row_b_select;
  logic               advance_pending;
  logic               target_ready;
  logic               more;
  logic        [18:0] next_boundary;
  logic               end_below;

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
  logic               bounds_valid;
  logic               change_halve;
  logic               change_halve_finish;
  logic               op_step;
  logic               op_step_x;
  logic               op_step_y;
  logic               halve_next;
  logic               halve_finish_next;
  logic               double_next;
  logic               fix_next;
  logic               recompute_next;
  logic               load_record;
  logic               load_difference;
  logic               load_combine;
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
  logic               x_over_halved;
  logic               y_over_halved;
  logic               x_double_over;
  logic               y_double_over;

  // record fields as read; the load cycle only stores them, because an
  // SRAM read leaves no time for arithmetic before the axis registers
  logic [27:0] read_y0;

  assign read_y0 = sram_read_data[55:28];

  // setup, first cycle: differences of the control points, 24 bits wide
  // because every coordinate difference of a record is below 2**17; the
  // start and the spans are signed values below 2**17 and need 18 bits
  logic [17:0] origin_offset;
  logic [17:0] x_span;
  logic [23:0] x_inner;
  logic [23:0] x_outer;
  logic [17:0] y_span;
  logic [23:0] y_inner;
  logic [23:0] y_outer;

  assign origin_offset = x_point[17:0] - origin;
  assign x_span = x_first[17:0] - x_point[17:0];
  assign x_inner = x_second[23:0] - x_third[23:0];
  assign x_outer = x_first[23:0] - x_third[23:0];
  assign y_span = y_first[17:0] - y_point[17:0];
  assign y_inner = y_second[23:0] - y_third[23:0];
  assign y_outer = y_first[23:0] - y_third[23:0];

  // distance from y0 down to the first boundary, ceil rounding in cu
  logic [9:0] first_boundary;

  assign first_boundary = (10'd0 - record_y0) & band_mask;

  // setup, second and third cycles: d2 = 6 (e12 + e32), d3 = 6 (e30 + 3 e12),
  // the sums first and the products by six after them; the fix cycle adds d3
  // to the copy of d2 in the sum register
  function automatic logic [23:0] add_three(input logic [23:0] first, input logic [23:0] second,
                                            input logic [23:0] third);
    logic [23:0] save_sum;
    logic [22:0] save_carry;
    save_sum = first ^ second ^ third;
    save_carry = (first[22:0] & second[22:0]) | (first[22:0] & third[22:0]) | (second[22:0] & third[22:0]);
    return save_sum + {save_carry, 1'b0};
  endfunction

  logic signed [23:0] x_combine_second;
  logic signed [23:0] x_combine_third;
  logic signed [23:0] y_combine_second;
  logic signed [23:0] y_combine_third;
  logic signed [23:0] x_setup_second;
  logic signed [23:0] x_setup_third;
  logic signed [23:0] y_setup_second;
  logic signed [23:0] y_setup_third;

  assign x_combine_second = x_second[23:0] + x_third[23:0];
  assign x_combine_third = add_three(x_first[47:24], x_second[23:0], {x_second[22:0], 1'b0});
  assign y_combine_second = y_second[23:0] + y_third[23:0];
  assign y_combine_third = add_three(y_first[47:24], y_second[23:0], {y_second[22:0], 1'b0});
  assign x_setup_second = {x_second[21:0], 2'b00} + {x_second[22:0], 1'b0};
  assign x_setup_third = {x_third[21:0], 2'b00} + {x_third[22:0], 1'b0};
  assign y_setup_second = {y_second[21:0], 2'b00} + {y_second[22:0], 1'b0};
  assign y_setup_third = {y_third[21:0], 2'b00} + {y_third[22:0], 1'b0};

  // axis load values
  logic signed [41:0] x_load_point;
  logic signed [41:0] x_load_first;
  logic signed [47:0] x_load_second;
  logic signed [47:0] x_load_third;
  logic signed [47:0] x_load_sum;
  logic signed [41:0] y_load_point;
  logic signed [41:0] y_load_first;
  logic signed [47:0] y_load_second;
  logic signed [47:0] y_load_third;
  logic signed [47:0] y_load_sum;

  always_comb begin
    x_load_point = {origin_offset, 24'd0};
    x_load_first = {x_span, 24'd0};
    x_load_second = {{24{x_inner[23]}}, x_inner};
    x_load_third = {{24{x_outer[23]}}, x_outer};
    x_load_sum = {x_setup_second, 24'd0};
    y_load_point = 42'd0;
    y_load_first = {y_span, 24'd0};
    y_load_second = {{24{y_inner[23]}}, y_inner};
    y_load_third = {{24{y_outer[23]}}, y_outer};
    y_load_sum = {y_setup_second, 24'd0};
    if (load_record) begin
      x_load_point = {18'd0, sram_read_data[23:0]};
      x_load_second = {24'd0, sram_read_data[79:56]};
      x_load_third = {24'd0, sram_read_data[135:112]};
      x_load_first = {18'd0, sram_read_data[191:168]};
      y_load_point = {18'd0, sram_read_data[51:28]};
      y_load_second = {24'd0, sram_read_data[107:84]};
      y_load_third = {24'd0, sram_read_data[163:140]};
      y_load_first = {18'd0, sram_read_data[219:196]};
    end
    if (load_combine) begin
      x_load_second = {24'd0, x_combine_second};
      x_load_third = {24'd0, x_combine_third};
      y_load_second = {24'd0, y_combine_second};
      y_load_third = {24'd0, y_combine_third};
    end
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
      x_load_first = sram_read_data[233:192];
      x_load_sum = sram_read_data[47:0];
      y_load_sum = sram_read_data[95:48];
    end
    if (load_row_b) begin
      y_load_first = sram_read_data[41:0];
      x_load_point = {1'b0, sram_read_data[82:42]};
      y_load_point = {1'b0, sram_read_data[123:83]};
    end
  end

  pspg_lane_axis u_axis_x (
    .clk(gated_clk),
    .op_step(op_step_x),
    .halve_next(halve_next),
    .halve_finish_next(halve_finish_next),
    .double_next(double_next),
    .fix_next(fix_next),
    .recompute_next(recompute_next),
    .load_point(load_record || load_difference || load_row_b),
    .load_first(load_record || load_difference || load_row_a),
    .load_second(load_record || load_difference || load_combine || load_setup || load_row_a),
    .load_third(load_record || load_difference || load_combine || load_setup || load_row_a),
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
    .over_halved(x_over_halved),
    .double_over(x_double_over)
  );

  pspg_lane_axis u_axis_y (
    .clk(gated_clk),
    .op_step(op_step_y),
    .halve_next(halve_next),
    .halve_finish_next(halve_finish_next),
    .double_next(double_next),
    .fix_next(fix_next),
    .recompute_next(recompute_next),
    .load_point(load_record || load_difference || load_row_b),
    .load_first(load_record || load_difference || load_row_b),
    .load_second(load_record || load_difference || load_combine || load_setup || load_row_a),
    .load_third(load_record || load_difference || load_combine || load_setup || load_row_a),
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
    .over_halved(y_over_halved),
    .double_over(y_double_over)
  );

  // current point in qu and the step decision
  logic        [18:0] current_x;
  logic        [18:0] current_y;
  logic               reached;
  logic               record_done;
  logic               may_halve;
  logic               may_double;
  logic               seeking;
  logic               step_ready;
  logic               decide_halve;
  logic               decide_double;
  logic               change_double;
  logic               changing;
  logic               settled;

  assign changing = change_halve || change_halve_finish || change_double;
  assign settled = (state == S_SEEK) && !changing && bounds_valid && target_ready;

  assign current_x = x_point[40:22];
  assign current_y = y_point[40:22];

  // a side whose last point lies below the boundary has an edge in the band
  always_ff @(posedge gated_clk) begin
    if (state == S_SEEK) begin
      end_below <= $signed({3'd0, current_y}) > boundary;
    end
  end

  // the seek waits a cycle after a change of the boundary
  always_ff @(posedge gated_clk) begin
    target_ready <= state == S_SEEK && !(settled && reached && phase_first);
  end

  // reached is decided a cycle ahead, for the point that a step makes and for the point held, so that the
  // step decision starts from flops. The point is in the stripe and y never falls, so comparing the whole
  // point with the target moved up by 22 bits matches comparing its qu.
  // After a load of the point the bounds are recomputed first, which hides the cycle that misses the load.
  // The target is the boundary, plus a band unless the first sample is due, and both terms enter the
  // compares as inverted words in carry-save form, so that each compare is one carry chain.
  logic [12:0] target_band;
  logic        reach_hold;
  logic [23:0] hold_boundary;
  logic [23:0] hold_band;
  logic [23:0] hold_sum;
  logic [23:0] hold_carry;
  logic [23:0] hold_total;
  logic        hold_low;
  logic [45:0] reach_boundary;
  logic [45:0] reach_band;
  logic [45:0] reach_sum;
  logic [45:0] reach_carry;
  logic [45:0] reach_merged;
  logic [45:0] reach_merged_carry;
  logic [45:0] reach_step;

  assign target_band = phase_first ? 13'd0 : band_quarters;

  assign hold_boundary = ~{{2{boundary[21]}}, boundary};
  assign hold_band = ~{11'd0, target_band};
  assign hold_sum = {5'd0, current_y} ^ hold_boundary ^ hold_band;
  assign hold_carry = ({5'd0, current_y} & hold_boundary) | ({5'd0, current_y} & hold_band) |
                      (hold_boundary & hold_band);
  assign {hold_total, hold_low} = {hold_sum, 1'b1} + {hold_carry[22:0], 1'b1, 1'b1};
  assign reach_hold = !hold_total[23];

  assign reach_boundary = ~{{2{boundary[21]}}, boundary, 22'd0};
  assign reach_band = ~{11'd0, target_band, 22'd0};
  assign reach_sum = 46'(y_point) ^ 46'(y_first) ^ reach_boundary;
  assign reach_carry = (46'(y_point) & 46'(y_first)) | (46'(y_point) & reach_boundary) |
                       (46'(y_first) & reach_boundary);
  assign reach_merged = reach_sum ^ {reach_carry[44:0], 1'b1} ^ reach_band;
  assign reach_merged_carry = (reach_sum & {reach_carry[44:0], 1'b1}) | (reach_sum & reach_band) |
                              ({reach_carry[44:0], 1'b1} & reach_band);
  assign reach_step = reach_merged + {reach_merged_carry[44:0], 1'b1};

  logic reach_next;
  logic reached_x;
  logic reached_y;

  assign reach_next = op_step ? !reach_step[45] : reach_hold;

  always_ff @(posedge gated_clk) begin
    reached <= reach_next;
  end

  // each axis takes its step from its own copy of reached, so that it has its own buffer tree; kit flops,
  // because synthesis merges equal registers
  DFFHQNx1_ASAP7_75t_R u_reached_x (
    .CLK(gated_clk),
    .D  (!reach_next),
    .QN (reached_x)
  );

  DFFHQNx1_ASAP7_75t_R u_reached_y (
    .CLK(gated_clk),
    .D  (!reach_next),
    .QN (reached_y)
  );
  assign record_done = index == (9'd1 << level);
  assign may_halve = (x_over || y_over) && (level < 4'd8);
  assign may_double = (level != 4'd0) && !index[0] && !x_double_over && !y_double_over;
  assign seeking = settled && !reached && !record_done;
  assign decide_halve = seeking && may_halve;
  assign decide_double = seeking && !may_halve && may_double;
  assign step_ready = settled && !record_done && !may_halve && !may_double;
  assign op_step = step_ready && !reached;
  assign op_step_x = step_ready && !reached_x;
  assign op_step_y = step_ready && !reached_y;

  // a halving that leaves the bound over T is followed at once by the next, decided on the bound of the
  // halved differences that each axis registers in the halving's first cycle
  logic halve_again;

  assign halve_again = change_halve_finish && (x_over_halved || y_over_halved) && (level < 4'd8);

  // step controls of the next cycle, registered here and in each axis
  // the bounds of a halving are recomputed in its finishing cycle, which no longer changes them
  assign halve_next = !clear && (decide_halve || halve_again);
  assign halve_finish_next = !clear && change_halve;
  assign double_next = !clear && decide_double;
  // every load ends in a fix cycle, so the fix alone marks the bounds for a recompute
  assign recompute_next = clear || fixing || change_halve || change_double;

  // the fix cycles are S_FIX and S_CAPTURE_B, decoded a cycle early for the wide sum adder
  assign fix_next = !clear && (state == S_SETUP || ((state == S_CAPTURE_A || state == S_RESTORE_B) && lane_read));

  // run length, a power of two up to 16 bands
  logic               run;
  logic        [21:0] run_span;
  logic        [3:0]  run_at_least;
  logic        [2:0]  run_shift;

  // a later record of a chain that starts on the boundary follows a joint there, and its first
  // segment holds no sample of the band, so the band gets a chord
  assign run = (segment_y <= boundary) && !(following && boundary == 22'sd0);
  assign run_span = 22'($signed({3'd0, current_y}) - boundary);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      run_at_least[k] = (run_span & run_mask[k]) != 22'd0;
    end
    if (run_at_least[3]) begin
      run_shift = 3'd4;
    end else if (run_at_least[2]) begin
      run_shift = 3'd3;
    end else if (run_at_least[1]) begin
      run_shift = 3'd2;
    end else if (run_at_least[0]) begin
      run_shift = 3'd1;
    end else begin
      run_shift = 3'd0;
    end
  end

  // sample operands, taken on the current segment
  logic        [18:0] edge_span;
  logic        [18:0] offset_band;
  logic        [18:0] offset_segment;
  logic        [18:0] offset_sum;
  logic        [18:0] offset_carry;
  logic signed [19:0] delta_x;
  logic        [18:0] delta_x_negated;
  logic        [18:0] divide_offset;
  logic        [18:0] divide_magnitude;
  logic        [18:0] divide_span;
  logic               divide_negative;
  logic signed [19:0] divide_base;

  assign edge_span = {6'd0, band_quarters} << edge_shift;

  // the sample lies at the boundary, or an edge span below it, and its offset into the segment is kept to
  // 19 bits, so the three terms are added in carry-save form modulo 2**19
  assign offset_band = phase_first ? 19'd0 : edge_span;
  assign offset_segment = ~segment_y[18:0];
  assign offset_sum = boundary[18:0] ^ offset_band ^ offset_segment;
  assign offset_carry = (boundary[18:0] & offset_band) | (boundary[18:0] & offset_segment) |
                        (offset_band & offset_segment);

  assign delta_x = $signed({1'b0, current_x}) - $signed({1'b0, segment_x});
  assign delta_x_negated = segment_x - current_x;

  // The segment is taken in every seek cycle. The seek leaves for S_OPERANDS only in a cycle without a
  // step, so the last copy is the segment that the operands use, and the subtractions get a cycle of their own.
  // the closing chord of a side that ends inside the band aims at the end point, which the dead
  // state has moved into segment_x, so its quotient is zero
  always_ff @(posedge gated_clk) begin
    if (state == S_SEEK) begin
      divide_span <= 19'($signed({3'd0, current_y}) - segment_y);
      divide_negative <= delta_x[19];
      divide_magnitude <= delta_x[19] ? delta_x_negated : delta_x[18:0];
    end
    if (state == S_DEAD) begin
      divide_negative <= 1'b0;
      divide_magnitude <= 19'd0;
    end
    if (state == S_OPERANDS) begin
      divide_offset <= offset_sum + {offset_carry[17:0], 1'b1};
      divide_base <= phase_first ? $signed({1'b0, segment_x}) : $signed({1'b0, segment_x}) - $signed({1'b0, start_x});
    end
  end

  // divider
  logic               divider_start;
  logic               divider_done;
  logic        [18:0] quotient_low;
  logic        [16:0] quotient_high;
  logic               divider_exact;
  logic signed [19:0] sample_difference;

  pspg_lane_divider u_divider (
    .clk(gated_clk),
    .rst(clear),
    .start(divider_start),
    .offset(divide_offset),
    .magnitude(divide_magnitude),
    .span(divide_span),
    .done(divider_done),
    .quotient_low(quotient_low),
    .quotient_high(quotient_high),
    .exact(divider_exact)
  );

  // base plus or minus the quotient in one carry chain; a negative product
  // rounds down to the next integer unless it divides exactly, so
  // base - q - !exact = base + ~low + ~high + 1 + exact
  logic [19:0] term_low;
  logic [19:0] term_high;
  logic [19:0] term_sum;
  logic [18:0] term_carry;
  logic        sample_low;

  assign term_low = {1'b0, quotient_low} ^ {20{divide_negative}};
  assign term_high = {1'b0, quotient_high, 2'b00} ^ {20{divide_negative}};
  assign term_sum = divide_base ^ term_low ^ term_high;
  assign term_carry = (divide_base[18:0] & term_low[18:0]) | (divide_base[18:0] & term_high[18:0]) |
                      (term_low[18:0] & term_high[18:0]);
  assign {sample_difference, sample_low} = {term_sum, 1'b1} +
                                           {term_carry, divide_negative, divide_negative && divider_exact};

  // edge entry
  logic signed [22:0] more_limit;
  logic               more_hint;
  logic        [19:0] edge_step;
  logic        [18:0] edge_advance;
  logic        [18:0] next_x;
  logic        [63:0] edge_entry;
  logic        [63:0] dead_entry;
  logic        [2:0]  lane_number;
  logic        [18:0] more_span;

  assign lane_number = 3'(LANE_INDEX);
  assign more_span = edge_span;

  // the limit is taken with the operands, and the divider gives the compare its own cycle
  always_ff @(posedge gated_clk) begin
    if (state == S_OPERANDS) begin
      more_limit <= 23'(boundary) + $signed({4'd0, more_span});
    end
  end

  assign more_hint = record_chain || ($signed({4'd0, record_height, 2'b00}) > more_limit);
  assign edge_step = 20'(difference >>> edge_shift);
  assign edge_advance = difference[18:0] & (19'h7ffff << edge_shift);
  assign next_x = start_x + edge_advance;

  // known while the divider runs, so the emit cycle only selects registers
  always_ff @(posedge gated_clk) begin
    if (state == S_DIVIDE) begin
      more <= more_hint;
      next_boundary <= 19'(boundary + $signed({3'd0, edge_span}));
    end
  end
  assign edge_entry = {1'b0, job_slot, lane_number, record_tag, record_dir, more, edge_count, edge_step, start_x};
  assign dead_entry = {1'b0, job_slot, lane_number, record_tag, record_dir, 1'b0, 6'd0, 20'd0, start_x};

  // parked state; row b keeps the start and the difference of the emitted
  // edge, and the restore adds them, so that the emit cycle writes registers
  assign row_a = {2'd0, following, record_tag, record_chain, record_dir, index, x_first[41:0], y_third, x_third, y_second,
                  x_second};
  assign row_b = {12'd0, edge_shift, difference, level, next_boundary, segment_y[18:0], start_x, segment_x,
                  record_height, y_point[40:0], x_point[40:0], y_first[41:0]};

  // the previous continuation must have been taken before the next is emitted
  logic emit_ready;
  logic write_row_b;

  assign emit_ready = job_open || !continuation_valid_q || continuation_taken;

  // memory access
  always_comb begin
    lane_read = 1'b0;
    lane_write = 1'b0;
    load_record = 1'b0;
    load_difference = 1'b0;
    load_combine = 1'b0;
    load_setup = 1'b0;
    load_row_a = 1'b0;
    load_row_b = 1'b0;
    case (state)
      S_IDLE: begin
        lane_read = queue_count != 4'd0;
      end
      S_FETCH: begin
        lane_read = 1'b1;
      end
      S_OPEN: begin
        lane_read = 1'b1;
      end
      S_FOLLOW: begin
        lane_read = link_valid[job_slot];
      end
      S_RESTORE_A: begin
        lane_read = 1'b1;
      end
      S_CAPTURE_A: begin
        lane_read = 1'b1;
        load_row_a = 1'b1;
      end
      S_RESTORE_B: begin
        lane_read = 1'b1;
      end
      S_CAPTURE_B: begin
        load_row_b = 1'b1;
      end
      // the next head is read while the record loads, so that its credit is asked for during the opening
      S_LOAD: begin
        lane_read = head_count != 6'd0 && !head_known;
        load_record = 1'b1;
      end
      S_SUBTRACT: begin
        load_difference = 1'b1;
      end
      S_COMBINE: begin
        load_combine = 1'b1;
      end
      S_SETUP: begin
        load_setup = 1'b1;
      end
      S_OPERANDS, S_DIVIDE: begin
        lane_write = !row_a_saved && !phase_first;
      end
      // a continuation taken in this cycle lets the edge go, but its row is then written in S_PARK_B, which
      // keeps the manager's handshake off the SRAM enable
      S_EMIT: begin
        lane_write = (job_open || !continuation_valid_q) && more && row_a_saved;
      end
      S_PARK_A: begin
        lane_write = 1'b1;
      end
      S_PARK_B: begin
        lane_write = 1'b1;
      end
      default: begin
      end
    endcase
    if (record_valid_q) begin
      lane_read = 1'b0;
      lane_write = 1'b0;
    end
  end

  assign write_row_b = row_b_select;

  // ingest writes win the port; the lane retries its access in a later cycle
  assign sram_enable = record_valid_q || lane_read || lane_write;
  assign sram_write = record_valid_q || lane_write;
  assign sram_address = record_valid_q ? {alloc_slot, 1'b0} : lane_address;

  // the record select of the write data comes from four copies of record_valid_q, one for each quarter of
  // the word; kit flops, because synthesis merges equal registers
  logic [3:0]   record_write;
  logic [255:0] record_word;
  logic [255:0] lane_word;

  for (genvar copy = 0; copy < 4; copy++) begin : g_record_write
    DFFHQNx1_ASAP7_75t_R u_record_write (
      .CLK(gated_clk),
      .D  (clear || !record_valid),
      .QN (record_write[copy])
    );

    assign sram_write_data[copy*64 +: 64] = record_write[copy] ? record_word[copy*64 +: 64] : lane_word[copy*64 +: 64];
  end

  assign record_word = {22'd0, record_q};
  assign lane_word = write_row_b ? row_b : row_a;

  // slot release
  always_comb begin
    free_valid = 1'b0;
    free_slot = job_slot;
    if (state == S_FOLLOW && lane_read) begin
      free_valid = 1'b1;
      free_slot = link_slot[job_slot];
    end
    if (state == S_EMIT && emit_ready && !more) begin
      free_valid = 1'b1;
    end
    if (state == S_DEAD && !end_below) begin
      free_valid = 1'b1;
    end
  end

  assign head_push = record_valid_q && !chain_pending;
  assign head_pop = state == S_OPEN && lane_read;
  assign queue_pop = state == S_IDLE && queue_count != 4'd0;

  // slots, heads, links and requests
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      free_mask <= '1;
      alloc_slot <= 5'd0;
      head_read <= 5'd0;
      head_write <= 5'd0;
      head_count <= 6'd0;
      head_known <= 1'b0;
      head_seen <= 1'b0;
      chain_pending <= 1'b0;
      chain_tail <= 5'd0;
      link_valid <= '0;
      queue_read <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
      credit_held <= 1'b0;
      head_prefetch <= 1'b0;
      slot_freed_q <= 1'b0;
    end else begin
      slot_freed_q <= free_valid;
      alloc_slot <= alloc_next;
      head_seen <= head_known && !head_pop;
      head_prefetch <= state == S_LOAD && lane_read;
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
          head_floor <= band_floor(record_q[55:28], band_h);
          head_fraction <= (record_q[37:28] & band_mask) != 10'd0;
        end
      end
      if (head_pop) begin
        head_read <= head_read + 5'd1;
        head_known <= 1'b0;
      end
      if (state == S_FETCH_CAPTURE || head_prefetch) begin
        head_known <= 1'b1;
        head_floor <= band_floor(read_y0, band_h);
        head_fraction <= (read_y0[9:0] & band_mask) != 10'd0;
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
  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (queue_count != 4'd0) begin
          state_next = lane_read ? S_CAPTURE_A : S_RESTORE_A;
        end else if (credit_held && head_ready) begin
          state_next = S_OPEN;
        end else if (head_count != 6'd0 && !head_known) begin
          state_next = S_FETCH;
        end
      end
      S_FETCH: begin
        if (lane_read) begin
          state_next = S_FETCH_CAPTURE;
        end
      end
      S_FETCH_CAPTURE: begin
        state_next = S_IDLE;
      end
      S_OPEN: begin
        if (lane_read) begin
          state_next = S_LOAD;
        end
      end
      S_LOAD: begin
        state_next = S_SUBTRACT;
      end
      S_SUBTRACT: begin
        state_next = S_COMBINE;
      end
      S_COMBINE: begin
        state_next = S_SETUP;
      end
      S_SETUP: begin
        state_next = S_FIX;
      end
      S_RESTORE_A: begin
        if (lane_read) begin
          state_next = S_CAPTURE_A;
        end
      end
      S_CAPTURE_A: begin
        state_next = lane_read ? S_CAPTURE_B : S_RESTORE_B;
      end
      S_RESTORE_B: begin
        if (lane_read) begin
          state_next = S_CAPTURE_B;
        end
      end
      S_CAPTURE_B: begin
        state_next = S_SEEK;
      end
      S_FIX: begin
        state_next = S_SEEK;
      end
      S_SEEK: begin
        if (!settled) begin
        end else if (reached) begin
          if (!(phase_first && boundary <= segment_y)) begin
            state_next = S_OPERANDS;
          end
        end else if (record_done) begin
          state_next = record_chain ? S_FOLLOW : S_DEAD;
        end
      end
      S_OPERANDS: begin
        state_next = S_DIVIDE;
      end
      S_DIVIDE: begin
        if (divider_done) begin
          state_next = phase_first ? S_SEEK : S_EMIT;
        end
      end
      S_EMIT: begin
        if (emit_ready) begin
          if (!more || lane_write) begin
            state_next = (queue_count == 4'd0 && credit_held && head_ready) ? S_OPEN : S_IDLE;
          end else begin
            state_next = row_a_saved ? S_PARK_B : S_PARK_A;
          end
        end
      end
      S_DEAD: begin
        if (end_below) begin
          state_next = S_OPERANDS;
        end else if (emit_ready) begin
          state_next = S_IDLE;
        end
      end
      S_PARK_A: begin
        if (lane_write) begin
          state_next = S_PARK_B;
        end
      end
      S_PARK_B: begin
        if (lane_write) begin
          state_next = S_IDLE;
        end
      end
      S_FOLLOW: begin
        if (lane_read) begin
          state_next = S_LOAD;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
    if (clear) begin
      state_next = S_IDLE;
    end
  end

  // the SRAM address decodes a kit flop copy of the state, because the state's own decode drives the whole
  // lane and synthesis merges equal registers
  logic [4:0] address_state_bits;
  state_t     address_state;

  for (genvar i = 0; i < 5; i++) begin : g_address_state
    DFFHQNx1_ASAP7_75t_R u_flop (
      .CLK(gated_clk),
      .D  (!state_next[i]),
      .QN (address_state_bits[i])
    );
  end

  assign address_state = state_t'(address_state_bits);

  always_comb begin
    case (address_state)
      S_IDLE: begin
        lane_address = {queue_slot[queue_read], 1'b0};
      end
      S_FETCH, S_OPEN, S_LOAD: begin
        lane_address = {head_slot, 1'b0};
      end
      S_FOLLOW: begin
        lane_address = {link_slot[job_slot], 1'b0};
      end
      S_CAPTURE_A, S_RESTORE_B, S_EMIT, S_PARK_B: begin
        lane_address = {job_slot, 1'b1};
      end
      default: begin
        lane_address = {job_slot, 1'b0};
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    state <= state_next;
  end

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      job_open <= 1'b0;
      following <= 1'b0;
      phase_first <= 1'b0;
      row_a_saved <= 1'b0;
      row_b_select <= 1'b0;
      advance_pending <= 1'b0;
      fixing <= 1'b0;
      divider_start <= 1'b0;
      continuation_valid_q <= 1'b0;
      opening_valid_q <= 1'b0;
      change_halve <= 1'b0;
      change_halve_finish <= 1'b0;
      change_double <= 1'b0;
      bounds_valid <= 1'b0;
    end else begin
      bounds_valid <= !recompute_next;
      opening_valid_q <= 1'b0;
      change_halve <= halve_next;
      change_halve_finish <= halve_finish_next;
      change_double <= double_next;
      divider_start <= state == S_OPERANDS;
      if (continuation_taken) begin
        continuation_valid_q <= 1'b0;
      end
      if (state == S_SEEK) begin
        row_a_saved <= 1'b0;
        advance_pending <= 1'b0;
      end
      if ((state == S_OPERANDS || state == S_DIVIDE || state == S_PARK_A) && lane_write) begin
        row_a_saved <= 1'b1;
      end
      fixing <= fix_next;
      row_b_select <= (state == S_DIVIDE && divider_done && !phase_first) ||
                      (state == S_EMIT && (!emit_ready || row_a_saved)) ||
                      (state == S_PARK_A && lane_write) ||
                      (state == S_PARK_B && !lane_write);

      case (state)
        S_IDLE: begin
          if (queue_count != 4'd0) begin
            job_slot <= queue_slot[queue_read];
            job_position <= queue_position[queue_read];
            job_open <= 1'b0;
          end
        end
        S_OPEN: begin
          if (lane_read) begin
            job_slot <= head_slot;
            job_open <= 1'b1;
            following <= 1'b0;
            phase_first <= 1'b1;
          end
        end
        S_SUBTRACT: begin
          // a side that starts on a boundary takes its first sample at P0 here
          if (!following && first_boundary == 10'd0) begin
            phase_first <= 1'b0;
          end
        end
        S_CAPTURE_B: begin
          phase_first <= 1'b0;
          advance_pending <= 1'b1;
        end
        S_SEEK: begin
          if (settled && reached && phase_first && boundary <= segment_y) begin
            phase_first <= 1'b0;
          end
        end
        S_DIVIDE: begin
          if (divider_done) begin
            phase_first <= 1'b0;
          end
        end
        S_EMIT: begin
          if (emit_ready) begin
            if (job_open) begin
              opening_valid_q <= 1'b1;
              opening_entry_q <= edge_entry;
            end else begin
              continuation_valid_q <= 1'b1;
              continuation_position_q <= job_position;
              continuation_entry_q <= edge_entry;
            end
            if (!more || lane_write) begin
              job_open <= 1'b0;
            end
          end
        end
        S_DEAD: begin
          if (!end_below && emit_ready) begin
            if (job_open) begin
              opening_valid_q <= 1'b1;
              opening_entry_q <= dead_entry;
            end else begin
              continuation_valid_q <= 1'b1;
              continuation_position_q <= job_position;
              continuation_entry_q <= dead_entry;
            end
            job_open <= 1'b0;
          end
        end
        S_PARK_B: begin
          if (lane_write) begin
            job_open <= 1'b0;
          end
        end
        S_FOLLOW: begin
          if (lane_read) begin
            following <= 1'b1;
          end
        end
        S_CAPTURE_A: begin
          following <= sram_read_data[253];
        end
        S_FETCH, S_FETCH_CAPTURE, S_LOAD, S_COMBINE, S_SETUP, S_RESTORE_A, S_RESTORE_B, S_FIX, S_OPERANDS,
        S_PARK_A: begin
        end
        default: begin
          job_open <= 1'b0;
        end
      endcase
    end
  end

  // flattening and edge registers
  always_ff @(posedge gated_clk) begin
    case (state)
      S_LOAD: begin
        record_y0 <= read_y0[9:0];
        record_chain <= sram_read_data[233];
        record_dir <= sram_read_data[224];
        record_tag <= sram_read_data[232:225];
        level <= 4'd0;
        index <= 9'd0;
      end
      S_SUBTRACT: begin
        record_height <= y_span[16:0];
        if (!following) begin
          segment_x <= {origin_offset[16:0], 2'b00};
          segment_y <= 22'd0;
          boundary <= {10'd0, first_boundary, 2'b00};
          start_x <= {origin_offset[16:0], 2'b00};
        end
      end
      S_CAPTURE_A: begin
        index <= sram_read_data[242:234];
        record_dir <= sram_read_data[243];
        record_chain <= sram_read_data[244];
        record_tag <= sram_read_data[252:245];
      end
      S_CAPTURE_B: begin
        record_height <= sram_read_data[140:124];
        segment_x <= sram_read_data[159:141];
        start_x <= sram_read_data[178:160];
        segment_y <= {3'd0, sram_read_data[197:179]};
        boundary <= {3'd0, sram_read_data[216:198]};
        level <= sram_read_data[220:217];
        difference <= sram_read_data[240:221];
        edge_shift <= sram_read_data[243:241];
      end
      S_SEEK: begin
        if (advance_pending) begin
          start_x <= next_x;
        end
        if (op_step) begin
          segment_x <= current_x;
          segment_y <= {3'd0, current_y};
          index <= index + 9'd1;
        end
        if (change_halve) begin
          level <= level + 4'd1;
          index <= index << 1;
        end
        if (change_double) begin
          level <= level - 4'd1;
          index <= index >> 1;
        end
        if (settled && reached && phase_first && boundary <= segment_y) begin
          start_x <= segment_x;
        end
        // the run is taken in every seek cycle, so that the last one holds the run of the exit
        edge_count <= 6'd1 << run_shift;
        edge_shift <= run_shift;
        if (phase_first || !run) begin
          edge_count <= 6'd1;
          edge_shift <= 3'd0;
        end
      end
      S_DIVIDE: begin
        if (divider_done) begin
          difference <= sample_difference;
          if (phase_first) begin
            start_x <= sample_difference[18:0];
          end
        end
      end
      S_DEAD: begin
        if (end_below) begin
          segment_x <= current_x;
        end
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
  assign head_waiting = (head_count != 6'd0) && (!head_seen || head_due_seen);
  assign stalled_on_chain = state == S_FOLLOW && !link_valid[job_slot];

  // opening_busy is registered to keep the head compare off the manager's pass start. A new record shows a
  // cycle late, while the ingest still counts it in flight. The head counts as waiting from its arrival until
  // its own compare is registered, so the manager's band reaches opening_busy only through head_due_seen.
  // That is safe because the ingest sends an opening only once its first band is collected, and the band
  // never falls, so a queued head is due in every cycle of the stripe. It runs on the free clock, so that
  // it falls when the lane's clock stops.
  always_ff @(posedge clk) begin
    if (clear) begin
      opening_busy <= 1'b0;
    end else begin
      opening_busy <= opening_active || head_waiting || (record_valid_q && !chain_pending);
    end
  end

  // a lane that waits for the next record of a chain cannot go on by itself,
  // so it reports idle and leaves the decision to the ingest
  // idle is registered on the free clock like opening_busy. The ingest counts a stall for 15 cycles before
  // it reports one, and a lane leaves idle only on a record in flight or a pass of the manager, which
  // already clear the stall in that cycle.
  always_ff @(posedge clk) begin
    if (clear) begin
      idle <= 1'b1;
    end else begin
      idle <= stalled_on_chain ||
              (state == S_IDLE && queue_count == 4'd0 && !continuation_valid_q && !record_valid_q && !head_waiting);
    end
  end

  // fields that the lane receives or stores but never reads
  logic unused_bits;

  assign unused_bits = ^{set_origin_x[27:18], record_data[255:234], sram_read_data[255:254], x_point[47:41],
                         y_point[47:41], sample_low, hold_low};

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

module pspg_ingest #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               port_hold,

  input  logic [255:0]       edge_in_data,
  input  logic               edge_in_valid,
  output logic               edge_in_ready,

  input  logic               cfg_request,
  input  logic [69:0]        cfg_set,
  output logic               cfg_acknowledge,
  input  logic               regs_in_reset,

  output logic [15:0]        set_tolerance,
  output logic [2:0]         set_band_h,
  output logic [2:0]         merge_band_h,
  output logic [15:0]        set_max_width,
  output logic [6:0]         set_max_height,
  output logic [27:0]        set_origin_x,

  output logic [255:0]       record_data,
  output logic [LANES-1:0]   record_valid,
  input  logic [LANES-1:0]   slot_freed,

  input  logic [23:0]        collect_band,
  input  logic               collect_valid,
  output logic [23:0]        head_band,
  output logic               head_valid,
  output logic               last_taken,
  output logic               records_in_flight,
  input  logic               manager_stalled,
  input  logic [LANES-1:0]   lane_idle,

  input  logic               error_list,
  input  logic               error_merge,
  output logic               flush,
  output logic               stripe_running,
  output logic               stripe_done,
  output logic [2:0]         error_bits,
  output logic               end_request,
  output logic               end_error,
  input  logic               end_sent,
  input  logic               stripe_finished,

  output logic [63:0]        count_records
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam logic [5:0] SLOTS = 6'd32;
  localparam logic [3:0] STALL_LIMIT = 4'd15;

  localparam int BIT_Y0 = 28;
  localparam int BIT_CHAIN = 233;
  localparam int BIT_LAST = 234;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    DISCARD,
    ABORT_END
  } state_t;

  state_t state;

  logic last_popped;

  // pin registers
  logic [255:0] data_pin;
  logic         valid_pin;
  logic         ready_seen;
  logic         arrived;

  always_ff @(posedge clk) begin
    data_pin <= edge_in_data;
    valid_pin <= edge_in_valid;
    ready_seen <= edge_in_ready;
  end

  assign arrived = valid_pin & ready_seen;

  // skid buffer
  logic [255:0] skid_slot [2];
  logic         skid_write_pointer;
  logic         skid_read_pointer;
  logic [1:0]   skid_count;
  logic         skid_push;
  logic         skid_pop;
  logic         candidate_valid;
  logic [255:0] candidate_data;

  assign candidate_valid = (skid_count != 2'd0) | arrived;
  assign candidate_data = (skid_count != 2'd0) ? skid_slot[skid_read_pointer] : data_pin;

  // held record
  logic [255:0] head_data;
  logic         head_full;
  logic         head_load;
  logic         head_pop;
  logic         head_last;
  logic         head_chain;
  logic [27:0]  head_y0;

  assign head_last = head_data[BIT_LAST];
  assign head_chain = head_data[BIT_CHAIN];
  assign head_y0 = head_data[BIT_Y0 +: 28];
  assign head_load = candidate_valid & (!head_full | head_pop);
  assign skid_pop = head_load & (skid_count != 2'd0);
  assign skid_push = arrived & !(head_load & (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= 2'd0;
      head_full <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (head_load) begin
        head_full <= 1'b1;
      end else if (head_pop) begin
        head_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_slot[skid_write_pointer] <= data_pin;
    end
    if (head_load) begin
      head_data <= candidate_data;
    end
  end

  // ready is decided before this cycle's transfer is seen, so it counts that transfer as taken. It falls once a
  // last record is stored, which leaves room for at most one record of the next stripe in the skid buffer.
  logic [1:0] skid_count_next;
  logic       last_stored;
  logic       accepting;

  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
  assign last_stored = (arrived & data_pin[BIT_LAST])
                     | ((skid_count != 2'd0) & skid_slot[skid_read_pointer][BIT_LAST])
                     | ((skid_count == 2'd2) & skid_slot[!skid_read_pointer][BIT_LAST])
                     | (head_full & head_last);
  assign accepting = ((state == RUN) | (state == DISCARD)) & !last_popped & !last_stored;

  always_ff @(posedge clk) begin
    if (port_hold) begin
      edge_in_ready <= 1'b0;
    end else begin
      edge_in_ready <= accepting & ((3'(skid_count_next) + 3'(edge_in_ready)) <= 3'd1);
    end
  end

  // records counter
  // a record counts when its stripe consumes it, so one that waits in the skid buffer for the next stripe
  // counts with that stripe
  always_ff @(posedge clk) begin
    if (rst) begin
      count_records <= '0;
    end else if (head_pop) begin
      count_records <= count_records + 64'd1;
    end
  end

  // band being collected, one cycle old
  // j0 <= collect_band is y0 <= collect_band * 2**(h+4), which needs no rounding. The compare is made for
  // the record that the head register will hold, so that the send decision starts from a flop.
  logic [33:0] collect_limit;
  logic [27:0] candidate_y0;
  logic        collect_valid_q;
  logic        head_within;
  logic        opening_allowed;

  assign collect_limit = {collect_band, 10'd0} >> (3'd6 - set_band_h);
  assign candidate_y0 = candidate_data[BIT_Y0 +: 28];

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      collect_valid_q <= 1'b0;
    end else begin
      collect_valid_q <= collect_valid;
    end
    if (head_load) begin
      head_within <= {6'd0, candidate_y0} <= collect_limit;
    end else begin
      head_within <= {6'd0, head_y0} <= collect_limit;
    end
  end

  assign opening_allowed = collect_valid_q & collect_valid & head_within;

  // lane choice and slot credits
  logic [LANE_BITS-1:0] next_lane;
  logic [LANE_BITS-1:0] chain_lane;
  logic                 in_chain;
  logic [LANE_BITS-1:0] target_lane;
  logic [5:0]           credit [LANES];
  logic [LANES-1:0]     credit_free;
  logic                 target_free;
  logic                 may_send;
  logic                 send;

  assign target_lane = in_chain ? chain_lane : next_lane;

  // an opening needs a second slot, kept for its chain's next record
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_free[lane] = in_chain ? (credit[lane] != 6'd0) : (credit[lane] >= 6'd2);
    end
  end

  assign target_free = credit_free[target_lane];
  assign may_send = (state == RUN) & head_full & !head_last & (in_chain | opening_allowed);
  assign send = may_send & target_free;

  always_comb begin
    head_pop = 1'b0;
    if (head_full) begin
      case (state)
        RUN: head_pop = send | head_last;
        DISCARD: head_pop = 1'b1;
        default: head_pop = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst | flush) begin
        credit[lane] <= SLOTS;
      end else begin
        credit[lane] <= credit[lane] + 6'(slot_freed[lane]) - 6'(send & (target_lane == LANE_BITS'(lane)));
      end
    end
  end

  logic load_set;

  always_ff @(posedge clk) begin
    if (rst | load_set) begin
      next_lane <= '0;
      chain_lane <= '0;
      in_chain <= 1'b0;
    end else if (send) begin
      in_chain <= head_chain;
      if (!in_chain) begin
        chain_lane <= next_lane;
        next_lane <= (next_lane == LANE_BITS'(LANES - 1)) ? '0 : next_lane + 1'b1;
      end
    end
  end

  // record bus: output register, then the mid-height stage
  logic [255:0]     out_data;
  logic [LANES-1:0] out_valid;
  logic [LANES-1:0] mid_valid;
  logic             lane_stage_valid;
  logic [LANES-1:0] target_select;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      target_select[lane] = send & (target_lane == LANE_BITS'(lane));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      out_valid <= '0;
      mid_valid <= '0;
      lane_stage_valid <= 1'b0;
    end else begin
      out_valid <= target_select;
      mid_valid <= out_valid;
      lane_stage_valid <= |mid_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= head_data;
    end
    if (|out_valid) begin
      record_data <= out_data;
    end
  end

  assign record_valid = mid_valid;

  // a record counts as in flight until the cycle after the lane's input register holds it
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      records_in_flight <= 1'b0;
    end else begin
      records_in_flight <= send | (|out_valid) | (|mid_valid) | lane_stage_valid;
    end
  end

  // held record as seen by the manager
  logic [23:0] head_first_band;
  logic [9:0]  band_mask;

  logic [3:0]  band_shift;

  assign band_shift = {1'b0, set_band_h} + 4'd4;
  assign band_mask = ~(10'h3ff << band_shift);
  assign head_first_band = 24'(head_y0 >> band_shift) + 24'(|(head_y0[9:0] & band_mask));

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      head_valid <= 1'b0;
      head_band <= '0;
    end else begin
      head_valid <= (state == RUN) & head_full & !head_last & !in_chain & !head_pop;
      head_band <= head_first_band;
    end
  end

  // the pipeline cannot move: a record may go but its lane is full, and nothing else will free a slot
  // the stall is registered before it is counted, which keeps the slot and band logic off the
  // stripe control's path; the count already waits 15 cycles
  logic       lane_stuck;
  logic [3:0] stall_count;
  logic       error_lane;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      lane_stuck <= 1'b0;
    end else begin
      lane_stuck <= may_send & !target_free & manager_stalled & (&lane_idle) & !records_in_flight;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush | !lane_stuck) begin
      stall_count <= '0;
    end else if (stall_count != STALL_LIMIT) begin
      stall_count <= stall_count + 1'b1;
    end
  end

  assign error_lane = lane_stuck & (stall_count == STALL_LIMIT);

  // stripe control
  logic [2:0] error_event;
  logic       any_error;

  // errors from other units arrive registered, so they never share a cycle with the stripe control
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      error_event <= '0;
    end else begin
      error_event <= {error_merge, error_lane, error_list};
    end
  end

  assign any_error = |error_event;

  // clk_axi samples every other clk edge, so DONE is held a second cycle before a waiting set may
  // clear it, to give the register file's interrupt an edge inside it
  logic done_first_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_first_cycle <= 1'b0;
    end else begin
      done_first_cycle <= (state == DRAIN & stripe_finished) | (state == ABORT_END & end_sent);
    end
  end

  assign load_set = (state == IDLE) & cfg_request & !cfg_acknowledge & !regs_in_reset & !done_first_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      flush <= 1'b0;
      last_popped <= 1'b0;
      stripe_done <= 1'b0;
      error_bits <= '0;
      end_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (load_set) begin
            state <= RUN;
            last_popped <= 1'b0;
            stripe_done <= 1'b0;
            error_bits <= '0;
          end
        end
        RUN: begin
          if (any_error) begin
            error_bits <= error_bits | error_event;
            flush <= 1'b1;
            if (head_pop & head_last) begin
              last_popped <= 1'b1;
              state <= ABORT_END;
              end_request <= 1'b1;
            end else begin
              state <= DISCARD;
            end
          end else if (head_pop & head_last) begin
            last_popped <= 1'b1;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (stripe_finished) begin
            stripe_done <= 1'b1;
            state <= IDLE;
          end else if (any_error) begin
            error_bits <= error_bits | error_event;
            flush <= 1'b1;
            end_request <= 1'b1;
            state <= ABORT_END;
          end
        end
        DISCARD: begin
          if (head_pop & head_last) begin
            last_popped <= 1'b1;
            end_request <= 1'b1;
            state <= ABORT_END;
          end
        end
        ABORT_END: begin
          if (end_sent) begin
            flush <= 1'b0;
            end_request <= 1'b0;
            stripe_done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign end_error = end_request;
  assign last_taken = last_popped & (state == DRAIN);
  assign stripe_running = state != IDLE;

  // settings handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_acknowledge <= 1'b0;
    end else if (load_set) begin
      cfg_acknowledge <= 1'b1;
    end else if (!cfg_request | regs_in_reset) begin
      cfg_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_tolerance <= 16'd16;
      set_band_h <= 3'd4;
      set_max_width <= 16'd1024;
      set_max_height <= 7'd16;
      set_origin_x <= '0;
    end else if (load_set) begin
      set_tolerance <= cfg_set[15:0];
      set_band_h <= (cfg_set[18:16] > 3'd6) ? 3'd6 : cfg_set[18:16];
      set_max_width <= cfg_set[34:19];
      set_max_height <= cfg_set[41:35];
      set_origin_x <= cfg_set[69:42];
    end
  end

  // band height for the merger
  // The merger gets kit flops of its own, because synthesis merges equal registers and set_band_h drives
  // the band logic of the ingest and every lane.
  logic [2:0] band_h_next;

  always_comb begin
    band_h_next = set_band_h;
    if (rst) begin
      band_h_next = 3'd4;
    end else if (load_set) begin
      band_h_next = (cfg_set[18:16] > 3'd6) ? 3'd6 : cfg_set[18:16];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_merge_band_h
    DFFHQNx1_ASAP7_75t_R u_flop (
      .CLK(clk),
      .D  (!band_h_next[i]),
      .QN (merge_band_h[i])
    );
  end

endmodule

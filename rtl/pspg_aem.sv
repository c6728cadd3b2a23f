module pspg_aem #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                flush,
  input  logic                scan_en,

  input  logic [LANES-1:0]    opening_credit_request,
  output logic [LANES-1:0]    opening_credit_grant,
  input  logic [LANES-1:0]    opening_valid,
  input  logic [LANES*64-1:0] opening_entry,
  input  logic [LANES-1:0]    opening_busy,

  output logic [LANES-1:0]    request_valid,
  output logic [4:0]          request_slot,
  output logic [9:0]          request_position,
  input  logic [LANES-1:0]    request_ready,

  input  logic [LANES-1:0]    continuation_valid,
  input  logic [LANES*10-1:0] continuation_position,
  input  logic [LANES*64-1:0] continuation_entry,
  output logic [LANES-1:0]    continuation_taken,

  output logic [23:0]         collect_band,
  output logic                collect_valid,
  input  logic [23:0]         head_band,
  input  logic                head_valid,
  input  logic                last_taken,
  input  logic                records_in_flight,
  output logic                manager_stalled,

  output logic                sweep_valid,
  input  logic                sweep_ready,
  output logic [1:0]          sweep_edge_valid,
  output logic [18:0]         sweep_x_top0,
  output logic [18:0]         sweep_x_bot0,
  output logic                sweep_dir0,
  output logic [7:0]          sweep_tag0,
  output logic [18:0]         sweep_x_top1,
  output logic [18:0]         sweep_x_bot1,
  output logic                sweep_dir1,
  output logic [7:0]          sweep_tag1,
  output logic                sweep_band_start,
  output logic [23:0]         sweep_band,
  output logic                sweep_stripe_end,

  output logic                error_list,
  output logic [3:0]          inserted_count
);

  localparam int SORTER_ENTRIES = 16;
  localparam int WINDOW = 6;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_PASS,
    STATE_DONE,
    STATE_HALT
  } state_t;

  localparam logic [2:0] KIND_EDGE = 3'd0;
  localparam logic [2:0] KIND_DEAD = 3'd1;
  localparam logic [2:0] KIND_HOLD = 3'd2;
  localparam logic [2:0] KIND_UNKNOWN = 3'd3;
  localparam logic [2:0] KIND_END = 3'd4;

  // list keys: x, then step with its sign flipped (same order as x_bot for equal x)
  function automatic logic [38:0] merge_key(input logic [38:0] fields);
    return {fields[18:0], ~fields[38], fields[37:19]};
  endfunction

  // entry as written back, advanced by one band in a final pass
  function automatic logic [63:0] written_entry(input logic [63:0] entry, input logic [18:0] next_x,
                                                input logic final_pass);
    if (final_pass) begin
      return {1'b0, entry[62:45], entry[44:39] - 6'd1, entry[38:19], next_x};
    end
    return {1'b0, entry[62:0]};
  endfunction

  logic clear;
  assign clear = rst | flush;

  state_t state;
  logic pass_active;
  logic pass_final;
  logic pass_start;
  logic [1:0] pass_number;
  logic current_array;
  logic [9:0] source_length;
  logic [9:0] consume;
  logic [9:0] list_left;
  logic [9:0] write_count;

  logic [LANES-1:0] holding_valid;
  logic [63:0] holding_entry [LANES];
  logic [LANES-1:0] spare_valid;
  logic [63:0] spare_entry [LANES];
  logic [1:0] reserved [LANES];
  logic [$clog2(LANES)-1:0] grant_pointer;

  logic [63:0] sorter_entry [SORTER_ENTRIES];
  logic [4:0] sorter_count;
  logic [4:0] sorter_late;
  logic [63:0] head_entry;
  logic head_valid_opening;
  logic head_fresh;
  logic head_stale;
  logic [SORTER_ENTRIES-1:0] next_head_onehot;
  logic [SORTER_ENTRIES-1:0] head_position;
  logic [63:0] next_head_entry;
  logic head_writes;
  logic head_request;

  logic [1:0] request_count;
  logic [1:0] request_pending;
  logic [17:0] request_store [2];

  logic [1:0] stage_valid;
  logic [1:0] stage_writes;
  logic [1:0] stage_request;
  logic stage_array;
  logic [1:0] stage_pass;
  logic [9:0] stage_position;
  logic [63:0] stage_entry [2];
  logic [63:0] stage_slot_entry [2];
  logic [63:0] stage_head_entry;
  logic [1:0] stage_from_head;

  assign pass_active = state == STATE_PASS;

  // sweep clock gate
  logic sweep_enable;
  logic sweep_clock;

  assign sweep_enable = clear | pass_active | (|stage_valid) | (|holding_valid) | (|opening_valid)
                      | (|continuation_valid);

  pspg_clock_gate u_sweep_gate (
    .clk       (clk),
    .enable    (sweep_enable),
    .scan_en   (scan_en),
    .gated_clk (sweep_clock)
  );

  // read window
  // Six positions from the consume pointer are read again every cycle. The merge, two cycles later, has
  // consumed at most four of them, so its two slots were always read exactly two cycles before and a stall
  // needs no replay. Only positions of the current array that are already written are read.
  // The bank enables are registered a cycle ahead. They are worked out for each of the three steps that
  // the merge can take and for a pass start, so the merge decision only chooses among them.
  logic [7:0] read_enable;
  logic [7:0] window_enable;
  logic [6:0] read_row [8];
  logic [63:0] bank_read_data [8];
  logic [9:0] committed_in_pass;
  logic [9:0] committed_at_start;
  logic signed [10:0] ahead_in_pass;
  logic [7:0] window_step [3];
  logic [7:0] window_start;

  assign ahead_in_pass = $signed({1'b0, committed_in_pass}) - $signed({1'b0, consume});

  always_comb begin
    for (int step = 0; step < 3; step++) begin
      for (int bank = 0; bank < 8; bank++) begin
        logic [2:0] offset;
        offset = 3'(bank) - 3'(consume[2:0] + 3'(step));
        window_step[step][bank] = offset < 3'(WINDOW) && $signed(11'(offset) + 11'(step)) < ahead_in_pass;
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      window_start[bank] = bank < WINDOW && 10'(bank) < committed_at_start;
    end
  end

  logic [9:0] consume_load;

  for (genvar bank = 0; bank < 8; bank++) begin : g_read
    logic [2:0] offset;
    logic [9:0] position;
    assign offset = 3'(bank) - consume[2:0];
    assign position = consume + 10'(offset);
    assign read_enable[bank] = pass_active && window_enable[bank];
    assign read_row[bank] = {current_array, position[8:3]};
  end

  // read data and its classification, two cycles after the window
  // The head compare is made here, against the head of the cycle of the read. A head loaded in the same
  // edge makes every flag stale for one cycle (head_fresh).
  logic [7:0] read_issued;
  logic [7:0] read_valid;
  logic [7:0] read_edge;
  logic [7:0] read_hold;
  logic [7:0] read_writes;
  logic [7:0] read_request;
  logic [7:0] read_less;
  logic [63:0] read_entry [8];

  always_ff @(posedge clk) begin
    if (clear || pass_start) begin
      read_issued <= '0;
      read_valid <= '0;
    end else begin
      read_issued <= read_enable;
      read_valid <= read_issued;
    end
  end

  always_ff @(posedge sweep_clock) begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [5:0] count;
      logic more;
      count = bank_read_data[bank][44:39];
      more = bank_read_data[bank][45];
      read_entry[bank] <= bank_read_data[bank];
      read_edge[bank] <= count != 6'd0;
      read_hold[bank] <= count == 6'd0 && more;
      read_writes[bank] <= !pass_final || count != 6'd1 || more;
      read_request[bank] <= pass_final && count == 6'd1 && more;
      read_less[bank] <= merge_key(head_entry[38:0]) < merge_key(bank_read_data[bank][38:0]);
    end
  end

  // list slots at the consume position
  // slot_select is consume[2:0] as a one-hot register, so the wide slot select does not load consume.
  // It sets the flags of slot 0. The flags of slot 1 and the x, step and other fields of each slot are
  // selected by copies of it in kit flops, because synthesis merges equal registers and one select
  // would drive every bit of both slots. The copies hold the inverted select for the flops' inverting
  // outputs, and those of slot 1 are rotated by one bank.
  localparam int FIELD_COPIES = 3;
  localparam int SELECT_COPIES = 7;

  logic [7:0] slot_select;
  logic [7:0] slot_select_next;
  logic [7:0] slot_select_load;
  logic [7:0] entry_select [SELECT_COPIES];
  logic [63:0] slot_entry [2];
  logic [2:0] slot_kind [2];
  logic [1:0] slot_edge;
  logic [1:0] slot_writes;
  logic [1:0] slot_request;
  logic [1:0] slot_less;

  // copies 0 to 2 select the fields of slot 0, 3 to 5 those of slot 1, and copy 6 the flags of slot 1
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_entry_select
    for (genvar bank = 0; bank < 8; bank++) begin : g_bit
      DFFHQNx1_ASAP7_75t_R u_flop (
        .CLK (clk),
        .D   (!slot_select_load[copy < FIELD_COPIES ? bank : (bank + 7) % 8]),
        .QN  (entry_select[copy][bank])
      );
    end
  end

  always_comb begin
    logic [7:0] select;
    logic [3:0] flags;
    for (int slot = 0; slot < 2; slot++) begin
      select = slot == 0 ? slot_select : entry_select[SELECT_COPIES - 1];
      slot_entry[slot] = '0;
      flags = '0;
      for (int bank = 0; bank < 8; bank++) begin
        if (entry_select[FIELD_COPIES * slot][bank]) begin
          slot_entry[slot][18:0] = slot_entry[slot][18:0] | read_entry[bank][18:0];
        end
        if (entry_select[FIELD_COPIES * slot + 1][bank]) begin
          slot_entry[slot][37:19] = slot_entry[slot][37:19] | read_entry[bank][37:19];
        end
        if (entry_select[FIELD_COPIES * slot + 2][bank]) begin
          slot_entry[slot][63:38] = slot_entry[slot][63:38] | read_entry[bank][63:38];
        end
        if (select[bank]) begin
          flags = flags | {read_valid[bank], read_edge[bank], read_hold[bank], read_request[bank]};
        end
      end
      if (list_left <= 10'(slot)) begin
        slot_kind[slot] = KIND_END;
      end else if (!flags[3]) begin
        slot_kind[slot] = KIND_UNKNOWN;
      end else if (flags[2]) begin
        slot_kind[slot] = KIND_EDGE;
      end else if (flags[1]) begin
        slot_kind[slot] = KIND_HOLD;
      end else begin
        slot_kind[slot] = KIND_DEAD;
      end
      slot_edge[slot] = slot_kind[slot] == KIND_EDGE;
      slot_writes[slot] = 1'b0;
      slot_request[slot] = flags[0];
      slot_less[slot] = 1'b0;
      for (int bank = 0; bank < 8; bank++) begin
        if (select[bank]) begin
          slot_writes[slot] = slot_writes[slot] | read_writes[bank];
          slot_less[slot] = slot_less[slot] | read_less[bank];
        end
      end
    end
  end

  // merge step
  // At most two outputs a cycle: the list edge at slot 0 or the head, and after a list edge at slot 0 the
  // list edge at slot 1 or the head. The head is taken only when strictly less than the list edge that it
  // meets, or at the end of the list. A dead entry at slot 0 is dropped alone.
  logic sweep_free;
  logic merge_enable;
  logic pass_region;
  logic head_ready;
  logic head_none;
  logic [1:0] request_space;
  logic [1:0] list_consumed;
  logic take_opening;
  logic merge_overflow;
  logic [1:0] out_valid;
  logic [1:0] out_head;
  logic [1:0] out_writes;
  logic [1:0] out_request;
  logic list_full;
  logic list_nearly_full;
  logic [1:0] write_total;

  assign sweep_free = !sweep_valid || sweep_ready;
  assign merge_enable = pass_active && (!pass_final || sweep_free);
  assign head_ready = head_valid_opening;
  assign head_none = !head_valid_opening && !pass_region;
  assign request_space = 2'd2 - request_pending;
  assign list_full = write_count == 10'd512;
  assign list_nearly_full = write_count == 10'd511;

  always_comb begin
    logic head_first;
    logic list_first;
    logic head_second;
    logic list_second;
    logic dead_first;
    logic first_room;
    logic second_room;
    logic first_overflow;
    logic second_overflow;

    head_first = head_ready && (slot_kind[0] == KIND_END || (slot_edge[0] && !head_fresh && slot_less[0]));
    list_first = slot_edge[0] && (head_none || (head_ready && !head_fresh && !slot_less[0]));
    dead_first = slot_kind[0] == KIND_DEAD;
    head_second = head_ready && (slot_kind[1] == KIND_END || (slot_edge[1] && slot_less[1]));
    list_second = slot_edge[1] && (head_none || (head_ready && !slot_less[1]));

    out_head[0] = !list_first;
    out_head[1] = head_second;
    out_writes[0] = list_first ? slot_writes[0] : head_writes;
    out_request[0] = list_first ? slot_request[0] : head_request;
    out_writes[1] = head_second ? head_writes : slot_writes[1];
    out_request[1] = head_second ? head_request : slot_request[1];

    first_room = !out_request[0] || request_space != 2'd0;
    second_room = !out_request[1] || request_space == 2'd2 || (request_space == 2'd1 && !out_request[0]);
    first_overflow = out_writes[0] && list_full;
    second_overflow = out_writes[1] && (list_full || (out_writes[0] && list_nearly_full));

    out_valid[0] = merge_enable && (head_first || list_first) && first_room && !first_overflow;
    out_valid[1] = out_valid[0] && list_first && (head_second || list_second) && second_room && !second_overflow;
    merge_overflow = merge_enable && (((head_first || list_first) && first_room && first_overflow)
                                      || (out_valid[0] && list_first && (head_second || list_second) && second_room
                                          && second_overflow));
    out_writes = out_writes & out_valid;
    out_request = out_request & out_valid;
    take_opening = (out_valid[0] && !list_first) || (out_valid[1] && head_second);
    if (merge_enable && dead_first) begin
      list_consumed = 2'd1;
    end else begin
      list_consumed = 2'(out_valid[0] && list_first) + 2'(out_valid[1] && !head_second);
    end
    write_total = 2'(out_writes[0]) + 2'(out_writes[1]);
    slot_select_next = slot_select;
    if (list_consumed == 2'd1) begin
      slot_select_next = {slot_select[6:0], slot_select[7]};
    end else if (list_consumed == 2'd2) begin
      slot_select_next = {slot_select[5:0], slot_select[7:6]};
    end
  end

  logic [18:0] slot_next_x [2];
  logic [18:0] head_next_x;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_next_x[slot] = slot_entry[slot][18:0] + slot_entry[slot][37:19];
    end
    head_next_x = head_entry[18:0] + head_entry[37:19];
  end

  // write stage, one cycle after the merge
  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid <= 2'b00;
      stage_writes <= 2'b00;
      stage_request <= 2'b00;
      stage_pass <= '0;
    end else begin
      stage_valid <= out_valid;
      stage_writes <= out_writes;
      stage_request <= out_request;
      stage_pass <= pass_number;
    end
  end

  // banks that the write stage fills, decoded ahead
  logic [7:0] sweep_hit [2];

  always_ff @(posedge clk) begin
    if (clear) begin
      sweep_hit[0] <= '0;
      sweep_hit[1] <= '0;
    end else begin
      sweep_hit[0] <= (|out_writes) ? 8'd1 << write_count[2:0] : 8'd0;
      sweep_hit[1] <= (&out_writes) ? 8'd1 << 3'(write_count[2:0] + 3'd1) : 8'd0;
    end
  end

  // Both candidates of each slot are registered already advanced, with the choice between them, so
  // the wide registers do not wait on the merge decision and the write stage has no adder.
  always_ff @(posedge sweep_clock) begin
    stage_array <= !current_array;
    stage_position <= write_count;
    for (int slot = 0; slot < 2; slot++) begin
      stage_slot_entry[slot] <= written_entry(slot_entry[slot], slot_next_x[slot], pass_final);
    end
    stage_head_entry <= written_entry(head_entry, head_next_x, pass_final);
    stage_from_head <= out_head;
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      stage_entry[slot] = stage_from_head[slot] ? stage_head_entry : stage_slot_entry[slot];
    end
  end

  logic [1:0] stage_total;
  logic first_writes;
  logic first_request;
  logic [63:0] write_slot [2];
  logic [9:0] write_position [2];

  always_comb begin
    first_writes = stage_writes[0];
    first_request = stage_request[0];
    stage_total = 2'(stage_writes[0]) + 2'(stage_writes[1]);
    write_slot[0] = first_writes ? stage_entry[0] : stage_entry[1];
    write_slot[1] = stage_entry[1];
    write_position[0] = stage_position;
    write_position[1] = stage_position + 10'd1;
  end

  always_comb begin
    slot_select_load = slot_select;
    if (clear || pass_start) begin
      slot_select_load = 8'd1;
    end else if (pass_active) begin
      slot_select_load = slot_select_next;
    end
  end

  always_ff @(posedge clk) begin
    slot_select <= slot_select_load;
  end

  // bank enables of the next cycle's window
  always_ff @(posedge clk) begin
    if (clear) begin
      window_enable <= '0;
    end else if (pass_start) begin
      window_enable <= window_start;
    end else begin
      case (list_consumed)
        2'd1: window_enable <= window_step[1];
        2'd2: window_enable <= window_step[2];
        default: window_enable <= window_step[0];
      endcase
    end
  end

  // pass end
  logic [9:0] consume_next;
  logic openings_after;
  logic pass_done;
  logic head_load;
  logic list_left_covered;

  assign list_left_covered = list_left == 10'd0 || (list_left == 10'd1 && list_consumed != 2'd0)
                           || (list_left == 10'd2 && list_consumed == 2'd2);

  logic [9:0] write_count_next;

  always_comb begin
    case (list_consumed)
      2'd1: consume_next = consume + 10'd1;
      2'd2: consume_next = consume + 10'd2;
      default: consume_next = consume;
    endcase
    case (write_total)
      2'd1: write_count_next = write_count + 10'd1;
      2'd2: write_count_next = write_count + 10'd2;
      default: write_count_next = write_count;
    endcase
  end

  always_comb begin
    consume_load = consume;
    if (clear || pass_start) begin
      consume_load = '0;
    end else if (pass_active) begin
      consume_load = consume_next;
    end
  end

  always_ff @(posedge clk) begin
    consume <= consume_load;
  end

  assign openings_after = (head_valid_opening && !take_opening) || pass_region;
  assign pass_done = pass_active && !merge_overflow && list_left_covered && !openings_after;
  assign head_load = pass_active && pass_region && !head_stale && (!head_valid_opening || take_opening);

  // The head register also loads while the fetch is stale or no opening is left, because the head is not
  // valid after such an edge. Its load then needs fewer terms than the sorter state.
  logic head_entry_load;

  assign head_entry_load = pass_active && (!head_valid_opening || take_opening);

  // pass scheduling
  logic lanes_quiet;
  logic band_closed;
  logic collected;
  logic collected_now;
  logic list_empty;
  logic could_final;
  logic could_finish;
  logic start_final;
  logic start_merge;
  logic skip_band;
  logic finish_stripe;
  logic begin_stripe;
  logic sorter_full_seen;

  // collect_band + 1, kept as its own register so that the band compare does not load the port and
  // the pass start needs no adder
  logic [23:0] collect_after;

  always_comb begin
    lanes_quiet = !(|opening_busy) && !records_in_flight && !(|opening_valid) && !(|holding_valid);
    band_closed = head_valid ? head_band >= collect_after : last_taken;
    collected_now = lanes_quiet && band_closed;
    list_empty = source_length == 10'd0 && sorter_count == 5'd0;
    could_final = state == STATE_WAIT && collected && !list_empty;
    could_finish = state == STATE_WAIT && collected && list_empty && !head_valid;
    start_final = could_final && sweep_free;
    start_merge = state == STATE_WAIT && !collected && sorter_count == 5'(SORTER_ENTRIES) && sorter_full_seen;
    skip_band = state == STATE_WAIT && collected && list_empty && head_valid;
    begin_stripe = state == STATE_IDLE && head_valid;
    finish_stripe = (could_finish && sweep_free)
                  || (state == STATE_IDLE && !head_valid && last_taken && lanes_quiet && sorter_count == 5'd0 && sweep_free);
    pass_start = start_final || start_merge;
  end


  // The band closure is taken a cycle late. Inputs of one cycle stay consistent with each other, and the
  // manager's own change of collect_band clears it.
  // A merge pass waits until the sorter has been full for a cycle, so that collected covers the last
  // opening inserted and a full sorter with nothing more to come starts the final pass instead.
  always_ff @(posedge clk) begin
    if (clear) begin
      collected <= 1'b0;
      sorter_full_seen <= 1'b0;
    end else begin
      collected <= collected_now && !skip_band && !begin_stripe;
      sorter_full_seen <= sorter_count == 5'(SORTER_ENTRIES);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= STATE_IDLE;
      pass_final <= 1'b0;
      current_array <= 1'b0;
      source_length <= '0;
      pass_number <= '0;
      list_left <= '0;
      write_count <= '0;
      collect_band <= '0;
      collect_after <= 24'd1;
      collect_valid <= 1'b0;
      error_list <= 1'b0;
      manager_stalled <= 1'b0;
    end else begin
      error_list <= 1'b0;
      manager_stalled <= state == STATE_WAIT && !could_final && !start_merge && !skip_band && !could_finish
                         && request_pending == 2'd0;
      case (state)
        STATE_IDLE: begin
          if (begin_stripe) begin
            state <= STATE_WAIT;
            collect_band <= head_band;
            collect_after <= head_band + 24'd1;
            collect_valid <= 1'b1;
          end else if (finish_stripe) begin
            state <= STATE_DONE;
          end
        end
        STATE_WAIT: begin
          if (pass_start) begin
            state <= STATE_PASS;
            pass_final <= start_final;
            pass_number <= pass_number + 2'd1;
            list_left <= source_length;
            write_count <= '0;
            if (start_final) begin
              collect_band <= collect_after;
              collect_after <= collect_after + 24'd1;
            end
          end else if (skip_band) begin
            collect_band <= head_band;
            collect_after <= head_band + 24'd1;
          end else if (finish_stripe) begin
            state <= STATE_DONE;
            collect_valid <= 1'b0;
          end
        end
        STATE_PASS: begin
          case (list_consumed)
            2'd1: list_left <= list_left - 10'd1;
            2'd2: list_left <= list_left - 10'd2;
            default: list_left <= list_left;
          endcase
          write_count <= write_count_next;
          if (merge_overflow) begin
            state <= STATE_HALT;
            collect_valid <= 1'b0;
            error_list <= 1'b1;
          end else if (pass_done) begin
            state <= STATE_WAIT;
            current_array <= !current_array;
            source_length <= write_count_next;
          end
        end
        STATE_DONE: begin
          if (!last_taken) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // strip generator output
  always_ff @(posedge clk) begin
    if (clear) begin
      sweep_valid <= 1'b0;
      sweep_edge_valid <= 2'b00;
      sweep_band_start <= 1'b0;
      sweep_stripe_end <= 1'b0;
    end else if (start_final) begin
      sweep_valid <= 1'b1;
      sweep_edge_valid <= 2'b00;
      sweep_band_start <= 1'b1;
      sweep_stripe_end <= 1'b0;
    end else if (finish_stripe) begin
      sweep_valid <= 1'b1;
      sweep_edge_valid <= 2'b00;
      sweep_band_start <= 1'b0;
      sweep_stripe_end <= 1'b1;
    end else if (pass_final && out_valid[0]) begin
      sweep_valid <= 1'b1;
      sweep_edge_valid <= out_valid;
      sweep_band_start <= 1'b0;
      sweep_stripe_end <= 1'b0;
    end else if (sweep_ready) begin
      sweep_valid <= 1'b0;
    end
  end

  // The sides are loaded whenever the output is free, because only a beat with edges reads them.
  logic [46:0] sweep_slot_side [2];
  logic [46:0] sweep_head_side;
  logic [1:0] sweep_from_head;
  logic [46:0] sweep_side [2];

  always_ff @(posedge clk) begin
    if (start_final) begin
      sweep_band <= collect_band;
    end
    if (sweep_free) begin
      for (int slot = 0; slot < 2; slot++) begin
        sweep_slot_side[slot] <= {slot_entry[slot][54:46], slot_next_x[slot], slot_entry[slot][18:0]};
      end
      sweep_head_side <= {head_entry[54:46], head_next_x, head_entry[18:0]};
      sweep_from_head <= out_head;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      sweep_side[slot] = sweep_from_head[slot] ? sweep_head_side : sweep_slot_side[slot];
    end
    sweep_x_top0 = sweep_side[0][18:0];
    sweep_x_bot0 = sweep_side[0][37:19];
    sweep_dir0 = sweep_side[0][38];
    sweep_tag0 = sweep_side[0][46:39];
    sweep_x_top1 = sweep_side[1][18:0];
    sweep_x_bot1 = sweep_side[1][37:19];
    sweep_dir1 = sweep_side[1][38];
    sweep_tag1 = sweep_side[1][46:39];
  end

  // committed positions of the current array
  // Every write-stage cycle carries the number of the pass that it belongs to. The current pass may read
  // only what the previous pass has presented to the banks in an earlier cycle, and all of it once the
  // banks have seen a cycle of the current pass. The count is wanted for the next cycle, within the pass
  // or at its start. A pass that ends in this cycle reads nothing in the next.
  logic [1:0] bank_sweep_count;
  logic [1:0] bank_pass;
  logic [9:0] commit_count;
  logic [1:0] commit_pass;
  logic [9:0] commit_count_next;

  function automatic logic [9:0] committed_for(input logic [1:0] pass, input logic [1:0] written_pass,
                                               input logic [9:0] written_count, input logic [9:0] length);
    if (written_pass == pass) begin
      return length;
    end else if (written_pass == pass - 2'd1) begin
      return written_count;
    end
    return '0;
  endfunction

  always_comb begin
    if (bank_pass != commit_pass) begin
      commit_count_next = 10'(bank_sweep_count);
    end else begin
      commit_count_next = commit_count + 10'(bank_sweep_count);
    end
    committed_in_pass = committed_for(pass_number, bank_pass, commit_count_next, source_length);
    committed_at_start = committed_for(pass_number + 2'd1, bank_pass, commit_count_next, source_length);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      bank_sweep_count <= '0;
      bank_pass <= '0;
      commit_count <= '0;
      commit_pass <= '0;
    end else begin
      bank_sweep_count <= stage_total;
      bank_pass <= stage_pass;
      commit_count <= commit_count_next;
      commit_pass <= bank_pass;
    end
  end

  // continuation requests
  // The merge counts the requests that are queued or still in the write stage, so the queue never
  // overflows although its pushes come a cycle after the decision.
  logic [7:0] request_ready_wide;
  logic request_pop;
  logic [17:0] request_push [2];
  logic [1:0] request_kept;
  logic [17:0] request_front;
  logic [1:0] stage_requests;
  logic [1:0] merge_requests;

  always_comb begin
    request_ready_wide = 8'(request_ready);
    request_pop = request_count != 2'd0 && request_ready_wide[request_store[0][17:15]];
    stage_requests = 2'(stage_request[0]) + 2'(stage_request[1]);
    merge_requests = 2'(out_request[0]) + 2'(out_request[1]);
    for (int slot = 0; slot < 2; slot++) begin
      request_push[slot] = {stage_entry[slot][57:55], stage_entry[slot][62:58], stage_array,
                            write_position[slot == 1 ? 32'(first_writes) : 0][8:0]};
    end
    if (!first_request) begin
      request_push[0] = request_push[1];
    end
    request_kept = request_count - 2'(request_pop);
    request_front = request_pop ? request_store[1] : request_store[0];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      request_count <= 2'd0;
      request_pending <= 2'd0;
    end else begin
      request_count <= request_kept + stage_requests;
      request_pending <= request_pending - 2'(request_pop) + merge_requests;
    end
    if (request_kept != 2'd0) begin
      request_store[0] <= request_front;
    end else begin
      request_store[0] <= request_push[0];
    end
    if (request_kept == 2'd2) begin
      request_store[1] <= request_store[1];
    end else if (request_kept == 2'd1) begin
      request_store[1] <= request_push[0];
    end else begin
      request_store[1] <= request_push[1];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request_valid[lane] = request_count != 2'd0 && request_store[0][17:15] == 3'(lane);
    end
    request_slot = request_store[0][14:10];
    request_position = request_store[0][9:0];
  end

  // bank writes
  // Only the banks that the write stage fills in this cycle are closed to the lanes, so a pass that waits
  // at a placeholder leaves every port free.
  logic [7:0] sweep_reserved;
  logic [LANES-1:0] lane_asks [8];
  logic [LANES-1:0] lane_grant [8];
  logic [LANES-1:0] lane_taken;
  logic [7:0] lane_hit;
  logic [63:0] lane_data [8];
  logic [6:0] lane_row [8];
  logic [7:0] bank_write_enable;
  logic [6:0] bank_write_address [8];
  logic [63:0] bank_write_data [8];

  always_comb begin
    sweep_reserved = sweep_hit[0] | sweep_hit[1];

    // lowest lane of each bank, chosen without the sweep so that the lane data does not wait on it
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_asks[bank][lane] = continuation_valid[lane] && continuation_position[lane*10 +: 3] == 3'(bank);
      end
      lane_grant[bank] = lane_asks[bank] & ~(lane_asks[bank] - 1'b1);
      lane_hit[bank] = (|lane_asks[bank]) && !sweep_reserved[bank];
      lane_data[bank] = '0;
      lane_row[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_grant[bank][lane]) begin
          lane_data[bank] = lane_data[bank] | continuation_entry[lane*64 +: 64];
          lane_row[bank] = lane_row[bank] | {continuation_position[lane*10 + 9], continuation_position[lane*10 + 3 +: 6]};
        end
      end
    end
    lane_taken = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (!sweep_reserved[bank]) begin
        lane_taken = lane_taken | lane_grant[bank];
      end
    end
  end

  assign continuation_taken = lane_taken;

  always_ff @(posedge clk) begin
    if (clear) begin
      bank_write_enable <= '0;
    end else begin
      bank_write_enable <= sweep_hit[0] | sweep_hit[1] | lane_hit;
    end
  end

  always_ff @(posedge sweep_clock) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (sweep_hit[0][bank]) begin
        bank_write_address[bank] <= {stage_array, write_position[0][8:3]};
        bank_write_data[bank] <= write_slot[0];
      end else if (sweep_hit[1][bank]) begin
        bank_write_address[bank] <= {stage_array, write_position[1][8:3]};
        bank_write_data[bank] <= write_slot[1];
      end else begin
        bank_write_address[bank] <= lane_row[bank];
        bank_write_data[bank] <= lane_data[bank];
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    pspg_regfile_128x64 u_bank (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_row[bank]),
      .read_data     (bank_read_data[bank]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[bank]),
      .write_data    (bank_write_data[bank])
    );
  end

  // inserted edges, counted a cycle later
  logic [LANES:0] inserted;
  logic [3:0] inserted_total;

  always_comb begin
    inserted_total = '0;
    for (int source = 0; source <= LANES; source++) begin
      inserted_total = inserted_total + 4'(inserted[source]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      inserted <= '0;
      inserted_count <= '0;
    end else begin
      inserted[LANES] <= take_opening;
      for (int lane = 0; lane < LANES; lane++) begin
        inserted[lane] <= lane_taken[lane] && continuation_entry[lane*64 + 39 +: 7] != 7'd0;
      end
      inserted_count <= inserted_total;
    end
  end

  // sorter credits
  // A lane may hold two credits, so that it can ask for the next one while it computes an opening. Its
  // second opening can then arrive before the first is inserted, and waits in the spare register.
  logic [LANES-1:0] credit_request_seen;
  logic [5:0] credits_used;
  logic [7:0] grant_eligible;
  logic grant_found;
  logic [$clog2(LANES)-1:0] grant_lane;

  always_comb begin
    credits_used = 6'(sorter_count) + 6'(head_valid_opening);
    for (int lane = 0; lane < LANES; lane++) begin
      credits_used = credits_used + 6'(holding_valid[lane]) + 6'(spare_valid[lane]) + 6'(reserved[lane])
                   + 6'(opening_credit_grant[lane]);
      grant_eligible[lane] = credit_request_seen[lane] && !opening_credit_grant[lane]
                             && 3'(reserved[lane]) + 3'(holding_valid[lane]) + 3'(spare_valid[lane]) < 3'd2;
    end
    for (int lane = LANES; lane < 8; lane++) begin
      grant_eligible[lane] = 1'b0;
    end
    grant_found = 1'b0;
    grant_lane = '0;
    for (int turn = 0; turn < LANES; turn++) begin
      logic [3:0] lane;
      lane = 4'(grant_pointer) + 4'(turn);
      if (lane >= 4'(LANES)) begin
        lane = lane - 4'(LANES);
      end
      if (!grant_found && grant_eligible[lane[2:0]]) begin
        grant_found = 1'b1;
        grant_lane = ($clog2(LANES))'(lane);
      end
    end
    if (credits_used >= 6'(SORTER_ENTRIES)) begin
      grant_found = 1'b0;
    end
  end

  // sorter: entries stay in their slot, and the slot list holds the merge order with the head last
  // Openings that arrive during a pass go to the front of the list (the late region), which the pass never
  // takes, so the head always belongs to the band and pass being merged.
  logic [SORTER_ENTRIES-1:0] slot_free;
  logic [3:0] sorter_order [SORTER_ENTRIES];
  logic searching;
  logic [$clog2(LANES)-1:0] search_lane;
  logic search_fetched;
  logic [4:0] region_end;
  logic [SORTER_ENTRIES-1:0] slot_greater;
  logic [SORTER_ENTRIES-1:0] slot_greater_seen;
  logic [SORTER_ENTRIES-1:0] greater_seen;
  logic [38:0] insert_key;
  logic insert_now;
  logic [$clog2(LANES)-1:0] first_holding;
  logic [3:0] free_slot;
  logic [SORTER_ENTRIES-1:0] free_onehot;
  logic [SORTER_ENTRIES-1:0] head_onehot;
  logic [SORTER_ENTRIES-1:0] second_position;
  logic [3:0] second_slot;
  logic insert_at_head;
  logic insert_at_second;
  logic [63:0] insert_entry;
  logic [LANES-1:0] opening_arrives;
  logic [LANES-1:0] holding_taken;

  // dead openings only release their credit
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      opening_arrives[lane] = opening_valid[lane] && opening_entry[lane*64 + 39 +: 6] != 6'd0;
      holding_taken[lane] = insert_now && search_lane == ($clog2(LANES))'(lane);
    end
  end

  always_comb begin
    first_holding = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (holding_valid[lane]) begin
        first_holding = ($clog2(LANES))'(lane);
      end
    end
    free_slot = '0;
    for (int slot = SORTER_ENTRIES - 1; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        free_slot = 4'(slot);
      end
    end
    free_onehot = slot_free & ~(slot_free - 1'b1);
    insert_entry = holding_entry[search_lane];
    region_end = pass_active ? sorter_late : sorter_count;
    for (int slot = 0; slot < SORTER_ENTRIES; slot++) begin
      slot_greater[slot] = !slot_free[slot] && merge_key(sorter_entry[slot][38:0]) > insert_key;
    end
    for (int index = 0; index < SORTER_ENTRIES; index++) begin
      greater_seen[index] = slot_greater_seen[sorter_order[index]] && 5'(index) < region_end;
    end
    insert_now = searching && search_fetched;
  end

  // head slot of the sorter
  // The slot of the last list position is kept as a one-hot register, so the head fetch selects straight
  // from it. A head load moves it to the position before, and an insertion at the new last position
  // moves it to the inserted slot. head_position is sorter_count - 1 as a one-hot rotation.
  always_comb begin
    second_position = {head_position[0], head_position[SORTER_ENTRIES-1:1]};
    second_slot = '0;
    for (int index = 0; index < SORTER_ENTRIES; index++) begin
      if (second_position[index]) begin
        second_slot = second_slot | sorter_order[index];
      end
    end
    insert_at_head = sorter_count == 5'd0 || (|(greater_seen & head_position));
    insert_at_second = !(|(greater_seen & head_position))
                     && (sorter_count == 5'd1 || (|(greater_seen & second_position)));
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      head_onehot <= '0;
    end else if (insert_now && (insert_at_head || (head_load && insert_at_second))) begin
      head_onehot <= free_onehot;
    end else if (head_load) begin
      head_onehot <= SORTER_ENTRIES'(1) << second_slot;
    end
  end

  // pass region, sorter_count > sorter_late, registered
  // Every compare is made on the counts after an insertion, and the late head load and pass end
  // only choose among them.
  logic [4:0] count_inserted;
  logic [4:0] late_inserted;
  logic region_next;

  always_comb begin
    count_inserted = sorter_count + 5'(insert_now);
    late_inserted = sorter_late + 5'(pass_active && insert_now);
    if (pass_done) begin
      region_next = head_load ? count_inserted > 5'd1 : count_inserted != 5'd0;
    end else begin
      region_next = head_load ? count_inserted > late_inserted + 5'd1 : count_inserted > late_inserted;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      holding_valid <= '0;
      spare_valid <= '0;
      credit_request_seen <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        reserved[lane] <= 2'd0;
      end
      opening_credit_grant <= '0;
      grant_pointer <= '0;
      sorter_count <= '0;
      head_position <= SORTER_ENTRIES'(1) << (SORTER_ENTRIES - 1);
      sorter_late <= '0;
      pass_region <= 1'b0;
      head_valid_opening <= 1'b0;
      head_fresh <= 1'b0;
      head_stale <= 1'b0;
      slot_free <= '1;
      searching <= 1'b0;
      search_lane <= '0;
      search_fetched <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (opening_arrives[lane] && holding_valid[lane] && !holding_taken[lane]) begin
          spare_valid[lane] <= 1'b1;
        end else if (opening_arrives[lane]) begin
          holding_valid[lane] <= 1'b1;
        end else if (holding_taken[lane]) begin
          holding_valid[lane] <= spare_valid[lane];
          spare_valid[lane] <= 1'b0;
        end
        // the entry is reserved only if the lane still asks while the grant is shown
        opening_credit_grant[lane] <= grant_found && grant_lane == ($clog2(LANES))'(lane);
        reserved[lane] <= reserved[lane] + 2'(opening_credit_grant[lane] && opening_credit_request[lane])
                        - 2'(opening_valid[lane]);
      end
      credit_request_seen <= opening_credit_request & ~opening_credit_grant;
      if (grant_found) begin
        grant_pointer <= (grant_lane == ($clog2(LANES))'(LANES - 1)) ? '0 : grant_lane + 1'b1;
      end

      // insertion point: every slot is compared in one cycle, and the next maps the slots to positions
      // and inserts
      // The region is sorted, so its greater keys are a run from position 0 and the new entry goes
      // after it. The region is the whole sorter outside a pass and the late entries during one. A pass
      // starts only with no opening held, and its head loads never touch the late entries, so the
      // compare holds until the insertion.
      if (!searching) begin
        search_fetched <= 1'b0;
        if (|holding_valid) begin
          searching <= 1'b1;
          search_lane <= first_holding;
        end
      end else if (insert_now) begin
        searching <= 1'b0;
      end else begin
        slot_greater_seen <= slot_greater;
        search_fetched <= 1'b1;
      end

      for (int slot = 0; slot < SORTER_ENTRIES; slot++) begin
        if (insert_now && free_onehot[slot]) begin
          slot_free[slot] <= 1'b0;
        end else if (head_load && next_head_onehot[slot]) begin
          slot_free[slot] <= 1'b1;
        end
      end
      sorter_count <= sorter_count + 5'(insert_now) - 5'(head_load);
      if (insert_now && !head_load) begin
        head_position <= {head_position[SORTER_ENTRIES-2:0], head_position[SORTER_ENTRIES-1]};
      end else if (head_load && !insert_now) begin
        head_position <= {head_position[0], head_position[SORTER_ENTRIES-1:1]};
      end
      if (pass_done) begin
        sorter_late <= '0;
      end else if (pass_active && insert_now) begin
        sorter_late <= sorter_late + 5'd1;
      end
      pass_region <= region_next;
      head_fresh <= head_load;
      head_stale <= head_load || (insert_now && !pass_active);
      if (head_load) begin
        head_valid_opening <= 1'b1;
      end else if (take_opening || !pass_active) begin
        head_valid_opening <= 1'b0;
      end
    end
  end

  // The head is fetched a cycle ahead, so it is stale for one cycle after a head load or an insertion
  // (head_stale), and a head load waits out that cycle.
  always_ff @(posedge clk) begin
    logic [63:0] entry;
    entry = '0;
    for (int slot = 0; slot < SORTER_ENTRIES; slot++) begin
      if (head_onehot[slot]) begin
        entry = entry | sorter_entry[slot];
      end
    end
    next_head_onehot <= head_onehot;
    next_head_entry <= entry;
  end

  always_ff @(posedge sweep_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (opening_arrives[lane] && holding_valid[lane] && !holding_taken[lane]) begin
        spare_entry[lane] <= opening_entry[lane*64 +: 64];
      end else if (opening_arrives[lane]) begin
        holding_entry[lane] <= opening_entry[lane*64 +: 64];
      end else if (holding_taken[lane]) begin
        holding_entry[lane] <= spare_entry[lane];
      end
    end
    for (int slot = 0; slot < SORTER_ENTRIES; slot++) begin
      if (insert_now && free_onehot[slot]) begin
        sorter_entry[slot] <= insert_entry;
      end
    end
    if (insert_now) begin
      for (int index = 0; index < SORTER_ENTRIES; index++) begin
        if (!greater_seen[index] && (index == 0 || greater_seen[index == 0 ? 0 : index - 1])) begin
          sorter_order[index] <= free_slot;
        end else if (index > 0 && !greater_seen[index == 0 ? 0 : index - 1]) begin
          sorter_order[index] <= sorter_order[index == 0 ? 0 : index - 1];
        end
      end
    end
    if (!searching) begin
      insert_key <= merge_key(holding_entry[first_holding][38:0]);
    end
  end

  // head register
  // The head has a clock gate of its own, because its load comes at the end of the merge decision and
  // would otherwise select in every one of its flops.
  logic head_clock;

  pspg_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (clear | head_entry_load),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= next_head_entry;
    head_writes <= !pass_final || next_head_entry[44:39] != 6'd1 || next_head_entry[45];
    head_request <= pass_final && next_head_entry[44:39] == 6'd1 && next_head_entry[45];
  end

endmodule

module pspg_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         scan_en,

  input  logic [15:0]  set_max_width,
  input  logic [6:0]   set_max_height,
  input  logic [2:0]   set_band_h,

  input  logic         strip_valid,
  output logic         strip_ready,
  input  logic [18:0]  strip_xl_top,
  input  logic [18:0]  strip_xl_bot,
  input  logic [18:0]  strip_xr_top,
  input  logic [18:0]  strip_xr_bot,
  input  logic [7:0]   strip_tag,
  input  logic         strip_band_start,
  input  logic [23:0]  strip_band,
  input  logic         strip_stripe_end,

  output logic         shot_valid,
  input  logic         shot_ready,
  output logic [127:0] shot_data,
  output logic         shot_end,

  output logic         error_merge
);

  typedef struct packed {
    logic        band_start;
    logic        stripe_end;
    logic [23:0] band;
    logic [18:0] xl_top;
    logic [18:0] xr_top;
    logic [18:0] xl_bot;
    logic [18:0] xr_bot;
    logic [19:0] left_step;
    logic [19:0] right_step;
    logic [7:0]  tag;
  } strip_t;

  // open trapezoid as kept in the SRAMs, described by its bottom corners
  typedef struct packed {
    logic [23:0] band;
    logic [7:0]  tag;
    logic [6:0]  height;
    logic [19:0] right_step;
    logic [19:0] left_step;
    logic [18:0] xr_bot;
    logic [18:0] xl_bot;
  } trapezoid_t;

  typedef struct packed {
    logic       stripe_end;
    trapezoid_t trapezoid;
  } closed_t;

  logic clear;
  logic gated_clk;
  logic gate_enable;

  assign clear = rst | flush;

  // settings
  // loaded from the stripe's shadow set on the free-running clock, so they are current whenever the gate opens.
  logic [17:0] width_step;
  logic [6:0]  height_limit;
  logic [2:0]  band_shift;

  always_ff @(posedge clk) begin
    width_step <= {(set_max_width == 16'd0) ? 16'd1 : set_max_width, 2'b00};
    height_limit <= (set_max_height == 7'd0) ? 7'd1 : set_max_height;
    band_shift <= set_band_h;
  end

  // strip buffer
  // a ring of two entries. the walk compares both entries with every queued trapezoid, so a pop moves
  // only the read pointer and no wide register waits on the walk's decision.
  strip_t     strip_buffer [2];
  strip_t     strip_incoming;
  strip_t     strip_head;
  logic [1:0] strip_filled;
  logic       strip_write_slot;
  logic       strip_read_slot;
  logic       strip_push;
  logic       strip_pop;

  assign strip_incoming.band_start = strip_band_start;
  assign strip_incoming.stripe_end = strip_stripe_end & !strip_band_start;
  assign strip_incoming.band = strip_band;
  assign strip_incoming.xl_top = strip_xl_top;
  assign strip_incoming.xr_top = strip_xr_top;
  assign strip_incoming.xl_bot = strip_xl_bot;
  assign strip_incoming.xr_bot = strip_xr_bot;
  assign strip_incoming.left_step = {1'b0, strip_xl_bot} - {1'b0, strip_xl_top};
  assign strip_incoming.right_step = {1'b0, strip_xr_bot} - {1'b0, strip_xr_top};
  assign strip_incoming.tag = strip_tag;

  assign strip_ready = strip_filled != 2'd2;
  assign strip_push = strip_valid & strip_ready;
  assign strip_head = strip_buffer[strip_read_slot];

  always_ff @(posedge gated_clk) begin
    if (strip_push) begin
      strip_buffer[strip_write_slot] <= strip_incoming;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      strip_filled <= '0;
      strip_write_slot <= 1'b0;
      strip_read_slot <= 1'b0;
    end else begin
      strip_filled <= strip_filled + 2'(strip_push) - 2'(strip_pop);
      strip_write_slot <= strip_write_slot ^ strip_push;
      strip_read_slot <= strip_read_slot ^ strip_pop;
    end
  end

  // previous band's list: reads and prefetch queue
  // a read reaches the queue two cycles after it is issued (SRAM input register, then the macro),
  // so four entries let the walk take one trapezoid a cycle with two more to look at. the queue is a
  // ring, and entries taken in this cycle count as free.
  logic [127:0] ram_read_data [2];
  logic [1:0]   ram_enable;
  logic [1:0]   ram_write;
  logic [7:0]   ram_address [2];
  logic [127:0] ram_write_data;

  logic         previous_select;
  logic [8:0]   previous_count;
  logic [8:0]   current_count;
  logic [8:0]   read_address;
  logic [1:0]   read_stage;
  logic         read_issue;
  logic         overflowed;

  trapezoid_t   queue [4];
  trapezoid_t   queue_head;
  trapezoid_t   queue_next;
  trapezoid_t   returned;
  logic [2:0]   queue_filled;
  logic [1:0]   queue_write_slot;
  logic [1:0]   queue_read_slot;
  logic [1:0]   queue_next_slot;
  logic [1:0]   queue_taken;
  logic [2:0]   queue_claimed;

  assign queue_claimed = queue_filled + 3'(read_stage[0]) + 3'(read_stage[1]);
  assign read_issue = !overflowed & (read_address != previous_count) & (queue_claimed < 3'd4 + 3'(queue_taken));
  assign queue_next_slot = queue_read_slot + 2'd1;
  assign queue_head = queue[queue_read_slot];
  assign queue_next = queue[queue_next_slot];

  always_ff @(posedge gated_clk) begin
    if (read_stage[1]) begin
      queue[queue_write_slot] <= returned;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      read_stage <= '0;
      queue_filled <= '0;
      queue_write_slot <= '0;
      queue_read_slot <= '0;
    end else begin
      read_stage <= {read_stage[0], read_issue};
      queue_filled <= queue_filled + 3'(read_stage[1]) - 3'(queue_taken);
      queue_write_slot <= queue_write_slot + 2'(read_stage[1]);
      queue_read_slot <= queue_read_slot + queue_taken;
    end
  end

  // strip against trapezoid, for every pair of entries
  // each pair is compared when one of its entries loads, against the other's value after the same
  // edge, so the walk starts from flops. the height limit may change while the gate is closed, so its
  // compare stays behind the flops.
  function automatic logic same_edges(input trapezoid_t trapezoid, input strip_t strip);
    return (trapezoid.xl_bot == strip.xl_top) & (trapezoid.xr_bot == strip.xr_top)
         & (trapezoid.left_step == strip.left_step) & (trapezoid.right_step == strip.right_step)
         & (trapezoid.tag == strip.tag);
  endfunction

  logic [3:0] pair_matches [2];
  logic [3:0] pair_continues [2];
  logic [3:0] pair_closes [2];
  logic [3:0] height_room;
  logic [1:0] strip_loads;
  logic [3:0] queue_loads;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      strip_loads[entry] = strip_push & (strip_write_slot == 1'(entry));
    end
    for (int slot = 0; slot < 4; slot++) begin
      queue_loads[slot] = read_stage[1] & (queue_write_slot == 2'(slot));
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (strip_loads[entry] & queue_loads[slot]) begin
          pair_matches[entry][slot] <= same_edges(returned, strip_incoming);
          pair_closes[entry][slot] <= returned.xl_bot <= strip_incoming.xl_top;
        end else if (strip_loads[entry]) begin
          pair_matches[entry][slot] <= same_edges(queue[slot], strip_incoming);
          pair_closes[entry][slot] <= queue[slot].xl_bot <= strip_incoming.xl_top;
        end else if (queue_loads[slot]) begin
          pair_matches[entry][slot] <= same_edges(returned, strip_buffer[entry]);
          pair_closes[entry][slot] <= returned.xl_bot <= strip_buffer[entry].xl_top;
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      height_room[slot] = queue[slot].height < height_limit;
      for (int entry = 0; entry < 2; entry++) begin
        pair_continues[entry][slot] = pair_matches[entry][slot] & height_room[slot];
      end
    end
  end

  // walk
  logic        current_band_valid;
  logic [23:0] current_band;
  logic        adjacent;
  logic        final_pass;

  logic        trapezoid_ready;
  logic        previous_done;
  logic        head_is_strip;
  logic        head_is_marker;
  logic        continues;
  logic        closes_first;
  logic [1:0]  closed_filled;
  logic        closed_room;

  assign trapezoid_ready = queue_filled != 3'd0;
  assign previous_done = (queue_filled == 3'd0) & (read_stage == 2'd0) & (read_address == previous_count);
  assign head_is_strip = (strip_filled != 2'd0) & !strip_head.band_start & !strip_head.stripe_end;
  assign head_is_marker = (strip_filled != 2'd0) & (strip_head.band_start | strip_head.stripe_end);
  assign closed_room = closed_filled != 2'd2;

  assign continues = adjacent & pair_continues[strip_read_slot][queue_read_slot];
  assign closes_first = pair_closes[strip_read_slot][queue_read_slot];

  // second trapezoid, for a close followed by an extension or an opening in the same cycle
  logic next_ready;
  logic next_absent;
  logic next_continues;
  logic next_closes_first;

  assign next_ready = queue_filled >= 3'd2;
  assign next_absent = (queue_filled == 3'd1) & (read_stage == 2'd0) & (read_address == previous_count);
  assign next_continues = adjacent & pair_continues[strip_read_slot][queue_next_slot];
  assign next_closes_first = pair_closes[strip_read_slot][queue_next_slot];

  logic do_extend;
  logic do_extend_next;
  logic do_close;
  logic do_open;
  logic do_band;
  logic do_last_pass;
  logic do_finish;
  logic write_list;
  logic write_go;
  logic swap;

  always_comb begin
    do_extend = 1'b0;
    do_extend_next = 1'b0;
    do_close = 1'b0;
    do_open = 1'b0;
    do_band = 1'b0;
    do_last_pass = 1'b0;
    do_finish = 1'b0;
    if (!overflowed) begin
      if (trapezoid_ready & head_is_strip & continues) begin
        do_extend = 1'b1;
      end else if (trapezoid_ready & (head_is_marker | (head_is_strip & closes_first))) begin
        do_close = closed_room;
        if (closed_room & head_is_strip) begin
          if (next_ready & next_continues) begin
            do_extend_next = 1'b1;
          end else if ((next_ready & !next_closes_first) | next_absent) begin
            do_open = 1'b1;
          end
        end
      end else if (head_is_strip & (trapezoid_ready | previous_done)) begin
        do_open = 1'b1;
      end else if (head_is_marker & previous_done) begin
        if (strip_head.band_start) begin
          do_band = 1'b1;
        end else if (!final_pass) begin
          do_last_pass = 1'b1;
        end else begin
          do_finish = closed_room;
        end
      end
    end
  end

  assign write_list = do_extend | do_extend_next | do_open;
  assign write_go = write_list & !current_count[8];
  assign swap = do_band | do_last_pass;
  assign queue_taken = 2'(do_extend | do_close) + 2'(do_extend_next);
  assign strip_pop = do_extend | do_extend_next | do_open | do_band | do_finish;

  // the read data is selected by copies of previous_select in kit flops, because synthesis merges
  // equal registers and one select would drive every returned bit
  localparam int RETURN_COPIES = 4;
  localparam int RETURN_BITS = $bits(trapezoid_t);

  logic                     previous_select_load;
  logic [RETURN_COPIES-1:0] return_select;
  logic [RETURN_BITS-1:0]   returned_bits;

  assign previous_select_load = !clear & (previous_select ^ swap);

  for (genvar copy = 0; copy < RETURN_COPIES; copy++) begin : g_return_select
    DFFHQNx1_ASAP7_75t_R u_flop (
      .CLK (clk),
      .D   (!previous_select_load),
      .QN  (return_select[copy])
    );
  end

  always_comb begin
    for (int index = 0; index < RETURN_BITS; index++) begin
      returned_bits[index] = ram_read_data[return_select[index * RETURN_COPIES / RETURN_BITS]][index];
    end
  end

  assign returned = trapezoid_t'(returned_bits);

  // list state
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      previous_select <= 1'b0;
      previous_count <= '0;
      current_count <= '0;
      read_address <= '0;
      current_band_valid <= 1'b0;
      current_band <= '0;
      adjacent <= 1'b0;
      final_pass <= 1'b0;
      overflowed <= 1'b0;
      error_merge <= 1'b0;
    end else begin
      error_merge <= 1'b0;
      if (read_issue) begin
        read_address <= read_address + 9'd1;
      end
      if (write_go) begin
        current_count <= current_count + 9'd1;
      end
      if (write_list & current_count[8]) begin
        overflowed <= 1'b1;
        error_merge <= 1'b1;
      end
      if (swap) begin
        previous_select <= !previous_select;
        previous_count <= current_count;
        current_count <= '0;
        read_address <= '0;
      end
      if (do_band) begin
        current_band_valid <= 1'b1;
        current_band <= strip_head.band;
        adjacent <= current_band_valid & (strip_head.band == current_band + 24'd1);
      end
      if (do_last_pass) begin
        final_pass <= 1'b1;
      end
      if (do_finish) begin
        final_pass <= 1'b0;
        previous_count <= '0;
        read_address <= '0;
        current_band_valid <= 1'b0;
        adjacent <= 1'b0;
      end
    end
  end

  // list writes and SRAM inputs
  // every SRAM input comes straight from a register, and the write data register is shared because
  // only one macro writes in a cycle. the write data is loaded in every cycle and used only in the
  // cycle after a write, so the wide register does not wait on the walk's decision.
  trapezoid_t written;
  logic [6:0] head_height;
  logic [6:0] next_height;

  assign head_height = queue_head.height + 7'd1;
  assign next_height = queue_next.height + 7'd1;
  assign written.band = do_extend_next ? queue_next.band : (do_extend ? queue_head.band : current_band);
  assign written.tag = strip_head.tag;
  assign written.height = do_extend_next ? next_height : (do_extend ? head_height : 7'd1);
  assign written.right_step = strip_head.right_step;
  assign written.left_step = strip_head.left_step;
  assign written.xr_bot = strip_head.xr_bot;
  assign written.xl_bot = strip_head.xl_bot;

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      ram_enable <= '0;
      ram_write <= '0;
    end else begin
      for (int unit = 0; unit < 2; unit++) begin
        if (unit == int'(previous_select)) begin
          ram_enable[unit] <= read_issue;
          ram_write[unit] <= 1'b0;
        end else begin
          ram_enable[unit] <= write_go;
          ram_write[unit] <= 1'b1;
        end
      end
    end
  end

  // the addresses load in every cycle as well, because a macro reads its address only when enabled
  always_ff @(posedge gated_clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      if (unit == int'(previous_select)) begin
        ram_address[unit] <= read_address[7:0];
      end else begin
        ram_address[unit] <= current_count[7:0];
      end
    end
    ram_write_data <= 128'(written);
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_list
    pspg_sram_256x128 u_list (
      .clk       (clk),
      .enable    (ram_enable[unit]),
      .write     (ram_write[unit]),
      .address   (ram_address[unit]),
      .write_data(ram_write_data),
      .read_data (ram_read_data[unit])
    );
  end

  // closed trapezoid buffer
  // the trapezoid at the walk's head is copied into the free entry in every cycle, and only the fill
  // count waits on the decision to close it.
  closed_t    closing;
  closed_t    closed_buffer [2];
  closed_t    closed_head;
  logic       closed_push;
  logic       closed_pop;

  assign closing.stripe_end = do_finish;
  assign closing.trapezoid = queue_head;
  assign closed_push = do_close | do_finish;
  assign closed_head = closed_buffer[0];

  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (2'(slot) == closed_filled - 2'(closed_pop)) begin
        closed_buffer[slot] <= closing;
      end else if (closed_pop & (slot == 0)) begin
        closed_buffer[slot] <= closed_buffer[1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      closed_filled <= '0;
    end else begin
      closed_filled <= closed_filled + 2'(closed_push) - 2'(closed_pop);
    end
  end

  // top corners, first in carry-save form
  // the top x is the bottom x less height times the step. the product is reduced to a sum and a
  // carry word in one cycle and added up in the next. words are 22 bits so that the top x plus or
  // minus the shot width is exact as well.
  function automatic logic [43:0] compress(input logic [21:0] first, input logic [21:0] second,
                                           input logic [21:0] third);
    logic [21:0] sum;
    logic [21:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  function automatic logic [43:0] top_terms(input logic [18:0] bottom, input logic [19:0] step,
                                            input logic [6:0] height);
    logic [21:0] term [9];
    logic [43:0] level [7];
    logic [21:0] extended;
    extended = 22'(signed'(step));
    term[0] = 22'(bottom);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      term[bit_index + 1] = ~(height[bit_index] ? extended << bit_index : 22'd0);
    end
    // the seven inverted terms each need a one added back
    term[8] = 22'd7;
    level[0] = compress(term[0], term[1], term[2]);
    level[1] = compress(term[3], term[4], term[5]);
    level[2] = compress(term[6], term[7], term[8]);
    level[3] = compress(level[0][43:22], level[0][21:0], level[1][43:22]);
    level[4] = compress(level[1][21:0], level[2][43:22], level[2][21:0]);
    level[5] = compress(level[3][43:22], level[3][21:0], level[4][43:22]);
    level[6] = compress(level[5][43:22], level[5][21:0], level[4][21:0]);
    return level[6];
  endfunction

  logic        terms_valid;
  logic        terms_take;
  logic        terms_take_now;
  logic        terms_take_ready;
  logic        terms_end;
  logic [23:0] terms_band;
  logic [6:0]  terms_height;
  logic [7:0]  terms_tag;
  logic [18:0] terms_xl_bot;
  logic [18:0] terms_xr_bot;
  logic [43:0] terms_left;
  logic [43:0] terms_right;

  assign closed_pop = (closed_filled != 2'd0) & (!terms_valid | terms_take_now | (terms_take_ready & shot_ready));

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      terms_valid <= 1'b0;
    end else if (closed_pop) begin
      terms_valid <= 1'b1;
    end else if (terms_take) begin
      terms_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (closed_pop) begin
      terms_end <= closed_head.stripe_end;
      terms_band <= closed_head.trapezoid.band;
      terms_height <= closed_head.trapezoid.height;
      terms_tag <= closed_head.trapezoid.tag;
      terms_xl_bot <= closed_head.trapezoid.xl_bot;
      terms_xr_bot <= closed_head.trapezoid.xr_bot;
      terms_left <= top_terms(closed_head.trapezoid.xl_bot, closed_head.trapezoid.left_step,
                              closed_head.trapezoid.height);
      terms_right <= top_terms(closed_head.trapezoid.xr_bot, closed_head.trapezoid.right_step,
                               closed_head.trapezoid.height);
    end
  end

  // top corners and the first cut
  logic               tops_valid;
  logic               tops_take;
  logic               tops_end;
  logic [23:0]        tops_y;
  logic [12:0]        tops_rows;
  logic [7:0]         tops_tag;
  logic [18:0]        tops_xl_top;
  logic [18:0]        tops_xr_top;
  logic [18:0]        tops_xl_bot;
  logic [18:0]        tops_xr_bot;
  logic [21:0]        tops_first_top;
  logic [21:0]        tops_first_bottom;
  logic [43:0]        first_top_terms;
  logic [21:0]        width_extended;

  assign width_extended = 22'(width_step);
  assign first_top_terms = compress(terms_left[43:22], terms_left[21:0], width_extended);
  assign terms_take = terms_valid & (terms_take_now | (terms_take_ready & shot_ready));

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      tops_valid <= 1'b0;
    end else if (terms_take) begin
      tops_valid <= 1'b1;
    end else if (tops_take) begin
      tops_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (terms_take) begin
      tops_end <= terms_end;
      tops_y <= terms_band << band_shift;
      tops_rows <= 13'(terms_height) << band_shift;
      tops_tag <= terms_tag;
      tops_xl_top <= 19'(terms_left[43:22] + terms_left[21:0]);
      tops_xr_top <= 19'(terms_right[43:22] + terms_right[21:0]);
      tops_xl_bot <= terms_xl_bot;
      tops_xr_bot <= terms_xr_bot;
      tops_first_top <= first_top_terms[43:22] + first_top_terms[21:0];
      tops_first_bottom <= 22'(terms_xl_bot) + width_extended;
    end
  end

  // width cuts
  // cut points advance by one shot width a cycle, which avoids dividing by a width that is not a
  // power of two. ahead holds the unclamped right x of the shot on offer and a flag tells whether
  // it reaches the right corner, so the adder only feeds the next step. the running x are 21 bits
  // and the limits (right corner less W) are signed, so nothing wraps.
  logic               cut_active;
  logic               cut_end;
  logic               cut_empty;
  logic               top_done;
  logic               bottom_done;
  logic               cut_last;
  logic [18:0]        cut_left_top;
  logic [18:0]        cut_left_bottom;
  logic [18:0]        cut_right_top;
  logic [18:0]        cut_right_bottom;
  logic [20:0]        ahead_top;
  logic [20:0]        ahead_bottom;
  logic signed [21:0] limit_top;
  logic signed [21:0] limit_bottom;
  logic [18:0]        cut_xr_top;
  logic [18:0]        cut_xr_bot;
  logic [23:0]        cut_y;
  logic [12:0]        cut_rows;
  logic [7:0]         cut_tag;

  logic               output_free;
  logic               cut_step;
  logic               emit;

  assign cut_right_top = top_done ? cut_xr_top : ahead_top[18:0];
  assign cut_right_bottom = bottom_done ? cut_xr_bot : ahead_bottom[18:0];
  assign cut_last = cut_end | (top_done & bottom_done);
  assign output_free = !shot_valid | shot_ready;
  assign cut_step = cut_active & (output_free | cut_empty);
  assign emit = cut_active & output_free & !cut_empty;
  assign tops_take = tops_valid & (!cut_active | (cut_step & cut_last));

  // stage pops, shot_ready last
  // the pops are split into a term without shot_ready and one with it, because shot_ready arrives late
  // from the formatter and the pops load the wide stage registers.
  logic cut_frees;

  assign cut_frees = !cut_active | (cut_last & (cut_empty | !shot_valid));
  assign terms_take_now = !tops_valid | cut_frees;
  assign terms_take_ready = tops_valid & cut_active & cut_last;

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      cut_active <= 1'b0;
    end else if (tops_take) begin
      cut_active <= 1'b1;
    end else if (cut_step & cut_last) begin
      cut_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tops_take) begin
      cut_end <= tops_end;
      cut_empty <= !tops_end & (tops_xl_top >= tops_xr_top) & (tops_xl_bot >= tops_xr_bot);
      top_done <= tops_first_top >= 22'(tops_xr_top);
      bottom_done <= tops_first_bottom >= 22'(tops_xr_bot);
      cut_left_top <= (tops_xl_top >= tops_xr_top) ? tops_xr_top : tops_xl_top;
      cut_left_bottom <= (tops_xl_bot >= tops_xr_bot) ? tops_xr_bot : tops_xl_bot;
      ahead_top <= tops_first_top[20:0];
      ahead_bottom <= tops_first_bottom[20:0];
      limit_top <= 22'(tops_xr_top) - 22'(width_step);
      limit_bottom <= 22'(tops_xr_bot) - 22'(width_step);
      cut_xr_top <= tops_xr_top;
      cut_xr_bot <= tops_xr_bot;
      cut_y <= tops_y;
      cut_rows <= tops_rows;
      cut_tag <= tops_tag;
    end else if (cut_step) begin
      cut_empty <= 1'b0;
      top_done <= $signed({1'b0, ahead_top}) >= limit_top;
      bottom_done <= $signed({1'b0, ahead_bottom}) >= limit_bottom;
      cut_left_top <= cut_right_top;
      cut_left_bottom <= cut_right_bottom;
      ahead_top <= ahead_top + 21'(width_step);
      ahead_bottom <= ahead_bottom + 21'(width_step);
    end
  end

  // shot register
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      shot_valid <= 1'b0;
    end else if (output_free) begin
      shot_valid <= emit;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit) begin
      shot_end <= cut_end;
      if (cut_end) begin
        shot_data <= 128'd1 << 121;
      end else begin
        shot_data <= {7'd0, cut_tag, cut_rows, cut_y, cut_right_bottom, cut_left_bottom, cut_right_top, cut_left_top};
      end
    end
  end

  // clock gate
  // open while any stage holds work or a strip arrives, and always during a reset or flush.
  assign gate_enable = clear
                     | strip_valid
                     | (strip_filled != 2'd0)
                     | ((read_address != previous_count) & (queue_claimed < 3'd4))
                     | (read_stage != 2'd0)
                     | (ram_enable != 2'd0)
                     | (closed_filled != 2'd0)
                     | terms_valid
                     | tops_valid
                     | cut_active
                     | shot_valid
                     | error_merge;

  pspg_clock_gate u_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

endmodule

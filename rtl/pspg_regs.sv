module pspg_regs #(
  parameter int LANES = 6
) (
  input  logic         clk_axi,
  input  logic         rst,
  input  logic         port_hold,

  // byte offset, protection and the top of wdata are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  output logic         cfg_request,
  output logic [69:0]  cfg_set,
  input  logic         cfg_acknowledge,
  input  logic         core_in_reset,
  output logic         regs_in_reset,

  input  logic         stripe_running,
  input  logic         stripe_done,
  input  logic [2:0]   error_bits,
  input  logic [63:0]  count_records,
  input  logic [63:0]  count_edges,
  input  logic [63:0]  count_strips,
  input  logic [63:0]  count_shots,
  input  logic [3:0]   peak_edges
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_MASK = 10'h003;
  localparam logic [9:0] WORD_TOLERANCE = 10'h004;
  localparam logic [9:0] WORD_BAND = 10'h005;
  localparam logic [9:0] WORD_MAX_SHOT = 10'h006;
  localparam logic [9:0] WORD_ORIGIN_X = 10'h007;
  localparam logic [9:0] WORD_LANES = 10'h008;
  localparam logic [9:0] WORD_RECORDS_LO = 10'h00c;
  localparam logic [9:0] WORD_RECORDS_HI = 10'h00d;
  localparam logic [9:0] WORD_EDGES_LO = 10'h00e;
  localparam logic [9:0] WORD_EDGES_HI = 10'h00f;
  localparam logic [9:0] WORD_STRIPS_LO = 10'h010;
  localparam logic [9:0] WORD_STRIPS_HI = 10'h011;
  localparam logic [9:0] WORD_SHOTS_LO = 10'h012;
  localparam logic [9:0] WORD_SHOTS_HI = 10'h013;
  localparam logic [9:0] WORD_PEAK_EDGES = 10'h014;

  localparam logic [15:0] TOLERANCE_RESET = 16'd16;
  localparam logic [2:0] BAND_RESET = 3'd4;
  localparam logic [15:0] MAX_WIDTH_RESET = 16'd1024;
  localparam logic [6:0] MAX_HEIGHT_RESET = 7'd16;

  // pin registers
  logic [9:0]  awaddr_pin;
  logic        awvalid_pin;
  logic        awready_seen;
  logic [27:0] wdata_pin;
  logic [3:0]  wstrb_pin;
  logic        wvalid_pin;
  logic        wready_seen;
  logic [9:0]  araddr_pin;
  logic        arvalid_pin;
  logic        arready_seen;

  always_ff @(posedge clk_axi) begin
    awaddr_pin <= s_axil_awaddr[11:2];
    awvalid_pin <= s_axil_awvalid;
    awready_seen <= s_axil_awready;
    wdata_pin <= s_axil_wdata[27:0];
    wstrb_pin <= s_axil_wstrb;
    wvalid_pin <= s_axil_wvalid;
    wready_seen <= s_axil_wready;
    araddr_pin <= s_axil_araddr[11:2];
    arvalid_pin <= s_axil_arvalid;
    arready_seen <= s_axil_arready;
  end

  logic aw_arrived;
  logic w_arrived;
  logic ar_arrived;

  assign aw_arrived = awvalid_pin & awready_seen;
  assign w_arrived = wvalid_pin & wready_seen;
  assign ar_arrived = arvalid_pin & arready_seen;

  // address skid buffer
  logic [9:0]  aw_slot [2];
  logic        aw_write_pointer;
  logic        aw_read_pointer;
  logic [1:0]  aw_count;
  logic        aw_head_valid;
  logic [9:0]  aw_head_addr;
  logic        aw_push;
  logic        aw_pop;

  assign aw_head_valid = (aw_count != 2'd0) | aw_arrived;
  assign aw_head_addr = (aw_count != 2'd0) ? aw_slot[aw_read_pointer] : awaddr_pin;

  // data skid buffer
  logic [31:0] w_slot [2];
  logic        w_write_pointer;
  logic        w_read_pointer;
  logic [1:0]  w_count;
  logic        w_head_valid;
  logic [27:0] w_head_data;
  logic [3:0]  w_head_strobe;
  logic        w_push;
  logic        w_pop;

  assign w_head_valid = (w_count != 2'd0) | w_arrived;
  assign {w_head_strobe, w_head_data} = (w_count != 2'd0) ? w_slot[w_read_pointer] : {wstrb_pin, wdata_pin};

  // a write executes in the cycle after its pair is complete, never later, so reads and writes keep the order taken
  logic write_execute;

  assign write_execute = aw_head_valid & w_head_valid & !port_hold;
  assign aw_pop = write_execute;
  assign w_pop = write_execute;
  assign aw_push = aw_arrived & !(aw_pop & (aw_count == 2'd0));
  assign w_push = w_arrived & !(w_pop & (w_count == 2'd0));

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      aw_write_pointer <= 1'b0;
      aw_read_pointer <= 1'b0;
      aw_count <= 2'd0;
      w_write_pointer <= 1'b0;
      w_read_pointer <= 1'b0;
      w_count <= 2'd0;
    end else begin
      if (aw_push) begin
        aw_write_pointer <= !aw_write_pointer;
      end
      if (aw_pop & (aw_count != 2'd0)) begin
        aw_read_pointer <= !aw_read_pointer;
      end
      aw_count <= aw_count + 2'(aw_push) - 2'(aw_pop & (aw_count != 2'd0));
      if (w_push) begin
        w_write_pointer <= !w_write_pointer;
      end
      if (w_pop & (w_count != 2'd0)) begin
        w_read_pointer <= !w_read_pointer;
      end
      w_count <= w_count + 2'(w_push) - 2'(w_pop & (w_count != 2'd0));
    end
  end

  always_ff @(posedge clk_axi) begin
    if (aw_push) begin
      aw_slot[aw_write_pointer] <= awaddr_pin;
    end
    if (w_push) begin
      w_slot[w_write_pointer] <= {wstrb_pin, wdata_pin};
    end
  end

  // settings as written
  logic [15:0] tolerance;
  logic [2:0]  band;
  logic [15:0] max_width;
  logic [6:0]  max_height;
  logic [27:0] origin_x;
  logic [1:0]  irq_mask;
  logic [9:0]  write_word;
  logic        write_okay;
  logic        commit;

  assign write_word = aw_head_addr;

  always_comb begin
    case (write_word)
      WORD_CTRL,
      WORD_IRQ_MASK,
      WORD_TOLERANCE,
      WORD_BAND,
      WORD_MAX_SHOT,
      WORD_ORIGIN_X: write_okay = 1'b1;
      default: write_okay = 1'b0;
    endcase
  end

  assign commit = write_execute & (write_word == WORD_CTRL) & w_head_strobe[0] & w_head_data[0];

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      tolerance <= TOLERANCE_RESET;
      band <= BAND_RESET;
      max_width <= MAX_WIDTH_RESET;
      max_height <= MAX_HEIGHT_RESET;
      origin_x <= '0;
      irq_mask <= '0;
    end else if (write_execute) begin
      case (write_word)
        WORD_IRQ_MASK: begin
          if (w_head_strobe[0]) irq_mask <= w_head_data[1:0];
        end
        WORD_TOLERANCE: begin
          if (w_head_strobe[0]) tolerance[7:0] <= w_head_data[7:0];
          if (w_head_strobe[1]) tolerance[15:8] <= w_head_data[15:8];
        end
        WORD_BAND: begin
          if (w_head_strobe[0]) band <= w_head_data[2:0];
        end
        WORD_MAX_SHOT: begin
          if (w_head_strobe[0]) max_width[7:0] <= w_head_data[7:0];
          if (w_head_strobe[1]) max_width[15:8] <= w_head_data[15:8];
          if (w_head_strobe[2]) max_height <= w_head_data[22:16];
        end
        WORD_ORIGIN_X: begin
          if (w_head_strobe[0]) origin_x[7:0] <= w_head_data[7:0];
          if (w_head_strobe[1]) origin_x[15:8] <= w_head_data[15:8];
          if (w_head_strobe[2]) origin_x[23:16] <= w_head_data[23:16];
          if (w_head_strobe[3]) origin_x[27:24] <= w_head_data[27:24];
        end
        default: begin
        end
      endcase
    end
  end

  // committed set and request to the core
  logic commit_pending;

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      cfg_set <= {28'd0, MAX_HEIGHT_RESET, MAX_WIDTH_RESET, BAND_RESET, TOLERANCE_RESET};
    end else if (commit) begin
      cfg_set <= {origin_x, max_height, max_width, band, tolerance};
    end
  end

  // a commit while the request is up takes the request down first. The core may have loaded the old set on that
  // edge, and an acknowledge seen while the request is down is never taken for the new set.
  always_ff @(posedge clk_axi) begin
    if (rst) begin
      commit_pending <= 1'b0;
      cfg_request <= 1'b0;
    end else begin
      if (commit) begin
        commit_pending <= 1'b1;
        cfg_request <= 1'b0;
      end else if (cfg_request & cfg_acknowledge) begin
        commit_pending <= 1'b0;
        cfg_request <= 1'b0;
      end else if (!cfg_request & !cfg_acknowledge & commit_pending & !core_in_reset & !port_hold) begin
        cfg_request <= 1'b1;
      end
      if (core_in_reset | port_hold) begin
        cfg_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    regs_in_reset <= port_hold;
  end

  // write responses
  logic [1:0] b_pending_resp;
  logic       b_pending_valid;
  logic       b_load;
  logic [1:0] write_resp;

  assign write_resp = write_okay ? OKAY : SLVERR;
  assign b_load = !s_axil_bvalid | s_axil_bready;

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      b_pending_valid <= 1'b0;
    end else if (b_load) begin
      b_pending_valid <= b_pending_valid & write_execute;
    end else if (write_execute) begin
      b_pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (b_load ? (b_pending_valid & write_execute) : write_execute) begin
      b_pending_resp <= write_resp;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (port_hold) begin
      s_axil_bvalid <= 1'b0;
    end else if (b_load) begin
      s_axil_bvalid <= b_pending_valid | write_execute;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (b_load) begin
      s_axil_bresp <= b_pending_valid ? b_pending_resp : write_resp;
    end
  end

  // reads execute in the cycle after the address is taken
  logic        read_execute;
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  logic [31:0] records_high;
  logic [31:0] edges_high;
  logic [31:0] strips_high;
  logic [31:0] shots_high;
  logic [31:0] status;
  logic        counter_word;

  assign read_execute = ar_arrived & !port_hold;
  assign read_word = araddr_pin;
  assign status = core_in_reset ? 32'd0 : {21'd0, error_bits, 5'd0, stripe_done, stripe_running, 1'b1};

  always_comb begin
    case (read_word)
      WORD_RECORDS_LO,
      WORD_RECORDS_HI,
      WORD_EDGES_LO,
      WORD_EDGES_HI,
      WORD_STRIPS_LO,
      WORD_STRIPS_HI,
      WORD_SHOTS_LO,
      WORD_SHOTS_HI,
      WORD_PEAK_EDGES: counter_word = 1'b1;
      default: counter_word = 1'b0;
    endcase
  end

  always_comb begin
    read_resp = OKAY;
    case (read_word)
      WORD_ID: read_data = 32'h5053_5047;
      WORD_CTRL: read_data = {31'd0, commit_pending};
      WORD_STATUS: read_data = status;
      WORD_IRQ_MASK: read_data = {30'd0, irq_mask};
      WORD_TOLERANCE: read_data = {16'd0, tolerance};
      WORD_BAND: read_data = {29'd0, band};
      WORD_MAX_SHOT: read_data = {9'd0, max_height, max_width};
      WORD_ORIGIN_X: read_data = {4'd0, origin_x};
      WORD_LANES: read_data = 32'(LANES);
      WORD_RECORDS_LO: read_data = count_records[31:0];
      WORD_RECORDS_HI: read_data = records_high;
      WORD_EDGES_LO: read_data = count_edges[31:0];
      WORD_EDGES_HI: read_data = edges_high;
      WORD_STRIPS_LO: read_data = count_strips[31:0];
      WORD_STRIPS_HI: read_data = strips_high;
      WORD_SHOTS_LO: read_data = count_shots[31:0];
      WORD_SHOTS_HI: read_data = shots_high;
      WORD_PEAK_EDGES: read_data = {28'd0, peak_edges};
      default: begin
        read_data = 32'd0;
        read_resp = SLVERR;
      end
    endcase
    if (counter_word & core_in_reset) begin
      read_data = 32'd0;
      read_resp = SLVERR;
    end
  end

  // high word snapshots
  always_ff @(posedge clk_axi) begin
    if (rst) begin
      records_high <= '0;
      edges_high <= '0;
      strips_high <= '0;
      shots_high <= '0;
    end else if (read_execute & !core_in_reset) begin
      if (read_word == WORD_RECORDS_LO) records_high <= count_records[63:32];
      if (read_word == WORD_EDGES_LO) edges_high <= count_edges[63:32];
      if (read_word == WORD_STRIPS_LO) strips_high <= count_strips[63:32];
      if (read_word == WORD_SHOTS_LO) shots_high <= count_shots[63:32];
    end
  end

  // read responses
  logic [33:0] r_pending;
  logic        r_pending_valid;
  logic        r_load;

  assign r_load = !s_axil_rvalid | s_axil_rready;

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      r_pending_valid <= 1'b0;
    end else if (r_load) begin
      r_pending_valid <= r_pending_valid & read_execute;
    end else if (read_execute) begin
      r_pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (r_load ? (r_pending_valid & read_execute) : read_execute) begin
      r_pending <= {read_resp, read_data};
    end
  end

  always_ff @(posedge clk_axi) begin
    if (port_hold) begin
      s_axil_rvalid <= 1'b0;
    end else if (r_load) begin
      s_axil_rvalid <= r_pending_valid | read_execute;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (r_load) begin
      {s_axil_rresp, s_axil_rdata} <= r_pending_valid ? r_pending : {read_resp, read_data};
    end
  end

  // each channel holds at most two transfers between its port and its response, the second one being the
  // transfer taken in the cycle after ready falls. Ready is decided before the current cycle's transfer is known.
  logic [1:0] read_tokens;
  logic [1:0] aw_tokens_next;
  logic [1:0] w_tokens_next;
  logic [1:0] read_tokens_next;
  logic [1:0] aw_tokens;
  logic [1:0] w_tokens;
  logic       b_taken;
  logic       r_taken;

  assign b_taken = s_axil_bvalid & s_axil_bready;
  assign r_taken = s_axil_rvalid & s_axil_rready;
  assign aw_tokens_next = aw_tokens + 2'(aw_arrived) - 2'(b_taken);
  assign w_tokens_next = w_tokens + 2'(w_arrived) - 2'(b_taken);
  assign read_tokens_next = read_tokens + 2'(ar_arrived) - 2'(r_taken);

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      aw_tokens <= 2'd0;
      w_tokens <= 2'd0;
      read_tokens <= 2'd0;
    end else begin
      aw_tokens <= aw_tokens_next;
      w_tokens <= w_tokens_next;
      read_tokens <= read_tokens_next;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (port_hold) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= (3'(aw_tokens_next) + 3'(s_axil_awready)) <= 3'd1;
      s_axil_wready <= (3'(w_tokens_next) + 3'(s_axil_wready)) <= 3'd1;
      s_axil_arready <= (3'(read_tokens_next) + 3'(s_axil_arready)) <= 3'd1;
    end
  end

  // interrupt
  always_ff @(posedge clk_axi) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= !core_in_reset & ((stripe_done & irq_mask[0]) | ((|error_bits) & irq_mask[1]));
    end
  end

endmodule

module pspg #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         clk_axi,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic [255:0] edge_in_data,
  input  logic         edge_in_valid,
  output logic         edge_in_ready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic [127:0] shot_out_data,
  output logic         shot_out_valid,
  input  logic         shot_out_ready,

  output logic         irq,

  input  logic         scan_en,
  // scan mode and chain inputs are connected when the flow inserts scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // core reset tree
  logic core_reset_pin;
  logic core_reset_stage1;
  logic core_reset_stage2;
  logic core_in_reset;
  logic rst;
  logic port_hold;

  always_ff @(posedge clk) begin
    core_reset_pin <= !rst_n;
    core_reset_stage1 <= core_reset_pin;
    core_reset_stage2 <= core_reset_stage1;
    core_in_reset <= port_hold;
  end

  assign rst = core_reset_stage2;
  assign port_hold = core_reset_pin | core_reset_stage1 | core_reset_stage2;

  // register file reset tree
  logic axi_reset_pin;
  logic axi_reset_stage1;
  logic axi_reset_stage2;
  logic axi_rst;
  logic axi_port_hold;

  always_ff @(posedge clk_axi) begin
    axi_reset_pin <= !axi_rst_n;
    axi_reset_stage1 <= axi_reset_pin;
    axi_reset_stage2 <= axi_reset_stage1;
  end

  assign axi_rst = axi_reset_stage2;
  assign axi_port_hold = axi_reset_pin | axi_reset_stage1 | axi_reset_stage2;

  // scan chains are stitched in the flow
  assign scan_out = '0;

  // settings and stripe control
  logic         cfg_request;
  logic [69:0]  cfg_set;
  logic         cfg_acknowledge;
  logic         regs_in_reset;
  logic [15:0]  set_tolerance;
  logic [2:0]   set_band_h;
  logic [2:0]   merge_band_h;
  logic [15:0]  set_max_width;
  logic [6:0]   set_max_height;
  logic [27:0]  set_origin_x;
  logic         flush;
  logic         stripe_running;
  logic         stripe_done;
  logic [2:0]   error_bits;
  logic         error_list;
  logic         error_merge;
  logic         end_request;
  logic         end_error;
  logic         end_sent;
  logic         stripe_finished;

  // record bus and scheduling
  logic [255:0]       record_data;
  logic [LANES-1:0]   record_valid;
  logic [LANES-1:0]   slot_freed;
  logic [23:0]        collect_band;
  logic               collect_valid;
  logic [23:0]        head_band;
  logic               head_valid;
  logic               last_taken;
  logic               records_in_flight;
  logic               manager_stalled;
  logic [LANES-1:0]   lane_idle;

  // lanes and manager
  logic [LANES-1:0]    opening_credit_request;
  logic [LANES-1:0]    opening_credit_grant;
  logic [LANES-1:0]    opening_valid;
  logic [LANES*64-1:0] opening_entry;
  logic [LANES-1:0]    opening_busy;
  logic [LANES-1:0]    request_valid;
  logic [4:0]          request_slot;
  logic [9:0]          request_position;
  logic [LANES-1:0]    request_ready;
  logic [LANES-1:0]    continuation_valid;
  logic [LANES*10-1:0] continuation_position;
  logic [LANES*64-1:0] continuation_entry;
  logic [LANES-1:0]    continuation_taken;
  logic [3:0]          inserted_count;

  // sweep to strips
  logic        sweep_valid;
  logic        sweep_ready;
  logic [1:0]  sweep_edge_valid;
  logic [18:0] sweep_x_top0;
  logic [18:0] sweep_x_bot0;
  logic        sweep_dir0;
  logic [7:0]  sweep_tag0;
  logic [18:0] sweep_x_top1;
  logic [18:0] sweep_x_bot1;
  logic        sweep_dir1;
  logic [7:0]  sweep_tag1;
  logic        sweep_band_start;
  logic [23:0] sweep_band;
  logic        sweep_stripe_end;

  // strips to merger
  logic        strip_valid;
  logic        strip_ready;
  logic [18:0] strip_xl_top;
  logic [18:0] strip_xl_bot;
  logic [18:0] strip_xr_top;
  logic [18:0] strip_xr_bot;
  logic [7:0]  strip_tag;
  logic        strip_band_start;
  logic [23:0] strip_band;
  logic        strip_stripe_end;
  logic        strip_counted;

  // shots to formatter
  logic         shot_valid;
  logic         shot_ready;
  logic [127:0] shot_data;
  logic         shot_end;

  // counters
  logic [63:0] count_records;
  logic [63:0] count_edges;
  logic [63:0] count_strips;
  logic [63:0] count_shots;
  logic [3:0]  peak_edges;
  logic [3:0]  inserted_count_q;
  logic        strip_counted_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      inserted_count_q <= '0;
      strip_counted_q <= 1'b0;
      count_edges <= '0;
      count_strips <= '0;
      peak_edges <= '0;
    end else begin
      inserted_count_q <= inserted_count;
      strip_counted_q <= strip_counted;
      count_edges <= count_edges + 64'(inserted_count_q);
      count_strips <= count_strips + 64'(strip_counted_q);
      if (inserted_count_q > peak_edges) begin
        peak_edges <= inserted_count_q;
      end
    end
  end

  pspg_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk_axi        (clk_axi),
    .rst            (axi_rst),
    .port_hold      (axi_port_hold),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .cfg_request    (cfg_request),
    .cfg_set        (cfg_set),
    .cfg_acknowledge(cfg_acknowledge),
    .core_in_reset  (core_in_reset),
    .regs_in_reset  (regs_in_reset),
    .stripe_running (stripe_running),
    .stripe_done    (stripe_done),
    .error_bits     (error_bits),
    .count_records  (count_records),
    .count_edges    (count_edges),
    .count_strips   (count_strips),
    .count_shots    (count_shots),
    .peak_edges     (peak_edges)
  );

  pspg_ingest #(
    .LANES(LANES)
  ) u_ingest (
    .clk              (clk),
    .rst              (rst),
    .port_hold        (port_hold),
    .edge_in_data     (edge_in_data),
    .edge_in_valid    (edge_in_valid),
    .edge_in_ready    (edge_in_ready),
    .cfg_request      (cfg_request),
    .cfg_set          (cfg_set),
    .cfg_acknowledge  (cfg_acknowledge),
    .regs_in_reset    (regs_in_reset),
    .set_tolerance    (set_tolerance),
    .set_band_h       (set_band_h),
    .merge_band_h     (merge_band_h),
    .set_max_width    (set_max_width),
    .set_max_height   (set_max_height),
    .set_origin_x     (set_origin_x),
    .record_data      (record_data),
    .record_valid     (record_valid),
    .slot_freed       (slot_freed),
    .collect_band     (collect_band),
    .collect_valid    (collect_valid),
    .head_band        (head_band),
    .head_valid       (head_valid),
    .last_taken       (last_taken),
    .records_in_flight(records_in_flight),
    .manager_stalled  (manager_stalled),
    .lane_idle        (lane_idle),
    .error_list       (error_list),
    .error_merge      (error_merge),
    .flush            (flush),
    .stripe_running   (stripe_running),
    .stripe_done      (stripe_done),
    .error_bits       (error_bits),
    .end_request      (end_request),
    .end_error        (end_error),
    .end_sent         (end_sent),
    .stripe_finished  (stripe_finished),
    .count_records    (count_records)
  );

  // reset tree, one stage per unit
  // the abort flush resets the units behind the ingest exactly like rst, one cycle later
  logic             unit_reset;
  logic [LANES-1:0] lane_reset;
  logic             manager_reset;
  logic             strip_reset;
  logic             merge_reset;

  assign unit_reset = rst | flush;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    pspg_reset_stage u_reset (
      .clk      (clk),
      .reset_in (unit_reset),
      .reset_out(lane_reset[lane])
    );
  end

  pspg_reset_stage u_manager_reset (
    .clk      (clk),
    .reset_in (unit_reset),
    .reset_out(manager_reset)
  );

  pspg_reset_stage u_strip_reset (
    .clk      (clk),
    .reset_in (unit_reset),
    .reset_out(strip_reset)
  );

  pspg_reset_stage u_merge_reset (
    .clk      (clk),
    .reset_in (unit_reset),
    .reset_out(merge_reset)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pspg_lane #(
      .LANES     (LANES),
      .LANE_INDEX(lane)
    ) u_lane (
      .clk                   (clk),
      .rst                   (lane_reset[lane]),
      .flush                 (1'b0),
      .scan_en               (scan_en),
      .set_tolerance         (set_tolerance),
      .set_band_h            (set_band_h),
      .set_origin_x          (set_origin_x),
      .record_data           (record_data),
      .record_valid          (record_valid[lane]),
      .slot_freed            (slot_freed[lane]),
      .collect_band          (collect_band),
      .collect_valid         (collect_valid),
      .opening_credit_request(opening_credit_request[lane]),
      .opening_credit_grant  (opening_credit_grant[lane]),
      .opening_valid         (opening_valid[lane]),
      .opening_entry         (opening_entry[lane*64 +: 64]),
      .opening_busy          (opening_busy[lane]),
      .request_valid         (request_valid[lane]),
      .request_slot          (request_slot),
      .request_position      (request_position),
      .request_ready         (request_ready[lane]),
      .continuation_valid    (continuation_valid[lane]),
      .continuation_position (continuation_position[lane*10 +: 10]),
      .continuation_entry    (continuation_entry[lane*64 +: 64]),
      .continuation_taken    (continuation_taken[lane]),
      .idle                  (lane_idle[lane])
    );
  end

  pspg_aem #(
    .LANES(LANES)
  ) u_aem (
    .clk                   (clk),
    .rst                   (manager_reset),
    .flush                 (1'b0),
    .scan_en               (scan_en),
    .opening_credit_request(opening_credit_request),
    .opening_credit_grant  (opening_credit_grant),
    .opening_valid         (opening_valid),
    .opening_entry         (opening_entry),
    .opening_busy          (opening_busy),
    .request_valid         (request_valid),
    .request_slot          (request_slot),
    .request_position      (request_position),
    .request_ready         (request_ready),
    .continuation_valid    (continuation_valid),
    .continuation_position (continuation_position),
    .continuation_entry    (continuation_entry),
    .continuation_taken    (continuation_taken),
    .collect_band          (collect_band),
    .collect_valid         (collect_valid),
    .head_band             (head_band),
    .head_valid            (head_valid),
    .last_taken            (last_taken),
    .records_in_flight     (records_in_flight),
    .manager_stalled       (manager_stalled),
    .sweep_valid           (sweep_valid),
    .sweep_ready           (sweep_ready),
    .sweep_edge_valid      (sweep_edge_valid),
    .sweep_x_top0          (sweep_x_top0),
    .sweep_x_bot0          (sweep_x_bot0),
    .sweep_dir0            (sweep_dir0),
    .sweep_tag0            (sweep_tag0),
    .sweep_x_top1          (sweep_x_top1),
    .sweep_x_bot1          (sweep_x_bot1),
    .sweep_dir1            (sweep_dir1),
    .sweep_tag1            (sweep_tag1),
    .sweep_band_start      (sweep_band_start),
    .sweep_band            (sweep_band),
    .sweep_stripe_end      (sweep_stripe_end),
    .error_list            (error_list),
    .inserted_count        (inserted_count)
  );

  pspg_strip u_strip (
    .clk             (clk),
    .rst             (strip_reset),
    .flush           (1'b0),
    .sweep_valid     (sweep_valid),
    .sweep_ready     (sweep_ready),
    .sweep_edge_valid(sweep_edge_valid),
    .sweep_x_top0    (sweep_x_top0),
    .sweep_x_bot0    (sweep_x_bot0),
    .sweep_dir0      (sweep_dir0),
    .sweep_tag0      (sweep_tag0),
    .sweep_x_top1    (sweep_x_top1),
    .sweep_x_bot1    (sweep_x_bot1),
    .sweep_dir1      (sweep_dir1),
    .sweep_tag1      (sweep_tag1),
    .sweep_band_start(sweep_band_start),
    .sweep_band      (sweep_band),
    .sweep_stripe_end(sweep_stripe_end),
    .strip_valid     (strip_valid),
    .strip_ready     (strip_ready),
    .strip_xl_top    (strip_xl_top),
    .strip_xl_bot    (strip_xl_bot),
    .strip_xr_top    (strip_xr_top),
    .strip_xr_bot    (strip_xr_bot),
    .strip_tag       (strip_tag),
    .strip_band_start(strip_band_start),
    .strip_band      (strip_band),
    .strip_stripe_end(strip_stripe_end),
    .strip_counted   (strip_counted)
  );

  pspg_merge u_merge (
    .clk             (clk),
    .rst             (merge_reset),
    .flush           (1'b0),
    .scan_en         (scan_en),
    .set_max_width   (set_max_width),
    .set_max_height  (set_max_height),
    .set_band_h      (merge_band_h),
    .strip_valid     (strip_valid),
    .strip_ready     (strip_ready),
    .strip_xl_top    (strip_xl_top),
    .strip_xl_bot    (strip_xl_bot),
    .strip_xr_top    (strip_xr_top),
    .strip_xr_bot    (strip_xr_bot),
    .strip_tag       (strip_tag),
    .strip_band_start(strip_band_start),
    .strip_band      (strip_band),
    .strip_stripe_end(strip_stripe_end),
    .shot_valid      (shot_valid),
    .shot_ready      (shot_ready),
    .shot_data       (shot_data),
    .shot_end        (shot_end),
    .error_merge     (error_merge)
  );

  pspg_format u_format (
    .clk            (clk),
    .rst            (rst),
    .port_hold      (port_hold),
    .shot_valid     (shot_valid),
    .shot_ready     (shot_ready),
    .shot_data      (shot_data),
    .shot_end       (shot_end),
    .end_request    (end_request),
    .end_error      (end_error),
    .end_sent       (end_sent),
    .stripe_finished(stripe_finished),
    .shot_out_data  (shot_out_data),
    .shot_out_valid (shot_out_valid),
    .shot_out_ready (shot_out_ready),
    .count_shots    (count_shots)
  );

endmodule

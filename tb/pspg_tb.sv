module pspg_tb;

  localparam int LANES = 4;
  localparam int MAX_ITEMS = 4096;
  localparam int MAX_SHOTS = 16384;
  localparam int MAX_STRIPES = 64;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam longint WATCHDOG_CYCLES = 20000;
  localparam longint RUN_LIMIT_CYCLES = 3000000;
  localparam int AXI_LIMIT_CYCLES = 4000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_MASK = 12'h00C;
  localparam logic [11:0] ADDR_TOLERANCE = 12'h010;
  localparam logic [11:0] ADDR_BAND = 12'h014;
  localparam logic [11:0] ADDR_MAX_SHOT = 12'h018;
  localparam logic [11:0] ADDR_ORIGIN_X = 12'h01C;
  localparam logic [11:0] ADDR_LANES = 12'h020;
  localparam logic [11:0] ADDR_COUNTERS = 12'h030;
  localparam logic [11:0] ADDR_PEAK_EDGES = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h5053_5047;
  localparam logic [31:0] TOLERANCE_RESET = 32'd16;
  localparam logic [31:0] BAND_RESET = 32'd4;
  localparam logic [31:0] MAX_SHOT_RESET = 32'h0010_0400;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int RECORDS = 0;
  localparam int EDGES = 1;
  localparam int SHOTS = 3;

  // clocks
  real period_ns = 0.941176;
  real drive_skew = 0.05;
  longint cycle = 0;
  logic clk = 1'b0;
  logic clk_axi = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clk) cycle = cycle + 1;
      clk = !clk;
      if (clk) clk_axi = !clk_axi;
    end
  end

  // design
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [255:0] edge_in_data = '0;
  logic edge_in_valid = 1'b0;
  logic edge_in_ready_dut;
  logic edge_in_ready;
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0] s_axil_awprot = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready_dut;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready_dut;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp_dut;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid_dut;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0] s_axil_arprot = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready_dut;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata_dut;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp_dut;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid_dut;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [127:0] shot_out_data_dut;
  logic [127:0] shot_out_data;
  logic shot_out_valid_dut;
  logic shot_out_valid;
  logic shot_out_ready = 1'b0;
  logic irq_dut;
  logic irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out_dut;
  logic [11:0] scan_out;

  pspg dut (
    .*,
    .edge_in_ready(edge_in_ready_dut),
    .s_axil_awready(s_axil_awready_dut),
    .s_axil_wready(s_axil_wready_dut),
    .s_axil_bresp(s_axil_bresp_dut),
    .s_axil_bvalid(s_axil_bvalid_dut),
    .s_axil_arready(s_axil_arready_dut),
    .s_axil_rdata(s_axil_rdata_dut),
    .s_axil_rresp(s_axil_rresp_dut),
    .s_axil_rvalid(s_axil_rvalid_dut),
    .shot_out_data(shot_out_data_dut),
    .shot_out_valid(shot_out_valid_dut),
    .irq(irq_dut),
    .scan_out(scan_out_dut)
  );

  // Outputs are copied at every falling edge of clk and inputs change drive_skew after a rising edge. Verilator
  // lets flops on an edge see a nonblocking drive made at that edge, so the bench never reads or drives at one.
  always @(negedge clk) begin
    edge_in_ready <= edge_in_ready_dut;
    s_axil_awready <= s_axil_awready_dut;
    s_axil_wready <= s_axil_wready_dut;
    s_axil_bresp <= s_axil_bresp_dut;
    s_axil_bvalid <= s_axil_bvalid_dut;
    s_axil_arready <= s_axil_arready_dut;
    s_axil_rdata <= s_axil_rdata_dut;
    s_axil_rresp <= s_axil_rresp_dut;
    s_axil_rvalid <= s_axil_rvalid_dut;
    shot_out_data <= shot_out_data_dut;
    shot_out_valid <= shot_out_valid_dut;
    irq <= irq_dut;
    scan_out <= scan_out_dut;
  end

  // verdict
  int failures = 0;
  int checks = 0;

  function automatic void fail(input string message);
    failures = failures + 1;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (failures >= 10) begin
      $display("stopping after %0d errors", failures);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    failures = failures + 1;
    $display("ERROR at cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void check(input bit condition, input string message);
    checks = checks + 1;
    if (!condition) fail(message);
  endfunction

  function automatic string shot_text(input logic [127:0] shot);
    if (shot[121])
      return $sformatf("end%s (%h)", shot[122] ? " error" : "", shot);
    return $sformatf("xl_top %0d xr_top %0d xl_bot %0d xr_bot %0d y %0d rows %0d tag %0d (%h)",
                     shot[18:0], shot[37:19], shot[56:38], shot[75:57], shot[99:76], shot[112:100],
                     shot[120:113], shot);
  endfunction

  // case files
  logic [259:0] stimulus [MAX_ITEMS];
  logic [127:0] shots_expected [MAX_SHOTS];
  logic [255:0] counts_expected [MAX_STRIPES];
  logic [15:0] status_expected [MAX_STRIPES];
  int stripe_total = 0;
  int stripe_settings_item [MAX_STRIPES];
  int stripe_record_count [MAX_STRIPES];
  int stripe_first_shot [MAX_STRIPES];
  int stripe_end_shot [MAX_STRIPES];
  longint stripe_cycles [MAX_STRIPES];

  task automatic load_case(input string name);
    int item;
    int shot;
    string path;
    path = {"tests/cases/", name};
    foreach (stimulus[i]) stimulus[i] = {4'hf, 256'h0};
    foreach (shots_expected[i]) shots_expected[i] = '1;
    foreach (counts_expected[i]) counts_expected[i] = '0;
    foreach (status_expected[i]) status_expected[i] = '1;
    $readmemh({path, ".in.hex"}, stimulus);
    $readmemh({path, ".out.hex"}, shots_expected);
    $readmemh({path, ".count.hex"}, counts_expected);
    $readmemh({path, ".status.hex"}, status_expected);

    item = 0;
    stripe_total = 0;
    while (item < MAX_ITEMS && stimulus[item][259:256] == 4'd1) begin
      if (stripe_total == MAX_STRIPES) fatal({name, ": too many stripes"});
      stripe_settings_item[stripe_total] = item;
      stripe_record_count[stripe_total] = 0;
      item++;
      while (item < MAX_ITEMS && stimulus[item][259:256] == 4'd0) begin
        stripe_record_count[stripe_total]++;
        item++;
        if (stimulus[item - 1][234]) break;
      end
      if (stripe_record_count[stripe_total] == 0 || !stimulus[item - 1][234])
        fatal($sformatf("%s: stripe %0d has no last record", name, stripe_total));
      stripe_total++;
    end
    if (stripe_total == 0 || item >= MAX_ITEMS || stimulus[item][259:256] != 4'd2)
      fatal({name, ".in.hex is missing or malformed"});

    shot = 0;
    for (int stripe = 0; stripe < stripe_total; stripe++) begin
      stripe_first_shot[stripe] = shot;
      while (shot < MAX_SHOTS && shots_expected[shot][127:123] == 0 && !shots_expected[shot][121]) shot++;
      if (shot >= MAX_SHOTS || shots_expected[shot][127:123] != 0)
        fatal($sformatf("%s.out.hex is missing or short at stripe %0d", name, stripe));
      stripe_end_shot[stripe] = shot;
      shot++;
      if (status_expected[stripe] > 16'd7)
        fatal($sformatf("%s.status.hex is missing or short at stripe %0d", name, stripe));
      if ((status_expected[stripe] != 0) != shots_expected[stripe_end_shot[stripe]][122])
        fatal($sformatf("%s: stripe %0d error bits disagree with its end record", name, stripe));
      if (counts_expected[stripe] == '0)
        fatal($sformatf("%s.count.hex is missing or short at stripe %0d", name, stripe));
    end
    $display("case %s: %0d stripes, %0d records, %0d shot records", name, stripe_total,
             item - stripe_total, shot);
  endtask

  function automatic logic [259:0] settings_of(input int stripe);
    return stimulus[stripe_settings_item[stripe]];
  endfunction

  function automatic logic [255:0] record_of(input int stripe, input int index);
    return stimulus[stripe_settings_item[stripe] + 1 + index][255:0];
  endfunction

  function automatic bit stripe_overflows(input int stripe);
    return status_expected[stripe] != 0;
  endfunction

  // expected counters
  logic [63:0] counter_expected [4];
  bit counters_known = 1'b1;
  string counter_name [4] = '{"RECORDS", "EDGES", "STRIPS", "SHOTS"};

  function automatic logic [63:0] count_after(input int stripe, input int counter);
    if (stripe < 0) return 64'd0;
    return counts_expected[stripe][255 - 64 * counter -: 64];
  endfunction

  function automatic bit count_defined(input int stripe);
    return stripe < 0 || counts_expected[stripe] != '1;
  endfunction

  function automatic void counters_cleared();
    foreach (counter_expected[i]) counter_expected[i] = 64'd0;
    counters_known = 1'b1;
  endfunction

  function automatic void counters_add_stripe(input int stripe);
    if (!count_defined(stripe) || !count_defined(stripe - 1)) counters_known = 1'b0;
    if (!counters_known) return;
    foreach (counter_expected[i])
      counter_expected[i] += count_after(stripe, i) - count_after(stripe - 1, i);
  endfunction

  // reset history, in edges of each clock
  logic [3:0] core_low_history = '0;
  logic [3:0] axi_low_history = '0;
  bit core_checks_on = 1'b0;
  bit axi_checks_on = 1'b0;
  longint core_reset_first [$];
  longint core_reset_last [$];

  always @(posedge clk) core_low_history <= {core_low_history[2:0], !rst_n};
  always @(posedge clk_axi) axi_low_history <= {axi_low_history[2:0], !axi_rst_n};

  // A port must be quiet from the edge after the first low sample (the pin register) up to and including the
  // third edge after release, so the value sampled at an edge is checked when one of the three edges before it saw
  // the reset low.
  wire core_port_quiet = |core_low_history[3:1];
  wire axi_port_quiet = |axi_low_history[3:1];
  wire core_reset_near = !rst_n || |core_low_history;
  wire axi_reset_near = !axi_rst_n || |axi_low_history;

  // the first sampled low edge and the third edge after release of each core reset
  function automatic void note_core_reset(input longint first_low, input int length);
    core_reset_first.push_back(first_low);
    core_reset_last.push_back(first_low + length + 2);
  endfunction

  // edge stream sender
  typedef struct {
    logic [255:0] record;
    int stripe;
    int index;
  } queued_record_t;

  queued_record_t record_queue [$];
  bit sender_hold = 1'b0;
  int gap_percent = 0;
  int gap_max = 0;
  int gap_left = 0;
  int offered_stripe = 0;
  int offered_index = 0;
  longint stripe_first_take [MAX_STRIPES];
  longint stripe_last_take [MAX_STRIPES];
  longint records_taken = 0;
  longint ready_high_count = 0;
  longint last_progress = 0;
  bit commit_waiting = 1'b0;
  bit ready_low_expected = 1'b0;
  longint ready_low_from = 0;

  always @(posedge clk) begin
    queued_record_t next;
    if (edge_in_ready) ready_high_count++;
    if (edge_in_valid && edge_in_ready) begin
      records_taken++;
      last_progress = cycle;
      if (offered_index == 0) stripe_first_take[offered_stripe] = cycle;
      if (edge_in_data[234]) begin
        stripe_last_take[offered_stripe] = cycle;
        if (!commit_waiting) begin
          ready_low_expected = 1'b1;
          ready_low_from = cycle + 3;
        end
      end
    end

    if (core_checks_on && ready_low_expected && cycle >= ready_low_from && edge_in_ready && !core_port_quiet)
      fail("edge_in_ready is 1 while no committed set can have been loaded");

    #(drive_skew);
    if (sender_hold) begin
      edge_in_valid <= 1'b0;
    end else if (!edge_in_valid || edge_in_ready) begin
      if (gap_left > 0) begin
        gap_left--;
        edge_in_valid <= 1'b0;
      end else if (record_queue.size() > 0) begin
        next = record_queue.pop_front();
        edge_in_data <= next.record;
        edge_in_valid <= 1'b1;
        offered_stripe = next.stripe;
        offered_index = next.index;
        gap_left = (gap_max > 0 && $urandom_range(99) < gap_percent) ? $urandom_range(gap_max, 1) : 0;
      end else begin
        edge_in_valid <= 1'b0;
      end
    end
  end

  // sides that open on one row may come in any order. reversed, they reach the opening sorter with falling
  // keys and are inserted deep in its list rather than at its front
  bit reverse_equal_rows = 1'b0;

  function automatic void record_order(input int stripe, output int order [$]);
    int side_start [$];
    int run_first;
    int run_end;
    int count;
    logic [255:0] record;
    logic [255:0] first_record;
    order = {};
    count = stripe_record_count[stripe];
    for (int index = 0; index < count - 1; index++) begin
      record = index > 0 ? record_of(stripe, index - 1) : '0;
      if (index == 0 || !record[233]) side_start.push_back(index);
    end
    side_start.push_back(count - 1);

    run_first = 0;
    while (run_first < side_start.size() - 1) begin
      first_record = record_of(stripe, side_start[run_first]);
      run_end = run_first + 1;
      while (run_end < side_start.size() - 1) begin
        record = record_of(stripe, side_start[run_end]);
        if (!reverse_equal_rows || record[55:28] != first_record[55:28]) break;
        run_end++;
      end
      for (int side = run_end - 1; side >= run_first; side--)
        for (int index = side_start[side]; index < side_start[side + 1]; index++) order.push_back(index);
      run_first = run_end;
    end
    order.push_back(count - 1);
  endfunction

  function automatic void queue_records(input int stripe);
    queued_record_t entry;
    int order [$];
    stripe_first_take[stripe] = -1;
    stripe_last_take[stripe] = -1;
    record_order(stripe, order);
    foreach (order[position]) begin
      entry.record = record_of(stripe, order[position]);
      entry.stripe = stripe;
      entry.index = position;
      record_queue.push_back(entry);
    end
  endfunction

  function automatic void expect_ready_low_from(input longint from);
    ready_low_expected = 1'b1;
    ready_low_from = from;
  endfunction

  // shot receiver and checker
  int shot_ready_percent = 100;
  int checker_order [$];
  int checker_index = 0;
  bit stripe_done [MAX_STRIPES];
  longint stripe_end_cycle [MAX_STRIPES];
  longint shots_received = 0;

  function automatic void expect_stripe(input int stripe);
    if (checker_order.size() == 0) checker_index = stripe_first_shot[stripe];
    checker_order.push_back(stripe);
    stripe_done[stripe] = 1'b0;
    stripe_end_cycle[stripe] = -1;
  endfunction

  function automatic void restart_stripe();
    if (checker_order.size() > 0) checker_index = stripe_first_shot[checker_order[0]];
  endfunction

  function automatic void take_shot(input logic [127:0] shot);
    int stripe;
    logic [127:0] expected;
    checks++;
    if (checker_order.size() == 0) begin
      fail({"shot with no stripe running: ", shot_text(shot)});
      return;
    end
    stripe = checker_order[0];
    if (shot[121]) begin
      expected = shots_expected[stripe_end_shot[stripe]];
      if (checker_index != stripe_end_shot[stripe] && !stripe_overflows(stripe))
        fail($sformatf("stripe %0d ended after %0d of %0d shots: expected %s, received %s", stripe,
                       checker_index - stripe_first_shot[stripe], stripe_end_shot[stripe] - stripe_first_shot[stripe],
                       shot_text(shots_expected[checker_index]), shot_text(shot)));
      else if (shot !== expected)
        fail($sformatf("stripe %0d end record mismatch: expected %s, received %s", stripe,
                       shot_text(expected), shot_text(shot)));
      stripe_done[stripe] = 1'b1;
      stripe_end_cycle[stripe] = cycle;
      void'(checker_order.pop_front());
      if (checker_order.size() > 0) checker_index = stripe_first_shot[checker_order[0]];
    end else begin
      shots_received++;
      if (checker_index >= stripe_end_shot[stripe]) begin
        fail($sformatf("stripe %0d: shot beyond the expected %0d: received %s", stripe,
                       stripe_end_shot[stripe] - stripe_first_shot[stripe], shot_text(shot)));
      end else begin
        if (shot !== shots_expected[checker_index])
          fail($sformatf("stripe %0d shot %0d mismatch: expected %s, received %s", stripe,
                         checker_index - stripe_first_shot[stripe], shot_text(shots_expected[checker_index]),
                         shot_text(shot)));
        checker_index++;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (core_checks_on && shot_out_valid && shot_out_ready) begin
      last_progress = cycle;
      take_shot(shot_out_data);
    end
    #(drive_skew);
    shot_out_ready <= shot_ready_percent >= 100 || $urandom_range(99) < shot_ready_percent;
  end

  // irq after every end record
  // irq and edge_in_ready are both copied at the falling edge of clk, so at a clk_axi edge they show the same
  // cycle, and an irq seen there comes from a DONE that was set before the next set raised edge_in_ready
  bit end_watch_on = 1'b0;
  bit end_watch = 1'b0;
  bit end_irq_seen = 1'b0;
  longint end_record_cycle = 0;
  int ends_watched = 0;
  int ends_without_irq = 0;

  always @(posedge clk) begin
    if (end_watch_on && core_checks_on && shot_out_valid && shot_out_ready && shot_out_data[121]) begin
      end_watch = 1'b1;
      end_irq_seen = 1'b0;
      end_record_cycle = cycle;
    end
  end

  always @(posedge clk_axi) begin
    if (end_watch && cycle > end_record_cycle) begin
      if (irq) end_irq_seen = 1'b1;
      if (edge_in_ready) begin
        end_watch = 1'b0;
        ends_watched++;
        checks++;
        if (!end_irq_seen) begin
          ends_without_irq++;
          fail($sformatf("no irq at any clk_axi edge between the end record at cycle %0d and the next load",
                         end_record_cycle));
        end
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (core_checks_on && checker_order.size() > 0 && cycle - last_progress > WATCHDOG_CYCLES)
      fatal($sformatf("watchdog: no record or shot for %0d cycles while stripe %0d is due, %0d of its shots taken",
                      WATCHDOG_CYCLES, checker_order[0], checker_index - stripe_first_shot[checker_order[0]]));
    if (cycle > RUN_LIMIT_CYCLES) fatal($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT_CYCLES));
  end

  // port handshakes on clk
  edge_quiet_in_reset: assert property (@(posedge clk) core_port_quiet |-> !edge_in_ready && !shot_out_valid)
    else fail("edge_in_ready or shot_out_valid is 1 inside the core reset");
  shot_held: assert property (@(posedge clk) disable iff (!core_checks_on || core_reset_near)
      shot_out_valid && !shot_out_ready |=> shot_out_valid && $stable(shot_out_data))
    else fail("shot_out_valid or shot_out_data changed before shot_out_ready");
  record_held: assert property (@(posedge clk) disable iff (!core_checks_on || core_reset_near)
      edge_in_valid && !edge_in_ready |=> edge_in_valid && $stable(edge_in_data))
    else fail("edge_in_valid or edge_in_data changed before edge_in_ready");
  core_outputs_known: assert property (@(posedge clk) disable iff (!core_checks_on || core_reset_near)
      !$isunknown({edge_in_ready, shot_out_valid}) && (!shot_out_valid || !$isunknown(shot_out_data)))
    else fail("unknown value on edge_in_ready, shot_out_valid or shot_out_data");

  // port handshakes on clk_axi
  axi_quiet_in_reset: assert property (@(posedge clk_axi)
      axi_port_quiet |-> !s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid)
    else fail("a register bus ready or response valid is 1 inside the register reset");
  read_response_held: assert property (@(posedge clk_axi) disable iff (!axi_checks_on || axi_reset_near)
      s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp))
    else fail("rvalid, rdata or rresp changed before rready");
  write_response_held: assert property (@(posedge clk_axi) disable iff (!axi_checks_on || axi_reset_near)
      s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp))
    else fail("bvalid or bresp changed before bready");
  read_address_held: assert property (@(posedge clk_axi) disable iff (!axi_checks_on || axi_reset_near)
      s_axil_arvalid && !s_axil_arready |=> s_axil_arvalid && $stable(s_axil_araddr))
    else fail("arvalid or araddr changed before arready");
  write_address_held: assert property (@(posedge clk_axi) disable iff (!axi_checks_on || axi_reset_near)
      s_axil_awvalid && !s_axil_awready |=> s_axil_awvalid && $stable(s_axil_awaddr))
    else fail("awvalid or awaddr changed before awready");
  write_data_held: assert property (@(posedge clk_axi) disable iff (!axi_checks_on || axi_reset_near)
      s_axil_wvalid && !s_axil_wready |=> s_axil_wvalid && $stable(s_axil_wdata) && $stable(s_axil_wstrb))
    else fail("wvalid, wdata or wstrb changed before wready");
  responses_legal: assert property (@(posedge clk_axi) disable iff (!axi_checks_on || axi_reset_near)
      (!s_axil_rvalid || s_axil_rresp == OKAY || s_axil_rresp == SLVERR) &&
      (!s_axil_bvalid || s_axil_bresp == OKAY || s_axil_bresp == SLVERR))
    else fail("register bus response other than OKAY or SLVERR");
  axi_outputs_known: assert property (@(posedge clk_axi) disable iff (!axi_checks_on || axi_reset_near)
      !$isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq}))
    else fail("unknown value on a register bus control output or irq");

  // responses only for transfers taken since the last register reset
  int reads_open = 0;
  int write_addresses_open = 0;
  int write_data_open = 0;

  always @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      reads_open = 0;
      write_addresses_open = 0;
      write_data_open = 0;
    end else if (axi_checks_on) begin
      if (s_axil_arvalid && s_axil_arready) reads_open++;
      if (s_axil_awvalid && s_axil_awready) write_addresses_open++;
      if (s_axil_wvalid && s_axil_wready) write_data_open++;
      if (s_axil_rvalid && s_axil_rready) begin
        if (reads_open == 0) fail("read response with no read outstanding");
        else reads_open--;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        if (write_addresses_open == 0 || write_data_open == 0) fail("write response with no write outstanding");
        else begin
          write_addresses_open--;
          write_data_open--;
        end
      end
    end
  end

  // register bus master
  typedef struct {
    bit completed;
    logic [1:0] response;
    logic [31:0] data;
    longint taken;
    longint answered;
  } axi_result_t;

  int axi_delay_max = 0;
  int axi_ready_percent = 100;
  bit axi_hold_responses = 1'b0;
  bit read_busy = 1'b0;
  int read_waiters = 0;
  bit write_busy = 1'b0;
  logic [1:0] irq_mask = 2'b00;

  always @(posedge clk_axi) begin
    #(drive_skew);
    s_axil_bready <= !axi_hold_responses && (axi_ready_percent >= 100 || $urandom_range(99) < axi_ready_percent);
    s_axil_rready <= !axi_hold_responses && (axi_ready_percent >= 100 || $urandom_range(99) < axi_ready_percent);
  end

  function automatic void axi_timeout(input int waited, input string what);
    if (waited > AXI_LIMIT_CYCLES) fatal({"register bus: no ", what, " within the time limit"});
  endfunction

  // a transfer still open when axi_rst_n is sampled low is dropped and returns completed = 0
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output axi_result_t result);
    longint address_at;
    longint data_at;
    bit address_done;
    bit data_done;
    int waited;
    result = '{default: '0};
    while (write_busy) @(posedge clk_axi) #(drive_skew);
    write_busy = 1'b1;
    fork
      begin
        repeat ($urandom_range(axi_delay_max)) @(posedge clk_axi) #(drive_skew);
        s_axil_awaddr <= address;
        s_axil_awvalid <= 1'b1;
        waited = 0;
        do begin
          @(posedge clk_axi) #(drive_skew);
          axi_timeout(waited++, $sformatf("awready for a write to %h", address));
        end while (axi_rst_n && !s_axil_awready);
        s_axil_awvalid <= 1'b0;
        address_done = axi_rst_n;
        address_at = cycle;
      end
      begin
        repeat ($urandom_range(axi_delay_max)) @(posedge clk_axi) #(drive_skew);
        s_axil_wdata <= data;
        s_axil_wstrb <= strobe;
        s_axil_wvalid <= 1'b1;
        do @(posedge clk_axi) #(drive_skew); while (axi_rst_n && !s_axil_wready);
        s_axil_wvalid <= 1'b0;
        data_done = axi_rst_n;
        data_at = cycle;
      end
    join
    if (address_done && data_done) begin
      result.taken = address_at > data_at ? address_at : data_at;
      waited = 0;
      do begin
        @(posedge clk_axi) #(drive_skew);
        axi_timeout(waited++, $sformatf("response to the write of %h to %h taken at cycle %0d", data, address,
                                        result.taken));
      end while (axi_rst_n && !(s_axil_bvalid && s_axil_bready));
      if (axi_rst_n) begin
        result.completed = 1'b1;
        result.response = s_axil_bresp;
        result.answered = cycle;
      end
    end
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output axi_result_t result);
    int waited;
    result = '{default: '0};
    read_waiters++;
    while (read_busy) @(posedge clk_axi) #(drive_skew);
    read_waiters--;
    read_busy = 1'b1;
    repeat ($urandom_range(axi_delay_max)) @(posedge clk_axi) #(drive_skew);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi) #(drive_skew);
      axi_timeout(waited++, $sformatf("arready for a read of %h", address));
    end while (axi_rst_n && !s_axil_arready);
    s_axil_arvalid <= 1'b0;
    result.taken = cycle;
    if (axi_rst_n) begin
      waited = 0;
      do begin
        @(posedge clk_axi) #(drive_skew);
        axi_timeout(waited++, $sformatf("response to the read of %h taken at cycle %0d", address, result.taken));
      end while (axi_rst_n && !(s_axil_rvalid && s_axil_rready));
      if (axi_rst_n) begin
        result.completed = 1'b1;
        result.response = s_axil_rresp;
        result.data = s_axil_rdata;
        result.answered = cycle;
      end
    end
    read_busy = 1'b0;
  endtask

  function automatic bit is_counter(input logic [11:0] address);
    return (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 12'h20) || address == ADDR_PEAK_EDGES;
  endfunction

  function automatic bit is_listed(input logic [11:0] address);
    return address <= ADDR_LANES || is_counter(address);
  endfunction

  // 2: the read lies inside a core reset, 1: it overlaps the edges of one, 0: it is clear of all.
  // The register file may see the core reset up to six clk edges after its first low sample and its end up to
  // eight edges after the third edge of release, so only reads within those margins must give SLVERR.
  function automatic int core_reset_overlap(input axi_result_t result);
    foreach (core_reset_first[i])
      if (result.taken >= core_reset_first[i] + 6 && result.answered <= core_reset_last[i]) return 2;
    foreach (core_reset_first[i])
      if (!(result.answered < core_reset_first[i] || result.taken > core_reset_last[i] + 8)) return 1;
    return 0;
  endfunction

  function automatic void check_read_rules(input logic [11:0] address, input axi_result_t result);
    int overlap;
    overlap = core_reset_overlap(result);
    if (!is_listed(address)) begin
      check(result.response == SLVERR && result.data == 0,
            $sformatf("read of unlisted address %h gave response %0d data %h", address, result.response, result.data));
    end else if (is_counter(address)) begin
      if (overlap == 2)
        check(result.response == SLVERR && result.data == 0,
              $sformatf("read of %h inside the core reset gave response %0d data %h", address, result.response,
                        result.data));
      else if (overlap == 0)
        check(result.response == OKAY, $sformatf("read of %h gave response %0d", address, result.response));
      else
        check(result.response == OKAY || result.data == 0,
              $sformatf("read of %h at the core reset gave SLVERR with data %h", address, result.data));
    end else begin
      check(result.response == OKAY, $sformatf("read of %h gave response %0d", address, result.response));
      if (address == ADDR_STATUS && overlap == 2)
        check(result.data == 0, $sformatf("STATUS reads %h inside the core reset", result.data));
    end
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    axi_result_t result;
    axi_read(address, result);
    if (!result.completed) fatal($sformatf("read of %h was dropped", address));
    check_read_rules(address, result);
    data = result.data;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] response);
    axi_result_t result;
    axi_write(address, data, strobe, result);
    if (!result.completed) fatal($sformatf("write of %h was dropped", address));
    check(result.response == response,
          $sformatf("write of %h to %h gave response %0d, expected %0d", data, address, result.response, response));
    if (address == ADDR_IRQ_MASK && response == OKAY && strobe[0]) irq_mask = data[1:0];
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    check(value == expected, $sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic read_counter(input int counter, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_register(12'(ADDR_COUNTERS + 8 * counter), low);
    read_register(12'(ADDR_COUNTERS + 8 * counter + 4), high);
    value = {high, low};
  endtask

  // stripe control
  task automatic write_settings(input int stripe);
    logic [259:0] settings;
    settings = settings_of(stripe);
    write_register(ADDR_TOLERANCE, {16'h0, settings[15:0]}, 4'hf, OKAY);
    write_register(ADDR_BAND, {29'h0, settings[18:16]}, 4'hf, OKAY);
    write_register(ADDR_MAX_SHOT, {9'h0, settings[54:48], settings[47:32]}, 4'hf, OKAY);
    write_register(ADDR_ORIGIN_X, {4'h0, settings[91:64]}, 4'hf, OKAY);
  endtask

  task automatic commit();
    commit_waiting = 1'b1;
    ready_low_expected = 1'b0;
    write_register(ADDR_CTRL, 32'h1, 4'hf, OKAY);
  endtask

  task automatic wait_loaded();
    logic [31:0] value;
    longint start;
    start = cycle;
    forever begin
      read_register(ADDR_CTRL, value);
      if (!value[0]) break;
      if (cycle - start > 400000) fatal("the committed set was never loaded");
      repeat (4) @(posedge clk_axi) #(drive_skew);
    end
    commit_waiting = 1'b0;
  endtask

  task automatic wait_first_take(input int stripe);
    while (stripe_first_take[stripe] < 0) @(posedge clk) #(drive_skew);
  endtask

  task automatic wait_stripe_end(input int stripe);
    while (!stripe_done[stripe]) @(posedge clk) #(drive_skew);
  endtask

  task automatic wait_idle_status();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, value);
      if (polls++ > 200) fatal($sformatf("STATUS.DONE never rose, STATUS reads %h", value));
    end while (!value[2]);
  endtask

  task automatic check_counters();
    logic [63:0] value;
    logic [63:0] edges;
    logic [31:0] peak;
    for (int counter = 0; counter < 4; counter++) begin
      read_counter(counter, value);
      if (counter == EDGES) edges = value;
      if (counters_known)
        check(value == counter_expected[counter], $sformatf("%s reads %0d, expected %0d", counter_name[counter],
                                                            value, counter_expected[counter]));
    end
    read_register(ADDR_PEAK_EDGES, peak);
    check(peak <= LANES + 2, $sformatf("PEAK_EDGES reads %0d", peak));
    check(edges == 0 || peak != 0, "PEAK_EDGES is 0 after edges were inserted");
  endtask

  task automatic check_counters_between(input int stripe);
    logic [63:0] value;
    logic [63:0] low;
    logic [63:0] high;
    if (!count_defined(stripe) || !count_defined(stripe + 1)) return;
    for (int counter = 0; counter < 4; counter++) begin
      read_counter(counter, value);
      low = count_after(stripe, counter);
      high = stripe + 1 < stripe_total ? count_after(stripe + 1, counter) : low;
      check(value >= low && value <= high, $sformatf("%s reads %0d after stripe %0d, expected %0d to %0d",
                                                     counter_name[counter], value, stripe, low, high));
    end
  endtask

  task automatic check_irq(input bit expected, input string what);
    repeat (2) @(posedge clk_axi) #(drive_skew);
    check(irq === expected, $sformatf("%s: irq is %b, expected %b", what, irq, expected));
  endtask

  // after the end record of a stripe that ran alone
  task automatic finish_stripe(input int stripe);
    logic [31:0] status;
    logic [2:0] errors;
    wait_idle_status();
    read_register(ADDR_STATUS, status);
    errors = status_expected[stripe][2:0];
    check(status == {21'h0, errors, 8'h05},
          $sformatf("stripe %0d: STATUS reads %h, expected %h", stripe, status, {21'h0, errors, 8'h05}));
    check(stripe_last_take[stripe] >= 0 && stripe_last_take[stripe] < stripe_end_cycle[stripe],
          $sformatf("stripe %0d ended before its last record was taken", stripe));
    check_irq(irq_mask[0] || (irq_mask[1] && errors != 0), $sformatf("after stripe %0d", stripe));
    counters_add_stripe(stripe);
    check_counters();
  endtask

  task automatic run_stripe_alone(input int stripe);
    write_settings(stripe);
    commit();
    wait_loaded();
    expect_stripe(stripe);
    queue_records(stripe);
    wait_stripe_end(stripe);
    stripe_cycles[stripe] = stripe_end_cycle[stripe] - stripe_first_take[stripe];
    finish_stripe(stripe);
  endtask

  task automatic check_settings_reset(input string what);
    expect_register(ADDR_CTRL, 32'h0, what);
    expect_register(ADDR_IRQ_MASK, 32'h0, what);
    expect_register(ADDR_TOLERANCE, TOLERANCE_RESET, what);
    expect_register(ADDR_BAND, BAND_RESET, what);
    expect_register(ADDR_MAX_SHOT, MAX_SHOT_RESET, what);
    expect_register(ADDR_ORIGIN_X, 32'h0, what);
  endtask

  // resets
  bit status_loop_run = 1'b0;
  bit status_loop_pause = 1'b0;
  bit status_loop_active = 1'b0;
  int status_loop_reads = 0;

  task automatic status_read_loop();
    logic [31:0] value;
    status_loop_active = 1'b1;
    while (status_loop_run) begin
      if (status_loop_pause || read_waiters > 0) begin
        @(posedge clk_axi) #(drive_skew);
      end else begin
        read_register(status_loop_reads % 2 ? 12'(ADDR_COUNTERS + 8 * SHOTS) : ADDR_STATUS, value);
        status_loop_reads++;
      end
    end
    status_loop_active = 1'b0;
  endtask

  task automatic pause_status_loop();
    status_loop_pause = 1'b1;
    while (read_busy) @(posedge clk_axi) #(drive_skew);
  endtask

  // returns at a clk edge that is followed by a clk_axi edge
  task automatic align_to_axi();
    @(posedge clk) #(drive_skew);
    while (clk_axi) @(posedge clk) #(drive_skew);
  endtask

  typedef enum int {PROBE_NONE, PROBE_INSIDE, PROBE_AFTER} probe_t;

  // rst_n at its minimum length from the current edge, with the sender held and requeued with stripe
  task automatic core_reset_pulse(input int stripe, input probe_t probe);
    longint first_low;
    axi_result_t result;
    rst_n <= 1'b0;
    sender_hold <= 1'b1;
    first_low = cycle + 1;
    note_core_reset(first_low, CORE_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk) #(drive_skew);
        rst_n <= 1'b1;
        sender_hold <= 1'b0;
      end
      begin
        repeat (2) @(posedge clk) #(drive_skew);
        record_queue.delete();
        gap_left = 0;
        if (stripe >= 0) queue_records(stripe);
      end
      if (probe == PROBE_INSIDE) begin
        while (cycle < first_low + 4) @(posedge clk_axi) #(drive_skew);
        axi_read(12'(ADDR_COUNTERS + 8 * RECORDS), result);
        check(result.completed && core_reset_overlap(result) == 2,
              $sformatf("the counter read at the core reset was taken at %0d and answered at %0d, not inside %0d to %0d",
                        result.taken, result.answered, first_low + 6, first_low + CORE_RESET_CYCLES + 2));
        check_read_rules(12'(ADDR_COUNTERS + 8 * RECORDS), result);
      end
      if (probe == PROBE_AFTER) begin
        while (cycle < first_low + CORE_RESET_CYCLES - 2) @(posedge clk_axi) #(drive_skew);
        axi_read(12'(ADDR_COUNTERS + 8 * SHOTS), result);
        check(result.completed, "the read in the first cycle after the core reset was dropped");
        check_read_rules(12'(ADDR_COUNTERS + 8 * SHOTS), result);
        check(result.data == 0, $sformatf("SHOTS_LO reads %0d just after the core reset", result.data));
      end
    join
    counters_cleared();
    restart_stripe();
  endtask

  // called at a clk_axi edge
  task automatic axi_reset_pulse();
    axi_rst_n <= 1'b0;
    repeat (AXI_RESET_CYCLES) @(posedge clk_axi) #(drive_skew);
    axi_rst_n <= 1'b1;
    irq_mask = 2'b00;
    commit_waiting = 1'b0;
  endtask

  // an access that the register reset must drop, with its response held back
  task automatic start_dropped_transfers();
    axi_hold_responses = 1'b1;
    fork
      begin
        axi_result_t result;
        axi_write(ADDR_IRQ_MASK, 32'h3, 4'hf, result);
        check(!result.completed, "a write outstanding at the register reset completed");
      end
      begin
        axi_result_t result;
        axi_read(ADDR_ID, result);
        check(!result.completed, "a read outstanding at the register reset completed");
      end
    join_none
    repeat (3) @(posedge clk_axi) #(drive_skew);
  endtask

  task automatic read_in_first_axi_cycle(input logic [11:0] address, input logic [31:0] expected, input string what);
    axi_result_t result;
    axi_read(address, result);
    check(result.completed && result.response == OKAY && result.data == expected,
          $sformatf("%s: read of %h in the first cycle after reset gave response %0d data %h, expected %h", what,
                    address, result.response, result.data, expected));
  endtask

  // runs
  task automatic set_stalls(input int level);
    gap_percent = level == 0 ? 0 : level == 1 ? 10 : 30;
    gap_max = level == 0 ? 0 : level == 1 ? 3 : 6;
    shot_ready_percent = level == 0 ? 100 : level == 1 ? 85 : 55;
    axi_ready_percent = level == 0 ? 100 : level == 1 ? 80 : 50;
    axi_delay_max = level == 0 ? 0 : level == 1 ? 2 : 4;
  endtask

  task automatic run_back_to_back();
    logic [31:0] status;
    write_register(ADDR_IRQ_MASK, 32'h1, 4'hf, OKAY);
    for (int stripe = 0; stripe < stripe_total; stripe++) begin
      expect_stripe(stripe);
      queue_records(stripe);
    end
    for (int stripe = 0; stripe < stripe_total; stripe++) begin
      write_settings(stripe);
      commit();
      wait_loaded();
      if (stripe > 0) begin
        check(stripe_done[stripe - 1], $sformatf("stripe %0d was loaded before stripe %0d ended", stripe, stripe - 1));
        check_counters_between(stripe - 1);
      end
    end
    wait_stripe_end(stripe_total - 1);
    for (int stripe = 0; stripe < stripe_total - 1; stripe++) counters_add_stripe(stripe);
    finish_stripe(stripe_total - 1);
  endtask

  task automatic run_workload();
    logic [63:0] edges_before;
    logic [63:0] edges_after;
    logic [31:0] peak;
    longint shots_before;
    longint cycles;
    real shots_per_cycle;
    read_counter(EDGES, edges_before);
    shots_before = shots_received;
    run_back_to_back();
    cycles = stripe_end_cycle[stripe_total - 1] - stripe_first_take[0];
    read_counter(EDGES, edges_after);
    read_register(ADDR_PEAK_EDGES, peak);
    shots_per_cycle = real'(shots_received - shots_before) / real'(cycles);
    $display("workload: %0d shots and %0d edges in %0d cycles", shots_received - shots_before,
             edges_after - edges_before, cycles);
    $display("FIGURE shots_per_cycle %0.4f", shots_per_cycle);
    $display("FIGURE segments_per_cycle %0.4f", real'(edges_after - edges_before) / real'(cycles));
    $display("FIGURE peak_segments_per_cycle %0d", peak);
    $display("FIGURE cycles %0d", cycles);
    check(shots_per_cycle >= 0.95, $sformatf("sustained rate %0.4f shots a cycle is below 0.95", shots_per_cycle));
  endtask

  task automatic run_one_at_a_time(input logic [1:0] mask);
    write_register(ADDR_IRQ_MASK, {30'h0, mask}, 4'hf, OKAY);
    for (int stripe = 0; stripe < stripe_total; stripe++) run_stripe_alone(stripe);
  endtask

  task automatic run_reset_core();
    int mid_stripe = 0;
    run_one_at_a_time(2'b11);

    // mid-stripe resets with a register read loop running
    status_loop_run = 1'b1;
    fork
      status_read_loop();
    join_none
    for (int round = 0; round < 2 * stripe_total; round++) begin
      int stripe;
      probe_t probe;
      stripe = round % stripe_total;
      probe = round % 3 == 1 ? PROBE_INSIDE : round % 3 == 2 ? PROBE_AFTER : PROBE_NONE;
      write_settings(stripe);
      commit();
      wait_loaded();
      expect_stripe(stripe);
      queue_records(stripe);
      wait_first_take(stripe);
      repeat ($urandom_range(stripe_cycles[stripe] > 4 ? stripe_cycles[stripe] - 4 : 1, 1)) @(posedge clk) #(drive_skew);
      if (probe != PROBE_NONE) pause_status_loop();
      align_to_axi();
      if (stripe_done[stripe]) begin
        $display("core reset round %0d: stripe %0d had already ended", round, stripe);
        expect_stripe(stripe);
      end else begin
        $display("core reset round %0d: stripe %0d reset after %0d of its shots", round, stripe,
                 checker_index - stripe_first_shot[stripe]);
        mid_stripe++;
      end
      core_reset_pulse(stripe, probe);
      status_loop_pause = 1'b0;
      expect_ready_low_from(cycle + 1);
      repeat (20) @(posedge clk) #(drive_skew);
      expect_register(ADDR_CTRL, 32'h0, "after the core reset");
      commit();
      wait_loaded();
      wait_stripe_end(stripe);
      finish_stripe(stripe);
    end
    status_loop_run = 1'b0;
    while (status_loop_active) @(posedge clk_axi) #(drive_skew);
    check(mid_stripe > 0, "no core reset fell inside a stripe");
    check(status_loop_reads > 0, "the register read loop made no read");

    // rst_n in each cycle of the commit handshake
    for (int offset = 0; offset < 8; offset++) begin
      int stripe;
      longint ready_before;
      bit ready_seen;
      bit loaded_after;
      logic [31:0] control;
      stripe = offset % stripe_total;
      expect_stripe(stripe);
      queue_records(stripe);
      write_settings(stripe);
      ready_before = ready_high_count;
      commit();
      repeat (offset) @(posedge clk) #(drive_skew);
      core_reset_pulse(stripe, PROBE_NONE);
      ready_seen = ready_high_count > ready_before;
      ready_before = ready_high_count;
      repeat (64) @(posedge clk) #(drive_skew);
      loaded_after = ready_high_count > ready_before;
      // A load in the edges where the port is already held cannot be seen at the ports, so a commit that neither
      // raised edge_in_ready before the reset nor after it counts as taken by the reset, and software commits again.
      read_register(ADDR_CTRL, control);
      $display("commit sweep, core reset %0d cycles after the response: %s", offset,
               ready_seen ? "loaded before the reset" : loaded_after ? "loaded after the reset" : "taken by the reset");
      check(!(ready_seen && loaded_after), $sformatf("core reset at offset %0d: the commit was loaded twice", offset));
      check(control == 0, $sformatf("core reset at offset %0d: CTRL reads %h 64 cycles after the reset", offset,
                                    control));
      commit_waiting = 1'b0;
      if (!loaded_after) begin
        commit();
        wait_loaded();
      end
      wait_stripe_end(stripe);
      finish_stripe(stripe);
    end
  endtask

  task automatic run_reset_axi();
    run_one_at_a_time(2'b01);

    // register reset in mid-stripe, with the next set waiting
    for (int stripe = 0; stripe < stripe_total; stripe++) begin
      int next;
      logic [31:0] value;
      next = (stripe + 1) % stripe_total;
      write_register(ADDR_IRQ_MASK, 32'h1, 4'hf, OKAY);
      write_settings(stripe);
      commit();
      wait_loaded();
      write_settings(next);
      commit();
      expect_register(ADDR_CTRL, 32'h1, "with the next set waiting");
      expect_stripe(stripe);
      queue_records(stripe);
      wait_first_take(stripe);
      repeat ($urandom_range(stripe_cycles[stripe] > 8 ? stripe_cycles[stripe] - 8 : 1, 1)) @(posedge clk) #(drive_skew);
      check(!stripe_done[stripe], $sformatf("stripe %0d ended before the register reset", stripe));
      start_dropped_transfers();
      @(posedge clk_axi) #(drive_skew);
      axi_reset_pulse();
      axi_hold_responses = 1'b0;
      read_in_first_axi_cycle(ADDR_TOLERANCE, TOLERANCE_RESET, "register reset");
      if (stripe_last_take[stripe] >= 0) expect_ready_low_from(cycle + 1);
      check_settings_reset("after the register reset");
      wait_stripe_end(stripe);
      finish_stripe(stripe);
      expect_ready_low_from(cycle);
      repeat (200) @(posedge clk) #(drive_skew);
      expect_register(ADDR_CTRL, 32'h0, "200 cycles after the stripe");
      read_register(ADDR_STATUS, value);
      check(value[2:0] == 3'b101, $sformatf("STATUS reads %h with no set committed", value));
    end

    // axi_rst_n in each cycle of the commit handshake
    for (int offset = 0; offset < 8; offset++) begin
      int stripe;
      bit loaded;
      stripe = offset % stripe_total;
      expect_stripe(stripe);
      queue_records(stripe);
      write_settings(stripe);
      commit();
      loaded = 1'b0;
      fork
        begin
          repeat (offset) @(posedge clk_axi) #(drive_skew);
          axi_reset_pulse();
          read_in_first_axi_cycle(ADDR_CTRL, 32'h0, "register reset in the commit");
        end
        repeat (2 * (offset + AXI_RESET_CYCLES) + 96) begin
          @(posedge clk) #(drive_skew);
          loaded |= edge_in_ready;
        end
      join
      $display("commit sweep, register reset %0d cycles after the response: %s", offset,
               loaded ? "loaded" : "cleared");
      if (!loaded) begin
        expect_ready_low_from(cycle);
        check_settings_reset("after the register reset in the commit");
        write_settings(stripe);
        commit();
        wait_loaded();
      end
      wait_stripe_end(stripe);
      finish_stripe(stripe);
      commit_waiting = 1'b0;
      expect_ready_low_from(cycle);
      repeat (100) @(posedge clk) #(drive_skew);
      expect_register(ADDR_CTRL, 32'h0, "after the stripe of the commit sweep");
    end
  endtask

  task automatic run_reset_both();
    run_one_at_a_time(2'b01);
    for (int round = 0; round < 2 * stripe_total; round++) begin
      int stripe;
      stripe = round % stripe_total;
      write_register(ADDR_IRQ_MASK, 32'h1, 4'hf, OKAY);
      write_settings(stripe);
      commit();
      wait_loaded();
      expect_stripe(stripe);
      queue_records(stripe);
      if (round % 2) begin
        write_settings((stripe + 1) % stripe_total);
        commit();
      end
      if (round % 4 != 3) begin
        wait_first_take(stripe);
        repeat ($urandom_range(stripe_cycles[stripe] > 4 ? stripe_cycles[stripe] - 4 : 1, 1)) @(posedge clk) #(drive_skew);
      end else begin
        repeat ($urandom_range(12, 1)) @(posedge clk) #(drive_skew);
      end
      align_to_axi();
      $display("both resets, round %0d: stripe %0d after %0d of its shots", round, stripe,
               checker_index - stripe_first_shot[stripe]);
      if (stripe_done[stripe]) expect_stripe(stripe);
      axi_rst_n <= 1'b0;
      fork
        core_reset_pulse(stripe, PROBE_NONE);
        begin
          repeat (2 * AXI_RESET_CYCLES) @(posedge clk) #(drive_skew);
          axi_rst_n <= 1'b1;
          irq_mask = 2'b00;
          commit_waiting = 1'b0;
          read_in_first_axi_cycle(ADDR_TOLERANCE, TOLERANCE_RESET, "both resets");
        end
      join
      expect_ready_low_from(cycle);
      check_settings_reset("after both resets");
      expect_register(ADDR_STATUS, 32'h1, "after both resets");
      write_settings(stripe);
      commit();
      wait_loaded();
      wait_stripe_end(stripe);
      finish_stripe(stripe);
    end
  endtask

  // every next set committed as soon as the set before it is loaded, so that a set waits at every stripe end
  task automatic run_done_irq(input int rounds);
    int previous;
    int stripe;
    int late_commits;
    write_register(ADDR_IRQ_MASK, 32'h1, 4'hf, OKAY);
    end_watch_on = 1'b1;
    late_commits = 0;
    write_settings(0);
    expect_stripe(0);
    queue_records(0);
    commit();
    wait_loaded();
    for (int round = 1; round < rounds; round++) begin
      previous = (round - 1) % stripe_total;
      stripe = round % stripe_total;
      expect_stripe(stripe);
      queue_records(stripe);
      write_settings(stripe);
      if (stripe_done[previous]) late_commits++;
      commit();
      wait_loaded();
      counters_add_stripe(previous);
    end
    wait_stripe_end(stripe);
    repeat (8) @(posedge clk_axi) #(drive_skew);
    if (end_watch) begin
      end_watch = 1'b0;
      ends_watched++;
      check(end_irq_seen, "no irq after the end record of the last stripe");
    end
    end_watch_on = 1'b0;
    $display("done_irq: %0d stripe ends, %0d of them with a set waiting, %0d without irq", ends_watched,
             rounds - 1 - late_commits, ends_without_irq);
    check(ends_watched == rounds, $sformatf("%0d stripe ends watched of %0d", ends_watched, rounds));
    check(late_commits == 0, $sformatf("%0d sets were committed only after the stripe before them ended",
                                       late_commits));
    finish_stripe(stripe);
  endtask

  // registers
  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] reset;
  } register_t;

  register_t writable [5] = '{
    '{ADDR_IRQ_MASK, 32'h0000_0003, 32'h0},
    '{ADDR_TOLERANCE, 32'h0000_ffff, TOLERANCE_RESET},
    '{ADDR_BAND, 32'h0000_0007, BAND_RESET},
    '{ADDR_MAX_SHOT, 32'h007f_ffff, MAX_SHOT_RESET},
    '{ADDR_ORIGIN_X, 32'h0fff_ffff, 32'h0}
  };

  logic [31:0] writable_value [5];

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic check_writable(input string what);
    logic [31:0] value;
    for (int i = 0; i < 5; i++) begin
      read_register(writable[i].address, value);
      // a band height above 6 may read back as written or as 6
      if (writable[i].address == ADDR_BAND && writable_value[i] == 7 && value == 6) writable_value[i] = 6;
      check(value == writable_value[i], $sformatf("%s: register %h reads %h, expected %h", what,
                                                  writable[i].address, value, writable_value[i]));
    end
  endtask

  // a read and a write presented in the same clk_axi cycle
  task automatic read_beside_write(input logic [11:0] address, input logic [31:0] data, input logic [31:0] value_before,
                                   input logic [31:0] value_after, output bit same_cycle);
    longint read_at;
    longint write_at;
    bit read_taken;
    bit address_taken;
    bit data_taken;
    bit read_answered;
    bit write_answered;
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    int waited;
    while (read_busy || write_busy) @(posedge clk_axi) #(drive_skew);
    read_busy = 1'b1;
    write_busy = 1'b1;
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hf;
    s_axil_wvalid <= 1'b1;
    {read_taken, address_taken, data_taken, read_answered, write_answered} = '0;
    write_at = 0;
    waited = 0;
    while (!(read_answered && write_answered)) begin
      @(posedge clk_axi) #(drive_skew);
      axi_timeout(waited++, "answer to a read beside a write");
      if (s_axil_arvalid && s_axil_arready && !read_taken) begin
        read_taken = 1'b1;
        read_at = cycle;
        s_axil_arvalid <= 1'b0;
      end
      if (s_axil_awvalid && s_axil_awready && !address_taken) begin
        address_taken = 1'b1;
        write_at = cycle > write_at ? cycle : write_at;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready && !data_taken) begin
        data_taken = 1'b1;
        write_at = cycle > write_at ? cycle : write_at;
        s_axil_wvalid <= 1'b0;
      end
      if (s_axil_rvalid && s_axil_rready && read_taken && !read_answered) begin
        read_answered = 1'b1;
        read_data = s_axil_rdata;
        read_response = s_axil_rresp;
      end
      if (s_axil_bvalid && s_axil_bready && address_taken && data_taken && !write_answered) begin
        write_answered = 1'b1;
        write_response = s_axil_bresp;
      end
    end
    read_busy = 1'b0;
    write_busy = 1'b0;
    same_cycle = read_at == write_at;
    check(read_response == OKAY && write_response == OKAY, "a read beside a write was not answered OKAY");
    check(read_data == (read_at <= write_at ? value_before : value_after),
          $sformatf("read of %h taken at %0d beside a write taken at %0d returned %h, expected %h", address,
                    read_at, write_at, read_data, read_at <= write_at ? value_before : value_after));
  endtask

  function automatic int writable_index(input logic [11:0] address);
    for (int i = 0; i < 5; i++)
      if (writable[i].address == address) return i;
    return -1;
  endfunction

  // value of a register before any stripe has run
  function automatic logic [31:0] idle_value(input logic [11:0] address);
    if (writable_index(address) >= 0) return writable_value[writable_index(address)];
    if (address == ADDR_ID) return ID_VALUE;
    if (address == ADDR_STATUS) return 32'h1;
    if (address == ADDR_LANES) return LANES;
    return 32'h0;
  endfunction

  // reads offered back to back while rready is held low for hold cycles
  task automatic read_burst(input logic [11:0] addresses [], input int hold);
    int taken;
    int answered;
    int waited;
    logic [31:0] expected;
    logic [1:0] response;
    while (read_busy || write_busy) @(posedge clk_axi) #(drive_skew);
    read_busy = 1'b1;
    axi_hold_responses = 1'b1;
    s_axil_araddr <= addresses[0];
    s_axil_arvalid <= 1'b1;
    taken = 0;
    answered = 0;
    waited = 0;
    while (answered < addresses.size()) begin
      @(posedge clk_axi) #(drive_skew);
      axi_timeout(waited++, "answer to a read burst");
      if (s_axil_arvalid && s_axil_arready) begin
        taken++;
        if (taken < addresses.size()) s_axil_araddr <= addresses[taken];
        else s_axil_arvalid <= 1'b0;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        expected = is_listed(addresses[answered]) ? idle_value(addresses[answered]) : 32'h0;
        response = is_listed(addresses[answered]) ? OKAY : SLVERR;
        if (addresses[answered] == ADDR_BAND && expected == 7 && s_axil_rdata == 6) expected = 6;
        check(s_axil_rresp == response && s_axil_rdata == expected,
              $sformatf("read %0d of a burst, at %h, gave response %0d data %h, expected %0d %h", answered,
                        addresses[answered], s_axil_rresp, s_axil_rdata, response, expected));
        answered++;
      end
      if (waited == hold) axi_hold_responses = 1'b0;
    end
    check(taken == addresses.size(), $sformatf("a read burst got %0d answers for %0d reads", answered, taken));
    axi_hold_responses = 1'b0;
    read_busy = 1'b0;
  endtask

  // writes offered back to back while bready is held low for hold cycles, with each channel's first valid
  // raised after its own delay in clk_axi cycles
  int write_address_delay = 0;
  int write_data_delay = 0;

  task automatic write_burst(input logic [11:0] addresses [], input logic [31:0] values [], input logic [3:0] strobes [],
                             input int hold);
    int addresses_taken;
    int data_taken;
    int answered;
    int waited;
    int i;
    logic [1:0] response;
    while (read_busy || write_busy) @(posedge clk_axi) #(drive_skew);
    write_busy = 1'b1;
    axi_hold_responses = 1'b1;
    s_axil_awaddr <= addresses[0];
    s_axil_awvalid <= write_address_delay == 0;
    s_axil_wdata <= values[0];
    s_axil_wstrb <= strobes[0];
    s_axil_wvalid <= write_data_delay == 0;
    addresses_taken = 0;
    data_taken = 0;
    answered = 0;
    waited = 0;
    while (answered < addresses.size()) begin
      @(posedge clk_axi) #(drive_skew);
      axi_timeout(waited++, "answer to a write burst");
      if (s_axil_awvalid && s_axil_awready) begin
        addresses_taken++;
        if (addresses_taken < addresses.size()) s_axil_awaddr <= addresses[addresses_taken];
        else s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_taken++;
        if (data_taken < addresses.size()) begin
          s_axil_wdata <= values[data_taken];
          s_axil_wstrb <= strobes[data_taken];
        end else begin
          s_axil_wvalid <= 1'b0;
        end
      end
      if (s_axil_bvalid && s_axil_bready) begin
        i = writable_index(addresses[answered]);
        response = i >= 0 || addresses[answered] == ADDR_CTRL ? OKAY : SLVERR;
        check(s_axil_bresp == response, $sformatf("write %0d of a burst, to %h, gave response %0d, expected %0d",
                                                  answered, addresses[answered], s_axil_bresp, response));
        if (i >= 0)
          writable_value[i] = ((writable_value[i] & ~byte_mask(strobes[answered])) |
                               (values[answered] & byte_mask(strobes[answered]))) & writable[i].mask;
        if (addresses[answered] == ADDR_IRQ_MASK && strobes[answered][0]) irq_mask = values[answered][1:0];
        answered++;
      end
      if (waited == hold) axi_hold_responses = 1'b0;

      // delayed channels start after the handshakes of this edge are counted
      if (waited == write_address_delay) s_axil_awvalid <= 1'b1;
      if (waited == write_data_delay) s_axil_wvalid <= 1'b1;
    end
    axi_hold_responses = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [63:0] records_low;
    int same_cycle_count;
    bit same_cycle;
    logic [11:0] read_only [] = '{ADDR_ID, ADDR_STATUS, ADDR_LANES, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040,
                                   12'h044, 12'h048, 12'h04C, ADDR_PEAK_EDGES};
    logic [11:0] unlisted [] = '{12'h024, 12'h028, 12'h02C, 12'h054, 12'h058, 12'h100, 12'h800, 12'hFFC};

    set_stalls(2);
    gap_percent = 0;
    shot_ready_percent = 100;
    axi_delay_max = 3;

    // reset values
    expect_register(ADDR_ID, ID_VALUE, "reset value");
    expect_register(ADDR_LANES, LANES, "reset value");
    expect_register(ADDR_STATUS, 32'h1, "reset value");
    check_settings_reset("reset value");
    for (int counter = 0; counter < 4; counter++) begin
      expect_register(12'(ADDR_COUNTERS + 8 * counter + 4), 32'h0, "reset value");
      expect_register(12'(ADDR_COUNTERS + 8 * counter), 32'h0, "reset value");
      expect_register(12'(ADDR_COUNTERS + 8 * counter + 4), 32'h0, "reset value");
    end
    expect_register(ADDR_PEAK_EDGES, 32'h0, "reset value");
    foreach (unlisted[i]) read_register(unlisted[i], value);
    check(irq === 1'b0, "irq is 1 after reset");

    // byte enables
    for (int i = 0; i < 5; i++) writable_value[i] = writable[i].reset;
    for (int round = 0; round < 40; round++) begin
      int i;
      i = $urandom_range(4);
      data = $urandom;
      strobe = $urandom_range(15);
      write_register(writable[i].address, data, strobe, OKAY);
      writable_value[i] = ((writable_value[i] & ~byte_mask(strobe)) | (data & byte_mask(strobe))) & writable[i].mask;
      if (round % 8 == 7) check_writable("after writes with byte enables");
    end
    check_writable("after writes with byte enables");
    check_irq(1'b0, "no stripe has run");

    // read-only and unlisted addresses
    foreach (read_only[i]) write_register(read_only[i], $urandom, 4'hf, SLVERR);
    foreach (unlisted[i]) write_register(unlisted[i], $urandom, 4'hf, SLVERR);
    write_register(ADDR_CTRL, 32'h0, 4'hf, OKAY);
    expect_register(ADDR_ID, ID_VALUE, "after writes to read-only registers");
    expect_register(ADDR_LANES, LANES, "after writes to read-only registers");
    expect_register(ADDR_STATUS, 32'h1, "after writes to read-only registers");
    expect_register(ADDR_CTRL, 32'h0, "after writing 0 to CTRL");
    for (int counter = 0; counter < 4; counter++)
      expect_register(12'(ADDR_COUNTERS + 8 * counter), 32'h0, "after writes to read-only registers");
    check_writable("after writes to read-only and unlisted addresses");

    // a read and a write in the same cycle
    same_cycle_count = 0;
    for (int round = 0; round < 6; round++) begin
      int i;
      i = 1 + round % 4;
      data = $urandom & writable[i].mask;
      if (writable[i].address == ADDR_BAND) data = data % 7;
      repeat ($urandom_range(3)) @(posedge clk_axi) #(drive_skew);
      read_beside_write(writable[i].address, data, writable_value[i], data, same_cycle);
      writable_value[i] = data;
      same_cycle_count += same_cycle;
    end
    check(same_cycle_count > 0, "no read and write were ever taken in the same cycle");
    check_writable("after reads beside writes");

    // bursts with the responses held back, answered in the order taken
    for (int round = 0; round < 4; round++) begin
      logic [11:0] addresses [];
      logic [31:0] values [];
      logic [3:0] strobes [];
      addresses = new[6 + round];
      values = new[addresses.size()];
      strobes = new[addresses.size()];
      foreach (addresses[i]) begin
        case ($urandom_range(3))
          0: addresses[i] = read_only[$urandom_range(read_only.size() - 1)];
          1: addresses[i] = unlisted[$urandom_range(unlisted.size() - 1)];
          default: addresses[i] = writable[1 + $urandom_range(3)].address;
        endcase
        values[i] = $urandom;
        strobes[i] = $urandom_range(15);
      end
      read_burst(addresses, 4 * round + 2);
      write_burst(addresses, values, strobes, 4 * round + 2);
      check_writable($sformatf("after burst %0d", round));
    end

    // write bursts with one channel ahead of the other, so that writes pair a buffered address or data word
    // with one from the port while the next one arrives
    for (int round = 0; round < 6; round++) begin
      logic [11:0] addresses [];
      logic [31:0] values [];
      logic [3:0] strobes [];
      addresses = new[8];
      values = new[addresses.size()];
      strobes = new[addresses.size()];
      foreach (addresses[i]) begin
        addresses[i] = writable[1 + $urandom_range(3)].address;
        values[i] = $urandom;
        strobes[i] = $urandom_range(15);
      end
      write_address_delay = round % 2 ? round / 2 + 1 : 0;
      write_data_delay = round % 2 ? 0 : round / 2 + 1;
      write_burst(addresses, values, strobes, round + 1);
      check_writable($sformatf("after a write burst with %s %0d cycles ahead", round % 2 ? "data" : "addresses",
                               round / 2 + 1));
    end
    write_address_delay = 0;
    write_data_delay = 0;

    // a commit with byte 0 disabled does nothing
    write_settings(0);
    write_register(ADDR_CTRL, 32'hffff_ffff, 4'he, OKAY);
    expect_ready_low_from(cycle);
    repeat (40) @(posedge clk) #(drive_skew);
    expect_register(ADDR_CTRL, 32'h0, "after a commit without byte 0");

    // commit, then a waiting set that a second commit replaces
    commit();
    wait_loaded();
    expect_register(ADDR_STATUS, 32'h3, "with a stripe loaded");
    write_settings(1 % stripe_total);
    write_register(ADDR_BAND, 32'h6, 4'hf, OKAY);
    write_register(ADDR_MAX_SHOT, 32'h0001_0001, 4'hf, OKAY);
    commit();
    expect_register(ADDR_CTRL, 32'h1, "with a set waiting");
    repeat (40) @(posedge clk) #(drive_skew);
    expect_register(ADDR_CTRL, 32'h1, "with a set waiting");
    write_settings(1 % stripe_total);
    commit();
    expect_register(ADDR_CTRL, 32'h1, "with a replaced set waiting");

    // counter snapshot: the high word is the one captured with the last low word
    read_register(12'(ADDR_COUNTERS + 8 * RECORDS), value);
    records_low = value;
    expect_stripe(0);
    queue_records(0);
    wait_first_take(0);
    repeat (4) @(posedge clk) #(drive_skew);
    expect_register(12'(ADDR_COUNTERS + 8 * RECORDS + 4), 32'h0, "RECORDS_HI after the counter moved");
    read_register(12'(ADDR_COUNTERS + 8 * RECORDS), value);
    check(value > records_low, $sformatf("RECORDS_LO reads %0d after records were taken", value));
    wait_stripe_end(0);

    // the replacing set is loaded once, after stripe 0
    commit_waiting = 1'b1;
    wait_loaded();
    expect_stripe(1 % stripe_total);
    queue_records(1 % stripe_total);
    wait_stripe_end(1 % stripe_total);
    counters_add_stripe(0);
    finish_stripe(1 % stripe_total);
    expect_ready_low_from(cycle);
    repeat (100) @(posedge clk) #(drive_skew);
    expect_register(ADDR_CTRL, 32'h0, "after the replacing set ran");
    expect_register(ADDR_STATUS, 32'h5, "after the replacing set ran");

    // interrupt mask
    write_register(ADDR_IRQ_MASK, 32'h1, 4'hf, OKAY);
    check_irq(1'b1, "DONE enabled");
    write_register(ADDR_IRQ_MASK, 32'h2, 4'hf, OKAY);
    check_irq(1'b0, "only ERROR enabled after a clean stripe");
    write_register(ADDR_IRQ_MASK, 32'h3, 4'h1, OKAY);
    check_irq(1'b1, "both enabled");
    write_register(ADDR_IRQ_MASK, 32'h0, 4'h2, OKAY);
    check_irq(1'b1, "mask write without byte 0");
    write_register(ADDR_IRQ_MASK, 32'h0, 4'hf, OKAY);
    check_irq(1'b0, "both disabled");
    expect_register(ADDR_LANES, LANES, "at the end");
  endtask

  // main
  task automatic run_test(input string name);
    $display("run %s", name);
    set_stalls(0);
    case (name)
      "basic": begin
        load_case("basic");
        run_back_to_back();
      end
      "stalls": begin
        load_case("basic");
        set_stalls(2);
        run_one_at_a_time(2'b01);
      end
      "geometry": begin
        load_case("geometry");
        set_stalls(1);
        run_one_at_a_time(2'b01);

        // the same stripes with each row's sides sent backwards, which must give the same shots
        reverse_equal_rows = 1'b1;
        for (int stripe = 0; stripe < stripe_total; stripe++) run_stripe_alone(stripe);
        reverse_equal_rows = 1'b0;
      end
      "long_records": begin
        load_case("long_records");
        set_stalls(1);
        run_one_at_a_time(2'b01);
      end
      "capacity": begin
        load_case("capacity");
        run_one_at_a_time(2'b10);
      end
      "capacity_stalls": begin
        load_case("capacity");
        set_stalls(2);
        // a slow sequencer, so that the end record of an aborted stripe is often held at the port
        shot_ready_percent = 30;
        run_one_at_a_time(2'b11);
      end
      "bursts": begin
        load_case("bursts");
        run_one_at_a_time(2'b01);
      end
      "workload": begin
        load_case("workload");
        run_workload();
      end
      "reset_core": begin
        load_case("resets");
        run_reset_core();
      end
      "reset_axi": begin
        load_case("resets");
        run_reset_axi();
      end
      "reset_both": begin
        load_case("resets");
        run_reset_both();
      end
      "registers": begin
        load_case("basic");
        run_registers();
      end
      "topology": begin
        load_case("topology");
        set_stalls(1);
        run_one_at_a_time(2'b01);
        reverse_equal_rows = 1'b1;
        for (int stripe = 0; stripe < stripe_total; stripe++) run_stripe_alone(stripe);
        reverse_equal_rows = 1'b0;
      end
      "done_irq": begin
        load_case("resets");
        run_done_irq(12);
      end
      default: fatal({"unknown test ", name});
    endcase
  endtask

  string test_name;
  string tests [$];
  int seed = 1;

  initial begin
    foreach (stripe_first_take[i]) stripe_first_take[i] = -1;
    foreach (stripe_last_take[i]) stripe_last_take[i] = -1;
    foreach (stripe_done[i]) stripe_done[i] = 1'b0;
    foreach (stripe_end_cycle[i]) stripe_end_cycle[i] = -1;
    counters_cleared();
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.6f ns", test_name, seed, period_ns);

    // both resets from the first edge, at their minimum lengths
    note_core_reset(1, CORE_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES) @(posedge clk) #(drive_skew);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    @(posedge clk) #(drive_skew);
    core_checks_on = 1'b1;
    axi_checks_on = 1'b1;
    last_progress = cycle;
    repeat (8) @(posedge clk) #(drive_skew);

    // a comma-separated list runs its tests one after the other
    tests = {};
    while (test_name.len() > 0) begin
      int comma;
      comma = -1;
      for (int i = 0; i < test_name.len(); i++)
        if (comma < 0 && test_name[i] == ",") comma = i;
      if (comma < 0) begin
        tests.push_back(test_name);
        test_name = "";
      end else begin
        tests.push_back(test_name.substr(0, comma - 1));
        test_name = test_name.substr(comma + 1, test_name.len() - 1);
      end
    end
    foreach (tests[i]) run_test(tests[i]);

    repeat (20) @(posedge clk) #(drive_skew);
    check(checker_order.size() == 0, "stripes still expected at the end of the run");
    $display("%0d checks, %0d errors, %0d shots, %0d records, %0d cycles", checks, failures, shots_received,
             records_taken, cycle);
    if (failures == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

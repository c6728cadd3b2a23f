`timescale 1ns/1ps

module xprop_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int CONTROLS = 8;

  // clocks
  real period_ns = 0.941176;
  real drive_skew = 0.05;
  int cycle = 0;
  logic clk = 1'b0;
  logic clk_axi = 1'b0;

  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
      if (clk) begin
        cycle = cycle + 1;
        clk_axi = !clk_axi;
      end
    end
  end

  // design
  // data inputs are unknown while their valid is low, as the stream and bus rules allow
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [255:0] edge_in_data = 'x;
  logic edge_in_valid = 1'b0;
  logic edge_in_ready;
  logic [11:0] s_axil_awaddr = 'x;
  logic [2:0] s_axil_awprot = 'x;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0] s_axil_wstrb = 'x;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = 'x;
  logic [2:0] s_axil_arprot = 'x;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic [127:0] shot_out_data;
  logic shot_out_valid;
  logic shot_out_ready = 1'b1;
  logic irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [11:0] scan_in = 'x;
  logic [11:0] scan_out;

  pspg dut (.*);

  // control outputs
  // the last five must stay low, because no commit, request or stripe is made
  string control_name [CONTROLS] = '{
    "s_axil_awready", "s_axil_wready", "s_axil_arready",
    "edge_in_ready", "shot_out_valid", "s_axil_bvalid", "s_axil_rvalid", "irq"
  };
  logic [CONTROLS-1:0] controls;
  logic [CONTROLS-1:0] must_be_low;

  assign controls = {irq, s_axil_rvalid, s_axil_bvalid, shot_out_valid, edge_in_ready,
                     s_axil_arready, s_axil_wready, s_axil_awready};
  assign must_be_low = 8'b1111_1000;

  // resets
  // a held-unknown reset is the fault run, which must fail
  bit reset_unknown = 1'b0;
  bit released = 1'b0;

  initial begin
    reset_unknown = $test$plusargs("reset_unknown");
    if (reset_unknown) begin
      rst_n = 1'bx;
      axi_rst_n = 1'bx;
    end
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(drive_skew) rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge clk_axi);
        #(drive_skew) axi_rst_n = 1'b1;
      end
    join
    released = 1'b1;
  end

  // checks
  int checks = 0;
  int failures = 0;
  int known_from = -1;
  int unknown_cycles [CONTROLS];
  int high_cycles [CONTROLS];

  initial begin
    foreach (unknown_cycles[i]) unknown_cycles[i] = 0;
    foreach (high_cycles[i]) high_cycles[i] = 0;
  end

  always @(negedge clk) begin
    if ($isunknown(controls)) known_from = -1;
    else if (known_from < 0) known_from = cycle;

    if (released && checks < CHECK_CYCLES) begin
      checks = checks + 1;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown_cycles[i] == 0)
            $display("ERROR at cycle %0d: %s is %b", cycle, control_name[i], controls[i]);
          unknown_cycles[i] = unknown_cycles[i] + 1;
          failures = failures + 1;
        end else if (must_be_low[i] && controls[i]) begin
          if (high_cycles[i] == 0)
            $display("ERROR at cycle %0d: %s is 1 with every input idle", cycle, control_name[i]);
          high_cycles[i] = high_cycles[i] + 1;
          failures = failures + 1;
        end
      end
    end
  end

  // verdict
  initial begin
    wait (released);
    if (reset_unknown) $display("both resets held unknown");
    $display("resets released at cycle %0d, rst_n after %0d clk cycles and axi_rst_n after %0d clk_axi cycles",
             cycle, CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    wait (checks == CHECK_CYCLES);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] != 0 || high_cycles[i] != 0)
        $display("%s: unknown in %0d cycles, wrongly high in %0d", control_name[i], unknown_cycles[i],
                 high_cycles[i]);
    end
    if (known_from >= 0)
      $display("every control output known from cycle %0d", known_from);
    if (failures == 0) begin
      $display("XPROP PASS: %0d control outputs known in each of %0d cycles after reset", CONTROLS, checks);
      $finish;
    end else begin
      $display("XPROP FAIL: %0d failed checks in %0d cycles after reset", failures, checks);
      $fatal(1, "control outputs unknown or wrong after reset");
    end
  end

endmodule

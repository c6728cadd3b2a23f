`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int MAX_CYCLES = 40000;
  localparam int SETTLE = 16;

  // settings
  int max_length = 2048;
  int seed = 1;
  int first_seed;
  string chain_file = "";
  int file_length [CHAINS];
  string file_domain [CHAINS];

  // shift clock
  // in scan shift both clock ports carry the same 100 MHz clock
  real period_ns = 10.0;
  int cycle = 0;
  logic shift_clk = 1'b0;

  initial begin
    forever begin
      #(period_ns / 2.0);
      shift_clk = !shift_clk;
      if (shift_clk) cycle = cycle + 1;
    end
  end

  // design
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  pspg dut (
    .clk           (shift_clk),
    .clk_axi       (shift_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .edge_in_data  ('0),
    .edge_in_valid (1'b0),
    .edge_in_ready (),
    .s_axil_awaddr ('0),
    .s_axil_awprot ('0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata  ('0),
    .s_axil_wstrb  ('0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (),
    .s_axil_bresp  (),
    .s_axil_bvalid (),
    .s_axil_bready (1'b1),
    .s_axil_araddr ('0),
    .s_axil_arprot ('0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata  (),
    .s_axil_rresp  (),
    .s_axil_rvalid (),
    .s_axil_rready (1'b1),
    .shot_out_data (),
    .shot_out_valid(),
    .shot_out_ready(1'b1),
    .irq           (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // verdict
  int failures = 0;

  function automatic void fail(input string message);
    failures = failures + 1;
    $display("ERROR: %s", message);
  endfunction

  task automatic read_chain_file();
    int longest = 0;
    int file;
    int count;
    int chain;
    int length;
    string domain;
    string word;
    foreach (file_length[i]) file_length[i] = -1;
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", chain_file);
      $fatal(1, "no chain file");
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%s %d %d %s\n", word, chain, length, domain);
      if (count != 4 || word != "chain" || chain < 0 || chain >= CHAINS || length < 1) begin
        $display("SCAN SHIFT FAIL: %s is not a list of chain, number, length and domain", chain_file);
        $fatal(1, "bad chain file");
      end
      file_length[chain] = length;
      file_domain[chain] = domain;
      if (length + SETTLE > longest) longest = length + SETTLE;
    end
    max_length = longest;
    $fclose(file);
    foreach (file_length[i])
      if (file_length[i] < 0) fail($sformatf("%s lists no chain %0d", chain_file, i));
  endtask

  // patterns
  // the chains are flushed with zeros, then a single one marks the start of
  // a random pattern. the cycle in which the one arrives at scan_out gives the
  // length, and every bit of the pattern must then arrive after exactly that
  // many cycles, inverted once for each stage.
  logic [CHAINS-1:0] driven [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int flush;
  int pattern;
  int length [CHAINS];

  initial begin
    foreach (file_domain[i]) file_domain[i] = "-";
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("seed=%d", seed));
    first_seed = seed;
    if ($value$plusargs("chains=%s", chain_file)) read_chain_file();
    flush = max_length;
    pattern = max_length;
    if (flush + 1 + pattern + max_length >= MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains up to %0d flops need more than %0d cycles", max_length, MAX_CYCLES);
      $fatal(1, "chains too long for the bench");
    end
    for (int t = 0; t < MAX_CYCLES; t++) begin
      if (t < flush) driven[t] = '0;
      else if (t == flush) driven[t] = '1;
      else if (t <= flush + pattern) driven[t] = CHAINS'($random(seed));
      else driven[t] = '0;
    end
    foreach (length[i]) length[i] = -1;
  end

  // shifting
  // scan_out is read and scan_in driven at the falling edge, so the bit
  // driven in cycle t is taken at the rising edge that ends it
  always @(negedge shift_clk) begin
    if (cycle >= MAX_CYCLES) $fatal(1, "shift ran past %0d cycles", MAX_CYCLES);
    observed[cycle] = scan_out;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 0 && cycle > flush && scan_out[i] !== observed[flush][i])
        length[i] = cycle - flush;
    end
    scan_in <= driven[cycle];
  end

  // checks
  task automatic check_chain(input int chain);
    int parity;
    int errors;
    logic expected;
    if ($isunknown(observed[flush][chain])) begin
      fail($sformatf("chain %0d: scan_out is %b after %0d cycles of flush", chain, observed[flush][chain], flush));
      return;
    end
    for (int t = flush - SETTLE; t < flush; t++) begin
      if (observed[t][chain] !== observed[flush][chain]) begin
        fail($sformatf("chain %0d: scan_out still changes at the end of the flush, cycle %0d", chain, t));
        return;
      end
    end
    if (length[chain] < 0) begin
      fail($sformatf("chain %0d: the marker does not arrive within %0d cycles", chain, max_length));
      return;
    end

    parity = length[chain] % 2;
    if (observed[flush][chain] !== 1'(parity))
      fail($sformatf("chain %0d: flushed with zeros, scan_out is %b, but %0d inverting stages give %0d", chain,
                     observed[flush][chain], length[chain], parity));
    errors = 0;
    for (int t = flush; t <= flush + pattern; t++) begin
      expected = driven[t][chain] ^ 1'(parity);
      if (observed[t + length[chain]][chain] !== expected) begin
        if (errors == 0)
          fail($sformatf("chain %0d: bit %0d of the pattern arrives as %b, expected %b", chain, t - flush,
                         observed[t + length[chain]][chain], expected));
        errors = errors + 1;
      end
    end
    if (errors > 1) $display("chain %0d: %0d of %0d pattern bits wrong", chain, errors, pattern + 1);

    if (chain_file != "" && file_length[chain] >= 0 && file_length[chain] != length[chain])
      fail($sformatf("chain %0d: %0d flops measured, %0d in %s", chain, length[chain], file_length[chain],
                     chain_file));
  endtask

  initial begin
    int longest;
    int previous_failures;
    wait (cycle == flush + max_length + 1);
    longest = 0;
    foreach (length[i]) if (length[i] > longest) longest = length[i];
    wait (cycle == flush + pattern + longest + 2);
    @(negedge shift_clk);

    $display("chain  length  domain   result");
    for (int i = 0; i < CHAINS; i++) begin
      previous_failures = failures;
      check_chain(i);
      $display("%5d  %6d  %-7s  %s", i, length[i], file_domain[i],
               failures == previous_failures ? "ok" : "FAIL");
    end
    if (chain_file == "") $display("no chain file given, so the lengths are not compared");
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d-bit pattern, seed %0d", CHAINS, pattern + 1, first_seed);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", failures);
      $fatal(1, "scan shift failed");
    end
  end

endmodule

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int CONFIG_CHAIN = 7;
  localparam real PERIOD_NS = 40.0;
  localparam int MARGIN = 32;

  logic              clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              cfg_rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  gangway_dcr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .lane_s_data   ('0),
    .lane_s_valid  ('0),
    .lane_s_first  ('0),
    .lane_s_last   ('0),
    .lane_n_data   (),
    .lane_n_valid  (),
    .lane_n_first  (),
    .lane_n_last   (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .m_axis_tready (1'b0),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      ('0),
    .cfg_wdata     ('0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both shift clocks at 25 MHz, in phase
  always #(PERIOD_NS / 2) begin
    clk = ~clk;
    cfg_clk = ~cfg_clk;
  end

  int length [CHAINS];
  int delay [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int flops;
  int span;

  // A walking one and then 0011 repeated. Both start at a cycle that depends
  // on the chain, so that two crossed chains of equal length are told apart.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < span)
      return cycle == chain + 1;
    if (cycle < 2 * span)
      return 1'((cycle + chain) >> 1);
    return 1'b0;
  endfunction

  initial begin
    int longest;
    int cycles;
    int total;
    bit failed;
    logic observed;

    // chain lengths from the netlist trace
    if (!$value$plusargs("flops=%d", flops))
      flops = -1;
    longest = 0;
    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        length[chain] = -1;
      longest = length[chain] > longest ? length[chain] : longest;
      delay[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    if (longest == 0 && flops > 0)
      longest = flops;
    span = longest + MARGIN;
    cycles = 2 * span + longest;

    // reset through the scan mode bypass, then released for the whole shift
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // shift
    // At the falling edge of cycle t, scan_out shows what scan_in held at
    // cycle t - length, and scan_in takes the bit for cycle t.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        if (delay[chain] < 0 && cycle > chain + 1 && observed === 1'b1)
          delay[chain] = cycle - (chain + 1);
        if (length[chain] >= 0 && cycle >= length[chain]) begin
          compared[chain]++;
          if (observed !== pattern(chain, cycle - length[chain])) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    // verdict
    failed = 1'b0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      string traced;
      string seen;
      good = length[chain] >= 0 && mismatches[chain] == 0 && delay[chain] == length[chain];
      failed |= !good;
      total += delay[chain] > 0 ? delay[chain] : 0;
      traced = length[chain] < 0 ? "not traced" : $sformatf("%0d", length[chain]);
      seen = delay[chain] < 0 ? "never out" : $sformatf("out after %0d cycles", delay[chain]);
      $display("chain %0d: %s, length %s, walking one %s, %0d of %0d bits wrong, %s",
               chain, chain == CONFIG_CHAIN ? "cfg_clk" : "clk", traced, seen,
               mismatches[chain], compared[chain], good ? "pass" : "FAIL");
      if (mismatches[chain] > 0)
        $display("  first wrong bit at cycle %0d", first_mismatch[chain]);
    end
    if (total != flops) begin
      failed = 1'b1;
      $display("the walking ones passed %0d flops, the netlist holds %0d", total, flops);
    end
    $display("SCAN FLUSH %s: %0d chains, %0d flops, %0d shift cycles", failed ? "FAIL" : "PASS",
             CHAINS, flops, cycles);
    if (failed)
      $error("scan flush failed");
    $finish;
  end

endmodule

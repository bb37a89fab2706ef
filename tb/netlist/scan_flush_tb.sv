// Scan shift through every chain
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 8;
  localparam realtime SHIFT_PERIOD = 40ns;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         lane0_valid;
  logic         lane0_ready;
  logic [151:0] lane0_data;
  logic         lane1_valid;
  logic         lane1_ready;
  logic [151:0] lane1_data;
  logic         lane2_valid;
  logic         lane2_ready;
  logic [151:0] lane2_data;
  logic         lane3_valid;
  logic         lane3_ready;
  logic [151:0] lane3_data;
  logic         out_valid;
  logic         out_ready;
  logic [63:0]  out_data;
  logic         att_valid;
  logic         att_ready;
  logic [2:0]   att_frame;
  logic [11:0]  att_motion_x;
  logic [11:0]  att_motion_y;
  logic         axi_aclk;
  logic         axi_aresetn;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  fef_top dut (.*);

  // Drive both clocks in phase
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  assign axi_aclk = clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int span;
  int shifts;
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  logic [CHAINS-1:0] stimulus [$];

  // Walking one, walking zero, then random bits
  // Every chain sees its walking bit at a different shift, so that two chains that swap
  // outputs are told apart.
  function automatic logic [CHAINS-1:0] pattern(int shift);
    logic [CHAINS-1:0] bits;
    int phase;
    int offset;
    phase = shift / span;
    offset = shift % span;
    for (int chain = 0; chain < CHAINS; chain++) begin
      case (phase)
        0: bits[chain] = 1'b0;
        1: bits[chain] = (offset == MARGIN + chain);
        2: bits[chain] = (offset != MARGIN + chain);
        default: bits[chain] = 1'($urandom);
      endcase
    end
    return bits;
  endfunction

  initial begin
    int seed;
    int failed;
    $timeformat(-9, 1, " ns", 0);

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan-flush: no length for chain %0d", chain);
      end
      inverted[chain] = $value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value) && value != 0;
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    span = longest + MARGIN + CHAINS;
    shifts = 4 * span;
    $display("scan-flush: longest chain %0d, %0d shifts in four phases of %0d, seed %0d", longest, shifts, span, seed);

    // Hold the functional inputs idle
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    {lane0_valid, lane1_valid, lane2_valid, lane3_valid} = '0;
    {lane0_data, lane1_data, lane2_data, lane3_data} = '0;
    out_ready = 1'b1;
    {att_valid, att_frame, att_motion_x, att_motion_y} = '0;
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb} = '0;
    {s_axi_arvalid, s_axi_araddr} = '0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    // Shift and compare each output with the bit put in one chain length earlier
    // Outputs are read and inputs changed at the falling edge, half a period from the
    // capturing edge.
    for (int shift = 0; shift <= shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (shift < length[chain]) begin
          continue;
        end
        expected = stimulus[shift - length[chain]][chain] ^ inverted[chain];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          if (unknown[chain] == 0) begin
            $display("scan-flush: chain %0d shows %b after shift %0d", chain, scan_out[chain], shift);
          end
          unknown[chain]++;
        end else if (scan_out[chain] !== expected) begin
          if (wrong[chain] == 0) begin
            $display("scan-flush: chain %0d shows %b after shift %0d, expected %b", chain, scan_out[chain], shift, expected);
          end
          wrong[chain]++;
        end
      end
      if (shift == shifts) begin
        break;
      end
      if (shift % span == 0) begin
        $display("scan-flush: phase %0d from shift %0d at %0t", shift / span, shift, $realtime);
      end
      stimulus.push_back(pattern(shift));
      scan_in = stimulus[shift];
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = checked[chain] > 0 && wrong[chain] == 0 && unknown[chain] == 0;
      failed += !good;
      $display("scan-flush: chain %2d length %5d%s checked %5d wrong %5d unknown %5d %s", chain, length[chain],
               inverted[chain] ? " inverted" : "", checked[chain], wrong[chain], unknown[chain], good ? "PASS" : "FAIL");
    end
    $display("scan-flush: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) begin
      $error("scan-flush: %0d chains failed", failed);
    end
    $finish;
  end

endmodule

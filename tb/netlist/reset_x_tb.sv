// Four-state reset run
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 9.615ns;
  localparam realtime AXI_DELAY = 0.5ns;
  localparam int CONTROLS = 11;

  // Reset lengths in cycles of clk
  // Both resets are held for twice the minimum of rst_n, which also covers the four cycles
  // of axi_aclk that axi_aresetn needs.
  localparam int RST_N_MIN_CYCLES = 8;
  localparam int RESET_CYCLES = 16;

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
  logic         axi_aclk = 1'b0;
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

  // Divide the AXI clock from the core clock
  // It rises on every other rising edge of clk, AXI_DELAY later, inside the 0 to 1.0 ns
  // window of the interface.
  bit axi_phase;
  always #(CORE_PERIOD / 2) clk = ~clk;
  always @(posedge clk) begin
    axi_phase <= !axi_phase;
    axi_aclk <= #(AXI_DELAY) !axi_phase;
  end

  // Control outputs
  // The ones marked low must stay low with the inputs idle, and att_ready must be high
  // once the core is out of reset.
  string control_name [CONTROLS] = '{"lane0_ready", "lane1_ready", "lane2_ready", "lane3_ready", "att_ready",
                                     "out_valid", "s_axi_awready", "s_axi_wready", "s_axi_arready",
                                     "s_axi_bvalid", "s_axi_rvalid"};
  bit idle_low [CONTROLS] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1};
  logic [CONTROLS-1:0] controls;
  assign controls = {s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready, s_axi_awready, out_valid,
                     att_ready, lane3_ready, lane2_ready, lane1_ready, lane0_ready};

  // Data outputs, reported only
  localparam int DATA = 5;
  string data_name [DATA] = '{"out_data", "s_axi_bresp", "s_axi_rdata", "s_axi_rresp", "scan_out"};
  logic [DATA-1:0] data_unknown;
  assign data_unknown = {$isunknown(scan_out), $isunknown(s_axi_rresp), $isunknown(s_axi_rdata),
                         $isunknown(s_axi_bresp), $isunknown(out_data)};

  int unknown [CONTROLS];
  int wrong [CONTROLS];
  int data_cycles [DATA];

  task automatic check_controls(string window, int cycle, bit in_reset, bit core_ready);
    for (int index = 0; index < CONTROLS; index++) begin
      logic value;
      value = controls[index];
      if ($isunknown(value)) begin
        if (unknown[index] == 0) begin
          $display("reset-x: %s is %b %s, cycle %0d, %0t", control_name[index], value, window, cycle, $realtime);
        end
        unknown[index]++;
      end else if ((in_reset || idle_low[index]) && value !== 1'b0) begin
        if (wrong[index] == 0) begin
          $display("reset-x: %s is high %s, cycle %0d, %0t", control_name[index], window, cycle, $realtime);
        end
        wrong[index]++;
      end else if (core_ready && control_name[index] == "att_ready" && value !== 1'b1) begin
        if (wrong[index] == 0) begin
          $display("reset-x: att_ready is low %s, cycle %0d, %0t", window, cycle, $realtime);
        end
        wrong[index]++;
      end
    end
  endtask

  initial begin
    int cycles;
    int failed;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end

    // Assert both resets with the inputs idle
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    {lane0_valid, lane1_valid, lane2_valid, lane3_valid} = '0;
    {lane0_data, lane1_data, lane2_data, lane3_data} = '0;
    out_ready = 1'b1;
    {att_valid, att_frame, att_motion_x, att_motion_y} = '0;
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb} = '0;
    {s_axi_arvalid, s_axi_araddr} = '0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    $display("reset-x: resets asserted for %0d cycles of clk, then %0d cycles idle", RESET_CYCLES, cycles);

    // Check the controls from the minimum reset length on
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= RST_N_MIN_CYCLES) begin
        check_controls("in reset", cycle, 1'b1, 1'b0);
      end
    end

    // Release both resets between clock edges
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    $display("reset-x: resets released at %0t", $realtime);

    // Check every cycle after release
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_controls("after reset", cycle, 1'b0, cycle >= 10);
      for (int index = 0; index < DATA; index++) begin
        data_cycles[index] += data_unknown[index];
      end
      if (cycle % 100 == 99) begin
        $display("reset-x: %0d cycles after release at %0t", cycle + 1, $realtime);
      end
    end

    // Report
    for (int index = 0; index < DATA; index++) begin
      $display("reset-x: data %s unknown in %0d of %0d cycles", data_name[index], data_cycles[index], cycles);
    end
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      bit good;
      good = unknown[index] == 0 && wrong[index] == 0;
      failed += !good;
      $display("reset-x: control %s unknown %0d wrong %0d final %b %s", control_name[index], unknown[index],
               wrong[index], controls[index], good ? "PASS" : "FAIL");
    end
    $display("reset-x: %0d passed, %0d failed", CONTROLS - failed, failed);
    if (failed) begin
      $error("reset-x: %0d control outputs failed", failed);
    end
    $finish;
  end

endmodule

// Register bank with a gated clock

module fef_register_bank #(
  parameter int               WIDTH = 8,
  parameter bit               USE_RESET = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;
  logic gate_open;

  // Open the gate of a bank with reset while the reset is asserted, so that the bank is also
  // clocked into its reset value and a simulation that starts in reset sees it.
  assign gate_open = USE_RESET ? (enable || !rst_n) : enable;

  fef_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  if (USE_RESET) begin : g_reset
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        q <= RESET_VALUE;
      end else begin
        q <= d;
      end
    end
  end else begin : g_plain
    // Data banks carry no reset, because a valid bit beside them says when they hold data.
    always_ff @(posedge gated_clk) begin
      q <= d;
    end
  end

endmodule

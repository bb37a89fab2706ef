// Radiation-hit test

module fef_hit_test
  import fef_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  // first cycle, from the input register
  input  logic                 load,
  input  logic [9*AMP_W-1:0]   patch,

  // second cycle
  input  logic                 scale,
  input  logic [7:0]           hit_mult,

  // third cycle, against the centre held by the lane
  input  logic [AMP_W-1:0]     centre,
  output logic                 hit
);

  localparam int SUM_W = AMP_W + 3;
  localparam int PRODUCT_W = SUM_W + 9;

  logic signed [SUM_W-1:0]     neighbour_sum;
  logic signed [SUM_W-1:0]     neighbour_sum_q;
  logic signed [PRODUCT_W-1:0] product;
  logic signed [PRODUCT_W-1:0] product_q;
  logic                        sum_clk;
  logic                        product_clk;

  // Add the eight neighbours
  always_comb begin
    neighbour_sum = '0;
    for (int k = 0; k < 9; k++) begin
      if (k != 4) begin
        neighbour_sum = neighbour_sum + SUM_W'($signed(patch[k*AMP_W +: AMP_W]));
      end
    end
  end

  fef_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    neighbour_sum_q <= neighbour_sum;
  end

  // Scale by the hit multiple
  assign product = $signed({1'b0, hit_mult}) * neighbour_sum_q;

  fef_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (scale),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= product;
  end

  // Compare 16 times the centre with the product
  assign hit = PRODUCT_W'($signed({centre, 4'b0000})) > product_q;

endmodule

// Jitter test

module fef_jitter_test
  import fef_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,

  // first cycle, from the input register
  input  logic                     load,
  input  logic [FRAME_W-1:0]       frame,
  input  logic [GRAD_W-1:0]        gradient_x,
  input  logic [GRAD_W-1:0]        gradient_y,
  input  logic [7:0]               vector_valid,
  input  logic [7:0][MOTION_W-1:0] vector_x,
  input  logic [7:0][MOTION_W-1:0] vector_y,

  // second cycle, with the centre held by the lane
  input  logic                     scale,
  input  logic [AMP_W-1:0]         centre,
  input  logic [15:0]              jitter_frac,

  // third cycle
  output logic                     jitter,
  output logic                     no_vector
);

  localparam int MOTION_PRODUCT_W = GRAD_W + MOTION_W;
  localparam int DOT_W = MOTION_PRODUCT_W + 1;
  localparam int SCALED_W = AMP_W + 17;
  localparam int COMPARE_W = DOT_W + 9;

  logic signed [GRAD_W-1:0]           gradient_x_q;
  logic signed [GRAD_W-1:0]           gradient_y_q;
  logic signed [MOTION_W-1:0]         motion_x_q;
  logic signed [MOTION_W-1:0]         motion_y_q;
  logic                               no_vector_q;
  logic signed [MOTION_PRODUCT_W-1:0] product_x;
  logic signed [MOTION_PRODUCT_W-1:0] product_y;
  logic signed [SCALED_W-1:0]         scaled_centre;
  logic signed [MOTION_PRODUCT_W-1:0] product_x_q;
  logic signed [MOTION_PRODUCT_W-1:0] product_y_q;
  logic signed [SCALED_W-1:0]         scaled_centre_q;
  logic                               no_vector_qq;
  logic signed [DOT_W-1:0]            dot;
  logic signed [COMPARE_W-1:0]        above;
  logic signed [COMPARE_W-1:0]        below;
  logic                               lookup_clk;
  logic                               product_clk;

  // Look up the frame's motion vector
  fef_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    gradient_x_q <= $signed(gradient_x);
    gradient_y_q <= $signed(gradient_y);
    motion_x_q <= $signed(vector_x[frame]);
    motion_y_q <= $signed(vector_y[frame]);
    no_vector_q <= !vector_valid[frame];
  end

  // Form the two products and the scaled centre
  assign product_x = gradient_x_q * motion_x_q;
  assign product_y = gradient_y_q * motion_y_q;
  assign scaled_centre = $signed({1'b0, jitter_frac}) * $signed(centre);

  fef_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (scale),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_x_q <= product_x;
    product_y_q <= product_y;
    scaled_centre_q <= scaled_centre;
    no_vector_qq <= no_vector_q;
  end

  // Compare 256 |D| with F p[4]
  // Both signs of D are tried in parallel, so that no negation sits in front of the compare.
  assign dot = DOT_W'(product_x_q) + DOT_W'(product_y_q);
  assign above = COMPARE_W'($signed({dot, 8'h00})) - COMPARE_W'(scaled_centre_q);
  assign below = COMPARE_W'($signed({dot, 8'h00})) + COMPARE_W'(scaled_centre_q);

  assign no_vector = no_vector_qq;
  assign jitter = !no_vector_qq && (dot[DOT_W-1] ? (below <= 0) : (above >= 0));

endmodule

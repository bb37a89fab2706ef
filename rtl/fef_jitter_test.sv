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
  input  logic [AMP_W-1:0]         centre,
  input  logic [15:0]              jitter_frac,
  input  logic [7:0]               vector_valid,
  input  logic [7:0][MOTION_W-1:0] vector_x,
  input  logic [7:0][MOTION_W-1:0] vector_y,

  // second cycle
  output logic                     jitter,
  output logic                     no_vector
);

  localparam int MOTION_PRODUCT_W = GRAD_W + MOTION_W;
  localparam int DOT_W = MOTION_PRODUCT_W + 1;
  localparam int SCALED_W = AMP_W + 17;
  localparam int COMPARE_W = DOT_W + 9;

  logic signed [MOTION_W-1:0]         motion_x;
  logic signed [MOTION_W-1:0]         motion_y;
  logic signed [DOT_W-1:0]            dot;
  logic signed [SCALED_W-1:0]         scaled_centre;
  logic signed [DOT_W-1:0]            dot_q;
  logic signed [SCALED_W-1:0]         scaled_centre_q;
  logic                               no_vector_q;
  logic                               stage_clk;
  logic signed [COMPARE_W-1:0]        above;
  logic signed [COMPARE_W-1:0]        below;

  // Look up the frame's motion vector
  assign motion_x = $signed(vector_x[frame]);
  assign motion_y = $signed(vector_y[frame]);

  // Form the dot product and the scaled centre
  assign dot = DOT_W'($signed(gradient_x) * motion_x) + DOT_W'($signed(gradient_y) * motion_y);
  assign scaled_centre = $signed({1'b0, jitter_frac}) * $signed(centre);

  fef_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    dot_q <= dot;
    scaled_centre_q <= scaled_centre;
    no_vector_q <= !vector_valid[frame];
  end

  // Compare 256 |D| with F p[4]
  // Both signs of D are tried in parallel, so that no negation sits in front of the compare.
  assign above = COMPARE_W'($signed({dot_q, 8'h00})) - COMPARE_W'(scaled_centre_q);
  assign below = COMPARE_W'($signed({dot_q, 8'h00})) + COMPARE_W'(scaled_centre_q);

  assign no_vector = no_vector_q;
  assign jitter = !no_vector_q && (dot_q[DOT_W-1] ? (below <= 0) : (above >= 0));

endmodule

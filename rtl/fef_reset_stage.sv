// Registered reset copy

module fef_reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;

  // assert at once, release one edge later
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // Pass the incoming reset in scan test, like the synchronizers' bypass
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (stage),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule

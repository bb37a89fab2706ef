// Merge input buffer

module fef_merge_input
  import fef_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // from the source
  input  logic                                in_valid,
  output logic                                in_ready,
  input  logic [OUT_COUNT_LSB + COUNT_W-1:0]  in_rec,

  // to the arbiter
  output logic                                head_valid,
  output logic                                head_last,
  output logic [OUT_COUNT_LSB + COUNT_W-1:0]  head_rec,
  input  logic                                take
);

  localparam int USED_W = OUT_COUNT_LSB + COUNT_W;

  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              push;
  logic              pop;
  logic [USED_W-1:0] second_rec;

  // Two entries keep one record per cycle flowing behind a ready from a flop
  assign push = in_valid && in_ready;
  assign pop = head_valid && take;
  assign count_next = count + 2'(push) - 2'(pop);

  fef_register_bank #(.WIDTH(USED_W)) u_head (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable ((push && ((count == 2'd0) || ((count == 2'd1) && pop))) || (pop && (count == 2'd2))),
    .d ((count == 2'd2) ? second_rec : in_rec),
    .q (head_rec)
  );

  fef_register_bank #(.WIDTH(USED_W)) u_second (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (push && (count == 2'd1) && !pop), .d (in_rec), .q (second_rec)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != 2'd2;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_last = count == 2'd1;

endmodule

// Replay read-ahead buffer

module fef_replay_buffer
  import fef_pkg::*;
#(
  parameter int FRAMES_LATER = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // lane position, and the same two rows further on
  input  logic [FRAME_W-1:0]         pos_frame,
  input  logic [ROW_W-1:0]           pos_row,
  input  logic [FRAME_W-1:0]         ahead_frame,
  input  logic [ROW_W-1:0]           ahead_row,

  // records from the queue
  input  logic                       push,
  input  logic [REC_NOVEC_BIT:0]     push_rec,
  input  logic                       drained,
  output logic [1:0]                 count,

  // offer to the window
  output logic                       offer,
  output logic [REC_W-1:0]           offer_rec,
  input  logic                       take,

  // progress
  output logic [FRAME_W-1:0]         prog_frame,
  output logic [ROW_W-1:0]           prog_row
);

  localparam int STORED_W = REC_NOVEC_BIT + 1;
  localparam int POS_W = FRAME_W + ROW_W;

  logic [STORED_W-1:0] rec0;
  logic [STORED_W-1:0] rec1;
  pos_t                ahead;
  logic                paced;
  logic                reached_push;
  logic                reached0;
  logic                reached1;
  logic                pop;
  logic                load0;
  logic                load1;
  logic                shift;
  logic [1:0]          count_next;
  logic                caught_up;
  logic [POS_W-1:0]    floor_pos;
  logic [POS_W-1:0]    prog_next;

  // A record (f, x) may enter the window once the lane position has reached
  // (f + FRAMES_LATER, x) - 2 rows, that is once the position two rows further on has reached
  // (f + FRAMES_LATER, x). So no subtraction stands between the read data and the compare.
  function automatic logic reached(input logic [FRAME_W-1:0] frame, input logic [ROW_W-1:0] row, input pos_t limit);
    return !pos_after(frame + FRAME_W'(FRAMES_LATER), row, limit.frame, limit.row);
  endfunction

  // Compare the next head with the lane position
  // The flag lags the position, which only delays the offer, because the position never
  // decreases.
  assign ahead = '{frame: ahead_frame, row: ahead_row};
  assign reached_push = reached(push_rec[REC_FRAME_LSB +: FRAME_W], push_rec[REC_ROW_LSB +: ROW_W], ahead);
  assign reached0 = reached(rec0[REC_FRAME_LSB +: FRAME_W], rec0[REC_ROW_LSB +: ROW_W], ahead);
  assign reached1 = reached(rec1[REC_FRAME_LSB +: FRAME_W], rec1[REC_ROW_LSB +: ROW_W], ahead);

  // Shift the two entries
  assign pop = offer && take;
  assign shift = pop && (count == 2'd2);
  assign load0 = pop || (push && (count == 2'd0));
  assign load1 = push && (((count == 2'd1) && !pop) || ((count == 2'd2) && pop));
  assign count_next = count - 2'(pop) + 2'(push);

  fef_register_bank #(.WIDTH(STORED_W)) u_entry0 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (load0),
    .d (shift ? rec1 : push_rec),
    .q (rec0)
  );

  fef_register_bank #(.WIDTH(STORED_W)) u_entry1 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (load1),
    .d (push_rec),
    .q (rec1)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      paced <= 1'b0;
    end else begin
      count <= count_next;
      paced <= load0 ? (shift ? reached1 : reached_push) : reached0;
    end
  end

  assign offer = (count != 2'd0) && paced;
  assign offer_rec = REC_W'(rec0);

  // Report progress
  // With a record at the head, the head is the next record. With nothing left to read, no
  // later record can lie behind the lane position. While a read is in flight, the last record
  // taken is a lower bound.
  assign caught_up = drained && (count == 2'd0);

  fef_register_bank #(.WIDTH(POS_W)) u_floor (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (caught_up || pop),
    .d (caught_up ? {pos_frame, pos_row} : {rec0[REC_FRAME_LSB +: FRAME_W], rec0[REC_ROW_LSB +: ROW_W]}),
    .q (floor_pos)
  );

  always_comb begin
    if (count != 2'd0) begin
      prog_next = {rec0[REC_FRAME_LSB +: FRAME_W], rec0[REC_ROW_LSB +: ROW_W]};
    end else if (caught_up) begin
      prog_next = {pos_frame, pos_row};
    end else begin
      prog_next = floor_pos;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prog_frame <= '0;
      prog_row <= '0;
    end else begin
      prog_frame <= prog_next[ROW_W +: FRAME_W];
      prog_row <= prog_next[ROW_W-1:0];
    end
  end

endmodule

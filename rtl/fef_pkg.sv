// False-event filter constants and record formats

package fef_pkg;

  // raster
  localparam int FRAME_W = 3;
  localparam int ROW_W = 11;
  localparam int COL_W = 10;
  localparam int AMP_W = 12;
  localparam int GRAD_W = 10;
  localparam int MOTION_W = 12;
  localparam int ROWS_PER_FRAME = 1040;
  localparam int LANES = 4;

  // Upstream lanes may trail the newest lane by this many rows, so an idle lane's position is held back by it.
  localparam int MAX_LAG_ROWS = 2;

  // queue
  localparam int QUEUE_DEPTH = 512;
  localparam int QUEUE_ADDR_W = 9;
  localparam int FRAME_SHARE = 128;

  // input record, 152 bits
  localparam int IN_W = 152;
  localparam int IN_FRAME_LSB = 0;
  localparam int IN_ROW_LSB = 3;
  localparam int IN_COL_LSB = 14;
  localparam int IN_GRADX_LSB = 24;
  localparam int IN_GRADY_LSB = 34;
  localparam int IN_PATCH_LSB = 44;

  // stored and output records, 64 bits
  localparam int REC_W = 64;
  localparam int REC_FRAME_LSB = 0;
  localparam int REC_ROW_LSB = 3;
  localparam int REC_COL_LSB = 14;
  localparam int REC_AMP_LSB = 24;
  localparam int REC_LANE_LSB = 36;
  localparam int REC_NOVEC_BIT = 38;
  localparam int OUT_CAUSE_LSB = 38;
  localparam int OUT_COUNT_LSB = 41;
  localparam int COUNT_W = 7;

  // pass causes in the output record
  localparam logic [2:0] CAUSE_COHERENT = 3'd0;
  localparam logic [2:0] CAUSE_WINDOW_FULL = 3'd1;
  localparam logic [2:0] CAUSE_QUEUE_FULL = 3'd2;
  localparam logic [2:0] CAUSE_LATE = 3'd3;
  localparam logic [2:0] CAUSE_NO_VECTOR = 3'd4;
  localparam logic [2:0] CAUSE_REFUSED = 3'd5;

  // counter index within a lane
  localparam int CNT_HIT = 0;
  localparam int CNT_JITTER = 1;
  localparam int CNT_INCOHERENT = 2;
  localparam int CNT_COHERENT = 3;
  localparam int CNT_WINDOW_FULL = 4;
  localparam int CNT_QUEUE_FULL = 5;
  localparam int CNT_LATE = 6;
  localparam int CNT_NO_VECTOR = 7;
  localparam int CNT_REFUSED = 8;
  localparam int CNT_ENERGY = 9;
  localparam int CAUSES = 10;

  // raster positions
  typedef struct packed {
    logic [FRAME_W-1:0] frame;
    logic [ROW_W-1:0]   row;
  } pos_t;

  // Frame tags wrap, so they are compared by their difference modulo 8, read from -4 to +3.
  function automatic logic frame_after(
    input logic [FRAME_W-1:0] frame_a,
    input logic [FRAME_W-1:0] frame_b
  );
    logic [FRAME_W-1:0] diff;
    diff = frame_a - frame_b;
    return (diff != '0) && !diff[FRAME_W-1];
  endfunction

  // (frame_a, row_a) strictly later than (frame_b, row_b)
  function automatic logic pos_after(
    input logic [FRAME_W-1:0] frame_a,
    input logic [ROW_W-1:0]   row_a,
    input logic [FRAME_W-1:0] frame_b,
    input logic [ROW_W-1:0]   row_b
  );
    if (frame_a == frame_b)
      return row_a > row_b;
    return frame_after(frame_a, frame_b);
  endfunction

  // Move a position by a few rows, across the frame edge where needed.
  function automatic pos_t pos_add_rows(
    input logic [FRAME_W-1:0] frame,
    input logic [ROW_W-1:0]   row,
    input int                 rows
  );
    int   sum;
    pos_t result;
    sum = int'(row) + rows;
    result.frame = frame;
    if (sum >= ROWS_PER_FRAME) begin
      result.frame = frame + 1'b1;
      sum = sum - ROWS_PER_FRAME;
    end else if (sum < 0) begin
      result.frame = frame - 1'b1;
      sum = sum + ROWS_PER_FRAME;
    end
    result.row = ROW_W'(sum);
    return result;
  endfunction

endpackage

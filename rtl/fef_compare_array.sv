// Neighbour compare of one candidate against one window

module fef_compare_array
  import fef_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                          clk,
  input  logic                          scan_en,

  // window entries
  input  logic [DEPTH-1:0]              entry_valid,
  input  logic [DEPTH-1:0]              entry_candidate,
  input  logic [DEPTH-1:0][FRAME_W-1:0] entry_frame,
  input  logic [DEPTH-1:0][ROW_W-1:0]   entry_row,
  input  logic [DEPTH-1:0][COL_W-1:0]   entry_col,

  // candidate
  input  logic                          receive_enable,
  input  logic [FRAME_W-1:0]            cand_frame,
  input  logic [ROW_W-1:0]              cand_row,
  input  logic [COL_W-1:0]              cand_col,

  // neighbour count
  input  logic                          match_enable,
  input  logic                          count_enable,
  output logic [COUNT_W-1:0]            count
);

  localparam int ROW_BLOCK_W = ROW_W - 1;
  localparam int COL_BLOCK_W = COL_W - 1;

  // bits to hold a count up to DEPTH
  function automatic int count_bits(input int largest);
    int bits;
    bits = 1;
    while ((1 << bits) <= largest)
      bits++;
    return bits;
  endfunction

  localparam int TOTAL_W = count_bits(DEPTH);

  // Split each coordinate into blocks of four. The five values from c - 2 to c + 2 then lie
  // in two neighbouring blocks, so the test needs two equality compares and no subtractor.
  typedef struct packed {
    logic [ROW_BLOCK_W-1:0] low_block;
    logic [ROW_BLOCK_W-1:0] high_block;
    logic [1:0]             low_offset;
    logic                   centre_high;
    logic [1:0]             centre_offset;
  } row_span_t;

  typedef struct packed {
    logic [COL_BLOCK_W-1:0] low_block;
    logic [COL_BLOCK_W-1:0] high_block;
    logic [1:0]             low_offset;
    logic                   centre_high;
    logic [1:0]             centre_offset;
  } col_span_t;

  row_span_t          row_span;
  col_span_t          col_span;
  logic [ROW_W:0]     row_low;
  logic [COL_W:0]     col_low;
  row_span_t          row_span_q;
  col_span_t          col_span_q;
  logic [FRAME_W-1:0] frame_q;

  logic [DEPTH-1:0]          match;
  logic [DEPTH-1:0]          match_q;
  logic [TOTAL_W-1:0]        total;
  logic [TOTAL_W-1:0]        total_q;
  logic receive_clk;
  logic match_clk;
  logic count_clk;

  // span of the candidate, c - 2 in two's complement
  assign row_low = {1'b0, cand_row} - (ROW_W+1)'(2);
  assign col_low = {1'b0, cand_col} - (COL_W+1)'(2);
  assign row_span.low_block = row_low[ROW_W:2];
  assign row_span.high_block = row_low[ROW_W:2] + 1'b1;
  assign row_span.low_offset = row_low[1:0];
  assign row_span.centre_high = row_low[1];
  assign row_span.centre_offset = cand_row[1:0];
  assign col_span.low_block = col_low[COL_W:2];
  assign col_span.high_block = col_low[COL_W:2] + 1'b1;
  assign col_span.low_offset = col_low[1:0];
  assign col_span.centre_high = col_low[1];
  assign col_span.centre_offset = cand_col[1:0];

  // The candidate comes from another lane's region, so it is registered here before the
  // compare, which gives the long wire a cycle of its own.
  fef_clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (receive_enable),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  always_ff @(posedge receive_clk) begin
    frame_q <= cand_frame;
    row_span_q <= row_span;
    col_span_q <= col_span;
  end

  // compare every entry
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      logic [ROW_BLOCK_W-1:0] row_block;
      logic [COL_BLOCK_W-1:0] col_block;
      logic row_in_low;
      logic row_in_high;
      logic col_in_low;
      logic col_in_high;
      logic row_near;
      logic col_near;
      logic row_same;
      logic col_same;
      row_block = {1'b0, entry_row[k][ROW_W-1:2]};
      col_block = {1'b0, entry_col[k][COL_W-1:2]};
      row_in_low = row_block == row_span_q.low_block;
      row_in_high = row_block == row_span_q.high_block;
      col_in_low = col_block == col_span_q.low_block;
      col_in_high = col_block == col_span_q.high_block;
      row_near = (row_in_low & (entry_row[k][1:0] >= row_span_q.low_offset)) |
                 (row_in_high & (entry_row[k][1:0] <= row_span_q.low_offset));
      col_near = (col_in_low & (entry_col[k][1:0] >= col_span_q.low_offset)) |
                 (col_in_high & (entry_col[k][1:0] <= col_span_q.low_offset));
      row_same = (row_span_q.centre_high ? row_in_high : row_in_low) &
                 (entry_row[k][1:0] == row_span_q.centre_offset);
      col_same = (col_span_q.centre_high ? col_in_high : col_in_low) &
                 (entry_col[k][1:0] == col_span_q.centre_offset);
      // Skip only the candidate's own A copy. Copies of the same pixel from the frames before
      // and after have the same target frame too, and they count.
      match[k] = entry_valid[k] & (entry_frame[k] == frame_q) & row_near & col_near &
                 ~(entry_candidate[k] & row_same & col_same);
    end
  end

  // Register the match bits
  // The entries and the candidate span both arrive over long wires, so the compare has its
  // cycle alone and the count follows in the next.
  fef_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (match_enable),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk)
    match_q <= match;

  // Count the matches as a tree of pairwise sums
  // A chain of adders in the order of the entries would not fit the cycle.
  always_comb begin
    logic [TOTAL_W-1:0] sums [DEPTH];
    for (int k = 0; k < DEPTH; k++)
      sums[k] = TOTAL_W'(match_q[k]);
    for (int span = 1; span < DEPTH; span = span * 2) begin
      for (int k = 0; k + span < DEPTH; k = k + 2 * span)
        sums[k] = sums[k] + sums[k+span];
    end
    total = sums[0];
  end

  fef_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk)
    total_q <= total;

  assign count = COUNT_W'(total_q);

endmodule

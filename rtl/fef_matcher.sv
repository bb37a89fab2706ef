// Coherency matcher

module fef_matcher
  import fef_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic [COUNT_W-1:0]                           neighbour_min,

  // lane positions
  input  logic [LANES-1:0][FRAME_W-1:0]                pos_frame,
  input  logic [LANES-1:0][ROW_W-1:0]                  pos_row,

  // live copies
  input  logic [LANES-1:0]                             live_valid,
  input  logic [LANES-1:0][REC_W-1:0]                  live_rec,

  // replay A
  input  logic [LANES-1:0]                             a_valid,
  input  logic [LANES-1:0][REC_W-1:0]                  a_rec,
  output logic [LANES-1:0]                             a_take,
  input  logic [LANES-1:0][FRAME_W-1:0]                a_prog_frame,
  input  logic [LANES-1:0][ROW_W-1:0]                  a_prog_row,

  // replay B
  input  logic [LANES-1:0]                             b_valid,
  input  logic [LANES-1:0][REC_W-1:0]                  b_rec,
  output logic [LANES-1:0]                             b_take,
  input  logic [LANES-1:0][FRAME_W-1:0]                b_prog_frame,
  input  logic [LANES-1:0][ROW_W-1:0]                  b_prog_row,

  // oldest frame that each lane still needs
  output logic [LANES-1:0][FRAME_W-1:0]                open_frame,

  // refusals from the lanes
  input  logic [LANES-1:0]                             refuse_valid,
  input  logic [LANES-1:0][FRAME_W-1:0]                refuse_frame,
  input  logic [LANES-1:0][ROW_W-1:0]                  refuse_row,

  // candidates to the merge
  output logic [LANES-1:0]                             cand_valid,
  output logic [LANES-1:0][REC_W-1:0]                  cand_rec,
  input  logic [LANES-1:0]                             cand_ready,

  // counter pulses
  output logic [LANES-1:0]                             count_incoherent,
  output logic [LANES-1:0]                             count_coherent,
  output logic [LANES-1:0]                             count_window_full,
  output logic [LANES-1:0]                             count_no_vector,
  output logic [LANES-1:0]                             count_refused
);

  // positions and progress
  pos_t [LANES-1:0] lane_pos;
  pos_t [LANES-1:0] a_prog;
  pos_t [LANES-1:0] b_prog;
  pos_t [LANES-1:0] lane_pos_q;
  pos_t [LANES-1:0] a_prog_q;
  pos_t [LANES-1:0] b_prog_q;
  pos_t [LANES-1:0] lane_limit;
  pos_t [LANES-1:0] near_limit;
  pos_t [LANES-1:0] release_limit;
  pos_t [LANES-1:0] frontier;
  pos_t [LANES-1:0] earliest_frontier;
  pos_t [LANES-1:0] evict_limit;

  // windows
  logic [LANES-1:0]                                refuse_ok;
  logic [LANES-1:0]                                a_refused;
  logic [LANES-1:0]                                window_refuse_valid;
  logic [LANES-1:0][FRAME_W-1:0]                   window_refuse_frame;
  logic [LANES-1:0][ROW_W-1:0]                     window_refuse_row;
  logic [LANES-1:0]                                next_valid;
  logic [LANES-1:0][FRAME_W-1:0]                   next_frame;
  logic [LANES-1:0][ROW_W-1:0]                     next_row;
  logic [LANES-1:0][COL_W-1:0]                     next_col;
  logic [LANES-1:0][AMP_W-1:0]                     next_amp;
  logic [LANES-1:0]                                next_no_vector;
  logic [LANES-1:0]                                next_take;
  logic [LANES-1:0]                                waiting;
  logic [LANES-1:0][WINDOW_DEPTH-1:0]              entry_valid;
  logic [LANES-1:0][WINDOW_DEPTH-1:0]              entry_candidate;
  logic [LANES-1:0][WINDOW_DEPTH-1:0][FRAME_W-1:0] entry_frame;
  logic [LANES-1:0][WINDOW_DEPTH-1:0][ROW_W-1:0]   entry_row;
  logic [LANES-1:0][WINDOW_DEPTH-1:0][COL_W-1:0]   entry_col;

  // candidates and counts, counts[i][k] from the window of lane i - 1 + k
  logic [LANES-1:0]                                receive_enable;
  logic [LANES-1:0]                                match_enable;
  logic [LANES-1:0]                                count_enable;
  logic [LANES-1:0][FRAME_W-1:0]                   cand_frame;
  logic [LANES-1:0][ROW_W-1:0]                     cand_row;
  logic [LANES-1:0][COL_W-1:0]                     cand_col;
  logic [LANES-1:0][2:0][COUNT_W-1:0]              counts;

  // refusal ranges
  logic [LANES-1:0][7:0]                           range_valid;
  logic [LANES-1:0][7:0][ROW_W-1:0]                range_first;
  logic [LANES-1:0][7:0][ROW_W-1:0]                range_last;

  // earliest of three positions, compared in parallel
  function automatic pos_t earliest3(input pos_t first, input pos_t second, input pos_t third);
    if (!pos_after(first.frame, first.row, second.frame, second.row) &&
        !pos_after(first.frame, first.row, third.frame, third.row))
      return first;
    if (!pos_after(second.frame, second.row, third.frame, third.row))
      return second;
    return third;
  endfunction

  // gather positions
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_pos[i].frame = pos_frame[i];
      lane_pos[i].row = pos_row[i];
      a_prog[i].frame = a_prog_frame[i];
      a_prog[i].row = a_prog_row[i];
      b_prog[i].frame = b_prog_frame[i];
      b_prog[i].row = b_prog_row[i];
    end
  end

  // Release a candidate (n, r) once, in its own and both adjacent lanes, the position is
  // beyond (n + 1, r + 2), replay A has inserted up to (n, r + 2) and replay B up to
  // (n - 1, r + 2). Each bound is moved to the candidate's frame and two rows back, and the
  // earliest of the nine is kept, so a judge compares its candidate with one limit. The
  // bounds only grow, so the registers on the way only delay a release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pos_q <= '0;
      a_prog_q <= '0;
      b_prog_q <= '0;
      lane_limit <= '0;
      near_limit <= '0;
      release_limit <= '0;
    end else begin
      lane_pos_q <= lane_pos;
      a_prog_q <= a_prog;
      b_prog_q <= b_prog;
      for (int i = 0; i < LANES; i++) begin
        pos_t pos_moved;
        pos_t b_moved;
        pos_moved = lane_pos_q[i];
        pos_moved.frame = lane_pos_q[i].frame - 1'b1;
        b_moved = b_prog_q[i];
        b_moved.frame = b_prog_q[i].frame + 1'b1;
        lane_limit[i] <= earliest3(pos_moved, a_prog_q[i], b_moved);
      end
      for (int i = 0; i < LANES; i++) begin
        near_limit[i] <= earliest3(lane_limit[(i > 0) ? i - 1 : i], lane_limit[i],
                                   lane_limit[(i < LANES - 1) ? i + 1 : i]);
        release_limit[i] <= pos_add_rows(near_limit[i].frame, near_limit[i].row, -2);
      end
    end
  end

  // Evict an entry once the frontiers of its own and both adjacent lanes are more than two
  // rows beyond it. The limit is the earliest frontier less two rows, built over two
  // registers, and a late limit only delays eviction.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      earliest_frontier <= '0;
      evict_limit <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        earliest_frontier[j] <= earliest3(frontier[(j > 0) ? j - 1 : j], frontier[j],
                                          frontier[(j < LANES - 1) ? j + 1 : j]);
        evict_limit[j] <= pos_add_rows(earliest_frontier[j].frame, earliest_frontier[j].row, -2);
      end
    end
  end

  // Report the oldest frame that each lane still needs
  // That is the frame of the judged frontier, or the frame after replay B's progress, whose
  // records still serve the candidates of that frame, whichever is earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_frame <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        logic [FRAME_W-1:0] b_target;
        b_target = b_prog_q[j].frame + 1'b1;
        open_frame[j] <= frame_after(frontier[j].frame, b_target) ? b_target : frontier[j].frame;
      end
    end
  end

  // windows
  fef_window #(
    .DEPTH (WINDOW_DEPTH)
  ) u_window0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .live_valid     (live_valid[0]),
    .live_rec       (live_rec[0]),
    .a_valid        (a_valid[0]),
    .a_rec          (a_rec[0]),
    .a_take         (a_take[0]),
    .b_valid        (b_valid[0]),
    .b_rec          (b_rec[0]),
    .b_take         (b_take[0]),
    .refuse_ok      (refuse_ok[0]),
    .a_refused      (a_refused[0]),
    .refuse_valid   (window_refuse_valid[0]),
    .refuse_frame   (window_refuse_frame[0]),
    .refuse_row     (window_refuse_row[0]),
    .evict_limit    (evict_limit[0]),
    .next_valid     (next_valid[0]),
    .next_frame     (next_frame[0]),
    .next_row       (next_row[0]),
    .next_col       (next_col[0]),
    .next_amp       (next_amp[0]),
    .next_no_vector (next_no_vector[0]),
    .next_take      (next_take[0]),
    .waiting        (waiting[0]),
    .entry_valid    (entry_valid[0]),
    .entry_candidate (entry_candidate[0]),
    .entry_frame    (entry_frame[0]),
    .entry_row      (entry_row[0]),
    .entry_col      (entry_col[0])
  );

  fef_window #(
    .DEPTH (WINDOW_DEPTH)
  ) u_window1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .live_valid     (live_valid[1]),
    .live_rec       (live_rec[1]),
    .a_valid        (a_valid[1]),
    .a_rec          (a_rec[1]),
    .a_take         (a_take[1]),
    .b_valid        (b_valid[1]),
    .b_rec          (b_rec[1]),
    .b_take         (b_take[1]),
    .refuse_ok      (refuse_ok[1]),
    .a_refused      (a_refused[1]),
    .refuse_valid   (window_refuse_valid[1]),
    .refuse_frame   (window_refuse_frame[1]),
    .refuse_row     (window_refuse_row[1]),
    .evict_limit    (evict_limit[1]),
    .next_valid     (next_valid[1]),
    .next_frame     (next_frame[1]),
    .next_row       (next_row[1]),
    .next_col       (next_col[1]),
    .next_amp       (next_amp[1]),
    .next_no_vector (next_no_vector[1]),
    .next_take      (next_take[1]),
    .waiting        (waiting[1]),
    .entry_valid    (entry_valid[1]),
    .entry_candidate (entry_candidate[1]),
    .entry_frame    (entry_frame[1]),
    .entry_row      (entry_row[1]),
    .entry_col      (entry_col[1])
  );

  fef_window #(
    .DEPTH (WINDOW_DEPTH)
  ) u_window2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .live_valid     (live_valid[2]),
    .live_rec       (live_rec[2]),
    .a_valid        (a_valid[2]),
    .a_rec          (a_rec[2]),
    .a_take         (a_take[2]),
    .b_valid        (b_valid[2]),
    .b_rec          (b_rec[2]),
    .b_take         (b_take[2]),
    .refuse_ok      (refuse_ok[2]),
    .a_refused      (a_refused[2]),
    .refuse_valid   (window_refuse_valid[2]),
    .refuse_frame   (window_refuse_frame[2]),
    .refuse_row     (window_refuse_row[2]),
    .evict_limit    (evict_limit[2]),
    .next_valid     (next_valid[2]),
    .next_frame     (next_frame[2]),
    .next_row       (next_row[2]),
    .next_col       (next_col[2]),
    .next_amp       (next_amp[2]),
    .next_no_vector (next_no_vector[2]),
    .next_take      (next_take[2]),
    .waiting        (waiting[2]),
    .entry_valid    (entry_valid[2]),
    .entry_candidate (entry_candidate[2]),
    .entry_frame    (entry_frame[2]),
    .entry_row      (entry_row[2]),
    .entry_col      (entry_col[2])
  );

  fef_window #(
    .DEPTH (WINDOW_DEPTH)
  ) u_window3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .live_valid     (live_valid[3]),
    .live_rec       (live_rec[3]),
    .a_valid        (a_valid[3]),
    .a_rec          (a_rec[3]),
    .a_take         (a_take[3]),
    .b_valid        (b_valid[3]),
    .b_rec          (b_rec[3]),
    .b_take         (b_take[3]),
    .refuse_ok      (refuse_ok[3]),
    .a_refused      (a_refused[3]),
    .refuse_valid   (window_refuse_valid[3]),
    .refuse_frame   (window_refuse_frame[3]),
    .refuse_row     (window_refuse_row[3]),
    .evict_limit    (evict_limit[3]),
    .next_valid     (next_valid[3]),
    .next_frame     (next_frame[3]),
    .next_row       (next_row[3]),
    .next_col       (next_col[3]),
    .next_amp       (next_amp[3]),
    .next_no_vector (next_no_vector[3]),
    .next_take      (next_take[3]),
    .waiting        (waiting[3]),
    .entry_valid    (entry_valid[3]),
    .entry_candidate (entry_candidate[3]),
    .entry_frame    (entry_frame[3]),
    .entry_row      (entry_row[3]),
    .entry_col      (entry_col[3])
  );

  // compare arrays, u_compareJ_M compares window J with the candidate of lane J - 1 + M
  fef_compare_array #(
    .DEPTH (WINDOW_DEPTH)
  ) u_compare0_1 (
    .clk            (clk),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid[0]),
    .entry_candidate (entry_candidate[0]),
    .entry_frame    (entry_frame[0]),
    .entry_row      (entry_row[0]),
    .entry_col      (entry_col[0]),
    .receive_enable (receive_enable[0]),
    .cand_frame     (cand_frame[0]),
    .cand_row       (cand_row[0]),
    .cand_col       (cand_col[0]),
    .match_enable   (match_enable[0]),
    .count_enable   (count_enable[0]),
    .count          (counts[0][1])
  );

  fef_compare_array #(
    .DEPTH (WINDOW_DEPTH)
  ) u_compare0_2 (
    .clk            (clk),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid[0]),
    .entry_candidate (entry_candidate[0]),
    .entry_frame    (entry_frame[0]),
    .entry_row      (entry_row[0]),
    .entry_col      (entry_col[0]),
    .receive_enable (receive_enable[1]),
    .cand_frame     (cand_frame[1]),
    .cand_row       (cand_row[1]),
    .cand_col       (cand_col[1]),
    .match_enable   (match_enable[1]),
    .count_enable   (count_enable[1]),
    .count          (counts[1][0])
  );

  fef_compare_array #(
    .DEPTH (WINDOW_DEPTH)
  ) u_compare1_0 (
    .clk            (clk),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid[1]),
    .entry_candidate (entry_candidate[1]),
    .entry_frame    (entry_frame[1]),
    .entry_row      (entry_row[1]),
    .entry_col      (entry_col[1]),
    .receive_enable (receive_enable[0]),
    .cand_frame     (cand_frame[0]),
    .cand_row       (cand_row[0]),
    .cand_col       (cand_col[0]),
    .match_enable   (match_enable[0]),
    .count_enable   (count_enable[0]),
    .count          (counts[0][2])
  );

  fef_compare_array #(
    .DEPTH (WINDOW_DEPTH)
  ) u_compare1_1 (
    .clk            (clk),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid[1]),
    .entry_candidate (entry_candidate[1]),
    .entry_frame    (entry_frame[1]),
    .entry_row      (entry_row[1]),
    .entry_col      (entry_col[1]),
    .receive_enable (receive_enable[1]),
    .cand_frame     (cand_frame[1]),
    .cand_row       (cand_row[1]),
    .cand_col       (cand_col[1]),
    .match_enable   (match_enable[1]),
    .count_enable   (count_enable[1]),
    .count          (counts[1][1])
  );

  fef_compare_array #(
    .DEPTH (WINDOW_DEPTH)
  ) u_compare1_2 (
    .clk            (clk),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid[1]),
    .entry_candidate (entry_candidate[1]),
    .entry_frame    (entry_frame[1]),
    .entry_row      (entry_row[1]),
    .entry_col      (entry_col[1]),
    .receive_enable (receive_enable[2]),
    .cand_frame     (cand_frame[2]),
    .cand_row       (cand_row[2]),
    .cand_col       (cand_col[2]),
    .match_enable   (match_enable[2]),
    .count_enable   (count_enable[2]),
    .count          (counts[2][0])
  );

  fef_compare_array #(
    .DEPTH (WINDOW_DEPTH)
  ) u_compare2_0 (
    .clk            (clk),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid[2]),
    .entry_candidate (entry_candidate[2]),
    .entry_frame    (entry_frame[2]),
    .entry_row      (entry_row[2]),
    .entry_col      (entry_col[2]),
    .receive_enable (receive_enable[1]),
    .cand_frame     (cand_frame[1]),
    .cand_row       (cand_row[1]),
    .cand_col       (cand_col[1]),
    .match_enable   (match_enable[1]),
    .count_enable   (count_enable[1]),
    .count          (counts[1][2])
  );

  fef_compare_array #(
    .DEPTH (WINDOW_DEPTH)
  ) u_compare2_1 (
    .clk            (clk),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid[2]),
    .entry_candidate (entry_candidate[2]),
    .entry_frame    (entry_frame[2]),
    .entry_row      (entry_row[2]),
    .entry_col      (entry_col[2]),
    .receive_enable (receive_enable[2]),
    .cand_frame     (cand_frame[2]),
    .cand_row       (cand_row[2]),
    .cand_col       (cand_col[2]),
    .match_enable   (match_enable[2]),
    .count_enable   (count_enable[2]),
    .count          (counts[2][1])
  );

  fef_compare_array #(
    .DEPTH (WINDOW_DEPTH)
  ) u_compare2_2 (
    .clk            (clk),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid[2]),
    .entry_candidate (entry_candidate[2]),
    .entry_frame    (entry_frame[2]),
    .entry_row      (entry_row[2]),
    .entry_col      (entry_col[2]),
    .receive_enable (receive_enable[3]),
    .cand_frame     (cand_frame[3]),
    .cand_row       (cand_row[3]),
    .cand_col       (cand_col[3]),
    .match_enable   (match_enable[3]),
    .count_enable   (count_enable[3]),
    .count          (counts[3][0])
  );

  fef_compare_array #(
    .DEPTH (WINDOW_DEPTH)
  ) u_compare3_0 (
    .clk            (clk),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid[3]),
    .entry_candidate (entry_candidate[3]),
    .entry_frame    (entry_frame[3]),
    .entry_row      (entry_row[3]),
    .entry_col      (entry_col[3]),
    .receive_enable (receive_enable[2]),
    .cand_frame     (cand_frame[2]),
    .cand_row       (cand_row[2]),
    .cand_col       (cand_col[2]),
    .match_enable   (match_enable[2]),
    .count_enable   (count_enable[2]),
    .count          (counts[2][2])
  );

  fef_compare_array #(
    .DEPTH (WINDOW_DEPTH)
  ) u_compare3_1 (
    .clk            (clk),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid[3]),
    .entry_candidate (entry_candidate[3]),
    .entry_frame    (entry_frame[3]),
    .entry_row      (entry_row[3]),
    .entry_col      (entry_col[3]),
    .receive_enable (receive_enable[3]),
    .cand_frame     (cand_frame[3]),
    .cand_row       (cand_row[3]),
    .cand_col       (cand_col[3]),
    .match_enable   (match_enable[3]),
    .count_enable   (count_enable[3]),
    .count          (counts[3][1])
  );

  // edge lanes have no outer neighbour
  assign counts[0][0] = '0;
  assign counts[LANES-1][2] = '0;

  // judging and refusal ranges
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam logic [2:0] PRESENT = {i < LANES - 1, 1'b1, i > 0};

    logic [2:0][7:0]            near_range_valid;
    logic [2:0][7:0][ROW_W-1:0] near_range_first;
    logic [2:0][7:0][ROW_W-1:0] near_range_last;

    // gather lanes i-1 to i+1
    for (genvar k = 0; k < 3; k++) begin : g_near
      if (PRESENT[k]) begin : g_present
        assign near_range_valid[k] = range_valid[i-1+k];
        assign near_range_first[k] = range_first[i-1+k];
        assign near_range_last[k] = range_last[i-1+k];
      end else begin : g_absent
        assign near_range_valid[k] = '0;
        assign near_range_first[k] = '0;
        assign near_range_last[k] = '0;
      end
    end

    fef_judge #(
      .LANE    (i),
      .PRESENT (PRESENT)
    ) u_judge (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .neighbour_min     (neighbour_min),
      .next_valid        (next_valid[i]),
      .next_frame        (next_frame[i]),
      .next_row          (next_row[i]),
      .next_col          (next_col[i]),
      .next_amp          (next_amp[i]),
      .next_no_vector    (next_no_vector[i]),
      .next_take         (next_take[i]),
      .waiting           (waiting[i]),
      .release_limit     (release_limit[i]),
      .a_prog            (a_prog_q[i]),
      .receive_enable    (receive_enable[i]),
      .match_enable      (match_enable[i]),
      .count_enable      (count_enable[i]),
      .cand_frame        (cand_frame[i]),
      .cand_row          (cand_row[i]),
      .cand_col          (cand_col[i]),
      .counts            (counts[i]),
      .range_valid       (near_range_valid),
      .range_first       (near_range_first),
      .range_last        (near_range_last),
      .refuse_ok         (refuse_ok[i]),
      .a_refused         (a_refused[i]),
      .a_rec             (a_rec[i][REC_LANE_LSB-1:0]),
      .cand_valid        (cand_valid[i]),
      .cand_rec          (cand_rec[i]),
      .cand_ready        (cand_ready[i]),
      .frontier          (frontier[i]),
      .count_incoherent  (count_incoherent[i]),
      .count_coherent    (count_coherent[i]),
      .count_window_full (count_window_full[i]),
      .count_no_vector   (count_no_vector[i]),
      .count_refused     (count_refused[i])
    );

    fef_refusal_ranges u_ranges (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .position_frame (pos_frame[i]),
      .lane_valid   (refuse_valid[i]),
      .lane_frame   (refuse_frame[i]),
      .lane_row     (refuse_row[i]),
      .window_valid (window_refuse_valid[i]),
      .window_frame (window_refuse_frame[i]),
      .window_row   (window_refuse_row[i]),
      .range_valid  (range_valid[i]),
      .range_first  (range_first[i]),
      .range_last   (range_last[i])
    );
  end

endmodule

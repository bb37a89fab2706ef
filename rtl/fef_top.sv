// False-event filter top

module fef_top
  import fef_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
) (
  // core clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // event lanes
  input  logic         lane0_valid,
  output logic         lane0_ready,
  input  logic [151:0] lane0_data,
  input  logic         lane1_valid,
  output logic         lane1_ready,
  input  logic [151:0] lane1_data,
  input  logic         lane2_valid,
  output logic         lane2_ready,
  input  logic [151:0] lane2_data,
  input  logic         lane3_valid,
  output logic         lane3_ready,
  input  logic [151:0] lane3_data,

  // filtered stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,

  // attitude
  input  logic         att_valid,
  output logic         att_ready,
  input  logic [2:0]   att_frame,
  input  logic [11:0]  att_motion_x,
  input  logic [11:0]  att_motion_y,

  // AXI4-Lite register slave
  input  logic         axi_aclk,
  input  logic         axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  logic                              core_rst_n;
  logic                              axi_rst_n;

  // thresholds
  logic [COUNT_W-1:0]                neighbour_min;
  logic [7:0]                        hit_mult;
  logic [15:0]                       jitter_frac;

  // motion vectors
  logic                              vector_accept;
  logic [7:0]                        vector_clear;
  logic [7:0]                        vector_valid;
  logic [7:0][MOTION_W-1:0]          vector_x;
  logic [7:0][MOTION_W-1:0]          vector_y;

  // positions
  logic [LANES-1:0]                  pos_valid;
  logic [LANES-1:0][FRAME_W-1:0]     pos_frame;
  logic [LANES-1:0][ROW_W-1:0]       pos_row;
  logic [LANES-1:0]                  oldest_valid;
  logic [LANES-1:0][FRAME_W-1:0]     oldest_frame;
  logic [LANES-1:0][ROW_W-1:0]       oldest_row;
  logic [LANES-1:0]                  accept_valid;
  logic [LANES-1:0][FRAME_W-1:0]     accept_frame;
  logic [LANES-1:0][ROW_W-1:0]       accept_row;

  // frame limit
  logic [LANES-1:0][FRAME_W-1:0]     open_frame;
  logic [LANES-1:0]                  lane_parked;
  logic [LANES-1:0]                  lane_hold_next;
  logic [LANES-1:0]                  input_clear;
  logic                              limit_valid;
  logic [FRAME_W-1:0]                limit_frame;
  logic                              vector_wait;
  logic                              hold_inputs;
  logic                              attitude_open;

  // lanes to the matcher
  logic [LANES-1:0]                  live_valid;
  logic [LANES-1:0][REC_W-1:0]       live_rec;
  logic [LANES-1:0]                  a_valid;
  logic [LANES-1:0][REC_W-1:0]       a_rec;
  logic [LANES-1:0]                  a_take;
  logic [LANES-1:0][FRAME_W-1:0]     a_prog_frame;
  logic [LANES-1:0][ROW_W-1:0]       a_prog_row;
  logic [LANES-1:0]                  b_valid;
  logic [LANES-1:0][REC_W-1:0]       b_rec;
  logic [LANES-1:0]                  b_take;
  logic [LANES-1:0][FRAME_W-1:0]     b_prog_frame;
  logic [LANES-1:0][ROW_W-1:0]       b_prog_row;
  logic [LANES-1:0]                  refuse_valid;
  logic [LANES-1:0][FRAME_W-1:0]     refuse_frame;
  logic [LANES-1:0][ROW_W-1:0]       refuse_row;

  // merge
  logic [LANES-1:0]                  direct_valid;
  logic [LANES-1:0][REC_W-1:0]       direct_rec;
  logic [LANES-1:0]                  direct_ready;
  logic [LANES-1:0]                  cand_valid;
  logic [LANES-1:0][REC_W-1:0]       cand_rec;
  logic [LANES-1:0]                  cand_ready;
  logic                              merge_valid;
  logic [REC_W-1:0]                  merge_rec;
  logic                              buffer_space;

  // counters
  logic [LANES-1:0][CNT_ENERGY-1:0]  count_pulse;
  logic [LANES-1:0]                  count_incoherent;
  logic [LANES-1:0]                  count_coherent;
  logic [LANES-1:0]                  count_window_full;
  logic [LANES-1:0]                  count_no_vector;
  logic [LANES-1:0]                  count_refused;

  // Synchronize the resets
  fef_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  fef_reset_sync u_axi_reset_sync (
    .clk       (axi_aclk),
    .rst_n_in  (axi_aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] unused_scan_in;
  assign unused_scan_in = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // Lanes
  fef_lane #(
    .LANE (2'd0)
  ) u_lane0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (lane0_valid),
    .in_ready         (lane0_ready),
    .in_data          (lane0_data),
    .hit_mult         (hit_mult),
    .jitter_frac      (jitter_frac),
    .vector_valid     (vector_valid),
    .vector_x         (vector_x),
    .vector_y         (vector_y),
    .limit_valid      (limit_valid),
    .limit_frame      (limit_frame),
    .parked           (lane_parked[0]),
    .hold_next        (lane_hold_next[0]),
    .hold_inputs      (hold_inputs),
    .input_clear      (input_clear[0]),
    .pos_valid        (pos_valid[0]),
    .pos_frame        (pos_frame[0]),
    .pos_row          (pos_row[0]),
    .oldest_valid     (oldest_valid[0]),
    .oldest_frame     (oldest_frame[0]),
    .oldest_row       (oldest_row[0]),
    .accept_valid     (accept_valid[0]),
    .accept_frame     (accept_frame[0]),
    .accept_row       (accept_row[0]),
    .live_valid       (live_valid[0]),
    .live_rec         (live_rec[0]),
    .a_valid          (a_valid[0]),
    .a_rec            (a_rec[0]),
    .a_take           (a_take[0]),
    .a_prog_frame     (a_prog_frame[0]),
    .a_prog_row       (a_prog_row[0]),
    .b_valid          (b_valid[0]),
    .b_rec            (b_rec[0]),
    .b_take           (b_take[0]),
    .b_prog_frame     (b_prog_frame[0]),
    .b_prog_row       (b_prog_row[0]),
    .refuse_valid     (refuse_valid[0]),
    .refuse_frame     (refuse_frame[0]),
    .refuse_row       (refuse_row[0]),
    .direct_valid     (direct_valid[0]),
    .direct_rec       (direct_rec[0]),
    .direct_ready     (direct_ready[0]),
    .hit_pulse        (count_pulse[0][CNT_HIT]),
    .jitter_pulse     (count_pulse[0][CNT_JITTER]),
    .late_pulse       (count_pulse[0][CNT_LATE]),
    .queue_full_pulse (count_pulse[0][CNT_QUEUE_FULL])
  );

  fef_lane #(
    .LANE (2'd1)
  ) u_lane1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (lane1_valid),
    .in_ready         (lane1_ready),
    .in_data          (lane1_data),
    .hit_mult         (hit_mult),
    .jitter_frac      (jitter_frac),
    .vector_valid     (vector_valid),
    .vector_x         (vector_x),
    .vector_y         (vector_y),
    .limit_valid      (limit_valid),
    .limit_frame      (limit_frame),
    .parked           (lane_parked[1]),
    .hold_next        (lane_hold_next[1]),
    .hold_inputs      (hold_inputs),
    .input_clear      (input_clear[1]),
    .pos_valid        (pos_valid[1]),
    .pos_frame        (pos_frame[1]),
    .pos_row          (pos_row[1]),
    .oldest_valid     (oldest_valid[1]),
    .oldest_frame     (oldest_frame[1]),
    .oldest_row       (oldest_row[1]),
    .accept_valid     (accept_valid[1]),
    .accept_frame     (accept_frame[1]),
    .accept_row       (accept_row[1]),
    .live_valid       (live_valid[1]),
    .live_rec         (live_rec[1]),
    .a_valid          (a_valid[1]),
    .a_rec            (a_rec[1]),
    .a_take           (a_take[1]),
    .a_prog_frame     (a_prog_frame[1]),
    .a_prog_row       (a_prog_row[1]),
    .b_valid          (b_valid[1]),
    .b_rec            (b_rec[1]),
    .b_take           (b_take[1]),
    .b_prog_frame     (b_prog_frame[1]),
    .b_prog_row       (b_prog_row[1]),
    .refuse_valid     (refuse_valid[1]),
    .refuse_frame     (refuse_frame[1]),
    .refuse_row       (refuse_row[1]),
    .direct_valid     (direct_valid[1]),
    .direct_rec       (direct_rec[1]),
    .direct_ready     (direct_ready[1]),
    .hit_pulse        (count_pulse[1][CNT_HIT]),
    .jitter_pulse     (count_pulse[1][CNT_JITTER]),
    .late_pulse       (count_pulse[1][CNT_LATE]),
    .queue_full_pulse (count_pulse[1][CNT_QUEUE_FULL])
  );

  fef_lane #(
    .LANE (2'd2)
  ) u_lane2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (lane2_valid),
    .in_ready         (lane2_ready),
    .in_data          (lane2_data),
    .hit_mult         (hit_mult),
    .jitter_frac      (jitter_frac),
    .vector_valid     (vector_valid),
    .vector_x         (vector_x),
    .vector_y         (vector_y),
    .limit_valid      (limit_valid),
    .limit_frame      (limit_frame),
    .parked           (lane_parked[2]),
    .hold_next        (lane_hold_next[2]),
    .hold_inputs      (hold_inputs),
    .input_clear      (input_clear[2]),
    .pos_valid        (pos_valid[2]),
    .pos_frame        (pos_frame[2]),
    .pos_row          (pos_row[2]),
    .oldest_valid     (oldest_valid[2]),
    .oldest_frame     (oldest_frame[2]),
    .oldest_row       (oldest_row[2]),
    .accept_valid     (accept_valid[2]),
    .accept_frame     (accept_frame[2]),
    .accept_row       (accept_row[2]),
    .live_valid       (live_valid[2]),
    .live_rec         (live_rec[2]),
    .a_valid          (a_valid[2]),
    .a_rec            (a_rec[2]),
    .a_take           (a_take[2]),
    .a_prog_frame     (a_prog_frame[2]),
    .a_prog_row       (a_prog_row[2]),
    .b_valid          (b_valid[2]),
    .b_rec            (b_rec[2]),
    .b_take           (b_take[2]),
    .b_prog_frame     (b_prog_frame[2]),
    .b_prog_row       (b_prog_row[2]),
    .refuse_valid     (refuse_valid[2]),
    .refuse_frame     (refuse_frame[2]),
    .refuse_row       (refuse_row[2]),
    .direct_valid     (direct_valid[2]),
    .direct_rec       (direct_rec[2]),
    .direct_ready     (direct_ready[2]),
    .hit_pulse        (count_pulse[2][CNT_HIT]),
    .jitter_pulse     (count_pulse[2][CNT_JITTER]),
    .late_pulse       (count_pulse[2][CNT_LATE]),
    .queue_full_pulse (count_pulse[2][CNT_QUEUE_FULL])
  );

  fef_lane #(
    .LANE (2'd3)
  ) u_lane3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (lane3_valid),
    .in_ready         (lane3_ready),
    .in_data          (lane3_data),
    .hit_mult         (hit_mult),
    .jitter_frac      (jitter_frac),
    .vector_valid     (vector_valid),
    .vector_x         (vector_x),
    .vector_y         (vector_y),
    .limit_valid      (limit_valid),
    .limit_frame      (limit_frame),
    .parked           (lane_parked[3]),
    .hold_next        (lane_hold_next[3]),
    .hold_inputs      (hold_inputs),
    .input_clear      (input_clear[3]),
    .pos_valid        (pos_valid[3]),
    .pos_frame        (pos_frame[3]),
    .pos_row          (pos_row[3]),
    .oldest_valid     (oldest_valid[3]),
    .oldest_frame     (oldest_frame[3]),
    .oldest_row       (oldest_row[3]),
    .accept_valid     (accept_valid[3]),
    .accept_frame     (accept_frame[3]),
    .accept_row       (accept_row[3]),
    .live_valid       (live_valid[3]),
    .live_rec         (live_rec[3]),
    .a_valid          (a_valid[3]),
    .a_rec            (a_rec[3]),
    .a_take           (a_take[3]),
    .a_prog_frame     (a_prog_frame[3]),
    .a_prog_row       (a_prog_row[3]),
    .b_valid          (b_valid[3]),
    .b_rec            (b_rec[3]),
    .b_take           (b_take[3]),
    .b_prog_frame     (b_prog_frame[3]),
    .b_prog_row       (b_prog_row[3]),
    .refuse_valid     (refuse_valid[3]),
    .refuse_frame     (refuse_frame[3]),
    .refuse_row       (refuse_row[3]),
    .direct_valid     (direct_valid[3]),
    .direct_rec       (direct_rec[3]),
    .direct_ready     (direct_ready[3]),
    .hit_pulse        (count_pulse[3][CNT_HIT]),
    .jitter_pulse     (count_pulse[3][CNT_JITTER]),
    .late_pulse       (count_pulse[3][CNT_LATE]),
    .queue_full_pulse (count_pulse[3][CNT_QUEUE_FULL])
  );

  // Positions and motion vectors
  fef_position u_position (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .oldest_valid  (oldest_valid),
    .oldest_frame  (oldest_frame),
    .oldest_row    (oldest_row),
    .input_valid   ({lane3_valid, lane2_valid, lane1_valid, lane0_valid}),
    .input_frame   ({lane3_data[IN_FRAME_LSB +: FRAME_W], lane2_data[IN_FRAME_LSB +: FRAME_W],
                     lane1_data[IN_FRAME_LSB +: FRAME_W], lane0_data[IN_FRAME_LSB +: FRAME_W]}),
    .input_row     ({lane3_data[IN_ROW_LSB +: ROW_W], lane2_data[IN_ROW_LSB +: ROW_W],
                     lane1_data[IN_ROW_LSB +: ROW_W], lane0_data[IN_ROW_LSB +: ROW_W]}),
    .input_ready   ({lane3_ready, lane2_ready, lane1_ready, lane0_ready}),
    .accept_valid  (accept_valid),
    .accept_frame  (accept_frame),
    .accept_row    (accept_row),
    .vector_offer  (att_valid),
    .vector_accept (vector_accept),
    .vector_frame  (att_frame),
    .open_frame    (open_frame),
    .lane_parked   (lane_parked),
    .lane_hold_next (lane_hold_next),
    .input_clear   (input_clear),
    .limit_valid   (limit_valid),
    .limit_frame   (limit_frame),
    .vector_wait   (vector_wait),
    .hold_inputs   (hold_inputs),
    .attitude_open (attitude_open),
    .pos_valid     (pos_valid),
    .pos_frame     (pos_frame),
    .pos_row       (pos_row),
    .vector_clear  (vector_clear)
  );

  fef_vector_table u_vector_table (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .att_valid     (att_valid),
    .att_ready     (att_ready),
    .att_frame     (att_frame),
    .att_motion_x  (att_motion_x),
    .att_motion_y  (att_motion_y),
    .vector_accept (vector_accept),
    .attitude_open (attitude_open),
    .vector_clear  (vector_clear),
    .vector_valid  (vector_valid),
    .vector_x      (vector_x),
    .vector_y      (vector_y)
  );

  // Coherency matcher
  fef_matcher #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_matcher (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .neighbour_min     (neighbour_min),
    .pos_frame         (pos_frame),
    .pos_row           (pos_row),
    .live_valid        (live_valid),
    .live_rec          (live_rec),
    .a_valid           (a_valid),
    .a_rec             (a_rec),
    .a_take            (a_take),
    .a_prog_frame      (a_prog_frame),
    .a_prog_row        (a_prog_row),
    .b_valid           (b_valid),
    .b_rec             (b_rec),
    .b_take            (b_take),
    .b_prog_frame      (b_prog_frame),
    .b_prog_row        (b_prog_row),
    .open_frame        (open_frame),
    .refuse_valid      (refuse_valid),
    .refuse_frame      (refuse_frame),
    .refuse_row        (refuse_row),
    .cand_valid        (cand_valid),
    .cand_rec          (cand_rec),
    .cand_ready        (cand_ready),
    .count_incoherent  (count_incoherent),
    .count_coherent    (count_coherent),
    .count_window_full (count_window_full),
    .count_no_vector   (count_no_vector),
    .count_refused     (count_refused)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_count
    assign count_pulse[lane][CNT_INCOHERENT] = count_incoherent[lane];
    assign count_pulse[lane][CNT_COHERENT] = count_coherent[lane];
    assign count_pulse[lane][CNT_WINDOW_FULL] = count_window_full[lane];
    assign count_pulse[lane][CNT_NO_VECTOR] = count_no_vector[lane];
    assign count_pulse[lane][CNT_REFUSED] = count_refused[lane];
  end

  // Output merge and buffer
  fef_merge u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .direct_valid (direct_valid),
    .direct_rec   (direct_rec),
    .direct_ready (direct_ready),
    .cand_valid   (cand_valid),
    .cand_rec     (cand_rec),
    .cand_ready   (cand_ready),
    .space        (buffer_space),
    .write_valid  (merge_valid),
    .write_rec    (merge_rec)
  );

  fef_out_buffer u_out_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .write_valid (merge_valid),
    .write_rec   (merge_rec),
    .space       (buffer_space),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data)
  );

  // Registers and counters
  fef_axi_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .axi_aclk      (axi_aclk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .count_pulse   (count_pulse),
    .neighbour_min (neighbour_min),
    .hit_mult      (hit_mult),
    .jitter_frac   (jitter_frac)
  );

endmodule

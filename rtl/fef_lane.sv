// Event lane

module fef_lane
  import fef_pkg::*;
#(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // input link
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [IN_W-1:0]          in_data,

  // thresholds and motion vectors
  input  logic [7:0]               hit_mult,
  input  logic [15:0]              jitter_frac,
  input  logic [7:0]               vector_valid,
  input  logic [7:0][MOTION_W-1:0] vector_x,
  input  logic [7:0][MOTION_W-1:0] vector_y,

  // frame limit
  input  logic                     limit_valid,
  input  logic [FRAME_W-1:0]       limit_frame,
  output logic                     parked,
  output logic                     hold_next,
  input  logic                     hold_inputs,
  output logic                     input_clear,

  // position
  input  logic                     pos_valid,
  input  logic [FRAME_W-1:0]       pos_frame,
  input  logic [ROW_W-1:0]         pos_row,
  output logic                     oldest_valid,
  output logic [FRAME_W-1:0]       oldest_frame,
  output logic [ROW_W-1:0]         oldest_row,
  output logic                     accept_valid,
  output logic [FRAME_W-1:0]       accept_frame,
  output logic [ROW_W-1:0]         accept_row,

  // live insertion
  output logic                     live_valid,
  output logic [REC_W-1:0]         live_rec,

  // replays
  output logic                     a_valid,
  output logic [REC_W-1:0]         a_rec,
  input  logic                     a_take,
  output logic [FRAME_W-1:0]       a_prog_frame,
  output logic [ROW_W-1:0]         a_prog_row,
  output logic                     b_valid,
  output logic [REC_W-1:0]         b_rec,
  input  logic                     b_take,
  output logic [FRAME_W-1:0]       b_prog_frame,
  output logic [ROW_W-1:0]         b_prog_row,

  // refusals
  output logic                     refuse_valid,
  output logic [FRAME_W-1:0]       refuse_frame,
  output logic [ROW_W-1:0]         refuse_row,

  // direct passes
  output logic                     direct_valid,
  output logic [REC_W-1:0]         direct_rec,
  input  logic                     direct_ready,

  // counter pulses
  output logic                     hit_pulse,
  output logic                     jitter_pulse,
  output logic                     late_pulse,
  output logic                     queue_full_pulse
);

  typedef struct packed {
    logic [AMP_W-1:0]   amp;
    logic [COL_W-1:0]   col;
    logic [ROW_W-1:0]   row;
    logic [FRAME_W-1:0] frame;
  } event_t;

  localparam int EVENT_W = $bits(event_t);

  logic               advance;
  logic               hold;
  logic               accept;

  // lane copies of the thresholds
  logic [7:0]         lane_hit_mult;
  logic [15:0]        lane_jitter_frac;

  // input register
  logic               s0_valid;
  logic [IN_W-1:0]    s0_data;
  event_t             s0_event;
  logic               s0_late;
  logic               s0_has_vector;
  logic               s0_fresh;
  logic               lane_limit_valid;
  logic [FRAME_W-1:0] lane_limit_frame;
  logic               step0;
  logic               park_taken;
  logic               park_kept;
  logic               wait_seen;
  logic               clear_held;
  logic               port_open;

  // first test stage
  logic               s1_valid;
  event_t             s1_event;
  logic               s1_late;

  // second test stage
  logic               s2_valid;
  event_t             s2_event;
  logic               s2_late;

  // third test stage
  logic               s3_valid;
  event_t             s3_event;
  logic               s3_late;
  logic               s3_hit;
  logic               s3_jitter;
  logic               s3_no_vector;
  logic               hit;
  logic               jitter;
  logic               no_vector;
  logic               s3_pass;
  logic               s3_direct;
  logic               queue_refuse;

  // commit stage
  logic               commit_valid;
  event_t             commit_event;
  logic               commit_direct;
  logic               commit_late;
  logic               commit_no_vector;
  logic               commit_valid_next;
  logic               commit_direct_next;

  // direct-pass buffer
  localparam int DIRECT_W = EVENT_W + 1;
  logic [1:0]          direct_count;
  logic [1:0]          direct_count_next;
  logic                direct_push;
  logic                direct_pop;
  logic                direct_load0;
  logic                direct_load1;
  logic [DIRECT_W-1:0] direct0;
  logic [DIRECT_W-1:0] direct1;
  event_t              direct_event;

  // Stall the whole pipeline while a direct pass finds its buffer full
  assign hold = commit_valid && commit_direct && (direct_count == 2'd2);
  assign advance = !hold;
  assign accept = in_valid && in_ready;

  // Copy the frame limit into the lane
  // The copy is a cycle late, which only parks an event longer, because the limit never falls
  // once it counts. It keeps the long wires from the position block out of the stage enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_limit_valid <= 1'b0;
      lane_limit_frame <= '0;
    end else begin
      lane_limit_valid <= limit_valid;
      lane_limit_frame <= limit_frame;
    end
  end

  // Park an event beyond the frame limit in the input register
  // The stages behind it go on, so that the older events still reach the window.
  assign parked = s0_valid && lane_limit_valid && frame_after(s0_event.frame, lane_limit_frame);
  assign step0 = advance && s0_valid && !parked;

  // Input register
  fef_register_bank #(.WIDTH(IN_W)) u_input (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (accept), .d (in_data), .q (s0_data)
  );

  assign s0_event = {s0_data[IN_PATCH_LSB + 4*AMP_W +: AMP_W],
                     s0_data[IN_COL_LSB +: COL_W],
                     s0_data[IN_ROW_LSB +: ROW_W],
                     s0_data[IN_FRAME_LSB +: FRAME_W]};

  // Note whether the event's vector was there in its first cycle in the input register
  // The table then holds every vector accepted up to the event's handshake. An event that stays
  // longer must not take a vector that came after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_fresh <= 1'b0;
    end else begin
      s0_fresh <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_fresh) begin
      s0_has_vector <= vector_valid[s0_event.frame];
    end
  end

  // Mark an event behind the lane position as late
  assign s0_late = pos_valid && pos_after(pos_frame, pos_row, s0_event.frame, s0_event.row);

  // Copy the thresholds into the lane
  // The registers stand with the AXI slave and feed four lanes, so each lane reads them a
  // cycle late from its own copy, which keeps the long wires out of the multipliers. A
  // write reaches the copies long before the write response.
  always_ff @(posedge clk) begin
    lane_hit_mult <= hit_mult;
    lane_jitter_frac <= jitter_frac;
  end

  // Tests
  fef_hit_test u_hit_test (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (step0),
    .patch    (s0_data[IN_PATCH_LSB +: 9*AMP_W]),
    .scale    (advance && s1_valid),
    .hit_mult (lane_hit_mult),
    .centre   (s2_event.amp),
    .hit      (hit)
  );

  fef_jitter_test u_jitter_test (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (step0),
    .frame        (s0_event.frame),
    .gradient_x   (s0_data[IN_GRADX_LSB +: GRAD_W]),
    .gradient_y   (s0_data[IN_GRADY_LSB +: GRAD_W]),
    .vector_valid ((s0_fresh || s0_has_vector) ? vector_valid : 8'd0),
    .vector_x     (vector_x),
    .vector_y     (vector_y),
    .scale        (advance && s1_valid),
    .centre       (s1_event.amp),
    .jitter_frac  (lane_jitter_frac),
    .jitter       (jitter),
    .no_vector    (no_vector)
  );

  fef_register_bank #(.WIDTH(EVENT_W + 1)) u_stage1 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (step0), .d ({s0_late, s0_event}), .q ({s1_late, s1_event})
  );

  fef_register_bank #(.WIDTH(EVENT_W + 1)) u_stage2 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (advance && s1_valid), .d ({s1_late, s1_event}), .q ({s2_late, s2_event})
  );

  fef_register_bank #(.WIDTH(EVENT_W + 4)) u_stage3 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (advance && s2_valid),
    .d ({no_vector, jitter, hit, s2_late, s2_event}),
    .q ({s3_no_vector, s3_jitter, s3_hit, s3_late, s3_event})
  );

  // Pass or drop, and choose between the queue and a direct pass
  // A hit drop takes precedence over a jitter drop.
  assign s3_pass = !s3_hit && !s3_jitter;
  assign s3_direct = s3_late || queue_refuse;

  assign commit_valid_next = advance ? (s3_valid && s3_pass) : commit_valid;
  assign commit_direct_next = advance ? s3_direct : commit_direct;

  fef_register_bank #(.WIDTH(EVENT_W + 3)) u_commit (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (advance && s3_valid && s3_pass),
    .d ({s3_no_vector, s3_late, s3_direct, s3_event}),
    .q ({commit_no_vector, commit_late, commit_direct, commit_event})
  );

  // Move the valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      if (advance) begin
        s0_valid <= accept || parked;
        s1_valid <= s0_valid && !parked;
        s2_valid <= s1_valid;
        s3_valid <= s2_valid;
      end
      commit_valid <= commit_valid_next;
    end
  end

  // Commit to the queue and the window
  assign live_valid = commit_valid && !commit_direct;
  always_comb begin
    live_rec = '0;
    live_rec[REC_FRAME_LSB +: FRAME_W] = commit_event.frame;
    live_rec[REC_ROW_LSB +: ROW_W] = commit_event.row;
    live_rec[REC_COL_LSB +: COL_W] = commit_event.col;
    live_rec[REC_AMP_LSB +: AMP_W] = commit_event.amp;
    live_rec[REC_LANE_LSB +: 2] = LANE;
    live_rec[REC_NOVEC_BIT] = commit_no_vector;
  end

  fef_frame_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pos_frame    (pos_frame),
    .pos_row      (pos_row),
    .write_valid  (live_valid),
    .write_rec    (live_rec),
    .check_frame  (s3_event.frame),
    .check_refuse (queue_refuse),
    .a_valid      (a_valid),
    .a_rec        (a_rec),
    .a_take       (a_take),
    .a_prog_frame (a_prog_frame),
    .a_prog_row   (a_prog_row),
    .b_valid      (b_valid),
    .b_rec        (b_rec),
    .b_take       (b_take),
    .b_prog_frame (b_prog_frame),
    .b_prog_row   (b_prog_row)
  );

  // Direct-pass buffer
  assign direct_push = commit_valid && commit_direct && (direct_count != 2'd2);
  assign direct_pop = direct_valid && direct_ready;
  assign direct_load0 = (direct_push && ((direct_count == 2'd0) || ((direct_count == 2'd1) && direct_pop)))
                     || (direct_pop && (direct_count == 2'd2));
  assign direct_load1 = direct_push && (direct_count == 2'd1) && !direct_pop;
  assign direct_count_next = direct_count + 2'(direct_push) - 2'(direct_pop);

  fef_register_bank #(.WIDTH(DIRECT_W)) u_direct0 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (direct_load0),
    .d ((direct_count == 2'd2) ? direct1 : {commit_late, commit_event}),
    .q (direct0)
  );

  fef_register_bank #(.WIDTH(DIRECT_W)) u_direct1 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (direct_load1), .d ({commit_late, commit_event}), .q (direct1)
  );

  assign direct_valid = direct_count != 2'd0;
  assign direct_event = direct0[EVENT_W-1:0];

  always_comb begin
    direct_rec = '0;
    direct_rec[REC_FRAME_LSB +: FRAME_W] = direct_event.frame;
    direct_rec[REC_ROW_LSB +: ROW_W] = direct_event.row;
    direct_rec[REC_COL_LSB +: COL_W] = direct_event.col;
    direct_rec[REC_AMP_LSB +: AMP_W] = direct_event.amp;
    direct_rec[REC_LANE_LSB +: 2] = LANE;
    direct_rec[OUT_CAUSE_LSB +: 3] = direct0[EVENT_W] ? CAUSE_LATE : CAUSE_QUEUE_FULL;
  end

  // Predict the stall and the parking, so that ready comes from a flop
  // Both predictions read this cycle's limit, which the lane's copy holds in the next cycle,
  // when parked reads it. Both cases are formed beside each other, and the handshake only
  // chooses, which keeps the lane input's path short.
  assign park_taken = limit_valid && frame_after(in_data[IN_FRAME_LSB +: FRAME_W], limit_frame);
  assign park_kept = (advance ? parked : s0_valid) && limit_valid && frame_after(s0_event.frame, limit_frame);
  assign hold_next = accept ? park_taken : park_kept;

  // Note whether the input at the port was offered while no port held an input beyond the limit
  // Only such an input is known to lie within three frames of the limit. Another one may lie
  // four or more frames beyond it, which its tag can't tell, so it waits until nothing is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_seen <= 1'b0;
      clear_held <= 1'b0;
    end else begin
      wait_seen <= hold_inputs;
      clear_held <= in_valid && !accept && input_clear;
    end
  end

  assign input_clear = !wait_seen || clear_held;

  // Open the port next cycle
  // While any port holds an input beyond the limit, only a known input within the limit is taken.
  assign port_open = !hold_inputs
                  || (in_valid && !accept && input_clear
                      && !(limit_valid && frame_after(in_data[IN_FRAME_LSB +: FRAME_W], limit_frame)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      direct_count <= direct_count_next;
      in_ready <= !(commit_valid_next && commit_direct_next && (direct_count_next == 2'd2))
               && !hold_next && port_open;
    end
  end

  // Report refusals and counts
  assign refuse_valid = direct_push;
  assign refuse_frame = commit_event.frame;
  assign refuse_row = commit_event.row;

  assign hit_pulse = advance && s3_valid && s3_hit;
  assign jitter_pulse = advance && s3_valid && !s3_hit && s3_jitter;
  assign late_pulse = direct_push && commit_late;
  assign queue_full_pulse = direct_push && !commit_late;

  // Bound the position by the oldest event still on its way to the window
  // The input register's event counts even before its late check settles, which can only
  // hold the position back for a cycle. The event waiting at the input is taken by the
  // position itself.
  always_comb begin
    oldest_valid = 1'b1;
    oldest_frame = commit_event.frame;
    oldest_row = commit_event.row;
    if (commit_valid && !(commit_direct && commit_late)) begin
      oldest_frame = commit_event.frame;
      oldest_row = commit_event.row;
    end else if (s3_valid && !s3_late) begin
      oldest_frame = s3_event.frame;
      oldest_row = s3_event.row;
    end else if (s2_valid && !s2_late) begin
      oldest_frame = s2_event.frame;
      oldest_row = s2_event.row;
    end else if (s1_valid && !s1_late) begin
      oldest_frame = s1_event.frame;
      oldest_row = s1_event.row;
    end else if (parked) begin
      oldest_frame = lane_limit_frame;
      oldest_row = ROW_W'(ROWS_PER_FRAME - 1);
    end else if (s0_valid) begin
      oldest_frame = s0_event.frame;
      oldest_row = s0_event.row;
    end else begin
      oldest_valid = 1'b0;
    end
  end

  assign accept_valid = s1_valid && !s1_late;
  assign accept_frame = s1_event.frame;
  assign accept_row = s1_event.row;

endmodule

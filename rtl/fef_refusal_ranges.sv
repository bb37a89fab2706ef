// Refused row ranges of one lane

module fef_refusal_ranges
  import fef_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // frame of the lane position
  input  logic [FRAME_W-1:0]            position_frame,

  // refusals from the lane and from the window
  input  logic                          lane_valid,
  input  logic [FRAME_W-1:0]            lane_frame,
  input  logic [ROW_W-1:0]              lane_row,
  input  logic                          window_valid,
  input  logic [FRAME_W-1:0]            window_frame,
  input  logic [ROW_W-1:0]              window_row,

  // one range for each frame tag
  output logic [7:0]                    range_valid,
  output logic [7:0][ROW_W-1:0]         range_first,
  output logic [7:0][ROW_W-1:0]         range_last
);

  localparam int TAGS = 8;

  // refusals as they come
  logic               lane_valid_q;
  logic [FRAME_W-1:0] lane_frame_q;
  logic [ROW_W-1:0]   lane_row_q;
  logic               window_valid_q;
  logic [FRAME_W-1:0] window_frame_q;
  logic [ROW_W-1:0]   window_row_q;

  // refusals joined by frame
  logic               same_frame;
  logic               joint_valid;
  logic [FRAME_W-1:0] joint_frame;
  logic [ROW_W-1:0]   joint_low;
  logic [ROW_W-1:0]   joint_high;
  logic               extra_valid;

  // registered refusals
  logic               joint_valid_q;
  logic [FRAME_W-1:0] joint_frame_q;
  logic [ROW_W-1:0]   joint_low_q;
  logic [ROW_W-1:0]   joint_high_q;
  logic               extra_valid_q;
  logic [FRAME_W-1:0] extra_frame_q;
  logic [ROW_W-1:0]   extra_row_q;

  // frame entry
  logic [FRAME_W-1:0] position_q;
  logic [FRAME_W-1:0] prev_frame_q;
  logic [FRAME_W-1:0] frame_step;
  logic [TAGS-1:0]    entered;
  logic [TAGS-1:0]    entered_q;
  logic               joint_ahead;
  logic               extra_ahead;

  logic [TAGS-1:0]    tag_enable;
  logic [TAGS-1:0]    tag_clk;

  // capture refusals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
      window_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= lane_valid;
      window_valid_q <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_frame_q <= lane_frame;
    lane_row_q <= lane_row;
    window_frame_q <= window_frame;
    window_row_q <= window_row;
  end

  // Join two refusals of one frame, so that each range takes at most one refusal in a cycle.
  assign same_frame = lane_valid_q & window_valid_q & (lane_frame_q == window_frame_q);
  assign joint_valid = lane_valid_q | window_valid_q;
  assign joint_frame = lane_valid_q ? lane_frame_q : window_frame_q;
  assign extra_valid = lane_valid_q & window_valid_q & ~same_frame;

  always_comb begin
    joint_low = lane_valid_q ? lane_row_q : window_row_q;
    joint_high = joint_low;
    if (same_frame) begin
      if (window_row_q < lane_row_q)
        joint_low = window_row_q;
      else
        joint_high = window_row_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      joint_valid_q <= 1'b0;
      extra_valid_q <= 1'b0;
    end else begin
      joint_valid_q <= joint_valid;
      extra_valid_q <= extra_valid;
    end
  end

  always_ff @(posedge clk) begin
    joint_frame_q <= joint_frame;
    joint_low_q <= joint_low;
    joint_high_q <= joint_high;
    extra_frame_q <= window_frame_q;
    extra_row_q <= window_row_q;
  end

  // Follow the lane position two cycles late, in step with the refusals, which also take
  // two registers. A late position clears a range later and counts more refusals as early,
  // which keeps them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
      prev_frame_q <= '0;
      entered_q <= '0;
    end else begin
      position_q <= position_frame;
      prev_frame_q <= position_q;
      entered_q <= entered;
    end
  end

  // tags that the position enters
  assign frame_step = position_q - prev_frame_q;
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      logic [FRAME_W-1:0] offset;
      offset = FRAME_W'(tag) - prev_frame_q;
      entered[tag] = !frame_step[FRAME_W-1] && (offset != '0) && (offset <= frame_step);
    end
  end

  // A refusal can come in before the position has entered its frame, for a record still
  // between the lane input and the window. Such a refusal clears the stale range itself and
  // marks it early, so that entering the frame later keeps it.
  assign joint_ahead = frame_after(joint_frame_q, prev_frame_q);
  assign extra_ahead = frame_after(extra_frame_q, prev_frame_q);

  for (genvar tag = 0; tag < TAGS; tag++) begin : g_tag
    logic             joint_hit;
    logic             extra_hit;
    logic             hit;
    logic             ahead;
    logic             clear;
    logic             keep;
    logic             joint_below;
    logic             joint_above;
    logic             extra_below;
    logic             extra_above;
    logic             valid_d;
    logic             early_d;
    logic             first_change;
    logic             last_change;
    logic             first_clk;
    logic             last_clk;
    logic             valid_q;
    logic             early_q;
    logic [ROW_W-1:0] first_q;
    logic [ROW_W-1:0] last_q;

    assign joint_hit = joint_valid_q & (joint_frame_q == FRAME_W'(tag));
    assign extra_hit = extra_valid_q & (extra_frame_q == FRAME_W'(tag));
    assign hit = joint_hit | extra_hit;
    assign ahead = (joint_hit & joint_ahead) | (extra_hit & extra_ahead);

    // compare both refusals with the range while the tag is decoded
    assign joint_below = joint_low_q < first_q;
    assign joint_above = joint_high_q > last_q;
    assign extra_below = extra_row_q < first_q;
    assign extra_above = extra_row_q > last_q;

    // clear once per frame, before its first refusal
    assign clear = (entered_q[tag] | ahead) & ~early_q;
    assign keep = valid_q & ~clear;
    assign valid_d = keep | hit;
    assign early_d = early_q ? ~entered_q[tag] : ahead;

    // Widen the range. Each bound has a clock gate of its own, so that the compare decides
    // the gate and not a hold multiplexer in front of the registers.
    assign first_change = (joint_hit & (~keep | joint_below)) |
                          (extra_hit & (~keep | extra_below));
    assign last_change = (joint_hit & (~keep | joint_above)) |
                         (extra_hit & (~keep | extra_above));
    assign tag_enable[tag] = hit | entered_q[tag];

    fef_clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_enable[tag]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk[tag])
    );

    always_ff @(posedge tag_clk[tag] or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        early_q <= 1'b0;
      end else begin
        valid_q <= valid_d;
        early_q <= early_d;
      end
    end

    fef_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_change),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk)
      first_q <= joint_hit ? joint_low_q : extra_row_q;

    fef_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (last_change),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk)
      last_q <= joint_hit ? joint_high_q : extra_row_q;

    assign range_valid[tag] = valid_q;
    assign range_first[tag] = first_q;
    assign range_last[tag] = last_q;
  end

endmodule

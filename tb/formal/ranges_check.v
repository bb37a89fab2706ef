// Refusal ranges against a mutated copy

module ranges_check (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [2:0]  position_frame,
  input         lane_valid,
  input  [2:0]  lane_frame,
  input  [10:0] lane_row,
  input         window_valid,
  input  [2:0]  window_frame,
  input  [10:0] window_row
);

  wire [7:0]  valid_original;
  wire [87:0] first_original;
  wire [87:0] last_original;
  wire [7:0]  valid_mutant;
  wire [87:0] first_mutant;
  wire [87:0] last_mutant;
  wire [2:0]  window_behind;
  reg         started = 1'b0;

  fef_refusal_ranges u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .position_frame (position_frame),
    .lane_valid     (lane_valid),
    .lane_frame     (lane_frame),
    .lane_row       (lane_row),
    .window_valid   (window_valid),
    .window_frame   (window_frame),
    .window_row     (window_row),
    .range_valid    (valid_original),
    .range_first    (first_original),
    .range_last     (last_original)
  );

  fef_refusal_ranges_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .position_frame (position_frame),
    .lane_valid     (lane_valid),
    .lane_frame     (lane_frame),
    .lane_row       (lane_row),
    .window_valid   (window_valid),
    .window_frame   (window_frame),
    .window_row     (window_row),
    .range_valid    (valid_mutant),
    .range_first    (first_mutant),
    .range_last     (last_mutant)
  );

  // Drive the clock, change inputs only at its rising edge, and start in reset
  always @($global_clock) begin
    started <= 1'b1;
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (clk == !$past(clk));
      if (!$rose(clk)) begin
        assume ($stable({rst_n, scan_en, position_frame, lane_valid, lane_frame, lane_row, window_valid, window_frame, window_row}));
      end
    end
    assume (!scan_en);
  end

  // Window copies refused beside a lane refusal are replays, one to four frames behind the position
  assign window_behind = position_frame - window_frame;

  always @($global_clock) begin
    if (lane_valid && window_valid && (lane_frame != window_frame)) begin
      assume (window_behind >= 3'd1 && window_behind <= 3'd4);
    end
  end

  // Compare every range, and the bounds of the valid ones
  always @($global_clock) begin
    if (started) begin
      assert (valid_mutant == valid_original);
    end
  end

  // Reach two refusals of different frames, and a range that they leave valid
  always @($global_clock) begin
    if (started && rst_n) begin
      cover (lane_valid && window_valid && (lane_frame != window_frame));
      cover (valid_original[lane_frame] && valid_original[window_frame] && (lane_frame != window_frame));
    end
  end

  genvar tag;
  generate
    for (tag = 0; tag < 8; tag = tag + 1) begin : g_tag
      always @($global_clock) begin
        if (started && valid_original[tag]) begin
          assert (first_mutant[11*tag +: 11] == first_original[11*tag +: 11]);
          assert (last_mutant[11*tag +: 11] == last_original[11*tag +: 11]);
        end
      end
    end
  endgenerate

endmodule

// Queue share logic against a mutated copy

module queue_share_check (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [2:0]  pos_frame,
  input  [10:0] pos_row,
  input         pos_valid,
  input         write_valid,
  input  [63:0] write_rec,
  input  [2:0]  check_frame,
  input         check_live,
  input         a_take,
  input         b_take
);

  wire        check_refuse;
  wire        check_refuse_mutant;
  wire        share_valid;
  wire        share_valid_mutant;
  wire [2:0]  share_frame;
  wire [2:0]  share_frame_mutant;
  wire [7:0]  share_count;
  wire [7:0]  share_count_mutant;
  wire [2:0]  write_frame;
  reg         started = 1'b0;
  reg  [2:0]  pos_previous;
  reg         pos_valid_previous = 1'b0;
  reg         write_previous = 1'b0;
  reg  [2:0]  write_frame_previous;

  fef_frame_queue_dual u_queue (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .pos_frame                (pos_frame),
    .pos_row                  (pos_row),
    .write_valid              (write_valid),
    .write_rec                (write_rec),
    .check_frame              (check_frame),
    .check_refuse             (check_refuse),
    .check_refuse_mutant      (check_refuse_mutant),
    .probe_share_valid        (share_valid),
    .probe_share_valid_mutant (share_valid_mutant),
    .probe_share_frame        (share_frame),
    .probe_share_frame_mutant (share_frame_mutant),
    .probe_share_count        (share_count),
    .probe_share_count_mutant (share_count_mutant),
    .a_valid                  (),
    .a_rec                    (),
    .a_take                   (a_take),
    .a_prog_frame             (),
    .a_prog_row               (),
    .b_valid                  (),
    .b_rec                    (),
    .b_take                   (b_take),
    .b_prog_frame             (),
    .b_prog_row               ()
  );

  assign write_frame = write_rec[2:0];

  // Drive the clock, change inputs only at its rising edge, and start in reset
  always @($global_clock) begin
    started <= 1'b1;
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (clk == !$past(clk));
      if (!$rose(clk)) begin
        assume ($stable({rst_n, scan_en, pos_frame, pos_row, pos_valid, write_valid, write_rec, check_frame, check_live, a_take, b_take}));
      end
    end
    assume (!scan_en);
  end

  // Keep the previous cycle's position and write
  always @(posedge clk) begin
    pos_previous <= pos_frame;
    pos_valid_previous <= pos_valid && rst_n;
    write_previous <= write_valid && rst_n;
    write_frame_previous <= write_frame;
  end

  // Lane position: valid from its first event until reset, never back, at most three frames a cycle
  always @($global_clock) begin
    if (!rst_n) begin
      assume (!pos_valid);
    end
    if (pos_valid_previous && rst_n) begin
      assume (pos_valid);
      assume (3'(pos_frame - pos_previous) <= 3'd3);
    end
  end

  // Records written and checked lie zero to three frames ahead of the position, now and a cycle
  // ago, and the position reaches a written record's frame in the next cycle.
  always @($global_clock) begin
    if (write_valid) begin
      assume (pos_valid);
      assume (3'(write_frame - pos_frame) <= 3'd3);
      if (pos_valid_previous) begin
        assume (3'(write_frame - pos_previous) <= 3'd3);
      end
    end
    if (check_live) begin
      assume (pos_valid);
      assume (3'(check_frame - pos_frame) <= 3'd3);
      if (pos_valid_previous) begin
        assume (3'(check_frame - pos_previous) <= 3'd3);
      end
    end
    if (write_previous && rst_n) begin
      assume (3'(pos_frame - write_frame_previous) <= 3'd3);
    end
  end

  // Compare the refusals that the lane uses
  always @($global_clock) begin
    if (started && check_live) begin
      assert (check_refuse_mutant == check_refuse);
    end
  end

  // Hold the two share states together
  // Both agree, or only the mutant still holds a share that the position has left by one to
  // three frames, or by four to six frames in the cycle after it was one to three behind.
  always @($global_clock) begin
    if (started && rst_n) begin
      assert (share_frame_mutant == share_frame);
      if (share_valid_mutant == share_valid) begin
        if (share_valid) begin
          assert (share_count_mutant == share_count);
          assert (3'(pos_frame - share_frame) <= 3'd3);
        end
      end else begin
        assert (share_valid_mutant && !share_valid);
        assert ((3'(pos_frame - share_frame) >= 3'd1 && 3'(pos_frame - share_frame) <= 3'd3) ||
                (3'(pos_frame - share_frame) >= 3'd4 && 3'(pos_frame - share_frame) <= 3'd6 &&
                 3'(pos_previous - share_frame) >= 3'd1 && 3'(pos_previous - share_frame) <= 3'd3));
      end
    end
  end

  // Reach a share that only the mutant still holds, and a check of the share's own frame
  always @($global_clock) begin
    if (started && rst_n) begin
      cover (share_valid_mutant && !share_valid);
      cover (check_live && share_valid && (share_frame == check_frame) && (share_count > 8'd1));
    end
  end

endmodule

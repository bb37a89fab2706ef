// Lane positions

module fef_position
  import fef_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // lane bounds: the oldest event in each lane's pipeline, and the event at its input
  input  logic [LANES-1:0]               oldest_valid,
  input  logic [LANES-1:0][FRAME_W-1:0]  oldest_frame,
  input  logic [LANES-1:0][ROW_W-1:0]    oldest_row,
  input  logic [LANES-1:0]               input_valid,
  input  logic [LANES-1:0][FRAME_W-1:0]  input_frame,
  input  logic [LANES-1:0][ROW_W-1:0]    input_row,
  input  logic [LANES-1:0]               accept_valid,
  input  logic [LANES-1:0][FRAME_W-1:0]  accept_frame,
  input  logic [LANES-1:0][ROW_W-1:0]    accept_row,

  // accepted motion vector
  input  logic                           vector_accept,
  input  logic [FRAME_W-1:0]             vector_frame,

  // positions
  output logic [LANES-1:0]               pos_valid,
  output logic [LANES-1:0][FRAME_W-1:0]  pos_frame,
  output logic [LANES-1:0][ROW_W-1:0]    pos_row,

  // motion vectors to forget
  output logic [7:0]                     vector_clear
);

  localparam int POS_W = FRAME_W + ROW_W;

  typedef struct packed {
    logic               valid;
    logic [FRAME_W-1:0] frame;
    logic [ROW_W-1:0]   row;
  } position_t;

  // Pick the later of two positions, either of which may be absent
  function automatic position_t later(input position_t first, input position_t second);
    if (!first.valid) begin
      return second;
    end else if (second.valid && pos_after(second.frame, second.row, first.frame, first.row)) begin
      return second;
    end else begin
      return first;
    end
  endfunction

  position_t newest;
  position_t newest_next;
  position_t accept_pair [2];
  position_t accept_latest;
  position_t accept_latest_q;
  logic      vector_q;
  logic [FRAME_W-1:0] vector_frame_q;
  logic      vector_jump;
  logic      after_newest;
  logic      after_vector;
  logic      event_move;
  logic      newest_move;
  logic      floor_valid;
  logic [FRAME_W-1:0] floor_frame;
  position_t floor_here;
  position_t floor_here_q;
  position_t held_back;
  position_t held_back_q;
  position_t idle_bound;
  position_t lane_pos [LANES];
  logic [LANES-1:0]              input_valid_q;
  logic [LANES-1:0][FRAME_W-1:0] input_frame_q;
  logic [LANES-1:0][ROW_W-1:0]   input_row_q;
  logic [FRAME_W-1:0] frames_entered;
  logic               previous_valid;
  logic [FRAME_W-1:0] previous_frame;

  // Take the newest accepted position
  // The latest of the four lanes is registered before it meets the newest position, which
  // keeps three position compares out of one cycle. The newest position only moves a cycle
  // later, which holds idle lanes back a cycle longer.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      accept_pair[pair] = later(
        '{valid: accept_valid[2*pair], frame: accept_frame[2*pair], row: accept_row[2*pair]},
        '{valid: accept_valid[2*pair+1], frame: accept_frame[2*pair+1], row: accept_row[2*pair+1]});
    end
    accept_latest = later(accept_pair[0], accept_pair[1]);
  end

  // register the accepted events and vector together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_latest_q <= '0;
      vector_q <= 1'b0;
      vector_frame_q <= '0;
    end else begin
      accept_latest_q <= accept_latest;
      vector_q <= vector_accept;
      vector_frame_q <= vector_frame;
    end
  end

  // A vector for frame f sets the newest position to (f, 0) unless it already lies in frame
  // f. It is assigned, not compared, because after three quiet frames the new frame lies four
  // ahead, which the modulo compare reads as four behind, and the newest position would stick.
  assign vector_jump = vector_q && !(newest.valid && (newest.frame == vector_frame_q));

  // Compare the events with the newest position and with (f, 0) side by side
  assign after_newest = !newest.valid || pos_after(accept_latest_q.frame, accept_latest_q.row, newest.frame, newest.row);
  assign after_vector = pos_after(accept_latest_q.frame, accept_latest_q.row, vector_frame_q, '0);
  assign event_move = accept_latest_q.valid && (vector_jump ? after_vector : after_newest);
  assign newest_move = event_move || vector_jump;

  always_comb begin
    newest_next = accept_latest_q;
    if (!event_move) begin
      newest_next = '{valid: 1'b1, frame: vector_frame_q, row: '0};
    end
  end

  fef_register_bank #(.WIDTH(POS_W + 1), .USE_RESET(1'b1)) u_newest (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (newest_move), .d (newest_next), .q (newest)
  );

  // Forget the vectors four frames old once the newest position enters a frame
  // A quiet frame can be skipped, so every tag passed over is cleared. The step is taken
  // from the registered newest position, a cycle after it moves.
  assign frames_entered = previous_valid ? newest.frame - previous_frame : FRAME_W'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_frame <= '0;
      vector_clear <= '0;
    end else begin
      previous_valid <= newest.valid;
      previous_frame <= newest.frame;
      vector_clear <= '0;
      for (int step = 0; step < 4; step++) begin
        if (newest.valid && (frames_entered > FRAME_W'(step)) && (frames_entered < FRAME_W'(4))) begin
          vector_clear[newest.frame + FRAME_W'(4) - FRAME_W'(step)] <= 1'b1;
        end
      end
    end
  end

  // Keep the frame of the last vector as the frame floor
  fef_register_bank #(.WIDTH(FRAME_W + 1), .USE_RESET(1'b1)) u_floor (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (vector_q), .d ({1'b1, vector_frame_q}), .q ({floor_valid, floor_frame})
  );

  // Hold idle lanes two rows behind the newest position, or at the frame floor
  // The floor counts only in the frame of the newest position, so the two positions compared
  // are never more than a frame apart.
  always_comb begin
    held_back = newest;
    {held_back.frame, held_back.row} = pos_add_rows(newest.frame, newest.row, -MAX_LAG_ROWS);
    floor_here = '{valid: newest.valid && floor_valid && (floor_frame == newest.frame), frame: newest.frame, row: '0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_back_q <= '0;
      floor_here_q <= '0;
      idle_bound <= '0;
    end else begin
      held_back_q <= held_back;
      floor_here_q <= floor_here;
      idle_bound <= later(held_back_q, floor_here_q);
    end
  end

  // Register the lane inputs
  // An event at a lane input counts a cycle later. It is then either still waiting at the
  // input, or in the lane's input register, whose bound comes first. The lane ports so
  // reach only a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= '0;
    end else begin
      input_valid_q <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_frame_q <= input_frame;
    input_row_q <= input_row;
  end

  // Move each lane to the later of its position and its bound
  // The three bounds are compared with the position side by side, so that the lane input
  // reaches the compare without passing the selection first.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    position_t current;
    logic      oldest_later;
    logic      input_later;
    logic      idle_later;
    logic      move;
    position_t bound;

    assign current = lane_pos[lane];
    assign oldest_later = !current.valid || pos_after(oldest_frame[lane], oldest_row[lane], current.frame, current.row);
    assign input_later = !current.valid || pos_after(input_frame_q[lane], input_row_q[lane], current.frame, current.row);
    assign idle_later = idle_bound.valid && (!current.valid || pos_after(idle_bound.frame, idle_bound.row, current.frame, current.row));

    always_comb begin
      if (oldest_valid[lane]) begin
        move = oldest_later;
        bound = '{valid: 1'b1, frame: oldest_frame[lane], row: oldest_row[lane]};
      end else if (input_valid_q[lane]) begin
        move = input_later;
        bound = '{valid: 1'b1, frame: input_frame_q[lane], row: input_row_q[lane]};
      end else begin
        move = idle_later;
        bound = idle_bound;
      end
    end

    fef_register_bank #(.WIDTH(POS_W + 1), .USE_RESET(1'b1)) u_pos (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
      .enable (move), .d (bound), .q (lane_pos[lane])
    );

    assign pos_valid[lane] = lane_pos[lane].valid;
    assign pos_frame[lane] = lane_pos[lane].frame;
    assign pos_row[lane] = lane_pos[lane].row;
  end

endmodule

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
  input  logic [LANES-1:0]               input_ready,
  input  logic [LANES-1:0]               accept_valid,
  input  logic [LANES-1:0][FRAME_W-1:0]  accept_frame,
  input  logic [LANES-1:0][ROW_W-1:0]    accept_row,

  // motion vector at the attitude port, and its handshake
  input  logic                           vector_offer,
  input  logic                           vector_accept,
  input  logic [FRAME_W-1:0]             vector_frame,

  // oldest open frame of each lane, and the lanes that hold an event beyond the limit
  input  logic [LANES-1:0][FRAME_W-1:0]  open_frame,
  input  logic [LANES-1:0]               lane_parked,
  input  logic [LANES-1:0]               lane_hold_next,
  input  logic [LANES-1:0]               input_clear,

  // frame limit, and a vector held back by it
  output logic                           limit_valid,
  output logic [FRAME_W-1:0]             limit_frame,
  output logic                           vector_wait,
  output logic                           hold_inputs,
  output logic                           attitude_open,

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
  logic [LANES-1:0]   input_beyond;
  logic               vector_beyond_q;
  logic               pending_valid;
  logic [FRAME_W-1:0] pending_frame;
  logic               pending_beyond;
  logic               apply_vector;
  logic [FRAME_W-1:0] apply_frame;
  logic               held;
  logic [FRAME_W-1:0] limit_previous;
  logic [FRAME_W-1:0] limit_older;
  logic [LANES-1:0]   lane_parked_q;
  position_t          held_target;
  position_t          vector_target;
  position_t          move_first;
  position_t          move_second;
  logic [2:0]         settle_count;
  logic               settled;
  logic [FRAME_W-1:0] limit_reg;
  logic               open_valid;
  logic [FRAME_W-1:0] open_earliest;
  logic               open_valid_q;
  logic [FRAME_W-1:0] open_earliest_q;
  logic [FRAME_W-1:0] limit_raw;
  logic [FRAME_W-1:0] limit_new;
  logic [LANES-1:0]   taken_q;
  logic               first_now;
  logic               first_seen;
  logic [FRAME_W-1:0] first_frame;
  logic [FRAME_W-1:0] first_frame_q;
  logic [FRAME_W-1:0] limit_held;
  logic               vector_wait_seen;
  logic               vector_clear_held;
  logic               vector_clear_now;

  // A frame beyond the limit must wait. Every frame compared here lies within three of it, but
  // for an input offered while another port holds one beyond the limit, which is never taken.
  function automatic logic beyond(input logic [FRAME_W-1:0] frame);
    return limit_valid && frame_after(frame, limit_frame);
  endfunction

  // A vector held back by the limit reads it from registers alone
  // Such a vector was taken at least a cycle after the first inputs, when the limit no longer
  // needs their compare.
  function automatic logic beyond_held(input logic [FRAME_W-1:0] frame);
    return first_seen && frame_after(frame, limit_held);
  endfunction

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
      vector_beyond_q <= 1'b0;
    end else begin
      accept_latest_q <= accept_latest;
      vector_q <= vector_accept;
      vector_frame_q <= vector_frame;
      vector_beyond_q <= beyond(vector_frame);
    end
  end

  // Hold a vector beyond the limit
  // The vector table takes the vector at once. Only its move of the newest position waits,
  // and the attitude port takes no other vector meanwhile.
  assign vector_wait = (vector_accept && beyond(vector_frame)) || (pending_valid && beyond_held(pending_frame));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_frame <= '0;
    end else begin
      pending_valid <= vector_wait;
      if (vector_accept) begin
        pending_frame <= vector_frame;
      end
    end
  end

  assign pending_beyond = pending_valid && beyond_held(pending_frame);

  // Hold every port next cycle while any port holds an input beyond the limit
  // An input offered meanwhile may lie up to three frames after the held one, six beyond the
  // limit, where its tag reads as before it. Only an input offered before the hold and known to
  // lie within the limit is still taken, so that no lane waits on itself.
  assign hold_inputs = vector_wait || (|lane_hold_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_wait_seen <= 1'b0;
      vector_clear_held <= 1'b0;
    end else begin
      vector_wait_seen <= hold_inputs;
      vector_clear_held <= vector_offer && !vector_accept && vector_clear_now;
    end
  end

  assign vector_clear_now = !vector_wait_seen || vector_clear_held;
  assign attitude_open = !vector_wait
                      && (!hold_inputs || (vector_offer && !vector_accept && vector_clear_now && !beyond(vector_frame)));

  assign apply_vector = (vector_q && !vector_beyond_q) || (pending_valid && !pending_beyond);
  assign apply_frame = pending_valid ? pending_frame : vector_frame_q;

  // Move to the end of a limit frame while a lane or the vector waits
  // A waiting event or vector of a later frame means that every lane has left the frames
  // before it, less the rows that a lane may trail by. A lane parks by its own copy of the
  // limit, a cycle late, and its flag is registered here, so its event only vouches for the end
  // of the limit frame of two cycles before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_previous <= '0;
      limit_older <= '0;
      lane_parked_q <= '0;
    end else begin
      limit_previous <= limit_frame;
      limit_older <= limit_previous;
      lane_parked_q <= lane_parked;
    end
  end

  assign held = pending_beyond || (|lane_parked_q);
  assign held_target = '{valid: held, frame: pending_beyond ? limit_held : limit_older, row: ROW_W'(ROWS_PER_FRAME - 1)};

  // Take the latest of the events, the vector's (f, 0), the held target and the newest position
  // Every one of them lies within three frames of the others, which the compare reads
  // correctly.
  assign vector_target = '{valid: apply_vector, frame: apply_frame, row: '0};
  assign move_first = later(accept_latest_q, vector_target);
  assign move_second = later(held_target, newest);
  assign newest_next = later(move_first, move_second);
  assign newest_move = accept_latest_q.valid || apply_vector || held;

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
    .enable (apply_vector), .d ({1'b1, apply_frame}), .q ({floor_valid, floor_frame})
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

  // Take the oldest open frame of the lanes that hold a position
  always_comb begin
    open_valid = 1'b0;
    open_earliest = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_pos[lane].valid && (!open_valid || frame_after(open_earliest, open_frame[lane]))) begin
        open_valid = 1'b1;
        open_earliest = open_frame[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid_q <= 1'b0;
      open_earliest_q <= '0;
    end else begin
      open_valid_q <= open_valid;
      open_earliest_q <= open_earliest;
    end
  end

  // Note the lanes' handshakes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= '0;
    end else begin
      taken_q <= input_valid & input_ready;
    end
  end

  // Take the latest frame of the first inputs after a reset
  // The newest position takes these inputs only two to four cycles later, and an input taken
  // meanwhile must already meet the limit. The first inputs lie within three frames of each
  // other, so each one's frame is compared with all the others side by side.
  always_comb begin
    logic [LANES:0]              candidate_valid;
    logic [LANES:0][FRAME_W-1:0] candidate_frame;
    logic                        latest;
    candidate_valid = {vector_q, taken_q};
    candidate_frame = {vector_frame_q, input_frame_q};
    first_frame = '0;
    for (int candidate = 0; candidate <= LANES; candidate++) begin
      latest = candidate_valid[candidate];
      for (int other = 0; other <= LANES; other++) begin
        if (other != candidate && candidate_valid[other] && frame_after(candidate_frame[other], candidate_frame[candidate])) begin
          latest = 1'b0;
        end
      end
      first_frame = first_frame | (latest ? candidate_frame[candidate] : '0);
    end
  end

  assign first_now = !first_seen && (|taken_q || vector_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_seen <= 1'b0;
      first_frame_q <= '0;
    end else if (first_now) begin
      first_seen <= 1'b1;
      first_frame_q <= first_frame;
    end
  end

  // Limit the newest position to two frames after the oldest open frame
  // Everything still compared then lies between the frame before the oldest open frame and
  // the limit, three frames apart at most, which the modulo compare reads correctly. From the
  // cycle after the first inputs, the limit is their latest frame, which the newest position
  // reaches and does not pass. Eight cycles after the first position, when the open frames
  // have come through their registers, the limit is the register, which has taken at least
  // that frame, and it never falls.
  assign limit_raw = open_earliest_q + FRAME_W'(2);
  assign limit_new = (open_valid_q && ((limit_raw - newest.frame) <= FRAME_W'(2))) ? limit_raw : newest.frame;
  assign settled = settle_count == 3'd7;
  assign limit_held = settled ? limit_reg : first_frame_q;
  assign limit_frame = first_seen ? limit_held : first_frame;
  assign limit_valid = first_seen || first_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      limit_reg <= '0;
    end else begin
      if (newest.valid && !settled) begin
        settle_count <= settle_count + 1'b1;
      end
      if (!settled || frame_after(limit_new, limit_reg)) begin
        limit_reg <= limit_new;
      end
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

  // An event beyond the limit bounds its lane at the end of the limit frame.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      input_beyond[lane] = beyond(input_frame[lane]);
    end
  end

  // Bound a lane by an event offered during a hold two rows before the end of the previous limit
  // The interface puts such an event no more than two rows before the held input, which lies
  // beyond the limit of the cycle before, or after the held vector. Its tag alone may read four or
  // more frames wrong.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!input_clear[lane]) begin
        input_frame_q[lane] <= limit_previous;
        input_row_q[lane] <= ROW_W'(ROWS_PER_FRAME - 2);
      end else if (input_beyond[lane]) begin
        input_frame_q[lane] <= limit_frame;
        input_row_q[lane] <= ROW_W'(ROWS_PER_FRAME - 1);
      end else begin
        input_frame_q[lane] <= input_frame[lane];
        input_row_q[lane] <= input_row[lane];
      end
    end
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

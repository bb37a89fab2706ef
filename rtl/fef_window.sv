// Coherency window of one lane

module fef_window
  import fef_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // insertions
  input  logic                              live_valid,
  input  logic [REC_W-1:0]                  live_rec,
  input  logic                              a_valid,
  input  logic [REC_W-1:0]                  a_rec,
  output logic                              a_take,
  input  logic                              b_valid,
  input  logic [REC_W-1:0]                  b_rec,
  output logic                              b_take,

  // refused copies
  input  logic                              refuse_ok,
  output logic                              a_refused,
  output logic                              refuse_valid,
  output logic [FRAME_W-1:0]                refuse_frame,
  output logic [ROW_W-1:0]                  refuse_row,

  // eviction
  input  pos_t                              evict_limit,

  // head candidate, the oldest one not yet taken to judging
  output logic                              next_valid,
  output logic [FRAME_W-1:0]                next_frame,
  output logic [ROW_W-1:0]                  next_row,
  output logic [COL_W-1:0]                  next_col,
  output logic [AMP_W-1:0]                  next_amp,
  output logic                              next_no_vector,
  input  logic                              next_take,
  output logic                              waiting,

  // entries for the compare arrays
  output logic [DEPTH-1:0]                  entry_valid,
  output logic [DEPTH-1:0]                  entry_candidate,
  output logic [DEPTH-1:0][FRAME_W-1:0]     entry_frame,
  output logic [DEPTH-1:0][ROW_W-1:0]       entry_row,
  output logic [DEPTH-1:0][COL_W-1:0]       entry_col
);

  typedef struct packed {
    logic [FRAME_W-1:0] frame;
    logic [ROW_W-1:0]   row;
    logic [COL_W-1:0]   col;
    logic [AMP_W-1:0]   amp;
    logic               candidate;
    logic               no_vector;
  } entry_t;

  typedef struct packed {
    logic [FRAME_W-1:0] frame;
    logic [ROW_W-1:0]   row;
    logic [COL_W-1:0]   col;
    logic [AMP_W-1:0]   amp;
    logic               no_vector;
  } head_t;

  // Kogge-Stone prefix OR, bit k is the OR of bits 0 to k
  function automatic logic [DEPTH-1:0] prefix_or(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] result;
    result = bits;
    for (int span = 1; span < DEPTH; span = span * 2)
      result = result | (result << span);
    return result;
  endfunction

  // two or more bits set, as a tree of pairs
  function automatic logic two_or_more(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] one;
    logic [DEPTH-1:0] two;
    one = bits;
    two = '0;
    for (int span = 1; span < DEPTH; span = span * 2) begin
      for (int k = 0; k + span < DEPTH; k = k + 2 * span) begin
        two[k] = two[k] | two[k+span] | (one[k] & one[k+span]);
        one[k] = one[k] | one[k+span];
      end
    end
    return two[0];
  endfunction

  // entry state
  entry_t           entry_q [DEPTH];
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] evictable_q;
  logic [DEPTH-1:0] judged_q;
  logic [DEPTH-1:0] chosen_q;
  logic             evict_any_q;

  // insertion request
  logic             request;
  logic             room;
  entry_t           new_entry;
  logic [REC_W-1:0] new_rec;
  logic             refuse_by_b;

  // shift and insert masks
  logic [DEPTH:0]   free_at;
  logic [DEPTH:0]   write_at;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] take_new;
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_clk;
  entry_t           entry_d [DEPTH];

  // eviction compare of the cycle before
  logic [DEPTH-1:0] beyond_q;
  logic [DEPTH:0]   beyond_up;
  logic [DEPTH-1:0] moved_q;
  logic [DEPTH-1:0] beyond;

  // flag updates
  logic [DEPTH-1:0] evictable_now;
  logic [DEPTH-1:0] judged_now;
  logic [DEPTH-1:0] chosen_now;
  logic [DEPTH:0]   valid_up;
  logic [DEPTH:0]   evictable_up;
  logic [DEPTH:0]   judged_up;
  logic [DEPTH:0]   chosen_up;

  // candidate search and head
  logic [DEPTH-1:0] pending;
  logic [DEPTH-1:0] search;
  logic [DEPTH-1:0] first_pending;
  logic             chosen_any;
  logic             head_load;
  logic             head_clk;
  head_t            chosen_entry;
  head_t            head;

  // arbitrate the insertion slot
  // Replay B takes every cycle that A leaves, also while A waits at a full window for the
  // candidate output. B is then refused, which frees its queue entry, and it can never be
  // held back behind A.
  assign request = live_valid | a_valid | b_valid;
  assign room = ~valid_q[DEPTH-1] | evict_any_q;
  assign a_take = a_valid & ~live_valid & (room | refuse_ok);
  assign b_take = b_valid & ~live_valid & ~a_take;
  assign a_refused = a_take & ~room;

  // select the copy
  always_comb begin
    new_rec = b_rec;
    new_entry.frame = b_rec[REC_FRAME_LSB +: FRAME_W] + 1'b1;
    new_entry.candidate = 1'b0;
    if (live_valid) begin
      new_rec = live_rec;
      new_entry.frame = live_rec[REC_FRAME_LSB +: FRAME_W] - 1'b1;
    end else if (a_valid) begin
      new_rec = a_rec;
      new_entry.frame = a_rec[REC_FRAME_LSB +: FRAME_W];
      new_entry.candidate = 1'b1;
    end
    new_entry.row = new_rec[REC_ROW_LSB +: ROW_W];
    new_entry.col = new_rec[REC_COL_LSB +: COL_W];
    new_entry.amp = new_rec[REC_AMP_LSB +: AMP_W];
    new_entry.no_vector = new_rec[REC_NOVEC_BIT];
  end

  // report a refused copy
  // With the window full, A is refused only when the candidate output can take it, and B
  // otherwise, so the refused copy is chosen without the room test.
  assign refuse_valid = ~room & (live_valid | a_refused | b_take);
  assign refuse_by_b = ~live_valid & ~(a_valid & refuse_ok);
  assign refuse_frame = refuse_by_b ? b_rec[REC_FRAME_LSB +: FRAME_W] : new_rec[REC_FRAME_LSB +: FRAME_W];
  assign refuse_row = refuse_by_b ? b_rec[REC_ROW_LSB +: ROW_W] : new_rec[REC_ROW_LSB +: ROW_W];

  // The valid entries form a run from slot 0. The new entry is written into the first free
  // slot, slot DEPTH standing for a full window, and then moves down with the entries above
  // the evicted one. So the eviction decides only the shift, the insertion slot comes
  // straight from the registered valid bits, and a full window without an evictable entry
  // writes nothing.
  assign free_at = {valid_q, 1'b1} & ~{1'b0, valid_q};
  assign write_at = request ? free_at : '0;

  // entries at and above the lowest evictable one move down
  assign shift = prefix_or(evictable_q);
  assign take_new = ~shift | write_at[DEPTH:1];
  assign entry_enable = shift | write_at[DEPTH-1:0];

  // move or insert
  always_comb begin
    for (int k = 0; k < DEPTH - 1; k++)
      entry_d[k] = take_new[k] ? new_entry : entry_q[k+1];
    entry_d[DEPTH-1] = new_entry;
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    fef_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    entry_t stored;

    always_ff @(posedge entry_clk[k])
      stored <= entry_d[k];

    assign entry_q[k] = stored;
  end

  // Compare every entry with the eviction limit a cycle ahead
  // The result stays in its slot, and the next cycle takes it from the slot above where the
  // entries have moved down. The limit's broadcast and the row compare so get a cycle of
  // their own. A free slot compares false, so a new entry starts unmarked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beyond_q <= '0;
      moved_q <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++)
        beyond_q[k] <= valid_q[k] & pos_after(evict_limit.frame, evict_limit.row, entry_q[k].frame, entry_q[k].row);
      moved_q <= shift;
    end
  end

  assign beyond_up = {1'b0, beyond_q};
  always_comb begin
    for (int k = 0; k < DEPTH; k++)
      beyond[k] = moved_q[k] ? beyond_up[k+1] : beyond_q[k];
  end

  // Update the flags. Each result is stored and moves with its entry.
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      evictable_now[k] = valid_q[k] & (evictable_q[k] | beyond[k]);
      judged_now[k] = valid_q[k] & (judged_q[k] | (head_load & chosen_q[k]));
    end
  end
  assign valid_up = {1'b0, valid_q} | write_at;
  assign evictable_up = {1'b0, evictable_now};
  assign judged_up = {1'b0, judged_now};
  assign chosen_up = {1'b0, chosen_now};

  // Flags of a free slot are zero, so a new entry starts with them cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      evictable_q <= '0;
      judged_q <= '0;
      chosen_q <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (shift[k]) begin
          valid_q[k] <= valid_up[k+1];
          evictable_q[k] <= evictable_up[k+1];
          judged_q[k] <= judged_up[k+1];
          chosen_q[k] <= chosen_up[k+1];
        end else begin
          valid_q[k] <= valid_up[k];
          evictable_q[k] <= evictable_now[k];
          judged_q[k] <= judged_now[k];
          chosen_q[k] <= chosen_now[k];
        end
      end
    end
  end

  // Track whether an evictable entry stays after this cycle's eviction
  // The shift takes out one evictable entry whenever there is one, so the room test of the
  // next cycle reads a register and not an OR over every slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evict_any_q <= 1'b0;
    end else begin
      evict_any_q <= evict_any_q ? two_or_more(evictable_now) : |evictable_now;
    end
  end

  // Choose the oldest unjudged candidate a cycle before it becomes the head
  // The chosen flag moves with its entry. The entry becomes judged when it is loaded into
  // the head, and the search of that cycle already passes over it.
  always_comb begin
    for (int k = 0; k < DEPTH; k++)
      pending[k] = valid_q[k] & entry_q[k].candidate & ~judged_q[k];
  end
  assign chosen_any = |chosen_q;
  assign head_load = chosen_any & (~next_valid | next_take);
  assign search = pending & ~chosen_q;
  assign first_pending = search & ~(prefix_or(search) << 1);
  assign chosen_now = (head_load | ~chosen_any) ? first_pending : chosen_q;
  assign waiting = |pending;

  // load the head
  always_comb begin
    chosen_entry = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (chosen_q[k]) begin
        chosen_entry.frame = chosen_entry.frame | entry_q[k].frame;
        chosen_entry.row = chosen_entry.row | entry_q[k].row;
        chosen_entry.col = chosen_entry.col | entry_q[k].col;
        chosen_entry.amp = chosen_entry.amp | entry_q[k].amp;
        chosen_entry.no_vector = chosen_entry.no_vector | entry_q[k].no_vector;
      end
    end
  end

  fef_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk)
    head <= chosen_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else
      next_valid <= head_load | (next_valid & ~next_take);
  end

  assign next_frame = head.frame;
  assign next_row = head.row;
  assign next_col = head.col;
  assign next_amp = head.amp;
  assign next_no_vector = head.no_vector;

  // entries out
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_candidate[k] = entry_q[k].candidate;
      entry_frame[k] = entry_q[k].frame;
      entry_row[k] = entry_q[k].row;
      entry_col[k] = entry_q[k].col;
    end
  end
  assign entry_valid = valid_q;

endmodule

// Candidate judging of one lane

module fef_judge
  import fef_pkg::*;
#(
  parameter int         LANE = 0,
  parameter logic [2:0] PRESENT = 3'b111
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [COUNT_W-1:0]                 neighbour_min,

  // head candidate of the own window
  input  logic                               next_valid,
  input  logic [FRAME_W-1:0]                 next_frame,
  input  logic [ROW_W-1:0]                   next_row,
  input  logic [COL_W-1:0]                   next_col,
  input  logic [AMP_W-1:0]                   next_amp,
  input  logic                               next_no_vector,
  output logic                               next_take,
  input  logic                               waiting,

  // release limit of lanes i-1 to i+1
  input  pos_t                               release_limit,

  // own replay A, registered
  input  pos_t                               a_prog,

  // compare arrays
  output logic                               receive_enable,
  output logic                               match_enable,
  output logic                               count_enable,
  output logic [FRAME_W-1:0]                 cand_frame,
  output logic [ROW_W-1:0]                   cand_row,
  output logic [COL_W-1:0]                   cand_col,
  input  logic [2:0][COUNT_W-1:0]            counts,

  // refusal ranges of lanes i-1, i and i+1
  input  logic [2:0][7:0]                    range_valid,
  input  logic [2:0][7:0][ROW_W-1:0]         range_first,
  input  logic [2:0][7:0][ROW_W-1:0]         range_last,

  // copy A refused by the window
  output logic                               refuse_ok,
  input  logic                               a_refused,
  input  logic [REC_LANE_LSB-1:0]            a_rec,

  // released candidates
  output logic                               cand_valid,
  output logic [REC_W-1:0]                   cand_rec,
  input  logic                               cand_ready,

  // judged frontier
  output pos_t                               frontier,

  // counter pulses
  output logic                               count_incoherent,
  output logic                               count_coherent,
  output logic                               count_window_full,
  output logic                               count_no_vector,
  output logic                               count_refused
);

  typedef struct packed {
    logic [FRAME_W-1:0] frame;
    logic [ROW_W-1:0]   row;
    logic [COL_W-1:0]   col;
    logic [AMP_W-1:0]   amp;
    logic               no_vector;
  } cand_t;

  // pipeline control
  logic advance;
  logic released;
  logic launch;

  // stages
  cand_t head;
  logic  s1_valid;
  cand_t s1;
  logic  s2_valid;
  cand_t s2;
  logic  s3_valid;
  cand_t s3;
  logic  s4_valid;
  cand_t s4;
  logic  s5_valid;
  cand_t s5;
  logic [ROW_W:0] row_low;
  logic [ROW_W:0] row_high;
  logic  refused_near;
  logic  s4_refused;
  logic  s5_refused;

  // outcome
  logic [COUNT_W-1:0]      total;
  logic [COUNT_W-1:0]      total_q;
  logic                    coherent;
  logic                    pass;
  logic [2:0]              cause;

  // output record and its skid register
  logic                    decided;
  logic                    push;
  logic                    pop;
  logic                    out_enable;
  logic                    skid_enable;
  logic                    skid_valid;
  logic [COUNT_W-1:0]      out_count_d;
  logic [1:0]              out_cause_d;
  logic [REC_LANE_LSB-1:0] out_fields_d;
  logic [COUNT_W-1:0]      out_count_q;
  logic [1:0]              out_cause_q;
  logic [REC_LANE_LSB-1:0] out_fields_q;
  logic [COUNT_W-1:0]      skid_count_q;
  logic [1:0]              skid_cause_q;
  logic [REC_LANE_LSB-1:0] skid_fields_q;

  // gated clocks
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;
  logic s4_clk;
  logic s5_clk;
  logic out_clk;
  logic skid_clk;
  logic advance_clk;

  // The whole pipeline holds while the skid register is full, so the compare arrays and the
  // carried candidate fields stay aligned. The skid register keeps cand_ready out of the
  // pipeline enables, which reach the arrays in the adjacent lanes.
  assign advance = ~skid_valid;

  // The head register stands in the window.
  assign head.frame = next_frame;
  assign head.row = next_row;
  assign head.col = next_col;
  assign head.amp = next_amp;
  assign head.no_vector = next_no_vector;

  // release condition
  assign released = pos_after(release_limit.frame, release_limit.row, head.frame, head.row);

  // launch, which frees the head
  assign launch = next_valid & released & advance;
  assign next_take = launch;

  // stage 1, broadcast to the compare arrays
  fef_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk)
    s1 <= head;

  assign cand_frame = s1.frame;
  assign cand_row = s1.row;
  assign cand_col = s1.col;
  assign receive_enable = advance & s1_valid;

  // stage 2, candidate registered in the arrays
  fef_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (receive_enable),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk)
    s2 <= s1;

  assign match_enable = advance & s2_valid;

  // stage 3, match bits in the arrays
  // The row span of the refusal check is formed here, a cycle ahead of its compare.
  fef_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (match_enable),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3 <= s2;
    row_low <= {1'b0, s2.row} - (ROW_W+1)'(2);
    row_high <= {1'b0, s2.row} + (ROW_W+1)'(2);
  end

  assign count_enable = advance & s3_valid;

  // stage 4, counts in the arrays
  fef_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4 <= s3;
    s4_refused <= refused_near;
  end

  // stage 5, the three counts added
  fef_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (advance & s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5 <= s4;
    s5_refused <= s4_refused;
    total_q <= total;
  end

  // stage valids
  fef_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s1_valid <= launch;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  // add the three counts
  assign total = counts[0] + counts[1] + counts[2];
  assign coherent = total_q >= neighbour_min;

  // Check the refusal ranges in stage 3. Every refusal that the candidate needs has reached
  // its range at least one cycle earlier. Each range is compared before the frame selects
  // it, which keeps the tag multiplexer out of the compare.
  always_comb begin
    logic [2:0][7:0] near;
    for (int j = 0; j < 3; j++) begin
      for (int tag = 0; tag < 8; tag++) begin
        near[j][tag] = PRESENT[j] && range_valid[j][tag] &&
                       {1'b0, range_first[j][tag]} <= row_high &&
                       signed'({1'b0, range_last[j][tag]}) >= signed'(row_low);
      end
    end
    refused_near = 1'b0;
    for (int j = 0; j < 3; j++) begin
      for (int step = -1; step <= 1; step++)
        refused_near |= near[j][s3.frame + FRAME_W'(step)];
    end
  end

  // outcome
  always_comb begin
    pass = 1'b1;
    cause = CAUSE_COHERENT;
    if (s5.no_vector)
      cause = CAUSE_NO_VECTOR;
    else if (coherent)
      cause = CAUSE_COHERENT;
    else if (s5_refused)
      cause = CAUSE_REFUSED;
    else
      pass = 1'b0;
  end

  // output record
  assign refuse_ok = advance & ~s5_valid;
  assign decided = advance & (s5_valid | a_refused);
  assign push = advance & ((s5_valid & pass) | a_refused);
  assign pop = cand_valid & cand_ready;

  always_comb begin
    out_count_d = '0;
    if (s5_valid) begin
      out_fields_d = {s5.amp, s5.col, s5.row, s5.frame};
      out_cause_d = {cause[2], cause[0]};
      if (!s5.no_vector)
        out_count_d = total_q;
    end else begin
      out_fields_d = a_rec;
      out_cause_d = {CAUSE_WINDOW_FULL[2], CAUSE_WINDOW_FULL[0]};
    end
  end

  // The record registers load for a dropped candidate too, which keeps the count out of the
  // clock gate enables.
  assign out_enable = (~cand_valid | pop) & (skid_valid | decided);
  assign skid_enable = decided & cand_valid & ~pop;

  fef_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_count_q <= skid_count_q;
      out_cause_q <= skid_cause_q;
      out_fields_q <= skid_fields_q;
    end else begin
      out_count_q <= out_count_d;
      out_cause_q <= out_cause_d;
      out_fields_q <= out_fields_d;
    end
  end

  fef_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_count_q <= out_count_d;
    skid_cause_q <= out_cause_d;
    skid_fields_q <= out_fields_d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      cand_valid <= (cand_valid & ~pop) | skid_valid | push;
      skid_valid <= ~pop & (skid_valid | (push & cand_valid));
    end
  end

  // The lane number and the reserved bits are constant, and so is bit 1 of every cause that
  // the matcher gives, so none of them is registered.
  assign cand_rec = {(REC_W-OUT_COUNT_LSB-COUNT_W)'(0), out_count_q, out_cause_q[1], 1'b0,
                     out_cause_q[0], 2'(LANE), out_fields_q};

  // counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_incoherent <= 1'b0;
      count_coherent <= 1'b0;
      count_window_full <= 1'b0;
      count_no_vector <= 1'b0;
      count_refused <= 1'b0;
    end else begin
      count_incoherent <= advance & s5_valid & ~pass;
      count_coherent <= advance & s5_valid & pass & (cause == CAUSE_COHERENT);
      count_window_full <= advance & a_refused;
      count_no_vector <= advance & s5_valid & (cause == CAUSE_NO_VECTOR);
      count_refused <= advance & s5_valid & (cause == CAUSE_REFUSED);
    end
  end

  // Track the oldest undecided candidate. A candidate stays undecided until it has left
  // stage 5, so no entry that it needs can be evicted while it is compared. Evictable marks
  // are never taken back, so the frontier must not run ahead even for one cycle. While
  // candidates wait in the window behind an empty head, the frontier holds, because the A
  // progress may already lie beyond them. Candidates arrive in raster order, so a held
  // frontier lies at or before every one of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frontier <= '0;
    end else if (s5_valid) begin
      frontier.frame <= s5.frame;
      frontier.row <= s5.row;
    end else if (s4_valid) begin
      frontier.frame <= s4.frame;
      frontier.row <= s4.row;
    end else if (s3_valid) begin
      frontier.frame <= s3.frame;
      frontier.row <= s3.row;
    end else if (s2_valid) begin
      frontier.frame <= s2.frame;
      frontier.row <= s2.row;
    end else if (s1_valid) begin
      frontier.frame <= s1.frame;
      frontier.row <= s1.row;
    end else if (next_valid) begin
      frontier.frame <= head.frame;
      frontier.row <= head.row;
    end else if (!waiting) begin
      frontier <= a_prog;
    end
  end

endmodule

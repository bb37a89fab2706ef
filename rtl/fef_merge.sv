// Output merge

module fef_merge
  import fef_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // direct passes
  input  logic [LANES-1:0]            direct_valid,
  input  logic [LANES-1:0][REC_W-1:0] direct_rec,
  output logic [LANES-1:0]            direct_ready,

  // judged and refused candidates
  input  logic [LANES-1:0]            cand_valid,
  input  logic [LANES-1:0][REC_W-1:0] cand_rec,
  output logic [LANES-1:0]            cand_ready,

  // output buffer
  input  logic                        space,
  output logic                        write_valid,
  output logic [REC_W-1:0]            write_rec
);

  localparam int LANE_W = $clog2(LANES);
  localparam int USED_W = OUT_COUNT_LSB + COUNT_W;

  logic [LANES-1:0]             direct_head_valid;
  logic [LANES-1:0]             direct_head_last;
  logic [LANES-1:0][USED_W-1:0] direct_head;
  logic [LANES-1:0]             cand_head_valid;
  logic [LANES-1:0]             cand_head_last;
  logic [LANES-1:0][USED_W-1:0] cand_head;
  logic [LANES-1:0]             direct_request;
  logic [LANES-1:0]             cand_request;
  logic [LANE_W-1:0]            direct_last;
  logic [LANE_W-1:0]            cand_last;
  logic [LANES-1:0]             direct_grant;
  logic [LANES-1:0]             cand_grant;
  logic [LANES-1:0]             direct_taken;
  logic [LANES-1:0]             cand_taken;
  logic                         any_taken;
  logic [USED_W-1:0]            taken_rec;
  logic [USED_W-1:0]            write_used;

  // Grant the first requester after the last one served
  function automatic logic [LANES-1:0] round_robin(input logic [LANES-1:0] request, input logic [LANE_W-1:0] last);
    logic [LANES-1:0] grant;
    logic [LANE_W-1:0] lane;
    grant = '0;
    for (int step = LANES; step >= 1; step--) begin
      lane = last + LANE_W'(step);
      if (request[lane]) begin
        grant = '0;
        grant[lane] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [LANE_W-1:0] lane_of(input logic [LANES-1:0] grant);
    logic [LANE_W-1:0] lane;
    lane = '0;
    for (int index = 0; index < LANES; index++) begin
      if (grant[index]) begin
        lane = LANE_W'(index);
      end
    end
    return lane;
  endfunction

  // Take every source into a buffer of its own
  // The sources sit in the lane and matcher regions, so each handshake ends in a ready from a
  // flop here instead of running through the arbitration and back.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_input
    fef_merge_input u_direct (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (direct_valid[lane]),
      .in_ready   (direct_ready[lane]),
      .in_rec     (direct_rec[lane][USED_W-1:0]),
      .head_valid (direct_head_valid[lane]),
      .head_last  (direct_head_last[lane]),
      .head_rec   (direct_head[lane]),
      .take       (direct_taken[lane])
    );

    fef_merge_input u_cand (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (cand_valid[lane]),
      .in_ready   (cand_ready[lane]),
      .in_rec     (cand_rec[lane][USED_W-1:0]),
      .head_valid (cand_head_valid[lane]),
      .head_last  (cand_head_last[lane]),
      .head_rec   (cand_head[lane]),
      .take       (cand_taken[lane])
    );
  end

  // The reserved bits above the count are zero in every record.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][REC_W-USED_W-1:0] unused_reserved;
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      unused_reserved[lane] = direct_rec[lane][REC_W-1:USED_W] | cand_rec[lane][REC_W-1:USED_W];
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // Grant in one cycle and take the record in the next
  // The buffers stand beside their sources, so the grant is registered before it selects
  // the record. A source whose last record is being taken asks again only once it holds
  // another.
  assign direct_request = direct_head_valid & ~(direct_taken & direct_head_last);
  assign cand_request = cand_head_valid & ~(cand_taken & cand_head_last);

  // Serve direct passes first, so that lanes with a full queue share keep moving
  assign direct_grant = (space && (direct_request != '0)) ? round_robin(direct_request, direct_last) : '0;
  assign cand_grant = (space && (direct_request == '0)) ? round_robin(cand_request, cand_last) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_taken <= '0;
      cand_taken <= '0;
      direct_last <= LANE_W'(LANES - 1);
      cand_last <= LANE_W'(LANES - 1);
    end else begin
      direct_taken <= direct_grant;
      cand_taken <= cand_grant;
      if (direct_grant != '0) begin
        direct_last <= lane_of(direct_grant);
      end
      if (cand_grant != '0) begin
        cand_last <= lane_of(cand_grant);
      end
    end
  end

  // Select the taken record
  assign any_taken = (direct_taken != '0) || (cand_taken != '0);
  always_comb begin
    taken_rec = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      taken_rec = taken_rec | (direct_taken[lane] ? direct_head[lane] : '0);
      taken_rec = taken_rec | (cand_taken[lane] ? cand_head[lane] : '0);
    end
  end

  // Register the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= any_taken;
    end
  end

  fef_register_bank #(.WIDTH(USED_W)) u_write (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (any_taken), .d (taken_rec), .q (write_used)
  );

  assign write_rec = REC_W'(write_used);

endmodule

// Frame-delay queue

module fef_frame_queue
  import fef_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // lane position
  input  logic [FRAME_W-1:0] pos_frame,
  input  logic [ROW_W-1:0]   pos_row,

  // write from the commit stage
  input  logic               write_valid,
  input  logic [REC_W-1:0]   write_rec,

  // refusal check for the record that enters the commit stage
  input  logic [FRAME_W-1:0] check_frame,
  output logic               check_refuse,

  // replay A
  output logic               a_valid,
  output logic [REC_W-1:0]   a_rec,
  input  logic               a_take,
  output logic [FRAME_W-1:0] a_prog_frame,
  output logic [ROW_W-1:0]   a_prog_row,

  // replay B
  output logic               b_valid,
  output logic [REC_W-1:0]   b_rec,
  input  logic               b_take,
  output logic [FRAME_W-1:0] b_prog_frame,
  output logic [ROW_W-1:0]   b_prog_row
);

  localparam int PTR_W = QUEUE_ADDR_W + 1;
  localparam int STORED_W = REC_NOVEC_BIT + 1;
  localparam int SHARE_W = $clog2(FRAME_SHARE + 1);

  logic [PTR_W-1:0]        write_ptr;
  logic [PTR_W-1:0]        a_ptr;
  logic [PTR_W-1:0]        b_ptr;
  logic [PTR_W-1:0]        used;
  logic                    a_read;
  logic                    b_read;
  logic                    port_select;
  logic [QUEUE_ADDR_W-1:0] port_addr;
  logic [1:0]              a_held;
  logic [1:0]              b_held;
  logic [1:0]              a_count;
  logic [1:0]              b_count;
  logic                    a_in_flight;
  logic                    b_in_flight;

  // read pipeline
  logic                    issue_valid;
  logic                    issue_is_b;
  logic                    capture_valid;
  logic                    capture_is_b;
  logic [STORED_W-1:0]     capture_rec;
  logic [31:0]             dout_lo;
  logic [31:0]             dout_hi;

  // lane position two rows further on
  pos_t                    ahead;

  // frame share
  logic                    share_valid;
  logic [FRAME_W-1:0]      share_frame;
  logic [SHARE_W-1:0]      share_count;
  logic                    share_valid_next;
  logic [FRAME_W-1:0]      share_frame_next;
  logic [SHARE_W-1:0]      share_count_next;
  logic                    share_left;
  logic [FRAME_W-1:0]      write_frame;

  // Arbitrate the port
  // Writes go first. Replay A reads in the free cycles and replay B in those that A leaves,
  // and B never reads an entry that A has not read.
  assign a_read = !write_valid && (a_ptr != write_ptr) && (a_held < 2'd2);
  assign b_read = !write_valid && !a_read && (b_ptr != a_ptr) && (b_held < 2'd2);
  assign port_select = write_valid || a_read || b_read;

  always_comb begin
    if (write_valid) begin
      port_addr = write_ptr[QUEUE_ADDR_W-1:0];
    end else if (a_read) begin
      port_addr = a_ptr[QUEUE_ADDR_W-1:0];
    end else begin
      port_addr = b_ptr[QUEUE_ADDR_W-1:0];
    end
  end

  // Both macros on port 0 as one 512 x 64 memory
  // Port 1 stays deselected, because its pins face away from the logic. Its data output is
  // left open, and only the record's used bits of the upper macro are captured.
  /* verilator lint_off PINCONNECTEMPTY */
  fef_sram_512x32 u_sram_lo (
    .clk    (clk),
    .csb0   (!port_select),
    .web0   (!write_valid),
    .wmask0 (4'b1111),
    .addr0  (port_addr),
    .din0   (write_rec[31:0]),
    .dout0  (dout_lo),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  ()
  );

  fef_sram_512x32 u_sram_hi (
    .clk    (clk),
    .csb0   (!port_select),
    .web0   (!write_valid),
    .wmask0 (4'b1111),
    .addr0  (port_addr),
    .din0   (write_rec[63:32]),
    .dout0  (dout_hi),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:STORED_W-32] unused_dout;
  assign unused_dout = dout_hi[31:STORED_W-32];
  /* verilator lint_on UNUSEDSIGNAL */

  // Advance the pointers
  fef_register_bank #(.WIDTH(PTR_W), .USE_RESET(1'b1)) u_write_ptr (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (write_valid), .d (write_ptr + 1'b1), .q (write_ptr)
  );

  fef_register_bank #(.WIDTH(PTR_W), .USE_RESET(1'b1)) u_a_ptr (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (a_read), .d (a_ptr + 1'b1), .q (a_ptr)
  );

  fef_register_bank #(.WIDTH(PTR_W), .USE_RESET(1'b1)) u_b_ptr (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (b_read), .d (b_ptr + 1'b1), .q (b_ptr)
  );

  // Track reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_is_b <= 1'b0;
      capture_valid <= 1'b0;
      capture_is_b <= 1'b0;
    end else begin
      issue_valid <= a_read || b_read;
      issue_is_b <= b_read;
      capture_valid <= issue_valid;
      capture_is_b <= issue_is_b;
    end
  end

  // Capture read data at the macro
  fef_register_bank #(.WIDTH(STORED_W)) u_capture (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (issue_valid), .d ({dout_hi[STORED_W-33:0], dout_lo}), .q (capture_rec)
  );

  // Hold at most two records of each replay in its buffer or in flight
  assign a_in_flight = (issue_valid && !issue_is_b) || (capture_valid && !capture_is_b);
  assign b_in_flight = (issue_valid && issue_is_b) || (capture_valid && capture_is_b);
  assign a_held = a_count + 2'((issue_valid && !issue_is_b)) + 2'((capture_valid && !capture_is_b));
  assign b_held = b_count + 2'((issue_valid && issue_is_b)) + 2'((capture_valid && capture_is_b));

  // Replay buffers
  // They pace their records against the lane position moved two rows on, which is
  // registered here once for both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
    end else begin
      ahead <= pos_add_rows(pos_frame, pos_row, 2);
    end
  end

  fef_replay_buffer #(
    .FRAMES_LATER (1)
  ) u_replay_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pos_frame   (pos_frame),
    .pos_row     (pos_row),
    .ahead_frame (ahead.frame),
    .ahead_row   (ahead.row),
    .push        (capture_valid && !capture_is_b),
    .push_rec    (capture_rec),
    .drained     ((a_ptr == write_ptr) && !a_in_flight),
    .count       (a_count),
    .offer       (a_valid),
    .offer_rec   (a_rec),
    .take        (a_take),
    .prog_frame  (a_prog_frame),
    .prog_row    (a_prog_row)
  );

  fef_replay_buffer #(
    .FRAMES_LATER (2)
  ) u_replay_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pos_frame   (pos_frame),
    .pos_row     (pos_row),
    .ahead_frame (ahead.frame),
    .ahead_row   (ahead.row),
    .push        (capture_valid && capture_is_b),
    .push_rec    (capture_rec),
    .drained     ((b_ptr == write_ptr) && !b_in_flight),
    .count       (b_count),
    .offer       (b_valid),
    .offer_rec   (b_rec),
    .take        (b_take),
    .prog_frame  (b_prog_frame),
    .prog_row    (b_prog_row)
  );

  // Count the records of the frame being written
  assign write_frame = write_rec[REC_FRAME_LSB +: FRAME_W];

  always_comb begin
    share_valid_next = share_valid;
    share_frame_next = share_frame;
    share_count_next = share_count;
    if (write_valid) begin
      share_valid_next = 1'b1;
      share_frame_next = write_frame;
      if (share_valid && (write_frame == share_frame)) begin
        share_count_next = share_count + 1'b1;
      end else begin
        share_count_next = SHARE_W'(1);
      end
    end
  end

  // Forget the share once the lane has left its frame
  // Frame tags wrap, so a share left standing would refuse records eight frames later.
  assign share_left = pos_after(pos_frame, pos_row, share_frame, ROW_W'(ROWS_PER_FRAME - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      share_valid <= 1'b0;
    end else begin
      share_valid <= share_valid_next && (write_valid || !share_left);
    end
  end

  fef_register_bank #(.WIDTH(FRAME_W + SHARE_W), .USE_RESET(1'b1)) u_share (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (write_valid), .d ({share_frame_next, share_count_next}), .q ({share_frame, share_count})
  );

  // Refuse a record whose frame share is used or that finds no free entry
  // The check sees the state after this cycle's write, and ignores an entry that replay B
  // frees in the same cycle.
  assign used = write_ptr - b_ptr + PTR_W'(write_valid);
  assign check_refuse = (share_valid_next && (share_frame_next == check_frame) && (share_count_next >= SHARE_W'(FRAME_SHARE)))
                     || (used == PTR_W'(QUEUE_DEPTH));

endmodule

// Output buffer

module fef_out_buffer
  import fef_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // from the merge
  input  logic             write_valid,
  input  logic [REC_W-1:0] write_rec,
  output logic             space,

  // filtered stream
  output logic             out_valid,
  input  logic             out_ready,
  output logic [REC_W-1:0] out_data
);

  localparam int PTR_W = QUEUE_ADDR_W + 1;
  localparam int USED_W = OUT_COUNT_LSB + COUNT_W;
  localparam int SPACE_LIMIT = QUEUE_DEPTH - 3;
  localparam int SKID_DEPTH = 4;
  localparam int SKID_COUNT_W = $clog2(SKID_DEPTH + 1);

  logic [PTR_W-1:0]        write_ptr;
  logic [PTR_W-1:0]        read_ptr;
  logic [PTR_W-1:0]        stored;
  logic                    space_next;
  logic                    read_issue;
  logic                    read_valid;
  logic                    capture_valid;
  logic [USED_W-1:0]       capture_rec;
  logic [31:0]             dout_lo;
  logic [31:0]             dout_hi;
  logic [SKID_COUNT_W-1:0] skid_count;
  logic [SKID_COUNT_W-1:0] skid_count_next;
  logic [SKID_COUNT_W-1:0] pending;
  logic                    pop;
  logic [USED_W-1:0]       skid [SKID_DEPTH];

  // Write on port 0 and read on port 1
  // The reserved bits above the count are always zero, so they are not read back.
  /* verilator lint_off PINCONNECTEMPTY */
  fef_sram_512x32 u_sram_lo (
    .clk    (clk),
    .csb0   (!write_valid),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_ptr[QUEUE_ADDR_W-1:0]),
    .din0   (write_rec[31:0]),
    .dout0  (),
    .csb1   (!read_issue),
    .addr1  (read_ptr[QUEUE_ADDR_W-1:0]),
    .dout1  (dout_lo)
  );

  fef_sram_512x32 u_sram_hi (
    .clk    (clk),
    .csb0   (!write_valid),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_ptr[QUEUE_ADDR_W-1:0]),
    .din0   (write_rec[63:32]),
    .dout0  (),
    .csb1   (!read_issue),
    .addr1  (read_ptr[QUEUE_ADDR_W-1:0]),
    .dout1  (dout_hi)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:USED_W-32] unused_dout;
  assign unused_dout = dout_hi[31:USED_W-32];
  /* verilator lint_on UNUSEDSIGNAL */

  // Read ahead while the skid buffer has room for every read in flight
  // An entry is read only in the cycle after its write, so a read never meets a write to
  // the same row.
  assign pending = skid_count + SKID_COUNT_W'(read_valid) + SKID_COUNT_W'(capture_valid);
  assign read_issue = (read_ptr != write_ptr) && (pending < SKID_COUNT_W'(SKID_DEPTH));

  fef_register_bank #(.WIDTH(PTR_W), .USE_RESET(1'b1)) u_write_ptr (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (write_valid), .d (write_ptr + 1'b1), .q (write_ptr)
  );

  fef_register_bank #(.WIDTH(PTR_W), .USE_RESET(1'b1)) u_read_ptr (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (read_issue), .d (read_ptr + 1'b1), .q (read_ptr)
  );

  // Count the stored records
  // The count moves by one at most, so the room test compares the registered count with
  // three constants side by side and lets the change choose.
  fef_register_bank #(.WIDTH(PTR_W), .USE_RESET(1'b1)) u_stored (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (write_valid != read_issue), .d (write_valid ? stored + 1'b1 : stored - 1'b1), .q (stored)
  );

  // Leave room for the write in flight, the record taken by the merge and one more grant
  always_comb begin
    if (write_valid && !read_issue) begin
      space_next = stored <= PTR_W'(SPACE_LIMIT - 1);
    end else if (!write_valid && read_issue) begin
      space_next = stored <= PTR_W'(SPACE_LIMIT + 1);
    end else begin
      space_next = stored <= PTR_W'(SPACE_LIMIT);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space <= 1'b0;
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      space <= space_next;
      read_valid <= read_issue;
      capture_valid <= read_valid;
    end
  end

  // Capture read data at the macro
  fef_register_bank #(.WIDTH(USED_W)) u_capture (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (read_valid), .d ({dout_hi[USED_W-33:0], dout_lo}), .q (capture_rec)
  );

  // Skid buffer, head first
  assign pop = out_valid && out_ready;
  assign skid_count_next = skid_count + SKID_COUNT_W'(capture_valid) - SKID_COUNT_W'(pop);

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic from_next;
    logic from_capture;

    if (entry < SKID_DEPTH - 1) begin : g_inner
      assign from_next = pop && (skid_count > SKID_COUNT_W'(entry + 1));
    end else begin : g_last
      assign from_next = 1'b0;
    end
    assign from_capture = capture_valid && (skid_count - SKID_COUNT_W'(pop) == SKID_COUNT_W'(entry));

    fef_register_bank #(.WIDTH(USED_W)) u_entry (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
      .enable (from_next || from_capture),
      .d (from_next ? skid[(entry + 1) % SKID_DEPTH] : capture_rec),
      .q (skid[entry])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      out_valid <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      out_valid <= skid_count_next != '0;
    end
  end

  assign out_data = REC_W'(skid[0]);

endmodule

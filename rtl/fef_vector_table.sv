// Motion vector table

module fef_vector_table
  import fef_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // attitude port
  input  logic                     att_valid,
  output logic                     att_ready,
  input  logic [FRAME_W-1:0]       att_frame,
  input  logic [MOTION_W-1:0]      att_motion_x,
  input  logic [MOTION_W-1:0]      att_motion_y,
  output logic                     vector_accept,
  input  logic                     attitude_open,

  // table
  input  logic [7:0]               vector_clear,
  output logic [7:0]               vector_valid,
  output logic [7:0][MOTION_W-1:0] vector_x,
  output logic [7:0][MOTION_W-1:0] vector_y
);

  assign vector_accept = att_valid && att_ready;

  // Accept vectors once the core is out of reset, unless the frame limit holds the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      att_ready <= 1'b0;
    end else begin
      att_ready <= attitude_open;
    end
  end

  // One vector per frame tag
  // A vector written in the cycle that its tag is cleared stays valid.
  for (genvar tag = 0; tag < 8; tag++) begin : g_tag
    logic write;

    assign write = vector_accept && (att_frame == FRAME_W'(tag));

    fef_register_bank #(.WIDTH(2 * MOTION_W)) u_vector (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
      .enable (write), .d ({att_motion_y, att_motion_x}), .q ({vector_y[tag], vector_x[tag]})
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        vector_valid[tag] <= 1'b0;
      end else if (write) begin
        vector_valid[tag] <= 1'b1;
      end else if (vector_clear[tag]) begin
        vector_valid[tag] <= 1'b0;
      end
    end
  end

endmodule

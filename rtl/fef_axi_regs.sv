// AXI4-Lite registers and drop counters

module fef_axi_regs
  import fef_pkg::*;
(
  // core domain
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,
  input  logic                               scan_en,

  // AXI domain
  input  logic                               axi_aclk,
  input  logic                               axi_rst_n,
  input  logic                               s_axi_awvalid,
  output logic                               s_axi_awready,
  input  logic [7:0]                         s_axi_awaddr,
  input  logic                               s_axi_wvalid,
  output logic                               s_axi_wready,
  input  logic [31:0]                        s_axi_wdata,
  input  logic [3:0]                         s_axi_wstrb,
  output logic                               s_axi_bvalid,
  input  logic                               s_axi_bready,
  output logic [1:0]                         s_axi_bresp,
  input  logic                               s_axi_arvalid,
  output logic                               s_axi_arready,
  input  logic [7:0]                         s_axi_araddr,
  output logic                               s_axi_rvalid,
  input  logic                               s_axi_rready,
  output logic [31:0]                        s_axi_rdata,
  output logic [1:0]                         s_axi_rresp,

  // counted events, one pulse per event
  input  logic [LANES-1:0][CNT_ENERGY-1:0]   count_pulse,

  // thresholds
  output logic [COUNT_W-1:0]                 neighbour_min,
  output logic [7:0]                         hit_mult,
  output logic [15:0]                        jitter_frac
);

  localparam logic [31:0] ID_VALUE = 32'hFEF0_0001;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int WORD_W = 6;
  localparam int COUNTER_BASE = 8;

  typedef enum logic [2:0] {
    IDLE,
    READ_ADDRESS,
    WRITE_ADDRESS,
    WAIT_CORE,
    RESPOND
  } axi_state_t;

  // AXI domain
  axi_state_t            state;
  logic                  request;
  logic                  ack_seen;
  logic                  core_up;
  logic                  hold_load;
  logic                  hold_write;
  logic [WORD_W-1:0]     hold_word;
  logic [31:0]           hold_wdata;
  logic [3:0]            hold_wstrb;
  logic                  finish;
  logic                  read_load;

  // core domain
  logic                  block_rst_n;
  logic                  request_seen;
  logic                  request_low;
  logic                  ack;
  logic                  alive;
  logic                  access;
  logic                  write_access;
  logic                  read_access;
  logic [31:0]           read_value;
  logic [31:0]           read_hold;
  logic                  neighbour_write;
  logic                  hit_write;
  logic                  jitter_write;
  logic [15:0]           jitter_merged;
  logic [LANES-1:0][CNT_ENERGY-1:0] pulse_q;
  logic [31:0]           counter [LANES][CNT_ENERGY];

  // Merge written bytes into a word
  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      merged[8*byte_index +: 8] = strobe[byte_index] ? data[8*byte_index +: 8] : old_value[8*byte_index +: 8];
    end
    return merged;
  endfunction

  // Add one, byte by byte
  // The counters stand in one clock-gated bank each, and a carry across 32 bits does not fit the
  // core period at the slow corner once the bank is spread out. So each bank also holds, for
  // bytes 1 to 3, whether every lower bit is one, and a byte adds that registered carry.
  function automatic logic [31:0] increment(input logic [31:0] value, input logic [2:0] ones);
    logic [31:0] next;
    logic [7:0]  carries;
    logic        carry_in;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      carry_in = (byte_index == 0) ? 1'b1 : ones[byte_index-1];
      carries[0] = carry_in;
      for (int bit_index = 1; bit_index < 8; bit_index++)
        carries[bit_index] = carries[bit_index-1] & value[8*byte_index + bit_index - 1];
      next[8*byte_index +: 8] = value[8*byte_index +: 8] ^ carries;
    end
    return next;
  endfunction

  // Find the lower bits that are all ones after an increment
  // Byte 0 then ends in FF, so no carry leaves it and the bytes above stay as they are.
  function automatic logic [2:0] incremented_ones(input logic [31:0] value);
    logic [2:0] next;
    next[0] = (value[7:0] == 8'hFE);
    for (int byte_index = 1; byte_index < 3; byte_index++)
      next[byte_index] = next[byte_index-1] && (value[8*byte_index +: 8] == 8'hFF);
    return next;
  endfunction

  // Find the lower bits that are all ones in a written word
  function automatic logic [2:0] written_ones(input logic [31:0] value);
    return {&value[23:0], &value[15:0], &value[7:0]};
  endfunction

  // Accesses are whole words, so the byte offset is ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] unused_offset;
  assign unused_offset = s_axi_awaddr[1:0] ^ s_axi_araddr[1:0];
  /* verilator lint_on UNUSEDSIGNAL */

  // Cross the acknowledge and the core's state into the AXI domain
  fef_bit_sync u_ack_sync (
    .clk (axi_aclk),
    .d   (ack),
    .q   (ack_seen)
  );

  fef_bit_sync u_alive_sync (
    .clk (axi_aclk),
    .d   (alive),
    .q   (core_up)
  );

  // Serve one access at a time, a read before a write
  // Ready rises only in the cycle after valid is seen, so that every ready comes from a flop.
  // A new access waits until the core has dropped its acknowledge.
  always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      s_axi_arready <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (core_up && !ack_seen) begin
            if (s_axi_arvalid) begin
              s_axi_arready <= 1'b1;
              state <= READ_ADDRESS;
            end else if (s_axi_awvalid && s_axi_wvalid) begin
              s_axi_awready <= 1'b1;
              s_axi_wready <= 1'b1;
              state <= WRITE_ADDRESS;
            end
          end
        end
        READ_ADDRESS: begin
          s_axi_arready <= 1'b0;
          request <= s_axi_arvalid;
          state <= s_axi_arvalid ? WAIT_CORE : IDLE;
        end
        WRITE_ADDRESS: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          request <= s_axi_awvalid && s_axi_wvalid;
          state <= (s_axi_awvalid && s_axi_wvalid) ? WAIT_CORE : IDLE;
        end
        WAIT_CORE: begin
          if (finish) begin
            request <= 1'b0;
            s_axi_bvalid <= hold_write;
            s_axi_bresp <= core_up ? RESP_OKAY : RESP_SLVERR;
            s_axi_rvalid <= !hold_write;
            s_axi_rresp <= core_up ? RESP_OKAY : RESP_SLVERR;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // Drop the request as soon as the core is seen in reset. A request left high across a
      // short core reset would otherwise be served once the core is out of it.
      if (!core_up) begin
        request <= 1'b0;
      end
    end
  end

  // End the access on the acknowledge, or with SLVERR once the core has gone into reset
  assign finish = !core_up || ack_seen;

  // Hold the access for the core
  // These registers have no reset, so that an AXI reset can't change an access that the core
  // is taking.
  assign hold_load = ((state == READ_ADDRESS) && s_axi_arvalid) || ((state == WRITE_ADDRESS) && s_axi_awvalid && s_axi_wvalid);

  fef_register_bank #(.WIDTH(1 + WORD_W)) u_hold_address (
    .clk (axi_aclk), .rst_n (axi_rst_n), .scan_en (scan_en),
    .enable (hold_load),
    .d ((state == READ_ADDRESS) ? {1'b0, s_axi_araddr[7:2]} : {1'b1, s_axi_awaddr[7:2]}),
    .q ({hold_write, hold_word})
  );

  fef_register_bank #(.WIDTH(32 + 4)) u_hold_data (
    .clk (axi_aclk), .rst_n (axi_rst_n), .scan_en (scan_en),
    .enable (hold_load && (state == WRITE_ADDRESS)),
    .d ({s_axi_wdata, s_axi_wstrb}),
    .q ({hold_wdata, hold_wstrb})
  );

  // Return the read value
  assign read_load = (state == WAIT_CORE) && finish && !hold_write;

  fef_register_bank #(.WIDTH(32)) u_read_data (
    .clk (axi_aclk), .rst_n (axi_rst_n), .scan_en (scan_en),
    .enable (read_load), .d (core_up ? read_hold : 32'h0000_0000), .q (s_axi_rdata)
  );

  // Copy the core reset for the block's own registers
  // The core reset comes from one synchronizer and spans the die. The copy is placed with the
  // block, so that the counters' clock gates, which are open during reset, see a short reset net.
  // The block leaves reset one core cycle after the rest of the core.
  fef_reset_stage u_block_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (block_rst_n)
  );

  // Cross the request into the core domain
  fef_bit_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Act once per rising request and acknowledge it until the request falls
  // After a core reset the request counts as seen high, so one that was raised before the
  // reset ended is neither served nor acknowledged until it has fallen.
  assign access = request_seen && request_low;
  assign write_access = access && hold_write;
  assign read_access = access && !hold_write;

  always_ff @(posedge clk or negedge block_rst_n) begin
    if (!block_rst_n) begin
      request_low <= 1'b0;
      ack <= 1'b0;
      alive <= 1'b0;
    end else begin
      request_low <= !request_seen;
      ack <= access || (ack && request_seen);
      alive <= 1'b1;
    end
  end

  // Thresholds
  assign neighbour_write = write_access && (hold_word == WORD_W'(1));
  assign hit_write = write_access && (hold_word == WORD_W'(2));
  assign jitter_write = write_access && (hold_word == WORD_W'(3));

  fef_register_bank #(.WIDTH(COUNT_W), .USE_RESET(1'b1), .RESET_VALUE(COUNT_W'(3))) u_neighbour_min (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (neighbour_write && hold_wstrb[0]), .d (hold_wdata[COUNT_W-1:0]), .q (neighbour_min)
  );

  fef_register_bank #(.WIDTH(8), .USE_RESET(1'b1), .RESET_VALUE(8'h20)) u_hit_mult (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (hit_write && hold_wstrb[0]), .d (hold_wdata[7:0]), .q (hit_mult)
  );

  assign jitter_merged[7:0] = hold_wstrb[0] ? hold_wdata[7:0] : jitter_frac[7:0];
  assign jitter_merged[15:8] = hold_wstrb[1] ? hold_wdata[15:8] : jitter_frac[15:8];

  fef_register_bank #(.WIDTH(16), .USE_RESET(1'b1), .RESET_VALUE(16'h0100)) u_jitter_frac (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (jitter_write && (hold_wstrb[1:0] != 2'b00)), .d (jitter_merged), .q (jitter_frac)
  );

  // Counters
  // A write in the cycle of an increment wins, and the increment is lost.
  always_ff @(posedge clk or negedge block_rst_n) begin
    if (!block_rst_n) begin
      pulse_q <= '0;
    end else begin
      pulse_q <= count_pulse;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic counter_rst_n;

    // Copy the block reset for each lane's counters
    // The copy is placed among the lane's counters, whose clock gates are open during reset, so
    // that the reset reaches the gates within the cycle. It leaves reset with the block's copy.
    fef_reset_stage u_counter_reset (
      .clk       (clk),
      .rst_n_in  (rst_n),
      .test_mode (test_mode),
      .rst_n_out (counter_rst_n)
    );

    for (genvar cause = 0; cause < CNT_ENERGY; cause++) begin : g_cause
      logic        counter_write;
      logic [31:0] written;
      logic [2:0]  ones;

      assign counter_write = write_access && (hold_word == WORD_W'(COUNTER_BASE + CAUSES * lane + cause));
      assign written = merge_bytes(counter[lane][cause], hold_wdata, hold_wstrb);

      fef_register_bank #(.WIDTH(35), .USE_RESET(1'b1)) u_counter (
        .clk (clk), .rst_n (counter_rst_n), .scan_en (scan_en),
        .enable (counter_write || pulse_q[lane][cause]),
        .d (counter_write ? {written_ones(written), written}
                          : {incremented_ones(counter[lane][cause]), increment(counter[lane][cause], ones)}),
        .q ({ones, counter[lane][cause]})
      );

      // The carries must follow the count
      ones_match: assert property (@(posedge clk) disable iff (!block_rst_n)
        ones == written_ones(counter[lane][cause]));
    end
  end

  // Read the addressed word
  // The energy counters and ENERGY_MIN belong to the group-energy revision and read zero.
  always_comb begin
    read_value = '0;
    case (hold_word)
      WORD_W'(0): read_value = ID_VALUE;
      WORD_W'(1): read_value = 32'(neighbour_min);
      WORD_W'(2): read_value = 32'(hit_mult);
      WORD_W'(3): read_value = 32'(jitter_frac);
      default: read_value = '0;
    endcase
    for (int lane = 0; lane < LANES; lane++) begin
      for (int cause = 0; cause < CNT_ENERGY; cause++) begin
        if (hold_word == WORD_W'(COUNTER_BASE + CAUSES * lane + cause)) begin
          read_value = counter[lane][cause];
        end
      end
    end
  end

  fef_register_bank #(.WIDTH(32)) u_read_hold (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .enable (read_access), .d (read_value), .q (read_hold)
  );

  // Check the multicycle paths
  // The constraints give the held access two core cycles into the core registers, and the
  // settings two core cycles into u_read_hold. Neither may change in the two core cycles
  // before the core takes an access.
  held_access_stable: assert property (@(posedge clk) disable iff (!rst_n)
    access |-> $stable({hold_write, hold_word, hold_wdata, hold_wstrb}) &&
               $past($stable({hold_write, hold_word, hold_wdata, hold_wstrb})));

  // The block leaves reset one cycle after the core, outside scan test.
  block_release_order: assert property (@(posedge clk) !test_mode && $rose(rst_n) |-> !block_rst_n);

  // No event is counted while the block is still in reset and the core is not.
  no_pulse_in_block_reset: assert property (@(posedge clk) disable iff (!rst_n)
    !block_rst_n |-> (count_pulse == '0));

  settings_stable: assert property (@(posedge clk) disable iff (!rst_n)
    read_access |-> $stable({neighbour_min, hit_mult, jitter_frac}) &&
                    $past($stable({neighbour_min, hit_mult, jitter_frac})));

endmodule

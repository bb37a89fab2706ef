// False-event filter testbench

module fef_tb;

  import fef_model_pkg::*;

  // kinds of generated event
  localparam int KIND_PASS = 0;
  localparam int KIND_HIT = 1;
  localparam int KIND_JITTER = 2;
  localparam int KIND_ANY = 3;

  // output ready modes
  localparam int OUT_HIGH = 0;
  localparam int OUT_RANDOM = 1;
  localparam int OUT_LOW = 2;

  localparam int NO_RASTER = 32'h7fff_ffff;
  localparam int MAX_LEAD_FRAMES = 3;

  // first inputs after a reset
  localparam int FIRST_VECTOR = 0;
  localparam int FIRST_EVENT = 1;
  localparam int FIRST_BOTH = 2;
  localparam int FIRST_SPREAD = 3;

  typedef struct {
    logic [151:0] data;
    int frame;
    int row;
    int column;
    int not_before;
    int gap;
    bit late;
    int wait_newest;
  } offer_t;

  typedef struct {
    int frame;
    bit send;
    int motion_x;
    int motion_y;
  } frame_t;

  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_delay;
    int data_delay;
    int response_delay;
  } axi_request_t;

  typedef struct {
    bit aborted;
    bit expect_error;
    bit either;
    bit accept_in_reset;
    logic [1:0] resp;
    logic [31:0] data;
    longint start_cycle;
    longint accept_cycle;
    longint end_cycle;
  } axi_result_t;

  typedef struct {
    int lane_low;
    int lane_high;
    int frame_low;
    int frame_high;
    int row_low;
    int row_high;
  } region_t;

  // run control
  real period_ns;
  real axi_delay_ns;
  string test_name;
  int seed;
  int neighbours_arg;
  bit trace;
  bit quiet_gap;
  longint watchdog_cycles;
  int unsigned random_state;
  fef_model model;

  // clocks and resets
  logic clk;
  logic axi_aclk;
  logic rst_n;
  logic axi_aresetn;
  longint cycle;
  bit checks_on;
  int since_core_release;
  int core_reset_falls;
  longint core_fall_cycle;

  // design ports
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic lane_valid [LANES];
  logic lane_ready [LANES];
  logic [151:0] lane_data [LANES];
  logic out_valid;
  logic out_ready;
  logic [63:0] out_data;
  logic att_valid;
  logic att_ready;
  logic [2:0] att_frame;
  logic [11:0] att_motion_x;
  logic [11:0] att_motion_y;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // traffic plan and driver state
  offer_t lane_queue [LANES][$];
  frame_t frame_queue [$];
  longint open_at [int];
  bit frame_vector [int];
  int frame_motion_x [int];
  int frame_motion_y [int];
  bit planned_pixel [longint];
  region_t reserved [$];
  int lane_wait [LANES];
  int vector_gap;
  longint last_vector_cycle;
  longint vector_cycle [int];
  frame_t att_offer;
  offer_t lane_offer [LANES];
  int newest_raster;
  bit input_taken;
  int newest_input_frame;
  int gen_hit_mult;
  int gen_jitter_frac;
  int last_frame;
  int row_pace;
  bit quiet_frames_at_once;
  bit offer_in_groups;
  bit first_together;

  // output side
  int out_mode;
  int out_ready_percent;
  longint last_out_cycle;
  bit out_hold;
  logic [63:0] out_hold_data;
  bit flushed;
  int out_count;

  // throughput figures
  longint first_offer [LANES][int];
  longint accept_cycles [LANES][$];
  int accept_frames [LANES][$];
  int stall_cycles;
  int rows_of [int];

  // AXI master state
  axi_request_t write_queue [$];
  axi_request_t read_queue [$];
  axi_result_t write_results [$];
  axi_result_t read_results [$];
  bit write_busy;
  bit read_busy;
  axi_request_t write_request;
  axi_request_t read_request;
  axi_result_t write_result;
  axi_result_t read_result;
  bit aw_done;
  bit w_done;
  int aw_wait;
  int w_wait;
  int b_wait;
  bit b_seen;
  bit write_started;
  int write_accept_falls;
  bit write_accept_in_reset;
  int ar_wait;
  int r_wait;
  bit r_seen;
  bit read_started;
  int read_accept_falls;
  bit read_accept_in_reset;
  longint axi_edges;
  int responses [string];
  longint fall_axi_edge;
  int core_low_edges;
  int flag_edges;
  bit axi_low_previous;
  bit b_hold;
  logic [1:0] b_hold_resp;
  bit r_hold;
  logic [33:0] r_hold_value;

  // register shadow
  logic [31:0] shadow [int];

  fef_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane0_valid(lane_valid[0]),
    .lane0_ready(lane_ready[0]),
    .lane0_data(lane_data[0]),
    .lane1_valid(lane_valid[1]),
    .lane1_ready(lane_ready[1]),
    .lane1_data(lane_data[1]),
    .lane2_valid(lane_valid[2]),
    .lane2_ready(lane_ready[2]),
    .lane2_data(lane_data[2]),
    .lane3_valid(lane_valid[3]),
    .lane3_ready(lane_ready[3]),
    .lane3_data(lane_data[3]),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .att_valid(att_valid),
    .att_ready(att_ready),
    .att_frame(att_frame),
    .att_motion_x(att_motion_x),
    .att_motion_y(att_motion_y),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // random numbers

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // uniform in 0 to limit - 1
  function automatic int pick(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(next_random() % limit);
  endfunction

  // uniform in -limit to limit
  function automatic int pick_signed(int limit);
    return pick(2 * limit + 1) - limit;
  endfunction

  // pick one of two words; a conditional operator would pad the shorter one
  function automatic string choose(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  function automatic void fail(string text, string kind = "");
    model.cycle = cycle;
    model.error(text, kind);
  endfunction

  // clock counter and watchdog

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      $display("ERROR watchdog: test %s still running at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end

    // Stop a run that has gone wrong everywhere, so that a broken design does not wait for the watchdog.
    if (model != null && model.errors >= 200) begin
      model.error_summary();
      $display("test %s stopped at cycle %0d after %0d errors", test_name, cycle, model.errors);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(negedge rst_n) begin
    core_reset_falls++;
    core_fall_cycle = cycle;
    input_taken = 0;
    fall_axi_edge = axi_edges + 1;
    if (model != null) begin
      model.core_reset();
    end
  end

  // lanes, attitude and output

  function automatic int first_pending(int lane);
    for (int i = 0; i < lane_queue[lane].size(); i++) begin
      if (!lane_queue[lane][i].late) begin
        return raster(lane_queue[lane][i].frame, lane_queue[lane][i].row);
      end
    end
    return NO_RASTER;
  endfunction

  function automatic bit lanes_before(int frame);
    for (int l = 0; l < LANES; l++) begin
      if (lane_queue[l].size() > 0 && lane_queue[l][0].frame < frame) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // An input may lie at most three frames after the newest frame taken on any port since the
  // core reset. The +quiet_gap run leaves the interface on purpose, so its inputs go out as planned.
  function automatic bit within_lead(int frame);
    return !input_taken || quiet_gap || frame <= newest_input_frame + MAX_LEAD_FRAMES;
  endfunction

  function automatic void note_input(int frame);
    if (!input_taken || frame > newest_input_frame) begin
      newest_input_frame = frame;
    end
    input_taken = 1;
  endfunction

  // With offer_in_groups, the events of frames without a vector go out in groups. Their frames
  // open before the lanes have taken the events of earlier frames, and the lag rule is left out
  // among them, because events taken in the same cycle are not behind one another. A group is
  // offered once every offer before it has been taken, and the lead rule bounds it.
  function automatic bit in_group(int frame);
    return offer_in_groups && frame_vector.exists(frame) && !frame_vector[frame];
  endfunction

  function automatic bit may_offer(int lane, offer_t offer, int pending [LANES]);
    int position;
    if (!open_at.exists(offer.frame) || !within_lead(offer.frame)) begin
      return 0;
    end
    if (cycle < open_at[offer.frame] + offer.not_before) begin
      return 0;
    end
    if (offer.wait_newest >= 0 && newest_raster < offer.wait_newest) begin
      return 0;
    end
    if (offer.late || in_group(offer.frame)) begin
      return 1;
    end

    // Leave out the lag rule until the first input is taken, for a part whose first inputs all
    // go out in one cycle and are taken together.
    if (first_together && !input_taken) begin
      return 1;
    end
    position = raster(offer.frame, offer.row);
    for (int l = 0; l < LANES; l++) begin
      if (pending[l] != NO_RASTER && pending[l] < position - MAX_LAG_ROWS) begin
        return 0;
      end
    end
    return 1;
  endfunction

  always @(posedge clk) begin : core_side
    bit lane_fire [LANES];
    bit att_fire;
    bit out_fire;
    bit in_reset_window;
    bit open_more;
    bit group_waiting;
    int pending [LANES];
    offer_t head;
    frame_t next_frame;

    model.cycle = cycle;

    // reset window: ports stay closed while rst_n is low, and for two cycles after unless test_mode bypasses the synchronizer
    if (!rst_n) begin
      since_core_release = 0;
    end else if (since_core_release < 1000000) begin
      since_core_release++;
    end
    in_reset_window = !rst_n || (since_core_release <= 3 && !test_mode);
    if (checks_on && in_reset_window) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_ready[l] !== 1'b0) begin
          fail($sformatf("lane%0d_ready is %b in or just after core reset", l, lane_ready[l]));
        end
      end
      if (att_ready !== 1'b0) begin
        fail($sformatf("att_ready is %b in or just after core reset", att_ready));
      end
      if (out_valid !== 1'b0) begin
        fail($sformatf("out_valid is %b in or just after core reset", out_valid));
      end
    end
    if (checks_on && rst_n && since_core_release > 5 && att_ready !== 1'b1 && att_ready !== 1'b0) begin
      fail($sformatf("att_ready is %b while the core is out of reset", att_ready));
    end

    // sample handshakes
    att_fire = att_valid && att_ready === 1'b1;
    out_fire = out_valid === 1'b1 && out_ready;
    for (int l = 0; l < LANES; l++) begin
      lane_fire[l] = lane_valid[l] && lane_ready[l] === 1'b1;
    end

    // attitude vector taken
    if (att_fire) begin
      model.accept_vector(int'(att_frame), int'($signed(att_motion_x)), int'($signed(att_motion_y)), att_offer.frame);
      note_input(att_offer.frame);
      last_vector_cycle = cycle;
      vector_cycle[att_offer.frame] = cycle;
      if (!open_at.exists(att_offer.frame)) begin
        open_at[att_offer.frame] = cycle;
      end
      att_valid <= 1'b0;
    end

    // lane events taken
    for (int l = 0; l < LANES; l++) begin
      if (lane_fire[l]) begin
        void'(model.accept_event(l, lane_offer[l].frame, lane_offer[l].data, lane_offer[l].late, cycle));
        note_input(lane_offer[l].frame);
        if (raster(lane_offer[l].frame, lane_offer[l].row) > newest_raster || newest_raster == NO_RASTER) begin
          newest_raster = raster(lane_offer[l].frame, lane_offer[l].row);
        end
        if (trace) begin
          $display("cycle %0d: lane %0d takes frame %0d row %0d%s", cycle, l, lane_offer[l].frame, lane_offer[l].row, choose(lane_offer[l].late, " late", ""));
        end
        accept_cycles[l].push_back(cycle);
        accept_frames[l].push_back(lane_offer[l].frame);
        void'(lane_queue[l].pop_front());
        lane_valid[l] <= 1'b0;
      end
    end

    // output record taken, and the link held stable while it waits
    if (checks_on && out_hold && rst_n && since_core_release > 3) begin
      if (out_valid !== 1'b1 || out_data !== out_hold_data) begin
        fail($sformatf("out_valid or out_data changed before the transfer (%b %h, held %h)", out_valid, out_data, out_hold_data), "output held");
      end
    end
    if (out_fire) begin
      if (flushed) begin
        fail($sformatf("record %h after the flush was settled", out_data), "record after flush");
      end
      if (trace) begin
        $display("cycle %0d: record %h lane %0d frame tag %0d row %0d column %0d cause %0d count %0d", cycle, out_data, out_data[37:36], out_data[2:0],
          out_data[13:3], out_data[23:14], out_data[40:38], out_data[47:41]);
      end
      model.check_record(out_data, cycle);
      last_out_cycle = cycle;
      out_count++;
    end
    out_hold = out_valid === 1'b1 && !out_ready;
    out_hold_data = out_data;
    if (out_valid === 1'b1) begin
      last_out_cycle = cycle;
    end

    // next output ready
    case (out_mode)
      OUT_HIGH: out_ready <= 1'b1;
      OUT_RANDOM: out_ready <= pick(100) < out_ready_percent;
      default: out_ready <= 1'b0;
    endcase

    // next attitude vector: after every lane's events of earlier frames, and at most three frames after the newest input
    // With quiet_frames_at_once a run of frames without a vector opens in one cycle, so that an
    // event several frames on is offered as soon as the input before it is taken.
    if (!att_valid || att_fire) begin
      open_more = 1;
      while (open_more && frame_queue.size() > 0 && (!lanes_before(frame_queue[0].frame) || in_group(frame_queue[0].frame)) &&
             (!frame_queue[0].send || within_lead(frame_queue[0].frame))) begin
        open_more = 0;
        if (cycle >= last_vector_cycle + vector_gap) begin
          next_frame = frame_queue.pop_front();
          if (next_frame.send) begin
            att_offer = next_frame;
            att_valid <= 1'b1;
            att_frame <= 3'(next_frame.frame);
            att_motion_x <= 12'(next_frame.motion_x);
            att_motion_y <= 12'(next_frame.motion_y);
            // Open the frame with the offer, so that its first event can be taken in the same
            // cycle as the vector, only while att_ready is high and no vector was taken at this
            // edge, because att_ready can fall only after a vector has been taken. Otherwise
            // the frame opens when the vector is taken.
            if (rst_n && since_core_release > 8 && att_ready === 1'b1 && !att_fire && !open_at.exists(next_frame.frame)) begin
              open_at[next_frame.frame] = cycle;
            end
          end else begin
            if (!open_at.exists(next_frame.frame)) begin
              open_at[next_frame.frame] = cycle;
            end
            open_more = quiet_frames_at_once;
          end
        end
      end
    end

    // next lane events
    group_waiting = 0;
    for (int l = 0; l < LANES; l++) begin
      pending[l] = first_pending(l);
      group_waiting |= lane_valid[l] && !lane_fire[l];
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid[l] && !lane_fire[l]) begin
        continue;
      end
      if (lane_queue[l].size() == 0) begin
        lane_wait[l] = 0;
        continue;
      end
      head = lane_queue[l][0];
      if (!may_offer(l, head, pending) || (in_group(head.frame) && group_waiting)) begin
        lane_wait[l] = 0;
        continue;
      end
      if (lane_wait[l] < head.gap) begin
        lane_wait[l]++;
        continue;
      end
      lane_wait[l] = 0;
      lane_offer[l] = head;
      lane_valid[l] <= 1'b1;
      lane_data[l] <= head.data;
      if (!first_offer[l].exists(head.frame)) begin
        first_offer[l][head.frame] = cycle;
      end
    end

    // lanes held back by a full output
    if (lane_valid[0] && !lane_ready[0] && lane_valid[1] && !lane_ready[1] && lane_valid[2] && !lane_ready[2] && lane_valid[3] && !lane_ready[3]) begin
      stall_cycles++;
    end else begin
      stall_cycles = 0;
    end
  end

  // AXI master

  function automatic logic [1:0] expected_resp(bit expect_error);
    return expect_error ? 2'b10 : 2'b00;
  endfunction

  // The core-reset flag rises at the second or third AXI edge after rst_n falls. A response that
  // rose at the first edge is normal, one from the fourth on is SLVERR, and one between may be either.
  // The response is first seen at this edge, so it rose at the one before.
  function automatic void expect_after_fall(bit accept_in_reset, int accept_falls, output bit expect_error, output bit either);
    longint rise_edge;
    rise_edge = axi_edges - fall_axi_edge;
    expect_error = accept_in_reset;
    either = 0;
    if (!accept_in_reset && core_reset_falls != accept_falls) begin
      expect_error = rise_edge >= 3;
      either = rise_edge == 1 || rise_edge == 2;
    end
  endfunction

  always @(posedge axi_aclk or negedge axi_aresetn) begin : axi_master
    if (!axi_aresetn) begin
      if (write_busy) begin
        write_result.aborted = 1;
        write_result.end_cycle = cycle;
        write_results.push_back(write_result);
        write_busy = 0;
      end
      if (read_busy) begin
        read_result.aborted = 1;
        read_result.end_cycle = cycle;
        read_results.push_back(read_result);
        read_busy = 0;
      end
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
    end else begin

      // responses only for accesses in flight
      if (checks_on && s_axi_bvalid === 1'b1 && !(write_busy && write_started)) begin
        fail("BVALID with no write taken");
      end
      if (checks_on && s_axi_rvalid === 1'b1 && !(read_busy && read_started)) begin
        fail("RVALID with no read taken");
      end

      // write address and data
      if (write_busy) begin
        if (s_axi_awvalid && s_axi_awready === 1'b1) begin
          aw_done = 1;
          s_axi_awvalid <= 1'b0;
        end
        if (s_axi_wvalid && s_axi_wready === 1'b1) begin
          w_done = 1;
          s_axi_wvalid <= 1'b0;
        end
        if (aw_done && w_done && !write_started) begin
          write_started = 1;
          write_accept_falls = core_reset_falls;
          write_accept_in_reset = !rst_n;
          write_result.accept_in_reset = !rst_n;
          write_result.accept_cycle = cycle;
        end
        if (!aw_done && !s_axi_awvalid) begin
          if (aw_wait > 0) begin
            aw_wait--;
          end else begin
            s_axi_awvalid <= 1'b1;
            s_axi_awaddr <= write_request.address;
          end
        end
        if (!w_done && !s_axi_wvalid) begin
          if (w_wait > 0) begin
            w_wait--;
          end else begin
            s_axi_wvalid <= 1'b1;
            s_axi_wdata <= write_request.data;
            s_axi_wstrb <= write_request.strobe;
          end
        end

        // write response
        if (s_axi_bvalid === 1'b1 && !b_seen) begin
          b_seen = 1;
          expect_after_fall(write_accept_in_reset, write_accept_falls, write_result.expect_error, write_result.either);
        end
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          write_result.resp = s_axi_bresp;
          write_result.end_cycle = cycle;
          write_results.push_back(write_result);
          write_busy = 0;

          s_axi_bready <= 1'b0;
        end else if (b_seen) begin
          if (b_wait > 0) begin
            b_wait--;
          end else begin
            s_axi_bready <= 1'b1;
          end
        end
      end
      if (!write_busy && write_queue.size() > 0) begin
        write_request = write_queue.pop_front();
        write_busy = 1;
        aw_done = 0;
        w_done = 0;
        b_seen = 0;
        write_started = 0;
        write_accept_in_reset = 0;
        write_result.aborted = 0;
        write_result.expect_error = 0;
        write_result.either = 0;
        write_result.accept_in_reset = 0;
        write_result.resp = 2'b00;
        write_result.data = 0;
        write_result.start_cycle = cycle;
        write_result.accept_cycle = 0;
        aw_wait = write_request.address_delay;
        w_wait = write_request.data_delay;
        b_wait = write_request.response_delay;
        if (aw_wait == 0) begin
          s_axi_awvalid <= 1'b1;
          s_axi_awaddr <= write_request.address;
        end else begin
          aw_wait--;
        end
        if (w_wait == 0) begin
          s_axi_wvalid <= 1'b1;
          s_axi_wdata <= write_request.data;
          s_axi_wstrb <= write_request.strobe;
        end else begin
          w_wait--;
        end
        s_axi_bready <= b_wait == 0;
      end

      // read address
      if (read_busy) begin
        if (s_axi_arvalid && s_axi_arready === 1'b1) begin
          s_axi_arvalid <= 1'b0;
          read_started = 1;
          read_accept_falls = core_reset_falls;
          read_accept_in_reset = !rst_n;
          read_result.accept_in_reset = !rst_n;
          read_result.accept_cycle = cycle;
        end
        if (!read_started && !s_axi_arvalid) begin
          if (ar_wait > 0) begin
            ar_wait--;
          end else begin
            s_axi_arvalid <= 1'b1;
            s_axi_araddr <= read_request.address;
          end
        end

        // read data
        if (s_axi_rvalid === 1'b1 && !r_seen) begin
          r_seen = 1;
          expect_after_fall(read_accept_in_reset, read_accept_falls, read_result.expect_error, read_result.either);
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          read_result.resp = s_axi_rresp;
          read_result.data = s_axi_rdata;
          read_result.end_cycle = cycle;
          read_results.push_back(read_result);
          read_busy = 0;

          s_axi_rready <= 1'b0;
        end else if (r_seen) begin
          if (r_wait > 0) begin
            r_wait--;
          end else begin
            s_axi_rready <= 1'b1;
          end
        end
      end
      if (!read_busy && read_queue.size() > 0) begin
        read_request = read_queue.pop_front();
        read_busy = 1;
        r_seen = 0;
        read_started = 0;
        read_accept_in_reset = 0;
        read_result.aborted = 0;
        read_result.expect_error = 0;
        read_result.either = 0;
        read_result.accept_in_reset = 0;
        read_result.resp = 2'b00;
        read_result.data = 0;
        read_result.start_cycle = cycle;
        read_result.accept_cycle = 0;
        ar_wait = read_request.address_delay;
        r_wait = read_request.response_delay;
        if (ar_wait == 0) begin
          s_axi_arvalid <= 1'b1;
          s_axi_araddr <= read_request.address;
        end else begin
          ar_wait--;
        end
        s_axi_rready <= r_wait == 0;
      end
      axi_edges++;
    end
  end

  // AXI slave rules at every edge
  always @(posedge axi_aclk) begin : axi_checks
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    if (checks_on) begin

      // closed while the AXI reset is on, and from the third edge after rst_n falls
      if (!axi_aresetn || (!rst_n && core_low_edges >= 4)) begin
        if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1) begin
          fail($sformatf("AXI ready high in reset (aw %b w %b ar %b, rst_n %b axi_aresetn %b)", s_axi_awready, s_axi_wready, s_axi_arready, rst_n, axi_aresetn));
        end
      end
      if (!axi_aresetn && axi_low_previous && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)) begin
        fail("AXI response valid during AXI reset");
      end

      // closed after rst_n rises until the core-reset flag can have cleared
      if (rst_n && flag_edges < 3) begin
        if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1) begin
          fail($sformatf("AXI ready high %0d cycles of clk after rst_n rose, before the core-reset flag can clear (aw %b w %b ar %b)",
            since_core_release, s_axi_awready, s_axi_wready, s_axi_arready), "AXI ready after core reset");
        end
      end

      // responses held until taken
      if (axi_aresetn && !axi_low_previous) begin
        if (b_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_hold_resp)) begin
          fail("BVALID or BRESP changed before BREADY");
        end
        if (r_hold && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_hold_value)) begin
          fail("RVALID, RRESP or RDATA changed before RREADY");
        end
      end
    end

    // Count the edges at which the flag's source can already be set. The register block leaves
    // reset one cycle of clk after the core synchronizer, so the source is set at the fourth clk
    // edge after rst_n rises at the earliest, or at the first in test_mode. The flag needs two
    // more edges to clear, and a ready then rises at the edge after that.
    if (!rst_n) begin
      flag_edges = 0;
    end else if (flag_edges < 3 && since_core_release >= (test_mode ? 1 : 4)) begin
      flag_edges++;
    end
    b_hold = s_axi_bvalid === 1'b1 && !s_axi_bready && axi_aresetn;
    b_hold_resp = s_axi_bresp;
    r_hold = s_axi_rvalid === 1'b1 && !s_axi_rready && axi_aresetn;
    r_hold_value = {s_axi_rresp, s_axi_rdata};
    axi_low_previous = !axi_aresetn;
  end

  // Test sequences are class methods, so the simulator keeps each one as a single routine instead of copying it into every caller.
  class fef_test;

    // AXI tasks

    task axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, output axi_result_t result,
                             input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
      axi_request_t request;
      longint start;
      request.write = 1;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.address_delay = address_delay;
      request.data_delay = data_delay;
      request.response_delay = response_delay;
      write_queue.push_back(request);
      start = cycle;
      while (write_results.size() == 0) begin
        @(posedge clk);
        if (cycle - start > 4000) begin
          fail($sformatf("AXI write to %h never ended", address));
          result.aborted = 1;
          return;
        end
      end
      result = write_results.pop_front();
      count_response("write", result);
      check_response("write", address, result);
      if (!result.aborted && result.resp == 2'b00) begin
        update_shadow(address, data, strobe);
      end
    endtask

    task axi_read(input logic [7:0] address, output axi_result_t result, input int address_delay = 0, input int response_delay = 0);
      axi_request_t request;
      longint start;
      request.write = 0;
      request.address = address;
      request.data = 0;
      request.strobe = 0;
      request.address_delay = address_delay;
      request.data_delay = 0;
      request.response_delay = response_delay;
      read_queue.push_back(request);
      start = cycle;
      while (read_results.size() == 0) begin
        @(posedge clk);
        if (cycle - start > 4000) begin
          fail($sformatf("AXI read of %h never ended", address));
          result.aborted = 1;
          return;
        end
      end
      result = read_results.pop_front();
      count_response("read", result);
      check_response("read", address, result);
    endtask

    function void count_response(string kind, axi_result_t result);
      string key;
      key = result.aborted ? $sformatf("%s aborted", kind) : $sformatf("%s %s", kind, choose(result.resp == 2'b10, "SLVERR", choose(result.resp == 2'b00, "OKAY", "other")));
      if (!responses.exists(key)) begin
        responses[key] = 0;
      end
      responses[key]++;
    endfunction

    function void check_response(string kind, logic [7:0] address, axi_result_t result);
      string taken;
      taken = choose(result.accept_in_reset, "in core reset", "out of reset");
      if (result.aborted) begin
        return;
      end
      if (result.either) begin
        if (result.resp != 2'b00 && result.resp != 2'b10) begin
          fail($sformatf("AXI %s of %h: response %0d", kind, address, result.resp));
        end
      end else if (result.resp != expected_resp(result.expect_error)) begin
        fail($sformatf("AXI %s of %h: response %0d, expected %0d (taken at cycle %0d %s, answered at cycle %0d, rst_n last fell at cycle %0d)", kind, address,
          result.resp, expected_resp(result.expect_error), result.accept_cycle, taken, result.end_cycle, core_fall_cycle),
          $sformatf("AXI %s response", kind));
      end
    endfunction

    // register widths
    function logic [31:0] register_mask(logic [7:0] address);
      if (address == ADDRESS_NEIGHBOURS) return 32'h7f;
      if (address == ADDRESS_HIT_MULT) return 32'hff;
      if (address == ADDRESS_JITTER_FRAC) return 32'hffff;
      if (address >= 8'h20 && address <= 8'hbf && address[1:0] == 0 && ((address - 8'h20) % 8'h28) != 8'h24) return 32'hffffffff;
      return 32'h0;
    endfunction

    function logic [31:0] strobe_mask(logic [3:0] strobe);
      return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    function void update_shadow(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] mask;
      mask = register_mask(address) & strobe_mask(strobe);
      if (!shadow.exists(int'(address))) begin
        shadow[int'(address)] = 0;
      end
      shadow[int'(address)] = (shadow[int'(address)] & ~mask) | (data & mask);
      if (address == ADDRESS_NEIGHBOURS) begin
        model.neighbours = int'(shadow[int'(address)]);
      end
      if (address == ADDRESS_HIT_MULT) begin
        model.hit_mult = int'(shadow[int'(address)]);
        gen_hit_mult = model.hit_mult;
      end
      if (address == ADDRESS_JITTER_FRAC) begin
        model.jitter_frac = int'(shadow[int'(address)]);
        gen_jitter_frac = model.jitter_frac;
      end
      if (address >= 8'h20 && address <= 8'hbf) begin
        model.counters_dirty = 1;
      end
    endfunction

    function void reset_shadow();
      shadow.delete();
      shadow[int'(ADDRESS_ID)] = ID_VALUE;
      shadow[int'(ADDRESS_NEIGHBOURS)] = DEFAULT_NEIGHBOURS;
      shadow[int'(ADDRESS_HIT_MULT)] = DEFAULT_HIT_MULT;
      shadow[int'(ADDRESS_JITTER_FRAC)] = DEFAULT_JITTER_FRAC;
      gen_hit_mult = DEFAULT_HIT_MULT;
      gen_jitter_frac = DEFAULT_JITTER_FRAC;
    endfunction

    task write_ok(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
      axi_result_t result;
      axi_write(address, data, strobe, result);
      if (result.aborted || result.resp != 2'b00) begin
        fail($sformatf("AXI write of %h to %h failed (aborted %0d resp %0d)", data, address, result.aborted, result.resp));
      end
    endtask

    task read_ok(logic [7:0] address, output logic [31:0] data);
      axi_result_t result;
      axi_read(address, result);
      data = result.data;
      if (result.aborted || result.resp != 2'b00) begin
        fail($sformatf("AXI read of %h failed (aborted %0d resp %0d)", address, result.aborted, result.resp));
      end
    endtask

    task read_expect(logic [7:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      read_ok(address, data);
      if (data !== expected) begin
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
      end
    endtask

    task configure(int neighbours, int hit_mult, int jitter_frac);
      write_ok(ADDRESS_NEIGHBOURS, 32'(neighbours));
      write_ok(ADDRESS_HIT_MULT, 32'(hit_mult));
      write_ok(ADDRESS_JITTER_FRAC, 32'(jitter_frac));
    endtask

    // resets

    // Resets are asserted and released between clock edges, as an outside source would.
    task core_reset(int cycles, real offset = 0.3);
      @(posedge clk);
      #(period_ns * offset);
      rst_n = 1'b0;
      repeat (cycles) @(posedge clk);
      #(period_ns * 0.6);
      rst_n = 1'b1;
      reset_shadow();
    endtask

    task axi_reset(int cycles, real offset = 0.3);
      @(posedge axi_aclk);
      #(period_ns * offset);
      axi_aresetn = 1'b0;
      repeat (cycles) @(posedge axi_aclk);
      #(period_ns * 0.6);
      axi_aresetn = 1'b1;
    endtask

    task both_resets(int core_cycles, int axi_cycles);
      fork
        core_reset(core_cycles);
        axi_reset(axi_cycles);
      join
    endtask

    // wait until the AXI slave takes accesses again
    task wait_axi_open();
      longint start;
      start = cycle;
      while (!(rst_n && axi_aresetn && since_core_release > 3)) begin
        @(posedge clk);
      end
      repeat (2) @(posedge axi_aclk);
    endtask

    // traffic generation

    function int classify(int frame, int gx, int gy, int patch [9]);
      if (is_hit(patch, gen_hit_mult)) begin
        return TEST_HIT;
      end
      if (!frame_vector.exists(frame) || !frame_vector[frame]) begin
        return TEST_NO_VECTOR;
      end
      if (is_jitter(patch[4], gx, gy, frame_motion_x[frame], frame_motion_y[frame], gen_jitter_frac)) begin
        return TEST_JITTER;
      end
      return TEST_PASS;
    endfunction

    function logic [151:0] make_event(int frame, int row, int column, int kind);
      int patch [9];
      int gx;
      int gy;
      int centre;
      int want;
      int result;
      want = kind;
      if (kind == KIND_ANY) begin
        want = pick(10) < 6 ? KIND_PASS : (pick(2) == 0 ? KIND_HIT : KIND_JITTER);
      end
      for (int attempt = 0; attempt < 400; attempt++) begin
        centre = 100 + pick(1900);
        gx = 0;
        gy = 0;
        for (int k = 0; k < 9; k++) begin
          patch[k] = centre / 4 + pick(3 * centre / 4);
        end
        case (want)
          KIND_HIT: begin
            for (int k = 0; k < 9; k++) begin
              patch[k] = pick_signed(centre / 16);
            end
          end
          KIND_JITTER: begin
            if (attempt % 3 == 2) begin
              centre = -pick(600);
            end else begin
              gx = pick_signed(511);
              gy = pick_signed(511);
            end
          end
          default: begin
            if (attempt < 200) begin
              gx = pick_signed(3);
              gy = pick_signed(3);
            end
          end
        endcase
        patch[4] = centre;
        result = classify(frame, gx, gy, patch);
        if ((want == KIND_PASS && (result == TEST_PASS || result == TEST_NO_VECTOR)) ||
            (want == KIND_HIT && result == TEST_HIT) ||
            (want == KIND_JITTER && (result == TEST_JITTER || (result == TEST_NO_VECTOR && attempt > 20)))) begin
          return pack_event(frame, row, column, gx, gy, patch);
        end
      end
      fail($sformatf("bench could not build an event of kind %0d for frame %0d", want, frame));
      return pack_event(frame, row, column, 0, 0, patch);
    endfunction

    // Events exactly at a test threshold: 0 and 1 sit on the hit limit, 2 and 3 on the jitter limit.
    function bit make_boundary(int frame, int row, int column, int which, output logic [151:0] data);
      int patch [9];
      int centre;
      int gx;
      int motion;
      longint scaled;
      data = '0;
      if (which < 2) begin
        for (int m = 1; m < 1024; m++) begin
          if (gen_hit_mult * m >= 200 && gen_hit_mult * m < 2000) begin
            for (int k = 0; k < 9; k++) begin
              patch[k] = 2 * m;
            end
            patch[4] = gen_hit_mult * m + which;
            data = pack_event(frame, row, column, 0, 0, patch);
            return 1;
          end
        end
        return 0;
      end
      if (!frame_vector.exists(frame) || !frame_vector[frame] || frame_motion_x[frame] == 0 || gen_jitter_frac == 0) begin
        return 0;
      end
      motion = frame_motion_x[frame] < 0 ? -frame_motion_x[frame] : frame_motion_x[frame];
      for (gx = 1; gx < 512; gx++) begin
        scaled = 256 * longint'(gx) * motion;
        if (scaled % gen_jitter_frac == 0 && scaled / gen_jitter_frac >= 200 && scaled / gen_jitter_frac < 2000) begin
          centre = int'(scaled / gen_jitter_frac) + (which == 3 ? 1 : 0);
          for (int k = 0; k < 9; k++) begin
            patch[k] = centre;
          end
          patch[4] = centre;
          if (is_hit(patch, gen_hit_mult)) begin
            return 0;
          end
          data = pack_event(frame, row, column, gx, 0, patch);
          return 1;
        end
      end
      return 0;
    endfunction

    function longint pixel_key(int frame, int row, int column);
      return (longint'(frame + 16) * 2048 + row) * 1024 + column;
    endfunction

    function bit is_reserved(int lane, int frame, int row);
      foreach (reserved[i]) begin
        if (lane >= reserved[i].lane_low && lane <= reserved[i].lane_high && frame >= reserved[i].frame_low && frame <= reserved[i].frame_high &&
            row >= reserved[i].row_low && row <= reserved[i].row_high) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void reserve(int column_low, int column_high, int frame_low, int frame_high, int row_low, int row_high);
      region_t region;
      region.lane_low = column_low / LANE_COLUMNS - 1;
      region.lane_high = column_high / LANE_COLUMNS + 1;
      region.frame_low = frame_low - 1;
      region.frame_high = frame_high + 1;
      region.row_low = row_low - 30;
      region.row_high = row_high + 30;
      reserved.push_back(region);
    endfunction

    // place an event in its lane's queue in raster order
    function bit plan_data(int frame, int row, int column, logic [151:0] data, int gap = 0, bit late = 0, int wait_newest = -1, int not_before = 0);
      offer_t offer;
      int lane;
      int index;
      longint key;
      if (row < 0 || row >= ROWS || column < 0 || column >= COLUMNS) begin
        return 0;
      end
      key = pixel_key(frame, row, column);
      if (planned_pixel.exists(key)) begin
        return 0;
      end
      planned_pixel[key] = 1;
      lane = column / LANE_COLUMNS;
      offer.data = data;
      offer.frame = frame;
      offer.row = row;
      offer.column = column;
      offer.not_before = not_before > 0 ? not_before : row * row_pace;
      offer.gap = gap;
      offer.late = late;
      offer.wait_newest = wait_newest;
      index = lane_queue[lane].size();
      while (index > 0 && raster(lane_queue[lane][index - 1].frame, lane_queue[lane][index - 1].row) > raster(frame, row)) begin
        index--;
      end
      lane_queue[lane].insert(index, offer);
      return 1;
    endfunction

    function bit plan_event(int frame, int row, int column, int kind, int gap = 0, bit late = 0, int wait_newest = -1, int not_before = 0);
      if (planned_pixel.exists(pixel_key(frame, row, column))) begin
        return 0;
      end
      return plan_data(frame, row, column, make_event(frame, row, column, kind), gap, late, wait_newest, not_before);
    endfunction

    function void plan_frame(int frame, bit send, int motion_x = 9999, int motion_y = 9999);
      frame_t entry;
      if (frame_vector.exists(frame)) begin
        return;
      end
      entry.frame = frame;
      entry.send = send;
      entry.motion_x = motion_x == 9999 ? pick_signed(300) : motion_x;
      entry.motion_y = motion_y == 9999 ? pick_signed(300) : motion_y;
      frame_queue.push_back(entry);
      frame_vector[frame] = send;
      frame_motion_x[frame] = entry.motion_x;
      frame_motion_y[frame] = entry.motion_y;
      if (frame > last_frame) begin
        last_frame = frame;
      end
    endfunction

    // 3x3 flash seen in consecutive frames
    function void plan_flash(int first_frame, int frames, int row, int column, int kind = KIND_PASS);
      reserve(column - 1, column + 3, first_frame, first_frame + frames - 1, row, row + 2);
      for (int f = first_frame; f < first_frame + frames; f++) begin
        for (int r = row; r < row + 3; r++) begin
          for (int c = column; c < column + 3; c++) begin
            void'(plan_event(f, r, c, kind));
          end
        end
      end
    endfunction

    // small random group around a point
    function void plan_clump(int first_frame, int frames, int row, int column, int size);
      reserve(column - 1, column + 3, first_frame, first_frame + frames - 1, row, row + 2);
      for (int i = 0; i < size; i++) begin
        void'(plan_event(first_frame + pick(frames), row + pick(3), column + pick(3), pick(8) == 0 ? KIND_ANY : KIND_PASS));
      end
    endfunction

    // isolated events spread over a frame, away from reserved regions
    function void plan_sparse(int frame, int per_lane, int kind = KIND_ANY);
      int stride;
      int row;
      int column;
      stride = ROWS / (per_lane + 1);
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < per_lane; k++) begin
          row = k * stride + pick(stride - 6);
          column = l * LANE_COLUMNS + pick(LANE_COLUMNS);
          if (!is_reserved(l, frame, row)) begin
            void'(plan_event(frame, row, column, kind));
          end
        end
      end
    endfunction

    // A failing event every fourth row, rotating over the lanes, moves every lane position down the
    // frame with time as real traffic does. Without it a position waits for the next passing event,
    // and a window keeps a flash until then.
    function void plan_clock(int frame, int row_low = 0, int row_high = ROWS - 1);
      int lane;
      for (int r = row_low - row_low % 4; r <= row_high; r += 4) begin
        lane = (r / 4) % LANES;
        void'(plan_event(frame, r, lane * LANE_COLUMNS + 100 + (r / 4) % 50, KIND_HIT));
      end
    endfunction

    function void plan_boundaries(int frame, int row_base);
      logic [151:0] data;
      for (int which = 0; which < 4; which++) begin
        if (make_boundary(frame, row_base + 8 * which, 40 + 250 * which, which, data)) begin
          void'(plan_data(frame, row_base + 8 * which, 40 + 250 * which, data));
        end
      end
    endfunction

    function void clear_plan();
      for (int l = 0; l < LANES; l++) begin
        lane_queue[l].delete();
      end
      frame_queue.delete();
      open_at.delete();
      planned_pixel.delete();
      reserved.delete();
      frame_vector.delete();
      frame_motion_x.delete();
      frame_motion_y.delete();
      vector_cycle.delete();
      last_frame = -1;
      quiet_frames_at_once = 0;
      offer_in_groups = 0;
      first_together = 0;
    endfunction

    // running and settling

    function bit traffic_busy();
      for (int l = 0; l < LANES; l++) begin
        if (lane_queue[l].size() > 0 || lane_valid[l]) begin
          return 1;
        end
      end
      return frame_queue.size() > 0 || att_valid;
    endfunction

    // show what each lane waits to offer, for a run whose traffic stopped
    function void print_heads();
      offer_t head;
      $display("  newest accepted raster %0d, newest input frame %0d, next vector frame %0d", newest_raster, input_taken ? newest_input_frame : -1,
        frame_queue.size() > 0 ? frame_queue[0].frame : -1);
      for (int l = 0; l < LANES; l++) begin
        if (lane_queue[l].size() == 0) begin
          $display("  lane %0d: nothing queued, valid %b ready %b", l, lane_valid[l], lane_ready[l]);
          continue;
        end
        head = lane_queue[l][0];
        $display("  lane %0d: next frame %0d row %0d column %0d%s, waits for raster %0d, opened %0d, valid %b ready %b", l, head.frame, head.row,
          head.column, choose(head.late, " late", ""), head.wait_newest, open_at.exists(head.frame), lane_valid[l], lane_ready[l]);
      end
    endfunction

    // Run the planned traffic. With a phase name, report each frame as it opens.
    task run_traffic(int limit = 200000, string phase = "");
      longint start;
      int opened;
      start = cycle;
      opened = open_at.num();
      while (traffic_busy()) begin
        @(posedge clk);
        if (phase != "" && open_at.num() != opened) begin
          opened = open_at.num();
          report_progress(phase);
        end
        if (cycle - start > limit) begin
          fail($sformatf("traffic still queued after %0d cycles (lane queues %0d %0d %0d %0d, frames %0d)", limit,
            lane_queue[0].size(), lane_queue[1].size(), lane_queue[2].size(), lane_queue[3].size(), frame_queue.size()));
          print_heads();
          clear_plan();
          return;
        end
      end
    endtask

    task wait_output_quiet(int quiet = 600, int limit = 60000);
      longint start;
      start = cycle;
      while (cycle - last_out_cycle < quiet || out_valid === 1'b1) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("output still busy after %0d cycles", limit));
          return;
        end
      end
    endtask

    // Release every candidate: the next frame carries failing events on every lane so that the
    // positions move down it row by row, as real traffic does, and two quiet frames follow for the
    // second replay. Quiet frames alone would make a whole frame's replay eligible at once.
    task flush();
      int sweep;
      int saved_gap;
      sweep = last_frame + 1;
      plan_frame(sweep, 1);
      for (int r = 0; r < ROWS; r += 4) begin
        for (int l = 0; l < LANES; l++) begin
          void'(plan_event(sweep, r, l * LANE_COLUMNS + (r / 4) % LANE_COLUMNS, KIND_HIT, 0, 0, -1, 2 * r + 1));
        end
      end
      saved_gap = vector_gap;
      vector_gap = 400;
      plan_frame(sweep + 1, 1);
      plan_frame(sweep + 2, 1);
      run_traffic();
      vector_gap = saved_gap;
      if (out_mode == OUT_LOW) begin
        out_mode = OUT_HIGH;
      end
      wait_output_quiet();
    endtask

    // events of the present epoch accepted on a lane
    function int accepted_on(int lane);
      int count;
      count = 0;
      for (int i = model.epoch_first[model.epoch - 1]; i < model.events.size(); i++) begin
        if (model.events[i].lane == lane) begin
          count++;
        end
      end
      return count;
    endfunction

    // Each counter must read as the model counted, and a lane's counters must add up to the
    // events that it accepted, since every accepted event is resolved exactly once.
    task compare_counters(int expected [LANES][COUNTER_CAUSES]);
      logic [31:0] value;
      longint sum;
      for (int l = 0; l < LANES; l++) begin
        sum = 0;
        for (int c = 0; c < COUNTER_CAUSES; c++) begin
          read_ok(counter_address(l, c), value);
          sum += longint'(value);
          if (value !== 32'(expected[l][c])) begin
            fail($sformatf("counter lane %0d cause %0d reads %0d, expected %0d", l, c, value, expected[l][c]));
          end
        end
        if (sum != longint'(accepted_on(l))) begin
          fail($sformatf("lane %0d counters add up to %0d, but the lane accepted %0d events", l, sum, accepted_on(l)), "counter sum");
        end
      end
    endtask

    // one line on the progress of a phase
    function void report_progress(string phase);
      int frame;
      int accepted;
      int passing;
      int seen;
      frame = -1;
      void'(open_at.last(frame));
      model.totals(accepted, passing, seen);
      $display("cycle %0d: %s: frame %0d open, %0d events accepted, %0d records out, errors so far %0d", cycle, phase, frame, accepted, seen, model.errors);
    endfunction

    task settle(string phase, bit read_counters = 1);
      int expected [LANES][COUNTER_CAUSES];
      int accepted;
      int passing;
      int seen;
      model.finish_epoch(expected, 1);
      flushed = 1;
      model.totals(accepted, passing, seen);
      $display("cycle %0d: %s settled: %0d events accepted, %0d passed the lane tests, %0d records, errors so far %0d",
        cycle, phase, accepted, passing, seen, model.errors);
      for (int l = 0; l < LANES; l++) begin
        $display("  lane %0d: hit %0d jitter %0d incoherent %0d coherent %0d window %0d queue %0d late %0d vector %0d refused %0d", l,
          expected[l][0], expected[l][1], expected[l][2], expected[l][3], expected[l][4], expected[l][5], expected[l][6], expected[l][7], expected[l][8]);
      end
      if (read_counters && !model.counters_dirty) begin
        compare_counters(expected);
      end
    endtask

    // start a phase from a fresh core reset
    task new_phase(string phase, bit exact, int neighbours, int hit_mult = DEFAULT_HIT_MULT, int jitter_frac = DEFAULT_JITTER_FRAC);
      $display("cycle %0d: phase %s, N %0d, K %h, F %h, %s outcomes", cycle, phase, neighbours, hit_mult, jitter_frac, choose(exact, "exact", "bounded"));
      clear_plan();
      core_reset(8);
      flushed = 0;
      model.exact = exact;
      model.backpressure = 0;
      newest_raster = NO_RASTER;
      row_pace = exact ? 2 : 0;
      vector_gap = exact ? 300 : 0;
      wait_axi_open();
      configure(neighbours, hit_mult, jitter_frac);
    endtask

    // light traffic: every outcome exact

    task build_light(int first, int frames, int sparse, int clumps, int flashes);
      int row;
      int column;
      int frame;
      int boundary_columns [7] = '{249, 250, 499, 500, 749, 750, 0};
      for (int f = first; f < first + frames; f++) begin
        plan_frame(f, 1);
      end

      // flashes, some across lane boundaries
      for (int i = 0; i < flashes; i++) begin
        for (int attempt = 0; attempt < 20; attempt++) begin
          row = 20 + 100 * (i % 10) + pick(60);
          column = i % 2 == 0 ? boundary_columns[pick(6)] - 1 - pick(2) : pick(997);
          frame = first + pick(frames - 2);
          if (!is_reserved(column / LANE_COLUMNS, frame + 1, row) && !is_reserved((column + 2) / LANE_COLUMNS, frame + 1, row + 2)) begin
            plan_flash(frame, 3, row, column);
            break;
          end
        end
      end

      // small groups near the neighbour limit
      for (int i = 0; i < clumps; i++) begin
        row = pick(1037);
        column = pick(997);
        if (!is_reserved(column / LANE_COLUMNS, first, row)) begin
          plan_clump(first + pick(frames - 1), 2, row, column, 2 + pick(5));
        end
      end

      // pairs across lane boundaries, in one frame and in adjacent frames
      for (int b = 1; b < LANES; b++) begin
        row = 30 + pick(900);
        column = 250 * b;
        if (!is_reserved(b, first + 1, row) && !is_reserved(b - 1, first + 1, row)) begin
          reserve(column - 2, column + 2, first + 1, first + 2, row, row + 2);
          void'(plan_event(first + 1, row, column - 1, KIND_PASS));
          void'(plan_event(first + 1 + pick(2), row + pick(3), column + pick(2), KIND_PASS));
        end
      end

      // edges of the focal plane
      void'(plan_event(first + 1, 0, 0, KIND_PASS));
      void'(plan_event(first + 1, 1, 1, KIND_PASS));
      void'(plan_event(first + 1, ROWS - 1, COLUMNS - 1, KIND_PASS));
      void'(plan_event(first + 2, ROWS - 2, COLUMNS - 2, KIND_PASS));

      // isolated events and threshold cases
      for (int f = first; f < first + frames; f++) begin
        plan_sparse(f, sparse);
        plan_boundaries(f, 200 + 40 * (f - first));
        plan_clock(f);
      end
    endtask

    task test_light();
      int neighbours;
      neighbours = neighbours_arg >= 0 ? neighbours_arg : DEFAULT_NEIGHBOURS;
      out_mode = OUT_RANDOM;
      out_ready_percent = 70;
      if (neighbours == 1) begin
        new_phase("light, review cases", 1, 1, 'h30, 'h80);
        plan_review_cases();
      end else begin
        new_phase("light", 1, neighbours);
      end
      build_light(0, 6, 12, 30, 8);
      run_traffic();
      flush();
      settle("light");

      // the same traffic density with a second seed-driven plan and the output always ready
      out_mode = OUT_HIGH;
      new_phase("light, output always ready", 1, neighbours);
      build_light(0, 5, 16, 20, 6);
      run_traffic();
      flush();
      settle("light, output always ready");
    endtask

    // Review cases: an idle lane one event behind, a lane held back at a row boundary, unequal lane densities.
    function void plan_review_cases();
      plan_frame(0, 1);
      plan_frame(1, 1);
      plan_frame(2, 1);
      plan_frame(3, 1);
      reserve(0, 999, 1, 2, 0, 20);
      reserve(0, 999, 1, 2, 295, 310);
      reserve(0, 999, 0, 3, 600, 680);

      // idle lane: candidate lane 0 (1, 10, 249), neighbour lane 1 (2, 12, 250) offered after lane 0 reaches row 14
      void'(plan_event(1, 10, 249, KIND_PASS));
      void'(plan_event(2, 12, 30, KIND_PASS));
      void'(plan_event(2, 13, 40, KIND_PASS));
      void'(plan_event(2, 14, 50, KIND_PASS));
      void'(plan_event(2, 12, 250, KIND_PASS, 10, 0, raster(2, 14)));

      // lane 1 four cycles late at a row boundary: candidate (1, 300, 498), neighbour (2, 302, 499)
      void'(plan_event(1, 300, 498, KIND_PASS));
      for (int r = 300; r <= 304; r++) begin
        void'(plan_event(2, r, 100 + 10 * (r - 300), KIND_ANY));
        void'(plan_event(2, r, 600 + 10 * (r - 300), KIND_ANY));
        void'(plan_event(2, r, 850 + 10 * (r - 300), KIND_ANY));
      end
      void'(plan_event(2, 301, 400, KIND_PASS));
      void'(plan_event(2, 302, 499, KIND_PASS, 4));
      void'(plan_event(2, 303, 420, KIND_PASS));

      // unequal densities: lane 2 carries two events a row, the others one, offered back to back
      for (int f = 0; f < 4; f++) begin
        for (int r = 600; r < 680; r++) begin
          if (r % 2 == f % 2) begin
            void'(plan_event(f, r, 30 + (r * 37 + f * 11) % 200, KIND_ANY));
            void'(plan_event(f, r, 280 + (r * 41 + f * 13) % 200, KIND_ANY));
            void'(plan_event(f, r, 780 + (r * 43 + f * 19) % 200, KIND_ANY));
          end
          void'(plan_event(f, r, 510 + (r * 29 + f * 7) % 230, pick(8) == 0 ? KIND_PASS : KIND_HIT));
          void'(plan_event(f, r, 515 + (r * 53 + f * 17) % 230, pick(8) == 0 ? KIND_PASS : KIND_JITTER));
        end
      end
    endfunction

    // flashes before a dark frame and before a sparse frame, at N = 6

    task test_flash();
      out_mode = OUT_RANDOM;
      out_ready_percent = 80;
      new_phase("flash, N 6", 1, 6);
      for (int f = 0; f < 8; f++) begin
        plan_frame(f, 1);
      end

      // flash before a dark frame (frame 3 has no event)
      plan_flash(0, 3, 100, 20);
      plan_flash(0, 3, 300, 248);
      plan_flash(0, 3, 600, 748);
      plan_flash(0, 3, 800, 499);

      // groups at the limit: a 2x2 in two frames has six neighbours, a 2x3 in one frame five
      reserve(400, 404, 0, 2, 400, 402);
      for (int f = 0; f < 2; f++) begin
        void'(plan_event(f, 400, 400, KIND_PASS));
        void'(plan_event(f, 400, 401, KIND_PASS));
        void'(plan_event(f, 401, 400, KIND_PASS));
        void'(plan_event(f, 401, 401, KIND_PASS));
      end
      reserve(900, 904, 1, 1, 200, 202);
      for (int r = 200; r < 202; r++) begin
        for (int c = 900; c < 903; c++) begin
          void'(plan_event(1, r, c, KIND_PASS));
        end
      end

      // flash before a frame with a single event at row 900
      plan_flash(4, 3, 500, 620);
      plan_flash(4, 3, 50, 124);
      void'(plan_event(7, 900, 10, KIND_PASS));
      for (int f = 0; f < 7; f++) begin
        if (f != 2 && f != 3 && f != 6) begin
          plan_sparse(f, 6, KIND_PASS);
        end
        if (f != 3) begin
          plan_clock(f);
        end
      end
      run_traffic();
      flush();
      settle("flash, N 6");

      // an adjacent pair across a quiet frame, at N = 1
      new_phase("pairs across a quiet frame, N 1", 1, 1);
      plan_frame(0, 1);
      plan_frame(1, 1);
      plan_frame(2, 1);
      plan_frame(3, 1);
      void'(plan_event(0, 500, 10, KIND_PASS));
      void'(plan_event(0, 500, 11, KIND_PASS));
      void'(plan_event(0, 700, 249, KIND_PASS));
      void'(plan_event(0, 701, 250, KIND_PASS));
      void'(plan_event(2, 30, 600, KIND_PASS));
      void'(plan_event(2, 32, 602, KIND_PASS));
      void'(plan_event(2, 1039, 999, KIND_PASS));
      void'(plan_event(3, 1, 999, KIND_PASS));
      run_traffic();
      flush();
      settle("pairs across a quiet frame");

      // An idle lane must follow the newest position, or the candidates of the lanes beside it
      // wait for it and fill their windows. Each frame leaves one lane idle, and the others carry
      // about fifty isolated events each.
      new_phase("idle lanes beside busy ones, N 1", 1, 1);
      for (int f = 0; f <= LANES; f++) begin
        plan_frame(f, 1);
        for (int l = 0; l < LANES; l++) begin
          if (l == f - 1) begin
            continue;
          end
          for (int r = 10; r < ROWS - 10; r += 20) begin
            void'(plan_event(f, r + pick(8), l * LANE_COLUMNS + pick(LANE_COLUMNS), KIND_PASS));
          end
        end
      end
      run_traffic();
      flush();
      settle("idle lanes beside busy ones, N 1");
    endtask

    // refusals: queue share, late events, a full window

    // Lane 0 fills frame 1's queue share before a flash, so the flash's middle frame is refused.
    function void plan_share_case();
      for (int f = 0; f < 4; f++) begin
        plan_frame(f, 1);
      end
      for (int r = 0; r < FRAME_SHARE; r++) begin
        void'(plan_event(1, r, 5 + (r * 7) % 240, KIND_PASS));
      end
      plan_flash(0, 3, 200, 100);
      void'(plan_event(1, 400, 60, KIND_PASS));
      void'(plan_event(1, 401, 70, KIND_HIT));

      // probes around the refusal range of lane 0 frame 1 (rows 200 to 400)
      void'(plan_event(2, 201, 400, KIND_PASS));
      void'(plan_event(1, 201, 600, KIND_PASS));
      void'(plan_event(0, 198, 300, KIND_PASS));
      void'(plan_event(0, 195, 310, KIND_PASS));
      void'(plan_event(0, 404, 50, KIND_PASS));
      void'(plan_event(0, 402, 230, KIND_PASS));
      void'(plan_event(2, 300, 249, KIND_PASS));
      void'(plan_event(2, 300, 870, KIND_PASS));

      // Late events in frame 2: lane 1 sends rows 590 and 591 after lane 0 has reached row 600.
      void'(plan_event(2, 589, 301, KIND_PASS));
      void'(plan_event(2, 600, 10, KIND_PASS));
      void'(plan_event(2, 601, 12, KIND_PASS));
      void'(plan_event(2, 590, 300, KIND_PASS, 12, 1, raster(2, 600)));
      void'(plan_event(2, 591, 320, KIND_HIT, 0, 1, raster(2, 600)));
      void'(plan_event(2, 602, 330, KIND_PASS));
      void'(plan_event(3, 591, 302, KIND_PASS));
      void'(plan_event(3, 592, 420, KIND_PASS));
      void'(plan_event(3, 590, 510, KIND_PASS));
      void'(plan_event(3, 590, 800, KIND_PASS));
      for (int f = 0; f < 4; f++) begin
        plan_clock(f, 0, 570);
        plan_clock(f, 620, ROWS - 1);
      end
    endfunction

    // Lane 0 is flooded beyond its window around a flash.
    function void plan_window_case();
      for (int f = 0; f < 4; f++) begin
        plan_frame(f, 1);
      end
      plan_flash(0, 3, 302, 120);
      plan_flash(0, 3, 302, 250);
      for (int f = 0; f < 3; f++) begin
        for (int r = 298; r < 308; r++) begin
          for (int k = 0; k < 14 + 2 * f; k++) begin
            void'(plan_event(f, r, pick(LANE_COLUMNS), KIND_PASS));
          end
        end
        plan_sparse(f, 8, KIND_PASS);
      end
    endfunction

    // first row of a band of refusals
    function int range_band_base(int band);
      return 20 + 250 * band;
    endfunction

    // Lanes take the bands in reverse order in odd frames, so that their late events reach the
    // merge one lane down as well as one lane up.
    function int range_band_lane(int frame, int band);
      return frame % 2 == 0 ? band : LANES - 1 - band;
    endfunction

    function int range_band(int row);
      return row < 270 ? 0 : (row < 520 ? 1 : (row < 770 ? 2 : 3));
    endfunction

    // isolated passing event, with columns spread so that probes of one lane never meet
    function void plan_probe(int frame, int row, int lane, inout int serial);
      for (int attempt = 0; attempt < 8; attempt++) begin
        serial++;
        if (plan_event(frame, row, lane * LANE_COLUMNS + 10 + (serial * 37) % 190, KIND_PASS)) begin
          return;
        end
      end
      fail($sformatf("bench could not place a probe at frame %0d row %0d lane %0d", frame, row, lane));
    endfunction

    // late event on a lane whose position is past it, pushed there by a failing event on the lane two away
    function void plan_late(int frame, int row, int lane);
      int other;
      other = (lane + 2) % LANES;
      if (!plan_event(frame, row, lane * LANE_COLUMNS + 205 + pick(35), KIND_PASS, 12, 1, raster(frame, row + 4))) begin
        fail($sformatf("bench could not place a late event at frame %0d row %0d lane %0d", frame, row, lane));
      end
      void'(plan_event(frame, row + 4, other * LANE_COLUMNS + 200 + pick(40), KIND_HIT));
    endfunction

    // Two late events in every lane and frame make one refused range each. Each lane keeps to a
    // row band of its own in a frame, and the range moves down the band from frame to frame, so
    // that no two ranges meet. Isolated probes stand two and three rows outside each range, and
    // two rows past its end in the adjacent lanes and frames too. Frames 8 to 15 reuse the tags
    // of frames 0 to 7 a little lower in the band, so that a range left from eight frames before
    // would cover their probes.
    function void plan_range_case(int frames);
      int low;
      int high;
      int offset;
      int lane;
      int frame;
      int l;
      int serial [LANES];
      for (int k = 0; k < LANES; k++) begin
        serial[k] = pick(190);
      end
      for (int f = 0; f < frames; f++) begin
        plan_frame(f, 1);
      end
      for (int f = 0; f < frames; f++) begin
        offset = 24 * (f % 8) + 12 * ((f / 8) % 2);
        for (int band = 0; band < LANES; band++) begin
          l = range_band_lane(f, band);
          low = range_band_base(band) + offset + pick(4);
          high = low + 4 + pick(8);
          plan_probe(f, low - 3, l, serial[l]);
          plan_probe(f, low - 2, l, serial[l]);
          plan_late(f, low, l);
          plan_late(f, high, l);
          plan_probe(f, high + 3, l, serial[l]);
          for (int lane_step = -1; lane_step <= 1; lane_step++) begin
            for (int frame_step = -1; frame_step <= 1; frame_step++) begin
              lane = l + lane_step;
              frame = f + frame_step;
              if (lane >= 0 && lane < LANES && frame >= 0 && frame < frames) begin
                plan_probe(frame, high + 2, lane, serial[lane]);
              end
            end
          end
        end

        // failing events every fourth row, on the lane two away from the band's own
        for (int r = 0; r < ROWS; r += 4) begin
          lane = (range_band_lane(f, range_band(r)) + 2) % LANES;
          void'(plan_event(f, r, lane * LANE_COLUMNS + 241 + (r / 4) % 9, KIND_HIT));
        end
      end
    endfunction

    // A run of late events on a lane, ended by a failing event that moves the lane's position
    // to step_row. The first late event waits until the newest event reaches wait_row and then
    // gap cycles more, and the rest follow back to back. The last one then reaches the commit
    // stage in the cycle in which a replay copy that the step makes eligible is first offered to
    // the window.
    function void plan_late_run(int frame, int row, int lane, int count, int wait_row, int gap, int step_row);
      for (int k = 0; k < count; k++) begin
        if (!plan_event(frame, row, lane * LANE_COLUMNS + 190 + 3 * k, KIND_PASS, k == 0 ? gap : 0, 1, raster(frame, wait_row))) begin
          fail($sformatf("bench could not place a late event at frame %0d row %0d lane %0d", frame, row, lane));
        end
      end
      if (!plan_event(frame, step_row, lane * LANE_COLUMNS + 187, KIND_HIT)) begin
        fail($sformatf("bench could not place a step event at frame %0d row %0d lane %0d", frame, step_row, lane));
      end
    endfunction

    // frame tag and rows of a lane's refusal episodes
    function int episode_tag(int lane);
      int tags [LANES] = '{2, 6, 4, 0};
      return tags[lane];
    endfunction

    function int episode_base(int lane);
      return 100 + 230 * lane;
    endfunction

    // The B copy of record (f, y) is refused by the lane's full window in the same cycle as a
    // late event of frame f + 2, so it reaches the range of tag f by the second refusal path.
    // Forty candidates of frame f + 1 at row R = y - 4 fill the window first. Their A copies
    // enter at (f + 2, R - 2) and stay until the position passes R + 2, and those that find no
    // room pass as window full. Record (f, y) has five neighbours in the adjacent lane and
    // leaves as coherent, which keeps its own outcome apart from the refusal of its copy.
    // In the first episode a late event of frame f at y + 60 comes first, so the copy must
    // lower the range, and probes of frame f + 1 at y + 1 and y + 2 in the adjacent lanes must
    // pass with cause refused neighbour. The second episode, eight frames later on the same tag,
    // has no other refusal of its frame, so the copy starts the range afresh over the stale
    // bounds of the first, and probes at y + 30 must be dropped.
    function void plan_episode(int lane, int frame, bit first);
      int base;
      int y;
      int boundary;
      int side;
      int column;
      base = episode_base(lane);
      y = base + 4;
      side = lane == LANES - 1 ? -1 : 1;
      boundary = side > 0 ? lane * LANE_COLUMNS + LANE_COLUMNS - 1 : lane * LANE_COLUMNS;

      // refused B copy and its coherent group
      void'(plan_event(frame, y, boundary, KIND_PASS));
      model.plan_b_refusal(frame, y, boundary);
      void'(plan_event(frame, y - 1, boundary + side, KIND_PASS));
      void'(plan_event(frame, y, boundary + side, KIND_PASS));
      void'(plan_event(frame, y + 1, boundary + side, KIND_PASS));
      void'(plan_event(frame, y - 1, boundary + 2 * side, KIND_PASS));
      void'(plan_event(frame, y, boundary + 2 * side, KIND_PASS));
      if (first) begin
        plan_late(frame, y + 60, lane);
      end

      // candidates that fill the window
      for (int k = 0; k < 40; k++) begin
        void'(plan_event(frame + 1, base, lane * LANE_COLUMNS + 20 + 4 * k, KIND_PASS));
      end
      model.allow_window_full(lane, frame + 1, base);

      // late events beside the step that makes the B copy eligible
      plan_late_run(frame + 2, base - 1, lane, 4, base + 2, 150, base + 2);

      // probes in the adjacent lanes
      for (int step = -1; step <= 1; step += 2) begin
        if (lane + step < 0 || lane + step >= LANES) begin
          continue;
        end
        column = (lane + step) * LANE_COLUMNS + 110 + 20 * lane;
        if (first) begin
          void'(plan_event(frame + 1, y + 1, column, KIND_PASS));
          void'(plan_event(frame + 1, y + 2, column + 40, KIND_PASS));
        end else begin
          void'(plan_event(frame + 1, y + 30, column, KIND_PASS));
        end
      end
    endfunction

    // Each lane has two episodes, on tags 2, 6, 4 and 0 for lanes 0 to 3, in a row band of its
    // own. A failing event every second row keeps the newest position within reach of each step.
    // Inside a band it stands on the lane two away, which keeps the band's lane idle, so that
    // its position follows the newest one.
    function void plan_episode_case();
      int lane;
      int band;
      for (int f = 0; f <= 16; f++) begin
        plan_frame(f, 1);
      end
      for (int l = 0; l < LANES; l++) begin
        plan_episode(l, episode_tag(l), 1);
        plan_episode(l, episode_tag(l) + 8, 0);
      end
      for (int f = 0; f <= 16; f++) begin
        for (int r = 0; r < ROWS; r += 2) begin
          band = -1;
          for (int l = 0; l < LANES; l++) begin
            if (r >= episode_base(l) - 12 && r <= episode_base(l) + 100) begin
              band = l;
            end
          end
          // Row base + 4 stays empty, because a failing event there would let the lanes move the
          // newest position past the step before the late run has started.
          if (band >= 0 && r == episode_base(band) + 4) begin
            continue;
          end
          lane = band >= 0 ? (band + 2) % LANES : (r / 2) % LANES;
          void'(plan_event(f, r, lane * LANE_COLUMNS + 241 + (r / 2) % 9, KIND_HIT));
        end
      end
    endfunction

    // Lane 0 takes an event of frame 0, and the vectors of frames 1 to 4 follow in consecutive
    // cycles while it is still in the lane's tests. The newest position then lies four frames
    // ahead of the lane position, which the modulo compare reads as behind, so the lane position
    // stays in frame 0. The lane then takes 140 passing events of frame 4, which are neither late
    // nor able to move it. A gap cycle follows every event, so that the queue sees cycles
    // without a write.
    function void plan_held_case();
      for (int f = 0; f <= 4; f++) begin
        plan_frame(f, 1);
      end
      void'(plan_event(0, 500, 10, KIND_PASS));
      for (int k = 0; k < FRAME_SHARE + 12; k++) begin
        void'(plan_event(4, 5 + k / 50, 2 + 4 * (k % 50), KIND_PASS, 1));
      end
    endfunction

    // Every record beyond the frame's share of the queue must leave as queue full.
    task check_held_case();
      int refused;
      int left;
      logic [31:0] value;
      fef_event e;
      refused = 0;
      left = 0;
      for (int i = model.epoch_first[model.epoch - 1]; i < model.events.size(); i++) begin
        e = model.events[i];
        if (e.lane != 0 || e.frame != 4 || !e.share_refused) begin
          continue;
        end
        refused++;
        if (e.seen && e.cause == CAUSE_QUEUE_FULL) begin
          left++;
        end
      end
      $display("cycle %0d: lane held in frame 0, %0d records of frame 4 beyond the share, %0d left as queue full", cycle, refused, left);
      if (refused != 12 || left != refused) begin
        fail($sformatf("lane held four frames back: %0d of %0d records beyond the queue share left as queue full", left, refused));
      end
      read_ok(counter_address(0, COUNT_QUEUE_FULL), value);
      if (value !== 32'(refused)) begin
        fail($sformatf("lane held four frames back: queue-full counter of lane 0 reads %0d, expected %0d", value, refused));
      end
    endtask

    // Lanes 0 and 2 fill the queue share of frame 2 with rows 0 and 1, so that their records
    // at rows 1035 and 1039 are refused by the queue. Every lane takes an event at row 1039, and
    // the vectors of frames 3 to 6 follow in consecutive cycles, which holds every lane position
    // in frame 2. The A copies of rows 0 and 1 are then due. Lanes 0 and 2 take 134 passing
    // events of frame 6 back to back, whose live copies fill the window and keep the A copies
    // waiting until the first record beyond the frame-6 share leaves the commit stage. The A
    // copy waiting then is refused in the same cycle as that lane refusal of another frame,
    // and it lies in the position's own frame. Each lane's probe (1, 1036) waits for replay B,
    // which has twenty records of (0, 1033) to go, and is judged after that cycle. The probe
    // has no neighbour and must pass as refused neighbour by the range of frame 2. Lanes 1 and
    // 3 are held too, because a position in frame 6 reads as four frames from the probe's and
    // would never release it.
    function void plan_own_frame_case();
      for (int f = 0; f <= 6; f++) begin
        plan_frame(f, 1);
      end
      for (int lane = 0; lane < LANES; lane += 2) begin
        // replay B backlog and probe
        for (int k = 0; k < 20; k++) begin
          void'(plan_event(0, 1033, lane * LANE_COLUMNS + 20 + 5 * k, KIND_PASS));
        end
        void'(plan_event(1, 1036, own_frame_probe_column(lane), KIND_PASS));

        // Fill the frame-2 share with rows 0 and 1, a while after the frame opens, so that the
        // window has judged the backlog's candidates and can evict their neighbours meanwhile.
        for (int k = 0; k < FRAME_SHARE; k++) begin
          void'(plan_event(2, k % 2, lane * LANE_COLUMNS + 2 + 3 * (k / 2), KIND_PASS, 1, 0, -1, 200));
        end
        void'(plan_event(2, 1035, lane * LANE_COLUMNS + 200, KIND_PASS));
        model.allow_window_full(lane, 2, 0);
        model.allow_window_full(lane, 2, 1);

        // frame 6 back to back, six records beyond the share
        for (int k = 0; k < FRAME_SHARE + 6; k++) begin
          void'(plan_event(6, 5 + k / 80, lane * LANE_COLUMNS + 2 + 3 * (k % 80), KIND_PASS));
        end
        model.allow_window_full(lane, 6, 5);
        model.allow_window_full(lane, 6, 6);
      end

      // hold every lane in frame 2
      for (int lane = 0; lane < LANES; lane++) begin
        void'(plan_event(2, 1039, lane * LANE_COLUMNS + 230, KIND_PASS));
        if (lane % 2 == 1) begin
          void'(plan_event(6, 5, lane * LANE_COLUMNS + 230, KIND_HIT));
        end
      end

      // The positions must stay below row 1031 of frame 2 until row 1035 arrives, or replay B
      // would insert its backlog early.
      for (int f = 0; f <= 2; f++) begin
        plan_clock(f, 0, f < 2 ? ROWS - 1 : 1028);
      end
    endfunction

    function int own_frame_probe_column(int lane);
      return lane * LANE_COLUMNS + 120;
    endfunction

    // Each probe must leave as the model predicts, a refused-neighbour pass with no neighbour.
    task check_own_frame_case();
      int expect_cause;
      int expect_count;
      fef_event e;
      for (int lane = 0; lane < LANES; lane += 2) begin
        e = null;
        for (int i = model.epoch_first[model.epoch - 1]; i < model.events.size(); i++) begin
          if (model.events[i].lane == lane && model.events[i].frame == 1 && model.events[i].row == 1036 &&
              model.events[i].column == own_frame_probe_column(lane)) begin
            e = model.events[i];
          end
        end
        if (e == null) begin
          fail($sformatf("window refusal in the position's frame: probe of lane %0d was not accepted", lane));
          continue;
        end
        model.predict(e, expect_cause, expect_count);
        $display("cycle %0d: probe of lane %0d %s cause %0d count %0d, expected cause %0d count %0d", cycle, lane,
          choose(e.seen, "left with", "never left,"), e.cause, e.count, expect_cause, expect_count);
        if (expect_cause != CAUSE_REFUSED || expect_count != 0) begin
          fail($sformatf("bench fault: probe of lane %0d predicted with cause %0d count %0d", lane, expect_cause, expect_count));
        end
        if (!e.seen || e.cause != expect_cause || e.count != expect_count) begin
          fail($sformatf("window refusal in the position's frame: probe of lane %0d %s cause %0d count %0d, expected cause %0d count %0d", lane,
            choose(e.seen, "left with", "never left,"), e.cause, e.count, expect_cause, expect_count));
        end
      end
    endtask

    task test_refusals();
      out_mode = OUT_HIGH;
      new_phase("queue share and late events, N 1", 1, 1);
      plan_share_case();
      run_traffic();
      flush();
      settle("queue share and late events, N 1");

      new_phase("queue share and late events, N 3", 1, 3);
      plan_share_case();
      run_traffic();
      flush();
      settle("queue share and late events, N 3");

      new_phase("refused ranges in every lane and frame tag, N 1", 1, 1);
      row_pace = 0;
      plan_range_case(16);
      run_traffic();
      flush();
      settle("refused ranges in every lane and frame tag, N 1");

      new_phase("window and lane refusals in one cycle, N 4", 1, 4);
      model.deferred = 1;
      plan_episode_case();
      run_traffic();
      flush();
      settle("window and lane refusals in one cycle, N 4");

      new_phase("full window, N 3", 0, 3);
      plan_window_case();
      run_traffic();
      flush();
      settle("full window, N 3");

      new_phase("full window, N 1", 0, 1);
      plan_window_case();
      run_traffic();
      flush();
      settle("full window, N 1");

      // The held lane moves again only when the frame tag comes round, so the phase is checked
      // without a flush and ends with a core reset.
      new_phase("lane position held four frames back, N 3", 1, 3);
      row_pace = 0;
      vector_gap = 0;
      plan_held_case();
      run_traffic();
      wait_output_quiet();
      check_held_case();
      core_reset(8);

      // The lanes stay held, so this phase also ends with a core reset.
      new_phase("window refusal in the position's own frame, N 3", 1, 3);
      model.deferred = 1;
      row_pace = 0;
      vector_gap = 0;
      plan_own_frame_case();
      run_traffic();
      wait_output_quiet();
      check_own_frame_case();
      core_reset(8);
    endtask

    // motion vectors: missing, offered as reset ends, offered during a reset

    task test_vectors();
      int first;
      out_mode = OUT_RANDOM;
      out_ready_percent = 85;

      // Vector offered in the first cycle after rst_n rises. The traffic starts at frame 4, whose
      // vector must hold although no frame has been entered since the reset.
      $display("cycle %0d: phase vector as reset ends", cycle);
      first = 4;
      clear_plan();
      flushed = 0;
      model.exact = 1;
      model.backpressure = 0;
      newest_raster = NO_RASTER;
      row_pace = 2;
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      repeat (8) @(posedge clk);
      #(period_ns * 0.6);
      rst_n = 1'b1;
      reset_shadow();
      @(posedge clk);
      plan_frame(first, 1, 57, -33);
      plan_frame(first + 1, 0);
      plan_frame(first + 2, 1, -81, 12);
      for (int f = first; f < first + 3; f++) begin
        plan_flash(f, 1, 100 + 200 * (f - first), 300);
        plan_sparse(f, 10, KIND_ANY);
        for (int k = 0; k < 12; k++) begin
          void'(plan_event(f, 40 + 60 * k, 600 + 7 * k, KIND_JITTER));
        end
      end
      plan_flash(first, 3, 900, 700);

      // reset in the middle of the third frame with the vector offered again while rst_n is low
      while (!open_at.exists(first + 2)) begin
        @(posedge clk);
      end
      while (newest_raster < raster(first + 2, 500)) begin
        @(posedge clk);
      end
      $display("cycle %0d: core reset in frame %0d, vector offered during it", cycle, first + 2);
      @(posedge clk);
      #(period_ns * 0.4);
      rst_n = 1'b0;
      @(posedge clk);
      frame_queue.push_front('{frame: first + 2, send: 1, motion_x: frame_motion_x[first + 2], motion_y: frame_motion_y[first + 2]});
      plan_frame(first + 3, 1, 5, 140);
      plan_frame(first + 4, 0);
      plan_frame(first + 5, 1, -200, -3);
      for (int f = first + 3; f < first + 6; f++) begin
        plan_sparse(f, 10, KIND_ANY);
        for (int k = 0; k < 12; k++) begin
          void'(plan_event(f, 40 + 60 * k, 600 + 7 * k, KIND_JITTER));
        end
      end
      plan_flash(first + 3, 3, 450, 100);
      repeat (8) @(posedge clk);
      #(period_ns * 0.6);
      rst_n = 1'b1;
      reset_shadow();
      run_traffic();
      flush();
      settle("vectors");

      // Vectors for four tags in quiet frames, then a core reset and four frames of those tags
      // without a vector, in which every passing event must leave with cause no vector. Each round
      // takes four tags, because a vector clears the one four frames older.
      for (int round = 0; round < 2; round++) begin
        new_phase($sformatf("vectors across a core reset, tags %0d to %0d", 4 * round, 4 * round + 3), 1, 3);
        row_pace = 0;
        vector_gap = 0;
        for (int f = 4 * round + 8; f < 4 * round + 12; f++) begin
          plan_frame(f, 1);
        end
        run_traffic();
        repeat (20) @(posedge clk);
        core_reset(8);
        clear_plan();
        newest_raster = NO_RASTER;
        for (int f = 4 * round; f < 4 * round + 4; f++) begin
          plan_frame(f, 0);
        end
        plan_crossings(4 * round, 4);
        run_traffic();
        flush();
        settle("vectors across a core reset");
      end
    endtask

    // Each frame ends with one event on a lane of its own, offered after every other, and the same
    // lane opens the next frame back to back with it. That lane has used its queue share of the
    // frame, so its last event must be refused although the next frame follows at once.
    function void plan_crossings(int first, int frames);
      int lane;
      for (int f = first; f < first + frames; f++) begin
        lane = f % LANES;
        for (int r = 0; r < FRAME_SHARE; r++) begin
          void'(plan_event(f, r, lane * LANE_COLUMNS + 10 + (r * 7) % 190, KIND_PASS, 0, 0, -1, 2 * r + 1));
        end
        for (int l = 0; l < LANES; l++) begin
          for (int k = 0; k < 3 && l != lane; k++) begin
            void'(plan_event(f, 3 + 12 * k + pick(8), l * LANE_COLUMNS + 10 + pick(200), KIND_ANY));
          end
        end
        void'(plan_event(f, FRAME_SHARE + 2, ((lane + 2) % LANES) * LANE_COLUMNS + 240, KIND_HIT));
        void'(plan_event(f, FRAME_SHARE + 3, lane * LANE_COLUMNS + 230, KIND_PASS, 4, 0, raster(f, FRAME_SHARE + 2)));
        if (f + 1 < first + frames) begin
          for (int r = 0; r < 3; r++) begin
            void'(plan_event(f + 1, r, lane * LANE_COLUMNS + 215 + 4 * r, KIND_PASS));
          end
        end
      end
    endfunction

    // resets alone, together, at minimum length and in mid-traffic

    // Offer a lane event, a vector and AXI accesses from the first cycle after a reset ends.
    task access_after_reset(string what, int frame);
      axi_result_t read_result_local;
      axi_result_t write_result_local;
      plan_frame(frame, 1);
      void'(plan_event(frame, 10, 20, KIND_PASS));
      void'(plan_event(frame, 10, 520, KIND_PASS));
      if (!open_at.exists(frame)) begin
        open_at[frame] = cycle;
      end
      fork
        axi_read(ADDRESS_NEIGHBOURS, read_result_local);
        axi_write(ADDRESS_HIT_MULT, 32'h31, 4'hf, write_result_local);
      join
      if (read_result_local.aborted || read_result_local.resp != 0 || read_result_local.data != shadow[int'(ADDRESS_NEIGHBOURS)]) begin
        fail($sformatf("%s: first read gives resp %0d data %h, expected %h", what, read_result_local.resp, read_result_local.data, shadow[int'(ADDRESS_NEIGHBOURS)]));
      end
      if (write_result_local.aborted || write_result_local.resp != 0) begin
        fail($sformatf("%s: first write gives resp %0d", what, write_result_local.resp));
      end
      read_expect(ADDRESS_HIT_MULT, 32'h31, what);
      write_ok(ADDRESS_HIT_MULT, DEFAULT_HIT_MULT);
      run_traffic();
    endtask

    task test_resets();
      axi_result_t result;
      logic [31:0] value;
      out_mode = OUT_RANDOM;
      out_ready_percent = 75;

      // AXI reset alone in mid-traffic, with a read in flight: the core goes on filtering
      new_phase("AXI reset in traffic", 1, 3);
      build_light(0, 4, 10, 12, 3);
      while (!open_at.exists(1)) begin
        @(posedge clk);
      end
      fork
        begin
          axi_read(counter_address(1, COUNT_HIT), result, 0, 3);
          if (!result.aborted && result.resp != 0) begin
            fail("read cut by an AXI reset answered with an error");
          end
        end
        begin
          repeat (3) @(posedge axi_aclk);
          axi_reset(4);
        end
      join
      axi_read(ADDRESS_NEIGHBOURS, result);
      if (result.aborted || result.resp != 0 || result.data != 3) begin
        fail($sformatf("read in the first cycle after the AXI reset: resp %0d data %h", result.resp, result.data));
      end
      run_traffic();
      flush();
      settle("AXI reset in traffic");

      // core reset alone in mid-traffic, with a write in flight and lanes waiting
      new_phase("core reset in traffic", 1, 3);
      build_light(0, 4, 10, 12, 3);
      while (newest_raster < raster(1, 400)) begin
        @(posedge clk);
      end
      fork
        begin
          axi_write(ADDRESS_JITTER_FRAC, 32'h0123, 4'hf, result, 0, 0, 0);
        end
        begin
          repeat (2) @(posedge axi_aclk);
          core_reset(8, 0.45);
        end
      join
      if (!result.aborted && result.resp == 0 && result.accept_cycle > core_fall_cycle && !result.accept_in_reset) begin
        read_expect(ADDRESS_JITTER_FRAC, 32'h0123, "write taken after core reset");
        write_ok(ADDRESS_JITTER_FRAC, DEFAULT_JITTER_FRAC);
      end else begin
        read_expect(ADDRESS_JITTER_FRAC, DEFAULT_JITTER_FRAC, "after core reset");
      end
      run_traffic();
      flush();
      settle("core reset in traffic");

      // each reset alone at minimum length, then accesses in its first cycle
      $display("cycle %0d: phase minimum resets", cycle);
      clear_plan();
      flushed = 0;
      model.exact = 1;
      newest_raster = NO_RASTER;
      core_reset(8);
      access_after_reset("core reset of 8 cycles", 0);
      axi_reset(4);
      access_after_reset("AXI reset of 4 cycles", 1);
      both_resets(8, 4);
      newest_raster = NO_RASTER;
      clear_plan();
      access_after_reset("both resets at minimum length", 0);

      // staggered: the AXI reset ends while the core is still in reset, then the reverse
      fork
        core_reset(12);
        begin
          repeat (2) @(posedge clk);
          axi_reset(4);
        end
      join
      clear_plan();
      newest_raster = NO_RASTER;
      access_after_reset("AXI reset inside core reset", 0);
      fork
        axi_reset(9);
        begin
          repeat (3) @(posedge clk);
          core_reset(8);
        end
      join
      clear_plan();
      newest_raster = NO_RASTER;
      access_after_reset("core reset inside AXI reset", 0);
      run_traffic();

      // Release rst_n in each phase of axi_aclk with a read and a write waiting, so that the
      // first ready shows the earliest edge at which the core-reset flag clears.
      for (int phase = 0; phase < 2; phase++) begin
        $display("cycle %0d: core reset released in phase %0d of axi_aclk, accesses waiting", cycle, phase);
        @(posedge axi_aclk);
        repeat (phase) @(posedge clk);
        core_reset(8);
        clear_plan();
        newest_raster = NO_RASTER;
        access_after_reset($sformatf("core reset released in phase %0d of axi_aclk", phase), 0);
      end
      run_traffic();

      // traffic after all of it, exact
      new_phase("traffic after resets", 1, 2);
      build_light(0, 4, 10, 16, 3);
      run_traffic();
      flush();
      settle("traffic after resets");
      read_ok(ADDRESS_ID, value);
      if (value != ID_VALUE) begin
        fail($sformatf("ID reads %h", value));
      end

      // scan test mode with scan_en low: the tester drives both resets past their synchronizers
      test_mode = 1'b1;
      axi_reset(4);
      new_phase("test mode, resets taken directly", 1, 3);
      build_light(0, 3, 6, 6, 2);
      run_traffic();
      flush();
      settle("test mode, resets taken directly");
      test_mode = 1'b0;
    endtask

    // a reset in each cycle of a register access between the clocks

    task crossing_case(bit core, bit write, int offset, int response_delay = 0, real phase = -1.0);
      axi_result_t result;
      logic [7:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      address = core ? ADDRESS_JITTER_FRAC : counter_address(3, COUNT_REFUSED);
      old_value = core ? 32'h00001234 : 32'h11111111 * (offset % 15 + 1);
      new_value = core ? 32'h0000abcd : ~old_value;
      write_ok(address, old_value);

      // A negative offset starts the access that many cycles after the reset instead.
      fork
        begin
          if (offset < 0) begin
            @(posedge axi_aclk);
            repeat (-offset) @(posedge clk);
          end
          if (write) begin
            axi_write(address, new_value, 4'hf, result, 0, 0, response_delay);
          end else begin
            axi_read(address, result);
          end
        end
        begin
          @(posedge axi_aclk);
          repeat (offset > 0 ? offset : 0) @(posedge clk);
          #(period_ns * (phase >= 0.0 ? phase : 0.15 + 0.1 * (offset % 7)));
          if (core) begin
            rst_n = 1'b0;
            repeat (8) @(posedge clk);
            #(period_ns * 0.5);
            rst_n = 1'b1;
          end else begin
            axi_aresetn = 1'b0;
            repeat (4) @(posedge axi_aclk);
            #(period_ns * 0.5);
            axi_aresetn = 1'b1;
          end
        end
      join
      if (core) begin
        reset_shadow();
      end
      wait_axi_open();

      // read-back: all old or all new, or the default after a core reset
      read_ok(address, value);
      if (core) begin
        if (write && !result.aborted && result.resp == 0 && result.accept_cycle > core_fall_cycle && !result.accept_in_reset) begin
          if (value !== new_value) begin
            fail($sformatf("core reset at offset %0d before a write was taken: JITTER_FRAC reads %h, expected %h", offset, value, new_value));
          end
          update_shadow(address, new_value, 4'hf);
        end else if (value !== 32'(DEFAULT_JITTER_FRAC)) begin
          fail($sformatf("core reset at offset %0d of a %s: JITTER_FRAC reads %h", offset, choose(write, "write", "read"), value));
        end
      end else if (write) begin
        if (value !== old_value && value !== new_value) begin
          fail($sformatf("AXI reset at offset %0d of a write: counter reads %h, neither %h nor %h", offset, value, old_value, new_value));
        end
        if (!result.aborted && result.resp == 0 && value !== new_value) begin
          fail($sformatf("AXI reset at offset %0d: write answered OKAY but counter reads %h", offset, value));
        end
      end else begin
        if (value !== old_value) begin
          fail($sformatf("AXI reset at offset %0d of a read: counter changed to %h", offset, value));
        end
        if (!result.aborted && result.resp == 0 && result.data !== old_value) begin
          fail($sformatf("AXI reset at offset %0d: read answered %h, expected %h", offset, result.data, old_value));
        end
      end
      if (!core || !write) begin
        if (!result.aborted && result.resp == 0 && !write && result.data !== old_value && !(core && result.data === 32'(DEFAULT_JITTER_FRAC))) begin
          fail($sformatf("%s reset at offset %0d: read answered OKAY with %h", choose(core, "core", "AXI"), offset, result.data));
        end
      end
    endtask

    task test_crossing();
      out_mode = OUT_HIGH;
      new_phase("resets across register accesses", 1, 3);
      for (int core = 1; core >= 0; core--) begin
        for (int write = 1; write >= 0; write--) begin
          $display("cycle %0d: %s reset swept over a register %s", cycle, choose(core, "core", "AXI"), choose(write, "write", "read"));
          responses.delete();
          for (int offset = 0; offset < 36; offset++) begin
            crossing_case(core, write, offset);
          end
          foreach (responses[key]) begin
            $display("  %0d responses: %s", responses[key], key);
          end
        end
      end

      // A write offered just after rst_n falls can still be taken before the core-reset flag
      // rises, and it must not reach the core once the reset ends. The write starts up to seven
      // cycles after the fall, which is placed at four points of a cycle, and the master holds
      // BREADY low meanwhile.
      $display("cycle %0d: register write offered in the cycles after rst_n falls, BREADY held low", cycle);
      responses.delete();
      for (int step = 0; step < 32; step++) begin
        crossing_case(1, 1, -(step / 4), 10, 0.1 + 0.22 * (step % 4));
      end
      foreach (responses[key]) begin
        $display("  %0d responses: %s", responses[key], key);
      end

      // Repeat accesses after rst_n falls in scan test mode, where rst_n reaches the core
      // without its synchronizer. Writes, with BREADY held low, and reads take turns by offset.
      $display("cycle %0d: register accesses after rst_n falls in test mode", cycle);
      test_mode = 1'b1;
      responses.delete();
      for (int step = 0; step < 36; step++) begin
        crossing_case(1, (step / 4) % 2 == 0, -(step / 4), (step / 4) % 2 == 0 ? 10 : 0, 0.1 + 0.22 * (step % 4));
      end
      test_mode = 1'b0;
      foreach (responses[key]) begin
        $display("  %0d responses: %s", responses[key], key);
      end

      // the block still filters exactly afterwards
      new_phase("traffic after the sweep", 1, 3);
      build_light(0, 4, 8, 10, 2);
      run_traffic();
      flush();
      settle("traffic after the sweep");
    endtask

    // Lane 3 stores records in every frame from frame 0 on, so that replay B never catches up
    // with the writes. Candidate (n, r, 900) of frames 6 to 8 has its five neighbours in frame
    // n - 1 at row r + 2, the last five of fourteen records there. All fourteen become eligible
    // for replay B at once when the newest position jumps from r - 2 to r + 6 in frame n + 1,
    // which also releases the candidate as far as the positions and replay A go. Only replay B's
    // progress then holds the candidate back while B's buffer runs empty between reads.
    function void plan_replay_case();
      int r;
      for (int f = 0; f <= 9; f++) begin
        plan_frame(f, 1);
      end
      for (int f = 0; f <= 9; f++) begin
        for (int k = 0; k < 4; k++) begin
          void'(plan_event(f, k == 0 ? 20 : 350 + 300 * (k - 1), 3 * LANE_COLUMNS + 20 + 3 * f + 40 * k, KIND_PASS));
        end
      end
      for (int n = 6; n <= 8; n++) begin
        r = 200 + 300 * (n - 6);
        for (int k = 0; k < 9; k++) begin
          void'(plan_event(n - 1, r + 2, 3 * LANE_COLUMNS + 10 + 6 * k, KIND_PASS));
        end
        for (int c = 898; c <= 902; c++) begin
          void'(plan_event(n - 1, r + 2, c, KIND_PASS));
        end
        void'(plan_event(n, r, 900, KIND_PASS));
      end

      // failing events every second row on lanes 0 and 1, none in rows r to r + 4 of frame n + 1
      for (int f = 0; f <= 9; f++) begin
        for (int row = 0; row < ROWS; row += 2) begin
          if (f >= 7 && row >= 200 + 300 * (f - 7) && row <= 204 + 300 * (f - 7)) begin
            continue;
          end
          void'(plan_event(f, row, ((row / 2) % 2) * LANE_COLUMNS + 241 + (row / 2) % 9, KIND_HIT));
        end
      end
    endfunction

    // frame-tag wrap, quiet, sparse and missing-vector frames, then a long output stall

    task test_wrap();
      out_mode = OUT_RANDOM;
      out_ready_percent = 60;

      // With +quiet_gap, frames 5 to 7 have no vector either. Three frames with neither a vector
      // nor an event are outside the interface, and the run is expected to fail.
      if (quiet_gap) begin
        new_phase("frame-tag wrap, three quiet frames without a vector", 1, 2);
      end else begin
        new_phase("frame-tag wrap", 1, 2);
      end
      for (int f = 0; f < 13; f++) begin
        plan_frame(f, f != 9 && !(quiet_gap && f >= 5 && f <= 7));
      end

      // Frame 9 has no vector: tag 1 was last sent for frame 1 and lapsed when frame 5 began.
      // Frames 5 to 7 are quiet, so only their vectors carry the newest position to the flash.
      plan_flash(8, 3, 700, 498);
      plan_flash(0, 3, 40, 10);
      for (int f = 0; f < 13; f++) begin
        if (f == 3 || (f >= 5 && f <= 7)) begin
          continue;
        end
        if (f == 4 || f == 11) begin
          void'(plan_event(f, 520, 333, KIND_PASS));
          continue;
        end
        if (f != 2 && f != 6 && f != 10) begin
          plan_sparse(f, 6, KIND_ANY);
        end
        plan_clock(f);
        if (f < 12) begin
          plan_clump(f, (f == 2 || f == 3 || f == 6 || f == 10) ? 1 : 2, 100 + 70 * (f % 12), 60 + 80 * (f % 12), 5);
        end
      end
      run_traffic();
      flush();
      settle("frame-tag wrap");
      if (quiet_gap) begin
        return;
      end

      out_mode = OUT_HIGH;
      new_phase("replay B across the frame-tag wrap, N 5", 1, 5);
      plan_replay_case();
      run_traffic();
      flush();
      settle("replay B across the frame-tag wrap, N 5");

      // long output stall with heavy traffic: the output buffer fills and holds the lanes
      new_phase("output stall", 0, 3);
      out_mode = OUT_LOW;
      for (int f = 0; f < 3; f++) begin
        plan_frame(f, 1);
        for (int r = 100; r < 106; r++) begin
          for (int l = 0; l < LANES; l++) begin
            for (int k = 0; k < 45; k++) begin
              void'(plan_event(f, r, l * LANE_COLUMNS + pick(LANE_COLUMNS), k % 2 == 0 ? KIND_PASS : KIND_ANY));
            end
          end
        end
      end
      model.backpressure = 1;
      while (stall_cycles < 200 && traffic_busy() && cycle < watchdog_cycles - 1000) begin
        @(posedge clk);
      end
      $display("cycle %0d: lanes held by the full output for %0d cycles, %0d records so far", cycle, stall_cycles, out_count);
      repeat (2000) @(posedge clk);
      out_mode = OUT_RANDOM;
      out_ready_percent = 50;
      run_traffic();
      flush();
      settle("output stall");
    endtask

    // frames compared four or more apart

    // passing event that must be placed
    function void plan_pass(int frame, int row, int column, int gap = 0, int not_before = 0);
      if (!plan_event(frame, row, column, KIND_PASS, gap, 0, -1, not_before)) begin
        fail($sformatf("bench could not place an event at frame %0d row %0d column %0d", frame, row, column));
      end
    endfunction

    // Lane 1 takes 21 events at the end of frame f, one every two cycles, and three early in
    // frame f + 1, where every position then stops. Frames f + 2 and f + 3 pass with neither a
    // vector nor an event, so that the vector of f + 4 moves the positions four frames beyond
    // the candidates of frame f that still wait. At N 0 every candidate must pass as coherent.
    task frames_apart_skipped();
      int first;
      int coherent;
      fef_event e;
      out_mode = OUT_HIGH;
      new_phase("two frames passed over", 1, 0, 'h30, 'h200);
      first = 3;
      vector_gap = 600;
      for (int f = first; f <= first + 4; f++) begin
        plan_frame(f, f != first + 2 && f != first + 3, 0, 0);
      end
      plan_frame(first + 5, 1);

      // lane 1 alone in frames f and f + 1
      for (int k = 0; k < 21; k++) begin
        plan_pass(first, 900 + 5 * k, 270 + 10 * k, 1, 1);
      end
      for (int k = 0; k < 3; k++) begin
        plan_pass(first + 1, 10 + 10 * k, 300 + 60 * k);
      end

      // every lane in frame f + 4 as soon as its vector is taken, then an ordinary frame
      for (int r = 100; r <= 1000; r += 100) begin
        for (int l = 0; l < LANES; l++) begin
          plan_pass(first + 4, r, l * LANE_COLUMNS + 20 + r / 10, 0, 1);
        end
      end
      plan_sparse(first + 5, 8, KIND_ANY);
      plan_clock(first + 5);
      run_traffic(200000, "two frames passed over");
      flush();
      settle("two frames passed over");

      // count lane 1's coherent records of frames f and f + 1
      coherent = 0;
      for (int i = model.epoch_first[model.epoch - 1]; i < model.events.size(); i++) begin
        e = model.events[i];
        if (e.lane == 1 && (e.frame == first || e.frame == first + 1) && e.seen && e.cause == CAUSE_COHERENT) begin
          coherent++;
        end
      end
      $display("cycle %0d: lane 1 put out %0d of its 24 records of frames %0d and %0d as coherent", cycle, coherent, first, first + 1);
      if (coherent != 24) begin
        fail($sformatf("two frames passed over: lane 1 put out %0d of 24 records as coherent", coherent));
      end
    endtask

    // The same shape in random traffic, repeated: a full frame, a frame of at most six records a
    // lane that all come early in it, and two frames with neither a vector nor an event. Windows
    // can refuse copies when a whole frame is replayed at once, so outcomes are bounded.
    task frames_apart_skipped_random(int rounds);
      int frame;
      int row;
      string phase;
      out_mode = OUT_RANDOM;
      out_ready_percent = 50;
      phase = $sformatf("two frames passed over %0d times in random traffic", rounds);
      new_phase(phase, 0, 2, 'h30, 'h200);
      row_pace = 1;
      for (int round = 0; round < rounds; round++) begin
        frame = 4 * round;
        plan_frame(frame, 1);
        plan_frame(frame + 1, 1);
        plan_frame(frame + 2, 0, 0, 0);
        plan_frame(frame + 3, 0, 0, 0);

        // full frame
        for (int i = 0; i < 40; i++) begin
          plan_clump(frame, 1, pick(1037), pick(997), 2 + pick(5));
        end
        plan_sparse(frame, 12, KIND_ANY);
        plan_clock(frame);

        // short frame, over by row 40
        for (int l = 0; l < LANES; l++) begin
          for (int k = 1 + pick(6); k > 0; k--) begin
            row = pick(40);
            void'(plan_event(frame + 1, row, l * LANE_COLUMNS + pick(LANE_COLUMNS), KIND_PASS));
          end
        end
      end
      run_traffic(200000, phase);
      flush();
      settle(phase);
    endtask

    // The output is held from the start while sixteen frames of moderate traffic go on. It is
    // released once the newest position is twelve frames on, or once every offer has been held
    // for 2,000 cycles, which is how the block holds its sources back when it can't keep up.
    task frames_apart_stalled();
      longint progress;
      longint marker;
      longint start;
      int idle;
      int opened;
      bit held;
      string phase;
      phase = "output held while frames go on";
      out_mode = OUT_LOW;
      new_phase(phase, 0, 2, 'h30, 'h200);
      model.backpressure = 1;
      row_pace = 0;
      vector_gap = 300;
      for (int f = 0; f < 16; f++) begin
        plan_frame(f, 1);
        for (int i = 0; i < 40; i++) begin
          plan_clump(f, 1, pick(1037), pick(997), 2 + pick(5));
        end
        plan_sparse(f, 10, KIND_ANY);
        plan_clock(f);
      end

      // run with the output held, and release it
      idle = 0;
      progress = -1;
      opened = 0;
      start = cycle;
      while (traffic_busy()) begin
        @(posedge clk);
        marker = longint'(model.events.size()) + last_vector_cycle;
        held = att_valid;
        for (int l = 0; l < LANES; l++) begin
          held |= lane_valid[l];
        end
        idle = marker == progress && held ? idle + 1 : 0;
        progress = marker;
        if (open_at.num() != opened) begin
          opened = open_at.num();
          report_progress(phase);
        end
        if (out_mode == OUT_LOW && ((model.newest_valid && model.newest_frame >= 12) || idle >= 2000)) begin
          $display("cycle %0d: output released with the newest position in frame %0d, after %0d cycles in which every offer was held", cycle,
            model.newest_frame, idle);
          out_mode = OUT_HIGH;
        end
        if (cycle - start > 200000) begin
          fail("output held while frames go on: traffic still queued after 200000 cycles");
          print_heads();
          clear_plan();
          break;
        end
      end
      flush();
      settle(phase);
    endtask

    // Every lane is offered an event in every cycle, half of them passing, so that the records
    // beyond the queue share take the merge ahead of the candidates of earlier frames.
    task frames_apart_overload(int frames, int per_lane);
      int kind;
      string phase;
      phase = $sformatf("lanes offered an event every cycle, %0d frames of %0d events a lane", frames, per_lane);
      out_mode = OUT_HIGH;
      new_phase(phase, 0, 0, 'h30, 'h200);
      model.backpressure = 1;
      row_pace = 0;
      vector_gap = 0;
      for (int f = 0; f < frames; f++) begin
        plan_frame(f, 1);
        for (int l = 0; l < LANES; l++) begin
          for (int k = 0; k < per_lane; k++) begin
            kind = k % 2 == 0 ? KIND_PASS : (k % 4 == 1 ? KIND_HIT : KIND_JITTER);
            void'(plan_event(f, k * ROWS / per_lane, l * LANE_COLUMNS + pick(LANE_COLUMNS), kind));
          end
        end
      end
      run_traffic(300000, phase);
      flush();
      settle(phase);
    endtask

    // event of any kind that must be placed
    function void plan_placed(int frame, int row, int column, int kind, int not_before = 0);
      if (!plan_event(frame, row, column, kind, 0, 0, -1, not_before)) begin
        fail($sformatf("bench could not place an event at frame %0d row %0d column %0d", frame, row, column));
      end
    endfunction

    // Frames far shorter than the replays and judging of a frame: two passing events a frame,
    // light, dense, vector-only and passed-over frames, and one lane offered an event in every
    // cycle in frames of 250 cycles. Each vector is offered in the cycle after the previous
    // frame's last event is taken, and each frame's first event with its vector or a cycle
    // later. At N 0 every candidate must leave, and each outcome and count is checked exactly
    // once the phase settles.
    task frames_apart_short();
      string phase;
      int frame;
      int lane;
      int row;
      int column;
      int kind;
      int shape;
      int passed_over;
      int shapes [5] = '{2, 3, 3, 0, 1};
      phase = "short frames";
      out_mode = OUT_HIGH;
      new_phase(phase, 1, 0, 'h30, 'h200);
      model.deferred = 1;
      row_pace = 0;
      vector_gap = 0;
      frame = 0;

      // two passing events on one lane, the first with the vector or a cycle after it
      lane = 0;
      row = 0;
      column = 0;
      for (int k = 0; k < 24; k++) begin
        plan_frame(frame, 1);
        if (k == 0 || pick(3) == 0) begin
          lane = pick(LANES);
          row = 10 + pick(ROWS - 20);
          column = lane * LANE_COLUMNS + 2 + pick(LANE_COLUMNS - 4);
        end else begin
          // Stay beside the previous pair, so that the counts reach across frames.
          row = row + pick_signed(1);
          column = column + pick_signed(1);
          row = row < 10 ? 10 : (row > ROWS - 10 ? ROWS - 10 : row);
          column = column < lane * LANE_COLUMNS + 2 ? lane * LANE_COLUMNS + 2 : column;
          column = column > lane * LANE_COLUMNS + LANE_COLUMNS - 3 ? lane * LANE_COLUMNS + LANE_COLUMNS - 3 : column;
        end
        plan_pass(frame, row, column, 0, pick(2));
        plan_pass(frame, row + 1 + pick(2), column + pick_signed(2));
        frame++;
      end

      // Mix light (0), dense (1), vector-only (2) and passed-over (3) frames. The first five
      // shapes are fixed, so that every shape and two frames passed over in a row come up.
      passed_over = 0;
      for (int k = 0; k < 12; k++) begin
        shape = k < 5 ? shapes[k] : pick(5) % 4;
        if (shape == 3 && passed_over == 2) begin
          shape = 0;
        end
        passed_over = shape == 3 ? passed_over + 1 : 0;
        plan_frame(frame, shape != 3);
        case (shape)
          0: begin
            for (int i = 1 + pick(4); i > 0; i--) begin
              lane = pick(LANES);
              void'(plan_event(frame, pick(ROWS), lane * LANE_COLUMNS + pick(LANE_COLUMNS), KIND_ANY));
            end
          end
          1: begin
            // Pass four events a lane. A window can hold copies from about six frames at once,
            // and a fuller one would refuse a copy, which changes a count unseen.
            for (int l = 0; l < LANES; l++) begin
              for (int i = 0; i < 32; i++) begin
                kind = i % 8 == 0 ? KIND_PASS : (i % 2 == 1 ? KIND_HIT : KIND_JITTER);
                plan_placed(frame, 32 * i + pick(3), l * LANE_COLUMNS + 60 + pick(12), kind);
              end
            end
          end
          default: ;
        endcase
        frame++;
      end

      // Put two frames with a vector alone before the last part. The frame limit then holds
      // its events until the frames before are judged, so its refusals can change no count.
      for (int k = 0; k < 2; k++) begin
        plan_frame(frame, 1);
        frame++;
      end

      // One lane is offered an event in every cycle, half of them passing. That asks for three
      // window insertions every two cycles, more than the window takes, so many candidates pass
      // as window full, which is allowed here. Passing events lie eight rows apart, and in
      // columns that change from frame to frame, so that a refused live or B copy changes no
      // count.
      lane = pick(LANES);
      for (int k = 0; k < 14; k++) begin
        plan_frame(frame, 1);
        for (int i = 0; i < 250; i++) begin
          row = 4 * i + pick(2);
          kind = i % 2 == 0 ? KIND_PASS : (i % 4 == 1 ? KIND_HIT : KIND_JITTER);
          plan_placed(frame, row, lane * LANE_COLUMNS + 20 + 80 * (k % 3) + pick(8), kind);
          if (kind == KIND_PASS) begin
            model.allow_window_full(lane, frame, row);
          end
        end
        frame++;
      end

      // Release the last frames with three vectors alone.
      for (int k = 0; k < 3; k++) begin
        plan_frame(frame + k, 1);
      end
      run_traffic(40000, phase);
      wait_output_quiet(200);
      settle(phase);
    endtask

    // two frames of radiation hits on every lane, which carry the positions past the last candidates
    function void plan_hit_frames(int first_frame);
      for (int f = first_frame; f < first_frame + 2; f++) begin
        plan_frame(f, 1);
        plan_clock(f);
      end
    endfunction

    // Lane 1 takes events in frames f to f + 2, each with a vector of no motion, and one early in
    // f + 5, which has none, so that the vector of f + 8 can come up to six frames beyond the frame
    // limit. Every lane then takes eight events of f + 8, alternately passing and jitter under that
    // vector, which must leave as coherent and be dropped as jitter.
    task frames_apart_vector_ahead();
      string phase;
      int first;
      int rows [3] = '{10, 500, 1000};
      int row;
      int coherent;
      int jitter;
      logic [31:0] value;
      fef_event e;
      phase = "vector up to six frames beyond the frame limit";
      out_mode = OUT_HIGH;
      new_phase(phase, 1, 0, 'h30, 'h200);
      row_pace = 0;
      vector_gap = 0;
      first = 1;
      for (int f = first; f < first + 3; f++) begin
        plan_frame(f, 1, 0, 0);
      end
      for (int f = first + 3; f < first + 8; f++) begin
        plan_frame(f, 0, 0, 0);
      end
      plan_frame(first + 8, 1, 600 + pick(1448), 600 + pick(1448));

      // Lane 1 is alone up to frame f + 5. A window of 12 entries can refuse its copies while
      // these frames last a few cycles, so its records of frames f to f + 2 may pass as window full.
      model.deferred = 1;
      for (int k = 0; k < 4; k++) begin
        plan_pass(first, 1027 + 4 * k, 270 + 200 * k / 3, 1);
        model.allow_window_full(1, first, 1027 + 4 * k);
      end
      for (int k = 0; k < 3; k++) begin
        plan_pass(first + 1, rows[k], 300 + 60 * k);
        model.allow_window_full(1, first + 1, rows[k]);
      end
      row = pick(3);
      plan_pass(first + 2, row, 330 + pick(100));
      model.allow_window_full(1, first + 2, row);
      plan_pass(first + 5, 5 + pick(10), 300 + pick(150));

      // every lane in frame f + 8, then two frames of radiation hits
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < 8; k++) begin
          plan_placed(first + 8, 20 + 120 * k, l * LANE_COLUMNS + 20 + 25 * k, (k + l) % 2 == 0 ? KIND_PASS : KIND_JITTER);
        end
      end
      plan_hit_frames(first + 9);
      run_traffic(40000, phase);
      wait_output_quiet(200);
      settle(phase);

      // check frame f + 8 against the kinds planned, and the jitter counters
      coherent = 0;
      jitter = 0;
      for (int i = model.epoch_first[model.epoch - 1]; i < model.events.size(); i++) begin
        e = model.events[i];
        if (e.frame != first + 8) begin
          continue;
        end
        if (((e.row - 20) / 120 + e.lane) % 2 == 1) begin
          if (e.result != TEST_JITTER) begin
            fail($sformatf("bench fault: %s planned as jitter has lane result %0d", model.describe(e), e.result));
          end
        end else if (e.seen && e.cause == CAUSE_COHERENT) begin
          coherent++;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        read_ok(counter_address(l, COUNT_JITTER), value);
        jitter += int'(value);
      end
      $display("cycle %0d: frame %0d put out %0d of its 16 passing events as coherent, and the jitter counters add up to %0d for its 16 jitter events",
        cycle, first + 8, coherent, jitter);
      if (jitter != 16 || coherent != 16) begin
        fail($sformatf("vector beyond the frame limit: %0d of 16 passing events left as coherent, jitter counters add up to %0d of 16", coherent, jitter));
      end
    endtask

    // Lanes 0 and 3 take 300 passing events each in frame f with the output held, which keeps
    // the frame limit at f + 2, and single events of f + 3, f + 5 and f + 8 follow on lanes 1, 2,
    // and 0 and 3, each offered once it lies at most three frames after the newest input taken.
    // The output is released 3,000 cycles after lane 0's event of f + 8 is taken, or after 3,000
    // cycles in which no input was taken, and two frames of radiation hits follow.
    task frames_apart_events_ahead();
      string phase;
      int first;
      int idle;
      int opened;
      int scanned;
      int found;
      int no_vector;
      int lost;
      int late;
      longint progress;
      longint marker;
      longint taken_at;
      longint start;
      fef_event e;
      phase = "events up to eight frames beyond the frame limit, output held";
      out_mode = OUT_LOW;
      new_phase(phase, 0, 0, 'h30, 'h200);
      model.backpressure = 1;
      row_pace = 0;
      vector_gap = 0;
      first = 5;
      for (int f = first; f < first + 3; f++) begin
        plan_frame(f, 1, 0, 0);
      end
      for (int f = first + 3; f <= first + 8; f++) begin
        plan_frame(f, 0, 0, 0);
      end
      for (int k = 0; k < 300; k++) begin
        plan_pass(first, k * ROWS / 300, 10 + (k * 7) % 230);
        plan_pass(first, k * ROWS / 300, 3 * LANE_COLUMNS + 10 + (k * 7) % 230);
      end
      plan_pass(first + 3, 10, LANE_COLUMNS + 245);
      plan_pass(first + 5, 10, 2 * LANE_COLUMNS + 245);
      plan_pass(first + 8, 10, 245);
      plan_pass(first + 8, 20, 3 * LANE_COLUMNS + 245);

      // run with the output held until the release
      idle = 0;
      progress = -1;
      taken_at = -1;
      scanned = model.events.size();
      opened = open_at.num();
      start = cycle;
      while (out_mode == OUT_LOW) begin
        @(posedge clk);
        marker = longint'(model.events.size()) + last_vector_cycle;
        idle = marker == progress ? idle + 1 : 0;
        progress = marker;
        for (; scanned < model.events.size(); scanned++) begin
          if (model.events[scanned].lane == 0 && model.events[scanned].frame == first + 8) begin
            taken_at = model.events[scanned].cycle;
          end
        end
        if (open_at.num() != opened) begin
          opened = open_at.num();
          report_progress(phase);
        end
        if (taken_at >= 0 && cycle >= taken_at + 3000) begin
          $display("cycle %0d: output released 3000 cycles after lane 0 took its event of frame %0d", cycle, first + 8);
          out_mode = OUT_HIGH;
        end else if (idle >= 3000) begin
          $display("cycle %0d: output released after 3000 cycles in which no input was taken, lane 0's event of frame %0d %s", cycle, first + 8,
            choose(taken_at >= 0, "taken", "not yet taken"));
          out_mode = OUT_HIGH;
        end
        if (cycle - start > 60000) begin
          fail("events beyond the frame limit: output still held after 60000 cycles");
          print_heads();
          out_mode = OUT_HIGH;
        end
      end
      plan_hit_frames(first + 9);
      run_traffic(40000, phase);
      wait_output_quiet(200);
      settle(phase);

      // every event of frames f + 3 to f + 8 must leave as no vector
      found = 0;
      no_vector = 0;
      lost = 0;
      late = 0;
      for (int i = model.epoch_first[model.epoch - 1]; i < model.events.size(); i++) begin
        e = model.events[i];
        if (model.passes(e) && !e.seen) begin
          lost++;
        end
        if (e.seen && e.cause == CAUSE_LATE) begin
          late++;
        end
        if (e.frame <= first + 2 || e.frame > first + 8) begin
          continue;
        end
        found++;
        if (e.seen && e.cause == CAUSE_NO_VECTOR) begin
          no_vector++;
        end
        $display("cycle %0d: lane %0d frame %0d row %0d taken at cycle %0d, %s", cycle, e.lane, e.frame, e.row, e.cycle,
          e.seen ? $sformatf("left with cause %0d", e.cause) : "never left");
      end
      $display("cycle %0d: %0d of the %0d events of frames %0d to %0d left as no vector, %0d passing events never left, %0d left as late", cycle,
        no_vector, found, first + 3, first + 8, lost, late);
      if (found != 4 || no_vector != 4 || lost != 0 || late != 0) begin
        fail($sformatf("events beyond the frame limit: %0d of %0d events left as no vector, %0d passing events never left, %0d left as late",
          no_vector, found, lost, late));
      end
    endtask

    // After the reset the vector of frame f is taken together with an event of f on each of two
    // lanes. Two cycles later the vector of f + 1 is taken with lane 0's first event of f + 1,
    // a jitter drop under it, and lane 0 offers a passing event of f + 1 right after, which
    // must wait until the first has left the input register.
    task frames_apart_parked_event();
      string phase;
      int first;
      int lane;
      int other;
      int row;
      int column;
      int jitter;
      longint start;
      logic [31:0] value;
      fef_event e;
      fef_event parked;
      fef_event next;
      phase = "second event over a parked one after the first vector";
      out_mode = OUT_HIGH;
      new_phase(phase, 1, 0, 'h30, 'h200);
      row_pace = 0;
      vector_gap = 1;
      first = 5;
      plan_frame(first, 1);
      plan_frame(first + 1, 1, 600 + pick(1448), -600 - pick(1448));
      lane = pick(LANES);
      other = (lane + 1 + pick(LANES - 1)) % LANES;
      row = 40 + pick(900);
      plan_pass(first, row, lane * LANE_COLUMNS + 10 + pick(230));
      plan_pass(first, row, other * LANE_COLUMNS + 10 + pick(230));
      row = 40 + pick(900);
      column = 10 + pick(200);
      plan_placed(first + 1, row, column, KIND_JITTER);
      plan_pass(first + 1, row + pick(3), column + 5 + pick(30));
      plan_hit_frames(first + 2);
      run_traffic(20000, phase);
      wait_output_quiet(200);
      settle(phase);

      // find the events and check the cycles that the case needs
      start = vector_cycle.exists(first) ? vector_cycle[first] : -1;
      parked = null;
      next = null;
      jitter = 0;
      for (int i = model.epoch_first[model.epoch - 1]; i < model.events.size(); i++) begin
        e = model.events[i];
        if (e.frame == first && e.cycle != start) begin
          fail($sformatf("second event over a parked one: lane %0d took its event of frame %0d at cycle %0d, the vector at %0d", e.lane, first, e.cycle, start));
        end
        if (e.lane == 0 && e.result == TEST_JITTER) begin
          jitter++;
        end
        if (e.frame == first + 1 && e.lane == 0) begin
          if (parked == null) begin
            parked = e;
          end else if (next == null) begin
            next = e;
          end
        end
      end
      if (parked == null || next == null || !vector_cycle.exists(first + 1)) begin
        fail("second event over a parked one: lane 0's events or the second vector were never taken");
        return;
      end
      read_ok(counter_address(0, COUNT_JITTER), value);
      $display("cycle %0d: vectors taken at cycles %0d and %0d, lane 0's events of frame %0d at %0d and %0d", cycle, start, vector_cycle[first + 1],
        first + 1, parked.cycle, next.cycle);
      $display("cycle %0d: lane 0's jitter counter reads %0d for %0d jitter drops, and its second event of frame %0d %s", cycle, value, jitter, first + 1,
        next.seen ? $sformatf("left with cause %0d", next.cause) : "never left");
      if (vector_cycle[first + 1] != start + 2 || parked.cycle != start + 2) begin
        fail($sformatf("second event over a parked one: the vector of frame %0d and lane 0's first event came at cycles %0d and %0d, not %0d",
          first + 1, vector_cycle[first + 1], parked.cycle, start + 2));
      end
      if (next.cycle == start + 3) begin
        fail($sformatf("second event over a parked one: lane 0 took a second event at cycle %0d, the cycle after one beyond the frame limit", next.cycle));
      end
      if (parked.result != TEST_JITTER || value != 32'(jitter) || !next.seen || next.cause != CAUSE_COHERENT) begin
        fail("second event over a parked one: lane 0's first event must be dropped and counted as jitter, and the second must leave as coherent");
      end
    endtask

    // After a reset the first input is the vector of frame f, of no motion, or an event of f,
    // which then has no vector, or that vector together with lane 1's event of f + 3. Spread,
    // lane 0's event of f and lane 1's event of f + 3 are the first inputs, and the chain goes
    // on from f + 3. Events of the frames after f, which have no vector, follow on lanes 1, 2,
    // 3, 0, 1 and so on, each step frames after the one before and offered in the cycle in
    // which the input before it is taken. Grouped, every event up to three frames after the
    // newest input goes out together, in the cycle in which the group before is taken. The frame
    // limit must hold them from its first cycles. Two frames of radiation hits follow, and every
    // event must leave once as no vector.
    task frames_apart_after_reset(string phase, int first_input, int step, int count, bit grouped = 0);
      int first;
      int last;
      int first_index;
      int first_event;
      int second_event;
      int lane;
      int idle;
      int opened;
      int no_vector;
      int lost;
      int late;
      int lanes [$];
      int frames [$];
      int columns [$];
      int groups [$];
      int found [$];
      bit offered;
      bit stuck;
      longint progress;
      longint marker;
      longint start;
      longint vector_at;
      longint first_at;
      longint previous;
      longint group_taken;
      string first_name;
      fef_event e;
      out_mode = OUT_HIGH;
      new_phase(phase, 1, 0, 'h30, 'h200);
      row_pace = 0;
      vector_gap = 0;
      quiet_frames_at_once = 1;
      offer_in_groups = grouped;
      for (int l = 0; l < LANES; l++) begin
        first_offer[l].delete();
      end
      first = 8 + pick(8);

      // Give the spread inputs the tags 2 and 5
      // A compare of the two that always read "not after" would take their OR, 7, as the latest
      // frame, which lies two frames after f + 3 and would let f + 4 pass the limit.
      if (first_input == FIRST_SPREAD) begin
        first = 10;
        first_together = 1;
      end
      last = first_input == FIRST_SPREAD ? first + MAX_LEAD_FRAMES + step * (count - 1) : first + step * count;
      first_index = first_input == FIRST_EVENT || first_input == FIRST_SPREAD ? 0 : 1;
      plan_frame(first, first_input == FIRST_VECTOR || first_input == FIRST_BOTH, 0, 0);
      for (int f = first + 1; f <= last; f++) begin
        plan_frame(f, 0, 0, 0);
      end
      // plan the chain, and number its groups
      for (int k = 0; k <= count; k++) begin
        lanes.push_back(k % LANES);
        frames.push_back(first_input == FIRST_SPREAD && k > 0 ? first + MAX_LEAD_FRAMES + step * (k - 1) : first + step * k);
        columns.push_back(lanes[k] * LANE_COLUMNS + 10 + pick(230));
        groups.push_back((first_input == FIRST_BOTH || first_input == FIRST_SPREAD) && k == 1 ? 0 : grouped ? (step * k - 1) / MAX_LEAD_FRAMES + 1 : k);
        if (k >= first_index) begin
          plan_pass(frames[k], 10, columns[k]);
        end
      end

      // Open the frames up to lane 1's event at once, so that the event goes out with the first input.
      if (first_input == FIRST_BOTH || first_input == FIRST_SPREAD) begin
        for (int f = first; f <= frames[1]; f++) begin
          open_at[f] = cycle;
        end
      end

      // Put a hit on every fourth row, rotating over the lanes from lane 2, which also takes the
      // second hit of the first frame. After the chain of events three frames apart, a limit that
      // let the chain through stops every port at this order instead of losing an event.
      for (int f = last + 1; f <= last + 2; f++) begin
        plan_frame(f, 1);
        for (int r = 0; r < ROWS; r += 4) begin
          lane = f == last + 1 && r == 4 ? 2 : (r / 4 + 2) % LANES;
          void'(plan_event(f, r, lane * LANE_COLUMNS + 100 + (r / 4) % 50, KIND_HIT));
        end
      end

      // run until every input is taken, or stop once the offers have waited 20,000 cycles
      idle = 0;
      progress = -1;
      stuck = 0;
      opened = open_at.num();
      start = cycle;
      while (traffic_busy()) begin
        @(posedge clk);
        marker = longint'(model.events.size()) + longint'(vector_cycle.num());
        offered = att_valid;
        for (int l = 0; l < LANES; l++) begin
          offered |= lane_valid[l];
        end
        idle = marker == progress && offered ? idle + 1 : 0;
        progress = marker;
        if (open_at.num() != opened) begin
          opened = open_at.num();
          report_progress(phase);
        end
        if (idle >= 20000 || cycle - start > 40000) begin
          if (idle >= 20000) begin
            fail($sformatf("%s: the block took no input for %0d cycles while inputs were offered", phase, idle));
          end else begin
            fail($sformatf("%s: traffic still queued after %0d cycles", phase, cycle - start));
          end
          print_heads();
          $display("  attitude: valid %b ready %b", att_valid, att_ready);
          for (int l = 0; l < LANES; l++) begin
            lane_queue[l].delete();
          end
          frame_queue.delete();
          stuck = 1;
          break;
        end
      end
      wait_output_quiet(200);
      settle(phase);

      // find the events of the case
      for (int k = 0; k <= count; k++) begin
        found.push_back(-1);
        for (int i = model.epoch_first[model.epoch - 1]; i < model.events.size(); i++) begin
          e = model.events[i];
          if (k >= first_index && e.lane == lanes[k] && e.frame == frames[k] && e.row == 10 && e.column == columns[k]) begin
            found[k] = i;
          end
        end
      end

      // check that the first inputs came first
      vector_at = vector_cycle.exists(first) ? vector_cycle[first] : -1;
      second_event = -1;
      case (first_input)
        FIRST_EVENT: begin
          first_name = $sformatf("lane 0's event of frame %0d", first);
          first_event = found[0];
          first_at = found[0] >= 0 ? model.events[found[0]].cycle : -1;
        end
        FIRST_BOTH: begin
          first_name = $sformatf("the vector of frame %0d and lane 1's event of frame %0d", first, frames[1]);
          first_event = found[1];
          first_at = vector_at;
          if (found[1] < 0 || model.events[found[1]].cycle != vector_at) begin
            fail($sformatf("%s: lane 1's event of frame %0d was taken at cycle %0d, not with the vector of frame %0d at %0d", phase, frames[1],
              found[1] >= 0 ? model.events[found[1]].cycle : -1, first, vector_at));
          end
        end
        FIRST_SPREAD: begin
          first_name = $sformatf("lane 0's event of frame %0d and lane 1's event of frame %0d", first, frames[1]);
          first_event = found[0];
          second_event = found[1];
          first_at = found[0] >= 0 ? model.events[found[0]].cycle : -1;
          if (found[1] < 0 || model.events[found[1]].cycle != first_at) begin
            fail($sformatf("%s: lane 1's event of frame %0d was taken at cycle %0d, not with lane 0's event of frame %0d at %0d", phase, frames[1],
              found[1] >= 0 ? model.events[found[1]].cycle : -1, first, first_at));
          end
        end
        default: begin
          first_name = $sformatf("the vector of frame %0d", first);
          first_event = -1;
          first_at = vector_at;
        end
      endcase
      if (first_at < 0) begin
        fail($sformatf("%s: %s was never taken", phase, first_name));
      end else begin
        foreach (vector_cycle[f]) begin
          if (f != first && vector_cycle[f] <= first_at) begin
            fail($sformatf("%s: the vector of frame %0d came at cycle %0d, not after %s at %0d", phase, f, vector_cycle[f], first_name, first_at));
          end
        end
        for (int i = model.epoch_first[model.epoch - 1]; i < model.events.size(); i++) begin
          if (i != first_event && i != second_event && model.events[i].cycle <= first_at) begin
            fail($sformatf("%s: lane %0d took an event of frame %0d at cycle %0d, not after %s at %0d", phase, model.events[i].lane,
              model.events[i].frame, model.events[i].cycle, first_name, first_at));
          end
        end
      end
      $display("cycle %0d: %s taken at cycle %0d, the first input since rst_n fell at cycle %0d", cycle, first_name, first_at, core_fall_cycle);

      // Check that each event was offered in the cycle in which the input or the group before it
      // was wholly taken.
      no_vector = 0;
      previous = first_at;
      group_taken = first_at;
      for (int k = first_index; k <= count; k++) begin
        if (k > first_index && groups[k] != groups[k - 1]) begin
          previous = group_taken;
        end
        if (found[k] < 0) begin
          $display("cycle %0d: lane %0d frame %0d row 10 never taken", cycle, lanes[k], frames[k]);
          group_taken = -1;
          continue;
        end
        e = model.events[found[k]];
        if (groups[k] > 0 && previous >= 0 && (!first_offer[e.lane].exists(e.frame) || first_offer[e.lane][e.frame] != previous)) begin
          fail($sformatf("%s: lane %0d's event of frame %0d was offered at cycle %0d, not as the inputs before it were taken at %0d", phase, e.lane,
            e.frame, first_offer[e.lane].exists(e.frame) ? first_offer[e.lane][e.frame] : -1, previous));
        end
        if (group_taken >= 0 && e.cycle > group_taken) begin
          group_taken = e.cycle;
        end
        if (e.seen && e.cause == CAUSE_NO_VECTOR) begin
          no_vector++;
        end
        $display("cycle %0d: lane %0d frame %0d row 10 offered at cycle %0d, taken at cycle %0d, first input + %0d, %s", cycle, e.lane, e.frame,
          first_offer[e.lane].exists(e.frame) ? first_offer[e.lane][e.frame] : -1, e.cycle, e.cycle - first_at,
          e.seen ? $sformatf("left with cause %0d", e.cause) : "never left");
      end
      if (group_taken >= 0 && vector_cycle.exists(last + 1) && vector_cycle[last + 1] <= group_taken) begin
        fail($sformatf("%s: the vector of frame %0d came at cycle %0d, before the last event", phase, last + 1, vector_cycle[last + 1]));
      end

      // Check that the event of f + 4, beyond the latest first input, was taken at once and held
      // every port from the next cycle, so that the event of f + 5 offered meanwhile had to wait.
      if (first_input == FIRST_SPREAD && first_at >= 0 && found[2] >= 0 && found[3] >= 0) begin
        $display("cycle %0d: lane 2's event of frame %0d taken at first input + %0d, lane 3's event of frame %0d at first input + %0d", cycle,
          frames[2], model.events[found[2]].cycle - first_at, frames[3], model.events[found[3]].cycle - first_at);
        if (model.events[found[2]].cycle != first_at + 1) begin
          fail($sformatf("%s: lane 2's event of frame %0d was taken at cycle %0d, not in the cycle after the first inputs at %0d", phase, frames[2],
            model.events[found[2]].cycle, first_at));
        end
        if (model.events[found[3]].cycle <= model.events[found[2]].cycle + 1) begin
          fail($sformatf("%s: lane 3's event of frame %0d was taken at cycle %0d, the cycle after lane 2's event of frame %0d beyond the frame limit %0d",
            phase, frames[3], model.events[found[3]].cycle, frames[2], frames[1]));
        end
      end

      // every passing event of the phase must leave, and none as late
      lost = 0;
      late = 0;
      for (int i = model.epoch_first[model.epoch - 1]; i < model.events.size(); i++) begin
        e = model.events[i];
        if (model.passes(e) && !e.seen) begin
          lost++;
        end
        if (e.seen && e.cause == CAUSE_LATE) begin
          late++;
        end
      end
      $display("cycle %0d: %0d of the %0d events of frames %0d to %0d left as no vector, %0d passing events never left, %0d left as late", cycle,
        no_vector, count - first_index + 1, frames[first_index], last, lost, late);
      if (no_vector != count - first_index + 1 || lost != 0 || late != 0) begin
        fail($sformatf("%s: %0d of %0d events left as no vector, %0d passing events never left, %0d left as late", phase, no_vector,
          count - first_index + 1, lost, late));
      end

      // Withdraw the offers that were never taken, in a core reset, so that the next phase starts
      // without them.
      if (stuck) begin
        fork
          core_reset(8);
          begin
            wait (!rst_n);
            for (int l = 0; l < LANES; l++) begin
              lane_valid[l] <= 1'b0;
            end
            att_valid <= 1'b0;
          end
        join
      end
    endtask

    // +only=skipped, stalled, overload, short, vector_ahead, events_ahead, parked_event, reset_chain, reset_burst,
    // reset_steps, reset_event_chain, reset_event_steps, reset_together or reset_spread runs one part
    task test_frames_apart();
      string only;
      if (!$value$plusargs("only=%s", only)) begin
        only = "";
      end
      if (only != "" && only != "skipped" && only != "stalled" && only != "overload" && only != "short" && only != "vector_ahead" &&
          only != "events_ahead" && only != "parked_event" && only != "reset_chain" && only != "reset_burst" && only != "reset_steps" &&
          only != "reset_event_chain" && only != "reset_event_steps" && only != "reset_together" && only != "reset_spread") begin
        fail($sformatf("unknown part %s of test frames_apart", only));
      end
      if (only == "" || only == "skipped") begin
        frames_apart_skipped();
        frames_apart_skipped_random(8);
      end
      if (only == "" || only == "stalled") begin
        frames_apart_stalled();
      end
      if (only == "" || only == "overload") begin
        frames_apart_overload(8, 400);
      end
      if (only == "" || only == "short") begin
        frames_apart_short();
      end
      if (only == "" || only == "vector_ahead") begin
        frames_apart_vector_ahead();
      end
      if (only == "" || only == "events_ahead") begin
        frames_apart_events_ahead();
      end
      if (only == "" || only == "parked_event") begin
        frames_apart_parked_event();
      end
      if (only == "" || only == "reset_chain") begin
        frames_apart_after_reset("events three frames apart after a reset", FIRST_VECTOR, 3, 4);
      end
      if (only == "" || only == "reset_burst") begin
        frames_apart_after_reset("events a frame apart in groups after a reset", FIRST_VECTOR, 1, 8, 1);
      end
      if (only == "" || only == "reset_steps") begin
        frames_apart_after_reset("events two frames apart after a reset", FIRST_VECTOR, 2, 6);
      end
      if (only == "" || only == "reset_event_chain") begin
        frames_apart_after_reset("event first, then events three frames apart after a reset", FIRST_EVENT, 3, 4);
      end
      if (only == "" || only == "reset_event_steps") begin
        frames_apart_after_reset("event first, then events two frames apart after a reset", FIRST_EVENT, 2, 6);
      end
      if (only == "" || only == "reset_together") begin
        frames_apart_after_reset("vector and an event three frames on together after a reset", FIRST_BOTH, 3, 4);
      end
      if (only == "" || only == "reset_spread") begin
        frames_apart_after_reset("events of frames three apart together after a reset, then a frame apart", FIRST_SPREAD, 1, 6);
      end
    endtask

    // AXI registers

    // Lane l floods its window in frame 1 at this row. The rows from 6 before it to 80 after it
    // hold no other stored record of the lane in frames 0 to 2, because a copy that met the full
    // window would be refused without a record to show it.
    function int flood_row(int lane);
      return 300 + 180 * lane;
    endfunction

    function bit near_flood(int lane, int row);
      return row >= flood_row(lane) - 6 && row <= flood_row(lane) + 80;
    endfunction

    // first late row of lane l in frame 0
    function int late_row(int lane);
      return 34 + 240 * lane;
    endfunction

    function void plan_single(int frame, int row, int column);
      if (!plan_event(frame, row, column, KIND_PASS)) begin
        fail($sformatf("bench could not place an event at frame %0d row %0d column %0d", frame, row, column));
      end
    endfunction

    // Every lane counts every cause in frames 0 to 2, at N 1. Frame 0 holds pairs, which pass as
    // coherent, and a run of 130 late events and one more, with a probe on each side that passes
    // as refused neighbour. In frame 1, 44 candidates in one row overflow the window when their
    // A copies arrive, so some pass as window full and the rest as refused neighbour, and
    // isolated events are dropped as incoherent. Frame 2 has no vector and 258 events for a
    // share of 128, so 128 pass as no vector and 130 as queue full. Frames 0 and 1 hold 130
    // jitter events. The late and queue-full runs stand in one row of their own for each lane,
    // so that one lane at a time sends direct passes. The rows after a run arrive faster than
    // the window can judge, so the queue-full runs come after the floods.
    function void plan_carry_traffic();
      int band;
      int column;
      int lane;
      int incoherent;
      plan_frame(0, 1);
      plan_frame(1, 1);
      plan_frame(2, 0);
      for (int l = 0; l < LANES; l++) begin
        // coherent pairs
        for (int r = 10; r < ROWS; r += 16) begin
          if (near_flood(l, r)) begin
            continue;
          end
          column = l * LANE_COLUMNS + 30 + (r / 16 * 37) % 180;
          plan_single(0, r, column);
          plan_single(0, r, column + 1);
          if (r % 64 == 10) begin
            column = l * LANE_COLUMNS + 120 + (r / 16 * 29) % 90;
            plan_single(1, r, column);
            plan_single(1, r, column + 1);
          end
        end

        // jitter drops
        for (int r = 14; r < ROWS; r += 16) begin
          for (int f = 0; f < 2; f++) begin
            void'(plan_event(f, r, l * LANE_COLUMNS + 215 + (r / 16) % 20, KIND_JITTER));
          end
        end

        // late events and refused neighbours
        band = late_row(l);
        plan_single(0, band - 2, l * LANE_COLUMNS + 3);
        for (int k = 0; k < 130; k++) begin
          if (!plan_event(0, band, l * LANE_COLUMNS + 60 + k, KIND_PASS, k == 0 ? 12 : 0, 1, raster(0, band + 4))) begin
            fail($sformatf("bench could not place a late event at row %0d lane %0d", band, l));
          end
        end
        void'(plan_event(0, band + 4, ((l + 2) % LANES) * LANE_COLUMNS + 200 + pick(40), KIND_HIT));
        plan_late(0, band + 6, l);
        plan_single(0, band + 8, l * LANE_COLUMNS + 6);

        // window flood
        for (int k = 0; k < 44; k++) begin
          plan_single(1, flood_row(l), l * LANE_COLUMNS + 20 + 4 * k);
        end
        model.allow_window_full(l, 1, flood_row(l));

        // incoherent drops
        incoherent = 0;
        for (int r = 4; r < ROWS && incoherent < 48; r += 16) begin
          if (!near_flood(l, r)) begin
            plan_single(1, r, l * LANE_COLUMNS + 222 + (r / 16) % 20);
            incoherent++;
          end
        end

        // no-vector passes and queue refusals
        for (int r = 0; r < FRAME_SHARE; r++) begin
          plan_single(2, r, l * LANE_COLUMNS + 5 + (r * 7) % 200);
        end
        for (int k = 0; k < 130; k++) begin
          plan_single(2, 1000 + 4 * l, l * LANE_COLUMNS + 60 + k);
        end
      end

      // Move the positions with a failing event every fourth row. Around its late events a lane
      // takes none, because a late event waits for the newest position two rows beyond the next
      // event that the lane holds.
      for (int f = 0; f < 3; f++) begin
        for (int r = 0; r < ROWS; r += 4) begin
          lane = (r / 4) % LANES;
          if (f == 0 && r >= late_row(lane) - 2 && r <= late_row(lane) + 10) begin
            lane = (lane + 2) % LANES;
          end
          void'(plan_event(f, r, lane * LANE_COLUMNS + 100 + (r / 4) % 50, KIND_HIT));
        end
      end
    endfunction

    // An input of a byte's AND stuck at 1 sets that byte's carry bit wrongly only when the loaded
    // byte has exactly this bit clear and the bytes below it are all ones, and the next increment
    // then jumps. Such a load is position 8 * byte + bit. Position 24 is bytes 0 to 2 all ones,
    // where an input stuck at 0 loses the carry into byte 3.
    function int carry_position(logic [31:0] value);
      for (int b = 0; b < 3; b++) begin
        for (int k = 0; k < 8; k++) begin
          if (value[8 * b +: 8] == ~(8'h01 << k)) begin
            return 8 * b + k;
          end
        end
        if (value[8 * b +: 8] != 8'hff) begin
          return -1;
        end
      end
      return 24;
    endfunction

    // Start value of a counter in round 0. Bytes 1 and 2 hold one of the positions 8 to 24, and byte
    // 0 starts low enough for the counter to count through the top of byte 0 and carry into byte 1,
    // which checks the carry bits that an increment loads. Byte 0 starts at 0x7F, or at 0x80 for the
    // no-vector counters, which count exactly 128, at 0xDC for the incoherent and refused-neighbour
    // counters, which count 36 or more, and at 0xF4 for the window-full counters, which count 12.
    function logic [31:0] first_carry_start(int lane, int cause, output int pattern);
      int index;
      logic [31:0] value;
      index = cause < COUNT_ENERGY ? lane * COUNT_ENERGY + cause : LANES * COUNT_ENERGY + lane;
      pattern = 8 + (5 * index) % 17;
      value = next_random();
      if (pattern == 24) begin
        value[23:0] = 24'hffffff;
      end else begin
        for (int b = 0; b < pattern / 8; b++) begin
          value[8 * b +: 8] = 8'hff;
        end
        value[8 * (pattern / 8) +: 8] = ~(8'h01 << (pattern % 8));
      end
      case (cause)
        COUNT_NO_VECTOR: value[7:0] = 8'h80;
        COUNT_INCOHERENT, COUNT_REFUSED: value[7:0] = 8'hdc;
        COUNT_WINDOW_FULL: value[7:0] = 8'hf4;
        default: value[7:0] = 8'h7f;
      endcase
      return value;
    endfunction

    // Start value of a counter in a later round, from the positions that it has not met and the
    // events that it counted in the round before. Byte 0 starts at the missing position from which
    // the count passes the most missing ones. If the count then carries out of byte 0, bytes 1 and 2
    // hold a missing position, all ones first, and otherwise they are all ones. A counter that has
    // met every position of byte 0 starts at 0xFF there, so that its first increment carries. The
    // search through positions 8 to 23 begins at a rotation that differs from counter to counter,
    // so that together they spread over both bytes.
    function logic [31:0] next_carry_start(bit met [25], int count, int rotation, output int pattern);
      logic [31:0] value;
      int passed;
      int most;
      int upper;
      value = next_random();

      // choose byte 0
      pattern = -1;
      most = 0;
      for (int k = 7; k >= 0; k--) begin
        if (met[k]) begin
          continue;
        end
        passed = 0;
        for (int j = 0; j <= k; j++) begin
          if (!met[j] && (1 << k) - (1 << j) < count) begin
            passed++;
          end
        end
        if (passed > most) begin
          most = passed;
          pattern = k;
        end
      end
      value[7:0] = pattern >= 0 ? ~(8'h01 << pattern) : 8'hff;

      // choose bytes 1 and 2
      value[23:8] = 16'hffff;
      if (int'(value[7:0]) + count > 255) begin
        upper = met[24] ? -1 : 24;
        for (int i = 0; i < 16 && upper < 0; i++) begin
          if (!met[8 + (rotation + i) % 16]) begin
            upper = 8 + (rotation + i) % 16;
          end
        end
        if (upper >= 16 && upper < 24) begin
          value[23:16] = ~(8'h01 << (upper - 16));
        end else if (upper >= 8 && upper < 16) begin
          value[15:8] = ~(8'h01 << (upper - 8));
        end
        if (pattern < 0) begin
          pattern = upper;
        end
      end
      if (pattern < 0) begin
        pattern = 24;
      end
      return value;
    endfunction

    // Load a start value in one of four ways. The byte strobes make the carry bits come from a
    // merged word: the pattern byte written over all ones, bytes 0 to 2 written over the inverse,
    // or byte 3 alone written over the pattern.
    task write_start(logic [7:0] address, logic [31:0] value, int pattern, int mode);
      int pattern_byte;
      pattern_byte = pattern >= 24 ? 2 : pattern / 8;
      case (mode)
        0: begin
          write_ok(address, value);
        end
        1: begin
          write_ok(address, value | (32'hff << (8 * pattern_byte)));
          write_ok(address, value, 4'(1 << pattern_byte));
        end
        2: begin
          write_ok(address, ~value);
          write_ok(address, value, 4'b0111);
        end
        default: begin
          write_ok(address, value ^ 32'h5a00_0000);
          write_ok(address, value, 4'b1000);
        end
      endcase
    endtask

    // Each counter must read its start value plus the events that the model counted for it, and
    // every counter of causes 0 to 8 must have counted.
    task check_carries(string phase, output int expected [LANES][COUNTER_CAUSES]);
      logic [7:0] address;
      logic [31:0] start;
      logic [31:0] value;
      model.finish_epoch(expected, 1);
      flushed = 1;
      $display("cycle %0d: %s settled, errors so far %0d", cycle, phase, model.errors);
      for (int l = 0; l < LANES; l++) begin
        $display("  lane %0d: hit %0d jitter %0d incoherent %0d coherent %0d window %0d queue %0d late %0d vector %0d refused %0d", l,
          expected[l][0], expected[l][1], expected[l][2], expected[l][3], expected[l][4], expected[l][5], expected[l][6], expected[l][7], expected[l][8]);
        for (int c = 0; c < COUNTER_CAUSES; c++) begin
          address = counter_address(l, c);
          start = shadow.exists(int'(address)) ? shadow[int'(address)] : 32'h0;
          read_ok(address, value);
          if (value !== start + 32'(expected[l][c])) begin
            fail($sformatf("%s: counter lane %0d cause %0d reads %h, expected %h from %h and %0d events", phase, l, c, value,
              start + 32'(expected[l][c]), start, expected[l][c]), "counter carries");
          end
          if (c < COUNT_ENERGY && expected[l][c] == 0) begin
            fail($sformatf("bench fault: %s: counter lane %0d cause %0d never counted", phase, l, c));
          end
        end
      end
    endtask

    // Five rounds load every counter, by full and byte-strobed writes, count every cause on every
    // lane and read the counters back. Each round marks the positions that every counter met, and
    // the rounds after the first start each counter from those that it still misses.
    task test_counter_carries();
      bit met [LANES][COUNTER_CAUSES][25];
      int counted [LANES][COUNTER_CAUSES];
      int total [4];
      logic [31:0] value;
      int pattern;
      int position;
      string phase;
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < COUNTER_CAUSES; c++) begin
          for (int p = 0; p < 25; p++) begin
            met[l][c][p] = 0;
          end
        end
      end
      for (int round = 0; round < 5; round++) begin
        phase = $sformatf("counter carries, round %0d", round);
        new_phase(phase, 1, 1);
        model.deferred = 1;

        // load and read back the start values
        for (int l = 0; l < LANES; l++) begin
          for (int c = 0; c < COUNTER_CAUSES; c++) begin
            if (round == 0) begin
              value = first_carry_start(l, c, pattern);
            end else begin
              value = next_carry_start(met[l][c], counted[l][c], l * COUNTER_CAUSES + c, pattern);
            end
            write_start(counter_address(l, c), value, pattern, (l * COUNTER_CAUSES + c + round) % 4);
          end
        end
        for (int l = 0; l < LANES; l++) begin
          $display("  lane %0d starts: %h %h %h %h %h %h %h %h %h", l, shadow[int'(counter_address(l, 0))], shadow[int'(counter_address(l, 1))],
            shadow[int'(counter_address(l, 2))], shadow[int'(counter_address(l, 3))], shadow[int'(counter_address(l, 4))],
            shadow[int'(counter_address(l, 5))], shadow[int'(counter_address(l, 6))], shadow[int'(counter_address(l, 7))],
            shadow[int'(counter_address(l, 8))]);
          for (int c = 0; c < COUNTER_CAUSES; c++) begin
            read_expect(counter_address(l, c), shadow[int'(counter_address(l, c))], $sformatf("%s, start value", phase));
          end
        end

        // count and read back
        plan_carry_traffic();
        run_traffic();
        flush();
        check_carries(phase, counted);

        // mark every loaded value that an increment followed
        for (int l = 0; l < LANES; l++) begin
          for (int c = 0; c < COUNTER_CAUSES; c++) begin
            value = shadow.exists(int'(counter_address(l, c))) ? shadow[int'(counter_address(l, c))] : 32'h0;
            for (int i = 0; i < counted[l][c]; i++) begin
              position = carry_position(value + 32'(i));
              if (position >= 0) begin
                met[l][c][position] = 1;
              end
            end
          end
        end
      end

      // report the positions met, and fail on a counter that missed one in byte 0
      total = '{0, 0, 0, 0};
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < COUNT_ENERGY; c++) begin
          for (int p = 0; p < 25; p++) begin
            total[p / 8] += int'(met[l][c][p]);
          end
          for (int k = 0; k < 8; k++) begin
            if (!met[l][c][k]) begin
              fail($sformatf("bench fault: counter lane %0d cause %0d never counted on from a byte 0 with only bit %0d clear", l, c, k));
            end
          end
        end
      end
      $display("cycle %0d: counter carries met %0d of %0d positions in byte 0, %0d in byte 1 and %0d in byte 2, and all ones in bytes 0 to 2 in %0d counters",
        cycle, total[0], 8 * LANES * COUNT_ENERGY, total[1], total[2], total[3]);
    endtask

    task test_axi();
      axi_result_t result;
      axi_result_t other;
      logic [31:0] value;
      logic [31:0] old_value;
      logic [7:0] address;
      out_mode = OUT_HIGH;
      new_phase("registers", 1, 3);

      // reset values and the ID
      read_expect(ADDRESS_ID, ID_VALUE, "reset value");
      read_expect(ADDRESS_NEIGHBOURS, 3, "reset value");
      read_expect(ADDRESS_HIT_MULT, 'h20, "reset value");
      read_expect(ADDRESS_JITTER_FRAC, 'h100, "reset value");
      read_expect(ADDRESS_ENERGY_MIN, 0, "reset value");
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < COUNTER_CAUSES; c++) begin
          read_expect(counter_address(l, c), 0, "counter reset value");
        end
      end

      // every register written and read back, with every byte strobe
      for (int a = 0; a < 256; a += 4) begin
        address = 8'(a);
        value = {next_random()};
        write_ok(address, value);
        read_expect(address, shadow.exists(a) ? shadow[a] : 0, "write and read back");
        write_ok(address, ~value, 4'(1 + pick(15)));
        read_expect(address, shadow.exists(a) ? shadow[a] : 0, "strobed write");
        write_ok(address, 32'hffffffff);
        read_expect(address, shadow.exists(a) ? shadow[a] : 0, "all ones");
      end
      read_expect(ADDRESS_ID, ID_VALUE, "ID after writes");

      // address and data offered apart, in both orders, and held responses
      write_ok(ADDRESS_NEIGHBOURS, 5);
      axi_write(ADDRESS_NEIGHBOURS, 32'h44, 4'hf, result, 5, 0, 4);
      read_expect(ADDRESS_NEIGHBOURS, 32'h44, "data before address");
      axi_write(ADDRESS_HIT_MULT, 32'h2a, 4'hf, result, 0, 6, 0);
      read_expect(ADDRESS_HIT_MULT, 32'h2a, "address before data");
      axi_read(ADDRESS_HIT_MULT, result, 3, 7);
      if (result.data != 32'h2a) begin
        fail($sformatf("held read response gives %h", result.data));
      end

      // read and write offered together: the read is served first
      for (int i = 0; i < 6; i++) begin
        address = i % 2 == 0 ? ADDRESS_JITTER_FRAC : counter_address(i % 4, i);
        old_value = shadow.exists(int'(address)) ? shadow[int'(address)] : 0;
        value = {next_random()};
        fork
          axi_read(address, result, 0, i % 3);
          axi_write(address, value, 4'hf, other, 0, 0, i % 2);
        join
        if (result.data !== old_value) begin
          fail($sformatf("read offered with a write to %h returns %h, expected the old %h", address, result.data, old_value));
        end
        read_expect(address, shadow[int'(address)], "after read and write together");
      end
      configure(3, DEFAULT_HIT_MULT, DEFAULT_JITTER_FRAC);

      // counter writes and reads while the counter is counting
      test_counter_race();
      test_counter_strobes();

      // carries of every counter across byte boundaries
      test_counter_carries();

      // a fresh core reset clears the counters and thresholds
      new_phase("registers after reset", 1, 2, 'h28, 'h90);
      read_expect(ADDRESS_NEIGHBOURS, 2, "configured");
      read_expect(counter_address(2, COUNT_HIT), 0, "counter after reset");
      build_light(0, 4, 10, 16, 3);
      run_traffic();
      flush();
      settle("registers after reset");
    endtask

    // Lane 0 sends a steady stream of hits while its hit counter is written and read.
    task test_counter_race();
      longint write_start [8];
      longint write_end [8];
      logic [31:0] written [8];
      logic [31:0] value;
      logic [31:0] previous;
      longint lower;
      longint upper;
      axi_result_t result;
      $display("cycle %0d: counter written and read while it counts", cycle);
      plan_frame(0, 1);
      for (int r = 0; r < 1000; r++) begin
        void'(plan_event(0, r, 10 + r % 200, KIND_HIT, 1));
      end
      while (!open_at.exists(0)) begin
        @(posedge clk);
      end
      repeat (50) @(posedge clk);
      previous = 0;
      for (int i = 0; i < 8; i++) begin
        written[i] = 32'ha5000000 + 32'(i * 4096);
        write_start[i] = cycle;
        axi_write(counter_address(0, COUNT_HIT), written[i], 4'hf, result);
        write_end[i] = cycle;
        repeat (pick(40)) @(posedge clk);
        previous = 0;
        for (int k = 0; k < 3; k++) begin
          axi_read(counter_address(0, COUNT_HIT), result);
          if (result.data < previous || result.data[31:24] != 8'ha5) begin
            fail($sformatf("hit counter read %h after %h while counting", result.data, previous));
          end
          previous = result.data;
        end
      end
      run_traffic();
      repeat (100) @(posedge clk);
      read_ok(counter_address(0, COUNT_HIT), value);

      // hits accepted after the last write ended all count; ones accepted well before it started do not
      lower = 0;
      upper = 0;
      for (int i = 0; i < accept_cycles[0].size(); i++) begin
        if (accept_cycles[0][i] > write_end[7]) begin
          lower++;
        end
        if (accept_cycles[0][i] > write_start[7] - 40) begin
          upper++;
        end
      end
      if (longint'(value) < longint'(written[7]) + lower || longint'(value) > longint'(written[7]) + upper) begin
        fail($sformatf("hit counter ends at %h, expected %h plus %0d to %0d", value, written[7], lower, upper));
      end
      $display("cycle %0d: hit counter %h, written %h, %0d to %0d hits after the write", cycle, value, written[7], lower, upper);
    endtask

    // Lane 0 sends hits back to back while only the upper three bytes of its hit counter are
    // written. Byte 0 keeps counting through the writes, and each write may lose at most the one
    // increment of its own cycle, so byte 0 must end within one hit per write of the hit total.
    task test_counter_strobes();
      int writes;
      logic [31:0] start_value;
      logic [31:0] value;
      logic [31:0] written;
      longint last_write_end;
      int first;
      int hits;
      int hits_after;
      int lost;
      int carries;
      axi_result_t result;
      writes = 8;
      read_ok(counter_address(0, COUNT_HIT), start_value);
      first = accept_cycles[0].size();
      $display("cycle %0d: upper bytes of the hit counter written while it counts from %h", cycle, start_value);

      // plan a dense stream of hits in the next frame
      plan_frame(1, 1);
      for (int r = 0; r < 700; r++) begin
        void'(plan_event(1, r, 10 + r % 200, KIND_HIT));
      end
      while (!open_at.exists(1)) begin
        @(posedge clk);
      end
      repeat (30) @(posedge clk);

      // write bytes 1 to 3 at random moments of the stream
      last_write_end = 0;
      for (int i = 0; i < writes; i++) begin
        written = 32'h5a0000a5 + 32'(i << 16) + 32'(pick(256) << 8);
        axi_write(counter_address(0, COUNT_HIT), written, 4'b1110, result);
        if (result.aborted || result.resp != 2'b00) begin
          fail($sformatf("strobed write of the hit counter failed (aborted %0d resp %0d)", result.aborted, result.resp));
        end
        last_write_end = cycle;
        repeat (10 + pick(40)) @(posedge clk);
      end
      if (lane_queue[0].size() == 0) begin
        fail("the hit stream ended before the last strobed write");
      end
      run_traffic();
      repeat (100) @(posedge clk);
      read_ok(counter_address(0, COUNT_HIT), value);

      // compare byte 0 with the hit total, and the upper bytes with the last write
      hits = accept_cycles[0].size() - first;
      hits_after = 0;
      for (int i = first; i < accept_cycles[0].size(); i++) begin
        if (accept_cycles[0][i] > last_write_end) begin
          hits_after++;
        end
      end
      lost = int'(8'(start_value[7:0] + 8'(hits) - value[7:0]));
      carries = int'(value[31:8]) - int'(written[31:8]);
      $display("cycle %0d: %0d hits, counter %h, %0d increments lost over %0d writes, %0d carries", cycle, hits, value, lost, writes, carries);
      if (lost > writes) begin
        fail($sformatf("hit counter byte 0 ends at %h after %0d hits from %h: %0d increments lost over %0d strobed writes", value[7:0], hits,
          start_value[7:0], lost, writes));
      end
      if (carries < 0 || carries > 1 + hits_after / 256) begin
        fail($sformatf("hit counter ends at %h after the strobed write of %h and %0d more hits", value, written, hits_after));
      end
    endtask

    // sustained workload

    // Each lane offers 50 events in every 100-cycle burst row, every second one failing the lane tests.
    function void plan_burst(int frame, int first_row, int rows, int per_row = 50);
      int columns [LANE_COLUMNS];
      int swap;
      int index;
      for (int l = 0; l < LANES; l++) begin
        for (int r = first_row; r < first_row + rows; r++) begin
          for (int c = 0; c < LANE_COLUMNS; c++) begin
            columns[c] = c;
          end
          for (int c = 0; c < per_row; c++) begin
            index = c + pick(LANE_COLUMNS - c);
            swap = columns[c];
            columns[c] = columns[index];
            columns[index] = swap;
          end
          for (int c = 0; c < per_row; c++) begin
            void'(plan_data(frame, r, l * LANE_COLUMNS + columns[c],
              make_event(frame, r, l * LANE_COLUMNS + columns[c], c % 2 == 0 ? KIND_PASS : (c % 4 == 1 ? KIND_HIT : KIND_JITTER)),
              0, 0, -1, c == 0 ? (r - first_row) * 100 : 0));
          end
        end
      end
    endfunction

    // lowest accepted events per 1,000 cycles over the lanes and the given frames
    function int lane_figure(int first_frame, int last);
      int lowest;
      int count;
      longint start;
      longint span;
      lowest = 1000000;
      for (int f = first_frame; f <= last; f++) begin
        for (int l = 0; l < LANES; l++) begin
          if (!first_offer[l].exists(f)) begin
            fail($sformatf("lane %0d never offered frame %0d", l, f));
            return 0;
          end
          // Count from the first acceptance, or two cycles after the first offer if later, so the phase of ready cuts no event.
          start = first_offer[l][f] + 2;
          for (int i = 0; i < accept_cycles[l].size(); i++) begin
            if (accept_frames[l][i] == f && accept_cycles[l][i] < start) begin
              start = accept_cycles[l][i];
            end
          end
          span = rows_of[f] * 100;
          count = 0;
          for (int i = 0; i < accept_cycles[l].size(); i++) begin
            if (accept_frames[l][i] == f && accept_cycles[l][i] >= start && accept_cycles[l][i] < start + span) begin
              count++;
            end
          end
          $display("  frame %0d lane %0d: %0d events accepted in %0d cycles", f, l, count, span);
          if (count * 1000 / span < lowest) begin
            lowest = int'(count * 1000 / span);
          end
        end
      end
      return lowest;
    endfunction

    task test_workload();
      int lowest;
      int window_records;
      int longest;
      int run;
      longint workload_start;
      longint fill_start;
      out_mode = OUT_HIGH;
      new_phase("sustained workload", 0, 3);
      workload_start = cycle;

      // frames within their share, then one that stores 125 records a lane before a frame beyond its share
      for (int f = 0; f < 5; f++) begin
        plan_frame(f, 1);
        rows_of[f] = 5;
        plan_burst(f, f < 4 ? 100 : 106, 5);
      end
      plan_frame(5, 1);
      rows_of[5] = 12;
      plan_burst(5, 100, 12);
      $display("cycle %0d: workload of six frames planned", cycle);

      // longest stretch in which the output sent a record every cycle
      longest = 0;
      run = 0;
      while (traffic_busy()) begin
        @(posedge clk);
        if (out_valid === 1'b1 && out_ready) begin
          run++;
          if (run > longest) begin
            longest = run;
          end
        end else begin
          run = 0;
        end
      end
      $display("FIGURE workload_start_ns %0d", longint'(workload_start * period_ns));
      $display("FIGURE workload_end_ns %0d", longint'(cycle * period_ns));
      $display("cycle %0d: workload sent, longest unbroken output run %0d cycles", cycle, longest);
      lowest = lane_figure(1, 5);
      $display("FIGURE lane_events_per_kcycle %0d", lowest);
      if (lowest < 500) begin
        fail($sformatf("lanes accepted %0d events per 1,000 cycles, below 500", lowest));
      end

      // Fill the output buffer with out_ready low until the lanes stall, then measure the drain.
      model.backpressure = 1;
      out_mode = OUT_LOW;
      plan_frame(6, 1);
      plan_burst(6, 100, 14);
      fill_start = cycle;
      while (stall_cycles < 40 && cycle < fill_start + 20000) begin
        @(posedge clk);
      end
      if (stall_cycles < 40) begin
        fail("the lanes never stalled behind a full output buffer");
      end
      out_mode = OUT_HIGH;
      @(posedge clk);
      window_records = 0;
      repeat (400) begin
        @(posedge clk);
        if (out_valid === 1'b1 && out_ready) begin
          window_records++;
        end
      end
      $display("FIGURE out_records_per_kcycle %0d", window_records * 1000 / 400);
      if (window_records < 400) begin
        fail($sformatf("output sent %0d records in 400 cycles from a full buffer", window_records));
      end
      run_traffic();
      flush();
      settle("sustained workload");
    endtask

  endclass

  // main

  fef_test test;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 9.615;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "light";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("neighbours=%d", neighbours_arg)) begin
      neighbours_arg = -1;
    end
    trace = $test$plusargs("trace");
    quiet_gap = $test$plusargs("quiet_gap");
    axi_delay_ns = 0.5;
    if ($test$plusargs("axi_late")) begin
      axi_delay_ns = 1.0;
    end
    if ($test$plusargs("axi_early")) begin
      axi_delay_ns = 0.05;
    end
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
    watchdog_cycles = 400000;
    model = new;
    test = new;

    // bench state
    cycle = 0;
    checks_on = 0;
    since_core_release = 0;
    core_reset_falls = 0;
    core_fall_cycle = 0;
    clk = 1'b0;
    axi_aclk = 1'b0;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l] = 1'b0;
      lane_data[l] = '0;
      lane_wait[l] = 0;
    end
    att_valid = 1'b0;
    att_frame = '0;
    att_motion_x = '0;
    att_motion_y = '0;
    vector_gap = 0;
    last_vector_cycle = 0;
    out_ready = 1'b0;
    out_mode = OUT_HIGH;
    out_ready_percent = 100;
    last_out_cycle = 0;
    out_hold = 0;
    out_hold_data = '0;
    out_count = 0;
    flushed = 0;
    stall_cycles = 0;
    newest_raster = NO_RASTER;
    input_taken = 0;
    newest_input_frame = 0;
    last_frame = -1;
    row_pace = 0;
    quiet_frames_at_once = 0;
    offer_in_groups = 0;
    first_together = 0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    write_busy = 0;
    read_busy = 0;

    axi_edges = 0;
    fall_axi_edge = 0;
    core_low_edges = 0;
    axi_low_previous = 0;
    b_hold = 0;
    r_hold = 0;
    b_hold_resp = '0;
    r_hold_value = '0;
    test.reset_shadow();
    $display("test %s seed %0d period %0.3f ns, AXI clock %0.2f ns after the core clock", test_name, seed, period_ns, axi_delay_ns);

    // clocks: axi_aclk rises on every other rising edge of clk, a little after it
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      forever begin
        @(posedge clk);
        #(axi_delay_ns);
        axi_aclk = 1'b1;
        @(posedge clk);
        #(axi_delay_ns);
        axi_aclk = 1'b0;
      end
    join_none

    // power-on reset of both domains
    #1;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    repeat (3) @(posedge clk);
    checks_on = 1;
    repeat (10) @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    test.wait_axi_open();

    case (test_name)
      "workload": test.test_workload();
      "light": test.test_light();
      "flash": test.test_flash();
      "refusals": test.test_refusals();
      "vectors": test.test_vectors();
      "resets": test.test_resets();
      "crossing": test.test_crossing();
      // Sign-off takes twelve runs, so the wrap run also takes the phases of frames four or more
      // apart, which concern the same compare of frame tags.
      "wrap": begin
        test.test_wrap();
        if (!quiet_gap) begin
          test.test_frames_apart();
        end
      end
      "frames_apart": test.test_frames_apart();
      "axi": test.test_axi();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    model.error_summary();
    $display("test %s: %0d records checked, %0d errors", test_name, model.records, model.errors);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

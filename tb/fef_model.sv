// False-event filter reference model

package fef_model_pkg;

  // raster
  localparam int ROWS = 1040;
  localparam int COLUMNS = 1000;
  localparam int LANES = 4;
  localparam int LANE_COLUMNS = 250;
  localparam int FRAME_SHARE = 128;
  localparam int MAX_LAG_ROWS = 2;

  // output causes
  localparam int CAUSE_COHERENT = 0;
  localparam int CAUSE_WINDOW_FULL = 1;
  localparam int CAUSE_QUEUE_FULL = 2;
  localparam int CAUSE_LATE = 3;
  localparam int CAUSE_NO_VECTOR = 4;
  localparam int CAUSE_REFUSED = 5;

  // counter causes
  localparam int COUNT_HIT = 0;
  localparam int COUNT_JITTER = 1;
  localparam int COUNT_INCOHERENT = 2;
  localparam int COUNT_COHERENT = 3;
  localparam int COUNT_WINDOW_FULL = 4;
  localparam int COUNT_QUEUE_FULL = 5;
  localparam int COUNT_LATE = 6;
  localparam int COUNT_NO_VECTOR = 7;
  localparam int COUNT_REFUSED = 8;
  localparam int COUNT_ENERGY = 9;
  localparam int COUNTER_CAUSES = 10;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_NEIGHBOURS = 8'h04;
  localparam logic [7:0] ADDRESS_HIT_MULT = 8'h08;
  localparam logic [7:0] ADDRESS_JITTER_FRAC = 8'h0C;
  localparam logic [7:0] ADDRESS_ENERGY_MIN = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'hFEF00001;
  localparam int DEFAULT_NEIGHBOURS = 3;
  localparam int DEFAULT_HIT_MULT = 'h20;
  localparam int DEFAULT_JITTER_FRAC = 'h100;

  // lane test results
  localparam int TEST_PASS = 0;
  localparam int TEST_NO_VECTOR = 1;
  localparam int TEST_HIT = 2;
  localparam int TEST_JITTER = 3;

  // address of a counter
  function automatic logic [7:0] counter_address(int lane, int cause);
    return 8'(32'h20 + 32'h28 * lane + 4 * cause);
  endfunction

  // global row index used for raster comparisons
  function automatic int raster(int frame, int row);
    return frame * ROWS + row;
  endfunction

  // build an input record
  function automatic logic [151:0] pack_event(int frame, int row, int column, int gx, int gy, int patch[9]);
    logic [151:0] data;
    data = '0;
    data[2:0] = 3'(frame);
    data[13:3] = 11'(row);
    data[23:14] = 10'(column);
    data[33:24] = 10'(gx);
    data[43:34] = 10'(gy);
    for (int k = 0; k < 9; k++) begin
      data[44 + 12 * k +: 12] = 12'(patch[k]);
    end
    return data;
  endfunction

  // radiation-hit test
  function automatic bit is_hit(int patch[9], int hit_mult);
    longint sum;
    sum = 0;
    for (int k = 0; k < 9; k++) begin
      if (k != 4) begin
        sum += patch[k];
      end
    end
    return 16 * longint'(patch[4]) > longint'(hit_mult) * sum;
  endfunction

  // jitter test
  function automatic bit is_jitter(int centre, int gx, int gy, int mx, int my, int jitter_frac);
    longint dot;
    dot = longint'(gx) * mx + longint'(gy) * my;
    if (dot < 0) begin
      dot = -dot;
    end
    return 256 * dot >= longint'(jitter_frac) * centre;
  endfunction

  class fef_event;
    int id;
    int epoch;
    int lane;
    int frame;
    int row;
    int column;
    int gx;
    int gy;
    int patch[9];
    int result;
    bit late;
    bit share_refused;
    bit a_refused;
    bit b_refused;
    longint cycle;
    bit seen;
    int cause;
    int count;
  endclass

  class fef_model;

    // registers as the block holds them
    int neighbours;
    int hit_mult;
    int jitter_frac;

    // motion vectors by frame tag
    bit vector_valid[8];
    int vector_x[8];
    int vector_y[8];

    // epoch: the traffic between two core resets
    int epoch;
    bit newest_valid;
    int newest_frame;
    int newest_row;
    bit exact;
    bit backpressure;
    bit counters_dirty;

    // Exact outcomes checked once the epoch has settled, with the window's refusals that the bench
    // planned or that the output revealed (cause window full).
    bit deferred;
    bit window_full_allowed[longint];
    bit planned_b_refusal[longint];

    // events
    fef_event events[$];
    int epoch_first[$];
    int pixel[longint];
    int share_used[longint];
    int refusal_low[longint];
    int refusal_high[longint];
    int last_candidate[LANES];
    int last_refused[LANES];
    longint last_record_cycle;
    int records;

    // results
    int errors;
    int error_limit;
    int printed;
    int error_kinds[string];
    longint cycle;

    function new();
      errors = 0;
      printed = 0;
      error_limit = 40;
      epoch = 0;
      cycle = 0;
      last_record_cycle = 0;
      records = 0;
      exact = 1;
      backpressure = 0;
      core_reset();
    endfunction

    // Print the first few errors of each kind, so that one repeated fault does not hide another.
    function void error(string text, string kind = "");
      string key;
      errors++;
      key = kind == "" ? text.substr(0, text.len() < 24 ? text.len() - 1 : 23) : kind;
      if (!error_kinds.exists(key)) begin
        error_kinds[key] = 0;
      end
      error_kinds[key]++;
      if (error_kinds[key] <= 4 && printed < error_limit) begin
        printed++;
        $display("ERROR cycle %0d: %s", cycle, text);
      end
    endfunction

    function void error_summary();
      foreach (error_kinds[key]) begin
        $display("errors of kind \"%s\": %0d", key, error_kinds[key]);
      end
    endfunction

    function longint pixel_key(int ep, int frame, int row, int column);
      return ((longint'(ep) * 4096 + longint'(frame + 16)) * 2048 + row) * 1024 + column;
    endfunction

    function longint lane_key(int ep, int lane, int frame);
      return (longint'(ep) * 4096 + longint'(frame + 16)) * 8 + lane;
    endfunction

    // clear what a core reset clears
    function void core_reset();
      epoch++;
      epoch_first.push_back(events.size());
      neighbours = DEFAULT_NEIGHBOURS;
      hit_mult = DEFAULT_HIT_MULT;
      jitter_frac = DEFAULT_JITTER_FRAC;
      for (int t = 0; t < 8; t++) begin
        vector_valid[t] = 0;
        vector_x[t] = 0;
        vector_y[t] = 0;
      end
      newest_valid = 0;
      newest_frame = 0;
      newest_row = 0;
      counters_dirty = 0;
      deferred = 0;
      window_full_allowed.delete();
      planned_b_refusal.delete();
      for (int l = 0; l < LANES; l++) begin
        last_candidate[l] = -1000000;
        last_refused[l] = -1000000;
      end
    endfunction

    // A vector of a later frame moves the newest position to row 0 of that frame, which clears
    // the vector four frames old as an event entering the frame would.
    function void accept_vector(int tag, int mx, int my, int frame);
      if ((frame & 7) != tag) begin
        error($sformatf("bench fault: vector of frame %0d sent with tag %0d", frame, tag));
      end
      if (!newest_valid || frame > newest_frame) begin
        enter_frame(frame);
        newest_valid = 1;
        newest_frame = frame;
        newest_row = 0;
      end
      vector_valid[tag] = 1;
      vector_x[tag] = mx;
      vector_y[tag] = my;
    endfunction

    // Clear the vector four frames before the newest position's new frame, and the one four
    // frames before each frame that it passes over.
    function void enter_frame(int frame);
      int first;
      first = !newest_valid ? frame : (newest_frame >= frame - 7 ? newest_frame + 1 : frame - 7);
      for (int h = first; h <= frame; h++) begin
        vector_valid[(h + 4) & 7] = 0;
      end
    endfunction

    // lane tests with the present registers and vectors
    function int lane_test(int frame, int gx, int gy, int patch[9]);
      int tag;
      tag = frame & 7;
      if (is_hit(patch, hit_mult)) begin
        return TEST_HIT;
      end
      if (!vector_valid[tag]) begin
        return TEST_NO_VECTOR;
      end
      if (is_jitter(patch[4], gx, gy, vector_x[tag], vector_y[tag], jitter_frac)) begin
        return TEST_JITTER;
      end
      return TEST_PASS;
    endfunction

    function bit passes(fef_event e);
      return e.result == TEST_PASS || e.result == TEST_NO_VECTOR;
    endfunction

    // take an event accepted on a lane
    function int accept_event(int lane, int frame, logic [151:0] data, bit late, longint at_cycle);
      fef_event e;
      longint key;
      e = new;
      e.id = events.size();
      e.epoch = epoch;
      e.lane = lane;
      e.frame = frame;
      e.row = int'(data[13:3]);
      e.column = int'(data[23:14]);
      e.gx = int'($signed(data[33:24]));
      e.gy = int'($signed(data[43:34]));
      for (int k = 0; k < 9; k++) begin
        e.patch[k] = int'($signed(data[44 + 12 * k +: 12]));
      end
      e.late = late;
      e.cycle = at_cycle;
      e.seen = 0;
      e.share_refused = 0;
      e.a_refused = 0;
      e.b_refused = 0;
      if ((frame & 7) != int'(data[2:0])) begin
        error($sformatf("bench fault: frame %0d sent with tag %0d", frame, data[2:0]));
      end
      if (e.column / LANE_COLUMNS != lane) begin
        error($sformatf("bench fault: column %0d sent on lane %0d", e.column, lane));
      end

      // invalidate the vector four frames old when the newest position enters a frame
      if (!newest_valid || frame > newest_frame) begin
        enter_frame(frame);
      end
      e.result = lane_test(frame, e.gx, e.gy, e.patch);
      if (!newest_valid || raster(frame, e.row) > raster(newest_frame, newest_row)) begin
        newest_valid = 1;
        newest_frame = frame;
        newest_row = e.row;
      end

      // queue share and refusal ranges
      if (passes(e)) begin
        key = pixel_key(epoch, frame, e.row, e.column);
        if (pixel.exists(key)) begin
          error($sformatf("bench fault: pixel frame %0d row %0d column %0d sent twice", frame, e.row, e.column));
        end
        pixel[key] = e.id;
        if (!late && planned_b_refusal.exists(key)) begin
          e.b_refused = 1;
          widen_refusal(lane, frame, e.row);
        end
        if (late) begin
          widen_refusal(lane, frame, e.row);
        end else begin
          key = lane_key(epoch, lane, frame);
          if (!share_used.exists(key)) begin
            share_used[key] = 0;
          end
          if (share_used[key] < FRAME_SHARE) begin
            share_used[key]++;
          end else begin
            e.share_refused = 1;
            widen_refusal(lane, frame, e.row);
          end
        end
      end
      events.push_back(e);
      return e.id;
    endfunction

    // A planned window refusal: the bench fills a lane's window so that these copies find it full.
    function void allow_window_full(int lane, int frame, int row);
      window_full_allowed[lane_key(epoch, lane, frame) * 2048 + row] = 1;
    endfunction

    function void plan_b_refusal(int frame, int row, int column);
      planned_b_refusal[pixel_key(epoch, frame, row, column)] = 1;
    endfunction

    function void widen_refusal(int lane, int frame, int row);
      longint key;
      key = lane_key(epoch, lane, frame);
      if (!refusal_low.exists(key)) begin
        refusal_low[key] = row;
        refusal_high[key] = row;
      end else begin
        if (row < refusal_low[key]) begin
          refusal_low[key] = row;
        end
        if (row > refusal_high[key]) begin
          refusal_high[key] = row;
        end
      end
    endfunction

    // neighbours of a candidate among passing events of its epoch
    function int neighbour_count(fef_event e, bit skip_late, bit skip_share);
      int count;
      longint key;
      fef_event n;
      count = 0;
      for (int f = e.frame - 1; f <= e.frame + 1; f++) begin
        for (int r = e.row - 2; r <= e.row + 2; r++) begin
          for (int c = e.column - 2; c <= e.column + 2; c++) begin
            // skip the candidate itself; the same pixel in frames n - 1 and n + 1 counts
            if (f == e.frame && r == e.row && c == e.column) begin
              continue;
            end
            if (r < 0 || r >= ROWS || c < 0 || c >= COLUMNS) begin
              continue;
            end
            key = pixel_key(e.epoch, f, r, c);
            if (!pixel.exists(key)) begin
              continue;
            end
            n = events[pixel[key]];
            if (skip_late && n.late) begin
              continue;
            end
            if (skip_share && n.share_refused) begin
              continue;
            end

            // a refused A copy is missing for its own frame, a refused B copy for the next
            if (skip_share && ((n.a_refused && f == e.frame) || (n.b_refused && f == e.frame - 1))) begin
              continue;
            end
            count++;
          end
        end
      end
      return count;
    endfunction

    // candidate within two rows of a known refusal range
    function bit near_refusal(fef_event e);
      longint key;
      for (int l = e.lane - 1; l <= e.lane + 1; l++) begin
        if (l < 0 || l >= LANES) begin
          continue;
        end
        for (int f = e.frame - 1; f <= e.frame + 1; f++) begin
          key = lane_key(e.epoch, l, f);
          if (refusal_low.exists(key)) begin
            if (e.row >= refusal_low[key] - 2 && e.row <= refusal_high[key] + 2) begin
              return 1;
            end
          end
        end
      end
      return 0;
    endfunction

    // outcome when every refusal is known: cause, count, or -1 for a drop
    function void predict(fef_event e, output int cause, output int count);
      count = 0;
      if (e.late) begin
        cause = CAUSE_LATE;
      end else if (e.share_refused) begin
        cause = CAUSE_QUEUE_FULL;
      end else if (e.a_refused) begin
        cause = CAUSE_WINDOW_FULL;
      end else if (e.result == TEST_NO_VECTOR) begin
        cause = CAUSE_NO_VECTOR;
      end else begin
        count = neighbour_count(e, 1, 1);
        if (count >= neighbours) begin
          cause = CAUSE_COHERENT;
        end else if (near_refusal(e)) begin
          cause = CAUSE_REFUSED;
        end else begin
          cause = -1;
        end
      end
    endfunction

    function string describe(fef_event e);
      return $sformatf("event %0d lane %0d frame %0d row %0d column %0d", e.id, e.lane, e.frame, e.row, e.column);
    endfunction

    // find the accepted event that a record names
    function int find_event(int tag, int row, int column);
      int frame;
      longint key;
      if (!newest_valid) begin
        return -1;
      end
      frame = newest_frame - ((newest_frame - tag) & 7);
      for (int back = 0; back < 2; back++) begin
        key = pixel_key(epoch, frame - 8 * back, row, column);
        if (pixel.exists(key)) begin
          return pixel[key];
        end
      end
      return -1;
    endfunction

    function int find_dropped(int tag, int row, int column);
      for (int i = events.size() - 1; i >= epoch_first[epoch - 1]; i--) begin
        if ((events[i].frame & 7) == tag && events[i].row == row && events[i].column == column) begin
          return i;
        end
      end
      return -1;
    endfunction

    // check one output record
    function void check_record(logic [63:0] record, longint at_cycle);
      int tag;
      int row;
      int column;
      int amplitude;
      int lane;
      int cause;
      int count;
      int index;
      int expect_cause;
      int expect_count;
      int ideal;
      int available;
      fef_event e;
      cycle = at_cycle;
      records++;
      last_record_cycle = at_cycle;
      tag = int'(record[2:0]);
      row = int'(record[13:3]);
      column = int'(record[23:14]);
      amplitude = int'($signed(record[35:24]));
      lane = int'(record[37:36]);
      cause = int'(record[40:38]);
      count = int'(record[47:41]);
      if (record[63:48] != 0) begin
        error($sformatf("record %h: reserved bits set", record), "reserved bits");
      end
      index = find_event(tag, row, column);
      if (index < 0) begin
        index = find_dropped(tag, row, column);
        if (index >= 0) begin
          error($sformatf("record %h names %s, which failed the lane tests (result %0d)", record, describe(events[index]), events[index].result), "dropped event left");
        end else begin
          error($sformatf("record %h names no accepted event (tag %0d row %0d column %0d)", record, tag, row, column), "invented record");
        end
        return;
      end
      e = events[index];
      if (e.seen) begin
        error($sformatf("record %h repeats %s (first cause %0d)", record, describe(e), e.cause), "duplicate record");
        return;
      end
      e.seen = 1;
      e.cause = cause;
      e.count = count;
      if (lane != e.lane || amplitude != e.patch[4]) begin
        error($sformatf("record %h: lane %0d amplitude %0d, %s has lane %0d amplitude %0d", record, lane, amplitude, describe(e), e.lane, e.patch[4]), "record fields");
      end
      if (cause > CAUSE_REFUSED) begin
        error($sformatf("record %h: cause %0d undefined", record, cause), "undefined cause");
        return;
      end

      // learn a refused A copy where the bench filled the window on purpose
      if (deferred && cause == CAUSE_WINDOW_FULL && !e.a_refused) begin
        if (window_full_allowed.exists(lane_key(epoch, e.lane, e.frame) * 2048 + e.row)) begin
          e.a_refused = 1;
          widen_refusal(e.lane, e.frame, e.row);
        end else begin
          error($sformatf("record %h: %s passed as window full outside a filled window", record, describe(e)), "unplanned window full");
        end
      end

      // Judged candidates leave each lane in raster order, and so do the window's refusals among themselves.
      if (cause == CAUSE_COHERENT || cause == CAUSE_NO_VECTOR || cause == CAUSE_REFUSED) begin
        if (raster(e.frame, e.row) < last_candidate[e.lane]) begin
          error($sformatf("record %h: %s leaves after a judged candidate of raster %0d", record, describe(e), last_candidate[e.lane]), "candidate order");
        end
        last_candidate[e.lane] = raster(e.frame, e.row);
      end
      if (cause == CAUSE_WINDOW_FULL) begin
        if (raster(e.frame, e.row) < last_refused[e.lane]) begin
          error($sformatf("record %h: %s leaves after a window-full pass of raster %0d", record, describe(e), last_refused[e.lane]), "refusal order");
        end
        last_refused[e.lane] = raster(e.frame, e.row);
      end

      // exact outcome, at once or when the epoch settles
      if (exact && deferred) begin
        return;
      end
      if (exact) begin
        predict(e, expect_cause, expect_count);
        if (expect_cause != cause || expect_count != count) begin
          error($sformatf("record %h: %s left with cause %0d count %0d, expected %s count %0d", record, describe(e), cause, count,
            expect_cause < 0 ? "an incoherent drop" : $sformatf("cause %0d", expect_cause), expect_count), "exact outcome");
        end
        return;
      end

      // bounds when refusals are not all known
      ideal = neighbour_count(e, 1, 0);
      available = backpressure ? ideal : neighbour_count(e, 1, 1);
      case (cause)
        CAUSE_COHERENT: begin
          if (count < neighbours || count > available || e.result == TEST_NO_VECTOR || e.late || (e.share_refused && !backpressure)) begin
            error($sformatf("record %h: %s coherent with count %0d, N %0d, neighbours at most %0d, result %0d late %0d share %0d", record, describe(e), count, neighbours, available, e.result, e.late, e.share_refused), "coherent bound");
          end
        end
        CAUSE_REFUSED: begin
          if (count >= neighbours || count > available || e.result == TEST_NO_VECTOR || e.late || (e.share_refused && !backpressure)) begin
            error($sformatf("record %h: %s refused-neighbour pass with count %0d, N %0d, neighbours at most %0d", record, describe(e), count, neighbours, available), "refused-neighbour bound");
          end
        end
        CAUSE_WINDOW_FULL: begin
          if (count != 0 || e.late || (e.share_refused && !backpressure)) begin
            error($sformatf("record %h: %s window-full pass with count %0d late %0d share %0d", record, describe(e), count, e.late, e.share_refused), "window-full bound");
          end
        end
        CAUSE_QUEUE_FULL: begin
          if (count != 0 || e.late || (!e.share_refused && !backpressure)) begin
            error($sformatf("record %h: %s queue-full pass with count %0d, late %0d, within its share", record, describe(e), count, e.late), "queue-full bound");
          end
        end
        CAUSE_LATE: begin
          if (count != 0 || !e.late) begin
            error($sformatf("record %h: %s passed late with count %0d, sent in time", record, describe(e), count), "late bound");
          end
        end
        CAUSE_NO_VECTOR: begin
          if (count != 0 || e.result != TEST_NO_VECTOR || e.late || (e.share_refused && !backpressure)) begin
            error($sformatf("record %h: %s no-vector pass with count %0d, lane result %0d", record, describe(e), count, e.result), "no-vector bound");
          end
        end
        default: ;
      endcase
      if (e.late && cause != CAUSE_LATE) begin
        error($sformatf("record %h: %s sent late left with cause %0d", record, describe(e), cause), "late bound");
      end
    endfunction

    // settle an epoch after its flush: every passing event left once or was rightly dropped
    function void finish_epoch(output int expected[LANES][COUNTER_CAUSES], input bit complete);
      fef_event e;
      int expect_cause;
      int expect_count;
      int all;
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < COUNTER_CAUSES; c++) begin
          expected[l][c] = 0;
        end
      end
      for (int i = epoch_first[epoch - 1]; i < events.size(); i++) begin
        e = events[i];
        if (e.result == TEST_HIT) begin
          expected[e.lane][COUNT_HIT]++;
          continue;
        end
        if (e.result == TEST_JITTER) begin
          expected[e.lane][COUNT_JITTER]++;
          continue;
        end
        if (e.seen) begin
          expected[e.lane][COUNT_COHERENT + e.cause]++;
          if (exact && deferred && complete) begin
            predict(e, expect_cause, expect_count);
            if (expect_cause != e.cause || expect_count != e.count) begin
              error($sformatf("%s left with cause %0d count %0d, expected %s count %0d", describe(e), e.cause, e.count,
                expect_cause < 0 ? "an incoherent drop" : $sformatf("cause %0d", expect_cause), expect_count), "exact outcome");
            end
          end
          continue;
        end
        expected[e.lane][COUNT_INCOHERENT]++;
        if (!complete) begin
          continue;
        end
        if (exact) begin
          predict(e, expect_cause, expect_count);
          if (expect_cause >= 0) begin
            error($sformatf("%s never left, expected cause %0d count %0d", describe(e), expect_cause, expect_count), "missing record");
          end
        end else begin
          all = neighbour_count(e, 0, 0);
          if (e.result == TEST_NO_VECTOR || e.late || (e.share_refused && !backpressure) || all >= neighbours || (near_refusal(e) && !backpressure)) begin
            error($sformatf("%s dropped as incoherent with %0d neighbours, N %0d, result %0d, late %0d, share %0d", describe(e), all, neighbours, e.result, e.late, e.share_refused), "wrong drop");
          end
        end
      end
    endfunction

    // drop and pass totals of the present epoch
    function void totals(output int accepted, output int passing, output int seen);
      accepted = 0;
      passing = 0;
      seen = 0;
      for (int i = epoch_first[epoch - 1]; i < events.size(); i++) begin
        accepted++;
        if (passes(events[i])) begin
          passing++;
        end
        if (events[i].seen) begin
          seen++;
        end
      end
    endfunction

  endclass

endpackage

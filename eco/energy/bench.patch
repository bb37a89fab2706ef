diff --git a/tb/fef_tb.sv b/tb/fef_tb.sv
index 9e3aa20..d362655 100644
--- a/tb/fef_tb.sv
+++ b/tb/fef_tb.sv
@@ -66,6 +66,13 @@ module fef_tb;
     int row_high;
   } region_t;
 
+  typedef struct {
+    int frame;
+    int row;
+    int column;
+    int group_energy;
+  } pair_t;
+
   // run control
   real period_ns;
   real axi_delay_ns;
@@ -198,6 +205,12 @@ module fef_tb;
   // register shadow
   logic [31:0] shadow [int];
 
+  // group-energy cases
+  string energy_cases;
+  longint bvalid_rise_cycle;
+  bit bvalid_before;
+  int settled_counts [LANES][COUNTER_CAUSES];
+
   fef_top dut (
     .clk(clk),
     .rst_n(rst_n),
@@ -715,6 +728,15 @@ module fef_tb;
     end
   end
 
+  // Note the cycle in which BVALID rose. It rises after a core edge, so an event taken at the
+  // next edge was taken after it.
+  always @(posedge clk) begin : response_monitor
+    if (s_axi_bvalid === 1'b1 && !bvalid_before) begin
+      bvalid_rise_cycle = cycle - 1;
+    end
+    bvalid_before = s_axi_bvalid === 1'b1;
+  end
+
   // AXI slave rules at every edge
   always @(posedge axi_aclk) begin : axi_checks
     core_low_edges = rst_n ? 0 : core_low_edges + 1;
@@ -832,13 +854,9 @@ module fef_tb;
       end
     endfunction
 
-    // register widths
+    // register widths, ENERGY_MIN and the energy-drop counters included
     function logic [31:0] register_mask(logic [7:0] address);
-      if (address == ADDRESS_NEIGHBOURS) return 32'h7f;
-      if (address == ADDRESS_HIT_MULT) return 32'hff;
-      if (address == ADDRESS_JITTER_FRAC) return 32'hffff;
-      if (address >= 8'h20 && address <= 8'hbf && address[1:0] == 0 && ((address - 8'h20) % 8'h28) != 8'h24) return 32'hffffffff;
-      return 32'h0;
+      return register_bits(address);
     endfunction
 
     function logic [31:0] strobe_mask(logic [3:0] strobe);
@@ -863,6 +881,9 @@ module fef_tb;
         model.jitter_frac = int'(shadow[int'(address)]);
         gen_jitter_frac = model.jitter_frac;
       end
+      if (address == ADDRESS_ENERGY_MIN) begin
+        model.write_energy_min(int'(shadow[int'(address)]), bvalid_rise_cycle);
+      end
       if (address >= 8'h20 && address <= 8'hbf) begin
         model.counters_dirty = 1;
       end
@@ -874,6 +895,7 @@ module fef_tb;
       shadow[int'(ADDRESS_NEIGHBOURS)] = DEFAULT_NEIGHBOURS;
       shadow[int'(ADDRESS_HIT_MULT)] = DEFAULT_HIT_MULT;
       shadow[int'(ADDRESS_JITTER_FRAC)] = DEFAULT_JITTER_FRAC;
+      shadow[int'(ADDRESS_ENERGY_MIN)] = DEFAULT_ENERGY_MIN;
       gen_hit_mult = DEFAULT_HIT_MULT;
       gen_jitter_frac = DEFAULT_JITTER_FRAC;
     endfunction
@@ -1310,9 +1332,11 @@ module fef_tb;
       $display("cycle %0d: %s settled: %0d events accepted, %0d passed the lane tests, %0d records, errors so far %0d",
         cycle, phase, accepted, passing, seen, model.errors);
       for (int l = 0; l < LANES; l++) begin
-        $display("  lane %0d: hit %0d jitter %0d incoherent %0d coherent %0d window %0d queue %0d late %0d vector %0d refused %0d", l,
-          expected[l][0], expected[l][1], expected[l][2], expected[l][3], expected[l][4], expected[l][5], expected[l][6], expected[l][7], expected[l][8]);
+        $display("  lane %0d: hit %0d jitter %0d incoherent %0d coherent %0d window %0d queue %0d late %0d vector %0d refused %0d energy %0d", l,
+          expected[l][0], expected[l][1], expected[l][2], expected[l][3], expected[l][4], expected[l][5], expected[l][6], expected[l][7], expected[l][8],
+          expected[l][9]);
       end
+      settled_counts = expected;
       if (read_counters && !model.counters_dirty) begin
         compare_counters(expected);
       end
@@ -1987,17 +2011,38 @@ module fef_tb;
       end
       read_expect(ADDRESS_HIT_MULT, 32'h31, what);
       write_ok(ADDRESS_HIT_MULT, DEFAULT_HIT_MULT);
+      read_expect(ADDRESS_ENERGY_MIN, shadow[int'(ADDRESS_ENERGY_MIN)], what);
+      read_expect(counter_address(0, COUNT_ENERGY), shadow.exists(int'(counter_address(0, COUNT_ENERGY))) ? shadow[int'(counter_address(0, COUNT_ENERGY))] : 0,
+        what);
       run_traffic();
     endtask
 
+    // Set ENERGY_MIN and each lane's energy-drop counter before a reset
+    task load_energy_registers(int threshold, logic [31:0] drops);
+      write_ok(ADDRESS_ENERGY_MIN, 32'(threshold));
+      for (int l = 0; l < LANES; l++) begin
+        write_ok(counter_address(l, COUNT_ENERGY), drops + 32'(l));
+      end
+    endtask
+
     task test_resets();
       axi_result_t result;
       logic [31:0] value;
       out_mode = OUT_RANDOM;
       out_ready_percent = 75;
 
+      // registers after the power-on reset, which lasted the minimum lengths
+      $display("cycle %0d: registers after power-on resets of minimum length", cycle);
+      read_expect(ADDRESS_ID, ID_VALUE, "power-on reset");
+      read_expect(ADDRESS_ENERGY_MIN, 0, "power-on reset");
+      for (int l = 0; l < LANES; l++) begin
+        read_expect(counter_address(l, COUNT_ENERGY), 0, "power-on reset");
+      end
+
       // AXI reset alone in mid-traffic, with a read in flight: the core goes on filtering
+      // with ENERGY_MIN as it was
       new_phase("AXI reset in traffic", 1, 3);
+      set_threshold(8000);
       build_light(0, 4, 10, 12, 3);
       while (!open_at.exists(1)) begin
         @(posedge clk);
@@ -2018,12 +2063,17 @@ module fef_tb;
       if (result.aborted || result.resp != 0 || result.data != 3) begin
         fail($sformatf("read in the first cycle after the AXI reset: resp %0d data %h", result.resp, result.data));
       end
+      read_expect(ADDRESS_ENERGY_MIN, 8000, "AXI reset alone");
       run_traffic();
       flush();
       settle("AXI reset in traffic");
+      expect_energy_drops("AXI reset in traffic", 1, 0);
 
-      // core reset alone in mid-traffic, with a write in flight and lanes waiting
+      // Core reset alone in mid-traffic, with a write in flight and lanes waiting. ENERGY_MIN
+      // and the energy-drop counters are loaded first, and the reset must clear them, so that
+      // the traffic after it is judged with the test off.
       new_phase("core reset in traffic", 1, 3);
+      load_energy_registers(12000, 32'h5a5a0000);
       build_light(0, 4, 10, 12, 3);
       while (newest_raster < raster(1, 400)) begin
         @(posedge clk);
@@ -2043,9 +2093,13 @@ module fef_tb;
       end else begin
         read_expect(ADDRESS_JITTER_FRAC, DEFAULT_JITTER_FRAC, "after core reset");
       end
+      read_expect(ADDRESS_ENERGY_MIN, 0, "after core reset");
       run_traffic();
       flush();
       settle("core reset in traffic");
+      if (coherent_below(12000) == 0) begin
+        fail("core reset in traffic: no coherent candidate below the old ENERGY_MIN shows that the test is off");
+      end
 
       // each reset alone at minimum length, then accesses in its first cycle
       $display("cycle %0d: phase minimum resets", cycle);
@@ -2053,8 +2107,10 @@ module fef_tb;
       flushed = 0;
       model.exact = 1;
       newest_raster = NO_RASTER;
+      load_energy_registers('h1357, 32'h11110000);
       core_reset(8);
       access_after_reset("core reset of 8 cycles", 0);
+      load_energy_registers('h2468, 32'h22220000);
       axi_reset(4);
       access_after_reset("AXI reset of 4 cycles", 1);
       both_resets(8, 4);
@@ -2109,13 +2165,17 @@ module fef_tb;
 
     // a reset in each cycle of a register access between the clocks
 
-    task crossing_case(bit core, bit write, int offset, int response_delay = 0, real phase = -1.0);
+    task crossing_case(bit core, bit write, int offset, int response_delay = 0, real phase = -1.0, logic [7:0] target = ADDRESS_JITTER_FRAC);
       axi_result_t result;
       logic [7:0] address;
       logic [31:0] old_value;
       logic [31:0] new_value;
       logic [31:0] value;
-      address = core ? ADDRESS_JITTER_FRAC : counter_address(3, COUNT_REFUSED);
+      logic [31:0] reset_value;
+      string name;
+      address = core ? target : counter_address(3, COUNT_REFUSED);
+      reset_value = target == ADDRESS_ENERGY_MIN ? 32'(DEFAULT_ENERGY_MIN) : 32'(DEFAULT_JITTER_FRAC);
+      name = target == ADDRESS_ENERGY_MIN ? "ENERGY_MIN" : "JITTER_FRAC";
       old_value = core ? 32'h00001234 : 32'h11111111 * (offset % 15 + 1);
       new_value = core ? 32'h0000abcd : ~old_value;
       write_ok(address, old_value);
@@ -2160,11 +2220,11 @@ module fef_tb;
       if (core) begin
         if (write && !result.aborted && result.resp == 0 && result.accept_cycle > core_fall_cycle && !result.accept_in_reset) begin
           if (value !== new_value) begin
-            fail($sformatf("core reset at offset %0d before a write was taken: JITTER_FRAC reads %h, expected %h", offset, value, new_value));
+            fail($sformatf("core reset at offset %0d before a write was taken: %s reads %h, expected %h", offset, name, value, new_value));
           end
           update_shadow(address, new_value, 4'hf);
-        end else if (value !== 32'(DEFAULT_JITTER_FRAC)) begin
-          fail($sformatf("core reset at offset %0d of a %s: JITTER_FRAC reads %h", offset, choose(write, "write", "read"), value));
+        end else if (value !== reset_value) begin
+          fail($sformatf("core reset at offset %0d of a %s: %s reads %h", offset, choose(write, "write", "read"), name, value));
         end
       end else if (write) begin
         if (value !== old_value && value !== new_value) begin
@@ -2182,7 +2242,7 @@ module fef_tb;
         end
       end
       if (!core || !write) begin
-        if (!result.aborted && result.resp == 0 && !write && result.data !== old_value && !(core && result.data === 32'(DEFAULT_JITTER_FRAC))) begin
+        if (!result.aborted && result.resp == 0 && !write && result.data !== old_value && !(core && result.data === reset_value)) begin
           fail($sformatf("%s reset at offset %0d: read answered OKAY with %h", choose(core, "core", "AXI"), offset, result.data));
         end
       end
@@ -2230,6 +2290,36 @@ module fef_tb;
         $display("  %0d responses: %s", responses[key], key);
       end
 
+      // rst_n in each cycle of an ENERGY_MIN write, then in the cycles after its fall
+      $display("cycle %0d: core reset swept over an ENERGY_MIN write", cycle);
+      responses.delete();
+      for (int offset = 0; offset < 36; offset++) begin
+        crossing_case(1, 1, offset, 0, -1.0, ADDRESS_ENERGY_MIN);
+      end
+      for (int step = 0; step < 16; step++) begin
+        crossing_case(1, 1, -(step / 4), 10, 0.1 + 0.22 * (step % 4), ADDRESS_ENERGY_MIN);
+      end
+      foreach (responses[key]) begin
+        $display("  %0d responses: %s", responses[key], key);
+      end
+
+      // Run traffic with no further reset, so that the judges show the value that the last
+      // cut write left.
+      crossing_case(1, 1, 3, 0, -1.0, ADDRESS_ENERGY_MIN);
+      $display("cycle %0d: phase traffic after a cut ENERGY_MIN write, ENERGY_MIN %0d", cycle, shadow[int'(ADDRESS_ENERGY_MIN)]);
+      clear_plan();
+      flushed = 0;
+      newest_raster = NO_RASTER;
+      row_pace = 2;
+      vector_gap = 300;
+      build_light(0, 3, 8, 10, 3);
+      run_traffic();
+      flush();
+      settle("traffic after a cut ENERGY_MIN write");
+      if (shadow[int'(ADDRESS_ENERGY_MIN)] == 0 && coherent_below('habcd) == 0) begin
+        fail("no coherent candidate below the cut write's value shows that the test is off");
+      end
+
       // the block still filters exactly afterwards
       new_phase("traffic after the sweep", 1, 3);
       build_light(0, 4, 8, 10, 2);
@@ -2389,6 +2479,10 @@ module fef_tb;
       end
       read_expect(ADDRESS_ID, ID_VALUE, "ID after writes");
 
+      // turn the group-energy test off again, which the sweep left at 0xFFFF
+      write_ok(ADDRESS_ENERGY_MIN, 0);
+      read_expect(ADDRESS_ENERGY_MIN, 0, "test off after the sweep");
+
       // address and data offered apart, in both orders, and held responses
       write_ok(ADDRESS_NEIGHBOURS, 5);
       axi_write(ADDRESS_NEIGHBOURS, 32'h44, 4'hf, result, 5, 0, 4);
@@ -2554,6 +2648,425 @@ module fef_tb;
       end
     endtask
 
+    // thresholds and outcomes
+
+    task set_threshold(int threshold);
+      write_ok(ADDRESS_ENERGY_MIN, 32'(threshold));
+      $display("cycle %0d: ENERGY_MIN %0d", cycle, threshold);
+    endtask
+
+    // Event that passes the lane tests with the given centre amplitude. A centre of zero or less
+    // passes only in a frame without a vector, where no jitter test is made.
+    function logic [151:0] make_amplitude_event(int frame, int row, int column, int amplitude);
+      int patch [9];
+      for (int k = 0; k < 9; k++) begin
+        patch[k] = amplitude > 0 ? amplitude : 100;
+      end
+      patch[4] = amplitude;
+      return pack_event(frame, row, column, 0, 0, patch);
+    endfunction
+
+    function void plan_amplitude(int frame, int row, int column, int amplitude);
+      if (!plan_data(frame, row, column, make_amplitude_event(frame, row, column, amplitude))) begin
+        fail($sformatf("bench could not place an event at frame %0d row %0d column %0d", frame, row, column));
+      end
+    endfunction
+
+    // accepted event of the present epoch at a pixel
+    function fef_event event_at(int frame, int row, int column);
+      for (int i = model.epoch_first[model.epoch - 1]; i < model.events.size(); i++) begin
+        if (model.events[i].frame == frame && model.events[i].row == row && model.events[i].column == column) begin
+          return model.events[i];
+        end
+      end
+      return null;
+    endfunction
+
+    // Check a settled candidate's outcome, where cause -1 stands for a drop
+    function void expect_outcome(string what, int frame, int row, int column, int cause, int count = 0);
+      fef_event e;
+      e = event_at(frame, row, column);
+      if (e == null) begin
+        fail($sformatf("%s: no event taken at frame %0d row %0d column %0d", what, frame, row, column));
+        return;
+      end
+      if (cause < 0 && e.seen) begin
+        fail($sformatf("%s: candidate at frame %0d row %0d column %0d left with cause %0d count %0d, expected a drop", what, frame, row, column,
+          e.cause, e.count));
+      end
+      if (cause >= 0 && (!e.seen || e.cause != cause || e.count != count)) begin
+        fail($sformatf("%s: candidate at frame %0d row %0d column %0d %s, expected cause %0d count %0d", what, frame, row, column,
+          e.seen ? $sformatf("left with cause %0d count %0d", e.cause, e.count) : "was dropped", cause, count));
+      end
+    endfunction
+
+    // group energies of the coherent records, as the model forms them
+    function void coherent_energies(output int energies [$]);
+      energies.delete();
+      for (int i = model.epoch_first[model.epoch - 1]; i < model.events.size(); i++) begin
+        if (model.events[i].seen && model.events[i].cause == CAUSE_COHERENT) begin
+          energies.push_back(model.energy(model.events[i], 1, 1));
+        end
+      end
+    endfunction
+
+    function int coherent_median();
+      int energies [$];
+      coherent_energies(energies);
+      if (energies.size() == 0) begin
+        fail("no coherent record to take a median group energy from");
+        return 0;
+      end
+      energies.sort();
+      return energies[energies.size() / 2];
+    endfunction
+
+    function int coherent_below(int threshold);
+      int energies [$];
+      int below;
+      coherent_energies(energies);
+      below = 0;
+      foreach (energies[i]) begin
+        if (energies[i] < threshold) begin
+          below++;
+        end
+      end
+      return below;
+    endfunction
+
+    // The counters that settle compared with the model reach a least count of energy drops.
+    function void expect_energy_drops(string what, int least, bit each_lane = 1);
+      int total;
+      total = 0;
+      for (int l = 0; l < LANES; l++) begin
+        total += settled_counts[l][COUNT_ENERGY];
+        if (each_lane && settled_counts[l][COUNT_ENERGY] < least) begin
+          fail($sformatf("%s: lane %0d counted %0d energy drops, expected at least %0d", what, l, settled_counts[l][COUNT_ENERGY], least));
+        end
+      end
+      if (!each_lane && total < least) begin
+        fail($sformatf("%s: %0d energy drops, expected at least %0d", what, total, least));
+      end
+    endfunction
+
+    // group-energy examples
+
+    // The specification's example around a lane-0 candidate at column 248. The no-vector entry
+    // stands in frame n - 1, which has no vector, because a frame-n event without a vector would
+    // take the candidate itself out of judging.
+    function void plan_example(int frame, int row, int below, int beside);
+      plan_amplitude(frame, row, 248, 300);
+      plan_amplitude(frame - 1, row, 248, 250);
+      plan_amplitude(frame, row + 1, 249, 120);
+      plan_amplitude(frame + 1, row - 1, 248, 80);
+      plan_amplitude(frame - 1, row, 246, below);
+      plan_amplitude(frame, row, 250, beside);
+    endfunction
+
+    // 3x3 flash in three frames running, all at one amplitude
+    function void plan_even_flash(int first_frame, int row, int column, int amplitude);
+      for (int f = first_frame; f < first_frame + 3; f++) begin
+        for (int r = row; r < row + 3; r++) begin
+          for (int c = column; c < column + 3; c++) begin
+            plan_amplitude(f, r, c, amplitude);
+          end
+        end
+      end
+    endfunction
+
+    // Rows 100: the example. Rows 200: its no-vector entry at -2048 and its lane-1 neighbour at
+    // 2047. Rows 300: the example beside a late event of lane 0. Rows 400: a full-scale flash
+    // alone on lane 2.
+    task energy_example_phase(string phase, int threshold);
+      new_phase(phase, 1, 3);
+      set_threshold(threshold);
+      plan_frame(0, 0);
+      for (int f = 1; f < 4; f++) begin
+        plan_frame(f, 1);
+      end
+      plan_example(1, 100, -40, 500);
+      plan_example(1, 200, -2048, 2047);
+      plan_example(1, 300, -40, 500);
+      plan_late(1, 302, 0);
+      plan_even_flash(1, 400, 620, 2047);
+      for (int f = 0; f < 4; f++) begin
+        plan_clock(f, 0, 460);
+      end
+      run_traffic();
+      flush();
+      settle(phase);
+    endtask
+
+    task test_energy_examples();
+      fef_event e;
+      int example_energy;
+      int flash_energy;
+      out_mode = OUT_RANDOM;
+      out_ready_percent = 80;
+
+      // take E of the candidates under test from the model, with the test off
+      energy_example_phase("group-energy examples, test off", 0);
+      e = event_at(1, 100, 248);
+      example_energy = e == null ? 0 : model.energy(e, 1, 1);
+      e = event_at(1, 200, 248);
+      if (e == null || model.energy(e, 1, 1) != example_energy || example_energy != 750) begin
+        fail($sformatf("bench fault: the example's group energy is %0d, and 750 in the specification", example_energy));
+      end
+      e = event_at(2, 401, 621);
+      flash_energy = e == null ? 0 : model.energy(e, 1, 1);
+      if (flash_energy != 26 * 2047 + 2047) begin
+        fail($sformatf("bench fault: the full-scale flash's group energy is %0d", flash_energy));
+      end
+      expect_outcome("test off", 1, 100, 248, CAUSE_COHERENT, 5);
+      expect_outcome("test off", 1, 200, 248, CAUSE_COHERENT, 5);
+      expect_outcome("test off", 1, 300, 248, CAUSE_COHERENT, 5);
+      expect_outcome("test off", 2, 401, 621, CAUSE_COHERENT, 26);
+      for (int l = 0; l < LANES; l++) begin
+        if (settled_counts[l][COUNT_ENERGY] != 0) begin
+          fail($sformatf("test off: lane %0d counted %0d energy drops", l, settled_counts[l][COUNT_ENERGY]));
+        end
+      end
+
+      // the example's boundary, with and without its clamp, and beside a refusal
+      energy_example_phase($sformatf("group-energy examples at E = %0d", example_energy), example_energy);
+      expect_outcome("T = E", 1, 100, 248, CAUSE_COHERENT, 5);
+      expect_outcome("T = E, clamp", 1, 200, 248, CAUSE_COHERENT, 5);
+      expect_outcome("T = E, refusal near", 1, 300, 248, CAUSE_COHERENT, 5);
+      energy_example_phase($sformatf("group-energy examples at E + 1 = %0d", example_energy + 1), example_energy + 1);
+      expect_outcome("T = E + 1", 1, 100, 248, -1);
+      expect_outcome("T = E + 1, clamp", 1, 200, 248, -1);
+      expect_outcome("T = E + 1, refusal near", 1, 300, 248, CAUSE_REFUSED, 5);
+
+      // the full-scale flash's boundary
+      energy_example_phase($sformatf("full-scale flash at E = %0d", flash_energy), flash_energy);
+      expect_outcome("full scale, T = E", 2, 401, 621, CAUSE_COHERENT, 26);
+      expect_outcome("full scale, T = E", 1, 100, 248, -1);
+      energy_example_phase($sformatf("full-scale flash at E + 1 = %0d", flash_energy + 1), flash_energy + 1);
+      expect_outcome("full scale, T = E + 1", 2, 401, 621, -1);
+
+      // highest threshold: every coherent candidate drops unless a refusal is near
+      energy_example_phase("group-energy examples at 65535", 65535);
+      for (int f = 1; f < 4; f++) begin
+        for (int r = 400; r < 403; r++) begin
+          for (int c = 620; c < 623; c++) begin
+            expect_outcome("T = 65535", f, r, c, -1);
+          end
+        end
+      end
+      expect_outcome("T = 65535, refusal near", 1, 300, 248, CAUSE_REFUSED, 5);
+      expect_energy_drops("T = 65535", 27, 0);
+    endtask
+
+    // group energy in traffic
+
+    // Pairs one every fourth row, each event the other's only neighbour, so that both have the
+    // pair's sum as group energy. Every second pair lies at 255, except in rows 386 to 434 of
+    // frame 0, which are judged while the write lands. Each lane starts a row after the one
+    // before, so that the lanes take turns and a candidate is judged in nearly every cycle.
+    function void plan_pairs(int frame, int lane, inout pair_t pairs [$]);
+      pair_t pair;
+      int k;
+      k = 0;
+      for (int row = 302 + lane; row < 499; row += 4) begin
+        if (frame == 0 && row >= 386 && row <= 434) begin
+          pair.group_energy = 256 + (37 * row + 5 * lane) % 255;
+        end else begin
+          pair.group_energy = k % 2 == 0 ? 255 : (k % 8 == 1 ? 256 : (k % 8 == 3 ? 510 : 256 + (37 * k + 11 * frame + 5 * lane) % 255));
+        end
+        pair.frame = frame;
+        pair.row = row;
+        pair.column = lane * LANE_COLUMNS + (frame % 2 == 0 ? 20 : 130) + 6 * (row % 8);
+        plan_amplitude(frame, row, pair.column, pair.group_energy / 2);
+        plan_amplitude(frame, row, pair.column + 1, pair.group_energy - pair.group_energy / 2);
+        pairs.push_back(pair);
+        k++;
+      end
+    endfunction
+
+    // ENERGY_MIN goes from 0x0100 to 0x00FF in one write while every lane carries pairs, each
+    // event the other's only neighbour at N = 1. Pairs of E = 255 show the change, and pairs of
+    // E from 256 to 510 would drop only at the mix 0x01FF. A write of bytes 2 and 3 follows.
+    task energy_write_in_traffic();
+      pair_t pairs [LANES][$];
+      fef_event e;
+      int drops;
+      int passes;
+      bit passed_before;
+      out_mode = OUT_HIGH;
+      new_phase("ENERGY_MIN written in traffic", 1, 1);
+      set_threshold('h100);
+      for (int f = 0; f < 3; f++) begin
+        plan_frame(f, 1);
+        for (int l = 0; l < LANES; l++) begin
+          plan_pairs(f, l, pairs[l]);
+        end
+        plan_clock(f, 0, 640);
+      end
+      while (newest_raster == NO_RASTER || newest_raster < raster(1, 400)) begin
+        @(posedge clk);
+      end
+      set_threshold('hff);
+      while (newest_raster < raster(2, 350)) begin
+        @(posedge clk);
+      end
+      write_ok(ADDRESS_ENERGY_MIN, 32'h5a5aa5a5, 4'b1100);
+      read_expect(ADDRESS_ENERGY_MIN, 'hff, "write of bytes 2 and 3");
+      run_traffic();
+      flush();
+      settle("ENERGY_MIN written in traffic");
+
+      // E = 255 pairs change from drop to pass once a lane, and no other pair drops
+      for (int l = 0; l < LANES; l++) begin
+        drops = 0;
+        passes = 0;
+        passed_before = 0;
+        foreach (pairs[l][i]) begin
+          for (int m = 0; m < 2; m++) begin
+            e = event_at(pairs[l][i].frame, pairs[l][i].row, pairs[l][i].column + m);
+            if (e == null) begin
+              fail($sformatf("write in traffic: pair event at frame %0d row %0d lane %0d not taken", pairs[l][i].frame, pairs[l][i].row, l));
+              continue;
+            end
+            if (pairs[l][i].group_energy != 255) begin
+              if (!e.seen || e.cause != CAUSE_COHERENT) begin
+                fail($sformatf("write in traffic: %s of E %0d did not pass as coherent", model.describe(e), pairs[l][i].group_energy), "mixed threshold");
+              end
+              continue;
+            end
+            if (e.seen) begin
+              passes++;
+              passed_before = 1;
+            end else begin
+              drops++;
+              if (passed_before) begin
+                fail($sformatf("write in traffic: %s of E 255 dropped after one passed", model.describe(e)), "threshold order");
+              end
+            end
+          end
+        end
+        $display("  lane %0d: %0d pairs' events of E 255 dropped before the change, %0d passed after it", l, drops, passes);
+        if (drops == 0 || passes == 0) begin
+          fail($sformatf("write in traffic: lane %0d shows no change of ENERGY_MIN", l));
+        end
+      end
+    endtask
+
+    // The same flash stream with the test off and at the median group energy of its coherent
+    // candidates. Each run is compared with the model alone.
+    task energy_on_and_off();
+      int unsigned plan_state;
+      int median;
+      int coherent;
+      out_mode = OUT_RANDOM;
+      out_ready_percent = 70;
+      new_phase("flash stream, test off", 1, 3);
+      plan_state = random_state;
+      build_light(0, 4, 8, 12, 6);
+      run_traffic();
+      flush();
+      settle("flash stream, test off");
+      median = coherent_median();
+
+      new_phase($sformatf("flash stream at the median group energy %0d", median), 1, 3);
+      set_threshold(median);
+      random_state = plan_state;
+      build_light(0, 4, 8, 12, 6);
+      run_traffic();
+      flush();
+      settle("flash stream at the median group energy");
+      expect_energy_drops("flash stream at the median", 1, 0);
+      coherent = 0;
+      for (int l = 0; l < LANES; l++) begin
+        coherent += settled_counts[l][COUNT_COHERENT];
+      end
+      if (coherent == 0) begin
+        fail("flash stream at the median: no coherent pass");
+      end
+    endtask
+
+    // Highest threshold beside every kind of unjudged pass, with outcomes exact: lane 0 beyond
+    // its queue share and late events (the refusal case), lane 3's window flooded beside a late
+    // event, a frame without a vector and a flash on lane 2 away from every refusal.
+    task energy_highest_refusals();
+      int totals [COUNTER_CAUSES];
+      out_mode = OUT_HIGH;
+      new_phase("highest threshold beside refusals", 1, 3);
+      model.deferred = 1;
+      set_threshold(65535);
+      plan_share_case();
+      for (int k = 0; k < 40; k++) begin
+        plan_amplitude(1, 701, 3 * LANE_COLUMNS + 10 + 5 * k, 200 + 40 * k);
+      end
+      model.allow_window_full(3, 1, 701);
+      plan_late(1, 702, 3);
+      plan_even_flash(0, 900, 600, 1000);
+      plan_frame(4, 0);
+      for (int l = 0; l < LANES; l++) begin
+        plan_amplitude(4, 60, l * LANE_COLUMNS + 60, 400);
+        plan_amplitude(4, 61, l * LANE_COLUMNS + 61, 500);
+        plan_amplitude(4, 60, l * LANE_COLUMNS + 62, 600);
+      end
+      run_traffic();
+      flush();
+      settle("highest threshold beside refusals");
+      for (int c = 0; c < COUNTER_CAUSES; c++) begin
+        totals[c] = 0;
+        for (int l = 0; l < LANES; l++) begin
+          totals[c] += settled_counts[l][c];
+        end
+      end
+      if (totals[COUNT_COHERENT] != 0 || totals[COUNT_WINDOW_FULL] == 0 || totals[COUNT_QUEUE_FULL] == 0 || totals[COUNT_LATE] == 0 ||
+          totals[COUNT_NO_VECTOR] < 3 * LANES || totals[COUNT_ENERGY] < 27) begin
+        fail($sformatf("highest threshold: %0d coherent, %0d window-full, %0d queue-full, %0d late, %0d no-vector passes, %0d energy drops",
+          totals[COUNT_COHERENT], totals[COUNT_WINDOW_FULL], totals[COUNT_QUEUE_FULL], totals[COUNT_LATE], totals[COUNT_NO_VECTOR], totals[COUNT_ENERGY]));
+      end
+    endtask
+
+    // Lane 3 sends a run of late events, which pass directly, while out_ready is low, so that the
+    // output buffer fills and blocks the judges of lanes 0 and 1 too. Their pairs' group energies
+    // lie around ENERGY_MIN, and the outcomes must stay exact through the stall.
+    task energy_stall();
+      pair_t pairs [LANES][$];
+      int held;
+      new_phase("output stall in judging", 1, 1);
+      set_threshold(383);
+      out_mode = OUT_LOW;
+      for (int f = 0; f < 3; f++) begin
+        plan_frame(f, 1);
+        plan_pairs(f, 0, pairs[0]);
+        plan_pairs(f, 1, pairs[1]);
+        for (int r = 0; r <= 640; r += 4) begin
+          void'(plan_event(f, r, ((r / 4) % 3) * LANE_COLUMNS + 200 + (r / 4) % 40, KIND_HIT));
+        end
+      end
+      for (int r = 10; r < 250; r++) begin
+        for (int c = 0; c < 3; c++) begin
+          void'(plan_event(1, r, 3 * LANE_COLUMNS + 10 + 70 * c + r % 50, KIND_PASS, 0, 1, raster(1, 320)));
+        end
+      end
+      held = 0;
+      while (held < 300 && traffic_busy()) begin
+        @(posedge clk);
+        held = lane_valid[3] && !lane_ready[3] ? held + 1 : 0;
+      end
+      if (held < 300) begin
+        fail("output stall: lane 3 was never held by a full output");
+      end
+      repeat (300) @(posedge clk);
+      $display("cycle %0d: output released after lane 3 was held for 600 cycles", cycle);
+      out_mode = OUT_HIGH;
+      run_traffic();
+      flush();
+      settle("output stall in judging");
+    endtask
+
+    task test_energy_traffic();
+      energy_stall();
+      energy_write_in_traffic();
+      energy_on_and_off();
+      energy_highest_refusals();
+    endtask
+
     // sustained workload
 
     // Each lane offers 50 events in every 100-cycle burst row, every second one failing the lane tests.
@@ -2617,7 +3130,32 @@ module fef_tb;
       return lowest;
     endfunction
 
-    task test_workload();
+    // Coherent 2x2 blocks in two frames, two dim and two bright in each lane, so that a
+    // threshold at the median drops the dim ones.
+    function void plan_energy_blocks(int frame, int first_row);
+      int row;
+      int column;
+      int amplitude;
+      for (int l = 0; l < LANES; l++) begin
+        for (int k = 0; k < 4; k++) begin
+          row = first_row + 40 * k;
+          column = l * LANE_COLUMNS + 100 + 40 * (k % 2);
+          for (int f = frame; f < frame + 2; f++) begin
+            for (int r = row; r < row + 2; r++) begin
+              for (int c = column; c < column + 2; c++) begin
+                amplitude = k % 2 == 0 ? 100 + pick(100) : 1500 + pick(500);
+                plan_amplitude(f, r, c, amplitude);
+              end
+            end
+          end
+        end
+      end
+    endfunction
+
+    // One pass of the workload at a threshold. Only a pass with report set prints FIGURE lines,
+    // so that the sign-off reads one set. With extras, late events on every lane and a frame
+    // without a vector follow the blocks.
+    task workload_pass(string phase, int threshold, bit report, bit extras);
       int lowest;
       int window_records;
       int longest;
@@ -2625,7 +3163,15 @@ module fef_tb;
       longint workload_start;
       longint fill_start;
       out_mode = OUT_HIGH;
-      new_phase("sustained workload", 0, 3);
+      new_phase(phase, 0, 3);
+      if (threshold > 0) begin
+        set_threshold(threshold);
+      end
+      for (int l = 0; l < LANES; l++) begin
+        first_offer[l].delete();
+        accept_cycles[l].delete();
+        accept_frames[l].delete();
+      end
       workload_start = cycle;
 
       // frames within their share, then one that stores 125 records a lane before a frame beyond its share
@@ -2653,11 +3199,13 @@ module fef_tb;
           run = 0;
         end
       end
-      $display("FIGURE workload_start_ns %0d", longint'(workload_start * period_ns));
-      $display("FIGURE workload_end_ns %0d", longint'(cycle * period_ns));
+      if (report) begin
+        $display("FIGURE workload_start_ns %0d", longint'(workload_start * period_ns));
+        $display("FIGURE workload_end_ns %0d", longint'(cycle * period_ns));
+      end
       $display("cycle %0d: workload sent, longest unbroken output run %0d cycles", cycle, longest);
       lowest = lane_figure(1, 5);
-      $display("FIGURE lane_events_per_kcycle %0d", lowest);
+      $display("%slane_events_per_kcycle %0d", choose(report, "FIGURE ", "pass figure "), lowest);
       if (lowest < 500) begin
         fail($sformatf("lanes accepted %0d events per 1,000 cycles, below 500", lowest));
       end
@@ -2683,13 +3231,67 @@ module fef_tb;
           window_records++;
         end
       end
-      $display("FIGURE out_records_per_kcycle %0d", window_records * 1000 / 400);
+      $display("%sout_records_per_kcycle %0d", choose(report, "FIGURE ", "pass figure "), window_records * 1000 / 400);
       if (window_records < 400) begin
         fail($sformatf("output sent %0d records in 400 cycles from a full buffer", window_records));
       end
+
+      // Coherent blocks in frames 8 to 11, then late events and a frame without a vector. The
+      // blocks wait for the output to fall quiet, with failing events carrying the positions
+      // through frame 7, and come at two cycles a row, because the windows refuse entries while
+      // the stalled burst still holds them and when a whole frame arrives at once.
+      plan_frame(7, 1);
+      plan_clock(7);
+      run_traffic();
+      wait_output_quiet();
+      row_pace = 2;
+      for (int f = 8; f < 12; f++) begin
+        plan_frame(f, 1);
+      end
+      plan_energy_blocks(8, 300);
+      plan_energy_blocks(10, 500);
+      if (extras) begin
+        plan_late(8, 480, 0);
+        plan_late(8, 480, 1);
+        plan_late(9, 480, 2);
+        plan_late(9, 480, 3);
+        plan_frame(12, 0);
+        for (int l = 0; l < LANES; l++) begin
+          plan_amplitude(12, 60, l * LANE_COLUMNS + 60, 400);
+          plan_amplitude(12, 61, l * LANE_COLUMNS + 61, 500);
+          plan_amplitude(12, 60, l * LANE_COLUMNS + 62, 600);
+        end
+      end
+      row_pace = 0;
       run_traffic();
       flush();
-      settle("sustained workload");
+      settle(phase);
+    endtask
+
+    // The workload runs with the test off, at the median group energy of its coherent
+    // candidates, which gives the figures, and at the highest threshold.
+    task test_workload();
+      int unsigned plan_state;
+      int median;
+      plan_state = random_state;
+      workload_pass("sustained workload, test off", 0, 0, 0);
+      median = coherent_median();
+
+      random_state = plan_state;
+      workload_pass($sformatf("sustained workload at the median group energy %0d", median), median, 1, 0);
+      expect_energy_drops("sustained workload at the median", 20);
+
+      random_state = plan_state;
+      workload_pass("sustained workload at the highest threshold", 65535, 0, 1);
+      expect_energy_drops("sustained workload at the highest threshold", 20);
+      for (int l = 0; l < LANES; l++) begin
+        if (settled_counts[l][COUNT_COHERENT] != 0 || settled_counts[l][COUNT_WINDOW_FULL] == 0 || settled_counts[l][COUNT_QUEUE_FULL] == 0 ||
+            settled_counts[l][COUNT_LATE] == 0 || settled_counts[l][COUNT_NO_VECTOR] == 0) begin
+          fail($sformatf("highest threshold: lane %0d passed %0d coherent, %0d window-full, %0d queue-full, %0d late and %0d no-vector records", l,
+            settled_counts[l][COUNT_COHERENT], settled_counts[l][COUNT_WINDOW_FULL], settled_counts[l][COUNT_QUEUE_FULL], settled_counts[l][COUNT_LATE],
+            settled_counts[l][COUNT_NO_VECTOR]));
+        end
+      end
     endtask
 
   endclass
@@ -2712,6 +3314,9 @@ module fef_tb;
       neighbours_arg = -1;
     end
     trace = $test$plusargs("trace");
+    if (!$value$plusargs("energy=%s", energy_cases)) begin
+      energy_cases = "";
+    end
     quiet_gap = $test$plusargs("quiet_gap");
     axi_delay_ns = 0.5;
     if ($test$plusargs("axi_late")) begin
@@ -2775,6 +3380,8 @@ module fef_tb;
     s_axi_rready = 1'b0;
     write_busy = 0;
     read_busy = 0;
+    bvalid_rise_cycle = 0;
+    bvalid_before = 0;
 
     axi_edges = 0;
     fall_axi_edge = 0;
@@ -2803,13 +3410,14 @@ module fef_tb;
       end
     join_none
 
-    // power-on reset of both domains
+    // Hold both resets at power-on for their minimum lengths, 8 edges of clk and so 4 of
+    // axi_aclk, so that a run from a random start state shows that these lengths clear it.
     #1;
     rst_n = 1'b0;
     axi_aresetn = 1'b0;
     repeat (3) @(posedge clk);
     checks_on = 1;
-    repeat (10) @(posedge clk);
+    repeat (5) @(posedge clk);
     #(period_ns * 0.5);
     rst_n = 1'b1;
     axi_aresetn = 1'b1;
@@ -2827,6 +3435,12 @@ module fef_tb;
       "axi": test.test_axi();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    case (energy_cases)
+      "": ;
+      "examples": test.test_energy_examples();
+      "traffic": test.test_energy_traffic();
+      default: fail($sformatf("unknown group-energy cases %s", energy_cases));
+    endcase
 
     $display("FIGURE cycles %0d", cycle);
     model.error_summary();

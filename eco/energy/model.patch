diff --git a/tb/fef_model.sv b/tb/fef_model.sv
index 0869c31..918aed2 100644
--- a/tb/fef_model.sv
+++ b/tb/fef_model.sv
@@ -37,10 +37,15 @@ package fef_model_pkg;
   localparam logic [7:0] ADDRESS_HIT_MULT = 8'h08;
   localparam logic [7:0] ADDRESS_JITTER_FRAC = 8'h0C;
   localparam logic [7:0] ADDRESS_ENERGY_MIN = 8'h10;
-  localparam logic [31:0] ID_VALUE = 32'hFEF00001;
+  localparam logic [31:0] ID_VALUE = 32'hFEF00002;
   localparam int DEFAULT_NEIGHBOURS = 3;
   localparam int DEFAULT_HIT_MULT = 'h20;
   localparam int DEFAULT_JITTER_FRAC = 'h100;
+  localparam int DEFAULT_ENERGY_MIN = 0;
+
+  // judged drops, as predicted outcomes
+  localparam int DROP_INCOHERENT = -1;
+  localparam int DROP_ENERGY = -2;
 
   // lane test results
   localparam int TEST_PASS = 0;
@@ -53,6 +58,21 @@ package fef_model_pkg;
     return 8'(32'h20 + 32'h28 * lane + 4 * cause);
   endfunction
 
+  // writable bits of a register
+  function automatic logic [31:0] register_bits(logic [7:0] address);
+    if (address == ADDRESS_NEIGHBOURS) return 32'h7f;
+    if (address == ADDRESS_HIT_MULT) return 32'hff;
+    if (address == ADDRESS_JITTER_FRAC) return 32'hffff;
+    if (address == ADDRESS_ENERGY_MIN) return 32'hffff;
+    if (address >= 8'h20 && address <= 8'hbf && address[1:0] == 0) return 32'hffffffff;
+    return 32'h0;
+  endfunction
+
+  // centre amplitude as the group energy counts it
+  function automatic int clamped(int amplitude);
+    return amplitude > 0 ? amplitude : 0;
+  endfunction
+
   // global row index used for raster comparisons
   function automatic int raster(int frame, int row);
     return frame * ROWS + row;
@@ -122,6 +142,13 @@ package fef_model_pkg;
     int neighbours;
     int hit_mult;
     int jitter_frac;
+    int energy_min;
+
+    // Values of ENERGY_MIN in this epoch, with the cycle in which BVALID of each write rose.
+    // A candidate uses the value that held when its event was accepted or a later one, and
+    // each lane moves to a later value only once, in raster order.
+    int energy_values[$];
+    longint energy_cycles[$];
 
     // motion vectors by frame tag
     bit vector_valid[8];
@@ -211,6 +238,11 @@ package fef_model_pkg;
       neighbours = DEFAULT_NEIGHBOURS;
       hit_mult = DEFAULT_HIT_MULT;
       jitter_frac = DEFAULT_JITTER_FRAC;
+      energy_min = DEFAULT_ENERGY_MIN;
+      energy_values.delete();
+      energy_cycles.delete();
+      energy_values.push_back(DEFAULT_ENERGY_MIN);
+      energy_cycles.push_back(-1);
       for (int t = 0; t < 8; t++) begin
         vector_valid[t] = 0;
         vector_x[t] = 0;
@@ -229,6 +261,43 @@ package fef_model_pkg;
       end
     endfunction
 
+    // Take a write of ENERGY_MIN whose BVALID rose in the given cycle
+    function void write_energy_min(int value, longint at_cycle);
+      energy_min = value & 'hffff;
+      energy_values.push_back(energy_min);
+      energy_cycles.push_back(at_cycle);
+    endfunction
+
+    // Take a register write with its byte strobes, the counters aside
+    function void write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, longint at_cycle);
+      logic [31:0] mask;
+      logic [31:0] old_value;
+      logic [31:0] new_value;
+      mask = register_bits(address) & {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
+      case (address)
+        ADDRESS_NEIGHBOURS: old_value = 32'(neighbours);
+        ADDRESS_HIT_MULT: old_value = 32'(hit_mult);
+        ADDRESS_JITTER_FRAC: old_value = 32'(jitter_frac);
+        ADDRESS_ENERGY_MIN: old_value = 32'(energy_min);
+        default: old_value = 0;
+      endcase
+      new_value = (old_value & ~mask) | (data & mask);
+      case (address)
+        ADDRESS_NEIGHBOURS: neighbours = int'(new_value);
+        ADDRESS_HIT_MULT: hit_mult = int'(new_value);
+        ADDRESS_JITTER_FRAC: jitter_frac = int'(new_value);
+        ADDRESS_ENERGY_MIN: begin
+          if (new_value != old_value) begin
+            write_energy_min(int'(new_value), at_cycle);
+          end
+        end
+        default: ;
+      endcase
+      if (address >= 8'h20 && address <= 8'hbf) begin
+        counters_dirty = 1;
+      end
+    endfunction
+
     // A vector of a later frame moves the newest position to row 0 of that frame, which clears
     // the vector four frames old as an event entering the frame would.
     function void accept_vector(int tag, int mx, int my, int frame);
@@ -400,6 +469,156 @@ package fef_model_pkg;
       return count;
     endfunction
 
+    // Group energy of a candidate
+    // Its own amplitude and those of its neighbours in its own lane count, each as zero when it
+    // is not positive.
+    function int energy(fef_event e, bit skip_late, bit skip_share);
+      int sum;
+      longint key;
+      fef_event n;
+      sum = clamped(e.patch[4]);
+      for (int f = e.frame - 1; f <= e.frame + 1; f++) begin
+        for (int r = e.row - 2; r <= e.row + 2; r++) begin
+          for (int c = e.column - 2; c <= e.column + 2; c++) begin
+            if (f == e.frame && r == e.row && c == e.column) begin
+              continue;
+            end
+            if (r < 0 || r >= ROWS || c < 0 || c >= COLUMNS) begin
+              continue;
+            end
+            key = pixel_key(e.epoch, f, r, c);
+            if (!pixel.exists(key)) begin
+              continue;
+            end
+            n = events[pixel[key]];
+            if (n.lane != e.lane) begin
+              continue;
+            end
+            if (skip_late && n.late) begin
+              continue;
+            end
+            if (skip_share && n.share_refused) begin
+              continue;
+            end
+            if (skip_share && ((n.a_refused && f == e.frame) || (n.b_refused && f == e.frame - 1))) begin
+              continue;
+            end
+            sum += clamped(n.patch[4]);
+          end
+        end
+      end
+      return sum;
+    endfunction
+
+    // first entry of the threshold history that the candidate may use
+    function int energy_first(fef_event e);
+      int first;
+      first = 0;
+      for (int i = 1; i < energy_values.size(); i++) begin
+        if (energy_cycles[i] < e.cycle) begin
+          first = i;
+        end
+      end
+      return first;
+    endfunction
+
+    // highest and lowest threshold that the candidate may use
+    function int energy_highest(fef_event e);
+      int highest;
+      highest = 0;
+      for (int i = energy_first(e); i < energy_values.size(); i++) begin
+        if (energy_values[i] > highest) begin
+          highest = energy_values[i];
+        end
+      end
+      return highest;
+    endfunction
+
+    function int energy_lowest(fef_event e);
+      int lowest;
+      lowest = 'hffff;
+      for (int i = energy_first(e); i < energy_values.size(); i++) begin
+        if (energy_values[i] < lowest) begin
+          lowest = energy_values[i];
+        end
+      end
+      return lowest;
+    endfunction
+
+    // candidate taken to judging
+    function bit judged(fef_event e);
+      return !e.late && !e.share_refused && !e.a_refused && e.result == TEST_PASS;
+    endfunction
+
+    // outcome of a judged candidate at one threshold
+    function int outcome_at(int count, int group_energy, bit refusal_near, int threshold);
+      if (count >= neighbours && group_energy >= threshold) begin
+        return CAUSE_COHERENT;
+      end
+      if (refusal_near) begin
+        return CAUSE_REFUSED;
+      end
+      if (count >= neighbours) begin
+        return DROP_ENERGY;
+      end
+      return DROP_INCOHERENT;
+    endfunction
+
+    // Entries of the threshold history that give the outcome seen, a drop for a candidate
+    // that never left
+    function void energy_fits(fef_event e, output int fits[$]);
+      int count;
+      int group_energy;
+      int outcome;
+      bit refusal_near;
+      fits.delete();
+      count = neighbour_count(e, 1, 1);
+      group_energy = energy(e, 1, 1);
+      refusal_near = near_refusal(e);
+      for (int i = energy_first(e); i < energy_values.size(); i++) begin
+        outcome = outcome_at(count, group_energy, refusal_near, energy_values[i]);
+        if (e.seen ? (outcome == e.cause && count == e.count) : outcome < 0) begin
+          fits.push_back(i);
+        end
+      end
+    endfunction
+
+    // Check that each lane moves to a later threshold only once, in raster order
+    function void check_energy_order();
+      int floor;
+      int fits[$];
+      int found;
+      fef_event e;
+      if (energy_values.size() < 2) begin
+        return;
+      end
+      for (int l = 0; l < LANES; l++) begin
+        floor = 0;
+        for (int i = epoch_first[epoch - 1]; i < events.size(); i++) begin
+          e = events[i];
+          if (e.lane != l || !judged(e)) begin
+            continue;
+          end
+          energy_fits(e, fits);
+          if (fits.size() == 0) begin
+            continue;
+          end
+          found = -1;
+          foreach (fits[k]) begin
+            if (found < 0 && fits[k] >= floor) begin
+              found = fits[k];
+            end
+          end
+          if (found < 0) begin
+            error($sformatf("%s fits only values of ENERGY_MIN older than the %0d that lane %0d had already used", describe(e), energy_values[floor], l),
+              "threshold order");
+          end else begin
+            floor = found;
+          end
+        end
+      end
+    endfunction
+
     // candidate within two rows of a known refusal range
     function bit near_refusal(fef_event e);
       longint key;
@@ -419,7 +638,8 @@ package fef_model_pkg;
       return 0;
     endfunction
 
-    // outcome when every refusal is known: cause, count, or -1 for a drop
+    // Outcome when every refusal is known: cause, count, or a drop (negative), at the threshold
+    // that held when the event was accepted
     function void predict(fef_event e, output int cause, output int count);
       count = 0;
       if (e.late) begin
@@ -432,14 +652,56 @@ package fef_model_pkg;
         cause = CAUSE_NO_VECTOR;
       end else begin
         count = neighbour_count(e, 1, 1);
-        if (count >= neighbours) begin
-          cause = CAUSE_COHERENT;
-        end else if (near_refusal(e)) begin
-          cause = CAUSE_REFUSED;
-        end else begin
-          cause = -1;
-        end
+        cause = outcome_at(count, energy(e, 1, 1), near_refusal(e), energy_values[energy_first(e)]);
+      end
+    endfunction
+
+    // the outcome seen agrees with the prediction at some threshold that the candidate may use
+    function bit outcome_agrees(fef_event e, int cause, int count);
+      int expect_cause;
+      int expect_count;
+      int fits[$];
+      predict(e, expect_cause, expect_count);
+      if (e.seen ? (expect_cause == cause && expect_count == count) : expect_cause < 0) begin
+        return 1;
+      end
+      if (!judged(e) || energy_values.size() < 2) begin
+        return 0;
+      end
+      energy_fits(e, fits);
+      return fits.size() > 0;
+    endfunction
+
+    function string expected_outcome(int cause);
+      if (cause == DROP_INCOHERENT) begin
+        return "an incoherent drop";
+      end
+      if (cause == DROP_ENERGY) begin
+        return "an energy drop";
+      end
+      return $sformatf("cause %0d", cause);
+    endfunction
+
+    // Counter of a candidate that never left
+    // It counts as an energy drop when its neighbours reach N and its group energy lies below a
+    // threshold that it may use, and as an incoherent drop otherwise.
+    function int drop_counter(fef_event e);
+      int count;
+      int group_energy;
+      if (!judged(e) || energy_highest(e) == 0) begin
+        return COUNT_INCOHERENT;
+      end
+      if (exact) begin
+        count = neighbour_count(e, 1, 1);
+        group_energy = energy(e, 1, 1);
+      end else begin
+        count = neighbour_count(e, 0, 0);
+        group_energy = energy(e, 0, 0);
       end
+      if (count >= neighbours && group_energy < energy_highest(e)) begin
+        return COUNT_ENERGY;
+      end
+      return COUNT_INCOHERENT;
     endfunction
 
     function string describe(fef_event e);
@@ -555,10 +817,10 @@ package fef_model_pkg;
         return;
       end
       if (exact) begin
-        predict(e, expect_cause, expect_count);
-        if (expect_cause != cause || expect_count != count) begin
+        if (!outcome_agrees(e, cause, count)) begin
+          predict(e, expect_cause, expect_count);
           error($sformatf("record %h: %s left with cause %0d count %0d, expected %s count %0d", record, describe(e), cause, count,
-            expect_cause < 0 ? "an incoherent drop" : $sformatf("cause %0d", expect_cause), expect_count), "exact outcome");
+            expected_outcome(expect_cause), expect_count), "exact outcome");
         end
         return;
       end
@@ -571,9 +833,16 @@ package fef_model_pkg;
           if (count < neighbours || count > available || e.result == TEST_NO_VECTOR || e.late || (e.share_refused && !backpressure)) begin
             error($sformatf("record %h: %s coherent with count %0d, N %0d, neighbours at most %0d, result %0d late %0d share %0d", record, describe(e), count, neighbours, available, e.result, e.late, e.share_refused), "coherent bound");
           end
+          if (energy(e, 1, !backpressure) < energy_lowest(e)) begin
+            error($sformatf("record %h: %s coherent with group energy at most %0d, ENERGY_MIN at least %0d", record, describe(e), energy(e, 1, !backpressure),
+              energy_lowest(e)), "energy bound");
+          end
         end
         CAUSE_REFUSED: begin
-          if (count >= neighbours || count > available || e.result == TEST_NO_VECTOR || e.late || (e.share_refused && !backpressure)) begin
+          // A coherent candidate short of the threshold passes beside a refusal too, but its
+          // own amplitude alone must then lie below the threshold.
+          if ((count >= neighbours && clamped(e.patch[4]) >= energy_highest(e)) || count > available || e.result == TEST_NO_VECTOR || e.late ||
+              (e.share_refused && !backpressure)) begin
             error($sformatf("record %h: %s refused-neighbour pass with count %0d, N %0d, neighbours at most %0d", record, describe(e), count, neighbours, available), "refused-neighbour bound");
           end
         end
@@ -610,6 +879,7 @@ package fef_model_pkg;
       int expect_cause;
       int expect_count;
       int all;
+      int dropped_as;
       for (int l = 0; l < LANES; l++) begin
         for (int c = 0; c < COUNTER_CAUSES; c++) begin
           expected[l][c] = 0;
@@ -628,30 +898,38 @@ package fef_model_pkg;
         if (e.seen) begin
           expected[e.lane][COUNT_COHERENT + e.cause]++;
           if (exact && deferred && complete) begin
-            predict(e, expect_cause, expect_count);
-            if (expect_cause != e.cause || expect_count != e.count) begin
+            if (!outcome_agrees(e, e.cause, e.count)) begin
+              predict(e, expect_cause, expect_count);
               error($sformatf("%s left with cause %0d count %0d, expected %s count %0d", describe(e), e.cause, e.count,
-                expect_cause < 0 ? "an incoherent drop" : $sformatf("cause %0d", expect_cause), expect_count), "exact outcome");
+                expected_outcome(expect_cause), expect_count), "exact outcome");
             end
           end
           continue;
         end
-        expected[e.lane][COUNT_INCOHERENT]++;
+        dropped_as = drop_counter(e);
+        expected[e.lane][dropped_as]++;
         if (!complete) begin
           continue;
         end
         if (exact) begin
-          predict(e, expect_cause, expect_count);
-          if (expect_cause >= 0) begin
+          if (!outcome_agrees(e, 0, 0)) begin
+            predict(e, expect_cause, expect_count);
             error($sformatf("%s never left, expected cause %0d count %0d", describe(e), expect_cause, expect_count), "missing record");
           end
         end else begin
+          // A drop with N neighbours or more is right only as an energy drop, whose group
+          // energy then lies below the threshold.
           all = neighbour_count(e, 0, 0);
-          if (e.result == TEST_NO_VECTOR || e.late || (e.share_refused && !backpressure) || all >= neighbours || (near_refusal(e) && !backpressure)) begin
-            error($sformatf("%s dropped as incoherent with %0d neighbours, N %0d, result %0d, late %0d, share %0d", describe(e), all, neighbours, e.result, e.late, e.share_refused), "wrong drop");
+          if (e.result == TEST_NO_VECTOR || e.late || (e.share_refused && !backpressure) || (all >= neighbours && energy(e, 0, 0) >= energy_highest(e)) ||
+              (near_refusal(e) && !backpressure)) begin
+            error($sformatf("%s dropped with %0d neighbours, N %0d, group energy %0d, result %0d, late %0d, share %0d", describe(e), all, neighbours,
+              energy(e, 0, 0), e.result, e.late, e.share_refused), "wrong drop");
           end
         end
       end
+      if (exact && complete) begin
+        check_energy_order();
+      end
     endfunction
 
     // drop and pass totals of the present epoch

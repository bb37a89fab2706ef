diff -ruN a/rtl/fef_axi_regs.sv b/rtl/fef_axi_regs.sv
--- a/rtl/fef_axi_regs.sv
+++ b/rtl/fef_axi_regs.sv
@@ -31,15 +31,16 @@
   output logic [1:0]                         s_axi_rresp,
 
   // counted events, one pulse per event
-  input  logic [LANES-1:0][CNT_ENERGY-1:0]   count_pulse,
+  input  logic [LANES-1:0][CAUSES-1:0]       count_pulse,
 
   // thresholds
   output logic [COUNT_W-1:0]                 neighbour_min,
   output logic [7:0]                         hit_mult,
-  output logic [15:0]                        jitter_frac
+  output logic [15:0]                        jitter_frac,
+  output logic [THRESHOLD_W-1:0]             energy_min
 );
 
-  localparam logic [31:0] ID_VALUE = 32'hFEF0_0001;
+  localparam logic [31:0] ID_VALUE = 32'hFEF0_0002;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
   localparam int WORD_W = 6;
@@ -81,8 +82,10 @@
   logic                  hit_write;
   logic                  jitter_write;
   logic [15:0]           jitter_merged;
-  logic [LANES-1:0][CNT_ENERGY-1:0] pulse_q;
-  logic [31:0]           counter [LANES][CNT_ENERGY];
+  logic                  energy_write;
+  logic [THRESHOLD_W-1:0] energy_merged;
+  logic [LANES-1:0][CAUSES-1:0] pulse_q;
+  logic [31:0]           counter [LANES][CAUSES];
 
   // Merge written bytes into a word
   function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
@@ -307,6 +310,16 @@
     .enable (jitter_write && (hold_wstrb[1:0] != 2'b00)), .d (jitter_merged), .q (jitter_frac)
   );
 
+  // Group-energy threshold
+  assign energy_write = write_access && (hold_word == WORD_W'(4));
+  assign energy_merged[7:0] = hold_wstrb[0] ? hold_wdata[7:0] : energy_min[7:0];
+  assign energy_merged[15:8] = hold_wstrb[1] ? hold_wdata[15:8] : energy_min[15:8];
+
+  fef_register_bank #(.WIDTH(THRESHOLD_W), .USE_RESET(1'b1)) u_energy_min (
+    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
+    .enable (energy_write && (hold_wstrb[1:0] != 2'b00)), .d (energy_merged), .q (energy_min)
+  );
+
   // Counters
   // A write in the cycle of an increment wins, and the increment is lost.
   always_ff @(posedge clk or negedge block_rst_n) begin
@@ -330,7 +343,7 @@
       .rst_n_out (counter_rst_n)
     );
 
-    for (genvar cause = 0; cause < CNT_ENERGY; cause++) begin : g_cause
+    for (genvar cause = 0; cause < CAUSES; cause++) begin : g_cause
       logic        counter_write;
       logic [31:0] written;
       logic [2:0]  ones;
@@ -353,7 +366,6 @@
   end
 
   // Read the addressed word
-  // The energy counters and ENERGY_MIN belong to the group-energy revision and read zero.
   always_comb begin
     read_value = '0;
     case (hold_word)
@@ -361,10 +373,11 @@
       WORD_W'(1): read_value = 32'(neighbour_min);
       WORD_W'(2): read_value = 32'(hit_mult);
       WORD_W'(3): read_value = 32'(jitter_frac);
+      WORD_W'(4): read_value = 32'(energy_min);
       default: read_value = '0;
     endcase
     for (int lane = 0; lane < LANES; lane++) begin
-      for (int cause = 0; cause < CNT_ENERGY; cause++) begin
+      for (int cause = 0; cause < CAUSES; cause++) begin
         if (hold_word == WORD_W'(COUNTER_BASE + CAUSES * lane + cause)) begin
           read_value = counter[lane][cause];
         end
diff -ruN a/rtl/fef_compare_array.sv b/rtl/fef_compare_array.sv
--- a/rtl/fef_compare_array.sv
+++ b/rtl/fef_compare_array.sv
@@ -3,9 +3,12 @@
 module fef_compare_array
   import fef_pkg::*;
 #(
-  parameter int DEPTH = 32
+  parameter int DEPTH = 32,
+  parameter bit OWN = 1'b0,
+  parameter int GROUPS = (DEPTH + GROUP_SLOTS - 1) / GROUP_SLOTS
 ) (
   input  logic                          clk,
+  input  logic                          rst_n,
   input  logic                          scan_en,
 
   // window entries
@@ -14,6 +17,8 @@
   input  logic [DEPTH-1:0][FRAME_W-1:0] entry_frame,
   input  logic [DEPTH-1:0][ROW_W-1:0]   entry_row,
   input  logic [DEPTH-1:0][COL_W-1:0]   entry_col,
+  input  logic [DEPTH-1:0][AMP_W-1:0]   entry_amp,
+  input  logic [DEPTH-1:0]              entry_moved,
 
   // candidate
   input  logic                          receive_enable,
@@ -24,7 +29,16 @@
   // neighbour count
   input  logic                          match_enable,
   input  logic                          count_enable,
-  output logic [COUNT_W-1:0]            count
+  output logic [COUNT_W-1:0]            count,
+
+  // group energy of the own lane's candidate
+  output logic [GROUPS-1:0][GROUP_SUM_W-1:0] group_sums,
+
+  // candidate in the count stage, for the alignment check
+  input  logic                          held_valid,
+  input  logic [FRAME_W-1:0]            held_frame,
+  input  logic [ROW_W-1:0]              held_row,
+  input  logic [COL_W-1:0]              held_col
 );
 
   localparam int ROW_BLOCK_W = ROW_W - 1;
@@ -41,6 +55,10 @@
 
   localparam int TOTAL_W = count_bits(DEPTH);
 
+  // Group g holds slots 6g to 6g + 5, and the last group the slots left over.
+  localparam int LAST_SLOTS = DEPTH - GROUP_SLOTS * (GROUPS - 1);
+  localparam int LAST_W = count_bits(LAST_SLOTS * ((1 << OPERAND_W) - 1));
+
   // Split each coordinate into blocks of four. The five values from c - 2 to c + 2 then lie
   // in two neighbouring blocks, so the test needs two equality compares and no subtractor.
   typedef struct packed {
@@ -68,6 +86,8 @@
   logic [FRAME_W-1:0] frame_q;
 
   logic [DEPTH-1:0]          match;
+  logic [DEPTH-1:0]          match_next;
+  logic                      match_load;
   logic [DEPTH-1:0]          match_q;
   logic [TOTAL_W-1:0]        total;
   logic [TOTAL_W-1:0]        total_q;
@@ -143,13 +163,100 @@
   // cycle alone and the count follows in the next.
   fef_clock_gate u_match_gate (
     .clk         (clk),
-    .enable      (match_enable),
+    .enable      (match_load),
     .test_enable (scan_en),
     .gated_clk   (match_clk)
   );
 
   always_ff @(posedge match_clk)
-    match_q <= match;
+    match_q <= match_next;
+
+  // Sum the group energy in the own lane's array
+  if (OWN) begin : g_energy
+    logic [DEPTH:0]   match_up;
+    logic [DEPTH-1:0] aligned;
+    logic [DEPTH-1:0][OPERAND_W-1:0] operand;
+    logic [DEPTH-1:0] fresh;
+
+    // Follow the window's moves
+    // The match bits describe the slots before the edge at which they were taken, and the
+    // window may have moved its entries down at that edge. Each bit follows its entry, so that
+    // a held candidate adds the amplitudes of the entries that it matched.
+    assign match_up = {1'b0, match_q};
+    always_comb begin
+      for (int k = 0; k < DEPTH; k++)
+        aligned[k] = entry_moved[k] ? match_up[k+1] : match_q[k];
+    end
+
+    assign match_load = match_enable | (|entry_moved);
+    assign match_next = match_enable ? match : aligned;
+
+    // gate and clamp the amplitudes
+    always_comb begin
+      for (int k = 0; k < DEPTH; k++)
+        operand[k] = (aligned[k] && !entry_amp[k][AMP_W-1]) ? entry_amp[k][OPERAND_W-1:0] : '0;
+    end
+
+    // add each group of six slots
+    for (genvar g = 0; g < GROUPS; g++) begin : g_group
+      localparam int SLOTS = (g == GROUPS - 1) ? LAST_SLOTS : GROUP_SLOTS;
+      localparam int WIDTH = (g == GROUPS - 1) ? LAST_W : GROUP_SUM_W;
+
+      logic [GROUP_SLOTS-1:0][WIDTH-1:0] terms;
+      logic [WIDTH-1:0] partial_sum;
+      logic [WIDTH-1:0] partial_carry;
+      logic [WIDTH-1:0] group_sum_q;
+
+      for (genvar s = 0; s < GROUP_SLOTS; s++) begin : g_slot
+        if (s < SLOTS) begin : g_used
+          assign terms[s] = WIDTH'(operand[GROUP_SLOTS*g+s]);
+        end else begin : g_empty
+          assign terms[s] = '0;
+        end
+      end
+
+      fef_compress_tree #(
+        .OPERANDS (GROUP_SLOTS),
+        .WIDTH    (WIDTH)
+      ) u_tree (
+        .operands (terms),
+        .sum      (partial_sum),
+        .carry    (partial_carry)
+      );
+
+      always_ff @(posedge count_clk)
+        group_sum_q <= partial_sum + partial_carry;
+
+      assign group_sums[g] = GROUP_SUM_W'(group_sum_q);
+    end
+
+    // Check the alignment
+    // A held candidate's aligned bits must equal a fresh compare against the window as it is
+    // now, and no matched entry may leave while its candidate is counted.
+    always_comb begin
+      for (int k = 0; k < DEPTH; k++) begin
+        int row_step;
+        int col_step;
+        row_step = int'(entry_row[k]) - int'(held_row);
+        col_step = int'(entry_col[k]) - int'(held_col);
+        fresh[k] = entry_valid[k] && (entry_frame[k] == held_frame) && row_step >= -2 && row_step <= 2 &&
+                   col_step >= -2 && col_step <= 2 && !(entry_candidate[k] && row_step == 0 && col_step == 0);
+      end
+    end
+
+    aligned_matches_window: assert property (@(posedge clk) disable iff (!rst_n)
+      held_valid |-> (aligned == fresh));
+
+    matched_entry_kept: assert property (@(posedge clk) disable iff (!rst_n)
+      held_valid |-> ($countones(aligned) == $countones(match_q)));
+
+    window_moved_while_held: cover property (@(posedge clk) disable iff (!rst_n)
+      held_valid && !count_enable && (|entry_moved));
+  end else begin : g_no_energy
+    assign match_load = match_enable;
+    assign match_next = match;
+    assign group_sums = '0;
+  end
 
   // Count the matches as a tree of pairwise sums
   // A chain of adders in the order of the entries would not fit the cycle.
diff -ruN a/rtl/fef_compress_tree.sv b/rtl/fef_compress_tree.sv
--- a/rtl/fef_compress_tree.sv
+++ b/rtl/fef_compress_tree.sv
@@ -0,0 +1,53 @@
+// Carry-save reduction to two operands
+
+module fef_compress_tree
+  import fef_pkg::*;
+#(
+  parameter int OPERANDS = 6,
+  parameter int WIDTH = GROUP_SUM_W
+) (
+  input  logic [OPERANDS-1:0][WIDTH-1:0] operands,
+  output logic [WIDTH-1:0]               sum,
+  output logic [WIDTH-1:0]               carry
+);
+
+  localparam int LEVELS = compress_levels(OPERANDS);
+
+  // operands of each level, the inputs first
+  logic [WIDTH-1:0] terms [LEVELS+1][OPERANDS] /* verilator split_var */;
+
+  for (genvar k = 0; k < OPERANDS; k++) begin : g_input
+    assign terms[0][k] = operands[k];
+  end
+
+  for (genvar level = 0; level < LEVELS; level++) begin : g_level
+    localparam int HERE = compress_after(OPERANDS, level);
+    localparam int TRIPLES = HERE / 3;
+
+    // compress each triple into a sum and a carry
+    for (genvar j = 0; j < TRIPLES; j++) begin : g_triple
+      logic [WIDTH-1:0] first;
+      logic [WIDTH-1:0] second;
+      logic [WIDTH-1:0] third;
+      assign first = terms[level][3*j];
+      assign second = terms[level][3*j+1];
+      assign third = terms[level][3*j+2];
+      assign terms[level+1][2*j] = first ^ second ^ third;
+      assign terms[level+1][2*j+1] = ((first & second) | (first & third) | (second & third)) << 1;
+    end
+
+    // pass the rest down
+    for (genvar k = 3 * TRIPLES; k < HERE; k++) begin : g_pass
+      assign terms[level+1][k-TRIPLES] = terms[level][k];
+    end
+  end
+
+  assign sum = terms[LEVELS][0];
+
+  if (compress_after(OPERANDS, LEVELS) > 1) begin : g_carry
+    assign carry = terms[LEVELS][1];
+  end else begin : g_no_carry
+    assign carry = '0;
+  end
+
+endmodule
diff -ruN a/rtl/fef_judge.sv b/rtl/fef_judge.sv
--- a/rtl/fef_judge.sv
+++ b/rtl/fef_judge.sv
@@ -4,12 +4,14 @@
   import fef_pkg::*;
 #(
   parameter int         LANE = 0,
-  parameter logic [2:0] PRESENT = 3'b111
+  parameter logic [2:0] PRESENT = 3'b111,
+  parameter int         GROUPS = 6
 ) (
   input  logic                               clk,
   input  logic                               rst_n,
   input  logic                               scan_en,
   input  logic [COUNT_W-1:0]                 neighbour_min,
+  input  logic [THRESHOLD_W-1:0]             energy_min,
 
   // head candidate of the own window
   input  logic                               next_valid,
@@ -35,6 +37,13 @@
   output logic [ROW_W-1:0]                   cand_row,
   output logic [COL_W-1:0]                   cand_col,
   input  logic [2:0][COUNT_W-1:0]            counts,
+  input  logic [GROUPS-1:0][GROUP_SUM_W-1:0] group_sums,
+
+  // count stage, for the own array's alignment check
+  output logic                               held_valid,
+  output logic [FRAME_W-1:0]                 held_frame,
+  output logic [ROW_W-1:0]                   held_row,
+  output logic [COL_W-1:0]                   held_col,
 
   // refusal ranges of lanes i-1, i and i+1
   input  logic [2:0][7:0]                    range_valid,
@@ -59,7 +68,8 @@
   output logic                               count_coherent,
   output logic                               count_window_full,
   output logic                               count_no_vector,
-  output logic                               count_refused
+  output logic                               count_refused,
+  output logic                               count_energy
 );
 
   typedef struct packed {
@@ -93,6 +103,16 @@
   logic  s4_refused;
   logic  s5_refused;
 
+  // group energy
+  localparam int ENERGY_TERMS = GROUPS + 2;
+
+  logic [THRESHOLD_W-1:0]                 threshold_q;
+  logic [ENERGY_TERMS-1:0][ENERGY_W:0]    energy_terms;
+  logic [ENERGY_W:0]                      energy_sum;
+  logic [ENERGY_W:0]                      energy_carry;
+  logic [ENERGY_W:0]                      energy_margin;
+  logic                                   energy_ok_q;
+
   // outcome
   logic [COUNT_W-1:0]      total;
   logic [COUNT_W-1:0]      total_q;
@@ -191,6 +211,10 @@
   end
 
   assign count_enable = advance & s3_valid;
+  assign held_valid = s3_valid;
+  assign held_frame = s3.frame;
+  assign held_row = s3.row;
+  assign held_col = s3.col;
 
   // stage 4, counts in the arrays
   fef_clock_gate u_s4_gate (
@@ -217,6 +241,7 @@
     s5 <= s4;
     s5_refused <= s4_refused;
     total_q <= total;
+    energy_ok_q <= energy_margin[ENERGY_W];
   end
 
   // stage valids
@@ -247,6 +272,33 @@
   assign total = counts[0] + counts[1] + counts[2];
   assign coherent = total_q >= neighbour_min;
 
+  // Copy the threshold
+  // The copy keeps the wire from the register block out of the sum cycle. A candidate sees
+  // the whole of the old or the new value, and the lane's candidates see the change in order.
+  always_ff @(posedge clk)
+    threshold_q <= energy_min;
+
+  // Compare the group energy with the threshold
+  // E >= T exactly when E + ~T + 1 reaches 2^17, with ~T the ones' complement of T at 17
+  // bits. The group sums, the clamped own amplitude and ~T are reduced to two, and the last
+  // adder is needed only for its bit 17, the carry.
+  for (genvar g = 0; g < GROUPS; g++) begin : g_group_term
+    assign energy_terms[g] = (ENERGY_W+1)'(group_sums[g]);
+  end
+  assign energy_terms[GROUPS] = s4.amp[AMP_W-1] ? '0 : (ENERGY_W+1)'(s4.amp[OPERAND_W-1:0]);
+  assign energy_terms[GROUPS+1] = {1'b0, 1'b1, ~threshold_q};
+
+  fef_compress_tree #(
+    .OPERANDS (ENERGY_TERMS),
+    .WIDTH    (ENERGY_W + 1)
+  ) u_energy_tree (
+    .operands (energy_terms),
+    .sum      (energy_sum),
+    .carry    (energy_carry)
+  );
+
+  assign energy_margin = energy_sum + energy_carry + 1'b1;
+
   // Check the refusal ranges in stage 3. Every refusal that the candidate needs has reached
   // its range at least one cycle earlier. Each range is compared before the frame selects
   // it, which keeps the tag multiplexer out of the compare.
@@ -272,7 +324,7 @@
     cause = CAUSE_COHERENT;
     if (s5.no_vector)
       cause = CAUSE_NO_VECTOR;
-    else if (coherent)
+    else if (coherent && energy_ok_q)
       cause = CAUSE_COHERENT;
     else if (s5_refused)
       cause = CAUSE_REFUSED;
@@ -359,8 +411,10 @@
       count_window_full <= 1'b0;
       count_no_vector <= 1'b0;
       count_refused <= 1'b0;
+      count_energy <= 1'b0;
     end else begin
-      count_incoherent <= advance & s5_valid & ~pass;
+      count_incoherent <= advance & s5_valid & ~pass & ~coherent;
+      count_energy <= advance & s5_valid & ~pass & coherent;
       count_coherent <= advance & s5_valid & pass & (cause == CAUSE_COHERENT);
       count_window_full <= advance & a_refused;
       count_no_vector <= advance & s5_valid & (cause == CAUSE_NO_VECTOR);
diff -ruN a/rtl/fef_matcher.sv b/rtl/fef_matcher.sv
--- a/rtl/fef_matcher.sv
+++ b/rtl/fef_matcher.sv
@@ -9,6 +9,7 @@
   input  logic                                         rst_n,
   input  logic                                         scan_en,
   input  logic [COUNT_W-1:0]                           neighbour_min,
+  input  logic [THRESHOLD_W-1:0]                       energy_min,
 
   // lane positions
   input  logic [LANES-1:0][FRAME_W-1:0]                pos_frame,
@@ -50,9 +51,12 @@
   output logic [LANES-1:0]                             count_coherent,
   output logic [LANES-1:0]                             count_window_full,
   output logic [LANES-1:0]                             count_no_vector,
-  output logic [LANES-1:0]                             count_refused
+  output logic [LANES-1:0]                             count_refused,
+  output logic [LANES-1:0]                             count_energy
 );
 
+  localparam int GROUPS = (WINDOW_DEPTH + GROUP_SLOTS - 1) / GROUP_SLOTS;
+
   // positions and progress
   pos_t [LANES-1:0] lane_pos;
   pos_t [LANES-1:0] a_prog;
@@ -86,6 +90,8 @@
   logic [LANES-1:0][WINDOW_DEPTH-1:0][FRAME_W-1:0] entry_frame;
   logic [LANES-1:0][WINDOW_DEPTH-1:0][ROW_W-1:0]   entry_row;
   logic [LANES-1:0][WINDOW_DEPTH-1:0][COL_W-1:0]   entry_col;
+  logic [LANES-1:0][WINDOW_DEPTH-1:0][AMP_W-1:0]   entry_amp;
+  logic [LANES-1:0][WINDOW_DEPTH-1:0]              entry_moved;
 
   // candidates and counts, counts[i][k] from the window of lane i - 1 + k
   logic [LANES-1:0]                                receive_enable;
@@ -96,6 +102,13 @@
   logic [LANES-1:0][COL_W-1:0]                     cand_col;
   logic [LANES-1:0][2:0][COUNT_W-1:0]              counts;
 
+  // group energy of each lane's candidate, from its own window's array
+  logic [LANES-1:0][GROUPS-1:0][GROUP_SUM_W-1:0]   group_sums;
+  logic [LANES-1:0]                                held_valid;
+  logic [LANES-1:0][FRAME_W-1:0]                   held_frame;
+  logic [LANES-1:0][ROW_W-1:0]                     held_row;
+  logic [LANES-1:0][COL_W-1:0]                     held_col;
+
   // refusal ranges
   logic [LANES-1:0][7:0]                           range_valid;
   logic [LANES-1:0][7:0][ROW_W-1:0]                range_first;
@@ -221,7 +234,9 @@
     .entry_candidate (entry_candidate[0]),
     .entry_frame    (entry_frame[0]),
     .entry_row      (entry_row[0]),
-    .entry_col      (entry_col[0])
+    .entry_col      (entry_col[0]),
+    .entry_amp      (entry_amp[0]),
+    .entry_moved    (entry_moved[0])
   );
 
   fef_window #(
@@ -256,7 +271,9 @@
     .entry_candidate (entry_candidate[1]),
     .entry_frame    (entry_frame[1]),
     .entry_row      (entry_row[1]),
-    .entry_col      (entry_col[1])
+    .entry_col      (entry_col[1]),
+    .entry_amp      (entry_amp[1]),
+    .entry_moved    (entry_moved[1])
   );
 
   fef_window #(
@@ -291,7 +308,9 @@
     .entry_candidate (entry_candidate[2]),
     .entry_frame    (entry_frame[2]),
     .entry_row      (entry_row[2]),
-    .entry_col      (entry_col[2])
+    .entry_col      (entry_col[2]),
+    .entry_amp      (entry_amp[2]),
+    .entry_moved    (entry_moved[2])
   );
 
   fef_window #(
@@ -326,198 +345,290 @@
     .entry_candidate (entry_candidate[3]),
     .entry_frame    (entry_frame[3]),
     .entry_row      (entry_row[3]),
-    .entry_col      (entry_col[3])
+    .entry_col      (entry_col[3]),
+    .entry_amp      (entry_amp[3]),
+    .entry_moved    (entry_moved[3])
   );
 
   // compare arrays, u_compareJ_M compares window J with the candidate of lane J - 1 + M
   fef_compare_array #(
-    .DEPTH (WINDOW_DEPTH)
+    .DEPTH (WINDOW_DEPTH),
+    .OWN   (1'b1)
   ) u_compare0_1 (
     .clk            (clk),
+    .rst_n          (rst_n),
     .scan_en        (scan_en),
     .entry_valid    (entry_valid[0]),
     .entry_candidate (entry_candidate[0]),
     .entry_frame    (entry_frame[0]),
     .entry_row      (entry_row[0]),
     .entry_col      (entry_col[0]),
+    .entry_amp      (entry_amp[0]),
+    .entry_moved    (entry_moved[0]),
     .receive_enable (receive_enable[0]),
     .cand_frame     (cand_frame[0]),
     .cand_row       (cand_row[0]),
     .cand_col       (cand_col[0]),
     .match_enable   (match_enable[0]),
     .count_enable   (count_enable[0]),
-    .count          (counts[0][1])
+    .count          (counts[0][1]),
+    .group_sums     (group_sums[0]),
+    .held_valid     (held_valid[0]),
+    .held_frame     (held_frame[0]),
+    .held_row       (held_row[0]),
+    .held_col       (held_col[0])
   );
 
   fef_compare_array #(
-    .DEPTH (WINDOW_DEPTH)
+    .DEPTH (WINDOW_DEPTH),
+    .OWN   (1'b0)
   ) u_compare0_2 (
     .clk            (clk),
+    .rst_n          (rst_n),
     .scan_en        (scan_en),
     .entry_valid    (entry_valid[0]),
     .entry_candidate (entry_candidate[0]),
     .entry_frame    (entry_frame[0]),
     .entry_row      (entry_row[0]),
     .entry_col      (entry_col[0]),
+    .entry_amp      ('0),
+    .entry_moved    ('0),
     .receive_enable (receive_enable[1]),
     .cand_frame     (cand_frame[1]),
     .cand_row       (cand_row[1]),
     .cand_col       (cand_col[1]),
     .match_enable   (match_enable[1]),
     .count_enable   (count_enable[1]),
-    .count          (counts[1][0])
+    .count          (counts[1][0]),
+    .group_sums     (),
+    .held_valid     (1'b0),
+    .held_frame     ('0),
+    .held_row       ('0),
+    .held_col       ('0)
   );
 
   fef_compare_array #(
-    .DEPTH (WINDOW_DEPTH)
+    .DEPTH (WINDOW_DEPTH),
+    .OWN   (1'b0)
   ) u_compare1_0 (
     .clk            (clk),
+    .rst_n          (rst_n),
     .scan_en        (scan_en),
     .entry_valid    (entry_valid[1]),
     .entry_candidate (entry_candidate[1]),
     .entry_frame    (entry_frame[1]),
     .entry_row      (entry_row[1]),
     .entry_col      (entry_col[1]),
+    .entry_amp      ('0),
+    .entry_moved    ('0),
     .receive_enable (receive_enable[0]),
     .cand_frame     (cand_frame[0]),
     .cand_row       (cand_row[0]),
     .cand_col       (cand_col[0]),
     .match_enable   (match_enable[0]),
     .count_enable   (count_enable[0]),
-    .count          (counts[0][2])
+    .count          (counts[0][2]),
+    .group_sums     (),
+    .held_valid     (1'b0),
+    .held_frame     ('0),
+    .held_row       ('0),
+    .held_col       ('0)
   );
 
   fef_compare_array #(
-    .DEPTH (WINDOW_DEPTH)
+    .DEPTH (WINDOW_DEPTH),
+    .OWN   (1'b1)
   ) u_compare1_1 (
     .clk            (clk),
+    .rst_n          (rst_n),
     .scan_en        (scan_en),
     .entry_valid    (entry_valid[1]),
     .entry_candidate (entry_candidate[1]),
     .entry_frame    (entry_frame[1]),
     .entry_row      (entry_row[1]),
     .entry_col      (entry_col[1]),
+    .entry_amp      (entry_amp[1]),
+    .entry_moved    (entry_moved[1]),
     .receive_enable (receive_enable[1]),
     .cand_frame     (cand_frame[1]),
     .cand_row       (cand_row[1]),
     .cand_col       (cand_col[1]),
     .match_enable   (match_enable[1]),
     .count_enable   (count_enable[1]),
-    .count          (counts[1][1])
+    .count          (counts[1][1]),
+    .group_sums     (group_sums[1]),
+    .held_valid     (held_valid[1]),
+    .held_frame     (held_frame[1]),
+    .held_row       (held_row[1]),
+    .held_col       (held_col[1])
   );
 
   fef_compare_array #(
-    .DEPTH (WINDOW_DEPTH)
+    .DEPTH (WINDOW_DEPTH),
+    .OWN   (1'b0)
   ) u_compare1_2 (
     .clk            (clk),
+    .rst_n          (rst_n),
     .scan_en        (scan_en),
     .entry_valid    (entry_valid[1]),
     .entry_candidate (entry_candidate[1]),
     .entry_frame    (entry_frame[1]),
     .entry_row      (entry_row[1]),
     .entry_col      (entry_col[1]),
+    .entry_amp      ('0),
+    .entry_moved    ('0),
     .receive_enable (receive_enable[2]),
     .cand_frame     (cand_frame[2]),
     .cand_row       (cand_row[2]),
     .cand_col       (cand_col[2]),
     .match_enable   (match_enable[2]),
     .count_enable   (count_enable[2]),
-    .count          (counts[2][0])
+    .count          (counts[2][0]),
+    .group_sums     (),
+    .held_valid     (1'b0),
+    .held_frame     ('0),
+    .held_row       ('0),
+    .held_col       ('0)
   );
 
   fef_compare_array #(
-    .DEPTH (WINDOW_DEPTH)
+    .DEPTH (WINDOW_DEPTH),
+    .OWN   (1'b0)
   ) u_compare2_0 (
     .clk            (clk),
+    .rst_n          (rst_n),
     .scan_en        (scan_en),
     .entry_valid    (entry_valid[2]),
     .entry_candidate (entry_candidate[2]),
     .entry_frame    (entry_frame[2]),
     .entry_row      (entry_row[2]),
     .entry_col      (entry_col[2]),
+    .entry_amp      ('0),
+    .entry_moved    ('0),
     .receive_enable (receive_enable[1]),
     .cand_frame     (cand_frame[1]),
     .cand_row       (cand_row[1]),
     .cand_col       (cand_col[1]),
     .match_enable   (match_enable[1]),
     .count_enable   (count_enable[1]),
-    .count          (counts[1][2])
+    .count          (counts[1][2]),
+    .group_sums     (),
+    .held_valid     (1'b0),
+    .held_frame     ('0),
+    .held_row       ('0),
+    .held_col       ('0)
   );
 
   fef_compare_array #(
-    .DEPTH (WINDOW_DEPTH)
+    .DEPTH (WINDOW_DEPTH),
+    .OWN   (1'b1)
   ) u_compare2_1 (
     .clk            (clk),
+    .rst_n          (rst_n),
     .scan_en        (scan_en),
     .entry_valid    (entry_valid[2]),
     .entry_candidate (entry_candidate[2]),
     .entry_frame    (entry_frame[2]),
     .entry_row      (entry_row[2]),
     .entry_col      (entry_col[2]),
+    .entry_amp      (entry_amp[2]),
+    .entry_moved    (entry_moved[2]),
     .receive_enable (receive_enable[2]),
     .cand_frame     (cand_frame[2]),
     .cand_row       (cand_row[2]),
     .cand_col       (cand_col[2]),
     .match_enable   (match_enable[2]),
     .count_enable   (count_enable[2]),
-    .count          (counts[2][1])
+    .count          (counts[2][1]),
+    .group_sums     (group_sums[2]),
+    .held_valid     (held_valid[2]),
+    .held_frame     (held_frame[2]),
+    .held_row       (held_row[2]),
+    .held_col       (held_col[2])
   );
 
   fef_compare_array #(
-    .DEPTH (WINDOW_DEPTH)
+    .DEPTH (WINDOW_DEPTH),
+    .OWN   (1'b0)
   ) u_compare2_2 (
     .clk            (clk),
+    .rst_n          (rst_n),
     .scan_en        (scan_en),
     .entry_valid    (entry_valid[2]),
     .entry_candidate (entry_candidate[2]),
     .entry_frame    (entry_frame[2]),
     .entry_row      (entry_row[2]),
     .entry_col      (entry_col[2]),
+    .entry_amp      ('0),
+    .entry_moved    ('0),
     .receive_enable (receive_enable[3]),
     .cand_frame     (cand_frame[3]),
     .cand_row       (cand_row[3]),
     .cand_col       (cand_col[3]),
     .match_enable   (match_enable[3]),
     .count_enable   (count_enable[3]),
-    .count          (counts[3][0])
+    .count          (counts[3][0]),
+    .group_sums     (),
+    .held_valid     (1'b0),
+    .held_frame     ('0),
+    .held_row       ('0),
+    .held_col       ('0)
   );
 
   fef_compare_array #(
-    .DEPTH (WINDOW_DEPTH)
+    .DEPTH (WINDOW_DEPTH),
+    .OWN   (1'b0)
   ) u_compare3_0 (
     .clk            (clk),
+    .rst_n          (rst_n),
     .scan_en        (scan_en),
     .entry_valid    (entry_valid[3]),
     .entry_candidate (entry_candidate[3]),
     .entry_frame    (entry_frame[3]),
     .entry_row      (entry_row[3]),
     .entry_col      (entry_col[3]),
+    .entry_amp      ('0),
+    .entry_moved    ('0),
     .receive_enable (receive_enable[2]),
     .cand_frame     (cand_frame[2]),
     .cand_row       (cand_row[2]),
     .cand_col       (cand_col[2]),
     .match_enable   (match_enable[2]),
     .count_enable   (count_enable[2]),
-    .count          (counts[2][2])
+    .count          (counts[2][2]),
+    .group_sums     (),
+    .held_valid     (1'b0),
+    .held_frame     ('0),
+    .held_row       ('0),
+    .held_col       ('0)
   );
 
   fef_compare_array #(
-    .DEPTH (WINDOW_DEPTH)
+    .DEPTH (WINDOW_DEPTH),
+    .OWN   (1'b1)
   ) u_compare3_1 (
     .clk            (clk),
+    .rst_n          (rst_n),
     .scan_en        (scan_en),
     .entry_valid    (entry_valid[3]),
     .entry_candidate (entry_candidate[3]),
     .entry_frame    (entry_frame[3]),
     .entry_row      (entry_row[3]),
     .entry_col      (entry_col[3]),
+    .entry_amp      (entry_amp[3]),
+    .entry_moved    (entry_moved[3]),
     .receive_enable (receive_enable[3]),
     .cand_frame     (cand_frame[3]),
     .cand_row       (cand_row[3]),
     .cand_col       (cand_col[3]),
     .match_enable   (match_enable[3]),
     .count_enable   (count_enable[3]),
-    .count          (counts[3][1])
+    .count          (counts[3][1]),
+    .group_sums     (group_sums[3]),
+    .held_valid     (held_valid[3]),
+    .held_frame     (held_frame[3]),
+    .held_row       (held_row[3]),
+    .held_col       (held_col[3])
   );
 
   // edge lanes have no outer neighbour
@@ -547,12 +658,14 @@
 
     fef_judge #(
       .LANE    (i),
-      .PRESENT (PRESENT)
+      .PRESENT (PRESENT),
+      .GROUPS  (GROUPS)
     ) u_judge (
       .clk               (clk),
       .rst_n             (rst_n),
       .scan_en           (scan_en),
       .neighbour_min     (neighbour_min),
+      .energy_min        (energy_min),
       .next_valid        (next_valid[i]),
       .next_frame        (next_frame[i]),
       .next_row          (next_row[i]),
@@ -570,6 +683,11 @@
       .cand_row          (cand_row[i]),
       .cand_col          (cand_col[i]),
       .counts            (counts[i]),
+      .group_sums        (group_sums[i]),
+      .held_valid        (held_valid[i]),
+      .held_frame        (held_frame[i]),
+      .held_row          (held_row[i]),
+      .held_col          (held_col[i]),
       .range_valid       (near_range_valid),
       .range_first       (near_range_first),
       .range_last        (near_range_last),
@@ -584,7 +702,8 @@
       .count_coherent    (count_coherent[i]),
       .count_window_full (count_window_full[i]),
       .count_no_vector   (count_no_vector[i]),
-      .count_refused     (count_refused[i])
+      .count_refused     (count_refused[i]),
+      .count_energy      (count_energy[i])
     );
 
     fef_refusal_ranges u_ranges (
diff -ruN a/rtl/fef_pkg.sv b/rtl/fef_pkg.sv
--- a/rtl/fef_pkg.sv
+++ b/rtl/fef_pkg.sv
@@ -62,6 +62,40 @@
   localparam int CNT_ENERGY = 9;
   localparam int CAUSES = 10;
 
+  // group energy
+  localparam int THRESHOLD_W = 16;
+  localparam int ENERGY_W = 17;
+  localparam int OPERAND_W = AMP_W - 1;
+  localparam int GROUP_SLOTS = 6;
+  localparam int GROUP_SUM_W = 14;
+
+  // Operands left after one level of 3:2 compressors
+  function automatic int compress_left(input int operands);
+    return 2 * (operands / 3) + operands % 3;
+  endfunction
+
+  // Levels of 3:2 compressors that reduce the operands to two
+  function automatic int compress_levels(input int operands);
+    int levels;
+    int left;
+    levels = 0;
+    left = operands;
+    while (left > 2) begin
+      left = compress_left(left);
+      levels++;
+    end
+    return levels;
+  endfunction
+
+  // Operands left after a number of levels
+  function automatic int compress_after(input int operands, input int levels);
+    int left;
+    left = operands;
+    for (int level = 0; level < levels; level++)
+      left = compress_left(left);
+    return left;
+  endfunction
+
   // raster positions
   typedef struct packed {
     logic [FRAME_W-1:0] frame;
diff -ruN a/rtl/fef_top.sv b/rtl/fef_top.sv
--- a/rtl/fef_top.sv
+++ b/rtl/fef_top.sv
@@ -68,6 +68,7 @@
   logic [COUNT_W-1:0]                neighbour_min;
   logic [7:0]                        hit_mult;
   logic [15:0]                       jitter_frac;
+  logic [THRESHOLD_W-1:0]            energy_min;
 
   // motion vectors
   logic                              vector_accept;
@@ -127,12 +128,13 @@
   logic                              buffer_space;
 
   // counters
-  logic [LANES-1:0][CNT_ENERGY-1:0]  count_pulse;
+  logic [LANES-1:0][CAUSES-1:0]      count_pulse;
   logic [LANES-1:0]                  count_incoherent;
   logic [LANES-1:0]                  count_coherent;
   logic [LANES-1:0]                  count_window_full;
   logic [LANES-1:0]                  count_no_vector;
   logic [LANES-1:0]                  count_refused;
+  logic [LANES-1:0]                  count_energy;
 
   // Synchronize the resets
   fef_reset_sync u_core_reset_sync (
@@ -429,6 +431,7 @@
     .rst_n             (core_rst_n),
     .scan_en           (scan_en),
     .neighbour_min     (neighbour_min),
+    .energy_min        (energy_min),
     .pos_frame         (pos_frame),
     .pos_row           (pos_row),
     .live_valid        (live_valid),
@@ -454,7 +457,8 @@
     .count_coherent    (count_coherent),
     .count_window_full (count_window_full),
     .count_no_vector   (count_no_vector),
-    .count_refused     (count_refused)
+    .count_refused     (count_refused),
+    .count_energy      (count_energy)
   );
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_count
@@ -463,6 +467,7 @@
     assign count_pulse[lane][CNT_WINDOW_FULL] = count_window_full[lane];
     assign count_pulse[lane][CNT_NO_VECTOR] = count_no_vector[lane];
     assign count_pulse[lane][CNT_REFUSED] = count_refused[lane];
+    assign count_pulse[lane][CNT_ENERGY] = count_energy[lane];
   end
 
   // Output merge and buffer
@@ -521,7 +526,8 @@
     .count_pulse   (count_pulse),
     .neighbour_min (neighbour_min),
     .hit_mult      (hit_mult),
-    .jitter_frac   (jitter_frac)
+    .jitter_frac   (jitter_frac),
+    .energy_min    (energy_min)
   );
 
 endmodule
diff -ruN a/rtl/fef_window.sv b/rtl/fef_window.sv
--- a/rtl/fef_window.sv
+++ b/rtl/fef_window.sv
@@ -44,7 +44,9 @@
   output logic [DEPTH-1:0]                  entry_candidate,
   output logic [DEPTH-1:0][FRAME_W-1:0]     entry_frame,
   output logic [DEPTH-1:0][ROW_W-1:0]       entry_row,
-  output logic [DEPTH-1:0][COL_W-1:0]       entry_col
+  output logic [DEPTH-1:0][COL_W-1:0]       entry_col,
+  output logic [DEPTH-1:0][AMP_W-1:0]       entry_amp,
+  output logic [DEPTH-1:0]                  entry_moved
 );
 
   typedef struct packed {
@@ -336,8 +338,10 @@
       entry_frame[k] = entry_q[k].frame;
       entry_row[k] = entry_q[k].row;
       entry_col[k] = entry_q[k].col;
+      entry_amp[k] = entry_q[k].amp;
     end
   end
   assign entry_valid = valid_q;
+  assign entry_moved = moved_q;
 
 endmodule

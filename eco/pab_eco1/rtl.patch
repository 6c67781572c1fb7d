diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -18,6 +18,8 @@
 rtl/pab_lane.sv
 rtl/pab_engine.sv
 rtl/pab_peak_log.sv
+rtl/pab_peak_compare.sv
+rtl/pab_peak_qualify.sv
 rtl/pab_fit.sv
 rtl/pab_regs.sv
 rtl/pab_apb_bridge.sv
diff -ruN a/rtl/pab.sv b/rtl/pab.sv
--- a/rtl/pab.sv
+++ b/rtl/pab.sv
@@ -100,6 +100,7 @@
   logic [31:0]                     lane1_peak;
   logic [31:0]                     lane1_next;
   logic                            lane1_flat;
+  logic [1:0]                      compare_busy;
 
   // Fit and registers
   logic         result_event;
@@ -269,6 +270,7 @@
     .tag          (lane_tag),
     .bin          (lane_bin),
     .symbol       (lane_symbol),
+    .compare_busy (compare_busy[LANES-1:0]),
     .record_valid (record_valid),
     .record_tag   (record_tag),
     .record_delay (record_delay),
@@ -311,7 +313,9 @@
     .lane1_peak   (lane1_peak),
     .lane1_next   (lane1_next),
     .lane1_flat   (lane1_flat),
+    .compare_busy (compare_busy),
     .loss_event   (loss_event),
+    .ratio        (ratio),
     .result_valid (result_valid),
     .result_data  (result_data),
     .result_event (result_event),
diff -ruN a/rtl/pab_engine.sv b/rtl/pab_engine.sv
--- a/rtl/pab_engine.sv
+++ b/rtl/pab_engine.sv
@@ -14,6 +14,7 @@
   input  logic [LANES-1:0][TAG_WIDTH-1:0] tag,
   input  logic [LANES-1:0][31:0]          bin,
   input  logic [LANES-1:0][1:0]           symbol,
+  input  logic [LANES-1:0]                compare_busy,
 
   // Stream records out
   output logic [LANES-1:0]                record_valid,
@@ -37,6 +38,7 @@
       .in_tag     (tag[lane]),
       .in_bin     (bin[lane]),
       .in_symbol  (symbol[lane]),
+      .in_compare (compare_busy[lane]),
       .out_valid  (record_valid[lane]),
       .out_tag    (record_tag[lane]),
       .out_delay  (record_delay[lane]),
diff -ruN a/rtl/pab_fit.sv b/rtl/pab_fit.sv
--- a/rtl/pab_fit.sv
+++ b/rtl/pab_fit.sv
@@ -21,8 +21,10 @@
   input  logic [31:0]  lane1_peak,
   input  logic [31:0]  lane1_next,
   input  logic         lane1_flat,
+  output logic [1:0]   compare_busy,
 
   input  logic         loss_event,
+  input  logic [1:0]   ratio,
 
   // Result beat
   output logic         result_valid,
@@ -96,6 +98,11 @@
   logic [119:0]       result_fields;
   logic               loss_pending;
 
+  // Peak qualification
+  logic [1:0]         reject;
+  logic [1:0]         result_reject;
+  logic [1:0]         last_ready;
+
   logic enable;
   logic gated_clk;
 
@@ -115,8 +122,10 @@
     assign in_flat[p] = from_lane0 ? lane0_flat : lane1_flat;
 
     // Log entry 16*k + block%16
+    // The lanes deliver peak and next rotated toward bit 0 by 11 places, so
+    // bits 31:16 of each stand at 20:5.
     assign log_write_addr[p] = {in_tag[p][K_LSB +: 4], in_tag[p][BLOCK_LSB +: 4]};
-    assign log_write_data[p] = {in_next[p][31:16], in_peak[p][31:16], 2'b00, in_tag[p][SET], in_flat[p],
+    assign log_write_data[p] = {in_next[p][20:5], in_peak[p][20:5], 2'b00, in_tag[p][SET], in_flat[p],
                                 in_tag[p][BLOCK_LSB +: 12], in_delay[p]};
   end
 
@@ -133,10 +142,32 @@
     .log_rdata   (log_rdata)
   );
 
+  // Peak qualification, reading peak at lane bit 19 and next at lane bit 21
+  pab_peak_qualify u_qualify (
+    .clk                (gated_clk),
+    .rst                (rst),
+    .ratio              (ratio),
+    .lane0_valid        (lane0_valid),
+    .lane0_polarization (lane0_tag[POL]),
+    .lane0_peak_bit     (lane0_peak[19]),
+    .lane0_next_bit     (lane0_next[21]),
+    .lane1_valid        (lane1_valid),
+    .lane1_polarization (lane1_tag[POL]),
+    .lane1_peak_bit     (lane1_peak[19]),
+    .lane1_next_bit     (lane1_next[21]),
+    .first_record       (in_valid & {in_tag[1][FIRST], in_tag[0][FIRST]}),
+    .result_load        (form_valid[2]),
+    .last_record        (diff_valid & diff_last),
+    .compare_busy       (compare_busy),
+    .reject             (reject),
+    .result_reject      (result_reject),
+    .last_ready         (last_ready)
+  );
+
   // Clock gate
   assign form_go = done == 2'b11;
   assign enable = rst || lane0_valid || lane1_valid || record_valid != 2'b00 || diff_valid != 2'b00 || form_go ||
-                  form_valid != 3'b000 || result_valid;
+                  form_valid != 3'b000 || result_valid || compare_busy != 2'b00;
 
   pab_clock_gate u_clock_gate (
     .clk       (clk),
@@ -220,7 +251,7 @@
     if (rst) begin
       done <= 2'b00;
     end else begin
-      done <= (done & {2{!form_go}}) | (diff_valid & diff_last);
+      done <= (done & {2{!form_go}}) | last_ready;
     end
   end
 
@@ -292,9 +323,22 @@
     end else if (form_valid[2]) begin
       result_fields <= {loss_pending || loss_event, flat_any[1], flat_any[0], header_set, header_start,
                         header_block, slope[1], slope[0], skew, intercept[1], intercept[0]};
+      // A rejected polarization keeps its intercept and slope, and the skew
+      // is new only when both are accepted
+      if (reject[0]) begin
+        result_fields[15:0] <= result_fields[15:0];
+        result_fields[71:48] <= result_fields[71:48];
+      end
+      if (reject[1]) begin
+        result_fields[31:16] <= result_fields[31:16];
+        result_fields[95:72] <= result_fields[95:72];
+      end
+      if (reject != 2'b00) begin
+        result_fields[47:32] <= result_fields[47:32];
+      end
     end
   end
 
-  assign result_data = {8'h00, result_fields};
+  assign result_data = {6'h00, result_reject, result_fields};
 
 endmodule
diff -ruN a/rtl/pab_lane.sv b/rtl/pab_lane.sv
--- a/rtl/pab_lane.sv
+++ b/rtl/pab_lane.sv
@@ -17,6 +17,7 @@
   input  logic [TAG_WIDTH-1:0] in_tag,
   input  logic [31:0]          in_bin,
   input  logic [1:0]           in_symbol,
+  input  logic                 in_compare,
   output logic                 out_valid,
   output logic [TAG_WIDTH-1:0] out_tag,
   output logic [15:0]          out_delay,
@@ -72,7 +73,7 @@
   // Clock gate
   assign gate_enable = rst || in_advance || advance || derotated_valid || (|stage_valid)
                        || first_twiddle_active || second_twiddle_active || magnitude_active
-                       || search_active || divider_active;
+                       || search_active || divider_active || in_compare;
 
   pab_clock_gate u_gate (
     .clk       (clk),
@@ -274,6 +275,8 @@
 
   // Record
   // Flush frames and the partial frame after a reset leave no record.
+  // Peak and next rotate toward bit 0 on every edge without a load, which
+  // feeds the fit's serial compare.
   assign record_start = search_close && search_real;
 
   always_ff @(posedge lane_clk) begin
@@ -281,6 +284,9 @@
       out_tag <= search_tag;
       out_peak <= peak;
       out_next <= next;
+    end else begin
+      out_peak <= {out_peak[0], out_peak[31:1]};
+      out_next <= {out_next[0], out_next[31:1]};
     end
   end
 
diff -ruN a/rtl/pab_peak_compare.sv b/rtl/pab_peak_compare.sv
--- a/rtl/pab_peak_compare.sv
+++ b/rtl/pab_peak_compare.sv
@@ -0,0 +1,82 @@
+// Serial ratio compare of one lane's record. The lane rotates its peak and
+// next toward bit 0, so s cycles after the record is taken next_bit carries
+// next bit s and peak_bit carries peak bit s - 2, which is bit s of 4*peak.
+// Each cycle handles one bit of 4*peak and of the selected multiple of next,
+// from bit 0 to bit 37, and the record is rejected when 4*peak is not greater
+// after the last bit.
+module pab_peak_compare (
+  input  logic       clk,
+  input  logic       rst,
+  input  logic       start,
+  input  logic [2:0] multiple,
+  input  logic       peak_bit,
+  input  logic       next_bit,
+  output logic       busy,
+  output logic       running,
+  output logic       reject
+);
+
+  logic       active;
+  logic [5:0] count;
+  logic       last;
+
+  logic       next_in;
+  logic [5:0] next_delay;
+  logic       quad_peak;
+
+  logic       term_high;
+  logic       term_middle;
+  logic       term_low;
+  logic [1:0] carry;
+  logic [2:0] total;
+  logic       product;
+  logic       greater;
+  logic       greater_next;
+
+  // Bit counter
+  assign active = start || busy;
+  assign last = count[5] && count[2] && count[0];
+  assign running = active && !last;
+
+  always_ff @(posedge clk) begin
+    if (rst || !active || last) begin
+      busy <= 1'b0;
+      count <= 6'd0;
+    end else begin
+      busy <= 1'b1;
+      count <= count + 6'd1;
+    end
+  end
+
+  // Operand bits
+  // The lane registers wrap, so next reads as 0 from bit 32 and 4*peak below
+  // bit 2 and from bit 34. Outside a compare next reads as 0 as well, which
+  // leaves the delay line clear for the next record.
+  assign next_in = next_bit && active && !count[5];
+  assign quad_peak = peak_bit && count >= 6'd2 && count <= 6'd33;
+
+  always_ff @(posedge clk) begin
+    next_delay <= {next_delay[4:0], next_in};
+  end
+
+  // Multiple of next: 16n, or by select 16n + 8n + n, 32n + 4n or 64n
+  assign term_high = multiple[2] ? next_delay[5] : multiple[1] ? next_delay[4] : next_delay[3];
+  assign term_middle = (multiple[0] && next_delay[2]) || (multiple[1] && next_delay[1]);
+  assign term_low = multiple[0] && next_in;
+
+  // Sum bit and carry. The carry out of bit 37 is always 0, and between
+  // compares the carry is held clear.
+  assign total = 3'(term_high) + 3'(term_middle) + 3'(term_low) + 3'(carry);
+  assign product = total[0];
+
+  // Compare, the highest differing bit decides
+  assign greater_next = (quad_peak != product) ? quad_peak : (greater && busy);
+
+  always_ff @(posedge clk) begin
+    carry <= active ? total[2:1] : 2'd0;
+    greater <= greater_next;
+  end
+
+  assign reject = busy && last && !greater_next;
+
+endmodule
diff -ruN a/rtl/pab_peak_qualify.sv b/rtl/pab_peak_qualify.sv
--- a/rtl/pab_peak_qualify.sv
+++ b/rtl/pab_peak_qualify.sv
@@ -0,0 +1,119 @@
+// Peak qualification in the fit. Each lane's record goes through its own
+// serial compare against the ratio copied at the block's first record, and a
+// polarization is rejected for the block when any of its records fails. The
+// flags clear at the polarization's first record and are kept in the result
+// register with the beat. A polarization's last record is passed on to the
+// result pipeline only once both compares have ended.
+module pab_peak_qualify (
+  input  logic       clk,
+  input  logic       rst,
+  input  logic [1:0] ratio,
+
+  // Lane records, peak and next at the bit the compare reads
+  input  logic       lane0_valid,
+  input  logic       lane0_polarization,
+  input  logic       lane0_peak_bit,
+  input  logic       lane0_next_bit,
+  input  logic       lane1_valid,
+  input  logic       lane1_polarization,
+  input  logic       lane1_peak_bit,
+  input  logic       lane1_next_bit,
+
+  // First record of each polarization, index 0 for X and 1 for Y
+  input  logic [1:0] first_record,
+  input  logic       result_load,
+  input  logic [1:0] last_record,
+
+  output logic [1:0] compare_busy,
+  output logic [1:0] reject,
+  output logic [1:0] result_reject,
+  output logic [1:0] last_ready
+);
+
+  logic [2:0] ratio_multiple;
+  logic [2:0] multiple;
+  logic [2:0] first_multiple;
+  logic [1:0] lane_reject;
+  logic [1:0] running;
+  logic       compares_done;
+  logic [1:0] last_pending;
+  logic [1:0] failed;
+
+  // Ratio of the block, as selects of 25n, 36n and 64n against 4*peak
+  assign ratio_multiple = {ratio == 2'd3, ratio == 2'd2, ratio == 2'd1};
+
+  always_ff @(posedge clk) begin
+    if (first_record[0]) begin
+      multiple <= ratio_multiple;
+    end
+  end
+
+  // Compares
+  // The copy loads at the edge that ends the first X record's bit 0, so that
+  // record's compare takes the ratio from the register being copied.
+  assign first_multiple = first_record[0] ? ratio_multiple : multiple;
+
+  pab_peak_compare u_compare0 (
+    .clk      (clk),
+    .rst      (rst),
+    .start    (lane0_valid),
+    .multiple (first_multiple),
+    .peak_bit (lane0_peak_bit),
+    .next_bit (lane0_next_bit),
+    .busy     (compare_busy[0]),
+    .running  (running[0]),
+    .reject   (lane_reject[0])
+  );
+
+  pab_peak_compare u_compare1 (
+    .clk      (clk),
+    .rst      (rst),
+    .start    (lane1_valid),
+    .multiple (multiple),
+    .peak_bit (lane1_peak_bit),
+    .next_bit (lane1_next_bit),
+    .busy     (compare_busy[1]),
+    .running  (running[1]),
+    .reject   (lane_reject[1])
+  );
+
+  // Reject flags by polarization
+  // The lane's tag stays in place until the compare has ended, so the
+  // polarization is read at the last bit.
+  for (genvar p = 0; p < 2; p++) begin : g_flag
+    assign failed[p] = (lane_reject[0] && lane0_polarization == 1'(p)) ||
+                       (lane_reject[1] && lane1_polarization == 1'(p));
+
+    always_ff @(posedge clk) begin
+      if (first_record[p]) begin
+        reject[p] <= 1'b0;
+      end else if (failed[p]) begin
+        reject[p] <= 1'b1;
+      end
+    end
+  end
+
+  // Last records wait until both compares have ended, so the result
+  // pipeline starts after the edge that ends the last compare
+  assign compares_done = running == 2'b00;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      last_pending <= 2'b00;
+    end else begin
+      last_pending <= (last_pending | last_record) & {2{!compares_done}};
+    end
+  end
+
+  assign last_ready = (last_pending | last_record) & {2{compares_done}};
+
+  // Flags of the result beat
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      result_reject <= 2'b00;
+    end else if (result_load) begin
+      result_reject <= reject;
+    end
+  end
+
+endmodule

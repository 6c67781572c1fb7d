diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -18,6 +18,7 @@
 rtl/pab_lane.sv
 rtl/pab_engine.sv
 rtl/pab_peak_log.sv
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
+  logic                            compare_busy;
 
   // Fit and registers
   logic         result_event;
@@ -269,6 +270,7 @@
     .tag          (lane_tag),
     .bin          (lane_bin),
     .symbol       (lane_symbol),
+    .compare_busy ({LANES{compare_busy}}),
     .record_valid (record_valid),
     .record_tag   (record_tag),
     .record_delay (record_delay),
@@ -295,7 +297,9 @@
   end
 
   // Fit and peak log
-  pab_fit u_fit (
+  pab_fit #(
+    .LANES (LANES)
+  ) u_fit (
     .clk          (core_clk),
     .rst          (core_rst),
     .scan_en      (scan_en),
@@ -311,7 +315,9 @@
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
@@ -3,7 +3,9 @@
 // polarization in the block. After the last record of both polarizations a
 // four-stage pipeline scales the sums into intercepts, skew and slopes and
 // loads the result register.
-module pab_fit (
+module pab_fit #(
+  parameter int LANES = 2
+) (
   input  logic         clk,
   input  logic         rst,
   input  logic         scan_en,
@@ -21,8 +23,10 @@
   input  logic [31:0]  lane1_peak,
   input  logic [31:0]  lane1_next,
   input  logic         lane1_flat,
+  output logic         compare_busy,
 
   input  logic         loss_event,
+  input  logic [1:0]   ratio,
 
   // Result beat
   output logic         result_valid,
@@ -96,6 +100,11 @@
   logic [119:0]       result_fields;
   logic               loss_pending;
 
+  // Peak qualification
+  logic [1:0]         reject;
+  logic [1:0]         result_reject;
+
+  (* keep *) logic fit_active;
   logic enable;
   logic gated_clk;
 
@@ -115,8 +124,10 @@
     assign in_flat[p] = from_lane0 ? lane0_flat : lane1_flat;
 
     // Log entry 16*k + block%16
+    // The lanes deliver peak and next rotated toward bit 0 by 11 places, so
+    // bits 31:16 of each stand at 20:5.
     assign log_write_addr[p] = {in_tag[p][K_LSB +: 4], in_tag[p][BLOCK_LSB +: 4]};
-    assign log_write_data[p] = {in_next[p][31:16], in_peak[p][31:16], 2'b00, in_tag[p][SET], in_flat[p],
+    assign log_write_data[p] = {in_next[p][20:5], in_peak[p][20:5], 2'b00, in_tag[p][SET], in_flat[p],
                                 in_tag[p][BLOCK_LSB +: 12], in_delay[p]};
   end
 
@@ -133,10 +144,36 @@
     .log_rdata   (log_rdata)
   );
 
+  // Peak qualification, reading lane 0 at bits 19 and 21 and lane 1 at bits
+  // 27 and 29, where both hold the bits of the current step
+  pab_peak_qualify #(
+    .LANES (LANES)
+  ) u_qualify (
+    .clk                (gated_clk),
+    .rst                (rst),
+    .ratio              (ratio),
+    .lane0_valid        (lane0_valid),
+    .lane0_polarization (lane0_tag[POL]),
+    .lane0_peak_bit     (lane0_peak[19]),
+    .lane0_next_bit     (lane0_next[21]),
+    .lane1_polarization (lane1_tag[POL]),
+    .lane1_peak_bit     (lane1_peak[27]),
+    .lane1_next_bit     (lane1_next[29]),
+    .first_record       (in_valid & {in_tag[1][FIRST], in_tag[0][FIRST]}),
+    .result_load        (form_valid[2]),
+    .compare_busy       (compare_busy),
+    .reject             (reject),
+    .result_reject      (result_reject)
+  );
+
   // Clock gate
-  assign form_go = done == 2'b11;
-  assign enable = rst || lane0_valid || lane1_valid || record_valid != 2'b00 || diff_valid != 2'b00 || form_go ||
-                  form_valid != 3'b000 || result_valid;
+  // The result waits for the compares of the block's last records. The fit's
+  // own activity stays a net of its own, so that the compares join the enable
+  // through one gate in front of the clock gate.
+  assign form_go = done == 2'b11 && !compare_busy;
+  assign fit_active = rst || lane0_valid || lane1_valid || record_valid != 2'b00 || diff_valid != 2'b00 ||
+                      done == 2'b11 || form_valid != 3'b000 || result_valid;
+  assign enable = fit_active || compare_busy;
 
   pab_clock_gate u_clock_gate (
     .clk       (clk),
@@ -292,9 +329,22 @@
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
@@ -27,6 +28,7 @@
 
   logic                 lane_clk;
   logic                 gate_enable;
+  (* keep *) logic      lane_active;
 
   logic                 advance;
   logic [31:0]          bin;
@@ -70,9 +72,12 @@
   logic                 record_start;
 
   // Clock gate
-  assign gate_enable = rst || in_advance || advance || derotated_valid || (|stage_valid)
+  // The lane's own activity stays a net of its own, so that the fit's compare
+  // joins the enable through one gate in front of the clock gate.
+  assign lane_active = rst || in_advance || advance || derotated_valid || (|stage_valid)
                        || first_twiddle_active || second_twiddle_active || magnitude_active
                        || search_active || divider_active;
+  assign gate_enable = lane_active || in_compare;
 
   pab_clock_gate u_gate (
     .clk       (clk),
@@ -274,6 +279,8 @@
 
   // Record
   // Flush frames and the partial frame after a reset leave no record.
+  // Peak and next rotate toward bit 0 on every edge without a load, which
+  // feeds the fit's serial compare.
   assign record_start = search_close && search_real;
 
   always_ff @(posedge lane_clk) begin
@@ -281,6 +288,9 @@
       out_tag <= search_tag;
       out_peak <= peak;
       out_next <= next;
+    end else begin
+      out_peak <= {out_peak[0], out_peak[31:1]};
+      out_next <= {out_next[0], out_next[31:1]};
     end
   end
 
diff -ruN a/rtl/pab_peak_qualify.sv b/rtl/pab_peak_qualify.sv
--- a/rtl/pab_peak_qualify.sv
+++ b/rtl/pab_peak_qualify.sv
@@ -0,0 +1,159 @@
+// Peak qualification in the fit. Lane 1 delivers its record 8 cycles after
+// lane 0 but holds it from 4 cycles before lane 0's, so both records are
+// compared in step, one bit per cycle from lane 0's record on, against the
+// ratio copied at the block's first record. A polarization is rejected for
+// the block when any of its records fails. The flags clear at the
+// polarization's first record and are kept in the result register with the
+// beat.
+module pab_peak_qualify #(
+  parameter int LANES = 2
+) (
+  input  logic       clk,
+  input  logic       rst,
+  input  logic [1:0] ratio,
+
+  // Lane records, peak and next at the bit the compare reads
+  input  logic       lane0_valid,
+  input  logic       lane0_polarization,
+  input  logic       lane0_peak_bit,
+  input  logic       lane0_next_bit,
+  input  logic       lane1_polarization,
+  input  logic       lane1_peak_bit,
+  input  logic       lane1_next_bit,
+
+  // First record of each polarization, index 0 for X and 1 for Y
+  input  logic [1:0] first_record,
+  input  logic       result_load,
+
+  output logic       compare_busy,
+  output logic [1:0] reject,
+  output logic [1:0] result_reject
+);
+
+  logic [2:0] multiple;
+  logic       active;
+  logic [5:0] count;
+  logic       last;
+  logic       next_window;
+  logic       peak_window;
+  logic [1:0] peak_bit;
+  logic [1:0] next_bit;
+  logic [1:0] polarization;
+  logic [1:0] lane_reject;
+  logic [1:0] failed;
+
+  // Ratio of the block, as selects of 25n, 36n and 64n against 4*peak. Bit 0
+  // of a compare does not depend on the ratio, so the first record's compare
+  // reads the copy from bit 1 on.
+  always_ff @(posedge clk) begin
+    if (first_record[0]) begin
+      multiple <= {ratio == 2'd3, ratio == 2'd2, ratio == 2'd1};
+    end
+  end
+
+  // Bit counter, from lane 0's record
+  assign active = lane0_valid || compare_busy;
+  assign last = count[5] && count[2] && count[0];
+
+  always_ff @(posedge clk) begin
+    if (rst || !active || last) begin
+      compare_busy <= 1'b0;
+      count <= 6'd0;
+    end else begin
+      compare_busy <= 1'b1;
+      count <= count + 6'd1;
+    end
+  end
+
+  // Operand windows
+  // The lane registers wrap, so next reads as 0 from bit 32 and 4*peak below
+  // bit 2 and from bit 34. Outside its window next reads as 0 as well, which
+  // leaves the delay lines clear for the next records.
+  assign next_window = active && !count[5];
+  assign peak_window = count >= 6'd2 && count <= 6'd33;
+
+  assign peak_bit = {lane1_peak_bit, lane0_peak_bit};
+  assign next_bit = {lane1_next_bit, lane0_next_bit};
+  assign polarization = {lane1_polarization, lane0_polarization};
+
+  // Compares
+  for (genvar lane = 0; lane < 2; lane++) begin : g_compare
+    logic       next_in;
+    logic       quad_peak;
+    logic [5:0] next_delay;
+    logic [5:0] next_stage;
+    logic       term_high;
+    logic       term_middle;
+    logic       term_low;
+    logic       partial_sum;
+    logic       partial_carry;
+    logic       product;
+    logic       product_carry;
+    logic [1:0] carry;
+    logic       greater;
+    logic       greater_next;
+
+    assign next_in = next_bit[lane] && next_window;
+    assign quad_peak = peak_bit[lane] && peak_window;
+
+    // Delay line of next, stage j holding next's bit s - j - 1. Odd stages
+    // hold the bit inverted, so every flop takes the inverted output of the
+    // one before it without an inverter.
+    always_ff @(posedge clk) begin
+      next_delay <= ~{next_delay[4:0], ~next_in};
+    end
+
+    for (genvar stage = 0; stage < 6; stage++) begin : g_stage
+      assign next_stage[stage] = (stage % 2 == 1) ? ~next_delay[stage] : next_delay[stage];
+    end
+
+    // Multiple of next: 16n, or by select 16n + 8n + n, 32n + 4n or 64n
+    assign term_high = multiple[2] ? next_stage[5] : multiple[1] ? next_stage[4] : next_stage[3];
+    assign term_middle = (multiple[0] && next_stage[2]) || (multiple[1] && next_stage[1]);
+    assign term_low = multiple[0] && next_in;
+
+    // Two full adders take the three terms and the two carries of the bit
+    // before. The carries out of bit 37 are always 0, and between compares
+    // they are held clear.
+    assign partial_sum = term_high ^ term_middle ^ term_low;
+    assign partial_carry = (term_high && term_middle) || (term_high && term_low) || (term_middle && term_low);
+    assign product = partial_sum ^ carry[0] ^ carry[1];
+    assign product_carry = (partial_sum && carry[0]) || (partial_sum && carry[1]) || (carry[0] && carry[1]);
+
+    // Compare, the highest differing bit decides
+    assign greater_next = (quad_peak != product) ? quad_peak : (greater && compare_busy);
+
+    always_ff @(posedge clk) begin
+      carry <= active ? {partial_carry, product_carry} : 2'd0;
+      greater <= greater_next;
+    end
+
+    assign lane_reject[lane] = last && !greater_next;
+  end
+
+  // Reject flags by polarization
+  // The lanes' tags stay in place until the compares have ended, so the
+  // polarization is read at the last bit. At one lane lane 1 has no record.
+  for (genvar p = 0; p < 2; p++) begin : g_flag
+    assign failed[p] = (lane_reject[0] && polarization[0] == 1'(p)) ||
+                       ((LANES > 1) && lane_reject[1] && polarization[1] == 1'(p));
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

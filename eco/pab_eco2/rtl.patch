diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -8,6 +8,7 @@
 rtl/pab_capture.sv
 rtl/pab_spectrum_store.sv
 rtl/pab_pilot_ref.sv
+rtl/pab_start_select.sv
 rtl/pab_scheduler.sv
 rtl/pab_derotate.sv
 rtl/pab_ifft_stage.sv
@@ -19,6 +20,7 @@
 rtl/pab_engine.sv
 rtl/pab_peak_log.sv
 rtl/pab_peak_qualify.sv
+rtl/pab_reference_keep.sv
 rtl/pab_fit.sv
 rtl/pab_regs.sv
 rtl/pab_apb_bridge.sv
diff -ruN a/rtl/pab.sv b/rtl/pab.sv
--- a/rtl/pab.sv
+++ b/rtl/pab.sv
@@ -73,6 +73,7 @@
   logic                            busy;
   logic [15:0]                     lock_north;
   logic [15:0]                     lock_south;
+  logic                            keep_reference;
   logic                            pilot_slot;
   logic                            pilot_read_set;
   logic [LANES-1:0]                read_valid;
@@ -224,6 +225,7 @@
     .busy           (busy),
     .lock_in        (lock_north),
     .lock_out       (lock_south),
+    .keep_reference (keep_reference),
     .pilot_req      (pilot_req),
     .pilot_slot     (pilot_slot),
     .pilot_read_set (pilot_read_set),
@@ -318,6 +320,7 @@
     .compare_busy (compare_busy),
     .loss_event   (loss_event),
     .ratio        (ratio),
+    .keep_reference (keep_reference),
     .result_valid (result_valid),
     .result_data  (result_data),
     .result_event (result_event),
diff -ruN a/rtl/pab_fit.sv b/rtl/pab_fit.sv
--- a/rtl/pab_fit.sv
+++ b/rtl/pab_fit.sv
@@ -27,6 +27,7 @@
 
   input  logic         loss_event,
   input  logic [1:0]   ratio,
+  input  logic         keep_reference,
 
   // Result beat
   output logic         result_valid,
@@ -103,6 +104,7 @@
   // Peak qualification
   logic [1:0]         reject;
   logic [1:0]         result_reject;
+  logic [1:0][15:0]   reference_source;
 
   (* keep *) logic fit_active;
   logic enable;
@@ -166,6 +168,18 @@
     .result_reject      (result_reject)
   );
 
+  // Reference of a block that keeps the last reported intercept
+  pab_reference_keep u_reference_keep (
+    .clk            (gated_clk),
+    .rst            (rst),
+    .keep_reference (keep_reference),
+    .result_load    (form_valid[2]),
+    .reject         (reject),
+    .first_delay    ({in_delay[1], in_delay[0]}),
+    .reported       (result_fields[31:0]),
+    .reference      (reference_source)
+  );
+
   // Clock gate
   // The result waits for the compares of the block's last records. The fit's
   // own activity stays a net of its own, so that the compares join the enable
@@ -198,7 +212,7 @@
       record_k[p] <= in_tag[p][K_LSB +: 4];
       record_delay[p] <= in_delay[p];
       if (in_valid[p] && in_tag[p][FIRST]) begin
-        reference[p] <= in_delay[p];
+        reference[p] <= reference_source[p];
       end
       if (in_valid[p]) begin
         flat_any[p] <= in_flat[p] || (flat_any[p] && !in_tag[p][FIRST]);
diff -ruN a/rtl/pab_reference_keep.sv b/rtl/pab_reference_keep.sv
--- a/rtl/pab_reference_keep.sv
+++ b/rtl/pab_reference_keep.sv
@@ -0,0 +1,30 @@
+// Kept reference of the fit. Each polarization's reference-valid flag is set
+// once the result register holds an intercept of it. A block that keeps the
+// reference takes the last reported intercept of each polarization whose flag
+// is set, and its first record otherwise, as the base does.
+module pab_reference_keep (
+  input  logic             clk,
+  input  logic             rst,
+  input  logic             keep_reference,
+  input  logic             result_load,
+  input  logic [1:0]       reject,
+  input  logic [1:0][15:0] first_delay,
+  input  logic [1:0][15:0] reported,
+  output logic [1:0][15:0] reference
+);
+
+  logic [1:0] valid;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      valid <= 2'b00;
+    end else if (result_load) begin
+      valid <= valid | ~reject;
+    end
+  end
+
+  for (genvar p = 0; p < 2; p++) begin : g_reference
+    assign reference[p] = (keep_reference && valid[p]) ? reported[p] : first_delay[p];
+  end
+
+endmodule
diff -ruN a/rtl/pab_scheduler.sv b/rtl/pab_scheduler.sv
--- a/rtl/pab_scheduler.sv
+++ b/rtl/pab_scheduler.sv
@@ -1,8 +1,9 @@
 // Scheduler. It takes full banks in order and issues their streams as
 // frames of 64 cycles, lane 0 first and lane 1 the same sequence eight
-// cycles later, starting each block at subcarrier block % 16. After the last
-// real frame a flush frame pushes the record out of the lanes if nothing
-// waits, and a pending APB pilot access takes the cycle before a frame.
+// cycles later, starting each block at subcarrier block % 16 or at the lowest
+// subcarrier that dropped lock. After the last real frame a flush frame
+// pushes the record out of the lanes if nothing waits, and a pending APB
+// pilot access takes the cycle before a frame.
 module pab_scheduler #(
   parameter int LANES = 2,
   parameter int TAG_WIDTH = 24
@@ -23,6 +24,7 @@
   output logic                          busy,
   input  logic [15:0]                   lock_in,
   output logic [15:0]                   lock_out,
+  output logic                          keep_reference,
 
   // Pilot memory
   input  logic                          pilot_req,
@@ -99,6 +101,8 @@
   logic [TAG_WIDTH-1:0] new_tag;
 
   logic [LANES-1:0] lane_load;
+  logic [3:0]      start_subcarrier;
+  logic [3:0]      following_subcarrier;
   logic            release_bank_now;
   logic            released_bank;
 
@@ -118,12 +122,27 @@
   assign new_number = start_block ? next_block : block_number;
   assign new_set = start_block ? pilot_set : block_set;
   assign new_bank = start_block ? next_bank : block_bank;
-  assign new_subcarrier = new_number[3:0] + new_pair;
+  assign new_subcarrier = start_block ? start_subcarrier : following_subcarrier;
   assign new_first = new_pair == 4'd0;
   assign new_last_polarization = new_pair == 4'd15;
   assign new_last_frame = new_last_polarization && ((LANES > 1) || new_polarization);
   assign new_tag = {new_set, new_number, new_last_polarization, new_first, new_polarization, new_subcarrier};
 
+  // Subcarriers
+  // A block's first frame takes the start subcarrier, and every later one
+  // follows the subcarrier of lane 0's last real frame.
+  pab_start_select u_start_select (
+    .clk            (clk),
+    .rst            (rst),
+    .lock           (lock_in),
+    .start_block    (start_block),
+    .rotation       (next_block[3:0]),
+    .start          (start_subcarrier),
+    .keep_reference (keep_reference)
+  );
+
+  assign following_subcarrier = frame_stream[0][4:1] + 4'((LANES > 1) || frame_stream[0][0]);
+
   // Block progress
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/pab_start_select.sv b/rtl/pab_start_select.sv
--- a/rtl/pab_start_select.sv
+++ b/rtl/pab_start_select.sv
@@ -0,0 +1,60 @@
+// Start subcarrier of each block. Falling bits of the registered lock status
+// are recorded between block starts, and a block starts at the lowest
+// subcarrier that dropped, or at block % 16 when none did. The block keeps
+// the fit's reference when a drop chose its start or the start subcarrier
+// was unlocked in the start cycle.
+module pab_start_select (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic [15:0] lock,
+  input  logic        start_block,
+  input  logic [3:0]  rotation,
+  output logic [3:0]  start,
+  output logic        keep_reference
+);
+
+  logic [15:0] lock_previous;
+  logic [15:0] dropped_now;
+  logic [15:0] dropped;
+  logic        any_dropped;
+  logic [3:0]  lowest;
+
+  // Drops since the last block start
+  // A drop that first shows in the start cycle counts for the next block.
+  always_ff @(posedge clk) begin
+    lock_previous <= lock;
+  end
+
+  assign dropped_now = lock_previous & ~lock;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dropped <= '0;
+    end else if (start_block) begin
+      dropped <= dropped_now;
+    end else begin
+      dropped <= dropped | dropped_now;
+    end
+  end
+
+  // Lowest dropped subcarrier
+  always_comb begin
+    lowest = 4'd0;
+    for (int k = 15; k >= 0; k--) begin
+      if (dropped[k]) begin
+        lowest = 4'(k);
+      end
+    end
+  end
+
+  assign any_dropped = dropped != '0;
+  assign start = any_dropped ? lowest : rotation;
+
+  // Reference decision, held for the block
+  always_ff @(posedge clk) begin
+    if (start_block) begin
+      keep_reference <= any_dropped || !lock[rotation];
+    end
+  end
+
+endmodule

--- a/rtl/remosaic.v
+++ b/rtl/remosaic.v
@@ -105,6 +105,7 @@
     wire [13:0] cfg_height;
     wire [3:0]  cfg_feature_shift;
     wire [3:0]  cfg_score_shift;
+    wire        cfg_bypass;
     wire [511:0] cfg_weights;
     wire [127:0] cfg_exp;
     wire [7*16*CANDIDATES-1:0] cfg_offsets;
@@ -209,6 +210,7 @@
         .cfg_height        (cfg_height),
         .cfg_feature_shift (cfg_feature_shift),
         .cfg_score_shift   (cfg_score_shift),
+        .cfg_bypass        (cfg_bypass),
         .cfg_weights       (cfg_weights),
         .cfg_exp           (cfg_exp),
         .cfg_offsets       (cfg_offsets)
@@ -612,6 +614,7 @@
         .weight_last          (weight_last),
         .weight_centre_sample (weight_centre_sample),
         .weight_fallback      (weight_fallback),
+        .mode_bypass          (cfg_bypass),
         .weight_sample        (weight_sample),
         .weight_value         (weight_value),
         .result_valid         (result_valid),
@@ -634,6 +637,7 @@
         .result_last    (result_last),
         .status_request (status_request),
         .status_code    (status_code),
+        .mode_bypass    (cfg_bypass),
         .count_frames   (count_frames),
         .count_lines    (count_lines),
         .count_short    (count_short),
--- a/rtl/rmx_aggregate.v
+++ b/rtl/rmx_aggregate.v
@@ -1,6 +1,7 @@
 // Weighted sum of the candidate samples. Each weight times its sample is summed in groups of
 // four and then in total, and the Q11 sum is rounded and clipped to 10 bits. When the weights
-// sum to zero the centre sample, carried along from the window, is the result.
+// sum to zero the centre sample, carried along from the window, is the result, and so it is
+// for every sample in bypass mode.
 module rmx_aggregate #(
     parameter CANDIDATES = 16
 ) (
@@ -13,6 +14,7 @@
     input  wire                         weight_last,
     input  wire [9:0]                   weight_centre_sample,
     input  wire                         weight_fallback,
+    input  wire                         mode_bypass,
     input  wire [10*CANDIDATES-1:0]     weight_sample,
     input  wire [12*CANDIDATES-1:0]     weight_value,
 
@@ -64,7 +66,7 @@
             if (g == 0) begin : head
                 always @(posedge stage_clk[0]) begin
                     centre_sample <= weight_centre_sample;
-                    fallback      <= weight_fallback;
+                    fallback      <= weight_fallback | mode_bypass;
                     first         <= weight_first;
                     last          <= weight_last;
                 end
--- a/rtl/rmx_axis_out.v
+++ b/rtl/rmx_axis_out.v
@@ -18,6 +18,7 @@
 
     input  wire        status_request,
     input  wire [2:0]  status_code,
+    input  wire        mode_bypass,
     input  wire [15:0] count_frames,
     input  wire [15:0] count_lines,
     input  wire [15:0] count_short,
@@ -50,6 +51,7 @@
     reg        status_sending;
     reg [3:0]  status_beat;
     reg [2:0]  snap_code;
+    reg        snap_bypass;
     reg [15:0] snap_frames;
     reg [15:0] snap_lines;
     reg [15:0] snap_short;
@@ -119,6 +121,7 @@
     // The gate alone selects the load, so status_request drives no data enables
     always @(posedge snap_clk) begin
         snap_code <= status_code;
+        snap_bypass <= mode_bypass;
         snap_frames <= count_frames;
         snap_lines <= count_lines;
         snap_short <= count_short;
@@ -135,7 +138,7 @@
 
     always @* begin
         case (beat_number)
-            4'd0: status_word = {13'h0a00, snap_code};
+            4'd0: status_word = {4'h5, snap_bypass, 8'h00, snap_code};
             4'd1: status_word = CANDIDATE_COUNT[15:0];
             4'd2: status_word = snap_frames;
             4'd3: status_word = snap_lines;
--- a/rtl/rmx_config.v
+++ b/rtl/rmx_config.v
@@ -21,6 +21,7 @@
     output reg  [13:0]                  cfg_height,
     output reg  [3:0]                   cfg_feature_shift,
     output reg  [3:0]                   cfg_score_shift,
+    output reg                          cfg_bypass,
     output wire [511:0]                 cfg_weights,
     output wire [127:0]                 cfg_exp,
     output wire [7*16*CANDIDATES-1:0]   cfg_offsets
@@ -114,6 +115,17 @@
         end
     end
 
+    // Mode at 0x004
+    // One bit gets a load enable on the free clock rather than a clock gate of its own.
+    wire mode_write = stage_write & (stage_address == 12'h004);
+
+    always @(posedge clk) begin
+        if (rst)
+            cfg_bypass <= 1'b0;
+        else if (mode_write)
+            cfg_bypass <= stage_data[0];
+    end
+
     // Weights, one bank per plane at 0x010 + 16q + 4i + t
     wire [5:0] weight_index = stage_address[5:0] - 6'h10;
     wire weight_hit = stage_write & (stage_address >= 12'h010) & (stage_address < 12'h050);

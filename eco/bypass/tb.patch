--- a/tb/remosaic_tb.sv
+++ b/tb/remosaic_tb.sv
@@ -158,6 +158,7 @@
 
     int tracked_width = 8192;
     int tracked_height = 6144;
+    bit tracked_bypass = 1'b0;
 
     bit packet_open = 1'b0;
     bit packet_good = 1'b0;
@@ -176,6 +177,17 @@
     int record_start [RECORDS];
     bit record_whole [RECORDS];
 
+    // Bypass mode (release 1.1). The input lines of each frame are kept in a ring of their own, so that every
+    // output sample of a bypass frame can be compared with the input sample at its line and column.
+    localparam int RECORD_LINES = 8;
+    bit record_bypass [RECORDS];
+    logic [9:0] seen_sample [RECORDS][RECORD_LINES][MAX_WIDTH];
+    int seen_row [RECORDS][RECORD_LINES];
+    int seen_columns [RECORDS][RECORD_LINES];
+    bit request_bypass [REQUESTS];
+    int bypass_frames = 0;
+    int bypass_samples_checked = 0;
+
     // Status requests in the order of their causes at s_axis
     int requests_made = 0;
     int requests_answered = 0;
@@ -255,6 +267,8 @@
                  latency_checked, latency_max, latency_unbound, first_cycle_transfers);
         $display("frames: %0d started, %0d samples placed and %0d status packets matched to their cause at s_axis",
                  records_opened, frame_samples_checked, status_packets_checked);
+        $display("bypass check: %0d of %0d frames in bypass, %0d of their samples checked, BYPASS in %0d status packets",
+                 bypass_frames, records_opened, bypass_samples_checked, status_packets_checked);
         $display("s_axis_tready checked against the credits in %0d cycles and held low after a frame end in %0d",
                  credit_checks, held_checks);
         report_next_beat(END_WHOLE, "frames of whole lines", "3W + 33 after the last sample", 3);
@@ -677,6 +691,7 @@
             return;
         end
         request_kind[requests_made % REQUESTS] = kind;
+        request_bypass[requests_made % REQUESTS] = kind == REQUEST_FRAME ? record_bypass[(records_opened - 1) % RECORDS] : tracked_bypass;
         requests_made++;
     endtask
 
@@ -692,11 +707,27 @@
                 height = int'(value[13:0]);
                 tracked_height = height < 8 ? 8 : height;
             end
+            4:
+                tracked_bypass = value[0];
             default:
                 ;
         endcase
     endtask
 
+    task automatic store_sample(input logic [9:0] sample);
+        int record;
+        int slot;
+        record = (records_opened - 1) % RECORDS;
+        slot = input_row % RECORD_LINES;
+        if (input_column == 0) begin
+            seen_row[record][slot] = input_row;
+            seen_columns[record][slot] = 0;
+        end
+        seen_sample[record][slot][input_column] = sample;
+        input_column++;
+        seen_columns[record][slot] = input_column;
+    endtask
+
     task automatic end_input_frame(input bit early);
         int record;
         int lines;
@@ -740,7 +771,12 @@
         record_outputs[record] = 0;
         record_start[record] = cycle;
         record_whole[record] = 1'b1;
+        record_bypass[record] = tracked_bypass;
+        for (int slot = 0; slot < RECORD_LINES; slot++)
+            seen_row[record][slot] = -1;
         records_opened++;
+        if (tracked_bypass)
+            bypass_frames++;
         input_active = 1'b1;
         input_row = 0;
         input_column = 0;
@@ -788,7 +824,7 @@
 
         // Long lines end at sample W-1, short ones are padded with zeros
         width = record_width[(records_opened - 1) % RECORDS];
-        input_column++;
+        store_sample(data[9:0]);
         last_line_padded = 1'b0;
         if (input_column == width) begin
             input_discard = !last;
@@ -798,12 +834,14 @@
         end else if (last) begin
             record_whole[(records_opened - 1) % RECORDS] = 1'b0;
             last_line_padded = 1'b1;
-            input_column = width;
+            while (input_column < width)
+                store_sample(10'd0);
             close_input_line();
         end
     endtask
 
-    // Output side: the position and flags of every sample, and the kind of every status packet
+    // Output side: the position and flags of every sample, the kind of every status packet and its BYPASS bit,
+    // and the samples of bypass frames
     task automatic check_status_start();
         int request;
         int record;
@@ -819,6 +857,8 @@
             cause = "frame end";
         if (m_axis_tdata[1:0] != request_kind[request])
             report_error($sformatf("frame check: status beat 0 is %h, expected the answer to a %s", m_axis_tdata, cause));
+        else if (m_axis_tdata[11] !== request_bypass[request])
+            report_error($sformatf("bypass check: status beat 0 is %h, expected BYPASS %b", m_axis_tdata, request_bypass[request]));
         else
             status_packets_checked++;
         if (request_kind[request] != REQUEST_FRAME)
@@ -863,12 +903,27 @@
             return;
         end
         frame_samples_checked++;
+        if (record_bypass[record])
+            check_bypass_sample(record, row, column);
+    endtask
+
+    task automatic check_bypass_sample(input int record, input int row, input int column);
+        int slot;
+        slot = row % RECORD_LINES;
+        if (seen_row[record][slot] != row || seen_columns[record][slot] <= column)
+            report_error($sformatf("bypass check: sample (%0d, %0d) left before input sample (%0d, %0d)", row, column, row, column));
+        else if (m_axis_tdata !== {6'd0, seen_sample[record][slot][column]})
+            report_error($sformatf("bypass check: sample (%0d, %0d) is %h, input sample was %h",
+                                   row, column, m_axis_tdata, seen_sample[record][slot][column]));
+        else
+            bypass_samples_checked++;
     endtask
 
     // Packets and frames cut by reset are lost, and no status is sent for them
     task automatic reset_frame_check();
         tracked_width = 8192;
         tracked_height = 6144;
+        tracked_bypass = 1'b0;
         packet_open = 1'b0;
         input_active = 1'b0;
         input_discard = 1'b0;

--- a/tb/remosaic_tb.sv
+++ b/tb/remosaic_tb.sv
@@ -5,6 +5,7 @@
 
     localparam int DEPTH = 1 << 17;
     localparam int LATENCY_LIMIT = 32;
+    localparam int CREDITS = 28;
     localparam int ERROR_LIMIT = 5;
     localparam int POWER_UP_RESET = 4;
     localparam int NEVER = 32'h3fff_ffff;
@@ -127,6 +128,11 @@
     int outputs_skipped = 0;
     int ready_count = 0;
     int ready_low_cycle = 0;
+    // Cycles with m_axis_tready high up to and including each cycle, so that a flush sample's latency is
+    // counted, as for any other sample, in those cycles from its virtual sample's transfer cycle
+    int ready_count_at [$];
+    // Transfer cycles of the output frame's samples, from its start-of-frame sample on
+    int frame_output_cycles [$];
     int idle_output_cycles = 0;
     int stall_left = 0;
     int tail_left = -1;
@@ -141,6 +147,73 @@
     longint samples_in = 0;
     longint sample_offer_cycles = 0;
 
+    // Bypass mode (release 1.1), followed from the beats at s_axis without the model. Frame records and their
+    // input lines are kept in rings, which hold enough because the credits keep the input close to the output.
+    localparam int RECORDS = 4;
+    localparam int RECORD_LINES = 8;
+    localparam int REQUESTS = 64;
+    localparam int MAX_WIDTH = 8192;
+
+    localparam logic [1:0] REQUEST_FRAME = 2'd1;
+    localparam logic [1:0] REQUEST_PACKET = 2'd2;
+
+    int tracked_width = 8192;
+    int tracked_height = 6144;
+    bit tracked_bypass = 1'b0;
+
+    bit packet_open = 1'b0;
+    bit packet_good = 1'b0;
+    int packet_address = 0;
+    bit input_active = 1'b0;
+    bit input_discard = 1'b0;
+    int input_row = 0;
+    int input_column = 0;
+
+    int records_opened = 0;
+    int records_closed = 0;
+    bit record_bypass [RECORDS];
+    int record_width [RECORDS];
+    int record_height [RECORDS];
+    int record_lines [RECORDS];
+    int record_outputs [RECORDS];
+    logic [9:0] seen_sample [RECORDS][RECORD_LINES][MAX_WIDTH];
+    int seen_row [RECORDS][RECORD_LINES];
+    int seen_columns [RECORDS][RECORD_LINES];
+
+    // Status requests in the order of their causes at s_axis, each with the BYPASS bit that it must show
+    int requests_made = 0;
+    int requests_answered = 0;
+    logic [1:0] request_kind [REQUESTS];
+    bit request_bypass [REQUESTS];
+    int status_beat = 0;
+
+    int bypass_frames = 0;
+    int bypass_samples_checked = 0;
+    int status_bits_checked = 0;
+
+    // Credits and the held input at s_axis, from the same tracking. A frame's output samples are counted as they
+    // stood at the end of the last two cycles, since a credit freed at m_axis may reach s_axis_tready a cycle late.
+    localparam int STEADY_LATENCY = 28;
+    int record_start [RECORDS];
+    int outputs_last_cycle = 0;
+    int outputs_cycle_before = 0;
+    int held_frame = -1;
+    int held_from = 0;
+    int credit_checks = 0;
+    int held_checks = 0;
+
+    // Next beat after a frame. The flush makes its 3W + 3 shifts one a cycle while it has credits, and a source
+    // may send its next beat 3W + 32 cycles after a frame's last sample, so once a frame of whole lines ends
+    // with m_axis_tready high since it began, s_axis_tready must be high by the cycle 3W + 33 after that sample.
+    localparam int NEXT_BEAT_GAP = 32;
+    bit record_whole [RECORDS];
+    int next_frame = -1;
+    int next_last = 0;
+    int next_due = 0;
+    int next_width = 0;
+    int next_checks = 0;
+    int next_gap_max = -1;
+
     // Reporting
     task automatic report_error(input string message);
         if (finished)
@@ -161,6 +234,15 @@
                  cycle, beats_sent, beat_total, outputs_seen, expected_count - marker_total, outputs_skipped);
         $display("latency checked on %0d samples (largest %0d), unchecked on %0d, transfers in the first cycle after reset %0d",
                  latency_checked, latency_max, latency_unchecked, first_cycle_transfers);
+        $display("bypass check: %0d of %0d frames in bypass, %0d of their samples and %0d status packets checked",
+                 bypass_frames, records_opened, bypass_samples_checked, status_bits_checked);
+        $display("s_axis_tready checked against the credits in %0d cycles and held low after a frame end in %0d",
+                 credit_checks, held_checks);
+        if (next_checks > 0)
+            $display("s_axis_tready high again by 3W + %0d cycles after the last sample in %0d frame ends (latest 3W + %0d)",
+                     NEXT_BEAT_GAP + 1, next_checks, next_gap_max);
+        else
+            $display("s_axis_tready after a frame end not checked: no frame of whole lines with the link layer ready");
         $display("FIGURE cycles %0d", cycle);
         if (figures && error_count == 0) begin
             if (sample_offer_cycles == 0 || latency_checked == 0) begin
@@ -493,6 +575,7 @@
                 end else begin
                     latency = ready_count - beat_ready_count[source_beat];
                     latency_checked++;
+                    check_steady_latency(latency);
                     if (latency > latency_max)
                         latency_max = latency;
                     if (latency > LATENCY_LIMIT)
@@ -500,15 +583,21 @@
                 end
             end
             2'd1: begin
-                // Flush references count from the frame's last sample, and only hold while the link layer kept up
+                // Virtual sample j of the flush is made in cycle t_last + 1 + j at the earliest, and not before the
+                // frame's sample C places earlier has left, since at most C samples are in flight. Its latency counts
+                // the cycles with m_axis_tready high after the later of the two.
+                completing = beat_cycle[source_beat] + 1 + int'(reference[31:0]);
+                if (frame_output_cycles.size() >= CREDITS && frame_output_cycles[frame_output_cycles.size() - CREDITS] > completing)
+                    completing = frame_output_cycles[frame_output_cycles.size() - CREDITS];
                 if (beat_cycle[source_beat] < 0) begin
                     report_error($sformatf("output beat %0d left before input beat %0d that ends its frame", expected_pointer, source_beat));
-                end else if (ready_low_cycle > beat_cycle[source_beat]) begin
-                    latency_unchecked++;
+                end else if (completing >= cycle) begin
+                    report_error($sformatf("output beat %0d left in cycle %0d, not after cycle %0d of flush shift %0d",
+                                           expected_pointer, cycle, completing, reference[31:0]));
                 end else begin
-                    completing = beat_cycle[source_beat] + 1 + int'(reference[31:0]);
-                    latency = cycle - completing;
+                    latency = ready_count - ready_count_at[completing];
                     latency_checked++;
+                    check_steady_latency(latency);
                     if (latency > latency_max)
                         latency_max = latency;
                     if (latency > LATENCY_LIMIT)
@@ -519,6 +608,11 @@
             default:
                 ;
         endcase
+        if (m_axis_tuser[1] == 1'b0) begin
+            if (m_axis_tuser[0] == 1'b1)
+                frame_output_cycles.delete();
+            frame_output_cycles.push_back(cycle);
+        end
         expected_pointer++;
     endtask
 
@@ -534,6 +628,323 @@
             report_error("reset applied, but exp.hex has no marker left");
     endtask
 
+    // Input side of the bypass check, as the interface specification describes the stream
+    task automatic request_status(input logic [1:0] kind, input bit bypass);
+        if (requests_made - requests_answered >= REQUESTS) begin
+            report_error("bypass check: more status requests outstanding than the bench keeps");
+            return;
+        end
+        request_kind[requests_made % REQUESTS] = kind;
+        request_bypass[requests_made % REQUESTS] = bypass;
+        requests_made++;
+    endtask
+
+    task automatic write_register(input int address, input logic [15:0] value);
+        int width;
+        int height;
+        case (address)
+            0: begin
+                width = int'(value[13:0]) & ~3;
+                tracked_width = width < 96 ? 96 : width > MAX_WIDTH ? MAX_WIDTH : width;
+            end
+            1: begin
+                height = int'(value[13:0]);
+                tracked_height = height < 8 ? 8 : height;
+            end
+            4:
+                tracked_bypass = value[0];
+            default:
+                ;
+        endcase
+    endtask
+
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
+    task automatic end_input_frame(input bit early);
+        int record;
+        int lines;
+        record = (records_opened - 1) % RECORDS;
+        if (!early)
+            lines = record_height[record];
+        else if (input_column > 0)
+            lines = input_row - 2;
+        else
+            lines = input_row - 3;
+        record_lines[record] = lines < 0 ? 0 : lines;
+        input_active = 1'b0;
+        held_frame = records_opened - 1;
+        held_from = cycle + 2;
+        next_frame = -1;
+        if (!early && record_whole[record]) begin
+            next_frame = records_opened - 1;
+            next_last = cycle;
+            next_width = record_width[record];
+            next_due = cycle + 3 * next_width + NEXT_BEAT_GAP + 1;
+        end
+        request_status(REQUEST_FRAME, record_bypass[record]);
+    endtask
+
+    task automatic close_input_line();
+        input_row++;
+        input_column = 0;
+        if (input_row == record_height[(records_opened - 1) % RECORDS])
+            end_input_frame(1'b0);
+    endtask
+
+    task automatic start_input_frame();
+        int record;
+        if (records_opened - records_closed >= RECORDS) begin
+            report_error("bypass check: more frames outstanding than the bench keeps");
+            return;
+        end
+        record = records_opened % RECORDS;
+        record_bypass[record] = tracked_bypass;
+        record_width[record] = tracked_width;
+        record_height[record] = tracked_height;
+        record_lines[record] = -1;
+        record_outputs[record] = 0;
+        record_start[record] = cycle;
+        record_whole[record] = 1'b1;
+        for (int slot = 0; slot < RECORD_LINES; slot++)
+            seen_row[record][slot] = -1;
+        records_opened++;
+        if (tracked_bypass)
+            bypass_frames++;
+        input_active = 1'b1;
+        input_row = 0;
+        input_column = 0;
+    endtask
+
+    task automatic track_input_beat(input logic [15:0] data, input logic [1:0] user, input logic last);
+        int width;
+
+        // Configuration beats, whatever tuser[0] holds
+        if (user[1]) begin
+            if (!packet_open) begin
+                input_discard = 1'b0;
+                if (input_active)
+                    end_input_frame(1'b1);
+                packet_open = 1'b1;
+                packet_good = data[15:12] == 4'hc;
+                packet_address = int'(data[11:0]);
+            end else if (packet_good) begin
+                write_register(packet_address, data);
+                packet_address++;
+            end
+            if (last) begin
+                packet_open = 1'b0;
+                request_status(REQUEST_PACKET, tracked_bypass);
+            end
+            return;
+        end
+
+        // A sample beat closes an open packet and is then handled itself
+        if (packet_open) begin
+            packet_open = 1'b0;
+            request_status(REQUEST_PACKET, tracked_bypass);
+        end
+        if (user[0]) begin
+            input_discard = 1'b0;
+            if (input_active)
+                end_input_frame(1'b1);
+            start_input_frame();
+        end else if (input_discard) begin
+            input_discard = !last;
+            return;
+        end
+        if (!input_active)
+            return;
+
+        // Long lines end at sample W-1, short ones are padded with zeros
+        width = record_width[(records_opened - 1) % RECORDS];
+        store_sample(data[9:0]);
+        if (input_column == width) begin
+            input_discard = !last;
+            if (!last)
+                record_whole[(records_opened - 1) % RECORDS] = 1'b0;
+            close_input_line();
+        end else if (last) begin
+            record_whole[(records_opened - 1) % RECORDS] = 1'b0;
+            while (input_column < width)
+                store_sample(10'd0);
+            close_input_line();
+        end
+    endtask
+
+    // Output side of the bypass check: positions and flags in every frame, samples in bypass frames, and the
+    // kind and BYPASS bit of every status packet
+    task automatic check_status_start();
+        int request;
+        int record;
+        if (requests_answered == requests_made) begin
+            report_error($sformatf("bypass check: status packet %h with no request seen at s_axis", m_axis_tdata));
+            return;
+        end
+        request = requests_answered % REQUESTS;
+        requests_answered++;
+        if (m_axis_tdata[1:0] != request_kind[request])
+            report_error($sformatf("bypass check: status beat 0 is %h, expected the answer to a %s", m_axis_tdata,
+                                   request_kind[request] == REQUEST_FRAME ? "frame end" : "configuration packet"));
+        else if (m_axis_tdata[11] !== request_bypass[request])
+            report_error($sformatf("bypass check: status beat 0 is %h, expected BYPASS %b", m_axis_tdata, request_bypass[request]));
+        else
+            status_bits_checked++;
+        if (request_kind[request] != REQUEST_FRAME)
+            return;
+
+        record = records_closed % RECORDS;
+        records_closed++;
+        if (record_outputs[record] != record_lines[record] * record_width[record])
+            report_error($sformatf("bypass check: frame status after %0d samples, expected %0d lines of %0d",
+                                   record_outputs[record], record_lines[record], record_width[record]));
+    endtask
+
+    task automatic check_bypass_output();
+        int record;
+        int row;
+        int column;
+        int slot;
+
+        if (m_axis_tuser[1]) begin
+            if (status_beat == 0)
+                check_status_start();
+            status_beat = m_axis_tlast ? 0 : status_beat + 1;
+            return;
+        end
+        if (records_closed == records_opened) begin
+            report_error("bypass check: output sample outside every frame seen at s_axis");
+            return;
+        end
+
+        record = records_closed % RECORDS;
+        row = record_outputs[record] / record_width[record];
+        column = record_outputs[record] % record_width[record];
+        record_outputs[record]++;
+        if (m_axis_tuser[0] !== (row == 0 && column == 0) || m_axis_tlast !== (column == record_width[record] - 1)) begin
+            report_error($sformatf("bypass check: sample (%0d, %0d) of a frame %0d wide has tuser %b tlast %b",
+                                   row, column, record_width[record], m_axis_tuser, m_axis_tlast));
+            return;
+        end
+        if (!record_bypass[record])
+            return;
+
+        slot = row % RECORD_LINES;
+        if (seen_row[record][slot] != row || seen_columns[record][slot] <= column)
+            report_error($sformatf("bypass check: sample (%0d, %0d) left before input sample (%0d, %0d)", row, column, row, column));
+        else if (m_axis_tdata !== {6'd0, seen_sample[record][slot][column]})
+            report_error($sformatf("bypass check: sample (%0d, %0d) is %h, input sample was %h",
+                                   row, column, m_axis_tdata, seen_sample[record][slot][column]));
+        else
+            bypass_samples_checked++;
+    endtask
+
+    // Packets and frames cut by reset are lost, and no status is sent for them
+    task automatic reset_bypass_check();
+        tracked_width = 8192;
+        tracked_height = 6144;
+        tracked_bypass = 1'b0;
+        packet_open = 1'b0;
+        input_active = 1'b0;
+        input_discard = 1'b0;
+        records_closed = records_opened;
+        requests_answered = requests_made;
+        status_beat = 0;
+        held_frame = -1;
+        next_frame = -1;
+        outputs_last_cycle = 0;
+        outputs_cycle_before = 0;
+    endtask
+
+    // Output samples of the frame that s_axis is in, 0 while m_axis is still on an earlier frame
+    function automatic int input_frame_outputs();
+        if (records_opened == 0 || records_closed != records_opened - 1)
+            return 0;
+        return record_outputs[records_closed % RECORDS];
+    endfunction
+
+    // A sample of line 3 or later from column 5 on carries its own centre, and so do the samples before it in
+    // its line, so every earlier centre of the frame is in flight or has left. s_axis_tready is then high only
+    // while fewer than C are in flight, and high again at most a cycle after an output sample frees a credit.
+    task automatic check_credits();
+        int centre;
+        int in_flight;
+        if (s_axis_tvalid !== 1'b1 || s_axis_tuser !== 2'b00 || !input_active || input_discard || packet_open)
+            return;
+        if (input_row < 3 || input_column < 5 || reset_delay > 0 || reset_left > 0 || marker_pending || cycle <= reset_rise + 6)
+            return;
+        centre = (input_row - 3) * record_width[(records_opened - 1) % RECORDS] + input_column - 3;
+        in_flight = centre - outputs_last_cycle;
+        if (s_axis_tready === 1'b1 && in_flight >= CREDITS)
+            report_error($sformatf("s_axis_tready high with %0d samples in flight, at input sample (%0d, %0d)",
+                                   in_flight, input_row, input_column));
+        in_flight = centre - outputs_cycle_before;
+        if (s_axis_tready !== 1'b1 && in_flight < CREDITS)
+            report_error($sformatf("s_axis_tready low with %0d samples in flight, at input sample (%0d, %0d)",
+                                   in_flight, input_row, input_column));
+        credit_checks++;
+    endtask
+
+    // From the second cycle after a frame's last beat, or the beat that ends it early, s_axis_tready stays low
+    // through the padding, drain and flush until the frame's last output sample has left
+    task automatic check_held_input();
+        int record;
+        if (held_frame < 0 || cycle < held_from)
+            return;
+        record = held_frame % RECORDS;
+        if (record_lines[record] == 0 || records_closed > held_frame
+                || (records_closed == held_frame && record_outputs[record] >= record_lines[record] * record_width[record])) begin
+            held_frame = -1;
+            return;
+        end
+        if (reset_delay > 0 || reset_left > 0 || marker_pending)
+            return;
+        if (s_axis_tready !== 1'b0)
+            report_error($sformatf("s_axis_tready high after the end of a frame, %0d of its %0d output samples sent",
+                                   record_outputs[record], record_lines[record] * record_width[record]));
+        held_checks++;
+    endtask
+
+    task automatic check_next_beat();
+        if (next_frame < 0)
+            return;
+        if (reset_delay > 0 || reset_left > 0 || marker_pending || ready_low_cycle >= record_start[next_frame % RECORDS]) begin
+            next_frame = -1;
+            return;
+        end
+        if (cycle > next_last + 1 && s_axis_tready === 1'b1) begin
+            if (cycle - next_last - 3 * next_width > next_gap_max)
+                next_gap_max = cycle - next_last - 3 * next_width;
+            next_checks++;
+            next_frame = -1;
+        end else if (cycle >= next_due) begin
+            report_error($sformatf("s_axis_tready still low 3W + %0d cycles after the last sample of a frame %0d wide",
+                                   cycle - next_last - 3 * next_width, next_width));
+            next_frame = -1;
+        end
+    endtask
+
+    // With m_axis_tready high since the frame began, the output FIFO stays empty, so a sample leaves D = 25
+    // cycles after its completing sample, or 28 after it at the end of a line
+    task automatic check_steady_latency(input int latency);
+        if (records_closed >= records_opened || ready_low_cycle >= record_start[records_closed % RECORDS])
+            return;
+        if (latency > STEADY_LATENCY)
+            report_error($sformatf("output beat %0d: latency %0d with the link layer ready since its frame began",
+                                   expected_pointer, latency));
+    endtask
+
     // Scan and clock select, before the power-up reset of the run
     task automatic scan_pattern(input logic [15:0] pattern);
         int pulses;
@@ -627,6 +1038,9 @@
                 ready_count++;
             else
                 ready_low_cycle = cycle;
+            while (ready_count_at.size() < cycle)
+                ready_count_at.push_back(0);
+            ready_count_at.push_back(ready_count);
 
             // Throughput over the frames' sample beats
             if (s_axis_tvalid && !s_axis_tuser[1] && cycle > reset_rise + 5) begin
@@ -637,8 +1051,17 @@
 
             check_reset_window();
             check_output_protocol();
-            if (m_transfer)
+            check_credits();
+            check_held_input();
+            check_next_beat();
+            if (s_transfer)
+                track_input_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast);
+            if (m_transfer) begin
                 check_output_beat();
+                check_bypass_output();
+            end
+            outputs_cycle_before = outputs_last_cycle;
+            outputs_last_cycle = input_frame_outputs();
             if (m_transfer || !source_done)
                 idle_output_cycles = 0;
             else if (m_axis_tready === 1'b1)
@@ -646,6 +1069,7 @@
             if (marker_pending && cycle >= reset_fall + 3) begin
                 marker_pending = 1'b0;
                 skip_to_marker();
+                reset_bypass_check();
             end
 
             drive_source(s_transfer);

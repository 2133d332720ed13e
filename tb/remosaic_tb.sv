// Self-checking top-level testbench of the remosaic engine
`timescale 1ns / 1ps

module remosaic_tb;

    localparam int DEPTH = 1 << 17;
    localparam int LATENCY_LIMIT = 32;
    localparam int CREDITS = 28;
    localparam int ERROR_LIMIT = 5;
    localparam int POWER_UP_RESET = 4;
    localparam int NEVER = 32'h3fff_ffff;
    localparam int SCAN_FLUSH_LIMIT = 4096;

    localparam logic [3:0] WORD_BEAT = 4'h0;
    localparam logic [3:0] WORD_IDLE = 4'h1;
    localparam logic [3:0] WORD_RESET = 4'h2;
    localparam logic [3:0] WORD_END = 4'hf;

    // Fill values that no case file holds, so that a short or missing file shows
    localparam logic [31:0] UNLOADED = 32'he000_0000;
    localparam logic [63:0] UNLOADED_LATENCY = 64'hffff_ffff_ffff_ffff;

    // Clock
    real period_ns;
    logic core_clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.714;
        forever begin
            #(period_ns / 2.0);
            core_clk = ~core_clk;
        end
    end

    // Ports
    logic        core_rst_n = 1'b0;
    logic [15:0] s_axis_tdata = '0;
    logic [1:0]  s_axis_tuser = '0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    wire  [15:0] m_axis_tdata;
    wire  [1:0]  m_axis_tuser;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    logic        m_axis_tready = 1'b0;
    logic        scan_clk = 1'b0;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    remosaic dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

    // Case files
    logic [31:0] input_words [DEPTH];
    logic [31:0] expected_words [DEPTH];
    logic [63:0] latency_words [DEPTH];
    int input_count;
    int expected_count;
    int beat_total;
    int reset_total;
    int marker_total;
    longint idle_total;

    // Transfer cycle of each input beat, and the m_axis_tready count at that cycle
    int beat_cycle [DEPTH];
    int beat_ready_count [DEPTH];

    // Options
    string test_name;
    string case_folder;
    int gap_percent = 0;
    int stall_percent = 0;
    int stall_after = NEVER;
    int stall_cycles = 0;
    int stall_every = 0;
    int reset_stall = 0;
    int drain_cycles = 4000;
    longint watchdog_cycles = 0;
    int seed = 1;
    bit figures = 1'b0;
    logic [31:0] random_state;

    // Run state
    int cycle = 0;
    int error_count = 0;
    string first_error = "";
    bit loaded = 1'b0;
    bit prologue_done = 1'b0;
    bit finished = 1'b0;

    int input_pointer = 0;
    int beat_index = 0;
    int beats_sent = 0;
    int idle_left = 0;
    int reset_left = POWER_UP_RESET;
    int reset_fall = 0;
    int reset_rise = NEVER;
    int reset_length = 0;
    int reset_delay = 0;
    bit marker_pending = 1'b0;
    bit first_after_reset = 1'b1;
    bit offering = 1'b0;
    bit source_done = 1'b0;

    int expected_pointer = 0;
    int outputs_seen = 0;
    int outputs_skipped = 0;
    int ready_count = 0;
    int ready_low_cycle = 0;
    // Cycles with m_axis_tready high up to and including each cycle, so that a flush sample's latency is
    // counted, as for any other sample, in those cycles from its virtual sample's transfer cycle
    int ready_count_at [$];
    // Transfer cycles of the output frame's samples, from its start-of-frame sample on
    int frame_output_cycles [$];
    int idle_output_cycles = 0;
    int stall_left = 0;
    int tail_left = -1;

    bit   held_valid = 1'b0;
    logic [18:0] held_beat;

    int latency_checked = 0;
    int latency_unbound = 0;
    int latency_max = 0;
    int first_cycle_transfers = 0;
    longint samples_in = 0;
    longint sample_offer_cycles = 0;

    // Frames and packets, followed from the beats at s_axis without the model. Frame records are kept in a
    // ring, which holds enough because the credits keep the input close to the output.
    localparam int RECORDS = 4;
    localparam int REQUESTS = 64;
    localparam int MAX_WIDTH = 8192;

    localparam logic [1:0] REQUEST_FRAME = 2'd1;
    localparam logic [1:0] REQUEST_PACKET = 2'd2;

    int tracked_width = 8192;
    int tracked_height = 6144;

    bit packet_open = 1'b0;
    bit packet_good = 1'b0;
    int packet_address = 0;
    bit input_active = 1'b0;
    bit input_discard = 1'b0;
    int input_row = 0;
    int input_column = 0;

    int records_opened = 0;
    int records_closed = 0;
    int record_width [RECORDS];
    int record_height [RECORDS];
    int record_lines [RECORDS];
    int record_outputs [RECORDS];
    int record_start [RECORDS];
    bit record_whole [RECORDS];

    // Status requests in the order of their causes at s_axis
    int requests_made = 0;
    int requests_answered = 0;
    logic [1:0] request_kind [REQUESTS];
    int status_beat = 0;
    int frame_samples_checked = 0;
    int status_packets_checked = 0;

    // Credits and the held input at s_axis. A frame's output samples and the status beats sent are counted as
    // they stood at the end of the last two cycles, because a credit freed at m_axis reaches s_axis_tready in the
    // second cycle after.
    localparam int STEADY_LATENCY = 28;
    localparam int STATUS_BEATS = 9;
    int outputs_last_cycle = 0;
    int outputs_cycle_before = 0;
    int status_charged = 0;
    int status_sent = 0;
    int status_sent_last_cycle = 0;
    int status_sent_cycle_before = 0;
    int status_due [$];
    int held_frame = -1;
    int held_from = 0;
    int credit_checks = 0;
    int status_checks = 0;
    int status_most = 0;
    int held_checks = 0;

    // Next beat after a frame end, by the kind of frame
    localparam int NEXT_BEAT_GAP = 32;
    localparam int END_WHOLE = 0;
    localparam int END_REPAIRED = 1;
    localparam int END_PADDED = 2;
    localparam int END_STALLED = 3;
    bit last_line_padded = 1'b0;
    int next_frame = -1;
    int next_kind = 0;
    int next_last = 0;
    int next_due = 0;
    int next_width = 0;
    int frame_ends [4] = '{0, 0, 0, 0};
    int next_latest [4] = '{-NEVER, -NEVER, -NEVER, -NEVER};
    int stalled_after_output = -1;

    // Reporting
    task automatic report_error(input string message);
        if (finished)
            return;
        error_count++;
        if (error_count == 1)
            first_error = message;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (error_count >= ERROR_LIMIT)
            end_run();
    endtask

    task automatic report_next_beat(input int kind, input string frames, input string bound, input int lines);
        if (frame_ends[kind] == 0)
            $display("next beat after %s: none judged", frames);
        else
            $display("next beat after %s: %0d judged, bound %s, latest %0dW %s %0d", frames, frame_ends[kind], bound,
                     lines, next_latest[kind] < 0 ? "-" : "+", next_latest[kind] < 0 ? -next_latest[kind] : next_latest[kind]);
    endtask

    task automatic end_run();
        if (finished)
            return;
        if (next_frame >= 0 && next_kind != END_STALLED) begin
            next_frame = -1;
            report_error("the run ended before s_axis_tready rose after the last frame end");
            if (finished)
                return;
        end
        finished = 1'b1;
        $display("cycles %0d, input beats %0d of %0d, output beats %0d of %0d (%0d skipped at resets)",
                 cycle, beats_sent, beat_total, outputs_seen, expected_count - marker_total, outputs_skipped);
        $display("latency checked on %0d samples (largest %0d), %0d samples completed by a pad sample not bound, transfers in the first cycle after reset %0d",
                 latency_checked, latency_max, latency_unbound, first_cycle_transfers);
        $display("frames: %0d started, %0d samples placed and %0d status packets matched to their cause at s_axis",
                 records_opened, frame_samples_checked, status_packets_checked);
        $display("s_axis_tready checked against the credits in %0d cycles and held low after a frame end in %0d",
                 credit_checks, held_checks);
        report_next_beat(END_WHOLE, "frames of whole lines", "3W + 33 after the last sample", 3);
        report_next_beat(END_REPAIRED, "frames with a repaired line ending at sample W-1", "3W + 33 after the last sample", 3);
        report_next_beat(END_PADDED, "frames ending in a padded line or early", "4W + 33 after the ending beat", 4);
        $display("next beat not judged after %0d frame ends with a link stall, for which the specification gives no bound", frame_ends[END_STALLED]);
        if (stalled_after_output >= 0)
            $display("after those frames s_axis_tready rose at most %0d cycles after the frame's last output sample", stalled_after_output);
        $display("status beats in flight in %0d of the credit checks, at most %0d", status_checks, status_most);
        $display("FIGURE cycles %0d", cycle);
        if (figures && error_count == 0) begin
            if (sample_offer_cycles == 0 || latency_checked == 0) begin
                error_count++;
                first_error = "no sample was offered or checked for latency, so the figures can't be taken";
            end else begin
                $display("%0d samples taken in %0d cycles with a sample offered", samples_in, sample_offer_cycles);
                $display("FIGURE samples_per_kcycle %0d", (1000 * samples_in + sample_offer_cycles / 2) / sample_offer_cycles);
                $display("FIGURE latency_cycles %0d", latency_max);
                if (samples_in < sample_offer_cycles) begin
                    error_count++;
                    first_error = $sformatf("samples_per_kcycle below 1000: %0d of %0d offered samples taken at once",
                                            samples_in, sample_offer_cycles);
                end
            end
        end
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
        $finish;
    endtask

    function automatic int next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return int'(random_state % 100);
    endfunction

    // Plusargs and case files
    function automatic string load_case();
        int handle;
        int resets_seen;
        bit ended;
        string name;

        if (!$value$plusargs("test=%s", test_name))
            return "no +test=NAME given";
        void'($value$plusargs("gap=%d", gap_percent));
        void'($value$plusargs("stall=%d", stall_percent));
        void'($value$plusargs("stall_after=%d", stall_after));
        void'($value$plusargs("stall_cycles=%d", stall_cycles));
        void'($value$plusargs("stall_every=%d", stall_every));
        void'($value$plusargs("reset_stall=%d", reset_stall));
        void'($value$plusargs("drain=%d", drain_cycles));
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        void'($value$plusargs("seed=%d", seed));
        figures = $test$plusargs("figures");
        if (gap_percent < 0 || gap_percent > 90 || stall_percent < 0 || stall_percent > 90)
            return "+gap and +stall take 0 to 90 percent";
        if (reset_stall < 0)
            return "+reset_stall takes a count of cycles";
        random_state = 32'h9e37_79b9 ^ seed;
        if (random_state == 0)
            random_state = 32'h1;

        if (!$value$plusargs("cases=%s", case_folder))
            case_folder = "tests/cases";
        case_folder = {case_folder, "/", test_name};
        foreach (input_words[i])
            input_words[i] = UNLOADED;
        foreach (expected_words[i])
            expected_words[i] = UNLOADED;
        foreach (latency_words[i])
            latency_words[i] = UNLOADED_LATENCY;
        foreach (beat_cycle[i]) begin
            beat_cycle[i] = -1;
            beat_ready_count[i] = 0;
        end

        name = {case_folder, "/in.hex"};
        handle = $fopen(name, "r");
        if (handle == 0)
            return {"can't open ", name};
        $fclose(handle);
        $readmemh(name, input_words);
        name = {case_folder, "/exp.hex"};
        handle = $fopen(name, "r");
        if (handle == 0)
            return {"can't open ", name};
        $fclose(handle);
        $readmemh(name, expected_words);
        name = {case_folder, "/lat.hex"};
        handle = $fopen(name, "r");
        if (handle == 0)
            return {"can't open ", name};
        $fclose(handle);
        $readmemh(name, latency_words);

        // Stimulus
        ended = 1'b0;
        beat_total = 0;
        reset_total = 0;
        idle_total = 0;
        for (int i = 0; i < DEPTH && !ended; i++) begin
            case (input_words[i][31:28])
                WORD_BEAT: beat_total++;
                WORD_IDLE: idle_total += input_words[i][23:0];
                WORD_RESET: begin
                    if (input_words[i][23:0] < POWER_UP_RESET)
                        return $sformatf("in.hex word %0d asks for a reset shorter than %0d cycles", i, POWER_UP_RESET);
                    reset_total++;
                    idle_total += input_words[i][23:0];
                end
                WORD_END: begin
                    ended = 1'b1;
                    input_count = i + 1;
                end
                default:
                    return $sformatf("in.hex word %0d is %h, not a beat, idle, reset or end", i, input_words[i]);
            endcase
        end
        if (!ended)
            return "in.hex has no end word";
        if (beat_total == 0)
            return "in.hex holds no beat";

        // Expected beats and their latency references
        expected_count = 0;
        while (expected_count < DEPTH && expected_words[expected_count] !== UNLOADED)
            expected_count++;
        if (expected_count == 0)
            return "exp.hex holds no beat";
        if (expected_count == DEPTH)
            return "exp.hex is larger than the bench's arrays";
        marker_total = 0;
        for (int i = 0; i < DEPTH; i++) begin
            logic is_marker;
            if (i >= expected_count) begin
                if (expected_words[i] !== UNLOADED)
                    return $sformatf("exp.hex has a hole before word %0d", i);
                if (latency_words[i] !== UNLOADED_LATENCY)
                    return $sformatf("lat.hex has more words than exp.hex (%0d)", expected_count);
                continue;
            end
            if (latency_words[i] === UNLOADED_LATENCY)
                return $sformatf("lat.hex has fewer words than exp.hex (%0d)", expected_count);
            is_marker = expected_words[i][31:28] == WORD_RESET;
            if (!is_marker && expected_words[i][31:19] != 0)
                return $sformatf("exp.hex word %0d is %h", i, expected_words[i]);
            if (is_marker != (latency_words[i][63:62] == 2'd3))
                return $sformatf("exp.hex and lat.hex disagree on a reset marker at word %0d", i);
            if (latency_words[i][63:62] <= 2'd1 && latency_words[i][61:32] >= beat_total)
                return $sformatf("lat.hex word %0d names input beat %0d of %0d", i, latency_words[i][61:32], beat_total);
            if (is_marker)
                marker_total++;
        end
        if (marker_total != reset_total)
            return $sformatf("in.hex has %0d resets and exp.hex %0d markers", reset_total, marker_total);

        if (watchdog_cycles == 0)
            watchdog_cycles = 3 * (longint'(beat_total) + idle_total + expected_count) * 100 / (100 - gap_percent)
                              * 100 / (100 - stall_percent) + 50000;
        return "";
    endfunction

    initial begin
        string problem;
        problem = load_case();
        if (problem != "") begin
            $display("BENCH FAIL %s", problem);
            $finish;
        end else begin
            $display("test %s: %0d input beats, %0d idle and reset cycles, %0d expected beats, %0d resets",
                     test_name, beat_total, idle_total, expected_count - marker_total, reset_total);
            loaded = 1'b1;
        end
    end

    // Source
    task automatic start_reset();
        core_rst_n <= 1'b0;
        reset_left = reset_length;
        reset_fall = cycle;
        reset_rise = NEVER;
        marker_pending = 1'b1;
    endtask

    task automatic drive_source(input bit transfer);
        if (transfer) begin
            beat_cycle[beat_index] = cycle;
            beat_ready_count[beat_index] = ready_count;
            beat_index++;
            beats_sent++;
            offering = 1'b0;
            if (cycle == reset_rise + 6)
                first_cycle_transfers++;
        end

        if (reset_delay > 0) begin
            reset_delay--;
            if (reset_delay == 0)
                start_reset();
        end else if (reset_left > 0) begin
            reset_left--;
            if (reset_left == 0) begin
                core_rst_n <= 1'b1;
                reset_rise = cycle;
                first_after_reset = 1'b1;
            end
        end else if (idle_left > 0) begin
            idle_left--;
        end

        while (!offering && !source_done && reset_delay == 0 && reset_left == 0 && idle_left == 0) begin
            logic [31:0] word;
            word = input_words[input_pointer];
            case (word[31:28])
                WORD_IDLE: begin
                    idle_left = word[23:0];
                    input_pointer++;
                end
                WORD_RESET: begin
                    reset_length = word[23:0];
                    input_pointer++;
                    if (reset_stall > 0)
                        reset_delay = reset_stall;
                    else
                        start_reset();
                end
                WORD_END:
                    source_done = 1'b1;
                default: begin
                    if (!first_after_reset && gap_percent > 0 && next_random() < gap_percent) begin
                        idle_left = 1;
                    end else begin
                        offering = 1'b1;
                        first_after_reset = 1'b0;
                        input_pointer++;
                        s_axis_tdata <= word[15:0];
                        s_axis_tlast <= word[16];
                        s_axis_tuser <= word[18:17];
                    end
                end
            endcase
        end
        s_axis_tvalid <= offering;
    endtask

    // Sink
    task automatic drive_sink();
        bit ready;
        ready = 1'b1;
        if (stall_percent > 0 && next_random() < stall_percent)
            ready = 1'b0;
        if (stall_left > 0) begin
            stall_left--;
            ready = 1'b0;
        end else if (stall_cycles > 0 && outputs_seen >= stall_after) begin
            stall_left = stall_cycles - 1;
            ready = 1'b0;
            stall_after = stall_every > 0 ? stall_after + stall_every : NEVER;
        end
        if (reset_stall > 0 && (reset_delay > 0 || reset_left > 0 || cycle <= reset_rise + 5))
            ready = 1'b0;
        if (tail_left >= 0)
            ready = 1'b1;
        // No output is judged before the power-up reset has acted
        if (cycle <= POWER_UP_RESET + 5)
            ready = 1'b0;
        m_axis_tready <= ready;
    endtask

    // Reset window: ready and valid low from 3 cycles after the fall to 5 cycles after the rise
    task automatic check_reset_window();
        if (cycle >= reset_fall + 4 && cycle <= reset_rise + 5) begin
            if (s_axis_tready !== 1'b0)
                report_error($sformatf("s_axis_tready is %b %0d cycles after the reset pin fell", s_axis_tready, cycle - reset_fall));
            if (m_axis_tvalid !== 1'b0)
                report_error($sformatf("m_axis_tvalid is %b %0d cycles after the reset pin fell", m_axis_tvalid, cycle - reset_fall));
        end else if (cycle >= reset_fall + 4) begin
            if ($isunknown({s_axis_tready, m_axis_tvalid}))
                report_error($sformatf("s_axis_tready %b, m_axis_tvalid %b after reset", s_axis_tready, m_axis_tvalid));
        end
        if (cycle == reset_rise + 6 && s_axis_tready !== 1'b1)
            report_error("s_axis_tready not high in the first cycle after reset release");
    endtask

    // AXI4-Stream rules at m_axis: a beat offered and not taken stays as it is
    task automatic check_output_protocol();
        bit exempt;
        exempt = cycle >= reset_fall + 2 && cycle <= reset_rise + 6;
        if (held_valid && !exempt) begin
            if (m_axis_tvalid !== 1'b1)
                report_error("m_axis_tvalid fell before its beat was taken");
            else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_beat)
                report_error($sformatf("m_axis beat changed while held: was %h, now %h",
                                       held_beat, {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
        end
        held_valid = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
        held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    endtask

    // Line and column of the output sample at m_axis, as the frame tracking places it
    function automatic string output_place();
        int record;
        if (m_axis_tuser[1] !== 1'b0 || records_closed == records_opened)
            return "";
        record = records_closed % RECORDS;
        return $sformatf(", sample (%0d, %0d)", record_outputs[record] / record_width[record],
                         record_outputs[record] % record_width[record]);
    endfunction

    // Output beats against exp.hex, and latency against lat.hex. m_axis_tdata is judged on transfers only,
    // because with m_axis_tvalid low it shows the unreset result register, which the interface leaves open.
    task automatic check_output_beat();
        logic [31:0] expected;
        logic [63:0] reference;
        logic [18:0] actual;
        int source_beat;
        int latency;
        int completing;

        actual = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
        outputs_seen++;
        if (expected_pointer >= expected_count) begin
            report_error($sformatf("output beat %0d (%h) is beyond the %0d expected", expected_pointer, actual, expected_count));
            return;
        end
        expected = expected_words[expected_pointer];
        reference = latency_words[expected_pointer];
        if (expected[31:28] == WORD_RESET) begin
            report_error($sformatf("output beat %0d (%h) came where a reset was expected", expected_pointer, actual));
            return;
        end
        if (actual !== expected[18:0]) begin
            report_error($sformatf("output beat %0d: expected tdata %h tuser %b tlast %b, got tdata %h tuser %b tlast %b",
                                   expected_pointer, expected[15:0], expected[18:17], expected[16],
                                   m_axis_tdata, m_axis_tuser, m_axis_tlast));
        end else if (m_axis_tuser[1] == 1'b0 && m_axis_tdata[15:10] != 6'd0) begin
            report_error($sformatf("output beat %0d: sample with tdata %h has bits 15:10 set", expected_pointer, m_axis_tdata));
        end

        source_beat = int'(reference[61:32]);
        case (reference[63:62])
            2'd0: begin
                if (beat_cycle[source_beat] < 0) begin
                    report_error($sformatf("output beat %0d left before input beat %0d that completes it", expected_pointer, source_beat));
                end else begin
                    latency = ready_count - beat_ready_count[source_beat];
                    latency_checked++;
                    check_steady_latency(latency);
                    if (latency > latency_max)
                        latency_max = latency;
                    if (latency > LATENCY_LIMIT)
                        report_error($sformatf("output beat %0d%s: latency %0d after input beat %0d",
                                               expected_pointer, output_place(), latency, source_beat));
                end
            end
            2'd1: begin
                // Virtual sample j of the flush is made in cycle t_last + 1 + j at the earliest, and not before the
                // frame's sample C places earlier has left, since at most C samples are in flight. Its latency counts
                // the cycles with m_axis_tready high after the later of the two.
                completing = beat_cycle[source_beat] + 1 + int'(reference[31:0]);
                if (frame_output_cycles.size() >= CREDITS && frame_output_cycles[frame_output_cycles.size() - CREDITS] > completing)
                    completing = frame_output_cycles[frame_output_cycles.size() - CREDITS];
                if (beat_cycle[source_beat] < 0) begin
                    report_error($sformatf("output beat %0d left before input beat %0d that ends its frame", expected_pointer, source_beat));
                end else if (completing >= cycle) begin
                    report_error($sformatf("output beat %0d left in cycle %0d, not after cycle %0d of flush shift %0d",
                                           expected_pointer, cycle, completing, reference[31:0]));
                end else begin
                    latency = ready_count - ready_count_at[completing];
                    latency_checked++;
                    check_steady_latency(latency);
                    if (latency > latency_max)
                        latency_max = latency;
                    if (latency > LATENCY_LIMIT)
                        report_error($sformatf("output beat %0d%s: latency %0d after flush shift %0d of the frame ending at input beat %0d",
                                               expected_pointer, output_place(), latency, reference[31:0], source_beat));
                end
            end
            2'd2: begin
                if (m_axis_tuser[1] == 1'b0)
                    latency_unbound++;
            end
            default:
                ;
        endcase
        if (m_axis_tuser[1] == 1'b0) begin
            if (m_axis_tuser[0] == 1'b1)
                frame_output_cycles.delete();
            frame_output_cycles.push_back(cycle);
        end
        expected_pointer++;
    endtask

    // Beats that the reset cut off are skipped up to the reset marker
    task automatic skip_to_marker();
        while (expected_pointer < expected_count && expected_words[expected_pointer][31:28] != WORD_RESET) begin
            expected_pointer++;
            outputs_skipped++;
        end
        if (expected_pointer < expected_count)
            expected_pointer++;
        else
            report_error("reset applied, but exp.hex has no marker left");
    endtask

    // Input side of the frame tracking, as the interface specification describes the stream
    task automatic request_status(input logic [1:0] kind);
        // The engine requests a packet's status once it handles the packet, which can be well after the packet's
        // end here if the header waits behind an earlier status packet. We count the beats from the end here. The
        // frame behind waits in the input stage until the packet is answered, so no credit check runs before the
        // request, and the early count can only excuse a low s_axis_tready, never fault a high one.
        if (kind == REQUEST_PACKET)
            status_charged += STATUS_BEATS;
        if (requests_made - requests_answered >= REQUESTS) begin
            report_error("frame check: more status requests outstanding than the bench keeps");
            return;
        end
        request_kind[requests_made % REQUESTS] = kind;
        requests_made++;
    endtask

    task automatic write_register(input int address, input logic [15:0] value);
        int width;
        int height;
        case (address)
            0: begin
                width = int'(value[13:0]) & ~3;
                tracked_width = width < 96 ? 96 : width > MAX_WIDTH ? MAX_WIDTH : width;
            end
            1: begin
                height = int'(value[13:0]);
                tracked_height = height < 8 ? 8 : height;
            end
            default:
                ;
        endcase
    endtask

    task automatic end_input_frame(input bit early);
        int record;
        int lines;
        record = (records_opened - 1) % RECORDS;
        if (!early)
            lines = record_height[record];
        else if (input_column > 0)
            lines = input_row - 2;
        else
            lines = input_row - 3;
        record_lines[record] = lines < 0 ? 0 : lines;
        input_active = 1'b0;
        held_frame = records_opened - 1;
        held_from = cycle + 2;
        start_next_beat(record, early);
        request_status(REQUEST_FRAME);

        // A frame that owes no output sample gets its status without waiting for m_axis, so its beats count from
        // here, early as for a packet
        if (record_outputs[record] == record_lines[record] * record_width[record])
            status_charged += STATUS_BEATS;
    endtask

    task automatic close_input_line();
        input_row++;
        input_column = 0;
        if (input_row == record_height[(records_opened - 1) % RECORDS])
            end_input_frame(1'b0);
    endtask

    task automatic start_input_frame();
        int record;
        if (records_opened - records_closed >= RECORDS) begin
            report_error("frame check: more frames outstanding than the bench keeps");
            return;
        end
        record = records_opened % RECORDS;
        record_width[record] = tracked_width;
        record_height[record] = tracked_height;
        record_lines[record] = -1;
        record_outputs[record] = 0;
        record_start[record] = cycle;
        record_whole[record] = 1'b1;
        records_opened++;
        input_active = 1'b1;
        input_row = 0;
        input_column = 0;
    endtask

    task automatic track_input_beat(input logic [15:0] data, input logic [1:0] user, input logic last);
        int width;

        // Configuration beats, whatever tuser[0] holds
        if (user[1]) begin
            if (!packet_open) begin
                input_discard = 1'b0;
                if (input_active)
                    end_input_frame(1'b1);
                packet_open = 1'b1;
                packet_good = data[15:12] == 4'hc;
                packet_address = int'(data[11:0]);
            end else if (packet_good) begin
                write_register(packet_address, data);
                packet_address++;
            end
            if (last) begin
                packet_open = 1'b0;
                request_status(REQUEST_PACKET);
            end
            return;
        end

        // A sample beat closes an open packet and is then handled itself
        if (packet_open) begin
            packet_open = 1'b0;
            request_status(REQUEST_PACKET);
        end
        if (user[0]) begin
            input_discard = 1'b0;
            if (input_active)
                end_input_frame(1'b1);
            start_input_frame();
        end else if (input_discard) begin
            input_discard = !last;
            return;
        end
        if (!input_active)
            return;

        // Long lines end at sample W-1, short ones are padded with zeros
        width = record_width[(records_opened - 1) % RECORDS];
        input_column++;
        last_line_padded = 1'b0;
        if (input_column == width) begin
            input_discard = !last;
            if (!last)
                record_whole[(records_opened - 1) % RECORDS] = 1'b0;
            close_input_line();
        end else if (last) begin
            record_whole[(records_opened - 1) % RECORDS] = 1'b0;
            last_line_padded = 1'b1;
            input_column = width;
            close_input_line();
        end
    endtask

    // Output side: the position and flags of every sample, and the kind of every status packet
    task automatic check_status_start();
        int request;
        int record;
        string cause;
        if (requests_answered == requests_made) begin
            report_error($sformatf("frame check: status packet %h with no request seen at s_axis", m_axis_tdata));
            return;
        end
        request = requests_answered % REQUESTS;
        requests_answered++;
        cause = "configuration packet";
        if (request_kind[request] == REQUEST_FRAME)
            cause = "frame end";
        if (m_axis_tdata[1:0] != request_kind[request])
            report_error($sformatf("frame check: status beat 0 is %h, expected the answer to a %s", m_axis_tdata, cause));
        else
            status_packets_checked++;
        if (request_kind[request] != REQUEST_FRAME)
            return;

        record = records_closed % RECORDS;
        records_closed++;
        if (record_outputs[record] != record_lines[record] * record_width[record])
            report_error($sformatf("frame check: frame status after %0d samples, expected %0d lines of %0d",
                                   record_outputs[record], record_lines[record], record_width[record]));
    endtask

    task automatic check_frame_output();
        int record;
        int row;
        int column;

        if (m_axis_tuser[1]) begin
            if (status_beat == 0)
                check_status_start();
            status_beat = m_axis_tlast ? 0 : status_beat + 1;
            status_sent++;
            return;
        end
        if (records_closed == records_opened) begin
            report_error("frame check: output sample outside every frame seen at s_axis");
            return;
        end

        record = records_closed % RECORDS;
        row = record_outputs[record] / record_width[record];
        column = record_outputs[record] % record_width[record];
        record_outputs[record]++;

        // Status request 2 cycles after the frame's last output sample
        if (record_outputs[record] == record_lines[record] * record_width[record])
            status_due.push_back(cycle + 2);

        if (m_axis_tuser[0] !== (row == 0 && column == 0) || m_axis_tlast !== (column == record_width[record] - 1)) begin
            report_error($sformatf("frame check: sample (%0d, %0d) of a frame %0d wide has tuser %b tlast %b",
                                   row, column, record_width[record], m_axis_tuser, m_axis_tlast));
            return;
        end
        frame_samples_checked++;
    endtask

    // Packets and frames cut by reset are lost, and no status is sent for them
    task automatic reset_frame_check();
        tracked_width = 8192;
        tracked_height = 6144;
        packet_open = 1'b0;
        input_active = 1'b0;
        input_discard = 1'b0;
        records_closed = records_opened;
        requests_answered = requests_made;
        status_beat = 0;
        held_frame = -1;
        next_frame = -1;
        outputs_last_cycle = 0;
        outputs_cycle_before = 0;
        status_charged = 0;
        status_sent = 0;
        status_sent_last_cycle = 0;
        status_sent_cycle_before = 0;
        status_due.delete();
    endtask

    // Output samples of the frame that s_axis is in, 0 while m_axis is still on an earlier frame
    function automatic int input_frame_outputs();
        if (records_opened == 0 || records_closed != records_opened - 1)
            return 0;
        return record_outputs[records_closed % RECORDS];
    endfunction

    // A sample of line 3 or later from column 5 on carries its own centre, and so do the samples before it in
    // its line, so every earlier centre of the frame is in flight or has left. The beats of a requested status
    // packet are in flight as well until each is sent. s_axis_tready is then high only while fewer than C
    // samples and status beats are in flight, and high whenever fewer are in flight with the beats at m_axis
    // counted up to the cycle before last.
    task automatic check_credits();
        int centre;
        int samples;
        int status;
        if (s_axis_tvalid !== 1'b1 || s_axis_tuser !== 2'b00 || !input_active || input_discard || packet_open)
            return;
        if (input_row < 3 || input_column < 5 || reset_delay > 0 || reset_left > 0 || marker_pending || cycle <= reset_rise + 6)
            return;
        centre = (input_row - 3) * record_width[(records_opened - 1) % RECORDS] + input_column - 3;
        samples = centre - outputs_last_cycle;
        status = status_charged - status_sent_last_cycle;
        if (s_axis_tready === 1'b1 && samples + status >= CREDITS)
            report_error($sformatf("s_axis_tready high with %0d in flight (%0d samples, %0d status beats), at input sample (%0d, %0d)",
                                   samples + status, samples, status, input_row, input_column));
        samples = centre - outputs_cycle_before;
        status = status_charged - status_sent_cycle_before;
        if (s_axis_tready !== 1'b1 && samples + status < CREDITS)
            report_error($sformatf("s_axis_tready low with %0d in flight (%0d samples, %0d status beats), at input sample (%0d, %0d)",
                                   samples + status, samples, status, input_row, input_column));
        credit_checks++;
        if (status > 0)
            status_checks++;
        if (status > status_most)
            status_most = status;
    endtask

    // From the second cycle after a frame's last beat, or the beat that ends it early, s_axis_tready stays low
    // through the padding, drain and flush until the frame's last output sample has left
    task automatic check_held_input();
        int record;
        if (held_frame < 0 || cycle < held_from)
            return;
        record = held_frame % RECORDS;
        if (record_lines[record] == 0 || records_closed > held_frame
                || (records_closed == held_frame && record_outputs[record] >= record_lines[record] * record_width[record])) begin
            held_frame = -1;
            return;
        end
        if (reset_delay > 0 || reset_left > 0 || marker_pending)
            return;
        if (s_axis_tready !== 1'b0)
            report_error($sformatf("s_axis_tready high after the end of a frame, %0d of its %0d output samples sent",
                                   record_outputs[record], record_lines[record] * record_width[record]));
        held_checks++;
    endtask

    // Next beat after a frame end. A source may leave 3W + 32 cycles after a frame's last sample, and a repair
    // may hold the input one line time more, so with the link layer ready s_axis_tready must be high again by
    // the cycle 3W + 33 after a last sample W-1, or 4W + 33 after a beat that pads the last line or ends the
    // frame early. After a link stall nothing is due, and only the rise is measured.
    task automatic start_next_beat(input int record, input bit early);
        next_frame = records_opened - 1;
        next_last = cycle;
        next_width = record_width[record];
        if (early || last_line_padded) begin
            next_kind = END_PADDED;
            next_due = cycle + 4 * next_width + NEXT_BEAT_GAP + 1;
        end else begin
            next_kind = record_whole[record] ? END_WHOLE : END_REPAIRED;
            next_due = cycle + 3 * next_width + NEXT_BEAT_GAP + 1;
        end
    endtask

    task automatic check_next_beat();
        int lines;
        int record;
        string ending;
        if (next_frame < 0)
            return;
        if (reset_delay > 0 || reset_left > 0 || marker_pending) begin
            next_frame = -1;
            return;
        end
        record = next_frame % RECORDS;
        if (ready_low_cycle >= record_start[record])
            next_kind = END_STALLED;
        lines = next_kind == END_PADDED ? 4 : 3;
        if (cycle <= next_last + 1 || s_axis_tready !== 1'b1) begin
            if (next_kind != END_STALLED && cycle >= next_due) begin
                ending = "the last sample of";
                if (next_kind == END_PADDED)
                    ending = "the beat that padded or ended";
                report_error($sformatf("s_axis_tready still low %0dW + %0d cycles after %s a frame %0d wide",
                                       lines, cycle - next_last - lines * next_width, ending, next_width));
                next_frame = -1;
            end
            return;
        end

        frame_ends[next_kind]++;
        if (next_kind == END_STALLED) begin
            if (record_lines[record] > 0 && frame_output_cycles.size() > 0
                    && cycle - frame_output_cycles[frame_output_cycles.size() - 1] > stalled_after_output)
                stalled_after_output = cycle - frame_output_cycles[frame_output_cycles.size() - 1];
        end else if (cycle - next_last - lines * next_width > next_latest[next_kind]) begin
            next_latest[next_kind] = cycle - next_last - lines * next_width;
        end
        next_frame = -1;
    endtask

    // With m_axis_tready high since the frame began, the output FIFO stays empty, so a sample leaves D = 25
    // cycles after its completing sample, or 28 after it at the end of a line
    task automatic check_steady_latency(input int latency);
        if (records_closed >= records_opened || ready_low_cycle >= record_start[records_closed % RECORDS])
            return;
        if (latency > STEADY_LATENCY)
            report_error($sformatf("output beat %0d: latency %0d with the link layer ready since its frame began",
                                   expected_pointer, latency));
    endtask

    // Scan and clock select, before the power-up reset of the run
    task automatic scan_pattern(input logic [15:0] pattern);
        int pulses;
        scan_in = pattern;
        #1;
        // Chains stitched into a netlist are flushed with scan_clk first, which the RTL's empty chains never need
        pulses = 0;
        while (scan_out !== pattern && pulses < SCAN_FLUSH_LIMIT) begin
            scan_en = 1'b1;
            #5 scan_clk = 1'b1;
            #5 scan_clk = 1'b0;
            pulses++;
        end
        scan_en = 1'b0;
        #1;
        if (scan_out !== pattern)
            report_error($sformatf("scan_out is %h with scan_mode high and scan_in %h", scan_out, pattern));
    endtask

    task automatic check_unclocked_ports(input string when);
        if (s_axis_tready !== 1'b1 || m_axis_tvalid !== 1'b0)
            report_error($sformatf("s_axis_tready %b, m_axis_tvalid %b %s", s_axis_tready, m_axis_tvalid, when));
    endtask

    initial begin
        wait (loaded);

        // scan_out stays quiet in functional mode
        for (int i = 0; i < 4; i++) begin
            @(negedge core_clk);
            scan_in = 16'h1 << (4 * i + 3) | 16'h0810;
        end

        // Select changes only while core_clk and scan_clk are both low, so the root mux makes no edge
        @(negedge core_clk);
        scan_mode = 1'b1;
        scan_pattern(16'hffff);
        scan_pattern(16'h0000);
        scan_pattern(16'ha5c3);
        scan_pattern(16'h5a3c);
        @(negedge core_clk);
        scan_mode = 1'b0;
        scan_in = 16'hffff;

        // Power-up reset, then a reset pulse that must not reach the engine while scan_mode selects the stopped
        // scan_clk. Pins change on the falling edge of core_clk, away from the engine's edge.
        repeat (POWER_UP_RESET) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (6) @(negedge core_clk);
        check_unclocked_ports("after the first reset");
        scan_mode = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (8) begin
            @(negedge core_clk);
            check_unclocked_ports("with scan_mode high and the reset pin low");
        end
        core_rst_n = 1'b1;
        repeat (4) begin
            @(negedge core_clk);
            check_unclocked_ports("with scan_mode high after the reset pin rose");
        end
        scan_mode = 1'b0;

        // The run starts with its own power-up reset
        @(negedge core_clk);
        core_rst_n = 1'b0;
        prologue_done = 1'b1;
    end

    // scan_out is 0 in every cycle with scan_mode low, while scan_in keeps changing
    always @(posedge core_clk) begin
        if (loaded && !finished && scan_mode === 1'b0) begin
            if (scan_out !== 16'h0000)
                report_error($sformatf("scan_out is %h with scan_mode low and scan_in %h", scan_out, scan_in));
            if (prologue_done)
                scan_in <= scan_in * 16'd25173 + 16'd13849;
        end
    end

    // Every cycle
    always @(posedge core_clk) begin
        bit s_transfer;
        bit m_transfer;

        if (loaded && prologue_done && !finished) begin
            cycle++;
            s_transfer = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
            m_transfer = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
            if (m_axis_tready === 1'b1)
                ready_count++;
            else
                ready_low_cycle = cycle;
            while (ready_count_at.size() < cycle)
                ready_count_at.push_back(0);
            ready_count_at.push_back(ready_count);

            // Throughput over the frames' sample beats
            if (s_axis_tvalid && !s_axis_tuser[1] && cycle > reset_rise + 5) begin
                sample_offer_cycles++;
                if (s_transfer)
                    samples_in++;
            end

            check_reset_window();
            check_output_protocol();
            check_credits();
            check_held_input();
            check_next_beat();
            if (s_transfer)
                track_input_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast);
            if (m_transfer) begin
                check_output_beat();
                check_frame_output();
            end
            outputs_cycle_before = outputs_last_cycle;
            outputs_last_cycle = input_frame_outputs();
            status_sent_cycle_before = status_sent_last_cycle;
            status_sent_last_cycle = status_sent;
            while (status_due.size() > 0 && status_due[0] <= cycle) begin
                void'(status_due.pop_front());
                status_charged += STATUS_BEATS;
            end
            if (m_transfer || !source_done)
                idle_output_cycles = 0;
            else if (m_axis_tready === 1'b1)
                idle_output_cycles++;
            if (marker_pending && cycle >= reset_fall + 3) begin
                marker_pending = 1'b0;
                skip_to_marker();
                reset_frame_check();
            end

            drive_source(s_transfer);
            drive_sink();

            // End of the run
            if (tail_left > 0) begin
                tail_left--;
                if (tail_left == 0) begin
                    if (m_axis_tvalid === 1'b1)
                        report_error($sformatf("an extra beat %h is offered at the end", {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
                    end_run();
                end
            end else if (source_done && tail_left < 0) begin
                if (expected_pointer == expected_count) begin
                    tail_left = 200;
                end else if (idle_output_cycles > drain_cycles) begin
                    report_error($sformatf("output beat %0d (%h) never came, %0d missing",
                                           expected_pointer, expected_words[expected_pointer], expected_count - expected_pointer));
                    end_run();
                end
            end
            if (cycle >= watchdog_cycles) begin
                report_error($sformatf("watchdog after %0d cycles, at input word %0d and output beat %0d",
                                       cycle, input_pointer, expected_pointer));
                end_run();
            end
        end
    end

    // Functional run on scan_clk (+scan_clock)
    // Before the case's run, core_clk is held low and scan_mode selects scan_clk at 100 MHz for a
    // reset, a configuration packet and a 96 x 8 frame with their status packets. After reset the
    // weights are zero, so every output sample is its input sample. Pulses of scan_clk with
    // scan_mode low must then leave the ports as they are. The bench's own processes see no
    // core_clk edge meanwhile, and the case's run starts with its power-up reset as usual.
    localparam real SCAN_HALF_PERIOD_NS = 5.0;
    localparam int SCAN_WIDTH = 96;
    localparam int SCAN_HEIGHT = 8;
    localparam int SCAN_CANDIDATES = 8;
    localparam int SCAN_RESET_CYCLES = 8;
    localparam int SCAN_CYCLE_LIMIT = 4 * SCAN_WIDTH * SCAN_HEIGHT + 1000;
    localparam int SCAN_QUIET_PULSES = 64;

    logic [18:0] scan_source [$];
    logic [18:0] scan_expected [$];
    int scan_received = 0;

    task automatic scan_clock_cycle();
        bit s_transfer;
        bit m_transfer;
        logic [18:0] actual;

        s_transfer = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
        m_transfer = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
        if (m_transfer) begin
            actual = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
            if (scan_expected.size() == 0)
                report_error($sformatf("scan clock run: beat %0d (%h) is beyond the expected", scan_received, actual));
            else if (actual !== scan_expected[0])
                report_error($sformatf("scan clock run: beat %0d is %h, expected %h", scan_received, actual, scan_expected[0]));
            if (scan_expected.size() > 0)
                void'(scan_expected.pop_front());
            scan_received++;
        end

        #(SCAN_HALF_PERIOD_NS) scan_clk = 1'b1;
        #(SCAN_HALF_PERIOD_NS) scan_clk = 1'b0;

        if (s_transfer)
            void'(scan_source.pop_front());
        s_axis_tvalid = scan_source.size() > 0;
        if (scan_source.size() > 0)
            {s_axis_tuser, s_axis_tlast, s_axis_tdata} = scan_source[0];
    endtask

    task automatic scan_expect_status(input logic [2:0] code, input int frames, input int lines);
        logic [15:0] words [9];
        words = '{16'h5000 | 16'(code), 16'(SCAN_CANDIDATES), 16'(frames), 16'(lines), 0, 0, 0, 0, 0};
        for (int beat = 0; beat < 9; beat++)
            scan_expected.push_back({2'b10, beat == 8, words[beat]});
    endtask

    initial begin
        if ($test$plusargs("scan_clock")) begin
            logic [9:0] sample;
            int cycles;

            force core_clk = 1'b0;
            scan_mode = 1'b1;

            // Reset on scan_clk
            core_rst_n = 1'b0;
            repeat (SCAN_RESET_CYCLES) scan_clock_cycle();
            core_rst_n = 1'b1;
            repeat (6) scan_clock_cycle();
            if (s_axis_tready !== 1'b1 || m_axis_tvalid !== 1'b0)
                report_error($sformatf("scan clock run: s_axis_tready %b, m_axis_tvalid %b after reset",
                                       s_axis_tready, m_axis_tvalid));

            // Geometry packet, then a frame in which every sample passes through
            scan_source.push_back({2'b10, 1'b0, 16'hc000});
            scan_source.push_back({2'b10, 1'b0, 16'(SCAN_WIDTH)});
            scan_source.push_back({2'b10, 1'b1, 16'(SCAN_HEIGHT)});
            scan_expect_status(3'd2, 0, 0);
            for (int line = 0; line < SCAN_HEIGHT; line++) begin
                for (int column = 0; column < SCAN_WIDTH; column++) begin
                    sample = 10'(line * 229 + column * 37 + 11);
                    scan_source.push_back({1'b0, line == 0 && column == 0, column == SCAN_WIDTH - 1,
                                           6'(line + column), sample});
                    scan_expected.push_back({1'b0, line == 0 && column == 0, column == SCAN_WIDTH - 1, 6'd0, sample});
                end
            end
            scan_expect_status(3'd1, 1, SCAN_HEIGHT);

            m_axis_tready = 1'b1;
            cycles = 0;
            while (scan_expected.size() > 0 && cycles < SCAN_CYCLE_LIMIT) begin
                scan_clock_cycle();
                cycles++;
            end
            if (scan_expected.size() > 0)
                report_error($sformatf("scan clock run: %0d of %0d beats missing after %0d scan_clk cycles",
                                       scan_expected.size(), scan_expected.size() + scan_received, cycles));
            repeat (50) scan_clock_cycle();
            if (scan_expected.size() == 0 && scan_received != 18 + SCAN_WIDTH * SCAN_HEIGHT)
                report_error($sformatf("scan clock run: %0d beats", scan_received));

            // scan_clk with scan_mode low reaches nothing, though a packet is offered and the sink is ready
            scan_mode = 1'b0;
            {s_axis_tuser, s_axis_tlast, s_axis_tdata} = {2'b10, 1'b1, 16'hc000};
            s_axis_tvalid = 1'b1;
            #(SCAN_HALF_PERIOD_NS);
            repeat (SCAN_QUIET_PULSES) begin
                #(SCAN_HALF_PERIOD_NS) scan_clk = 1'b1;
                #(SCAN_HALF_PERIOD_NS) scan_clk = 1'b0;
                if (s_axis_tready !== 1'b1 || m_axis_tvalid !== 1'b0)
                    report_error($sformatf("scan clock run: s_axis_tready %b, m_axis_tvalid %b while scan_clk pulses with scan_mode low",
                                           s_axis_tready, m_axis_tvalid));
            end
            $display("scan clock run: %0d beats checked on scan_clk, %0d pulses with scan_mode low",
                     scan_received, SCAN_QUIET_PULSES);

            // Pins as the case's run expects them
            s_axis_tvalid = 1'b0;
            {s_axis_tuser, s_axis_tlast, s_axis_tdata} = '0;
            m_axis_tready = 1'b0;
            core_rst_n = 1'b0;
            release core_clk;
        end
    end

endmodule

// Saturation of the short-line counter over frames of one-sample lines
`timescale 1ns / 1ps

module counters_tb;

    localparam int CANDIDATES = 8;
    localparam int WIDTH = 96;
    localparam int COUNTER_MAX = 65535;

    int height = 8200;
    int frames = 8;
    longint watchdog_cycles = 0;

    logic        core_clk = 1'b0;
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
    wire  [15:0] scan_out;

    remosaic dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_clk      (1'b0),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'h0000),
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
        .m_axis_tready (1'b1)
    );

    always #0.357 core_clk = ~core_clk;

    // Run state
    longint cycle = 0;
    logic [15:0] expected_status [$];
    int status_seen = 0;
    int status_beat = 0;
    longint samples_seen = 0;
    int out_row = 0;
    int out_column = 0;

    // Reporting
    int error_count = 0;
    string first_error = "";

    task automatic report_error(input string message);
        error_count++;
        if (error_count == 1)
            first_error = message;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (error_count >= 5)
            finish_run();
    endtask

    task automatic finish_run();
        $display("FIGURE cycles %0d", cycle);
        $display("%0d status packets and %0d output samples checked", status_seen, samples_seen);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
        $finish;
    endtask

    // Expected status packets, one a request, in order
    task automatic expect_status(input logic [15:0] code, input int frames_ended, input int lines, input int short_lines);
        expected_status.push_back(16'h5000 | code);
        expected_status.push_back(16'(CANDIDATES));
        expected_status.push_back(16'(frames_ended));
        expected_status.push_back(16'(lines));
        expected_status.push_back(16'(short_lines > COUNTER_MAX ? COUNTER_MAX : short_lines));
        for (int beat = 5; beat < 9; beat++)
            expected_status.push_back(16'h0000);
    endtask

    // Output monitor. With every other register at its reset value no candidate is valid,
    // so each output sample is its centre: the line's one input sample in column 0, and
    // the zero pad samples elsewhere.
    function automatic logic [9:0] line_sample(input int row);
        return 10'((row * 37 + 5) % 1024);
    endfunction

    always @(posedge core_clk) begin
        if (core_rst_n && m_axis_tvalid === 1'b1) begin
            if (m_axis_tuser[1] === 1'b1) begin
                if (expected_status.size() == 0)
                    report_error($sformatf("status beat %0d (%h) with no status expected", status_beat, m_axis_tdata));
                else if (m_axis_tdata !== expected_status[0] || m_axis_tlast !== (status_beat == 8))
                    report_error($sformatf("status packet %0d beat %0d: expected %h, got %h (tlast %b)",
                                           status_seen, status_beat, expected_status[0], m_axis_tdata, m_axis_tlast));
                if (expected_status.size() > 0)
                    void'(expected_status.pop_front());
                status_beat = status_beat == 8 ? 0 : status_beat + 1;
                if (status_beat == 0)
                    status_seen++;
            end else begin
                if (m_axis_tuser[0] === 1'b1) begin
                    out_row = 0;
                    out_column = 0;
                end
                if (m_axis_tuser[0] !== (out_row == 0 && out_column == 0) || m_axis_tlast !== (out_column == WIDTH - 1))
                    report_error($sformatf("sample (%0d, %0d): tuser %b tlast %b", out_row, out_column, m_axis_tuser, m_axis_tlast));
                else if (m_axis_tdata !== (out_column == 0 ? {6'd0, line_sample(out_row)} : 16'h0000))
                    report_error($sformatf("sample (%0d, %0d) is %h", out_row, out_column, m_axis_tdata));
                samples_seen++;
                out_column++;
                if (out_column == WIDTH) begin
                    out_column = 0;
                    out_row++;
                end
            end
        end
    end

    // Source
    task automatic send(input logic [15:0] data, input logic [1:0] user, input logic last);
        @(negedge core_clk);
        s_axis_tdata = data;
        s_axis_tuser = user;
        s_axis_tlast = last;
        s_axis_tvalid = 1'b1;
        @(posedge core_clk);
        while (s_axis_tready !== 1'b1)
            @(posedge core_clk);
        @(negedge core_clk);
        s_axis_tvalid = 1'b0;
    endtask

    task automatic wait_status(input int count);
        while (status_seen < count)
            @(posedge core_clk);
    endtask

    always @(posedge core_clk) begin
        cycle++;
        if (watchdog_cycles > 0 && cycle >= watchdog_cycles) begin
            report_error($sformatf("watchdog, %0d of %0d status packets seen", status_seen, frames + 1));
            finish_run();
        end
    end

    initial begin
        void'($value$plusargs("height=%d", height));
        void'($value$plusargs("frames=%d", frames));
        if (height < 8 || height > 16383 || frames < 1) begin
            $display("BENCH FAIL +height takes 8 to 16383 and +frames at least 1");
            $finish;
        end
        watchdog_cycles = longint'(frames) * longint'(height + 4) * longint'(WIDTH + 4) + 100000;

        // Minimum reset, then the port opens 5 cycles after the pin rises
        repeat (4) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (8) @(negedge core_clk);

        // W and H only
        expect_status(16'h0002, 0, 0, 0);
        send(16'hC000, 2'b10, 1'b0);
        send(16'(WIDTH), 2'b10, 1'b0);
        send(16'(height), 2'b10, 1'b1);
        wait_status(1);

        // Frames of one-sample lines, each padded to W
        for (int frame = 1; frame <= frames; frame++) begin
            expect_status(16'h0001, frame, height, frame * height);
            for (int row = 0; row < height; row++)
                send({6'd0, line_sample(row)}, {1'b0, row == 0}, 1'b1);
            wait_status(frame + 1);
            if (samples_seen != longint'(frame) * height * WIDTH)
                report_error($sformatf("frame %0d: %0d output samples in all, expected %0d", frame, samples_seen,
                                       longint'(frame) * height * WIDTH));
        end

        repeat (200) @(posedge core_clk);
        if (m_axis_tvalid === 1'b1)
            report_error("an output beat after the last status packet");
        finish_run();
    end

endmodule

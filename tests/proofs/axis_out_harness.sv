// Output stage and its mutant side by side in functional mode, every output compared in every cycle
module axis_out_harness (
    input wire        rst,
    input wire        port_hold,
    input wire        result_valid,
    input wire [9:0]  result_sample,
    input wire        result_first,
    input wire        result_last,
    input wire        status_request,
    input wire [2:0]  status_code,
    input wire        mode_bypass,
    input wire [15:0] count_frames,
    input wire [15:0] count_lines,
    input wire [15:0] count_short,
    input wire [15:0] count_long,
    input wire [15:0] count_dropped,
    input wire [15:0] count_early,
    input wire [15:0] count_rejected,
    input wire        m_axis_tready
);

    // One clock edge every other solver step
    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    // Reset for the first 4 cycles, and the inputs held between rising edges
    reg [3:0] steps = 4'd0;

    always @($global_clock)
        if (steps != 4'd15)
            steps <= steps + 4'd1;

    always @* begin
        if (steps < 4'd8)
            assume (rst);
    end

    always @($global_clock) begin
        if (!$rose(clk))
            assume ($stable({rst, port_hold, result_valid, result_sample, result_first, result_last, status_request,
                             status_code, mode_bypass, count_frames, count_lines, count_short, count_long,
                             count_dropped, count_early, count_rejected, m_axis_tready}));
    end

    wire        busy [0:1];
    wire        credit [0:1];
    wire [15:0] data [0:1];
    wire [1:0]  user [0:1];
    wire        last [0:1];
    wire        valid [0:1];

    unit_orig u_orig (
        .clk (clk), .rst (rst), .test_enable (1'b0), .port_hold (port_hold),
        .result_valid (result_valid), .result_sample (result_sample), .result_first (result_first),
        .result_last (result_last), .status_request (status_request), .status_code (status_code),
        .mode_bypass (mode_bypass), .count_frames (count_frames), .count_lines (count_lines),
        .count_short (count_short), .count_long (count_long), .count_dropped (count_dropped),
        .count_early (count_early), .count_rejected (count_rejected), .status_busy (busy[0]),
        .sample_return (credit[0]), .m_axis_tdata (data[0]), .m_axis_tuser (user[0]), .m_axis_tlast (last[0]),
        .m_axis_tvalid (valid[0]), .m_axis_tready (m_axis_tready)
    );

    unit_mutant u_mutant (
        .clk (clk), .rst (rst), .test_enable (1'b0), .port_hold (port_hold),
        .result_valid (result_valid), .result_sample (result_sample), .result_first (result_first),
        .result_last (result_last), .status_request (status_request), .status_code (status_code),
        .mode_bypass (mode_bypass), .count_frames (count_frames), .count_lines (count_lines),
        .count_short (count_short), .count_long (count_long), .count_dropped (count_dropped),
        .count_early (count_early), .count_rejected (count_rejected), .status_busy (busy[1]),
        .sample_return (credit[1]), .m_axis_tdata (data[1]), .m_axis_tuser (user[1]), .m_axis_tlast (last[1]),
        .m_axis_tvalid (valid[1]), .m_axis_tready (m_axis_tready)
    );

    always @* begin
        assert (busy[0] == busy[1]);
        assert (credit[0] == credit[1]);
        assert (data[0] == data[1]);
        assert (user[0] == user[1]);
        assert (last[0] == last[1]);
        assert (valid[0] == valid[1]);
    end

endmodule

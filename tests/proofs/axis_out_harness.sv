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
    wire [11:0] entry [0:1][0:27];
    wire [4:0]  write_pointer [0:1];
    wire [4:0]  read_pointer [0:1];
    wire [4:0]  fill [0:1];
    wire [5:0]  sender [0:1];
    wire [115:0] snapshot [0:1];

    unit_orig u_orig (
        .clk (clk), .rst (rst), .test_enable (1'b0), .port_hold (port_hold),
        .result_valid (result_valid), .result_sample (result_sample), .result_first (result_first),
        .result_last (result_last), .status_request (status_request), .status_code (status_code),
        .mode_bypass (mode_bypass), .count_frames (count_frames), .count_lines (count_lines),
        .count_short (count_short), .count_long (count_long), .count_dropped (count_dropped),
        .count_early (count_early), .count_rejected (count_rejected), .status_busy (busy[0]),
        .sample_return (credit[0]), .m_axis_tdata (data[0]), .m_axis_tuser (user[0]), .m_axis_tlast (last[0]),
        .m_axis_tvalid (valid[0]), .m_axis_tready (m_axis_tready),
        .write_pointer (write_pointer[0]), .read_pointer (read_pointer[0]), .fill (fill[0]),
        .status_pending (sender[0][0]), .status_sending (sender[0][1]), .status_beat (sender[0][5:2]),
        .snap_code (snapshot[0][2:0]), .snap_bypass (snapshot[0][3]), .snap_frames (snapshot[0][19:4]),
        .snap_lines (snapshot[0][35:20]), .snap_short (snapshot[0][51:36]), .snap_long (snapshot[0][67:52]),
        .snap_dropped (snapshot[0][83:68]), .snap_early (snapshot[0][99:84]), .snap_rejected (snapshot[0][115:100]),
        .\fifo[0] (entry[0][0]), .\fifo[1] (entry[0][1]), .\fifo[2] (entry[0][2]), .\fifo[3] (entry[0][3]),
        .\fifo[4] (entry[0][4]), .\fifo[5] (entry[0][5]), .\fifo[6] (entry[0][6]), .\fifo[7] (entry[0][7]),
        .\fifo[8] (entry[0][8]), .\fifo[9] (entry[0][9]), .\fifo[10] (entry[0][10]), .\fifo[11] (entry[0][11]),
        .\fifo[12] (entry[0][12]), .\fifo[13] (entry[0][13]), .\fifo[14] (entry[0][14]), .\fifo[15] (entry[0][15]),
        .\fifo[16] (entry[0][16]), .\fifo[17] (entry[0][17]), .\fifo[18] (entry[0][18]), .\fifo[19] (entry[0][19]),
        .\fifo[20] (entry[0][20]), .\fifo[21] (entry[0][21]), .\fifo[22] (entry[0][22]), .\fifo[23] (entry[0][23]),
        .\fifo[24] (entry[0][24]), .\fifo[25] (entry[0][25]), .\fifo[26] (entry[0][26]), .\fifo[27] (entry[0][27])
    );

    unit_mutant u_mutant (
        .clk (clk), .rst (rst), .test_enable (1'b0), .port_hold (port_hold),
        .result_valid (result_valid), .result_sample (result_sample), .result_first (result_first),
        .result_last (result_last), .status_request (status_request), .status_code (status_code),
        .mode_bypass (mode_bypass), .count_frames (count_frames), .count_lines (count_lines),
        .count_short (count_short), .count_long (count_long), .count_dropped (count_dropped),
        .count_early (count_early), .count_rejected (count_rejected), .status_busy (busy[1]),
        .sample_return (credit[1]), .m_axis_tdata (data[1]), .m_axis_tuser (user[1]), .m_axis_tlast (last[1]),
        .m_axis_tvalid (valid[1]), .m_axis_tready (m_axis_tready),
        .write_pointer (write_pointer[1]), .read_pointer (read_pointer[1]), .fill (fill[1]),
        .status_pending (sender[1][0]), .status_sending (sender[1][1]), .status_beat (sender[1][5:2]),
        .snap_code (snapshot[1][2:0]), .snap_bypass (snapshot[1][3]), .snap_frames (snapshot[1][19:4]),
        .snap_lines (snapshot[1][35:20]), .snap_short (snapshot[1][51:36]), .snap_long (snapshot[1][67:52]),
        .snap_dropped (snapshot[1][83:68]), .snap_early (snapshot[1][99:84]), .snap_rejected (snapshot[1][115:100]),
        .\fifo[0] (entry[1][0]), .\fifo[1] (entry[1][1]), .\fifo[2] (entry[1][2]), .\fifo[3] (entry[1][3]),
        .\fifo[4] (entry[1][4]), .\fifo[5] (entry[1][5]), .\fifo[6] (entry[1][6]), .\fifo[7] (entry[1][7]),
        .\fifo[8] (entry[1][8]), .\fifo[9] (entry[1][9]), .\fifo[10] (entry[1][10]), .\fifo[11] (entry[1][11]),
        .\fifo[12] (entry[1][12]), .\fifo[13] (entry[1][13]), .\fifo[14] (entry[1][14]), .\fifo[15] (entry[1][15]),
        .\fifo[16] (entry[1][16]), .\fifo[17] (entry[1][17]), .\fifo[18] (entry[1][18]), .\fifo[19] (entry[1][19]),
        .\fifo[20] (entry[1][20]), .\fifo[21] (entry[1][21]), .\fifo[22] (entry[1][22]), .\fifo[23] (entry[1][23]),
        .\fifo[24] (entry[1][24]), .\fifo[25] (entry[1][25]), .\fifo[26] (entry[1][26]), .\fifo[27] (entry[1][27])
    );

    // Once reset has loaded them the control registers and the snapshot agree, and so does every
    // FIFO entry that holds a sample, from the read pointer on
    function automatic bit holds_sample(input integer slot, input [4:0] read_at, input [4:0] count);
        integer distance;
        distance = slot >= read_at ? slot - read_at : slot + 28 - read_at;
        holds_sample = distance < count;
    endfunction

    // The credits keep at most 28 samples in flight, so no result arrives while the FIFO holds 28
    always @* begin
        if (fill[0] >= 5'd28)
            assume (!result_valid);
    end

    always @* begin
        if (steps >= 4'd8) begin
            assert (read_pointer[0] < 5'd28);
            assert (fill[0] <= 5'd28);
            assert ({1'b0, write_pointer[0]} == ({1'b0, read_pointer[0]} + {1'b0, fill[0]}) % 6'd28);
            assert (write_pointer[0] == write_pointer[1]);
            assert (read_pointer[0] == read_pointer[1]);
            assert (fill[0] == fill[1]);
            assert (sender[0] == sender[1]);
            assert (snapshot[0] == snapshot[1]);
            for (integer slot = 0; slot < 28; slot = slot + 1)
                if (holds_sample(slot, read_pointer[0], fill[0]))
                    assert (entry[0][slot] == entry[1][slot]);
        end
    end

    always @* begin
        assert (busy[0] == busy[1]);
        assert (credit[0] == credit[1]);
        assert (data[0] == data[1]);
        assert (user[0] == user[1]);
        assert (last[0] == last[1]);
        assert (valid[0] == valid[1]);
    end

endmodule

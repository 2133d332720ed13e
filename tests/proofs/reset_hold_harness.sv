// Port holds of the top level and of its mutant, one solver step a cycle of the clock that runs
module reset_hold_harness (
    input wire        clk,
    input wire        core_rst_n,
    input wire        scan_mode,
    input wire        scan_en,
    input wire [15:0] scan_in,
    input wire [15:0] s_axis_tdata,
    input wire [1:0]  s_axis_tuser,
    input wire        s_axis_tlast,
    input wire        s_axis_tvalid,
    input wire        m_axis_tready
);

    // The pin is low for the first 4 cycles, and every later low lasts at least 4 cycles
    reg [2:0] low_cycles = 3'd1;
    reg       started = 1'b0;

    always @(posedge clk) begin
        low_cycles <= core_rst_n ? 3'd0 : (low_cycles == 3'd7 ? 3'd7 : low_cycles + 3'd1);
        if (!core_rst_n && low_cycles >= 3'd3)
            started <= 1'b1;
    end

    always @* begin
        if (!started || (low_cycles != 3'd0 && low_cycles < 3'd4))
            assume (!core_rst_n);
    end

    wire [1:0] in_hold;
    wire [1:0] out_hold;

    unit_orig u_orig (
        .core_clk (clk), .core_rst_n (core_rst_n), .scan_clk (clk), .scan_mode (scan_mode), .scan_en (scan_en),
        .scan_in (scan_in), .s_axis_tdata (s_axis_tdata), .s_axis_tuser (s_axis_tuser), .s_axis_tlast (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid), .m_axis_tready (m_axis_tready),
        .in_port_hold (in_hold[0]), .out_port_hold (out_hold[0])
    );

    unit_mutant u_mutant (
        .core_clk (clk), .core_rst_n (core_rst_n), .scan_clk (clk), .scan_mode (scan_mode), .scan_en (scan_en),
        .scan_in (scan_in), .s_axis_tdata (s_axis_tdata), .s_axis_tuser (s_axis_tuser), .s_axis_tlast (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid), .m_axis_tready (m_axis_tready),
        .in_port_hold (in_hold[1]), .out_port_hold (out_hold[1])
    );

    // The synchronizer has its first low after 2 cycles, so the holds are judged from cycle 5 on
    reg [2:0] cycles = 3'd0;

    always @(posedge clk)
        if (cycles != 3'd7)
            cycles <= cycles + 3'd1;

    always @* begin
        if (cycles >= 3'd5) begin
            assert (in_hold[0] == in_hold[1]);
            assert (out_hold[0] == out_hold[1]);
        end
    end

endmodule

// Top-level miter of the input group and its mutant, driven by one clock and a power-up reset
module input_group_harness;

    // One clock edge every other solver step, on both clock pins
    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    (* anyseq *) reg core_rst_n;
    (* anyseq *) reg scan_mode;
    (* anyseq *) reg scan_en;

    // The pin is low for the first 4 cycles, and the modes change only at a rising edge
    reg [3:0] steps = 4'd0;

    always @($global_clock)
        if (steps != 4'd15)
            steps <= steps + 4'd1;

    always @* begin
        if (steps < 4'd8)
            assume (!core_rst_n);
    end

    always @($global_clock) begin
        if (!$rose(clk))
            assume ($stable({core_rst_n, scan_mode, scan_en}));
    end

    wire trigger;

    miter u_miter (
        .in_core_clk   (clk),
        .in_scan_clk   (clk),
        .in_core_rst_n (core_rst_n),
        .in_scan_mode  (scan_mode),
        .in_scan_en    (scan_en),
        .trigger       (trigger)
    );

    // The units leave reset 4 edges after the pin rises, so outputs are judged from cycle 8 on
    always @* begin
        if (steps == 4'd15)
            assert (!trigger);
    end

endmodule

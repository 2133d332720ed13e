// Root clock select, scan shift clock while scan_mode is high
module rmx_clock_mux (
    input  wire core_clk,
    input  wire scan_clk,
    input  wire scan_mode,
    output wire clk_out
);

    wire scan_mode_n;

    // One AO22 cell, so the tree has a single root and the select is static in every mode
    AO22x2_ASAP7_75t_L u_mux (
        .A1 (core_clk),
        .A2 (scan_mode_n),
        .B1 (scan_clk),
        .B2 (scan_mode),
        .Y  (clk_out)
    );

    INVx2_ASAP7_75t_L u_select_inv (
        .A (scan_mode),
        .Y (scan_mode_n)
    );

endmodule

// Feature projection of each input sample from its 2x2 patch
/* verilator lint_off UNUSEDSIGNAL */
module rmx_feature (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,

    input  wire         in_valid,
    input  wire [9:0]   in_sample,
    input  wire [9:0]   in_north,
    input  wire         in_col_first,
    input  wire         in_row_first,
    input  wire [1:0]   in_plane,
    input  wire [511:0] cfg_weights,
    input  wire [3:0]   cfg_feature_shift,

    output wire         out_valid,
    output wire [31:0]  out_feature
);

    assign out_valid   = 1'b0;
    assign out_feature = 32'd0;

endmodule
/* verilator lint_on UNUSEDSIGNAL */

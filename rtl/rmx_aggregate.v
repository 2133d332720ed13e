// Weighted sum of the candidate samples, rounded and clipped, or the centre sample when S is 0
/* verilator lint_off UNUSEDSIGNAL */
module rmx_aggregate #(
    parameter CANDIDATES = 16
) (
    input  wire                         clk,
    input  wire                         rst,
    input  wire                         test_enable,

    input  wire                         weight_valid,
    input  wire                         weight_first,
    input  wire                         weight_last,
    input  wire [9:0]                   weight_centre_sample,
    input  wire                         weight_fallback,
    input  wire [10*CANDIDATES-1:0]     weight_sample,
    input  wire [12*CANDIDATES-1:0]     weight_value,

    output wire                         result_valid,
    output wire [9:0]                   result_sample,
    output wire                         result_first,
    output wire                         result_last
);

    assign result_valid  = 1'b0;
    assign result_sample = 10'd0;
    assign result_first  = 1'b0;
    assign result_last   = 1'b0;

endmodule
/* verilator lint_on UNUSEDSIGNAL */

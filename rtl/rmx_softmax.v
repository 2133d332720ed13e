// Softmax weights of the candidates: max, difference, exponent table, sum, reciprocal
/* verilator lint_off UNUSEDSIGNAL */
module rmx_softmax #(
    parameter CANDIDATES = 16
) (
    input  wire                         clk,
    input  wire                         rst,
    input  wire                         test_enable,

    input  wire                         score_valid,
    input  wire                         score_first,
    input  wire                         score_last,
    input  wire [9:0]                   score_centre_sample,
    input  wire [CANDIDATES-1:0]        score_enable,
    input  wire [10*CANDIDATES-1:0]     score_sample,
    input  wire [18*CANDIDATES-1:0]     score_value,
    input  wire [127:0]                 cfg_exp,
    input  wire [3:0]                   cfg_score_shift,

    output wire                         weight_valid,
    output wire                         weight_first,
    output wire                         weight_last,
    output wire [9:0]                   weight_centre_sample,
    output wire                         weight_fallback,
    output wire [10*CANDIDATES-1:0]     weight_sample,
    output wire [12*CANDIDATES-1:0]     weight_value
);

    assign weight_valid         = 1'b0;
    assign weight_first         = 1'b0;
    assign weight_last          = 1'b0;
    assign weight_centre_sample = 10'd0;
    assign weight_fallback      = 1'b0;
    assign weight_sample        = {10*CANDIDATES{1'b0}};
    assign weight_value         = {12*CANDIDATES{1'b0}};

endmodule
/* verilator lint_on UNUSEDSIGNAL */

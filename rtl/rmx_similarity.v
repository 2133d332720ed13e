// Similarity scores: dot product of the centre's features with each candidate's
/* verilator lint_off UNUSEDSIGNAL */
module rmx_similarity #(
    parameter CANDIDATES = 16
) (
    input  wire                         clk,
    input  wire                         rst,
    input  wire                         test_enable,

    input  wire                         cand_valid,
    input  wire                         cand_first,
    input  wire                         cand_last,
    input  wire [9:0]                   cand_centre_sample,
    input  wire [31:0]                  cand_centre_feature,
    input  wire [CANDIDATES-1:0]        cand_enable,
    input  wire [10*CANDIDATES-1:0]     cand_sample,
    input  wire [32*CANDIDATES-1:0]     cand_feature,

    output wire                         score_valid,
    output wire                         score_first,
    output wire                         score_last,
    output wire [9:0]                   score_centre_sample,
    output wire [CANDIDATES-1:0]        score_enable,
    output wire [10*CANDIDATES-1:0]     score_sample,
    output wire [18*CANDIDATES-1:0]     score_value
);

    assign score_valid         = 1'b0;
    assign score_first         = 1'b0;
    assign score_last          = 1'b0;
    assign score_centre_sample = 10'd0;
    assign score_enable        = {CANDIDATES{1'b0}};
    assign score_sample        = {10*CANDIDATES{1'b0}};
    assign score_value         = {18*CANDIDATES{1'b0}};

endmodule
/* verilator lint_on UNUSEDSIGNAL */

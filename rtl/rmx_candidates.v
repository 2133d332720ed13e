// Candidate select: K entries of the 7x7 window per centre, from the offset table of its phase
/* verilator lint_off UNUSEDSIGNAL */
module rmx_candidates #(
    parameter CANDIDATES = 16
) (
    input  wire                         clk,
    input  wire                         rst,
    input  wire                         test_enable,

    input  wire [2057:0]                window,
    input  wire                         token_valid,
    input  wire [6:0]                   token_row_mask,
    input  wire [6:0]                   token_col_mask,
    input  wire                         token_first,
    input  wire                         token_last,
    input  wire                         early_valid,
    input  wire [3:0]                   early_phase,
    input  wire [7*16*CANDIDATES-1:0]   cfg_offsets,

    output wire                         cand_valid,
    output wire                         cand_first,
    output wire                         cand_last,
    output wire [9:0]                   cand_centre_sample,
    output wire [31:0]                  cand_centre_feature,
    output wire [CANDIDATES-1:0]        cand_enable,
    output wire [10*CANDIDATES-1:0]     cand_sample,
    output wire [32*CANDIDATES-1:0]     cand_feature
);

    assign cand_valid          = 1'b0;
    assign cand_first          = 1'b0;
    assign cand_last           = 1'b0;
    assign cand_centre_sample  = 10'd0;
    assign cand_centre_feature = 32'd0;
    assign cand_enable         = {CANDIDATES{1'b0}};
    assign cand_sample         = {10*CANDIDATES{1'b0}};
    assign cand_feature        = {32*CANDIDATES{1'b0}};

endmodule
/* verilator lint_on UNUSEDSIGNAL */

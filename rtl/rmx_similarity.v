// Similarity scores. Each candidate's score is the dot product of its four INT8 features with
// the centre's, taken as two pair sums in the first stage and added in the second. An invalid
// candidate gets the lowest 18-bit value, so the max tree needs no enable of its own.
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

    output reg                          score_valid,
    output reg                          score_first,
    output reg                          score_last,
    output reg  [9:0]                   score_centre_sample,
    output reg  [CANDIDATES-1:0]        score_enable,
    output reg  [10*CANDIDATES-1:0]     score_sample,
    output reg  [18*CANDIDATES-1:0]     score_value
);

    localparam K = CANDIDATES;

    integer k;

    // Pair sums
    reg  signed [16:0]  pair_low     [0:K-1];
    reg  signed [16:0]  pair_high    [0:K-1];
    reg  [K-1:0]        pair_enable;
    reg  [10*K-1:0]     pair_sample;
    reg  [9:0]          pair_centre_sample;
    reg                 pair_first;
    reg                 pair_last;
    reg                 pair_valid;
    wire                pair_clk;

    wire signed [7:0] centre_0 = cand_centre_feature[7:0];
    wire signed [7:0] centre_1 = cand_centre_feature[15:8];
    wire signed [7:0] centre_2 = cand_centre_feature[23:16];
    wire signed [7:0] centre_3 = cand_centre_feature[31:24];

    rmx_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (cand_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (pair_clk)
    );

    always @(posedge pair_clk) begin
        for (k = 0; k < K; k = k + 1) begin
            pair_low[k]  <= centre_0 * $signed(cand_feature[32*k +: 8]) + centre_1 * $signed(cand_feature[32*k+8 +: 8]);
            pair_high[k] <= centre_2 * $signed(cand_feature[32*k+16 +: 8]) + centre_3 * $signed(cand_feature[32*k+24 +: 8]);
        end
        pair_enable        <= cand_enable;
        pair_sample        <= cand_sample;
        pair_centre_sample <= cand_centre_sample;
        pair_first         <= cand_first;
        pair_last          <= cand_last;
    end

    always @(posedge clk) begin
        if (rst)
            pair_valid <= 1'b0;
        else
            pair_valid <= cand_valid;
    end

    // Score
    reg  [18*K-1:0] score;
    wire            score_clk;

    // An invalid candidate has zero features, so its sum is 0 and setting bit 17 gives -131072
    always @* begin
        for (k = 0; k < K; k = k + 1) begin
            score[18*k +: 18] = pair_low[k] + pair_high[k];
            score[18*k+17]    = score[18*k+17] | ~pair_enable[k];
        end
    end

    rmx_clock_gate u_score_gate (
        .clk         (clk),
        .enable      (pair_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (score_clk)
    );

    always @(posedge score_clk) begin
        score_value         <= score;
        score_enable        <= pair_enable;
        score_sample        <= pair_sample;
        score_centre_sample <= pair_centre_sample;
        score_first         <= pair_first;
        score_last          <= pair_last;
    end

    always @(posedge clk) begin
        if (rst)
            score_valid <= 1'b0;
        else
            score_valid <= pair_valid;
    end

endmodule

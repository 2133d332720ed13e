// Similarity scores. Each candidate's score is the dot product of its four INT8 features with
// the centre's, summed in the first stage and held in the second. An invalid candidate gets the
// lowest 18-bit value in the second stage, so the max tree needs no enable of its own.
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

    // Dot products
    reg  [18*K-1:0] dot;
    reg  [18*K-1:0] dot_q;
    reg  [K-1:0]    dot_enable;
    reg  [10*K-1:0] dot_sample;
    reg  [9:0]      dot_centre_sample;
    reg             dot_first;
    reg             dot_last;
    reg             dot_valid;
    wire            dot_clk;

    wire signed [7:0] centre_0 = cand_centre_feature[7:0];
    wire signed [7:0] centre_1 = cand_centre_feature[15:8];
    wire signed [7:0] centre_2 = cand_centre_feature[23:16];
    wire signed [7:0] centre_3 = cand_centre_feature[31:24];

    always @* begin
        for (k = 0; k < K; k = k + 1)
            dot[18*k +: 18] = centre_0 * $signed(cand_feature[32*k +: 8])
                            + centre_1 * $signed(cand_feature[32*k+8 +: 8])
                            + centre_2 * $signed(cand_feature[32*k+16 +: 8])
                            + centre_3 * $signed(cand_feature[32*k+24 +: 8]);
    end

    rmx_clock_gate u_dot_gate (
        .clk         (clk),
        .enable      (cand_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (dot_clk)
    );

    always @(posedge dot_clk) begin
        dot_q             <= dot;
        dot_enable        <= cand_enable;
        dot_sample        <= cand_sample;
        dot_centre_sample <= cand_centre_sample;
        dot_first         <= cand_first;
        dot_last          <= cand_last;
    end

    always @(posedge clk) begin
        if (rst)
            dot_valid <= 1'b0;
        else
            dot_valid <= cand_valid;
    end

    // Score
    reg  [18*K-1:0] score;
    wire            score_clk;

    // An invalid candidate has zero features, so its sum is 0 and setting bit 17 gives -131072
    always @* begin
        for (k = 0; k < K; k = k + 1) begin
            score[18*k +: 18] = dot_q[18*k +: 18];
            score[18*k+17]    = dot_q[18*k+17] | ~dot_enable[k];
        end
    end

    rmx_clock_gate u_score_gate (
        .clk         (clk),
        .enable      (dot_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (score_clk)
    );

    always @(posedge score_clk) begin
        score_value         <= score;
        score_enable        <= dot_enable;
        score_sample        <= dot_sample;
        score_centre_sample <= dot_centre_sample;
        score_first         <= dot_first;
        score_last          <= dot_last;
    end

    always @(posedge clk) begin
        if (rst)
            score_valid <= 1'b0;
        else
            score_valid <= dot_valid;
    end

endmodule

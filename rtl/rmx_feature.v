// Feature projection. The first stage forms the four taps of the 2x2 patch and keeps the
// sample and north tap of the last input shift as the next west and north-west taps. The
// second stage forms two pair sums of weighted taps for each feature, with the weight set of
// the sample's plane, and the third adds them, rounds, shifts by the feature shift and saturates.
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

    output reg          out_valid,
    output reg  [31:0]  out_feature
);

    integer i;

    // Stage valids
    reg  tap_valid;
    reg  sum_valid;

    always @(posedge clk) begin
        if (rst) begin
            tap_valid <= 1'b0;
            sum_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            tap_valid <= in_valid;
            sum_valid <= tap_valid;
            out_valid <= sum_valid;
        end
    end

    // Taps
    // The sample and north registers load only on an input shift, so before the load they
    // still hold the previous column's, which are this column's west and north-west taps.
    wire [9:0] north = in_row_first ? in_sample : in_north;
    reg  [9:0] tap_sample;
    reg  [9:0] tap_west;
    reg  [9:0] tap_north;
    reg  [9:0] tap_north_west;
    reg  [3:0] tap_plane;
    wire       tap_clk;

    rmx_clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (in_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (tap_clk)
    );

    always @(posedge tap_clk) begin
        tap_sample     <= in_sample;
        tap_north      <= north;
        tap_west       <= in_col_first ? in_sample : tap_sample;
        tap_north_west <= in_col_first ? north : tap_north;
        tap_plane      <= 4'b0001 << in_plane;
    end

    // Weighted sums
    function [7:0] select_weight;
        input [511:0] weights;
        input [3:0]   plane;
        input integer slot;
        integer q;
        begin
            select_weight = 8'd0;
            for (q = 0; q < 4; q = q + 1)
                select_weight = select_weight | (weights[8*(16*q+slot) +: 8] & {8{plane[q]}});
        end
    endfunction

    reg  signed [18:0] pair_west   [0:3];
    reg  signed [18:0] pair_north  [0:3];
    reg  signed [18:0] pair_west_q  [0:3];
    reg  signed [18:0] pair_north_q [0:3];
    reg  signed [7:0]  weight [0:3];
    wire               sum_clk;

    // The plane is held one-hot, so the weight select is a single AND-OR
    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            weight[0] = select_weight(cfg_weights, tap_plane, 4*i);
            weight[1] = select_weight(cfg_weights, tap_plane, 4*i+1);
            weight[2] = select_weight(cfg_weights, tap_plane, 4*i+2);
            weight[3] = select_weight(cfg_weights, tap_plane, 4*i+3);
            pair_west[i]  = weight[0] * $signed({1'b0, tap_sample}) + weight[1] * $signed({1'b0, tap_west});
            pair_north[i] = weight[2] * $signed({1'b0, tap_north}) + weight[3] * $signed({1'b0, tap_north_west});
        end
    end

    rmx_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (tap_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            pair_west_q[i]  <= pair_west[i];
            pair_north_q[i] <= pair_north[i];
        end
    end

    // Round, shift and saturate
    wire signed [20:0] half = cfg_feature_shift == 4'd0 ? 21'sd0 : 21'sd1 <<< (cfg_feature_shift - 4'd1);
    reg  signed [20:0] rounded;
    reg  signed [20:0] shifted;
    reg  [31:0]        feature;
    wire               out_clk;

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            rounded = {{2{pair_west_q[i][18]}}, pair_west_q[i]} + {{2{pair_north_q[i][18]}}, pair_north_q[i]} + half;
            shifted = rounded >>> cfg_feature_shift;
            if (shifted > 21'sd127)
                feature[8*i +: 8] = 8'h7f;
            else if (shifted < -21'sd128)
                feature[8*i +: 8] = 8'h80;
            else
                feature[8*i +: 8] = shifted[7:0];
        end
    end

    rmx_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (sum_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_feature <= feature;
    end

endmodule

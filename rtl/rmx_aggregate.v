// Weighted sum of the candidate samples. Each weight times its sample is summed in groups of
// four and then in total, and the Q11 sum is rounded and clipped to 10 bits. When the weights
// sum to zero the centre sample, carried along from the window, is the result.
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

    output reg                          result_valid,
    output reg  [9:0]                   result_sample,
    output reg                          result_first,
    output reg                          result_last
);

    localparam K      = CANDIDATES;
    localparam GROUPS = (K + 3) / 4;

    integer k;
    genvar  g;

    // Stage valids
    reg  [2:0] valid;
    wire [3:0] stage_clk;

    always @(posedge clk) begin
        if (rst) begin
            valid        <= 3'd0;
            result_valid <= 1'b0;
        end else begin
            valid        <= {valid[1:0], weight_valid};
            result_valid <= valid[2];
        end
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : gate
            rmx_clock_gate u_gate (
                .clk         (clk),
                .enable      ((g == 0 ? weight_valid : valid[g-1]) | rst),
                .test_enable (test_enable),
                .gated_clk   (stage_clk[g])
            );
        end
    endgenerate

    // Token flags and fallback
    generate
        for (g = 0; g < 3; g = g + 1) begin : carry
            reg  [9:0] centre_sample;
            reg        fallback;
            reg        first;
            reg        last;

            if (g == 0) begin : head
                always @(posedge stage_clk[0]) begin
                    centre_sample <= weight_centre_sample;
                    fallback      <= weight_fallback;
                    first         <= weight_first;
                    last          <= weight_last;
                end
            end else begin : body
                always @(posedge stage_clk[g]) begin
                    centre_sample <= carry[g-1].centre_sample;
                    fallback      <= carry[g-1].fallback;
                    first         <= carry[g-1].first;
                    last          <= carry[g-1].last;
                end
            end
        end
    endgenerate

    // Products
    // A weight can exceed 2048 by up to 32, so a product needs 22 bits.
    reg  [22*K-1:0] product;
    reg  [22*K-1:0] product_q;

    always @* begin
        for (k = 0; k < K; k = k + 1)
            product[22*k +: 22] = weight_value[12*k +: 12] * weight_sample[10*k +: 10];
    end

    always @(posedge stage_clk[0]) begin
        product_q <= product;
    end

    // Sums of groups of four
    reg  [23*GROUPS-1:0] group_sum;
    reg  [23*GROUPS-1:0] group_sum_q;

    always @* begin
        group_sum = {23*GROUPS{1'b0}};
        for (k = 0; k < K; k = k + 1)
            group_sum[23*(k/4) +: 23] = group_sum[23*(k/4) +: 23] + {1'b0, product_q[22*k +: 22]};
    end

    always @(posedge stage_clk[1]) begin
        group_sum_q <= group_sum;
    end

    // Sum
    // Bits 9:0 of the sum never reach the result
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [22:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [22:10] total_q;

    always @* begin
        total = 23'd0;
        for (k = 0; k < GROUPS; k = k + 1)
            total = total + group_sum_q[23*k +: 23];
    end

    always @(posedge stage_clk[2]) begin
        total_q <= total[22:10];
    end

    // Round, clip and fallback
    wire [12:0] rounded = {1'b0, total_q[22:11]} + {12'd0, total_q[10]};

    always @(posedge stage_clk[3]) begin
        if (carry[2].fallback)
            result_sample <= carry[2].centre_sample;
        else if (|rounded[12:10])
            result_sample <= 10'd1023;
        else
            result_sample <= rounded[9:0];
        result_first <= carry[2].first;
        result_last  <= carry[2].last;
    end

endmodule

// Softmax weights. The largest score is found by a compare tree over two stages, each
// candidate's distance below it is shifted, clipped to 15 and looked up in the exponent table,
// and the entries are summed. The reciprocal of the sum comes from a 64-entry table on the six
// bits below its leading one, and each entry times the reciprocal, shifted back, is its weight.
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

    output reg                          weight_valid,
    output reg                          weight_first,
    output reg                          weight_last,
    output reg  [9:0]                   weight_centre_sample,
    output reg                          weight_fallback,
    output reg  [10*CANDIDATES-1:0]     weight_sample,
    output reg  [12*CANDIDATES-1:0]     weight_value
);

    localparam K      = CANDIDATES;
    localparam GROUPS = (K + 3) / 4;

    integer k;
    genvar  g;

    // Stage valids
    reg  [8:0] valid;
    wire [9:0] stage_clk;

    always @(posedge clk) begin
        if (rst) begin
            valid        <= 9'd0;
            weight_valid <= 1'b0;
        end else begin
            valid        <= {valid[7:0], score_valid};
            weight_valid <= valid[8];
        end
    end

    generate
        for (g = 0; g < 10; g = g + 1) begin : gate
            rmx_clock_gate u_gate (
                .clk         (clk),
                .enable      ((g == 0 ? score_valid : valid[g-1]) | rst),
                .test_enable (test_enable),
                .gated_clk   (stage_clk[g])
            );
        end
    endgenerate

    // Token flags and samples
    generate
        for (g = 0; g < 9; g = g + 1) begin : carry
            reg  [9:0]      centre_sample;
            reg             first;
            reg             last;
            reg  [10*K-1:0] sample;

            if (g == 0) begin : head
                always @(posedge stage_clk[0]) begin
                    centre_sample <= score_centre_sample;
                    first         <= score_first;
                    last          <= score_last;
                    sample        <= score_sample;
                end
            end else begin : body
                always @(posedge stage_clk[g]) begin
                    centre_sample <= carry[g-1].centre_sample;
                    first         <= carry[g-1].first;
                    last          <= carry[g-1].last;
                    sample        <= carry[g-1].sample;
                end
            end
        end
    endgenerate

    always @(posedge stage_clk[9]) begin
        weight_centre_sample <= carry[8].centre_sample;
        weight_first         <= carry[8].first;
        weight_last          <= carry[8].last;
        weight_sample        <= carry[8].sample;
    end

    // Max of each group of four
    // Missing members of the last group are filled with the invalid score, which never wins.
    reg  [18*4*GROUPS-1:0] padded;
    wire [18*GROUPS-1:0]   group_max;
    reg  [18*GROUPS-1:0]   group_max_q;
    reg  [18*K-1:0]        score_1;
    reg  [K-1:0]           enable_1;

    always @* begin
        padded = {4*GROUPS{18'h20000}};
        padded[18*K-1:0] = score_value;
    end

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            rmx_max_select #(
                .COUNT (4),
                .WIDTH (18)
            ) u_max (
                .values  (padded[18*4*g +: 18*4]),
                .maximum (group_max[18*g +: 18])
            );
        end
    endgenerate

    always @(posedge stage_clk[0]) begin
        group_max_q <= group_max;
        score_1     <= score_value;
        enable_1    <= score_enable;
    end

    // Max over the groups
    wire [17:0]     top;
    reg  [17:0]     top_q;
    reg  [18*K-1:0] score_2;
    reg  [K-1:0]    enable_2;

    rmx_max_select #(
        .COUNT (GROUPS),
        .WIDTH (18)
    ) u_top (
        .values  (group_max_q),
        .maximum (top)
    );

    always @(posedge stage_clk[1]) begin
        top_q    <= top;
        score_2  <= score_1;
        enable_2 <= enable_1;
    end

    // Distance below the max, shifted and clipped
    // For a valid candidate the 18-bit difference is 0 to 130560 and so never wraps.
    reg  [17:0]    distance;
    reg  [17:0]    shifted;
    reg  [4*K-1:0] index;
    reg  [4*K-1:0] index_q;
    reg  [K-1:0]   enable_3;

    always @* begin
        for (k = 0; k < K; k = k + 1) begin
            distance = top_q - score_2[18*k +: 18];
            shifted  = distance >> cfg_score_shift;
            index[4*k +: 4] = |shifted[17:4] ? 4'd15 : shifted[3:0];
        end
    end

    always @(posedge stage_clk[2]) begin
        index_q  <= index;
        enable_3 <= enable_2;
    end

    // Exponent table
    reg  [8*K-1:0] entry;

    always @* begin
        for (k = 0; k < K; k = k + 1)
            entry[8*k +: 8] = cfg_exp[8*index_q[4*k +: 4] +: 8] & {8{enable_3[k]}};
    end

    generate
        for (g = 3; g < 8; g = g + 1) begin : entry_carry
            reg  [8*K-1:0] entry_q;

            if (g == 3) begin : head
                always @(posedge stage_clk[3]) begin
                    entry_q <= entry;
                end
            end else begin : body
                always @(posedge stage_clk[g]) begin
                    entry_q <= entry_carry[g-1].entry_q;
                end
            end
        end
    endgenerate

    // Sums of groups of four
    reg  [10*GROUPS-1:0] group_sum;
    reg  [10*GROUPS-1:0] group_sum_q;

    always @* begin
        group_sum = {10*GROUPS{1'b0}};
        for (k = 0; k < K; k = k + 1)
            group_sum[10*(k/4) +: 10] = group_sum[10*(k/4) +: 10] + {2'b00, entry_carry[3].entry_q[8*k +: 8]};
    end

    always @(posedge stage_clk[4]) begin
        group_sum_q <= group_sum;
    end

    // Sum
    reg  [12:0] total;
    reg  [12:0] total_q;

    always @* begin
        total = 13'd0;
        for (k = 0; k < GROUPS; k = k + 1)
            total = total + {3'b000, group_sum_q[10*k +: 10]};
    end

    always @(posedge stage_clk[5]) begin
        total_q <= total;
    end

    // Leading one and the six bits below it
    reg  [3:0]  lead;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [12:0] normal;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [3:0]  lead_q;
    reg  [5:0]  fraction_q;
    reg         fallback_q;

    always @* begin
        lead = 4'd0;
        for (k = 0; k < 13; k = k + 1) begin
            if (total_q[k])
                lead = k[3:0];
        end
        normal = total_q << (4'd12 - lead);
    end

    always @(posedge stage_clk[6]) begin
        lead_q     <= lead;
        fraction_q <= normal[11:6];
        fallback_q <= total_q == 13'd0;
    end

    // Reciprocal table
    wire [11:0] reciprocal_table [0:63];
    reg  [11:0] reciprocal_q;
    reg  [3:0]  lead_r;
    reg         fallback_r;

    generate
        for (g = 0; g < 64; g = g + 1) begin : table_entry
            localparam [17:0] QUOTIENT = 18'd131072 / (18'd64 + g);
            assign reciprocal_table[g] = QUOTIENT[11:0];
        end
    endgenerate

    always @(posedge stage_clk[7]) begin
        reciprocal_q <= reciprocal_table[fraction_q];
        lead_r       <= lead_q;
        fallback_r   <= fallback_q;
    end

    // Entry times reciprocal
    reg  [19*K-1:0] product;
    reg  [19*K-1:0] product_q;
    reg  [3:0]      lead_p;
    reg             fallback_p;

    always @* begin
        for (k = 0; k < K; k = k + 1)
            product[19*k +: 19] = entry_carry[7].entry_q[8*k +: 8] * reciprocal_q;
    end

    always @(posedge stage_clk[8]) begin
        product_q  <= product;
        lead_p     <= lead_r;
        fallback_p <= fallback_r;
    end

    // Normalized weights
    // Bits 18:12 of the shifted product are always 0
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [18:0]     weight;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [12*K-1:0] weight_next;

    always @* begin
        for (k = 0; k < K; k = k + 1) begin
            weight = product_q[19*k +: 19] >> lead_p;
            weight_next[12*k +: 12] = weight[11:0];
        end
    end

    always @(posedge stage_clk[9]) begin
        weight_value    <= weight_next;
        weight_fallback <= fallback_p;
    end

endmodule

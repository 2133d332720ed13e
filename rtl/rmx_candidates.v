// Candidate select. Each of the K candidates takes one entry of the 7x7 window, chosen by the
// offset table of the centre's phase. The offsets are decoded into one-hot rows and columns a
// cycle ahead, from the early phase, so the window entries only meet an AND-OR select. The
// first stage selects and checks the edge masks, the second forces invalid candidates to zero.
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

    output reg                          cand_valid,
    output reg                          cand_first,
    output reg                          cand_last,
    output reg  [9:0]                   cand_centre_sample,
    output reg  [31:0]                  cand_centre_feature,
    output reg  [CANDIDATES-1:0]        cand_enable,
    output reg  [10*CANDIDATES-1:0]     cand_sample,
    output reg  [32*CANDIDATES-1:0]     cand_feature
);

    localparam K = CANDIDATES;

    integer k;
    integer row;
    integer col;

    // Select decode
    reg  [7*K-1:0]  decode_row;
    reg  [7*K-1:0]  decode_col;
    reg  [6:0]      offset;
    reg  [7*K-1:0]  select_row;
    reg  [7*K-1:0]  select_col;
    wire            decode_clk;

    always @* begin
        decode_row = {7*K{1'b0}};
        decode_col = {7*K{1'b0}};
        for (k = 0; k < K; k = k + 1) begin
            offset = cfg_offsets[7*(early_phase*K+k) +: 7];
            for (row = 0; row < 7; row = row + 1) begin
                decode_row[7*k+row] = offset[6] && offset[5:3] == row[2:0] && offset[2:0] != 3'd7;
                decode_col[7*k+row] = offset[2:0] == row[2:0];
            end
        end
    end

    rmx_clock_gate u_decode_gate (
        .clk         (clk),
        .enable      (early_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (decode_clk)
    );

    always @(posedge decode_clk) begin
        select_row <= decode_row;
        select_col <= decode_col;
    end

    // Window select and edge check
    reg  [42*K-1:0] pick;
    reg  [K-1:0]    pick_inside;
    reg  [42*K-1:0] picked;
    reg  [K-1:0]    picked_inside;
    reg  [41:0]     centre;
    reg             picked_valid;
    reg             picked_first;
    reg             picked_last;
    wire            select_clk;

    always @* begin
        pick = {42*K{1'b0}};
        for (k = 0; k < K; k = k + 1) begin
            for (row = 0; row < 7; row = row + 1) begin
                for (col = 0; col < 7; col = col + 1) begin
                    if (select_row[7*k+row] && select_col[7*k+col])
                        pick[42*k +: 42] = pick[42*k +: 42] | window[42*(7*row+col) +: 42];
                end
            end
            pick_inside[k] = |(select_row[7*k +: 7] & token_row_mask) && |(select_col[7*k +: 7] & token_col_mask);
        end
    end

    rmx_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (token_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (select_clk)
    );

    always @(posedge select_clk) begin
        picked        <= pick;
        picked_inside <= pick_inside;
        centre        <= window[42*24 +: 42];
        picked_first  <= token_first;
        picked_last   <= token_last;
    end

    always @(posedge clk) begin
        if (rst)
            picked_valid <= 1'b0;
        else
            picked_valid <= token_valid;
    end

    // Zero for invalid candidates
    wire output_clk;

    rmx_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (picked_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        for (k = 0; k < K; k = k + 1) begin
            cand_sample[10*k +: 10]  <= picked[42*k +: 10] & {10{picked_inside[k]}};
            cand_feature[32*k +: 32] <= picked[42*k+10 +: 32] & {32{picked_inside[k]}};
        end
        cand_enable         <= picked_inside;
        cand_centre_sample  <= centre[9:0];
        cand_centre_feature <= centre[41:10];
        cand_first          <= picked_first;
        cand_last           <= picked_last;
    end

    always @(posedge clk) begin
        if (rst)
            cand_valid <= 1'b0;
        else
            cand_valid <= picked_valid;
    end

endmodule

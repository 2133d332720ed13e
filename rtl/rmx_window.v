// Window of 7x7 entries of sample and features around the centre. The shift
// bundle and the raw slot samples are delayed three cycles to meet the
// features of the same shift, the six slot rows are rotated into line order,
// and the new column enters at column 6 at the end of T+3. A held self-shift
// moves only the columns of the finished line and keeps the new line's columns.
module rmx_window (
    input  wire          clk,
    input  wire          rst,
    input  wire          test_enable,

    input  wire          shift_valid,
    input  wire          shift_self,
    input  wire [1:0]    shift_hold,
    input  wire [9:0]    shift_sample,
    input  wire [12:0]   shift_col,
    input  wire [2:0]    shift_slot,
    input  wire          token_valid,
    input  wire [6:0]    token_row_mask,
    input  wire [6:0]    token_col_mask,
    input  wire [3:0]    token_phase,
    input  wire          token_first,
    input  wire          token_last,

    input  wire [59:0]   raw_rows,
    input  wire [191:0]  feat_rows,
    input  wire [31:0]   new_feature,

    output wire          late_valid,
    output wire          late_self,
    output wire [12:0]   late_col,
    output wire [2:0]    late_slot,

    output wire [2057:0] window,
    output reg           window_valid,
    output reg  [6:0]    window_row_mask,
    output reg  [6:0]    window_col_mask,
    output reg  [3:0]    window_phase,
    output reg           window_first,
    output reg           window_last,
    output wire          early_valid,
    output wire [3:0]    early_phase
);

    localparam STAGE_BITS = 109;
    localparam SLOT_LSB = 80;

    wire [STAGE_BITS-1:0] stage_in;
    wire                  stage_1_clk;
    wire                  stage_2_clk;
    wire                  stage_3_clk;
    wire                  token_clk;
    wire [1:0]            late_hold;
    wire [9:0]            late_sample;
    wire [59:0]           late_raw;
    wire [6:0]            late_row_mask;
    wire [6:0]            late_col_mask;
    wire                  late_first;
    wire                  late_last;
    wire                  late_input;

    reg  [STAGE_BITS-1:0] stage_1;
    reg  [STAGE_BITS-1:0] stage_2;
    reg  [STAGE_BITS-1:0] stage_3;
    reg  [3:1]            shift_valid_delay;
    reg  [3:1]            token_valid_delay;
    reg  [5:0]            rotation;
    reg  [5:0]            self_moves;
    reg  [251:0]          slot_entries;
    reg  [293:0]          new_column;

    integer row;
    integer slot;

    // Bundle delay to T+3
    assign stage_in = {shift_self, shift_hold, shift_sample, shift_col, shift_slot, raw_rows,
                       token_row_mask, token_col_mask, token_phase, token_first, token_last};

    always @(posedge clk) begin
        if (rst) begin
            shift_valid_delay <= 3'd0;
            token_valid_delay <= 3'd0;
        end else begin
            shift_valid_delay <= {shift_valid_delay[2:1], shift_valid};
            token_valid_delay <= {token_valid_delay[2:1], token_valid};
        end
    end

    rmx_clock_gate u_stage_1_gate (
        .clk         (clk),
        .enable      (shift_valid | token_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (stage_1_clk)
    );

    rmx_clock_gate u_stage_2_gate (
        .clk         (clk),
        .enable      (shift_valid_delay[1] | token_valid_delay[1] | rst),
        .test_enable (test_enable),
        .gated_clk   (stage_2_clk)
    );

    rmx_clock_gate u_stage_3_gate (
        .clk         (clk),
        .enable      (shift_valid_delay[2] | token_valid_delay[2] | rst),
        .test_enable (test_enable),
        .gated_clk   (stage_3_clk)
    );

    always @(posedge stage_1_clk) begin
        stage_1 <= stage_in;
    end

    always @(posedge stage_2_clk) begin
        stage_2 <= stage_1;
    end

    // The rotation is decoded a cycle early, because it selects every bit of the new column
    always @(posedge stage_3_clk) begin
        stage_3 <= stage_2;
        rotation <= 6'd1 << stage_2[SLOT_LSB +: 3];
    end

    assign late_valid = shift_valid_delay[3];
    assign {late_self, late_hold, late_sample, late_col, late_slot, late_raw,
            late_row_mask, late_col_mask, early_phase, late_first, late_last} = stage_3;
    assign early_valid = token_valid_delay[3];

    // New column, row j from slot (r + j) mod 6
    always @(*) begin
        for (slot = 0; slot < 6; slot = slot + 1)
            slot_entries[42*slot +: 42] = {feat_rows[32*slot +: 32], late_raw[10*slot +: 10]};
        new_column = {new_feature, late_sample, 252'd0};
        for (row = 0; row < 6; row = row + 1)
            for (slot = 0; slot < 6; slot = slot + 1)
                if (rotation[slot])
                    new_column[42*row +: 42] = new_column[42*row +: 42] | slot_entries[42*((slot + row) % 6) +: 42];
    end

    // Columns that a self-shift moves, by hold
    always @(*) begin
        case (late_hold)
            2'd0:    self_moves = 6'b111111;
            2'd1:    self_moves = 6'b011111;
            2'd2:    self_moves = 6'b001111;
            default: self_moves = 6'b000111;
        endcase
    end

    assign late_input = late_valid & ~late_self;

    // Window registers, one gate per column
    genvar column;
    genvar entry;
    generate
        for (column = 0; column < 7; column = column + 1) begin : g_column
            wire         column_clk;
            wire         column_load;
            wire [293:0] column_next;
            reg  [293:0] column_entries;

            if (column == 6) begin : g_new
                assign column_load = late_input;
                assign column_next = new_column;
            end else begin : g_move
                assign column_load = late_input | (late_valid & self_moves[column]);
                assign column_next = g_column[column+1].column_entries;
            end

            rmx_clock_gate u_gate (
                .clk         (clk),
                .enable      (column_load | rst),
                .test_enable (test_enable),
                .gated_clk   (column_clk)
            );

            always @(posedge column_clk) begin
                column_entries <= column_next;
            end

            for (entry = 0; entry < 7; entry = entry + 1) begin : g_entry
                assign window[42*(7*entry+column) +: 42] = column_entries[42*entry +: 42];
            end
        end
    endgenerate

    // Centre token in T+4
    rmx_clock_gate u_token_gate (
        .clk         (clk),
        .enable      (token_valid_delay[3] | rst),
        .test_enable (test_enable),
        .gated_clk   (token_clk)
    );

    always @(posedge clk) begin
        if (rst)
            window_valid <= 1'b0;
        else
            window_valid <= token_valid_delay[3];
    end

    always @(posedge token_clk) begin
        window_row_mask <= late_row_mask;
        window_col_mask <= late_col_mask;
        window_phase <= early_phase;
        window_first <= late_first;
        window_last <= late_last;
    end

endmodule

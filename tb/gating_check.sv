// Clock-gate check, bound into every unit that holds an rmx_clock_gate
`timescale 1ns / 1ps

// One gate against its unit clock. need_open and idle describe the cycle in which they are sampled,
// and the gated clock must then rise, or stay low, at the end of that cycle. Every signal is read
// at the falling edge of the unit clock, when the design is settled.
module gating_gate (
    input wire clk,
    input wire rst,
    input wire test_enable,
    input wire gated_clk,
    input wire need_open,
    input wire idle
);

    localparam int PRINT_LIMIT = 3;

    string path;
    realtime clock_rise = -1.0;
    realtime gate_rise = -1.0;
    int  rises = 0;
    bit  armed = 1'b0;
    bit  expect_open = 1'b0;
    bit  expect_closed = 1'b0;
    bit  reset_cycle = 1'b0;
    bit  load_cycle = 1'b0;
    int  reset_checks = 0;
    int  load_checks = 0;
    int  idle_checks = 0;
    int  edge_checks = 0;
    int  errors = 0;

    task automatic report(input string message);
        errors++;
        if (errors <= PRINT_LIMIT)
            $display("GATING ERROR %0t %s: %s", $realtime, path, message);
    endtask

    initial
        path = $sformatf("%m");

    always @(posedge clk)
        clock_rise = $realtime;

    // A rise that the unit clock did not make
    always @(posedge gated_clk) begin
        rises++;
        gate_rise = $realtime;
        if (armed && clk !== 1'b1)
            report("gated clock rose while the unit clock was low");
    end

    always @(negedge clk) begin
        bit pulsed;

        if (armed) begin
            pulsed = rises > 0;
            if (rises > 1)
                report($sformatf("gated clock rose %0d times in one cycle", rises));
            else if (pulsed && gate_rise != clock_rise)
                report("gated clock rose away from the unit clock's rising edge");
            else if (pulsed)
                edge_checks++;
            if (expect_open && !pulsed)
                report(reset_cycle ? "gate closed in a reset cycle" : "gate closed in a cycle whose data must load");
            if (expect_closed && pulsed)
                report("gate open while its unit is idle");
            if (reset_cycle)
                reset_checks++;
            else if (load_cycle)
                load_checks++;
            if (expect_closed)
                idle_checks++;
        end
        rises = 0;

        // Nothing is judged before the unit's first reset
        if (rst === 1'b1)
            armed = 1'b1;
        reset_cycle = armed && rst === 1'b1;
        load_cycle = armed && (need_open === 1'b1 || test_enable === 1'b1);
        expect_open = reset_cycle || load_cycle;
        expect_closed = armed && rst === 1'b0 && test_enable === 1'b0 && idle === 1'b1;
    end

    final
        $display("gating: gate %m reset %0d load %0d idle %0d edges %0d errors %0d",
                 reset_checks, load_checks, idle_checks, edge_checks, errors);

endmodule

// Every gate wrapper in the design, so that a gate without a check shows in the counts
module gating_instance;

    final
        $display("gating: instance %m");

endmodule

// Fixed-depth pipeline: stage g loads the data that entered g cycles earlier
module gating_pipeline #(
    parameter int STAGES = 1
) (
    input wire              clk,
    input wire              rst,
    input wire              test_enable,
    input wire              in_valid,
    input wire [STAGES-1:0] stage_clk
);

    logic [STAGES:0] history = '0;
    wire  [STAGES:0] entered = {history[STAGES:1], in_valid};
    wire             idle = ~|entered[STAGES-1:0];

    always @(negedge clk)
        history <= rst === 1'b1 ? '0 : {history[STAGES-1:1], in_valid, 1'b0};

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
            gating_gate u_check (
                .clk         (clk),
                .rst         (rst),
                .test_enable (test_enable),
                .gated_clk   (stage_clk[stage]),
                .need_open   (entered[stage]),
                .idle        (idle)
            );
        end
    endgenerate

endmodule

// Candidate select: the decode takes the early token a cycle ahead of the select, whose picks
// are zeroed in the cycle after
module gating_candidates (
    input wire clk,
    input wire rst,
    input wire test_enable,
    input wire early_valid,
    input wire token_valid,
    input wire decode_clk,
    input wire select_clk,
    input wire output_clk
);

    logic token_before = 1'b0;
    wire  idle = ~early_valid & ~token_valid & ~token_before;

    always @(negedge clk)
        token_before <= rst === 1'b1 ? 1'b0 : token_valid;

    gating_gate u_decode (
        .clk (clk), .rst (rst), .test_enable (test_enable), .gated_clk (decode_clk),
        .need_open (early_valid), .idle (idle)
    );

    gating_gate u_select (
        .clk (clk), .rst (rst), .test_enable (test_enable), .gated_clk (select_clk),
        .need_open (token_valid), .idle (idle)
    );

    gating_gate u_output (
        .clk (clk), .rst (rst), .test_enable (test_enable), .gated_clk (output_clk),
        .need_open (token_before), .idle (idle)
    );

endmodule

// Window: the shift bundle is delayed three cycles to meet its features, and the columns and the
// centre token load in the third cycle after the shift command
module gating_window (
    input wire       clk,
    input wire       rst,
    input wire       test_enable,
    input wire       shift_valid,
    input wire       shift_self,
    input wire [1:0] shift_hold,
    input wire       token_valid,
    input wire       stage_1_clk,
    input wire       stage_2_clk,
    input wire       stage_3_clk,
    input wire       token_clk,
    input wire [6:0] column_clk
);

    logic [3:1] shift_before = '0;
    logic [3:1] token_before = '0;
    logic [3:1] self_before = '0;
    logic [1:0] hold_before [1:3];
    logic [6:0] column_moves;

    wire  [3:0] busy = {shift_before | token_before, shift_valid | token_valid};
    wire        idle = ~|busy;
    wire        late_input = shift_before[3] & ~self_before[3];

    initial
        for (int delay = 1; delay <= 3; delay++)
            hold_before[delay] = 2'd0;

    always @(negedge clk) begin
        shift_before <= rst === 1'b1 ? '0 : {shift_before[2:1], shift_valid};
        token_before <= rst === 1'b1 ? '0 : {token_before[2:1], token_valid};
        self_before <= {self_before[2:1], shift_self};
        hold_before[1] <= shift_hold;
        hold_before[2] <= hold_before[1];
        hold_before[3] <= hold_before[2];
    end

    // An input shift moves every column; a self-shift holding n new columns moves columns 0 to 5-n
    always @* begin
        column_moves[6] = late_input;
        for (int column = 0; column < 6; column++)
            column_moves[column] = late_input || (shift_before[3] && column + int'(hold_before[3]) <= 5);
    end

    gating_gate u_stage_1 (
        .clk (clk), .rst (rst), .test_enable (test_enable), .gated_clk (stage_1_clk),
        .need_open (busy[0]), .idle (idle)
    );

    gating_gate u_stage_2 (
        .clk (clk), .rst (rst), .test_enable (test_enable), .gated_clk (stage_2_clk),
        .need_open (busy[1]), .idle (idle)
    );

    gating_gate u_stage_3 (
        .clk (clk), .rst (rst), .test_enable (test_enable), .gated_clk (stage_3_clk),
        .need_open (busy[2]), .idle (idle)
    );

    gating_gate u_token (
        .clk (clk), .rst (rst), .test_enable (test_enable), .gated_clk (token_clk),
        .need_open (token_before[3]), .idle (idle)
    );

    genvar column;
    generate
        for (column = 0; column < 7; column = column + 1) begin : g_column
            gating_gate u_check (
                .clk (clk), .rst (rst), .test_enable (test_enable), .gated_clk (column_clk[column]),
                .need_open (column_moves[column]), .idle (idle)
            );
        end
    endgenerate

endmodule

// Line-buffer slot: the streamed word takes one entry on every input shift. The word read ahead
// has no fixed cycle, so its gate is only held closed once the slot has seen no shift for a while.
module gating_slot (
    input wire clk,
    input wire rst,
    input wire test_enable,
    input wire shift_valid,
    input wire shift_self,
    input wire active_clk,
    input wire standby_clk
);

    localparam int QUIET = 8;

    logic [QUIET-1:1] shift_before = '0;
    wire              idle = ~shift_valid & ~|shift_before;

    always @(negedge clk)
        shift_before <= rst === 1'b1 ? '0 : {shift_before[QUIET-2:1], shift_valid};

    gating_gate u_active (
        .clk (clk), .rst (rst), .test_enable (test_enable), .gated_clk (active_clk),
        .need_open (shift_valid & ~shift_self), .idle (idle)
    );

    gating_gate u_standby (
        .clk (clk), .rst (rst), .test_enable (test_enable), .gated_clk (standby_clk),
        .need_open (1'b0), .idle (idle)
    );

endmodule

// Configuration banks. The packets are followed as the interface specification gives them, and
// a data beat's write lands in the cycle after the beat.
module gating_config #(
    parameter int CANDIDATES = 8
) (
    input wire        clk,
    input wire        rst,
    input wire        test_enable,
    input wire        config_valid,
    input wire [15:0] config_data,
    input wire        config_last,
    input wire        config_close,
    input wire        geometry_clk,
    input wire [3:0]  weight_clk,
    input wire        exp_clk,
    input wire [15:0] offset_clk
);

    logic        in_packet = 1'b0;
    logic        packet_good = 1'b0;
    logic [12:0] address = '0;
    logic        beat_before = 1'b0;
    logic        write_geometry = 1'b0;
    logic [3:0]  write_weight = '0;
    logic        write_exp = 1'b0;
    logic [15:0] write_offset = '0;

    wire idle = ~config_valid & ~beat_before;

    always @(negedge clk) begin
        int target;
        bit writes;

        writes = config_valid === 1'b1 && in_packet && !config_close && packet_good && !address[12];
        target = int'(address[11:0]);
        write_geometry <= writes && target <= 'h003;
        write_exp <= writes && target >= 'h060 && target <= 'h06f;
        for (int plane = 0; plane < 4; plane++)
            write_weight[plane] <= writes && target >= 'h010 + 16 * plane && target < 'h020 + 16 * plane;
        for (int phase = 0; phase < 16; phase++)
            write_offset[phase] <= writes && target >= 'h100 + 32 * phase && target < 'h100 + 32 * phase + CANDIDATES;

        if (rst === 1'b1) begin
            in_packet <= 1'b0;
            packet_good <= 1'b0;
            beat_before <= 1'b0;
            write_geometry <= 1'b0;
            write_weight <= '0;
            write_exp <= 1'b0;
            write_offset <= '0;
        end else begin
            beat_before <= config_valid === 1'b1;
            if (config_valid === 1'b1) begin
                in_packet <= !config_last;
                if (!in_packet) begin
                    packet_good <= config_data[15:12] == 4'hc;
                    address <= {1'b0, config_data[11:0]};
                end else if (!address[12]) begin
                    address <= address + 13'd1;
                end
            end
        end
    end

    gating_gate u_geometry (
        .clk (clk), .rst (rst), .test_enable (test_enable), .gated_clk (geometry_clk),
        .need_open (write_geometry), .idle (idle)
    );

    gating_gate u_exp (
        .clk (clk), .rst (rst), .test_enable (test_enable), .gated_clk (exp_clk),
        .need_open (write_exp), .idle (idle)
    );

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_weight
            gating_gate u_check (
                .clk (clk), .rst (rst), .test_enable (test_enable), .gated_clk (weight_clk[bank]),
                .need_open (write_weight[bank]), .idle (idle)
            );
        end
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_offset
            gating_gate u_check (
                .clk (clk), .rst (rst), .test_enable (test_enable), .gated_clk (offset_clk[bank]),
                .need_open (write_offset[bank]), .idle (idle)
            );
        end
    endgenerate

endmodule

// Output stage: a result must be stored while the output register holds a beat that is not
// taken, and the status snapshot loads in the cycle of the request
module gating_axis_out (
    input wire clk,
    input wire rst,
    input wire test_enable,
    input wire result_valid,
    input wire status_request,
    input wire m_axis_tvalid,
    input wire m_axis_tready,
    input wire fifo_clk,
    input wire snap_clk
);

    wire idle = ~result_valid & ~status_request;

    gating_gate u_fifo (
        .clk (clk), .rst (rst), .test_enable (test_enable), .gated_clk (fifo_clk),
        .need_open (result_valid & m_axis_tvalid & ~m_axis_tready), .idle (idle)
    );

    gating_gate u_snap (
        .clk (clk), .rst (rst), .test_enable (test_enable), .gated_clk (snap_clk),
        .need_open (status_request), .idle (idle)
    );

endmodule

// Binds
bind rmx_clock_gate gating_instance u_gating_instance ();

bind rmx_feature gating_pipeline #(.STAGES(3)) u_gating (
    .clk (clk), .rst (rst), .test_enable (test_enable), .in_valid (in_valid),
    .stage_clk ({out_clk, sum_clk, tap_clk})
);

bind rmx_similarity gating_pipeline #(.STAGES(2)) u_gating (
    .clk (clk), .rst (rst), .test_enable (test_enable), .in_valid (cand_valid),
    .stage_clk ({score_clk, pair_clk})
);

bind rmx_softmax gating_pipeline #(.STAGES(10)) u_gating (
    .clk (clk), .rst (rst), .test_enable (test_enable), .in_valid (score_valid),
    .stage_clk (stage_clk)
);

bind rmx_aggregate gating_pipeline #(.STAGES(4)) u_gating (
    .clk (clk), .rst (rst), .test_enable (test_enable), .in_valid (weight_valid),
    .stage_clk (stage_clk)
);

bind rmx_candidates gating_candidates u_gating (
    .clk (clk), .rst (rst), .test_enable (test_enable), .early_valid (early_valid),
    .token_valid (token_valid), .decode_clk (decode_clk), .select_clk (select_clk),
    .output_clk (output_clk)
);

bind rmx_window gating_window u_gating (
    .clk (clk), .rst (rst), .test_enable (test_enable), .shift_valid (shift_valid),
    .shift_self (shift_self), .shift_hold (shift_hold), .token_valid (token_valid),
    .stage_1_clk (stage_1_clk), .stage_2_clk (stage_2_clk), .stage_3_clk (stage_3_clk),
    .token_clk (token_clk),
    .column_clk ({g_column[6].column_clk, g_column[5].column_clk, g_column[4].column_clk,
                  g_column[3].column_clk, g_column[2].column_clk, g_column[1].column_clk,
                  g_column[0].column_clk})
);

bind rmx_raw_slot gating_slot u_gating (
    .clk (clk), .rst (rst), .test_enable (test_enable), .shift_valid (shift_valid),
    .shift_self (shift_self), .active_clk (active_clk), .standby_clk (standby_clk)
);

bind rmx_feat_slot gating_slot u_gating (
    .clk (clk), .rst (rst), .test_enable (test_enable), .shift_valid (late_valid),
    .shift_self (late_self), .active_clk (active_clk), .standby_clk (standby_clk)
);

bind rmx_config gating_config #(.CANDIDATES(CANDIDATES)) u_gating (
    .clk (clk), .rst (rst), .test_enable (test_enable), .config_valid (config_valid),
    .config_data (config_data), .config_last (config_last), .config_close (config_close),
    .geometry_clk (geometry_clk),
    .weight_clk ({g_weight_bank[3].bank_clk, g_weight_bank[2].bank_clk, g_weight_bank[1].bank_clk,
                  g_weight_bank[0].bank_clk}),
    .exp_clk (exp_clk),
    .offset_clk ({g_offset_bank[15].bank_clk, g_offset_bank[14].bank_clk, g_offset_bank[13].bank_clk,
                  g_offset_bank[12].bank_clk, g_offset_bank[11].bank_clk, g_offset_bank[10].bank_clk,
                  g_offset_bank[9].bank_clk, g_offset_bank[8].bank_clk, g_offset_bank[7].bank_clk,
                  g_offset_bank[6].bank_clk, g_offset_bank[5].bank_clk, g_offset_bank[4].bank_clk,
                  g_offset_bank[3].bank_clk, g_offset_bank[2].bank_clk, g_offset_bank[1].bank_clk,
                  g_offset_bank[0].bank_clk})
);

bind rmx_axis_out gating_axis_out u_gating (
    .clk (clk), .rst (rst), .test_enable (test_enable), .result_valid (result_valid),
    .status_request (status_request), .m_axis_tvalid (m_axis_tvalid), .m_axis_tready (m_axis_tready),
    .fifo_clk (fifo_clk), .snap_clk (snap_clk)
);

// Remosaic engine top level
module remosaic #(
    parameter CANDIDATES = 8
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_clk,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out,

    input  wire [15:0] s_axis_tdata,
    input  wire [1:0]  s_axis_tuser,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,

    output wire [15:0] m_axis_tdata,
    output wire [1:0]  m_axis_tuser,
    output wire        m_axis_tlast,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready
);

    // Reset fan-out positions
    localparam AXIS_IN     = 0;
    localparam FRAME_CTRL  = 1;
    localparam CONFIG      = 2;
    localparam FEATURE     = 3;
    localparam RAW_SLOT    = 4;
    localparam FEAT_SLOT   = 10;
    localparam WINDOW      = 16;
    localparam SELECT      = 17;
    localparam SIMILARITY  = 18;
    localparam SOFTMAX     = 19;
    localparam AGGREGATE   = 20;
    localparam AXIS_OUT    = 21;
    localparam UNITS       = 22;

    // Clock root
    wire clk;

    rmx_clock_mux u_clock_mux (
        .core_clk  (core_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (clk)
    );

    // Reset synchronizer and two fan-out stages of equal depth to every unit
    wire reset_n_sync;
    reg [UNITS-1:0] reset_stage_one;
    reg [UNITS-1:0] reset_stage_two;

    rmx_sync u_reset_sync (
        .clk      (clk),
        .data_in  (core_rst_n),
        .data_out (reset_n_sync)
    );

    always @(posedge clk) begin
        reset_stage_one <= {UNITS{~reset_n_sync}};
        reset_stage_two <= reset_stage_one;
    end

    // The port registers stay low while any stage of their reset chain is asserted
    wire in_port_hold = ~reset_n_sync | reset_stage_one[AXIS_IN] | reset_stage_two[AXIS_IN];
    wire out_port_hold = ~reset_n_sync | reset_stage_one[AXIS_OUT] | reset_stage_two[AXIS_OUT];

    // Chains are stitched after placement between scan_in and the scan_mode gate
    assign scan_out = scan_in & {16{scan_mode}};

    // Input stage
    wire        allow_after_transfer;
    wire        allow_after_idle;
    wire        in_transfer;
    wire        beat_valid;
    wire [15:0] beat_data;
    wire [1:0]  beat_user;
    wire        beat_last;
    wire        beat_take;

    rmx_axis_in u_axis_in (
        .clk                  (clk),
        .rst                  (reset_stage_two[AXIS_IN]),
        .port_hold            (in_port_hold),
        .s_axis_tdata         (s_axis_tdata),
        .s_axis_tuser         (s_axis_tuser),
        .s_axis_tlast         (s_axis_tlast),
        .s_axis_tvalid        (s_axis_tvalid),
        .s_axis_tready        (s_axis_tready),
        .allow_after_transfer (allow_after_transfer),
        .allow_after_idle     (allow_after_idle),
        .in_transfer          (in_transfer),
        .beat_valid           (beat_valid),
        .beat_data            (beat_data),
        .beat_user            (beat_user),
        .beat_last            (beat_last),
        .beat_take            (beat_take)
    );

    // Frame control
    wire [13:0] cfg_width;
    wire [13:0] cfg_height;
    wire [3:0]  cfg_feature_shift;
    wire [3:0]  cfg_score_shift;
    wire [511:0] cfg_weights;
    wire [127:0] cfg_exp;
    wire [7*16*CANDIDATES-1:0] cfg_offsets;

    wire        config_valid;
    wire [15:0] config_data;
    wire        config_last;
    wire        config_close;
    wire        packet_done;
    wire        packet_rejected;

    wire        shift_valid;
    wire        shift_self;
    wire [1:0]  shift_hold;
    wire [9:0]  shift_sample;
    wire [12:0] shift_col;
    wire        shift_row_first;
    wire [1:0]  shift_plane;
    wire [2:0]  shift_slot;
    wire        token_valid;
    wire [6:0]  token_row_mask;
    wire [6:0]  token_col_mask;
    wire [3:0]  token_phase;
    wire        token_first;
    wire        token_last;

    wire        sample_return;
    wire        status_return;
    wire        status_busy;
    wire        status_request;
    wire [2:0]  status_code;
    wire [15:0] count_frames;
    wire [15:0] count_lines;
    wire [15:0] count_short;
    wire [15:0] count_long;
    wire [15:0] count_dropped;
    wire [15:0] count_early;
    wire [15:0] count_rejected;

    rmx_frame_ctrl u_frame_ctrl (
        .clk                  (clk),
        .rst                  (reset_stage_two[FRAME_CTRL]),
        .in_transfer          (in_transfer),
        .in_ready             (s_axis_tready),
        .beat_valid           (beat_valid),
        .beat_data            (beat_data),
        .beat_user            (beat_user),
        .beat_last            (beat_last),
        .beat_take            (beat_take),
        .allow_after_transfer (allow_after_transfer),
        .allow_after_idle     (allow_after_idle),
        .cfg_width            (cfg_width),
        .cfg_height           (cfg_height),
        .config_valid         (config_valid),
        .config_data          (config_data),
        .config_last          (config_last),
        .config_close         (config_close),
        .packet_done          (packet_done),
        .packet_rejected      (packet_rejected),
        .shift_valid          (shift_valid),
        .shift_self           (shift_self),
        .shift_hold           (shift_hold),
        .shift_sample         (shift_sample),
        .shift_col            (shift_col),
        .shift_row_first      (shift_row_first),
        .shift_plane          (shift_plane),
        .shift_slot           (shift_slot),
        .token_valid          (token_valid),
        .token_row_mask       (token_row_mask),
        .token_col_mask       (token_col_mask),
        .token_phase          (token_phase),
        .token_first          (token_first),
        .token_last           (token_last),
        .sample_return        (sample_return),
        .status_return        (status_return),
        .status_busy          (status_busy),
        .status_request       (status_request),
        .status_code          (status_code),
        .count_frames         (count_frames),
        .count_lines          (count_lines),
        .count_short          (count_short),
        .count_long           (count_long),
        .count_dropped        (count_dropped),
        .count_early          (count_early),
        .count_rejected       (count_rejected)
    );

    // Configuration
    rmx_config #(
        .CANDIDATES (CANDIDATES)
    ) u_config (
        .clk               (clk),
        .rst               (reset_stage_two[CONFIG]),
        .test_enable       (scan_en),
        .config_valid      (config_valid),
        .config_data       (config_data),
        .config_last       (config_last),
        .config_close      (config_close),
        .packet_done       (packet_done),
        .packet_rejected   (packet_rejected),
        .cfg_width         (cfg_width),
        .cfg_height        (cfg_height),
        .cfg_feature_shift (cfg_feature_shift),
        .cfg_score_shift   (cfg_score_shift),
        .cfg_weights       (cfg_weights),
        .cfg_exp           (cfg_exp),
        .cfg_offsets       (cfg_offsets)
    );

    // Line-buffer slots
    wire [59:0]  raw_rows;
    wire [191:0] feat_rows;
    wire         late_valid;
    wire         late_self;
    wire [12:0]  late_col;
    wire [2:0]   late_slot;
    wire [31:0]  feature;

    rmx_raw_slot #(
        .SLOT (0)
    ) u_raw_slot_0 (
        .clk          (clk),
        .rst          (reset_stage_two[RAW_SLOT + 0]),
        .test_enable  (scan_en),
        .scan_en      (scan_en),
        .shift_valid  (shift_valid),
        .shift_self   (shift_self),
        .shift_col    (shift_col),
        .shift_sample (shift_sample),
        .shift_slot   (shift_slot),
        .cfg_width    (cfg_width),
        .rd_sample    (raw_rows[9:0])
    );

    rmx_raw_slot #(
        .SLOT (1)
    ) u_raw_slot_1 (
        .clk          (clk),
        .rst          (reset_stage_two[RAW_SLOT + 1]),
        .test_enable  (scan_en),
        .scan_en      (scan_en),
        .shift_valid  (shift_valid),
        .shift_self   (shift_self),
        .shift_col    (shift_col),
        .shift_sample (shift_sample),
        .shift_slot   (shift_slot),
        .cfg_width    (cfg_width),
        .rd_sample    (raw_rows[19:10])
    );

    rmx_raw_slot #(
        .SLOT (2)
    ) u_raw_slot_2 (
        .clk          (clk),
        .rst          (reset_stage_two[RAW_SLOT + 2]),
        .test_enable  (scan_en),
        .scan_en      (scan_en),
        .shift_valid  (shift_valid),
        .shift_self   (shift_self),
        .shift_col    (shift_col),
        .shift_sample (shift_sample),
        .shift_slot   (shift_slot),
        .cfg_width    (cfg_width),
        .rd_sample    (raw_rows[29:20])
    );

    rmx_raw_slot #(
        .SLOT (3)
    ) u_raw_slot_3 (
        .clk          (clk),
        .rst          (reset_stage_two[RAW_SLOT + 3]),
        .test_enable  (scan_en),
        .scan_en      (scan_en),
        .shift_valid  (shift_valid),
        .shift_self   (shift_self),
        .shift_col    (shift_col),
        .shift_sample (shift_sample),
        .shift_slot   (shift_slot),
        .cfg_width    (cfg_width),
        .rd_sample    (raw_rows[39:30])
    );

    rmx_raw_slot #(
        .SLOT (4)
    ) u_raw_slot_4 (
        .clk          (clk),
        .rst          (reset_stage_two[RAW_SLOT + 4]),
        .test_enable  (scan_en),
        .scan_en      (scan_en),
        .shift_valid  (shift_valid),
        .shift_self   (shift_self),
        .shift_col    (shift_col),
        .shift_sample (shift_sample),
        .shift_slot   (shift_slot),
        .cfg_width    (cfg_width),
        .rd_sample    (raw_rows[49:40])
    );

    rmx_raw_slot #(
        .SLOT (5)
    ) u_raw_slot_5 (
        .clk          (clk),
        .rst          (reset_stage_two[RAW_SLOT + 5]),
        .test_enable  (scan_en),
        .scan_en      (scan_en),
        .shift_valid  (shift_valid),
        .shift_self   (shift_self),
        .shift_col    (shift_col),
        .shift_sample (shift_sample),
        .shift_slot   (shift_slot),
        .cfg_width    (cfg_width),
        .rd_sample    (raw_rows[59:50])
    );

    rmx_feat_slot #(
        .SLOT (0)
    ) u_feat_slot_0 (
        .clk         (clk),
        .rst         (reset_stage_two[FEAT_SLOT + 0]),
        .test_enable (scan_en),
        .scan_en     (scan_en),
        .late_valid  (late_valid),
        .late_self   (late_self),
        .late_col    (late_col),
        .late_slot   (late_slot),
        .wr_feature  (feature),
        .cfg_width   (cfg_width),
        .rd_feature  (feat_rows[31:0])
    );

    rmx_feat_slot #(
        .SLOT (1)
    ) u_feat_slot_1 (
        .clk         (clk),
        .rst         (reset_stage_two[FEAT_SLOT + 1]),
        .test_enable (scan_en),
        .scan_en     (scan_en),
        .late_valid  (late_valid),
        .late_self   (late_self),
        .late_col    (late_col),
        .late_slot   (late_slot),
        .wr_feature  (feature),
        .cfg_width   (cfg_width),
        .rd_feature  (feat_rows[63:32])
    );

    rmx_feat_slot #(
        .SLOT (2)
    ) u_feat_slot_2 (
        .clk         (clk),
        .rst         (reset_stage_two[FEAT_SLOT + 2]),
        .test_enable (scan_en),
        .scan_en     (scan_en),
        .late_valid  (late_valid),
        .late_self   (late_self),
        .late_col    (late_col),
        .late_slot   (late_slot),
        .wr_feature  (feature),
        .cfg_width   (cfg_width),
        .rd_feature  (feat_rows[95:64])
    );

    rmx_feat_slot #(
        .SLOT (3)
    ) u_feat_slot_3 (
        .clk         (clk),
        .rst         (reset_stage_two[FEAT_SLOT + 3]),
        .test_enable (scan_en),
        .scan_en     (scan_en),
        .late_valid  (late_valid),
        .late_self   (late_self),
        .late_col    (late_col),
        .late_slot   (late_slot),
        .wr_feature  (feature),
        .cfg_width   (cfg_width),
        .rd_feature  (feat_rows[127:96])
    );

    rmx_feat_slot #(
        .SLOT (4)
    ) u_feat_slot_4 (
        .clk         (clk),
        .rst         (reset_stage_two[FEAT_SLOT + 4]),
        .test_enable (scan_en),
        .scan_en     (scan_en),
        .late_valid  (late_valid),
        .late_self   (late_self),
        .late_col    (late_col),
        .late_slot   (late_slot),
        .wr_feature  (feature),
        .cfg_width   (cfg_width),
        .rd_feature  (feat_rows[159:128])
    );

    rmx_feat_slot #(
        .SLOT (5)
    ) u_feat_slot_5 (
        .clk         (clk),
        .rst         (reset_stage_two[FEAT_SLOT + 5]),
        .test_enable (scan_en),
        .scan_en     (scan_en),
        .late_valid  (late_valid),
        .late_self   (late_self),
        .late_col    (late_col),
        .late_slot   (late_slot),
        .wr_feature  (feature),
        .cfg_width   (cfg_width),
        .rd_feature  (feat_rows[191:160])
    );

    // Feature projection, north taps from the slot of the line above
    wire [2:0] north_slot = (shift_slot == 3'd0) ? 3'd5 : shift_slot - 3'd1;
    reg  [9:0] north_sample;

    always @* begin
        case (north_slot)
            3'd0: north_sample = raw_rows[9:0];
            3'd1: north_sample = raw_rows[19:10];
            3'd2: north_sample = raw_rows[29:20];
            3'd3: north_sample = raw_rows[39:30];
            3'd4: north_sample = raw_rows[49:40];
            default: north_sample = raw_rows[59:50];
        endcase
    end


    // The slots and the window follow the delayed shift command, so these two
    // valid-aligned copies have no reader here
    /* verilator lint_off UNUSEDSIGNAL */
    wire       feature_valid;
    wire [3:0] window_phase;
    /* verilator lint_on UNUSEDSIGNAL */

    rmx_feature u_feature (
        .clk               (clk),
        .rst               (reset_stage_two[FEATURE]),
        .test_enable       (scan_en),
        .in_valid          (shift_valid & ~shift_self),
        .in_sample         (shift_sample),
        .in_north          (north_sample),
        .in_col_first      (shift_col == 13'd0),
        .in_row_first      (shift_row_first),
        .in_plane          (shift_plane),
        .cfg_weights       (cfg_weights),
        .cfg_feature_shift (cfg_feature_shift),
        .out_valid         (feature_valid),
        .out_feature       (feature)
    );

    // Window
    wire [2057:0] window;
    wire          window_valid;
    wire [6:0]    window_row_mask;
    wire [6:0]    window_col_mask;
    wire          window_first;
    wire          window_last;
    wire          early_valid;
    wire [3:0]    early_phase;

    rmx_window u_window (
        .clk             (clk),
        .rst             (reset_stage_two[WINDOW]),
        .test_enable     (scan_en),
        .shift_valid     (shift_valid),
        .shift_self      (shift_self),
        .shift_hold      (shift_hold),
        .shift_sample    (shift_sample),
        .shift_col       (shift_col),
        .shift_slot      (shift_slot),
        .token_valid     (token_valid),
        .token_row_mask  (token_row_mask),
        .token_col_mask  (token_col_mask),
        .token_phase     (token_phase),
        .token_first     (token_first),
        .token_last      (token_last),
        .raw_rows        (raw_rows),
        .feat_rows       (feat_rows),
        .new_feature     (feature),
        .late_valid      (late_valid),
        .late_self       (late_self),
        .late_col        (late_col),
        .late_slot       (late_slot),
        .window          (window),
        .window_valid    (window_valid),
        .window_row_mask (window_row_mask),
        .window_col_mask (window_col_mask),
        .window_phase    (window_phase),
        .window_first    (window_first),
        .window_last     (window_last),
        .early_valid     (early_valid),
        .early_phase     (early_phase)
    );

    // Compute chain
    wire                       cand_valid;
    wire                       cand_first;
    wire                       cand_last;
    wire [9:0]                 cand_centre_sample;
    wire [31:0]                cand_centre_feature;
    wire [CANDIDATES-1:0]      cand_enable;
    wire [10*CANDIDATES-1:0]   cand_sample;
    wire [32*CANDIDATES-1:0]   cand_feature;

    rmx_candidates #(
        .CANDIDATES (CANDIDATES)
    ) u_candidates (
        .clk                 (clk),
        .rst                 (reset_stage_two[SELECT]),
        .test_enable         (scan_en),
        .window              (window),
        .token_valid         (window_valid),
        .token_row_mask      (window_row_mask),
        .token_col_mask      (window_col_mask),
        .token_first         (window_first),
        .token_last          (window_last),
        .early_valid         (early_valid),
        .early_phase         (early_phase),
        .cfg_offsets         (cfg_offsets),
        .cand_valid          (cand_valid),
        .cand_first          (cand_first),
        .cand_last           (cand_last),
        .cand_centre_sample  (cand_centre_sample),
        .cand_centre_feature (cand_centre_feature),
        .cand_enable         (cand_enable),
        .cand_sample         (cand_sample),
        .cand_feature        (cand_feature)
    );

    wire                       score_valid;
    wire                       score_first;
    wire                       score_last;
    wire [9:0]                 score_centre_sample;
    wire [CANDIDATES-1:0]      score_enable;
    wire [10*CANDIDATES-1:0]   score_sample;
    wire [18*CANDIDATES-1:0]   score_value;

    rmx_similarity #(
        .CANDIDATES (CANDIDATES)
    ) u_similarity (
        .clk                 (clk),
        .rst                 (reset_stage_two[SIMILARITY]),
        .test_enable         (scan_en),
        .cand_valid          (cand_valid),
        .cand_first          (cand_first),
        .cand_last           (cand_last),
        .cand_centre_sample  (cand_centre_sample),
        .cand_centre_feature (cand_centre_feature),
        .cand_enable         (cand_enable),
        .cand_sample         (cand_sample),
        .cand_feature        (cand_feature),
        .score_valid         (score_valid),
        .score_first         (score_first),
        .score_last          (score_last),
        .score_centre_sample (score_centre_sample),
        .score_enable        (score_enable),
        .score_sample        (score_sample),
        .score_value         (score_value)
    );

    wire                       weight_valid;
    wire                       weight_first;
    wire                       weight_last;
    wire [9:0]                 weight_centre_sample;
    wire                       weight_fallback;
    wire [10*CANDIDATES-1:0]   weight_sample;
    wire [12*CANDIDATES-1:0]   weight_value;

    rmx_softmax #(
        .CANDIDATES (CANDIDATES)
    ) u_softmax (
        .clk                  (clk),
        .rst                  (reset_stage_two[SOFTMAX]),
        .test_enable          (scan_en),
        .score_valid          (score_valid),
        .score_first          (score_first),
        .score_last           (score_last),
        .score_centre_sample  (score_centre_sample),
        .score_enable         (score_enable),
        .score_sample         (score_sample),
        .score_value          (score_value),
        .cfg_exp              (cfg_exp),
        .cfg_score_shift      (cfg_score_shift),
        .weight_valid         (weight_valid),
        .weight_first         (weight_first),
        .weight_last          (weight_last),
        .weight_centre_sample (weight_centre_sample),
        .weight_fallback      (weight_fallback),
        .weight_sample        (weight_sample),
        .weight_value         (weight_value)
    );

    wire       result_valid;
    wire [9:0] result_sample;
    wire       result_first;
    wire       result_last;

    rmx_aggregate #(
        .CANDIDATES (CANDIDATES)
    ) u_aggregate (
        .clk                  (clk),
        .rst                  (reset_stage_two[AGGREGATE]),
        .test_enable          (scan_en),
        .weight_valid         (weight_valid),
        .weight_first         (weight_first),
        .weight_last          (weight_last),
        .weight_centre_sample (weight_centre_sample),
        .weight_fallback      (weight_fallback),
        .weight_sample        (weight_sample),
        .weight_value         (weight_value),
        .result_valid         (result_valid),
        .result_sample        (result_sample),
        .result_first         (result_first),
        .result_last          (result_last)
    );

    // Output stage
    rmx_axis_out #(
        .CANDIDATES (CANDIDATES)
    ) u_axis_out (
        .clk            (clk),
        .rst            (reset_stage_two[AXIS_OUT]),
        .test_enable    (scan_en),
        .port_hold      (out_port_hold),
        .result_valid   (result_valid),
        .result_sample  (result_sample),
        .result_first   (result_first),
        .result_last    (result_last),
        .status_request (status_request),
        .status_code    (status_code),
        .count_frames   (count_frames),
        .count_lines    (count_lines),
        .count_short    (count_short),
        .count_long     (count_long),
        .count_dropped  (count_dropped),
        .count_early    (count_early),
        .count_rejected (count_rejected),
        .status_busy    (status_busy),
        .sample_return  (sample_return),
        .status_return  (status_return),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready)
    );

endmodule

// Configuration: parses the packets that frame control hands over while idle and
// holds the register map. A header with 0xC in bits 15:12 sets the start address,
// and each data beat writes one register and steps the address. The write lands one
// cycle after the parse, in the same edge that raises packet_done, so frame control
// never starts a frame on a stale register. Banks are clock-gated by their writes.
module rmx_config #(
    parameter CANDIDATES = 16
) (
    input  wire                         clk,
    input  wire                         rst,
    input  wire                         test_enable,

    input  wire                         config_valid,
    input  wire [15:0]                  config_data,
    input  wire                         config_last,
    input  wire                         config_close,
    output reg                          packet_done,
    output reg                          packet_rejected,

    output reg  [13:0]                  cfg_width,
    output reg  [13:0]                  cfg_height,
    output reg  [3:0]                   cfg_feature_shift,
    output reg  [3:0]                   cfg_score_shift,
    output wire [511:0]                 cfg_weights,
    output wire [127:0]                 cfg_exp,
    output wire [7*16*CANDIDATES-1:0]   cfg_offsets
);

    // Packet parse
    reg        in_packet;
    reg        packet_good;
    reg [12:0] address;

    reg        stage_valid;
    reg        stage_write;
    reg        stage_last;
    reg [11:0] stage_address;
    reg [13:0] stage_data;

    wire header = config_valid & ~in_packet;
    wire header_good = config_data[15:12] == 4'hC;

    always @(posedge clk) begin
        if (rst) begin
            in_packet <= 1'b0;
            packet_good <= 1'b0;
            packet_rejected <= 1'b0;
        end else if (config_valid) begin
            in_packet <= ~config_last;
            if (header) begin
                packet_good <= header_good;
                packet_rejected <= ~header_good;
            end
        end
    end

    // Addresses past 0xFFF write nothing, so bit 12 sticks once set
    always @(posedge clk) begin
        if (header)
            address <= {1'b0, config_data[11:0]};
        else if (config_valid & ~address[12])
            address <= address + 13'd1;
    end

    // Write stage
    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
            stage_write <= 1'b0;
            stage_last <= 1'b0;
            packet_done <= 1'b0;
        end else begin
            stage_valid <= config_valid;
            stage_write <= config_valid & ~config_close & in_packet & packet_good & ~address[12];
            stage_last <= config_last;
            packet_done <= stage_valid & stage_last;
        end
    end

    always @(posedge clk) begin
        stage_address <= address[11:0];
        stage_data <= config_data[13:0];
    end

    // Geometry and shifts
    wire geometry_write = stage_write & (stage_address[11:2] == 10'd0);
    wire geometry_clk;

    wire [13:0] width_rounded = {stage_data[13:2], 2'b00};
    wire [13:0] width_limited = (width_rounded < 14'd96) ? 14'd96 :
                                (width_rounded > 14'd8192) ? 14'd8192 : width_rounded;
    wire [13:0] height_limited = (stage_data[13:0] < 14'd8) ? 14'd8 : stage_data[13:0];

    rmx_clock_gate u_gate_geometry (
        .clk         (clk),
        .enable      (geometry_write | rst),
        .test_enable (test_enable),
        .gated_clk   (geometry_clk)
    );

    always @(posedge geometry_clk) begin
        if (rst) begin
            cfg_width <= 14'd8192;
            cfg_height <= 14'd6144;
            cfg_feature_shift <= 4'd0;
            cfg_score_shift <= 4'd0;
        end else if (geometry_write) begin
            case (stage_address[1:0])
                2'd0: cfg_width <= width_limited;
                2'd1: cfg_height <= height_limited;
                2'd2: cfg_feature_shift <= stage_data[3:0];
                default: cfg_score_shift <= stage_data[3:0];
            endcase
        end
    end

    // Weights, one bank per plane at 0x010 + 16q + 4i + t
    wire [5:0] weight_index = stage_address[5:0] - 6'h10;
    wire weight_hit = stage_write & (stage_address >= 12'h010) & (stage_address < 12'h050);

    genvar q;
    genvar e;

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_weight_bank
            wire bank_write = weight_hit & (weight_index[5:4] == q);
            wire bank_clk;
            reg [127:0] bank;

            rmx_clock_gate u_gate (
                .clk         (clk),
                .enable      (bank_write | rst),
                .test_enable (test_enable),
                .gated_clk   (bank_clk)
            );

            for (e = 0; e < 16; e = e + 1) begin : g_entry
                always @(posedge bank_clk) begin
                    if (rst)
                        bank[8*e +: 8] <= 8'd0;
                    else if (bank_write & (weight_index[3:0] == e))
                        bank[8*e +: 8] <= stage_data[7:0];
                end
            end

            assign cfg_weights[128*q +: 128] = bank;
        end
    endgenerate

    // Exponent table at 0x060 + d
    wire exp_write = stage_write & (stage_address[11:4] == 8'h06);
    wire exp_clk;
    reg [127:0] exp_bank;

    rmx_clock_gate u_gate_exp (
        .clk         (clk),
        .enable      (exp_write | rst),
        .test_enable (test_enable),
        .gated_clk   (exp_clk)
    );

    generate
        for (e = 0; e < 16; e = e + 1) begin : g_exp_entry
            always @(posedge exp_clk) begin
                if (rst)
                    exp_bank[8*e +: 8] <= 8'd0;
                else if (exp_write & (stage_address[3:0] == e))
                    exp_bank[8*e +: 8] <= stage_data[7:0];
            end
        end
    endgenerate

    assign cfg_exp = exp_bank;

    // Offset tables, one bank per phase at 0x100 + 32p + k; entries k >= K are not held
    wire [8:0] offset_index = stage_address[8:0] - 9'h100;
    wire offset_hit = stage_write & (stage_address >= 12'h100) & (stage_address < 12'h300);

    genvar p;

    generate
        for (p = 0; p < 16; p = p + 1) begin : g_offset_bank
            wire bank_write = offset_hit & (offset_index[8:5] == p);
            wire bank_clk;
            reg [7*CANDIDATES-1:0] bank;

            rmx_clock_gate u_gate (
                .clk         (clk),
                .enable      (bank_write | rst),
                .test_enable (test_enable),
                .gated_clk   (bank_clk)
            );

            for (e = 0; e < CANDIDATES; e = e + 1) begin : g_entry
                always @(posedge bank_clk) begin
                    if (rst)
                        bank[7*e +: 7] <= 7'd0;
                    else if (bank_write & (offset_index[4:0] == e))
                        bank[7*e +: 7] <= stage_data[6:0];
                end
            end

            assign cfg_offsets[7*CANDIDATES*p +: 7*CANDIDATES] = bank;
        end
    endgenerate

endmodule

// Top-level miter of the input group and its mutant, driven by one clock and a power-up reset
module input_group_harness;

    // One clock edge every other solver step, on both clock pins
    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    (* anyseq *) reg core_rst_n;
    (* anyseq *) reg scan_mode;
    (* anyseq *) reg scan_en;

    // The pin is low for the first 4 cycles, and the modes change only at a rising edge
    reg [3:0] steps = 4'd0;

    always @($global_clock)
        if (steps != 4'd15)
            steps <= steps + 4'd1;

    always @* begin
        if (steps < 4'd8)
            assume (!core_rst_n);
    end

    always @($global_clock) begin
        if (!$rose(clk))
            assume ($stable({core_rst_n, scan_mode, scan_en}));
    end

    wire trigger;
    wire [0:0] beat_valid [0:1];
    wire [15:0] beat_data [0:1];
    wire [1:0] beat_user [0:1];
    wire [0:0] beat_last [0:1];
    wire [0:0] skid_valid [0:1];
    wire [15:0] skid_data [0:1];
    wire [1:0] skid_user [0:1];
    wire [0:0] skid_last [0:1];
    wire [0:0] config_valid [0:1];
    wire [15:0] config_data [0:1];
    wire [0:0] config_last [0:1];
    wire [0:0] stage_valid [0:1];
    wire [0:0] stage_write [0:1];
    wire [13:0] stage_data [0:1];
    wire [0:0] stage_last [0:1];
    wire [11:0] stage_address [0:1];
    wire [0:0] in_packet [0:1];
    wire [12:0] address [0:1];

    miter u_miter (
        .in_core_clk   (clk),
        .in_scan_clk   (clk),
        .in_core_rst_n (core_rst_n),
        .in_scan_mode  (scan_mode),
        .in_scan_en    (scan_en),
        .trigger       (trigger),
        .\gold.u_axis_in.beat_valid (beat_valid[0]),
        .\gate.u_axis_in.beat_valid (beat_valid[1]),
        .\gold.u_axis_in.beat_data (beat_data[0]),
        .\gate.u_axis_in.beat_data (beat_data[1]),
        .\gold.u_axis_in.beat_user (beat_user[0]),
        .\gate.u_axis_in.beat_user (beat_user[1]),
        .\gold.u_axis_in.beat_last (beat_last[0]),
        .\gate.u_axis_in.beat_last (beat_last[1]),
        .\gold.u_axis_in.skid_valid (skid_valid[0]),
        .\gate.u_axis_in.skid_valid (skid_valid[1]),
        .\gold.u_axis_in.skid_data (skid_data[0]),
        .\gate.u_axis_in.skid_data (skid_data[1]),
        .\gold.u_axis_in.skid_user (skid_user[0]),
        .\gate.u_axis_in.skid_user (skid_user[1]),
        .\gold.u_axis_in.skid_last (skid_last[0]),
        .\gate.u_axis_in.skid_last (skid_last[1]),
        .\gold.u_frame_ctrl.config_valid (config_valid[0]),
        .\gate.u_frame_ctrl.config_valid (config_valid[1]),
        .\gold.u_frame_ctrl.config_data (config_data[0]),
        .\gate.u_frame_ctrl.config_data (config_data[1]),
        .\gold.u_frame_ctrl.config_last (config_last[0]),
        .\gate.u_frame_ctrl.config_last (config_last[1]),
        .\gold.u_config.stage_valid (stage_valid[0]),
        .\gate.u_config.stage_valid (stage_valid[1]),
        .\gold.u_config.stage_write (stage_write[0]),
        .\gate.u_config.stage_write (stage_write[1]),
        .\gold.u_config.stage_data (stage_data[0]),
        .\gate.u_config.stage_data (stage_data[1]),
        .\gold.u_config.stage_last (stage_last[0]),
        .\gate.u_config.stage_last (stage_last[1]),
        .\gold.u_config.stage_address (stage_address[0]),
        .\gate.u_config.stage_address (stage_address[1]),
        .\gold.u_config.in_packet (in_packet[0]),
        .\gate.u_config.in_packet (in_packet[1]),
        .\gold.u_config.address (address[0]),
        .\gate.u_config.address (address[1])
    );

    // The units leave reset 4 edges after the pin rises, so outputs are judged from cycle 8 on
    always @* begin
        if (steps == 4'd15)
            assert (!trigger);
    end

    // Registers that load only with a valid beat agree while their valid is high, and the packet
    // address agrees inside a packet
    always @* begin
        if (steps == 4'd15) begin
            if (beat_valid[0])
                assert ({beat_data[0], beat_user[0], beat_last[0]} == {beat_data[1], beat_user[1], beat_last[1]});
            if (skid_valid[0])
                assert ({skid_data[0], skid_user[0], skid_last[0]} == {skid_data[1], skid_user[1], skid_last[1]});
            if (config_valid[0])
                assert ({config_data[0], config_last[0]} == {config_data[1], config_last[1]});
            if (stage_valid[0])
                assert ({stage_data[0], stage_last[0]} == {stage_data[1], stage_last[1]});
            if (stage_write[0])
                assert (stage_address[0] == stage_address[1]);
            if (in_packet[0])
                assert (address[0] == address[1]);
        end
    end

endmodule

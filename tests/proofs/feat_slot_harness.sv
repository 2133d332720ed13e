// Feature slot and its mutant side by side: the word registers' controls, and each macro's request
// compared where the macro reads it
module feat_slot_harness (
    input wire         rst,
    input wire         test_enable,
    input wire         scan_en,
    input wire         late_valid,
    input wire         late_self,
    input wire [12:0]  late_col,
    input wire [2:0]   late_slot,
    input wire [31:0]  wr_feature,
    input wire [13:0]  cfg_width,
    input wire [255:0] read_data_0,
    input wire [255:0] read_data_1,
    input wire [255:0] read_data_2,
    input wire [255:0] read_data_3
);

    // One clock edge every other solver step
    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    // Reset for the first 4 cycles, and the inputs held between rising edges
    reg [3:0] steps = 4'd0;

    always @($global_clock)
        if (steps != 4'd15)
            steps <= steps + 4'd1;

    always @* begin
        if (steps < 4'd8)
            assume (rst);
    end

    always @($global_clock) begin
        if (!$rose(clk)) begin
            assume ($stable({rst, test_enable, scan_en, late_valid, late_self, late_col, late_slot, wr_feature, cfg_width}));
            assume ($stable({read_data_0, read_data_1, read_data_2, read_data_3}));
        end
    end

    wire [31:0]  feature [0:1];
    wire [11:0]  control [0:1];
    wire [40:0]  position [0:1];
    wire         wraps [0:1];
    wire         read_due [0:1];
    wire [3:0]   request_enable [0:1];
    wire         request_write [0:1];
    wire [7:0]   request_address [0:1];
    wire [3:0]   launch_enable [0:1];
    wire [3:0]   launch_write [0:1];
    wire [7:0]   launch_address [0:1][0:3];
    wire [3:0]   enable [0:1];
    wire [3:0]   write [0:1];
    wire [7:0]   address [0:1][0:3];
    wire [255:0] data [0:1][0:3];

    unit_orig u_orig (
        .clk (clk), .rst (rst), .test_enable (test_enable), .scan_en (scan_en),
        .late_valid (late_valid), .late_self (late_self), .late_col (late_col), .late_slot (late_slot),
        .wr_feature (wr_feature), .cfg_width (cfg_width), .rd_feature (feature[0]),
        .input_shift (control[0][0]), .boundary (control[0][1]), .vector_index (control[0][4:2]),
        .landing (control[0][8:5]), .landing_load (control[0][9]), .standby_load (control[0][10]),
        .boundary_next (position[0][0]), .line_end_next (position[0][1]), .current_word (position[0][11:2]),
        .fetch_ahead (position[0][21:12]), .fetch_wraps (wraps[0]), .read_due (read_due[0]),
        .request_enable (request_enable[0]), .request_write (request_write[0]), .request_address (request_address[0]),
        .\u_sram_0.launch_enable (launch_enable[0][0]), .\u_sram_0.launch_write (launch_write[0][0]),
        .\u_sram_0.launch_address (launch_address[0][0]),
        .\u_sram_1.launch_enable (launch_enable[0][1]), .\u_sram_1.launch_write (launch_write[0][1]),
        .\u_sram_1.launch_address (launch_address[0][1]),
        .\u_sram_2.launch_enable (launch_enable[0][2]), .\u_sram_2.launch_write (launch_write[0][2]),
        .\u_sram_2.launch_address (launch_address[0][2]),
        .\u_sram_3.launch_enable (launch_enable[0][3]), .\u_sram_3.launch_write (launch_write[0][3]),
        .\u_sram_3.launch_address (launch_address[0][3]),
        .\u_sram_0.u_macro.ce_in (enable[0][0]), .\u_sram_0.u_macro.we_in (write[0][0]),
        .\u_sram_0.u_macro.addr_in (address[0][0]), .\u_sram_0.u_macro.wd_in (data[0][0]),
        .\u_sram_0.u_macro.rd_out (read_data_0),
        .\u_sram_1.u_macro.ce_in (enable[0][1]), .\u_sram_1.u_macro.we_in (write[0][1]),
        .\u_sram_1.u_macro.addr_in (address[0][1]), .\u_sram_1.u_macro.wd_in (data[0][1]),
        .\u_sram_1.u_macro.rd_out (read_data_1),
        .\u_sram_2.u_macro.ce_in (enable[0][2]), .\u_sram_2.u_macro.we_in (write[0][2]),
        .\u_sram_2.u_macro.addr_in (address[0][2]), .\u_sram_2.u_macro.wd_in (data[0][2]),
        .\u_sram_2.u_macro.rd_out (read_data_2),
        .\u_sram_3.u_macro.ce_in (enable[0][3]), .\u_sram_3.u_macro.we_in (write[0][3]),
        .\u_sram_3.u_macro.addr_in (address[0][3]), .\u_sram_3.u_macro.wd_in (data[0][3]),
        .\u_sram_3.u_macro.rd_out (read_data_3)
    );

    unit_mutant u_mutant (
        .clk (clk), .rst (rst), .test_enable (test_enable), .scan_en (scan_en),
        .late_valid (late_valid), .late_self (late_self), .late_col (late_col), .late_slot (late_slot),
        .wr_feature (wr_feature), .cfg_width (cfg_width), .rd_feature (feature[1]),
        .input_shift (control[1][0]), .boundary (control[1][1]), .vector_index (control[1][4:2]),
        .landing (control[1][8:5]), .landing_load (control[1][9]), .standby_load (control[1][10]),
        .boundary_next (position[1][0]), .line_end_next (position[1][1]), .current_word (position[1][11:2]),
        .fetch_ahead (position[1][21:12]), .fetch_wraps (wraps[1]), .read_due (read_due[1]),
        .request_enable (request_enable[1]), .request_write (request_write[1]), .request_address (request_address[1]),
        .\u_sram_0.launch_enable (launch_enable[1][0]), .\u_sram_0.launch_write (launch_write[1][0]),
        .\u_sram_0.launch_address (launch_address[1][0]),
        .\u_sram_1.launch_enable (launch_enable[1][1]), .\u_sram_1.launch_write (launch_write[1][1]),
        .\u_sram_1.launch_address (launch_address[1][1]),
        .\u_sram_2.launch_enable (launch_enable[1][2]), .\u_sram_2.launch_write (launch_write[1][2]),
        .\u_sram_2.launch_address (launch_address[1][2]),
        .\u_sram_3.launch_enable (launch_enable[1][3]), .\u_sram_3.launch_write (launch_write[1][3]),
        .\u_sram_3.launch_address (launch_address[1][3]),
        .\u_sram_0.u_macro.ce_in (enable[1][0]), .\u_sram_0.u_macro.we_in (write[1][0]),
        .\u_sram_0.u_macro.addr_in (address[1][0]), .\u_sram_0.u_macro.wd_in (data[1][0]),
        .\u_sram_0.u_macro.rd_out (read_data_0),
        .\u_sram_1.u_macro.ce_in (enable[1][1]), .\u_sram_1.u_macro.we_in (write[1][1]),
        .\u_sram_1.u_macro.addr_in (address[1][1]), .\u_sram_1.u_macro.wd_in (data[1][1]),
        .\u_sram_1.u_macro.rd_out (read_data_1),
        .\u_sram_2.u_macro.ce_in (enable[1][2]), .\u_sram_2.u_macro.we_in (write[1][2]),
        .\u_sram_2.u_macro.addr_in (address[1][2]), .\u_sram_2.u_macro.wd_in (data[1][2]),
        .\u_sram_2.u_macro.rd_out (read_data_2),
        .\u_sram_3.u_macro.ce_in (enable[1][3]), .\u_sram_3.u_macro.we_in (write[1][3]),
        .\u_sram_3.u_macro.addr_in (address[1][3]), .\u_sram_3.u_macro.wd_in (data[1][3]),
        .\u_sram_3.u_macro.rd_out (read_data_3)
    );

    // The position and request registers agree once reset has loaded them, except fetch_wraps,
    // which is read only in the cycle after a boundary, and the request address, which counts only
    // with an enable
    always @* begin
        if (steps >= 4'd8) begin
            assert (position[0][21:0] == position[1][21:0]);
            assert (read_due[0] == read_due[1]);
            if (read_due[0])
                assert (wraps[0] == wraps[1]);
            assert (request_enable[0] == request_enable[1]);
            assert (request_write[0] == request_write[1]);
            if (request_enable[0] != 4'd0)
                assert (request_address[0] == request_address[1]);
            assert (launch_enable[0] == launch_enable[1]);
            for (integer macro = 0; macro < 4; macro = macro + 1) begin
                if (launch_enable[0][macro]) begin
                    assert (launch_write[0][macro] == launch_write[1][macro]);
                    assert (launch_address[0][macro] == launch_address[1][macro]);
                end
            end
        end
    end

    // The word registers and the write data follow from these controls and the shared read data, so
    // they are left out of the proof. A macro reads its address and write enable only with its chip enable.
    always @* begin
        assert (control[0][10:0] == control[1][10:0]);
        for (integer macro = 0; macro < 4; macro = macro + 1) begin
            assert (enable[0][macro] == enable[1][macro]);
            if (enable[0][macro]) begin
                assert (write[0][macro] == write[1][macro]);
                assert (address[0][macro] == address[1][macro]);
            end
        end
    end

endmodule

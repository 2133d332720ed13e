// Four-state check of the remosaic engine's outputs after the minimum reset from power-up
`timescale 1ns / 1ps

module remosaic_xcheck_tb;

    localparam int WIDTH = 96;
    localparam int HEIGHT = 8;
    localparam int RESET_CYCLES = 4;
    localparam int CANDIDATES = 16;
    localparam int PACKETS = 4;
    localparam int STATUS_BEATS = 9;
    localparam int TIMEOUT_CYCLES = 20000;

    // Clock
    real period_ns;
    logic core_clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.714;
        forever begin
            #(period_ns / 2.0);
            core_clk = ~core_clk;
        end
    end

    // Ports
    logic        core_rst_n;
    logic [15:0] s_axis_tdata = '0;
    logic [1:0]  s_axis_tuser = '0;
    logic        s_axis_tlast = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    wire  [15:0] m_axis_tdata;
    wire  [1:0]  m_axis_tuser;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    wire  [15:0] scan_out;

    remosaic dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_clk      (1'b0),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'h0000),
        .scan_out      (scan_out),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

    int cycle = 0;
    int release_cycle = 0;
    bit released = 1'b0;
    int error_count = 0;
    string first_error = "";
    int samples_out = 0;
    int lines_out = 0;
    int frames_out = 0;
    int status_beats = 0;
    int status_packets = 0;
    logic [31:0] random_state = 32'h2545_f491;

    task automatic report_error(input string message);
        error_count++;
        if (error_count == 1)
            first_error = message;
        if (error_count <= 10)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    function automatic logic [15:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state[15:0];
    endfunction

    // Ready and valid are known 3 cycles after the pin falls, and every control output from the
    // first edge after the pin rises. launched is the rising edge that set the values seen.
    task automatic check_outputs(input string edge_name, input int launched);
        if (launched >= RESET_CYCLES - 1 && $isunknown({s_axis_tready, m_axis_tvalid}))
            report_error($sformatf("at the %s edge s_axis_tready is %b and m_axis_tvalid %b", edge_name, s_axis_tready, m_axis_tvalid));
        if (released && launched > release_cycle && $isunknown({m_axis_tuser, m_axis_tlast}))
            report_error($sformatf("at the %s edge m_axis_tuser is %b and m_axis_tlast %b", edge_name, m_axis_tuser, m_axis_tlast));
    endtask

    always @(negedge core_clk)
        check_outputs("falling", cycle);

    always @(posedge core_clk) begin
        cycle++;
        check_outputs("rising", cycle - 1);
        if (cycle > TIMEOUT_CYCLES + 5000) begin
            $display("XCHECK FAIL watchdog after %0d cycles", cycle);
            $finish;
        end
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
            if ($isunknown(m_axis_tdata))
                report_error($sformatf("m_axis_tdata is %b on a transfer", m_axis_tdata));
            if (m_axis_tuser[1]) begin
                status_beats++;
                if (m_axis_tlast)
                    status_packets++;
            end else begin
                samples_out++;
                if (m_axis_tlast)
                    lines_out++;
                if (m_axis_tuser[0])
                    frames_out++;
            end
        end

        // Link layer stall in the middle of the frame
        m_axis_tready <= !(samples_out >= 300 && samples_out < 310 && cycle % 3 != 0);
    end

    // Source
    task automatic send(input logic [15:0] data, input logic [1:0] user, input logic last);
        s_axis_tdata <= data;
        s_axis_tuser <= user;
        s_axis_tlast <= last;
        s_axis_tvalid <= 1'b1;
        do
            @(posedge core_clk);
        while (s_axis_tready !== 1'b1);
        s_axis_tvalid <= 1'b0;
    endtask

    task automatic send_packet(input logic [11:0] address, input logic [15:0] values[$]);
        send({4'hc, address}, 2'b10, values.size() == 0);
        foreach (values[i])
            send(values[i], 2'b10, i == values.size() - 1);
    endtask

    // Offsets of the candidates with the output colour of each phase, nearest first
    function automatic void pick_offsets(output logic [15:0] offsets[$]);
        for (int phase = 0; phase < 16; phase++) begin
            int row = phase >> 2;
            int column = phase & 3;
            int colour = 2 * (row & 1) + (column & 1);
            int picked = 0;
            for (int distance = 0; distance <= 18; distance++)
                for (int dy = -3; dy <= 3; dy++)
                    for (int dx = -3; dx <= 3; dx++) begin
                        int plane = 2 * (((row + 4 + dy) >> 1) & 1) + (((column + 4 + dx) >> 1) & 1);
                        if (dy * dy + dx * dx == distance && plane == colour && picked < 32) begin
                            offsets.push_back(picked < CANDIDATES ? 16'h40 | ((dy + 3) << 3) | (dx + 3) : 16'h0);
                            picked++;
                        end
                    end
            while (picked < 32) begin
                offsets.push_back(16'h0);
                picked++;
            end
        end
    endfunction

    initial begin
        logic [15:0] geometry[$];
        logic [15:0] weights[$];
        logic [15:0] exponents[$];
        logic [15:0] offsets[$];
        int reset_cycles;

        // Reset pin from power-up; +no_reset leaves it high to show that the check can fail
        reset_cycles = $test$plusargs("no_reset") ? 0 : RESET_CYCLES;
        core_rst_n = reset_cycles == 0;
        repeat (reset_cycles)
            @(posedge core_clk);
        core_rst_n <= 1'b1;
        release_cycle = reset_cycles;
        released = 1'b1;
        repeat (2)
            @(posedge core_clk);

        // Configuration
        geometry = '{WIDTH, HEIGHT, 16'd2, 16'd3};
        for (int i = 0; i < 64; i++)
            weights.push_back({8'h00, 8'(int'(next_random() % 41) - 20)});
        for (int i = 0; i < 16; i++)
            exponents.push_back(16'(255 >> (i / 2)));
        pick_offsets(offsets);
        send_packet(12'h000, geometry);
        send_packet(12'h010, weights);
        send_packet(12'h060, exponents);
        send_packet(12'h100, offsets);

        // Frame
        for (int row = 0; row < HEIGHT; row++)
            for (int column = 0; column < WIDTH; column++)
                send(next_random(), {1'b0, row == 0 && column == 0}, column == WIDTH - 1);

        // Drain
        for (int wait_cycles = 0; wait_cycles < TIMEOUT_CYCLES; wait_cycles++) begin
            @(posedge core_clk);
            if (samples_out == WIDTH * HEIGHT && status_packets == PACKETS + 1)
                break;
        end
        repeat (50)
            @(posedge core_clk);

        if (samples_out != WIDTH * HEIGHT || lines_out != HEIGHT || frames_out != 1)
            report_error($sformatf("%0d samples in %0d lines and %0d frames came out, not %0d in %0d lines",
                                   samples_out, lines_out, frames_out, WIDTH * HEIGHT, HEIGHT));
        if (status_packets != PACKETS + 1 || status_beats != (PACKETS + 1) * STATUS_BEATS)
            report_error($sformatf("%0d status packets of %0d beats came out, not %0d", status_packets, status_beats, PACKETS + 1));
        $display("cycles %0d, %0d samples, %0d status beats", cycle, samples_out, status_beats);
        if (error_count == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL %0d errors, first: %s", error_count, first_error);
        $finish;
    end

endmodule

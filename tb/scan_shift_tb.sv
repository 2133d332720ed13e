// Scan shift flush of every chain of a remosaic netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MARGIN = 200;
    localparam real SCAN_PERIOD_NS = 10.0;
    localparam real CORE_PERIOD_NS = 0.714;
    localparam int RESET_CYCLES = 8;

    // Ports
    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        scan_clk = 1'b0;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;
    wire         s_axis_tready;
    wire  [15:0] m_axis_tdata;
    wire  [1:0]  m_axis_tuser;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;

    remosaic dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tdata  (16'h0000),
        .s_axis_tuser  (2'b00),
        .s_axis_tlast  (1'b0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1)
    );

    int chain_length [CHAINS];
    int pulses;
    bit stimulus [CHAINS][];
    logic unload [CHAINS][];

    // Chain lengths from +chain_lengths=L0,L1,...,L15
    function automatic bit read_lengths();
        string text;
        int count = 0;
        int value = -1;
        if (!$value$plusargs("chain_lengths=%s", text)) begin
            $display("ERROR no +chain_lengths");
            return 0;
        end
        for (int i = 0; i <= text.len(); i++) begin
            if (i == text.len() || text[i] == ",") begin
                if (value <= 0 || count >= CHAINS) begin
                    $display("ERROR bad +chain_lengths=%s", text);
                    return 0;
                end
                chain_length[count++] = value;
                value = -1;
            end else if (text[i] >= "0" && text[i] <= "9") begin
                value = (value < 0 ? 0 : value * 10) + (text[i] - "0");
            end else begin
                $display("ERROR bad +chain_lengths=%s", text);
                return 0;
            end
        end
        if (count != CHAINS) begin
            $display("ERROR +chain_lengths gives %0d chains, not %0d", count, CHAINS);
            return 0;
        end
        return 1;
    endfunction

    // Wrong bits at scan_out[chain] from pulse first on, against the stream of scan_in[source]
    // through a chain of the given length
    function automatic int differences(input int chain, input int source, input int length, input bit invert, input int first);
        int count = 0;
        for (int k = first; k < pulses; k++)
            if (k - length + 1 < 0 || unload[chain][k] !== (stimulus[source][k - length + 1] ^ invert))
                count++;
        return count;
    endfunction

    // The expected unload must differ from that of a chain one place shorter or longer, and
    // from the other chains' streams at those offsets, or a miscount or swap could pass
    function automatic bit stimulus_can_tell(input int chain);
        int window = pulses - chain_length[chain] + 1;
        bit changes = 0;
        for (int j = 0; j + 1 < window; j++)
            changes |= stimulus[chain][j] != stimulus[chain][j + 1];
        if (!changes)
            return 0;
        for (int other = 0; other < CHAINS; other++) begin
            if (other == chain)
                continue;
            for (int offset = -1; offset <= 1; offset++) begin
                bit same = 1;
                for (int j = 1; j + 1 < window; j++)
                    same &= stimulus[chain][j] == stimulus[other][j + offset];
                if (same)
                    return 0;
            end
        end
        return 1;
    endfunction

    initial begin
        automatic int failed = 0;
        automatic int longest = 0;

        if (!read_lengths()) begin
            $display("SCAN FAIL");
            $finish;
        end
        foreach (chain_length[i])
            longest = chain_length[i] > longest ? chain_length[i] : longest;
        pulses = longest + MARGIN;

        // Per-chain streams from a xorshift generator with its own seed
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic logic [31:0] state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
            stimulus[chain] = new[pulses];
            unload[chain] = new[pulses];
            for (int k = 0; k < pulses; k++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                stimulus[chain][k] = state[0];
            end
        end
        for (int chain = 0; chain < CHAINS; chain++)
            if (!stimulus_can_tell(chain)) begin
                $display("ERROR chain %0d: the stream cannot tell a miscount or a swap", chain);
                $display("SCAN FAIL");
                $finish;
            end

        // Reset in functional mode, then the core clock stops low
        fork
            repeat (2 * (RESET_CYCLES + 4)) begin
                #(CORE_PERIOD_NS / 2.0);
                core_clk = ~core_clk;
            end
            begin
                repeat (RESET_CYCLES)
                    @(posedge core_clk);
                core_rst_n <= 1'b1;
            end
        join
        #(SCAN_PERIOD_NS);
        if (scan_out !== 16'h0000) begin
            $display("ERROR scan_out is %b with scan_mode low", scan_out);
            failed++;
        end

        // Shift mode with the reset released
        scan_mode = 1'b1;
        scan_en = 1'b1;
        #(SCAN_PERIOD_NS);

        // Flush: one scan_clk pulse moves every chain one place, read scan_out before the next bit
        for (int k = 0; k < pulses; k++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = stimulus[chain][k];
            #(SCAN_PERIOD_NS / 4.0);
            scan_clk = 1'b1;
            #(SCAN_PERIOD_NS / 2.0);
            scan_clk = 1'b0;
            #(SCAN_PERIOD_NS / 4.0);
            for (int chain = 0; chain < CHAINS; chain++)
                unload[chain][k] = scan_out[chain];
        end

        // Exact length and polarity, every bit known
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int length = chain_length[chain];
            automatic int window = pulses - length + 1;
            automatic int wrong = differences(chain, chain, length, 1'b0, length - 1);
            if (wrong == 0) begin
                $display("chain %2d length %4d pass, %0d of %0d bits unloaded", chain, length, window, window);
            end else begin
                automatic string seen = "no length or polarity matches";
                automatic int unknown = 0;
                for (int k = length - 1; k < pulses; k++)
                    unknown += $isunknown(unload[chain][k]);
                for (int source = 0; source < CHAINS; source++)
                    for (int candidate = length - MARGIN / 2; candidate <= length + MARGIN / 2; candidate++)
                        for (int invert = 0; invert < 2; invert++)
                            if (candidate > 0 && differences(chain, source, candidate, invert[0], (candidate > length ? candidate : length) - 1) == 0)
                                seen = $sformatf("matches scan_in[%0d] at length %0d%s", source, candidate, invert ? " inverted" : "");
                $display("chain %2d length %4d FAIL, %0d of %0d bits wrong (%0d unknown), %s",
                         chain, length, wrong, window, unknown, seen);
                failed++;
            end
        end

        if (failed == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL %0d errors", failed);
        $finish;
    end

endmodule

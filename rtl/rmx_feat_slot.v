// Feature line-buffer slot, the raw slot's twin for 32-bit feature vectors,
// eight to a word, driven by the shift bundle three cycles late. The stored
// line streams out of the active word while the standby word holds the next
// word, read one word ahead. In the write slot the new vectors enter the top of
// the active word, and the finished word is swapped into the standby word and
// written from there before the standby word takes the next read.
module rmx_feat_slot #(
    parameter SLOT = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,
    input  wire        scan_en,

    input  wire        late_valid,
    input  wire        late_self,
    input  wire [12:0] late_col,
    input  wire [2:0]  late_slot,
    input  wire [31:0] wr_feature,
    input  wire [13:0] cfg_width,

    output wire [31:0] rd_feature
);

    wire         input_shift;
    wire         write_slot;
    wire         boundary;
    wire [13:0]  remaining;
    wire [9:0]   fetch_word;
    wire [255:0] packed_word;
    wire [255:0] finished_word;
    wire [255:0] landing_data;
    wire         standby_load;
    wire         active_clk;
    wire         standby_clk;
    wire [255:0] read_data_0;
    wire [255:0] read_data_1;
    wire [255:0] read_data_2;
    wire [255:0] read_data_3;

    reg  [2:0]   vector_index;
    reg          boundary_next;
    reg          line_end_next;
    reg  [9:0]   current_word;
    reg          fetch_wraps;
    reg  [9:0]   fetch_ahead;
    reg          read_due;
    reg  [3:0]   request_enable;
    reg          request_write;
    reg  [7:0]   request_address;
    reg  [3:0]   landing;
    reg          landing_load;
    reg  [255:0] active_word;
    reg  [255:0] standby_word;

    // Shift decode
    assign input_shift = late_valid & ~late_self;
    assign write_slot = late_slot == SLOT;
    assign boundary = input_shift & boundary_next;
    assign remaining = cfg_width - {1'b0, late_col};

    // Word position
    always @(posedge clk) begin
        if (rst) begin
            vector_index <= 3'd0;
            boundary_next <= 1'b0;
            line_end_next <= 1'b0;
            current_word <= 10'd0;
            fetch_ahead <= 10'd2;
            fetch_wraps <= 1'b0;
        end else if (input_shift) begin
            vector_index <= boundary ? 3'd0 : vector_index + 3'd1;
            boundary_next <= remaining == 14'd2 || (!boundary_next && vector_index == 3'd6);
            line_end_next <= remaining == 14'd2;
            if (boundary) begin
                current_word <= line_end_next ? 10'd0 : current_word + 10'd1;
                fetch_ahead <= line_end_next ? 10'd1 : current_word + 10'd2;
                fetch_wraps <= remaining >= 14'd2 && remaining <= 14'd9;
            end
        end
    end

    // Macro requests
    assign fetch_word = fetch_wraps ? 10'd0 : fetch_ahead;

    // The write of the finished word goes out in T+1 and the read of the next word in T+2, so the
    // read lands in the standby word at the end of T+3. A short last word of four entries ends at
    // T+4 at the earliest, which is why nothing in this schedule may slip by a cycle.
    always @(posedge clk) begin
        if (rst) begin
            read_due <= 1'b0;
            request_enable <= 4'd0;
            landing <= 4'd0;
            landing_load <= 1'b0;
        end else begin
            read_due <= boundary;
            landing <= request_enable & {4{~request_write}};
            landing_load <= |request_enable & ~request_write;
            if (boundary && write_slot)
                request_enable <= 4'd1 << current_word[9:8];
            else if (read_due)
                request_enable <= 4'd1 << fetch_word[9:8];
            else
                request_enable <= 4'd0;
        end
    end

    always @(posedge clk) begin
        request_write <= boundary;
        request_address <= boundary ? current_word[7:0] : fetch_word[7:0];
    end

    // Word registers
    assign packed_word = {wr_feature, active_word[255:32]};

    // A short last word (W mod 8 of 4) is moved down to start at vector 0
    assign finished_word = vector_index[2] ? packed_word : packed_word >> 128;

    assign landing_data = (read_data_0 & {256{landing[0]}})
                        | (read_data_1 & {256{landing[1]}})
                        | (read_data_2 & {256{landing[2]}})
                        | (read_data_3 & {256{landing[3]}});
    assign standby_load = landing_load | (boundary & write_slot);

    rmx_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (input_shift | rst),
        .test_enable (test_enable),
        .gated_clk   (active_clk)
    );

    rmx_clock_gate u_standby_gate (
        .clk         (clk),
        .enable      (standby_load | rst),
        .test_enable (test_enable),
        .gated_clk   (standby_clk)
    );

    always @(posedge active_clk) begin
        active_word <= boundary ? standby_word : packed_word;
    end

    always @(posedge standby_clk) begin
        standby_word <= landing_load ? landing_data : finished_word;
    end

    assign rd_feature = active_word[31:0];

    // Macros
    rmx_sram_feat u_sram_0 (
        .clk             (clk),
        .scan_en         (scan_en),
        .request_enable  (request_enable[0]),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (standby_word),
        .read_data       (read_data_0)
    );

    rmx_sram_feat u_sram_1 (
        .clk             (clk),
        .scan_en         (scan_en),
        .request_enable  (request_enable[1]),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (standby_word),
        .read_data       (read_data_1)
    );

    rmx_sram_feat u_sram_2 (
        .clk             (clk),
        .scan_en         (scan_en),
        .request_enable  (request_enable[2]),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (standby_word),
        .read_data       (read_data_2)
    );

    rmx_sram_feat u_sram_3 (
        .clk             (clk),
        .scan_en         (scan_en),
        .request_enable  (request_enable[3]),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (standby_word),
        .read_data       (read_data_3)
    );

endmodule

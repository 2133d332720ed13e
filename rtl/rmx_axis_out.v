// Output stage: the m_axis register, the 28-sample output FIFO and the status sender.
// A result goes straight into the output register when the FIFO is empty and the
// register is free, otherwise it waits in the FIFO. A requested status packet takes
// the register at the next line boundary and sends the counters as they stood at the
// request. Every sample transfer returns one credit to frame control.
module rmx_axis_out #(
    parameter CANDIDATES = 16
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,
    input  wire        port_hold,

    input  wire        result_valid,
    input  wire [9:0]  result_sample,
    input  wire        result_first,
    input  wire        result_last,

    input  wire        status_request,
    input  wire [2:0]  status_code,
    input  wire [15:0] count_frames,
    input  wire [15:0] count_lines,
    input  wire [15:0] count_short,
    input  wire [15:0] count_long,
    input  wire [15:0] count_dropped,
    input  wire [15:0] count_early,
    input  wire [15:0] count_rejected,
    output wire        status_busy,
    output reg         sample_return,

    output reg  [15:0] m_axis_tdata,
    output reg  [1:0]  m_axis_tuser,
    output reg         m_axis_tlast,
    output reg         m_axis_tvalid,
    input  wire        m_axis_tready
);

    localparam DEPTH = 28;
    localparam [31:0] CANDIDATE_COUNT = CANDIDATES;

    // FIFO of {last, first, sample}
    reg [11:0] fifo [0:DEPTH-1];
    reg [4:0]  write_pointer;
    reg [4:0]  read_pointer;
    reg [4:0]  fill;

    // Status sender
    reg        status_pending;
    reg        status_sending;
    reg [3:0]  status_beat;
    reg        line_open;
    reg [2:0]  snap_code;
    reg [15:0] snap_frames;
    reg [15:0] snap_lines;
    reg [15:0] snap_short;
    reg [15:0] snap_long;
    reg [15:0] snap_dropped;
    reg [15:0] snap_early;
    reg [15:0] snap_rejected;

    wire out_free = ~m_axis_tvalid | m_axis_tready;
    wire fifo_empty = fill == 5'd0;
    wire status_start = status_pending & ~line_open;

    // Source of the next output beat once the register is free
    wire select_status = status_sending | status_start;
    wire select_fifo = ~select_status & ~fifo_empty;
    wire select_result = ~select_status & fifo_empty & result_valid;

    wire load_status = out_free & select_status;
    wire load_fifo = out_free & select_fifo;
    wire load_result = out_free & select_result;

    wire [11:0] fifo_head = fifo[read_pointer];
    wire [11:0] sample_beat = select_fifo ? fifo_head : {result_last, result_first, result_sample};

    assign status_busy = status_pending | status_sending;

    // FIFO storage. A result is always written at the write pointer, which is free
    // because the credits keep at most 28 samples in flight, and the pointer only
    // moves when the result stays in the FIFO. So m_axis_tready stays off the enables.
    wire fifo_clk;

    rmx_clock_gate u_gate_fifo (
        .clk         (clk),
        .enable      (result_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (fifo_clk)
    );

    genvar entry;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_fifo
            always @(posedge fifo_clk) begin
                if (result_valid & (write_pointer == entry))
                    fifo[entry] <= {result_last, result_first, result_sample};
            end
        end
    endgenerate

    wire [4:0] write_next = (write_pointer == DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
    wire [4:0] read_next = (read_pointer == DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;
    wire [4:0] fill_held = fill + {4'd0, result_valid};
    wire [4:0] fill_free = fill + {4'd0, result_valid & ~select_result} - {4'd0, select_fifo};

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            fill <= 5'd0;
        end else begin
            if (result_valid & ~load_result)
                write_pointer <= write_next;
            if (load_fifo)
                read_pointer <= read_next;
            fill <= out_free ? fill_free : fill_held;
        end
    end

    // Counter snapshot at the request
    wire snap_clk;

    rmx_clock_gate u_gate_snap (
        .clk         (clk),
        .enable      (status_request | rst),
        .test_enable (test_enable),
        .gated_clk   (snap_clk)
    );

    always @(posedge snap_clk) begin
        if (status_request) begin
            snap_code <= status_code;
            snap_frames <= count_frames;
            snap_lines <= count_lines;
            snap_short <= count_short;
            snap_long <= count_long;
            snap_dropped <= count_dropped;
            snap_early <= count_early;
            snap_rejected <= count_rejected;
        end
    end

    // Status packet, 9 beats
    reg [15:0] status_word;
    wire [3:0] beat_number = status_sending ? status_beat : 4'd0;

    always @* begin
        case (beat_number)
            4'd0: status_word = {13'h0a00, snap_code};
            4'd1: status_word = CANDIDATE_COUNT[15:0];
            4'd2: status_word = snap_frames;
            4'd3: status_word = snap_lines;
            4'd4: status_word = snap_short;
            4'd5: status_word = snap_long;
            4'd6: status_word = snap_dropped;
            4'd7: status_word = snap_early;
            default: status_word = snap_rejected;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            status_pending <= 1'b0;
            status_sending <= 1'b0;
            status_beat <= 4'd0;
        end else begin
            if (status_request)
                status_pending <= 1'b1;
            else if (load_status & status_start)
                status_pending <= 1'b0;

            if (load_status) begin
                status_sending <= beat_number != 4'd8;
                status_beat <= beat_number + 4'd1;
            end
        end
    end

    // A line is open from a sample without tlast until the sample with it
    always @(posedge clk) begin
        if (rst)
            line_open <= 1'b0;
        else if (load_fifo | load_result)
            line_open <= ~sample_beat[11];
    end

    // Port registers
    always @(posedge clk) begin
        if (rst | port_hold)
            m_axis_tvalid <= 1'b0;
        else if (out_free)
            m_axis_tvalid <= load_status | load_fifo | load_result;
    end

    always @(posedge clk) begin
        if (load_status) begin
            m_axis_tdata <= status_word;
            m_axis_tuser <= 2'b10;
            m_axis_tlast <= beat_number == 4'd8;
        end else if (load_fifo | load_result) begin
            m_axis_tdata <= {6'd0, sample_beat[9:0]};
            m_axis_tuser <= {1'b0, sample_beat[10]};
            m_axis_tlast <= sample_beat[11];
        end
    end

    always @(posedge clk) begin
        if (rst)
            sample_return <= 1'b0;
        else
            sample_return <= m_axis_tvalid & m_axis_tready & ~m_axis_tuser[1];
    end

endmodule

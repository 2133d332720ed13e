// Output stage: the m_axis register, the 28-sample output FIFO and the status sender.
// A result goes straight into the output register when the FIFO is empty and the
// register is free, otherwise it waits in the FIFO. A requested status packet goes
// ahead of any sample in the FIFO and sends the counters as they stood at the request.
// Every transfer, of a sample or a status beat, returns one credit to frame control.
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
    output reg         status_return,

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
    reg [2:0]  snap_code;
    reg [15:0] snap_frames;
    reg [15:0] snap_lines;
    reg [15:0] snap_short;
    reg [15:0] snap_long;
    reg [15:0] snap_dropped;
    reg [15:0] snap_early;
    reg [15:0] snap_rejected;

    wire fifo_empty = fill == 5'd0;

    // Source of the next output beat once the register is free. Frame control requests
    // a status only when every sample of its frame has left, and a frame always ends on
    // a whole line, so a status that goes first never splits an output line.
    wire select_status = status_sending | status_pending;
    wire select_fifo = ~select_status & ~fifo_empty;
    wire select_result = ~select_status & fifo_empty & result_valid;
    wire select_sample = select_fifo | select_result;

    // Pointer values past the last entry never occur, and read as zero rather than unknown
    reg [11:0] fifo_head;
    integer slot;

    always @* begin
        fifo_head = 12'd0;
        for (slot = 0; slot < DEPTH; slot = slot + 1)
            if (read_pointer == slot)
                fifo_head = fifo[slot];
    end

    wire [11:0] sample_beat = select_fifo ? fifo_head : {result_last, result_first, result_sample};

    assign status_busy = status_pending | status_sending;

    // FIFO storage. A result is always written at the write pointer, which is free
    // because the credits keep at most 28 samples in flight, and the pointer only
    // moves when the result stays in the FIFO.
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

    // Counter snapshot at the request
    wire snap_clk;

    rmx_clock_gate u_gate_snap (
        .clk         (clk),
        .enable      (status_request | rst),
        .test_enable (test_enable),
        .gated_clk   (snap_clk)
    );

    // The gate alone selects the load, so status_request drives no data enables
    always @(posedge snap_clk) begin
        snap_code <= status_code;
        snap_frames <= count_frames;
        snap_lines <= count_lines;
        snap_short <= count_short;
        snap_long <= count_long;
        snap_dropped <= count_dropped;
        snap_early <= count_early;
        snap_rejected <= count_rejected;
    end

    // Status packet, 9 beats
    reg [15:0] status_word;
    wire [3:0] beat_number = status_sending ? status_beat : 4'd0;
    wire       beat_final = beat_number == 4'd8;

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

    // Next state with the output register free, and with it held. Every register that
    // a transfer moves takes one of the two, so m_axis_tready only drives the last select.
    wire [4:0] write_next = (write_pointer == DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
    wire [4:0] read_next = (read_pointer == DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;

    wire        valid_free = select_status | select_sample;
    wire [15:0] data_free = select_status ? status_word : {6'd0, sample_beat[9:0]};
    wire [1:0]  user_free = select_status ? 2'b10 : {1'b0, select_sample & sample_beat[10]};
    wire        last_free = select_status ? beat_final : select_sample & sample_beat[11];

    wire        pending_free = status_request;
    wire        pending_held = status_request | status_pending;
    wire        sending_free = select_status & ~beat_final;
    wire [3:0]  beat_free = select_status ? beat_number + 4'd1 : status_beat;
    wire [4:0]  read_free = select_fifo ? read_next : read_pointer;
    wire [4:0]  write_free = (result_valid & ~select_result) ? write_next : write_pointer;
    wire [4:0]  write_held = result_valid ? write_next : write_pointer;
    wire [4:0]  fill_free = fill + {4'd0, result_valid & ~select_result} - {4'd0, select_fifo};
    wire [4:0]  fill_held = fill + {4'd0, result_valid};

    wire [20:0] control_free = {pending_free, sending_free, beat_free, read_free, write_free, fill_free};
    wire [20:0] control_held = {pending_held, status_sending, status_beat, read_pointer, write_held, fill_held};
    wire [20:0] control_wait = m_axis_tvalid ? control_held : control_free;
    wire [18:0] beat_wait = m_axis_tvalid ? {m_axis_tdata, m_axis_tuser, m_axis_tlast} : {data_free, user_free, last_free};

    // Control registers
    always @(posedge clk) begin
        if (rst)
            {status_pending, status_sending, status_beat, read_pointer, write_pointer, fill} <= 21'd0;
        else
            {status_pending, status_sending, status_beat, read_pointer, write_pointer, fill} <=
                m_axis_tready ? control_free : control_wait;
    end

    // Port registers
    always @(posedge clk) begin
        if (rst | port_hold)
            m_axis_tvalid <= 1'b0;
        else
            m_axis_tvalid <= m_axis_tready ? valid_free : (m_axis_tvalid | valid_free);
    end

    // The flags are reset with the valid, so that every control output is known after
    // reset. The data stays unreset, like the rest of the datapath.
    always @(posedge clk) begin
        if (rst | port_hold)
            {m_axis_tuser, m_axis_tlast} <= 3'd0;
        else
            {m_axis_tuser, m_axis_tlast} <= m_axis_tready ? {user_free, last_free} : beat_wait[2:0];
    end

    always @(posedge clk) begin
        m_axis_tdata <= m_axis_tready ? data_free : beat_wait[18:3];
    end

    always @(posedge clk) begin
        if (rst) begin
            sample_return <= 1'b0;
            status_return <= 1'b0;
        end else begin
            sample_return <= m_axis_tvalid & m_axis_tready & ~m_axis_tuser[1];
            status_return <= m_axis_tvalid & m_axis_tready & m_axis_tuser[1];
        end
    end

endmodule

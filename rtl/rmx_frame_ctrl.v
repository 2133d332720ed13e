// Frame control: turns input beats into window shifts and centre tokens.
// Each cycle it decides at most one shift (a received sample, a pad or flush
// sample, or a self-shift that pays the drain of the line before) and registers
// the shift command for the slots, the feature unit and the window. It also owns
// the frame state, the repairs of malformed input, the credits that bound the
// samples in flight, and the status counters.
module rmx_frame_ctrl (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_transfer,
    input  wire        in_ready,
    input  wire        beat_valid,
    input  wire [15:0] beat_data,
    input  wire [1:0]  beat_user,
    input  wire        beat_last,
    output wire        beat_take,
    output wire        allow_after_transfer,
    output wire        allow_after_idle,

    input  wire [13:0] cfg_width,
    input  wire [13:0] cfg_height,

    output reg         config_valid,
    output reg  [15:0] config_data,
    output reg         config_last,
    output reg         config_close,
    input  wire        packet_done,
    input  wire        packet_rejected,

    output reg         shift_valid,
    output reg         shift_self,
    output reg  [1:0]  shift_hold,
    output reg  [9:0]  shift_sample,
    output reg  [12:0] shift_col,
    output reg         shift_row_first,
    output reg  [1:0]  shift_plane,
    output reg  [2:0]  shift_slot,
    output reg         token_valid,
    output reg  [6:0]  token_row_mask,
    output reg  [6:0]  token_col_mask,
    output reg  [3:0]  token_phase,
    output reg         token_first,
    output reg         token_last,

    input  wire        sample_return,
    input  wire        status_return,
    input  wire        status_busy,
    output reg         status_request,
    output reg  [2:0]  status_code,
    output reg  [15:0] count_frames,
    output reg  [15:0] count_lines,
    output reg  [15:0] count_short,
    output reg  [15:0] count_long,
    output reg  [15:0] count_dropped,
    output reg  [15:0] count_early,
    output reg  [15:0] count_rejected
);

    localparam [2:0] IDLE          = 3'd0;
    localparam [2:0] ACTIVE        = 3'd1;
    localparam [2:0] FLUSH         = 3'd2;
    localparam [2:0] CLOSE         = 3'd3;
    localparam [2:0] WAIT_OUT      = 3'd4;
    localparam [2:0] PACKET_END    = 3'd5;

    localparam [4:0] CREDITS = 5'd28;
    localparam [4:0] STATUS_BEATS = 5'd9;

    // Frame state
    reg [2:0]  state;
    reg        padding;
    reg        discard;
    reg        ending;
    reg        packet_open;

    // Position of the next input shift
    reg [12:0] col;
    reg        col_last;
    reg [14:0] line;
    reg        line_last;
    reg        line_ge3;
    reg [2:0]  slot;
    reg [1:0]  flush_line;
    reg [1:0]  drain;
    reg [6:0]  drain_row_mask;
    reg [13:0] lines_emitted;

    // Geometry copies
    reg [13:0] width_minus_2;
    reg [13:0] height_minus_2;

    // Credits
    reg [4:0]  in_flight;
    reg [4:0]  outstanding;

    // Geometry, registered so that configuration writes stay off the counter paths
    always @(posedge clk) begin
        if (rst) begin
            width_minus_2 <= 14'd0;
            height_minus_2 <= 14'd0;
        end else begin
            width_minus_2 <= cfg_width - 14'd2;
            height_minus_2 <= cfg_height - 14'd2;
        end
    end

    // Head beat
    wire head_sample = beat_valid & ~beat_user[1];
    wire head_start = head_sample & beat_user[0];
    wire head_plain = head_sample & ~beat_user[0];
    wire head_config = beat_valid & beat_user[1];

    wire in_idle = state == IDLE;
    wire in_active = state == ACTIVE;
    wire in_flush = state == FLUSH;
    wire in_close = state == CLOSE;

    wire status_wait = status_busy | status_request;
    wire drain_owed = drain != 2'd0;
    wire col_zero = col == 13'd0;
    wire col_ge3 = col >= 13'd3;

    // A status packet leaves ahead of every waiting sample, so its beats take credits too.
    // They are charged in the cycle after the request, when no sample of a frame is in flight.
    wire [4:0] limit = status_request ? CREDITS - STATUS_BEATS : CREDITS;

    // An engine-made shift needs a credit, keeping one back for a beat that s_axis may deliver
    wire room = in_ready ? (in_flight < limit - 5'd1) : (in_flight < limit);

    // Actions of this cycle
    wire take_sample = (in_idle & ~packet_open & head_start) | (in_active & ~padding & ~discard & head_plain);
    wire drop = ((in_idle & ~packet_open) | (in_active & ~padding & discard)) & head_plain;
    wire take_config = in_idle & head_config & (packet_open | ~status_wait);

    // A sample beat ends an open packet and waits until the packet is answered
    wire close_packet = in_idle & packet_open & head_sample;
    wire trigger = in_active & ~padding & (head_start | head_config);
    wire pad = ((in_active & padding) | in_flush) & room;
    wire self_shift = ((in_active & ~padding & ~take_sample) | in_close) & drain_owed & room;

    wire input_shift = take_sample | pad;
    wire shift = input_shift | self_shift;
    wire line_end = input_shift & col_last;
    wire token = shift & (drain_owed | (col_ge3 & line_ge3));

    assign beat_take = take_sample | drop | take_config;

    // Drain count after this cycle
    reg [1:0] drain_next;

    always @* begin
        if (line_end)
            drain_next = line_ge3 ? 2'd3 : 2'd0;
        else if (shift & drain_owed)
            drain_next = drain - 2'd1;
        else
            drain_next = drain;
    end

    // Frame state machine
    reg [2:0] state_next;
    reg       padding_next;
    reg       discard_next;
    reg       ending_next;
    reg       packet_open_next;
    reg       request_next;
    reg [2:0] code_next;
    reg       short_hit;
    reg       long_hit;
    reg       frame_hit;
    reg       reject_hit;

    always @* begin
        state_next = state;
        padding_next = padding;
        discard_next = discard;
        ending_next = ending;
        packet_open_next = packet_open;
        request_next = 1'b0;
        code_next = status_code;
        short_hit = 1'b0;
        long_hit = 1'b0;
        frame_hit = 1'b0;
        reject_hit = 1'b0;

        case (state)
            IDLE: begin
                if (take_config) begin
                    packet_open_next = ~beat_last;
                    if (beat_last)
                        state_next = PACKET_END;
                end
                if (close_packet) begin
                    packet_open_next = 1'b0;
                    state_next = PACKET_END;
                end
                if (take_sample)
                    state_next = ACTIVE;
            end

            ACTIVE: begin
                // Early end: pad the line if it has started, then finish the drain
                if (trigger) begin
                    ending_next = 1'b1;
                    discard_next = 1'b0;
                    if (col_zero)
                        state_next = CLOSE;
                    else
                        padding_next = 1'b1;
                end
                if (drop & beat_last)
                    discard_next = 1'b0;
                if (pad & col_last) begin
                    padding_next = 1'b0;
                    if (ending)
                        state_next = CLOSE;
                    else if (line_last)
                        state_next = FLUSH;
                end
            end

            FLUSH: begin
                if (line_end & (flush_line == 2'd2))
                    state_next = CLOSE;
            end

            CLOSE: begin
                if (drain_next == 2'd0)
                    state_next = WAIT_OUT;
            end

            WAIT_OUT: begin
                if ((outstanding == 5'd0) & ~status_wait) begin
                    request_next = 1'b1;
                    code_next = {ending, 2'b01};
                    frame_hit = 1'b1;
                    state_next = IDLE;
                end
            end

            // The header waited for the status sender, and nothing else requests a
            // status while a packet is open, so the answer goes out at once
            PACKET_END: begin
                if (packet_done) begin
                    request_next = 1'b1;
                    code_next = 3'b010;
                    reject_hit = packet_rejected;
                    state_next = IDLE;
                end
            end

            default: begin
                state_next = IDLE;
            end
        endcase

        // Line length of a received sample
        if (take_sample) begin
            if (col_last) begin
                if (~beat_last) begin
                    long_hit = 1'b1;
                    discard_next = 1'b1;
                end
                if (line_last)
                    state_next = FLUSH;
            end else if (beat_last) begin
                short_hit = 1'b1;
                padding_next = 1'b1;
            end
        end
    end

    // Row mask of the centre line of the current line, bit j for line R + j - 3
    reg [6:0] line_row_mask;

    always @* begin
        if (line >= 15'd6)
            line_row_mask = 7'b1111111;
        else if (line == 15'd5)
            line_row_mask = 7'b1111110;
        else if (line == 15'd4)
            line_row_mask = 7'b1111100;
        else
            line_row_mask = 7'b1111000;

        // Virtual lines H..H+2 of the flush
        if (in_flush) begin
            case (flush_line)
                2'd0: line_row_mask = line_row_mask & 7'b0111111;
                2'd1: line_row_mask = line_row_mask & 7'b0011111;
                default: line_row_mask = line_row_mask & 7'b0001111;
            endcase
        end
    end

    wire frame_clear = (state == WAIT_OUT) & request_next;

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            packet_open <= 1'b0;
        end else begin
            state <= state_next;
            packet_open <= packet_open_next;
        end
    end

    // Position, cleared between frames
    always @(posedge clk) begin
        if (rst | frame_clear) begin
            padding <= 1'b0;
            discard <= 1'b0;
            ending <= 1'b0;
            col <= 13'd0;
            col_last <= 1'b0;
            line <= 15'd0;
            line_last <= 1'b0;
            line_ge3 <= 1'b0;
            slot <= 3'd0;
            flush_line <= 2'd0;
            drain <= 2'd0;
            drain_row_mask <= 7'd0;
            lines_emitted <= 14'd0;
        end else begin
            padding <= padding_next;
            discard <= discard_next;
            ending <= ending_next;
            drain <= drain_next;

            if (line_end) begin
                col <= 13'd0;
                col_last <= 1'b0;
                line <= line + 15'd1;
                line_last <= line == {1'b0, height_minus_2};
                line_ge3 <= line_ge3 | (line == 15'd2);
                slot <= (slot == 3'd5) ? 3'd0 : slot + 3'd1;
                drain_row_mask <= line_row_mask;
                if (in_flush)
                    flush_line <= flush_line + 2'd1;
            end else if (input_shift) begin
                col <= col + 13'd1;
                col_last <= {1'b0, col} == width_minus_2;
            end

            if (shift & (drain == 2'd1))
                lines_emitted <= lines_emitted + 14'd1;
        end
    end

    // Centre token: a drain centre of the line before, or the centre three columns back
    wire [1:0] line_plus_1 = line[1:0] + 2'd1;
    wire [1:0] col_plus_1 = col[1:0] + 2'd1;
    wire [1:0] drain_col_phase = 2'd0 - drain;

    reg [6:0] col_mask_next;

    always @* begin
        if (drain_owed) begin
            case (drain)
                2'd3: col_mask_next = 7'b0111111;
                2'd2: col_mask_next = 7'b0011111;
                default: col_mask_next = 7'b0001111;
            endcase
        end else begin
            col_mask_next = {4'b1111, col >= 13'd4, col >= 13'd5, col >= 13'd6};
        end
    end

    // Shift command
    always @(posedge clk) begin
        if (rst) begin
            shift_valid <= 1'b0;
            token_valid <= 1'b0;
        end else begin
            shift_valid <= shift;
            token_valid <= token;
        end
    end

    always @(posedge clk) begin
        shift_self <= self_shift;
        shift_hold <= self_shift ? col[1:0] : 2'd0;
        shift_sample <= take_sample ? beat_data[9:0] : 10'd0;
        shift_col <= col;
        shift_row_first <= line == 15'd0;
        shift_plane <= {line[1], col[1]};
        shift_slot <= slot;
        token_row_mask <= drain_owed ? drain_row_mask : line_row_mask;
        token_col_mask <= col_mask_next;
        token_phase <= drain_owed ? {line[1:0], drain_col_phase} : {line_plus_1, col_plus_1};
        token_first <= ~drain_owed & (line == 15'd3) & (col == 13'd3);
        token_last <= drain == 2'd1;
    end

    // Configuration beats
    always @(posedge clk) begin
        if (rst)
            config_valid <= 1'b0;
        else
            config_valid <= take_config | close_packet;
    end

    always @(posedge clk) begin
        config_data <= beat_data;
        config_last <= beat_last | close_packet;
        config_close <= close_packet;
    end

    // Credits, from the s_axis transfer, the engine's own shift or the status request to the
    // m_axis transfer. Both outcomes of s_axis_tvalid are prepared, so the port only drives the
    // final selects.
    wire credit_up = (pad | self_shift) & token;
    wire frame_return = (take_sample & ~token) | drop | take_config;
    wire beat_return = sample_return | status_return;
    wire [1:0] credit_down = {1'b0, frame_return} + {1'b0, beat_return};
    wire [4:0] status_charge = status_request ? STATUS_BEATS : 5'd0;
    wire [4:0] flight_base = in_flight + status_charge + {4'd0, credit_up} - {3'd0, credit_down};
    wire [4:0] flight_plus = in_flight + status_charge + 5'd1 + {4'd0, credit_up} - {3'd0, credit_down};

    reg credit_after_idle;
    reg credit_after_transfer;

    always @* begin
        case ({credit_up, credit_down})
            3'b000: credit_after_idle = in_flight < limit;
            3'b001: credit_after_idle = in_flight < limit + 5'd1;
            3'b010: credit_after_idle = in_flight < limit + 5'd2;
            3'b100: credit_after_idle = in_flight < limit - 5'd1;
            3'b101: credit_after_idle = in_flight < limit;
            default: credit_after_idle = in_flight < limit + 5'd1;
        endcase

        case ({credit_up, credit_down})
            3'b000: credit_after_transfer = in_flight < limit - 5'd1;
            3'b001: credit_after_transfer = in_flight < limit;
            3'b010: credit_after_transfer = in_flight < limit + 5'd1;
            3'b100: credit_after_transfer = in_flight < limit - 5'd2;
            3'b101: credit_after_transfer = in_flight < limit - 5'd1;
            default: credit_after_transfer = in_flight < limit;
        endcase
    end

    // Input is held during pads, the flush and the end of a frame. The events of this
    // cycle that start one of them are decoded from the head beat directly.
    wire stop_event = (take_sample & beat_last & ~col_last) | (take_sample & col_last & line_last) | trigger;
    wire input_state = in_idle | (in_active & ~padding) | (state == PACKET_END);
    wire ready_state = (input_state & ~stop_event) | ((state == WAIT_OUT) & request_next);

    assign allow_after_transfer = ready_state & credit_after_transfer;
    assign allow_after_idle = ready_state & credit_after_idle;

    always @(posedge clk) begin
        if (rst) begin
            in_flight <= 5'd0;
            outstanding <= 5'd0;
        end else begin
            in_flight <= in_transfer ? flight_plus : flight_base;
            outstanding <= outstanding + {4'd0, token} - {4'd0, sample_return};
        end
    end

    // Status request and counters
    always @(posedge clk) begin
        if (rst)
            status_request <= 1'b0;
        else
            status_request <= request_next;
    end

    always @(posedge clk) begin
        if (rst)
            status_code <= 3'd0;
        else
            status_code <= code_next;
    end

    always @(posedge clk) begin
        if (rst) begin
            count_frames <= 16'd0;
            count_lines <= 16'd0;
            count_short <= 16'd0;
            count_long <= 16'd0;
            count_dropped <= 16'd0;
            count_early <= 16'd0;
            count_rejected <= 16'd0;
        end else begin
            if (frame_hit & (count_frames != 16'hFFFF))
                count_frames <= count_frames + 16'd1;
            if (frame_hit)
                count_lines <= {2'd0, lines_emitted};
            if (short_hit & (count_short != 16'hFFFF))
                count_short <= count_short + 16'd1;
            if (long_hit & (count_long != 16'hFFFF))
                count_long <= count_long + 16'd1;
            if (drop & (count_dropped != 16'hFFFF))
                count_dropped <= count_dropped + 16'd1;
            if (frame_hit & ending & (count_early != 16'hFFFF))
                count_early <= count_early + 16'd1;
            if (reject_hit & (count_rejected != 16'hFFFF))
                count_rejected <= count_rejected + 16'd1;
        end
    end

endmodule

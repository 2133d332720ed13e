// Input stage: s_axis register with a one-beat skid and a registered s_axis_tready.
// Frame control reads the head beat and takes it when it can. Ready for the next
// cycle is prepared for both outcomes of the current cycle and s_axis_tvalid only
// picks one, so the port sees a single gate before the ready register.
module rmx_axis_in (
    input  wire        clk,
    input  wire        rst,
    input  wire        port_hold,

    input  wire [15:0] s_axis_tdata,
    input  wire [1:0]  s_axis_tuser,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tvalid,
    output reg         s_axis_tready,

    input  wire        allow_after_transfer,
    input  wire        allow_after_idle,
    output wire        in_transfer,

    output reg         beat_valid,
    output reg  [15:0] beat_data,
    output reg  [1:0]  beat_user,
    output reg         beat_last,
    input  wire        beat_take
);

    reg        skid_valid;
    reg [15:0] skid_data;
    reg [1:0]  skid_user;
    reg        skid_last;

    wire head_stays;
    wire head_load;
    wire ready_after_transfer;
    wire ready_after_idle;

    assign in_transfer = s_axis_tvalid & s_axis_tready;
    assign head_stays = beat_valid & ~beat_take;
    assign head_load = ~head_stays;

    // Valid bits
    always @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (head_load) begin
            beat_valid <= skid_valid | in_transfer;
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid | in_transfer;
        end
    end

    // Head register, filled from the skid first
    always @(posedge clk) begin
        if (head_load) begin
            if (skid_valid) begin
                beat_data <= skid_data;
                beat_user <= skid_user;
                beat_last <= skid_last;
            end else if (in_transfer) begin
                beat_data <= s_axis_tdata;
                beat_user <= s_axis_tuser;
                beat_last <= s_axis_tlast;
            end
        end
    end

    // Skid register, loaded while the head waits
    always @(posedge clk) begin
        if (head_stays & in_transfer) begin
            skid_data <= s_axis_tdata;
            skid_user <= s_axis_tuser;
            skid_last <= s_axis_tlast;
        end
    end

    // Ready needs room for one more beat behind the head
    assign ready_after_transfer = ~head_stays & allow_after_transfer;
    assign ready_after_idle = ~(head_stays & skid_valid) & allow_after_idle;

    always @(posedge clk) begin
        if (rst | port_hold)
            s_axis_tready <= 1'b0;
        else
            s_axis_tready <= in_transfer ? ready_after_transfer : ready_after_idle;
    end

endmodule

// Feature line-buffer macro with its falling-edge launch registers
module rmx_sram_feat (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         request_enable,
    input  wire         request_write,
    input  wire [7:0]   request_address,
    input  wire [255:0] request_data,
    output wire [255:0] read_data
);

    reg         launch_enable;
    reg         launch_write;
    reg [7:0]   launch_address;
    reg [255:0] launch_data;

    // Launch on the falling edge, which gives the macro half a period of hold
    always @(negedge clk) begin
        launch_enable <= request_enable;
        launch_write <= request_write;
        launch_address <= request_address;
        launch_data <= request_data;
    end

    // Scan shift loads the launch registers with test data, so the enable is gated after them
    fakeram7_256x256 u_macro (
        .clk     (clk),
        .ce_in   (launch_enable & ~scan_en),
        .we_in   (launch_write),
        .addr_in (launch_address),
        .wd_in   (launch_data),
        .rd_out  (read_data)
    );

endmodule

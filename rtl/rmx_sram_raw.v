// Raw line-buffer macro with its falling-edge launch registers
module rmx_sram_raw (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         request_enable,
    input  wire         request_write,
    input  wire [7:0]   request_address,
    input  wire [119:0] request_data,
    output wire [119:0] read_data
);

    reg         launch_enable;
    reg         launch_write;
    reg [7:0]   launch_address;
    reg [119:0] launch_data;
    wire [127:0] macro_data;

    // Launch on the falling edge, which gives the macro half a period of hold
    always @(negedge clk) begin
        launch_enable <= request_enable;
        launch_write <= request_write;
        launch_address <= request_address;
        launch_data <= request_data;
    end

    // Scan shift loads the launch registers with test data, so the enable is gated after them
    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (launch_enable & ~scan_en),
        .we_in   (launch_write),
        .addr_in (launch_address),
        .wd_in   ({8'd0, launch_data}),
        .rd_out  (macro_data)
    );

    // Bits 127:120 are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] unused_data = macro_data[127:120];
    /* verilator lint_on UNUSEDSIGNAL */

    assign read_data = macro_data[119:0];

endmodule

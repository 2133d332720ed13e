// Two-stage synchronizer for a single-bit level
module rmx_sync (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    reg stage_one;
    reg stage_two;

    always @(posedge clk) begin
        stage_one <= data_in;
        stage_two <= stage_one;
    end

    assign data_out = stage_two;

endmodule

// Largest of COUNT signed values, by comparing every pair at once and selecting the winner
module rmx_max_select #(
    parameter COUNT = 4,
    parameter WIDTH = 18
) (
    input  wire [WIDTH*COUNT-1:0]   values,
    output reg  [WIDTH-1:0]         maximum
);

    integer i;
    integer j;

    reg [COUNT*COUNT-1:0] not_less;
    reg [COUNT-1:0]       winner;

    // Pairwise compare
    always @* begin
        not_less = {COUNT*COUNT{1'b0}};
        for (i = 0; i < COUNT; i = i + 1) begin
            for (j = i + 1; j < COUNT; j = j + 1)
                not_less[COUNT*i+j] = $signed(values[WIDTH*i +: WIDTH]) >= $signed(values[WIDTH*j +: WIDTH]);
        end
    end

    // Winner and select
    // Ties go to the lower index, so exactly one winner is set.
    always @* begin
        maximum = {WIDTH{1'b0}};
        for (i = 0; i < COUNT; i = i + 1) begin
            winner[i] = 1'b1;
            for (j = 0; j < COUNT; j = j + 1) begin
                if (j > i)
                    winner[i] = winner[i] & not_less[COUNT*i+j];
                else if (j < i)
                    winner[i] = winner[i] & ~not_less[COUNT*j+i];
            end
            if (winner[i])
                maximum = maximum | values[WIDTH*i +: WIDTH];
        end
    end

endmodule

// Largest of COUNT signed values, by a tree of pairwise compares
module rmx_max_select #(
    parameter COUNT = 4,
    parameter WIDTH = 18
) (
    input  wire [WIDTH*COUNT-1:0]   values,
    output wire [WIDTH-1:0]         maximum
);

    integer level;
    integer i;
    integer count;

    function integer levels_for;
        input integer n;
        begin
            levels_for = 0;
            while ((1 << levels_for) < n)
                levels_for = levels_for + 1;
        end
    endfunction

    localparam LEVELS = levels_for(COUNT);

    reg [WIDTH*COUNT-1:0] node;

    // Each level halves the count, an odd one out moves up unchanged
    always @* begin
        node  = values;
        count = COUNT;
        for (level = 0; level < LEVELS; level = level + 1) begin
            for (i = 0; i < COUNT; i = i + 1) begin
                if (2 * i + 1 < count) begin
                    if ($signed(node[WIDTH*(2*i+1) +: WIDTH]) > $signed(node[WIDTH*2*i +: WIDTH]))
                        node[WIDTH*i +: WIDTH] = node[WIDTH*(2*i+1) +: WIDTH];
                    else
                        node[WIDTH*i +: WIDTH] = node[WIDTH*2*i +: WIDTH];
                end else if (2 * i < count) begin
                    node[WIDTH*i +: WIDTH] = node[WIDTH*2*i +: WIDTH];
                end
            end
            count = (count + 1) / 2;
        end
    end

    assign maximum = node[WIDTH-1:0];

endmodule

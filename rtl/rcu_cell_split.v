// Window subtraction and in-window flags of one axis
module rcu_cell_split #(
    parameter BITS = 7
) (
    input  [21:0]     position,
    input  [15:0]     origin,
    output [BITS-1:0] coordinate,
    output [7:0]      fraction,
    output [3:0]      in_window
);

    // the fraction is untouched because the origin has no fraction bits
    wire [16:0] base = {{3{position[21]}}, position[21:8]} - {origin[15], origin};

    wire [16-BITS:0] high = base[16:BITS];
    wire [BITS-1:0]  low = base[BITS-1:0];
    wire             high_zero = high == {(17-BITS){1'b0}};
    wire             high_one = high == {{(16-BITS){1'b0}}, 1'b1};
    wire             high_ones = &high;
    wire             low_zero = low == {BITS{1'b0}};
    wire             low_ones = &low;
    wire             low_top = &low[BITS-1:1];

    assign coordinate = low;
    assign fraction = position[7:0];

    // cell - 1, cell, cell + 1 and cell + 2 inside the window
    assign in_window[0] = (high_zero & ~low_zero) | (high_one & low_zero);
    assign in_window[1] = high_zero;
    assign in_window[2] = (high_zero & ~low_ones) | (high_ones & low_ones);
    assign in_window[3] = (high_zero & ~low_top) | (high_ones & low_top);

endmodule

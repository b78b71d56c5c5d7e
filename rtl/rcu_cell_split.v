// Window coordinate and in-window flags of one axis
module rcu_cell_split #(
    parameter BITS = 7
) (
    input  [16:0]     base,
    output [BITS-1:0] coordinate,
    output [3:0]      in_window
);

    wire [16-BITS:0] high = base[16:BITS];
    wire [BITS-1:0]  low = base[BITS-1:0];
    wire             high_zero = high == {(17-BITS){1'b0}};
    wire             high_one = high == {{(16-BITS){1'b0}}, 1'b1};
    wire             high_ones = &high;
    wire             low_zero = low == {BITS{1'b0}};
    wire             low_ones = &low;
    wire             low_top = &low[BITS-1:1];

    assign coordinate = low;

    // base - 1, base, base + 1 and base + 2 inside the window
    assign in_window[0] = (high_zero & ~low_zero) | (high_one & low_zero);
    assign in_window[1] = high_zero;
    assign in_window[2] = (high_zero & ~low_ones) | (high_ones & low_ones);
    assign in_window[3] = (high_zero & ~low_top) | (high_ones & low_top);

endmodule

// Linear interpolation of two s16 samples by a u0.8 fraction
module rcu_sample_lerp (
    input [15:0] low,
    input [15:0] high,
    input [7:0] fraction,
    output [15:0] value
);

    wire signed [16:0] difference = $signed({high[15], high}) - $signed({low[15], low});
    wire signed [25:0] scaled = difference * $signed({1'b0, fraction});

    // The sum always lies between low << 8 and high << 8, so its top two bits
    // are sign copies and the low byte is the dropped fraction.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [25:0] sum = $signed({{2{low[15]}}, low, 8'b0}) + scaled;
    /* verilator lint_on UNUSEDSIGNAL */

    assign value = sum[23:8];

endmodule

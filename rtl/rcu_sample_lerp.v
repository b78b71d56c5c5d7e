// Weighted sum of two s16 samples, (a * wa + b * wb) >>> 8 with wa + wb = 256
module rcu_sample_lerp (
    input [15:0] first,
    input [15:0] second,
    input [8:0] first_weight,
    input [8:0] second_weight,
    output [15:0] value
);

    // The sum lies between first << 8 and second << 8, so its top two bits
    // are sign copies and the low byte is the dropped fraction.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [25:0] sum = $signed(first) * $signed({1'b0, first_weight}) + $signed(second) * $signed({1'b0, second_weight});
    /* verilator lint_on UNUSEDSIGNAL */

    assign value = sum[23:8];

endmodule

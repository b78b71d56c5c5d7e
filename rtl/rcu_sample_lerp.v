// Weighted sum of two s16 samples, (a * wa + b * wb) >>> 8 with wa + wb = 256.
// The weights come as radix-4 Booth digits, {negate, double, single} for each of
// five digits, formed a cycle ahead, so this stage starts at the partial products.
module rcu_sample_lerp (
    input [15:0] first,
    input [15:0] second,
    input [14:0] first_digits,
    input [14:0] second_digits,
    output [15:0] value
);

    // one partial product, one's complement when negated
    function [25:0] partial;
        input [15:0] sample;
        input [2:0] digit;
        reg [17:0] magnitude;
        reg [17:0] signed_magnitude;
        begin
            magnitude = ({18{digit[0]}} & {{2{sample[15]}}, sample}) | ({18{digit[1]}} & {sample[15], sample, 1'b0});
            signed_magnitude = magnitude ^ {18{digit[2]}};
            partial = {{8{signed_magnitude[17]}}, signed_magnitude};
        end
    endfunction

    wire [25:0] first_0 = partial(first, first_digits[2:0]);
    wire [25:0] first_1 = partial(first, first_digits[5:3]);
    wire [25:0] first_2 = partial(first, first_digits[8:6]);
    wire [25:0] first_3 = partial(first, first_digits[11:9]);
    wire [25:0] first_4 = partial(first, first_digits[14:12]);
    wire [25:0] second_0 = partial(second, second_digits[2:0]);
    wire [25:0] second_1 = partial(second, second_digits[5:3]);
    wire [25:0] second_2 = partial(second, second_digits[8:6]);
    wire [25:0] second_3 = partial(second, second_digits[11:9]);
    wire [25:0] second_4 = partial(second, second_digits[14:12]);

    // the +1 of each negated digit
    wire [25:0] first_carry = {17'd0, first_digits[14], 1'b0, first_digits[11], 1'b0, first_digits[8], 1'b0, first_digits[5], 1'b0, first_digits[2]};
    wire [25:0] second_carry = {17'd0, second_digits[14], 1'b0, second_digits[11], 1'b0, second_digits[8], 1'b0, second_digits[5], 1'b0, second_digits[2]};

    // The sum lies between first << 8 and second << 8, so its top two bits
    // are sign copies and the low byte is the dropped fraction.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] sum = first_0 + (first_1 << 2) + (first_2 << 4) + (first_3 << 6) + (first_4 << 8) + second_0 + (second_1 << 2) + (second_2 << 4) + (second_3 << 6) + (second_4 << 8) + first_carry + second_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign value = sum[23:8];

endmodule

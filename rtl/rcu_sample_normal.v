// Normalizes the accumulated gradient to an s2.14 unit vector.
// The gradient is shifted so that its largest magnitude has its top one at
// bit 14, then the vector is scaled by floor(2^31 / floor(sqrt(q))) with q
// the sum of squares. The square root and the reciprocal are pipelined, so a
// new gradient can enter every cycle and leaves 27 cycles later.
module rcu_sample_normal (
    input clk,
    input rst_n,
    input in_valid,
    input in_ok,
    input [21:0] in_x,
    input [21:0] in_y,
    input [21:0] in_z,
    output reg out_valid,
    output reg out_nvalid,
    output reg [15:0] out_x,
    output reg [15:0] out_y,
    output reg [15:0] out_z
);

    // magnitude and its top one
    wire [21:0] magnitude_x = in_x[21] ? 22'd0 - in_x : in_x;
    wire [21:0] magnitude_y = in_y[21] ? 22'd0 - in_y : in_y;
    wire [21:0] magnitude_z = in_z[21] ? 22'd0 - in_z : in_z;
    wire [21:0] magnitude = magnitude_x | magnitude_y | magnitude_z;

    reg [4:0] top_bit;
    integer index;

    always @(*) begin
        top_bit = 5'd0;
        for (index = 0; index < 22; index = index + 1) begin
            if (magnitude[index])
                top_bit = index[4:0];
        end
    end

    reg range_valid;
    reg range_nvalid;
    reg [4:0] range_shift;
    reg [65:0] range_gradient;

    always @(posedge clk) begin
        if (!rst_n)
            range_valid <= 1'b0;
        else
            range_valid <= in_valid;
    end

    always @(posedge clk) begin
        range_nvalid <= in_ok & (|magnitude);
        range_shift <= top_bit;
        range_gradient <= {in_z, in_y, in_x};
    end

    // u = (G << 14) >>> p, which covers both shift directions
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] scaled_x = $signed({range_gradient[21:0], 14'd0}) >>> range_shift;
    wire signed [35:0] scaled_y = $signed({range_gradient[43:22], 14'd0}) >>> range_shift;
    wire signed [35:0] scaled_z = $signed({range_gradient[65:44], 14'd0}) >>> range_shift;
    /* verilator lint_on UNUSEDSIGNAL */

    reg unit_valid;
    reg unit_nvalid;
    reg [47:0] unit;

    always @(posedge clk) begin
        if (!rst_n)
            unit_valid <= 1'b0;
        else
            unit_valid <= range_valid;
    end

    always @(posedge clk) begin
        unit_nvalid <= range_nvalid;
        unit <= {scaled_z[15:0], scaled_y[15:0], scaled_x[15:0]};
    end

    // squares from two half-width products, u * u = ((u * u[15:8]) << 8) + u * u[7:0]
    wire signed [23:0] upper_x = $signed(unit[15:0]) * $signed(unit[15:8]);
    wire signed [23:0] upper_y = $signed(unit[31:16]) * $signed(unit[31:24]);
    wire signed [23:0] upper_z = $signed(unit[47:32]) * $signed(unit[47:40]);
    wire signed [24:0] lower_x = $signed(unit[15:0]) * $signed({1'b0, unit[7:0]});
    wire signed [24:0] lower_y = $signed(unit[31:16]) * $signed({1'b0, unit[23:16]});
    wire signed [24:0] lower_z = $signed(unit[47:32]) * $signed({1'b0, unit[39:32]});

    reg half_valid;
    reg half_nvalid;
    reg [47:0] half_unit;
    reg [71:0] half_upper;
    reg [74:0] half_lower;

    always @(posedge clk) begin
        if (!rst_n)
            half_valid <= 1'b0;
        else
            half_valid <= unit_valid;
    end

    always @(posedge clk) begin
        half_nvalid <= unit_nvalid;
        half_unit <= unit;
        half_upper <= {upper_z, upper_y, upper_x};
        half_lower <= {lower_z, lower_y, lower_x};
    end

    // Each square is below 2^31, so the sign bits above bit 31 are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] square_x = {{1{half_upper[23]}}, half_upper[23:0], 8'd0} + {{8{half_lower[24]}}, half_lower[24:0]};
    wire [32:0] square_y = {{1{half_upper[47]}}, half_upper[47:24], 8'd0} + {{8{half_lower[49]}}, half_lower[49:25]};
    wire [32:0] square_z = {{1{half_upper[71]}}, half_upper[71:48], 8'd0} + {{8{half_lower[74]}}, half_lower[74:50]};
    /* verilator lint_on UNUSEDSIGNAL */

    reg square_valid;
    reg square_nvalid;
    reg [47:0] square_unit;
    reg [30:0] square_xq;
    reg [30:0] square_yq;
    reg [30:0] square_zq;

    always @(posedge clk) begin
        if (!rst_n)
            square_valid <= 1'b0;
        else
            square_valid <= half_valid;
    end

    always @(posedge clk) begin
        square_nvalid <= half_nvalid;
        square_unit <= half_unit;
        square_xq <= square_x[30:0];
        square_yq <= square_y[30:0];
        square_zq <= square_z[30:0];
    end

    // sum of squares, below 3 * 2^30, as carry-save and then two 16-bit halves
    wire [31:0] save_sum = {1'b0, square_xq ^ square_yq ^ square_zq};
    wire [31:0] save_carry = {(square_xq & square_yq) | (square_xq & square_zq) | (square_yq & square_zq), 1'b0};

    reg pair_valid;
    reg pair_nvalid;
    reg [47:0] pair_unit;
    reg [31:0] pair_sum;
    reg [31:0] pair_carry;

    always @(posedge clk) begin
        if (!rst_n)
            pair_valid <= 1'b0;
        else
            pair_valid <= square_valid;
    end

    always @(posedge clk) begin
        pair_nvalid <= square_nvalid;
        pair_unit <= square_unit;
        pair_sum <= save_sum;
        pair_carry <= save_carry;
    end

    reg half_sum_valid;
    reg half_sum_nvalid;
    reg [47:0] half_sum_unit;
    reg [16:0] half_sum_low;
    reg [15:0] half_sum_high;

    always @(posedge clk) begin
        if (!rst_n)
            half_sum_valid <= 1'b0;
        else
            half_sum_valid <= pair_valid;
    end

    always @(posedge clk) begin
        half_sum_nvalid <= pair_nvalid;
        half_sum_unit <= pair_unit;
        half_sum_low <= {1'b0, pair_sum[15:0]} + {1'b0, pair_carry[15:0]};
        half_sum_high <= pair_sum[31:16] + pair_carry[31:16];
    end

    reg sum_valid;
    reg sum_nvalid;
    reg [47:0] sum_unit;
    reg [31:0] sum_squares;

    always @(posedge clk) begin
        if (!rst_n)
            sum_valid <= 1'b0;
        else
            sum_valid <= half_sum_valid;
    end

    always @(posedge clk) begin
        sum_nvalid <= half_sum_nvalid;
        sum_unit <= half_sum_unit;
        sum_squares <= {half_sum_high + {15'd0, half_sum_low[16]}, half_sum_low[15:0]};
    end

    // r = floor(sqrt(q))
    wire root_valid;
    wire [15:0] root;
    wire [48:0] root_payload;

    rcu_sample_isqrt #(
        .PAYLOAD(49)
    ) u_isqrt (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(sum_valid),
        .in_radicand(sum_squares),
        .in_payload({sum_nvalid, sum_unit}),
        .out_valid(root_valid),
        .out_root(root),
        .out_payload(root_payload)
    );

    // k = floor(2^31 / r) as 2^13 * 2^18 / r; r >= 2^14 whenever the normal is valid
    wire scale_valid;
    wire [17:0] scale;
    wire [48:0] scale_payload;

    rcu_sample_divide #(
        .WIDTH(16),
        .STAGES(9),
        .PAYLOAD(49)
    ) u_reciprocal (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(root_valid),
        .in_remainder(16'd8192),
        .in_divisor(root),
        .in_payload(root_payload),
        .out_valid(scale_valid),
        .out_quotient(scale),
        .out_payload(scale_payload)
    );

    // n = (u * k) >>> 17 from the two halves of k, which stays within +-2^14
    wire signed [25:0] high_x = $signed(scale_payload[15:0]) * $signed({1'b0, scale[17:9]});
    wire signed [25:0] high_y = $signed(scale_payload[31:16]) * $signed({1'b0, scale[17:9]});
    wire signed [25:0] high_z = $signed(scale_payload[47:32]) * $signed({1'b0, scale[17:9]});
    // bits 8:0 of u * k are those of the low half and fall below the result
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [25:0] low_x = $signed(scale_payload[15:0]) * $signed({1'b0, scale[8:0]});
    wire signed [25:0] low_y = $signed(scale_payload[31:16]) * $signed({1'b0, scale[8:0]});
    wire signed [25:0] low_z = $signed(scale_payload[47:32]) * $signed({1'b0, scale[8:0]});
    /* verilator lint_on UNUSEDSIGNAL */

    reg product_valid;
    reg product_nvalid;
    reg [77:0] product_high;
    reg [50:0] product_low;

    always @(posedge clk) begin
        if (!rst_n)
            product_valid <= 1'b0;
        else
            product_valid <= scale_valid;
    end

    always @(posedge clk) begin
        product_nvalid <= scale_payload[48];
        product_high <= {high_z, high_y, high_x};
        product_low <= {low_z[25:9], low_y[25:9], low_x[25:9]};
    end

    // (u * k) >> 9, of which bits 23:8 are the normal
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] product_x = product_high[25:0] + {{9{product_low[16]}}, product_low[16:0]};
    wire [25:0] product_y = product_high[51:26] + {{9{product_low[33]}}, product_low[33:17]};
    wire [25:0] product_z = product_high[77:52] + {{9{product_low[50]}}, product_low[50:34]};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= product_valid;
    end

    always @(posedge clk) begin
        out_nvalid <= product_nvalid;
        out_x <= product_nvalid ? product_x[23:8] : 16'd0;
        out_y <= product_nvalid ? product_y[23:8] : 16'd0;
        out_z <= product_nvalid ? product_z[23:8] : 16'd0;
    end

endmodule

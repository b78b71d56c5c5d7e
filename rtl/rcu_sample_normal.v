// Normalizes the accumulated gradient to an s2.14 unit vector.
// The gradient is shifted so that its largest magnitude has its top one at
// bit 14, then the vector is scaled by floor(2^31 / floor(sqrt(q))) with q
// the sum of squares. The square root and the reciprocal are pipelined, so a
// new gradient can enter every cycle and leaves 22 cycles later.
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

    // squares
    wire signed [31:0] square_x = $signed(unit[15:0]) * $signed(unit[15:0]);
    wire signed [31:0] square_y = $signed(unit[31:16]) * $signed(unit[31:16]);
    wire signed [31:0] square_z = $signed(unit[47:32]) * $signed(unit[47:32]);

    reg square_valid;
    reg square_nvalid;
    reg [47:0] square_unit;
    reg [31:0] square_xq;
    reg [31:0] square_yq;
    reg [31:0] square_zq;

    always @(posedge clk) begin
        if (!rst_n)
            square_valid <= 1'b0;
        else
            square_valid <= unit_valid;
    end

    always @(posedge clk) begin
        square_nvalid <= unit_nvalid;
        square_unit <= unit;
        square_xq <= square_x;
        square_yq <= square_y;
        square_zq <= square_z;
    end

    // sum of squares, below 3 * 2^30
    reg sum_valid;
    reg sum_nvalid;
    reg [47:0] sum_unit;
    reg [31:0] sum_squares;

    always @(posedge clk) begin
        if (!rst_n)
            sum_valid <= 1'b0;
        else
            sum_valid <= square_valid;
    end

    always @(posedge clk) begin
        sum_nvalid <= square_nvalid;
        sum_unit <= square_unit;
        sum_squares <= square_xq + square_yq + square_zq;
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

    // n = (u * k) >>> 17, which stays within +-2^14
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [34:0] product_x = $signed(scale_payload[15:0]) * $signed({1'b0, scale});
    wire signed [34:0] product_y = $signed(scale_payload[31:16]) * $signed({1'b0, scale});
    wire signed [34:0] product_z = $signed(scale_payload[47:32]) * $signed({1'b0, scale});
    /* verilator lint_on UNUSEDSIGNAL */

    wire scale_nvalid = scale_payload[48];

    always @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= scale_valid;
    end

    always @(posedge clk) begin
        out_nvalid <= scale_nvalid;
        out_x <= scale_nvalid ? product_x[32:17] : 16'd0;
        out_y <= scale_nvalid ? product_y[32:17] : 16'd0;
        out_z <= scale_nvalid ? product_z[32:17] : 16'd0;
    end

endmodule

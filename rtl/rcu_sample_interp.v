// y- and z-interpolation of the banks' x-interpolated values.
// Each interpolation is formed as a*(256-f) + b*f, which equals (a << 8) + f*(b-a)
// exactly but needs no subtraction and no swap ahead of the multipliers. The
// parity swaps go into the weights, which are ready one cycle before the responses
// and are registered as Booth digits, since these two stages have a fixed latency.
module rcu_sample_interp (
    input clk,
    input rst_n,
    input beat_valid,
    input [4:0] beat_ray,
    input [7:0] beat_fy,
    input [7:0] beat_fz,
    input beat_y0odd,
    input beat_z0odd,
    input [3:0] rsp_valid,
    input [3:0] rsp_ok,
    input [63:0] rsp_sx,
    output reg smp_valid,
    output reg [4:0] smp_ray,
    output reg smp_ok,
    output reg [15:0] smp_value
);

    // radix-4 Booth digits of a 9-bit weight, {negate, double, single} each
    function [14:0] booth_digits;
        input [8:0] weight;
        reg [10:0] bits;
        reg [2:0] group;
        integer index;
        begin
            bits = {1'b0, weight, 1'b0};
            for (index = 0; index < 5; index = index + 1) begin
                group = bits[2*index +: 3];
                booth_digits[3*index] = group[1] ^ group[0];
                booth_digits[3*index+1] = (group == 3'b011) | (group == 3'b100);
                booth_digits[3*index+2] = group[2] & ~(group[1] & group[0]);
            end
        end
    endfunction

    // weights, edge n+5 beside the responses
    wire [8:0] fy_low = 9'd256 - {1'b0, beat_fy};
    wire [8:0] fz_low = 9'd256 - {1'b0, beat_fz};

    reg weight_valid;
    reg [4:0] weight_ray;
    reg [14:0] weight_even_y;
    reg [14:0] weight_odd_y;
    reg [14:0] weight_north;
    reg [14:0] weight_south;

    always @(posedge clk) begin
        if (!rst_n)
            weight_valid <= 1'b0;
        else
            weight_valid <= beat_valid;
    end

    // the lower row gets 256 - f, and y0 odd puts it in the odd-y banks
    always @(posedge clk) begin
        weight_ray <= beat_ray;
        weight_even_y <= booth_digits(beat_y0odd ? {1'b0, beat_fy} : fy_low);
        weight_odd_y <= booth_digits(beat_y0odd ? fy_low : {1'b0, beat_fy});
        weight_north <= booth_digits(beat_z0odd ? {1'b0, beat_fz} : fz_low);
        weight_south <= booth_digits(beat_z0odd ? fz_low : {1'b0, beat_fz});
    end

    // y stage, north half is banks 0 and 1
    wire [15:0] north_value;
    wire [15:0] south_value;

    rcu_sample_lerp u_north (
        .first(rsp_sx[15:0]),
        .second(rsp_sx[31:16]),
        .first_digits(weight_even_y),
        .second_digits(weight_odd_y),
        .value(north_value)
    );

    rcu_sample_lerp u_south (
        .first(rsp_sx[47:32]),
        .second(rsp_sx[63:48]),
        .first_digits(weight_even_y),
        .second_digits(weight_odd_y),
        .value(south_value)
    );

    reg y_valid;
    reg y_ok;
    reg [4:0] y_ray;
    reg [14:0] y_weight_north;
    reg [14:0] y_weight_south;
    reg [15:0] y_north;
    reg [15:0] y_south;

    always @(posedge clk) begin
        if (!rst_n)
            y_valid <= 1'b0;
        else
            y_valid <= weight_valid;
    end

    always @(posedge clk) begin
        y_ok <= &(rsp_valid & rsp_ok);
        y_ray <= weight_ray;
        y_weight_north <= weight_north;
        y_weight_south <= weight_south;
        y_north <= north_value;
        y_south <= south_value;
    end

    // z stage
    wire [15:0] middle_value;

    rcu_sample_lerp u_middle (
        .first(y_north),
        .second(y_south),
        .first_digits(y_weight_north),
        .second_digits(y_weight_south),
        .value(middle_value)
    );

    always @(posedge clk) begin
        if (!rst_n)
            smp_valid <= 1'b0;
        else
            smp_valid <= y_valid;
    end

    always @(posedge clk) begin
        smp_ray <= y_ray;
        smp_ok <= y_ok;
        smp_value <= middle_value;
    end

endmodule

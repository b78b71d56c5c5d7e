// y- and z-interpolation of the banks' x-interpolated values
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

    // lower-y bank per half
    wire [15:0] north_low = beat_y0odd ? rsp_sx[31:16] : rsp_sx[15:0];
    wire [15:0] north_high = beat_y0odd ? rsp_sx[15:0] : rsp_sx[31:16];
    wire [15:0] south_low = beat_y0odd ? rsp_sx[63:48] : rsp_sx[47:32];
    wire [15:0] south_high = beat_y0odd ? rsp_sx[47:32] : rsp_sx[63:48];

    wire [15:0] north_value;
    wire [15:0] south_value;

    rcu_sample_lerp u_north (
        .low(north_low),
        .high(north_high),
        .fraction(beat_fy),
        .value(north_value)
    );

    rcu_sample_lerp u_south (
        .low(south_low),
        .high(south_high),
        .fraction(beat_fy),
        .value(south_value)
    );

    // y stage
    reg y_valid;
    reg y_ok;
    reg [4:0] y_ray;
    reg [7:0] y_fz;
    reg y_z0odd;
    reg [15:0] y_north;
    reg [15:0] y_south;

    always @(posedge clk) begin
        if (!rst_n)
            y_valid <= 1'b0;
        else
            y_valid <= beat_valid;
    end

    always @(posedge clk) begin
        y_ok <= &(rsp_valid & rsp_ok);
        y_ray <= beat_ray;
        y_fz <= beat_fz;
        y_z0odd <= beat_z0odd;
        y_north <= north_value;
        y_south <= south_value;
    end

    // z stage, north half is z parity 0
    wire [15:0] middle_low = y_z0odd ? y_south : y_north;
    wire [15:0] middle_high = y_z0odd ? y_north : y_south;
    wire [15:0] middle_value;

    rcu_sample_lerp u_middle (
        .low(middle_low),
        .high(middle_high),
        .fraction(y_fz),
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

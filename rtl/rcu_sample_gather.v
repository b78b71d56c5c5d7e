// Gradient accumulation over the four gather beats of a hit
module rcu_sample_gather (
    input clk,
    input rst_n,
    input beat_valid,
    input beat_corner,
    input beat_last,
    input [3:0] grd_valid,
    input [3:0] grd_ok,
    input [71:0] grd_x,
    input [71:0] grd_y,
    input [71:0] grd_z,
    output reg done,
    output reg gradient_ok,
    output reg [21:0] gradient_x,
    output reg [21:0] gradient_y,
    output reg [21:0] gradient_z
);

    // beat sums over the four banks
    wire [19:0] beat_sum_x = {{2{grd_x[17]}}, grd_x[17:0]} + {{2{grd_x[35]}}, grd_x[35:18]} + {{2{grd_x[53]}}, grd_x[53:36]} + {{2{grd_x[71]}}, grd_x[71:54]};
    wire [19:0] beat_sum_y = {{2{grd_y[17]}}, grd_y[17:0]} + {{2{grd_y[35]}}, grd_y[35:18]} + {{2{grd_y[53]}}, grd_y[53:36]} + {{2{grd_y[71]}}, grd_y[71:54]};
    wire [19:0] beat_sum_z = {{2{grd_z[17]}}, grd_z[17:0]} + {{2{grd_z[35]}}, grd_z[35:18]} + {{2{grd_z[53]}}, grd_z[53:36]} + {{2{grd_z[71]}}, grd_z[71:54]};

    reg sum_valid;
    reg sum_corner;
    reg sum_last;
    reg sum_ok;
    reg [19:0] sum_x;
    reg [19:0] sum_y;
    reg [19:0] sum_z;

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_corner <= 1'b0;
            sum_last <= 1'b0;
        end else begin
            sum_valid <= beat_valid;
            sum_corner <= beat_corner;
            sum_last <= beat_last;
        end
    end

    always @(posedge clk) begin
        sum_ok <= &(grd_valid & grd_ok);
        sum_x <= beat_sum_x;
        sum_y <= beat_sum_y;
        sum_z <= beat_sum_z;
    end

    // running sums, restarted by the corner beat
    wire [21:0] base_x = sum_corner ? 22'd0 : gradient_x;
    wire [21:0] base_y = sum_corner ? 22'd0 : gradient_y;
    wire [21:0] base_z = sum_corner ? 22'd0 : gradient_z;

    always @(posedge clk) begin
        if (!rst_n)
            done <= 1'b0;
        else
            done <= sum_last;
    end

    always @(posedge clk) begin
        if (sum_valid) begin
            gradient_ok <= sum_ok & (sum_corner | gradient_ok);
            gradient_x <= base_x + {{2{sum_x[19]}}, sum_x};
            gradient_y <= base_y + {{2{sum_y[19]}}, sum_y};
            gradient_z <= base_z + {{2{sum_z[19]}}, sum_z};
        end
    end

endmodule

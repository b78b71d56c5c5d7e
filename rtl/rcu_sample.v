// Sampling partition. Sample beats get their y- and z-interpolation here, two
// cycles after the bank responses are registered. Gather beats add the banks'
// partial gradients, and once the z-outer beat is in, the gradient is
// normalized and sent out with the refined distance as one hit.
module rcu_sample (
    input clk,
    input rst_n,
    // chains are stitched after placement, so the RTL leaves these open
    /* verilator lint_off UNUSEDSIGNAL */
    input scan_en,
    input [11:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [11:0] scan_out,
    input bank0_rsp_valid,
    input bank0_rsp_ok,
    input [15:0] bank0_rsp_sx,
    input bank1_rsp_valid,
    input bank1_rsp_ok,
    input [15:0] bank1_rsp_sx,
    input bank2_rsp_valid,
    input bank2_rsp_ok,
    input [15:0] bank2_rsp_sx,
    input bank3_rsp_valid,
    input bank3_rsp_ok,
    input [15:0] bank3_rsp_sx,
    input bank0_grd_valid,
    input bank0_grd_ok,
    input [17:0] bank0_grd_x,
    input [17:0] bank0_grd_y,
    input [17:0] bank0_grd_z,
    input bank1_grd_valid,
    input bank1_grd_ok,
    input [17:0] bank1_grd_x,
    input [17:0] bank1_grd_y,
    input [17:0] bank1_grd_z,
    input bank2_grd_valid,
    input bank2_grd_ok,
    input [17:0] bank2_grd_x,
    input [17:0] bank2_grd_y,
    input [17:0] bank2_grd_z,
    input bank3_grd_valid,
    input bank3_grd_ok,
    input [17:0] bank3_grd_x,
    input [17:0] bank3_grd_y,
    input [17:0] bank3_grd_z,
    input tag_valid,
    input [2:0] tag_op,
    input tag_first,
    input [4:0] tag_ray,
    input [7:0] tag_fy,
    input [7:0] tag_fz,
    input tag_y0odd,
    input tag_z0odd,
    input [7:0] tag_rtag,
    input [7:0] tag_count,
    input [15:0] tag_prev_s,
    input [15:0] tag_cur_s,
    input [19:0] tag_prev_t,
    input [19:0] tag_cur_t,
    output smp_valid,
    output [4:0] smp_ray,
    output smp_ok,
    output [15:0] smp_value,
    output reg hit_valid,
    output reg [7:0] hit_tag,
    output reg [7:0] hit_count,
    output reg [19:0] hit_t,
    output reg hit_nvalid,
    output reg [15:0] hit_nx,
    output reg [15:0] hit_ny,
    output reg [15:0] hit_nz
);

    assign scan_out = 12'd0;

    reg rst_n_q;

    always @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // tag entry register, edge n
    reg tag_valid_q;
    reg [2:0] tag_op_q;
    reg tag_first_q;
    reg [4:0] tag_ray_q;
    reg [7:0] tag_fy_q;
    reg [7:0] tag_fz_q;
    reg tag_y0odd_q;
    reg tag_z0odd_q;
    reg [7:0] tag_rtag_q;
    reg [7:0] tag_count_q;
    reg [15:0] tag_prev_s_q;
    reg [15:0] tag_cur_s_q;
    reg [19:0] tag_prev_t_q;
    reg [19:0] tag_cur_t_q;

    always @(posedge clk) begin
        if (!rst_n_q)
            tag_valid_q <= 1'b0;
        else
            tag_valid_q <= tag_valid;
    end

    always @(posedge clk) begin
        tag_op_q <= tag_op;
        tag_first_q <= tag_first;
        tag_ray_q <= tag_ray;
        tag_fy_q <= tag_fy;
        tag_fz_q <= tag_fz;
        tag_y0odd_q <= tag_y0odd;
        tag_z0odd_q <= tag_z0odd;
        tag_rtag_q <= tag_rtag;
        tag_count_q <= tag_count;
        tag_prev_s_q <= tag_prev_s;
        tag_cur_s_q <= tag_cur_s;
        tag_prev_t_q <= tag_prev_t;
        tag_cur_t_q <= tag_cur_t;
    end

    // beat decode
    wire responding = tag_valid_q & ~tag_first_q;
    wire sample_beat = responding & (tag_op_q == 3'd0);
    wire gather_beat = responding & tag_op_q[2];
    wire corner_beat = gather_beat & (tag_op_q[1:0] == 2'd0);
    wire last_beat = gather_beat & (tag_op_q[1:0] == 2'd3);

    // Delay to the bank responses. The sample fields leave at edge n+4, since
    // the interpolation turns them into weights at n+5 beside the rsp registers.
    // The gather flags are needed at n+6 beside the grd registers.
    reg [4:1] sample_pipe;
    reg [17:0] gather_pipe;
    reg [91:0] field_pipe;

    always @(posedge clk) begin
        if (!rst_n_q) begin
            sample_pipe <= 4'd0;
            gather_pipe <= 18'd0;
        end else begin
            sample_pipe <= {sample_pipe[3:1], sample_beat};
            gather_pipe <= {gather_pipe[14:0], last_beat, corner_beat, gather_beat};
        end
    end

    always @(posedge clk) begin
        field_pipe <= {field_pipe[68:0], tag_ray_q, tag_fy_q, tag_fz_q, tag_y0odd_q, tag_z0odd_q};
    end

    wire [4:0] beat_ray = field_pipe[91:87];
    wire [7:0] beat_fy = field_pipe[86:79];
    wire [7:0] beat_fz = field_pipe[78:71];
    wire beat_y0odd = field_pipe[70];
    wire beat_z0odd = field_pipe[69];

    // sample responses, edge n+5
    reg [3:0] rsp_valid_q;
    reg [3:0] rsp_ok_q;
    reg [63:0] rsp_sx_q;

    always @(posedge clk) begin
        rsp_valid_q <= {bank3_rsp_valid, bank2_rsp_valid, bank1_rsp_valid, bank0_rsp_valid};
        rsp_ok_q <= {bank3_rsp_ok, bank2_rsp_ok, bank1_rsp_ok, bank0_rsp_ok};
        rsp_sx_q <= {bank3_rsp_sx, bank2_rsp_sx, bank1_rsp_sx, bank0_rsp_sx};
    end

    rcu_sample_interp u_interp (
        .clk(clk),
        .rst_n(rst_n_q),
        .beat_valid(sample_pipe[4]),
        .beat_ray(beat_ray),
        .beat_fy(beat_fy),
        .beat_fz(beat_fz),
        .beat_y0odd(beat_y0odd),
        .beat_z0odd(beat_z0odd),
        .rsp_valid(rsp_valid_q),
        .rsp_ok(rsp_ok_q),
        .rsp_sx(rsp_sx_q),
        .smp_valid(smp_valid),
        .smp_ray(smp_ray),
        .smp_ok(smp_ok),
        .smp_value(smp_value)
    );

    // gather responses, edge n+6
    reg [3:0] grd_valid_q;
    reg [3:0] grd_ok_q;
    reg [71:0] grd_x_q;
    reg [71:0] grd_y_q;
    reg [71:0] grd_z_q;

    always @(posedge clk) begin
        grd_valid_q <= {bank3_grd_valid, bank2_grd_valid, bank1_grd_valid, bank0_grd_valid};
        grd_ok_q <= {bank3_grd_ok, bank2_grd_ok, bank1_grd_ok, bank0_grd_ok};
        grd_x_q <= {bank3_grd_x, bank2_grd_x, bank1_grd_x, bank0_grd_x};
        grd_y_q <= {bank3_grd_y, bank2_grd_y, bank1_grd_y, bank0_grd_y};
        grd_z_q <= {bank3_grd_z, bank2_grd_z, bank1_grd_z, bank0_grd_z};
    end

    wire gradient_done;
    wire gradient_ok;
    wire [21:0] gradient_x;
    wire [21:0] gradient_y;
    wire [21:0] gradient_z;

    rcu_sample_gather u_gather (
        .clk(clk),
        .rst_n(rst_n_q),
        .beat_valid(gather_pipe[15]),
        .beat_corner(gather_pipe[16]),
        .beat_last(gather_pipe[17]),
        .grd_valid(grd_valid_q),
        .grd_ok(grd_ok_q),
        .grd_x(grd_x_q),
        .grd_y(grd_y_q),
        .grd_z(grd_z_q),
        .done(gradient_done),
        .gradient_ok(gradient_ok),
        .gradient_x(gradient_x),
        .gradient_y(gradient_y),
        .gradient_z(gradient_z)
    );

    wire normal_valid;
    wire normal_nvalid;
    wire [15:0] normal_x;
    wire [15:0] normal_y;
    wire [15:0] normal_z;

    rcu_sample_normal u_normal (
        .clk(clk),
        .rst_n(rst_n_q),
        .in_valid(gradient_done),
        .in_ok(gradient_ok),
        .in_x(gradient_x),
        .in_y(gradient_y),
        .in_z(gradient_z),
        .out_valid(normal_valid),
        .out_nvalid(normal_nvalid),
        .out_x(normal_x),
        .out_y(normal_y),
        .out_z(normal_z)
    );

    // refinement, started from the corner beat's tag
    wire [19:0] refined_t;
    wire [7:0] refined_tag;
    wire [7:0] refined_count;

    rcu_sample_refine u_refine (
        .clk(clk),
        .rst_n(rst_n_q),
        .start(corner_beat),
        .prev_s(tag_prev_s_q),
        .cur_s(tag_cur_s_q),
        .prev_t(tag_prev_t_q),
        .cur_t(tag_cur_t_q),
        .ray_tag(tag_rtag_q),
        .count(tag_count_q),
        .pop(normal_valid),
        .head_t(refined_t),
        .head_tag(refined_tag),
        .head_count(refined_count)
    );

    // hit output
    always @(posedge clk) begin
        if (!rst_n_q)
            hit_valid <= 1'b0;
        else
            hit_valid <= normal_valid;
    end

    always @(posedge clk) begin
        if (normal_valid) begin
            hit_tag <= refined_tag;
            hit_count <= refined_count;
            hit_t <= refined_t;
            hit_nvalid <= normal_nvalid;
            hit_nx <= normal_x;
            hit_ny <= normal_y;
            hit_nz <= normal_z;
        end
    end

endmodule

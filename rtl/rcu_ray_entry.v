// Ray table entry, its register groups on their own gated clocks
module rcu_ray_entry (
    input             clk,
    input             scan_en,

    input             load,
    input      [7:0]  new_tag,
    input      [21:0] new_pos_x,
    input      [21:0] new_pos_y,
    input      [21:0] new_pos_z,
    input      [15:0] new_dir_x,
    input      [15:0] new_dir_y,
    input      [15:0] new_dir_z,
    input             new_wrap,
    input             new_outer,

    input             store,
    input             store_hit,
    input      [21:0] store_pos_x,
    input      [21:0] store_pos_y,
    input      [21:0] store_pos_z,
    input             store_wrap,
    input             store_outer,
    input      [19:0] store_t,
    input      [7:0]  store_count,
    input             store_ok,
    input      [15:0] store_sample,
    input      [19:0] store_sample_t,

    output reg [7:0]  tag,
    output reg [21:0] pos_x,
    output reg [21:0] pos_y,
    output reg [21:0] pos_z,
    output reg [15:0] dir_x,
    output reg [15:0] dir_y,
    output reg [15:0] dir_z,
    output reg        wrap,
    output reg        outer,
    output reg        gather,
    output reg [19:0] t,
    output reg [7:0]  count,
    output reg        prev_valid,
    output reg [15:0] prev_sample,
    output reg [19:0] prev_t,
    output reg [15:0] hit_sample
);

    wire fixed_clk;
    wire state_clk;
    wire prev_clk;

    rcu_clock_gate u_fixed_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (fixed_clk)
    );

    rcu_clock_gate u_state_gate (
        .clk       (clk),
        .enable    (load | store),
        .scan_en   (scan_en),
        .gated_clk (state_clk)
    );

    rcu_clock_gate u_prev_gate (
        .clk       (clk),
        .enable    (load | (store & ~store_hit)),
        .scan_en   (scan_en),
        .gated_clk (prev_clk)
    );

    // fixed for the life of the ray
    always @(posedge fixed_clk) begin
        tag <= new_tag;
        dir_x <= new_dir_x;
        dir_y <= new_dir_y;
        dir_z <= new_dir_z;
    end

    // march state, and the hit sample that is only read in gather phase
    always @(posedge state_clk) begin
        pos_x <= load ? new_pos_x : store_pos_x;
        pos_y <= load ? new_pos_y : store_pos_y;
        pos_z <= load ? new_pos_z : store_pos_z;
        wrap <= load ? new_wrap : store_wrap;
        outer <= load ? new_outer : store_outer;
        t <= load ? 20'd0 : store_t;
        count <= load ? 8'd0 : store_count;
        gather <= ~load & store_hit;
        hit_sample <= store_sample;
    end

    // previous sample, kept through a hit for the refinement
    always @(posedge prev_clk) begin
        prev_valid <= ~load & store_ok;
        prev_sample <= store_sample;
        prev_t <= store_sample_t;
    end

endmodule

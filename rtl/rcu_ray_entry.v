// Ray table entry on its own gated clock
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
    output reg [15:0] hit_sample,
    output reg [19:0] hit_t
);

    wire entry_clk;

    rcu_clock_gate u_gate (
        .clk       (clk),
        .enable    (load | store),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
    );

    // fixed for the life of the ray
    always @(posedge entry_clk) begin
        if (load) begin
            tag <= new_tag;
            dir_x <= new_dir_x;
            dir_y <= new_dir_y;
            dir_z <= new_dir_z;
        end
    end

    // march state
    always @(posedge entry_clk) begin
        pos_x <= load ? new_pos_x : store_pos_x;
        pos_y <= load ? new_pos_y : store_pos_y;
        pos_z <= load ? new_pos_z : store_pos_z;
        wrap <= load ? new_wrap : store_wrap;
        outer <= load ? new_outer : store_outer;
        t <= load ? 20'd0 : store_t;
        count <= load ? 8'd0 : store_count;
        gather <= ~load & store_hit;
    end

    // previous sample, kept through a hit for the refinement
    always @(posedge entry_clk) begin
        if (load | ~store_hit) begin
            prev_valid <= ~load & store_ok;
            prev_sample <= store_sample;
            prev_t <= store_sample_t;
        end
    end

    // hit sample, only read in gather phase
    always @(posedge entry_clk) begin
        hit_sample <= store_sample;
        hit_t <= store_sample_t;
    end

endmodule

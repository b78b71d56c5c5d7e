// Ray stream input with the configuration registers.
// Every packet lands in one holding register. A ray leaves it for the ray
// table in the next cycle, kinds 2 and 3 are dropped, and a configuration
// stays until no ray is in flight and the fence register carries its tile.
// ray_ready comes from a register, so it is computed from the occupancy that
// the current cycle's transfers leave behind. The synchronized reset masks it,
// so from the edge that asserts the reset no ray is taken: the register's own
// reset would only act an edge later. result_pop comes from a register
// in the result queue a cycle after the result left, so for that cycle the
// occupancy is one too high and ray_ready errs low.
module rcu_ray_input #(
    parameter RAYS = 18
) (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              ray_valid,
    output             ray_ready,
    input      [127:0] ray_data,

    input              clear_done,
    input      [7:0]   fence_tile,
    input              result_pop,
    input              miss_push,
    input              hit_push,

    output             new_valid,
    output     [7:0]   new_tag,
    output     [21:0]  new_pos_x,
    output     [21:0]  new_pos_y,
    output     [21:0]  new_pos_z,
    output     [15:0]  new_dir_x,
    output     [15:0]  new_dir_y,
    output     [15:0]  new_dir_z,
    output             new_wrap,
    output             new_outer,

    output reg [15:0]  origin_x,
    output reg [15:0]  origin_y,
    output reg [15:0]  origin_z,
    output reg [15:0]  trunc_scale,
    output reg [12:0]  invalid_step,
    output reg [7:0]   step_limit
);

    localparam TRUNC_MIN = 8'd32;
    localparam DIAG = 13'd448;

    reg         held_valid;
    reg [1:0]   held_kind;
    reg [121:0] held_data;
    reg [4:0]   occupancy;
    reg [4:0]   in_flight;

    reg        ready_q;

    assign ray_ready = ready_q & rst_n;

    wire       accept = ray_valid & ray_ready;
    wire       held_config = held_valid & (held_kind == 2'd1);

    // Configuration wait
    // The fence register sits with the loader at the far end of the die. A copy
    // here keeps its compare off the long path into ready_q; a configuration
    // then applies one cycle after its fence at the earliest.
    reg [7:0] fence_seen;

    always @(posedge clk) begin
        if (!rst_n)
            fence_seen <= 8'd0;
        else
            fence_seen <= fence_tile;
    end

    wire apply = held_config & (in_flight == 5'd0) & (fence_seen == held_data[7:0]);
    wire config_stays = held_config & ~apply;

    // Admission counters
    // The port's valid and kind arrive late, so each next value is formed both
    // with and without an accepted ray and the transfer only selects.
    wire       ray_kind = ray_data[127:126] == 2'd0;
    wire       config_kind = ray_data[127:126] == 2'd1;
    wire [4:0] occupancy_kept = occupancy - {4'd0, result_pop};
    wire [4:0] occupancy_added = occupancy_kept + 5'd1;
    wire [4:0] in_flight_kept = in_flight - {4'd0, miss_push} - {4'd0, hit_push};
    wire [4:0] in_flight_added = in_flight_kept + 5'd1;
    wire       ready_kept = clear_done & (occupancy_kept < RAYS) & ~config_stays;
    wire       ready_added = clear_done & (occupancy_added < RAYS) & ~config_stays;

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            occupancy <= 5'd0;
            in_flight <= 5'd0;
            ready_q <= 1'b0;
        end else begin
            held_valid <= accept | config_stays;
            occupancy <= (accept & ray_kind) ? occupancy_added : occupancy_kept;
            in_flight <= (accept & ray_kind) ? in_flight_added : in_flight_kept;
            if (!accept)
                ready_q <= ready_kept;
            else
                ready_q <= ray_kind ? ready_added : (~config_kind & ready_kept);
        end
    end

    wire held_clk;

    rcu_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always @(posedge held_clk) begin
        held_kind <= ray_data[127:126];
        held_data <= ray_data[121:0];
    end

    // new ray
    assign new_valid = held_valid & (held_kind == 2'd0);
    assign new_tag = held_data[7:0];
    assign new_pos_x = held_data[29:8];
    assign new_pos_y = held_data[51:30];
    assign new_pos_z = held_data[73:52];
    assign new_dir_x = held_data[89:74];
    assign new_dir_y = held_data[105:90];
    assign new_dir_z = held_data[121:106];

    // beat-count flags
    wire [5:0] cell_x_low = new_pos_x[13:8] - origin_x[5:0];
    assign new_wrap = cell_x_low == 6'd63;
    assign new_outer = (cell_x_low == 6'd62) | (cell_x_low == 6'd0);

    // configuration registers
    wire [7:0] trunc_raw = held_data[15:8];
    reg  [7:0] trunc;
    reg  [7:0] scale;

    always @(posedge clk) begin
        if (!rst_n) begin
            origin_x <= 16'd0;
            origin_y <= 16'd0;
            origin_z <= 16'd0;
            trunc <= 8'd64;
            scale <= 8'd128;
            step_limit <= 8'd64;
        end else if (apply) begin
            origin_x <= held_data[47:32];
            origin_y <= held_data[63:48];
            origin_z <= held_data[79:64];
            trunc <= (trunc_raw < TRUNC_MIN) ? TRUNC_MIN : trunc_raw;
            scale <= held_data[23:16];
            step_limit <= held_data[31:24];
        end
    end

    // derived one cycle later, long before a ray of the new configuration is sampled
    always @(posedge clk) begin
        trunc_scale <= trunc * scale;
        invalid_step <= {1'b0, trunc, 4'd0} - DIAG;
    end

endmodule

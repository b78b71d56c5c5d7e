// Stage 2: window subtraction and fractions.
// The cell base is split at bit 8. The lower byte and its borrow are formed
// here, and the upper bits both with and without that borrow, so stage 3
// only selects. This keeps the 17-bit subtraction of every axis out of one
// stage.
module rcu_address #(
    parameter RAYS = 18
) (
    input                 clk,
    input                 rst_n,
    input                 scan_en,

    input      [15:0]     origin_x,
    input      [15:0]     origin_y,
    input      [15:0]     origin_z,

    input                 issue_valid,
    input                 issue_write,
    input      [RAYS-1:0] issue_ray,
    input      [2:0]      issue_op,
    input                 issue_first,
    input                 issue_second,
    input      [21:0]     issue_pos_x,
    input      [21:0]     issue_pos_y,
    input      [21:0]     issue_pos_z,
    input                 issue_wr_ind,
    input      [1:0]      issue_wr_part,
    input                 issue_wr_bank,
    input      [8:0]      issue_wr_addr,
    input      [127:0]    issue_wr_data,

    output reg            address_valid,
    output reg            address_write,
    output reg [RAYS-1:0] address_ray,
    output reg [2:0]      address_op,
    output reg            address_first,
    output reg            address_second,
    output reg [8:0]      address_x_low,
    output reg [8:0]      address_y_low,
    output reg [8:0]      address_z_low,
    output reg [8:0]      address_x_high,
    output reg [8:0]      address_y_high,
    output reg [8:0]      address_z_high,
    output reg [8:0]      address_x_borrow,
    output reg [8:0]      address_y_borrow,
    output reg [8:0]      address_z_borrow,
    output reg [7:0]      address_fx,
    output reg [7:0]      address_fy,
    output reg [7:0]      address_fz,
    output reg            address_wr_ind,
    output reg [1:0]      address_wr_part,
    output reg            address_wr_bank,
    output reg [8:0]      address_wr_addr,
    output reg [127:0]    address_wr_data
);

    // the origin has no fraction bits, so the fraction passes through
    wire [8:0] low_x = {1'b0, issue_pos_x[15:8]} - {1'b0, origin_x[7:0]};
    wire [8:0] low_y = {1'b0, issue_pos_y[15:8]} - {1'b0, origin_y[7:0]};
    wire [8:0] low_z = {1'b0, issue_pos_z[15:8]} - {1'b0, origin_z[7:0]};
    wire [8:0] high_x = {{3{issue_pos_x[21]}}, issue_pos_x[21:16]} - {origin_x[15], origin_x[15:8]};
    wire [8:0] high_y = {{3{issue_pos_y[21]}}, issue_pos_y[21:16]} - {origin_y[15], origin_y[15:8]};
    wire [8:0] high_z = {{3{issue_pos_z[21]}}, issue_pos_z[21:16]} - {origin_z[15], origin_z[15:8]};
    wire [8:0] borrow_x = {{3{issue_pos_x[21]}}, issue_pos_x[21:16]} + ~{origin_x[15], origin_x[15:8]};
    wire [8:0] borrow_y = {{3{issue_pos_y[21]}}, issue_pos_y[21:16]} + ~{origin_y[15], origin_y[15:8]};
    wire [8:0] borrow_z = {{3{issue_pos_z[21]}}, issue_pos_z[21:16]} + ~{origin_z[15], origin_z[15:8]};

    wire issue_read = issue_valid & ~issue_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
            address_write <= 1'b0;
        end else begin
            address_valid <= issue_valid;
            address_write <= issue_write;
        end
    end

    // read beat
    wire read_clk;

    rcu_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (issue_read),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        address_ray <= issue_ray;
        address_op <= issue_op;
        address_first <= issue_first;
        address_second <= issue_second;
        address_x_low <= low_x;
        address_y_low <= low_y;
        address_z_low <= low_z;
        address_x_high <= high_x;
        address_y_high <= high_y;
        address_z_high <= high_z;
        address_x_borrow <= borrow_x;
        address_y_borrow <= borrow_y;
        address_z_borrow <= borrow_z;
        address_fx <= issue_pos_x[7:0];
        address_fy <= issue_pos_y[7:0];
        address_fz <= issue_pos_z[7:0];
    end

    // write beat
    wire write_clk;

    rcu_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (issue_valid & issue_write),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk) begin
        address_wr_ind <= issue_wr_ind;
        address_wr_part <= issue_wr_part;
        address_wr_bank <= issue_wr_bank;
        address_wr_addr <= issue_wr_addr;
        address_wr_data <= issue_wr_data;
    end

endmodule

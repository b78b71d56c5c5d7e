// Stage 3: request registers of the four bank partitions and the tag bus.
// Partition K reads the rows of y parity K[0] and z parity K[1]. Its corner
// row is whichever of y0 and y0 + 1 has that parity, and its outer row lies
// beyond the corner row (y0 + 2 or y0 - 1), likewise in z. A slot carries
// either a read beat to all four partitions or a write to its target.
module rcu_request #(
    parameter RAYS = 18
) (
    input                 clk,
    input                 rst_n,
    input                 scan_en,

    input                 address_valid,
    input                 address_write,
    input      [RAYS-1:0] address_ray,
    input      [2:0]      address_op,
    input                 address_first,
    input                 address_second,
    input      [8:0]      address_x_low,
    input      [8:0]      address_y_low,
    input      [8:0]      address_z_low,
    input      [8:0]      address_x_high,
    input      [8:0]      address_y_high,
    input      [8:0]      address_z_high,
    input      [8:0]      address_x_borrow,
    input      [8:0]      address_y_borrow,
    input      [8:0]      address_z_borrow,
    input      [7:0]      address_fx,
    input      [7:0]      address_fy,
    input      [7:0]      address_fz,
    input                 address_wr_ind,
    input      [1:0]      address_wr_part,
    input                 address_wr_bank,
    input      [8:0]      address_wr_addr,
    input      [127:0]    address_wr_data,

    // ray table tag bus port
    output     [RAYS-1:0] gather_select,
    output     [RAYS-1:0] gather_release,
    input      [7:0]      gather_tag,
    input      [7:0]      gather_count,
    input      [15:0]     gather_prev_sample,
    input      [15:0]     gather_hit_sample,
    input      [19:0]     gather_prev_t,
    input      [19:0]     gather_t,

    // bank partitions, partition K in bits of index K
    output     [3:0]      req_valid,
    output     [11:0]     req_op,
    output     [3:0]      req_first,
    output     [3:0]      req_second,
    output     [27:0]     req_xl,
    output     [3:0]      req_xl_in,
    output     [27:0]     req_xh,
    output     [3:0]      req_xh_in,
    output     [27:0]     req_y,
    output     [3:0]      req_y_in,
    output     [23:0]     req_z,
    output     [3:0]      req_z_in,
    output     [31:0]     req_fx,
    output     [31:0]     req_fy,
    output     [31:0]     req_fz,
    output     [3:0]      req_yup,
    output     [3:0]      req_zup,
    output     [3:0]      wr_valid,
    output     [3:0]      wr_ind,
    output     [3:0]      wr_bank,
    output     [35:0]     wr_addr,
    output reg [127:0]    wr_data,

    // sampling partition
    output reg            tag_valid,
    output reg [2:0]      tag_op,
    output reg            tag_first,
    output reg [4:0]      tag_ray,
    output reg [7:0]      tag_fy,
    output reg [7:0]      tag_fz,
    output reg            tag_y0odd,
    output reg            tag_z0odd,
    output reg [7:0]      tag_rtag,
    output reg [7:0]      tag_count,
    output reg [15:0]     tag_prev_s,
    output reg [15:0]     tag_cur_s,
    output reg [19:0]     tag_prev_t,
    output reg [19:0]     tag_cur_t,

    // distance outside the window of a sample beat, for the step rule
    output reg            outside_valid,
    output reg [RAYS-1:0] outside_ray,
    output reg            outside_flag,
    output reg [12:0]     outside_x,
    output reg [12:0]     outside_y,
    output reg [12:0]     outside_z
);

    wire address_read = address_valid & ~address_write;
    wire address_store = address_valid & address_write;

    wire read_clk;
    wire write_clk;

    rcu_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (address_read),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    rcu_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (address_store),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    // cell base, with the upper bits chosen by the borrow of the lower byte
    wire [16:0] base_x = {address_x_low[8] ? address_x_borrow : address_x_high, address_x_low[7:0]};
    wire [16:0] base_y = {address_y_low[8] ? address_y_borrow : address_y_high, address_y_low[7:0]};
    wire [16:0] base_z = {address_z_low[8] ? address_z_borrow : address_z_high, address_z_low[7:0]};

    // window coordinates and in-window flags of the cell and its neighbours
    wire [6:0] cell_x;
    wire [6:0] cell_y;
    wire [5:0] cell_z;
    wire [3:0] address_x_inside;
    wire [3:0] address_y_inside;
    wire [3:0] address_z_inside;

    rcu_cell_split #(.BITS(7)) u_split_x (
        .base       (base_x),
        .coordinate (cell_x),
        .in_window  (address_x_inside)
    );

    rcu_cell_split #(.BITS(7)) u_split_y (
        .base       (base_y),
        .coordinate (cell_y),
        .in_window  (address_y_inside)
    );

    rcu_cell_split #(.BITS(6)) u_split_z (
        .base       (base_z),
        .coordinate (cell_z),
        .in_window  (address_z_inside)
    );

    wire [6:0] x_minus = cell_x - 7'd1;
    wire [6:0] x_plus = cell_x + 7'd1;
    wire [6:0] x_plus2 = cell_x + 7'd2;
    wire [6:0] y_minus = cell_y - 7'd1;
    wire [6:0] y_plus = cell_y + 7'd1;
    wire [6:0] y_plus2 = cell_y + 7'd2;
    wire [5:0] z_minus = cell_z - 6'd1;
    wire [5:0] z_plus = cell_z + 6'd1;
    wire [5:0] z_plus2 = cell_z + 6'd2;

    // x pair of the beat
    wire       x_outer = address_op == 3'd5;
    wire [6:0] pair_low = x_outer ? x_minus : cell_x;
    wire [6:0] pair_high = x_outer ? x_plus2 : x_plus;
    wire       pair_low_in = x_outer ? address_x_inside[0] : address_x_inside[1];
    wire       pair_high_in = x_outer ? address_x_inside[3] : address_x_inside[2];

    wire y_outer = address_op == 3'd6;
    wire z_outer = address_op == 3'd7;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : part
            localparam [1:0] PART = k;

            // rows of this partition
            wire       y_up = cell_y[0] ^ PART[0];
            wire       z_up = cell_z[0] ^ PART[1];
            wire [6:0] y_corner = y_up ? y_plus : cell_y;
            wire       y_corner_in = y_up ? address_y_inside[2] : address_y_inside[1];
            wire [6:0] y_beyond = y_up ? y_minus : y_plus2;
            wire       y_beyond_in = y_up ? address_y_inside[0] : address_y_inside[3];
            wire [5:0] z_corner = z_up ? z_plus : cell_z;
            wire       z_corner_in = z_up ? address_z_inside[2] : address_z_inside[1];
            wire [5:0] z_beyond = z_up ? z_minus : z_plus2;
            wire       z_beyond_in = z_up ? address_z_inside[0] : address_z_inside[3];
            // A part's rows all have its own parity: y_up and z_up step an odd
            // cell to the even neighbour and back, so the lowest bits of y and z
            // are the part's number and need no register.
            wire [6:0] y_next = y_outer ? y_beyond : y_corner;
            wire [5:0] z_next = z_outer ? z_beyond : z_corner;

            reg       read_valid;
            reg [2:0] read_op;
            reg       read_first;
            reg       read_second;
            reg [6:0] read_xl;
            reg       read_xl_in;
            reg [6:0] read_xh;
            reg       read_xh_in;
            reg [6:1] read_y;
            reg       read_y_in;
            reg [5:1] read_z;
            reg       read_z_in;
            reg [7:0] read_fx;
            reg [7:0] read_fy;
            reg [7:0] read_fz;
            reg       read_yup;
            reg       read_zup;
            reg       write_valid;
            reg       write_ind;
            reg       write_bank;
            reg [8:0] write_addr;

            always @(posedge clk) begin
                if (!rst_n) begin
                    read_valid <= 1'b0;
                    write_valid <= 1'b0;
                end else begin
                    read_valid <= address_read;
                    write_valid <= address_store & (address_wr_ind | (address_wr_part == PART));
                end
            end

            always @(posedge read_clk) begin
                read_op <= address_op;
                read_first <= address_first;
                read_second <= address_second;
                read_xl <= pair_low;
                read_xl_in <= pair_low_in;
                read_xh <= pair_high;
                read_xh_in <= pair_high_in;
                read_y <= y_next[6:1];
                read_y_in <= y_outer ? y_beyond_in : y_corner_in;
                read_z <= z_next[5:1];
                read_z_in <= z_outer ? z_beyond_in : z_corner_in;
                read_fx <= address_fx;
                read_fy <= address_fy;
                read_fz <= address_fz;
                read_yup <= y_up;
                read_zup <= z_up;
            end

            always @(posedge write_clk) begin
                write_ind <= address_wr_ind;
                write_bank <= address_wr_bank;
                write_addr <= address_wr_addr;
            end

            assign req_valid[k] = read_valid;
            assign req_op[3*k +: 3] = read_op;
            assign req_first[k] = read_first;
            assign req_second[k] = read_second;
            assign req_xl[7*k +: 7] = read_xl;
            assign req_xl_in[k] = read_xl_in;
            assign req_xh[7*k +: 7] = read_xh;
            assign req_xh_in[k] = read_xh_in;
            assign req_y[7*k +: 7] = {read_y, PART[0]};
            assign req_y_in[k] = read_y_in;
            assign req_z[6*k +: 6] = {read_z, PART[1]};
            assign req_z_in[k] = read_z_in;
            assign req_fx[8*k +: 8] = read_fx;
            assign req_fy[8*k +: 8] = read_fy;
            assign req_fz[8*k +: 8] = read_fz;
            assign req_yup[k] = read_yup;
            assign req_zup[k] = read_zup;
            assign wr_valid[k] = write_valid;
            assign wr_ind[k] = write_ind;
            assign wr_bank[k] = write_bank;
            assign wr_addr[9*k +: 9] = write_addr;
        end
    endgenerate

    // one shared data register, since every write goes to one target or to all four
    always @(posedge write_clk) begin
        wr_data <= address_wr_data;
    end

    // Distance of the sample point outside the cells whose two corners lie in
    // the window, in 1/256 voxel, saturated at 8191: -r below the window and
    // r - (LAST << 8) at or above its last cell, with r = (base << 8) + f.
    function [13:0] outside_axis;
        input [16:0] base;
        input [7:0]  fraction;
        input [16:0] last;
        reg   [16:0] above;
        begin
            above = base - last;
            if (base[16])
                outside_axis = {1'b1, (&base[16:4]) ? -{base[4:0], fraction} : 13'h1FFF};
            else if (!above[16])
                outside_axis = {1'b1, (above[16:5] == 12'd0) ? {above[4:0], fraction} : 13'h1FFF};
            else
                outside_axis = 14'd0;
        end
    endfunction

    wire [13:0] outside_axis_x = outside_axis(base_x, address_fx, 17'd127);
    wire [13:0] outside_axis_y = outside_axis(base_y, address_fy, 17'd127);
    wire [13:0] outside_axis_z = outside_axis(base_z, address_fz, 17'd63);

    always @(posedge clk) begin
        if (!rst_n)
            outside_valid <= 1'b0;
        else
            outside_valid <= address_read & (address_op == 3'd0);
    end

    always @(posedge read_clk) begin
        outside_ray <= address_ray;
        outside_flag <= outside_axis_x[13] | outside_axis_y[13] | outside_axis_z[13];
        outside_x <= outside_axis_x[12:0];
        outside_y <= outside_axis_y[12:0];
        outside_z <= outside_axis_z[12:0];
    end

    // ray index as a number
    reg [4:0] ray_number;
    integer   entry;

    always @* begin
        ray_number = 5'd0;
        for (entry = 0; entry < RAYS; entry = entry + 1)
            ray_number = ray_number | (entry[4:0] & {5{address_ray[entry]}});
    end

    // tag bus
    assign gather_select = address_ray;
    assign gather_release = address_ray & {RAYS{address_read & (address_op == 3'd7) & ~address_first}};

    always @(posedge clk) begin
        if (!rst_n)
            tag_valid <= 1'b0;
        else
            tag_valid <= address_read;
    end

    always @(posedge read_clk) begin
        tag_op <= address_op;
        tag_first <= address_first;
        tag_ray <= ray_number;
        tag_fy <= address_fy;
        tag_fz <= address_fz;
        tag_y0odd <= cell_y[0];
        tag_z0odd <= cell_z[0];
        tag_rtag <= gather_tag;
        tag_count <= gather_count;
        tag_prev_s <= gather_prev_sample;
        tag_cur_s <= gather_hit_sample;
        tag_prev_t <= gather_prev_t;
        tag_cur_t <= gather_t;
    end

endmodule

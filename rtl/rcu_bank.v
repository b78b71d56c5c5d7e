// Bank partition with one indirection copy and two x-parity voxel banks.
// A read beat looks up the brick entries of its lower and upper voxel, reads
// one word from each parity bank and interpolates along x. Gather beats also
// form the x terms and weights and multiply them out one stage later. Fill
// writes reach the indirection copy in stage 5 and the voxel banks in stage 6.
module rcu_bank (
    input              clk,
    input              rst_n,
    input              scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output     [3:0]   scan_out,
    input              req_valid,
    input      [2:0]   req_op,
    input              req_first,
    input              req_second,
    input      [6:0]   req_xl,
    input              req_xl_in,
    input      [6:0]   req_xh,
    input              req_xh_in,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [6:0]   req_y,
    input              req_y_in,
    input      [5:0]   req_z,
    /* verilator lint_on UNUSEDSIGNAL */
    input              req_z_in,
    input      [7:0]   req_fx,
    input      [7:0]   req_fy,
    input      [7:0]   req_fz,
    input              req_yup,
    input              req_zup,
    input              wr_valid,
    input              wr_ind,
    input              wr_bank,
    input      [8:0]   wr_addr,
    input      [127:0] wr_data,
    output reg         rsp_valid,
    output reg         rsp_ok,
    output reg [15:0]  rsp_sx,
    output reg         grd_valid,
    output reg         grd_ok,
    output reg [17:0]  grd_x,
    output reg [17:0]  grd_y,
    output reg [17:0]  grd_z
);

    // Scan chains are stitched after placement
    assign scan_out = 4'b0000;

    // Stage 4: input register
    reg         rst_q;
    reg         s4_valid;
    reg [2:0]   s4_op;
    reg         s4_first;
    reg         s4_second;
    reg [6:0]   s4_xl;
    reg         s4_xl_in;
    reg [6:0]   s4_xh;
    reg         s4_xh_in;
    reg [6:1]   s4_y;
    reg         s4_y_in;
    reg [5:1]   s4_z;
    reg         s4_z_in;
    reg [7:0]   s4_fx;
    reg [7:0]   s4_fy;
    reg [7:0]   s4_fz;
    reg         s4_yup;
    reg         s4_zup;
    reg         s4_wr_valid;
    reg         s4_wr_ind;
    reg         s4_wr_bank;
    reg [8:0]   s4_wr_addr;
    reg [127:0] s4_wr_data;

    always @(posedge clk) begin
        rst_q <= rst_n;
    end

    always @(posedge clk) begin
        if (!rst_q) begin
            s4_valid <= 1'b0;
            s4_wr_valid <= 1'b0;
        end else begin
            s4_valid <= req_valid;
            s4_wr_valid <= wr_valid;
        end
    end

    always @(posedge clk) begin
        s4_op <= req_op;
        s4_first <= req_first;
        s4_second <= req_second;
        s4_xl <= req_xl;
        s4_xl_in <= req_xl_in;
        s4_xh <= req_xh;
        s4_xh_in <= req_xh_in;
        s4_y <= req_y[6:1];
        s4_y_in <= req_y_in;
        s4_z <= req_z[5:1];
        s4_z_in <= req_z_in;
        s4_fx <= req_fx;
        s4_fy <= req_fy;
        s4_fz <= req_fz;
        s4_yup <= req_yup;
        s4_zup <= req_zup;
        s4_wr_ind <= wr_ind;
        s4_wr_bank <= wr_bank;
        s4_wr_addr <= wr_addr;
    end

    always @(posedge clk) begin
        s4_wr_data <= wr_data;
    end

    // Stage 5: indirection read or write
    wire       yz_in = s4_y_in & s4_z_in;
    wire       low_in = yz_in & s4_xl_in;
    wire       high_in = yz_in & s4_xh_in;
    wire       index_needed = s4_first ? low_in : (s4_second ? high_in : (low_in | high_in));
    wire       index_read = s4_valid & index_needed;
    wire       index_write = s4_wr_valid & s4_wr_ind;
    wire       index_enable = index_read | index_write;
    wire       index_x = s4_second ? s4_xh[6] : s4_xl[6];
    wire [7:0] index_read_address = {s4_z[5:3], s4_y[6:3], index_x};
    wire [7:0] index_address = s4_wr_valid ? s4_wr_addr[7:0] : index_read_address;
    wire [63:0] index_word;

    rcu_sram_256x64 u_index (
        .clk        (clk),
        .enable     (index_enable),
        .write      (index_write),
        .address    (index_address),
        .write_data (s4_wr_data[63:0]),
        .read_data  (index_word)
    );

    // lower and upper voxel to parity banks
    wire       low_is_even = ~s4_xl[0];
    wire       high_is_even = ~s4_xh[0];
    wire [5:1] even_x = high_is_even ? s4_xh[5:1] : s4_xl[5:1];
    wire [5:1] odd_x = low_is_even ? s4_xh[5:1] : s4_xl[5:1];
    wire       even_in = high_is_even ? high_in : low_in;
    wire       odd_in = low_is_even ? high_in : low_in;
    wire       voxel_write = s4_wr_valid & ~s4_wr_ind;

    // Gather weights
    // Every row coefficient is cy = +-(256 - wy), so wz * cy = +-(256 * wz - wy * wz)
    // and likewise in z. We form the one product wy * wz over stages 6 and 7
    // and take all three weights from it, which keeps each stage short.
    wire [8:0] fy_wide = {1'b0, s4_fy};
    wire [8:0] fz_wide = {1'b0, s4_fz};
    wire [8:0] row_weight_y = s4_yup ? fy_wide : 9'd256 - fy_wide;
    wire [8:0] row_weight_z = s4_zup ? fz_wide : 9'd256 - fz_wide;
    wire       negative_y = ~(s4_yup ^ (s4_op == 3'd6));
    wire       negative_z = ~(s4_zup ^ (s4_op == 3'd7));

    reg         s5_read;
    reg         s5_first;
    reg [2:0]   s5_op;
    reg [7:0]   s5_fx;
    reg [8:0]   s5_row_weight_y;
    reg [8:0]   s5_row_weight_z;
    reg         s5_negative_y;
    reg         s5_negative_z;
    reg         s5_low_is_even;
    reg         s5_low_in;
    reg [2:0]   s5_low_lane;
    reg [2:0]   s5_even_lane;
    reg [2:0]   s5_odd_lane;
    reg         s5_even_kept;
    reg         s5_odd_kept;
    reg         s5_even_in;
    reg         s5_odd_in;
    reg [2:0]   s5_word;
    reg [2:0]   s5_even_voxel_lane;
    reg [2:0]   s5_odd_voxel_lane;
    reg         s5_wr_valid;
    reg         s5_wr_bank;
    reg [8:0]   s5_wr_addr;
    reg [127:0] s5_wr_data;

    always @(posedge clk) begin
        if (!rst_q) begin
            s5_read <= 1'b0;
            s5_first <= 1'b0;
            s5_wr_valid <= 1'b0;
        end else begin
            s5_read <= s4_valid & ~s4_first;
            s5_first <= s4_valid & s4_first;
            s5_wr_valid <= voxel_write;
        end
    end

    always @(posedge clk) begin
        s5_op <= s4_op;
        s5_fx <= s4_fx;
        s5_row_weight_y <= row_weight_y;
        s5_row_weight_z <= row_weight_z;
        s5_negative_y <= negative_y;
        s5_negative_z <= negative_z;
        s5_low_is_even <= low_is_even;
        s5_low_in <= low_in;
        s5_low_lane <= s4_xl[5:3];
        s5_even_lane <= even_x[5:3];
        s5_odd_lane <= odd_x[5:3];
        s5_even_kept <= s4_second & ~high_is_even;
        s5_odd_kept <= s4_second & ~low_is_even;
        s5_even_in <= even_in;
        s5_odd_in <= odd_in;
        s5_word <= {s4_z[2:1], s4_y[2]};
        s5_even_voxel_lane <= {s4_y[1], even_x[2:1]};
        s5_odd_voxel_lane <= {s4_y[1], odd_x[2:1]};
        s5_wr_bank <= s4_wr_bank;
        s5_wr_addr <= s4_wr_addr;
    end

    // Stage 5 write data only loads for voxel writes, so it sits behind a
    // clock gate. The gate enable comes from the input register to leave the
    // port timing budget to the top.
    wire write_voxel_clk;

    rcu_clock_gate u_write_voxel_gate (
        .clk       (clk),
        .enable    (voxel_write),
        .scan_en   (scan_en),
        .gated_clk (write_voxel_clk)
    );

    always @(posedge write_voxel_clk) begin
        s5_wr_data <= s4_wr_data;
    end

    // Stage 6: entry select and voxel read
    // The index word arrives late and the voxel macros need address and enable
    // early, so this stage holds only the lane mux, the kept-entry mux and the
    // address concatenation.
    reg        kept_valid;
    reg [5:0]  kept_slot;

    wire       low_entry_valid = index_word[8 * s5_low_lane + 7];
    wire [5:0] low_entry_slot = index_word[8 * s5_low_lane +: 6];
    wire [6:0] even_entry_read = {index_word[8 * s5_even_lane + 7], index_word[8 * s5_even_lane +: 6]};
    wire [6:0] odd_entry_read = {index_word[8 * s5_odd_lane + 7], index_word[8 * s5_odd_lane +: 6]};
    wire [6:0] kept_entry = {kept_valid, kept_slot};
    wire [6:0] even_entry = s5_even_kept ? kept_entry : even_entry_read;
    wire [6:0] odd_entry = s5_odd_kept ? kept_entry : odd_entry_read;

    always @(posedge clk) begin
        if (!rst_q) begin
            kept_valid <= 1'b0;
        end else if (s5_first) begin
            kept_valid <= s5_low_in & low_entry_valid;
        end
    end

    always @(posedge clk) begin
        if (s5_first) begin
            kept_slot <= low_entry_slot;
        end
    end

    wire       even_read = s5_read & s5_even_in & even_entry[6];
    wire       odd_read = s5_read & s5_odd_in & odd_entry[6];
    wire       even_write = s5_wr_valid & ~s5_wr_bank;
    wire       odd_write = s5_wr_valid & s5_wr_bank;
    wire       even_low_enable = (even_read & ~even_entry[5]) | (even_write & ~s5_wr_addr[8]);
    wire       even_high_enable = (even_read & even_entry[5]) | (even_write & s5_wr_addr[8]);
    wire       odd_low_enable = (odd_read & ~odd_entry[5]) | (odd_write & ~s5_wr_addr[8]);
    wire       odd_high_enable = (odd_read & odd_entry[5]) | (odd_write & s5_wr_addr[8]);
    wire [7:0] even_address = s5_wr_valid ? s5_wr_addr[7:0] : {even_entry[4:0], s5_word};
    wire [7:0] odd_address = s5_wr_valid ? s5_wr_addr[7:0] : {odd_entry[4:0], s5_word};

    wire [127:0] even_low_word;
    wire [127:0] even_high_word;
    wire [127:0] odd_low_word;
    wire [127:0] odd_high_word;

    rcu_sram_256x128 u_voxel_even_low (
        .clk        (clk),
        .enable     (even_low_enable),
        .write      (s5_wr_valid),
        .address    (even_address),
        .write_data (s5_wr_data),
        .read_data  (even_low_word)
    );

    rcu_sram_256x128 u_voxel_even_high (
        .clk        (clk),
        .enable     (even_high_enable),
        .write      (s5_wr_valid),
        .address    (even_address),
        .write_data (s5_wr_data),
        .read_data  (even_high_word)
    );

    rcu_sram_256x128 u_voxel_odd_low (
        .clk        (clk),
        .enable     (odd_low_enable),
        .write      (s5_wr_valid),
        .address    (odd_address),
        .write_data (s5_wr_data),
        .read_data  (odd_low_word)
    );

    rcu_sram_256x128 u_voxel_odd_high (
        .clk        (clk),
        .enable     (odd_high_enable),
        .write      (s5_wr_valid),
        .address    (odd_address),
        .write_data (s5_wr_data),
        .read_data  (odd_high_word)
    );

    // Row weight product in two parts. wz is at most 256, so the upper part
    // fits 12 bits.
    wire [13:0] product_low = s5_row_weight_y * s5_row_weight_z[4:0];
    wire [11:0] product_high = s5_row_weight_y * s5_row_weight_z[8:5];

    reg                s6_valid;
    reg         [2:0]  s6_op;
    reg         [7:0]  s6_fx;
    reg         [13:0] s6_product_low;
    reg         [11:0] s6_product_high;
    reg         [8:0]  s6_row_weight_y;
    reg         [8:0]  s6_row_weight_z;
    reg                s6_negative_y;
    reg                s6_negative_z;
    reg                s6_low_is_even;
    reg                s6_even_mapped;
    reg                s6_odd_mapped;
    reg                s6_even_high;
    reg                s6_odd_high;
    reg         [2:0]  s6_even_voxel_lane;
    reg         [2:0]  s6_odd_voxel_lane;

    always @(posedge clk) begin
        if (!rst_q) begin
            s6_valid <= 1'b0;
        end else begin
            s6_valid <= s5_read;
        end
    end

    always @(posedge clk) begin
        s6_op <= s5_op;
        s6_fx <= s5_fx;
        s6_product_low <= product_low;
        s6_product_high <= product_high;
        s6_row_weight_y <= s5_row_weight_y;
        s6_row_weight_z <= s5_row_weight_z;
        s6_negative_y <= s5_negative_y;
        s6_negative_z <= s5_negative_z;
        s6_low_is_even <= s5_low_is_even;
        s6_even_mapped <= s5_even_in & even_entry[6];
        s6_odd_mapped <= s5_odd_in & odd_entry[6];
        s6_even_high <= even_entry[5];
        s6_odd_high <= odd_entry[5];
        s6_even_voxel_lane <= s5_even_voxel_lane;
        s6_odd_voxel_lane <= s5_odd_voxel_lane;
    end

    // Stage 7: lane select, difference and sum
    wire [127:0] even_word = s6_even_high ? even_high_word : even_low_word;
    wire [127:0] odd_word = s6_odd_high ? odd_high_word : odd_low_word;
    wire [15:0]  even_voxel = even_word[16 * s6_even_voxel_lane +: 16];
    wire [15:0]  odd_voxel = odd_word[16 * s6_odd_voxel_lane +: 16];
    wire [15:0]  low_voxel = s6_low_is_even ? even_voxel : odd_voxel;
    wire [15:0]  high_voxel = s6_low_is_even ? odd_voxel : even_voxel;
    wire         low_mapped = s6_low_is_even ? s6_even_mapped : s6_odd_mapped;
    wire         high_mapped = s6_low_is_even ? s6_odd_mapped : s6_even_mapped;
    wire         pair_usable = low_mapped & high_mapped & (|low_voxel[3:0]) & (|high_voxel[3:0]);

    wire signed [11:0] low_sdf = low_voxel[15:4];
    wire signed [11:0] high_sdf = high_voxel[15:4];
    wire signed [12:0] difference = high_sdf - low_sdf;

    // The x term of a gather beat is base * 256 + fx * sum. We fold the sign
    // of each part in here (b and -(a + b) for the corner beat, -a and a + b
    // for the x-outer beat) so that stage 8 keeps a single product and add.
    wire               x_outer = (s6_op == 3'd5);
    wire signed [12:0] low_wide = {low_sdf[11], low_sdf};
    wire signed [12:0] high_wide = {high_sdf[11], high_sdf};
    wire signed [13:0] pair_sum = {high_wide[12], high_wide} + {low_wide[12], low_wide};
    wire signed [13:0] negative_sum = -{high_wide[12], high_wide} - {low_wide[12], low_wide};
    wire signed [12:0] x_base = x_outer ? -low_wide : high_wide;
    wire signed [13:0] x_sum = x_outer ? pair_sum : negative_sum;

    // weight product and the coefficient magnitudes times the other row weight
    wire        [16:0] row_product = {3'd0, s6_product_low} + {s6_product_high, 5'd0};
    // only the upper bits are kept: the weight magnitude is rounded down here
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [16:0] rest_y = {s6_row_weight_z, 8'd0} - row_product;
    wire        [16:0] rest_z = {s6_row_weight_y, 8'd0} - row_product;
    /* verilator lint_on UNUSEDSIGNAL */

    reg                s7_valid;
    reg         [2:0]  s7_op;
    reg                s7_usable;
    reg         [7:0]  s7_fx;
    reg signed  [11:0] s7_low_sdf;
    reg signed  [12:0] s7_difference;
    reg signed  [12:0] s7_x_base;
    reg signed  [13:0] s7_x_sum;
    reg                s7_x_outer;
    reg         [8:0]  s7_weight_x;
    reg         [8:0]  s7_rest_y;
    reg         [8:0]  s7_rest_z;
    reg                s7_negative_y;
    reg                s7_negative_z;

    always @(posedge clk) begin
        if (!rst_q) begin
            s7_valid <= 1'b0;
        end else begin
            s7_valid <= s6_valid;
        end
    end

    always @(posedge clk) begin
        s7_op <= s6_op;
        s7_usable <= pair_usable;
        s7_fx <= s6_fx;
        s7_low_sdf <= low_sdf;
        s7_difference <= difference;
        s7_x_base <= x_base;
        s7_x_sum <= x_sum;
        s7_x_outer <= x_outer;
        s7_weight_x <= row_product[16:8];
        s7_rest_y <= rest_y[16:8];
        s7_rest_z <= rest_z[16:8];
        s7_negative_y <= s6_negative_y;
        s7_negative_z <= s6_negative_z;
    end

    // Stage 8: x-interpolation and x terms
    wire signed [8:0]  fx_signed = $signed({1'b0, s7_fx});
    wire signed [21:0] low_scaled = {{2{s7_low_sdf[11]}}, s7_low_sdf, 8'd0};
    // The x-outer term enters the sum negated (see the x term below). It is
    // rounded as (a << 8) - fx * (a + b) would be and then negated, which is
    // the same as adding 15 before the shift: the low byte of the scaled base
    // is zero, so the 15 costs no adder.
    wire signed [21:0] base_scaled = {s7_x_base[12], s7_x_base, 4'd0, {4{s7_x_outer}}};
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [21:0] sample_full = low_scaled + fx_signed * s7_difference;
    wire signed [21:0] x_full = base_scaled + fx_signed * s7_x_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        [15:0] sample_x = sample_full[19:4];

    // The x-outer term reaches +32768 for a = -2048 and fx = 0, so the x
    // terms keep 17 bits.
    wire        [16:0] x_term = x_full[20:4];
    // Reset also holds the response values at zero, since they have no reset
    // of their own and must stay zero while the valid bits are cleared.
    wire               sample_response = rst_q & s7_valid & (s7_op == 3'd0);
    wire               gather_response = rst_q & s7_valid & s7_op[2];

    // Signed y and z weights, zero for the axes that a beat does not feed. The
    // magnitude wz * (256 - wy) is rounded first and the sign applied after, so
    // the two rows of a partition get weights of equal size and opposite sign.
    wire               op_corner = (s7_op == 3'd4);
    wire               uses_x = op_corner | (s7_op == 3'd5);
    wire               uses_y = op_corner | (s7_op == 3'd6);
    wire               uses_z = op_corner | (s7_op == 3'd7);
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [9:0]  signed_rest_y = s7_negative_y ? -{1'b0, s7_rest_y} : {1'b0, s7_rest_y};
    wire signed [9:0]  signed_rest_z = s7_negative_z ? -{1'b0, s7_rest_z} : {1'b0, s7_rest_z};
    /* verilator lint_on UNUSEDSIGNAL */

    // radix-4 Booth digits {negate, double, single} of a 10-bit signed weight
    function [14:0] booth_digits;
        input [9:0] weight;
        integer     index;
        reg   [10:0] bits;
        reg   [2:0]  group;
        begin
            bits = {weight, 1'b0};
            for (index = 0; index < 5; index = index + 1) begin
                group = bits[2*index +: 3];
                booth_digits[3*index] = group[1] ^ group[0];
                booth_digits[3*index+1] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
                booth_digits[3*index+2] = group[2];
            end
        end
    endfunction

    wire [9:0] weight_x = uses_x ? {1'b0, s7_weight_x} : 10'd0;
    wire [9:0] weight_y = uses_y ? signed_rest_y : 10'd0;
    wire [9:0] weight_z = uses_z ? signed_rest_z : 10'd0;

    reg                s8_valid;
    reg                s8_usable;
    reg signed  [15:0] s8_sample;
    reg signed  [16:0] s8_x_term;
    reg         [14:0] s8_digits_x;
    reg         [14:0] s8_digits_y;
    reg         [14:0] s8_digits_z;
    reg                s8_round_x;
    reg                s8_round_y;
    reg                s8_round_z;

    always @(posedge clk) begin
        if (!rst_q) begin
            rsp_valid <= 1'b0;
            s8_valid <= 1'b0;
        end else begin
            rsp_valid <= sample_response;
            s8_valid <= gather_response;
        end
    end

    always @(posedge clk) begin
        rsp_ok <= sample_response & s7_usable;
        rsp_sx <= (sample_response & s7_usable) ? sample_x : 16'd0;
        s8_usable <= s7_usable;
        s8_sample <= sample_x;
        s8_x_term <= x_term;
        s8_digits_x <= booth_digits(weight_x);
        s8_digits_y <= booth_digits(weight_y);
        s8_digits_z <= booth_digits(weight_z);
        s8_round_x <= s7_x_outer;
        s8_round_y <= weight_y[9];
        s8_round_z <= weight_z[9];
    end

    // Stage 9: gather products
    // A term with a negative sign is the negated product of its magnitude,
    // -((m * v) >>> 8), which equals ((-m * v) + 255) >>> 8. Terms that cancel
    // in exact arithmetic therefore cancel after rounding as well. The 255 goes
    // into the same sum as the Booth partial products, so it costs no adder of
    // its own behind the multiplier.
    function [25:0] gather_product;
        input [16:0] value;
        input [14:0] digits;
        input        round;
        integer      index;
        reg   [17:0] magnitude;
        reg   [17:0] term;
        begin
            gather_product = {18'd0, {8{round}}};
            for (index = 0; index < 5; index = index + 1) begin
                magnitude = ({18{digits[3*index]}} & {value[16], value}) | ({18{digits[3*index+1]}} & {value, 1'b0});
                term = magnitude ^ {18{digits[3*index+2]}};
                gather_product = gather_product + ({{8{term[17]}}, term} << (2 * index)) + ({25'd0, digits[3*index+2]} << (2 * index));
            end
        end
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    wire        [25:0] gradient_x = gather_product(s8_x_term, s8_digits_x, s8_round_x);
    wire        [25:0] gradient_y = gather_product({s8_sample[15], s8_sample}, s8_digits_y, s8_round_y);
    wire        [25:0] gradient_z = gather_product({s8_sample[15], s8_sample}, s8_digits_z, s8_round_z);
    /* verilator lint_on UNUSEDSIGNAL */
    wire               gather_usable = rst_q & s8_valid & s8_usable;

    always @(posedge clk) begin
        if (!rst_q) begin
            grd_valid <= 1'b0;
        end else begin
            grd_valid <= s8_valid;
        end
    end

    always @(posedge clk) begin
        grd_ok <= gather_usable;
        grd_x <= gather_usable ? gradient_x[25:8] : 18'd0;
        grd_y <= gather_usable ? gradient_y[25:8] : 18'd0;
        grd_z <= gather_usable ? gradient_z[25:8] : 18'd0;
    end

endmodule

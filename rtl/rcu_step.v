// Step unit, stages 12 to 17.
// Stage 13 forms the scaled step and decides hit and retire, stage 14 picks
// the step length, stage 15 multiplies it by the direction, stages 16 and 17
// form the new position and t, and the ray state is written back at the end
// of stage 17. Direction and position are read from the table one stage
// ahead of their use, so no read mux sits in front of a multiplier or an
// adder. A hit is written back with a zero step, so the ray keeps its cell
// for the gather, and its previous sample stays in the table for the
// refinement.
module rcu_step #(
    parameter RAYS = 18
) (
    input                 clk,
    input                 rst_n,
    input                 scan_en,

    input      [5:0]      origin_x_low,
    input      [15:0]     trunc_scale,
    input      [12:0]     invalid_step,
    input      [7:0]      step_limit,

    // sampling partition
    input                 smp_valid,
    input      [4:0]      smp_ray,
    input                 smp_ok,
    input      [15:0]     smp_value,

    // ray table reads
    output     [RAYS-1:0] state_select,
    input      [7:0]      state_tag,
    input      [7:0]      state_count,
    input                 state_prev_valid,
    input                 state_prev_negative,
    input      [19:0]     state_t,
    input                 state_outside,
    input      [12:0]     state_outside_step,
    output     [RAYS-1:0] dir_select,
    input      [15:0]     dir_x,
    input      [15:0]     dir_y,
    input      [15:0]     dir_z,
    output     [RAYS-1:0] pos_select,
    input      [21:0]     pos_x,
    input      [21:0]     pos_y,
    input      [21:0]     pos_z,

    // miss result and retire
    output                miss_valid,
    output     [7:0]      miss_tag,
    output     [7:0]      miss_count,
    output     [19:0]     miss_t,
    output     [RAYS-1:0] retire,

    // write-back
    output     [RAYS-1:0] store,
    output                store_hit,
    output     [21:0]     store_pos_x,
    output     [21:0]     store_pos_y,
    output     [21:0]     store_pos_z,
    output                store_wrap,
    output                store_outer,
    output     [19:0]     store_t,
    output     [7:0]      store_count,
    output                store_ok,
    output     [15:0]     store_sample,
    output     [19:0]     store_sample_t
);

    localparam [12:0] MIN_STEP = 13'd64;

    integer entry;

    // Both multipliers take their second operand as radix-4 Booth digits
    // from a register, so the digit decode stays out of the multiply stage.
    // All partial products are summed in one expression, which synthesis
    // turns into one carry-save tree and a single final add.

    // radix-4 Booth digit {negate, double, single} of multiplier bits 2i+1 to 2i-1
    function [2:0] booth_digit;
        input [2:0] bits;
        begin
            booth_digit[0] = bits[1] ^ bits[0];
            booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
            booth_digit[2] = bits[2];
        end
    endfunction

    // product of a signed multiplicand and nine digits
    function [33:0] booth_product;
        input [15:0] multiplicand;
        input [26:0] digits;
        integer      index;
        reg   [16:0] magnitude;
        reg   [16:0] term;
        begin
            booth_product = 34'd0;
            for (index = 0; index < 9; index = index + 1) begin
                magnitude = ({17{digits[3*index]}} & {multiplicand[15], multiplicand}) | ({17{digits[3*index+1]}} & {multiplicand, 1'b0});
                term = magnitude ^ {17{digits[3*index+2]}};
                booth_product = booth_product + ({{17{term[16]}}, term} << (2 * index)) + ({33'd0, digits[3*index+2]} << (2 * index));
            end
        end
    endfunction

    // digits of the direction (16 bits signed) and of TS (16 bits unsigned)
    function [26:0] booth_digits;
        input [17:0] value;
        integer      index;
        reg   [18:0] bits;
        begin
            bits = {value, 1'b0};
            for (index = 0; index < 9; index = index + 1)
                booth_digits[3*index +: 3] = booth_digit(bits[2*index +: 3]);
        end
    endfunction

    // TS digits, following the configuration register
    reg [26:0] scale_digits;

    always @(posedge clk) begin
        scale_digits <= booth_digits({2'b00, trunc_scale});
    end

    // stage 12, sample input register
    reg            sample_valid;
    reg [RAYS-1:0] sample_ray;
    reg            sample_ok;
    reg [15:0]     sample_value;
    reg [RAYS-1:0] smp_select;

    always @* begin
        for (entry = 0; entry < RAYS; entry = entry + 1)
            smp_select[entry] = smp_ray == entry[4:0];
    end

    always @(posedge clk) begin
        if (!rst_n)
            sample_valid <= 1'b0;
        else
            sample_valid <= smp_valid;
    end

    wire sample_clk;

    rcu_clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (smp_valid),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
    );

    always @(posedge sample_clk) begin
        sample_ray <= smp_select;
        sample_ok <= smp_ok;
        sample_value <= smp_value;
    end

    // stage 13, step rules and the TS multiply
    assign state_select = sample_ray;

    wire        negative = sample_value[15];
    wire        hit = sample_ok & negative & state_prev_valid & ~state_prev_negative;
    wire [7:0]  count_next = state_count + 8'd1;
    wire        last = count_next == step_limit;
    wire [33:0] scaled = booth_product({1'b0, sample_value[14:0]}, scale_digits);
    reg  [12:0] fixed_step;

    // the scaled step of rule 1 is chosen in stage 14, when the product is known;
    // an invalid sample whose cell reaches outside the window takes the step
    // that the request stage formed from its distance to the window
    always @* begin
        if (!sample_ok)
            fixed_step = state_outside ? state_outside_step : invalid_step;
        else if (hit)
            fixed_step = 13'd0;
        else
            fixed_step = MIN_STEP;
    end

    reg            decide_valid;
    reg [RAYS-1:0] decide_ray;
    reg            decide_hit;
    reg            decide_retire;
    reg            decide_scaled;
    reg [12:0]     decide_product;
    reg [12:0]     decide_fixed;
    reg [19:0]     decide_t;
    reg [7:0]      decide_count;
    reg [7:0]      decide_tag;
    reg            decide_ok;
    reg [15:0]     decide_value;

    always @(posedge clk) begin
        if (!rst_n)
            decide_valid <= 1'b0;
        else
            decide_valid <= sample_valid;
    end

    wire decide_clk;

    rcu_clock_gate u_decide_gate (
        .clk       (clk),
        .enable    (sample_valid),
        .scan_en   (scan_en),
        .gated_clk (decide_clk)
    );

    always @(posedge decide_clk) begin
        decide_ray <= sample_ray;
        decide_hit <= hit;
        decide_retire <= ~hit & last;
        decide_scaled <= sample_ok & ~negative;
        decide_product <= scaled[30:18];
        decide_fixed <= fixed_step;
        decide_t <= state_t;
        decide_count <= count_next;
        decide_tag <= state_tag;
        decide_ok <= sample_ok;
        decide_value <= sample_value;
    end

    // miss result, the entry is free from here
    wire finished = decide_valid & decide_retire;

    assign miss_valid = finished;
    assign miss_tag = decide_tag;
    assign miss_count = decide_count;
    assign miss_t = decide_t;
    assign retire = decide_ray & {RAYS{finished}};

    // stage 14, step length, with the direction read
    // The selection has its own stage because it drives the 13-bit step into
    // all three direction multipliers, and after placement the compare, the
    // mux and their fanout buffers left no room for the multiply behind them.
    assign dir_select = decide_ray;

    wire        product_short = decide_product < MIN_STEP;
    wire [12:0] step = (decide_scaled & ~product_short) ? decide_product : decide_fixed;

    // eight digits cover a signed 16-bit direction, the ninth stays zero
    wire [26:0] digits_x = booth_digits({{2{dir_x[15]}}, dir_x});
    wire [26:0] digits_y = booth_digits({{2{dir_y[15]}}, dir_y});
    wire [26:0] digits_z = booth_digits({{2{dir_z[15]}}, dir_z});

    reg            length_valid;
    reg [RAYS-1:0] length_ray;
    reg            length_hit;
    reg [12:0]     length_step;
    reg [23:0]     length_dir_x;
    reg [23:0]     length_dir_y;
    reg [23:0]     length_dir_z;
    reg [19:0]     length_t;
    reg [7:0]      length_count;
    reg            length_ok;
    reg [15:0]     length_value;

    always @(posedge clk) begin
        if (!rst_n)
            length_valid <= 1'b0;
        else
            length_valid <= decide_valid & ~decide_retire;
    end

    wire length_clk;

    rcu_clock_gate u_length_gate (
        .clk       (clk),
        .enable    (decide_valid),
        .scan_en   (scan_en),
        .gated_clk (length_clk)
    );

    always @(posedge length_clk) begin
        length_ray <= decide_ray;
        length_hit <= decide_hit;
        length_step <= step;
        length_dir_x <= digits_x[23:0];
        length_dir_y <= digits_y[23:0];
        length_dir_z <= digits_z[23:0];
        length_t <= decide_t;
        length_count <= decide_count;
        length_ok <= decide_ok;
        length_value <= decide_value;
    end

    // stage 15, step times direction, with the position read
    assign pos_select = length_ray;

    wire [33:0] move_x = booth_product({3'b000, length_step}, {3'b000, length_dir_x});
    wire [33:0] move_y = booth_product({3'b000, length_step}, {3'b000, length_dir_y});
    wire [33:0] move_z = booth_product({3'b000, length_step}, {3'b000, length_dir_z});

    reg            move_valid;
    reg [RAYS-1:0] move_ray;
    reg            move_hit;
    reg [15:0]     move_delta_x;
    reg [15:0]     move_delta_y;
    reg [15:0]     move_delta_z;
    reg [21:0]     move_pos_x;
    reg [21:0]     move_pos_y;
    reg [21:0]     move_pos_z;
    reg [12:0]     move_step;
    reg [19:0]     move_t;
    reg [7:0]      move_count;
    reg            move_ok;
    reg [15:0]     move_value;

    always @(posedge clk) begin
        if (!rst_n)
            move_valid <= 1'b0;
        else
            move_valid <= length_valid;
    end

    wire move_clk;

    rcu_clock_gate u_move_gate (
        .clk       (clk),
        .enable    (length_valid),
        .scan_en   (scan_en),
        .gated_clk (move_clk)
    );

    always @(posedge move_clk) begin
        move_ray <= length_ray;
        move_hit <= length_hit;
        move_delta_x <= move_x[29:14];
        move_delta_y <= move_y[29:14];
        move_delta_z <= move_z[29:14];
        move_pos_x <= pos_x;
        move_pos_y <= pos_y;
        move_pos_z <= pos_z;
        move_step <= length_step;
        move_t <= length_t;
        move_count <= length_count;
        move_ok <= length_ok;
        move_value <= length_value;
    end

    // stage 16, lower half of the new position and t
    // The upper bits of the position and of t only take the carry of the
    // lower add (and the sign of the delta), so they are finished in stage 17,
    // which has time to spare. This keeps a full 22-bit carry chain out of
    // stage 16.
    reg            update_valid;
    reg [RAYS-1:0] update_ray;
    reg            update_hit;
    reg [16:0]     update_low_x;
    reg [16:0]     update_low_y;
    reg [16:0]     update_low_z;
    reg [5:0]      update_high_x;
    reg [5:0]      update_high_y;
    reg [5:0]      update_high_z;
    reg [2:0]      update_down;
    reg [13:0]     update_t_low;
    reg [6:0]      update_t_high;
    reg [19:0]     update_t;
    reg [7:0]      update_count;
    reg            update_ok;
    reg [15:0]     update_value;

    always @(posedge clk) begin
        if (!rst_n)
            update_valid <= 1'b0;
        else
            update_valid <= move_valid;
    end

    wire update_clk;

    rcu_clock_gate u_update_gate (
        .clk       (clk),
        .enable    (move_valid),
        .scan_en   (scan_en),
        .gated_clk (update_clk)
    );

    always @(posedge update_clk) begin
        update_ray <= move_ray;
        update_hit <= move_hit;
        update_low_x <= {1'b0, move_pos_x[15:0]} + {1'b0, move_delta_x};
        update_low_y <= {1'b0, move_pos_y[15:0]} + {1'b0, move_delta_y};
        update_low_z <= {1'b0, move_pos_z[15:0]} + {1'b0, move_delta_z};
        update_high_x <= move_pos_x[21:16];
        update_high_y <= move_pos_y[21:16];
        update_high_z <= move_pos_z[21:16];
        update_down <= {move_delta_z[15], move_delta_y[15], move_delta_x[15]};
        update_t_low <= {1'b0, move_t[12:0]} + {1'b0, move_step};
        update_t_high <= move_t[19:13];
        update_t <= move_t;
        update_count <= move_count;
        update_ok <= move_ok;
        update_value <= move_value;
    end

    // stage 17, upper bits, beat-count flags and write-back
    // the sign-extended delta adds all ones to the upper bits, the carry one
    wire [5:0] high_x = update_high_x + {6{update_down[0]}} + {5'd0, update_low_x[16]};
    wire [5:0] high_y = update_high_y + {6{update_down[1]}} + {5'd0, update_low_y[16]};
    wire [5:0] high_z = update_high_z + {6{update_down[2]}} + {5'd0, update_low_z[16]};
    wire [5:0] cell_x_low = update_low_x[13:8] - origin_x_low;

    assign store = update_ray & {RAYS{update_valid}};
    assign store_hit = update_hit;
    assign store_pos_x = {high_x, update_low_x[15:0]};
    assign store_pos_y = {high_y, update_low_y[15:0]};
    assign store_pos_z = {high_z, update_low_z[15:0]};
    assign store_wrap = cell_x_low == 6'd63;
    assign store_outer = (cell_x_low == 6'd62) | (cell_x_low == 6'd0);
    assign store_t = {update_t_high + {6'd0, update_t_low[13]}, update_t_low[12:0]};
    assign store_count = update_count;
    assign store_ok = update_ok;
    assign store_sample = update_value;
    assign store_sample_t = update_t;

    // lint sink: the low product bits only carry into the kept ones, the top
    // ones repeat the sign, and the ninth direction digit is always zero
    wire unused_bits = ^{scaled[33:31], scaled[17:0], digits_x[26:24], digits_y[26:24], digits_z[26:24], move_x[33:30], move_x[13:0], move_y[33:30], move_y[13:0], move_z[33:30], move_z[13:0]};

endmodule

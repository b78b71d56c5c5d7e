// Step of an invalid sample whose cell reaches outside the window, stages 4
// and 5. The distance outside is the largest of the three axes, limited to
// the range from MIN_STEP to the invalid step of the configuration, and kept
// for each ray until its sample comes back to the step unit (stage 13).
module rcu_outside #(
    parameter RAYS = 18
) (
    input                 clk,
    input                 rst_n,
    input                 scan_en,

    input      [12:0]     invalid_step,

    input                 outside_valid,
    input      [RAYS-1:0] outside_ray,
    input                 outside_flag,
    input      [12:0]     outside_x,
    input      [12:0]     outside_y,
    input      [12:0]     outside_z,

    input      [RAYS-1:0] state_select,
    output                state_outside,
    output     [12:0]     state_outside_step
);

    localparam [12:0] MIN_STEP = 13'd64;

    wire [12:0] larger_xy = (outside_x > outside_y) ? outside_x : outside_y;
    wire [12:0] largest = (larger_xy > outside_z) ? larger_xy : outside_z;

    reg            largest_valid;
    reg [RAYS-1:0] largest_ray;
    reg            largest_flag;
    reg [12:0]     largest_step;

    always @(posedge clk) begin
        if (!rst_n)
            largest_valid <= 1'b0;
        else
            largest_valid <= outside_valid;
    end

    wire largest_clk;

    rcu_clock_gate u_largest_gate (
        .clk       (clk),
        .enable    (outside_valid),
        .scan_en   (scan_en),
        .gated_clk (largest_clk)
    );

    always @(posedge largest_clk) begin
        largest_ray <= outside_ray;
        largest_flag <= outside_flag;
        largest_step <= largest;
    end

    wire [12:0] limited = (largest_step < MIN_STEP) ? MIN_STEP :
                          (largest_step > invalid_step) ? invalid_step : largest_step;

    wire [14*RAYS-1:0] all_steps;

    genvar i;
    generate
        for (i = 0; i < RAYS; i = i + 1) begin : entry
            wire       entry_clk;
            reg [13:0] entry_step;

            rcu_clock_gate u_gate (
                .clk       (clk),
                .enable    (rst_n & largest_valid & largest_ray[i]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_step <= {largest_flag, limited};
            end

            assign all_steps[14*i +: 14] = entry_step;
        end
    endgenerate

    rcu_onehot_mux #(.WIDTH(14), .COUNT(RAYS)) u_read_mux (
        .select (state_select),
        .data   (all_steps),
        .result ({state_outside, state_outside_step})
    );

endmodule

// Refined hit distance and the hit queue.
// The refinement starts on a gather's corner beat and writes its result to an
// eight-entry queue ten cycles later. The normal of the same gather leaves 36
// cycles after the z-outer beat and pops one entry, so entries stay paired
// with gathers in order. Gathers are at least four cycles apart, so up to
// eight entries can be in use. The normal must leave within 38 cycles of the
// z-outer beat, or the queue needs more entries.
module rcu_sample_refine (
    input clk,
    input rst_n,
    input start,
    input [15:0] prev_s,
    input [15:0] cur_s,
    input [19:0] prev_t,
    input [19:0] cur_t,
    input [7:0] ray_tag,
    input [7:0] count,
    input pop,
    output [19:0] head_t,
    output [7:0] head_tag,
    output [7:0] head_count
);

    // operands
    reg operand_valid;
    reg [15:0] operand_prev;
    reg [15:0] operand_span;
    reg [19:0] operand_base;
    reg [19:0] operand_step;
    reg [7:0] operand_tag;
    reg [7:0] operand_count;

    always @(posedge clk) begin
        if (!rst_n)
            operand_valid <= 1'b0;
        else
            operand_valid <= start;
    end

    // P >= 0 > S on a hit, so P - S lies in 1 to 65535 and fits 16 bits unsigned
    always @(posedge clk) begin
        operand_prev <= prev_s;
        operand_span <= prev_s - cur_s;
        operand_base <= prev_t;
        operand_step <= cur_t - prev_t;
        operand_tag <= ray_tag;
        operand_count <= count;
    end

    // f = floor((P << 10) / (P - S))
    wire fraction_valid;
    wire [9:0] fraction;
    wire [55:0] fraction_payload;

    rcu_sample_divide #(
        .WIDTH(16),
        .STAGES(5),
        .PAYLOAD(56)
    ) u_fraction (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(operand_valid),
        .in_remainder(operand_prev),
        .in_divisor(operand_span),
        .in_payload({operand_base, operand_step, operand_tag, operand_count}),
        .out_valid(fraction_valid),
        .out_quotient(fraction),
        .out_payload(fraction_payload)
    );

    // ((tc - tp) * f) >> 10 from the two halves of f
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] high = fraction_payload[35:16] * fraction[9:5];
    wire [24:0] low = fraction_payload[35:16] * fraction[4:0];
    /* verilator lint_on UNUSEDSIGNAL */

    reg product_valid;
    reg [19:0] product_base;
    reg [24:0] product_high;
    reg [19:0] product_low;
    reg [7:0] product_tag;
    reg [7:0] product_count;

    always @(posedge clk) begin
        if (!rst_n)
            product_valid <= 1'b0;
        else
            product_valid <= fraction_valid;
    end

    always @(posedge clk) begin
        product_base <= fraction_payload[55:36];
        product_high <= high;
        product_low <= low[24:5];
        product_tag <= fraction_payload[15:8];
        product_count <= fraction_payload[7:0];
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] advance = product_high + {5'd0, product_low};
    /* verilator lint_on UNUSEDSIGNAL */

    reg advance_valid;
    reg [19:0] advance_base;
    reg [19:0] advance_step;
    reg [7:0] advance_tag;
    reg [7:0] advance_count;

    always @(posedge clk) begin
        if (!rst_n)
            advance_valid <= 1'b0;
        else
            advance_valid <= product_valid;
    end

    always @(posedge clk) begin
        advance_base <= product_base;
        advance_step <= advance[24:5];
        advance_tag <= product_tag;
        advance_count <= product_count;
    end

    // hit queue
    reg [35:0] queue [0:7];
    reg [2:0] write_pointer;
    reg [2:0] read_pointer;

    always @(posedge clk) begin
        if (!rst_n)
            write_pointer <= 3'd0;
        else if (advance_valid)
            write_pointer <= write_pointer + 3'd1;
    end

    always @(posedge clk) begin
        if (advance_valid)
            queue[write_pointer] <= {advance_base + advance_step, advance_tag, advance_count};
    end

    always @(posedge clk) begin
        if (!rst_n)
            read_pointer <= 3'd0;
        else if (pop)
            read_pointer <= read_pointer + 3'd1;
    end

    assign head_t = queue[read_pointer][35:16];
    assign head_tag = queue[read_pointer][15:8];
    assign head_count = queue[read_pointer][7:0];

endmodule

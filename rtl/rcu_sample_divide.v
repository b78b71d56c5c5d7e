// Pipelined restoring divider, one radix-4 digit a stage.
// It returns floor(in_remainder * 4^STAGES / in_divisor), which is exact only
// while in_remainder < in_divisor. A first stage forms 3 * divisor, then each
// stage compares four times the remainder with one, two and three divisors in
// parallel and keeps the largest that fits. The payload travels beside the
// operands with the same latency, STAGES + 1 cycles.
module rcu_sample_divide #(
    parameter WIDTH = 16,
    parameter STAGES = 5,
    parameter PAYLOAD = 1
) (
    input clk,
    input rst_n,
    input in_valid,
    input [WIDTH-1:0] in_remainder,
    input [WIDTH-1:0] in_divisor,
    input [PAYLOAD-1:0] in_payload,
    output out_valid,
    output [2*STAGES-1:0] out_quotient,
    output [PAYLOAD-1:0] out_payload
);

    localparam BITS = 2 * STAGES;

    // triple divisor
    reg prepare_valid;
    reg [WIDTH-1:0] prepare_remainder;
    reg [WIDTH-1:0] prepare_divisor;
    reg [WIDTH+1:0] prepare_triple;
    reg [PAYLOAD-1:0] prepare_payload;

    always @(posedge clk) begin
        if (!rst_n)
            prepare_valid <= 1'b0;
        else
            prepare_valid <= in_valid;
    end

    always @(posedge clk) begin
        prepare_remainder <= in_remainder;
        prepare_divisor <= in_divisor;
        prepare_triple <= {1'b0, in_divisor, 1'b0} + {2'b00, in_divisor};
        prepare_payload <= in_payload;
    end

    // stage chains, entry 0 is the prepare stage
    wire [STAGES:0] valid_chain;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [WIDTH*(STAGES+1)-1:0] remainder_chain;
    wire [WIDTH*(STAGES+1)-1:0] divisor_chain;
    wire [(WIDTH+2)*(STAGES+1)-1:0] triple_chain;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [BITS*(STAGES+1)-1:0] quotient_chain;
    wire [PAYLOAD*(STAGES+1)-1:0] payload_chain;

    assign valid_chain[0] = prepare_valid;
    assign remainder_chain[WIDTH-1:0] = prepare_remainder;
    assign divisor_chain[WIDTH-1:0] = prepare_divisor;
    assign triple_chain[WIDTH+1:0] = prepare_triple;
    assign quotient_chain[BITS-1:0] = {BITS{1'b0}};
    assign payload_chain[PAYLOAD-1:0] = prepare_payload;

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : pipe
            wire [WIDTH-1:0] divisor = divisor_chain[stage*WIDTH +: WIDTH];
            wire [WIDTH+1:0] triple = triple_chain[stage*(WIDTH+2) +: WIDTH+2];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [BITS-1:0] quotient = quotient_chain[stage*BITS +: BITS];
            /* verilator lint_on UNUSEDSIGNAL */
            wire [WIDTH+2:0] scaled = {1'b0, remainder_chain[stage*WIDTH +: WIDTH], 2'b00};

            // a clear sign bit means the multiple fits
            /* verilator lint_off UNUSEDSIGNAL */
            wire [WIDTH+2:0] less_one = scaled - {3'b000, divisor};
            wire [WIDTH+2:0] less_two = scaled - {2'b00, divisor, 1'b0};
            wire [WIDTH+2:0] less_three = scaled - {1'b0, triple};
            /* verilator lint_on UNUSEDSIGNAL */

            reg [1:0] digit;
            reg [WIDTH-1:0] next_remainder;

            always @(*) begin
                if (!less_three[WIDTH+2]) begin
                    digit = 2'd3;
                    next_remainder = less_three[WIDTH-1:0];
                end else if (!less_two[WIDTH+2]) begin
                    digit = 2'd2;
                    next_remainder = less_two[WIDTH-1:0];
                end else if (!less_one[WIDTH+2]) begin
                    digit = 2'd1;
                    next_remainder = less_one[WIDTH-1:0];
                end else begin
                    digit = 2'd0;
                    next_remainder = scaled[WIDTH-1:0];
                end
            end

            reg valid_q;
            reg [WIDTH-1:0] remainder_q;
            reg [WIDTH-1:0] divisor_q;
            reg [WIDTH+1:0] triple_q;
            reg [BITS-1:0] quotient_q;
            reg [PAYLOAD-1:0] payload_q;

            always @(posedge clk) begin
                if (!rst_n)
                    valid_q <= 1'b0;
                else
                    valid_q <= valid_chain[stage];
            end

            always @(posedge clk) begin
                remainder_q <= next_remainder;
                divisor_q <= divisor;
                triple_q <= triple;
                quotient_q <= {quotient[BITS-3:0], digit};
                payload_q <= payload_chain[stage*PAYLOAD +: PAYLOAD];
            end

            assign valid_chain[stage+1] = valid_q;
            assign remainder_chain[(stage+1)*WIDTH +: WIDTH] = remainder_q;
            assign divisor_chain[(stage+1)*WIDTH +: WIDTH] = divisor_q;
            assign triple_chain[(stage+1)*(WIDTH+2) +: WIDTH+2] = triple_q;
            assign quotient_chain[(stage+1)*BITS +: BITS] = quotient_q;
            assign payload_chain[(stage+1)*PAYLOAD +: PAYLOAD] = payload_q;
        end
    endgenerate

    assign out_valid = valid_chain[STAGES];
    assign out_quotient = quotient_chain[STAGES*BITS +: BITS];
    assign out_payload = payload_chain[STAGES*PAYLOAD +: PAYLOAD];

endmodule

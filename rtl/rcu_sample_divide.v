// Pipelined restoring divider, two quotient bits a stage.
// It returns floor(in_remainder * 2^(2*STAGES) / in_divisor), which is exact
// only while in_remainder < in_divisor. The payload travels beside the
// operands with the same latency.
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

    // one restoring step, {quotient bit, remainder}
    function [WIDTH:0] divide_step;
        input [WIDTH-1:0] remainder;
        input [WIDTH-1:0] divisor;
        reg [WIDTH+1:0] difference;
        begin
            difference = {1'b0, remainder, 1'b0} - {2'b00, divisor};
            if (difference[WIDTH+1])
                divide_step = {1'b0, remainder[WIDTH-2:0], 1'b0};
            else
                divide_step = {1'b1, difference[WIDTH-1:0]};
        end
    endfunction

    // stage chains, entry 0 is the input
    wire [STAGES:0] valid_chain;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [WIDTH*(STAGES+1)-1:0] remainder_chain;
    wire [WIDTH*(STAGES+1)-1:0] divisor_chain;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [BITS*(STAGES+1)-1:0] quotient_chain;
    wire [PAYLOAD*(STAGES+1)-1:0] payload_chain;

    assign valid_chain[0] = in_valid;
    assign remainder_chain[WIDTH-1:0] = in_remainder;
    assign divisor_chain[WIDTH-1:0] = in_divisor;
    assign quotient_chain[BITS-1:0] = {BITS{1'b0}};
    assign payload_chain[PAYLOAD-1:0] = in_payload;

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : pipe
            wire [WIDTH-1:0] divisor = divisor_chain[stage*WIDTH +: WIDTH];
            wire [WIDTH-1:0] remainder = remainder_chain[stage*WIDTH +: WIDTH];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [BITS-1:0] quotient = quotient_chain[stage*BITS +: BITS];
            /* verilator lint_on UNUSEDSIGNAL */
            wire [WIDTH:0] first = divide_step(remainder, divisor);
            wire [WIDTH:0] second = divide_step(first[WIDTH-1:0], divisor);

            reg valid_q;
            reg [WIDTH-1:0] remainder_q;
            reg [WIDTH-1:0] divisor_q;
            reg [BITS-1:0] quotient_q;
            reg [PAYLOAD-1:0] payload_q;

            always @(posedge clk) begin
                if (!rst_n)
                    valid_q <= 1'b0;
                else
                    valid_q <= valid_chain[stage];
            end

            always @(posedge clk) begin
                remainder_q <= second[WIDTH-1:0];
                divisor_q <= divisor;
                quotient_q <= {quotient[BITS-3:0], first[WIDTH], second[WIDTH]};
                payload_q <= payload_chain[stage*PAYLOAD +: PAYLOAD];
            end

            assign valid_chain[stage+1] = valid_q;
            assign remainder_chain[(stage+1)*WIDTH +: WIDTH] = remainder_q;
            assign divisor_chain[(stage+1)*WIDTH +: WIDTH] = divisor_q;
            assign quotient_chain[(stage+1)*BITS +: BITS] = quotient_q;
            assign payload_chain[(stage+1)*PAYLOAD +: PAYLOAD] = payload_q;
        end
    endgenerate

    assign out_valid = valid_chain[STAGES];
    assign out_quotient = quotient_chain[STAGES*BITS +: BITS];
    assign out_payload = payload_chain[STAGES*PAYLOAD +: PAYLOAD];

endmodule

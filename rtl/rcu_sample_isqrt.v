// Pipelined integer square root of a 32-bit value, one radix-4 digit a stage.
// Each stage brings down the next four radicand bits into x = 16 * remainder + bits
// and picks the largest digit d whose trial 8 * root * d + d * d still fits, with the
// three trials compared in parallel. The trial for d = 3 needs 24 * root, so the
// stage also carries 3 * root + 1 and updates it from the digit. The payload
// travels beside the radicand with the same latency, eight cycles.
module rcu_sample_isqrt #(
    parameter PAYLOAD = 1
) (
    input clk,
    input rst_n,
    input in_valid,
    input [31:0] in_radicand,
    input [PAYLOAD-1:0] in_payload,
    output out_valid,
    output [15:0] out_root,
    output [PAYLOAD-1:0] out_payload
);

    localparam STAGES = 8;

    // stage chains, entry 0 is the input
    wire [STAGES:0] valid_chain;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32*(STAGES+1)-1:0] radicand_chain;
    wire [18*(STAGES+1)-1:0] remainder_chain;
    wire [18*(STAGES+1)-1:0] triple_chain;
    wire [16*(STAGES+1)-1:0] root_chain;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [PAYLOAD*(STAGES+1)-1:0] payload_chain;

    assign valid_chain[0] = in_valid;
    assign radicand_chain[31:0] = in_radicand;
    assign remainder_chain[17:0] = 18'd0;
    assign triple_chain[17:0] = 18'd1;
    assign root_chain[15:0] = 16'd0;
    assign payload_chain[PAYLOAD-1:0] = in_payload;

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : pipe
            /* verilator lint_off UNUSEDSIGNAL */
            wire [31:0] radicand = radicand_chain[stage*32 +: 32];
            wire [15:0] root = root_chain[stage*16 +: 16];
            /* verilator lint_on UNUSEDSIGNAL */
            wire [17:0] triple = triple_chain[stage*18 +: 18];
            wire [22:0] scaled = {1'b0, remainder_chain[stage*18 +: 18], radicand[31:28]};

            // trials 8r + 1, 16r + 4 and 24r + 9 = 8 * (3r + 1) + 1
            /* verilator lint_off UNUSEDSIGNAL */
            wire [22:0] less_one = scaled - {4'b0000, root, 3'b001};
            wire [22:0] less_two = scaled - {3'b000, root, 4'b0100};
            wire [22:0] less_three = scaled - {2'b00, triple, 3'b001};
            /* verilator lint_on UNUSEDSIGNAL */

            // 3 * (4r + d) + 1 for each digit, ready before the digit is known
            wire [15:0] triple_down = triple[15:0] - 16'd1;
            wire [15:0] triple_up = triple[15:0] + 16'd1;

            reg [1:0] digit;
            reg [17:0] next_remainder;
            reg [17:0] next_triple;

            always @(*) begin
                if (!less_three[22]) begin
                    digit = 2'd3;
                    next_remainder = less_three[17:0];
                    next_triple = {triple_up, 2'b10};
                end else if (!less_two[22]) begin
                    digit = 2'd2;
                    next_remainder = less_two[17:0];
                    next_triple = {triple[15:0], 2'b11};
                end else if (!less_one[22]) begin
                    digit = 2'd1;
                    next_remainder = less_one[17:0];
                    next_triple = {triple[15:0], 2'b00};
                end else begin
                    digit = 2'd0;
                    next_remainder = scaled[17:0];
                    next_triple = {triple_down, 2'b01};
                end
            end

            reg valid_q;
            reg [31:0] radicand_q;
            reg [17:0] remainder_q;
            reg [17:0] triple_q;
            reg [15:0] root_q;
            reg [PAYLOAD-1:0] payload_q;

            always @(posedge clk) begin
                if (!rst_n)
                    valid_q <= 1'b0;
                else
                    valid_q <= valid_chain[stage];
            end

            always @(posedge clk) begin
                radicand_q <= {radicand[27:0], 4'b0000};
                remainder_q <= next_remainder;
                triple_q <= next_triple;
                root_q <= {root[13:0], digit};
                payload_q <= payload_chain[stage*PAYLOAD +: PAYLOAD];
            end

            assign valid_chain[stage+1] = valid_q;
            assign radicand_chain[(stage+1)*32 +: 32] = radicand_q;
            assign remainder_chain[(stage+1)*18 +: 18] = remainder_q;
            assign triple_chain[(stage+1)*18 +: 18] = triple_q;
            assign root_chain[(stage+1)*16 +: 16] = root_q;
            assign payload_chain[(stage+1)*PAYLOAD +: PAYLOAD] = payload_q;
        end
    endgenerate

    assign out_valid = valid_chain[STAGES];
    assign out_root = root_chain[STAGES*16 +: 16];
    assign out_payload = payload_chain[STAGES*PAYLOAD +: PAYLOAD];

endmodule

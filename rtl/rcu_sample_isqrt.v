// Pipelined integer square root of a 32-bit value, two root bits a stage.
// Each step brings down the next bit pair of the radicand and subtracts
// 4 * root + 1 when it fits, which sets the next root bit. The payload
// travels beside the radicand with the same latency.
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

    // one step, {remainder, root}; the remainder never exceeds 2 * root
    function [33:0] root_step;
        input [17:0] remainder;
        input [15:0] root;
        input [1:0] pair;
        /* verilator lint_off UNUSEDSIGNAL */
        reg [20:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            difference = {1'b0, remainder, pair} - {3'b000, root, 2'b01};
            if (difference[20])
                root_step = {remainder[15:0], pair, root[14:0], 1'b0};
            else
                root_step = {difference[17:0], root[14:0], 1'b1};
        end
    endfunction

    // stage chains, entry 0 is the input
    wire [STAGES:0] valid_chain;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32*(STAGES+1)-1:0] radicand_chain;
    wire [18*(STAGES+1)-1:0] remainder_chain;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [16*(STAGES+1)-1:0] root_chain;
    wire [PAYLOAD*(STAGES+1)-1:0] payload_chain;

    assign valid_chain[0] = in_valid;
    assign radicand_chain[31:0] = in_radicand;
    assign remainder_chain[17:0] = 18'd0;
    assign root_chain[15:0] = 16'd0;
    assign payload_chain[PAYLOAD-1:0] = in_payload;

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : pipe
            wire [31:0] radicand = radicand_chain[stage*32 +: 32];
            wire [33:0] first = root_step(remainder_chain[stage*18 +: 18], root_chain[stage*16 +: 16], radicand[31:30]);
            wire [33:0] second = root_step(first[33:16], first[15:0], radicand[29:28]);

            reg valid_q;
            reg [31:0] radicand_q;
            reg [17:0] remainder_q;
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
                remainder_q <= second[33:16];
                root_q <= second[15:0];
                payload_q <= payload_chain[stage*PAYLOAD +: PAYLOAD];
            end

            assign valid_chain[stage+1] = valid_q;
            assign radicand_chain[(stage+1)*32 +: 32] = radicand_q;
            assign remainder_chain[(stage+1)*18 +: 18] = remainder_q;
            assign root_chain[(stage+1)*16 +: 16] = root_q;
            assign payload_chain[(stage+1)*PAYLOAD +: PAYLOAD] = payload_q;
        end
    endgenerate

    assign out_valid = valid_chain[STAGES];
    assign out_root = root_chain[STAGES*16 +: 16];
    assign out_payload = payload_chain[STAGES*PAYLOAD +: PAYLOAD];

endmodule

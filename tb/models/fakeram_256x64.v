// Simulation model of the 256 x 64 macro (write replaces the word)
module fakeram_256x64 (
    output reg [63:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [63:0] mem [0:255];

    // The kit model ORs a write into the old word and drives X on rd_out
    // while ce_in is low. We replace the word and hold rd_out instead.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

endmodule

// One-hot AND-OR multiplexer
module rcu_onehot_mux #(
    parameter WIDTH = 8,
    parameter COUNT = 18
) (
    input      [COUNT-1:0]       select,
    input      [WIDTH*COUNT-1:0] data,
    output reg [WIDTH-1:0]       result
);

    integer index;

    always @* begin
        result = {WIDTH{1'b0}};
        for (index = 0; index < COUNT; index = index + 1)
            result = result | (data[WIDTH*index +: WIDTH] & {WIDTH{select[index]}});
    end

endmodule

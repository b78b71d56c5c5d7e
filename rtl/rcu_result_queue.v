// Result queue: a ring of RAYS entries in front of the result register.
// A registered miss and a hit can arrive in the same cycle and take two
// consecutive entries. The ray input admits a ray only while rays in flight
// and queued results stay within RAYS, so the ring never overflows.
// Misses come from the step unit on the far side of the sampling column, so
// they are registered here before the ring, and a pop is reported to the ray
// input from a register one cycle later.
module rcu_result_queue #(
    parameter RAYS = 18
) (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              miss_valid,
    input      [7:0]   miss_tag,
    input      [7:0]   miss_count,
    input      [19:0]  miss_t,

    input              hit_valid,
    input      [7:0]   hit_tag,
    input      [7:0]   hit_count,
    input      [19:0]  hit_t,
    input              hit_nvalid,
    input      [15:0]  hit_nx,
    input      [15:0]  hit_ny,
    input      [15:0]  hit_nz,

    output reg         result_valid,
    input              result_ready,
    output     [127:0] result_data,
    output reg         result_pop
);

    // entry: {nz, ny, nx, t, count, normal valid, hit, tag}
    localparam WIDTH = 86;

    // a miss entry takes the normal bits of the hit port as they are, and the
    // result register clears them again with the normal valid flag
    wire [47:0] normal = {hit_nz, hit_ny, hit_nx};

    // miss register
    reg         miss_held;
    reg [7:0]   miss_held_tag;
    reg [7:0]   miss_held_count;
    reg [19:0]  miss_held_t;
    wire        miss_clk;

    always @(posedge clk) begin
        if (!rst_n)
            miss_held <= 1'b0;
        else
            miss_held <= miss_valid;
    end

    rcu_clock_gate u_miss_gate (
        .clk       (clk),
        .enable    (miss_valid),
        .scan_en   (scan_en),
        .gated_clk (miss_clk)
    );

    always @(posedge miss_clk) begin
        miss_held_tag <= miss_tag;
        miss_held_count <= miss_count;
        miss_held_t <= miss_t;
    end

    wire [37:0] miss_word = {miss_held_t, miss_held_count, 1'b0, 1'b0, miss_held_tag};
    wire [37:0] hit_word = {hit_t, hit_count, hit_nvalid, 1'b1, hit_tag};

    reg [RAYS-1:0]  write_point;
    reg [RAYS-1:0]  read_point;
    reg [4:0]       filled;
    reg [WIDTH-1:0] result_word;

    wire [RAYS-1:0] write_next = {write_point[RAYS-2:0], write_point[RAYS-1]};
    wire [RAYS-1:0] write_after = {write_point[RAYS-3:0], write_point[RAYS-1:RAYS-2]};
    wire [RAYS-1:0] read_next = {read_point[RAYS-2:0], read_point[RAYS-1]};

    wire both = miss_held & hit_valid;
    wire any = miss_held | hit_valid;
    wire take = (filled != 5'd0) & (~result_valid | result_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_point <= {{(RAYS-1){1'b0}}, 1'b1};
            read_point <= {{(RAYS-1){1'b0}}, 1'b1};
            filled <= 5'd0;
            result_valid <= 1'b0;
            result_pop <= 1'b0;
        end else begin
            if (both)
                write_point <= write_after;
            else if (any)
                write_point <= write_next;
            if (take)
                read_point <= read_next;
            filled <= filled + {4'd0, any} + {4'd0, both} - {4'd0, take};
            if (take)
                result_valid <= 1'b1;
            else if (result_ready)
                result_valid <= 1'b0;
            result_pop <= result_valid & result_ready;
        end
    end

    // ring, the second entry of a cycle always takes the hit
    wire [37:0]           first_word = miss_held ? miss_word : hit_word;
    wire [WIDTH*RAYS-1:0] ring_data;
    wire [WIDTH-1:0]      head;

    genvar i;
    generate
        for (i = 0; i < RAYS; i = i + 1) begin : ring
            wire            first = write_point[i];
            wire            entry_clk;
            reg [WIDTH-1:0] word;

            rcu_clock_gate u_gate (
                .clk       (clk),
                .enable    ((any & first) | (both & write_next[i])),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {normal, first ? first_word : hit_word};
            end

            assign ring_data[WIDTH*i +: WIDTH] = word;
        end
    endgenerate

    rcu_onehot_mux #(.WIDTH(WIDTH), .COUNT(RAYS)) u_head_mux (
        .select (read_point),
        .data   (ring_data),
        .result (head)
    );

    // result register
    wire result_clk;

    rcu_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        result_word <= head;
    end

    assign result_data = {32'd0, result_word[85:38] & {48{result_word[9]}}, 4'd0, result_word[37:10], 6'd0, result_word[9:0]};

endmodule

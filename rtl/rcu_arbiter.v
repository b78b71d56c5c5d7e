// Issue arbiter and the stage 1 issue register.
// Each cycle the slot goes to the next beat of the current pick, else to a
// pending fill write, else to the oldest ready ray. A pick reserves all its
// beats, which follow from the ray's phase and beat-count flags, so the
// follow-on beats are derived from the issue register alone.
module rcu_arbiter #(
    parameter RAYS = 18
) (
    input                 clk,
    input                 rst_n,
    input                 scan_en,

    // ray table
    input      [RAYS-1:0] ready,
    input      [RAYS-1:0] alloc,
    input                 alloc_valid,
    output     [RAYS-1:0] pick,
    output                pick_take,
    input      [21:0]     pick_pos_x,
    input      [21:0]     pick_pos_y,
    input      [21:0]     pick_pos_z,
    input                 pick_wrap,
    input                 pick_outer,
    input                 pick_gather,

    // fill writes
    input                 wr_req,
    output                wr_grant,
    input                 wr_ind,
    input      [1:0]      wr_part,
    input                 wr_bank,
    input      [8:0]      wr_addr,
    input      [127:0]    wr_data,

    // issue register
    output reg            issue_valid,
    output reg            issue_write,
    output reg [RAYS-1:0] issue_ray,
    output reg [2:0]      issue_op,
    output reg            issue_first,
    output reg            issue_second,
    output reg [21:0]     issue_pos_x,
    output reg [21:0]     issue_pos_y,
    output reg [21:0]     issue_pos_z,
    output reg            issue_wr_ind,
    output reg [1:0]      issue_wr_part,
    output reg            issue_wr_bank,
    output reg [8:0]      issue_wr_addr,
    output reg [127:0]    issue_wr_data
);

    reg issue_wrap;
    reg issue_outer;

    // age matrix, older[i*RAYS+j] set when entry i was accepted before j
    wire [RAYS*RAYS-1:0] upper;
    wire [RAYS*RAYS-1:0] older;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < RAYS; i = i + 1) begin : row
            for (j = 0; j < RAYS; j = j + 1) begin : column
                if (i < j) begin : above
                    reg order;
                    always @(posedge clk) begin
                        if (alloc_valid & alloc[i])
                            order <= 1'b0;
                        else if (alloc_valid & alloc[j])
                            order <= 1'b1;
                    end
                    assign upper[i*RAYS+j] = order;
                    assign older[i*RAYS+j] = order;
                end else if (i > j) begin : below
                    assign upper[i*RAYS+j] = 1'b0;
                    assign older[i*RAYS+j] = ~upper[j*RAYS+i];
                end else begin : diagonal
                    assign upper[i*RAYS+j] = 1'b0;
                    assign older[i*RAYS+j] = 1'b0;
                end
            end
        end
    endgenerate

    // oldest ready ray
    generate
        for (i = 0; i < RAYS; i = i + 1) begin : select
            wire [RAYS-1:0] ahead;
            for (j = 0; j < RAYS; j = j + 1) begin : column
                assign ahead[j] = ready[j] & older[j*RAYS+i];
            end
            assign pick[i] = ready[i] & ~(|ahead);
        end
    endgenerate

    // slot priority
    wire issue_read = issue_valid & ~issue_write;
    wire continue_beat = issue_read & (issue_first | (issue_op[2] & ~(issue_op[1] & issue_op[0])));

    assign wr_grant = ~continue_beat & wr_req;
    assign pick_take = ~continue_beat & ~wr_req & (|ready);

    // next beat of the current pick
    wire [2:0] next_op = issue_first ? issue_op : issue_op + 3'd1;
    wire       next_first = ~issue_first & (issue_wrap | ((next_op == 3'd5) & issue_outer));
    wire       next_second = issue_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_write <= 1'b0;
        end else begin
            issue_valid <= continue_beat | wr_req | (|ready);
            issue_write <= wr_grant;
        end
    end

    always @(posedge clk) begin
        if (continue_beat) begin
            issue_op <= next_op;
            issue_first <= next_first;
            issue_second <= next_second;
        end else if (pick_take) begin
            issue_ray <= pick;
            issue_op <= pick_gather ? 3'd4 : 3'd0;
            issue_first <= pick_wrap;
            issue_second <= 1'b0;
        end
    end

    // ray state of the pick
    wire pick_clk;

    rcu_clock_gate u_pick_gate (
        .clk       (clk),
        .enable    (pick_take),
        .scan_en   (scan_en),
        .gated_clk (pick_clk)
    );

    always @(posedge pick_clk) begin
        issue_pos_x <= pick_pos_x;
        issue_pos_y <= pick_pos_y;
        issue_pos_z <= pick_pos_z;
        issue_wrap <= pick_wrap;
        issue_outer <= pick_outer;
    end

    // granted fill write
    wire write_clk;

    rcu_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (wr_grant),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk) begin
        issue_wr_ind <= wr_ind;
        issue_wr_part <= wr_part;
        issue_wr_bank <= wr_bank;
        issue_wr_addr <= wr_addr;
        issue_wr_data <= wr_data;
    end

endmodule

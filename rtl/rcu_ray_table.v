// Ray table: RAYS entries with their busy and ready flags and read ports.
// A new ray takes the lowest free entry and is ready at once. The arbiter
// clears ready at a pick, and the step write-back sets it again. An entry is
// freed when its ray retires with a miss, or when a hit ray's last gather
// beat has passed the tag read port in stage 3.
module rcu_ray_table #(
    parameter RAYS = 18
) (
    input                 clk,
    input                 rst_n,
    input                 scan_en,

    // new ray
    input                 new_valid,
    input      [7:0]      new_tag,
    input      [21:0]     new_pos_x,
    input      [21:0]     new_pos_y,
    input      [21:0]     new_pos_z,
    input      [15:0]     new_dir_x,
    input      [15:0]     new_dir_y,
    input      [15:0]     new_dir_z,
    input                 new_wrap,
    input                 new_outer,
    output     [RAYS-1:0] alloc,

    // pick port, stage 1
    output reg [RAYS-1:0] ready,
    input      [RAYS-1:0] pick,
    input                 pick_take,
    output     [21:0]     pick_pos_x,
    output     [21:0]     pick_pos_y,
    output     [21:0]     pick_pos_z,
    output                pick_wrap,
    output                pick_outer,
    output                pick_gather,

    // tag bus port, stage 3
    input      [RAYS-1:0] gather_select,
    input      [RAYS-1:0] gather_release,
    output     [7:0]      gather_tag,
    output     [7:0]      gather_count,
    output     [15:0]     gather_prev_sample,
    output     [15:0]     gather_hit_sample,
    output     [19:0]     gather_prev_t,
    output     [19:0]     gather_t,

    // step unit ports, stages 13 to 15
    input      [RAYS-1:0] state_select,
    output     [7:0]      state_tag,
    output     [7:0]      state_count,
    output                state_prev_valid,
    output                state_prev_negative,
    output     [19:0]     state_t,
    input      [RAYS-1:0] dir_select,
    output     [15:0]     dir_x,
    output     [15:0]     dir_y,
    output     [15:0]     dir_z,
    input      [RAYS-1:0] pos_select,
    output     [21:0]     pos_x,
    output     [21:0]     pos_y,
    output     [21:0]     pos_z,

    // retire and write-back, stages 14 and 17
    input      [RAYS-1:0] retire,
    input      [RAYS-1:0] store,
    input                 store_hit,
    input      [21:0]     store_pos_x,
    input      [21:0]     store_pos_y,
    input      [21:0]     store_pos_z,
    input                 store_wrap,
    input                 store_outer,
    input      [19:0]     store_t,
    input      [7:0]      store_count,
    input                 store_ok,
    input      [15:0]     store_sample,
    input      [19:0]     store_sample_t
);

    reg  [RAYS-1:0] busy;
    reg  [RAYS-1:0] lowest_free;
    reg  [RAYS-1:0] free_below;
    wire [RAYS-1:0] load = alloc & {RAYS{new_valid}};
    wire [RAYS-1:0] busy_next = (busy | load) & ~retire & ~gather_release;
    integer         index;

    // lowest free entry of the next cycle, registered so that a new ray is
    // written from a register select
    always @* begin
        free_below[0] = 1'b0;
        for (index = 1; index < RAYS; index = index + 1)
            free_below[index] = free_below[index-1] | ~busy_next[index-1];
        lowest_free = ~busy_next & ~free_below;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= {RAYS{1'b0}};
            ready <= {RAYS{1'b0}};
        end else begin
            busy <= busy_next;
            ready <= (ready & ~(pick & {RAYS{pick_take}})) | load | store;
        end
    end

    reg [RAYS-1:0] alloc_entry;

    always @(posedge clk) begin
        alloc_entry <= lowest_free;
    end

    assign alloc = alloc_entry;

    // entries
    wire [8*RAYS-1:0]  all_tag;
    wire [22*RAYS-1:0] all_pos_x;
    wire [22*RAYS-1:0] all_pos_y;
    wire [22*RAYS-1:0] all_pos_z;
    wire [16*RAYS-1:0] all_dir_x;
    wire [16*RAYS-1:0] all_dir_y;
    wire [16*RAYS-1:0] all_dir_z;
    wire [RAYS-1:0]    all_wrap;
    wire [RAYS-1:0]    all_outer;
    wire [RAYS-1:0]    all_gather;
    wire [20*RAYS-1:0] all_t;
    wire [8*RAYS-1:0]  all_count;
    wire [RAYS-1:0]    all_prev_valid;
    wire [16*RAYS-1:0] all_prev_sample;
    wire [20*RAYS-1:0] all_prev_t;
    wire [16*RAYS-1:0] all_hit_sample;

    genvar i;
    generate
        for (i = 0; i < RAYS; i = i + 1) begin : entry
            rcu_ray_entry u_entry (
                .clk            (clk),
                .scan_en        (scan_en),
                .load           (load[i]),
                .new_tag        (new_tag),
                .new_pos_x      (new_pos_x),
                .new_pos_y      (new_pos_y),
                .new_pos_z      (new_pos_z),
                .new_dir_x      (new_dir_x),
                .new_dir_y      (new_dir_y),
                .new_dir_z      (new_dir_z),
                .new_wrap       (new_wrap),
                .new_outer      (new_outer),
                .store          (store[i]),
                .store_hit      (store_hit),
                .store_pos_x    (store_pos_x),
                .store_pos_y    (store_pos_y),
                .store_pos_z    (store_pos_z),
                .store_wrap     (store_wrap),
                .store_outer    (store_outer),
                .store_t        (store_t),
                .store_count    (store_count),
                .store_ok       (store_ok),
                .store_sample   (store_sample),
                .store_sample_t (store_sample_t),
                .tag            (all_tag[8*i +: 8]),
                .pos_x          (all_pos_x[22*i +: 22]),
                .pos_y          (all_pos_y[22*i +: 22]),
                .pos_z          (all_pos_z[22*i +: 22]),
                .dir_x          (all_dir_x[16*i +: 16]),
                .dir_y          (all_dir_y[16*i +: 16]),
                .dir_z          (all_dir_z[16*i +: 16]),
                .wrap           (all_wrap[i]),
                .outer          (all_outer[i]),
                .gather         (all_gather[i]),
                .t              (all_t[20*i +: 20]),
                .count          (all_count[8*i +: 8]),
                .prev_valid     (all_prev_valid[i]),
                .prev_sample    (all_prev_sample[16*i +: 16]),
                .prev_t         (all_prev_t[20*i +: 20]),
                .hit_sample     (all_hit_sample[16*i +: 16])
            );
        end
    endgenerate

    // pick port
    wire [69*RAYS-1:0] pick_data;
    wire [68:0]        pick_word;

    generate
        for (i = 0; i < RAYS; i = i + 1) begin : pick_pack
            assign pick_data[69*i +: 69] = {all_pos_x[22*i +: 22], all_pos_y[22*i +: 22], all_pos_z[22*i +: 22], all_wrap[i], all_outer[i], all_gather[i]};
        end
    endgenerate

    rcu_onehot_mux #(.WIDTH(69), .COUNT(RAYS)) u_pick_mux (
        .select (pick),
        .data   (pick_data),
        .result (pick_word)
    );

    assign {pick_pos_x, pick_pos_y, pick_pos_z, pick_wrap, pick_outer, pick_gather} = pick_word;

    // tag bus port
    wire [88*RAYS-1:0] gather_data;
    wire [87:0]        gather_word;

    generate
        for (i = 0; i < RAYS; i = i + 1) begin : gather_pack
            assign gather_data[88*i +: 88] = {all_tag[8*i +: 8], all_count[8*i +: 8], all_prev_sample[16*i +: 16], all_hit_sample[16*i +: 16], all_prev_t[20*i +: 20], all_t[20*i +: 20]};
        end
    endgenerate

    rcu_onehot_mux #(.WIDTH(88), .COUNT(RAYS)) u_gather_mux (
        .select (gather_select),
        .data   (gather_data),
        .result (gather_word)
    );

    assign {gather_tag, gather_count, gather_prev_sample, gather_hit_sample, gather_prev_t, gather_t} = gather_word;

    // step state port
    wire [38*RAYS-1:0] state_data;
    wire [37:0]        state_word;

    generate
        for (i = 0; i < RAYS; i = i + 1) begin : state_pack
            assign state_data[38*i +: 38] = {all_tag[8*i +: 8], all_count[8*i +: 8], all_prev_valid[i], all_prev_sample[16*i + 15], all_t[20*i +: 20]};
        end
    endgenerate

    rcu_onehot_mux #(.WIDTH(38), .COUNT(RAYS)) u_state_mux (
        .select (state_select),
        .data   (state_data),
        .result (state_word)
    );

    assign {state_tag, state_count, state_prev_valid, state_prev_negative, state_t} = state_word;

    // direction port
    wire [48*RAYS-1:0] dir_data;
    wire [47:0]        dir_word;

    generate
        for (i = 0; i < RAYS; i = i + 1) begin : dir_pack
            assign dir_data[48*i +: 48] = {all_dir_x[16*i +: 16], all_dir_y[16*i +: 16], all_dir_z[16*i +: 16]};
        end
    endgenerate

    rcu_onehot_mux #(.WIDTH(48), .COUNT(RAYS)) u_dir_mux (
        .select (dir_select),
        .data   (dir_data),
        .result (dir_word)
    );

    assign {dir_x, dir_y, dir_z} = dir_word;

    // position port
    wire [66*RAYS-1:0] pos_data;
    wire [65:0]        pos_word;

    generate
        for (i = 0; i < RAYS; i = i + 1) begin : pos_pack
            assign pos_data[66*i +: 66] = {all_pos_x[22*i +: 22], all_pos_y[22*i +: 22], all_pos_z[22*i +: 22]};
        end
    endgenerate

    rcu_onehot_mux #(.WIDTH(66), .COUNT(RAYS)) u_pos_mux (
        .select (pos_select),
        .data   (pos_data),
        .result (pos_word)
    );

    assign {pos_x, pos_y, pos_z} = pos_word;

endmodule

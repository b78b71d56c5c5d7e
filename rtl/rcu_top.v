// Dollarbird-RCU top: ray path, fill path and the five partitions
module rcu_top (
    input          clk,
    input          rst_n,
    input          clk_fill,
    input          rst_fill_n,

    input          ray_valid,
    output         ray_ready,
    input  [127:0] ray_data,

    output         result_valid,
    input          result_ready,
    output [127:0] result_data,

    input          fill_valid,
    output         fill_ready,
    input          fill_first,
    input  [127:0] fill_data,

    input          scan_en,
    input  [51:0]  scan_in,
    output [51:0]  scan_out
);

    localparam RAYS = 18;

    // resets
    wire core_rst_n;
    wire core_fill_rst_n;
    wire fill_rst_n;

    rcu_reset u_reset (
        .clk             (clk),
        .clk_fill        (clk_fill),
        .rst_n           (rst_n),
        .rst_fill_n      (rst_fill_n),
        .core_rst_n      (core_rst_n),
        .core_fill_rst_n (core_fill_rst_n),
        .fill_rst_n      (fill_rst_n)
    );

    reg partition_rst_n;

    always @(posedge clk) begin
        partition_rst_n <= core_rst_n;
    end

    // fill path
    wire         wr_req;
    wire         wr_grant;
    wire         fill_wr_ind;
    wire [1:0]   fill_wr_part;
    wire         fill_wr_bank;
    wire [8:0]   fill_wr_addr;
    wire [127:0] fill_wr_data;
    wire [7:0]   fence_tile;
    wire         clear_done;

    rcu_fill_path u_fill (
        .clk             (clk),
        .clk_fill        (clk_fill),
        .core_rst_n      (core_rst_n),
        .core_fill_rst_n (core_fill_rst_n),
        .fill_rst_n      (fill_rst_n),
        .scan_en         (scan_en),
        .fill_valid      (fill_valid),
        .fill_ready      (fill_ready),
        .fill_first      (fill_first),
        .fill_data       (fill_data),
        .wr_req          (wr_req),
        .wr_ind          (fill_wr_ind),
        .wr_part         (fill_wr_part),
        .wr_bank         (fill_wr_bank),
        .wr_addr         (fill_wr_addr),
        .wr_data         (fill_wr_data),
        .wr_grant        (wr_grant),
        .fence_tile      (fence_tile),
        .clear_done      (clear_done)
    );

    // ray input and configuration
    wire        result_pop;
    wire        miss_valid;
    wire        hit_valid;
    wire        new_valid;
    wire [7:0]  new_tag;
    wire [21:0] new_pos_x;
    wire [21:0] new_pos_y;
    wire [21:0] new_pos_z;
    wire [15:0] new_dir_x;
    wire [15:0] new_dir_y;
    wire [15:0] new_dir_z;
    wire        new_wrap;
    wire        new_outer;
    wire [15:0] origin_x;
    wire [15:0] origin_y;
    wire [15:0] origin_z;
    wire [15:0] trunc_scale;
    wire [12:0] invalid_step;
    wire [7:0]  step_limit;

    rcu_ray_input #(.RAYS(RAYS)) u_input (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .ray_valid    (ray_valid),
        .ray_ready    (ray_ready),
        .ray_data     (ray_data),
        .clear_done   (clear_done),
        .fence_tile   (fence_tile),
        .result_pop   (result_pop),
        .miss_push    (miss_valid),
        .hit_push     (hit_valid),
        .new_valid    (new_valid),
        .new_tag      (new_tag),
        .new_pos_x    (new_pos_x),
        .new_pos_y    (new_pos_y),
        .new_pos_z    (new_pos_z),
        .new_dir_x    (new_dir_x),
        .new_dir_y    (new_dir_y),
        .new_dir_z    (new_dir_z),
        .new_wrap     (new_wrap),
        .new_outer    (new_outer),
        .origin_x     (origin_x),
        .origin_y     (origin_y),
        .origin_z     (origin_z),
        .trunc_scale  (trunc_scale),
        .invalid_step (invalid_step),
        .step_limit   (step_limit)
    );

    // ray table
    wire [RAYS-1:0] alloc;
    wire [RAYS-1:0] ready;
    wire [RAYS-1:0] pick;
    wire            pick_take;
    wire [21:0]     pick_pos_x;
    wire [21:0]     pick_pos_y;
    wire [21:0]     pick_pos_z;
    wire            pick_wrap;
    wire            pick_outer;
    wire            pick_gather;
    wire [RAYS-1:0] gather_select;
    wire [RAYS-1:0] gather_release;
    wire [7:0]      gather_tag;
    wire [7:0]      gather_count;
    wire [15:0]     gather_prev_sample;
    wire [15:0]     gather_hit_sample;
    wire [19:0]     gather_prev_t;
    wire [19:0]     gather_t;
    wire [RAYS-1:0] state_select;
    wire            state_outside;
    wire [12:0]     state_outside_step;
    wire            outside_valid;
    wire [RAYS-1:0] outside_ray;
    wire            outside_flag;
    wire [12:0]     outside_x;
    wire [12:0]     outside_y;
    wire [12:0]     outside_z;
    wire [7:0]      state_tag;
    wire [7:0]      state_count;
    wire            state_prev_valid;
    wire            state_prev_negative;
    wire [19:0]     state_t;
    wire [RAYS-1:0] dir_select;
    wire [15:0]     dir_x;
    wire [15:0]     dir_y;
    wire [15:0]     dir_z;
    wire [RAYS-1:0] pos_select;
    wire [21:0]     pos_x;
    wire [21:0]     pos_y;
    wire [21:0]     pos_z;
    wire [RAYS-1:0] retire;
    wire [RAYS-1:0] store;
    wire            store_hit;
    wire [21:0]     store_pos_x;
    wire [21:0]     store_pos_y;
    wire [21:0]     store_pos_z;
    wire            store_wrap;
    wire            store_outer;
    wire [19:0]     store_t;
    wire [7:0]      store_count;
    wire            store_ok;
    wire [15:0]     store_sample;
    wire [19:0]     store_sample_t;

    rcu_ray_table #(.RAYS(RAYS)) u_table (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .new_valid           (new_valid),
        .new_tag             (new_tag),
        .new_pos_x           (new_pos_x),
        .new_pos_y           (new_pos_y),
        .new_pos_z           (new_pos_z),
        .new_dir_x           (new_dir_x),
        .new_dir_y           (new_dir_y),
        .new_dir_z           (new_dir_z),
        .new_wrap            (new_wrap),
        .new_outer           (new_outer),
        .alloc               (alloc),
        .ready               (ready),
        .pick                (pick),
        .pick_take           (pick_take),
        .pick_pos_x          (pick_pos_x),
        .pick_pos_y          (pick_pos_y),
        .pick_pos_z          (pick_pos_z),
        .pick_wrap           (pick_wrap),
        .pick_outer          (pick_outer),
        .pick_gather         (pick_gather),
        .gather_select       (gather_select),
        .gather_release      (gather_release),
        .gather_tag          (gather_tag),
        .gather_count        (gather_count),
        .gather_prev_sample  (gather_prev_sample),
        .gather_hit_sample   (gather_hit_sample),
        .gather_prev_t       (gather_prev_t),
        .gather_t            (gather_t),
        .state_select        (state_select),
        .state_tag           (state_tag),
        .state_count         (state_count),
        .state_prev_valid    (state_prev_valid),
        .state_prev_negative (state_prev_negative),
        .state_t             (state_t),
        .dir_select          (dir_select),
        .dir_x               (dir_x),
        .dir_y               (dir_y),
        .dir_z               (dir_z),
        .pos_select          (pos_select),
        .pos_x               (pos_x),
        .pos_y               (pos_y),
        .pos_z               (pos_z),
        .retire              (retire),
        .store               (store),
        .store_hit           (store_hit),
        .store_pos_x         (store_pos_x),
        .store_pos_y         (store_pos_y),
        .store_pos_z         (store_pos_z),
        .store_wrap          (store_wrap),
        .store_outer         (store_outer),
        .store_t             (store_t),
        .store_count         (store_count),
        .store_ok            (store_ok),
        .store_sample        (store_sample),
        .store_sample_t      (store_sample_t)
    );

    // stage 1, arbiter
    wire            issue_valid;
    wire            issue_write;
    wire [RAYS-1:0] issue_ray;
    wire [2:0]      issue_op;
    wire            issue_first;
    wire            issue_second;
    wire [21:0]     issue_pos_x;
    wire [21:0]     issue_pos_y;
    wire [21:0]     issue_pos_z;
    wire            issue_wr_ind;
    wire [1:0]      issue_wr_part;
    wire            issue_wr_bank;
    wire [8:0]      issue_wr_addr;
    wire [127:0]    issue_wr_data;

    rcu_arbiter #(.RAYS(RAYS)) u_arbiter (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .ready         (ready),
        .alloc         (alloc),
        .alloc_valid   (new_valid),
        .pick          (pick),
        .pick_take     (pick_take),
        .pick_pos_x    (pick_pos_x),
        .pick_pos_y    (pick_pos_y),
        .pick_pos_z    (pick_pos_z),
        .pick_wrap     (pick_wrap),
        .pick_outer    (pick_outer),
        .pick_gather   (pick_gather),
        .wr_req        (wr_req),
        .wr_grant      (wr_grant),
        .wr_ind        (fill_wr_ind),
        .wr_part       (fill_wr_part),
        .wr_bank       (fill_wr_bank),
        .wr_addr       (fill_wr_addr),
        .wr_data       (fill_wr_data),
        .issue_valid   (issue_valid),
        .issue_write   (issue_write),
        .issue_ray     (issue_ray),
        .issue_op      (issue_op),
        .issue_first   (issue_first),
        .issue_second  (issue_second),
        .issue_pos_x   (issue_pos_x),
        .issue_pos_y   (issue_pos_y),
        .issue_pos_z   (issue_pos_z),
        .issue_wr_ind  (issue_wr_ind),
        .issue_wr_part (issue_wr_part),
        .issue_wr_bank (issue_wr_bank),
        .issue_wr_addr (issue_wr_addr),
        .issue_wr_data (issue_wr_data)
    );

    // stage 2, address
    wire            address_valid;
    wire            address_write;
    wire [RAYS-1:0] address_ray;
    wire [2:0]      address_op;
    wire            address_first;
    wire            address_second;
    wire [8:0]      address_x_low;
    wire [8:0]      address_y_low;
    wire [8:0]      address_z_low;
    wire [8:0]      address_x_high;
    wire [8:0]      address_y_high;
    wire [8:0]      address_z_high;
    wire [8:0]      address_x_borrow;
    wire [8:0]      address_y_borrow;
    wire [8:0]      address_z_borrow;
    wire [7:0]      address_fx;
    wire [7:0]      address_fy;
    wire [7:0]      address_fz;
    wire            address_wr_ind;
    wire [1:0]      address_wr_part;
    wire            address_wr_bank;
    wire [8:0]      address_wr_addr;
    wire [127:0]    address_wr_data;

    rcu_address #(.RAYS(RAYS)) u_address (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .origin_x         (origin_x),
        .origin_y         (origin_y),
        .origin_z         (origin_z),
        .issue_valid      (issue_valid),
        .issue_write      (issue_write),
        .issue_ray        (issue_ray),
        .issue_op         (issue_op),
        .issue_first      (issue_first),
        .issue_second     (issue_second),
        .issue_pos_x      (issue_pos_x),
        .issue_pos_y      (issue_pos_y),
        .issue_pos_z      (issue_pos_z),
        .issue_wr_ind     (issue_wr_ind),
        .issue_wr_part    (issue_wr_part),
        .issue_wr_bank    (issue_wr_bank),
        .issue_wr_addr    (issue_wr_addr),
        .issue_wr_data    (issue_wr_data),
        .address_valid    (address_valid),
        .address_write    (address_write),
        .address_ray      (address_ray),
        .address_op       (address_op),
        .address_first    (address_first),
        .address_second   (address_second),
        .address_x_low    (address_x_low),
        .address_x_high   (address_x_high),
        .address_x_borrow (address_x_borrow),
        .address_y_low    (address_y_low),
        .address_y_high   (address_y_high),
        .address_y_borrow (address_y_borrow),
        .address_z_low    (address_z_low),
        .address_z_high   (address_z_high),
        .address_z_borrow (address_z_borrow),
        .address_fx       (address_fx),
        .address_fy       (address_fy),
        .address_fz       (address_fz),
        .address_wr_ind   (address_wr_ind),
        .address_wr_part  (address_wr_part),
        .address_wr_bank  (address_wr_bank),
        .address_wr_addr  (address_wr_addr),
        .address_wr_data  (address_wr_data)
    );

    // stage 3, requests and tag bus
    wire [3:0]   req_valid;
    wire [11:0]  req_op;
    wire [3:0]   req_first;
    wire [3:0]   req_second;
    wire [27:0]  req_xl;
    wire [3:0]   req_xl_in;
    wire [27:0]  req_xh;
    wire [3:0]   req_xh_in;
    wire [27:0]  req_y;
    wire [3:0]   req_y_in;
    wire [23:0]  req_z;
    wire [3:0]   req_z_in;
    wire [31:0]  req_fx;
    wire [31:0]  req_fy;
    wire [31:0]  req_fz;
    wire [3:0]   req_yup;
    wire [3:0]   req_zup;
    wire [3:0]   wr_valid;
    wire [3:0]   wr_ind;
    wire [3:0]   wr_bank;
    wire [35:0]  wr_addr;
    wire [127:0] wr_data;
    wire         tag_valid;
    wire [2:0]   tag_op;
    wire         tag_first;
    wire [4:0]   tag_ray;
    wire [7:0]   tag_fy;
    wire [7:0]   tag_fz;
    wire         tag_y0odd;
    wire         tag_z0odd;
    wire [7:0]   tag_rtag;
    wire [7:0]   tag_count;
    wire [15:0]  tag_prev_s;
    wire [15:0]  tag_cur_s;
    wire [19:0]  tag_prev_t;
    wire [19:0]  tag_cur_t;

    rcu_request #(.RAYS(RAYS)) u_request (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .address_valid      (address_valid),
        .address_write      (address_write),
        .address_ray        (address_ray),
        .address_op         (address_op),
        .address_first      (address_first),
        .address_second     (address_second),
        .address_x_low      (address_x_low),
        .address_x_high     (address_x_high),
        .address_x_borrow   (address_x_borrow),
        .address_y_low      (address_y_low),
        .address_y_high     (address_y_high),
        .address_y_borrow   (address_y_borrow),
        .address_z_low      (address_z_low),
        .address_z_high     (address_z_high),
        .address_z_borrow   (address_z_borrow),
        .address_fx         (address_fx),
        .address_fy         (address_fy),
        .address_fz         (address_fz),
        .address_wr_ind     (address_wr_ind),
        .address_wr_part    (address_wr_part),
        .address_wr_bank    (address_wr_bank),
        .address_wr_addr    (address_wr_addr),
        .address_wr_data    (address_wr_data),
        .gather_select      (gather_select),
        .gather_release     (gather_release),
        .gather_tag         (gather_tag),
        .gather_count       (gather_count),
        .gather_prev_sample (gather_prev_sample),
        .gather_hit_sample  (gather_hit_sample),
        .gather_prev_t      (gather_prev_t),
        .gather_t           (gather_t),
        .req_valid          (req_valid),
        .req_op             (req_op),
        .req_first          (req_first),
        .req_second         (req_second),
        .req_xl             (req_xl),
        .req_xl_in          (req_xl_in),
        .req_xh             (req_xh),
        .req_xh_in          (req_xh_in),
        .req_y              (req_y),
        .req_y_in           (req_y_in),
        .req_z              (req_z),
        .req_z_in           (req_z_in),
        .req_fx             (req_fx),
        .req_fy             (req_fy),
        .req_fz             (req_fz),
        .req_yup            (req_yup),
        .req_zup            (req_zup),
        .wr_valid           (wr_valid),
        .wr_ind             (wr_ind),
        .wr_bank            (wr_bank),
        .wr_addr            (wr_addr),
        .wr_data            (wr_data),
        .tag_valid          (tag_valid),
        .tag_op             (tag_op),
        .tag_first          (tag_first),
        .tag_ray            (tag_ray),
        .tag_fy             (tag_fy),
        .tag_fz             (tag_fz),
        .tag_y0odd          (tag_y0odd),
        .tag_z0odd          (tag_z0odd),
        .tag_rtag           (tag_rtag),
        .tag_count          (tag_count),
        .tag_prev_s         (tag_prev_s),
        .tag_cur_s          (tag_cur_s),
        .tag_prev_t         (tag_prev_t),
        .tag_cur_t          (tag_cur_t),
        .outside_valid      (outside_valid),
        .outside_ray        (outside_ray),
        .outside_flag       (outside_flag),
        .outside_x          (outside_x),
        .outside_y          (outside_y),
        .outside_z          (outside_z)
    );

    // bank partitions
    wire [3:0]  rsp_valid;
    wire [3:0]  rsp_ok;
    wire [63:0] rsp_sx;
    wire [3:0]  grd_valid;
    wire [3:0]  grd_ok;
    wire [71:0] grd_x;
    wire [71:0] grd_y;
    wire [71:0] grd_z;

    rcu_bank u_bank0 (
        .clk        (clk),
        .rst_n      (partition_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[3:0]),
        .scan_out   (scan_out[3:0]),
        .req_valid  (req_valid[0]),
        .req_op     (req_op[2:0]),
        .req_first  (req_first[0]),
        .req_second (req_second[0]),
        .req_xl     (req_xl[6:0]),
        .req_xl_in  (req_xl_in[0]),
        .req_xh     (req_xh[6:0]),
        .req_xh_in  (req_xh_in[0]),
        .req_y      (req_y[6:0]),
        .req_y_in   (req_y_in[0]),
        .req_z      (req_z[5:0]),
        .req_z_in   (req_z_in[0]),
        .req_fx     (req_fx[7:0]),
        .req_fy     (req_fy[7:0]),
        .req_fz     (req_fz[7:0]),
        .req_yup    (req_yup[0]),
        .req_zup    (req_zup[0]),
        .wr_valid   (wr_valid[0]),
        .wr_ind     (wr_ind[0]),
        .wr_bank    (wr_bank[0]),
        .wr_addr    (wr_addr[8:0]),
        .wr_data    (wr_data),
        .rsp_valid  (rsp_valid[0]),
        .rsp_ok     (rsp_ok[0]),
        .rsp_sx     (rsp_sx[15:0]),
        .grd_valid  (grd_valid[0]),
        .grd_ok     (grd_ok[0]),
        .grd_x      (grd_x[17:0]),
        .grd_y      (grd_y[17:0]),
        .grd_z      (grd_z[17:0])
    );

    rcu_bank u_bank1 (
        .clk        (clk),
        .rst_n      (partition_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4]),
        .req_valid  (req_valid[1]),
        .req_op     (req_op[5:3]),
        .req_first  (req_first[1]),
        .req_second (req_second[1]),
        .req_xl     (req_xl[13:7]),
        .req_xl_in  (req_xl_in[1]),
        .req_xh     (req_xh[13:7]),
        .req_xh_in  (req_xh_in[1]),
        .req_y      (req_y[13:7]),
        .req_y_in   (req_y_in[1]),
        .req_z      (req_z[11:6]),
        .req_z_in   (req_z_in[1]),
        .req_fx     (req_fx[15:8]),
        .req_fy     (req_fy[15:8]),
        .req_fz     (req_fz[15:8]),
        .req_yup    (req_yup[1]),
        .req_zup    (req_zup[1]),
        .wr_valid   (wr_valid[1]),
        .wr_ind     (wr_ind[1]),
        .wr_bank    (wr_bank[1]),
        .wr_addr    (wr_addr[17:9]),
        .wr_data    (wr_data),
        .rsp_valid  (rsp_valid[1]),
        .rsp_ok     (rsp_ok[1]),
        .rsp_sx     (rsp_sx[31:16]),
        .grd_valid  (grd_valid[1]),
        .grd_ok     (grd_ok[1]),
        .grd_x      (grd_x[35:18]),
        .grd_y      (grd_y[35:18]),
        .grd_z      (grd_z[35:18])
    );

    rcu_bank u_bank2 (
        .clk        (clk),
        .rst_n      (partition_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8]),
        .req_valid  (req_valid[2]),
        .req_op     (req_op[8:6]),
        .req_first  (req_first[2]),
        .req_second (req_second[2]),
        .req_xl     (req_xl[20:14]),
        .req_xl_in  (req_xl_in[2]),
        .req_xh     (req_xh[20:14]),
        .req_xh_in  (req_xh_in[2]),
        .req_y      (req_y[20:14]),
        .req_y_in   (req_y_in[2]),
        .req_z      (req_z[17:12]),
        .req_z_in   (req_z_in[2]),
        .req_fx     (req_fx[23:16]),
        .req_fy     (req_fy[23:16]),
        .req_fz     (req_fz[23:16]),
        .req_yup    (req_yup[2]),
        .req_zup    (req_zup[2]),
        .wr_valid   (wr_valid[2]),
        .wr_ind     (wr_ind[2]),
        .wr_bank    (wr_bank[2]),
        .wr_addr    (wr_addr[26:18]),
        .wr_data    (wr_data),
        .rsp_valid  (rsp_valid[2]),
        .rsp_ok     (rsp_ok[2]),
        .rsp_sx     (rsp_sx[47:32]),
        .grd_valid  (grd_valid[2]),
        .grd_ok     (grd_ok[2]),
        .grd_x      (grd_x[53:36]),
        .grd_y      (grd_y[53:36]),
        .grd_z      (grd_z[53:36])
    );

    rcu_bank u_bank3 (
        .clk        (clk),
        .rst_n      (partition_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12]),
        .req_valid  (req_valid[3]),
        .req_op     (req_op[11:9]),
        .req_first  (req_first[3]),
        .req_second (req_second[3]),
        .req_xl     (req_xl[27:21]),
        .req_xl_in  (req_xl_in[3]),
        .req_xh     (req_xh[27:21]),
        .req_xh_in  (req_xh_in[3]),
        .req_y      (req_y[27:21]),
        .req_y_in   (req_y_in[3]),
        .req_z      (req_z[23:18]),
        .req_z_in   (req_z_in[3]),
        .req_fx     (req_fx[31:24]),
        .req_fy     (req_fy[31:24]),
        .req_fz     (req_fz[31:24]),
        .req_yup    (req_yup[3]),
        .req_zup    (req_zup[3]),
        .wr_valid   (wr_valid[3]),
        .wr_ind     (wr_ind[3]),
        .wr_bank    (wr_bank[3]),
        .wr_addr    (wr_addr[35:27]),
        .wr_data    (wr_data),
        .rsp_valid  (rsp_valid[3]),
        .rsp_ok     (rsp_ok[3]),
        .rsp_sx     (rsp_sx[63:48]),
        .grd_valid  (grd_valid[3]),
        .grd_ok     (grd_ok[3]),
        .grd_x      (grd_x[71:54]),
        .grd_y      (grd_y[71:54]),
        .grd_z      (grd_z[71:54])
    );

    // sampling partition
    wire        smp_valid;
    wire [4:0]  smp_ray;
    wire        smp_ok;
    wire [15:0] smp_value;
    wire [7:0]  hit_tag;
    wire [7:0]  hit_count;
    wire [19:0] hit_t;
    wire        hit_nvalid;
    wire [15:0] hit_nx;
    wire [15:0] hit_ny;
    wire [15:0] hit_nz;

    rcu_sample u_sample (
        .clk             (clk),
        .rst_n           (partition_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in[27:16]),
        .scan_out        (scan_out[27:16]),
        .bank0_rsp_valid (rsp_valid[0]),
        .bank0_rsp_ok    (rsp_ok[0]),
        .bank0_rsp_sx    (rsp_sx[15:0]),
        .bank1_rsp_valid (rsp_valid[1]),
        .bank1_rsp_ok    (rsp_ok[1]),
        .bank1_rsp_sx    (rsp_sx[31:16]),
        .bank2_rsp_valid (rsp_valid[2]),
        .bank2_rsp_ok    (rsp_ok[2]),
        .bank2_rsp_sx    (rsp_sx[47:32]),
        .bank3_rsp_valid (rsp_valid[3]),
        .bank3_rsp_ok    (rsp_ok[3]),
        .bank3_rsp_sx    (rsp_sx[63:48]),
        .bank0_grd_valid (grd_valid[0]),
        .bank0_grd_ok    (grd_ok[0]),
        .bank0_grd_x     (grd_x[17:0]),
        .bank0_grd_y     (grd_y[17:0]),
        .bank0_grd_z     (grd_z[17:0]),
        .bank1_grd_valid (grd_valid[1]),
        .bank1_grd_ok    (grd_ok[1]),
        .bank1_grd_x     (grd_x[35:18]),
        .bank1_grd_y     (grd_y[35:18]),
        .bank1_grd_z     (grd_z[35:18]),
        .bank2_grd_valid (grd_valid[2]),
        .bank2_grd_ok    (grd_ok[2]),
        .bank2_grd_x     (grd_x[53:36]),
        .bank2_grd_y     (grd_y[53:36]),
        .bank2_grd_z     (grd_z[53:36]),
        .bank3_grd_valid (grd_valid[3]),
        .bank3_grd_ok    (grd_ok[3]),
        .bank3_grd_x     (grd_x[71:54]),
        .bank3_grd_y     (grd_y[71:54]),
        .bank3_grd_z     (grd_z[71:54]),
        .tag_valid       (tag_valid),
        .tag_op          (tag_op),
        .tag_first       (tag_first),
        .tag_ray         (tag_ray),
        .tag_fy          (tag_fy),
        .tag_fz          (tag_fz),
        .tag_y0odd       (tag_y0odd),
        .tag_z0odd       (tag_z0odd),
        .tag_rtag        (tag_rtag),
        .tag_count       (tag_count),
        .tag_prev_s      (tag_prev_s),
        .tag_cur_s       (tag_cur_s),
        .tag_prev_t      (tag_prev_t),
        .tag_cur_t       (tag_cur_t),
        .smp_valid       (smp_valid),
        .smp_ray         (smp_ray),
        .smp_ok          (smp_ok),
        .smp_value       (smp_value),
        .hit_valid       (hit_valid),
        .hit_tag         (hit_tag),
        .hit_count       (hit_count),
        .hit_t           (hit_t),
        .hit_nvalid      (hit_nvalid),
        .hit_nx          (hit_nx),
        .hit_ny          (hit_ny),
        .hit_nz          (hit_nz)
    );

    // the top's own chains are stitched after placement
    assign scan_out[51:28] = 24'd0;

    // stages 12 to 17
    wire [7:0]  miss_tag;
    wire [7:0]  miss_count;
    wire [19:0] miss_t;

    // step of an invalid sample outside the window (stage 4)
    rcu_outside #(.RAYS(RAYS)) u_outside (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .invalid_step       (invalid_step),
        .outside_valid      (outside_valid),
        .outside_ray        (outside_ray),
        .outside_flag       (outside_flag),
        .outside_x          (outside_x),
        .outside_y          (outside_y),
        .outside_z          (outside_z),
        .state_select       (state_select),
        .state_outside      (state_outside),
        .state_outside_step (state_outside_step)
    );

    rcu_step #(.RAYS(RAYS)) u_step (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .origin_x_low        (origin_x[5:0]),
        .trunc_scale         (trunc_scale),
        .invalid_step        (invalid_step),
        .step_limit          (step_limit),
        .smp_valid           (smp_valid),
        .smp_ray             (smp_ray),
        .smp_ok              (smp_ok),
        .smp_value           (smp_value),
        .state_select        (state_select),
        .state_tag           (state_tag),
        .state_count         (state_count),
        .state_prev_valid    (state_prev_valid),
        .state_prev_negative (state_prev_negative),
        .state_t             (state_t),
        .state_outside       (state_outside),
        .state_outside_step  (state_outside_step),
        .dir_select          (dir_select),
        .dir_x               (dir_x),
        .dir_y               (dir_y),
        .dir_z               (dir_z),
        .pos_select          (pos_select),
        .pos_x               (pos_x),
        .pos_y               (pos_y),
        .pos_z               (pos_z),
        .miss_valid          (miss_valid),
        .miss_tag            (miss_tag),
        .miss_count          (miss_count),
        .miss_t              (miss_t),
        .retire              (retire),
        .store               (store),
        .store_hit           (store_hit),
        .store_pos_x         (store_pos_x),
        .store_pos_y         (store_pos_y),
        .store_pos_z         (store_pos_z),
        .store_wrap          (store_wrap),
        .store_outer         (store_outer),
        .store_t             (store_t),
        .store_count         (store_count),
        .store_ok            (store_ok),
        .store_sample        (store_sample),
        .store_sample_t      (store_sample_t)
    );

    // result queue
    rcu_result_queue #(.RAYS(RAYS)) u_queue (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .miss_valid   (miss_valid),
        .miss_tag     (miss_tag),
        .miss_count   (miss_count),
        .miss_t       (miss_t),
        .hit_valid    (hit_valid),
        .hit_tag      (hit_tag),
        .hit_count    (hit_count),
        .hit_t        (hit_t),
        .hit_nvalid   (hit_nvalid),
        .hit_nx       (hit_nx),
        .hit_ny       (hit_ny),
        .hit_nz       (hit_nz),
        .result_valid (result_valid),
        .result_ready (result_ready),
        .result_data  (result_data),
        .result_pop   (result_pop)
    );

    // sample return check
    // The responding beat of every sample pick is delayed from the issue
    // register to the cycle in which its sample must come back. Synthesis
    // drops the assertions and this delay line with them.
    reg [9:0]  expect_valid;
    reg [49:0] expect_ray;
    reg [4:0]  issue_number;
    integer    entry;

    always @* begin
        issue_number = 5'd0;
        for (entry = 0; entry < RAYS; entry = entry + 1)
            issue_number = issue_number | (entry[4:0] & {5{issue_ray[entry]}});
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            expect_valid <= 10'd0;
        end else begin
            expect_valid <= {expect_valid[8:0], issue_valid & ~issue_write & (issue_op == 3'd0) & ~issue_first};
            expect_ray <= {expect_ray[44:0], issue_number};
        end
    end

    // a sample returns 11 cycles after its pick, 12 after a two-beat pick
    // The raw rst_n keeps the check off until reset has acted, since from a
    // random start the synchronized resets may read released at first.
    always @(posedge clk) begin
        if (rst_n & core_rst_n & partition_rst_n) begin
            assert (smp_valid == expect_valid[9]) else $error("sample return out of step with its pick");
            assert (!smp_valid || smp_ray == expect_ray[49:45]) else $error("sample returned for ray %0d, expected ray %0d", smp_ray, expect_ray[49:45]);
        end
    end

endmodule

// Brick loader on the core clock. It takes the FIFO head into a beat register,
// turns brick data beats and indirection packets into writes held in one offer
// register until granted, and moves a fence's tile into the fence register
// once every earlier write has gone. After core reset it first writes zero to
// the 256 indirection words, and after either reset it drops beats until one
// with fill_first.
module rcu_loader (
  input          clk,
  input          core_rst_n,
  input          core_fill_rst_n,
  input          fifo_valid,
  input          fifo_first,
  input  [127:0] fifo_data,
  output         fifo_pop,
  output         wr_req,
  output         wr_ind,
  output [1:0]   wr_part,
  output         wr_bank,
  output [8:0]   wr_addr,
  output [127:0] wr_data,
  input          wr_grant,
  output [7:0]   fence_tile,
  output         clear_done
);

  localparam [1:0] KIND_BRICK = 2'd0;
  localparam [1:0] KIND_INDIRECTION = 2'd1;
  localparam [1:0] KIND_FENCE = 2'd2;

  reg         wr_req_q;
  reg         wr_ind_q;
  reg [1:0]   wr_part_q;
  reg         wr_bank_q;
  reg [8:0]   wr_addr_q;
  reg [127:0] wr_data_q;
  reg [7:0]   fence_tile_q;
  reg         clear_busy_q;
  reg [7:0]   clear_addr_q;
  reg         clear_done_q;
  reg         brick_open_q;
  reg [5:0]   slot_q;
  reg [5:0]   beat_count_q;
  reg         beat_valid_q;
  reg         beat_first_q;
  reg [127:0] beat_data_q;

  // beat decode
  wire [1:0] kind = beat_data_q[127:126];
  wire head_voxel = beat_valid_q && !beat_first_q && brick_open_q;
  wire head_indirection = beat_valid_q && beat_first_q && kind == KIND_INDIRECTION;
  wire head_fence = beat_valid_q && beat_first_q && kind == KIND_FENCE;

  // Voxel, indirection and fence beats wait for the offer register to be free.
  // Other beats (brick headers, kind 3, strays) leave at once.
  wire offer_free = !wr_req_q || wr_grant;
  wire head_waits = head_voxel || head_indirection || head_fence;
  wire pop = beat_valid_q && clear_done_q && (offer_free || !head_waits);
  wire load_fill = pop && (head_voxel || head_indirection);
  wire load_clear = clear_busy_q && offer_free;

  // The beat register keeps the FIFO read mux out of the decode and grant
  // paths. It refills in the cycle its beat is used, so a beat still leaves
  // every cycle.
  wire fifo_take = fifo_valid && (!beat_valid_q || pop);

  always @(posedge clk) begin
    if (!core_rst_n || !core_fill_rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= fifo_take || (beat_valid_q && !pop);
    end
  end

  always @(posedge clk) begin
    if (fifo_take) begin
      beat_first_q <= fifo_first;
      beat_data_q <= fifo_data;
    end
  end

  // offer register
  always @(posedge clk) begin
    if (!core_rst_n) begin
      wr_req_q <= 1'b0;
    end else begin
      wr_req_q <= load_clear || load_fill || (wr_req_q && !wr_grant);
    end
  end

  always @(posedge clk) begin
    if (load_clear) begin
      wr_ind_q <= 1'b1;
      wr_addr_q <= {1'b0, clear_addr_q};
      wr_data_q <= 128'd0;
    end else if (load_fill) begin
      wr_ind_q <= head_indirection;
      wr_part_q <= beat_count_q[5:4];
      wr_bank_q <= beat_count_q[3];
      wr_addr_q <= head_voxel ? {slot_q, beat_count_q[2:0]} : {1'b0, beat_data_q[71:64]};
      wr_data_q <= beat_data_q;
    end
  end

  // indirection clear after core reset
  always @(posedge clk) begin
    if (!core_rst_n) begin
      clear_busy_q <= 1'b1;
      clear_addr_q <= 8'd0;
      clear_done_q <= 1'b0;
    end else begin
      if (load_clear) begin
        clear_addr_q <= clear_addr_q + 8'd1;
        clear_busy_q <= clear_addr_q != 8'd255;
      end
      if (!clear_busy_q && wr_req_q && wr_grant) begin
        clear_done_q <= 1'b1;
      end
    end
  end

  // packet state
  always @(posedge clk) begin
    if (!core_rst_n || !core_fill_rst_n) begin
      brick_open_q <= 1'b0;
    end else if (pop && beat_first_q) begin
      brick_open_q <= kind == KIND_BRICK;
    end else if (load_fill) begin
      brick_open_q <= beat_count_q != 6'd63;
    end
  end

  always @(posedge clk) begin
    if (pop && beat_first_q) begin
      slot_q <= beat_data_q[5:0];
      beat_count_q <= 6'd0;
    end else if (load_fill) begin
      beat_count_q <= beat_count_q + 6'd1;
    end
  end

  // fence register
  always @(posedge clk) begin
    if (!core_rst_n) begin
      fence_tile_q <= 8'd0;
    end else if (pop && head_fence) begin
      fence_tile_q <= beat_data_q[7:0];
    end
  end

  assign fifo_pop = fifo_take;
  assign wr_req = wr_req_q;
  assign wr_ind = wr_ind_q;
  assign wr_part = wr_part_q;
  assign wr_bank = wr_bank_q;
  assign wr_addr = wr_addr_q;
  assign wr_data = wr_data_q;
  assign fence_tile = fence_tile_q;
  assign clear_done = clear_done_q;

endmodule

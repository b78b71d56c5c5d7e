// Fill FIFO, brick loader and the fill_ready register
module rcu_fill_path (
  input          clk,
  input          clk_fill,
  input          core_rst_n,
  input          core_fill_rst_n,
  input          fill_rst_n,
  input          scan_en,
  input          fill_valid,
  output         fill_ready,
  input          fill_first,
  input  [127:0] fill_data,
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

  reg          fill_ready_q;
  wire         clear_seen;
  wire         full_next;
  wire         fifo_empty;
  wire         fifo_pop;
  wire [128:0] head_data;

  // The synchronized reset masks fill_ready and the push, so from the edge that
  // asserts the reset no beat is taken: the register's own reset would only act
  // an edge later.
  assign fill_ready = fill_ready_q && fill_rst_n;
  wire push = fill_valid && fill_ready;
  wire read_rst_n = core_rst_n && core_fill_rst_n;

  // fill_ready leaves a register, behind only the reset mask, to meet the
  // output budget of the fill port
  rcu_sync u_sync_clear (
    .clk      (clk_fill),
    .data_in  (clear_done),
    .data_out (clear_seen)
  );

  always @(posedge clk_fill) begin
    if (!fill_rst_n) begin
      fill_ready_q <= 1'b0;
    end else begin
      fill_ready_q <= clear_seen && !full_next;
    end
  end

  rcu_fill_fifo u_fifo (
    .clk_fill  (clk_fill),
    .wr_rst_n  (fill_rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({fill_first, fill_data}),
    .full_next (full_next),
    .clk       (clk),
    .rd_rst_n  (read_rst_n),
    .pop       (fifo_pop),
    .empty     (fifo_empty),
    .head_data (head_data)
  );

  rcu_loader u_loader (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_fill_rst_n (core_fill_rst_n),
    .fifo_valid      (!fifo_empty),
    .fifo_first      (head_data[128]),
    .fifo_data       (head_data[127:0]),
    .fifo_pop        (fifo_pop),
    .wr_req          (wr_req),
    .wr_ind          (wr_ind),
    .wr_part         (wr_part),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_grant        (wr_grant),
    .fence_tile      (fence_tile),
    .clear_done      (clear_done)
  );

endmodule

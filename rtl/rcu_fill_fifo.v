// Asynchronous fill FIFO of 8 entries of {first, data}. The write side runs on
// clk_fill and the read side on clk, each with a 4-bit binary pointer and its
// registered Gray copy. Only the Gray copies cross, through rcu_sync chains.
// Every entry has its own clock gate, so the storage needs no enable muxes.
module rcu_fill_fifo (
  input          clk_fill,
  input          wr_rst_n,
  input          scan_en,
  input          push,
  input  [128:0] push_data,
  output         full_next,
  input          clk,
  input          rd_rst_n,
  input          pop,
  output         empty,
  output [128:0] head_data
);

  reg  [3:0]   wr_bin_q;
  reg  [3:0]   wr_gray_q;
  reg  [3:0]   rd_bin_q;
  reg  [3:0]   rd_gray_q;
  wire [3:0]   wr_gray_sync;
  wire [3:0]   rd_gray_sync;
  wire [128:0] entry_data [0:7];

  // write pointer
  wire [3:0] wr_bin_next = wr_bin_q + {3'b000, push};
  wire [3:0] wr_gray_next = wr_bin_next ^ {1'b0, wr_bin_next[3:1]};

  always @(posedge clk_fill) begin
    if (!wr_rst_n) begin
      wr_bin_q <= 4'd0;
      wr_gray_q <= 4'd0;
    end else begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_gray_next;
    end
  end

  // full after this edge, against a read pointer that can only be older
  assign full_next = wr_gray_next == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};

  // storage
  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
      wire        write_clk;
      reg [128:0] data_q;

      rcu_clock_gate u_gate (
        .clk       (clk_fill),
        .enable    (push && wr_bin_q[2:0] == entry),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
      );

      always @(posedge write_clk) begin
        data_q <= push_data;
      end

      assign entry_data[entry] = data_q;
    end
  endgenerate

  // read pointer
  wire [3:0] rd_bin_next = rd_bin_q + {3'b000, pop};
  wire [3:0] rd_gray_next = rd_bin_next ^ {1'b0, rd_bin_next[3:1]};

  always @(posedge clk) begin
    if (!rd_rst_n) begin
      rd_bin_q <= 4'd0;
      rd_gray_q <= 4'd0;
    end else begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_gray_next;
    end
  end

  // The read side shows empty while in reset, because the synchronized write
  // pointer can still hold a value from before the reset.
  assign empty = !rd_rst_n || rd_gray_q == wr_gray_sync;
  assign head_data = entry_data[rd_bin_q[2:0]];

  // pointer crossings
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_cross
      rcu_sync u_sync_wr (
        .clk      (clk),
        .data_in  (wr_gray_q[bit_index]),
        .data_out (wr_gray_sync[bit_index])
      );

      rcu_sync u_sync_rd (
        .clk      (clk_fill),
        .data_in  (rd_gray_q[bit_index]),
        .data_out (rd_gray_sync[bit_index])
      );
    end
  endgenerate

endmodule

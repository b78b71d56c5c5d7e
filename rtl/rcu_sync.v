// Two-flop synchronizer
module rcu_sync (
  input  clk,
  input  data_in,
  output data_out
);

  reg meta_q;
  reg sync_q;

  always @(posedge clk) begin
    meta_q <= data_in;
    sync_q <= meta_q;
  end

  assign data_out = sync_q;

endmodule

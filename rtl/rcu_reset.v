// Reset synchronizers for the core and fill clocks
module rcu_reset (
  input  clk,
  input  clk_fill,
  input  rst_n,
  input  rst_fill_n,
  output core_rst_n,
  output core_fill_rst_n,
  output fill_rst_n
);

  wire fill_core_rst_n;
  wire fill_own_rst_n;

  // core clock
  rcu_sync u_sync_core (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_rst_n)
  );

  rcu_sync u_sync_core_fill (
    .clk      (clk),
    .data_in  (rst_fill_n),
    .data_out (core_fill_rst_n)
  );

  // fill clock
  rcu_sync u_sync_fill_core (
    .clk      (clk_fill),
    .data_in  (rst_n),
    .data_out (fill_core_rst_n)
  );

  rcu_sync u_sync_fill (
    .clk      (clk_fill),
    .data_in  (rst_fill_n),
    .data_out (fill_own_rst_n)
  );

  assign fill_rst_n = fill_core_rst_n & fill_own_rst_n;

endmodule

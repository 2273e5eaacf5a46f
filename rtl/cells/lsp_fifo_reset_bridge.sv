// Reset bridge that holds both sides of an asynchronous FIFO in reset together.
module lsp_fifo_reset_bridge (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic rd_clk,
  input  logic rd_rst_n,
  output logic wr_fifo_rst_n,
  output logic rd_fifo_rst_n
);

  logic rd_rst_n_at_wr;
  logic wr_rst_n_at_rd;

  lsp_sync #(.WIDTH(1)) u_sync_to_wr (
    .clk (wr_clk),
    .d   (rd_rst_n),
    .q   (rd_rst_n_at_wr)
  );

  lsp_sync #(.WIDTH(1)) u_sync_to_rd (
    .clk (rd_clk),
    .d   (wr_rst_n),
    .q   (wr_rst_n_at_rd)
  );

  // Each side leaves reset only when it also sees the other side released.
  assign wr_fifo_rst_n = wr_rst_n && rd_rst_n_at_wr;
  assign rd_fifo_rst_n = rd_rst_n && wr_rst_n_at_rd;

endmodule

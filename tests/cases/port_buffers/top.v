module lsp_top (pipe0_tx_data, pipe0_rx_data, core_clk);
 output [1:0] pipe0_tx_data;
 input [1:0] pipe0_rx_data;
 input core_clk;

 lsp_quad u_quad0 (.core_clk(core_clk),
    .pipe_rx_data({pipe0_rx_data[1],
    pipe0_rx_data[0]}),
    .pipe_tx_data(pipe0_tx_data));
endmodule

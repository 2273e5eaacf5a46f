module lsp_quad (core_clk, pipe_rx_data, pipe_tx_data);
 input core_clk;
 input [1:0] pipe_rx_data;
 output [1:0] pipe_tx_data;

 wire net1;
 wire net2;

 BUFx2_ASAP7_75t_R input1 (.A(pipe_rx_data[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_R rx_q (.CLK(core_clk),
    .D(pipe_rx_data[1]),
    .QN(net2));
 BUFx2_ASAP7_75t_R output1 (.A(net1),
    .Y(pipe_tx_data[0]));
 INVx1_ASAP7_75t_R output2 (.A(net2),
    .Y(pipe_tx_data[1]));
endmodule

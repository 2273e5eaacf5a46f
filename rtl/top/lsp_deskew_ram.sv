// One lane's deskew storage: the register file macro behind its two clock gates.
module lsp_deskew_ram #(
  parameter int WIDTH = 55
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             read_enable,
  input  logic [5:0]       read_address,
  output logic [WIDTH-1:0] read_data,
  input  logic             write_enable,
  input  logic [5:0]       write_address,
  input  logic [WIDTH-1:0] write_data
);

  logic        read_clk;
  logic        write_clk;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  // CLOCK GATES
  // Both macro clock pins are charged on every edge, so each port gets its own gate and idles without
  // a transaction. The gates are leaves of the core register tree.
  lsp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  lsp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  // MACRO
  assign macro_wdata = {{(64 - WIDTH){1'b0}}, write_data};

  fakeregfile_64x64 u_ram (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_rdata)
  );

  assign read_data = macro_rdata[WIDTH-1:0];

endmodule

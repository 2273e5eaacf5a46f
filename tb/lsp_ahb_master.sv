`timescale 1ns/1ps
module lsp_ahb_master (
  input  logic        clk,
  output logic        hsel,
  output logic        hwrite,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  int transfers = 0;
  int protocol_errors = 0;
  string last_error = "";

  initial begin
    hsel = 0;
    hwrite = 0;
    haddr = '0;
    htrans = 2'b00;
    hsize = 3'd2;
    hwdata = '0;
  end

  task automatic protocol_fail(input string text);
    protocol_errors++;
    last_error = text;
    $display("ERROR %0t ahb: %s", $realtime, text);
  endtask

  // ADDRESS PHASE
  // Drives a transfer just after the next rising edge and returns once the
  // edge that takes it has passed. hready is tied to hreadyout by the bench.
  task automatic address_phase(input logic [11:0] addr, input logic write, input logic [2:0] size,
                               input logic [1:0] trans, input logic select);
    @(posedge clk);
    #0.1;
    hsel = select;
    hwrite = write;
    haddr = addr;
    hsize = size;
    htrans = trans;
    forever begin
      @(negedge clk);
      if (hreadyout) break;
    end
    @(posedge clk);
    #0.1;
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
  endtask

  // Address phase driven at once, for an access in the first cycle after a reset
  task automatic address_now(input logic [11:0] addr, input logic write, input logic [2:0] size);
    hsel = 1;
    hwrite = write;
    haddr = addr;
    hsize = size;
    htrans = 2'b10;
    #0.001;
    if (!hreadyout) protocol_fail("hreadyout low in the first cycle after a reset");
    @(posedge clk);
    #0.1;
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
  endtask

  // WRITE DATA PHASE
  task automatic write_data(input logic [31:0] data);
    hwdata = data;
    @(negedge clk);
    if (!hreadyout) protocol_fail($sformatf("write to %03h took a wait state", haddr));
    if (hresp) protocol_fail("write answered ERROR");
    @(posedge clk);
    #0.1;
    transfers++;
  endtask

  // READ DATA PHASE
  // Reads take exactly one wait state.
  task automatic read_data(output logic [31:0] data);
    int waits;
    waits = 0;
    forever begin
      @(negedge clk);
      if (hresp) protocol_fail("read answered ERROR");
      if (hreadyout) break;
      waits++;
      if (waits > 4) break;
    end
    data = hrdata;
    if (waits != 1) protocol_fail($sformatf("read took %0d wait states, expected 1", waits));
    @(posedge clk);
    #0.1;
    transfers++;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    address_phase(addr, 1'b1, size, 2'b10, 1'b1);
    write_data(data);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2);
    address_phase(addr, 1'b0, size, 2'b10, 1'b1);
    read_data(data);
  endtask

  // Transfer that must not act: IDLE transfer or slave not selected
  task automatic write_inactive(input logic [11:0] addr, input logic [31:0] data, input bit deselect);
    address_phase(addr, 1'b1, 3'd2, deselect ? 2'b10 : 2'b00, !deselect);
    hwdata = data;
    @(posedge clk);
    #0.1;
  endtask

  // Write followed at once by a read of the same address, pipelined
  task automatic write_then_read(input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    address_phase(addr, 1'b1, 3'd2, 2'b10, 1'b1);
    hsel = 1;
    hwrite = 0;
    haddr = addr;
    hsize = 3'd2;
    htrans = 2'b10;
    hwdata = data;
    @(negedge clk);
    if (!hreadyout) protocol_fail("write data phase took a wait state");
    @(posedge clk);
    #0.1;
    hsel = 0;
    htrans = 2'b00;
    read_data(rdata);
  endtask

endmodule

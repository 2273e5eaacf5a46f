// Two-entry skid buffer whose input ready is a register.
module lsp_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             ready_next,     // in_ready at the next edge
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             empty
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             out_free;
  logic             skid_valid_next;

  assign accept = in_valid & in_ready;
  assign out_free = !out_valid | out_ready;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // SKID REGISTER
  // The data loads whenever the entry is empty, so its enable never waits for in_valid.
  assign skid_valid_next = out_free ? 1'b0 : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // READY
  assign ready_next = !flush & enable & !skid_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  assign empty = !out_valid & !skid_valid;

endmodule

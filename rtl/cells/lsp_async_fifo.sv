// Asynchronous FIFO with Gray-coded pointers and a flop array read straight.
module lsp_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_level,
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic [DEPTH_LOG2:0]   rd_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    array [DEPTH];
  logic [DEPTH_LOG2:0] wr_binary;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] rd_binary;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_at_wr;
  logic [DEPTH_LOG2:0] wr_gray_at_rd;
  logic [DEPTH_LOG2:0] rd_binary_at_wr;
  logic [DEPTH_LOG2:0] wr_binary_at_rd;
  logic [DEPTH_LOG2:0] wr_binary_next;
  logic [DEPTH_LOG2:0] rd_binary_next;
  logic                wr_accept;
  logic                rd_accept;

  function automatic logic [DEPTH_LOG2:0] gray_to_binary(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] binary;
    binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // POINTER CROSSINGS
  lsp_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_sync_rd_gray (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  lsp_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_sync_wr_gray (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  // WRITE SIDE
  assign rd_binary_at_wr = gray_to_binary(rd_gray_at_wr);
  assign wr_full = wr_gray == {~rd_gray_at_wr[DEPTH_LOG2 -: 2], rd_gray_at_wr[DEPTH_LOG2-2:0]};
  assign wr_level = wr_binary - rd_binary_at_wr;
  assign wr_accept = wr_en && !wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // The slot at the write pointer is written in every cycle that the FIFO is
  // not full, whether wr_en is high or not. The slot is not yet visible to
  // the read side, and the enables no longer wait for the writer's decision.
  // The array holds no reset because a slot is read only after its pointer
  // has crossed.
  always_ff @(posedge wr_clk) begin
    if (!wr_full) begin
      array[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // READ SIDE
  assign wr_binary_at_rd = gray_to_binary(wr_gray_at_rd);
  assign rd_empty = rd_gray == wr_gray_at_rd;
  assign rd_level = wr_binary_at_rd - rd_binary;
  assign rd_accept = rd_en && !rd_empty;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_data = array[rd_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_accept) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule

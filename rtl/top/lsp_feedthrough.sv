// Fabric read channel carried north to south through three register ranks.
module lsp_feedthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         north_valid,
  input  logic [511:0] north_data,
  input  logic         north_last,
  input  logic [7:0]   north_id,
  input  logic [1:0]   north_resp,
  output logic         south_valid,
  output logic [511:0] south_data,
  output logic         south_last,
  output logic [7:0]   south_id,
  output logic [1:0]   south_resp
);

  logic         rank1_valid;
  logic [511:0] rank1_data;
  logic         rank1_last;
  logic [7:0]   rank1_id;
  logic [1:0]   rank1_resp;
  logic         rank2_valid;
  logic [511:0] rank2_data;
  logic         rank2_last;
  logic [7:0]   rank2_id;
  logic [1:0]   rank2_resp;
  logic         rank3_valid;
  logic [511:0] rank3_data;
  logic         rank3_last;
  logic [7:0]   rank3_id;
  logic [1:0]   rank3_resp;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank1_valid <= 1'b0;
      rank2_valid <= 1'b0;
      rank3_valid <= 1'b0;
    end else begin
      rank1_valid <= north_valid;
      rank2_valid <= rank1_valid;
      rank3_valid <= rank2_valid;
    end
  end

  // PAYLOAD
  always_ff @(posedge clk) begin
    rank1_data <= north_data;
    rank1_last <= north_last;
    rank1_id <= north_id;
    rank1_resp <= north_resp;
  end

  always_ff @(posedge clk) begin
    rank2_data <= rank1_data;
    rank2_last <= rank1_last;
    rank2_id <= rank1_id;
    rank2_resp <= rank1_resp;
  end

  always_ff @(posedge clk) begin
    rank3_data <= rank2_data;
    rank3_last <= rank2_last;
    rank3_id <= rank2_id;
    rank3_resp <= rank2_resp;
  end

  assign south_valid = rank3_valid;
  assign south_data = rank3_data;
  assign south_last = rank3_last;
  assign south_id = rank3_id;
  assign south_resp = rank3_resp;

endmodule

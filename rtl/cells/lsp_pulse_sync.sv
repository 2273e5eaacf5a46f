// Pulse crossing by toggle, two-flop synchronizer and edge detect.
module lsp_pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_toggle_last;

  // SOURCE TOGGLE
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_toggle <= 1'b0;
    end else if (src_pulse) begin
      src_toggle <= !src_toggle;
    end
  end

  lsp_sync #(.WIDTH(1)) u_sync (
    .clk (dst_clk),
    .d   (src_toggle),
    .q   (dst_toggle)
  );

  // EDGE DETECT
  // The last value follows the synchronizer during reset, so a toggle level
  // left over from before the reset gives no pulse.
  always_ff @(posedge dst_clk) begin
    dst_toggle_last <= dst_toggle;
    if (!dst_rst_n) begin
      dst_pulse <= 1'b0;
    end else begin
      dst_pulse <= dst_toggle ^ dst_toggle_last;
    end
  end

endmodule

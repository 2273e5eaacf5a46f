// AHB-Lite slave with the block's control and status registers.
module lsp_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [2:0]  link_width_log2,
  output logic        link_reversal,
  output logic [31:0] skp_interval,
  output logic        control_restart,
  input  logic [2:0]  status_rate,
  input  logic        status_busy,
  input  logic        status_link_up,
  input  logic [3:0]  status_pipe_ready,
  input  logic [4:0]  error_set,
  input  logic [6:0]  stall_left
);

  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_LINK = 10'h001;
  localparam logic [9:0] INDEX_SKP = 10'h002;
  localparam logic [9:0] INDEX_CONTROL = 10'h003;
  localparam logic [9:0] INDEX_STATUS = 10'h004;
  localparam logic [9:0] INDEX_ERROR = 10'h005;
  localparam logic [9:0] INDEX_STALL = 10'h006;
  localparam logic [31:0] BLOCK_ID = 32'h4C53_5031;
  localparam logic [31:0] SKP_RESET = 32'h1720_049C;

  logic        transfer;
  logic        phase_read;
  logic        phase_write;
  logic [2:0]  phase_size;
  logic [9:0]  phase_index;
  logic        write_pending;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic        write_link;
  logic        write_skp;
  logic        write_control;
  logic        write_error;
  logic [3:0]  link_value;
  logic [3:0]  link_next;
  logic [31:0] skp_next;
  logic [4:0]  error_value;
  logic [4:0]  error_next;
  logic [31:0] read_value;

  // ADDRESS PHASE
  // Port registers sit at the pins with at most two gates in front, because the bus leaves about 146 ps inside.
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_read <= 1'b0;
      phase_write <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else begin
      phase_read <= transfer & !ahb_hwrite;
      phase_write <= transfer & ahb_hwrite;
      ahb_hreadyout <= !(transfer & !ahb_hwrite);
    end
  end

  always_ff @(posedge clk) begin
    phase_size <= ahb_hsize;
    phase_index <= ahb_haddr[11:2];
  end

  // WRITE DATA PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= phase_write & (phase_size == 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    write_index <= phase_index;
    write_data <= ahb_hwdata;
  end

  // REGISTER UPDATE
  // Reads select the values that the registers take at the same edge, so a read right behind a write
  // returns the written value.
  assign write_link = write_pending & (write_index == INDEX_LINK);
  assign write_skp = write_pending & (write_index == INDEX_SKP);
  assign write_control = write_pending & (write_index == INDEX_CONTROL);
  assign write_error = write_pending & (write_index == INDEX_ERROR);

  assign link_next = write_link ? {write_data[8], write_data[2:0]} : link_value;
  assign skp_next = write_skp ? write_data : skp_interval;
  assign error_next = (error_value & ~(write_error ? write_data[4:0] : 5'd0)) | error_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_value <= 4'h4;
      skp_interval <= SKP_RESET;
      error_value <= 5'd0;
      control_restart <= 1'b0;
    end else begin
      link_value <= link_next;
      skp_interval <= skp_next;
      error_value <= error_next;
      control_restart <= write_control & write_data[0];
    end
  end

  assign link_width_log2 = link_value[2:0];
  assign link_reversal = link_value[3];

  // READ DATA PHASE
  always_comb begin
    case (phase_index)
      INDEX_ID: read_value = BLOCK_ID;
      INDEX_LINK: read_value = {23'd0, link_next[3], 5'd0, link_next[2:0]};
      INDEX_SKP: read_value = skp_next;
      INDEX_STATUS: read_value = {20'd0, status_pipe_ready, 3'd0, status_link_up, status_busy, status_rate};
      INDEX_ERROR: read_value = {27'd0, error_next};
      INDEX_STALL: read_value = {25'd0, stall_left};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (phase_read && (phase_size == 3'd2)) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= 32'd0;
    end
  end

  assign ahb_hresp = 1'b0;

endmodule

// RX deskew: aligns the active lanes on EIEOS and pops one word from each of them together.
module lsp_deskew
  import lsp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         run,
  input  logic [LINK_LANES-1:0]        lane_active,
  input  logic [LINK_LANES-1:0]        lane_valid,
  input  logic [LINK_LANES*40-1:0]     lane_data,
  input  logic [LINK_LANES*5-1:0]      lane_k,
  input  logic [LINK_LANES*5-1:0]      lane_os,
  input  logic [LINK_LANES*3-1:0]      lane_count,
  input  logic [LINK_LANES-1:0]        lane_eieos,
  input  logic [LINK_LANES-1:0]        lane_skp,
  input  logic                         accept,
  input  logic                         rx_ready,
  output logic                         pop,
  output logic [LINK_LANES*55-1:0]     head_words,
  output logic                         released,
  output logic                         empty,
  output logic [6:0]                   stall_left,
  output logic                         drop_error
);

  localparam int WIDTH = 55;
  localparam logic [6:0] STALL_CAPACITY = 7'd56;  // of 64 entries, the rest covers the count's lag

  logic                  clear;
  logic [LINK_LANES-1:0] head_valid;
  logic [LINK_LANES-1:0] found;
  logic [LINK_LANES-1:0] front_arrival;
  logic [LINK_LANES-1:0] front_stored;
  logic [LINK_LANES-1:0] front_dropped;
  logic [LINK_LANES-1:0] lane_empty;
  logic                  all_heads;
  logic                  all_found;
  logic [6:0]            front_index;   // next arrival index on the leading lane
  logic [6:0]            front_count;   // words stored on the leading lane
  logic [6:0]            pop_count;
  logic [6:0]            backlog;
  logic                  drop_active;
  logic                  front_drop;
  logic [63:0]           drop_mask;     // drop decision of each of the last 64 indices on the leading lane

  assign clear = !run;

  // LANES
  for (genvar p = 0; p < LINK_LANES; p++) begin : g_lane
    logic [WIDTH-1:0] word;

    assign word = {lane_skp[p], lane_eieos[p], lane_count[3 * p +: 3], lane_os[5 * p +: 5], lane_k[5 * p +: 5],
                   lane_data[40 * p +: 40]};

    lsp_deskew_lane #(
      .WIDTH (WIDTH)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (test_enable),
      .clear         (clear),
      .search        (run),
      .released      (released),
      .active        (lane_active[p]),
      .in_valid      (lane_valid[p]),
      .in_word       (word),
      .in_eieos      (lane_eieos[p]),
      .pop           (pop),
      .front_index   (front_index),
      .drop_active   (drop_active),
      .drop_mask     (drop_mask),
      .head_valid    (head_valid[p]),
      .head_word     (head_words[WIDTH * p +: WIDTH]),
      .found         (found[p]),
      .front_arrival (front_arrival[p]),
      .front_stored  (front_stored[p]),
      .front_dropped (front_dropped[p]),
      .empty         (lane_empty[p])
    );
  end

  // RELEASE AND POP
  assign all_heads = &(head_valid | ~lane_active);
  assign all_found = &(found | ~lane_active);
  // Pop does not wait for the released register, so aligned lanes start in their bypass registers and stay there.
  assign pop = all_found & all_heads & accept & (lane_active != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      released <= 1'b0;
    end else if (all_found && all_heads && (lane_active != '0)) begin
      released <= 1'b1;
    end
  end

  assign empty = &(lane_empty | ~lane_active);

  // BACKLOG OF THE LEADING LANE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      front_index <= 7'd0;
      front_count <= 7'd0;
      pop_count <= 7'd0;
    end else begin
      front_index <= front_index + {6'd0, |front_arrival};
      front_count <= front_count + {6'd0, |front_stored};
      pop_count <= pop_count + {6'd0, pop};
    end
  end

  assign backlog = front_count - pop_count;

  always_ff @(posedge clk) begin
    if (!rst_n || !released) begin
      stall_left <= 7'd0;
    end else if (backlog >= STALL_CAPACITY) begin
      stall_left <= 7'd0;
    end else begin
      stall_left <= STALL_CAPACITY - backlog;
    end
  end

  // DROP
  // With the count at zero and ready low, the leading lane drops its arrivals. The other lanes drop the same
  // indices when they reach them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_active <= 1'b0;
    end else begin
      drop_active <= released & (stall_left == 7'd0) & !rx_ready;
    end
  end

  // An index is reused 64 arrivals later, when no lane can still be waiting for it, since the RAM holds 64 words.
  assign front_drop = |front_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      drop_mask <= '0;
    end else if (|front_arrival) begin
      drop_mask[front_index[5:0]] <= front_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_error <= 1'b0;
    end else begin
      drop_error <= front_drop;
    end
  end

endmodule

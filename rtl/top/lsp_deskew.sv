// RX deskew: aligns the active lanes on a framing ordered set and pops one word from each of them together.
module lsp_deskew
  import lsp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         run,
  input  logic                         hold,         // words wait until the change's step 5
  input  logic                         inputs_ended, // no word can arrive before the change
  input  logic [2:0]                   rate,
  input  logic [LINK_LANES-1:0]        lane_active,
  input  logic [LINK_LANES-1:0]        lane_valid,
  input  logic [LINK_LANES*40-1:0]     lane_data,
  input  logic [LINK_LANES*5-1:0]      lane_k,
  input  logic [LINK_LANES*5-1:0]      lane_os,
  input  logic [LINK_LANES*3-1:0]      lane_count,
  input  logic [LINK_LANES-1:0]        lane_eieos,
  input  logic [LINK_LANES-1:0]        lane_frame_end,
  input  logic [LINK_LANES-1:0]        lane_frame_timed,
  input  logic [LINK_LANES-1:0]        lane_skp,
  input  logic                         accept,
  input  logic                         rx_ready,
  output logic                         pop,
  output logic [LINK_LANES*55-1:0]     head_words,
  output logic                         released,
  output logic                         frame,        // lanes may frame; low while a search is taken again
  output logic                         empty,
  output logic                         starved,      // an active lane holds no word
  output logic [6:0]                   stall_left,
  output logic                         drop_error
);

  localparam int WIDTH = 55;
  localparam logic [6:0] DECISION_LEAD = 7'd3;    // indices decided ahead of the front that the centre has seen

  // When RX runs again the quads are re-armed, and a word marked before the re-arm reached a quad's gearbox
  // can still be in the descrambler, the quad output or the entry register for four cycles. The search
  // starts after them. A set received whole after the re-arm takes at least nine cycles to get here: two
  // pclk edges of synchronizer, two words of the shortest set, the FIFO pointer's synchronizer and the
  // gearbox, descrambler and entry registers.
  localparam logic [3:0] REARM_CYCLES = 4'd6;

  // A lane holds 64 words, 63 in the RAM and one in its head register, because a full RAM would be read and
  // written at the same address in one cycle. Five more words arrive on the leading lane after the count
  // reaches zero and before the first drop: two while the arrival is counted, one in the count register, one
  // in the drop register and one in the ring write.
  localparam logic [6:0] STALL_CAPACITY = 7'd59;

  // Every active lane must end its framing set within a window of cycles from the first one. The window lies
  // between the largest spread of lanes that framed on the same ordered set and the smallest spread of lanes
  // one framing ordered set apart, as derived in the specification (deskew). The end of the set is timed, not
  // the marked word after it, so a SKP ordered set between the two adds nothing to the spread. At 8b/10b each
  // lane reports the end later by its elastic buffer's shift, so SKP sets before it add nothing either. The
  // window closes only once a lane that found its mark has also taken a COM, because lanes cannot have framed
  // on different sets before a later set has begun, and a lane skewed beyond the window still aligns on a
  // lone EIEOS.
  localparam logic [6:0] WINDOW_GEN1 = 7'd50;
  localparam logic [6:0] WINDOW_GEN2 = 7'd24;
  localparam logic [6:0] WINDOW_128B = 7'd48;

  // A retry holds framing off until every quad has dropped the words framed before it. Successive retries
  // last RETRY_STEP cycles longer each, over eight lengths, so that lanes which became ready on either side of
  // an ordered set do not meet it at the same point again.
  localparam logic [7:0] RETRY_CYCLES = 8'd64;
  localparam logic [7:0] RETRY_STEP = 8'd13;

  logic                  clear;
  logic [LINK_LANES-1:0] head_valid;
  logic [LINK_LANES-1:0] found;
  logic [LINK_LANES-1:0] timed;
  logic [LINK_LANES-1:0] com_seen;
  logic [LINK_LANES-1:0] arrival;
  logic [LINK_LANES-1:0] lane_empty;
  logic [LINK_LANES-1:0] at_front;
  logic [6:0]            behind [LINK_LANES];  // arrivals that each lane lags the front by
  logic                  all_heads;
  logic                  all_found;
  logic                  all_timed;
  logic                  front_arrival;
  logic [6:0]            front_index;    // next index on the leading lane, as seen through the arrival registers
  logic [6:0]            decide_index;   // next index to receive a drop decision
  logic [6:0]            front_count;    // words stored on the leading lane
  logic [6:0]            pop_count;
  logic [6:0]            backlog;
  logic                  overrun;
  logic                  drop_active;    // overrun waiting for the next index
  logic                  front_dropped;
  logic [63:0]           drop_ring;      // drop decision of each of the last 64 indices
  logic [6:0]            idle_stalls;    // cycles with ready low once no word can arrive
  logic [7:0]            stall_used;

  // WINDOW AND RETRY
  logic       any_ended;
  logic       every_ended;
  logic       any_com;
  logic       low_rate;
  logic [6:0] window;
  logic [6:0] window_count;
  logic       expire;
  logic [7:0] retry_left;
  logic [2:0] retry_number;
  logic [3:0] run_age;
  logic       search;

  always_ff @(posedge clk) begin
    low_rate <= is_8b10b(rate);
    case (rate)
      RATE_GEN1: window <= WINDOW_GEN1;
      RATE_GEN2: window <= WINDOW_GEN2;
      default: window <= WINDOW_128B;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      any_ended <= 1'b0;
      every_ended <= 1'b0;
      any_com <= 1'b0;
      window_count <= 7'd0;
    end else begin
      any_ended <= |(timed & lane_active);
      every_ended <= &(timed | ~lane_active);
      any_com <= |(com_seen & lane_active);
      if (!any_ended || every_ended) begin
        window_count <= 7'd0;
      end else if (window_count != window) begin
        window_count <= window_count + 7'd1;
      end
    end
  end

  // A window that ends in the cycle in which the last lane's set end is taken lets the search stand.
  assign expire = any_ended & !every_ended & !all_timed & (window_count == window) & (any_com | !low_rate);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      run_age <= 4'd0;
    end else if (run_age != REARM_CYCLES) begin
      run_age <= run_age + 4'd1;
    end
  end

  assign search = run & (run_age == REARM_CYCLES);

  // A hold-off runs to its end even if the search stops, so the quads always see the low level.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= 1'b1;
      retry_left <= 8'd0;
    end else if (!frame) begin
      frame <= retry_left == 8'd1;
      retry_left <= retry_left - 8'd1;
    end else if (expire) begin
      frame <= 1'b0;
      retry_left <= RETRY_CYCLES + 8'(retry_number) * RETRY_STEP;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      retry_number <= 3'd0;
    end else if (frame && expire) begin
      retry_number <= retry_number + 3'd1;
    end
  end

  assign clear = !run || !frame;

  // LANES
  for (genvar p = 0; p < LINK_LANES; p++) begin : g_lane
    logic [WIDTH-1:0] word;

    assign word = {lane_skp[p], lane_eieos[p], lane_count[3 * p +: 3], lane_os[5 * p +: 5], lane_k[5 * p +: 5],
                   lane_data[40 * p +: 40]};

    lsp_deskew_lane #(
      .WIDTH (WIDTH)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .clear       (clear),
      .search      (search),
      .active      (lane_active[p]),
      .in_valid    (lane_valid[p]),
      .in_word     (word),
      .in_frame_end (lane_frame_end[p]),
      .in_frame_timed (lane_frame_timed[p]),
      .pop         (pop),
      .drop_ring   (drop_ring),
      .head_valid  (head_valid[p]),
      .head_word   (head_words[WIDTH * p +: WIDTH]),
      .found       (found[p]),
      .timed       (timed[p]),
      .com_seen    (com_seen[p]),
      .arrival     (arrival[p]),
      .empty       (lane_empty[p])
    );
  end

  // RELEASE AND POP
  assign all_heads = &(head_valid | ~lane_active);
  assign all_found = &(found | ~lane_active);
  assign all_timed = &(timed | ~lane_active);
  // Pop does not wait for the released register, so aligned lanes start in their bypass registers and stay there.
  assign pop = all_found & all_heads & all_timed & accept & (lane_active != '0) & !clear & !hold;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      released <= 1'b0;
    end else if (all_found && all_heads && all_timed && (lane_active != '0)) begin
      released <= 1'b1;
    end
  end

  assign empty = &(lane_empty | ~lane_active);

  // The lanes span the outline, so their empty flags are gathered through a register. The sequencer reads the
  // flag only once no word can arrive, so the cycle's lag changes nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starved <= 1'b0;
    end else begin
      starved <= |(lane_empty & lane_active);
    end
  end

  // FRONT
  // The lanes report each arrival through a register, and the front is followed here from those reports, so
  // no decision waits for a signal that crosses the outline twice in one cycle. A lane is at the front when
  // it lags by nothing.
  for (genvar p = 0; p < LINK_LANES; p++) begin : g_front
    assign at_front[p] = behind[p] == 7'd0;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        behind[p] <= 7'd0;
      end else if (front_arrival && !arrival[p]) begin
        behind[p] <= behind[p] + 7'd1;
      end else if (!front_arrival && arrival[p]) begin
        behind[p] <= behind[p] - 7'd1;
      end
    end
  end

  assign front_arrival = |(arrival & at_front);

  // DROP DECISIONS
  assign overrun = released & (stall_left == 7'd0) & !rx_ready;

  // Each index is decided once, DECISION_LEAD indices ahead of the front seen here. The front is at most
  // one index ahead of that view, a lane fetches its bit one arrival early, and the ring bit is written at
  // the end of the cycle, so every lane reads a settled bit and all of them drop the same words. An index is
  // reused 64 arrivals later. A stall past the allowance is held until the leading lane takes its next word,
  // because below 64 GT/s words do not arrive in every cycle and the overrun would otherwise be lost.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      drop_active <= 1'b0;
    end else begin
      drop_active <= (drop_active & !front_arrival) | overrun;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      front_index <= 7'd0;
      decide_index <= DECISION_LEAD;
      drop_ring <= '0;
    end else if (front_arrival) begin
      front_index <= front_index + 7'd1;
      decide_index <= decide_index + 7'd1;
      drop_ring[decide_index[5:0]] <= drop_active;
    end
  end

  assign front_dropped = front_arrival & drop_ring[front_index[5:0]];

  // BACKLOG OF THE LEADING LANE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      front_count <= 7'd0;
      pop_count <= 7'd0;
    end else begin
      front_count <= front_count + {6'd0, front_arrival & !front_dropped};
      pop_count <= pop_count + {6'd0, pop};
    end
  end

  assign backlog = front_count - pop_count;

  // Once no word can arrive before a change, each cycle with ready low uses the allowance as an arrival
  // would, so the link layer must take the words left and the drain can end.
  always_ff @(posedge clk) begin
    if (!rst_n || clear || !inputs_ended) begin
      idle_stalls <= 7'd0;
    end else if (!rx_ready && !front_arrival && (idle_stalls != STALL_CAPACITY)) begin
      idle_stalls <= idle_stalls + 7'd1;
    end
  end

  assign stall_used = {1'b0, backlog} + {1'b0, idle_stalls};

  // The count runs from the first EIEOS word on, so it is already valid in the cycle the deskew releases.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stall_left <= 7'd0;
    end else if (stall_used >= {1'b0, STALL_CAPACITY}) begin
      stall_left <= 7'd0;
    end else begin
      stall_left <= STALL_CAPACITY - stall_used[6:0];
    end
  end

  // The error is raised with the overrun, not when the marked word reaches the deskew, which can be several
  // words later at the low rates. The drop itself is certain from that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_error <= 1'b0;
    end else begin
      drop_error <= overrun;
    end
  end

endmodule

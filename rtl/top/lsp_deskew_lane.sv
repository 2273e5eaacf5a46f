// One lane of the RX deskew: an entry register, a FIFO of valid words in the lane's RAM and a bypass register.
module lsp_deskew_lane
  import lsp_pkg::*;
#(
  parameter int WIDTH = 55
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             clear,
  input  logic             search,
  input  logic             active,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_word,
  input  logic             in_frame_end,   // the word ends the framing ordered set
  input  logic             in_frame_timed, // the set's end as the window times it
  input  logic             pop,
  input  logic [63:0]      drop_ring,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  output logic             found,
  output logic             timed,          // the framing set's end has been timed
  output logic             com_seen,       // a word taken since the mark holds a COM
  output logic             arrival,
  output logic             empty
);

  logic             entry_valid;
  logic [WIDTH-1:0] entry_word;
  logic             entry_frame_end;
  logic             entry_frame_timed;
  logic             ended;          // the framing ordered set has ended
  logic [6:0]       arrival_index;  // arrivals counted from the EIEOS word, dropped ones included
  logic [6:0]       arrival_next;
  logic             marked;         // drop decision for the word at arrival_index
  logic [6:0]       write_pointer;
  logic [6:0]       read_pointer;
  logic [6:0]       ram_words;
  logic             ram_several;
  logic             head_from_ram;
  logic [WIDTH-1:0] bypass_word;
  logic [WIDTH-1:0] ram_word;
  logic             accept;
  logic             drop;
  logic             store;
  logic             ram_occupied;
  logic             head_free;
  logic             read_enable;
  logic             bypass_take;
  logic             write_enable;
  logic             com_in_word;

  // ENTRY REGISTER
  // The quad's word is taken at the lane's own height before any decision, so no quad output drives the
  // deskew's logic directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_frame_timed <= 1'b0;
    end else begin
      entry_valid <= in_valid;
      entry_frame_timed <= in_frame_timed;
    end
  end

  always_ff @(posedge clk) begin
    entry_word <= in_word;
    entry_frame_end <= in_frame_end;
  end

  // ARRIVALS
  // Every lane reads the drop decision of an index from the ring, where it was written a few indices before
  // the leading lane can reach it. The bit for the next index is fetched one arrival ahead.
  // The marked word counts only after the end of its set was seen in the search.
  assign accept = entry_valid & active & !clear & (found | (search & ended & entry_word[53]));
  assign drop = accept & marked;
  assign store = accept & !drop;
  assign arrival_next = arrival_index + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      found <= 1'b0;
      arrival_index <= 7'd0;
      marked <= 1'b0;
    end else if (accept) begin
      found <= 1'b1;
      arrival_index <= arrival_next;
      marked <= drop_ring[arrival_next[5:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      arrival <= 1'b0;
    end else begin
      arrival <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ended <= 1'b0;
    end else if (entry_valid & active & search & entry_frame_end) begin
      ended <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      timed <= 1'b0;
    end else if (entry_frame_timed & active & search) begin
      timed <= 1'b1;
    end
  end

  // COM IN A TAKEN WORD
  // At 8b/10b a COM in the stream after the mark is the start of a later ordered set, which the window needs
  // before it may close. At 128b/130b the flag is not read.
  always_comb begin
    com_in_word = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if ((3'(i) < entry_word[52:50]) && entry_word[40 + i] && (entry_word[8 * i +: 8] == SYM_COM)) begin
        com_in_word = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      com_seen <= 1'b0;
    end else if (accept && com_in_word) begin
      com_seen <= 1'b1;
    end
  end

  // FIFO CONTROL
  // An arriving word goes to the bypass register when the lane holds nothing else, else to the RAM. Pop
  // reaches the lanes late in the cycle, so every count and flag below only selects among values prepared
  // from registers.
  assign head_free = !head_valid | pop;
  assign read_enable = head_free & ram_occupied;
  assign bypass_take = head_free & !ram_occupied & store;
  assign write_enable = store & !bypass_take;
  assign ram_several = ram_words > 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      ram_words <= 7'd0;
      ram_occupied <= 1'b0;
      head_valid <= 1'b0;
      head_from_ram <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (write_enable && !read_enable) begin
        ram_words <= ram_words + 7'd1;
      end else if (read_enable && !write_enable) begin
        ram_words <= ram_words - 7'd1;
      end
      ram_occupied <= write_enable | (read_enable ? ram_several : ram_occupied);
      head_valid <= read_enable | bypass_take | (head_valid & !pop);
      if (read_enable) begin
        head_from_ram <= 1'b1;
      end else if (bypass_take) begin
        head_from_ram <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_take) begin
      bypass_word <= entry_word;
    end
  end

  // STORAGE
  lsp_deskew_ram #(
    .WIDTH (WIDTH)
  ) u_storage (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_word),
    .write_enable  (write_enable),
    .write_address (write_pointer[5:0]),
    .write_data    (entry_word)
  );

  assign head_word = head_from_ram ? ram_word : bypass_word;
  assign empty = !entry_valid & !head_valid & !ram_occupied;

endmodule

// One lane of the RX deskew: a FIFO of valid words in the lane's RAM, with a bypass register.
module lsp_deskew_lane #(
  parameter int WIDTH = 55
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             clear,
  input  logic             search,
  input  logic             released,
  input  logic             active,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_word,
  input  logic             in_eieos,
  input  logic             pop,
  input  logic [6:0]       front_index,
  input  logic             drop_active,
  input  logic [63:0]      drop_mask,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  output logic             found,
  output logic             front_arrival,
  output logic             front_stored,
  output logic             front_dropped,
  output logic             empty
);

  logic [6:0]       arrival_index;  // arrivals counted from the EIEOS word, dropped ones included
  logic [6:0]       write_pointer;
  logic [6:0]       read_pointer;
  logic [6:0]       ram_words;
  logic             head_from_ram;
  logic [WIDTH-1:0] bypass_word;
  logic [WIDTH-1:0] ram_word;
  logic             accept;
  logic             at_front;
  logic             marked;
  logic             drop;
  logic             store;
  logic             ram_occupied;
  logic             head_free;
  logic             read_enable;
  logic             bypass_take;
  logic             write_enable;

  // ARRIVALS
  assign accept = in_valid & active & !clear & (found | (search & in_eieos));
  assign at_front = arrival_index == front_index;

  // The leading lane decides each drop, and the others read the decision from the mask when they reach that
  // index, so every lane drops the same words.
  assign marked = drop_mask[arrival_index[5:0]];
  assign drop = accept & released & (at_front ? drop_active : marked);
  assign store = accept & !drop;

  assign front_arrival = accept & at_front;
  assign front_stored = store & at_front;
  assign front_dropped = drop & at_front;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      found <= 1'b0;
      arrival_index <= 7'd0;
    end else if (accept) begin
      found <= 1'b1;
      arrival_index <= arrival_index + 7'd1;
    end
  end

  // FIFO CONTROL
  // The occupancy flag is a register of its own, because pop reaches the lanes late in the cycle.
  // An arriving word goes to the bypass register when the lane holds nothing else, else to the RAM.
  assign head_free = !head_valid | pop;
  assign read_enable = head_free & ram_occupied;
  assign bypass_take = head_free & !ram_occupied & store;
  assign write_enable = store & !bypass_take;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      ram_words <= 7'd0;
      ram_occupied <= 1'b0;
      head_valid <= 1'b0;
      head_from_ram <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, write_enable};
      read_pointer <= read_pointer + {6'd0, read_enable};
      ram_words <= ram_words + {6'd0, write_enable} - {6'd0, read_enable};
      ram_occupied <= write_enable | (read_enable ? (ram_words > 7'd1) : ram_occupied);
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
      bypass_word <= in_word;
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
    .write_data    (in_word)
  );

  assign head_word = head_from_ram ? ram_word : bypass_word;
  assign empty = !head_valid & !ram_occupied;

endmodule

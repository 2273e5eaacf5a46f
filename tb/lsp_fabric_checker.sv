`timescale 1ns/1ps
module lsp_fabric_checker (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  output logic         fab_n_valid,
  output logic [511:0] fab_n_data,
  output logic         fab_n_last,
  output logic [7:0]   fab_n_id,
  output logic [1:0]   fab_n_resp,
  input  logic         fab_s_valid,
  input  logic [511:0] fab_s_data,
  input  logic         fab_s_last,
  input  logic [7:0]   fab_s_id,
  input  logic [1:0]   fab_s_resp
);

  typedef struct packed {
    logic         valid;
    logic [511:0] data;
    logic         last;
    logic [7:0]   id;
    logic [1:0]   resp;
  } word_t;

  bit     running = 0;
  bit     force_valid = 0;                // next words valid, for the first edges after a reset
  int     force_left = 0;
  int     hold_edges = 2;                 // edges after release whose words are lost
  int     release_edges = 0;              // edges seen high since the last edge that saw reset low
  int     edge_words = 0;                 // words checked that arrived at the third edge after a release
  int     valid_percent = 70;
  longint words_checked = 0;
  longint words_sent = 0;
  int     errors = 0;
  string  last_error = "";
  word_t  stage [3];                      // expected content of the three ranks
  bit     first_word [3];                 // rank holds the word taken at the third edge after a release
  bit     reset_seen_since_edge = 0;
  bit     presented = 0;                  // the bench drives fab_n_* itself

  initial begin
    void'($value$plusargs("fab_hold_edges=%d", hold_edges));
    fab_n_valid = 0;
    fab_n_data = '0;
    fab_n_last = 0;
    fab_n_id = '0;
    fab_n_resp = '0;
    foreach (stage[i]) begin
      stage[i] = '0;
      first_word[i] = 0;
    end
  end

  task automatic start(input int percent);
    valid_percent = percent;
    running = 1;
  endtask

  task automatic stop();
    running = 0;
  endtask

  // Drives one word at once and holds it, with the checker stopped
  task automatic present(input logic [523:0] w);
    running = 0;
    presented = 1;
    {fab_n_valid, fab_n_data, fab_n_last, fab_n_id, fab_n_resp} = w;
  endtask

  function automatic word_t random_word();
    word_t w;
    w.valid = ($urandom_range(99) < valid_percent);
    for (int i = 0; i < 16; i++) w.data[32*i +: 32] = $urandom;
    w.last = $urandom_range(1);
    w.id = $urandom;
    w.resp = $urandom;
    return w;
  endfunction

  always @(negedge fabric_rst_n) reset_seen_since_edge = 1;

  // DRIVE AND MODEL
  // The ranks clear at every edge that sees the reset low and at the first
  // two edges after its release, while the release crosses the synchronizer.
  // Words present at those edges are lost; the word at the third edge passes.
  always @(posedge fabric_clk) begin
    word_t w;
    if (!fabric_rst_n) release_edges = 0;
    else if (release_edges < 1000) release_edges++;
    if (release_edges <= hold_edges) begin
      foreach (stage[i]) begin
        stage[i].valid = 0;
        first_word[i] = 0;
      end
    end else begin
      stage[2] = stage[1];
      stage[1] = stage[0];
      stage[0] = '{valid: fab_n_valid, data: fab_n_data, last: fab_n_last, id: fab_n_id, resp: fab_n_resp};
      first_word[2] = first_word[1];
      first_word[1] = first_word[0];
      first_word[0] = release_edges == hold_edges + 1;
    end
    reset_seen_since_edge = !fabric_rst_n;
    #0.1;
    if (force_valid) begin
      force_left = 4;
      force_valid = 0;
    end
    if (running) begin
      w = random_word();
      if (force_left > 0) begin
        w.valid = 1;
        force_left--;
      end
      fab_n_valid = w.valid;
      fab_n_data = w.data;
      fab_n_last = w.last;
      fab_n_id = w.id;
      fab_n_resp = w.resp;
      if (w.valid) words_sent++;
    end else if (!presented) begin
      fab_n_valid = 0;
    end
  end

  // CHECK
  // Sampled half a cycle after each edge. Right after an asynchronous
  // assertion either the old word or an idle output is accepted.
  always @(negedge fabric_clk) begin
    word_t e;
    e = stage[2];
    if (running) begin
      if (reset_seen_since_edge && !fab_s_valid) begin
      end else if (fab_s_valid !== e.valid) begin
        errors++;
        last_error = $sformatf("fab_s_valid %b, expected %b", fab_s_valid, e.valid);
        $display("ERROR %0t feed-through: %s", $realtime, last_error);
      end else if (e.valid) begin
        if (fab_s_data !== e.data || fab_s_last !== e.last || fab_s_id !== e.id || fab_s_resp !== e.resp) begin
          errors++;
          last_error = $sformatf("word id %02h: got id %02h last %b resp %0d data %h.., expected data %h..",
                                 e.id, fab_s_id, fab_s_last, fab_s_resp, fab_s_data[63:0], e.data[63:0]);
          $display("ERROR %0t feed-through: %s", $realtime, last_error);
        end else begin
          words_checked++;
          if (first_word[2]) edge_words++;
        end
      end
    end
  end

endmodule

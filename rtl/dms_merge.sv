// Streaming merge of the incoming pair words with this tile's own lists, one word a
// cycle, window by window. The current window's entries are held sorted in the work
// register. Each cycle the larger of the incoming word and the work head is sent; when the
// head wins, the incoming word is inserted into the rest of the work register. The other
// windows wait in the bank, which is copied from the lists at the edge that makes them final
// and moves one window up at the end of each window.
module dms_merge
  import dms_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset_n,

  input  logic                                     lists_final,
  input  pair_word_t [WINDOWS-1:0][PAIRS_KEPT-1:0] list_words,
  input  pair_word_t                               in_pair,

  output logic                                     merge_active,
  output pair_word_t                               merged_pair
);

  localparam int SLOT_WIDTH = $clog2(PAIRS_KEPT);
  localparam int WINDOW_WIDTH = $clog2(WINDOWS);

  logic                    running;
  logic [SLOT_WIDTH-1:0]   slot;
  logic [WINDOW_WIDTH-1:0] window;
  logic                    window_last;

  pair_word_t [PAIRS_KEPT-1:0]              work;
  pair_word_t [PAIRS_KEPT-1:0]              source;
  pair_word_t [PAIRS_KEPT-1:0]              work_next;
  pair_word_t [WINDOWS-1:1][PAIRS_KEPT-1:0] bank;
  logic [PAIRS_KEPT:0]                      in_beats;

  // Position in the result stream; word 0 is in the input register while lists_final is high
  assign merge_active = lists_final | running;
  assign window_last = slot == SLOT_WIDTH'(PAIRS_KEPT - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      slot <= '0;
      window <= '0;
    end else if (merge_active) begin
      if (window_last) begin
        slot <= '0;
        window <= window + 1'b1;
        if (window == WINDOW_WIDTH'(WINDOWS - 1)) begin
          running <= 1'b0;
        end
      end else begin
        slot <= slot + 1'b1;
        running <= 1'b1;
      end
    end
  end

  // Window 0 starts before the bank is loaded, so it reads the final lists directly
  assign source = lists_final ? list_words[0] : work;

  // in_beats[i] is high when the incoming word goes above source entry i
  always_comb begin
    for (int i = 0; i < PAIRS_KEPT; i++) begin
      in_beats[i] = pair_beats(in_pair, source[i]);
    end
    in_beats[PAIRS_KEPT] = 1'b1;
  end

  assign merged_pair = in_beats[0] ? in_pair : source[0];

  // Head sent: the incoming word is inserted below the entries it does not beat
  always_comb begin
    for (int i = 0; i < PAIRS_KEPT; i++) begin
      if (!in_beats[i + 1]) begin
        work_next[i] = source[(i + 1 < PAIRS_KEPT) ? i + 1 : i];
      end else if (!in_beats[i]) begin
        work_next[i] = in_pair;
      end else begin
        work_next[i] = source[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      work <= '0;
    end else if (merge_active && window_last) begin
      work <= bank[1];
    end else begin
      work <= work_next;
    end
  end

  // Bank of windows 1 to 3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank <= '0;
    end else if (lists_final) begin
      bank <= list_words[WINDOWS-1:1];
    end else if (merge_active && window_last) begin
      for (int w = 1; w < WINDOWS - 1; w++) begin
        bank[w] <= bank[w + 1];
      end
      bank[WINDOWS-1] <= '0;
    end
  end

endmodule

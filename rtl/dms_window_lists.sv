// Window lists of one tile. Stage 8 orders the two lanes' pairs by key into an upper and a
// lower pair, with a hit flag of each for every window. Stage 9 inserts both into the four
// sorted lists in one cycle: each new pair is compared with every held entry, and every slot
// takes one of five sources. At the edge that makes the lists final they are cleared; the
// merge takes their contents at that same edge.
module dms_window_lists
  import dms_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic [INDEX_WIDTH-2:0]       tile_index,

  // Stage 8 logic of both lanes
  input  logic [1:0][WINDOWS-1:0]      lane_hits,
  input  logic [1:0][PT_SUM_WIDTH-1:0] lane_pt_sum,
  input  logic [1:0][MASS_CODE_WIDTH-1:0] lane_code,
  input  logic [INDEX_WIDTH-1:0]       partner_index,

  input  logic                         lists_final,
  output pair_word_t [WINDOWS-1:0][PAIRS_KEPT-1:0] list_words
);

  localparam int RANK_WIDTH = 1 + PT_SUM_WIDTH + 1 + INDEX_WIDTH;

  // The anchor is 2k + lane, so an entry keeps only the lane
  typedef struct packed {
    logic                       valid;
    logic [PT_SUM_WIDTH-1:0]    pt_sum;
    logic                       lane;
    logic [INDEX_WIDTH-1:0]     partner;
    logic [MASS_CODE_WIDTH-1:0] code;
  } entry_t;

  logic                       swap;
  logic [WINDOWS-1:0]         upper_hits;
  logic [WINDOWS-1:0]         lower_hits;
  logic [PT_SUM_WIDTH-1:0]    upper_pt_sum;
  logic                       upper_lane;
  logic [MASS_CODE_WIDTH-1:0] upper_code;
  logic [PT_SUM_WIDTH-1:0]    lower_pt_sum;
  logic [MASS_CODE_WIDTH-1:0] lower_code;
  logic [INDEX_WIDTH-1:0]     partner;

  entry_t                     upper_entry;
  entry_t                     lower_entry;
  logic [RANK_WIDTH-1:0]      upper_rank;
  logic [RANK_WIDTH-1:0]      lower_rank;

  entry_t [WINDOWS-1:0][PAIRS_KEPT-1:0] lists;
  entry_t [WINDOWS-1:0][PAIRS_KEPT-1:0] lists_next;

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [RANK_WIDTH-1:0] entry_rank(input entry_t entry);
    return {entry.valid, entry.pt_sum, ~entry.lane, ~entry.partner};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // Stage 8: order by key; equal sums go to lane 0, the lower anchor
  assign swap = (|lane_hits[1]) & (~(|lane_hits[0]) | (lane_pt_sum[1] > lane_pt_sum[0]));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upper_hits <= '0;
      lower_hits <= '0;
    end else begin
      upper_hits <= swap ? lane_hits[1] : lane_hits[0];
      lower_hits <= swap ? lane_hits[0] : lane_hits[1];
    end
  end

  always_ff @(posedge clk) begin
    upper_pt_sum <= swap ? lane_pt_sum[1] : lane_pt_sum[0];
    upper_code <= swap ? lane_code[1] : lane_code[0];
    lower_pt_sum <= swap ? lane_pt_sum[0] : lane_pt_sum[1];
    lower_code <= swap ? lane_code[0] : lane_code[1];
    upper_lane <= swap;
    partner <= partner_index;
  end

  // Stage 9: two-pair insert
  assign upper_entry = '{valid: 1'b1, pt_sum: upper_pt_sum, lane: upper_lane, partner: partner, code: upper_code};
  assign lower_entry = '{valid: 1'b1, pt_sum: lower_pt_sum, lane: ~upper_lane, partner: partner, code: lower_code};
  assign upper_rank = entry_rank(upper_entry);
  assign lower_rank = entry_rank(lower_entry);

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      logic [PAIRS_KEPT-1:0] upper_beats;
      logic [PAIRS_KEPT-1:0] lower_beats;
      logic [PAIRS_KEPT+1:0] upper_above;
      logic [PAIRS_KEPT+1:0] lower_above;

      // upper_above[i + 2] is high when the upper pair goes above held entry i
      for (int i = 0; i < PAIRS_KEPT; i++) begin
        upper_beats[i] = upper_hits[w] & (upper_rank > entry_rank(lists[w][i]));
        lower_beats[i] = lower_hits[w] & (lower_rank > entry_rank(lists[w][i]));
      end
      upper_above = {upper_beats, 2'b00};
      lower_above = {lower_beats, 2'b00};

      for (int i = 0; i < PAIRS_KEPT; i++) begin
        entry_t held;
        entry_t held_1;
        entry_t held_2;
        held = lists[w][i];
        held_1 = (i >= 1) ? lists[w][(i >= 1) ? i - 1 : 0] : '0;
        held_2 = (i >= 2) ? lists[w][(i >= 2) ? i - 2 : 0] : '0;

        if (upper_hits[w]) begin
          // Upper pair at the first slot it beats, lower pair one further down
          if (!upper_above[i + 2]) begin
            lists_next[w][i] = held;
          end else if (!upper_above[i + 1]) begin
            lists_next[w][i] = upper_entry;
          end else if (!lower_above[i + 1]) begin
            lists_next[w][i] = held_1;
          end else if (!lower_above[i]) begin
            lists_next[w][i] = lower_entry;
          end else begin
            lists_next[w][i] = held_2;
          end
        end else begin
          // Lower pair alone
          if (!lower_above[i + 2]) begin
            lists_next[w][i] = held;
          end else if (!lower_above[i + 1]) begin
            lists_next[w][i] = lower_entry;
          end else begin
            lists_next[w][i] = held_1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || lists_final) begin
      lists <= '0;
    end else begin
      lists <= lists_next;
    end
  end

  // Pair words for the merge
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      for (int i = 0; i < PAIRS_KEPT; i++) begin
        list_words[w][i].valid = lists[w][i].valid;
        list_words[w][i].pt_sum = lists[w][i].pt_sum;
        list_words[w][i].anchor = lists[w][i].valid ? {tile_index, lists[w][i].lane} : '0;
        list_words[w][i].partner = lists[w][i].partner;
        list_words[w][i].exponent = lists[w][i].code[MASS_CODE_WIDTH-1:MANTISSA_WIDTH];
        list_words[w][i].mantissa = lists[w][i].code[MANTISSA_WIDTH-1:0];
      end
    end
  end

endmodule

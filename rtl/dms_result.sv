// Result path from tile 11 to the res_* outputs. Pair word 0 of a crossing reaches the return
// register a fixed 32 cycles after tile 11's out_first, and the next crossing's out_first can
// come before that, so two start timers take the firsts in turn. The window bits are taken
// from each window's best word as it passes and sent with the last word. rst_n clears the
// outputs from the first cycle of a core reset.
module dms_result
  import dms_pkg::*;
  import dms_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_reset_n,

  input  logic [PAIR_WIDTH-1:0] tile_pair,
  input  logic                  tile_first,

  output logic [PAIR_WIDTH-1:0] res_data,
  output logic                  res_valid,
  output logic                  res_first,
  output logic                  res_last,
  output logic [WINDOWS-1:0]    res_window,

  output logic [WINDOWS-1:0]    window_hits
);

  localparam int WORD_BITS = $clog2(RESULT_WORDS);
  localparam logic [WORD_BITS-1:0] LAST_WORD = WORD_BITS'(RESULT_WORDS - 1);

  // The timer starts in the cycle after return_first and ends one cycle before word 0 is in
  // the return register, when the word count starts
  localparam int TIMER_LOAD = FIRST_TO_RESULT - 2;
  localparam int TIMER_BITS = $clog2(TIMER_LOAD + 1);

  logic [PAIR_WIDTH-1:0]      return_pair;
  logic                       return_first;
  logic [1:0]                 timer_active;
  logic [1:0][TIMER_BITS-1:0] timer_count;
  logic [1:0]                 timer_done;
  logic [1:0]                 timer_load;
  logic                       streaming;
  logic [WORD_BITS-1:0]       word_index;
  logic                       word_valid;
  logic                       word_first;
  logic                       word_last;
  logic [WINDOWS-1:0]         best_valid;

  // Return register
  always_ff @(posedge clk) begin
    return_pair <= tile_pair;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      return_first <= 1'b0;
    end else begin
      return_first <= tile_first;
    end
  end

  // Start timers, the first free one takes the next crossing
  assign timer_load[0] = return_first & !timer_active[0];
  assign timer_load[1] = return_first & timer_active[0];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      timer_active <= '0;
      timer_count <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (timer_load[i]) begin
          timer_active[i] <= 1'b1;
          timer_count[i] <= TIMER_BITS'(TIMER_LOAD);
        end else if (timer_done[i]) begin
          timer_active[i] <= 1'b0;
        end else if (timer_active[i]) begin
          timer_count[i] <= timer_count[i] - 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_timer_done
    assign timer_done[i] = timer_active[i] & (timer_count[i] == '0);
  end

  // Word count, word_index is the word held in the return register
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      streaming <= 1'b0;
      word_index <= '0;
    end else if (|timer_done) begin
      streaming <= 1'b1;
      word_index <= '0;
    end else if (streaming) begin
      streaming <= word_index != LAST_WORD;
      word_index <= word_index + 1'b1;
    end
  end

  assign word_valid = rst_n & streaming;
  assign word_first = word_valid & (word_index == '0);
  assign word_last = word_valid & (word_index == LAST_WORD);

  // Best word of each window
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      best_valid <= '0;
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (streaming && word_index == WORD_BITS'(w * PAIRS_KEPT)) begin
          best_valid[w] <= return_pair[PAIR_VALID_BIT];
        end
      end
    end
  end

  // The counts need not see rst_n, because a count in the two cycles before the core reset
  // registers assert is cleared by them
  assign window_hits = {WINDOWS{streaming && word_index == LAST_WORD}} & best_valid;

  // Output registers
  always_ff @(posedge clk) begin
    res_data <= word_valid ? return_pair : '0;
    res_valid <= word_valid;
    res_first <= word_first;
    res_last <= word_last;
    res_window <= {WINDOWS{word_last}} & best_valid;
  end

endmodule

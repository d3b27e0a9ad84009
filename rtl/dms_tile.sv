// Pair tile k of the chain. Every chain word passes from the input register to the output
// register in two cycles. Time t counts from the cycle in which candidate 0 of a crossing is
// in the input register: lanes 2k and 2k+1 capture their anchors at t = 2k and 2k+1, pair
// them with each later candidate, and the window lists are final at t = 32. The result
// stream enters at t = 32 and leaves merged with this tile's lists from t = 33.
module dms_tile
  import dms_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  tile_index,
  input  logic [47:0] in_cand,
  input  logic        in_first,
  input  logic [35:0] in_pair,
  input  logic [7:0]  in_cfg,
  input  logic        in_cfg_valid,
  input  logic        in_cfg_apply,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [47:0] out_cand,
  output logic        out_first,
  output logic [35:0] out_pair,
  output logic [7:0]  out_cfg,
  output logic        out_cfg_valid,
  output logic        out_cfg_apply,
  output logic [3:0]  scan_out
);

  localparam int TAIL_WIDTH = $clog2(LANE_STAGES + 1);

  if (PAIRS_KEPT < 3 || PAIRS_KEPT > 6) begin : g_pairs_kept_check
    $error("PAIRS_KEPT must be 3 to 6");
  end

  logic                                     reset_n;
  logic [3:0]                               tile_index_r;

  candidate_t                               cand_r;
  logic                                     first_r;
  pair_word_t                               pair_r;
  logic [7:0]                               cfg_r;
  logic                                     cfg_valid_r;
  logic                                     cfg_apply_r;

  logic [INDEX_WIDTH-1:0]                   cand_count;
  logic                                     cand_running;
  logic [INDEX_WIDTH-1:0]                   cand_index;
  logic                                     cand_active;
  logic [TAIL_WIDTH-1:0]                    tail_count;
  logic                                     lists_final;

  logic [QUALITY_WIDTH-1:0]                 quality_min;
  logic [ISO_WIDTH-1:0]                     iso_cut;
  logic [DIST_WIDTH-1:0]                    cone_r2;
  window_settings_t [WINDOWS-1:0]           windows;

  logic                                     partner_take;
  logic [PT_WIDTH-1:0]                      partner_pt;
  logic [ISO_WIDTH-1:0]                     partner_iso;
  logic [DEPOSIT_WIDTH-1:0]                 partner_deposit;
  logic                                     partner_charge;
  logic                                     partner_iso_outside_ok;
  logic [INDEX_WIDTH-1:0]                   partner_index;

  logic [1:0]                               lane_activity;
  logic [1:0][WINDOWS-1:0]                  lane_hits;
  logic [1:0][PT_SUM_WIDTH-1:0]             lane_pt_sum;
  logic [1:0][MASS_CODE_WIDTH-1:0]          lane_code;

  pair_word_t [WINDOWS-1:0][PAIRS_KEPT-1:0] list_words;
  logic                                     merge_active;
  pair_word_t                               merged_pair;

  // Reset distribution register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input register. It takes no reset: the internal reset ends a cycle after rst_n, and a
  // word in the first cycle after the reset must still be taken. Upstream output registers
  // are reset, so it holds zeros while the chain is in reset.
  always_ff @(posedge clk) begin
    tile_index_r <= tile_index;
    cand_r <= in_cand;
    first_r <= in_first;
    pair_r <= in_pair;
    cfg_r <= in_cfg;
    cfg_valid_r <= in_cfg_valid;
    cfg_apply_r <= in_cfg_apply;
  end

  // Index of the candidate in the input register, 0 .. 23
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_count <= '0;
      cand_running <= 1'b0;
    end else if (first_r) begin
      cand_count <= INDEX_WIDTH'(1);
      cand_running <= 1'b1;
    end else if (cand_running) begin
      cand_count <= cand_count + 1'b1;
      cand_running <= cand_count != INDEX_WIDTH'(LAST_CANDIDATE);
    end
  end

  assign cand_index = first_r ? '0 : cand_count;
  assign cand_active = first_r | cand_running;

  // Lists final at t = 32, nine cycles after the last candidate; the next crossing's
  // candidates may already be passing, so this count runs on its own
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_count <= '0;
      lists_final <= 1'b0;
    end else begin
      if (cand_running && cand_count == INDEX_WIDTH'(LAST_CANDIDATE)) begin
        tail_count <= TAIL_WIDTH'(1);
      end else if (tail_count != '0) begin
        tail_count <= (tail_count == TAIL_WIDTH'(LANE_STAGES - 1)) ? '0 : tail_count + 1'b1;
      end
      lists_final <= tail_count == TAIL_WIDTH'(LANE_STAGES - 1);
    end
  end

  // Configuration
  dms_cfg_stage u_cfg_stage (
    .clk         (clk),
    .reset_n     (reset_n),
    .cfg         (cfg_r),
    .cfg_valid   (cfg_valid_r),
    .cand_first  (first_r),
    .cfg_apply   (cfg_apply_r),
    .quality_min (quality_min),
    .iso_cut     (iso_cut),
    .cone_r2     (cone_r2),
    .windows     (windows)
  );

  // Pair lanes for anchors 2k and 2k + 1
  dms_partner_stage u_partner_stage (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .cand                   (cand_r),
    .cand_index             (cand_index),
    .lane_activity          (lane_activity),
    .quality_min            (quality_min),
    .iso_cut                (iso_cut),
    .partner_take           (partner_take),
    .partner_pt             (partner_pt),
    .partner_iso            (partner_iso),
    .partner_deposit        (partner_deposit),
    .partner_charge         (partner_charge),
    .partner_iso_outside_ok (partner_iso_outside_ok),
    .partner_index          (partner_index)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    dms_lane u_lane (
      .clk                    (clk),
      .reset_n                (reset_n),
      .scan_en                (scan_en),
      .anchor_index           ({tile_index_r, 1'(lane)}),
      .cand                   (cand_r),
      .cand_index             (cand_index),
      .cand_active            (cand_active),
      .partner_take           (partner_take),
      .partner_pt             (partner_pt),
      .partner_iso            (partner_iso),
      .partner_deposit        (partner_deposit),
      .partner_charge         (partner_charge),
      .partner_iso_outside_ok (partner_iso_outside_ok),
      .quality_min            (quality_min),
      .iso_cut                (iso_cut),
      .cone_r2                (cone_r2),
      .windows                (windows),
      .pair_activity          (lane_activity[lane]),
      .window_hits            (lane_hits[lane]),
      .pt_sum                 (lane_pt_sum[lane]),
      .code                   (lane_code[lane])
    );
  end

  // Window lists and merge
  dms_window_lists u_window_lists (
    .clk           (clk),
    .reset_n       (reset_n),
    .tile_index    (tile_index_r),
    .lane_hits     (lane_hits),
    .lane_pt_sum   (lane_pt_sum),
    .lane_code     (lane_code),
    .partner_index (partner_index),
    .lists_final   (lists_final),
    .list_words    (list_words)
  );

  dms_merge u_merge (
    .clk          (clk),
    .reset_n      (reset_n),
    .lists_final  (lists_final),
    .list_words   (list_words),
    .in_pair      (pair_r),
    .merge_active (merge_active),
    .merged_pair  (merged_pair)
  );

  // Output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_cand <= '0;
      out_first <= 1'b0;
      out_pair <= '0;
      out_cfg <= '0;
      out_cfg_valid <= 1'b0;
      out_cfg_apply <= 1'b0;
    end else begin
      out_cand <= cand_r;
      out_first <= first_r;
      out_pair <= merge_active ? merged_pair : '0;
      out_cfg <= cfg_r;
      out_cfg_valid <= cfg_valid_r;
      out_cfg_apply <= cfg_apply_r;
    end
  end

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule

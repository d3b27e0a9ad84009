// One pair lane: it captures its anchor as the candidate passes and pairs it with every
// later candidate of the crossing, one pair a cycle, through stages 1 to 8. The stage 8
// logic (window compares and mass code) feeds the window lists, which hold the stage 8
// register. Data registers sit behind the lane's clock gate and carry no reset; the
// valid flags run on the free clock, so a pair that fails a check stops clocking the lane.
module dms_lane
  import dms_pkg::*;
  import dms_tables_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,
  input  logic [INDEX_WIDTH-1:0]         anchor_index,

  // Stage 0: the tile input register and its position in the crossing
  input  candidate_t                     cand,
  input  logic [INDEX_WIDTH-1:0]         cand_index,
  input  logic                           cand_active,
  input  logic                           partner_take,

  // Partner fields of the shared stage 1 and 2 registers
  input  logic [PT_WIDTH-1:0]            partner_pt,
  input  logic [ISO_WIDTH-1:0]           partner_iso,
  input  logic [DEPOSIT_WIDTH-1:0]       partner_deposit,
  input  logic                           partner_charge,
  input  logic                           partner_iso_outside_ok,

  // Active settings, each switched as candidate 0 passes the stage that reads it
  input  logic [QUALITY_WIDTH-1:0]       quality_min,
  input  logic [ISO_WIDTH-1:0]           iso_cut,
  input  logic [DIST_WIDTH-1:0]          cone_r2,
  input  window_settings_t [WINDOWS-1:0] windows,

  output logic                           pair_activity,

  // Stage 8 logic
  output logic [WINDOWS-1:0]             window_hits,
  output logic [PT_SUM_WIDTH-1:0]        pt_sum,
  output logic [MASS_CODE_WIDTH-1:0]     code
);

  localparam int PRODUCT_HALF = COSH_DIFF_WIDTH / 2;
  localparam int PRODUCT_PART_WIDTH = PT_PRODUCT_WIDTH + PRODUCT_HALF;
  localparam int MASS_WIDE_WIDTH = PT_PRODUCT_WIDTH + COSH_DIFF_WIDTH - MASS_SHIFT;

  logic                          gated_clk;
  logic                          capture;
  logic                          pair_slot;
  logic                          anchor_take;
  logic [7:0]                    pair_valid;
  logic                          gate_enable;

  // verilator lint_off UNUSEDSIGNAL
  candidate_t                    anchor;
  // verilator lint_on UNUSEDSIGNAL
  logic                          anchor_valid;

  logic [DETA_WIDTH-1:0]         deta;
  logic [FPHI_WIDTH-1:0]         fphi;
  logic                          isolated;

  logic [DETA_WIDTH-1:0]         stage1_deta;
  logic [FPHI_WIDTH-1:0]         stage1_fphi;

  logic [DETA_WIDTH-1:0]         stage2_deta;
  logic [FPHI_WIDTH-1:0]         stage2_fphi;
  logic [PT_PRODUCT_WIDTH-1:0]   stage2_pt_product;
  logic [PT_SUM_WIDTH-1:0]       stage2_pt_sum;
  logic [DIST_WIDTH-1:0]         stage2_dist;
  logic                          stage2_anchor_inside_ok;
  logic                          stage2_anchor_outside_ok;
  logic                          stage2_partner_inside_ok;
  logic                          stage2_opposite;

  logic [COSH_WIDTH-1:0]         stage3_cosh;
  logic signed [COS_WIDTH-1:0]   stage3_cos;
  logic [PT_PRODUCT_WIDTH-1:0]   stage3_pt_product;
  logic [PT_SUM_WIDTH-1:0]       stage3_pt_sum;
  logic                          stage3_opposite;

  logic [COSH_DIFF_WIDTH-1:0]    stage4_diff;
  logic [PT_PRODUCT_WIDTH-1:0]   stage4_pt_product;
  logic [PT_SUM_WIDTH-1:0]       stage4_pt_sum;
  logic                          stage4_opposite;

  logic [PRODUCT_PART_WIDTH-1:0] stage5_product_high;
  logic [PRODUCT_PART_WIDTH-1:0] stage5_product_low;
  logic [PT_SUM_WIDTH-1:0]       stage5_pt_sum;
  logic                          stage5_opposite;

  logic [MASS_WIDE_WIDTH-1:0]    stage6_mass_wide;
  logic [PT_SUM_WIDTH-1:0]       stage6_pt_sum;
  logic                          stage6_opposite;

  logic [MASS_WIDTH-1:0]         stage7_mass;
  logic [PT_SUM_WIDTH-1:0]       stage7_pt_sum;
  logic                          stage7_opposite;

  // Anchor capture and pair formation
  assign capture = cand_active & (cand_index == anchor_index);
  assign pair_slot = cand_active & (cand_index > anchor_index);
  assign anchor_take = anchor_valid & (anchor.quality >= quality_min);
  assign pair_valid[0] = pair_slot & anchor_take & partner_take;

  // Clock gate
  assign pair_activity = |pair_valid[6:0];
  assign gate_enable = pair_activity | (capture & cand.valid) | ~reset_n;

  dms_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Valid flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      anchor_valid <= 1'b0;
      pair_valid[7:1] <= '0;
    end else begin
      if (capture) begin
        anchor_valid <= cand.valid;
      end
      pair_valid[1] <= pair_valid[0];
      pair_valid[2] <= pair_valid[1];
      pair_valid[3] <= pair_valid[2] & isolated;
      pair_valid[7:4] <= pair_valid[6:3];
    end
  end

  // Anchor fields are read up to stage 2, before the next crossing's capture
  always_ff @(posedge gated_clk) begin
    if (capture) begin
      anchor <= cand;
    end
  end

  // Stage 1: differences and the phi fold
  dms_pair_difference u_difference (
    .eta_a (anchor.eta),
    .eta_b (cand.eta),
    .phi_a (anchor.phi),
    .phi_b (cand.phi),
    .deta  (deta),
    .fphi  (fphi)
  );

  always_ff @(posedge gated_clk) begin
    stage1_deta <= deta;
    stage1_fphi <= fphi;
  end

  // Stage 2: pT product and sum, cone distance, isolation cuts. The cut after a deposit is
  // taken, max(iso - deposit, 0) <= cut, is the same test as iso <= cut + deposit.
  // Cone and isolation are settled here and in stage 3, so that later stages carry one
  // valid bit in place of the distance and the four isolation fields.
  always_ff @(posedge gated_clk) begin
    stage2_deta <= stage1_deta;
    stage2_fphi <= stage1_fphi;
    stage2_pt_product <= anchor.pt * partner_pt;
    stage2_pt_sum <= anchor.pt + partner_pt;
    stage2_dist <= stage1_deta * stage1_deta + stage1_fphi * stage1_fphi;
    stage2_anchor_inside_ok <= ({1'b0, anchor.iso} <= {1'b0, iso_cut} + (ISO_WIDTH + 1)'(partner_deposit));
    stage2_anchor_outside_ok <= (anchor.iso <= iso_cut);
    stage2_partner_inside_ok <= ({1'b0, partner_iso} <= {1'b0, iso_cut} + (ISO_WIDTH + 1)'(anchor.deposit));
    stage2_opposite <= anchor.charge ^ partner_charge;
  end

  // Stage 3: table lookups, cone and isolation
  always_comb begin
    if (stage2_dist <= cone_r2) begin
      isolated = stage2_anchor_inside_ok & stage2_partner_inside_ok;
    end else begin
      isolated = stage2_anchor_outside_ok & partner_iso_outside_ok;
    end
  end

  // The fold keeps fphi within the table; the guard only gives the other codes a value
  always_ff @(posedge gated_clk) begin
    stage3_cosh <= COSH_TABLE[stage2_deta];
    stage3_cos <= (stage2_fphi < FPHI_WIDTH'(COS_ENTRIES)) ? COS_TABLE[stage2_fphi] : '0;
    stage3_pt_product <= stage2_pt_product;
    stage3_pt_sum <= stage2_pt_sum;
    stage3_opposite <= stage2_opposite;
  end

  // Stage 4: COSH - COS, never negative, so 18 bits hold it
  always_ff @(posedge gated_clk) begin
    stage4_diff <= COSH_DIFF_WIDTH'(stage3_cosh - COSH_DIFF_WIDTH'(stage3_cos));
    stage4_pt_product <= stage3_pt_product;
    stage4_pt_sum <= stage3_pt_sum;
    stage4_opposite <= stage3_opposite;
  end

  // Stage 5: two 18 x 9 partial products
  always_ff @(posedge gated_clk) begin
    stage5_product_high <= stage4_pt_product * stage4_diff[COSH_DIFF_WIDTH-1:PRODUCT_HALF];
    stage5_product_low <= stage4_pt_product * stage4_diff[PRODUCT_HALF-1:0];
    stage5_pt_sum <= stage4_pt_sum;
    stage5_opposite <= stage4_opposite;
  end

  // Stage 6: (high * 512 + low) >> 9
  always_ff @(posedge gated_clk) begin
    stage6_mass_wide <= stage5_product_high + (stage5_product_low >> MASS_SHIFT);
    stage6_pt_sum <= stage5_pt_sum;
    stage6_opposite <= stage5_opposite;
  end

  // Stage 7: saturation to 24 bits
  always_ff @(posedge gated_clk) begin
    if (|stage6_mass_wide[MASS_WIDE_WIDTH-1:MASS_WIDTH]) begin
      stage7_mass <= '1;
    end else begin
      stage7_mass <= stage6_mass_wide[MASS_WIDTH-1:0];
    end
    stage7_pt_sum <= stage6_pt_sum;
    stage7_opposite <= stage6_opposite;
  end

  // Stage 8: window compares and mass code
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      window_hits[w] = pair_valid[7]
                     & windows[w].enable
                     & (~windows[w].opposite | stage7_opposite)
                     & (stage7_mass >= windows[w].low)
                     & (stage7_mass <= windows[w].high);
    end
  end

  assign pt_sum = stage7_pt_sum;
  assign code = mass_code(stage7_mass);

endmodule

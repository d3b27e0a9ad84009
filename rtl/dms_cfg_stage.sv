// Configuration staging and apply. Every byte that passes with cfg_valid shifts into the
// staging register, so after an image has passed it holds the image, byte 0 lowest. An
// apply token enters with candidate 0 of the marked crossing and walks the lane stages;
// each setting is loaded from staging as the token leaves the stage before the first one
// that reads it, so the pairs of one crossing all see one image.
module dms_cfg_stage
  import dms_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,

  input  logic [7:0]                     cfg,
  input  logic                           cfg_valid,
  input  logic                           cand_first,
  input  logic                           cfg_apply,

  output logic [QUALITY_WIDTH-1:0]       quality_min,
  output logic [ISO_WIDTH-1:0]           iso_cut,
  output logic [DIST_WIDTH-1:0]          cone_r2,
  output window_settings_t [WINDOWS-1:0] windows
);

  // Lane stage whose logic reads each setting
  localparam int QUALITY_STAGE = 1;
  localparam int ISO_CUT_STAGE = 2;
  localparam int CONE_STAGE = 3;
  localparam int WINDOW_STAGE = 8;

  logic [CFG_BITS-1:0]   staging;
  settings_t             staged;
  logic [DIST_WIDTH-1:0] staged_cone;
  logic [WINDOW_STAGE-1:0] apply_token;

  // Staging shift register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staging <= '0;
    end else if (cfg_valid) begin
      staging <= {cfg, staging[CFG_BITS-1:8]};
    end
  end

  assign staged = cfg_unpack(staging);

  // The cone distance has 19 bits, so a larger radius is held as all ones
  always_comb begin
    if (|staged.cone_r2[CONE_WIDTH-1:DIST_WIDTH]) begin
      staged_cone = '1;
    end else begin
      staged_cone = staged.cone_r2[DIST_WIDTH-1:0];
    end
  end

  // Apply token, apply_token[s] is high while candidate 0 is in lane stage s
  assign apply_token[0] = cand_first & cfg_apply;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply_token[WINDOW_STAGE-1:1] <= '0;
    end else begin
      apply_token[WINDOW_STAGE-1:1] <= apply_token[WINDOW_STAGE-2:0];
    end
  end

  // Active settings
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quality_min <= '0;
      iso_cut <= '0;
      cone_r2 <= '0;
      windows <= '0;
    end else begin
      if (apply_token[QUALITY_STAGE-1]) begin
        quality_min <= staged.quality_min;
      end
      if (apply_token[ISO_CUT_STAGE-1]) begin
        iso_cut <= staged.iso_cut;
      end
      if (apply_token[CONE_STAGE-1]) begin
        cone_r2 <= staged_cone;
      end
      if (apply_token[WINDOW_STAGE-1]) begin
        windows <= staged.window;
      end
    end
  end

endmodule

// Shared sizes, word formats and helpers of the di-muon selector.
package dms_pkg;

  // verilator lint_off UNUSEDPARAM
  // verilator lint_off UNUSEDSIGNAL

  // Sizing
  parameter int PAIRS_KEPT = 6;
  localparam int WINDOWS = 4;
  localparam int RESULT_WORDS = WINDOWS * PAIRS_KEPT;

  // Crossing
  localparam int CANDIDATES = 24;
  localparam int CROSSING_CYCLES = 25;
  localparam int INDEX_WIDTH = 5;
  localparam int LAST_CANDIDATE = CANDIDATES - 1;

  // Lane pipeline: stage 0 is the tile input register, stage 9 the window lists
  localparam int LANE_STAGES = 9;
  localparam int LISTS_FINAL_CYCLE = LAST_CANDIDATE + LANE_STAGES;

  // Candidate word
  localparam int CAND_WIDTH = 48;
  localparam int PT_WIDTH = 9;
  localparam int ETA_WIDTH = 9;
  localparam int PHI_WIDTH = 10;
  localparam int QUALITY_WIDTH = 4;
  localparam int ISO_WIDTH = 8;
  localparam int DEPOSIT_WIDTH = 6;
  localparam int PHI_BINS = 576;
  localparam int PHI_HALF_TURN = PHI_BINS / 2;

  localparam int CAND_PT_LSB = 0;
  localparam int CAND_ETA_LSB = 9;
  localparam int CAND_PHI_LSB = 18;
  localparam int CAND_CHARGE_BIT = 28;
  localparam int CAND_QUALITY_LSB = 29;
  localparam int CAND_ISO_LSB = 33;
  localparam int CAND_DEPOSIT_LSB = 41;
  localparam int CAND_VALID_BIT = 47;

  typedef struct packed {
    logic                            valid;
    logic [DEPOSIT_WIDTH-1:0]        deposit;
    logic [ISO_WIDTH-1:0]            iso;
    logic [QUALITY_WIDTH-1:0]        quality;
    logic                            charge;
    logic [PHI_WIDTH-1:0]            phi;
    logic signed [ETA_WIDTH-1:0]     eta;
    logic [PT_WIDTH-1:0]             pt;
  } candidate_t;

  // Pair arithmetic
  localparam int DETA_WIDTH = 9;
  localparam int FPHI_WIDTH = 9;
  localparam int DIST_WIDTH = 19;
  localparam int PT_PRODUCT_WIDTH = 2 * PT_WIDTH;
  localparam int PT_SUM_WIDTH = PT_WIDTH + 1;
  localparam int COSH_DIFF_WIDTH = 18;
  localparam int MASS_SHIFT = 9;
  localparam int MASS_WIDTH = 24;

  // Pair word
  localparam int PAIR_WIDTH = 36;
  localparam int EXPONENT_WIDTH = 4;
  localparam int MANTISSA_WIDTH = 11;
  localparam int MASS_CODE_WIDTH = EXPONENT_WIDTH + MANTISSA_WIDTH;
  localparam int PAIR_KEY_WIDTH = PT_SUM_WIDTH + 2 * INDEX_WIDTH;

  localparam int PAIR_MANTISSA_LSB = 0;
  localparam int PAIR_EXPONENT_LSB = 11;
  localparam int PAIR_PARTNER_LSB = 15;
  localparam int PAIR_ANCHOR_LSB = 20;
  localparam int PAIR_PT_SUM_LSB = 25;
  localparam int PAIR_VALID_BIT = 35;

  typedef struct packed {
    logic                          valid;
    logic [PT_SUM_WIDTH-1:0]       pt_sum;
    logic [INDEX_WIDTH-1:0]        anchor;
    logic [INDEX_WIDTH-1:0]        partner;
    logic [EXPONENT_WIDTH-1:0]     exponent;
    logic [MANTISSA_WIDTH-1:0]     mantissa;
  } pair_word_t;

  // Configuration image, byte 0 first on the chain
  localparam int CFG_BYTES = 33;
  localparam int CFG_BITS = 8 * CFG_BYTES;
  localparam int CFG_WINDOW_BYTES = 7;
  localparam int CFG_WINDOW_LOW_BYTE = 0;
  localparam int CFG_WINDOW_HIGH_BYTE = 3;
  localparam int CFG_WINDOW_CTRL_BYTE = 6;
  localparam int CFG_CTRL_ENABLE_BIT = 0;
  localparam int CFG_CTRL_OPPOSITE_BIT = 1;
  localparam int CFG_ISO_CUT_BYTE = 28;
  localparam int CFG_CONE_BYTE = 29;
  localparam int CFG_QUALITY_BYTE = 32;
  localparam int CONE_WIDTH = 24;

  typedef struct packed {
    logic [MASS_WIDTH-1:0]  low;
    logic [MASS_WIDTH-1:0]  high;
    logic                   enable;
    logic                   opposite;
  } window_settings_t;

  typedef struct packed {
    window_settings_t [WINDOWS-1:0] window;
    logic [ISO_WIDTH-1:0]           iso_cut;
    logic [CONE_WIDTH-1:0]          cone_r2;
    logic [QUALITY_WIDTH-1:0]       quality_min;
  } settings_t;

  function automatic settings_t cfg_unpack(input logic [CFG_BITS-1:0] image);
    settings_t settings;
    for (int w = 0; w < WINDOWS; w++) begin
      settings.window[w].low = image[8*(CFG_WINDOW_BYTES*w + CFG_WINDOW_LOW_BYTE) +: MASS_WIDTH];
      settings.window[w].high = image[8*(CFG_WINDOW_BYTES*w + CFG_WINDOW_HIGH_BYTE) +: MASS_WIDTH];
      settings.window[w].enable = image[8*(CFG_WINDOW_BYTES*w + CFG_WINDOW_CTRL_BYTE) + CFG_CTRL_ENABLE_BIT];
      settings.window[w].opposite = image[8*(CFG_WINDOW_BYTES*w + CFG_WINDOW_CTRL_BYTE) + CFG_CTRL_OPPOSITE_BIT];
    end
    settings.iso_cut = image[8*CFG_ISO_CUT_BYTE +: ISO_WIDTH];
    settings.cone_r2 = image[8*CFG_CONE_BYTE +: CONE_WIDTH];
    settings.quality_min = image[8*CFG_QUALITY_BYTE +: QUALITY_WIDTH];
    return settings;
  endfunction

  // Unused bits of the image are zero
  function automatic logic [CFG_BITS-1:0] cfg_pack(input settings_t settings);
    logic [CFG_BITS-1:0] image;
    image = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      image[8*(CFG_WINDOW_BYTES*w + CFG_WINDOW_LOW_BYTE) +: MASS_WIDTH] = settings.window[w].low;
      image[8*(CFG_WINDOW_BYTES*w + CFG_WINDOW_HIGH_BYTE) +: MASS_WIDTH] = settings.window[w].high;
      image[8*(CFG_WINDOW_BYTES*w + CFG_WINDOW_CTRL_BYTE) + CFG_CTRL_ENABLE_BIT] = settings.window[w].enable;
      image[8*(CFG_WINDOW_BYTES*w + CFG_WINDOW_CTRL_BYTE) + CFG_CTRL_OPPOSITE_BIT] = settings.window[w].opposite;
    end
    image[8*CFG_ISO_CUT_BYTE +: ISO_WIDTH] = settings.iso_cut;
    image[8*CFG_CONE_BYTE +: CONE_WIDTH] = settings.cone_r2;
    image[8*CFG_QUALITY_BYTE +: QUALITY_WIDTH] = settings.quality_min;
    return image;
  endfunction

  // Sort key, larger is better; ties go to the lower anchor, then partner
  function automatic logic [PAIR_KEY_WIDTH-1:0] pair_key(input pair_word_t word);
    return {word.pt_sum, ~word.anchor, ~word.partner};
  endfunction

  // An empty word never beats another word
  function automatic logic pair_beats(input pair_word_t challenger, input pair_word_t holder);
    return challenger.valid & ({1'b1, pair_key(challenger)} > {holder.valid, pair_key(holder)});
  endfunction

  // Mass code: exponent = max(bit length - 11, 0), mantissa = m2 >> exponent
  function automatic logic [MASS_CODE_WIDTH-1:0] mass_code(input logic [MASS_WIDTH-1:0] mass);
    logic [EXPONENT_WIDTH-1:0] exponent;
    logic [MANTISSA_WIDTH-1:0] mantissa;
    exponent = '0;
    for (int e = 1; e <= MASS_WIDTH - MANTISSA_WIDTH; e++) begin
      if (mass[MANTISSA_WIDTH - 1 + e]) begin
        exponent = EXPONENT_WIDTH'(e);
      end
    end
    mantissa = MANTISSA_WIDTH'(mass >> exponent);
    return {exponent, mantissa};
  endfunction

  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_on UNUSEDPARAM

endpackage

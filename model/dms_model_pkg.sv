// Untimed reference model of one crossing
package dms_model_pkg;

  import dms_pkg::PAIRS_KEPT;

  localparam int K = PAIRS_KEPT;
  localparam int WINDOWS = 4;
  localparam int WORDS = WINDOWS * K;
  localparam int CANDIDATES = 24;
  localparam int PHI_BINS = 576;
  localparam int MASS_MAX = (1 << 24) - 1;
  localparam real ETA_STEP = 0.010875;
  localparam real PI = 3.14159265358979323846;

  typedef struct packed {
    logic [WINDOWS-1:0][23:0] low;
    logic [WINDOWS-1:0][23:0] high;
    logic [WINDOWS-1:0]       enable;
    logic [WINDOWS-1:0]       opposite;
    logic [7:0]               iso_cut;
    logic [18:0]              cone_r2;
    logic [3:0]               quality_min;
  } settings_t;

  typedef struct packed {
    logic [WORDS-1:0][35:0] word;
    logic [WINDOWS-1:0]     window;
  } result_t;

  typedef struct {
    bit          valid;
    int unsigned pt_sum;
    int unsigned mass;
    int unsigned deta;
    int unsigned fphi;
    int unsigned distance;
    bit          in_cone;
    bit          isolated;
    bit          opposite_charge;
    logic [35:0] word;
    logic [19:0] key;
  } pair_t;

  // The simulator would inline package functions at every call, so the model lives in a class,
  // whose methods it keeps as functions.
  class dms_model;

    // Register defaults, which also disable every window
    static function settings_t default_settings();
      settings_t s;
      s = '0;
      for (int w = 0; w < WINDOWS; w++) begin
        s.high[w] = 24'hFFFFFF;
      end
      s.iso_cut = 8'hFF;
      return s;
    endfunction

    // Lookup tables
    static int cosh_table [512];
    static int cos_table [289];
    static bit tables_built = 1'b0;

    static function int round_nearest(input real x);
      return int'($floor(x + 0.5));
    endfunction

    static function void build_tables();
      for (int d = 0; d < 512; d++) begin
        cosh_table[d] = round_nearest(1024.0 * $cosh(d * ETA_STEP));
      end
      for (int f = 0; f < 289; f++) begin
        cos_table[f] = round_nearest(1024.0 * $cos(f * 2.0 * PI / PHI_BINS));
      end
      tables_built = 1'b1;
    endfunction

    static function int cosh_entry(input int d);
      if (!tables_built) build_tables();
      return cosh_table[d];
    endfunction

    static function int cos_entry(input int f);
      if (!tables_built) build_tables();
      return cos_table[f];
    endfunction

    // Candidate fields
    static function int unsigned cand_pt(input logic [47:0] c);
      return c[8:0];
    endfunction

    static function int cand_eta(input logic [47:0] c);
      return int'($signed(c[17:9]));
    endfunction

    static function int unsigned cand_phi(input logic [47:0] c);
      return c[27:18];
    endfunction

    static function bit cand_charge(input logic [47:0] c);
      return c[28];
    endfunction

    static function int unsigned cand_quality(input logic [47:0] c);
      return c[32:29];
    endfunction

    static function int unsigned cand_iso(input logic [47:0] c);
      return c[40:33];
    endfunction

    static function int unsigned cand_deposit(input logic [47:0] c);
      return c[46:41];
    endfunction

    static function bit cand_valid(input logic [47:0] c);
      return c[47];
    endfunction

    static function logic [47:0] make_candidate(input int unsigned pt, input int eta, input int unsigned phi,
                                                   input bit charge, input int unsigned quality,
                                                   input int unsigned iso, input int unsigned deposit,
                                                   input bit valid = 1'b1);
      logic [47:0] c;
      c[8:0] = pt[8:0];
      c[17:9] = eta[8:0];
      c[27:18] = phi[9:0];
      c[28] = charge;
      c[32:29] = quality[3:0];
      c[40:33] = iso[7:0];
      c[46:41] = deposit[5:0];
      c[47] = valid;
      return c;
    endfunction

    static function bit phi_error(input logic [47:0] c);
      return cand_valid(c) && cand_phi(c) >= PHI_BINS;
    endfunction

    static function bit takes_part(input logic [47:0] c, input settings_t s);
      return cand_valid(c) && cand_phi(c) < PHI_BINS && cand_quality(c) >= s.quality_min;
    endfunction

    // Mass code: exponent max(bit length - 11, 0), mantissa m2 >> exponent
    static function logic [14:0] mass_code(input int unsigned mass);
      int length;
      int exponent;
      length = 0;
      while (length < 32 && (mass >> length) != 0) length++;
      exponent = (length > 11) ? length - 11 : 0;
      return {4'(exponent), 11'(mass >> exponent)};
    endfunction

    // One pair, a < b
    static function pair_t evaluate_pair(input logic [47:0] ca, input logic [47:0] cb,
                                            input int a, input int b, input settings_t s);
      pair_t p;
      int signed_deta;
      int unsigned dphi;
      longint unsigned product;
      int unsigned iso_a;
      int unsigned iso_b;

      p.valid = takes_part(ca, s) && takes_part(cb, s);
      signed_deta = cand_eta(ca) - cand_eta(cb);
      p.deta = (signed_deta < 0) ? -signed_deta : signed_deta;
      dphi = (cand_phi(ca) > cand_phi(cb)) ? cand_phi(ca) - cand_phi(cb) : cand_phi(cb) - cand_phi(ca);
      p.fphi = (dphi > PHI_BINS / 2) ? PHI_BINS - dphi : dphi;
      p.pt_sum = cand_pt(ca) + cand_pt(cb);

      // Mass and cone only mean something for legal phi codes
      if (p.fphi <= PHI_BINS / 2) begin
        product = longint'(cand_pt(ca)) * longint'(cand_pt(cb))
                  * longint'(cosh_entry(p.deta) - cos_entry(p.fphi));
        product = product >> 9;
        p.mass = (product > MASS_MAX) ? MASS_MAX : int'(product);
      end else begin
        p.mass = 0;
      end
      p.distance = p.deta * p.deta + p.fphi * p.fphi;
      p.in_cone = p.distance <= s.cone_r2;

      iso_a = cand_iso(ca);
      iso_b = cand_iso(cb);
      if (p.in_cone) begin
        iso_a = (iso_a > cand_deposit(cb)) ? iso_a - cand_deposit(cb) : 0;
        iso_b = (iso_b > cand_deposit(ca)) ? iso_b - cand_deposit(ca) : 0;
      end
      p.isolated = iso_a <= s.iso_cut && iso_b <= s.iso_cut;
      p.opposite_charge = cand_charge(ca) != cand_charge(cb);

      p.word = {1'b1, 10'(p.pt_sum), 5'(a), 5'(b), mass_code(p.mass)};
      p.key = {10'(p.pt_sum), ~5'(a), ~5'(b)};
      return p;
    endfunction

    static function bit window_accepts(input pair_t p, input settings_t s, input int w);
      return p.valid && p.isolated && s.enable[w]
             && p.mass >= s.low[w] && p.mass <= s.high[w]
             && (!s.opposite[w] || p.opposite_charge);
    endfunction

    // One crossing: best K pairs of every window, window 0 first
    static function result_t evaluate(input logic [47:0] cand [CANDIDATES], input settings_t s);
      result_t r;
      logic [35:0] best_word [WINDOWS][K];
      logic [19:0] best_key [WINDOWS][K];
      int count [WINDOWS];
      pair_t p;

      for (int w = 0; w < WINDOWS; w++) begin
        count[w] = 0;
        for (int j = 0; j < K; j++) begin
          best_word[w][j] = '0;
          best_key[w][j] = '0;
        end
      end

      for (int a = 0; a < CANDIDATES; a++) begin
        for (int b = a + 1; b < CANDIDATES; b++) begin
          p = evaluate_pair(cand[a], cand[b], a, b, s);
          for (int w = 0; w < WINDOWS; w++) begin
            if (window_accepts(p, s, w)) begin
              int slot;
              slot = count[w];
              while (slot > 0 && best_key[w][slot-1] < p.key) begin
                if (slot < K) begin
                  best_key[w][slot] = best_key[w][slot-1];
                  best_word[w][slot] = best_word[w][slot-1];
                end
                slot--;
              end
              if (slot < K) begin
                best_key[w][slot] = p.key;
                best_word[w][slot] = p.word;
              end
              if (count[w] < K) count[w]++;
            end
          end
        end
      end

      r = '0;
      for (int w = 0; w < WINDOWS; w++) begin
        for (int j = 0; j < K; j++) begin
          r.word[w*K + j] = best_word[w][j];
        end
        r.window[w] = count[w] > 0;
      end
      return r;
    endfunction

    static function string word_text(input logic [35:0] word);
      if (!word[35]) return "empty";
      return $sformatf("(%0d,%0d) pt_sum %0d mass %0d.%0d", word[24:20], word[19:15], word[34:25],
                       word[10:0], word[14:11]);
    endfunction

  endclass

endpackage

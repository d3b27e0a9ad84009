// Candidate and settings generators of the testbench.
package dms_stimulus_pkg;

  import dms_model_pkg::*;

  localparam int WIDE = 0;
  localparam int PHYSICS = 1;
  localparam int TIES = 2;
  localparam int LOW_PT = 3;

  // Every candidate takes part and every pair is isolated, so any enabled window shows pairs
  localparam int SURE = 4;


  // Kept in a class so that the simulator builds each generator once
  class stimulus;

    static function logic [47:0] random_candidate(input int style);
      int unsigned pt;
      int eta;
      int unsigned phi;
      bit valid;
      valid = $urandom_range(0, 11) != 0;
      eta = int'($urandom_range(0, 511)) - 256;
      phi = $urandom_range(0, 575);
      case (style)
        PHYSICS: begin
          pt = $urandom_range(0, 3) == 0 ? $urandom_range(0, 511) : $urandom_range(4, 80);
          eta = int'($urandom_range(0, 440)) - 220;
        end
        TIES: pt = 40 + 10 * $urandom_range(0, 3);
        LOW_PT: pt = $urandom_range(0, 24);
        default: pt = $urandom_range(0, 511);
      endcase
      if (style == SURE) begin
        return dms_model::make_candidate(pt, eta, phi, 1'($urandom), 15, 0, $urandom_range(0, 63), 1'b1);
      end
      if ($urandom_range(0, 99) == 0) phi = $urandom_range(576, 1023);
      return dms_model::make_candidate(pt, eta, phi, 1'($urandom), $urandom_range(0, 15), $urandom_range(0, 255),
                                       $urandom_range(0, 63), valid);
    endfunction

    static function void random_crossing(input int style, output logic [47:0] cand [CANDIDATES]);
      for (int i = 0; i < CANDIDATES; i++) cand[i] = random_candidate(style);
    endfunction

    static function settings_t random_settings();
      settings_t s;
      int scale;
      s = dms_model::default_settings();
      for (int w = 0; w < WINDOWS; w++) begin
        scale = $urandom_range(4, 24);
        s.low[w] = 24'($urandom_range(0, (1 << scale) - 1) >> 1);
        s.high[w] = (longint'(s.low[w]) + (longint'(1) << scale) > MASS_MAX) ? 24'(MASS_MAX)
                    : 24'(s.low[w] + $urandom_range(1, (1 << scale) - 1));
        s.enable[w] = $urandom_range(0, 4) != 0;
        s.opposite[w] = $urandom_range(0, 3) == 0;
      end
      s.iso_cut = 8'($urandom_range(120, 255));
      case ($urandom_range(0, 3))
        0: s.cone_r2 = 0;
        1: s.cone_r2 = 19'($urandom_range(0, 20000));
        2: s.cone_r2 = 19'($urandom_range(0, 344065));
        default: s.cone_r2 = 19'd344065;
      endcase
      s.quality_min = 4'($urandom_range(0, 3));
      return s;
    endfunction

    // Windows split by mass on a log scale, all enabled
    static function settings_t ladder_settings();
      settings_t s;
      s = dms_model::default_settings();
      s.low[0] = 0;
      s.high[0] = (1 << 10) - 1;
      s.low[1] = 1 << 10;
      s.high[1] = (1 << 14) - 1;
      s.low[2] = 1 << 14;
      s.high[2] = (1 << 18) - 1;
      s.low[3] = 1 << 18;
      s.high[3] = MASS_MAX;
      s.enable = 4'b1111;
      s.iso_cut = 8'hFF;
      return s;
    endfunction

    static function bit has_anchor_pair(input result_t r, input int w, input int first_anchor, input int last_anchor);
      for (int j = 0; j < K; j++) begin
        logic [35:0] word;
        word = r.word[w * K + j];
        if (word[35] && word[24:20] >= first_anchor && word[24:20] <= last_anchor) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Tile 0 pairs in windows 1 to 3, then a crossing whose best window-3 pair is (0,1)
    static function void tile0_crossing(input settings_t s, output logic [47:0] cand [CANDIDATES]);
      result_t r;
      for (int attempt = 0; attempt < 200; attempt++) begin
        for (int i = 0; i < CANDIDATES; i++) begin
          cand[i] = dms_model::make_candidate(i < 2 ? $urandom_range(280, 420) : $urandom_range(1, 200),
                                   int'($urandom_range(0, 400)) - 200, $urandom_range(0, 575), 1'($urandom), 4,
                                   10, 5);
        end
        r = dms_model::evaluate(cand, s);
        if (has_anchor_pair(r, 1, 0, 1) && has_anchor_pair(r, 2, 0, 1) && has_anchor_pair(r, 3, 0, 1)) return;
      end
      $display("bench note: tile 0 crossing without pairs in every window");
    endfunction

    static function bit pair01_crossing(input settings_t s, output logic [47:0] cand [CANDIDATES]);
      result_t r;
      for (int attempt = 0; attempt < 200; attempt++) begin
        for (int i = 0; i < CANDIDATES; i++) begin
          cand[i] = dms_model::make_candidate($urandom_range(1, 400), int'($urandom_range(0, 400)) - 200, $urandom_range(0, 575),
                                   1'($urandom), 4, 10, 5);
        end
        cand[0] = dms_model::make_candidate(511, -150, 20, 1'b0, 9, 10, 5);
        cand[1] = dms_model::make_candidate(510, 120, 300, 1'b1, 9, 10, 5);
        r = dms_model::evaluate(cand, s);
        if (r.word[3 * K][24:15] == 10'b00000_00001 && r.word[3 * K][35]) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Late partners of anchors 0 to 5, so that tiles 0 to 2 hold their best pairs
    static function void late_pair_crossing(output logic [47:0] cand [CANDIDATES]);
      for (int i = 0; i < CANDIDATES; i++) begin
        if (i < 6 || i >= 20) begin
          cand[i] = dms_model::make_candidate($urandom_range(250, 511), int'($urandom_range(0, 511)) - 256, $urandom_range(0, 575),
                                   1'($urandom), 8, 20, 10);
        end else begin
          cand[i] = dms_model::make_candidate($urandom_range(0, 60), int'($urandom_range(0, 511)) - 256, $urandom_range(0, 575),
                                   1'($urandom), 8, 20, 10);
        end
      end
    endfunction

    // Crossings of low pt whose masses fall around 100 to 200
    static function void low_mass_crossing(input settings_t s, output logic [47:0] cand [CANDIDATES]);
      result_t r;
      for (int attempt = 0; attempt < 50; attempt++) begin
        for (int i = 0; i < CANDIDATES; i++) begin
          cand[i] = dms_model::make_candidate($urandom_range(2, 14), int'($urandom_range(0, 200)) - 100, $urandom_range(0, 575),
                                   1'($urandom), 6, 30, 10);
        end
        r = dms_model::evaluate(cand, s);
        if (r.window[0]) return;
      end
    endfunction

    // Pair (a, b) holds the two highest pt of the crossing, at cone distance just inside
    // CONE_R2 or just outside it. Deposits and the cut make inside the only way to be
    // isolated, so the best word of an open window shows which side the pair fell on.
    static function void cone_crossing(input int a, input int b, input int unsigned cone_r2, input bit in_cone,
                                       output logic [47:0] cand [CANDIDATES]);
      int unsigned fphi;
      int unsigned deta;
      int unsigned found_fphi;
      int unsigned found_deta;
      int unsigned fphi_max;
      int unsigned phi_low;
      int eta_low;
      bit found;
      found = 1'b0;
      found_fphi = 288;
      found_deta = 511;
      fphi_max = $rtoi($sqrt(real'(cone_r2)));
      while (fphi_max * fphi_max > cone_r2) fphi_max--;
      if (fphi_max > 288) fphi_max = 288;

      // An outside pair with deta bit 1 set loses the most distance if that bit is dropped
      for (int attempt = 0; attempt < 60; attempt++) begin
        fphi = $urandom_range(0, fphi_max);
        deta = $rtoi($sqrt(real'(cone_r2 - fphi * fphi)));
        while (deta * deta + fphi * fphi > cone_r2) deta--;
        while ((deta + 1) * (deta + 1) + fphi * fphi <= cone_r2) deta++;
        if (!in_cone) deta++;
        if (deta > 511) continue;
        found_fphi = fphi;
        found_deta = deta;
        found = 1'b1;
        if (in_cone || deta[1]) break;
      end
      if (!found) $display("bench note: no cone pair for CONE_R2 %0d", cone_r2);

      for (int i = 0; i < CANDIDATES; i++) begin
        cand[i] = dms_model::make_candidate($urandom_range(1, 200), int'($urandom_range(0, 511)) - 256,
                                            $urandom_range(0, 575), 1'($urandom), 15, 100, 63);
      end

      // Either order in eta and phi, and phi across the wrap
      eta_low = int'($urandom_range(0, 511 - found_deta)) - 256;
      phi_low = $urandom_range(0, 575 - found_fphi);
      cand[a] = dms_model::make_candidate($urandom_range(400, 511), eta_low, phi_low, 1'($urandom), 15, 100, 63);
      cand[b] = dms_model::make_candidate($urandom_range(400, 511), eta_low + int'(found_deta), phi_low + found_fphi,
                                          1'($urandom), 15, 100, 63);
      if ($urandom_range(0, 1)) begin
        cand[a][17:9] = cand[b][17:9];
        cand[b][17:9] = 9'(eta_low);
      end
      if (found_fphi > 0 && phi_low + 576 - found_fphi <= 575 && $urandom_range(0, 1)) begin
        cand[b][27:18] = 10'(phi_low + 576 - found_fphi);
      end
    endfunction

    static function logic [19:0] word_key(input logic [35:0] word);
      return {word[34:25], ~word[24:20], ~word[19:15]};
    endfunction

    static function bit result_holds(input result_t r, input int w, input logic [19:0] key);
      for (int j = 0; j < K; j++) begin
        if (r.word[w * K + j][35] && word_key(r.word[w * K + j]) == key) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Walks tile 10's merge of each window: the upstream words (anchors 0 to 19) against
    // its own list (anchors 20 and 21). Returns bit w * K + i for every upstream word with
    // partner bit 2 clear that its own head beats, that goes into slot i of the work list,
    // and that the result keeps.
    static function longint late_tile_inserts(input logic [47:0] cand [CANDIDATES], input settings_t s);
      logic [19:0] upstream [WINDOWS][$];
      logic [19:0] own [WINDOWS][$];
      logic [19:0] work [$];
      logic [19:0] incoming;
      result_t r;
      pair_t p;
      longint slots;
      int place;
      for (int a = 0; a < 22; a++) begin
        for (int b = a + 1; b < CANDIDATES; b++) begin
          p = dms_model::evaluate_pair(cand[a], cand[b], a, b, s);
          for (int w = 0; w < WINDOWS; w++) begin
            if (!dms_model::window_accepts(p, s, w)) continue;
            if (a < 20) upstream[w].push_back(p.key);
            else own[w].push_back(p.key);
          end
        end
      end
      r = dms_model::evaluate(cand, s);
      slots = 0;
      for (int w = 0; w < WINDOWS; w++) begin
        upstream[w].rsort();
        own[w].rsort();
        work = own[w];
        while (work.size() > K) void'(work.pop_back());
        for (int j = 0; j < K && j < upstream[w].size(); j++) begin
          incoming = upstream[w][j];
          if (work.size() == 0 || incoming > work[0]) continue;
          void'(work.pop_front());
          place = 0;
          while (place < work.size() && work[place] > incoming) place++;
          if (place < K) work.insert(place, incoming);
          if (incoming[2] && place < K && result_holds(r, w, incoming)) slots |= longint'(1) << (w * K + place);
          while (work.size() > K) void'(work.pop_back());
        end
      end
      return slots;
    endfunction

    // Candidates 20 to 23 and the upstream ones sit in two tight clusters far apart in eta,
    // so that a low mass window takes the pairs inside each cluster and none across. The
    // upstream cluster then supplies words of every partner index to race tile 10's pairs.
    static function void late_tile_crossing(output logic [47:0] cand [CANDIDATES]);
      int eta_late;
      int eta_early;
      int unsigned phi_late;
      int unsigned phi_early;
      eta_late = $urandom_range(0, 1) ? 200 : -200;
      eta_early = -eta_late;
      phi_late = $urandom_range(10, 565);
      phi_early = $urandom_range(10, 565);
      for (int i = 0; i < CANDIDATES; i++) begin
        if (i >= 20) begin
          cand[i] = dms_model::make_candidate($urandom_range(100, 511), eta_late + int'($urandom_range(0, 10)) - 5,
                                              phi_late + $urandom_range(0, 10) - 5, 1'($urandom), 15, 0, 0);
        end else begin
          cand[i] = dms_model::make_candidate($urandom_range(50, 400), eta_early + int'($urandom_range(0, 10)) - 5,
                                              phi_early + $urandom_range(0, 10) - 5, 1'($urandom), 15, 0, 0);
        end
      end
    endfunction

    static function void distinct_crossing(input settings_t images [$], output logic [47:0] cand [CANDIDATES]);
      result_t r [$];
      bit apart;
      for (int attempt = 0; attempt < 40; attempt++) begin
        random_crossing(PHYSICS, cand);
        r.delete();
        foreach (images[i]) r.push_back(dms_model::evaluate(cand, images[i]));
        apart = 1'b1;
        foreach (r[i]) begin
          for (int j = 0; j < i; j++) begin
            if (r[i] == r[j]) apart = 1'b0;
          end
        end
        if (apart) return;
      end
    endfunction

  endclass

endpackage

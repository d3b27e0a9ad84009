--- a/model/dms_model_pkg.sv
+++ b/model/dms_model_pkg.sv
@@ -195,8 +195,10 @@
       return p;
     endfunction
 
+    // The sorter can send one muon twice, and the pair of the two copies, within one step in
+    // eta and in phi, is a duplicate that no window takes
     static function bit window_accepts(input pair_t p, input settings_t s, input int w);
-      return p.valid && p.isolated && s.enable[w]
+      return p.valid && p.isolated && !(p.distance <= 2) && s.enable[w]
              && p.mass >= s.low[w] && p.mass <= s.high[w]
              && (!s.opposite[w] || p.opposite_charge);
     endfunction
--- a/tb/dms_tb.sv
+++ b/tb/dms_tb.sv
@@ -1871,6 +1871,336 @@
     read_counters();
   endtask
 
+  // ------------------------------------------------------------------------------------------
+  // Duplicate pairs
+
+  // Placement of a planned pair. BESIDE puts its anchor in the other lane of the tile of the
+  // pair before it, with the same partner, so that both lanes' pairs are formed in one cycle.
+  localparam int FREE = 0;
+  localparam int ETA_ZERO = 1;
+  localparam int PHI_WRAP = 2;
+  localparam int BESIDE = 3;
+
+  typedef struct {
+    int a;
+    int b;
+    int deta;
+    int fphi;
+    int style;
+    bit opposite;
+  } planned_pair_t;
+
+  // What the duplicates run has shown
+  bit duplicate_window [WINDOWS][2];
+  bit duplicate_anchor [CANDIDATES];
+  bit duplicate_best = 1'b0;
+  bit duplicate_only = 1'b0;
+  int duplicates_shown = 0;
+  int outside_shown = 0;
+  logic [16:0] distance_bits = '0;
+  int style_uses [4];
+
+  function automatic int free_index(ref bit used [CANDIDATES], input int above);
+    int choices [$];
+    for (int i = above + 1; i < CANDIDATES; i++) begin
+      if (!used[i]) choices.push_back(i);
+    end
+    if (choices.size() == 0) return -1;
+    return choices[$urandom_range(0, choices.size() - 1)];
+  endfunction
+
+  function automatic planned_pair_t free_pair(ref bit used [CANDIDATES], input int deta, input int fphi,
+                                              input int style);
+    planned_pair_t pair;
+    int first;
+    int second;
+    first = free_index(used, -1);
+    used[first] = 1'b1;
+    second = free_index(used, -1);
+    used[second] = 1'b1;
+    pair.a = first < second ? first : second;
+    pair.b = first < second ? second : first;
+    pair.deta = deta;
+    pair.fphi = fphi;
+    pair.style = style;
+    pair.opposite = 1'($urandom);
+    return pair;
+  endfunction
+
+  // Crossing c of a round: duplicates with anchors c and 22 - c, then two pairs just outside
+  // the duplicate distance, in that order of pt. Crossings 0 to 8 of the first round and 0 to
+  // 7 of the second start with a pair whose distance has one bit k set, k = 2 to 18, and the
+  // rest start with a duplicate. Crossing 11 holds one duplicate among ordinary pairs of
+  // higher mass, so it is the only pair of window 2.
+  function automatic void plan_duplicates(input int round, input int c, output planned_pair_t pairs [$]);
+    planned_pair_t pair;
+    bit used [CANDIDATES];
+    int anchors [$];
+    int beside;
+    int k;
+    int kind;
+    int dup_deta [7] = '{0, 1, 0, 1, 1, 0, 1};
+    int dup_fphi [7] = '{0, 0, 1, 1, 0, 1, 1};
+    int dup_style [7] = '{FREE, ETA_ZERO, PHI_WRAP, FREE, FREE, FREE, PHI_WRAP};
+    int near_deta [6] = '{2, 2, 2, 0, 1, 2};
+    int near_fphi [6] = '{0, 1, 2, 2, 2, 1};
+    int near_style [6] = '{FREE, FREE, FREE, PHI_WRAP, FREE, PHI_WRAP};
+
+    pairs.delete();
+    foreach (used[i]) used[i] = 1'b0;
+    if (c < 11) anchors = '{22 - c, c};
+    else anchors = '{11};
+    foreach (anchors[j]) used[anchors[j]] = 1'b1;
+
+    // Even and odd lanes of one tile in one cycle, the duplicate in either of them
+    beside = -1;
+    if (round == 0 && c == 2) beside = 3;
+    if (round == 0 && c == 5) beside = 4;
+    if (round == 1 && c == 3) beside = 2;
+    if (round == 1 && c == 4) beside = 5;
+    if (beside >= 0) used[beside] = 1'b1;
+
+    // Duplicates, the higher anchor first so that anchor 22 finds partner 23
+    foreach (anchors[j]) begin
+      kind = (2 * c + j + 3 * round) % 7;
+      pair.a = anchors[j];
+      pair.b = free_index(used, (anchors[j] == c && beside > c) ? beside : anchors[j]);
+      used[pair.b] = 1'b1;
+      pair.deta = dup_deta[kind];
+      pair.fphi = dup_fphi[kind];
+      pair.style = dup_style[kind];
+      pair.opposite = c == 11 || (c + j + round) % 2 == 0;
+      pairs.push_back(pair);
+      if (anchors[j] == c && beside >= 0) begin
+        pair.a = beside;
+        pair.deta = 2;
+        pair.fphi = $urandom_range(0, 1);
+        pair.style = BESIDE;
+        pair.opposite = 1'($urandom);
+        pairs.push_back(pair);
+      end
+    end
+    if (c == 11) return;
+
+    // Just outside, at distance 4, 5 or 8
+    for (int j = 0; j < 2; j++) begin
+      kind = (2 * c + j + round) % 6;
+      pairs.push_back(free_pair(used, near_deta[kind], near_fphi[kind], near_style[kind]));
+    end
+
+    // One bit of the distance compare
+    k = round == 0 ? c + 2 : c + 11;
+    if ((round == 0 && c <= 8) || (round == 1 && c <= 7)) begin
+      if (k == 18) begin
+        pair = free_pair(used, 511, 32, FREE);
+      end else begin
+        pair = free_pair(used, 1 << (k / 2), k % 2 ? 1 << (k / 2) : 0, FREE);
+      end
+      pairs.push_front(pair);
+    end
+  endfunction
+
+  function automatic void place_pair(ref logic [47:0] cand [CANDIDATES], input planned_pair_t pair,
+                                     input int unsigned pt);
+    int eta [2];
+    int unsigned phi [2];
+    int margin;
+    int unsigned shift;
+    bit eta_side;
+    bit phi_side;
+    bit charge;
+
+    if (pair.style == ETA_ZERO) begin
+      eta = '{-1, 0};
+    end else begin
+      margin = pair.deta < 500 ? 4 : 0;
+      eta[0] = int'($urandom_range(margin, 511 - margin - pair.deta)) - 256;
+      eta[1] = eta[0] + pair.deta;
+    end
+    if (pair.style == PHI_WRAP) begin
+      shift = $urandom_range(1, pair.fphi);
+      phi = '{576 - shift, pair.fphi - shift};
+    end else begin
+      phi[0] = $urandom_range(0, 575);
+      phi[1] = (phi[0] + pair.fphi) % 576;
+    end
+
+    // Both orders of the two sides of eta 0 and of the phi wrap
+    eta_side = pair.style == ETA_ZERO ? style_uses[ETA_ZERO][0] : 1'($urandom);
+    phi_side = pair.style == PHI_WRAP ? style_uses[PHI_WRAP][0] : 1'($urandom);
+    charge = 1'($urandom);
+    cand[pair.a] = dms_model::make_candidate(pt, eta[eta_side], phi[phi_side], charge, 15, $urandom_range(0, 60),
+                                             $urandom_range(0, 63));
+    cand[pair.b] = dms_model::make_candidate(pt - 1, eta[!eta_side], phi[!phi_side], charge ^ pair.opposite, 15,
+                                             $urandom_range(0, 60), $urandom_range(0, 63));
+  endfunction
+
+  // The anchor goes two steps in eta from the shared partner, on the side away from the
+  // duplicate's anchor, so the two anchors are no duplicate either
+  function automatic void place_beside(ref logic [47:0] cand [CANDIDATES], input planned_pair_t pair,
+                                       input int other, input int unsigned pt);
+    int eta;
+    int unsigned phi;
+    eta = dms_model::cand_eta(cand[pair.b]);
+    eta = dms_model::cand_eta(cand[other]) >= eta ? eta - pair.deta : eta + pair.deta;
+    phi = dms_model::cand_phi(cand[pair.b]);
+    phi = $urandom_range(0, 1) ? (phi + pair.fphi) % 576 : (phi + 576 - pair.fphi) % 576;
+    cand[pair.a] = dms_model::make_candidate(pt, eta, phi, dms_model::cand_charge(cand[pair.b]) ^ pair.opposite, 15,
+                                             $urandom_range(0, 60), $urandom_range(0, 63));
+  endfunction
+
+  function automatic void build_duplicates(input planned_pair_t pairs [$], input bit only,
+                                           output logic [47:0] cand [CANDIDATES]);
+    for (int i = 0; i < CANDIDATES; i++) begin
+      cand[i] = dms_model::make_candidate(only ? $urandom_range(40, 120) : $urandom_range(1, 60),
+                                          int'($urandom_range(0, 511)) - 256, $urandom_range(0, 575), 1'($urandom),
+                                          $urandom_range(0, 15), $urandom_range(0, 120), $urandom_range(0, 63),
+                                          $urandom_range(0, 11) != 0);
+    end
+    foreach (pairs[i]) begin
+      if (pairs[i].style == BESIDE) place_beside(cand, pairs[i], pairs[i - 1].a, 511 - 30 * i);
+      else place_pair(cand, pairs[i], 511 - 30 * i);
+    end
+  endfunction
+
+  function automatic int keys_above(input result_t r, input int w, input logic [19:0] key);
+    int count;
+    count = 0;
+    for (int j = 0; j < K; j++) begin
+      if (r.word[w * K + j][35] && stimulus::word_key(r.word[w * K + j]) > key) count++;
+    end
+    return count;
+  endfunction
+
+  // Checks that every planned pair shows in a window, or would show there if it were no
+  // duplicate. With note set it also counts what the crossing covers.
+  function automatic bit duplicates_hold(input planned_pair_t pairs [$], input bit only,
+                                         input logic [47:0] cand [CANDIDATES], input settings_t s, input bit note);
+    result_t r;
+    pair_t p;
+    pair_t apart;
+    bit shown;
+    bit alone;
+    int above;
+    alone = 1'b0;
+    r = dms_model::evaluate(cand, s);
+    foreach (pairs[i]) begin
+      p = dms_model::evaluate_pair(cand[pairs[i].a], cand[pairs[i].b], pairs[i].a, pairs[i].b, s);
+      if (!p.valid || !p.isolated || p.distance != pairs[i].deta * pairs[i].deta + pairs[i].fphi * pairs[i].fphi) begin
+        return 1'b0;
+      end
+      apart = p;
+      apart.distance = 344065;
+      shown = 1'b0;
+      for (int w = 0; w < WINDOWS; w++) begin
+        if (p.distance > 2) begin
+          if (dms_model::window_accepts(p, s, w) && stimulus::result_holds(r, w, p.key)) shown = 1'b1;
+          continue;
+        end
+        if (!dms_model::window_accepts(apart, s, w)) continue;
+        above = keys_above(r, w, p.key);
+        if (above >= K) continue;
+        shown = 1'b1;
+        if (!r.window[w]) alone = 1'b1;
+        if (note) begin
+          duplicate_window[w][s.opposite[w]] = 1'b1;
+          duplicate_anchor[pairs[i].a] = 1'b1;
+          if (above == 0 && r.window[w]) duplicate_best = 1'b1;
+          if (!r.window[w]) duplicate_only = 1'b1;
+        end
+      end
+      if (!shown) return 1'b0;
+      if (note) begin
+        style_uses[pairs[i].style]++;
+        if (p.distance <= 2) begin
+          duplicates_shown++;
+        end else begin
+          if (p.distance <= 8) outside_shown++;
+          if ($countones(p.distance >> 2) == 1) distance_bits |= 17'(p.distance >> 2);
+        end
+      end
+    end
+    return !only || alone;
+  endfunction
+
+  // Random crossings in which some candidates come twice, up to two steps apart
+  function automatic void copies_crossing(output logic [47:0] cand [CANDIDATES]);
+    int from;
+    int to;
+    int eta;
+    int unsigned phi;
+    stimulus::random_crossing(PHYSICS, cand);
+    for (int i = 0; i < 6; i++) begin
+      from = $urandom_range(0, CANDIDATES - 1);
+      to = $urandom_range(0, CANDIDATES - 1);
+      eta = dms_model::cand_eta(cand[from]) + int'($urandom_range(0, 4)) - 2;
+      if (eta < -256 || eta > 255) eta = dms_model::cand_eta(cand[from]);
+      phi = dms_model::cand_phi(cand[from]);
+      if (phi < 576) phi = (phi + 574 + $urandom_range(0, 4)) % 576;
+      cand[to] = cand[from];
+      cand[to][17:9] = 9'(eta);
+      cand[to][27:18] = 10'(phi);
+    end
+  endfunction
+
+  task automatic duplicate_round(input settings_t s, input int round);
+    planned_pair_t pairs [$];
+    logic [47:0] cand [CANDIDATES];
+    longint start;
+    bit found;
+    apply_settings(s);
+    for (int c = 0; c < 12; c++) begin
+      found = 1'b0;
+      for (int attempt = 0; attempt < 100 && !found; attempt++) begin
+        plan_duplicates(round, c, pairs);
+        build_duplicates(pairs, c == 11, cand);
+        found = duplicates_hold(pairs, c == 11, cand, s, 1'b0);
+      end
+      if (!found) fail($sformatf("bench: no crossing %0d of round %0d shows its planned pairs", c, round));
+      void'(duplicates_hold(pairs, c == 11, cand, s, 1'b1));
+      send(cand, 0, start);
+    end
+    for (int i = 0; i < 6; i++) begin
+      copies_crossing(cand);
+      send(cand, 0, start);
+    end
+  endtask
+
+  // Every window starts at 0, since a pair within two steps in eta and in phi has m2 = 0
+  task automatic run_duplicates();
+    settings_t s;
+    power_up();
+    s = dms_model::default_settings();
+    s.high[2] = 24'd0;
+    s.high[3] = 24'd50000;
+    s.enable = 4'b1111;
+    s.opposite = 4'b1010;
+    s.iso_cut = 8'd60;
+    s.cone_r2 = 19'd3000;
+    s.quality_min = 4'd2;
+    duplicate_round(s, 0);
+    s.opposite = 4'b0101;
+    s.cone_r2 = 19'd2;
+    duplicate_round(s, 1);
+    drain();
+    read_counters();
+
+    // What the run must have covered
+    for (int w = 0; w < WINDOWS; w++) begin
+      for (int o = 0; o < 2; o++) begin
+        if (!duplicate_window[w][o]) fail($sformatf("bench: no duplicate shown to window %0d with OPPOSITE %0d", w, o));
+      end
+    end
+    for (int a = 0; a < CANDIDATES - 1; a++) begin
+      if (!duplicate_anchor[a]) fail($sformatf("bench: no duplicate shown with anchor %0d", a));
+    end
+    if (!duplicate_best) fail("bench: no duplicate that would be a window's best pair");
+    if (!duplicate_only) fail("bench: no duplicate that would be a window's only pair");
+    if (distance_bits != '1) fail($sformatf("bench: distance bits 18 to 2 shown alone: %b", distance_bits));
+    $display("bench: %0d duplicates that a window would show, %0d pairs at distance 4 to 8 shown", duplicates_shown,
+             outside_shown);
+  endtask
+
   // Images that the crossings of the apply sweep must tell apart
   settings_t distinct [$];
 
@@ -2416,6 +2746,7 @@
       "both_resets": run_both_resets();
       "random_start": run_random_start();
       "soak": run_soak();
+      "duplicates": run_duplicates();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -94,6 +94,18 @@
 ``+verilator+seed+7 +seed=7``           before the resets have acted.
 ``+test=soak +seed=9``                  everything at random: crossings with framing
                                         errors, pushes, accesses and resets of each kind.
+``+test=duplicates +seed=10``           duplicate pairs at cone distance 0, 1 (eta -1
+                                        and 0, phi 0 and 575) and 2, and pairs just
+                                        outside at 4, 5 and 8, among ordinary pairs:
+                                        every anchor 0 to 22, all four windows from
+                                        WIN_LOW = 0 with OPPOSITE set and clear, a
+                                        duplicate that would be a window's best pair and
+                                        one that would be its only pair, a duplicate in
+                                        the cycle of the other lane's pair of its tile,
+                                        and a shown pair for each single bit 2 to 18 of
+                                        the distance. Random crossings with copied
+                                        candidates. The run fails when its crossings
+                                        miss one of these.
 ======================================  ===================================================
 
 How the bench judges settings

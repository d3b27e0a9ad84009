--- a/model/dms_model_pkg.sv
+++ b/model/dms_model_pkg.sv
@@ -196,9 +196,13 @@ package dms_model_pkg;
     endfunction
 
     // The sorter can send one muon twice, and the pair of the two copies, within one step in
-    // eta and in phi, is a duplicate that no window takes
+    // eta and in phi and of one charge, is a duplicate that no window takes
+    static function bit duplicate(input pair_t p);
+      return p.distance <= 2 && !p.opposite_charge;
+    endfunction
+
     static function bit window_accepts(input pair_t p, input settings_t s, input int w);
-      return p.valid && p.isolated && !(p.distance <= 2) && s.enable[w]
+      return p.valid && p.isolated && !duplicate(p) && s.enable[w]
              && p.mass >= s.low[w] && p.mass <= s.high[w]
              && (!s.opposite[w] || p.opposite_charge);
     endfunction
@@ -253,6 +257,17 @@ package dms_model_pkg;
       return r;
     endfunction
 
+    // STATUS.FRAMING_ERROR as a read taken at edge taken returns it. The cand_first ignored at
+    // edge e sets it at e + lag, where FRAMING_ERRORS counts it, and the last read of STATUS
+    // cleared it at edge cleared, where a set wins.
+    static function bit framing_flag(input longint ignored [$], input int lag, input longint cleared,
+                                     input longint taken);
+      foreach (ignored[i]) begin
+        if (ignored[i] + lag >= cleared && ignored[i] + lag < taken) return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
     static function string word_text(input logic [35:0] word);
       if (!word[35]) return "empty";
       return $sformatf("(%0d,%0d) pt_sum %0d mass %0d.%0d", word[24:20], word[19:15], word[34:25],
--- a/tb/dms_tb.sv
+++ b/tb/dms_tb.sv
@@ -310,6 +310,13 @@ module dms_tb;
   longint phi_edges [$];
   longint window_edges [WINDOWS][$];
 
+  // The flag is set at the edge at which FRAMING_ERRORS counts, which the documents place up
+  // to COUNT_SLACK edges after the cand_first. Each read of either register keeps only the lags
+  // that fit what it returned, so both must agree on one lag.
+  bit lag_open [COUNT_SLACK + 1] = '{default: 1'b1};
+  longint flag_cleared = -1000;
+  longint last_status_read = -1000;
+
   // Outputs
   bit frame_active = 1'b0;
   int frame_index = 0;
@@ -338,6 +345,9 @@ module dms_tb;
     bit          busy_may_be_0;
     bit          busy_may_be_1;
     longint      taken;
+    bit          framing_read;
+    bit          flag_by_lag [COUNT_SLACK + 1];
+    longint      count_by_lag [COUNT_SLACK + 1];
   } read_expect_t;
 
   read_expect_t read_queue [$];
@@ -454,6 +464,11 @@ module dms_tb;
     e.busy_may_be_0 = 1'b0;
     e.busy_may_be_1 = 1'b0;
     e.taken = n;
+    e.framing_read = 1'b0;
+    for (int lag = 0; lag <= COUNT_SLACK; lag++) begin
+      e.flag_by_lag[lag] = dms_model::framing_flag(framing_edges, lag, flag_cleared, n);
+      e.count_by_lag[lag] = count_before(framing_edges, n - 1 - lag);
+    end
     if (settings_address(address, w, field)) begin
       e.low = settings_value(mirror, w, field);
       e.high = e.low;
@@ -468,6 +483,7 @@ module dms_tb;
       e.low = window_count_before(w, n - COUNT_SLACK);
       e.high = window_count_before(w, n + 1);
     end else if (word == FRAMING_ERRORS) begin
+      e.framing_read = 1'b1;
       e.low = count_before(framing_edges, n - 1 - COUNT_SLACK);
       e.high = count_before(framing_edges, n - 1);
     end else if (word == PHI_ERRORS) begin
@@ -486,17 +502,41 @@ module dms_tb;
     return e;
   endfunction
 
+  function automatic string lag_text(input bit values [COUNT_SLACK + 1]);
+    string text;
+    text = "";
+    for (int lag = 0; lag <= COUNT_SLACK; lag++) begin
+      text = {text, lag_open[lag] ? $sformatf(" %0d:%0d", lag, values[lag]) : ""};
+    end
+    return text;
+  endfunction
+
+  function automatic void narrow_lags(input bit fits [COUNT_SLACK + 1], input string what);
+    bit any;
+    any = 1'b0;
+    for (int lag = 0; lag <= COUNT_SLACK; lag++) any |= lag_open[lag] && fits[lag];
+    if (!any) begin
+      fail(what);
+      return;
+    end
+    for (int lag = 0; lag <= COUNT_SLACK; lag++) lag_open[lag] &= fits[lag];
+  endfunction
+
   function automatic void check_read(input read_expect_t e, input logic [31:0] data, input logic [1:0] resp);
+    bit fits [COUNT_SLACK + 1];
     reads_checked++;
     if (resp !== e.resp) begin
       fail($sformatf("read of 0x%03h taken at edge %0d: resp %b, expected %b", e.address, e.taken, resp, e.resp));
     end
     if (e.busy_read) begin
-      if (data[31:1] !== '0 || (data[0] === 1'b0 && !e.busy_may_be_0) || (data[0] === 1'b1 && !e.busy_may_be_1)
+      if (data[31:2] !== '0 || (data[0] === 1'b0 && !e.busy_may_be_0) || (data[0] === 1'b1 && !e.busy_may_be_1)
           || $isunknown(data)) begin
         fail($sformatf("STATUS read taken at edge %0d: 0x%08h, PUSH_BUSY may be 0: %0d, may be 1: %0d",
                        e.taken, data, e.busy_may_be_0, e.busy_may_be_1));
       end
+      for (int lag = 0; lag <= COUNT_SLACK; lag++) fits[lag] = data[1] === e.flag_by_lag[lag];
+      narrow_lags(fits, $sformatf("STATUS read taken at edge %0d: FRAMING_ERROR %b, expected for each open lag%s",
+                                  e.taken, data[1], lag_text(e.flag_by_lag)));
       if (data[0] === 1'b0) busy_seen_clear(e.taken);
     end else if ($isunknown(data) || data < e.low || data > e.high) begin
       if (e.low == e.high) begin
@@ -505,6 +545,10 @@ module dms_tb;
         fail($sformatf("read of 0x%03h taken at edge %0d: %0d, expected %0d to %0d", e.address, e.taken, data,
                        e.low, e.high));
       end
+    end else if (e.framing_read) begin
+      for (int lag = 0; lag <= COUNT_SLACK; lag++) fits[lag] = data == e.count_by_lag[lag];
+      narrow_lags(fits, $sformatf("FRAMING_ERRORS read taken at edge %0d: %0d, not at a lag that the flag allows",
+                                  e.taken, data));
     end
   endfunction
 
@@ -987,6 +1031,54 @@ module dms_tb;
     end
   endfunction
 
+  // A read of STATUS clears the flag at the edge that ends its ARREADY cycle, with the address
+  // that the slave saw with ARVALID at the edge before, when ARVALID is still high at that
+  // edge. Under s_axi_aresetn the master may have dropped it by then, and the slave's own
+  // reset may act at that edge, so RVALID in the next cycle confirms the read.
+  bit read_seen = 1'b0;
+  logic [11:0] read_address_seen = '0;
+  longint status_read_pending = -1;
+
+  function automatic void note_status_read(input longint n);
+    if (status_read_pending >= 0 && s_axi_rvalid === 1'b1) begin
+      flag_cleared = status_read_pending;
+      last_status_read = status_read_pending;
+    end
+    status_read_pending = -1;
+    if (s_axi_arready === 1'b1 && s_axi_arvalid === 1'b1 && read_seen && {read_address_seen[11:2], 2'b00} == STATUS) begin
+      status_read_pending = n;
+    end
+    read_seen = s_axi_arvalid === 1'b1;
+    read_address_seen = s_axi_araddr;
+  endfunction
+
+  // Transfers withdrawn under s_axi_aresetn: READY high at an aclk edge whose VALIDs the
+  // master has dropped, indexed by the clk edges from the one that first sampled the port low
+  // to that aclk edge (0 or 1, the two clk cycles of the READY cycle). Reads count only with
+  // STATUS addressed.
+  bit status_read_withdrawn [2] = '{default: 1'b0};
+  bit write_withdrawn [2] = '{default: 1'b0};
+
+  function automatic void note_withdrawn(input longint n);
+    longint phase;
+    if (s_axi_aresetn === 1'b1) return;
+    phase = n - axi_fall;
+    if (phase < 0 || phase > 1) return;
+    if (s_axi_arready === 1'b1 && s_axi_arvalid === 1'b0 && read_seen
+        && {read_address_seen[11:2], 2'b00} == STATUS) begin
+      status_read_withdrawn[phase] = 1'b1;
+    end
+    if (s_axi_awready === 1'b1 && s_axi_awvalid === 1'b0 && s_axi_wvalid === 1'b0) write_withdrawn[phase] = 1'b1;
+  endfunction
+
+  // A READY cycle that ends with its VALIDs low is no handshake, so no response may follow it
+  withdrawn_read_unanswered: assert property (@(posedge aclk) disable iff (!phase_armed)
+    s_axi_arready && !s_axi_arvalid |=> !s_axi_rvalid)
+    else fail("RVALID after an ARREADY cycle that ended with ARVALID low");
+  withdrawn_write_unanswered: assert property (@(posedge aclk) disable iff (!phase_armed)
+    s_axi_awready && !(s_axi_awvalid && s_axi_wvalid) |=> !s_axi_bvalid)
+    else fail("BVALID after an AWREADY cycle that ended with AWVALID or WVALID low");
+
   // ------------------------------------------------------------------------------------------
   // Driver of the core-clock inputs for the next rising edge
 
@@ -1048,6 +1140,8 @@ module dms_tb;
                  s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_araddr, s_axi_rdata);
       end
       observe_axi(n);
+      note_withdrawn(n);
+      note_status_read(n);
     end
     cycle <= n;
   end
@@ -1890,12 +1984,20 @@ module dms_tb;
     bit opposite;
   } planned_pair_t;
 
-  // What the duplicates run has shown
-  bit duplicate_window [WINDOWS][2];
+  // What the duplicates run has shown: duplicates of one charge that a window would take but
+  // for the rule, and close pairs of opposite charges that windows take
+  bit duplicate_window [WINDOWS];
   bit duplicate_anchor [CANDIDATES];
   bit duplicate_best = 1'b0;
   bit duplicate_only = 1'b0;
   int duplicates_shown = 0;
+  bit close_window [WINDOWS][2];
+  bit close_anchor [CANDIDATES];
+  bit close_best = 1'b0;
+  bit close_only = 1'b0;
+  int closes_shown = 0;
+  bit close_kinds [3][2];
+  bit fold_kinds [3][2];
   int outside_shown = 0;
   logic [16:0] distance_bits = '0;
   int style_uses [4];
@@ -1927,11 +2029,13 @@ module dms_tb;
     return pair;
   endfunction
 
-  // Crossing c of a round: duplicates with anchors c and 22 - c, then two pairs just outside
-  // the duplicate distance, in that order of pt. Crossings 0 to 8 of the first round and 0 to
-  // 7 of the second start with a pair whose distance has one bit k set, k = 2 to 18, and the
-  // rest start with a duplicate. Crossing 11 holds one duplicate among ordinary pairs of
-  // higher mass, so it is the only pair of window 2.
+  // Crossing c of a round: close pairs with anchors c and 22 - c, one of each charge over the
+  // two rounds, then two pairs just outside the duplicate distance, in that order of pt.
+  // Crossings 0 to 8 of the first round and 0 to 7 of the second start with a pair whose
+  // distance has one bit k set, k = 2 to 18, and the rest start with a close pair. Crossing
+  // 11 holds one close pair among ordinary pairs of higher mass, so it is the only pair of
+  // window 2: a duplicate in the first round and a pair of opposite charges, which that
+  // window takes with OPPOSITE set, in the second.
   function automatic void plan_duplicates(input int round, input int c, output planned_pair_t pairs [$]);
     planned_pair_t pair;
     bit used [CANDIDATES];
@@ -1969,7 +2073,7 @@ module dms_tb;
       pair.deta = dup_deta[kind];
       pair.fphi = dup_fphi[kind];
       pair.style = dup_style[kind];
-      pair.opposite = c == 11 || (c + j + round) % 2 == 0;
+      pair.opposite = c == 11 ? round == 1 : (c + j + round) % 2 == 0;
       pairs.push_back(pair);
       if (anchors[j] == c && beside >= 0) begin
         pair.a = beside;
@@ -1982,8 +2086,10 @@ module dms_tb;
     end
     if (c == 11) return;
 
-    // Just outside, at distance 4, 5 or 8
-    for (int j = 0; j < 2; j++) begin
+    // Just outside, at distance 4, 5 or 8. Beside a pair of the other lane only one fits, since
+    // a close pair of opposite charges and the pair of the two anchors take a list slot each at
+    // K = 3.
+    for (int j = 0; j < (beside >= 0 ? 1 : 2); j++) begin
       kind = (2 * c + j + round) % 6;
       pairs.push_back(free_pair(used, near_deta[kind], near_fphi[kind], near_style[kind]));
     end
@@ -2072,6 +2178,13 @@ module dms_tb;
     return count;
   endfunction
 
+  function automatic int words_held(input result_t r, input int w);
+    int count;
+    count = 0;
+    for (int j = 0; j < K; j++) count += r.word[w * K + j][35];
+    return count;
+  endfunction
+
   // Checks that every planned pair shows in a window, or would show there if it were no
   // duplicate. With note set it also counts what the crossing covers.
   function automatic bit duplicates_hold(input planned_pair_t pairs [$], input bit only,
@@ -2081,6 +2194,7 @@ module dms_tb;
     pair_t apart;
     bit shown;
     bit alone;
+    bit close;
     int above;
     alone = 1'b0;
     r = dms_model::evaluate(cand, s);
@@ -2089,21 +2203,35 @@ module dms_tb;
       if (!p.valid || !p.isolated || p.distance != pairs[i].deta * pairs[i].deta + pairs[i].fphi * pairs[i].fphi) begin
         return 1'b0;
       end
+      close = p.distance <= 2;
       apart = p;
       apart.distance = 344065;
       shown = 1'b0;
       for (int w = 0; w < WINDOWS; w++) begin
-        if (p.distance > 2) begin
-          if (dms_model::window_accepts(p, s, w) && stimulus::result_holds(r, w, p.key)) shown = 1'b1;
+        // Pairs that windows take, close pairs of opposite charges among them
+        if (!dms_model::duplicate(p)) begin
+          if (!dms_model::window_accepts(p, s, w) || !stimulus::result_holds(r, w, p.key)) continue;
+          shown = 1'b1;
+          if (!close) continue;
+          above = keys_above(r, w, p.key);
+          if (words_held(r, w) == 1) alone = 1'b1;
+          if (note) begin
+            close_window[w][s.opposite[w]] = 1'b1;
+            close_anchor[pairs[i].a] = 1'b1;
+            if (above == 0) close_best = 1'b1;
+            if (words_held(r, w) == 1) close_only = 1'b1;
+          end
           continue;
         end
+
+        // Duplicates, where a window would take them but for the rule
         if (!dms_model::window_accepts(apart, s, w)) continue;
         above = keys_above(r, w, p.key);
         if (above >= K) continue;
         shown = 1'b1;
         if (!r.window[w]) alone = 1'b1;
         if (note) begin
-          duplicate_window[w][s.opposite[w]] = 1'b1;
+          duplicate_window[w] = 1'b1;
           duplicate_anchor[pairs[i].a] = 1'b1;
           if (above == 0 && r.window[w]) duplicate_best = 1'b1;
           if (!r.window[w]) duplicate_only = 1'b1;
@@ -2112,8 +2240,11 @@ module dms_tb;
       if (!shown) return 1'b0;
       if (note) begin
         style_uses[pairs[i].style]++;
-        if (p.distance <= 2) begin
-          duplicates_shown++;
+        if (close) begin
+          close_kinds[p.distance][p.opposite_charge] = 1'b1;
+          if (pairs[i].style == PHI_WRAP) fold_kinds[p.distance][p.opposite_charge] = 1'b1;
+          if (p.opposite_charge) closes_shown++;
+          else duplicates_shown++;
         end else begin
           if (p.distance <= 8) outside_shown++;
           if ($countones(p.distance >> 2) == 1) distance_bits |= 17'(p.distance >> 2);
@@ -2187,18 +2318,32 @@ module dms_tb;
 
     // What the run must have covered
     for (int w = 0; w < WINDOWS; w++) begin
+      if (!duplicate_window[w]) fail($sformatf("bench: no duplicate shown to window %0d", w));
       for (int o = 0; o < 2; o++) begin
-        if (!duplicate_window[w][o]) fail($sformatf("bench: no duplicate shown to window %0d with OPPOSITE %0d", w, o));
+        if (!close_window[w][o]) begin
+          fail($sformatf("bench: no close pair of opposite charges taken by window %0d with OPPOSITE %0d", w, o));
+        end
       end
     end
     for (int a = 0; a < CANDIDATES - 1; a++) begin
       if (!duplicate_anchor[a]) fail($sformatf("bench: no duplicate shown with anchor %0d", a));
+      if (!close_anchor[a]) fail($sformatf("bench: no close pair of opposite charges taken with anchor %0d", a));
+    end
+    for (int d = 0; d <= 2; d++) begin
+      for (int o = 0; o < 2; o++) begin
+        if (!close_kinds[d][o]) fail($sformatf("bench: no close pair at distance %0d with opposite charge %0d", d, o));
+        if (d > 0 && !fold_kinds[d][o]) begin
+          fail($sformatf("bench: no close pair across the phi fold at distance %0d with opposite charge %0d", d, o));
+        end
+      end
     end
     if (!duplicate_best) fail("bench: no duplicate that would be a window's best pair");
     if (!duplicate_only) fail("bench: no duplicate that would be a window's only pair");
+    if (!close_best) fail("bench: no close pair of opposite charges as a window's best pair");
+    if (!close_only) fail("bench: no close pair of opposite charges as a window's only pair");
     if (distance_bits != '1) fail($sformatf("bench: distance bits 18 to 2 shown alone: %b", distance_bits));
-    $display("bench: %0d duplicates that a window would show, %0d pairs at distance 4 to 8 shown", duplicates_shown,
-             outside_shown);
+    $display("bench: %0d duplicates that a window would show, %0d close pairs of opposite charges taken, %0d pairs at distance 4 to 8 shown",
+             duplicates_shown, closes_shown, outside_shown);
   endtask
 
   // Images that the crossings of the apply sweep must tell apart
@@ -2710,6 +2855,242 @@ module dms_tb;
     read_counters();
   endtask
 
+  // ------------------------------------------------------------------------------------------
+  // Framing flag
+
+  // Ignored cand_first aimed at the edge of a read of each register, and that edge
+  localparam logic [11:0] swept [2] = '{STATUS, FRAMING_ERRORS};
+  longint aimed_first [2][$];
+  longint aimed_read_edge [2][$];
+
+  // An accepted crossing with a cand_first offset cycles into it, which is ignored and sets the
+  // flag, then the wait until it is surely counted
+  task automatic ignored_first(input int offset);
+    logic [47:0] cand [CANDIDATES];
+    longint start;
+    stimulus::random_crossing(SURE, cand);
+    send(cand, 0, start);
+    plan_extra_first(start + offset);
+    wait_edge(start + offset + COUNT_SLACK + 1);
+  endtask
+
+  // The master raises ARVALID after the first aclk edge that it sees, and the slave raises
+  // ARREADY for the cycle after the edge that samples it. So a read that aimed_read starts
+  // after the edge that aim_read returns at is taken 8 edges after that one.
+  task automatic aim_read(output longint taken);
+    axi_view_t view;
+    aclk_edge(view);
+    taken = view.at + 8;
+  endtask
+
+  task automatic aimed_read(input logic [11:0] address, input int response_wait, output logic [31:0] value,
+                            output bit done);
+    axi_view_t view;
+    aclk_edge(view);
+    axi_read(address, response_wait, value, done);
+  endtask
+
+  // A read of STATUS, or a write of ENABLE and OPPOSITE to WIN_CTRL[0], whose master drops its
+  // VALIDs together with s_axi_aresetn, so that both are first sampled low at the aclk edge
+  // that ends the READY cycle (phase 0) or at the clk edge before it (phase 1). The VALIDs
+  // rise after an aclk edge, so the READY cycle ends four clk edges after that edge. The
+  // master drives the pins itself here, since its channel processes drop the VALIDs only
+  // after the edge that samples the reset.
+  task automatic withdrawn_transfer(input bit is_write, input int phase);
+    axi_view_t view;
+    longint ready_end;
+    aclk_edge(view);
+    ready_end = view.at + 4;
+    axi_reset_at(ready_end - phase, RESET_CYCLES);
+    if (is_write) begin
+      s_axi_awvalid <= 1'b1;
+      s_axi_awaddr <= win_ctrl(0);
+      s_axi_wvalid <= 1'b1;
+      s_axi_wdata <= 32'h3;
+      s_axi_wstrb <= 4'hF;
+      s_axi_bready <= 1'b1;
+    end else begin
+      s_axi_arvalid <= 1'b1;
+      s_axi_araddr <= STATUS;
+      s_axi_rready <= 1'b1;
+    end
+    wait_edge(ready_end - phase - 1);
+    if (is_write) write_idle();
+    else read_idle();
+  endtask
+
+  task automatic run_framing_flag();
+    logic [47:0] cand [CANDIDATES];
+    logic [31:0] value;
+    logic [31:0] framing_count;
+    string transfer;
+    longint start;
+    longint taken;
+    longint at;
+    bit done;
+    bit hit;
+    int taken_before = 0;
+    int taken_after = 0;
+    int kept = 0;
+    int taken_under = 0;
+
+    // Both resets at their minimum length from a random start, then ordinary work
+    run_random_start();
+
+    // Set by an ignored cand_first, kept through accepted crossings, other accesses and further
+    // ignored ones until a read of STATUS returns it and clears it
+    ignored_first(9);
+    for (int i = 0; i < 3; i++) send_random(SURE);
+    plan_extra_first(last_planned + 17);
+    send_random(SURE);
+    touch_reg(EVENT_COUNT);
+    touch_reg(FRAMING_ERRORS);
+    touch_reg(CTRL);
+    touch_reg(12'h008);
+    write_reg(STATUS, 32'hFFFF_FFFF);
+    write_reg(CTRL, 32'h1);
+    drain();
+
+    // The read clears the flag when it takes its data, not when its response is taken
+    send_random(SURE);
+    aim_read(taken);
+    plan_extra_first(taken + 3);
+    aimed_read(STATUS, 5, value, done);
+    if (read_taken_edge != taken) begin
+      fail($sformatf("bench: STATUS read taken at edge %0d, aimed at %0d", read_taken_edge, taken));
+    end
+    wait_edge(taken + 3 + COUNT_SLACK + 1);
+    touch_reg(STATUS + 12'd3);
+    touch_reg(STATUS);
+    wait_push_done();
+
+    // An ignored cand_first at every edge around a read of STATUS, and then of FRAMING_ERRORS.
+    // The read returns the flag and the count from before its edge, and a count at that edge
+    // sets the flag again for the next read.
+    foreach (swept[r]) begin
+      for (int offset = -6; offset <= 3; offset++) begin
+        touch_reg(STATUS);
+        stimulus::random_crossing(SURE, cand);
+        send(cand, 0, start);
+        wait_edge(start);
+        aim_read(taken);
+        plan_extra_first(taken + offset);
+        aimed_read(swept[r], 0, value, done);
+        if (read_taken_edge != taken) begin
+          fail($sformatf("bench: read of 0x%03h taken at edge %0d, aimed at %0d", swept[r], read_taken_edge, taken));
+        end
+        aimed_first[r].push_back(taken + offset);
+        aimed_read_edge[r].push_back(taken);
+        wait_edge(taken + offset + COUNT_SLACK + 1);
+        touch_reg(FRAMING_ERRORS);
+        touch_reg(STATUS);
+        touch_reg(STATUS);
+      end
+    end
+    foreach (swept[r]) begin
+      for (int lag = 0; lag <= COUNT_SLACK; lag++) begin
+        if (!lag_open[lag]) continue;
+        hit = 1'b0;
+        foreach (aimed_first[r][i]) hit |= aimed_first[r][i] + lag == aimed_read_edge[r][i];
+        if (!hit) fail($sformatf("bench: no count at the edge of a read of 0x%03h for lag %0d", swept[r], lag));
+      end
+    end
+
+    // A core reset of the minimum length whose first sampling edge falls in each cycle of a
+    // STATUS read with the flag set, from the cycle before ARVALID to the one after RVALID,
+    // then a read in the first cycle after the reset
+    for (int offset = 0; offset < 8; offset++) begin
+      ignored_first(3 + offset);
+      aim_read(taken);
+      core_reset_at(taken - 4 + offset, RESET_CYCLES);
+      aimed_read(STATUS, 0, value, done);
+      if (!done) fail("STATUS read lost under a core reset");
+      if (read_taken_edge == taken) taken_before++;
+      else taken_after++;
+      wait_edge(core_low_to - 2);
+      touch_reg(STATUS);
+      wait_push_done();
+    end
+    if (taken_before == 0 || taken_after == 0) begin
+      fail($sformatf("bench: %0d reads taken before a core reset, %0d after", taken_before, taken_after));
+    end
+
+    // The same for the AXI reset, with no crossing between the reset and the next read. The
+    // flag is 1 at that read unless the read under the reset took its data first.
+    for (int offset = 0; offset < 8; offset++) begin
+      ignored_first(3 + offset);
+      aim_read(taken);
+      axi_reset_at(taken - 4 + offset, RESET_CYCLES);
+      aimed_read(STATUS, 0, value, done);
+      wait_edge(axi_low_to - 1);
+      if (last_status_read == taken) taken_under++;
+      read_reg(STATUS, value);
+      if (value[1] === 1'b1) kept++;
+      touch_reg(STATUS);
+      wait_push_done();
+    end
+    if (kept == 0 || taken_under == 0) begin
+      fail($sformatf("bench: %0d flags kept through an AXI reset, %0d reads taken under one", kept, taken_under));
+    end
+
+    // Both resets together with the flag set, then a read in the first cycle after them
+    for (int offset = 0; offset < 2; offset++) begin
+      ignored_first(4 + offset);
+      at = cycle + 3 + offset;
+      core_reset_at(at, RESET_CYCLES);
+      axi_reset_at(at, RESET_CYCLES);
+      wait_edge(at + RESET_CYCLES - 1);
+      touch_reg(STATUS);
+      wait_push_done();
+    end
+
+    // A STATUS read and a WIN_CTRL[0] write withdrawn by s_axi_aresetn in each clk cycle of
+    // their READY cycle, with the flag set. Neither takes place, so the flag and the count are
+    // there after the reset, WIN_CTRL[0] reads its default, and a push of the registers leaves
+    // window 0 empty in the results.
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        if (kind == 1) transfer = "write";
+        else transfer = "read";
+        ignored_first(6 + phase);
+        read_reg(FRAMING_ERRORS, framing_count);
+        withdrawn_transfer(kind == 1, phase);
+        wait_edge(axi_low_to - 1);
+        read_reg(STATUS, value);
+        if (value !== 32'h2 && value !== 32'h3) begin
+          fail($sformatf("STATUS read after a %s withdrawn in phase %0d: 0x%08h, expected the flag", transfer,
+                         phase, value));
+        end
+        read_reg(FRAMING_ERRORS, value);
+        if (value !== framing_count) begin
+          fail($sformatf("FRAMING_ERRORS read after a %s withdrawn in phase %0d: %0d, expected %0d", transfer,
+                         phase, value, framing_count));
+        end
+        touch_reg(win_ctrl(0));
+        wait_push_done();
+        if (kind == 1) push_and_wait();
+      end
+    end
+    for (int phase = 0; phase < 2; phase++) begin
+      if (!status_read_withdrawn[phase]) begin
+        fail($sformatf("bench: no STATUS read withdrawn with s_axi_aresetn first sampled %0d edges before its aclk edge",
+                       phase));
+      end
+      if (!write_withdrawn[phase]) begin
+        fail($sformatf("bench: no write withdrawn with s_axi_aresetn first sampled %0d edges before its aclk edge",
+                       phase));
+      end
+    end
+
+    drain();
+    read_counters();
+    touch_reg(STATUS);
+    $display("bench: framing count lags open%s, %0d STATUS reads taken before a core reset and %0d after, %0d flags kept through an AXI reset, %0d reads taken under one",
+             lag_text(lag_open), taken_before, taken_after, kept, taken_under);
+    $display("bench: STATUS reads withdrawn in phase 0 and 1: %0d %0d, writes: %0d %0d",
+             status_read_withdrawn[0], status_read_withdrawn[1], write_withdrawn[0], write_withdrawn[1]);
+  endtask
+
   // ------------------------------------------------------------------------------------------
   // Main
 
@@ -2747,6 +3128,7 @@ module dms_tb;
       "random_start": run_random_start();
       "soak": run_soak();
       "duplicates": run_duplicates();
+      "framing_flag": run_framing_flag();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 

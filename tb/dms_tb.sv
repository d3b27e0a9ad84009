// Self-checking top-level testbench of dms_top
module dms_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dms_model_pkg::*;
  import dms_stimulus_pkg::*;

  // Fixed figures
  localparam int LATENCY = 61;
  localparam int LATENCY_LIMIT = 64;
  localparam int SPACING = 25;
  localparam int RESET_CYCLES = 16;
  localparam int IMAGE_BYTES = 33;
  localparam int GUARD = 10;
  localparam logic [31:0] ID_VALUE = 32'h444D5300 + K;

  // Bounds on cycles that the design may choose
  localparam int OUTPUT_CLEAR_CYCLES = 4;
  localparam int COUNT_SLACK = 4;
  localparam int BUSY_LAG = 4;
  localparam int PUSH_START_SLACK = 16;
  localparam int RESTART_CYCLES = 8;

  // An image takes 33 cycles on the chain after its request, and candidate 0 reaches the
  // chain at most 4 cycles after its cand_first, so a push requested fewer than 28 cycles
  // before a crossing cannot be applied to it.
  localparam int APPLY_REACH = IMAGE_BYTES - 5;

  // Both resets low this long engage the divider hold
  localparam int STOP_CYCLES = 8;

  // Registers
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ISO_CUT = 12'h050;
  localparam logic [11:0] CONE_R2 = 12'h054;
  localparam logic [11:0] QUALITY_MIN = 12'h058;
  localparam logic [11:0] EVENT_COUNT = 12'h080;
  localparam logic [11:0] FRAMING_ERRORS = 12'h094;
  localparam logic [11:0] PHI_ERRORS = 12'h098;
  localparam logic [11:0] ECHO_ERRORS = 12'h09C;
  localparam logic [11:0] ID = 12'h0F0;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic logic [11:0] win_low(input int w);
    return 12'h010 + 12'(16 * w);
  endfunction

  function automatic logic [11:0] win_high(input int w);
    return 12'h014 + 12'(16 * w);
  endfunction

  function automatic logic [11:0] win_ctrl(input int w);
    return 12'h018 + 12'(16 * w);
  endfunction

  function automatic logic [11:0] win_count(input int w);
    return 12'h084 + 12'(4 * w);
  endfunction

  // Run selection
  string test_name = "workload";
  bit axi_trace = 1'b0;
  bit judge_trace = 1'b0;
  longint trace_from = -1;
  longint trace_to = -1;
  int seed = 1;
  real period_ns = 1.0;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [47:0] cand0_data = '0;
  logic [47:0] cand1_data = '0;
  logic        cand_first = 1'b0;
  wire  [35:0] res_data;
  wire         res_valid;
  wire         res_first;
  wire         res_last;
  wire  [3:0]  res_window;
  wire         axi_phase;
  logic        s_axi_aresetn = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;

  dms_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cand0_data     (cand0_data),
    .cand1_data     (cand1_data),
    .cand_first     (cand_first),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_first      (res_first),
    .res_last       (res_last),
    .res_window     (res_window),
    .axi_phase      (axi_phase),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bench copy of aclk: a latch open while clk is low passes axi_phase, so the copy rises
  // on the clk edge that follows a cycle with axi_phase high, in the same time step as clk.
  logic aclk_gate = 1'b0;
  wire  aclk = clk & aclk_gate;

  always @(clk or axi_phase) begin
    if (!clk) aclk_gate = axi_phase === 1'b1;
  end

  dms_axi_checker axi_rules (
    .clk            (clk),
    .aclk           (aclk),
    .axi_phase      (axi_phase),
    .rst_n          (rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready)
  );

  // ------------------------------------------------------------------------------------------
  // Failures

  int failures = 0;
  longint cycle = 0;

  function automatic void fail(input string text);
    failures++;
    $display("BENCH FAIL: edge %0d: %s", cycle, text);
    $error("%s", text);
  endfunction

  // ------------------------------------------------------------------------------------------
  // Settings images and the stages in which the tiles may use them

  localparam int FOLLOW = 0;
  localparam int BRANCH = 1;
  localparam int CLOSED = 2;
  localparam int MAX_ALTERNATIVES = 32;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  class stage_c;
    int id;
    settings_t alternatives [$];
    bit is_push;
    int mode;
    longint request;
    longint branch_until;
    longint previous_request;
    bit confirmed;
    bit applied;
  endclass

  class crossing_c;
    longint start;
    logic [47:0] cand [CANDIDATES];
    int min_id;
    int max_id;
  endclass

  settings_t mirror;
  settings_t disabled;
  settings_t snapshot_alternatives [$];
  stage_c stages [$];
  int next_stage_id = 0;
  int applied_floor = 0;
  int reset_floor = 0;
  longint reset_floor_from = NEVER;
  longint last_request = -1000;
  longint idle_from = -1;

  function automatic void add_alternative(stage_c stage, input settings_t s);
    foreach (stage.alternatives[i]) begin
      if (stage.alternatives[i] == s) return;
    end
    if (stage.alternatives.size() >= MAX_ALTERNATIVES) begin
      fail("too many possible snapshots for one push");
      return;
    end
    stage.alternatives.push_back(s);
  endfunction

  function automatic stage_c new_stage(input bit is_push, input longint request);
    stage_c stage;
    stage = new();
    stage.id = next_stage_id++;
    stage.is_push = is_push;
    stage.mode = CLOSED;
    stage.request = request;
    stage.branch_until = request;
    stage.previous_request = request;
    stage.confirmed = 1'b0;
    stage.applied = 1'b0;
    return stage;
  endfunction

  // Two images give the same results when they are equal or when both disable every window
  function automatic bit same_results(input settings_t a, input settings_t b);
    return a == b || (a.enable == '0 && b.enable == '0);
  endfunction

  function automatic bit same_stage(stage_c a, stage_c b);
    foreach (a.alternatives[i]) begin
      foreach (b.alternatives[j]) begin
        if (!same_results(a.alternatives[i], b.alternatives[j])) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic stage_c last_push_stage();
    for (int i = stages.size() - 1; i >= 0; i--) begin
      if (stages[i].is_push) return stages[i];
    end
    return null;
  endfunction

  function automatic bit surely_started(stage_c stage, input longint n);
    return stage.confirmed || stage.applied || (stage.mode != FOLLOW && n > stage.branch_until
                                                && stage.branch_until != NEVER);
  endfunction

  // ------------------------------------------------------------------------------------------
  // Monitor state

  bit outputs_armed = 1'b0;
  bit phase_armed = 1'b0;

  bit core_low_before = 1'b0;
  bit axi_low_before = 1'b0;
  longint core_fall = -1000;
  longint core_rise = -1000;
  longint axi_fall = -1000;
  longint axi_rise = -1000;
  longint both_low_last = 0;
  int both_low_run = 0;
  bit hold_episode = 1'b0;
  bit hold_sure = 1'b0;
  longint hold_end = -1000;
  longint episode_end = -1000;
  bit phase_before = 1'b0;
  int core_resets_seen = 0;
  int axi_resets_seen = 0;

  // Framing
  bit first_after_reset = 1'b1;
  longint last_accepted = -1000;
  crossing_c collecting;
  crossing_c pending [$];
  int accepted_total = 0;

  // Status events since the last core reset
  longint event_edges [$];
  longint framing_edges [$];
  longint phi_edges [$];
  longint window_edges [WINDOWS][$];

  // Outputs
  bit frame_active = 1'b0;
  int frame_index = 0;
  crossing_c frame_crossing;
  result_t frame_seen;
  longint frame_start = 0;
  longint blank_until = -1;
  int worst_latency = 0;
  int judged_total = 0;
  int words_filled = 0;

  // Results of the sustained workload
  bit measuring = 1'b0;
  longint measured_first = -1;
  longint measured_last = -1;
  int measured_good = 0;
  int measured_bad = 0;

  // AXI expectations
  typedef struct {
    logic [11:0] address;
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  resp;
    bit          busy_read;
    bit          busy_may_be_0;
    bit          busy_may_be_1;
    longint      taken;
  } read_expect_t;

  read_expect_t read_queue [$];
  logic [1:0] write_queue [$];
  int reads_checked = 0;
  int writes_checked = 0;

  // Driving plan
  typedef logic [CANDIDATES-1:0][47:0] crossing_words_t;

  crossing_words_t crossing_plan [longint];
  bit extra_first [longint];
  crossing_words_t driven_words;
  int driven_index = 12;
  longint core_low_from = 0;
  longint core_low_to = NEVER;
  longint axi_low_from = 0;
  longint axi_low_to = NEVER;
  longint next_free = 0;
  longint last_planned = -1000;

  // ------------------------------------------------------------------------------------------
  // Register model

  function automatic bit settings_address(input logic [11:0] address, output int w, output int field);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    w = 0;
    field = 0;
    for (int i = 0; i < WINDOWS; i++) begin
      if (word == win_low(i)) begin w = i; field = 0; return 1'b1; end
      if (word == win_high(i)) begin w = i; field = 1; return 1'b1; end
      if (word == win_ctrl(i)) begin w = i; field = 2; return 1'b1; end
    end
    if (word == ISO_CUT) begin field = 3; return 1'b1; end
    if (word == CONE_R2) begin field = 4; return 1'b1; end
    if (word == QUALITY_MIN) begin field = 5; return 1'b1; end
    return 1'b0;
  endfunction

  function automatic logic [31:0] settings_value(input settings_t s, input int w, input int field);
    case (field)
      0: return {8'h00, s.low[w]};
      1: return {8'h00, s.high[w]};
      2: return {30'h0, s.opposite[w], s.enable[w]};
      3: return {24'h0, s.iso_cut};
      4: return {13'h0, s.cone_r2};
      default: return {28'h0, s.quality_min};
    endcase
  endfunction

  function automatic void settings_store(inout settings_t s, input int w, input int field, input logic [31:0] value);
    case (field)
      0: s.low[w] = value[23:0];
      1: s.high[w] = value[23:0];
      2: begin s.enable[w] = value[0]; s.opposite[w] = value[1]; end
      3: s.iso_cut = value[7:0];
      4: s.cone_r2 = value[18:0];
      default: s.quality_min = value[3:0];
    endcase
  endfunction

  function automatic int count_before(ref longint edges [$], input longint limit);
    int total;
    total = 0;
    foreach (edges[i]) begin
      if (edges[i] <= limit) total++;
    end
    return total;
  endfunction

  function automatic int window_count_before(input int w, input longint limit);
    int total;
    total = 0;
    for (int i = 0; i < window_edges[w].size(); i++) begin
      if (window_edges[w][i] <= limit) total++;
    end
    return total;
  endfunction

  function automatic bit crossing_after(input longint edge_limit);
    return last_accepted > edge_limit;
  endfunction

  function automatic void busy_expectation(input longint n, output bit may_be_0, output bit may_be_1);
    bit must_be_1;
    bit must_be_0;
    must_be_1 = 1'b0;
    foreach (stages[i]) begin
      stage_c stage;
      stage = stages[i];
      if (stage.is_push && !stage.applied && stage.request <= n - BUSY_LAG
          && (n - stage.request < IMAGE_BYTES + GUARD || !crossing_after(stage.request))) begin
        must_be_1 = 1'b1;
      end
    end
    must_be_0 = idle_from > last_request && n >= idle_from;
    if (must_be_1 && must_be_0) fail("bench: PUSH_BUSY expected both ways");
    may_be_0 = !must_be_1;
    may_be_1 = !must_be_0;
  endfunction

  function automatic read_expect_t expected_read(input logic [11:0] address, input longint n);
    read_expect_t e;
    logic [11:0] word;
    int w;
    int field;
    word = {address[11:2], 2'b00};
    e.address = address;
    e.low = '0;
    e.high = '0;
    e.resp = OKAY;
    e.busy_read = 1'b0;
    e.busy_may_be_0 = 1'b0;
    e.busy_may_be_1 = 1'b0;
    e.taken = n;
    if (settings_address(address, w, field)) begin
      e.low = settings_value(mirror, w, field);
      e.high = e.low;
    end else if (word == STATUS) begin
      e.busy_read = 1'b1;
      busy_expectation(n, e.busy_may_be_0, e.busy_may_be_1);
    end else if (word == EVENT_COUNT) begin
      e.low = count_before(event_edges, n - 1 - COUNT_SLACK);
      e.high = count_before(event_edges, n - 1);
    end else if (word >= win_count(0) && word <= win_count(3)) begin
      w = (word - win_count(0)) / 4;
      e.low = window_count_before(w, n - COUNT_SLACK);
      e.high = window_count_before(w, n + 1);
    end else if (word == FRAMING_ERRORS) begin
      e.low = count_before(framing_edges, n - 1 - COUNT_SLACK);
      e.high = count_before(framing_edges, n - 1);
    end else if (word == PHI_ERRORS) begin
      e.low = count_before(phi_edges, n - 1 - COUNT_SLACK);
      e.high = count_before(phi_edges, n - 1);
    end else if (word == ECHO_ERRORS) begin
      e.low = 0;
      e.high = 0;
    end else if (word == ID) begin
      e.low = ID_VALUE;
      e.high = ID_VALUE;
    end else begin
      // CTRL is write-only, so a read of it is refused like an unmapped one
      e.resp = SLVERR;
    end
    return e;
  endfunction

  function automatic void check_read(input read_expect_t e, input logic [31:0] data, input logic [1:0] resp);
    reads_checked++;
    if (resp !== e.resp) begin
      fail($sformatf("read of 0x%03h taken at edge %0d: resp %b, expected %b", e.address, e.taken, resp, e.resp));
    end
    if (e.busy_read) begin
      if (data[31:1] !== '0 || (data[0] === 1'b0 && !e.busy_may_be_0) || (data[0] === 1'b1 && !e.busy_may_be_1)
          || $isunknown(data)) begin
        fail($sformatf("STATUS read taken at edge %0d: 0x%08h, PUSH_BUSY may be 0: %0d, may be 1: %0d",
                       e.taken, data, e.busy_may_be_0, e.busy_may_be_1));
      end
      if (data[0] === 1'b0) busy_seen_clear(e.taken);
    end else if ($isunknown(data) || data < e.low || data > e.high) begin
      if (e.low == e.high) begin
        fail($sformatf("read of 0x%03h taken at edge %0d: 0x%08h, expected 0x%08h", e.address, e.taken, data, e.low));
      end else begin
        fail($sformatf("read of 0x%03h taken at edge %0d: %0d, expected %0d to %0d", e.address, e.taken, data,
                       e.low, e.high));
      end
    end
  endfunction

  function automatic logic [1:0] apply_write(input logic [11:0] address, input logic [31:0] data,
                                             input logic [3:0] strobe, input longint n);
    logic [11:0] word;
    logic [31:0] value;
    int w;
    int field;
    word = {address[11:2], 2'b00};
    if (settings_address(address, w, field)) begin
      value = settings_value(mirror, w, field);
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) value[8*b +: 8] = data[8*b +: 8];
      end
      settings_store(mirror, w, field, value);
      settings_written(n);
      return OKAY;
    end
    if (word == CTRL) begin
      if (strobe[0] && data[0]) push_requested(n);
      return OKAY;
    end
    return SLVERR;
  endfunction

  // ------------------------------------------------------------------------------------------
  // Push requests

  function automatic void settings_written(input longint n);
    foreach (stages[i]) begin
      stage_c stage;
      stage = stages[i];
      if (!stage.is_push) continue;
      if (stage.mode == FOLLOW && crossing_after(stage.previous_request)) begin
        stage.mode = BRANCH;
        stage.branch_until = NEVER;
      end
      if (stage.mode == BRANCH && n > stage.branch_until) stage.mode = CLOSED;
      if (stage.mode == FOLLOW) begin
        stage.alternatives.delete();
        stage.alternatives.push_back(mirror);
      end else if (stage.mode == BRANCH) begin
        add_alternative(stage, mirror);
      end
    end
  endfunction

  function automatic void push_requested(input longint n);
    stage_c previous;
    stage_c stage;
    previous = last_push_stage();
    last_request = n;
    if (previous != null && previous.mode == FOLLOW) return;
    stage = new_stage(1'b1, n);
    stage.alternatives.push_back(mirror);
    if (previous != null && !previous.applied && !crossing_after(previous.request)) begin
      // The running push cannot have met a crossing yet, so this one starts after it
      stage.mode = FOLLOW;
      stage.previous_request = previous.request;
      stage.branch_until = NEVER;
    end else if (previous == null || previous.applied || idle_from > previous.request) begin
      stage.mode = BRANCH;
      stage.branch_until = n + PUSH_START_SLACK;
    end else begin
      stage.mode = BRANCH;
      stage.branch_until = NEVER;
    end
    stages.push_back(stage);
  endfunction

  function automatic void mark_applied(input int id, input longint n);
    foreach (stages[i]) begin
      if (stages[i].id <= id && stages[i].is_push) begin
        stages[i].applied = 1'b1;
        if (stages[i].mode != CLOSED) stages[i].mode = CLOSED;
      end
    end
  endfunction

  function automatic void busy_seen_clear(input longint taken);
    int floor_id;
    floor_id = -1;
    foreach (stages[i]) begin
      if (stages[i].is_push && stages[i].request <= taken - BUSY_LAG) floor_id = stages[i].id;
    end
    if (floor_id >= 0) begin
      mark_applied(floor_id, taken);
      if (floor_id > applied_floor) applied_floor = floor_id;
    end
    if (taken - last_request > BUSY_LAG) idle_from = taken;
  endfunction

  // ------------------------------------------------------------------------------------------
  // Resets as the pins show them

  function automatic void on_core_fall(input longint n);
    core_fall = n;
    core_resets_seen++;
    blank_until = n + OUTPUT_CLEAR_CYCLES;
    collecting = null;

    // The push after the reset sends the newest snapshot, or an older one if the newest push
    // may not have started. A request still waiting behind a running push is kept, and that
    // push takes a new snapshot of the registers.
    snapshot_alternatives.delete();
    for (int i = stages.size() - 1; i >= 0; i--) begin
      if (!stages[i].is_push) continue;
      foreach (stages[i].alternatives[j]) snapshot_alternatives.push_back(stages[i].alternatives[j]);
      if (stages[i].mode == FOLLOW && !crossing_after(stages[i].previous_request)) break;
      if (surely_started(stages[i], n)) break;
    end
    if (snapshot_alternatives.size() == 0) snapshot_alternatives.push_back(dms_model::default_settings());
  endfunction

  function automatic void on_core_rise(input longint n);
    stage_c off;
    stage_c again;
    core_rise = n;
    first_after_reset = 1'b1;
    event_edges.delete();
    framing_edges.delete();
    phi_edges.delete();
    for (int w = 0; w < WINDOWS; w++) window_edges[w].delete();

    stages.delete();
    off = new_stage(1'b0, n);
    off.alternatives.push_back(disabled);
    off.confirmed = 1'b1;
    stages.push_back(off);
    again = new_stage(1'b1, n);
    foreach (snapshot_alternatives[i]) add_alternative(again, snapshot_alternatives[i]);
    again.mode = BRANCH;
    again.branch_until = n + 2 * PUSH_START_SLACK;
    stages.push_back(again);
    applied_floor = off.id;

    // The first image after a core reset starts in the cycle after it, so its 33 bytes are
    // through, and its apply sent, for every crossing from then on
    reset_floor = again.id;
    reset_floor_from = n + IMAGE_BYTES + 8;
    last_request = n;
    idle_from = -1;
  endfunction

  function automatic void on_axi_fall(input longint n);
    stage_c kept [$];
    axi_fall = n;

    // A running push is dropped with its apply; one that no crossing could have taken yet
    // is sure to be gone
    foreach (stages[i]) begin
      if (i == 0 || !stages[i].is_push || stages[i].applied || stages[i].confirmed
          || stages[i].request <= last_accepted - APPLY_REACH) begin
        kept.push_back(stages[i]);
      end
    end
    stages = kept;
    axi_resets_seen++;
    read_queue.delete();
    write_queue.delete();
    mirror = dms_model::default_settings();
    snapshot_alternatives.delete();
    snapshot_alternatives.push_back(dms_model::default_settings());
  endfunction

  function automatic void on_axi_rise(input longint n);
    stage_c stage;
    axi_rise = n;
    mirror = dms_model::default_settings();
    if (rst_n === 1'b1) begin
      stage = new_stage(1'b1, n);
      stage.alternatives.push_back(dms_model::default_settings());
      stage.mode = CLOSED;
      stage.branch_until = n + 2 * PUSH_START_SLACK;
      stages.push_back(stage);
      last_request = n;
    end
  endfunction

  function automatic void track_resets(input longint n);
    bit core_low;
    bit axi_low;
    core_low = rst_n !== 1'b1;
    axi_low = s_axi_aresetn !== 1'b1;
    if (core_low && !core_low_before) on_core_fall(n);
    if (!core_low && core_low_before) on_core_rise(n);
    if (axi_low && !axi_low_before) on_axi_fall(n);
    if (!axi_low && axi_low_before) on_axi_rise(n);
    if (core_low && axi_low) begin
      both_low_last = n;
      both_low_run++;
      hold_episode = 1'b1;
      if (both_low_run >= STOP_CYCLES) hold_sure = 1'b1;
    end else begin
      both_low_run = 0;
    end
    if (!core_low && hold_episode) begin
      hold_episode = 1'b0;
      episode_end = n;
      hold_end = hold_sure ? n : -1000;
      hold_sure = 1'b0;
    end
    core_low_before = core_low;
    axi_low_before = axi_low;
  endfunction

  // ------------------------------------------------------------------------------------------
  // Candidates and framing

  function automatic void track_candidates(input longint n);
    int index;
    if (rst_n !== 1'b1) return;
    if (collecting != null) begin
      index = int'(n - collecting.start);
      collecting.cand[index] = cand0_data;
      collecting.cand[index + 12] = cand1_data;
      if (dms_model::phi_error(cand0_data)) phi_edges.push_back(n);
      if (dms_model::phi_error(cand1_data)) phi_edges.push_back(n);
      if (index == 11) collecting = null;
    end
    if (cand_first === 1'b1) begin
      if (first_after_reset || n - last_accepted >= SPACING) begin
        crossing_c c;
        c = new();
        c.start = n;
        c.cand[0] = cand0_data;
        c.cand[12] = cand1_data;
        if (dms_model::phi_error(cand0_data)) phi_edges.push_back(n);
        if (dms_model::phi_error(cand1_data)) phi_edges.push_back(n);
        c.min_id = applied_floor;
        if (n >= reset_floor_from && reset_floor > c.min_id) c.min_id = reset_floor;
        c.max_id = stages[0].id;
        foreach (stages[i]) begin
          if (!stages[i].is_push || stages[i].request <= n - APPLY_REACH) c.max_id = stages[i].id;
        end
        collecting = c;
        pending.push_back(c);
        event_edges.push_back(n);
        last_accepted = n;
        first_after_reset = 1'b0;
        accepted_total++;
      end else begin
        framing_edges.push_back(n);
      end
    end
  endfunction

  // ------------------------------------------------------------------------------------------
  // Results

  function automatic string dump_crossing(crossing_c c);
    string text;
    text = "";
    for (int i = 0; i < CANDIDATES; i++) text = {text, $sformatf(" %012h", c.cand[i])};
    return text;
  endfunction

  function automatic string dump_result(input result_t r);
    string text;
    text = $sformatf("window %b:", r.window);
    for (int j = 0; j < WORDS; j++) text = {text, $sformatf(" %09h", r.word[j])};
    return text;
  endfunction

  function automatic string explain_difference(input result_t seen, input result_t expected);
    for (int j = 0; j < WORDS; j++) begin
      if (seen.word[j] !== expected.word[j]) begin
        return $sformatf("first difference at word %0d (window %0d rank %0d): seen %s, expected %s", j, j / K,
                         j % K, dms_model::word_text(seen.word[j]), dms_model::word_text(expected.word[j]));
      end
    end
    return $sformatf("window bits seen %b, expected %b", seen.window, expected.window);
  endfunction

  function automatic bit judge(crossing_c c, input result_t seen, input longint n);
    int base;
    int low_id;
    int high_id;
    int match_id [$];
    settings_t match_settings [$];
    result_t expected;
    stage_c stage;
    int target;

    judged_total++;
    base = stages[0].id;
    low_id = (c.min_id > base) ? c.min_id : base;
    // Stages that give the same results as the one before may have passed unseen
    high_id = low_id + 1;
    while (high_id < c.max_id && same_stage(stages[high_id - base], stages[high_id - 1 - base])) high_id++;
    if (high_id > c.max_id) high_id = c.max_id;
    if (low_id > c.max_id) begin
      fail($sformatf("bench: crossing of edge %0d is held to a stage that cannot reach it", c.start));
      low_id = c.max_id;
    end

    for (int id = low_id; id <= high_id; id++) begin
      stage = stages[id - base];
      foreach (stage.alternatives[i]) begin
        expected = dms_model::evaluate(c.cand, stage.alternatives[i]);
        if (expected == seen) begin
          match_id.push_back(id);
          match_settings.push_back(stage.alternatives[i]);
        end
      end
    end

    if (match_id.size() == 0) begin
      fail($sformatf("crossing of edge %0d: result matches no allowed settings", c.start));
      $display("  seen     %s", dump_result(seen));
      for (int id = low_id; id <= high_id; id++) begin
        stage = stages[id - base];
        expected = dms_model::evaluate(c.cand, stage.alternatives[0]);
        $display("  stage %0d %s", id, dump_result(expected));
        $display("           %s", explain_difference(seen, expected));
      end
      $display("  candidates%s", dump_crossing(c));
      return 1'b0;
    end

    // Move on only as far as the result proves
    target = match_id[0];
    if (judge_trace) begin
      $display("judge %0d: stages %0d to %0d allowed, matched %0d to %0d, window %b", c.start, low_id, high_id,
               match_id[0], match_id[$], seen.window);
    end
    while (stages[0].id < target) stages.pop_front();
    if (match_id[0] == match_id[$]) begin
      stages[0].alternatives.delete();
      foreach (match_settings[i]) stages[0].alternatives.push_back(match_settings[i]);
      if (stages[0].is_push) begin
        stages[0].confirmed = 1'b1;
        mark_applied(stages[0].id, n);
        if (stages.size() == 1 && last_request < c.start) idle_from = n;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_outputs(input longint n);
    bit idle_outputs;
    if (!outputs_armed) return;

    if ($isunknown({res_data, res_valid, res_first, res_last, res_window})) begin
      fail("unknown value on a result output");
    end

    // A core reset drops every result in flight
    if (n >= core_fall && n < blank_until) return;
    if (n == blank_until) begin
      pending.delete();
      frame_active = 1'b0;
    end

    if (!frame_active) begin
      idle_outputs = res_valid === 1'b0 && res_first === 1'b0 && res_last === 1'b0 && res_data === '0
                     && res_window === '0;
      if (pending.size() > 0 && n > pending[0].start + LATENCY_LIMIT) begin
        fail($sformatf("no result for the crossing of edge %0d", pending[0].start));
        void'(pending.pop_front());
      end
      if (res_valid !== 1'b1) begin
        if (!idle_outputs) begin
          fail($sformatf("outputs not zero while no result is sent: data %09h first %b last %b window %b",
                         res_data, res_first, res_last, res_window));
        end
        return;
      end
      if (res_first !== 1'b1) fail("res_valid without res_first at the start of a result");
      if (pending.size() == 0) begin
        fail("result without an accepted crossing");
        frame_crossing = null;
      end else begin
        frame_crossing = pending.pop_front();
        if (n - frame_crossing.start != LATENCY) begin
          fail($sformatf("crossing of edge %0d: first word after %0d cycles, expected %0d", frame_crossing.start,
                         n - frame_crossing.start, LATENCY));
        end
        if (n - frame_crossing.start > worst_latency) worst_latency = int'(n - frame_crossing.start);
      end
      frame_active = 1'b1;
      frame_index = 0;
      frame_start = n;
      frame_seen = '0;
    end else begin
      if (res_valid !== 1'b1) begin
        fail($sformatf("result broken off after %0d words", frame_index));
        frame_active = 1'b0;
        return;
      end
      if (res_first !== 1'b0) fail($sformatf("res_first on word %0d", frame_index));
    end

    frame_seen.word[frame_index] = res_data;
    if (res_data[35] === 1'b1) words_filled++;
    if (res_last !== (frame_index == WORDS - 1)) begin
      fail($sformatf("res_last is %b on word %0d of %0d", res_last, frame_index, WORDS));
    end
    if (frame_index != WORDS - 1 && res_window !== '0) begin
      fail($sformatf("res_window %b on word %0d, which is not the last", res_window, frame_index));
    end

    if (frame_index == WORDS - 1) begin
      bit good;
      frame_seen.window = res_window;
      for (int w = 0; w < WINDOWS; w++) begin
        if (res_window[w] === 1'b1) window_edges[w].push_back(n);
      end
      frame_active = 1'b0;
      if (frame_crossing != null) begin
        good = judge(frame_crossing, frame_seen, n) && frame_start - frame_crossing.start == LATENCY;
        if (measuring) begin
          if (good) begin
            if (measured_first < 0) measured_first = frame_crossing.start;
            measured_last = frame_crossing.start;
            measured_good++;
          end else begin
            measured_bad++;
          end
        end
      end
    end else begin
      frame_index++;
    end
  endfunction

  // ------------------------------------------------------------------------------------------
  // aclk as axi_phase shows it

  function automatic void check_phase(input longint n);
    bit phase;
    phase = axi_phase === 1'b1;
    if (phase_armed) begin
      if ($isunknown(axi_phase)) fail("axi_phase unknown");
      if (phase && phase_before) fail("axi_phase high in two cycles in a row");

      // The hold runs from soon after both resets are low to the end of the core reset
      if (hold_sure && phase) fail("axi_phase high while the divider is held");
      if (!hold_episode && n > episode_end + 1 && !phase && !phase_before) begin
        fail("aclk stopped outside the divider hold");
      end

      // After a hold the first aclk edge is two clk edges after the core reset ends
      if (n == hold_end + 1 && phase) fail("axi_phase high in the cycle after the core reset ends");
      if (n == hold_end + 2 && !phase) fail("no aclk edge two clk edges after the core reset ends");
    end
    phase_before = phase;
  endfunction

  // ------------------------------------------------------------------------------------------
  // AXI observation on aclk edges

  function automatic void observe_axi(input longint n);
    if (s_axi_aresetn !== 1'b1) return;

    // A read and a write at one edge: the read sees the value from before the write
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      read_queue.push_back(expected_read(s_axi_araddr, n));
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
      if (read_queue.size() == 0) begin
        fail("read data without a read");
      end else begin
        check_read(read_queue.pop_front(), s_axi_rdata, s_axi_rresp);
      end
    end
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
      write_queue.push_back(apply_write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb, n));
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
      if (write_queue.size() == 0) begin
        fail("write response without a write");
      end else begin
        logic [1:0] resp;
        resp = write_queue.pop_front();
        writes_checked++;
        if (s_axi_bresp !== resp) fail($sformatf("write response %b, expected %b", s_axi_bresp, resp));
      end
    end
  endfunction

  // ------------------------------------------------------------------------------------------
  // Driver of the core-clock inputs for the next rising edge

  function automatic logic [47:0] idle_word();
    return {$urandom, $urandom} & 48'hFFFF_FFFF_FFFF;
  endfunction

  function automatic void drive(input longint n);
    longint next;
    next = n + 1;
    rst_n <= !(next >= core_low_from && next < core_low_to);
    s_axi_aresetn <= !(next >= axi_low_from && next < axi_low_to);
    // The documents leave open a cand_first at the edge that first samples rst_n high, so
    // a crossing planned there is not sent
    if (next == core_low_to && crossing_plan.exists(next)) crossing_plan.delete(next);
    if (next == core_low_to && extra_first.exists(next)) extra_first.delete(next);
    if (crossing_plan.exists(next)) begin
      driven_words = crossing_plan[next];
      crossing_plan.delete(next);
      driven_index = 0;
    end
    if (driven_index < 12) begin
      cand_first <= driven_index == 0;
      cand0_data <= driven_words[driven_index];
      cand1_data <= driven_words[driven_index + 12];
      driven_index++;
    end else begin
      cand_first <= 1'b0;
      cand0_data <= idle_word();
      cand1_data <= idle_word();
    end
    if (extra_first.exists(next)) begin
      cand_first <= 1'b1;
      extra_first.delete(next);
    end
  endfunction

  always @(posedge clk) begin
    longint n;
    n = cycle + 1;
    if (n >= trace_from && n <= trace_to) begin
      $display("edge %0d: rst %b%b phase %b first %b | valid %b first %b last %b window %b data %09h | pending %0d",
               n, rst_n, s_axi_aresetn, axi_phase, cand_first, res_valid, res_first, res_last, res_window,
               res_data, pending.size());
    end
    track_resets(n);
    if (!outputs_armed && core_fall >= 0 && n >= core_fall + OUTPUT_CLEAR_CYCLES) outputs_armed = 1'b1;
    if (!phase_armed && axi_rise >= 0 && core_rise >= 0 && n > axi_rise + RESTART_CYCLES
        && n > core_rise + RESTART_CYCLES) begin
      phase_armed = 1'b1;
    end
    track_candidates(n);
    check_outputs(n);
    check_phase(n);
    if (axi_phase === 1'b1) begin
      if (axi_trace) begin
        $display("axi %0d: rst %b%b aw %b%b w %b%b b %b%b ar %b%b r %b%b addr %03h data %08h", n, rst_n, s_axi_aresetn,
                 s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_arvalid,
                 s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_araddr, s_axi_rdata);
      end
      observe_axi(n);
    end
    cycle <= n;
  end

  // Inputs change at the falling edge, half a cycle from every rising edge that samples them
  always @(negedge clk) drive(cycle);

  // ------------------------------------------------------------------------------------------
  // AXI4-Lite master. It waits on clk edges and acts on those that are aclk edges, so that it
  // also sees s_axi_aresetn fall while aclk is stopped.

  localparam int AXI_TIMEOUT = 400;

  longint write_taken_edge = 0;
  longint read_taken_edge = 0;

  // The master reads the outputs at the falling clk edge before an aclk edge and drives its
  // inputs at the falling edge after it. A process woken by a rising edge is not ordered
  // against the design's registers in the simulator, so it may see or make changes of that
  // edge too early.
  typedef struct {
    bit          in_reset;
    longint      at;
    logic        awready;
    logic        bvalid;
    logic        bready;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic        rready;
    logic [31:0] rdata;
  } axi_view_t;

  // The driver changes s_axi_aresetn at the same falling edge, so its value for the coming
  // edge is taken from the plan
  function automatic bit axi_low_at(input longint at);
    return at >= axi_low_from && at < axi_low_to;
  endfunction

  task automatic aclk_edge(output axi_view_t view);
    do @(negedge clk); while (axi_phase !== 1'b1 && !axi_low_at(cycle + 1));
    view.in_reset = axi_low_at(cycle + 1);
    view.at = cycle + 1;
    view.awready = s_axi_awready;
    view.bvalid = s_axi_bvalid;
    view.bready = s_axi_bready;
    view.bresp = s_axi_bresp;
    view.arready = s_axi_arready;
    view.rvalid = s_axi_rvalid;
    view.rready = s_axi_rready;
    view.rdata = s_axi_rdata;
    @(negedge clk);
  endtask

  task automatic write_idle();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_awaddr <= 12'($urandom);
    s_axi_wdata <= $urandom;
    s_axi_wstrb <= 4'($urandom);
  endtask

  task automatic read_idle();
    s_axi_arvalid <= 1'b0;
    s_axi_araddr <= 12'($urandom);
  endtask

  // data_lag > 0 sends the data that many edges after the address, < 0 the other way
  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int response_wait, input int data_lag, output bit done);
    axi_view_t view;
    bit address_on;
    bit data_on;
    int edges;
    int waited;
    done = 1'b0;
    address_on = 1'b0;
    data_on = 1'b0;
    for (edges = 0; ; edges++) begin
      aclk_edge(view);
      if (view.in_reset) begin
        write_idle();
        return;
      end
      if (address_on && data_on && view.awready === 1'b1) break;
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("write of 0x%03h never accepted", address));
        write_idle();
        return;
      end
      if (!address_on && edges >= (data_lag < 0 ? -data_lag : 0)) begin
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr <= address;
        address_on = 1'b1;
      end
      if (!data_on && edges >= (data_lag > 0 ? data_lag : 0)) begin
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= data;
        s_axi_wstrb <= strobe;
        data_on = 1'b1;
      end
      if (edges == 0) s_axi_bready <= response_wait == 0;
    end
    write_taken_edge = view.at;
    write_idle();

    waited = 0;
    for (edges = 0; ; edges++) begin
      aclk_edge(view);
      if (view.in_reset) begin
        return;
      end
      if (view.bvalid === 1'b1 && view.bready === 1'b1) break;
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("no write response for 0x%03h", address));
        return;
      end
      if (view.bvalid === 1'b1) begin
        if (waited >= response_wait) s_axi_bready <= 1'b1;
        waited++;
      end
    end
    s_axi_bready <= 1'($urandom);
    done = 1'b1;
  endtask

  task automatic serve_read(input logic [11:0] address, input int response_wait, output logic [31:0] data,
                            output bit done);
    axi_view_t view;
    int edges;
    int waited;
    done = 1'b0;
    data = '0;
    for (edges = 0; ; edges++) begin
      aclk_edge(view);
      if (view.in_reset) begin
        read_idle();
        return;
      end
      if (edges > 0 && view.arready === 1'b1) break;
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h never accepted", address));
        read_idle();
        return;
      end
      if (edges == 0) begin
        s_axi_arvalid <= 1'b1;
        s_axi_araddr <= address;
        s_axi_rready <= response_wait == 0;
      end
    end
    read_taken_edge = view.at;
    read_idle();

    waited = 0;
    for (edges = 0; ; edges++) begin
      aclk_edge(view);
      if (view.in_reset) begin
        return;
      end
      if (view.rvalid === 1'b1 && view.rready === 1'b1) break;
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("no read data for 0x%03h", address));
        return;
      end
      if (view.rvalid === 1'b1) begin
        if (waited >= response_wait) s_axi_rready <= 1'b1;
        waited++;
      end
    end
    data = view.rdata;
    s_axi_rready <= 1'($urandom);
    done = 1'b1;
  endtask

  // One process serves each channel, so the handshake code is built once and not at every
  // call site.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          response_wait;
    int          data_lag;
    bit          done;
  } request_t;

  request_t write_request;
  request_t read_request;
  bit write_go = 1'b0;
  bit read_go = 1'b0;

  initial begin
    forever begin
      wait (write_go);
      serve_write(write_request.address, write_request.data, write_request.strobe, write_request.response_wait,
                  write_request.data_lag, write_request.done);
      write_go = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (read_go);
      serve_read(read_request.address, read_request.response_wait, read_request.data, read_request.done);
      read_go = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int response_wait, input int data_lag, output bit done);
    write_request.address = address;
    write_request.data = data;
    write_request.strobe = strobe;
    write_request.response_wait = response_wait;
    write_request.data_lag = data_lag;
    write_request.done = 1'b0;
    write_go = 1'b1;
    wait (!write_go);
    done = write_request.done;
  endtask

  task automatic axi_read(input logic [11:0] address, input int response_wait, output logic [31:0] data,
                          output bit done);
    read_request.address = address;
    read_request.response_wait = response_wait;
    read_request.done = 1'b0;
    read_go = 1'b1;
    wait (!read_go);
    data = read_request.data;
    done = read_request.done;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    bit done;
    axi_write(address, data, strobe, 0, 0, done);
    if (!done) fail($sformatf("write of 0x%03h lost", address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit done;
    axi_read(address, 0, data, done);
    if (!done) fail($sformatf("read of 0x%03h lost", address));
  endtask

  task automatic touch_reg(input logic [11:0] address);
    logic [31:0] data;
    read_reg(address, data);
  endtask

  // ------------------------------------------------------------------------------------------
  // Time and the driving plan

  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_edge(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  function automatic void plan_crossing(input longint start, input logic [47:0] cand [CANDIDATES]);
    crossing_words_t words;
    foreach (cand[i]) words[i] = cand[i];
    crossing_plan[start] = words;
    if (start > last_planned) last_planned = start;
    if (start + SPACING > next_free) next_free = start + SPACING;
  endfunction

  // A cand_first inside a planned crossing keeps that crossing's words
  function automatic void plan_extra_first(input longint at);
    extra_first[at] = 1'b1;
  endfunction

  task automatic send(input logic [47:0] cand [CANDIDATES], input int extra_gap = 0, output longint start);
    if (next_free - 2 > cycle) wait_edge(next_free - 2);
    start = cycle + 2;
    if (start < next_free + extra_gap) start = next_free + extra_gap;
    plan_crossing(start, cand);
  endtask

  task automatic drain();
    wait_edge(last_planned + LATENCY + WORDS + 4);
    while (pending.size() > 0 || frame_active) tick();
  endtask

  function automatic void core_reset_at(input longint at, input int length);
    if (cycle > 0 && at <= cycle + 1) fail("bench: reset planned in the past");
    core_low_from = at;
    core_low_to = at + length;
  endfunction

  function automatic void axi_reset_at(input longint at, input int length);
    if (cycle > 0 && at <= cycle + 1) fail("bench: reset planned in the past");
    axi_low_from = at;
    axi_low_to = at + length;
  endfunction

  // ------------------------------------------------------------------------------------------
  // Stimulus


  task automatic write_settings(input settings_t s);
    logic [11:0] address;
    int w;
    int field;
    for (int index = 0; index < 15; index++) begin
      address = index < 12 ? 12'h010 + 12'(16 * (index / 3) + 4 * (index % 3)) : 12'h050 + 12'(4 * (index - 12));
      void'(settings_address(address, w, field));
      write_reg(address, settings_value(s, w, field));
    end
  endtask

  bit traffic_on = 1'b0;
  bit traffic_stop = 1'b0;

  task automatic send_random(input int style, input int extra_gap = 0);
    logic [47:0] cand [CANDIDATES];
    longint start;
    stimulus::random_crossing(style, cand);
    send(cand, extra_gap, start);
  endtask

  task automatic wait_push_done(input bit carriers = 1'b1);
    logic [31:0] status;
    for (int poll = 0; poll < 60; poll++) begin
      read_reg(STATUS, status);
      if (status[0] === 1'b0) return;
      if (carriers && !traffic_on && cycle + 2 >= next_free) send_random(PHYSICS);
      tick(6);
    end
    fail("PUSH_BUSY never cleared");
  endtask

  task automatic push_and_wait(input bit carriers = 1'b1);
    write_reg(CTRL, 32'h1);
    wait_push_done(carriers);
  endtask

  task automatic apply_settings(input settings_t s);
    write_settings(s);
    push_and_wait();
  endtask

  // Crossings from now on must use the newest stage, because its bytes are surely through
  function automatic void require_newest_stage();
    applied_floor = stages[$].id;
  endfunction

  task automatic traffic(input int count, input int style, input int gap_max = 0);
    traffic_on = 1'b1;
    for (int i = 0; i < count && !traffic_stop; i++) begin
      send_random(style, $urandom_range(0, gap_max));
    end
    traffic_on = 1'b0;
  endtask

  task automatic power_up(input int length = RESET_CYCLES + 4);
    core_reset_at(1, length);
    axi_reset_at(1, length);
    wait_edge(length + 16);
  endtask

  task automatic read_counters();
    touch_reg(EVENT_COUNT);
    for (int w = 0; w < WINDOWS; w++) touch_reg(win_count(w));
    touch_reg(FRAMING_ERRORS);
    touch_reg(PHI_ERRORS);
    touch_reg(ECHO_ERRORS);
  endtask

  // ------------------------------------------------------------------------------------------
  // Runs

  // Sustained crossings every 25 cycles with programmed windows
  task automatic run_workload();
    settings_t s;
    power_up();
    s = dms_model::default_settings();
    s.low[0] = 0;
    s.high[0] = 24'd4095;
    s.low[1] = 24'd4096;
    s.high[1] = 24'd262143;
    s.opposite[1] = 1'b1;
    s.low[2] = 24'd262144;
    s.high[2] = 24'd4194303;
    s.low[3] = 24'd1000000;
    s.high[3] = MASS_MAX;
    s.enable = 4'b1111;
    s.iso_cut = 8'd200;
    s.cone_r2 = 19'd5000;
    s.quality_min = 4'd2;
    write_settings(s);
    write_reg(CTRL, 32'h1);

    measuring = 1'b1;
    traffic(320, PHYSICS);
    drain();
    measuring = 1'b0;
    read_counters();

    if (measured_good > 1) begin
      $display("FIGURE cycles_per_event %0d",
               (measured_last - measured_first + (measured_good - 1) / 2) / (measured_good - 1));
    end else begin
      fail("no correct crossing in the workload");
    end
    $display("FIGURE first_word_latency_cycles %0d", worst_latency);
    if (measured_bad > 0) fail($sformatf("%0d crossings of the workload were wrong", measured_bad));
  endtask

  task automatic read_write_same_edge(input logic [11:0] address, input logic [31:0] data);
    bit write_done;
    bit read_done;
    logic [31:0] value;
    axi_view_t view;
    aclk_edge(view);
    fork
      axi_write(address, data, 4'hF, 0, 0, write_done);
      axi_read(address, 0, value, read_done);
    join
    if (!write_done || !read_done || write_taken_edge != read_taken_edge) begin
      fail($sformatf("read and write of 0x%03h not taken at one edge (%0d, %0d)", address, write_taken_edge,
                     read_taken_edge));
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [11:0] refused [$];
    bit done_a;
    bit done_b;
    power_up();

    // Identity and defaults; the push after power-up waits for a crossing
    touch_reg(ID);
    touch_reg(STATUS);
    for (int w = 0; w < WINDOWS; w++) begin
      touch_reg(win_low(w));
      touch_reg(win_high(w));
      touch_reg(win_ctrl(w));
    end
    touch_reg(ISO_CUT);
    touch_reg(CONE_R2);
    touch_reg(QUALITY_MIN);
    read_counters();
    touch_reg(CTRL);

    // Every settings register: all ones, all zeros, random data under random strobes
    for (logic [11:0] address = 12'h010; address <= 12'h058; address += 4) begin
      int w;
      int field;
      if (!settings_address(address, w, field)) continue;
      write_reg(address, 32'hFFFF_FFFF);
      touch_reg(address);
      write_reg(address, 32'h0);
      touch_reg(address);
      for (int i = 0; i < 3; i++) begin
        write_reg(address, $urandom, 4'($urandom));
        touch_reg(address);
      end
    end
    for (int b = 0; b < 4; b++) begin
      write_reg(win_high(1), 32'hA5C3_5A3C, 4'(1 << b));
      touch_reg(win_high(1));
    end

    // Address bits 1:0 are ignored
    write_reg(win_low(2) + 12'd3, 32'h0012_3456);
    touch_reg(win_low(2) + 12'd1);
    write_reg(CONE_R2 + 12'd2, 32'h0007_FFFF);
    touch_reg(CONE_R2 + 12'd3);

    // Unmapped and read-only addresses are refused and change nothing
    refused = '{12'h008, 12'h00C, 12'h01C, 12'h02C, 12'h03C, 12'h04C, 12'h05C, 12'h060, 12'h07C, 12'h0A0,
                12'h0EC, 12'h0F4, 12'h0FC, 12'h100, 12'h110, 12'h150, 12'h210, 12'h410, 12'h810, 12'hFF0,
                12'hFFC};
    foreach (refused[i]) begin
      touch_reg(refused[i]);
      write_reg(refused[i], $urandom);
    end
    for (int w = 0; w < WINDOWS; w++) begin
      touch_reg(win_low(w));
      touch_reg(win_high(w));
      touch_reg(win_ctrl(w));
    end
    touch_reg(ISO_CUT);
    touch_reg(CONE_R2);
    touch_reg(QUALITY_MIN);
    write_reg(STATUS, 32'hFFFF_FFFF);
    write_reg(EVENT_COUNT, 32'h1234);
    write_reg(win_count(2), 32'h1234);
    write_reg(FRAMING_ERRORS, 32'h1234);
    write_reg(PHI_ERRORS, 32'h1234);
    write_reg(ECHO_ERRORS, 32'h1234);
    write_reg(ID, 32'h0);
    touch_reg(ID);
    read_counters();

    // Read and write of one register at one edge
    read_write_same_edge(win_low(1), 32'h00AB_CDEF);
    touch_reg(win_low(1));
    read_write_same_edge(QUALITY_MIN, 32'h9);
    touch_reg(QUALITY_MIN);

    // Address and data apart, and back pressure on B and R
    for (int lag = -3; lag <= 3; lag++) begin
      axi_write(win_high(3), $urandom, 4'hF, (lag + 3) % 4, lag, done_a);
      if (!done_a) fail("write lost");
      axi_read(win_high(3), (lag + 5) % 5, value, done_b);
      if (!done_b) fail("read lost");
    end

    // Both channels at once, with and without waits
    for (int i = 0; i < 12; i++) begin
      fork
        begin
          axi_write(win_low(i % 4), $urandom, 4'($urandom), $urandom_range(0, 3), int'($urandom_range(0, 4)) - 2,
                    done_a);
        end
        begin
          axi_read(win_low((i + 1) % 4), $urandom_range(0, 3), value, done_b);
        end
      join
      if (!done_a || !done_b) fail("transfer lost");
    end

    // Pushes: the power-up push clears with a crossing, then CTRL only pushes on bit 0
    apply_settings(stimulus::ladder_settings());
    write_reg(CTRL, 32'hFFFF_FFFE);
    write_reg(CTRL, 32'h0000_0001, 4'b1110);
    tick(60);
    touch_reg(STATUS);
    write_reg(CTRL, 32'h0000_0001, 4'b0001);
    touch_reg(STATUS);
    wait_push_done();

    // Counters after an odd number of crossings
    for (int i = 0; i < 5; i++) send_random(WIDE, i);
    drain();
    read_counters();
    touch_reg(STATUS);
  endtask

  // Send crossings and keep those whose result under s is not all empty
  task automatic send_judged(input settings_t s, input int style, input int count);
    logic [47:0] cand [CANDIDATES];
    result_t r;
    longint start;
    for (int i = 0; i < count; i++) begin
      for (int attempt = 0; attempt < 20; attempt++) begin
        stimulus::random_crossing(style, cand);
        r = dms_model::evaluate(cand, s);
        if (r.window != 0) break;
      end
      send(cand, 0, start);
    end
  endtask

  task automatic cone_sweep(input logic [18:0] cone_r2);
    settings_t s;
    logic [47:0] cand [CANDIDATES];
    longint start;
    s = dms_model::default_settings();
    s.high[0] = MASS_MAX;
    s.high[1] = MASS_MAX;
    s.opposite[1] = 1'b1;
    s.enable = 4'b0011;
    s.iso_cut = 8'd50;
    s.cone_r2 = cone_r2;
    apply_settings(s);
    for (int a = 0; a < CANDIDATES - 1; a++) begin
      for (int side = 0; side < 2; side++) begin
        stimulus::cone_crossing(a, $urandom_range(a + 1, CANDIDATES - 1), cone_r2, side == 0, cand);
        send(cand, 0, start);
      end
    end
  endtask

  task automatic run_function();
    settings_t s;
    logic [47:0] cand [CANDIDATES];
    longint start;
    pair_t p;
    power_up();

    // Ties in pt sum go to the lower anchor, then the lower partner
    s = stimulus::ladder_settings();
    s.low[0] = 0;
    s.high[0] = MASS_MAX;
    apply_settings(s);
    for (int i = 0; i < CANDIDATES; i++) cand[i] = dms_model::make_candidate(100, i * 7 - 80, i * 23, i[0], 5, 10, 3);
    send(cand, 0, start);
    send_judged(s, TIES, 6);

    // Saturation of m2
    s = dms_model::default_settings();
    s.low[0] = MASS_MAX;
    s.high[0] = MASS_MAX;
    s.low[1] = MASS_MAX - 1;
    s.high[1] = MASS_MAX - 1;
    s.low[2] = 24'd1 << 23;
    s.high[2] = MASS_MAX - 1;
    s.low[3] = 0;
    s.high[3] = MASS_MAX;
    s.enable = 4'b1111;
    apply_settings(s);
    for (int i = 0; i < CANDIDATES; i++) begin
      cand[i] = dms_model::make_candidate(511 - i, (i % 2) ? 255 : -256, (i % 3) * 144, 1'b0, 0, 0, 0);
    end
    send(cand, 0, start);
    send_judged(s, WIDE, 4);

    // Isolation floored at zero inside a cone that holds every pair
    s = dms_model::default_settings();
    s.high[0] = MASS_MAX;
    s.low[1] = 24'd2000;
    s.enable = 4'b0011;
    s.iso_cut = 8'd0;
    s.cone_r2 = 19'd344065;
    apply_settings(s);
    for (int i = 0; i < CANDIDATES; i++) begin
      cand[i] = dms_model::make_candidate($urandom_range(1, 200), int'($urandom_range(0, 511)) - 256, $urandom_range(0, 575),
                               1'($urandom), 3, $urandom_range(0, 40), $urandom_range(20, 63));
    end
    send(cand, 0, start);
    s.iso_cut = 8'd5;
    s.cone_r2 = 19'd40000;
    apply_settings(s);
    send(cand, 0, start);
    send_judged(s, LOW_PT, 3);

    // Window bounds at both edges of one pair's mass
    for (int trial = 0; trial < 4; trial++) begin
      stimulus::random_crossing(PHYSICS, cand);
      cand[3] = dms_model::make_candidate(40 + trial, 10 * trial, 100, 1'b0, 15, 0, 0);
      cand[17] = dms_model::make_candidate(60, -30 - 40 * trial, 150 + 50 * trial, 1'b1, 15, 0, 0);
      s = dms_model::default_settings();
      p = dms_model::evaluate_pair(cand[3], cand[17], 3, 17, s);
      s.low[0] = p.mass;
      s.high[0] = p.mass;
      s.low[1] = p.mass + 1;
      s.high[1] = MASS_MAX;
      s.low[2] = 0;
      s.high[2] = p.mass - 1;
      s.low[3] = p.mass - 1;
      s.high[3] = p.mass + 1;
      s.opposite[3] = 1'b1;
      s.enable = 4'b1111;
      apply_settings(s);
      send(cand, 0, start);
      s.low[0] = p.mass + 1;
      s.high[2] = p.mass;
      s.low[1] = p.mass;
      s.high[3] = p.mass - 1;
      apply_settings(s);
      send(cand, 0, start);
    end

    // Opposite charge and the quality minimum
    for (int q = 1; q <= 15; q += 7) begin
      s = dms_model::default_settings();
      s.high[0] = MASS_MAX;
      s.high[1] = MASS_MAX;
      s.opposite[1] = 1'b1;
      s.low[2] = 24'd5000;
      s.high[2] = 24'd900000;
      s.opposite[2] = 1'b1;
      s.low[3] = 24'd100;
      s.enable = 4'b1111;
      s.quality_min = 4'(q);
      apply_settings(s);
      for (int i = 0; i < 2; i++) begin
        stimulus::random_crossing(PHYSICS, cand);
        for (int j = 0; j < CANDIDATES; j++) cand[j][32:29] = 4'(q - 1 + (j % 3));
        send(cand, 0, start);
      end
    end

    // Largest deta and dphi: cone distance 344,065, inside and then just outside
    for (int edge_case = 0; edge_case < 2; edge_case++) begin
      s = dms_model::default_settings();
      s.high[0] = MASS_MAX;
      s.enable = 4'b0001;
      s.iso_cut = 8'd50;
      s.cone_r2 = edge_case == 0 ? 19'd344065 : 19'd344064;
      apply_settings(s);
      for (int i = 0; i < CANDIDATES; i++) begin
        cand[i] = dms_model::make_candidate(1 + i % 3, (i % 2) ? 255 : -256, ((i / 2) % 2) ? 288 + 100 * (i % 3) : 100 * (i % 3),
                                 1'b0, 0, 100, 63);
      end
      send(cand, 0, start);
      cand[0] = dms_model::make_candidate(3, -256, 0, 1'b0, 0, 100, 63);
      cand[1] = dms_model::make_candidate(2, 255, 288, 1'b1, 0, 100, 63);
      cand[2] = dms_model::make_candidate(511, 255, 575, 1'b1, 0, 100, 63);
      send(cand, 0, start);
    end

    // Cone sweep: every anchor just inside and just outside CONE_R2, in several bit ranges
    cone_sweep(19'($urandom_range(1, 300)));
    cone_sweep(19'($urandom_range(300, 5000)));
    cone_sweep(19'($urandom_range(5000, 65535)));
    cone_sweep(19'($urandom_range(65536, 98303)));
    cone_sweep(19'($urandom_range(98304, 131071)));
    cone_sweep(19'($urandom_range(131072, 250000)));

    // Phi codes 576 to 1023 make a candidate invalid and are counted
    s = stimulus::ladder_settings();
    s.high[0] = MASS_MAX;
    apply_settings(s);
    stimulus::random_crossing(PHYSICS, cand);
    cand[0][27:18] = 10'd576;
    cand[5][27:18] = 10'd577;
    cand[12][27:18] = 10'd1023;
    cand[13][27:18] = 10'd800;
    cand[14][27:18] = 10'd700;
    cand[14][47] = 1'b0;
    cand[23][27:18] = 10'd575;
    for (int i = 0; i < CANDIDATES; i++) cand[i][47] = i != 14;
    send(cand, 0, start);
    drain();
    touch_reg(PHI_ERRORS);

    // Random settings
    for (int i = 0; i < 6; i++) begin
      s = stimulus::random_settings();
      apply_settings(s);
      send_judged(s, i % 2 ? WIDE : PHYSICS, 5);
    end
    drain();
    read_counters();
  endtask

  task automatic late_tile_merge();
    settings_t s;
    logic [47:0] cand [CANDIDATES];
    longint start;
    longint wanted;
    longint covered;
    longint slots;
    s = dms_model::default_settings();
    s.high[0] = 24'd100000;
    s.high[1] = 24'd100000;
    s.opposite[1] = 1'b1;
    s.high[2] = 24'd50000;
    s.high[3] = 24'd20000;
    s.enable = 4'b1111;
    apply_settings(s);

    // Slot K - 1 takes only words that the result drops, and at most four of tile 10's
    // pairs can have opposite charges
    wanted = 0;
    for (int w = 0; w < WINDOWS; w++) begin
      for (int i = 0; i < K - 1 && (w != 1 || i < 4); i++) wanted |= longint'(1) << (w * K + i);
    end
    covered = 0;
    for (int attempt = 0; attempt < 600 && covered != wanted; attempt++) begin
      stimulus::late_tile_crossing(cand);
      slots = stimulus::late_tile_inserts(cand, s);
      if ((slots & ~covered) == 0) continue;
      covered |= slots;
      send(cand, 0, start);
    end
    if (covered != wanted) $display("bench note: tile 10 merge slots 0x%0h of 0x%0h", covered, wanted);
  endtask

  task automatic run_pipeline();
    settings_t s;
    logic [47:0] cand [CANDIDATES];
    longint start;
    power_up();
    s = stimulus::ladder_settings();
    apply_settings(s);

    // Back-to-back crossings across the merge bank of tile 0
    for (int i = 0; i < 8; i++) begin
      stimulus::tile0_crossing(s, cand);
      send(cand, 0, start);
      if (!stimulus::pair01_crossing(s, cand)) fail("bench: no crossing with (0,1) best in window 3");
      send(cand, 0, start);
    end

    // Tile 10's own pairs ahead of upstream words of every partner index, into every slot
    late_tile_merge();

    // Anchors of back-to-back crossings with late pairs in tiles 0 to 2
    for (int i = 0; i < 10; i++) begin
      stimulus::late_pair_crossing(cand);
      send(cand, 0, start);
    end

    // Spacing of exactly 25 and more
    for (int i = 0; i < 12; i++) send_random(WIDE, i < 4 ? 0 : $urandom_range(0, 15));
    drain();
    read_counters();

    // Framing: a cand_first at every offset 1 to 24 after an accepted one is ignored
    for (int offset = 1; offset < SPACING; offset++) begin
      stimulus::random_crossing(PHYSICS, cand);
      send(cand, 0, start);
      plan_extra_first(start + offset);
      if (offset % 5 == 0) plan_extra_first(start + (offset + 7) % (SPACING - 1) + 1);
    end
    stimulus::random_crossing(PHYSICS, cand);
    send(cand, 0, start);
    drain();
    read_counters();

    // Status after an odd number of crossings since the last check
    for (int i = 0; i < 7; i++) send_random(PHYSICS);
    drain();
    read_counters();

    // Status read in the cycles around a count
    for (int i = 0; i < 6; i++) begin
      send_random(PHYSICS);
      wait_edge(last_planned - 6 + i);
      touch_reg(EVENT_COUNT);
      touch_reg(PHI_ERRORS);
    end
    drain();
    read_counters();
  endtask

  // Images that the crossings of the apply sweep must tell apart
  settings_t distinct [$];

  task automatic distinct_traffic();
    logic [47:0] cand [CANDIDATES];
    longint start;
    traffic_on = 1'b1;
    while (!traffic_stop) begin
      stimulus::distinct_crossing(distinct, cand);
      send(cand, $urandom_range(0, 4) == 0 ? $urandom_range(1, 3) : 0, start);
    end
    traffic_on = 1'b0;
  endtask

  task automatic run_config();
    settings_t first_image;
    settings_t second_image;
    settings_t s;
    logic [31:0] value;
    logic [11:0] address;
    longint request;
    power_up();

    // A second push requested at every aclk offset of a running one, crossings flowing
    first_image = stimulus::ladder_settings();
    first_image.iso_cut = 8'd230;
    apply_settings(first_image);
    traffic_stop = 1'b0;
    fork
      distinct_traffic();
    join_none
    for (int offset = 0; offset < 26; offset++) begin
      second_image = first_image;
      case (offset % 4)
        0: begin
          second_image.low[0] = 24'd300;
          address = win_low(0);
          value = {8'h0, second_image.low[0]};
        end
        1: begin
          second_image.high[0] = 24'd700;
          address = win_high(0);
          value = {8'h0, second_image.high[0]};
        end
        2: begin
          second_image.enable[1] = 1'b0;
          address = win_ctrl(1);
          value = {30'h0, second_image.opposite[1], second_image.enable[1]};
        end
        default: begin
          second_image.low[3] = 24'd1 << 21;
          address = win_low(3);
          value = {8'h0, second_image.low[3]};
        end
      endcase
      distinct.delete();
      distinct.push_back(first_image);
      distinct.push_back(second_image);
      write_reg(CTRL, 32'h1);
      request = write_taken_edge;
      write_reg(address, value);
      wait_edge(request + 2 * offset);
      write_reg(CTRL, 32'h1);
      wait_push_done();
      first_image = second_image;
      if (offset % 3 == 0) tick($urandom_range(0, 24));
    end
    traffic_stop = 1'b1;
    wait (!traffic_on);
    drain();

    // Settings changed during traffic, with several requests merged into one push
    traffic_stop = 1'b0;
    fork
      traffic(1000, WIDE, 2);
    join_none
    for (int i = 0; i < 5; i++) begin
      s = stimulus::random_settings();
      write_settings(s);
      write_reg(CTRL, 32'h1);
      write_reg(CTRL, 32'h1);
      touch_reg(STATUS);
      write_reg(CTRL, 32'h1);
      wait_push_done();
    end
    traffic_stop = 1'b1;
    wait (!traffic_on);
    drain();

    // A push while no crossing comes waits, busy, for the next one
    s = stimulus::ladder_settings();
    s.enable = 4'b0110;
    write_settings(s);
    write_reg(CTRL, 32'h1);
    for (int i = 0; i < 8; i++) begin
      tick(20);
      touch_reg(STATUS);
    end
    require_newest_stage();
    send_random(PHYSICS);
    wait_push_done();
    send_random(PHYSICS);

    // A write while a push runs goes only with a later push
    s.enable = 4'b1111;
    write_settings(s);
    write_reg(CTRL, 32'h1);
    wait_edge(write_taken_edge + PUSH_START_SLACK + 4);
    write_reg(win_ctrl(0), 32'h0);
    tick(100);
    require_newest_stage();
    send_random(PHYSICS);
    wait_push_done();
    send_random(PHYSICS);
    push_and_wait();
    send_random(PHYSICS);
    drain();
    read_counters();
  endtask

  task automatic run_core_reset();
    settings_t s;
    settings_t pushed;
    logic [47:0] cand [CANDIDATES];
    longint start;
    longint at;
    logic [31:0] value;
    bit done;
    power_up();

    // A core reset alone pushes the last pushed snapshot again, not the registers
    pushed = dms_model::default_settings();
    pushed.low[0] = 24'd100;
    pushed.high[0] = 24'd200;
    pushed.enable[0] = 1'b1;
    pushed.low[2] = 24'd150;
    pushed.enable[2] = 1'b1;
    apply_settings(pushed);
    for (int i = 0; i < 3; i++) begin
      stimulus::low_mass_crossing(pushed, cand);
      send(cand, 0, start);
    end
    drain();
    write_reg(win_low(0), 32'd5000);
    tick(8);
    core_reset_at(cycle + 2, RESET_CYCLES);
    wait_edge(core_low_to + 20);
    touch_reg(win_low(0));
    wait_push_done();
    require_newest_stage();
    for (int i = 0; i < 4; i++) begin
      stimulus::low_mass_crossing(pushed, cand);
      send(cand, 0, start);
    end
    drain();
    read_counters();
    push_and_wait();
    stimulus::low_mass_crossing(pushed, cand);
    send(cand, 0, start);

    // Idle lanes, a core reset, and a crossing in the first cycle after it
    s = stimulus::ladder_settings();
    s.high[0] = MASS_MAX;
    apply_settings(s);
    drain();
    tick(150);
    at = cycle + 2;
    core_reset_at(at, RESET_CYCLES);
    stimulus::random_crossing(SURE, cand);
    plan_crossing(at - 4, cand);
    stimulus::random_crossing(SURE, cand);
    plan_crossing(at + RESET_CYCLES + 1, cand);
    wait_edge(at + RESET_CYCLES + 2);
    send_random(SURE);
    wait_push_done();
    send_random(SURE);
    drain();
    read_counters();

    // A push request waiting behind a running push at a core reset gets the push after it
    s = stimulus::ladder_settings();
    s.enable = 4'b0011;
    write_settings(s);
    write_reg(CTRL, 32'h1);
    wait_edge(write_taken_edge + PUSH_START_SLACK + 4);
    s.enable = 4'b1100;
    s.low[3] = 24'd5000;
    write_settings(s);
    write_reg(CTRL, 32'h1);
    tick(20);
    core_reset_at(cycle + 3, RESET_CYCLES);
    wait_edge(core_low_to + 1);
    wait_push_done();
    for (int i = 0; i < 3; i++) send_random(SURE);
    drain();
    read_counters();

    // A core reset at every cycle of a crossing in traffic, 16 to 19 cycles long
    for (int offset = 0; offset < SPACING; offset++) begin
      stimulus::random_crossing(SURE, cand);
      send(cand, 0, start);
      core_reset_at(start + offset + 2, RESET_CYCLES + offset % 4);
      stimulus::random_crossing(SURE, cand);
      plan_crossing(start + SPACING, cand);
      wait_edge(core_low_to - 1);
      if (offset % 2 == 0) begin
        stimulus::random_crossing(SURE, cand);
        plan_crossing(core_low_to + 1 + offset % 3, cand);
      end
      fork
        begin
          axi_read(EVENT_COUNT, offset % 3, value, done);
          if (!done) fail("read after a core reset lost");
        end
        begin
          axi_write(win_high(3), 32'h00F0_0000 + offset, 4'hF, offset % 2, 0, done);
          if (!done) fail("write after a core reset lost");
        end
      join
      tick($urandom_range(0, 30));
      if (offset % 5 == 4) wait_push_done();
    end
    wait_push_done();
    send_random(SURE);
    drain();
    read_counters();
    for (int w = 0; w < WINDOWS; w++) touch_reg(win_high(w));
  endtask

  // A transfer with s_axi_aresetn or rst_n, or both, falling at a given clk offset from its start
  task automatic transfer_under_reset(input bit core, input bit axi, input bit is_write, input int offset,
                                      input int length, input logic [11:0] address);
    logic [31:0] value;
    bit done;
    axi_view_t view;
    longint begin_edge;
    aclk_edge(view);
    begin_edge = view.at;
    if (core) core_reset_at(begin_edge + 2 + offset, length);
    if (axi) axi_reset_at(begin_edge + 2 + offset, length);
    if (is_write) begin
      axi_write(address, $urandom, 4'hF, offset % 4, 0, done);
    end else begin
      axi_read(address, offset % 4, value, done);
    end
    if (!axi && !done) fail("transfer lost under a core reset");

    // A master reset with the AXI side presents first after the edge that samples it high
    wait_edge(begin_edge + 2 + offset + length - (axi ? 1 : 2));

    // The next access is presented in the first cycle after the reset
    fork
      begin
        axi_read(EVENT_COUNT, 0, value, done);
        if (!done) fail("read in the first cycle after a reset lost");
      end
      begin
        if (is_write) begin
          axi_write(address, $urandom, 4'hF, 0, 0, done);
          if (!done) fail("write in the first cycle after a reset lost");
        end
      end
    join
    touch_reg(address);
  endtask

  task automatic run_axi_reset();
    settings_t s;
    power_up();
    s = stimulus::ladder_settings();
    s.high[0] = MASS_MAX;
    s.opposite[2] = 1'b1;
    apply_settings(s);

    // The AXI reset alone in mid-traffic: crossings go on, then the defaults are pushed
    for (int round = 0; round < 3; round++) begin
      traffic_stop = 1'b0;
      fork
        traffic(12, SURE, round);
      join_none
      tick(60 + 17 * round);
      axi_reset_at(cycle + 2, RESET_CYCLES + round);
      wait_edge(axi_low_to - 1);
      touch_reg(ISO_CUT);
      for (int w = 0; w < WINDOWS; w++) touch_reg(win_low(w));
      read_counters();
      wait (!traffic_on);
      wait_push_done();
      drain();
      read_counters();
      apply_settings(s);
    end

    // The AXI reset drops a push that waits for its apply, and the defaults follow
    drain();
    s.enable = 4'b0110;
    s.low[1] = 24'd3;
    write_settings(s);
    write_reg(CTRL, 32'h1);
    tick(60);
    axi_reset_at(cycle + 3, RESET_CYCLES);
    wait_edge(axi_low_to + 1);
    wait_push_done();
    for (int i = 0; i < 3; i++) send_random(SURE);
    drain();
    apply_settings(s);

    // At every clk offset of a write and of a read, both aclk phases
    for (int offset = 0; offset < 12; offset++) begin
      transfer_under_reset(1'b0, 1'b1, 1'b1, offset, RESET_CYCLES, win_low(offset % 4));
      transfer_under_reset(1'b0, 1'b1, 1'b0, offset, RESET_CYCLES + offset % 2, EVENT_COUNT);
      if (offset % 4 == 0) send_random(WIDE);
    end
    wait_push_done();
    apply_settings(s);
    for (int i = 0; i < 3; i++) send_random(WIDE);
    drain();
    read_counters();
  endtask

  task automatic run_reset_transfer();
    settings_t s;
    logic [31:0] value;
    bit done;
    longint at;
    power_up();
    s = stimulus::ladder_settings();
    apply_settings(s);

    // rst_n at every clk offset of an outstanding read and write
    for (int offset = 0; offset < 16; offset++) begin
      send_random(WIDE);
      send_random(WIDE);
      wait_edge(last_planned + 14);
      transfer_under_reset(1'b1, 1'b0, 1'b0, offset, RESET_CYCLES, EVENT_COUNT);
      send_random(WIDE);
      wait_edge(last_planned + 14);
      transfer_under_reset(1'b1, 1'b0, 1'b1, offset, RESET_CYCLES, win_low(offset % 4));
    end

    // READY high while rst_n falls: reads taken at the lowering edge see the count before it
    for (int offset = 0; offset < 4; offset++) begin
      for (int i = 0; i < 3; i++) send_random(PHYSICS);
      drain();
      at = cycle + 40 + offset;
      core_reset_at(at, RESET_CYCLES);
      fork
        begin
          while (cycle < at + RESET_CYCLES + 12) begin
            axi_read(EVENT_COUNT, 0, value, done);
            if (!done) fail("read lost across a core reset");
          end
        end
        begin
          while (cycle < at + RESET_CYCLES + 12) begin
            axi_write(win_high(offset), 32'h0080_0000 + cycle, 4'hF, 0, 0, done);
            if (!done) fail("write lost across a core reset");
          end
        end
      join
      touch_reg(win_high(offset));
      wait_push_done();
    end
    drain();
    read_counters();
  endtask

  task automatic run_both_resets();
    settings_t s;
    logic [47:0] cand [CANDIDATES];
    longint at;
    logic [31:0] value;
    bit done;
    power_up(100);

    // Both released in one cycle, then a push and a crossing right after it
    s = stimulus::ladder_settings();
    s.high[0] = MASS_MAX;
    write_settings(s);
    write_reg(CTRL, 32'h1);
    wait_push_done();
    require_newest_stage();
    send_random(SURE);
    read_counters();

    // Both together at the minimum length, with a crossing and an access right after
    for (int round = 0; round < 2; round++) begin
      send_random(SURE);
      at = cycle + 30 + round;
      core_reset_at(at, RESET_CYCLES);
      axi_reset_at(at, RESET_CYCLES);
      stimulus::random_crossing(SURE, cand);
      plan_crossing(at + RESET_CYCLES + 1, cand);
      wait_edge(at + RESET_CYCLES);
      touch_reg(ID);
      for (int w = 0; w < WINDOWS; w++) touch_reg(win_ctrl(w));
      read_counters();
      apply_settings(s);
    end

    // s_axi_aresetn released first: the divider stays held until rst_n ends
    at = cycle + 10;
    core_reset_at(at, 60);
    axi_reset_at(at + 3, 30);
    wait_edge(at + 33);
    fork
      begin
        axi_read(ID, 0, value, done);
        if (!done) fail("read held over the core reset lost");
      end
      begin
        axi_write(win_low(1), 32'h0000_1234, 4'hF, 0, 0, done);
        if (!done) fail("write held over the core reset lost");
      end
    join
    touch_reg(win_low(1));
    touch_reg(win_high(1));
    touch_reg(STATUS);
    read_counters();
    apply_settings(s);

    // rst_n released first, and each one falling first
    at = cycle + 10;
    axi_reset_at(at, 50);
    core_reset_at(at + 5, 25);
    stimulus::random_crossing(SURE, cand);
    plan_crossing(at + 31, cand);
    stimulus::random_crossing(SURE, cand);
    plan_crossing(at + 56, cand);
    wait_edge(at + 49);
    touch_reg(ISO_CUT);
    read_counters();
    wait_push_done();
    apply_settings(s);

    // Both at every clk offset of a write and a read
    for (int offset = 0; offset < 12; offset++) begin
      transfer_under_reset(1'b1, 1'b1, offset % 2 == 0, offset, RESET_CYCLES, offset % 2 ? EVENT_COUNT : win_low(2));
      send_random(SURE);
    end
    wait_push_done();
    apply_settings(s);
    for (int i = 0; i < 3; i++) send_random(SURE);
    drain();
    read_counters();
  endtask

  // From a random start state: both resets at their minimum length, then ordinary work
  task automatic run_random_start();
    settings_t s;
    power_up(RESET_CYCLES);
    touch_reg(ID);
    touch_reg(STATUS);
    read_counters();
    s = stimulus::random_settings();
    s.enable = 4'b1111;
    apply_settings(s);
    send_judged(s, PHYSICS, 6);
    core_reset_at(cycle + 5, RESET_CYCLES);
    wait_edge(core_low_to);
    wait_push_done();
    send_judged(s, WIDE, 3);
    drain();
    read_counters();
  endtask

  // Everything at random: traffic with framing errors, pushes, accesses and resets
  task automatic run_soak();
    int choice;
    power_up();
    apply_settings(stimulus::random_settings());
    for (int step = 0; step < 120; step++) begin
      choice = $urandom_range(0, 19);
      if (choice < 8) begin
        for (int i = 0; i < $urandom_range(1, 4); i++) send_random($urandom_range(0, 3), $urandom_range(0, 3) == 0 ? $urandom_range(0, 30) : 0);
        if ($urandom_range(0, 3) == 0) plan_extra_first(last_planned + $urandom_range(1, 24));
      end else if (choice < 12) begin
        fork
          traffic(4, WIDE);
        join_none
        apply_settings(stimulus::random_settings());
        wait (!traffic_on);
      end else if (choice < 16) begin
        read_counters();
        touch_reg(12'($urandom_range(0, 63) * 4));
      end else if (choice < 18) begin
        send_random(WIDE);
        core_reset_at(cycle + $urandom_range(2, 40), RESET_CYCLES + $urandom_range(0, 4));
        wait_edge(core_low_to + $urandom_range(0, 3));
        wait_push_done();
      end else if (choice < 19) begin
        send_random(WIDE);
        axi_reset_at(cycle + $urandom_range(2, 40), RESET_CYCLES + $urandom_range(0, 4));
        wait_edge(axi_low_to + 1);
        wait_push_done();
        apply_settings(stimulus::random_settings());
      end else begin
        send_random(WIDE);
        core_reset_at(cycle + 4, RESET_CYCLES);
        axi_reset_at(cycle + 4 + $urandom_range(0, 3), RESET_CYCLES);
        wait_edge(axi_low_to + 1);
        wait_push_done();
        apply_settings(stimulus::random_settings());
      end
    end
    drain();
    read_counters();
  endtask

  // ------------------------------------------------------------------------------------------
  // Main

  localparam longint WATCHDOG_CYCLES = 400000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    axi_trace = $test$plusargs("axi_trace");
    judge_trace = $test$plusargs("judge_trace");
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    mirror = dms_model::default_settings();
    disabled = dms_model::default_settings();
    snapshot_alternatives.push_back(dms_model::default_settings());
    stages.push_back(new_stage(1'b0, 0));
    stages[0].alternatives.push_back(disabled);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    case (test_name)
      "workload": run_workload();
      "registers": run_registers();
      "function": run_function();
      "pipeline": run_pipeline();
      "config": run_config();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "reset_transfer": run_reset_transfer();
      "both_resets": run_both_resets();
      "random_start": run_random_start();
      "soak": run_soak();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    touch_reg(ECHO_ERRORS);
    tick(20);
    if (judged_total == 0) fail("no crossing was judged");
    $display("bench: test %s seed %0d, %0d crossings accepted, %0d judged with %0d pair words, %0d reads and %0d writes checked, %0d core and %0d AXI resets",
             test_name, seed, accepted_total, judged_total, words_filled, reads_checked, writes_checked,
             core_resets_seen, axi_resets_seen);
    if (failures == 0 && axi_rules.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures + axi_rules.failures);
    end
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog after %0d cycles", cycle);
      $error("watchdog");
      $finish;
    end
  end

endmodule

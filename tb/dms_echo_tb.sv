// Error injection on the configuration chain of dms_top, judged by ECHO_ERRORS
module dms_echo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dms_model_pkg::*;
  import dms_stimulus_pkg::*;

  // Fixed figures
  localparam int TILES = 12;
  localparam int IMAGE_BYTES = 33;
  localparam int LATENCY = 61;
  localparam int RESET_CYCLES = 16;
  localparam int GUARD = 10;

  // Bounds from the documents: a counter shows its event and PUSH_BUSY its request within
  // 4 cycles, a push waiting for no other starts within 16 cycles of its request, and
  // candidate 0 is in tile 0 four cycles after its cand_first.
  localparam int COUNT_SLACK = 4;
  localparam int BUSY_LAG = 4;
  localparam int PUSH_START_SLACK = 16;
  localparam int CHAIN_ENTRY = 4;

  // PUSH_BUSY must read 0 this long after the cand_first that carries the apply
  localparam int FINISH_CYCLES = CHAIN_ENTRY + GUARD + BUSY_LAG;

  // The carrying crossing is sent this long after the first byte enters the chain, so the
  // echo of all 33 bytes is back before it and the guard alone decides the finish.
  localparam int CARRIER_DELAY = 64;

  // A push requested behind a running one must start this soon after that one finishes
  localparam int QUEUED_START_LIMIT = 64;

  localparam int AXI_TIMEOUT = 200;
  localparam longint WATCHDOG_CYCLES = 60000;

  // Registers
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ISO_CUT = 12'h050;
  localparam logic [11:0] CONE_R2 = 12'h054;
  localparam logic [11:0] QUALITY_MIN = 12'h058;
  localparam logic [11:0] ECHO_ERRORS = 12'h09C;
  localparam logic [1:0] OKAY = 2'b00;

  // Faults of one push
  typedef enum int {
    CLEAN,
    ECHO_IMAGE,
    ECHO_BIT,
    ECHO_VALID,
    LINK_VALID,
    LINK_BIT
  } fault_t;

  // ------------------------------------------------------------------------------------------
  // Ports and the design

  int seed = 1;
  real period_ns = 1.0;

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

  // Bench copy of aclk, for the protocol checker: a latch open while clk is low passes
  // axi_phase, so the copy rises with the clk edge that follows a cycle with axi_phase high.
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
  // Failures and time

  int failures = 0;
  longint cycle = 0;

  function automatic void fail(input string text);
    failures++;
    $display("BENCH FAIL: edge %0d: %s", cycle, text);
    $error("%s", text);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_edge(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // ------------------------------------------------------------------------------------------
  // Configuration image, byte by byte as the specification's configuration table gives it

  function automatic logic [7:0] image_byte(input settings_t s, input int index);
    int w;
    w = index / 7;
    if (index < 28) begin
      case (index % 7)
        0: return s.low[w][7:0];
        1: return s.low[w][15:8];
        2: return s.low[w][23:16];
        3: return s.high[w][7:0];
        4: return s.high[w][15:8];
        5: return s.high[w][23:16];
        default: return {6'b0, s.opposite[w], s.enable[w]};
      endcase
    end
    case (index)
      28: return s.iso_cut;
      29: return s.cone_r2[7:0];
      30: return s.cone_r2[15:8];
      31: return {5'b0, s.cone_r2[18:16]};
      default: return {4'b0, s.quality_min};
    endcase
  endfunction

  // ------------------------------------------------------------------------------------------
  // Chain faults. A link is forced at the falling edge before the edge at which the next
  // tile, or the echo register, samples it, and released at the falling edge after. A new
  // value is forced anew rather than changed under a standing force, because not every
  // simulator follows the right-hand side of a force.

  int         force_link = -1;
  bit         force_byte_on = 1'b0;
  bit         force_valid_on = 1'b0;
  logic [7:0] force_byte = '0;
  logic       force_valid = 1'b0;
  event       force_now;
  event       release_now;

  for (genvar k = 1; k <= TILES; k++) begin : g_link
    always @(force_now) begin
      if (force_link == k) begin
        if (force_byte_on) force dut.link_cfg[k] = force_byte;
        if (force_valid_on) force dut.link_cfg_valid[k] = force_valid;
      end
    end

    always @(release_now) begin
      if (force_link == k) begin
        release dut.link_cfg[k];
        release dut.link_cfg_valid[k];
      end
    end
  end

  // First byte of each push on link 0, by the falling edge after it entered
  longint push_starts [$];
  bit     head_valid_before = 1'b0;
  bit     running = 1'b0;

  always @(negedge clk) begin
    if (running && dut.link_cfg_valid[0] === 1'b1 && !head_valid_before) push_starts.push_back(cycle);
    head_valid_before = dut.link_cfg_valid[0] === 1'b1;
  end

  task automatic wait_push_start(input longint after, input longint limit, output longint start);
    start = -1;
    while (start < 0) begin
      foreach (push_starts[i]) begin
        if (push_starts[i] > after) begin
          start = push_starts[i];
          break;
        end
      end
      if (start >= 0) break;
      if (cycle > limit) begin
        fail($sformatf("no push started between edges %0d and %0d", after, limit));
        return;
      end
      tick();
    end
  endtask

  // Byte index of a push is on link k in the cycle index + 2k after byte 0 is on link 0.
  // Before the fault the bench checks that the byte it aims at is there.
  task automatic aim(input longint start, input settings_t s, input int link, input int index);
    wait_edge(start + index + 2 * link);
    if (dut.link_cfg_valid[link] !== 1'b1 || dut.link_cfg[link] !== image_byte(s, index)) begin
      fail($sformatf("bench: byte %0d is not on link %0d when aimed at (valid %b, byte %02h, expected %02h)", index,
                     link, dut.link_cfg_valid[link], dut.link_cfg[link], image_byte(s, index)));
    end
  endtask

  task automatic fault_byte(input longint start, input settings_t s, input int link, input int index,
                            input logic [7:0] flip, input bit drop_valid);
    aim(start, s, link, index);
    force_link = link;
    force_byte_on = flip != '0;
    force_valid_on = drop_valid;
    force_byte = image_byte(s, index) ^ flip;
    force_valid = 1'b0;
    ->force_now;
    tick();
    ->release_now;
  endtask

  // Every byte of the echo altered, for the cycles of one push. While the link is forced it
  // reads as the forced value, so only the first byte is aimed at.
  task automatic fault_image(input longint start, input settings_t s);
    aim(start, s, TILES, 0);
    for (int index = 0; index < IMAGE_BYTES; index++) begin
      force_link = TILES;
      force_byte_on = 1'b1;
      force_valid_on = 1'b0;
      force_byte = ~image_byte(s, index);
      ->force_now;
      tick();
    end
    ->release_now;
  endtask

  // The first two single-byte faults hit the first and the last byte, the rest any byte.
  // Links between tiles are taken in steps of five.
  int single_faults = 0;
  int next_link = 0;

  task automatic inject(input fault_t fault, input longint start, input settings_t s);
    int index;
    int link;
    index = single_faults == 0 ? 0 : single_faults == 1 ? IMAGE_BYTES - 1 : $urandom_range(0, IMAGE_BYTES - 1);
    if (fault != CLEAN && fault != ECHO_IMAGE) single_faults++;
    link = 1 + next_link % (TILES - 1);
    case (fault)
      ECHO_IMAGE: fault_image(start, s);
      ECHO_BIT: fault_byte(start, s, TILES, index, 8'(1 << $urandom_range(0, 7)), 1'b0);
      ECHO_VALID: fault_byte(start, s, TILES, index, 8'h00, 1'b1);
      LINK_VALID: begin
        fault_byte(start, s, link, index, 8'h00, 1'b1);
        next_link += 5;
      end
      LINK_BIT: begin
        fault_byte(start, s, link, index, 8'(1 << $urandom_range(0, 7)), 1'b0);
        next_link += 5;
      end
      default: ;
    endcase
  endtask

  function automatic bit tiles_affected(input fault_t fault);
    return fault == LINK_VALID || fault == LINK_BIT;
  endfunction

  // ------------------------------------------------------------------------------------------
  // Crossings and their results

  class crossing_c;
    longint start;
    logic [47:0] cand [CANDIDATES];
    bit judged;
    settings_t settings;
  endclass

  crossing_c sent [$];
  crossing_c frame_crossing;
  result_t frame_seen;
  int frame_index = 0;
  bit frame_active = 1'b0;
  bit outputs_armed = 1'b0;
  int judged_total = 0;
  int unjudged_total = 0;

  function automatic logic [47:0] idle_word();
    return {$urandom, $urandom} & 48'hFFFF_FFFF_FFFF;
  endfunction

  // The crossing's twelve cycles are driven from the falling edges, so the rising edge
  // after the first one samples cand_first
  task automatic send_crossing(input logic [47:0] cand [CANDIDATES], input bit judged, input settings_t s,
                               output longint start);
    crossing_c c;
    c = new();
    c.cand = cand;
    c.judged = judged;
    c.settings = s;
    for (int i = 0; i < 12; i++) begin
      cand_first <= i == 0;
      cand0_data <= cand[i];
      cand1_data <= cand[i + 12];
      if (i == 0) begin
        c.start = cycle + 1;
        sent.push_back(c);
      end
      tick();
    end
    cand_first <= 1'b0;
    cand0_data <= idle_word();
    cand1_data <= idle_word();
    start = c.start;
  endtask

  always @(negedge clk) begin
    if (outputs_armed) begin
      if ($isunknown({res_data, res_valid, res_first, res_last, res_window})) fail("unknown value on a result output");
      if (res_valid === 1'b1) begin
        if (!frame_active) begin
          if (res_first !== 1'b1) fail("res_valid without res_first at the start of a result");
          if (sent.size() == 0) begin
            fail("result without a crossing");
            frame_crossing = null;
          end else begin
            frame_crossing = sent.pop_front();
            if (cycle + 1 - frame_crossing.start != LATENCY) begin
              fail($sformatf("crossing of edge %0d: first word after %0d cycles, expected %0d", frame_crossing.start,
                             cycle + 1 - frame_crossing.start, LATENCY));
            end
          end
          frame_active = 1'b1;
          frame_index = 0;
          frame_seen = '0;
        end else if (res_first !== 1'b0) begin
          fail($sformatf("res_first on word %0d", frame_index));
        end
        frame_seen.word[frame_index] = res_data;
        if (res_last !== (frame_index == WORDS - 1)) fail($sformatf("res_last is %b on word %0d", res_last, frame_index));
        if (frame_index == WORDS - 1) begin
          frame_seen.window = res_window;
          frame_active = 1'b0;
          if (frame_crossing != null) judge(frame_crossing, frame_seen);
        end else begin
          frame_index++;
        end
      end else if (frame_active) begin
        fail($sformatf("result broken off after %0d words", frame_index));
        frame_active = 1'b0;
      end
    end
  end

  function automatic void judge(crossing_c c, input result_t seen);
    result_t expected;
    if (!c.judged) begin
      unjudged_total++;
      return;
    end
    judged_total++;
    expected = dms_model::evaluate(c.cand, c.settings);
    if (seen !== expected) begin
      for (int j = 0; j < WORDS; j++) begin
        if (seen.word[j] !== expected.word[j]) begin
          fail($sformatf("crossing of edge %0d: word %0d is %s, expected %s", c.start, j,
                         dms_model::word_text(seen.word[j]), dms_model::word_text(expected.word[j])));
          return;
        end
      end
      fail($sformatf("crossing of edge %0d: window bits %b, expected %b", c.start, seen.window, expected.window));
    end
  endfunction

  task automatic drain();
    while (sent.size() > 0 || frame_active) begin
      if (sent.size() > 0 && cycle > sent[0].start + LATENCY + WORDS + 4) begin
        fail($sformatf("no result for the crossing of edge %0d", sent[0].start));
        void'(sent.pop_front());
      end
      tick();
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // AXI4-Lite master. It drives at the falling clk edge after an aclk edge and reads the
  // outputs at the falling edge before one.

  longint taken_edge = 0;

  task automatic aclk_edge(output longint at);
    do @(negedge clk); while (axi_phase !== 1'b1);
    at = cycle + 1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    longint at;
    int edges;
    aclk_edge(at);
    @(negedge clk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_bready <= 1'b1;
    for (edges = 0; ; edges++) begin
      aclk_edge(at);
      if (s_axi_awready === 1'b1) break;
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("write of 0x%03h never accepted", address));
        return;
      end
    end
    taken_edge = at;
    @(negedge clk);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    for (edges = 0; ; edges++) begin
      aclk_edge(at);
      if (s_axi_bvalid === 1'b1) break;
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("no write response for 0x%03h", address));
        return;
      end
    end
    if (s_axi_bresp !== OKAY) fail($sformatf("write of 0x%03h: response %b", address, s_axi_bresp));
    @(negedge clk);
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    longint at;
    int edges;
    data = 'x;
    aclk_edge(at);
    @(negedge clk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    s_axi_rready <= 1'b1;
    for (edges = 0; ; edges++) begin
      aclk_edge(at);
      if (s_axi_arready === 1'b1) break;
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h never accepted", address));
        return;
      end
    end
    taken_edge = at;
    @(negedge clk);
    s_axi_arvalid <= 1'b0;
    for (edges = 0; ; edges++) begin
      aclk_edge(at);
      if (s_axi_rvalid === 1'b1) break;
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("no read data for 0x%03h", address));
        return;
      end
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== OKAY) fail($sformatf("read of 0x%03h: response %b", address, s_axi_rresp));
    @(negedge clk);
    s_axi_rready <= 1'b0;
  endtask

  task automatic write_settings(input settings_t s);
    for (int w = 0; w < WINDOWS; w++) begin
      axi_write(12'h010 + 12'(16 * w), {8'h00, s.low[w]});
      axi_write(12'h014 + 12'(16 * w), {8'h00, s.high[w]});
      axi_write(12'h018 + 12'(16 * w), {30'h0, s.opposite[w], s.enable[w]});
    end
    axi_write(ISO_CUT, {24'h0, s.iso_cut});
    axi_write(CONE_R2, {13'h0, s.cone_r2});
    axi_write(QUALITY_MIN, {28'h0, s.quality_min});
  endtask

  // ------------------------------------------------------------------------------------------
  // Checks of STATUS and ECHO_ERRORS

  int echo_expected = 0;

  task automatic expect_busy(input logic value, input string when);
    logic [31:0] data;
    axi_read(STATUS, data);
    if (data !== {31'h0, value}) fail($sformatf("STATUS read taken at edge %0d %s: 0x%08h, expected PUSH_BUSY %b",
                                                taken_edge, when, data, value));
  endtask

  task automatic expect_echo_errors(input string when);
    logic [31:0] data;
    axi_read(ECHO_ERRORS, data);
    if (data !== 32'(echo_expected)) begin
      fail($sformatf("ECHO_ERRORS read taken at edge %0d %s: %0d, expected %0d", taken_edge, when, data,
                     echo_expected));
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // One push: request, fault while its bytes pass, a crossing to carry the apply, finish

  task automatic carry_and_finish(input longint start, input settings_t s, input bit judged, output longint carrier);
    logic [47:0] cand [CANDIDATES];
    wait_edge(start + IMAGE_BYTES + 2 * TILES);
    expect_busy(1'b1, "while the apply waits for a crossing");
    wait_edge(start + CARRIER_DELAY);
    stimulus::random_crossing(SURE, cand);
    send_crossing(cand, judged, s, carrier);
  endtask

  task automatic push(input fault_t fault, input settings_t s, input bit queue_clean = 1'b0);
    longint request;
    longint start;
    longint carrier;
    longint second_start;
    longint second_carrier;
    bit judged;
    bit injected;
    int count_before;

    write_settings(s);
    expect_echo_errors("before the push");
    count_before = echo_expected;
    axi_write(CTRL, 32'h1);
    request = taken_edge;
    wait_push_start(request, request + PUSH_START_SLACK + 2, start);
    if (start < 0) return;

    // The fault runs beside the master, which checks that the push waits busy for its apply
    injected = 1'b0;
    fork
      begin
        inject(fault, start, s);
        injected = 1'b1;
      end
    join_none
    if (fault != CLEAN) echo_expected++;
    wait_edge(request + BUSY_LAG);
    expect_busy(1'b1, "after the request");

    // A request behind the faulty push: kept, and run as a push of its own once that one is
    // finished
    if (queue_clean) axi_write(CTRL, 32'h1);

    judged = !tiles_affected(fault);
    carry_and_finish(start, s, judged, carrier);
    wait (injected);

    if (queue_clean) begin
      wait_push_start(carrier, carrier + FINISH_CYCLES + QUEUED_START_LIMIT, second_start);
      if (second_start < 0) return;
      if (second_start < carrier + GUARD) begin
        fail($sformatf("queued push started at edge %0d, before the one carried at edge %0d finished", second_start,
                       carrier));
      end
      expect_busy(1'b1, "while the queued push runs");
      carry_and_finish(second_start, s, 1'b1, second_carrier);
      carrier = second_carrier;
    end

    wait_edge(carrier + FINISH_CYCLES);
    expect_busy(1'b0, "after the push finished");
    tick(COUNT_SLACK);
    expect_echo_errors($sformatf("after a push with fault %s", fault.name()));
    drain();
    expect_echo_errors("once the results are out");
    if (queue_clean) begin
      $display("bench: push with fault %s and a clean one queued, ECHO_ERRORS %0d to %0d", fault.name(), count_before,
               echo_expected);
    end else begin
      $display("bench: push with fault %s, ECHO_ERRORS %0d to %0d", fault.name(), count_before, echo_expected);
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // Main

  fault_t plan [$] = '{ECHO_IMAGE, CLEAN, ECHO_BIT, ECHO_VALID, LINK_VALID, CLEAN, LINK_BIT, CLEAN,
                       ECHO_IMAGE, ECHO_BIT, ECHO_VALID, LINK_VALID, LINK_BIT, CLEAN,
                       ECHO_IMAGE, ECHO_BIT, ECHO_VALID, LINK_VALID, LINK_BIT, CLEAN,
                       ECHO_IMAGE, LINK_BIT, LINK_VALID, ECHO_BIT};

  initial begin
    settings_t s;
    longint start;
    longint carrier;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // Both resets together, then the push of the defaults that follows them
    wait_edge(RESET_CYCLES + 4);
    rst_n <= 1'b1;
    s_axi_aresetn <= 1'b1;
    running = 1'b1;
    tick(4);
    outputs_armed = 1'b1;
    s = dms_model::default_settings();
    wait_push_start(0, cycle + 2 * PUSH_START_SLACK, start);
    carry_and_finish(start, s, 1'b1, carrier);
    wait_edge(carrier + FINISH_CYCLES);
    expect_busy(1'b0, "after the first push");
    expect_echo_errors("after the first push");

    // Faulty and clean pushes, each with new settings
    foreach (plan[i]) begin
      s = stimulus::random_settings();
      s.enable = 4'b1111;
      push(plan[i], s);
    end

    // A faulty push with a clean one requested while it runs
    s = stimulus::ladder_settings();
    push(LINK_BIT, s, 1'b1);

    // The count past 16, read once more after a pause
    tick(100);
    expect_echo_errors("at the end");
    if (echo_expected <= 16) fail("bench: fewer than 17 faulty pushes");

    drain();
    $display("bench: seed %0d, %0d cycles, %0d faulty pushes counted, %0d crossings judged, %0d not judged", seed, cycle,
             echo_expected, judged_total, unjudged_total);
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

// AXI4-Lite protocol checker of the slave ports
module dms_axi_checker (
  input logic        clk,
  input logic        aclk,
  input logic        axi_phase,
  input logic        rst_n,
  input logic        s_axi_aresetn,
  input logic [11:0] s_axi_awaddr,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_wvalid,
  input logic        s_axi_wready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_bvalid,
  input logic        s_axi_bready,
  input logic [11:0] s_axi_araddr,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready
);

  // A handshake may still fall on the first aclk edge after rst_n is sampled low, which is
  // at most this many clk edges later.
  localparam int READY_EDGE = 2;

  // READY and VALID outputs are low from this many clk edges after s_axi_aresetn is first
  // sampled low: the synchronizer, then the next aclk edge.
  localparam int AXI_RESET_DELAY = 5;

  // The synchronized s_axi_aresetn rises two or three clk edges after the port
  localparam int SYNC_EARLY = 2;
  localparam int SYNC_LATE = 3;

  // The AXI domain leaves its reset at the fourth aclk edge after its release, so a VALID
  // seen from the fifth on is taken at the normal pace.
  localparam int RELEASE_EDGES = 5;

  // The AXI side sees the end of the core reset one edge after the core does
  localparam int CORE_SEEN = 2;

  longint edge_index = 0;
  longint core_low_first = -1000;
  longint core_low_last = -1000;
  longint axi_low_first = -1000;
  longint axi_low_last = -1000;
  bit armed = 1'b0;
  bit rules_on = 1'b0;

  // Divider hold: once both resets are low together, the AXI domain stays in reset until
  // four aclk edges after the end of the core reset as well
  bit hold_episode = 1'b0;
  int both_low_run = 0;
  bit hold_sure = 1'b0;
  longint hold_end = -1000;
  longint sure_hold_end = -1000;
  int edges_after_release = 0;
  int edges_after_release_before = 0;
  int edges_after_early_release = 0;
  bit axi_reset_seen = 1'b0;
  int failures = 0;

  // Write channel state
  bit write_seen_before = 1'b0;
  bit write_taken_before = 1'b0;
  bit write_owed = 1'b0;
  bit write_owed_before = 1'b0;

  // Read channel state
  bit read_seen_before = 1'b0;
  bit read_taken_before = 1'b0;
  bit read_owed = 1'b0;
  bit read_owed_before = 1'b0;

  function automatic void fail(input string text);
    failures++;
    $display("BENCH FAIL: AXI rule at edge %0d: %s", edge_index, text);
    $error("AXI rule: %s", text);
  endfunction

  function automatic void clear_channels();
    write_seen_before = 1'b0;
    write_taken_before = 1'b0;
    write_owed = 1'b0;
    write_owed_before = 1'b0;
    read_seen_before = 1'b0;
    read_taken_before = 1'b0;
    read_owed = 1'b0;
    read_owed_before = 1'b0;
  endfunction

  always @(posedge clk) begin
    bit axi_held;
    bit core_holds;
    bit quiet;
    bit write_seen;
    bit write_taken;
    bit response_taken;
    bit read_seen;
    bit read_taken;
    bit data_taken;

    edge_index++;

    // Reset episodes as the pins show them
    if (rst_n !== 1'b1) begin
      if (core_low_last != edge_index - 1) core_low_first = edge_index;
      core_low_last = edge_index;
    end
    if (s_axi_aresetn !== 1'b1) begin
      if (axi_low_last != edge_index - 1) axi_low_first = edge_index;
      axi_low_last = edge_index;
    end
    if (rst_n !== 1'b1 && s_axi_aresetn !== 1'b1) begin
      hold_episode = 1'b1;
      both_low_run++;
      if (both_low_run >= 8) hold_sure = 1'b1;
    end else begin
      both_low_run = 0;
    end
    if (rst_n === 1'b1 && hold_episode) begin
      hold_episode = 1'b0;
      hold_end = edge_index;
      if (hold_sure) sure_hold_end = edge_index;
      hold_sure = 1'b0;
    end
    axi_held = s_axi_aresetn !== 1'b1 && edge_index - axi_low_first >= AXI_RESET_DELAY;
    if (axi_held) begin
      armed = 1'b1;
      axi_reset_seen = 1'b1;
    end

    // Outputs while the AXI reset holds
    if (axi_held && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
      fail("a READY or VALID output is not low during s_axi_aresetn");
    end

    // The release counts start again while either reset holds the AXI domain
    if (hold_episode || edge_index <= axi_low_last + SYNC_LATE || edge_index <= hold_end) edges_after_release = 0;
    if (hold_sure || edge_index <= axi_low_last + SYNC_EARLY || edge_index <= sure_hold_end) begin
      edges_after_early_release = 0;
    end

    if (armed && axi_phase === 1'b1) begin
      if (s_axi_aresetn !== 1'b1) begin
        clear_channels();
      end else begin
        core_holds = core_low_last >= edge_index - 1 && core_low_first <= edge_index - READY_EDGE - 1;

        // aclk edges since the AXI domain's reset was released, counted from the latest
        // release for the pace and from the earliest for the low outputs
        edges_after_release_before = edges_after_release;
        if (edges_after_release < RELEASE_EDGES + 1) edges_after_release++;
        if (edges_after_early_release < RELEASE_EDGES + 1) edges_after_early_release++;
        if (axi_reset_seen && edges_after_early_release <= RELEASE_EDGES
            && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
          fail("a READY or VALID output is not low before the AXI domain leaves its reset");
        end
        if (edges_after_early_release > RELEASE_EDGES) axi_reset_seen = 1'b0;
        quiet = edges_after_release_before >= RELEASE_EDGES && edge_index - core_low_last > CORE_SEEN + 2;

        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
          fail("unknown READY or VALID output");
        end

        // Write address and data
        write_seen = s_axi_awvalid && s_axi_wvalid;
        write_taken = s_axi_awready && write_seen;
        response_taken = s_axi_bvalid && s_axi_bready;
        if (s_axi_awready !== s_axi_wready) fail("awready and wready differ");
        if (s_axi_awready && core_holds) fail("write accepted while the core reset holds the AXI side");
        if (s_axi_awready && !(write_seen_before && !write_taken_before && !write_owed)) begin
          fail("awready without a write seen in the cycle before and no response owed");
        end
        if (!s_axi_awready && write_seen_before && !write_taken_before && !write_owed_before && quiet) begin
          fail("write not accepted in the cycle after it was seen");
        end

        // Write response
        if (s_axi_bvalid && !write_owed) fail("bvalid without an owed write response");
        if (write_taken_before && !s_axi_bvalid) fail("bvalid did not rise in the cycle after the write");

        // Read address
        read_seen = s_axi_arvalid;
        read_taken = s_axi_arready && read_seen;
        data_taken = s_axi_rvalid && s_axi_rready;
        if (s_axi_arready && core_holds) fail("read accepted while the core reset holds the AXI side");
        if (s_axi_arready && !(read_seen_before && !read_taken_before && !read_owed)) begin
          fail("arready without a read seen in the cycle before and no response owed");
        end
        if (!s_axi_arready && read_seen_before && !read_taken_before && !read_owed_before && quiet) begin
          fail("read not accepted in the cycle after it was seen");
        end

        // Read response
        if (s_axi_rvalid && !read_owed) fail("rvalid without an owed read response");
        if (read_taken_before && !s_axi_rvalid) fail("rvalid did not rise in the cycle after the read");

        // Advance
        write_owed_before = write_owed;
        write_owed = (write_owed && !response_taken) || write_taken;
        write_seen_before = write_seen;
        write_taken_before = write_taken;
        read_owed_before = read_owed;
        read_owed = (read_owed && !data_taken) || read_taken;
        read_seen_before = read_seen;
        read_taken_before = read_taken;
      end
    end
  end

  always @(posedge clk) rules_on <= armed && s_axi_aresetn === 1'b1;

  // Master side: VALID held until READY, payload stable meanwhile
  master_aw_held: assert property (@(posedge aclk) disable iff (!rules_on || !s_axi_aresetn)
    s_axi_awvalid && !s_axi_awready |=> s_axi_awvalid && $stable(s_axi_awaddr));
  master_w_held: assert property (@(posedge aclk) disable iff (!rules_on || !s_axi_aresetn)
    s_axi_wvalid && !s_axi_wready |=> s_axi_wvalid && $stable(s_axi_wdata) && $stable(s_axi_wstrb));
  master_ar_held: assert property (@(posedge aclk) disable iff (!rules_on || !s_axi_aresetn)
    s_axi_arvalid && !s_axi_arready |=> s_axi_arvalid && $stable(s_axi_araddr));

  // Slave side: a response stays, unchanged, until it is taken
  slave_b_held: assert property (@(posedge aclk) disable iff (!rules_on || !s_axi_aresetn)
    s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp));
  slave_r_held: assert property (@(posedge aclk) disable iff (!rules_on || !s_axi_aresetn)
    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp));
  slave_ready_paired: assert property (@(posedge aclk) disable iff (!rules_on || !s_axi_aresetn)
    s_axi_awready == s_axi_wready);
  slave_write_ready_needs_valid: assert property (@(posedge aclk) disable iff (!rules_on || !s_axi_aresetn)
    s_axi_awready |-> s_axi_awvalid && s_axi_wvalid);
  slave_read_ready_needs_valid: assert property (@(posedge aclk) disable iff (!rules_on || !s_axi_aresetn)
    s_axi_arready |-> s_axi_arvalid);

endmodule

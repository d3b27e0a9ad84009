// Reset sequencing of the core and AXI domains. The core reset registers assert on the third
// clk edge that samples rst_n low, by which time the AXI side has lowered READY at an aclk
// edge, and release on the first edge that samples rst_n high, so that a crossing in the
// next cycle is taken. s_axi_aresetn is synchronized on clk, because it can be released
// while the divider is held. The AXI reset, its stretch of four aclk edges and the divider
// hold are all clk registers, so an unknown aclk phase at power-up cannot keep them from
// settling.
module dms_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  input  logic axi_phase,
  output logic rst_sampled,
  output logic core_reset_n,
  output logic forward_row_reset_n,
  output logic return_row_reset_n,
  output logic axi_reset_n,
  output logic divider_hold
);

  logic       rst_sampled_before;
  logic       core_reset_next;
  logic       aresetn_sync;
  logic [1:0] axi_reset_edges;

  // rst_n sampling
  always_ff @(posedge clk) begin
    rst_sampled <= rst_n;
    rst_sampled_before <= rst_sampled;
  end

  // Core reset registers, one for the strip and one for each tile row. The release takes
  // rst_n straight from the port to reach the tiles before a crossing's first candidate.
  assign core_reset_next = rst_n | rst_sampled | rst_sampled_before;

  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_next;
    forward_row_reset_n <= core_reset_next;
    return_row_reset_n <= core_reset_next;
  end

  // AXI reset synchronizer
  dms_sync u_aresetn_sync (
    .clk      (clk),
    .data_in  (s_axi_aresetn),
    .data_out (aresetn_sync)
  );

  // Divider hold
  // It starts once both resets are sampled and ends with the core reset, whichever reset is
  // released first, so that aclk restarts at a fixed distance from the rst_n release and
  // not from the synchronizer's. It depends on the reset inputs alone, so it is known from
  // the third clk edge after power-up.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      divider_hold <= 1'b0;
    end else if (!rst_sampled && !aresetn_sync) begin
      divider_hold <= 1'b1;
    end
  end

  // AXI reset and its stretch
  // axi_phase is high in the clk cycle before each aclk rising edge, so the stretch counts
  // aclk edges on clk. The AXI registers see the last edge's reset too.
  always_ff @(posedge clk) begin
    if (!aresetn_sync || divider_hold) begin
      axi_reset_n <= 1'b0;
      axi_reset_edges <= '0;
    end else if (!axi_reset_n && axi_phase) begin
      axi_reset_edges <= axi_reset_edges + 1'b1;
      if (axi_reset_edges == 2'd3) begin
        axi_reset_n <= 1'b1;
      end
    end
  end

endmodule

// Reset sequencing of the core and AXI domains. The core reset registers assert on the third
// clk edge that samples rst_n low, by which time the AXI side has lowered READY at an aclk
// edge, and release on the first edge that samples rst_n high, so that a crossing in the
// next cycle is taken. s_axi_aresetn is synchronized on clk, because aclk may be stopped
// when it is released, and the AXI reset lasts at least four aclk edges. The divider is held
// only while both resets are asserted and the AXI domain has taken its reset.
module dms_reset (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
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
  logic [3:0] axi_reset_edges;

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

  // AXI reset stretch. The edge count shifts in ones, so it also settles from an unknown
  // power-up state.
  always_ff @(posedge aclk) begin
    if (!aresetn_sync) begin
      axi_reset_n <= 1'b0;
      axi_reset_edges <= {axi_reset_edges[2:0], 1'b1};
    end else if (!axi_reset_n) begin
      if (axi_reset_edges[3]) begin
        axi_reset_n <= 1'b1;
        axi_reset_edges <= '0;
      end else begin
        axi_reset_edges <= {axi_reset_edges[2:0], 1'b1};
      end
    end
  end

  // Divider hold
  assign divider_hold = !core_reset_n & !aresetn_sync & axi_reset_edges[3];

endmodule

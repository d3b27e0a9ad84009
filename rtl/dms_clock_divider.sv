// AXI clock: a clock gate passing every second clk pulse. While held, the phase register
// stays low and the gate passes every pulse, so the first aclk rising edge of the divided
// clock after the release is the second clk edge after it.
module dms_clock_divider (
  input  logic clk,
  input  logic hold,
  input  logic scan_en,
  output logic aclk,
  output logic axi_phase
);

  logic phase;
  logic pass;

  // Phase, high in the clk cycle before each aclk rising edge
  always_ff @(posedge clk) begin
    if (hold) begin
      phase <= 1'b0;
      axi_phase <= 1'b0;
    end else begin
      phase <= !phase;
      axi_phase <= !phase;
    end
  end

  // While held, every pulse passes, so the AXI domain takes its reset even from an unknown
  // phase at power-up
  assign pass = phase | hold;

  // In shift mode scan_en opens the gate, so the AXI registers shift on clk
  dms_clock_gate u_aclk_gate (
    .clk         (clk),
    .enable      (pass),
    .test_enable (scan_en),
    .gated_clk   (aclk)
  );

endmodule

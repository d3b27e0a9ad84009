// Status counters on clk, cleared by the core reset and wrapping at 2^32. The events come
// from both ends of the control strip, so they are registered first, and each count lands
// one cycle after its event.
module dms_status
  import dms_pkg::*;
  import dms_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset_n,
  input  logic                      event_accepted,
  input  logic [WINDOWS-1:0]        window_hits,
  input  logic                      framing_error,
  input  logic [1:0]                phi_errors,
  input  logic                      echo_error,
  output logic [COUNTERS-1:0][31:0] counters
);

  logic [COUNTERS-1:0][1:0] increments;
  logic [COUNTERS-1:0][1:0] increments_sampled;

  // Increment of each counter, in register order
  always_comb begin
    increments[COUNT_EVENTS] = 2'(event_accepted);
    for (int w = 0; w < WINDOWS; w++) begin
      increments[COUNT_WINDOW + w] = 2'(window_hits[w]);
    end
    increments[COUNT_FRAMING] = 2'(framing_error);
    increments[COUNT_PHI] = 2'(phi_errors[0]) + 2'(phi_errors[1]);
    increments[COUNT_ECHO] = 2'(echo_error);
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      increments_sampled <= '0;
      counters <= '0;
    end else begin
      increments_sampled <= increments;
      for (int i = 0; i < COUNTERS; i++) begin
        counters[i] <= counters[i] + 32'(increments_sampled[i]);
      end
    end
  end

endmodule

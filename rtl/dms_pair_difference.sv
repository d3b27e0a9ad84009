// Lane stage 1 logic: |eta_a - eta_b| and the phi difference folded into 0 .. 288.
// Every candidate result is formed in parallel from the inputs and then selected, because
// the fold alone takes about half the cycle at the slow corner. The selected result always
// fits its output, so each candidate is kept only to that width.
module dms_pair_difference
  import dms_pkg::*;
(
  input  logic signed [ETA_WIDTH-1:0] eta_a,
  input  logic signed [ETA_WIDTH-1:0] eta_b,
  input  logic [PHI_WIDTH-1:0]        phi_a,
  input  logic [PHI_WIDTH-1:0]        phi_b,
  output logic [DETA_WIDTH-1:0]       deta,
  output logic [FPHI_WIDTH-1:0]       fphi
);

  localparam int WIDE = PHI_WIDTH + 1;

  logic [DETA_WIDTH-1:0] eta_ab;
  logic [DETA_WIDTH-1:0] eta_ba;

  logic [FPHI_WIDTH-1:0] phi_ab;
  logic [FPHI_WIDTH-1:0] phi_ba;
  logic [FPHI_WIDTH-1:0] wrap_ab;
  logic [FPHI_WIDTH-1:0] wrap_ba;
  logic                  phi_a_ge_b;
  logic                  fold_ab;
  logic                  fold_ba;

  // Eta
  assign eta_ab = DETA_WIDTH'(eta_a - eta_b);
  assign eta_ba = DETA_WIDTH'(eta_b - eta_a);

  always_comb begin
    if (eta_a >= eta_b) begin
      deta = eta_ab;
    end else begin
      deta = eta_ba;
    end
  end

  // Phi: both differences, both wraps and the fold conditions side by side
  assign phi_ab = FPHI_WIDTH'(phi_a - phi_b);
  assign phi_ba = FPHI_WIDTH'(phi_b - phi_a);
  assign wrap_ab = FPHI_WIDTH'(WIDE'(PHI_BINS) - WIDE'(phi_a) + WIDE'(phi_b));
  assign wrap_ba = FPHI_WIDTH'(WIDE'(PHI_BINS) - WIDE'(phi_b) + WIDE'(phi_a));
  assign phi_a_ge_b = phi_a >= phi_b;
  assign fold_ab = WIDE'(phi_a) > WIDE'(phi_b) + WIDE'(PHI_HALF_TURN);
  assign fold_ba = WIDE'(phi_b) > WIDE'(phi_a) + WIDE'(PHI_HALF_TURN);

  always_comb begin
    if (fold_ab) begin
      fphi = wrap_ab;
    end else if (fold_ba) begin
      fphi = wrap_ba;
    end else if (phi_a_ge_b) begin
      fphi = phi_ab;
    end else begin
      fphi = phi_ba;
    end
  end

endmodule

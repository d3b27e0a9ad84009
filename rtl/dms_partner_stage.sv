// Partner side of the two lanes: both lanes pair their anchors with the same candidate in
// the same cycle, so the partner's fields, its quality check and its index are held once,
// behind one clock gate that opens whenever either lane has a pair in flight.
module dms_partner_stage
  import dms_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // verilator lint_off UNUSEDSIGNAL
  input  candidate_t               cand,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [INDEX_WIDTH-1:0]   cand_index,
  input  logic [1:0]               lane_activity,
  input  logic [QUALITY_WIDTH-1:0] quality_min,
  input  logic [ISO_WIDTH-1:0]     iso_cut,

  output logic                     partner_take,
  output logic [PT_WIDTH-1:0]      partner_pt,
  output logic [ISO_WIDTH-1:0]     partner_iso,
  output logic [DEPOSIT_WIDTH-1:0] partner_deposit,
  output logic                     partner_charge,
  output logic                     partner_iso_outside_ok,
  output logic [INDEX_WIDTH-1:0]   partner_index
);

  localparam int LAST_INDEX_STAGE = 7;

  logic gated_clk;
  logic gate_enable;
  logic [INDEX_WIDTH-1:0] index_pipe [1:LAST_INDEX_STAGE];

  // Stage 0
  assign partner_take = cand.valid & (cand.quality >= quality_min);

  // Clock gate
  assign gate_enable = (|lane_activity) | ~reset_n;

  dms_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Stage 1 fields
  always_ff @(posedge gated_clk) begin
    partner_pt <= cand.pt;
    partner_iso <= cand.iso;
    partner_deposit <= cand.deposit;
    partner_charge <= cand.charge;
  end

  // Stage 2 cut outside the cone, shared by both lanes
  always_ff @(posedge gated_clk) begin
    partner_iso_outside_ok <= (partner_iso <= iso_cut);
  end

  // Partner index, stages 1 to 7
  always_ff @(posedge gated_clk) begin
    index_pipe[1] <= cand_index;
    for (int s = 2; s <= LAST_INDEX_STAGE; s++) begin
      index_pipe[s] <= index_pipe[s-1];
    end
  end

  assign partner_index = index_pipe[LAST_INDEX_STAGE];

endmodule

// Candidate input, framing and the 24-entry buffer that feeds the chain head. An accepted
// cand_first starts twelve cycles of buffer writes, stream 0 word n into entry n and stream 1
// word n into entry 12 + n, and one cycle later 24 cycles of reads in index order, so the
// chain carries candidate n exactly n cycles after candidate 0. Out-of-range phi codes lose
// their valid bit on the way into the buffer. Each pair of entries written together sits
// behind one clock gate.
module dms_cand_buffer
  import dms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  input  logic [CAND_WIDTH-1:0] cand0_data,
  input  logic [CAND_WIDTH-1:0] cand1_data,
  input  logic                  cand_first,

  output logic [CAND_WIDTH-1:0] chain_cand,
  output logic                  chain_first,
  output logic                  chain_first_next,

  output logic                  event_accepted,
  output logic                  framing_error,
  output logic [1:0]            phi_errors
);

  localparam int STREAM_WORDS = CANDIDATES / 2;
  localparam int SPACING_WIDTH = $clog2(CROSSING_CYCLES);

  logic [1:0][CAND_WIDTH-1:0]            input_word;
  logic                                  first_sampled;
  logic [SPACING_WIDTH-1:0]              spacing;
  logic                                  accept;
  logic [CANDIDATES-1:0]                 reading;
  logic [STREAM_WORDS-1:0]               slot_write;
  logic                                  slot_active;
  logic [1:0]                            phi_out_of_range;
  logic [1:0][CAND_WIDTH-1:0]            checked_word;
  logic [CANDIDATES-1:0][CAND_WIDTH-1:0] entry;
  logic [CAND_WIDTH-1:0]                 read_word;

  // Input registers; a cand_first sampled with rst_n low is dropped
  always_ff @(posedge clk) begin
    input_word[0] <= cand0_data;
    input_word[1] <= cand1_data;
    first_sampled <= cand_first & rst_n;
  end

  // Framing
  assign accept = first_sampled & (spacing == '0);
  assign event_accepted = accept;
  assign framing_error = first_sampled & (spacing != '0);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      spacing <= '0;
    end else if (accept) begin
      spacing <= SPACING_WIDTH'(CROSSING_CYCLES - 1);
    end else if (spacing != '0) begin
      spacing <= spacing - 1'b1;
    end
  end

  // Read position, reading[n] high in the cycle before candidate n enters the chain head
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reading <= '0;
    end else begin
      reading <= {reading[CANDIDATES-2:0], accept};
    end
  end

  // Slot n takes stream word n, one cycle after that word's input register was loaded
  assign slot_write = {reading[STREAM_WORDS-2:0], accept};
  assign slot_active = |slot_write;

  // Phi range check
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      phi_out_of_range[s] = input_word[s][CAND_VALID_BIT]
                          & (input_word[s][CAND_PHI_LSB +: PHI_WIDTH] >= PHI_WIDTH'(PHI_BINS));
      checked_word[s] = input_word[s];
      checked_word[s][CAND_VALID_BIT] = input_word[s][CAND_VALID_BIT] & !phi_out_of_range[s];
    end
  end

  assign phi_errors = {2{slot_active}} & phi_out_of_range;

  // Buffer slots
  for (genvar n = 0; n < STREAM_WORDS; n++) begin : gen_slot
    logic                       slot_enable;
    logic                       slot_clk;
    logic [1:0][CAND_WIDTH-1:0] slot_word;

    assign slot_enable = slot_write[n] | !core_reset_n;

    dms_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= checked_word;
    end

    assign entry[n] = slot_word[0];
    assign entry[STREAM_WORDS + n] = slot_word[1];
  end

  // Read mux, zero while no crossing is read
  always_comb begin
    read_word = '0;
    for (int n = 0; n < CANDIDATES; n++) begin
      read_word = read_word | (entry[n] & {CAND_WIDTH{reading[n]}});
    end
  end

  // Chain head, candidate fields
  always_ff @(posedge clk) begin
    chain_cand <= read_word;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      chain_first <= 1'b0;
    end else begin
      chain_first <= reading[0];
    end
  end

  assign chain_first_next = reading[0];

endmodule

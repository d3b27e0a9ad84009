`timescale 1ns/1ps

// Scan shift through the four chains of a netlist, dms_tile or, with TOP_LEVEL defined, dms_top
module scan_shift_tb;
  localparam int CHAINS = 4;

  int tile_flops;
  int tiles = 1;
  int strip_flops = 0;
  int flops;
  int cycles;
  int failures = 0;
  int total = 0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] seen [];

`ifdef TOP_LEVEL
  dms_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axi_aresetn(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cand0_data('0),
    .cand1_data('0),
    .cand_first(1'b0),
    .res_data(),
    .res_valid(),
    .res_first(),
    .res_last(),
    .res_window(),
    .s_axi_awaddr('0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_araddr('0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .axi_phase()
  );
`else
  dms_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tile_index(4'd0),
    .in_cand('0),
    .in_first(1'b0),
    .in_pair('0),
    .in_cfg('0),
    .in_cfg_valid(1'b0),
    .in_cfg_apply(1'b0),
    .out_cand(),
    .out_first(),
    .out_pair(),
    .out_cfg(),
    .out_cfg_valid(),
    .out_cfg_apply()
  );
`endif

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  // Alternating bits as long as the level has flops, then a walking one, which each chain
  // sends three cycles after the one before so that two joined chains cannot pass.
  function automatic logic pattern(int chain, int i);
    if (i < flops) return i[0];
    return i == flops + 1 + 3 * chain;
  endfunction

  initial begin
    if (!$value$plusargs("tile_flops=%d", tile_flops)) $fatal(1, "scan: +tile_flops is not given");
    void'($value$plusargs("tiles=%d", tiles));
    void'($value$plusargs("strip_flops=%d", strip_flops));
    flops = strip_flops + tiles * tile_flops;
    if (flops < CHAINS) $fatal(1, "scan: %0d flops cannot fill %0d chains", flops, CHAINS);
    cycles = 2 * flops + 3 * CHAINS + 8;
    seen = new[cycles];

    // Shift
    // Each rising edge takes the bit set at the falling edge before it, and scan_out is read
    // at the falling edge after it.
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern(c, t);
      @(posedge clk);
      @(negedge clk);
      seen[t] = scan_out;
    end

    // Chain lengths
    // Every flop starts at x, so the first known bit at scan_out is the first one shifted in,
    // after as many edges as the chain has flops, less one. Each SDFH hop inverts, so the
    // pattern comes out inverted exactly when the chain has an odd length.
    for (int c = 0; c < CHAINS; c++) begin
      int lag;
      int wrong;
      int inverted;
      int length;
      lag = -1;
      wrong = 0;
      inverted = 0;
      for (int t = 0; t < cycles && lag < 0; t++) begin
        if (!$isunknown(seen[t][c])) lag = t;
      end
      if (lag < 0) begin
        $error("scan: chain %0d gives only x at scan_out[%0d] after %0d edges", c, c, cycles);
        failures++;
        continue;
      end
      length = lag + 1;
      for (int i = 0; lag + i < cycles; i++) begin
        logic expected;
        expected = pattern(c, i) ^ length[0];
        if (seen[lag + i][c] !== expected) wrong++;
        if (seen[lag + i][c] !== ~expected) inverted++;
      end
      if (wrong == 0) begin
        $display("scan: chain %0d has %0d flops and shifts the pattern %s", c, length,
                 length[0] ? "inverted" : "as sent");
        total += length;
      end else if (inverted == 0) begin
        $error("scan: chain %0d has %0d flops but shifts the pattern %s, so one more inversion lies on its path",
               c, length, length[0] ? "as sent" : "inverted");
        failures++;
      end else begin
        $error("scan: chain %0d, %0d edges to its first known bit, gives %0d of %0d bits wrong",
               c, lag, wrong, cycles - lag);
        failures++;
      end
    end

    // Every flop on a chain
`ifdef TOP_LEVEL
    $display("scan: %0d flops in the strip and %0d in each of %0d tiles", strip_flops, tile_flops, tiles);
`endif
    if (failures == 0 && total != flops) begin
      $error("scan: the chains hold %0d flops of the netlist's %0d", total, flops);
      failures++;
    end
    if (failures) $fatal(1, "scan: %0d failures", failures);
    $display("scan: pass, %0d flops on %0d chains", total, CHAINS);
    $finish;
  end
endmodule

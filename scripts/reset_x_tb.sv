`timescale 1ns/1ps

// Resets from x on a netlist, dms_tile or, with TOP_LEVEL defined, dms_top
module reset_x_tb;
  // The specification's shortest reset, for either reset
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  bit checking = 0;
  string phase = "";
  int failures = 0;

  always #0.5 clk = ~clk;

`ifdef TOP_LEVEL
  logic s_axi_aresetn = 1'b0;
  wire [35:0] res_data;
  wire res_valid;
  wire res_first;
  wire res_last;
  wire [3:0] res_window;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire axi_phase;
  wire [3:0] scan_out;

  dms_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .cand0_data('0),
    .cand1_data('0),
    .cand_first(1'b0),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_last(res_last),
    .res_window(res_window),
    .s_axi_awaddr('0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr('0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .axi_phase(axi_phase)
  );

  // Control outputs, named from the most significant bit down
  localparam int OUTPUTS = 17;
  wire [OUTPUTS-1:0] control = {res_valid, res_first, res_last, res_window, s_axi_awready,
                                s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                                s_axi_rresp, s_axi_rvalid, axi_phase};
  string names [OUTPUTS] = '{"res_valid", "res_first", "res_last", "res_window[3]",
                             "res_window[2]", "res_window[1]", "res_window[0]",
                             "s_axi_awready", "s_axi_wready", "s_axi_bresp[1]",
                             "s_axi_bresp[0]", "s_axi_bvalid", "s_axi_arready",
                             "s_axi_rresp[1]", "s_axi_rresp[0]", "s_axi_rvalid",
                             "axi_phase"};
`else
  wire [35:0] out_pair;
  wire out_first;
  wire out_cfg_valid;
  wire out_cfg_apply;
  wire [3:0] scan_out;

  dms_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .tile_index(4'd0),
    .in_cand('0),
    .in_first(1'b0),
    .in_pair('0),
    .in_cfg('0),
    .in_cfg_valid(1'b0),
    .in_cfg_apply(1'b0),
    .out_cand(),
    .out_first(out_first),
    .out_pair(out_pair),
    .out_cfg(),
    .out_cfg_valid(out_cfg_valid),
    .out_cfg_apply(out_cfg_apply)
  );

  localparam int OUTPUTS = 4;
  wire [OUTPUTS-1:0] control = {out_first, out_cfg_valid, out_cfg_apply, out_pair[35]};
  string names [OUTPUTS] = '{"out_first", "out_cfg_valid", "out_cfg_apply", "out_pair[35]"};
`endif

  int unknown_cycles [OUTPUTS];
  int first_cycle [OUTPUTS];
  string first_phase [OUTPUTS];
  int scan_out_unknown = 0;

  // Outputs are read at every falling edge once the first reset has ended.
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      for (int k = 0; k < OUTPUTS; k++) begin
        if ($isunknown(control[OUTPUTS - 1 - k])) begin
          if (unknown_cycles[k] == 0) begin
            first_cycle[k] = cycle;
            first_phase[k] = phase;
          end
          unknown_cycles[k]++;
        end
      end
      if ($isunknown(scan_out)) scan_out_unknown++;
    end
  end

  // Resets are driven at falling edges and held for RESET_CYCLES rising edges.
  task automatic hold_reset(input bit core, input bit axi);
    @(negedge clk);
    if (core) rst_n = 1'b0;
`ifdef TOP_LEVEL
    if (axi) s_axi_aresetn = 1'b0;
`endif
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
`ifdef TOP_LEVEL
    s_axi_aresetn = 1'b1;
`endif
  endtask

  initial begin
    // Power-up
    // Every register starts at x, and both resets are low from the first edge on and end
    // in the same cycle.
    phase = "after both resets";
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
`ifdef TOP_LEVEL
    s_axi_aresetn = 1'b1;
`endif
    checking = 1;
    repeat (RUN_CYCLES) @(posedge clk);

    phase = "in and after rst_n alone";
    hold_reset(1, 0);
    repeat (RUN_CYCLES) @(posedge clk);

`ifdef TOP_LEVEL
    phase = "in and after s_axi_aresetn alone";
    hold_reset(0, 1);
    repeat (RUN_CYCLES) @(posedge clk);

    phase = "in and after both resets";
    hold_reset(1, 1);
    repeat (RUN_CYCLES) @(posedge clk);
`endif

    // Report
    for (int k = 0; k < OUTPUTS; k++) begin
      if (unknown_cycles[k]) begin
        $error("reset: %s is unknown in %0d cycles, first in cycle %0d, %s",
               names[k], unknown_cycles[k], first_cycle[k], first_phase[k]);
        failures++;
      end
    end
    // scan_out is left out: with scan_en low it shows the QN of each chain's last flop, a
    // data register that no reset clears, and nothing reads it outside shift.
    $display("reset: scan_out, which is not judged, was unknown in %0d of %0d cycles",
             scan_out_unknown, cycle);
    if (failures) $fatal(1, "reset: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
    $display("reset: pass, every control output known from the end of the first reset on, in %0d cycles",
             cycle);
    $finish;
  end
endmodule

`timescale 1ns/1ps

// STATUS read from x on the dms_top netlist of release 1.5: the framing flag's register has
// no reset pin, so after each core reset the read must return a known word with bit 1 clear.
module reset_flag_tb;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic read = 1'b0;
  string phase = "after both resets";
  int reads = 0;
  int failures = 0;

  always #0.5 clk = ~clk;

  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;

  dms_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(),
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
    .s_axi_bready(1'b1),
    .s_axi_araddr(12'h004),
    .s_axi_arvalid(read),
    .s_axi_arready(),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .axi_phase()
  );

  // Every response of the reads that follow a reset, at the falling edge
  always @(negedge clk) begin
    if (read && s_axi_rvalid === 1'b1) begin
      reads++;
      if ($isunknown(s_axi_rdata) || $isunknown(s_axi_rresp) || s_axi_rdata[1] !== 1'b0) begin
        if (failures < 5) $error("flag: STATUS read %s returned %b, rresp %b", phase, s_axi_rdata, s_axi_rresp);
        failures++;
      end
    end else if (read && s_axi_rvalid !== 1'b0) begin
      $error("flag: RVALID is %b %s", s_axi_rvalid, phase);
      failures++;
    end
  end

  task automatic hold_reset(input bit core, input bit axi);
    @(negedge clk);
    read = 1'b0;
    if (core) rst_n = 1'b0;
    if (axi) s_axi_aresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
  endtask

  initial begin
    // Power-up: every register at x, both resets low from the first edge
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    read = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    phase = "after rst_n alone";
    hold_reset(1, 0);
    read = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    phase = "after both resets";
    hold_reset(1, 1);
    read = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    if (reads < 30) begin
      $error("flag: only %0d STATUS reads completed", reads);
      failures++;
    end
    if (failures) $fatal(1, "flag: %0d of %0d STATUS reads wrong after a core reset", failures, reads);
    $display("flag: pass, %0d STATUS reads after the core resets, each known with FRAMING_ERROR 0", reads);
    $finish;
  end
endmodule

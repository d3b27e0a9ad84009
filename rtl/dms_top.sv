// Control top of the di-muon selector: candidate buffer, configuration sender, result path,
// AXI4-Lite registers and the reset and clock control of the twelve-tile chain. Tiles 0 to 5
// form the forward row and tiles 6 to 11 the return row, each row with its own reset
// register.
module dms_top
  import dms_pkg::*;
  import dms_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] cand0_data,
  input  logic [47:0] cand1_data,
  input  logic        cand_first,

  output logic [35:0] res_data,
  output logic        res_valid,
  output logic        res_first,
  output logic        res_last,
  output logic [3:0]  res_window,

  input  logic        s_axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        axi_phase,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int ROW_TILES = TILES / 2;

  // Clocks and resets
  logic                              aclk;
  logic                              rst_sampled;
  logic                              core_reset_n;
  logic                              forward_row_reset_n;
  logic                              return_row_reset_n;
  logic                              axi_reset_n;
  logic                              divider_hold;

  // AXI requests and registers
  logic                              write_enable;
  logic [11:0]                       write_address;
  logic [31:0]                       write_data;
  logic [3:0]                        write_strobe;
  logic                              write_error;
  logic [11:0]                       read_address;
  logic [31:0]                       read_data;
  logic                              read_error;
  setting_registers_t                settings;
  logic                              push_toggle;
  logic                              push_busy;
  logic [COUNTERS-1:0][31:0]         counters;

  // Status events
  logic                              event_accepted;
  logic                              framing_error;
  logic [1:0]                        phi_errors;
  logic                              echo_error;
  logic [WINDOWS-1:0]                window_hits;

  // Chain links, link k feeds tile k and link 12 returns from tile 11. The candidates and
  // the apply end at tile 11.
  // verilator lint_off UNUSEDSIGNAL
  logic [TILES:0][CAND_WIDTH-1:0]    link_cand;
  logic [TILES:0]                    link_cfg_apply;
  // verilator lint_on UNUSEDSIGNAL
  logic [TILES:0]                    link_first;
  logic [TILES:0][PAIR_WIDTH-1:0]    link_pair;
  logic [TILES:0][7:0]               link_cfg;
  logic [TILES:0]                    link_cfg_valid;
  logic [TILES:0][3:0]               link_scan;
  logic                              chain_first_next;

  // Reset sequencing
  dms_reset u_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .s_axi_aresetn       (s_axi_aresetn),
    .axi_phase           (axi_phase),
    .rst_sampled         (rst_sampled),
    .core_reset_n        (core_reset_n),
    .forward_row_reset_n (forward_row_reset_n),
    .return_row_reset_n  (return_row_reset_n),
    .axi_reset_n         (axi_reset_n),
    .divider_hold        (divider_hold)
  );

  // AXI clock
  dms_clock_divider u_clock_divider (
    .clk       (clk),
    .hold      (divider_hold),
    .scan_en   (scan_en),
    .aclk      (aclk),
    .axi_phase (axi_phase)
  );

  // AXI4-Lite
  dms_axi_slave u_axi_slave (
    .aclk          (aclk),
    .axi_reset_n   (axi_reset_n),
    .core_running  (rst_sampled),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  dms_registers u_registers (
    .aclk          (aclk),
    .axi_reset_n   (axi_reset_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error),
    .push_busy     (push_busy),
    .counters      (counters),
    .settings      (settings),
    .push_toggle   (push_toggle)
  );

  // Status counters
  dms_status u_status (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .event_accepted (event_accepted),
    .window_hits    (window_hits),
    .framing_error  (framing_error),
    .phi_errors     (phi_errors),
    .echo_error     (echo_error),
    .counters       (counters)
  );

  // Chain head
  dms_cand_buffer u_cand_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .cand0_data       (cand0_data),
    .cand1_data       (cand1_data),
    .cand_first       (cand_first),
    .chain_cand       (link_cand[0]),
    .chain_first      (link_first[0]),
    .chain_first_next (chain_first_next),
    .event_accepted   (event_accepted),
    .framing_error    (framing_error),
    .phi_errors       (phi_errors)
  );

  dms_cfg_sender u_cfg_sender (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .axi_reset_n      (axi_reset_n),
    .settings         (settings),
    .push_toggle      (push_toggle),
    .chain_first_next (chain_first_next),
    .echo_cfg         (link_cfg[TILES]),
    .echo_cfg_valid   (link_cfg_valid[TILES]),
    .chain_cfg        (link_cfg[0]),
    .chain_cfg_valid  (link_cfg_valid[0]),
    .chain_cfg_apply  (link_cfg_apply[0]),
    .push_busy        (push_busy),
    .echo_error       (echo_error)
  );

  // Tile 0 starts the all-invalid pair stream
  assign link_pair[0] = '0;
  assign link_scan[0] = scan_in;

  // Tile chain
  for (genvar k = 0; k < TILES; k++) begin : gen_tile
    dms_tile u_tile (
      .clk           (clk),
      .rst_n         ((k < ROW_TILES) ? forward_row_reset_n : return_row_reset_n),
      .scan_en       (scan_en),
      .tile_index    (4'(k)),
      .in_cand       (link_cand[k]),
      .in_first      (link_first[k]),
      .in_pair       (link_pair[k]),
      .in_cfg        (link_cfg[k]),
      .in_cfg_valid  (link_cfg_valid[k]),
      .in_cfg_apply  (link_cfg_apply[k]),
      .scan_in       (link_scan[k]),
      .out_cand      (link_cand[k+1]),
      .out_first     (link_first[k+1]),
      .out_pair      (link_pair[k+1]),
      .out_cfg       (link_cfg[k+1]),
      .out_cfg_valid (link_cfg_valid[k+1]),
      .out_cfg_apply (link_cfg_apply[k+1]),
      .scan_out      (link_scan[k+1])
    );
  end

  assign scan_out = link_scan[TILES];

  // Result path
  dms_result u_result (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_reset_n (core_reset_n),
    .tile_pair    (link_pair[TILES]),
    .tile_first   (link_first[TILES]),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_first    (res_first),
    .res_last     (res_last),
    .res_window   (res_window),
    .window_hits  (window_hits)
  );

endmodule

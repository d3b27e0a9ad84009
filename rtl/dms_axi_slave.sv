// AXI4-Lite slave on aclk, one write and one read at a time. READY rises for one cycle after
// the VALIDs have been seen while no response of that kind is owed; address and data are
// registered at that edge, and since AXI forbids withdrawing VALID, the READY cycle itself is
// the handshake. While the core is in reset READY stays low, but owed responses complete.
module dms_axi_slave
  import dms_top_pkg::*;
(
  input  logic        aclk,
  input  logic        axi_reset_n,
  input  logic        core_running,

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

  output logic        write_enable,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [11:0] read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  logic write_ready;
  logic write_failed;
  logic read_ready;
  logic read_failed;

  // Request registers
  always_ff @(posedge aclk) begin
    write_address <= s_axi_awaddr;
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
    read_address <= s_axi_araddr;
  end

  // Write channel
  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      write_failed <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid & s_axi_wvalid & !write_ready & !s_axi_bvalid & core_running;
      if (write_ready) begin
        s_axi_bvalid <= 1'b1;
        write_failed <= write_error;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Responses are OKAY or SLVERR, which differ in bit 1 only
  assign s_axi_bresp = write_failed ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign write_enable = write_ready;

  // Read channel
  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      read_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      read_failed <= 1'b0;
    end else begin
      read_ready <= s_axi_arvalid & !read_ready & !s_axi_rvalid & core_running;
      if (read_ready) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_data;
        read_failed <= read_error;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_rresp = read_failed ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_arready = read_ready;

endmodule

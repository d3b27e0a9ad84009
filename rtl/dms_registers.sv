// Settings registers and the read mux. The settings are written on aclk from the registered
// write request and return to their defaults on the AXI reset only. A write of 1 to CTRL.PUSH
// flips push_toggle, which the configuration sender watches on clk. Reads take the status
// counters from the clk domain over the synchronous boundary.
module dms_registers
  import dms_pkg::*;
  import dms_top_pkg::*;
(
  input  logic                           aclk,
  input  logic                           axi_reset_n,

  input  logic                           write_enable,
  input  logic [11:0]                    write_address,
  input  logic [31:0]                    write_data,
  input  logic [3:0]                     write_strobe,
  output logic                           write_error,
  input  logic [11:0]                    read_address,
  output logic [31:0]                    read_data,
  output logic                           read_error,

  input  logic                           push_busy,
  input  logic [COUNTERS-1:0][31:0]      counters,

  output setting_registers_t             settings,
  output logic                           push_toggle
);

  localparam logic [31:0] ID_VALUE = ID_BASE + 32'(PAIRS_KEPT);

  logic [9:0] write_word;
  logic [9:0] read_word;
  logic       write_known;

  // Bits 1:0 of an address are ignored
  function automatic logic [9:0] word_of(input logic [11:0] address);
    return 10'(address >> 2);
  endfunction

  function automatic logic [9:0] window_word(input logic [1:0] w, input logic [11:0] offset);
    return word_of(ADDR_WINDOW_BASE + 12'(w) * ADDR_WINDOW_STRIDE + offset);
  endfunction

  function automatic logic [9:0] counter_word(input int i);
    return word_of(ADDR_COUNTERS + 12'(4 * i));
  endfunction

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] current,
    input logic [31:0] data,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
    end
    return merged;
  endfunction

  assign write_word = word_of(write_address);
  assign read_word = word_of(read_address);

  // Writable addresses
  always_comb begin
    write_known = 1'b0;
    if (write_word == word_of(ADDR_CTRL)) begin
      write_known = 1'b1;
    end
    for (int w = 0; w < WINDOWS; w++) begin
      if (write_word == window_word(2'(w), OFFSET_WIN_LOW)) begin
        write_known = 1'b1;
      end
      if (write_word == window_word(2'(w), OFFSET_WIN_HIGH)) begin
        write_known = 1'b1;
      end
      if (write_word == window_word(2'(w), OFFSET_WIN_CTRL)) begin
        write_known = 1'b1;
      end
    end
    if (write_word == word_of(ADDR_ISO_CUT)) begin
      write_known = 1'b1;
    end
    if (write_word == word_of(ADDR_CONE_R2)) begin
      write_known = 1'b1;
    end
    if (write_word == word_of(ADDR_QUALITY_MIN)) begin
      write_known = 1'b1;
    end
  end

  assign write_error = !write_known;

  // Settings registers
  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      settings <= SETTINGS_DEFAULT;
      push_toggle <= 1'b0;
    end else if (write_enable) begin
      if (write_word == word_of(ADDR_CTRL) && write_strobe[0] && write_data[0]) begin
        push_toggle <= !push_toggle;
      end
      for (int w = 0; w < WINDOWS; w++) begin
        if (write_word == window_word(2'(w), OFFSET_WIN_LOW)) begin
          settings.window[w].low <= MASS_WIDTH'(merge_bytes(32'(settings.window[w].low), write_data, write_strobe));
        end
        if (write_word == window_word(2'(w), OFFSET_WIN_HIGH)) begin
          settings.window[w].high <= MASS_WIDTH'(merge_bytes(32'(settings.window[w].high), write_data, write_strobe));
        end
        if (write_word == window_word(2'(w), OFFSET_WIN_CTRL) && write_strobe[0]) begin
          settings.window[w].enable <= write_data[0];
          settings.window[w].opposite <= write_data[1];
        end
      end
      if (write_word == word_of(ADDR_ISO_CUT) && write_strobe[0]) begin
        settings.iso_cut <= write_data[ISO_WIDTH-1:0];
      end
      if (write_word == word_of(ADDR_CONE_R2)) begin
        settings.cone_r2 <= CONE_REGISTER_WIDTH'(merge_bytes(32'(settings.cone_r2), write_data, write_strobe));
      end
      if (write_word == word_of(ADDR_QUALITY_MIN) && write_strobe[0]) begin
        settings.quality_min <= write_data[QUALITY_WIDTH-1:0];
      end
    end
  end

  // Read mux. CTRL is write-only, so like an unmapped address it reads zero with SLVERR.
  always_comb begin
    read_data = '0;
    read_error = 1'b1;
    if (read_word == word_of(ADDR_STATUS)) begin
      read_data = 32'(push_busy);
      read_error = 1'b0;
    end
    for (int w = 0; w < WINDOWS; w++) begin
      if (read_word == window_word(2'(w), OFFSET_WIN_LOW)) begin
        read_data = 32'(settings.window[w].low);
        read_error = 1'b0;
      end
      if (read_word == window_word(2'(w), OFFSET_WIN_HIGH)) begin
        read_data = 32'(settings.window[w].high);
        read_error = 1'b0;
      end
      if (read_word == window_word(2'(w), OFFSET_WIN_CTRL)) begin
        read_data = 32'({settings.window[w].opposite, settings.window[w].enable});
        read_error = 1'b0;
      end
    end
    if (read_word == word_of(ADDR_ISO_CUT)) begin
      read_data = 32'(settings.iso_cut);
      read_error = 1'b0;
    end
    if (read_word == word_of(ADDR_CONE_R2)) begin
      read_data = 32'(settings.cone_r2);
      read_error = 1'b0;
    end
    if (read_word == word_of(ADDR_QUALITY_MIN)) begin
      read_data = 32'(settings.quality_min);
      read_error = 1'b0;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (read_word == counter_word(i)) begin
        read_data = counters[i];
        read_error = 1'b0;
      end
    end
    if (read_word == word_of(ADDR_ID)) begin
      read_data = ID_VALUE;
      read_error = 1'b0;
    end
  end

endmodule

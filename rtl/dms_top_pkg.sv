// Register map, settings registers and fixed delays of the control top.
package dms_top_pkg;

  import dms_pkg::*;

  // Byte addresses of the registers
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_WINDOW_BASE = 12'h010;
  localparam logic [11:0] ADDR_WINDOW_STRIDE = 12'h010;
  localparam logic [11:0] ADDR_ISO_CUT = 12'h050;
  localparam logic [11:0] ADDR_CONE_R2 = 12'h054;
  localparam logic [11:0] ADDR_QUALITY_MIN = 12'h058;
  localparam logic [11:0] ADDR_COUNTERS = 12'h080;
  localparam logic [11:0] ADDR_ID = 12'h0F0;

  localparam logic [31:0] ID_BASE = 32'h444D_5300;

  // Window registers, offsets within each window's block
  localparam logic [11:0] OFFSET_WIN_LOW = 12'h000;
  localparam logic [11:0] OFFSET_WIN_HIGH = 12'h004;
  localparam logic [11:0] OFFSET_WIN_CTRL = 12'h008;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // CONE_R2 holds 19 bits; the image carries it in three bytes
  localparam int CONE_REGISTER_WIDTH = 19;

  typedef struct packed {
    window_settings_t [WINDOWS-1:0]   window;
    logic [ISO_WIDTH-1:0]             iso_cut;
    logic [CONE_REGISTER_WIDTH-1:0]   cone_r2;
    logic [QUALITY_WIDTH-1:0]         quality_min;
  } setting_registers_t;

  localparam window_settings_t WINDOW_DEFAULT = '{
    low: '0,
    high: '1,
    enable: 1'b0,
    opposite: 1'b0
  };

  localparam setting_registers_t SETTINGS_DEFAULT = '{
    window: {WINDOWS{WINDOW_DEFAULT}},
    iso_cut: '1,
    cone_r2: '0,
    quality_min: '0
  };

  // Status counters, one word each from ADDR_COUNTERS in this order
  localparam int COUNTERS = 8;
  localparam int COUNT_EVENTS = 0;
  localparam int COUNT_WINDOW = 1;
  localparam int COUNT_FRAMING = 5;
  localparam int COUNT_PHI = 6;
  localparam int COUNT_ECHO = 7;

  localparam int TILES = 12;

  // A chain word takes 25 cycles from the chain head register to the cfg return register:
  // one into tile 0, two through each tile, and one back into the top
  localparam int CHAIN_ROUND_TRIP = 1 + 2 * TILES;

  // A tile's output register holds candidate 0 at t = 1 and pair word 0 at t = 33
  localparam int FIRST_TO_RESULT = LISTS_FINAL_CYCLE;

  // Cycles after the marked candidate leaves the top before the next image may follow
  localparam int APPLY_GUARD = LANE_STAGES + 1;

  function automatic settings_t image_settings(input setting_registers_t registers);
    settings_t settings;
    settings.window = registers.window;
    settings.iso_cut = registers.iso_cut;
    settings.cone_r2 = CONE_WIDTH'(registers.cone_r2);
    settings.quality_min = registers.quality_min;
    return settings;
  endfunction

  // Byte of the configuration image; an index past the last byte gives zero
  localparam int IMAGE_INDEX_BITS = $clog2(CFG_BYTES);

  function automatic logic [7:0] image_byte(
    input logic [CFG_BITS-1:0]         image,
    input logic [IMAGE_INDEX_BITS-1:0] index
  );
    logic [7:0] selected;
    selected = '0;
    for (int b = 0; b < CFG_BYTES; b++) begin
      if (index == IMAGE_INDEX_BITS'(b)) begin
        selected = image[8*b +: 8];
      end
    end
    return selected;
  endfunction

endpackage

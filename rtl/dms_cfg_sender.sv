// Configuration push. A push sends the 33 bytes of the snapshot down the chain, marks
// candidate 0 of the first crossing that enters the chain after the last byte with the
// apply, and starts no further image until the guard after that candidate has run out and
// tile 11's echo has been compared. The snapshot is taken from the settings registers only
// for a software push and is kept through a core reset, so the push that follows a core
// reset resends what software last committed. The AXI reset clears the snapshot to the
// defaults and drops a running push, whose image would otherwise mix old bytes with them.
module dms_cfg_sender
  import dms_pkg::*;
  import dms_top_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset_n,
  input  logic               axi_reset_n,

  input  setting_registers_t settings,
  input  logic               push_toggle,
  input  logic               chain_first_next,

  input  logic [7:0]         echo_cfg,
  input  logic               echo_cfg_valid,

  output logic [7:0]         chain_cfg,
  output logic               chain_cfg_valid,
  output logic               chain_cfg_apply,

  output logic               push_busy,
  output logic               echo_error
);

  localparam int INDEX_BITS = IMAGE_INDEX_BITS;
  localparam logic [INDEX_BITS-1:0] LAST_BYTE = INDEX_BITS'(CFG_BYTES - 1);

  // Byte 0 reaches the echo register this many cycles after the start edge
  localparam int ECHO_WAIT = CHAIN_ROUND_TRIP + 1;

  // The guard is loaded as the marked candidate enters the chain head. With the start edge
  // and the first byte's load after it, the next image enters the head 10 cycles after the
  // candidate has left.
  localparam int GUARD_LOAD = APPLY_GUARD - 1;

  typedef enum logic [1:0] {
    PUSH_IDLE,
    PUSH_SEND,
    PUSH_APPLY
  } push_state_t;

  push_state_t                       state;
  logic                              push_seen;
  logic                              push_written;
  logic                              push_request;
  logic                              snapshot_request;
  logic                              push_start;
  setting_registers_t                snapshot;
  logic [CFG_BITS-1:0]               image;
  logic [INDEX_BITS-1:0]             send_index;
  logic                              apply_marked;
  logic [$clog2(APPLY_GUARD)-1:0]    guard_count;

  logic [7:0]                        echo_byte;
  logic                              echo_byte_valid;
  logic                              echo_active;
  logic [$clog2(ECHO_WAIT+1)-1:0]    echo_wait;
  logic [INDEX_BITS-1:0]             echo_index;
  logic                              echo_failed;
  logic                              echo_check;
  logic                              echo_mismatch;

  // Software requests
  always_ff @(posedge clk) begin
    if (!axi_reset_n) begin
      push_seen <= 1'b0;
    end else begin
      push_seen <= push_toggle;
    end
  end

  assign push_written = axi_reset_n & (push_toggle != push_seen);

  // Pending requests. Either reset leaves one push pending, which starts once both have
  // ended. A software request also survives a core reset, so its new snapshot is taken.
  assign push_start = push_request & (state == PUSH_IDLE) & (guard_count == '0) & !echo_active
                    & core_reset_n & axi_reset_n;

  always_ff @(posedge clk) begin
    if (!core_reset_n || !axi_reset_n) begin
      push_request <= 1'b1;
    end else begin
      push_request <= push_written | (push_request & !push_start);
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_reset_n) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= push_written | (snapshot_request & !push_start);
    end
  end

  // Snapshot
  always_ff @(posedge clk) begin
    if (!axi_reset_n) begin
      snapshot <= SETTINGS_DEFAULT;
    end else if (push_start && snapshot_request) begin
      snapshot <= settings;
    end
  end

  assign image = cfg_pack(image_settings(snapshot));

  // Push sequence
  assign apply_marked = (state == PUSH_APPLY) & chain_first_next;

  always_ff @(posedge clk) begin
    if (!core_reset_n || !axi_reset_n) begin
      state <= PUSH_IDLE;
      send_index <= '0;
    end else begin
      case (state)
        PUSH_IDLE: begin
          if (push_start) begin
            state <= PUSH_SEND;
            send_index <= '0;
          end
        end
        PUSH_SEND: begin
          send_index <= send_index + 1'b1;
          if (send_index == LAST_BYTE) begin
            state <= PUSH_APPLY;
          end
        end
        PUSH_APPLY: begin
          if (apply_marked) begin
            state <= PUSH_IDLE;
          end
        end
        default: begin
          state <= PUSH_IDLE;
        end
      endcase
    end
  end

  // Chain head, configuration fields
  always_ff @(posedge clk) begin
    if (!core_reset_n || !axi_reset_n) begin
      chain_cfg <= '0;
      chain_cfg_valid <= 1'b0;
      chain_cfg_apply <= 1'b0;
    end else begin
      chain_cfg <= (state == PUSH_SEND) ? image_byte(image, send_index) : '0;
      chain_cfg_valid <= state == PUSH_SEND;
      chain_cfg_apply <= apply_marked;
    end
  end

  // Guard after the apply; it keeps running through an AXI reset
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      guard_count <= '0;
    end else if (apply_marked && axi_reset_n) begin
      guard_count <= GUARD_LOAD[$bits(guard_count)-1:0];
    end else if (guard_count != '0) begin
      guard_count <= guard_count - 1'b1;
    end
  end

  assign push_busy = push_request | (state != PUSH_IDLE) | (guard_count != '0) | echo_active;

  // Echo register from tile 11
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      echo_byte <= '0;
      echo_byte_valid <= 1'b0;
    end else begin
      echo_byte <= echo_cfg;
      echo_byte_valid <= echo_cfg_valid;
    end
  end

  // Echo compare. Byte i of a push is expected a fixed time after the start, so a byte that
  // is missing or late counts as a difference.
  assign echo_check = echo_active & (echo_wait == '0);
  assign echo_mismatch = !echo_byte_valid | (echo_byte != image_byte(image, echo_index));

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      echo_active <= 1'b0;
      echo_wait <= '0;
      echo_index <= '0;
      echo_failed <= 1'b0;
      echo_error <= 1'b0;
    end else if (push_start) begin
      echo_active <= 1'b1;
      echo_wait <= ECHO_WAIT[$bits(echo_wait)-1:0];
      echo_index <= '0;
      echo_failed <= 1'b0;
      echo_error <= 1'b0;
    end else if (!axi_reset_n) begin
      echo_active <= 1'b0;
      echo_error <= 1'b0;
    end else begin
      echo_error <= echo_check & echo_mismatch & !echo_failed;
      if (echo_check && echo_mismatch) begin
        echo_failed <= 1'b1;
      end
      if (echo_active && echo_wait != '0) begin
        echo_wait <= echo_wait - 1'b1;
      end
      if (echo_check) begin
        echo_index <= echo_index + 1'b1;
        echo_active <= echo_index != LAST_BYTE;
      end
    end
  end

endmodule

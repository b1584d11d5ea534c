// ============================================================================
// eth_mac_rx.sv : receive MAC, preamble strip and FCS check
// ============================================================================

module eth_mac_rx
  import eth_crc_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       rx_dv,
  input  logic       rx_er,
  input  logic [7:0] rx_data,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       frame_end,
  output logic       frame_good
);

  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1522;

  typedef enum logic [1:0] {WAIT_IDLE, PREAMBLE, FRAME} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [10:0] length;
  logic        error;
  logic        too_long;

  assign too_long = (length == 11'(MAX_FRAME));

  always_ff @(posedge clk) begin
    byte_valid <= 1'b0;
    frame_end  <= 1'b0;
    frame_good <= 1'b0;
    byte_data  <= rx_data;

    if (rst) begin
      state <= WAIT_IDLE;
    end else begin
      case (state)

        // A frame already in progress at reset release is skipped
        WAIT_IDLE:
          if (!rx_dv)
            state <= PREAMBLE;

        PREAMBLE:
          if (rx_dv) begin
            if (rx_data == 8'hd5 && !rx_er) begin
              state  <= FRAME;
              crc    <= CRC_PRESET;
              length <= '0;
              error  <= 1'b0;
            end else if (rx_data != 8'h55 || rx_er) begin
              state <= WAIT_IDLE;
            end
          end

        FRAME:
          if (rx_dv) begin
            if (!too_long) begin
              byte_valid <= 1'b1;
              length     <= length + 1'b1;
            end
            crc   <= crc32_byte(crc, rx_data);
            error <= error | rx_er | too_long;
          end else begin
            state      <= PREAMBLE;
            frame_end  <= 1'b1;
            frame_good <= !error && crc == CRC_RESIDUE && length >= 11'(MIN_FRAME);
          end

        default:
          state <= WAIT_IDLE;

      endcase
    end
  end

endmodule

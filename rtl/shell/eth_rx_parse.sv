// ============================================================================
// eth_rx_parse.sv : ARP and UDP receive filter into the command FIFO
// ============================================================================

// Only ARP requests for the station address and unfragmented IPv4 UDP
// datagrams without options to the host port are passed on. The payload is
// written as it arrives and the packet is committed at the end of the frame
// only if the FCS and every header check passed, otherwise it is aborted.
// The UDP checksum is not checked.

module eth_rx_parse (
  input  logic         clk,
  input  logic         rst,
  input  logic [47:0]  station_mac,
  input  logic [31:0]  station_ip,
  input  logic [15:0]  host_port,

  input  logic         byte_valid,
  input  logic [7:0]   byte_data,
  input  logic         frame_end,
  input  logic         frame_good,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [31:0]  wr_data,
  output logic         wr_commit,
  output logic         wr_abort,
  output logic [113:0] wr_info,
  input  logic         wr_info_ready,

  output logic [15:0]  status_rx_frames,
  output logic [15:0]  status_rx_errors
);

  localparam logic [1:0] KIND_ARP = 2'd1;
  localparam logic [1:0] KIND_UDP = 2'd2;

  logic [39:0] recent;
  logic [15:0] field16;
  logic [31:0] field32;
  logic [47:0] field48;

  logic        destination_ok, type_arp, type_ip, header_ok;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic [15:0] ip_length, udp_length, payload_remaining;
  logic        udp_length_match;
  logic        udp_length_ok;
  logic        checksum_ok;
  logic [16:0] checksum;
  logic        payload_done, overflow;
  logic [1:0]  byte_lane;
  logic [23:0] word;
  logic        in_payload;
  logic        past_header;
  logic        remaining_zero, remaining_one;

  assign field16 = {recent[7:0], byte_data};
  assign field32 = {recent[23:0], byte_data};
  assign field48 = {recent[39:0], byte_data};
  assign in_payload = type_ip && header_ok && past_header && !remaining_zero;

  // ==========================================================================
  // Header fields
  // ==========================================================================

  function automatic logic [16:0] ones_add(input logic [16:0] sum, input logic [15:0] value);
    logic [16:0] s;
    s = {1'b0, sum[15:0]} + {16'd0, sum[16]} + {1'b0, value};
    return s;
  endfunction

  // Byte position as a one-hot shift register, so every header check starts
  // from a register rather than from a compare of a byte count
  logic [41:0] at;
  logic        checksum_step;

  assign checksum_step = |{at[15], at[17], at[19], at[21], at[23], at[25], at[27], at[29], at[31], at[33]};

  // The fixed header bytes are checked one at a time against an expected
  // byte and mask set up while the byte before passes, so the check itself
  // is one 8-bit compare. Bytes without a check expect zero.
  logic       check_next, check_now;
  logic [7:0] mask_next, mask_now;
  logic [7:0] expect_next, expect_now;
  logic       arp_here, ip_here;
  logic       header_bad;

  assign arp_here = field16 == 16'h0806;
  assign ip_here  = field16 == 16'h0800;

  // The byte positions are one-hot, so the expected byte is a flat OR
  assign expect_next = ({8{at[13] && ip_here}} & 8'h45) |
                       ({8{type_arp && (at[14] || at[20])}} & 8'h01) |
                       ({8{type_arp && at[15]}} & 8'h08) |
                       ({8{type_arp && at[17]}} & 8'h06) |
                       ({8{type_arp && at[18]}} & 8'h04) |
                       ({8{type_ip && at[22]}} & 8'd17) |
                       ({8{(type_arp && at[37]) || (type_ip && at[29])}} & station_ip[31:24]) |
                       ({8{(type_arp && at[38]) || (type_ip && at[30])}} & station_ip[23:16]) |
                       ({8{(type_arp && at[39]) || (type_ip && at[31])}} & station_ip[15:8]) |
                       ({8{(type_arp && at[40]) || (type_ip && at[32])}} & station_ip[7:0]) |
                       ({8{type_ip && at[35]}} & host_port[15:8]) |
                       ({8{type_ip && at[36]}} & host_port[7:0]);
  assign mask_next   = (type_ip && at[19]) ? 8'h3f : 8'hff;
  assign check_next  = (at[13] && (arp_here || ip_here)) ||
                       (type_arp && |{at[20:14], at[40:37]}) ||
                       (type_ip && |{at[20:19], at[22], at[32:29], at[36:35]});

  assign header_bad = (check_now && (byte_data & mask_now) != expect_now) ||
                      (type_ip && at[35] && !checksum_ok) ||
                      (type_ip && at[41] && !(udp_length_ok && udp_length_match));

  always_ff @(posedge clk) begin
    if (rst || frame_end) begin
      at             <= 42'd1;
      check_now      <= 1'b0;
      destination_ok <= 1'b0;
      type_arp       <= 1'b0;
      type_ip        <= 1'b0;
      header_ok      <= 1'b1;
      checksum       <= '0;
      past_header    <= 1'b0;
    end else if (byte_valid) begin
      recent     <= {recent[31:0], byte_data};
      at         <= {at[40:0], 1'b0};
      check_now  <= check_next;
      mask_now   <= mask_next;
      expect_now <= expect_next;
      if (at[41])
        past_header <= 1'b1;
      if (header_bad)
        header_ok <= 1'b0;

      if (at[5])
        destination_ok <= field48 == station_mac || field48 == 48'hffff_ffff_ffff;
      if (at[11])
        source_mac <= field48;
      if (at[13]) begin
        type_arp <= arp_here;
        type_ip  <= ip_here;
      end

      if (type_arp) begin
        if (at[27])
          source_mac <= field48;
        if (at[31])
          source_ip <= field32;
      end

      if (type_ip) begin
        if (checksum_step)
          checksum <= ones_add(checksum, field16);
        if (at[17])
          ip_length <= field16;
        if (at[29])
          source_ip <= field32;
        if (at[35])
          source_port <= field16;
        if (at[39])
          udp_length <= field16;
        if (at[40]) begin
          udp_length_ok    <= udp_length >= 16'd8 && udp_length <= 16'd1480;
          udp_length_match <= ip_length == udp_length + 16'd20;
        end
      end
    end
  end

  // The header checksum is correct when its end-around sum is 0xffff, which
  // needs no adder: 0xffff without a carry or 0xfffe with one. The flag is
  // checked at byte 35, a byte after the last addition.
  always_ff @(posedge clk)
    checksum_ok <= checksum[16] ? checksum[15:0] == 16'hfffe : checksum[15:0] == 16'hffff;

  // ==========================================================================
  // Payload words
  // ==========================================================================

  // The remaining count carries its own zero and one flags, so the byte path
  // never waits for a 16-bit comparison.
  always_ff @(posedge clk) begin
    wr_valid <= 1'b0;
    if (rst || frame_end) begin
      byte_lane         <= '0;
      payload_done      <= 1'b0;
      overflow          <= 1'b0;
      payload_remaining <= '0;
      remaining_zero    <= 1'b1;
      remaining_one     <= 1'b0;
    end else if (byte_valid) begin
      if (type_ip && at[39]) begin
        payload_remaining <= field16 - 16'd8;
        remaining_zero    <= field16 == 16'd8;
        remaining_one     <= field16 == 16'd9;
      end
      if (type_ip && at[41] && remaining_zero)
        payload_done <= 1'b1;

      if (in_payload) begin
        byte_lane         <= byte_lane + 1'b1;
        payload_remaining <= payload_remaining - 1'b1;
        remaining_zero    <= remaining_one;
        remaining_one     <= payload_remaining == 16'd2;
        if (byte_lane == 2'd3 || remaining_one)
          wr_valid <= 1'b1;
        if (remaining_one)
          payload_done <= 1'b1;
      end
    end
    if (wr_valid && !wr_ready)
      overflow <= 1'b1;
  end

  // Data registers without the reset or the frame end in their enable
  always_ff @(posedge clk)
    if (byte_valid && in_payload) begin
      word <= {word[15:0], byte_data};
      case (byte_lane)
        2'd0:    wr_data <= {byte_data, 24'd0};
        2'd1:    wr_data <= {word[7:0], byte_data, 16'd0};
        2'd2:    wr_data <= {word[15:0], byte_data, 8'd0};
        default: wr_data <= {word, byte_data};
      endcase
    end

  // ==========================================================================
  // End of frame
  // ==========================================================================

  // The checks are registered at frame_end and the packet is committed or
  // aborted in the next cycle, so the FIFO's commit starts from registers.
  // The frame's fields still hold then, because the next frame's first byte
  // comes two cycles after frame_end at the earliest. Only the kind is reset
  // at frame_end, so it is kept for the info entry.
  logic frame_closing;
  logic frame_pass, frame_failed, frame_arp;
  logic accept;

  always_ff @(posedge clk) begin
    frame_closing <= frame_end && !rst;
    frame_pass    <= frame_good && destination_ok && header_ok && !overflow &&
                     ((type_arp && past_header) || (type_ip && payload_done));
    frame_failed  <= !frame_good || (destination_ok && (type_arp || type_ip) && header_ok);
    frame_arp     <= type_arp;
  end

  always_comb begin
    accept    = frame_pass && wr_info_ready;
    wr_commit = frame_closing && accept;
    wr_abort  = frame_closing && !accept;
    wr_info   = {frame_arp ? KIND_ARP : KIND_UDP, source_mac, source_ip, source_port,
                 frame_arp ? 16'd0 : udp_length - 16'd8};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_rx_frames <= '0;
      status_rx_errors <= '0;
    end else if (frame_closing) begin
      if (accept)
        status_rx_frames <= status_rx_frames + 1'b1;
      else if (frame_failed)
        status_rx_errors <= status_rx_errors + 1'b1;
    end
  end

endmodule

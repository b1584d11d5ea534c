// ============================================================================
// ctrl_registers.sv : ctrl_clk register file, domains 0 and 3
// ============================================================================

module ctrl_registers (
  input  logic [7:0]   image_id,
  input  logic         clk,
  input  logic         rst,

  // access from the router
  input  logic         access_valid,
  input  logic         access_network,
  input  logic         access_write,
  input  logic [11:0]  access_address,
  input  logic [31:0]  access_write_data,
  output logic [31:0]  access_read_data,
  output logic         access_error,

  // sequencer
  output logic         restart,
  output logic         reset_sample,
  output logic         reset_backend,
  output logic         reset_eth,
  output logic         skip_pattern,
  output logic [31:0]  pattern_on_frame,
  output logic [31:0]  pattern_off_frame,
  input  logic [31:0]  sequence_status,

  // converter SPI
  output logic [5:0]   adc_spi_bits,
  output logic [7:0]   adc_spi_half_period,
  output logic [2:0]   adc_spi_select,
  output logic         adc_spi_start,
  output logic [31:0]  adc_spi_frame,
  input  logic         adc_spi_busy,
  input  logic         adc_spi_owned,
  input  logic [31:0]  adc_spi_read_data,

  // configuration flash
  output logic [5:0]   flash_spi_bits,
  output logic [7:0]   flash_spi_half_period,
  output logic         flash_keep_select,
  output logic         flash_spi_start,
  output logic [31:0]  flash_spi_frame,
  input  logic         flash_spi_busy,
  input  logic [31:0]  flash_spi_read_data,
  output logic         programn_request,

  // board
  output logic [3:0]   led_user,
  output logic         ssi_enable,
  output logic         ssi_gray,
  output logic [4:0]   ssi_bits,
  output logic [7:0]   ssi_half_period,
  output logic [15:0]  ssi_gap,
  input  logic [31:0]  ssi_angles,
  input  logic [31:0]  ssi_counts,

  // PHY management
  output logic         mdio_start,
  output logic         mdio_read,
  output logic [4:0]   mdio_phy,
  output logic [4:0]   mdio_register,
  output logic [15:0]  mdio_write_data,
  output logic [7:0]   mdio_half_period,
  output logic         phy_reset_n,
  input  logic         mdio_busy,
  input  logic [15:0]  mdio_read_data,

  // clocks and capture delays
  input  logic [2:0]   pll_locked,
  input  logic [6:0]   monitor_good,
  input  logic [6:0]   monitor_stalled,
  input  logic [7*26-1:0] monitor_counts,
  output logic [11:0]  monitor_tolerance,
  output logic [146:0] delay_target,
  input  logic [2:0]   delay_busy,

  // Ethernet settings
  output logic [47:0]  mac_address,
  output logic [31:0]  ip_address,
  output logic [15:0]  host_port,
  output logic [47:0]  product_mac,
  output logic [31:0]  product_ip,
  output logic [15:0]  product_port,
  output logic [47:0]  series_mac,
  output logic [31:0]  series_ip,
  output logic [15:0]  series_port,
  input  logic [31:0]  host_counts,
  input  logic [15:0]  host_malformed
);

  localparam logic [31:0] RECONFIGURE_KEY = 32'h5250_524f;

  logic [7:0]  delay_field [21];
  logic [31:0] monitor_word [8];
  logic [2:0]  monitor_index;

  always_comb begin
    for (int i = 0; i < 7; i++)
      monitor_word[i] = {monitor_counts[26*i + 18 +: 8], 6'd0, monitor_counts[26*i +: 18]};
    monitor_word[7] = '0;
  end

  // 0x070 is word 28, so the low three bits of the word less 28
  assign monitor_index = access_address[4:2] - 3'd4;

  always_comb begin
    for (int i = 0; i < 21; i++) delay_target[7*i +: 7] = delay_field[i][6:0];
  end

  function automatic logic [31:0] delay_word(input int first, input int count,
                                             input logic [7:0] fields [21]);
    logic [31:0] word;
    word = '0;
    for (int i = 0; i < 4; i++) if (i < count) word[8*i +: 8] = {1'b0, fields[first + i][6:0]};
    return word;
  endfunction

  // ==========================================================================
  // Read and decode
  // ==========================================================================

  logic        hit;
  logic        writable;
  logic        refused;
  logic [31:0] read_value;

  always_comb begin
    hit        = 1'b1;
    writable   = 1'b1;
    refused    = 1'b0;
    read_value = '0;
    if (!access_network) begin
      case (access_address)
        12'h000: begin read_value = {24'h525350, image_id};                          writable = 1'b0; end
        12'h004: begin read_value = sequence_status;                              writable = 1'b0; end
        12'h008:       read_value = {23'd0, skip_pattern, 8'd0};
        12'h00c:       read_value = pattern_on_frame;
        12'h010:       read_value = pattern_off_frame;
        12'h014:       read_value = {13'd0, adc_spi_select, adc_spi_half_period, 2'd0, adc_spi_bits};
        12'h018: begin read_value = adc_spi_frame;        refused = access_write && (adc_spi_busy || adc_spi_owned); end
        12'h01c: begin read_value = {30'd0, adc_spi_owned, adc_spi_busy};         writable = 1'b0; end
        12'h020: begin read_value = adc_spi_read_data;                            writable = 1'b0; end
        12'h024:       read_value = {15'd0, flash_keep_select, flash_spi_half_period, 2'd0, flash_spi_bits};
        12'h028: begin read_value = flash_spi_frame;      refused = access_write && flash_spi_busy; end
        12'h02c: begin read_value = {31'd0, flash_spi_busy};                      writable = 1'b0; end
        12'h030: begin read_value = flash_spi_read_data;                          writable = 1'b0; end
        12'h034: begin read_value = {31'd0, programn_request};
                       refused = access_write && access_write_data != RECONFIGURE_KEY; end
        12'h038:       read_value = {28'd0, led_user};
        12'h040:       read_value = {8'd0, ssi_half_period, 3'd0, ssi_bits, 6'd0, ssi_gray, ssi_enable};
        12'h044:       read_value = {16'd0, ssi_gap};
        12'h048: begin read_value = ssi_angles;                                   writable = 1'b0; end
        12'h04c: begin read_value = ssi_counts;                                   writable = 1'b0; end
        12'h050: begin read_value = {3'd0, mdio_read, 2'd0, mdio_phy, mdio_register, mdio_write_data};
                       refused = access_write && mdio_busy; end
        12'h054: begin read_value = {15'd0, mdio_busy, mdio_read_data};           writable = 1'b0; end
        12'h058:       read_value = {16'd0, mdio_half_period, 7'd0, phy_reset_n};
        12'h060: begin read_value = {29'd0, pll_locked};                          writable = 1'b0; end
        12'h064: begin read_value = {17'd0, monitor_stalled, 1'b0, monitor_good}; writable = 1'b0; end
        12'h068:       read_value = {20'd0, monitor_tolerance};
        12'h070, 12'h074, 12'h078, 12'h07c, 12'h080, 12'h084, 12'h088: begin
          read_value = monitor_word[monitor_index];
          writable   = 1'b0;
        end
        12'h090: begin read_value = {29'd0, delay_busy};                          writable = 1'b0; end
        12'h0a0:       read_value = delay_word(0, 4, delay_field);
        12'h0a4:       read_value = delay_word(4, 3, delay_field);
        12'h0a8:       read_value = delay_word(7, 4, delay_field);
        12'h0ac:       read_value = delay_word(11, 3, delay_field);
        12'h0b0:       read_value = delay_word(14, 4, delay_field);
        12'h0b4:       read_value = delay_word(18, 3, delay_field);
        default: begin hit = 1'b0; writable = 1'b0; end
      endcase
    end else begin
      case (access_address)
        12'h000:       read_value = mac_address[31:0];
        12'h004:       read_value = {16'd0, mac_address[47:32]};
        12'h008:       read_value = ip_address;
        12'h00c:       read_value = {16'd0, host_port};
        12'h010:       read_value = product_mac[31:0];
        12'h014:       read_value = {16'd0, product_mac[47:32]};
        12'h018:       read_value = product_ip;
        12'h01c:       read_value = {16'd0, product_port};
        12'h020:       read_value = series_mac[31:0];
        12'h024:       read_value = {16'd0, series_mac[47:32]};
        12'h028:       read_value = series_ip;
        12'h02c:       read_value = {16'd0, series_port};
        12'h040: begin read_value = host_counts;              writable = 1'b0; end
        12'h044: begin read_value = {16'd0, host_malformed};  writable = 1'b0; end
        default: begin hit = 1'b0; writable = 1'b0; end
      endcase
    end
  end

  assign access_read_data = read_value;
  assign access_error     = !hit || refused || (access_write && !writable);

  // ==========================================================================
  // Writes
  // ==========================================================================

  logic do_write;

  assign do_write = access_valid && access_write && hit && writable && !refused;

  always_ff @(posedge clk) begin
    restart       <= 1'b0;
    reset_sample  <= 1'b0;
    reset_backend <= 1'b0;
    reset_eth     <= 1'b0;
    adc_spi_start <= 1'b0;
    flash_spi_start <= 1'b0;
    mdio_start    <= 1'b0;
    if (rst) begin
      skip_pattern          <= 1'b0;
      pattern_on_frame      <= '0;
      pattern_off_frame     <= '0;
      adc_spi_bits          <= 6'd24;
      adc_spi_half_period   <= 8'd10;
      adc_spi_select        <= 3'b111;
      adc_spi_frame         <= '0;
      flash_spi_bits        <= 6'd32;
      flash_spi_half_period <= 8'd4;
      flash_keep_select     <= 1'b0;
      flash_spi_frame       <= '0;
      programn_request      <= 1'b0;
      led_user              <= '0;
      ssi_enable            <= 1'b1;
      ssi_gray              <= 1'b1;
      ssi_bits              <= 5'd16;
      ssi_half_period       <= 8'd25;
      ssi_gap               <= 16'd1500;
      mdio_read             <= 1'b0;
      mdio_phy              <= '0;
      mdio_register         <= '0;
      mdio_write_data       <= '0;
      mdio_half_period      <= 8'd10;
      phy_reset_n           <= 1'b1;
      monitor_tolerance     <= 12'd33;
      for (int i = 0; i < 21; i++) delay_field[i] <= '0;
      mac_address           <= 48'h0200_0052_5350;
      ip_address            <= 32'hc0a8_0164;
      host_port             <= 16'd21075;
      product_mac           <= 48'hffff_ffff_ffff;
      product_ip            <= 32'hc0a8_0101;
      product_port          <= 16'd21076;
      series_mac            <= 48'hffff_ffff_ffff;
      series_ip             <= 32'hc0a8_0101;
      series_port           <= 16'd21077;
    end else if (do_write && !access_network) begin
      case (access_address)
        12'h008: begin
          restart       <= access_write_data[0];
          reset_sample  <= access_write_data[1];
          reset_backend <= access_write_data[2];
          reset_eth     <= access_write_data[3];
          skip_pattern  <= access_write_data[8];
        end
        12'h00c: pattern_on_frame  <= access_write_data;
        12'h010: pattern_off_frame <= access_write_data;
        12'h014: begin
          adc_spi_bits        <= access_write_data[5:0];
          adc_spi_half_period <= access_write_data[15:8];
          adc_spi_select      <= access_write_data[18:16];
        end
        12'h018: begin
          adc_spi_frame <= access_write_data;
          adc_spi_start <= 1'b1;
        end
        12'h024: begin
          flash_spi_bits        <= access_write_data[5:0];
          flash_spi_half_period <= access_write_data[15:8];
          flash_keep_select     <= access_write_data[16];
        end
        12'h028: begin
          flash_spi_frame <= access_write_data;
          flash_spi_start <= 1'b1;
        end
        12'h034: programn_request <= 1'b1;
        12'h038: led_user <= access_write_data[3:0];
        12'h040: begin
          ssi_enable      <= access_write_data[0];
          ssi_gray        <= access_write_data[1];
          ssi_bits        <= access_write_data[12:8];
          ssi_half_period <= access_write_data[23:16];
        end
        12'h044: ssi_gap <= access_write_data[15:0];
        12'h050: begin
          mdio_read       <= access_write_data[28];
          mdio_phy        <= access_write_data[25:21];
          mdio_register   <= access_write_data[20:16];
          mdio_write_data <= access_write_data[15:0];
          mdio_start      <= 1'b1;
        end
        12'h058: begin
          phy_reset_n      <= access_write_data[0];
          mdio_half_period <= access_write_data[15:8];
        end
        12'h068: monitor_tolerance <= access_write_data[11:0];
        12'h0a0: for (int i = 0; i < 4; i++) delay_field[i]      <= access_write_data[8*i +: 8];
        12'h0a4: for (int i = 0; i < 3; i++) delay_field[4 + i]  <= access_write_data[8*i +: 8];
        12'h0a8: for (int i = 0; i < 4; i++) delay_field[7 + i]  <= access_write_data[8*i +: 8];
        12'h0ac: for (int i = 0; i < 3; i++) delay_field[11 + i] <= access_write_data[8*i +: 8];
        12'h0b0: for (int i = 0; i < 4; i++) delay_field[14 + i] <= access_write_data[8*i +: 8];
        12'h0b4: for (int i = 0; i < 3; i++) delay_field[18 + i] <= access_write_data[8*i +: 8];
        default: ;
      endcase
    end else if (do_write) begin
      case (access_address)
        12'h000: mac_address[31:0]  <= access_write_data;
        12'h004: mac_address[47:32] <= access_write_data[15:0];
        12'h008: ip_address         <= access_write_data;
        12'h00c: host_port          <= access_write_data[15:0];
        12'h010: product_mac[31:0]  <= access_write_data;
        12'h014: product_mac[47:32] <= access_write_data[15:0];
        12'h018: product_ip         <= access_write_data;
        12'h01c: product_port       <= access_write_data[15:0];
        12'h020: series_mac[31:0]   <= access_write_data;
        12'h024: series_mac[47:32]  <= access_write_data[15:0];
        12'h028: series_ip          <= access_write_data;
        12'h02c: series_port        <= access_write_data[15:0];
        default: ;
      endcase
    end
  end

endmodule

// ============================================================================
// eth_crc_pkg.sv : Ethernet frame check sequence, one byte per step
// ============================================================================

package eth_crc_pkg;

  // Reflected CRC-32 (polynomial 0xEDB88320), register preset to all ones
  localparam logic [31:0] CRC_PRESET  = 32'hffff_ffff;
  localparam logic [31:0] CRC_RESIDUE = 32'hdebb_20e3;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hedb8_8320) : (c >> 1);
    return c;
  endfunction

endpackage

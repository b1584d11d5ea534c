..
   ----------------------------------------------------------------------
   shell_mem_eth.rst : memory, corner turn and Ethernet of the shell
   ----------------------------------------------------------------------

Shell Memory and Ethernet
=========================

1. Design
---------

This part of the shell moves the recohered streams from the sample domain
into the external SRAM, turns them from pulse order into gate order, and
connects the board to the host over gigabit Ethernet. It is built as two
blocks that the shell instantiates.

* ``ct_memory`` contains the sample-to-back-end FIFO, the corner-turn writer
  and reader, the pulse-header EBR, the SRAM controller and the SRAM I/O
  registers.
* ``eth_port`` contains the RGMII I/O cells, the receive and transmit MACs,
  ARP, IPv4 and UDP, the host register protocol with its register bus
  master, the product and time-series formatters and the packet FIFOs.

Every crossing between clock domains in these blocks is a FIFO or a
handshake from the ``fifo_*`` modules, and each of them is reset from the
resets of both of its domains (section 8).

2. Block Ports
--------------

2.1 ct_memory
~~~~~~~~~~~~~

The ports of ``ct_memory`` are listed in the table below. The SRAM pins are
driven from registers with no logic between the register and the port, so
that nextpnr places them in the I/O logic. The shell connects each data bit
through a ``BB`` cell (``I`` from ``sram_dq_out``, ``T`` from ``sram_dq_t``,
``O`` to ``sram_dq_in``) and ties the SRAM's clock enable, ZZ and mode
pins.

=========================== ===== ======= ============= =================================================
Port                        Dir   Width   Clock         Meaning
=========================== ===== ======= ============= =================================================
sample_clk                  in    1                     100 MHz sample clock
rst_sample                  in    1       sample_clk    synchronous reset of the sample domain
backend_clk                 in    1                     90 MHz back-end clock
rst_backend                 in    1       backend_clk   synchronous reset of the back-end domain
sram_clk_shifted            in    1                     90 MHz copy of backend_clk, phase in the I/O budget
rc_valid                    in    1       sample_clk    recohered word valid, never stalled
rc_word                     in    38      sample_clk    recohered stream word (bit 37 first, bit 36 header)
ct_valid                    out   1       backend_clk   corner-turn stream
ct_ready                    in    1       backend_clk
ct_kind                     out   2       backend_clk   0 header, 1 sample, 2 dwell end
ct_gate                     out   11      backend_clk
ct_stream                   out   2       backend_clk   stream, or header word number
ct_pulse                    out   6       backend_clk
ct_data                     out   36      backend_clk
dwell_valid                 out   1       backend_clk   dwell descriptor, one cycle, section 5.5
dwell_number                out   16      backend_clk
dwell_gate_count_m1         out   11      backend_clk
dwell_length_m1             out   6       backend_clk
dwell_azimuth               out   16      backend_clk   azimuth of pulse 0
dwell_elevation             out   16      backend_clk   elevation of pulse 0
dwell_flags                 out   8       backend_clk   packet flag bits 7:0 of section 7.2
ts_valid                    out   1       backend_clk   time-series tap, one sample written to SRAM
ts_word                     out   36      backend_clk
ts_stream                   out   2       backend_clk
ts_gate                     out   11      backend_clk
ts_pulse                    out   6       backend_clk
ts_dwell                    out   16      backend_clk
ts_pulse_end                out   1       backend_clk   last tapped word of the pulse
status_overflow_pulses      out   16      sample_clk    pulses cut by FIFO overflow, wraps
status_partial_pulses       out   16      backend_clk   pulses dropped whole by the writer, wraps
status_overruns             out   16      backend_clk   dwells lost to reader overrun, wraps
status_dwells_written       out   16      backend_clk   dwells handed to the reader, wraps
sram_clk                    out   1       (forwarded)   ODDRX1F output, connect to the pin only
sram_address                out   20      backend_clk
sram_ce_n                   out   1       backend_clk   chip enable, low for a read or a write
sram_we_n                   out   1       backend_clk
sram_adv_ld_n               out   1       backend_clk   held low, every access loads an address
sram_bw_n                   out   4       backend_clk   byte writes, low on a write
sram_oe_n                   out   1       backend_clk   held low, the SRAM turns its own bus
sram_dq_out                 out   36      backend_clk
sram_dq_t                   out   36      backend_clk   per-bit tristate, high releases the bus
sram_dq_in                  in    36      (pin)         captured in backend_clk
=========================== ===== ======= ============= =================================================

2.2 eth_port
~~~~~~~~~~~~

The ports of ``eth_port`` are listed in the table below. The RGMII pins
connect to the ports directly, because the DDR cells inside the block
accept only top-level pins. Settings named ``cfg_`` are static registers of
the register file in the clock domain given. A setting used in another
domain crosses through ``fifo_snapshot`` inside the block.

=========================== ===== ======= ============= =================================================
Port                        Dir   Width   Clock         Meaning
=========================== ===== ======= ============= =================================================
eth_rx_clk                  in    1                     125 MHz receive clock from the PHY
rst_eth_rx                  in    1       eth_rx_clk
eth_tx_clk                  in    1                     125 MHz transmit clock
eth_tx_clk90                in    1                     90 degree copy, forwarded clock only
rst_eth_tx                  in    1       eth_tx_clk
ctrl_clk                    in    1                     50 MHz control clock
rst_ctrl                    in    1       ctrl_clk
backend_clk                 in    1                     90 MHz back-end clock
rst_backend                 in    1       backend_clk
rgmii_rxd                   in    4       eth_rx_clk
rgmii_rx_ctl                in    1       eth_rx_clk
rgmii_txd                   out   4       eth_tx_clk
rgmii_tx_ctl                out   1       eth_tx_clk
rgmii_tx_clk                out   1       (forwarded)   from eth_tx_clk90
bus_request                 out   1       ctrl_clk      register bus master, held until bus_done
bus_write                   out   1       ctrl_clk
bus_address                 out   16      ctrl_clk
bus_write_data              out   32      ctrl_clk
bus_done                    in    1       ctrl_clk
bus_read_data               in    32      ctrl_clk
bus_error                   in    1       ctrl_clk      target domain in reset or address unmapped
cfg_mac_address             in    48      ctrl_clk      station MAC address
cfg_ip_address              in    32      ctrl_clk      station IPv4 address
cfg_host_port               in    16      ctrl_clk      UDP port of the register protocol
cfg_product_mac             in    48      ctrl_clk      destination of product packets
cfg_product_ip              in    32      ctrl_clk
cfg_product_port            in    16      ctrl_clk
cfg_ts_mac                  in    48      ctrl_clk      destination of time-series packets
cfg_ts_ip                   in    32      ctrl_clk
cfg_ts_port                 in    16      ctrl_clk
cfg_product_enable          in    1       backend_clk
cfg_ts_enable               in    1       backend_clk
cfg_ts_stream_mask          in    4       backend_clk   bit n selects stream n
cfg_ts_gate_first           in    11      backend_clk
cfg_ts_gate_last            in    11      backend_clk
pr_valid                    in    1       backend_clk   product stream from the core
pr_ready                    out   1       backend_clk
pr_trip                     in    1       backend_clk
pr_gate                     in    11      backend_clk
pr_last                     in    1       backend_clk
pr_field                    in    128     backend_clk
dwell_*                     in            backend_clk   dwell descriptor from ct_memory
ts_*                        in            backend_clk   time-series tap from ct_memory
status_rx_frames            out   16      eth_rx_clk    frames accepted, wraps
status_rx_errors            out   16      eth_rx_clk    frames dropped for FCS, length or FIFO full
status_ts_dropped           out   16      backend_clk   time-series packets dropped, wraps
status_host_requests        out   16      ctrl_clk      requests executed, wraps
status_host_replays         out   16      ctrl_clk      duplicate requests answered from the cache
=========================== ===== ======= ============= =================================================

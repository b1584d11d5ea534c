..
   ----------------------------------------------------------------------
   ports.rst : top-level ports
   ----------------------------------------------------------------------

Ports
=====

1. Port Groups
--------------

Every image (``rsp_top_s``, ``rsp_top_g``) has the same ports on the same
pins. An LVDS pair is one port, named after its true pin with the suffix
``_p``, and its complement pin is implied. The port groups are listed in the
table below, with the pin count of each group.

=================== ================================================ ====== ==== ======== ==================
Group               Ports                                            Dir    Pins Standard Clock
=================== ================================================ ====== ==== ======== ==================
Converter H         ``adc_h_clk_p``, ``adc_h_data_p[6:0]``           in     16   LVDS     adc_h_clk, DDR
Converter V         ``adc_v_clk_p``, ``adc_v_data_p[6:0]``           in     16   LVDS     adc_v_clk, DDR
Converter B         ``adc_b_clk_p``, ``adc_b_data_p[6:0]``           in     16   LVDS     adc_b_clk, DDR
Sample reference    ``sample_ref_p``                                 in     2    LVDS     100 MHz
Converter SPI       ``adc_spi_sclk``, ``adc_spi_mosi``,              out    6    LVCMOS25 ctrl_clk
                    ``adc_spi_cs_n[2:0]``; ``adc_spi_miso``          in
Board oscillator    ``board_osc``                                    in     1    LVCMOS25 25 MHz
Status LEDs         ``led[7:0]``                                     out    8    LVCMOS25 ctrl_clk
RGMII transmit      ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``   out    6    LVCMOS25 eth_tx_clk, DDR
RGMII receive       ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``   in     6    LVCMOS25 eth_rx_clk, DDR
PHY management      ``mdc``, ``phy_reset_n``; ``mdio``               out,   3    LVCMOS25 ctrl_clk
                                                                     inout
SRAM data           ``sram_dq[35:0]``                                inout  36   LVCMOS33 backend_clk
SRAM control        ``sram_address[19:0]``, ``sram_bw_n[3:0]``,      out    32   LVCMOS33 backend_clk
                    ``sram_clk``, ``sram_ce_n``, ``sram_we_n``,
                    ``sram_oe_n``, ``sram_adv_ld_n``,
                    ``sram_cke_n``, ``sram_zz``, ``sram_mode``
Triggers            ``trigger[3:0]``                                 out    4    LVCMOS33 sample_clk
Pedestal SSI        ``ssi_clk``; ``ssi_azimuth``, ``ssi_elevation``  out,   3    LVCMOS33 ctrl_clk
                                                                     in
Reload request      ``programn_request``                             out    1    LVCMOS33 ctrl_clk
Configuration flash ``flash_cs_n``, ``flash_mosi``, ``flash_wp_n``,  out,   5    LVCMOS33 ctrl_clk
                    ``flash_hold_n``; ``flash_miso``                 in
=================== ================================================ ====== ==== ======== ==================

The pins and I/O standards are given in *Pins and Banks*, and the state of
every output while the logic behind it is in reset in *Clocks, Crossings
and Resets*, section 3.3.

2. Port Behaviour
-----------------

2.1 Converters
~~~~~~~~~~~~~~

A converter delivers one 14-bit offset-binary code per cycle of its data
clock. Pair ``k`` carries bit ``2k`` on the rising edge and bit ``2k+1`` on
the falling edge that follows it, and each pair passes a DELAYF whose tap is
set by the register ``DELAY_TAPS``. The converter SPI is mode 0 (data
changes on the falling edge of ``adc_spi_sclk`` and is sampled on the rising
edge), and the master takes ``adc_spi_miso`` through a two-register
synchronizer at the end of the high half. Bits go most significant first,
in a frame of 1 to 32 bits, with a clock of 50 MHz / (2 x
``half_period``), 2.5 MHz after reset. A half period below
3 runs as 3. The three chip selects are asserted together for the
test-pattern frames of the reset sequence, and they are high from
configuration on, before ctrl_clk runs.

A converter register write is one 24-bit frame: a write bit (0), two
length bits (00 for one byte), the 13-bit register address and the data
byte. The reset values of the sequencer's frames write the converter's
test-mode register at address 0x00D, listed in the table below, and the
board's converter must answer them as the table states so that it is set
up without the host. A board whose converter uses another register or
code writes its own frames into ``PATTERN_ON_FRAME`` and
``PATTERN_OFF_FRAME`` and restarts the sequence.

=================== ============ ============ =====================================================
Frame               Register     Data         Converter output
=================== ============ ============ =====================================================
PATTERN_ON_FRAME    0x00D        0x04         the constant code ``TEST_PATTERN`` (0x2AAA)
PATTERN_OFF_FRAME   0x00D        0x00         normal conversion
=================== ============ ============ =====================================================

2.2 Triggers
~~~~~~~~~~~~

Trigger output ``i`` rises ``TRIGGER_DELAY_i + 1`` sample clocks after the
cycle in which ``pulse_trigger`` is high and stays high for
``TRIGGER_WIDTH_i`` sample clocks. ``TRIGGER_DELAY_i + TRIGGER_WIDTH_i``
must not exceed the PRT, because the next pulse trigger ends a pulse that is
still high, and a delay of a PRT or more gives no pulse at all. Enable,
delay and width take effect at the next dwell start, with the other pulse
settings. The polarity bit of
``TRIGGER_CONTROL`` takes effect at once, so an inverted output is high
from the end of reset.

2.3 Pedestal
~~~~~~~~~~~~

``ssi_clk`` idles high. A frame is ``SSI_CONFIG.bits`` clock cycles, each a
low and a high half period of ``SSI_CONFIG.half_period`` ctrl_clk cycles
(25, so 1 MHz, after reset). A half period below 4 runs as 4. A half
period written during a frame ends the running half once its count reaches
the new value, so the next edge comes at most one old half period later.
Both data inputs are sampled at the end of every high half, most
significant bit first, and frames are separated by ``SSI_GAP`` + 1
ctrl_clk cycles of idle clock (30 us after reset). The angle is taken as gray code unless
``SSI_CONFIG.gray`` is 0 and is scaled to a 16-bit fraction of a turn. An
angle of more than 16 bits keeps its top 16 bits, and the lower bits are
dropped. Each new pair of angles is carried to the sample domain and latched
into the header of the next pulse. A data line found low at the start of a
frame is counted as an idle error.

2.4 Reload and flash
~~~~~~~~~~~~~~~~~~~~

``programn_request`` rises when the key is written to ``RECONFIGURE`` and
stays high. The board turns it into a low pulse on PROGRAMN, and the device
reloads from the flash. The flash is driven by frames of 1 to 32 bits from
``FLASH_SPI_FRAME`` in SPI mode 0, and a half period below 3 runs as 3. Its
clock goes through ``USRMCLK``. With ``FLASH_SPI_CONFIG.keep`` set, the chip
select stays low after a frame, so a longer flash command can be sent as
several frames. Clearing ``keep`` raises the chip select at once, so the
last frame of a command is also sent with ``keep`` set, and ``keep`` is
cleared after it.

The pin plan names no flash part, so a 128 Mbit (16 MiB) flash is taken,
the most that an 8-bit boot address in 64 KiB steps reaches. Its map is
listed in the table below. Each image starts after 256 bytes of 0xFF and
is packed with boot address 0, so power-up and every PROGRAMN pulse,
including the one after ``RECONFIGURE``, load the primary slot. A primary
load that fails is followed by the jump record in the last sector, which
loads the golden image. A host changes variants by writing the other
variant's image into the primary slot over ``FLASH_SPI_FRAME`` and then
writing ``RECONFIGURE``. ``make boot-image`` writes and checks this map
(*Release Checks*, section 6). No load has been tried on a device.

============ ============ ==============================================
Address      Size         Content
============ ============ ==============================================
0x000000     4 MiB        primary slot, variant S image
0x400000     4 MiB        variant M image, erased until that image exists
0x800000     4 MiB        unused, erased
0xC00000     4,032 KiB    golden image
0xFF0000     65,280 bytes unused, erased
0xFFFF00     256 bytes    jump record to 0xC00000
============ ============ ==============================================

2.5 PHY management
~~~~~~~~~~~~~~~~~~

``mdc`` runs at 50 MHz / (2 x (``half_period`` + 1)), 2.27 MHz after reset,
only during a frame. A frame is one ``mdc`` cycle with ``mdio`` released
(clause 22 idle), the 32-bit preamble and the clause 22 read or write, 65
``mdc`` cycles in all. ``mdio`` is driven from the preamble on, except
during the turnaround and data of a read. A half period written during a
frame takes effect as on ``ssi_clk``.
``phy_reset_n`` follows ``PHY_CONTROL`` bit 0 and is low while ctrl_clk is
in reset.

2.6 Status LEDs
~~~~~~~~~~~~~~~

An output at 1 lights its LED, and every LED is off while ctrl_clk is in
reset. What each output shows is listed in the table below.

========= ==============================================================
Output    Shows
========= ==============================================================
led[0]    heartbeat, toggles every 2**24 ctrl_clk cycles (0.34 s)
led[1]    the reset sequence has ended and the processor runs (state 7)
led[2]    clock fault (``SEQUENCE_STATUS`` bit 7)
led[3]    the timing generator is running
led[7:4]  ``LED`` bits 3:0
========= ==============================================================

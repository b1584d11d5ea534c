..
   ----------------------------------------------------------------------
   pins.rst : pin and bank plan
   ----------------------------------------------------------------------

Pins and Banks
==============

1. Design
---------

The converters sit at 2.5 V on the upper left and right banks, Ethernet and
the board controls at 2.5 V on the top, and the SRAM, triggers and pedestal
at 3.3 V on the lower banks, as the board fixes. The plan is kept in
``scripts/gen_lpf.py``, which reads every site from the ECP5 device
database, checks the plan and writes ``constraints/rsp.lpf``. The design
uses 161 of the 259 user pins of the CABGA554 package.

2. Bank Plan
------------

The bottom edge of CABGA554 has only bank 4 (14 pins) and bank 8 (13
configuration pins), 27 pins together. The SRAM needs 68 pins: 36 data,
20 address, 4 byte writes and 8 control (chip enable, write enable, output
enable, advance and load, clock enable, clock, sleep and mode). The SRAM is
therefore split over the lower left and right banks, which hold 48 pins
each. Bank 6 takes the data and byte writes (40 pins), bank 3 the address,
control and the forwarded clock (28 pins), and bank 4 keeps the triggers,
the pedestal interface and the reload request (8 pins). The clock enable,
sleep and mode pins are driven as constants by the shell rather than
strapped on the board, so the SRAM takes 68 pins rather than 66.

The banks are listed in the table below. Both pins of an LVDS pair are
counted.

==== ============ ===== ========= ==== =========================================================
Bank Side         VCCIO Available Used Contents
==== ============ ===== ========= ==== =========================================================
7    left, upper  2.5 V 32        32   converter H and converter B, 16 LVDS pairs
2    right, upper 2.5 V 32        24   converter V (8 pairs), sample reference, converter SPI
0    top          2.5 V 32        9    board oscillator, status LEDs
1    top          2.5 V 40        15   RGMII, MDC, MDIO, PHY reset
6    left, lower  3.3 V 48        40   SRAM data and byte writes
3    right, lower 3.3 V 48        28   SRAM address, control and clock
4    bottom       3.3 V 14        8    triggers, pedestal SSI, reload request
8    bottom       3.3 V 13        5    configuration flash
==== ============ ===== ========= ==== =========================================================

The total is 161 pins, close to the 160 to 165 of the plan.

3. Rules
--------

3.1 Differential inputs
~~~~~~~~~~~~~~~~~~~~~~~

An LVDS input is placed on the true pin of a pair, which is PIO A of an A/B
pair or PIO C of a C/D pair, in banks 2, 3, 6 or 7. The complement pin is
implied and is counted as used. nextpnr rejects an LVDS input on a D pin
and treats one in a top bank as pseudo-differential, which it accepts only
as an output. Bank 7 must carry 16 pairs and has 8 A/B and 8 C/D pairs, so
both kinds are used. Only the A/B pairs have a true LVDS output driver,
which the design does not need. Every LVDS input has the on-chip 100 ohm
termination (``DIFFRESISTOR=100``).

3.2 Clocks
~~~~~~~~~~

Every clock input is on a PCLK true pin, and the sample reference is on
the true pin of a PLL input pair. The clock pins are listed in the table
below.

=============== ==== ==== ================ ============================================
Port            Site Bank Function         Use
=============== ==== ==== ================ ============================================
adc_h_clk_p     K4   7    PCLKT7_1         converter H data clock, A/B pair
adc_b_clk_p     N6   7    PCLKT7_0         converter B data clock, C/D pair
adc_v_clk_p     K23  2    PCLKT2_1         converter V data clock, A/B pair
sample_ref_p    C25  2    URC_GPLL0T_IN    sample PLL reference, upper right PLL
board_osc       A12  0    PCLKT0_0         25 MHz board oscillator
rgmii_rxc       D13  1    PCLKT1_0         PHY receive clock
=============== ==== ==== ================ ============================================

3.3 Configuration flash
~~~~~~~~~~~~~~~~~~~~~~~

The flash sits on the dual-purpose pins of bank 8, which become general
I/O once configuration is done because the SPI port is not made
persistent. The flash clock pin is the dedicated configuration clock and
is reached in user mode only through ``USRMCLK``. The flash pins are listed
in the table below. The other bank 8 pins are left unused.

============= ==== ============ =====================================
Port          Site Function     Use
============= ==== ============ =====================================
flash_cs_n    AB2  SN/CSN       chip select
flash_mosi    AE2  D0/MOSI/IO0  data to the flash
flash_miso    AD2  D1/MISO/IO1  data from the flash
flash_wp_n    AF2  D2/IO2       write protect, held high
flash_hold_n  AE1  D3/IO3       hold, held high
============= ==== ============ =====================================

3.4 Converter data
~~~~~~~~~~~~~~~~~~

Pair ``k`` of a converter carries code bit ``2k`` on the rising edge of its
data clock and bit ``2k+1`` on the falling edge. The sites of the data pairs
are listed in the table below, pair 0 first.

========= ===================================== ================================
Converter Sites of pairs 0 to 6                 Rows
========= ===================================== ================================
H         K5 M6 J6 H4 F5 H5 F2                  41, 38, 35, 20 of bank 7
B         E4 D2 E3 D4 B1 C2 C4                  20, 17, 14, 11 of bank 7
V         K22 M21 J21 H23 F22 H22 F25           41, 38, 35, 20 of bank 2
========= ===================================== ================================

4. I/O Standards
----------------

The I/O standards are listed in the table below. Trellis sets the drive
strength of 3.3 V pins only, so 2.5 V outputs keep the default drive.

======================== ========= =============================================
Group                    IO_TYPE   Attributes
======================== ========= =============================================
converter data, clocks   LVDS      DIFFRESISTOR=100
sample reference         LVDS      DIFFRESISTOR=100
converter SPI            LVCMOS25
RGMII transmit           LVCMOS25  SLEWRATE=FAST
RGMII receive, MDC, LEDs LVCMOS25
MDIO                     LVCMOS25  PULLMODE=UP
SRAM                     LVCMOS33  DRIVE=8 (clock 12), SLEWRATE=FAST
triggers                 LVCMOS33  DRIVE=12
pedestal, reload, flash  LVCMOS33  DRIVE=8 on outputs
======================== ========= =============================================

5. Checks
---------

``make pins-check`` regenerates the LPF in memory, compares it with the
committed file and runs the tests in ``tests/unit/pins``. The script fails
on any of the faults listed below, and each test feeds it a plan with one
of them.

* a pin used twice, including the complement pin of an LVDS pair
* an I/O standard whose voltage differs from the bank's planned VCCIO, or
  two voltages in one bank
* an LVDS input on a complement pin or outside banks 2, 3, 6 and 7
* a clock off a PCLK true pin, or the reference off a PLL input true pin
* a flash signal off its dual-purpose pin, or another signal in bank 8
* a port of ``rsp_top_s`` without a pin, or a pin without a port
* a site that is not a user pin of the package, a missing device database
  or a port line of ``rsp_top_s`` that the script cannot parse

..
   ----------------------------------------------------------------------
   registers.rst : register map
   ----------------------------------------------------------------------

Registers
=========

1. Register Bus
---------------

Registers are 32 bits wide and are addressed by byte, so every address is a
multiple of 4. Bits 15:12 of the address select the clock domain that holds
the register, listed in the table below. The host reaches them through the
host protocol of *Host Interface*.

====== ========== ============ ======================================================
Domain Addresses  Clock        Contents
====== ========== ============ ======================================================
0      0x0000     ctrl_clk     identity, reset sequencer, SPI, flash, SSI, MDIO,
                               clock monitors, capture delays
1      0x1000     sample_clk   timing generator, pulse settings, triggers, capture,
                               front-end coefficients and status
2      0x2000     backend_clk  core register file and status, output selection,
                               corner-turn counters
3      0x3000     ctrl_clk     Ethernet addresses and host counters (0x3000-0x30FF),
                  eth_rx_clk   receive counters (0x3100)
====== ========== ============ ======================================================

An access to domain 1, 2 or to 0x3100 crosses into that domain by a
four-phase handshake. It takes about 15 ctrl_clk cycles, because it
completes only after the acknowledge has fallen again, and the read data is
a snapshot taken in the destination clock in one cycle. Accesses are
executed one at a time in the order the host sends them.

Bits outside a register's fields are ignored on a write and read as 0 in
domains 0, 1 and 3 and in the shell registers of domain 2. The CORE_REG
words read back whole, as written.

The golden image (``rsp_top_g``) has the same register map. Its CORE_REG
words read back as written, its front-end status registers (``FE_INCREMENT``,
``FE_BURST``, ``FE_EVENTS``) and core status registers read 0, and its
coefficient writes complete without effect.

1.1 Completion and errors
~~~~~~~~~~~~~~~~~~~~~~~~~

Every access completes exactly once, with ``bus_error`` either low or high.
An access that completes with an error has no effect and reads 0. The
error cases are listed below.

* The address is not a multiple of 4, bits 15:12 are above 3, or no
  register is at the address.
* A write goes to a read-only register, or to a register that is busy as
  its entry below states.
* The domain is held in reset, or its reset has ended but its reset-done
  flag has not yet reached ctrl_clk, which takes at most 5 ctrl_clk cycles
  after the release. Registers 0x3000 to 0x30FF follow the Ethernet
  transmit reset.
* The destination reset arrives while the access is in flight. A write cut
  this way may have been executed before the reset, which then clears it.
* The destination does not answer within 4,096 ctrl_clk cycles.

A host reset of a domain (``SEQUENCE_CONTROL``) clears that domain's
registers to their reset values. A clock fault holds the domain but keeps
its registers, so the processor resumes with the same settings.

1.2 Bus master port
~~~~~~~~~~~~~~~~~~~

The host protocol drives the register bus in ctrl_clk with the signals
listed in the table below.

=================== ===== ===== ========================================================
Signal              Dir   Width Meaning
=================== ===== ===== ========================================================
bus_request         in    1     held high from the start of an access until bus_done
bus_write           in    1     1 for a write, held with bus_request
bus_address         in    16    byte address, held with bus_request
bus_write_data      in    32    held with bus_request
bus_done            out   1     one cycle, ends the access
bus_read_data       out   32    valid with bus_done, 0 on an error
bus_error           out   1     valid with bus_done
=================== ===== ===== ========================================================

A new access starts only after bus_request has been seen low, so a master
that releases bus_request late never repeats an access.

2. Domain 0, ctrl_clk
---------------------

The registers of domain 0 are listed in the table below. Access is R (read
only), RW (read and write) or W (write, which starts an action and reads
back the last value written). Every write takes effect in the ctrl_clk cycle
that completes it.

====== ================== ====== ============ ===========================================================
Addr   Name               Access Reset        Contents
====== ================== ====== ============ ===========================================================
0x000  IDENTITY           R      0x52535053   "RSP" and the image letter: S, M or G (0x47)
0x004  SEQUENCE_STATUS    R      0x00007F80   3:0 state (7 running, 8 settling after the normal-mode
                                              frame), 6:4 pattern failed H V B, 7 clock fault, 10:8
                                              channel fault H V B, 11 sample held, 12 back end held,
                                              13 Ethernet held, 14 receive held, 23:16 recoveries
0x008  SEQUENCE_CONTROL   RW     0            bits 0 restart, 1 reset sample, 2 reset back end, 3 reset
                                              Ethernet (write 1, self-clearing), 8 skip pattern check
0x00C  PATTERN_ON_FRAME   RW     0x000D0400   SPI frame that selects the converter test pattern, sent
                                              from bit 31 down, so a 24-bit frame sits in bits 31:8
0x010  PATTERN_OFF_FRAME  RW     0x000D0000   SPI frame that restores normal converter output
0x014  ADC_SPI_CONFIG     RW     0x00070A18   5:0 frame bits, 15:8 half period, 18:16 chip selects
0x018  ADC_SPI_FRAME      W      0            starts a frame, sent from bit 31 down; error while busy or
                                              while the sequencer owns the SPI
0x01C  ADC_SPI_STATUS     R      0            0 busy, 1 owned by the sequencer
0x020  ADC_SPI_READ       R      0            bits shifted in by the last frame, last bit in bit 0.
                                              Bits above a frame shorter than 32 bits read 0
0x024  FLASH_SPI_CONFIG   RW     0x00000420   5:0 frame bits, 15:8 half period, 16 keep chip select
0x028  FLASH_SPI_FRAME    W      0            starts a frame; error while busy
0x02C  FLASH_SPI_STATUS   R      0            0 busy
0x030  FLASH_SPI_READ     R      0            bits shifted in by the last frame, as ADC_SPI_READ
0x034  RECONFIGURE        W      0            the key 0x5250524F raises programn_request; any other
                                              value is an error. Reads 1 once the key has been written
0x038  LED                RW     0            3:0 drive led[7:4]
0x040  SSI_CONFIG         RW     0x00191003   0 enable, 1 gray code, 12:8 frame bits, 23:16 half period
0x044  SSI_GAP            RW     1500         idle ctrl_clk cycles between frames
0x048  SSI_ANGLES         R      0            31:16 azimuth, 15:0 elevation of the last frame
0x04C  SSI_STATUS         R      0            15:0 frames, 31:16 idle errors, both wrap
0x050  MDIO_COMMAND       RW     0            starts a frame: 28 read, 25:21 PHY, 20:16 register,
                                              15:0 write data; error while busy
0x054  MDIO_STATUS        R      0            16 busy, 15:0 data of the last read
0x058  PHY_CONTROL        RW     0x00000A01   0 PHY reset released, 15:8 MDC half period
0x060  PLL_STATUS         R      --           0 sample, 1 back end, 2 Ethernet and control PLL locked
0x064  MONITOR_STATUS     R      0            6:0 good, 14:8 stalled; bit order H, V, B, sample, back
                                              end, Ethernet transmit, Ethernet receive
0x068  MONITOR_TOLERANCE  RW     33           allowed difference of a window count
0x070  MONITOR_COUNT_0..6 R      0            17:0 count of the last window, 31:24 losses; one register
 -088                                         per clock, same order as MONITOR_STATUS
0x090  DELAY_STATUS       R      0            2:0 a tap of converter H, V, B is moving or its last step
                                              is settling
0x0A0  DELAY_TAPS_H0      RW     0x1A1A1A1A   four 7-bit taps in bytes 0 to 3: H pairs 0 to 3
0x0A4  DELAY_TAPS_H1      RW     0x001A1A1A   H pairs 4 to 6
0x0A8  DELAY_TAPS_V0      RW     0x1A1A1A1A   V pairs 0 to 3
0x0AC  DELAY_TAPS_V1      RW     0x001A1A1A   V pairs 4 to 6
0x0B0  DELAY_TAPS_B0      RW     0x1A1A1A1A   B pairs 0 to 3
0x0B4  DELAY_TAPS_B1      RW     0x001A1A1A   B pairs 4 to 6
====== ================== ====== ============ ===========================================================

A channel fault bit of ``SEQUENCE_STATUS`` is set while that converter's
clock monitor is not good or its pattern check failed, and all three bits
are set in states other than 6 and 7. A converter clock fault while running
therefore sets only the faulty converter's bit, although all three channels
are marked invalid. ``CAPTURE_STATUS`` shows the realignment, which ends up
to 31 us after the bit clears. The recovery count (bits 23:16) counts the
losses of the sample reference seen while running, each of which repeats
the sequence, and wraps at 256.

The outcomes where requests meet in domain 0 are listed below.

* A host frame on the converter SPI while the sequencer owns it (states 2
  to 5 and 8, from the test-pattern frame to the release) completes with an
  error and is not sent.
* A host frame accepted before the sequencer takes the SPI is sent first.
  The sequencer starts each of its frames on an idle master at least three
  cycles after taking the SPI, so no frame is lost.
* The tap control visits the 21 pairs of the three converters in turn, 4
  ctrl_clk cycles each, and a pair away from its target moves one DELAYF
  step at its visit. A move of n steps therefore ends within (n + 1) x 84
  cycles, whichever converters move (about 35 us for one pair moved 20
  steps). The converter is marked invalid until every tap has reached its
  value and 32 ctrl_clk cycles have passed, and a new value written
  meanwhile becomes the new target. The direction of a step is taken one
  cycle before the step is decided, so a write that lands between the two
  can step that pair once the wrong way, which adds two visits to its move.
* ``SEQUENCE_CONTROL`` restart repeats the power-up sequence from step 2 of
  *Clocks, Crossings and Resets*, section 3.1. It holds the sample domain
  until the sequence runs again and realigns the captures, but it keeps
  every register file and leaves the back end running.
* A reset bit written while the same domain is already held restarts its
  64-cycle count.

3. Domain 1, sample_clk
-----------------------

The pulse settings (0x004 to 0x02C) and the trigger settings (0x040 to
0x060) are the next-dwell copy. The timing generator latches all of them
together at the next dwell start, so a write during a dwell takes effect
with the first pulse of the following dwell and never in the middle of a
dwell. The formats of the settings are those of
``rsp_pkg::sample_settings_t``, and the legal ranges are given in *Front
End RTL*, section 4. At the latch, a PRT below 16 is raised to 16, a dwell
length below 16 pulses to 16, and a decimation below 10 to 10. The
registers are listed in the table below.

====== ================== ====== ============ ===========================================================
Addr   Name               Access Reset        Contents
====== ================== ====== ============ ===========================================================
0x000  RUN                RW     0            0 run. Set while stopped: a dwell starts in the next
                                              sample clock. Cleared: triggers stop at the end of the
                                              current PRT. Set again before that PRT ends: the running
                                              dwell continues
0x004  PRT                RW     100000       19:0 sample clocks per pulse
0x008  GATE_COUNT_M1      RW     2047         10:0
0x00C  DECIMATION         RW     10           4:0, 10 to 31
0x010  DWELL_LENGTH_M1    RW     63           5:0, 15 to 63
0x014  RANGE_ZERO         RW     1024         15:0 sample clocks from the trigger
0x018  BURST_START        RW     0            11:0 signed, low-pass samples from range zero
0x01C  BURST_LENGTH       RW     32           7:0
0x020  BURST_THRESHOLD    RW     256          15:0
0x024  NCO_INCREMENT      RW     0            31:0
0x028  AFC                RW     0x40         0 enable, 7:4 shift
0x02C  MATCHED_FILTER     RW     0x2800       0 bank, 15:8 folded taps (NMF/2)
0x040  TRIGGER_DELAY_0    RW     0            19:0 sample clocks; outputs 1 to 3 at 0x048, 0x050, 0x058
0x044  TRIGGER_WIDTH_0    RW     100          15:0 sample clocks; outputs 1 to 3 at 0x04C, 0x054, 0x05C
0x060  TRIGGER_CONTROL    RW     0            3:0 enable, 7:4 invert (at once)
0x080  COEFFICIENT        W      0            writes one coefficient to the bank not in use: 17:0
                                              value, 27:20 index, 31 matched filter (0 low-pass). An
                                              index above 31 (low-pass) or 247 (matched filter) is
                                              forbidden. Reads 0
0x100  CAPTURE_CONTROL    RW     0x8          3:0 pointer distance T, 4 phase wrap, 10:8 realign H V B
                                              (self-clearing)
0x104  TEST_PATTERN       RW     0x2AAA       13:0 expected converter code during the pattern check
0x110  CAPTURE_STATUS_H   R      0            0 aligned, 1 good, 2 falling path, 3 marginal, 4 wrap
                                              crossed, 5 pattern error, 12:8 pointer difference
0x114  CAPTURE_PHASE_H    R      0            10:0 half-bit count, 26:16 quadrature count per 1,024
0x118  CAPTURE_EVENTS_H   R      0            7:0 slips, 15:8 jitter events, 23:16 path switches
0x120  CAPTURE_*_V        R      0            as H, at 0x120, 0x124, 0x128
0x130  CAPTURE_*_B        R      0            as H, at 0x130, 0x134, 0x138
0x140  TIMING_STATUS      R      0            15:0 dwell number, 21:16 pulse number, 31 running
0x144  FE_INCREMENT       R      0            oscillator increment in force
0x148  FE_BURST           R      0            31:16 burst phase, 15:0 burst frequency of the last pulse
0x14C  FE_EVENTS          R      0            15:0 pulses cut, 16 burst valid of the last pulse
0x150  CT_OVERFLOW        R      0            15:0 pulses cut by the sample-to-back-end FIFO
====== ================== ====== ============ ===========================================================

The reset value of ``MATCHED_FILTER`` gives NMF = 80, which is not the
designed length of *Front-End Arithmetic*, section 7.3. The host writes
NMF/2 into ``MATCHED_FILTER`` together with the coefficient set of its D.

The outcomes where requests meet in domain 1 are listed below.

* A pulse or trigger setting written in the same sample_clk cycle as a
  dwell start misses that dwell and takes effect at the following one.
* A coefficient write goes to the bank that is not in use, so it never
  disturbs a running filter. The new bank takes effect when a dwell starts
  with ``MATCHED_FILTER.bank`` pointing at it.
* Changing ``CAPTURE_CONTROL`` bits 3:0 or 4 takes effect at the next
  alignment of each channel, which a realign bit starts at once.

4. Domain 2, backend_clk
------------------------

The core register file is a raw set of 32 words handed to the core as
``backend_regs``, word ``n`` in bits ``32n+31:32n``. Its fields, and those of
the 16 status words ``backend_status``, are defined by the core's
specification. The registers are listed in the table below.

============== ================== ====== ======= ======================================================
Addr           Name               Access Reset   Contents
============== ================== ====== ======= ======================================================
0x000 to 0x07C CORE_REG_0..31     RW     0       backend_regs words 0 to 31
0x080 to 0x0BC CORE_STATUS_0..15  R      --      backend_status words 0 to 15
0x100          OUTPUT_CONTROL     RW     0xF1    0 product packets, 1 time-series packets, 7:4 streams
                                                 H1, V1, H2, V2 in the time series
0x104          SERIES_GATES       RW     below   10:0 first gate, 26:16 last gate of the time series
0x180          CT_COUNTS_0        R      0       15:0 partial pulses dropped, 31:16 dwells overrun
0x184          CT_COUNTS_1        R      0       15:0 dwells written, 31:16 time-series packets dropped
0x188          CT_COUNTS_2        R      0       15:0 dwells read, every dwell the reader takes,
                                                 one cut by an overrun while it is read included
============== ================== ====== ======= ======================================================

SERIES_GATES resets to 0x07FF0000, which selects gates 0 to 2,047. The
CORE_REG words reset to 0, which is not a working setting of the core. The
host writes every field before the first dwell, with the default of the
core's settings table where it has no other value.

A dwell overwritten before the reader takes it is counted as overrun and
not as read.

A core register word changes on the backend_clk edge that registers the
answer to its write. Whether the core applies a new value at once or at a
dwell boundary is stated by the core for each field.

5. Domain 3, Ethernet
---------------------

The Ethernet addresses are kept in ctrl_clk and are used by the host port
through its own snapshots. The registers are listed in the table below.

====== ================== ====== ============ ===========================================================
Addr   Name               Access Reset        Contents
====== ================== ====== ============ ===========================================================
0x000  MAC_LOW            RW     0x00525350   station MAC bits 31:0
0x004  MAC_HIGH           RW     0x0200       station MAC bits 47:32
0x008  IP_ADDRESS         RW     0xC0A80164   station IPv4 address, 192.168.1.100
0x00C  HOST_PORT          RW     21075        UDP port of register requests
0x010  PRODUCT_MAC_LOW    RW     0xFFFFFFFF   product destination MAC bits 31:0
0x014  PRODUCT_MAC_HIGH   RW     0xFFFF       bits 47:32
0x018  PRODUCT_IP         RW     0xC0A80101   product destination, 192.168.1.1
0x01C  PRODUCT_PORT       RW     21076
0x020  SERIES_MAC_LOW     RW     0xFFFFFFFF   time-series destination MAC bits 31:0
0x024  SERIES_MAC_HIGH    RW     0xFFFF       bits 47:32
0x028  SERIES_IP          RW     0xC0A80101   time-series destination, 192.168.1.1
0x02C  SERIES_PORT        RW     21077
0x040  HOST_COUNTS        R      0            15:0 requests executed, 31:16 replays answered
0x044  HOST_MALFORMED     R      0            15:0 requests dropped as malformed
0x100  RECEIVE_COUNTS     R      0            eth_rx_clk: 15:0 frames accepted, 31:16 receive errors
====== ================== ====== ============ ===========================================================

A request is counted in ``HOST_COUNTS`` after its last access, so a read of
``HOST_COUNTS`` does not count the request that reads it. The receive errors
of ``RECEIVE_COUNTS`` are the frames that *Shell Memory and Ethernet*,
section 6.2, counts in ``status_rx_errors``.

A change of the station address or host port takes effect for the next
frame received. The reply to the request that made the change is sent with
the address in force when the reply is formed, as *Host Interface* states.

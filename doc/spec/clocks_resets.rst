..
   ----------------------------------------------------------------------
   clocks_resets.rst : clocks, crossings, resets and clock loss
   ----------------------------------------------------------------------

Clocks, Crossings and Resets
============================

1. Clocks
---------

The 25 MHz board oscillator feeds two PLLs that make every clock except the
sample clock and the received clocks, so control, the host port and the
back end keep running when the sample reference or a converter clock is
lost. The sample clock comes from its own PLL on the reference pair. The
clocks are listed in the table below.

================= ========= ========================= ===================================================
Clock             Frequency Source                    Logic
================= ========= ========================= ===================================================
adc_h_clk         100 MHz   converter H, PCLK pair    IDDRX1F capture, capture FIFO write
adc_v_clk         100 MHz   converter V, PCLK pair    as adc_h_clk
adc_b_clk         100 MHz   converter B, PCLK pair    as adc_h_clk
sample_clk        100 MHz   sample PLL, CLKOP         capture read, timing generator, front end
sample_clk_90     100 MHz   sample PLL, CLKOS         capture phase measurement only
backend_clk       90 MHz    back-end PLL, CLKOP       SRAM controller, corner turn, core, formatter
sram_clk_shifted  90 MHz    back-end PLL, CLKOS       forwarded SRAM clock only
eth_tx_clk        125 MHz   Ethernet PLL, CLKOP       MAC transmit
eth_tx_clk90      125 MHz   Ethernet PLL, CLKOS       forwarded RGMII transmit clock only
eth_rx_clk        125 MHz   PHY, PCLK pin             RGMII receive
ctrl_clk          50 MHz    Ethernet PLL, CLKOS2      register bus, monitors, sequencer, SPI, SSI, MDIO
================= ========= ========================= ===================================================

The PLL settings are listed in the table below. Every VCO lies inside the
ECP5 range of 400 to 800 MHz. A phase is given relative to CLKOP in VCO
cycles, where CPHASE counts whole cycles and FPHASE eighths.

============= ========= ======== ========= ======= ====================== =====================================
PLL           Input     CLKI_DIV CLKFB_DIV VCO     Output, divider        Phase
============= ========= ======== ========= ======= ====================== =====================================
sample        100 MHz   1        1         600 MHz CLKOP 6, CLKOS 6       CLKOS +1.5 cycles, 90 degrees
back end      25 MHz    5        18        720 MHz CLKOP 8, CLKOS 8       CLKOS +6.5 cycles, 292.5 degrees
Ethernet      25 MHz    1        5         500 MHz CLKOP 4, CLKOS 4,      CLKOS +1 cycle, 90 degrees
                                                   CLKOS2 10
============= ========= ======== ========= ======= ====================== =====================================

Each PLL feeds back from its CLKOP. The back-end CLKOS phase is the one
derived in the SRAM budget of *External Interface Timing Budgets*,
section 2.4. The phase-shifted copies drive only an ODDRX1F with constant
data, so no data path starts or ends on them.

2. Crossings
------------

2.1 Methods
~~~~~~~~~~~

Every signal that changes domain uses one of the methods below.

* ``gray_fifo``: the capture FIFO. A 5-bit gray write pointer is sampled by
  two registers on each edge of sample_clk, and the data sits in a 16-entry
  LUT RAM that is read only where the pointer says it was written at least
  one cycle before.
* ``sync2``: a two-register level synchronizer (``shell_sync``) for a
  single bit, or for a gray count whose value changes by one bit at a time.
* ``reset_sync``: a three-register reset synchronizer (``shell_reset_sync``)
  that asserts at once and releases on the destination clock.
* ``handshake4``: the four-phase request and acknowledge of the register bus
  (``regbus_bridge``) or of a word mailbox (``shell_mailbox``). The command
  or word is held stable in the source for the whole handshake, so it is
  captured without its own synchronizer.
* ``measure``: registers that only sample a pointer to measure a phase. A
  wrong value there moves the phase count by one and never reaches data.
* ``async_control``: DELAYF tap control, which has no clock. The channel is
  marked invalid from the first MOVE pulse of a tap change until 32
  ctrl_clk cycles after the last, so a code captured through a moving tap
  never leaves as a valid sample. A code takes at most 28 sample_clk cycles
  (280 ns) from the pin to the capture output, and the marking, merged in
  one ctrl_clk register before its synchronizer, ends at least 660 ns after
  the last MOVE pulse.

2.2 List
~~~~~~~~

The crossings of the shell are listed in the table below, one per line. A
cell name is the register in rsp_top_s that first samples the other domain,
with ``*`` for a replicated index and ``SHELL`` for ``u_shell_io.u_shell``.
A script can read the table by splitting each row on two or more spaces and
compare it with the clock of every register in the routed design. The
crossings inside ``ct_memory`` and ``eth_port`` are listed in *Shell Memory
and Ethernet*, section 8.

.. _crossing-table:

============== ============== ============= ===================================================================
From           To             Method        Cells
============== ============== ============= ===================================================================
adc_x_clk      sample_clk     gray_fifo     SHELL.g_capture[*].u_channel.rise_meta
adc_x_clk      sample_clk     gray_fifo     SHELL.g_capture[*].u_channel.fall_meta
adc_x_clk      sample_clk     gray_fifo     SHELL.g_capture[*].u_channel.read_code
adc_x_clk      sample_clk_90  measure       SHELL.g_capture[*].u_channel.quad_rise_meta
adc_x_clk      sample_clk_90  measure       SHELL.g_capture[*].u_channel.quad_fall_meta
sample_clk_90  sample_clk     sync2         SHELL.g_capture[*].u_channel.u_quad_sync.meta
sample_clk     adc_x_clk      reset_sync    SHELL.g_capture[*].u_channel.u_capture_reset_sync.chain
adc_x_clk      sample_clk     reset_sync    SHELL.g_capture[*].u_channel.u_adc_reset_sync.chain
ctrl_clk       adc_x_clk      reset_sync    SHELL.g_capture_reset[*].u_adc_reset.chain
ctrl_clk       sample_clk     reset_sync    SHELL.g_capture_reset[*].u_capture_reset.chain
ctrl_clk       sample_clk     reset_sync    SHELL.u_sample_reset.chain
ctrl_clk       sample_clk     reset_sync    SHELL.u_sample_registers_reset.chain
ctrl_clk       backend_clk    reset_sync    SHELL.u_backend_reset.chain
ctrl_clk       backend_clk    reset_sync    SHELL.u_backend_registers_reset.chain
ctrl_clk       eth_tx_clk     reset_sync    SHELL.u_eth_tx_reset.chain
ctrl_clk       eth_rx_clk     reset_sync    SHELL.u_eth_rx_reset.chain
ctrl_clk       sample_clk     sync2         SHELL.u_capture_control_sync.meta
sample_clk     ctrl_clk       sync2         SHELL.u_capture_status_sync.meta
sample_clk     ctrl_clk       sync2         SHELL.u_running_sync.meta
pll_lock       ctrl_clk       sync2         SHELL.u_lock_sync.meta
pll_lock       ctrl_clk       reset_sync    SHELL.u_ctrl_reset.chain
adc_x_clk      ctrl_clk       sync2         SHELL.g_monitor[*].u_monitor.u_count_sync.meta
sample_clk     ctrl_clk       sync2         SHELL.g_monitor[*].u_monitor.u_count_sync.meta
backend_clk    ctrl_clk       sync2         SHELL.g_monitor[*].u_monitor.u_count_sync.meta
eth_tx_clk     ctrl_clk       sync2         SHELL.g_monitor[*].u_monitor.u_count_sync.meta
eth_rx_clk     ctrl_clk       sync2         SHELL.g_monitor[*].u_monitor.u_count_sync.meta
ctrl_clk       sample_clk     handshake4    SHELL.u_sample_bridge.u_request_sync.meta
ctrl_clk       sample_clk     handshake4    SHELL.u_sample_bridge.access_address
ctrl_clk       sample_clk     handshake4    SHELL.u_sample_bridge.access_write
ctrl_clk       sample_clk     handshake4    SHELL.u_sample_bridge.access_write_data
ctrl_clk       sample_clk     reset_sync    SHELL.u_sample_bridge.u_ctrl_reset_sync.chain
sample_clk     ctrl_clk       handshake4    SHELL.u_sample_bridge.u_ack_sync.meta
sample_clk     ctrl_clk       handshake4    SHELL.u_sample_bridge.u_done_sync.meta
sample_clk     ctrl_clk       handshake4    SHELL.u_sample_bridge.answer
sample_clk     ctrl_clk       handshake4    SHELL.u_sample_bridge.failed
ctrl_clk       backend_clk    handshake4    SHELL.u_backend_bridge.u_request_sync.meta
ctrl_clk       backend_clk    handshake4    SHELL.u_backend_bridge.access_address
ctrl_clk       backend_clk    handshake4    SHELL.u_backend_bridge.access_write
ctrl_clk       backend_clk    handshake4    SHELL.u_backend_bridge.access_write_data
ctrl_clk       backend_clk    reset_sync    SHELL.u_backend_bridge.u_ctrl_reset_sync.chain
backend_clk    ctrl_clk       handshake4    SHELL.u_backend_bridge.u_ack_sync.meta
backend_clk    ctrl_clk       handshake4    SHELL.u_backend_bridge.u_done_sync.meta
backend_clk    ctrl_clk       handshake4    SHELL.u_backend_bridge.answer
backend_clk    ctrl_clk       handshake4    SHELL.u_backend_bridge.failed
ctrl_clk       eth_rx_clk     handshake4    SHELL.u_receive_bridge.u_request_sync.meta
ctrl_clk       eth_rx_clk     handshake4    SHELL.u_receive_bridge.access_address
ctrl_clk       eth_rx_clk     handshake4    SHELL.u_receive_bridge.access_write
ctrl_clk       eth_rx_clk     reset_sync    SHELL.u_receive_bridge.u_ctrl_reset_sync.chain
eth_rx_clk     ctrl_clk       handshake4    SHELL.u_receive_bridge.u_ack_sync.meta
eth_rx_clk     ctrl_clk       handshake4    SHELL.u_receive_bridge.u_done_sync.meta
eth_rx_clk     ctrl_clk       handshake4    SHELL.u_receive_bridge.answer
eth_rx_clk     ctrl_clk       handshake4    SHELL.u_receive_bridge.failed
ctrl_clk       sample_clk     handshake4    SHELL.u_angle_mailbox.u_request_sync.meta
ctrl_clk       sample_clk     handshake4    SHELL.u_angle_mailbox.data
ctrl_clk       sample_clk     reset_sync    SHELL.u_angle_mailbox.u_source_reset_sync.chain
sample_clk     ctrl_clk       handshake4    SHELL.u_angle_mailbox.u_ack_sync.meta
sample_clk     ctrl_clk       reset_sync    SHELL.u_angle_mailbox.u_dest_reset_sync.chain
pin            ctrl_clk       sync2         SHELL.u_adc_spi.u_miso_sync.meta
pin            ctrl_clk       sync2         SHELL.u_flash_spi.u_miso_sync.meta
pin            ctrl_clk       sync2         SHELL.u_ssi.u_data_sync.meta
pin            ctrl_clk       sync2         SHELL.u_mdio.u_mdio_sync.meta
ctrl_clk       delay_cell     async_control u_shell_io.g_data[*].u_delay
ctrl_clk       adc_x_clk      async_control SHELL.g_capture[*].u_channel.code
============== ============== ============= ===================================================================

A path into a ``handshake4`` cell that is not a synchronizer, such as
``access_address``, starts from a register that is stable for at least two
destination cycles before the synchronized request is seen. The answer of
a bridge (``answer``, ``failed``) is taken in ctrl_clk when the synchronized
acknowledge is seen, and the destination holds it until the next request. Its delay must
stay below one destination period, which the routed delays show. nextpnr
does not time these paths as related, so the check reads them from the
routed design.

3. Resets
---------

3.1 Power-up
~~~~~~~~~~~~

Every domain has its own synchronous, active-high reset, released by a
``reset_sync`` from a hold signal of the reset sequencer in ctrl_clk. The
back-end reset is then copied once for each of its four units (core,
memory, Ethernet port, bridge), so each copy is placed at its loads. The
copies are set with the chain and released together one cycle after it. The
sequence at power-up is listed below.

1. rst_ctrl is held until the Ethernet PLL, which makes ctrl_clk, locks.
   The Ethernet domains are released as soon as their clock monitors read
   good.
2. The sequencer waits for the sample PLL lock and for good monitors on
   sample_clk and the three converter clocks.
3. The converter write sides and the capture read sides are released, and
   each channel aligns (section 5).
4. The test-pattern frame (register ``PATTERN_ON_FRAME``) is sent to the
   three converters at once, and after 1,024 cycles every channel compares
   its samples with ``TEST_PATTERN`` for 4,096 cycles. A failing check is
   made again, up to three checks in all. The normal-mode frame
   (``PATTERN_OFF_FRAME``) is then sent, so two frames go out at power-up,
   and the sequencer waits another 1,024 cycles (state 8) for the
   converters' pipelines to drop the last pattern codes. Both frames go to
   all three chip selects with the frame bits and half period of
   ``ADC_SPI_CONFIG``, which must therefore suit them whenever the sequence
   runs. The reset values of both frames configure the board's
   converters (*Ports*, section 2.1), so the converters are set up and
   checked without the host. The check and both frames are left out while
   ``PATTERN_ON_FRAME`` or the frame bits of ``ADC_SPI_CONFIG`` are zero, or
   ``skip_pattern`` is set. A host that
   fits another converter writes its frames and restarts the sequence.
5. The invalid marking of the channels is lifted (state 6), and 16 cycles
   later rst_sample and rst_backend are released, so the first sample the
   sample domain takes is already marked good. The back end is released
   with the sample domain only this once and from then on follows its own
   clock.

A converter clock or the sample reference lost before state 7 sends the
sequence back to step 2 with the attempt count cleared, so the channel
realigns and is checked again. Step 3 starts only once the capture reset
has cleared every channel's aligned flag. A channel that failed the pattern
check is marked invalid until the sequence is restarted from
``SEQUENCE_CONTROL``.

3.2 Reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~

A host reset of one domain (``SEQUENCE_CONTROL`` bits 1 to 3) holds that
domain for 64 ctrl_clk cycles and clears its register file. A clock fault
holds the domain for as long as the fault lasts but leaves its register
file as it was, so the radar resumes with its settings. The effect of each
reset alone is listed in the table below.

=========== ================================================================================================
Domain      Effect of its reset alone
=========== ================================================================================================
ctrl        Everything restarts from power-up, because every hold is a ctrl_clk register. The PHY reset
            pin is asserted.
sample      The timing generator stops, its dwell number returns to 0 and the first trigger after release
            starts a new dwell. Triggers are low. The angle mailbox and the sample bridge drop their
            handshakes. The front end and the corner turn behave as their own sections state. Capture
            keeps its alignment, because its read side has a reset of its own.
capture x   The channel's FIFO read side and write side restart together and the channel realigns.
            adc_x_good is low until the alignment is done.
back end    The corner turn, the SRAM controller and the core restart at pulse 0 of a new dwell. The back-end
            bridge drops its handshake.
Ethernet    The MAC and the packet FIFOs restart, and a packet cut by the reset is dropped whole on both
            sides of its FIFO. The registers of domain 3 and the host counters return to their reset
            values. The host table is kept, so the request that made the reset is answered on its resend.
            Accesses to domain 3 complete with an error while it is held.
=========== ================================================================================================

Every crossing FIFO, bridge and mailbox is reset from both of its domains:
the reset of each side is carried into the other by a ``reset_sync``, so
no stale word or request survives a one-sided reset. A bridge takes a
request only after it has seen the request low since its own reset, so a
request that was high across a reset is never repeated.

3.3 Ports in reset
~~~~~~~~~~~~~~~~~~

What each port does while the logic behind it is in reset is listed in the
table below.

============================== ========== ==========================================================
Port                           Domain     In reset
============================== ========== ==========================================================
trigger[3:0]                   sample     low, inverted outputs too
adc_x_sample, adc_x_good       sample     good is low
pulse_trigger, dwell_start     sample     low
ssi_clk                        ctrl       high (idle) from configuration on
adc_spi_sclk, adc_spi_cs_n     ctrl       low, chip selects high from configuration on
adc_spi_mosi                   ctrl       low
flash_cs_n, flash_mosi         ctrl       high, low; flash clock low
mdc, mdio                      ctrl       low, released (high impedance)
phy_reset_n                    ctrl       low (PHY held in reset)
programn_request               ctrl       low
led[7:0]                       ctrl       off
sram_*                         back end   as *Shell Memory and Ethernet* states
rgmii_tx*                      Ethernet   as *Shell Memory and Ethernet* states
register bus, domain in reset  ctrl       access completes with bus_error and has no effect
============================== ========== ==========================================================

4. Clock Loss
-------------

4.1 Detection
~~~~~~~~~~~~~

Seven clocks have a monitor in ctrl_clk: the three converter clocks,
sample_clk, backend_clk, eth_tx_clk and eth_rx_clk. A free-running 4-bit
gray counter in the monitored clock is sampled by ``sync2``, and two checks
are made.

* A stall is flagged when the synchronized count has not moved for 5
  ctrl_clk cycles. The monitor drops ``good`` at most 10 ctrl_clk cycles
  (200 ns) after the clock stops, and a stop of 3 cycles of a 100 MHz
  clock passes unflagged.
* The count over a window of 16,384 ctrl_clk cycles (327.68 us) must lie
  within ``MONITOR_TOLERANCE`` (reset value 33, 0.1 %) of 32,768 at
  100 MHz, 29,491 at 90 MHz or 40,960 at 125 MHz.

A clock is good after two windows in range with no stall. The monitor only
checks frequency and presence. A short slip of a converter clock is caught
by its capture FIFO (section 5.3), which confirms it within 8 cycles.

4.2 Recovery
~~~~~~~~~~~~

The actions on a clock fault are listed in the table below. Each is taken
by the sequencer without the host.

================== ==================================================================================
Fault              Action
================== ==================================================================================
converter clock    The channel's write side is held, the three channels are marked invalid at once,
                   and the channel realigns by itself when the clock is good again.
sample reference   The sample PLL loses lock or sample_clk stalls. The sample domain and every capture
                   read side are held, and the whole power-up sequence from step 2 is repeated.
backend_clk        The back end is held until the back-end PLL is locked and its monitor is good.
eth_tx_clk, RXC    The Ethernet transmit or receive domain is held until its monitor is good. With
                   RXC stopped the receive reset cannot act, so requests already committed to the
                   command FIFO are executed and answered, and the FIFO is emptied when RXC returns.
board oscillator   The Ethernet PLL, which makes ctrl_clk, loses lock and rst_ctrl restarts the
                   whole device from power-up.
================== ==================================================================================

Samples are marked invalid (``adc_x_good`` low) from the cycle the fault is
seen until the channel is aligned again. The front end carries this into
the trip valid flags of every pulse it touches. First-trip products become
valid with the first complete dwell after recovery, and second-trip
products with the first complete dwell whose pulse before its pulse 0 is
also valid. A fault that overlaps the output of a pulse cuts that pulse,
so the corner turn cuts its dwell and writes that half again from the next
pulse 0. The products of that dwell are missing, and the next dwell taken
has the gap flag. A fault that lies wholly between the last sample of a
pulse and the next header cuts no pulse, and the dwell is sent whole with
the trip valid flags of that next pulse clear.

5. Capture Alignment
--------------------

5.1 Phase measurement
~~~~~~~~~~~~~~~~~~~~~

A converter data clock is mesochronous with sample_clk, and its phase
``phi`` is the time, in sample periods, from a sample_clk edge to the next
change of the write pointer. The write pointer is sampled on the rising
edge (path R) and the falling edge (path F) of sample_clk, and both paths
are repeated on sample_clk_90. Two bits follow every cycle.

* The half bit, R minus F on sample_clk, is 1 for ``phi`` in (0.5, 1).
* The quadrature bit, the same on sample_clk_90, is 1 for ``phi`` in
  (0.75, 1.25).

Each bit is counted over a window of 1,024 cycles, and the two counts are
the channel's measured phase (``CAPTURE_PHASE``). A count at 0 or 1,024 is a
phase away from that bit's edges, and a count in between shows the clock
jitter around an edge. Slow drift therefore appears as a count that moves,
while a lost cycle leaves the counts where they were.

5.2 Fixed-latency start
~~~~~~~~~~~~~~~~~~~~~~~

Path R is exact while ``phi`` is at least a quarter period from 0, and path
F while it is a quarter period from 0.5. Alignment uses R when the
quadrature bit is 0 and F when it is 1, so the path in use has at least
2.5 ns of margin. The read pointer is set so that the pointer difference
is ``T = LATENCY_TARGET`` (reset value 8) on R and ``T - 1 + PHASE_WRAP``
on F. The latency is then ``C - phi'`` sample periods, with ``C`` a
constant of the design and ``phi'`` the phase taken in the window
[0.25, 1.25) when ``PHASE_WRAP`` is 0 and [-0.25, 0.75) when it is 1.

A converter sample therefore leaves the capture in the same sample_clk
cycle after every reset, for every channel whose phase lies in the window.
All three channels must lie in one window, which is chosen with
``PHASE_WRAP`` from the phases measured on the board. A phase within the
jitter of the window edge is reported by ``marginal`` and the measured
counts.

5.3 Slips and drift
~~~~~~~~~~~~~~~~~~~

The difference between the synchronized write pointer of the path in use
and the read pointer is compared with its expected value in every cycle.

* A change of more than one entry is a slip at once.
* A change of one entry that lasts 4 cycles is a slip. A shorter one is
  counted as jitter and leaves the samples valid, because the data read
  does not depend on the synchronized pointer.

A slip clears the valid flag of the samples already in the 7-stage output
delay line, so samples are invalid from the first cycle of the change. The
pointer compare is registered twice, and the delay line covers those two
cycles and the 4 of the confirmation.

The channel then waits for a good clock and starts again as in section 5.2
with a phase counted wholly after the fault. The window running when the
clock reads good is dropped, because it may hold the fault. The next window
gives the phase, and the window after it must also run without a stall.
Realignment therefore takes 20.5 to 30.8 us from a good clock, and a stall
in either window starts the wait again. The same wait applies at power-up.

When the quadrature count shows for a whole window that the phase has
drifted to the half where the path in use loses its margin, the check
moves to the other path and takes the difference seen there as its new
expected value. The read pointer does not move, so the switch loses no
sample and the latency does not change. If the new difference is not the
value a fresh alignment would give, the phase has crossed the window edge
and ``wrap_crossed`` is set.

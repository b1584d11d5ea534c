..
   ----------------------------------------------------------------------
   verification.rst : testbenches, models and test plan
   ----------------------------------------------------------------------

Verification
============

1. Design
---------

The RTL is checked by self-checking SystemVerilog testbenches compiled with
Verilator 5.046 (``--binary --timing``). Every testbench is written from the
specification documents and the bit-exact Python model, and reads the RTL
only at module ports. The top-level testbench also watches the documented
ports of the units inside the image (``rsp_front_end``, ``rsp_core_s`` and
the register bus of ``rsp_shell``), so that a mismatch names its unit. A testbench counts its checks and ends with the
line ``N passed, M failed``. It exits non-zero when a check fails, when no
check ran, or when an input file is missing, empty or holds a line that is
not hexadecimal.

``tests/run_verif.py`` builds each testbench into ``build/verif/<name>``,
runs it, and prints one line per testbench and a closing total. A
testbench that does not build is reported as failed, never skipped.

Test inputs come from three places. The front-end cases in
``tests/cases/fe`` and the top-level cases in ``tests/cases/top`` are
written by the model's own generators. Cases that
need settings the committed cases lack (coefficient bank changes, refit
vectors) are drawn from the model at run time by generators beside their
testbench, into ``build/verif/cases``. The other testbenches form their
expected values from the rules of the specification alone (corner-turn
order, register outcomes, capture latency).

2. Running
----------

The make targets are listed in the table below.

=================== =========== ==============================================================
Target              In CI       Runs
=================== =========== ==============================================================
``verif-unit``      yes         every unit testbench, about a minute and a half with four
                                builds at a time
``verif-top``       yes         the top-level testbench on the committed short case, under a
                                minute
``verif-full``      no          full-size runs: corner turn and image at 2,048 gates x 64
                                pulses
``verif-fourstate`` no          Icarus, four-state: no unknown output after reset
=================== =========== ==============================================================

A single testbench runs with ``python3 tests/run_verif.py <group> --only
<name>``. The group ``develop`` holds the top-level run with ``+backdoor``,
which drives the register bus of the shell directly while the host port
does not answer. That run reports the missing protocol as a failure and
never stands in for ``verif-top``. Each testbench that compares against
expected values also takes ``+corrupt_expected``, which flips one expected
bit, so that its check can be seen to fail.

3. Models
---------

The simulation models in ``tests/models`` are listed in the table below.

========================== ============================================================================
Model                      Behaviour
========================== ============================================================================
``adc_lvds_model``         14-bit offset-binary converter, 7 DDR pairs (pair ``k`` bit ``2k`` on the
                           rising edge, ``2k+1`` on the falling edge), clock in the middle of each
                           eye, bounded phase wander, clock stops of any length with the samples
                           lost, test pattern, playback of a case from a given period
``zbt_sram_model``         1M x 36 pipelined ZBT SRAM, read data captured at the second edge after
                           the address, write data at the second edge, byte writes, setup, hold
                           and period checks, junk on the bus between data hold and clock-to-out
``sram_board``             board delays of the SRAM interface, bidirectional pads, bus-contention
                           check and the read-capture window at the FPGA pad (edge ``k + 3``)
``rgmii_phy_model``        RGMII PHY: sends UDP frames with a correct IPv4 checksum and FCS, collects
                           and parses transmitted frames, checks TXD setup and hold against TXC
``ssi_encoder_model``      synchronous-serial encoder, gray or binary, MSB first, monoflop idle
``EHXPLLL``                PLL with lock, dividers and CPHASE/FPHASE offsets relative to CLKOP, lock
                           lost when the reference stops
``IDDRX1F``, ``ODDRX1F``,  behavioural ECP5 I/O cells
``DELAYF``, ``BB``,
``USRMCLK``
========================== ============================================================================

The SRAM figures are the assumed figures of *External Interface Timing
Budgets*, section 2. The SRAM controller testbench runs at the nominal board
delays and at both corners of the budget (slow with the address 0.4 ns late,
fast with it 0.4 ns early). Swept over the clock phase, the checks flag read
hold below 7.61 ns and address hold above 10.31 ns, the limits of the
budget. In the top-level testbench the RGMII receive clock reaches the
image 1.9 ns after the PHY's clock, the middle of the 0.8 to 2.6 ns window
of section 3.3 of the budget, because simulation has no clock insertion
delay.

4. Test Plan
------------

The testbenches, what each checks, the design-review finding it covers and
its status at the last run of the committed tree are listed in the table
below.

========================== ============================================================ ============= ============== ================
Test (name)                Checks                                                       Covers        Status         Target
========================== ============================================================ ============= ============== ================
sram_model                 SRAM model latency, byte writes, a late address flagged      models        passes         verif-unit
phy_model                  PHY model loopback, FCS error count, late TXD flagged        models        passes         verif-unit
pll_model                  PLL model frequency over 100 us, CLKOS phase, lock loss      models        passes         verif-unit
sram_ctrl                  20,000 random reads and writes against a shadow memory,      DR-14, SRAM   passes         verif-unit
                           nominal board delays, SRAM setup and hold, read capture      budget
                           window at the FPGA pad, bus contention
sram_ctrl_slow,            as sram_ctrl at the slow and the fast corner of the budget   SRAM budget   passes         verif-unit
sram_ctrl_fast
regbus                     register bridge into 100, 90 and 125 MHz: destination reset  DR-9          fails          verif-unit
                           at a random point of an access, access to a domain in reset,
                           first cycle after each release, control reset in mid-access;
                           exactly one effect, no access nobody issued
regbus_bus                 register bus outcomes of the register map: errors (unaligned, DR-9          passes         verif-unit
                           domain above 3, unmapped), read data 0 on error, reset of
                           each domain alone in mid-access, access while held, first
                           cycle after release, control reset in mid-access
capture                    three converters at 0.45, 0.6, 0.75 of a period, fixed       DR-8, slip    fails          verif-unit
                           latency equal in H, V and B, every valid sample is the one
                           the latency predicts, drops of 1, 3 and 100 cycles of each
                           clock (the one-cycle drop leaves the pointer difference one
                           entry off), 1.5 ns drift on V, realignment without the host
                           after two phase windows, capture and converter-side resets
ct_memory                  corner turn through the SRAM model: every header and sample  DR-1, DR-6,   fails          verif-unit
                           in boundary order, gate count, length and D changed at each  DR-7
                           boundary, reader stalls, sample reset in mid-pulse (cut
                           dwell dropped, gap flag, next dwell exact), back-end reset
                           in mid-pulse, stalled reader (every dwell read whole or
                           counted as overrun), descriptors, time-series tap
ct_memory_rate_1000ppm     highest gate rate (PRT = 4DG), 64 gates x 64 pulses, core    DR-2          passes         verif-unit
                           stand-in paced by the 2,240-cycle slot, back-end clock 0.1%
                           slow: no overrun, every dwell exact
ct_memory_rate_5pc         as above with the back-end clock 5% slow: overruns counted,  DR-2          fails          verif-unit
                           every dwell read whole once or counted, last dwell read
ct_memory_full             two consecutive dwells of 2,048 gates x 64 pulses, every     DR-1          passes         verif-full
                           sample and header checked
front_end_d10_afc          sample domain on the model's D = 10 case: two dwells, AFC    DR-4, DR-13   fails          verif-unit
                           step at the second dwell start, one pulse clipping H (full
                           scale), matched filter loaded through the port before the
                           first dwell; every recohered word and its cycle
front_end_d31              the same on the model's D = 31 case with a host increment   DR-4          fails          verif-unit
front_end_reset            the D = 10 case with a sample reset in mid-pulse: prefix     DR-7          fails          verif-unit
                           before, nothing during, the full case after the reset
front_end_banks            three dwells alternating coefficient banks (D = 10, 12, 10,  bank change   fails          verif-unit
                           changed low-pass), writes into the bank not in use during a
                           dwell, case drawn from the model at run time
fe_arith                   sine and cosine (2,050 phases) and CORDIC (2,013 vectors)    formats       passes         verif-unit
                           bit for bit against the model
refit                      refit engine, 80 gates (60 with 12 forced passes on both     DR-3          passes         verif-unit
                           spectra), gates one slot apart, constant run of at most
                           2,050 cycles; refitted bins, passes, settled flags, centre
                           and variance bit for bit against the model
top_s                      rsp_top_s with converter, PHY, SRAM and pedestal models:     DR-1, DR-6,   fails          verif-top
                           power-up SPI frames and chip selects, ARP, register          DR-7, DR-8,
                           protocol, the committed short case (three dwells, AFC steps, DR-9, DR-13
                           bank change at dwell 2, D = 10 and 12) with drifting
                           converter phases and dropped bad frames; recohered words,
                           corner-turn stream and records at the unit ports, product
                           and time-series packets at the PHY; reset of the sample and
                           back-end domains alone; a 3-cycle converter clock drop and a
                           20 us reference loss with the radar running (samples marked
                           invalid, realignment without the host, capture latency and
                           trigger-to-header latency unchanged)
top_s_backdoor             top_s with the register bus driven directly                  as top_s      fails          develop
top_s_full                 top_s on the full-size model case (2,048 gates x 64 pulses)  DR-1          not run        verif-full
top_xcheck                 Icarus four-state: every output known from 5 us on           release       not built      verif-fourstate
========================== ============================================================ ============= ============== ================

5. Checks Seen to Fail
----------------------

Every check has been run once on a bad input. The runs are listed in the
table below.

=================== ================================================ ==============================
Test                Bad input                                        Outcome
=================== ================================================ ==============================
front_end           an input file renamed away (the loader is shared) FAIL cannot open, exit 1
sram_model          address launched 10.5 ns after the edge          setup violation counted
sram_ctrl           clock phase 7.5 ns (fast corner), 10.4 ns (fast) read hold at the pad, address
                    and 12.3 ns (slow), outside 7.61 to 10.31 ns     hold, address setup flagged
phy_model           transmit clock 0.5 ns after the data             setup violations counted
ct_memory           ``+corrupt_expected`` (one sample bit)           1,024 mismatches per dwell
front_end           ``+corrupt_expected`` (one word bit)             FAIL word 160
fe_arith            ``+corrupt_expected`` (one cosine, one phase)    two failures
refit               ``+corrupt_expected`` (one bin)                  FAIL gate 2 bin 44
capture             ``+corrupt_expected`` (latency off by one on V)  wrong-sample failures
regbus_bus          ``+corrupt_expected`` (register word)            15 failures
front_end_banks     coefficient writes left out                      1,057 failures
top_s_backdoor      ``+corrupt_expected`` (one time-series byte)     FAIL time-series packet 24
=================== ================================================ ==============================

6. Known Issues
---------------

Each failing or unbuilt test is listed below with its first mismatch.

* ``regbus``: a read cut by a destination reset completes without an error
  and reads 0 (125 MHz lane, round 28, 235.43 us: read 0x00000000, the
  register held 0xfe453cba). Section 1.1 of the register map requires an
  error for an access that the destination reset meets in flight.
* ``capture``: after a one-cycle drop of the V and of the B converter clock
  the channel is valid again after 0.5 us, without the two phase windows
  (10 to 31 us) of *Clocks, Crossings and Resets*, section 5.3. Every valid
  sample is still the right one.
* ``ct_memory``: the first dwell after a dwell cut by a sample reset carries
  descriptor flags 0x3e, where section 5.2 of *Shell Memory and Ethernet*
  sets bit 0 (gap), so 0x3f. With the reader stalled over four dwells, two
  dwells are neither read whole nor counted (2 read, 2 overruns, 5 sent),
  and the dwell sent after the stall is never read.
* ``ct_memory_rate_5pc``: with the back-end clock 5% slow, every dwell is
  read or counted, but the dwell sent after the overruns is never read.
* ``front_end_*``: in the committed RTL every word leaves one cycle earlier
  than the timing table of *Front End RTL*, section 3 (``L = 9,601``), and
  the words themselves are bit-exact.
* ``top_s``: no SPI frame is sent at power-up (section 3.1, step 4, with a
  frame length of 24 bits after reset); the converter chip selects are low
  from configuration until ctrl_clk runs (0.7 us); the host port counts every
  request of *Host Interface*, section 2.1, as malformed and answers none,
  so the case cannot be configured and stops after the identity read. The
  products cannot be compared because ``rsp_core_s`` does not exist yet
  (built with ``RSP_MISSING_CORE_S``).
* ``top_s_backdoor``: with the register bus driven directly the three
  dwells run: every time-series packet and all but two recohered words
  match the model, and the drop, reference loss and domain resets pass.
  The two words are header word 1 of pulses 0 and 1: trip-1 valid is clear
  in pulse 0 (and so trip-2 valid in pulse 1) because ``adc_x_good`` is low
  for the first 6 sample clocks after the sample domain is released at
  power-up, while the model takes the converters as good.
* ``top_xcheck``: the shell RTL does not compile in Icarus 13
  (``ct_reader.sv`` line 149 and ``sample_registers.sv`` line 123 syntax,
  casts in ``fmt_product.sv``, ``host_engine.sv``, ``reset_sequencer.sv``
  and ``sram_ctrl.sv``, an unpacked subroutine port in
  ``ctrl_registers.sv``).
* ``top_s_full`` has not been run; it needs the core and the full-size case.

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
only through module ports. A testbench counts its checks and ends with the
line ``N passed, M failed``. It exits non-zero when a check fails, when no
check ran, or when an input file is missing, empty or holds a line that is
not hexadecimal.

``tests/run_verif.py`` builds each testbench into ``build/verif/<name>``,
runs it, and prints one line per testbench and a closing total. A
testbench that does not build is reported as failed, never skipped.

Test inputs come from three places. The front-end cases in
``tests/cases/fe`` are written by the model's own generator. Cases that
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
``verif-unit``      yes         every unit testbench, a few minutes in all
``verif-top``       no          the short top-level run, once it builds
``verif-full``      no          full-size runs: corner turn at 2,048 gates x 64 pulses
=================== =========== ==============================================================

A single testbench runs with ``python3 tests/run_verif.py unit --only
<name>``. Each testbench that compares against expected values also takes
``+corrupt_expected``, which flips one expected bit, so that its check can
be seen to fail.

3. Models
---------

The simulation models in ``tests/models`` are listed in the table below.

========================== ============================================================================
Model                      Behaviour
========================== ============================================================================
``adc_lvds_model``         14-bit offset-binary converter, 7 DDR pairs (pair ``k`` bit ``2k`` on the
                           rising edge, ``2k+1`` on the falling edge), clock in the middle of each
                           eye, bounded phase wander, clock stops of any length with the samples
                           lost, test pattern
``zbt_sram_model``         1M x 36 pipelined ZBT SRAM, read data captured at the second edge after
                           the address, write data at the second edge, byte writes, setup, hold
                           and period checks, junk on the bus between data hold and clock-to-out
``sram_board``             board delays of the SRAM interface, bidirectional pads, bus-contention
                           check and the read-capture window at the FPGA pad (edge ``k + 3``)
``rgmii_phy_model``        RGMII PHY: sends UDP frames with correct IPv4 checksum and FCS, collects
                           and parses transmitted frames, checks TXD setup and hold against TXC
``ssi_encoder_model``      synchronous-serial encoder, gray or binary, MSB first, monoflop idle
``EHXPLLL``                PLL with lock, divider and CPHASE/FPHASE phase offsets, no drift
``IDDRX1F``, ``ODDRX1F``,  behavioural ECP5 I/O cells
``DELAYF``, ``BB``,
``USRMCLK``
========================== ============================================================================

The SRAM figures are the assumed figures of *External Interface Timing
Budgets*, section 2. The unit testbench of the SRAM controller runs at the
nominal board delays and at both corners of the budget (slow with the
address 0.4 ns late, fast with it 0.4 ns early).

4. Test Plan
------------

The testbenches, what each checks, the design-review finding it covers and
its status at the last run are listed in the table below.

Every row runs with ``python3 tests/run_verif.py <group> --only <name>``,
and the whole group with the make target given.

========================== ============================================================ ============= ============== ==============
Test (name)                Checks                                                       Covers        Status         Target
========================== ============================================================ ============= ============== ==============
sram_model                 SRAM model latency, byte writes, a late address flagged      models        passes         verif-unit
phy_model                  PHY model loopback, FCS error count, late TXD flagged        models        passes         verif-unit
pll_model                  PLL model frequency over 100 us, CLKOS phase, lock loss      models        passes         verif-unit
sram_ctrl                  20,000 random reads and writes against a shadow memory,      DR-14, SRAM   passes         verif-unit
                           nominal board delays, SRAM setup and hold, read capture      budget
                           window at the FPGA pad, bus contention
sram_ctrl_slow,            as sram_ctrl at the slow corner (address 0.4 ns late) and    SRAM budget   passes         verif-unit
sram_ctrl_fast             the fast corner (address 0.4 ns early)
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
                           in 10 to 31 us, capture and converter-side resets alone
ct_memory                  corner turn through the SRAM model: every header and sample  DR-1, DR-6,   fails          verif-unit
                           of each dwell in boundary order, gate count, length and D    DR-7
                           changed at each boundary, reader stalls, sample reset in
                           mid-pulse (cut dwell read as invalid, next dwell exact),
                           back-end reset in mid-pulse, reader overrun, descriptor
                           fields and flags, time-series tap
ct_memory_rate_1000ppm     highest gate rate (PRT = 4DG), 64 gates x 64 pulses, four    DR-2          passes         verif-unit
                           dwells, core stand-in paced by the 2,240-cycle slot,
                           back-end clock 0.1% slow: no overrun, every dwell exact
ct_memory_rate_5pc         as above with the back-end clock 5% slow: overruns counted,  DR-2          fails          verif-unit
                           every dwell read once or counted once
ct_memory_full             two consecutive dwells of 2,048 gates x 64 pulses, every     DR-1          not run        verif-full
                           sample and header checked
front_end_d10_afc          sample domain on the model's D = 10 case: two dwells, AFC    DR-4, DR-13   fails          verif-unit
                           step at the second dwell start, one pulse clipping H
                           (full scale), matched filter loaded through the port before
                           the first dwell; every recohered word and its cycle
front_end_d31              the same on the model's D = 31 case with a host increment   DR-4          fails          verif-unit
front_end_reset            the D = 10 case with a sample reset in mid-pulse: prefix     DR-7          fails          verif-unit
                           before, no word during, full case after the reset
front_end_banks            three dwells alternating coefficient banks (D = 10, 12, 10,  bank change   fails          verif-unit
                           changed low-pass), writes into the bank not in use during a
                           dwell, case drawn from the model at run time
fe_arith                   sine and cosine (2,050 phases) and CORDIC (2,013 vectors)    formats       passes         verif-unit
                           bit for bit against the model
refit                      refit engine, 80 gates (60 with 12 forced passes on both     DR-3          passes         verif-unit
                           spectra), one gate per 2,240-cycle slot with load, run and
                           read inside it; refitted bins, passes, settled flags,
                           centre and variance bit for bit against the model
top_s                      rsp_top_s with converter, PHY, SRAM and pedestal models:     DR-7, DR-8,   not built      verif-top
                           power-up release, ARP reply, pedestal frames, SRAM and       DR-9
                           RGMII timing checks
========================== ============================================================ ============= ============== ==============

5. Checks Seen to Fail
----------------------

Every check has been run once on a bad input. The runs are listed in the
table below.

The bad inputs and their outcome are listed in the table below.

=================== ================================================ ==============================
Test                Bad input                                        Outcome
=================== ================================================ ==============================
every testbench     input file renamed away                          FAIL cannot open, exit 1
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
=================== ================================================ ==============================

6. Known Issues
---------------

Each failing or unbuilt test is listed below with its first mismatch.

* ``regbus``: a read cut by a destination reset completes without an error
  and reads 0 (backend lane, round 28, 235.43 us: read 0x00000000, the
  register held 0xfe453cba). The register map requires an error for an
  access that the destination reset meets in flight.
* ``capture``: after a one-cycle drop of the V and of the B converter clock
  the channel is valid again after 0.5 us, without the two phase windows
  (10 to 31 us) that *Clocks, Crossings and Resets*, section 5.3 requires.
  Every valid sample is still the right one.
* ``ct_memory``: the dwell cut by a sample reset in mid-pulse (pulse 7,
  gate 5) is not read at all, where section 5.1 of *Shell Memory and
  Ethernet* finishes it as invalid and reads it.
* ``ct_memory_rate_5pc``: with the back-end clock 5% slow two overruns are
  counted, yet all four dwells are read, two of them marked invalid. The
  writer table of section 5.1 drops an overrun dwell whole.
* ``front_end_*``: every word leaves one cycle earlier than the timing table
  of *Front End RTL*, section 3 (``L = 9,601``); the words themselves are
  bit-exact.
* ``top_s``: not built. ``rsp_top_s`` connects ``dwell_number`` and
  ``pulse_number`` to ``rsp_front_end``, which no longer has them, and
  ``eth_port`` instantiates ``host_engine``, which does not exist yet.
  The host register protocol is not specified yet, so the top-level run
  cannot set the radar running, and no product record is compared with the
  model (``rsp_core_s`` does not exist yet).
* ``ct_memory_full`` has not been run.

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
order, register outcomes, capture latency, host protocol answers).

A testbench drives a stream input from an edge of the stream's own clock,
as the unit upstream does from its registers. The corner-turn testbenches
therefore launch the first word of a dwell from a sample_clk edge, also
after a wait on backend_clk.

The register bridge testbench replaces ``shell_sync`` by a model that
takes a change of its input one edge late at random (``+sync_skew``, in
percent, and ``+seed``), never by more than one edge. Two synchronizers fed
on the same edge can then deliver one cycle apart, as two real first
stages can, and the reset-done flag and the acknowledge reach ctrl_clk
skewed either way.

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
<name>``, and ``--build <folder>`` puts the builds and logs elsewhere than
``build/verif``. The group ``develop`` holds the top-level run with ``+backdoor``,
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
                           eye, bounded phase wander with edges placed at absolute times (a wander
                           below the 1 ps time step still adds up), clock stops of any length with
                           the samples lost, test pattern, playback of a case from a given period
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
``shell_sync`` (skew)      ``tests/unit/regbus/shell_sync_skew.sv``, two-register synchronizer whose
                           first register takes a change one edge late at random, used by the
                           register bridge testbench only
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

The testbenches, what each checks, the design-review finding or second-review
case it covers and its status at the last run are listed in the table
below. The statuses are from ``.ci/run`` (``make test``) on a clean clone
of commit afa0713, in which ``verif-unit`` passed its 45 testbenches and
``verif-top`` passed ``top_s``, and from ``make s-engine-top-long`` and
``make verif-fourstate`` on the same commit.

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
regbus                     register bridge into 100 MHz and 90 MHz (read latency 2)     DR-9,         passes         verif-unit
                           and 125 MHz (latency 1) with the skewed synchronizer model   handshake
                           at 50%: 64 rounds per lane, each with a destination reset    model
                           at offset 0 to 39 destination cycles into an access and a
                           control reset at offset 0 to 23, the destination phase
                           moved by eighths of a period, accesses started in every
                           cycle across each release, and a clock fault 0 to 5
                           destination cycles after a write. Outcome of every access:
                           refused (ready low) is an error with no effect, ready with
                           no reset in flight is exactly one effect and the right
                           read data, cut by a reset is at most one effect, every
                           error reads 0. Clock fault: ends within 12 cycles of the
                           hold, an error when the acknowledge cannot have been
                           raised, the write kept and never repeated
regbus_bus                 register bus outcomes of the register map: errors            DR-9          passes         verif-unit
                           (unaligned, domain above 3, unmapped), read data 0 on
                           error, reset of each domain alone in mid-access, access
                           while held, first cycle after release, control reset in
                           mid-access
capture                    PHASE_WRAP 0, H at 0.45 of a period (rising path), V at      DR-8, PR-2    passes         verif-unit
                           0.85 and B at 1.1 (falling path): equal fixed latency in H,
                           V and B after every alignment, every valid sample the one
                           the latency predicts, path and pointer difference as
                           section 5.2 of *Clocks, Crossings and Resets* sets them,
                           window edge never reported crossed, V wandering 1.5 ns
                           each way across its quadrature edge (path switch, no
                           invalid sample), drops of 1, 3 and 100 cycles of each clock
                           with realignment after two phase windows, capture and
                           converter-side resets
capture_wrap               as capture with PHASE_WRAP 1, H at -0.1 (falling path), V    DR-8, PR-2    passes         verif-unit
                           at 0.3 and B at 0.6 (rising path), same latency as capture
host_sequence              ``eth_port`` through the PHY model with a register bus       host          passes         verif-unit
                           target: opening (status 3) and its resend (1), duplicate     protocol
                           (1, counted), late copies of s-1 and of the opening request  model
                           (2), 104 ahead of 103, lost response, two copies back to
                           back, two hosts on one IP address with equal sequence
                           numbers interleaved, eight accesses with one bus error,
                           receive reset during a request and transmit reset during
                           its response (resent, one write), sequence wrap, full
                           table (4), three malformed payloads, device reset then a
                           late copy; every response byte, its destination and
                           source, the writes on the bus and their order, the bus
                           master's handshake, no packet nobody asked for
eth_port_reset             ``eth_port`` with a product stream and a register bus        Ethernet      passes         verif-unit
                           target, one-sided resets timed against its units: transmit   reset
                           reset while a product packet is copied into its FIFO and
                           while a response is written, back-end reset while a
                           product frame is sent and while one waits for its payload,
                           receive reset while the host engine reads a request. Every
                           record in its packet and gate, one frame cut, products
                           flowing after each reset, every resent request answered
                           with its writes made once
eth_reset                  ``rsp_shell`` through the PHY model, host resets of the      Ethernet      passes         verif-unit
                           Ethernet domain from ``SEQUENCE_CONTROL`` as ``top_s``       reset
                           makes them. First read of the request refused in the hold,
                           every later one the reset value, the answer on a resend,
                           registers 0x3000 to 0x302C and the host counters at their
                           reset values, the next request answered on its first copy,
                           ARP, a second host sending in the hold, three resets in a
                           row, both host FIFOs empty and the transmitter idle after
                           each reset
fifo_cut_fast_read,        ``fifo_packet`` alone, 400 random one-sided resets at write  Ethernet      passes         verif-unit
fifo_cut_fast_write,       half-periods of 10 and 4 ns, 4 and 10 ns, 4 and 4.3 ns:      reset
fifo_cut_near              every packet read whole and in order or not at all, packets
                           committed in a reset's first cycle dropped on both sides
tx_sweep                   ``eth_port`` with a product stream, 24 back-end resets       Ethernet      passes         verif-unit
                           timed 0 to 23 cycles after a product frame enters PREPARE:   reset
                           at most one frame cut a reset, products flowing after each,
                           every record in its packet
ct_memory                  corner turn through the SRAM model: every header and sample  DR-1, DR-6,   passes         verif-unit
                           in boundary order, gate count, length and D changed at each  DR-7
                           boundary, reader stalls, sample reset in mid-pulse (cut
                           dwell dropped, gap flag, next dwell exact), back-end reset
                           in mid-pulse, stalled reader (every dwell read whole or
                           counted as overrun), descriptors, time-series tap
ct_claim                   half ownership, 8 gates x 16 pulses: take at completion with DR-7,         passes         verif-unit
                           the next pulse 0 at once, claim during read with the reader  corner-turn
                           resuming 1 to 900 sample cycles before the claim (reads in   model
                           the claim cycle), two full halves (the reader takes the
                           half completed last, the older one is lost at the next
                           claim, two overruns, gap flags); every delivered word
                           belongs to the reader's dwell, one descriptor per marker
ct_memory_rate_1000ppm     highest gate rate (PRT = 4DG), 64 gates x 64 pulses, core    DR-2          passes         verif-unit
                           stand-in paced by the 2,240-cycle slot, back-end clock 0.1%
                           slow: no overrun, every dwell exact
ct_memory_rate_5pc         as above with the back-end clock 5% slow: overruns counted,  DR-2          passes         verif-unit
                           every dwell read whole once or counted, last dwell read
ct_memory_full             two consecutive dwells of 2,048 gates x 64 pulses, every     DR-1          not run        verif-full
                           sample and header checked
front_end_d10_afc          sample domain on the model's D = 10 case: two dwells, AFC    DR-4, DR-13   passes         verif-unit
                           step at the second dwell start, one pulse clipping H (full
                           scale), matched filter loaded through the port before the
                           first dwell; every recohered word and its cycle
front_end_d31              the same on the model's D = 31 case with a host increment    DR-4          passes         verif-unit
front_end_reset            the D = 10 case with a sample reset in mid-pulse: prefix     DR-7          passes         verif-unit
                           before, nothing during, the full case after the reset
front_end_banks            three dwells alternating coefficient banks (D = 10, 12, 10,  bank change   passes         verif-unit
                           changed low-pass), writes into the bank not in use during a
                           dwell, case drawn from the model at run time
fe_arith                   sine and cosine (2,050 phases) and CORDIC (2,013 vectors)    formats       passes         verif-unit
                           bit for bit against the model
refit                      refit engine, 80 gates (60 with 12 forced passes on both     DR-3          passes         verif-unit
                           spectra), gates one slot apart, constant run of at most
                           2,050 cycles; refitted bins, passes, settled flags, centre
                           and variance bit for bit against the model
top_s                      rsp_top_s with converter, PHY, SRAM and pedestal models:     DR-1, DR-6,   passes         verif-top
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
top_s_backdoor             top_s with the register bus driven directly                  as top_s      not run        develop
top_s_full                 top_s on the full-size model case (2,048 gates x 64 pulses)  DR-1          not run        verif-full
top_xcheck                 Icarus four-state: every output known from 5 us on           release       fails          verif-fourstate
s_engine_lane              lane passes of the engine programme on 44 gates (clutter     engine 3.2    passes         s-engine
                           50 dB, second trip 10 dB over, weather 0.5 to 2 m/s, noise
                           only, 16 to 64 pulses, forced windows, notch modes 2 and 3,
                           random, full-scale and zero gates) and 36 edge passes
                           (zero operands, full-scale spectra, saturating REST, empty
                           and full masks, alignments of 63 and more), seven contexts,
                           back to back and with gaps: WRITE_DELAY of 109, operand
                           and difference reads at n, dot operand at WRITE_DELAY - 8
                           + k', every written word at WRITE_DELAY + k', power, final
                           and load words at WRITE_DELAY + 5 + k', done 6 cycles
                           after the last write, no port active outside its window,
                           done length and dot products (zero without ``dot_on``)
s_engine_vector            vector passes of the same gates (WINDOW, UPDATE, COPY and    engine 3.3    passes         s-engine
                           the PEAK before each masked read) and 58 edge passes
                           (saturating updates, zero rows and operands, far row
                           alignments, empty and full masks, zero and full-scale
                           gate buffers, every window at 16 and 64 pulses): reads at
                           n + 1 (a zero operand of UPDATE may go unread), gate
                           buffer at n + 8, every word at 28 + n, done at 96, a pass
                           every 65 cycles, window sums, done length and dot
                           products, zero where the pass forms none
s_engine_ratio             592 ratios of the model (programme, zero and negative        engine 3.4    passes         s-engine
                           operands, exponents at the ends of 10 bits and wrapping),
                           operands valid in the start cycle only, done 26 cycles
                           after start, one start in ten abandoning a ratio of random
                           operands, results held between dones
s_engine_decision          decision unit on 154 model gates (clutter 50 dB, second      engine 3.5    passes         s-engine-decision
                           trip, weather 0.5 to 2 m/s, noise only, 16 to 64 pulses,
                           every window_force and notch_mode, settings across their
                           register ranges, random, full-scale and zero gates) as
                           power rows in bit-reversed order and tasks in programme
                           order, seven contexts interleaved: every view after every
                           task and of other contexts while a task runs, N2 after
                           FINAL, longest task of each kind within 700 cycles
s_engine_top               rsp_s_spectral at one start a slot with models of the        engine 3.8    passes         s-engine-top
                           intake's gate buffers and header store, 60 gates (2,048
                           in s-engine-top-long) in dwells of 64 and 16 pulses,
                           header bank changes with gates in flight, a gate bank
                           rewritten from the last cycle of its slot and a header
                           bank after the slot of its dwell's last gate: every final
                           and load word, decisions at done, done before the hand-off
                           of slot s + 6 and after the last word, no overrun; lane,
                           vector and ratio passes inside compared as a diagnosis
core_faults_cut            dwells cut by a corner-turn overrun in mid-gate and before   memory 5.2    passes         verif-unit
                           their first gate: every dwell ends with pr_last and zero
                           records, every packet carries its own dwell's number and
                           flags (bit 0 after an overrun)
core_faults_queue          five or more dwells taken before the first record leaves     memory 6.4    passes         verif-unit
                           the core: every packet with its own header, every dwell's
                           products sent
core_faults_changes,       core settings rewritten within a dwell apply from the next   Spectral 8    passes         verif-unit
core_faults_changes_idle   dwell's first slot; the idle case writes them between
                           dwells as a control
core_faults_chain          corner turn, core and formatter with the SRAM model through  memory 5.2    passes         verif-unit
                           overruns: dwell-end markers, descriptors and records in
                           order
fmt_descriptors            formatter descriptor queue of 16 entries and dwell_room      memory 6.4    passes         verif-unit
product_stall_600us to     product FIFO held full from 500 us for 600 to 2,000 us:      memory 5.2    passes         verif-unit
product_stall_2000us       the reader waits on dwell_room, dwells are lost as
                           overruns and never a descriptor, every packet keeps its
                           own header
shell_clock_stop           a converter clock stopped for 5 to 400 us in every           Clocks 4.2    passes         verif-unit
                           sequencer state: the channel realigns without the host
                           and SEQUENCE_STATUS returns to 7 with the capture good
shell_restart_check        a restart alone: aligned flags of the earlier run are not    Clocks 3.1    passes         verif-unit
                           taken by the new check
shell_spi_restart          a restart written while a host converter SPI frame is on     Clocks 3.1    passes         verif-unit
                           the pins: the host frame, both sequencer frames, the
                           check passing and SEQUENCE_STATUS 7
shell_serial_rate          SSI and MDIO half periods written during a frame (MDIO in    Ports 2.3     passes         verif-unit
                           *Ports* 2.5)
shell_tap_marking          codes captured through a moving tap are marked invalid       Registers 2   passes         verif-unit
                           while the move and 32 cycles after it last
capture_window_setup,      converter capture at the setup and the hold corner of the    Budgets 4     passes         verif-unit
capture_window_hold        budget, through power-up at the reset taps and at the
                           window edges
========================== ============================================================ ============= ============== ================

The counterexample cases of the protocol models (*Protocols*, section 3.5)
map onto these testbenches as listed below. Every case of that table is
now built.

=============================================== =============== ==============================================
Case                                            Testbench       Part
=============================================== =============== ==============================================
late copy of request s-1 after s executed       host_sequence   "A late copy of 101 after 102"
two hosts, equal sequence numbers, duplicates   host_sequence   "B 106" to "A 107 reads B's register"
request after a device reset, then a late copy  host_sequence   "A after device reset" and the two after it
clock fault after the destination wrote         regbus          "clock fault N cycles after the write"
request abandoned by a ctrl_clk reset           regbus          "after control reset" quiet window
access cut by destination reset, access in      regbus          "access cut by destination reset" and the two
reset, first cycle after release                                cases after it
reader issues a read in the claim cycle         ct_claim        "claim during read, lead 1" to "lead 900"
take at completion, last sample checked         ct_claim        "take at completion"
reader stalled for two dwells sends the latest  ct_claim        "two full halves"
sample reset in mid-pulse                       ct_memory       "sample reset in mid-pulse"
=============================================== =============== ==============================================

5. Checks Seen to Fail
----------------------

Every check has been run once on a bad input. The runs are listed in the
table below. A planted fault is applied to a copy of its RTL file, never to
the tree.

=================== ==================================================== ==========================================
Test                Bad input                                            Outcome
=================== ==================================================== ==========================================
front_end           an input file renamed away (the loader is shared)    FAIL cannot open, exit 1
sram_model          address launched 10.5 ns after the edge              setup violation counted
sram_ctrl           clock phase 7.5 ns (fast corner), 10.4 ns (fast)     read hold at the pad, address
                    and 12.3 ns (slow), outside 7.61 to 10.31 ns         hold, address setup flagged
phy_model           transmit clock 0.5 ns after the data                 setup violations counted
ct_memory           ``+corrupt_expected`` (one sample bit)               1,024 mismatches per dwell
front_end           ``+corrupt_expected`` (one word bit)                 FAIL word 160
fe_arith            ``+corrupt_expected`` (one cosine, one phase)        two failures
refit               ``+corrupt_expected`` (one bin)                      FAIL gate 2 bin 44
capture             ``+corrupt_expected`` (latency off by one on V)      wrong-sample failures
capture             planted fault F014 (bit 4 of the falling target)     pointer difference 23 for 7, window
                                                                         edge crossed after the drift
capture             falling target one less (``- 5'd2``)                 latency H 21 V 20 B 20, window edge
                                                                         crossed
capture             converter wander rounded to the 1 ps time step       no path switch after the drift
                    (the model before its edges were placed at
                    absolute times)
regbus              planted fault F013 (acknowledge reset value 1)       started while ready, no reset in flight,
                                                                         ended with an error (skew 50%); passes
                                                                         with ``+sync_skew=0``
regbus              bridge that waits for the acknowledge after a reset  clock fault: done 4,087 cycles after the
                    (``!ready`` taken out of the wait)                   hold
regbus              ``+corrupt_expected`` (one read bit)                 three read failures
regbus_bus          ``+corrupt_expected`` (register word)                15 failures
host_sequence       ``+corrupt_expected`` (one response byte)            FAIL A 103
host_sequence       replay taken for any older sequence number           stale copies unanswered, C 0 after 0xffff
                                                                         not executed
host_sequence       execute on ``last + 2``                              A 101 answered with status 2, no write
eth_reset           the shell RTL before the reset fix                   no answer to the reset request, response
                                                                         FIFO 13 words with no info, transmitter
                                                                         stuck waiting for its payload
eth_reset           host counters left out of the Ethernet clear         HOST_COUNTS 0x00010007, HOST_MALFORMED 1
eth_port_reset      the Ethernet RTL before the reset fix                product packet 6 record 0 is 080a for
                                                                         0800
eth_port_reset      commit of a packet cut by a read-side reset kept     records out of place after the transmit
                                                                         reset
eth_port_reset      transmitter not told of a reset of its source FIFO   product packet 9 record 60 is 103b for
                                                                         103c
eth_port_reset      engine keeps reading a request across a command      resent request mixed with the first,
                    FIFO reset                                           register 3 holds 0xa1000003
ct_claim            ``+corrupt_expected`` (one sample bit)               one mismatch per dwell
ct_claim            reader takes either full half                        two full halves: Q read, one overrun, no
                                                                         gap flag on S
front_end_banks     coefficient writes left out                          1,057 failures
top_s_backdoor      ``+corrupt_expected`` (one time-series byte)         FAIL time-series packet 24
s_engine_lane       one written word of the vectors changed              FAIL at the write of pass 8 (step 33)
                                                                         bin 5
s_engine_lane       planted faults in the behavioural lane: REST limit   each fails at its first wrong word, port
                    65,534, done a cycle late, live cut at n > L, power  or cycle
                    row inverted, load without the kept bins, dot
                    operand unshifted or read in natural order, b port
                    read in PLAIN, ``issue_tag`` of 3 bits (refused at
                    the build)
s_engine_vector     one UPDATE word of the vectors changed               FAIL at the write of pass 34 (step 29)
                                                                         word 9
s_engine_vector     planted faults in the behavioural unit: UPDATE       each fails at its first wrong word, port
                    limit 131,070, lag sum over 62 products, words       or cycle
                    written in reverse, one dot row left out, gate
                    buffer read a cycle late
s_engine_ratio      one quotient of the vectors changed                  FAIL ratio 7
s_engine_ratio      planted faults in the behavioural unit: divisor at   each fails at its first wrong ratio or
                    29 bits, done a cycle late, done twice, result       cycle
                    changed at start
s_engine_decision   notch of trip 1 after a TRIP_B task changed          FAIL gate 4 after TRIP_B: view_notch_1
s_engine_decision   task limit of 500 cycles, planted done context + 1,  TRIP_A took 523 cycles, PROBE done for
                    task_ready never raised again                        context 4, TRIP_A not taken in 5,000
                                                                         cycles
s_engine_top        one final word of the vectors changed (replay and    FAIL gate 6 trip 2 bin 5: final field 3,
                    bench)                                               FAIL gate 6 trip 2 bin 5: final_data
s_engine_top        behavioural top reading the gate buffer from cycle   FAIL gate 0 trip 1 bin 0 (no gate matched),
                    2,150 of the slot, the header store from 2,200 (a    gate 8 for the header store
                    dwell's last gate), or the other gate bank
s_engine_top        behavioural top with done after 7 and 17 slots, one  no done by its deadline, tag 0 still in
                    word lost, one word twice, done with the last word,  flight at gate 16, done after 127 words,
                    five contexts                                        word repeated, done in the cycle of its
                                                                         last word, overrun at cycle 11,241
=================== ==================================================== ==========================================

6. Known Issues
---------------

No testbench of ``make test`` fails, and ``tests/known_failures.txt`` lists
none. The testbenches that fail or were not run outside it are listed
below.

* ``top_xcheck`` fails to build. Icarus 13 cannot compile the structure
  assignment patterns of ``rsp_core_s``, the member selects of function
  results in ``rsp_s_sequencer`` or the unpacked array parameter of
  ``rsp_s_block_store``. The four-state run of the release checks
  (``make fourstate``, *Release Checks*, section 4) takes the yosys
  elaboration of the same RTL and passes for both images at 4aa8885.
* ``top_s_full`` and ``ct_memory_full`` (``make verif-full``) were not run.
  The full-size image run takes about ten hours of simulation. The front
  end alone was run bit-exact on a full-size dwell pair (*Front End RTL*,
  section 3).

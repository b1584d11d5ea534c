..
   ----------------------------------------------------------------------
   release_checks.rst : release checks of the RTL and netlists
   ----------------------------------------------------------------------

Release Checks
==============

1. Design
---------

A release is checked by four runs beside the timing and bitstream runs of
the flow. Each is a make target in the full-size list (``make full``), and
each fails when it cannot run, when a testbench it needs is missing or
fails, or when a tool stops. The scripts and testbenches are in
``tests/release`` and write only to ``build/release``. The configuration
flash image that the flow builds from the routed images is checked as
described in section 6.

The targets are listed in the table below, with the run time and the status
of the last run on this machine (15 cores shared, Verilator 5.046,
Icarus 13, yosys 0.69).

================= ======================================== ========= ==============================================
Target            Checks                                   Run time  Status
================= ======================================== ========= ==============================================
``coverage``      90% of the RTL lines reached             7 min     passes: 98.0% at bfa479a, section 2.3
``netlist-smoke`` golden and variant S netlists answer     24 min    passes at bfa479a, section 3.3
                  over the PHY and pulse the triggers
``fourstate``     no unknown control output after every    21 min    passes at 4aa8885, section 4.3
                  reset release
``rates``         stated rates, measured in simulation     14 min    passes at 89ef14e, products included
                                                                     (section 5)
================= ======================================== ========= ==============================================

Each target takes 7 to 24 minutes, so none is in the CI list. They run in
``make full``.

2. Line Coverage
----------------

2.1 Method
~~~~~~~~~~

Every Verilator testbench of the unit and top-level groups of
``tests/run_verif.py`` is built again with ``--coverage-line``, together
with the Verilator shell testbench of ``tests/unit/shell``, the core S
self-checks of ``tests/unit/s_selfcheck`` and the pin-level image
testbench ``tests/release/tb_release.sv`` on ``rsp_top_g``. The build flags
are those of ``run_verif.py``, and ``tests/release/coverage.vlt`` turns
coverage off in every file under ``tests/``. Only rtl/ lines are counted.

A testbench counts only if it ends with ``N passed, 0 failed`` (or its own
``PASS`` line) and wrote its coverage data. A testbench that fails, does
not build, or needs a unit that is not written yet is listed, its lines
are not counted, and the target fails.

Files that no testbench reaches must still count against the total. A
census build of every file in rtl/ (Verilator, every unreferenced module a
top, ended at time zero by ``census_stop``) gives all coverage points, which
are merged at count zero. ``verilator_coverage --write-info`` merges the
data, and a line is covered when its ``DA`` count is above zero. The
annotated sources are written to ``build/release/coverage/annotated``.

2.2 Limits
~~~~~~~~~~

Verilator gives line points to procedural blocks and branches only.
Continuous assignments and instances carry none, so ``eth_port.sv``,
``rsp_top_g.sv`` and the three packages have no lines in the count.

2.3 Result
~~~~~~~~~~

The total and the testbenches that were not counted are recorded in the
coverage run record with the commit. At commit bfa479a the run passed with
98.0% of 7,241 lines in 412 s, with every testbench counted. The files
below 90% are the notch decision of the band decision (74.8%), the control
and sample register files (79.9% and 85.3%) and the sample FIFO (75.0%).
A file that stops the census build is left out of the census, named, and
fails the run.

3. Netlist Smoke Test
---------------------

3.1 Netlist
~~~~~~~~~~~

The image netlist of the flow (``build/flow/<image>/<top>.json``, made by
``make synth-g`` or ``make synth-s``) is written to Verilog by yosys
(``read_json``, ``write_verilog -noattr``) and simulated in Icarus, or in
Verilator with ``--simulator verilator``. Cells are simulated with the
models listed in the table below.

===================================== ===============================================================
Cells                                 Model
===================================== ===============================================================
LUT4, TRELLIS_FF, CCU2C,              ``common_sim.vh`` and ``ccu2c_sim.vh`` of the yosys ECP5
TRELLIS_DPR16X4                       library, read where they lie with ``NO_INCLUDES`` defined
DP16KD                                ``tests/release/DP16KD.v`` (widths 9, 18 and 36, no output
                                      register, write modes, INITVAL contents), because
                                      ``cells_sim.v`` holds DP16KD only as an empty module
IDDRX1F, ODDRX1F, EHXPLLL, DELAYF,    behavioural models of ``tests/models``
USRMCLK
MULT18X18D                            ``tests/release/MULT18X18D.v`` (input, pipeline and output
                                      registers, signed operands; shift and cascade inputs stop
                                      the run)
``$_TBUF_``                           ``tests/release/tbuf.v``
===================================== ===============================================================

Parameters of the device cells that a behavioural model does not declare
are removed before the netlist is written, and named in the log. For the
golden image these are ``GSR`` of IDDRX1F and ODDRX1F and
``INT_LOCK_STICKY``, ``PLL_LOCK_DELAY``, ``PLL_LOCK_MODE``, ``REFIN_RESET``
and ``SYNC_ENABLE`` of EHXPLLL. A cell type without any model stops the
run.

3.2 Testbench
~~~~~~~~~~~~~

``tb_release.sv`` drives the image through its pins only: the 25 MHz board
oscillator, the 100 MHz sample reference, three converter models, the SRAM
model behind a 3.5 ns clock delay, the two SSI encoders and its own RGMII
PHY. The PHY sends ARP and UDP frames with correct checksums and FCS, and
receives and checks every frame the image sends. The sequence is:

#. ARP requests every 50 us from 300 us until one is answered.
#. ``IDENTITY`` read, ``RSP`` and the image letter.
#. ``SEQUENCE_STATUS`` polled until the sequencer runs and no domain is held.
#. ``LED`` written and seen on ``led[7:4]``.
#. ``SERIES_GATES`` (back-end domain) written and read back.
#. PRT 2,000, 32 gates, range zero 400 (inside the settings rules of
   *Front End RTL*, section 4), 16-pulse dwells, trigger 0 enabled, ``RUN``
   set. Four triggers must follow at 20.000 us, and ``TIMING_STATUS`` must
   show the pulse count. Variant S must also send a time-series packet
   within 300 us of ``RUN``, because the front end's delay line holds every
   pulse for 9,601 cycles.
#. No frame from the image with a bad FCS or an unknown byte.

Register accesses follow the host protocol of *Host Interface*, section
2.1, one access per request. The first request opens the host's table
entry without executing, so it is sent again with the sequence number the
answer gives.

3.3 Result
~~~~~~~~~~

The target simulates in Verilator. Icarus takes the same netlist and models
(``--simulator icarus``) in about 34 minutes for the golden image. Results
of the last runs are listed in the table below.

=================================== ========== ======== ========== ==========================================
Run                                 Simulator  Time     Commit     Result
=================================== ========== ======== ========== ==========================================
``rsp_top_g`` netlist               Verilator  195 s    bfa479a    11 passed, 0 failed
``rsp_top_s`` netlist               Verilator  1,076 s  bfa479a    12 passed, 0 failed, one time-series
                                                                   packet, 20 frames with a good FCS
``rsp_top_g`` netlist, bit 1 of the Verilator  261 s    f80aee0    9 passed, 2 failed (``IDENTITY`` reads
register read data undriven                                        0x52535045, sequencer status wrong)
``rsp_top_g`` netlist               Icarus     2,019 s  f80aee0    11 passed, 0 failed
=================================== ========== ======== ========== ==========================================

4. Four-State Run
-----------------

4.1 Method
~~~~~~~~~~

The same testbench runs on the RTL in Icarus with ``RELEASE_FOURSTATE``
defined and no register initialization option. Four groups of control
outputs are watched, each from 16 cycles of its own clock after every
release of its domain's reset until that reset rises again. Any X or Z bit
in a watched group is a failure. The groups are listed in the table below.

=========== =============== ===================================================================
Domain      Clock           Outputs
=========== =============== ===================================================================
control     ``ctrl_clk``    ``adc_spi_sclk``, ``adc_spi_mosi``, ``adc_spi_cs_n``, ``led``, ``mdc``,
                            ``phy_reset_n``, ``ssi_clk``, ``programn_request``, ``flash_cs_n``,
                            ``flash_mosi``, ``flash_wp_n``, ``flash_hold_n``
sample      ``sample_clk``  ``trigger``
back end    ``backend_clk`` ``sram_clk``, ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``,
                            ``sram_adv_ld_n``, ``sram_cke_n``, ``sram_zz``, ``sram_mode``,
                            ``sram_bw_n``, ``sram_address``
Ethernet    ``eth_tx_clk``  ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
=========== =============== ===================================================================

After the smoke sequence the host resets the sample and back-end domains
(``SEQUENCE_CONTROL`` bits 1 and 2), so those two groups are checked after
a second release as well. The run fails unless each domain was released
(twice for the sample and back-end domains) with no unknown output.

4.2 Icarus and the RTL
~~~~~~~~~~~~~~~~~~~~~~

Icarus 13 does not accept the RTL as written. The run therefore takes the
RTL through the yosys SystemVerilog frontend (``read_slang``, ``proc``,
``flatten``, ``bwmuxmap``, ``opt_clean``), unmapped, and simulates the
result. ``SYNTHESIS`` is defined for that elaboration, because yosys
cannot elaborate the ``$error`` checks that the RTL keeps under ``ifndef
SYNTHESIS``. The multipliers are then MULT18X18D cells with the model of
``tests/release``, and the golden elaboration is the same either way.
Registers without a reset or initial value start at X as in the source.
Conditions become multiplexers, whose select at X gives X rather than the
else branch, so this run is stricter than an event simulation of the
source. The target still compiles the sources directly each time and
prints what Icarus rejects. At commit 4aa8885 these are the structure
assignment patterns of ``rsp_core_s`` (lines 237 to 257), the unpacked
array parameter of ``rsp_s_block_store`` (line 57) and the member selects
of function results in ``rsp_s_sequencer`` (lines 766, 1348 to 1357 and
1404).

4.3 Result
~~~~~~~~~~

At commit 4aa8885 both images pass: the golden image in 108 s (15 checks)
and variant S in 1,105 s (16 checks, one time-series packet, 20 frames with
no bad FCS and no unknown byte). Every domain is released with no unknown
control output. Without the zero start of the matched-filter coefficient
RAM (*Front End RTL*, section 5) the variant S run fails: the unknown
coefficients reach the SRAM write data and the time-series payload, and
the run reports unknown Ethernet outputs, 10 bad frames and 1,790 unknown
control outputs in domain 3.

5. Rates
--------

5.1 Levels
~~~~~~~~~~

The target measures at two levels. The settings are the full size in
both: D = 10, 2,048 gates, 64-pulse dwells, PRT 83,968 samples (range zero
1,024, so pulses follow at the highest gate rate), and the time series of
H1 and V1 over gates 0 to 1,679, which is 160 Mb/s of samples.

The chain run (``tests/release/tb_rate_chain.sv``) contains
``timing_generator``, ``rsp_front_end``, ``ct_memory`` with ``sram_ctrl``
and the SRAM board model, and ``eth_port`` with its RGMII transmitter. The
corner turn is read at full speed, because no core takes its stream.

The image run is ``tb_release.sv`` with ``RELEASE_RATE`` on the RTL of
``rsp_top_s``. It reaches the settings over the host port and measures at
the pins and at the front end's ports.

In both runs dwell 1 is measured whole, from its first trigger to the first
trigger of dwell 2 (53.740 ms). Counts are taken at the event: converter
samples marked good per sample clock, gate words leaving recoherence, SRAM
commands on ``sram_clk``, and the UDP payload bytes of frames at the RGMII
pins whose FCS checks.

5.2 Result
~~~~~~~~~~

The measured rates of ``make rates`` at commit 89ef14e, which passed in
13.8 minutes, are listed in the table below.

================================== ================ ============================== ==============================
Quantity                           Required         Chain run                      Image run
================================== ================ ============================== ==============================
converter samples                  3 x 100 MS/s     100.000 MS/s into the front    100.000 MS/s per channel
                                                    end, 3 channels                after capture
gates and pulses                   2,048 gates,     64 pulses of 2,048 gates       64 pulses of 2,048 gates
                                   64-pulse dwells
in-pulse gate rate, D = 10         2.5 M/s per      2.5000 M/s, slowest pulse      2.5000 M/s, slowest pulse
                                   channel
SRAM writes                        10 M/s           10.000 M/s within pulses;      524,288 in the dwell
                                                    524,288 in the dwell           (9.756 M/s averaged)
SRAM reads                         10 M/s           524,288 in the dwell,          524,288 in the dwell
                                                    75.4 M/s while active          (9.756 M/s averaged)
time series over RGMII             up to 160 Mb/s   160.06 Mb/s, none dropped      160.06 Mb/s, none dropped
products over RGMII                about 10 Mb/s    not measured (no core)         9.76 Mb/s (65,536 bytes)
run time                                            149 s                          682 s
================================== ================ ============================== ==============================

The dwell averages of 9.756 M/s are below 10 M/s only by the dead time
between pulses (1,024 of 83,968 samples).

6. Configuration Flash Image
----------------------------

6.1 Method
~~~~~~~~~~

``make boot-image`` is in the full-size list. It packs the routed variant S
image of ``SEED`` and the golden image of the reference seed with
``ecppack --compress --bootaddr 0x000000`` and writes them into one 16 MiB
file, ``build/flow/boot/flash.bin``, at the addresses of the flash map in
*Ports*, section 2.4. ``scripts/boot_image.py`` assembles the file and then
reads it back. ``ecpmulti`` is not used, because with a golden image it
points the primary image's next address at the golden image and needs a
third image, while the map reloads the primary slot on PROGRAMN. The jump
record written by the script was compared with the one ``ecpmulti``
writes for the same address, and the first 58 bytes are the same.

The read-back checks are listed in the table below. Any failed check fails
the target.

=========================== ==========================================================
Check                       Passes when
=========================== ==========================================================
``size``                    the file is exactly the flash size
``map``                     every slot lies inside the flash, no two overlap, image
                            slots start on 64 KiB sectors and the jump record lies
                            in the last sector
``<image>_at_<address>``    the slot holds 256 bytes of 0xFF and then the packed
                            bitstream, byte for byte
``<image>_tail_erased``     the rest of the slot is 0xFF
``<image>_multiboot``       ``ecpunpack`` reads control register 0 with the
                            multi-boot bit (0x00100000) set
``<image>_next_address``    ``ecpunpack`` reads ``BOOTADDR`` 0, the primary slot
``variant_m_erased``        the variant M slot is 0xFF
``jump_to_golden``          the last 256 bytes hold the jump to 0xC00000
``outside_slots_erased``    no byte outside the slots is written
=========================== ==========================================================

6.2 Result
~~~~~~~~~~

Variant S has no routed image yet, so ``make boot-image`` cannot run and
fails. ``make boot-image-flowtest`` builds the same map with the golden
image in both the primary and the golden slot. It is a test of the flow
only and is not a release image. On the golden image of commit a906372
(seed 1, every clock met) it passed all 13 checks, with a compressed
bitstream of 566,464 bytes in each slot.

7. Checks Seen to Fail
----------------------

Each check was run once on a bad input and failed, as listed in the table
below.

============== ================================================== ====================================================
Check          Bad input                                          Outcome
============== ================================================== ====================================================
coverage       ``--only release_g``, one testbench                ``FAIL total line coverage 33.3% is below 90%``,
                                                                  files below 90% listed; at ``--threshold 1``
                                                                  that line is gone
netlist-smoke  golden netlist with the driver of bit 1 of the     ``FAIL IDENTITY status 0 value 0x52535045`` and
               register read data removed (``--break-net``)       ``FAIL SEQUENCE_STATUS``, 9 passed, 2 failed
fourstate      ``--plant-x``, trigger 1 forced to X for four      ``FAIL domain 1: 3 releases, 1 unknown control
               sample clocks after ``RUN``                        outputs after 16 cycles``
fourstate      variant S with the matched-filter coefficient RAM  ``FAIL 29 frames from the image, 10 FCS errors``
               left unknown                                       (frames with an unknown byte) and unknown
                                                                  Ethernet outputs, 13 passed, 3 failed
rates          ``+decimation=11`` at the same PRT                 7 of 8 checks fail, ``7636 SRAM writes in the
                                                                  dwell, want 524288``, 2 partial pulses
boot-image     golden image moved from 0xC00000 to 0x800000       ``result boot fail golden_at_c00000``, with the
                                                                  multi-boot, next-address and outside-slot checks
boot-image     file 256 bytes short                               ``result boot fail size``
boot-image     one byte of the jump address changed               ``result boot fail jump_to_golden``
boot-image     one byte written in the variant M slot             ``result boot fail variant_m_erased``
boot-image     a 64 Mbit flash                                    the build stops: ``golden ends at 0xff0000,
                                                                  beyond the flash``
boot-image     primary packed without ``--bootaddr``              ``result boot fail primary_multiboot``
============== ================================================== ====================================================

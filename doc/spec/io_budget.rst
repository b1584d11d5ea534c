..
   ----------------------------------------------------------------------
   io_budget.rst : timing budgets of the SRAM and RGMII interfaces
   ----------------------------------------------------------------------

External Interface Timing Budgets
=================================

1. Method
---------

nextpnr times every path that starts and ends at a register inside the
device, but it does not time a pin against an external component. The two
synchronous external interfaces, the SRAM and RGMII, are therefore budgeted
here by hand. Every register that meets a pin sits in the I/O logic beside
its pad, so the internal part of each path is fixed by the device and does
not change from one placement to the next.

The pin registers carry the ``syn_useioff`` attribute, so nextpnr places
each of them in the I/O logic of its pad or stops with an error. The one
exception is the tristate control of the SRAM data pins, which the I/O
logic accepts only from an explicit pad cell. It stays in the fabric, and
its routing is budgeted in section 2.5.

Figures that do not come from this design are assumed. They are marked
*(assumed)* where they first appear and must be replaced by the figures of
the chosen parts and of the board layout before the budget is signed off.
A negative margin anywhere in this document is a failure.

2. SRAM
-------

2.1 Figures
~~~~~~~~~~~

The SRAM is a 1M x 36 pipelined ZBT part. The figures used are listed in the
table below.

================================================ ======== ======== ==============
Figure                                           Min      Max      Source
================================================ ======== ======== ==============
Clock period T (backend_clk, 90 MHz)             11.111            design
SRAM input setup tS                                       1.4 ns   assumed
SRAM input hold tH                                        0.4 ns   assumed
SRAM clock to data valid tCO                              3.2 ns   assumed
SRAM data hold after clock tDOH                  1.5 ns            assumed
SRAM clock to low impedance tCLZ                 1.3 ns            assumed
SRAM clock to high impedance tCHZ                         3.0 ns   assumed
FPGA I/O register clock to pad tOUT              2.0 ns   3.5 ns   assumed
Skew between two output pads of one bank                  0.3 ns   assumed
Board trace, FPGA to SRAM or back                0.5 ns   1.0 ns   assumed
Mismatch between clock and address traces                 0.1 ns   assumed
FPGA input register setup at the pad tSUI                 1.0 ns   assumed
FPGA input register hold at the pad tHI                   1.0 ns   assumed
Tristate register in the fabric, clock to pad    2.0 ns   7.5 ns   assumed
================================================ ======== ======== ==============

The forwarded clock leaves through an ODDRX1F with D0 = 1 and D1 = 0,
clocked by ``sram_clk_shifted``. That copy of backend_clk is delayed by the
phase ``P`` (in ns) and takes the same kind of output path as the address,
so the clock and address pads differ only by the pad skew and the trace
mismatch, ``d = 0.3 + 0.1 = 0.4 ns``.

2.2 Address, control and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command is registered into the I/O logic at backend_clk edge ``k`` and is
sampled by the SRAM at its own edge ``k``, which follows the command by
``P`` to within ``d``. Write data is registered at edge ``k + 2`` and is
sampled at SRAM edge ``k + 2`` in the same way, so one pair of limits covers
both.

.. code-block:: text

   setup   P - d >= tS          P >= 1.4 + 0.4        = 1.80 ns
   hold    T - P - d >= tH      P <= 11.111 - 0.8     = 10.31 ns

2.3 Read data
~~~~~~~~~~~~~

The SRAM drives the data of a read registered at its edge ``k`` after its
edge ``k + 1`` and holds it until after edge ``k + 2``. Seen at the FPGA pad,
relative to backend_clk edge ``k``, the data is valid from
``T + P + tOUTmax + 1.0 + tCO + 1.0 = T + P + 8.7`` ns until
``2T + P + tOUTmin + 0.5 + tDOH + 0.5 = 2T + P + 4.5`` ns. Capture at edge
``k + 2`` would need ``P <= 1.41`` ns, which the setup limit of section 2.2
forbids. The input register therefore captures at edge ``k + 3``
(``READ_CAPTURE = 3``).

.. code-block:: text

   setup   T + P + 8.7 + tSUI <= 3T     P <= 2T - 9.7      = 12.52 ns
   hold    2T + P + 4.5 >= 3T + tHI     P >= T - 3.5       = 7.61 ns

2.4 Phase of the forwarded clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both windows together give ``7.61 ns <= P <= 10.31 ns``, centred at
8.96 ns (290 degrees). With the PLL's VCO at 720 MHz a coarse phase step is
45 degrees and a fine step 5.6 degrees, so ``P`` is set to 6.5 VCO cycles,
292.5 degrees or 9.03 ns. The margins at that phase are listed below.

================================ ============= ==========
Check                            Limit         Margin
================================ ============= ==========
Address and write-data setup     P >= 1.80     7.23 ns
Address and write-data hold      P <= 10.31    1.28 ns
Read-data setup at edge k + 3    P <= 12.52    3.49 ns
Read-data hold at edge k + 3     P >= 7.61     1.42 ns
================================ ============= ==========

2.5 Bus turnaround
~~~~~~~~~~~~~~~~~~

The FPGA drives the data pins for one cycle, from edge ``k + 2`` of a write
command, and the SRAM drives them for the cycle after its edge ``k + 1`` of
a read command. The FPGA's turn-on and turn-off follow its tristate
register, which sits in the fabric (2.0 to 7.5 ns from clock to pad). The
controller leaves one command slot idle at every change of direction. The
overlap with and without that slot is shown below, taking the latest
turn-off against the earliest turn-on.

================================ ================= =================
Change                           Without idle slot With idle slot
================================ ================= =================
Write, then read                 6.8 ns overlap    4.3 ns clear
Read, then write                 2.9 ns overlap    8.2 ns clear
================================ ================= =================

The write-then-read figure compares the FPGA's turn-off at
``3T + 7.5 + 1.0`` with the SRAM's turn-on at ``2T + P + tOUTmin + 0.5 +
tCLZ = 3T + 1.72`` (3T + 12.83 with the idle slot). The read-then-write
figure compares the SRAM's turn-off at ``2T + P + tOUTmax + 1.0 + tCHZ =
3T + 5.42`` with the FPGA's turn-on at ``3T + 2.0 + 0.5`` (4T + 2.5 with the
idle slot). All times are relative to the edge that registers the first of
the two commands.

2.6 Bandwidth
~~~~~~~~~~~~~

At the highest gate rate the corner turn writes 10 M words/s and reads
10 M words/s, 22% of the 90 M command slots. The controller keeps one
direction for up to 8 commands while the other direction waits, so when
both directions are busy it spends 18 slots on 16 commands, 80 M words/s
or four times the load. The sample FIFO of 512 words absorbs the longest
wait of a write, which is 9 slots.

3. RGMII
--------

3.1 Figures
~~~~~~~~~~~

The figures used are listed in the table below.

================================================ ======== ======== ==============
Figure                                           Min      Max      Source
================================================ ======== ======== ==============
Clock period (125 MHz), half period              4.0 ns            design
PHY input setup at its pins                      1.0 ns            assumed
PHY input hold at its pins                       1.0 ns            assumed
Skew between two output pads of one bank                  0.3 ns   assumed
Mismatch between clock and data traces                    0.1 ns   assumed
PHY output skew, data against RXC                         0.5 ns   assumed
eth_rx_clk insertion, pad to IDDRX1F             1.8 ns   3.2 ns   assumed
Data input path, pad to IDDRX1F                  0.6 ns   1.0 ns   assumed
IDDRX1F setup and hold at the cell               0.2 ns            assumed
================================================ ======== ======== ==============

3.2 Transmit
~~~~~~~~~~~~

The data and TX_CTL leave through ODDRX1F cells on eth_tx_clk, and TXC
leaves through an ODDRX1F with constant data on the 90 degree copy, 2.0 ns
later. The PHY's own transmit delay is disabled. Each clock edge therefore
sits 2.0 ns after a data transition, within ``0.3 + 0.1 = 0.4 ns``.

.. code-block:: text

   setup   2.0 - 0.4 - 1.0           = 0.6 ns
   hold    4.0 - 2.0 - 0.4 - 1.0     = 0.6 ns

3.3 Receive
~~~~~~~~~~~

The PHY runs with its receive delay disabled, so RXD and RX_CTL change
within 0.5 ns of each RXC edge. The clock reaches the IDDRX1F cells through
the primary clock network from a PCLK pin, and its insertion delay, less the
data input path, places the capture edge 0.8 to 2.6 ns after the data
transition.

.. code-block:: text

   setup   0.8 - 0.5 - 0.2           = 0.1 ns
   hold    4.0 - 2.6 - 0.5 - 0.2     = 0.7 ns

The setup margin of the receive path is the smallest in this document and
rests entirely on assumed figures. If the routed insertion delay or the
PHY's skew is worse, a fixed DELAYG on each data and control input moves
the window, and the figure is settled against the routed design.

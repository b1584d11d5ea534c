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
resets of both of its domains (section 7).

2. Block Ports
--------------

2.1 ct_memory
~~~~~~~~~~~~~

The ports of ``ct_memory`` are listed in the table below. The SRAM pins are
driven from registers with no logic between the register and the port.
They carry ``syn_useioff``, so nextpnr places them in the I/O logic, and the
shell must connect them to their pads with nothing in between. Each data
bit is a tristate pad driven from ``sram_dq_out`` and released while
``sram_dq_t`` is high, and its input goes to ``sram_dq_in``. The shell ties
the SRAM's clock enable, ZZ and mode pins.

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
dwell_flags                 out   8       backend_clk   flags of section 5.2
dwell_room                  in    1       backend_clk   the formatter can queue one more descriptor, section 6.4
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
status_dwells_written       out   16      backend_clk   dwells completed by the writer, wraps
status_dwells_read          out   16      backend_clk   dwells ended by the reader, wraps
sram_clk                    out   1       (forwarded)   ODDRX1F output, connect to the pin only
sram_address                out   20      backend_clk
sram_ce_n                   out   1       backend_clk   chip enable, low for a read or a write
sram_we_n                   out   1       backend_clk
sram_adv_ld_n               out   1       backend_clk   held low, every access loads an address
sram_bw_n                   out   4       backend_clk   byte writes, tied low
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
clear_ctrl                  in    1       ctrl_clk      host reset of the Ethernet domain, clears the
                                                        host counters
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
dwell_room                  out   1       backend_clk   descriptor queue has room, section 6.4
ts_*                        in            backend_clk   time-series tap from ct_memory
status_rx_frames            out   16      eth_rx_clk    frames accepted, wraps
status_rx_errors            out   16      eth_rx_clk    receive errors (section 6.2), wraps
status_ts_dropped           out   16      backend_clk   time-series packets dropped, wraps
status_host_requests        out   16      ctrl_clk      requests executed, wraps
status_host_replays         out   16      ctrl_clk      duplicate requests answered from the table
status_host_malformed       out   16      ctrl_clk      requests dropped as malformed
=========================== ===== ======= ============= =================================================

status_rx_frames, status_rx_errors and the other counters wrap at 2**16 and
are cleared by the reset of their own domain. The three host counters are
also cleared by ``clear_ctrl``.

3. SRAM Controller
------------------

3.1 Ports
~~~~~~~~~

``sram_ctrl`` runs on backend_clk and serves one write port and one read
port. Its user ports are listed in the table below. A transfer takes place
in a cycle where valid and ready are both high, and ready may depend on
valid. Read data returns in order, exactly five cycles after the read
transfer, with no back-pressure, so a user reserves room for it before it
issues the read.

=============== ===== ===== =====================================================
Port            Dir   Width Meaning
=============== ===== ===== =====================================================
wr_valid        in    1     write request
wr_ready        out   1     write accepted this cycle
wr_address      in    20    word address
wr_data         in    36
rd_valid        in    1     read request
rd_ready        out   1     read accepted this cycle
rd_address      in    20
rdata_valid     out   1     read data, five cycles after the read transfer
rdata           out   36
=============== ===== ===== =====================================================

3.2 Command timing
~~~~~~~~~~~~~~~~~~

A transfer in cycle ``c`` is registered into a command register in the
fabric at the end of that cycle, and into the I/O logic at the end of the
next (edge ``k``). The pins then carry the command for one cycle:
``sram_ce_n`` low, ``sram_we_n`` low for a write, and the address. ``sram_adv_ld_n`` and
``sram_oe_n`` are tied low, and so are the byte writes, which the SRAM
samples only with a write. Write data is registered at edge ``k + 2`` and
``sram_dq_t`` is low for that one cycle only. Read data is captured by the
input register at edge ``k + 3`` and is presented on ``rdata`` in cycle
``c + 5``. The capture edge follows from the I/O budget (``READ_CAPTURE =
3``), which also sets the phase of ``sram_clk_shifted`` to 292.5 degrees
(9.03 ns after backend_clk). In reset ``sram_ce_n``, ``sram_we_n`` and
``sram_dq_t`` are high and both ready outputs are low.

3.3 Scheduling
~~~~~~~~~~~~~~

The rules below fix the order in which requests are served.

* A command of the other direction than the previous command is never
  issued in the next cycle. One cycle is left without a command, so the
  FPGA and the SRAM never drive the data pins together.
* When only one port requests, it is served every cycle (after the idle
  cycle of a direction change).
* When both ports request, the controller keeps the direction of the last
  command until 8 commands in a row have gone that way, then changes.

The order of a read and a write to the same word in flight is not defined.
The corner turn never reads a half that is being written, so the case does
not arise.

4. Sample-to-Back-End FIFO
--------------------------

``fifo_sample`` carries the 38-bit recohered words of the section "Recohered
stream and pulse header" of the word-format specification from sample_clk
to backend_clk. It holds 512 words of 39 bits in two EBR. Bit 38 is the
lost flag, and bits 37:0 are the word as received.

The write side never stalls. It admits a word when the FIFO has room and
the word either starts a pulse (bit 37) or belongs to a pulse whose earlier
words were all admitted. Every other word is dropped. The first pulse start
admitted after a dropped word carries the lost flag, so the reader learns
that the pulse before it, or more than one pulse, was cut. A pulse that
meets a full FIFO is counted once in ``status_overflow_pulses``. Words that
arrive while either side is in reset are dropped, and the first pulse start
after the reset carries the lost flag.

The read side is a first-word-fall-through port (``out_valid``,
``out_ready``, ``out_word``, ``out_lost``) and ``out_in_reset``, which is high
while the FIFO is held in reset from either domain. In ``ct_memory`` a
two-entry register slice (``fifo_skid``) follows it, so the EBR output only
meets a register, and ``out_in_reset`` empties the slice together with the
FIFO, so no word from before a reset reaches the writer.

5. Corner Turn
--------------

5.1 Writer
~~~~~~~~~~

The writer takes words from the sample FIFO. A pulse start (bit 37) with
pulse number 0 begins a dwell. The writer claims a half (section 5.3) and
writes the four header words of every pulse into the header EBR at
``{half, pulse, word}``, and every sample to the SRAM at ``{half, stream,
gate, pulse}``, where the stream is the word's position within its gate
(H1, V1, H2, V2) and the gate counts from 0. The gate count of the pulse is
taken from header word 1. Pulses are framed by the start flag, never by
counting words alone. A pulse is complete after ``4 * gate count`` samples.
The dwell is complete one cycle after the last sample of the pulse whose
number equals the dwell length minus one was handed to the SRAM port, which
is the write stage of that sample, and the half then passes to the reader.
The reader's first SRAM read follows at least 64 header cycles later, long
after that write has reached the SRAM.

Every word that does not continue the open dwell exactly cuts it. A cut
dwell is dropped whole: its half returns to empty, nothing of it reaches
the reader, and the writer drops words until the next pulse 0, which claims
the same half again. The cases are listed in the table below.

====================================================== ============================================
Case                                                   Outcome
====================================================== ============================================
pulse start before the current pulse is complete       dwell cut, pulse counted in
                                                       ``status_partial_pulses``
pulse start with the lost flag, another dwell number,  dwell cut
a pulse number other than the previous plus one, or
another dwell length
gate count differs from that of pulse 0                dwell cut
header word where a sample is due, or the reverse      dwell cut
a word between two pulses of the dwell that is not a    dwell cut
pulse start
pulse 0 while a dwell is open                          open dwell cut, the new dwell claims its half
sample FIFO reset (sample domain reset)                open dwell cut, pulse counted if open
back-end reset                                         both halves empty, wait for pulse 0
====================================================== ============================================

Words after the last pulse of a complete dwell and before the next pulse 0
are dropped without effect. A dwell whose pulse 0 start never reaches the
writer is therefore never claimed, and its later pulses are dropped in the
same way without setting the gap flag of section 5.2.

Each word waits one cycle in a decode register of the writer, where the
pulse-start fields are compared with the open dwell's number, next pulse
and length, and the gate count with that of pulse 0. The sequencer acts on
these flags in the next cycle. A flag is computed from the writer's state
one word early, which matters only behind a pulse start, and a word there
meets the header state, in which any pulse start cuts the dwell.

Every sample written to the SRAM is also presented on the time-series tap
(``ts_*``) in the cycle after it is written. ``ts_pulse_end`` marks the last
sample of a complete pulse.

5.2 Reader
~~~~~~~~~~

The reader takes the half that was completed last, reads words 0, 1 and 3
of pulse 0 from the header EBR for the dwell number, dwell length, gate
count and angles, and sends the dwell on the corner-turn stream in the
order of the unit boundaries specification: the four header words of pulses
0 to L-1, then for every gate the pulses 0 to L-1 of H1, H2, V1 and V2,
then the dwell-end marker. When it has read the last header it emits the
dwell descriptor (``dwell_valid`` for one cycle), before the first sample
read. The flags of the descriptor are
listed below.

===== ==================================================================
Bit   Meaning
===== ==================================================================
0     gap: a dwell was cut or lost to an overrun since the previous
      dwell taken by the reader
1     burst valid clear in at least one pulse
2     trip-2 valid clear in at least one pulse
3     trip-1 valid clear in at least one pulse
4     AFC step applied in at least one pulse
5     converter overrange in at least one pulse
6     dwell lost to an overrun before its headers were sent
7     zero
===== ==================================================================

The reader keeps a 16-entry output queue and issues a read only when the
queue and the reads in flight leave room for its data, so ``ct_ready`` may
be held low for any time. The half is released when the data of its last
read has returned, and the dwell-end marker follows with bit 0 clear.

If the writer claims the half while the reader holds it, the reader stops
at once. Reads are issued against a registered copy of the ownership, so
one more read may leave in the cycle of the claim. Reads still in flight,
that one included, are discarded, and the dwell-end marker
follows with bit 0 set, after a dwell descriptor with bit 6 set if none was
sent yet. Every dwell-end marker therefore has exactly one descriptor
ahead of it, and the core must end every dwell on the product stream with
``pr_last``, also a dwell that ended early. The reader takes a dwell only
while ``dwell_room`` is high. A dwell left untaken is claimed by the writer
as an overrun, so a long product stall loses dwells, never descriptors.

5.3 Half ownership
~~~~~~~~~~~~~~~~~~

Each half is empty, writing, full or reading. The writer never waits. Its
claim at a pulse 0 takes the next half whatever that half holds, and wins
over a reader's take in the same cycle. The events are listed in the table
below.

================================ ==========================================================
Event                            Effect
================================ ==========================================================
claim                            next half becomes writing. If it was full, that dwell is
                                 lost. If it was reading, the reader ends its dwell as
                                 invalid. Either case counts in ``status_overruns``.
dwell complete                   writing half becomes full, the next half is the other one
dwell cut                        writing half becomes empty and stays the next half
take                             the half completed last becomes reading, when it is full
release                          reading half becomes empty
back-end reset                   both halves empty, next half 0
================================ ==========================================================

The reader takes only the half completed last, so an older full half is
left for the writer to claim, and the products always come from the latest
complete dwell.

5.4 Bandwidth
~~~~~~~~~~~~~

At the highest gate rate the writer needs 10 M samples/s and the reader
10 M samples/s. An isolated write between reads costs three command slots
(idle, write, idle), so even when every write is isolated the two together
use ``3 x 10 + 10 = 40`` M of the 90 M slots per second. When both sides
have work queued the controller runs 8 commands per direction, 18 slots for
16 commands, which gives 80 M words/s. The sample FIFO holds 512 words, 51
us at 10 M words/s, far more than the longest wait of a write (9 slots).

6. Ethernet
-----------

6.1 Link
~~~~~~~~

The port runs gigabit RGMII only, one byte per cycle of eth_rx_clk and
eth_tx_clk. ``eth_rgmii_rx`` captures RXD and RX_CTL in IDDRX1F cells: the
rising-edge half gives bits 3:0 and RX_DV, the falling-edge half bits 7:4
and RX_DV xor RX_ER. ``eth_rgmii_tx`` drives TXD and TX_CTL from ODDRX1F
cells on eth_tx_clk in the same arrangement, and TXC from an ODDRX1F with
constant data on the 90 degree copy. The PHY's internal delays are off in
both directions (I/O budget, section 3).

6.2 Receive
~~~~~~~~~~~

``eth_mac_rx`` waits for the end of any frame in progress after reset,
then takes any number of 0x55 bytes followed by 0xD5. The frame that follows is
passed on byte by byte, FCS included, and checked at its end: the FCS
residue must be correct, RX_ER must not have been seen, and the length must
be 64 to 1,522 bytes. ``eth_rx_parse`` accepts exactly the frames below and
writes them into the command FIFO. Its checks are registered at the end of
the frame, and the frame is committed in the next cycle only if the MAC found
it good. Every other frame is dropped. An accepted frame is counted in
``status_rx_frames``. A frame that fails the MAC's check (RX_ER, FCS or
length) is counted in ``status_rx_errors`` whatever its destination, and
so is a frame that passes every check below but is not written, because
the command FIFO is full or held in reset or the frame ends before its UDP
payload. A frame that fails a check below is dropped uncounted, and so is
a frame with RX_ER or a byte other than 0x55 or 0xD5 in its preamble.

* ARP request (EtherType 0x0806, hardware type 1, protocol type 0x0800,
  lengths 6 and 4, operation 1) whose target protocol address is the
  station IP, sent to the station MAC or broadcast.
* IPv4 (EtherType 0x0800) to the station MAC or broadcast, with version 4
  and header length 5, a correct header checksum, neither fragment flag nor
  offset, protocol 17, destination the station IP, UDP destination port
  ``cfg_host_port``, UDP length 8 to 1,480 bytes and IP total length equal
  to the UDP length plus 20. The UDP checksum is not checked.

An entry of the command FIFO holds the kind (1 ARP, 2 UDP), the source MAC,
the source IP (for ARP the sender protocol address), the UDP source port
and the payload length, and the payload packed four bytes to a word, first
byte in bits 31:24. The FIFO holds 2,048 bytes of payload.

6.3 Transmit
~~~~~~~~~~~~

``eth_tx_frame`` serves three packet FIFOs in fixed priority: responses
and ARP replies from ctrl_clk first, then product packets, then time-series
packets. A frame starts only when its whole payload is in its FIFO, so the
transmitter never underruns. Each frame is sent as 7 bytes of 0x55, 0xD5,
the header, the payload, zero padding up to 60 bytes, the FCS and at least
12 idle bytes. When a FIFO is reset from its write side, a frame from it
that still waits for its payload is dropped, and one that still has words
to read is cut short, so the PHY sees a bad FCS. The transmitter sees the
FIFO reset from a register one cycle late, so a frame that has just left its
wait can also be cut in its preamble.

The header fields are listed in the table below. The source of every frame
is the station MAC, IP and ``cfg_host_port``.

=============================== ===================================================
Field                           Value
=============================== ===================================================
Destination MAC, IP, port       from the request (responses, ARP), or the
                                ``cfg_product_*`` and ``cfg_ts_*`` settings
EtherType                       0x0806 for ARP, otherwise 0x0800
IPv4 version and length, TOS    0x45, 0x00
Identification                  counts every UDP frame sent, from 0 after reset
Flags and offset                0x4000 (do not fragment)
TTL, protocol                   64, 17
UDP checksum                    0 (not computed)
=============================== ===================================================

6.4 Product formatter
~~~~~~~~~~~~~~~~~~~~~

The product stream enters through a two-entry register slice, so
``pr_ready`` leaves a register. ``fmt_product`` collects the records of each
trip in its own half of a record buffer (one EBR). A packet holds up to 64 records of one trip and
consecutive gates. A trip's records are sent when 64 are collected, when
the next record of that trip is not the next gate, and when the record
with ``pr_last`` has been taken, in which case trip 0 goes before trip 1.
The first record of a dwell takes the oldest dwell descriptor from a
16-entry queue. ``dwell_room`` is a register that is high while at least
two entries are free, counting a descriptor that arrives in the same
cycle. The corner-turn reader registers it once more before it takes a
dwell, so one descriptor can arrive unseen, and the queue holds at most 16
descriptors. ``pr_ready`` stays low
while that queue is empty.
``pr_ready`` is also low while a packet is copied into the product FIFO
(two cycles per word) and while that FIFO is full, and a record waits one
cycle in the slice while its gate is compared with the gate that
continues its trip, so a record takes six cycles in all. Products are never
dropped. With ``cfg_product_enable`` low the records are accepted and
discarded, and the descriptors are still consumed. The product FIFO holds
4,096 bytes.

6.5 Time-series formatter
~~~~~~~~~~~~~~~~~~~~~~~~~

``fmt_series`` selects samples from the tap by stream mask and gate range.
The settings are sampled at the first tapped sample of each pulse and hold
for the whole pulse. A packet holds the selected samples of one pulse in
tap order (gate by gate, H1, V1, H2, V2 within a gate), at most 288 of
them, and is closed after the 288th sample, at the end of the pulse, or
when the tap moves to another pulse. The tap is never stalled. If the FIFO
is full when a sample is due, the packet is aborted and counted in
``status_ts_dropped``, and the rest of its samples are skipped, so the
next packet starts where it would have started anyway. The time-series
FIFO holds 2,048 samples in four EBR. A full packet of 288 samples takes
1,522 byte times on the link with preamble, headers and gap (12.2 us), so
the link carries up to 850 Mb/s of sample bits, and the 160 Mb/s of the
requirement uses less than a fifth of it.

7. Clock Crossings and Resets
-----------------------------

7.1 Crossings
~~~~~~~~~~~~~

Every crossing in these blocks is listed in the table below. Each one
contains a ``fifo_reset_bridge``, which holds both sides in reset while
either domain's reset is asserted and releases a side only after the other
side has acknowledged, so a one-cycle reset of a fast domain is seen by a
slow one.

====================== ============== ============== ===================================
Crossing               From           To             Method
====================== ============== ============== ===================================
sample FIFO            sample_clk     backend_clk    ``fifo_sample``, 512 x 39, gray
command FIFO           eth_rx_clk     ctrl_clk       ``fifo_packet``, 512 x 32, gray
response FIFO          ctrl_clk       eth_tx_clk     ``fifo_packet``, 512 x 32, gray
product FIFO           backend_clk    eth_tx_clk     ``fifo_packet``, 1,024 x 32, gray
time-series FIFO       backend_clk    eth_tx_clk     ``fifo_packet``, 2,048 x 36, gray
station settings       ctrl_clk       eth_rx_clk     ``fifo_snapshot``, four-phase
station and            ctrl_clk       eth_tx_clk     ``fifo_snapshot``, four-phase
destination settings
====================== ============== ============== ===================================

A packet FIFO publishes its write pointer only when a packet is committed.
Its info entries (16 per FIFO, in LUT RAM) are published in the same cycle,
and the reader checks the word count before it starts on a packet, because
the two pointers may arrive one cycle apart.

A reset from the read side empties the FIFO while its writer may be in the
middle of a packet. The FIFO then takes the rest of that packet and drops
it, and the writer's commit acts as an abort, so no packet is published
without its first words. A packet that the writer had not started when the
reset came is kept whole. The writer's own reset ends its packet, so it
leaves nothing to drop.

The write side's ready flags are registers and see the reset one cycle
late. A write or commit in the first cycle of a reset is cleared with the
pointers, like one a cycle earlier, and a packet opened in that cycle is
dropped as cut, because every reset lasts at least two cycles.

7.2 Crossing registers
~~~~~~~~~~~~~~~~~~~~~~

Every register of these blocks that samples another clock is listed in the
table below, one row per register or register group, with the cell names of
the routed top level (``SHELL`` stands for ``u_shell_io.u_shell``). A name
matches every bit and replica that begins with it. The methods are used as
follows.

* ``fifo``: the sample FIFO. Its gray pointers are sampled by two registers,
  and the words read from its EBR, written in sample_clk, are taken only
  where the synchronized write pointer says they were written.
* ``packet_fifo``: a ``fifo_packet``. Besides its gray pointers, the data
  words read from its EBR and the info entries read from its LUT RAM are
  written in the other clock. They are read only after their commit pointer
  has been synchronized, and the registers that load them are listed here.
* ``snapshot``: a ``fifo_snapshot``. The held copy stays stable while the
  request is high, so ``dst_value`` takes it without a synchronizer.
* ``reset_sync``: the request and acknowledge synchronizers of a
  ``fifo_reset_bridge``.

The rows for ``writer.start`` and ``writer.is_header`` name two bits of the
sample FIFO's register slice, which synthesis may call after the writer's
nets.

============== ============== ============== ===============================================================
From            To              Method          Cells
============== ============== ============== ===============================================================
sample_clk     backend_clk    fifo           SHELL.u_memory.sample_fifo.crossing.write_gray_at_r0
sample_clk     backend_clk    fifo           SHELL.u_memory.slice.out_data
sample_clk     backend_clk    fifo           SHELL.u_memory.slice.spare
sample_clk     backend_clk    fifo           SHELL.u_memory.slice_lost
sample_clk     backend_clk    fifo           SHELL.u_memory.writer.start
sample_clk     backend_clk    fifo           SHELL.u_memory.writer.is_header
sample_clk     backend_clk    reset_sync     SHELL.u_memory.sample_fifo.crossing.reset_bridge.a_request_at_b
sample_clk     backend_clk    reset_sync     SHELL.u_memory.sample_fifo.crossing.reset_bridge.a_ack_at_b
backend_clk    sample_clk     fifo           SHELL.u_memory.sample_fifo.crossing.read_gray_at_w0
backend_clk    sample_clk     reset_sync     SHELL.u_memory.sample_fifo.crossing.reset_bridge.b_request_at_a
backend_clk    sample_clk     reset_sync     SHELL.u_memory.sample_fifo.crossing.reset_bridge.b_ack_at_a
eth_rx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.command_fifo.commit_gray_at_r0
eth_rx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.command_fifo.info_write_gray_at_r0
eth_rx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.protocol.address
eth_rx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.protocol.bus_write_data
eth_rx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.protocol.count
eth_rx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.protocol.data
eth_rx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.protocol.length
eth_rx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.protocol.malformed
eth_rx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.protocol.peer_ip
eth_rx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.protocol.peer_mac
eth_rx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.protocol.peer_port
eth_rx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.protocol.sequence_number
eth_rx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.protocol.state
eth_rx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.protocol.words_left
eth_rx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.protocol.write
eth_rx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.protocol.request_words
eth_rx_clk     ctrl_clk       reset_sync     SHELL.u_eth.command_fifo.reset_bridge.a_request_at_b
eth_rx_clk     ctrl_clk       reset_sync     SHELL.u_eth.command_fifo.reset_bridge.a_ack_at_b
ctrl_clk       eth_rx_clk     packet_fifo    SHELL.u_eth.command_fifo.read_gray_at_w0
ctrl_clk       eth_rx_clk     packet_fifo    SHELL.u_eth.command_fifo.info_read_gray_at_w0
ctrl_clk       eth_rx_clk     reset_sync     SHELL.u_eth.command_fifo.reset_bridge.b_request_at_a
ctrl_clk       eth_rx_clk     reset_sync     SHELL.u_eth.command_fifo.reset_bridge.b_ack_at_a
ctrl_clk       eth_tx_clk     packet_fifo    SHELL.u_eth.response_fifo.commit_gray_at_r0
ctrl_clk       eth_tx_clk     packet_fifo    SHELL.u_eth.response_fifo.info_write_gray_at_r0
ctrl_clk       eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.arp
ctrl_clk       eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.destination_ip
ctrl_clk       eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.destination_mac
ctrl_clk       eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.destination_port
ctrl_clk       eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.info_length
ctrl_clk       eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.payload_bytes
ctrl_clk       eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.udp_length
ctrl_clk       eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.words_needed
ctrl_clk       eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.staged
ctrl_clk       eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.word
ctrl_clk       eth_tx_clk     reset_sync     SHELL.u_eth.response_fifo.reset_bridge.a_request_at_b
ctrl_clk       eth_tx_clk     reset_sync     SHELL.u_eth.response_fifo.reset_bridge.a_ack_at_b
eth_tx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.response_fifo.read_gray_at_w0
eth_tx_clk     ctrl_clk       packet_fifo    SHELL.u_eth.response_fifo.info_read_gray_at_w0
eth_tx_clk     ctrl_clk       reset_sync     SHELL.u_eth.response_fifo.reset_bridge.b_request_at_a
eth_tx_clk     ctrl_clk       reset_sync     SHELL.u_eth.response_fifo.reset_bridge.b_ack_at_a
backend_clk    eth_tx_clk     packet_fifo    SHELL.u_eth.product_fifo.commit_gray_at_r0
backend_clk    eth_tx_clk     packet_fifo    SHELL.u_eth.product_fifo.info_write_gray_at_r0
backend_clk    eth_tx_clk     reset_sync     SHELL.u_eth.product_fifo.reset_bridge.a_request_at_b
backend_clk    eth_tx_clk     reset_sync     SHELL.u_eth.product_fifo.reset_bridge.a_ack_at_b
backend_clk    eth_tx_clk     packet_fifo    SHELL.u_eth.series_fifo.commit_gray_at_r0
backend_clk    eth_tx_clk     packet_fifo    SHELL.u_eth.series_fifo.info_write_gray_at_r0
backend_clk    eth_tx_clk     reset_sync     SHELL.u_eth.series_fifo.reset_bridge.a_request_at_b
backend_clk    eth_tx_clk     reset_sync     SHELL.u_eth.series_fifo.reset_bridge.a_ack_at_b
backend_clk    eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.packet_header
backend_clk    eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.info_length
backend_clk    eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.payload_bytes
backend_clk    eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.udp_length
backend_clk    eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.words_needed
backend_clk    eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.staged
backend_clk    eth_tx_clk     packet_fifo    SHELL.u_eth.tx_frame.word
eth_tx_clk     backend_clk    packet_fifo    SHELL.u_eth.product_fifo.read_gray_at_w0
eth_tx_clk     backend_clk    packet_fifo    SHELL.u_eth.product_fifo.info_read_gray_at_w0
eth_tx_clk     backend_clk    reset_sync     SHELL.u_eth.product_fifo.reset_bridge.b_request_at_a
eth_tx_clk     backend_clk    reset_sync     SHELL.u_eth.product_fifo.reset_bridge.b_ack_at_a
eth_tx_clk     backend_clk    packet_fifo    SHELL.u_eth.series_fifo.read_gray_at_w0
eth_tx_clk     backend_clk    packet_fifo    SHELL.u_eth.series_fifo.info_read_gray_at_w0
eth_tx_clk     backend_clk    reset_sync     SHELL.u_eth.series_fifo.reset_bridge.b_request_at_a
eth_tx_clk     backend_clk    reset_sync     SHELL.u_eth.series_fifo.reset_bridge.b_ack_at_a
ctrl_clk       eth_rx_clk     snapshot       SHELL.u_eth.rx_settings.dst_value
ctrl_clk       eth_rx_clk     snapshot       SHELL.u_eth.rx_settings.request_at_dst
ctrl_clk       eth_rx_clk     reset_sync     SHELL.u_eth.rx_settings.reset_bridge.a_request_at_b
ctrl_clk       eth_rx_clk     reset_sync     SHELL.u_eth.rx_settings.reset_bridge.a_ack_at_b
eth_rx_clk     ctrl_clk       snapshot       SHELL.u_eth.rx_settings.acknowledge_at_src
eth_rx_clk     ctrl_clk       reset_sync     SHELL.u_eth.rx_settings.reset_bridge.b_request_at_a
eth_rx_clk     ctrl_clk       reset_sync     SHELL.u_eth.rx_settings.reset_bridge.b_ack_at_a
ctrl_clk       eth_tx_clk     snapshot       SHELL.u_eth.tx_settings.dst_value
ctrl_clk       eth_tx_clk     snapshot       SHELL.u_eth.tx_settings.request_at_dst
ctrl_clk       eth_tx_clk     reset_sync     SHELL.u_eth.tx_settings.reset_bridge.a_request_at_b
ctrl_clk       eth_tx_clk     reset_sync     SHELL.u_eth.tx_settings.reset_bridge.a_ack_at_b
eth_tx_clk     ctrl_clk       snapshot       SHELL.u_eth.tx_settings.acknowledge_at_src
eth_tx_clk     ctrl_clk       reset_sync     SHELL.u_eth.tx_settings.reset_bridge.b_request_at_a
eth_tx_clk     ctrl_clk       reset_sync     SHELL.u_eth.tx_settings.reset_bridge.b_ack_at_a
============== ============== ============== ===============================================================

7.3 Reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~

What a reset of one domain alone does to these blocks is listed in the
table below. No port accepts a transfer while the logic behind it is in
reset.

============= ================================================================
Reset         Effect
============= ================================================================
rst_sample    sample FIFO emptied, the open dwell cut, the writer waits for
              pulse 0, the reader's dwell is unaffected
rst_backend   sample FIFO, corner turn, SRAM port and both formatters reset,
              product and time-series FIFOs emptied, halves free, packets not
              yet committed lost, a product or time-series frame in
              progress dropped or cut short (section 6.3)
rst_eth_rx    command FIFO emptied, frame in progress dropped, a request
              that the host engine is reading dropped. With RXC stopped
              the reset cannot act, so requests already committed to the
              command FIFO are executed and answered, and the FIFO is
              emptied when RXC returns
rst_ctrl      command and response FIFOs emptied, host table emptied
              (section 8), the access in progress on the register bus
              abandoned
rst_eth_tx    response, product and time-series FIFOs emptied, frame in
              progress cut short (the PHY sees a frame with a bad FCS),
              the packet being written by the host engine or a formatter
              dropped whole
clear_ctrl    host counters cleared, host table kept
============= ================================================================

8. Host Protocol Engine
-----------------------

``host_engine`` runs on ctrl_clk and implements the register protocol of
the section "Host Register Protocol" of the protocol specification and the
ARP reply. It takes one entry at a time from the command FIFO and finishes
it, including the update of the host table and the commit of the response,
before it looks at the next. An entry is taken only when the response FIFO
has a free info entry, so a response can always be committed.

The request is first read whole into a 16-word buffer and checked, so a
malformed request makes no access. The host table holds four entries of
source IP, source port, last sequence number and stored response length in
registers, and the stored responses in one EBR of 128 x 32 bits, 32 words
per entry, of which the header and up to 16 result words are used. The
lookup compares all four entries in one cycle. A replayed response is read
back three cycles a word, and only its status byte is changed to 1.

Each access drives the register bus master: ``bus_request`` rises with
``bus_write``, ``bus_address`` and ``bus_write_data`` and is held until
``bus_done``. It falls in the cycle after ``bus_done`` and stays low for at
least three cycles before the next access. ``bus_read_data`` and
``bus_error`` are taken in the ``bus_done`` cycle. An access takes four
ctrl_clk cycles plus the time the register bus takes to answer. An access
starts only when the response FIFO has taken the first word of the
previous result, so the accesses of a request wait while that FIFO is in
reset. After a write that resets the Ethernet domain, the access that
follows it starts before the reset reaches the response FIFO and falls
inside the 64-cycle hold, where an access to domain 3 ends with an error.
The next one is made when the FIFO leaves reset, about 80 cycles after
the write, and reads the reset value.

A reset of the command FIFO while a request is being read drops the
request, because the rest of its words went with the FIFO. A reset of the
response FIFO drops the response being written (section 7.1), while the
accesses and the host table entry go on as usual. The host resends, as it
does for any lost response, and is answered from the table with status 1.
A host reset of the Ethernet domain (``clear_ctrl``) clears the three
counters and keeps the table, so the request that made the reset is
answered on its resend.

9. Resources and Timing
-----------------------

The synthesis figures of the two blocks (yosys ``synth_ecp5 -nowidelut``,
each block alone, commit afa0713) are listed in the table below, against
the estimates of the architecture.

============== ======== ======= ========== ========= ===== ===============
Block          LUT4     CCU2C   DPR16X4    FF        EBR   Estimate
============== ======== ======= ========== ========= ===== ===============
ct_memory      566      90      20         1,095     3     1,600 LUT, 5 EBR
eth_port       3,450    505     145        4,997     10    shared 5,500 LUT,
                                                           14 EBR
============== ======== ======= ========== ========= ===== ===============

The EBR of ``ct_memory`` are the sample FIFO (two) and the header EBR. Those
of ``eth_port`` are the command and response FIFOs (one each), the stored
responses of the host table (one), the product FIFO (two), the record buffer
(one) and the time-series FIFO (four).

The decode, compare and level paths have register stages of their own, as
sections 5.1, 5.2 and 6 describe, and the reset and FIFO handshakes are
kept out of the wide data enables. The timing of both blocks is that of
the routed image. In the golden image at commit 7ff70bc (layout run 13,
seed 1) backend_clk reaches 107.27 MHz, eth_tx_clk 146.31 MHz and
rgmii_rxc 126.60 MHz, against 90, 125 and 125 MHz.

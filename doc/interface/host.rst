..
   ----------------------------------------------------------------------
   host.rst : host interface over UDP
   ----------------------------------------------------------------------

Host Interface
==============

1. Overview
-----------

The processor is reached over gigabit Ethernet with IPv4 and UDP. It answers
ARP requests for its own address, accepts register requests on one UDP port,
and sends product and time-series packets to destinations set in its
registers. Every multi-byte field is big-endian (network order). The
station's own addresses and all three ports are registers of the control
domain, listed in the table below with their values after reset.

====================== ===================== ================================
Setting                After reset           Use
====================== ===================== ================================
Station MAC            02:00:00:52:53:50     source of every frame
Station IP             192.168.1.100         source of every packet
Host port              21075                 register requests, and the
                                             source port of every packet
Product destination    ff:ff:ff:ff:ff:ff,    product packets
                       192.168.1.1, 21076
Time-series            ff:ff:ff:ff:ff:ff,    time-series packets
destination            192.168.1.1, 21077
====================== ===================== ================================

The port answers only what is described here. Frames with IP options,
fragments, a bad IP header checksum or a bad FCS are dropped without an
answer. The UDP checksum of received packets is not checked, and that of
sent packets is zero.

2. Product Packets
------------------

A product packet carries up to 64 records of one trip of one dwell, for
consecutive gates. Its UDP payload is a 16-byte header followed by the
records. The header is listed in the table below.

====== ====== ================================================================
Offset Bytes  Field
====== ====== ================================================================
0      2      packet type, 0x5052
2      2      dwell number
4      1      dwell flags (table below)
5      1      trip, 0 for the first trip and 1 for the second
6      2      gate of the first record
8      2      record count, 1 to 64
10     2      azimuth of pulse 0 of the dwell, fraction of a turn
12     2      elevation of pulse 0 of the dwell, fraction of a turn
14     2      packet sequence number, counts every product packet sent
====== ====== ================================================================

The dwell flags are listed in the table below.

===== ==================================================================
Bit   Meaning
===== ==================================================================
0     gap: one or more dwells were cut or lost before this one
1     burst power below its threshold in at least one pulse
2     trip-2 valid clear in at least one pulse
3     trip-1 valid clear in at least one pulse
4     AFC step applied in the dwell
5     converter overrange in at least one pulse
6     the dwell was lost to an overrun before its headers were read
7     zero
===== ==================================================================

A dwell that is overrun while it is being read still ends its products
with invalid records, as the product-record flags of the moments unit
state.

Each record is 16 bytes, the eight 16-bit fields of the section "Product
record" of the word-format specification, field 0 first. The packets of a
dwell are sent in the order in which their last record left the processor.
For every 64 gates the first-trip packet normally precedes the second-trip
packet, and the packets of one trip are in gate order.

3. Time-Series Packets
----------------------

A time-series packet carries up to 288 recohered samples of one pulse. Its
UDP payload is a 16-byte header followed by the samples, 5 bytes each. A
sample holds the 36-bit recohered word of the word-format specification in
its low 36 bits (I in bits 35:18, Q in bits 17:0), and the top four bits are
zero. The header is listed in the table below.

====== ====== ================================================================
Offset Bytes  Field
====== ====== ================================================================
0      2      packet type, 0x5453
2      2      dwell number
4      1      pulse number within the dwell
5      1      stream mask in force for the pulse (bit n is stream n)
6      2      gate of the first sample
8      2      sample count, 1 to 288
10     2      time-series packets dropped since reset, wraps at 2**16
12     2      zero
14     2      packet sequence number, counts every time-series packet
              closed, sent or dropped
====== ====== ================================================================

The samples of a pulse are in gate order, and within a gate in stream order
H1, V1, H2, V2, restricted to the streams in the mask and the gates from
the first to the last gate of the selection. A pulse whose selection holds
more than 288 samples is split into several packets. When the link or the
FIFO cannot keep up, whole packets are dropped and counted, the sequence
number still advances, and the processing chain is never stalled.

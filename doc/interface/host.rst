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

2. Register Protocol
--------------------

2.1 Requests and responses
~~~~~~~~~~~~~~~~~~~~~~~~~~

A host sends a request to the host port. A request carries a list of 1 to
63 register operations, which the processor executes in order, one at a
time, on the register bus. It answers every executed request with one
response to the source address and port of the request. The request is
listed in the table below.

====== ====== ================================================================
Offset Bytes  Field
====== ====== ================================================================
0      2      packet type, 0x5251
2      1      host number, 0 or 1
3      1      zero
4      2      sequence number
6      2      operation count N, 1 to 63
8      8 N    operations
====== ====== ================================================================

Each operation is 8 bytes, listed in the table below.

====== ====== ================================================================
Offset Bytes  Field
====== ====== ================================================================
0      1      kind: 0 read, 1 write (bits 7:1 are ignored)
1      1      zero
2      2      register address (byte address, a multiple of 4)
4      4      value to write, ignored for a read
====== ====== ================================================================

The response has the same layout, listed in the table below. Its length is
that of the request.

====== ====== ================================================================
Offset Bytes  Field
====== ====== ================================================================
0      2      packet type, 0x5253
2      1      host number of the request
3      1      request status: 0 executed now, 1 answer repeated from the
              host's replay slot, 2 refused (section 2.3)
4      2      sequence number of the request
6      2      operation count N
8      8 N    results
====== ====== ================================================================

Each result repeats the kind and address of its operation. Byte 1 is the
operation status, 0 when the access completed and 1 when the register bus
reported an error (the target domain was in reset or the address is not
mapped). Bytes 4 to 7 hold the value read, or the value written for a
write. A read that failed returns 0. A failed operation does not stop the
list, and the later operations are still executed.

A request that is not well formed is dropped without an answer: a packet
type other than 0x5251, a host number above 1, an operation count of 0 or
above 63, or a UDP length other than ``8 + 8 N``.

2.2 Sequence numbers and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link may lose, duplicate and reorder packets. The processor keeps one
replay slot per host number, holding the sequence number of the last
request it executed for that host and the complete response to it. A host
keeps at most one request outstanding, resends it until a response with its
sequence number arrives, and then moves on to the next sequence number.
Every write therefore takes effect exactly once. The rule that is applied
to a well-formed request is listed in the table below, with ``d`` the
request's sequence number minus the slot's, modulo 2**16.

======================= ====================================================
Case                    Outcome
======================= ====================================================
slot empty              executed, the slot takes its number and response
d = 0                   the slot's response is sent again with request
                        status 1, nothing is executed
d = 1                   executed, the slot takes its number and response
d = 32,768 to 65,535    an old duplicate: dropped without an answer
d = 2 to 32,767         refused (section 2.3), nothing is executed
======================= ====================================================

A host must therefore not reuse a sequence number while a packet that
carries it may still be on the link, which is met when a request lives on
the link for less than the time the host takes for 32,768 exchanges. The
two hosts have separate slots and never see each other's responses. Two
hosts that use the same host number share one slot, and their requests are
then refused or answered from the other host's slot, so each host needs a
host number of its own.

2.3 Refused requests and restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A refused request is answered with request status 2, operation count 0, and
four more bytes: the sequence number of the host's slot followed by two
zero bytes, 12 bytes in all. The host continues with that number plus one.
A reset of the control domain empties both slots and, with them, every
register, so the first request of each host after it is executed whatever
its number.

2.4 ARP
~~~~~~~

An ARP request for the station IP is answered with an ARP reply to the
requester's MAC address, with the station MAC and IP as sender. No other
ARP packet is answered and the processor keeps no ARP cache. Packets are
addressed with the MAC addresses from the request (responses) or from the
destination settings (products and time series).

2.5 Concurrent requests
~~~~~~~~~~~~~~~~~~~~~~~

The places where requests can meet on one address or resource, and the
outcome in each, are listed in the table below.

================================ ===========================================================
Meeting                          Outcome
================================ ===========================================================
two hosts, any registers         requests are executed whole, one after the other, in the
                                 order their last frame arrived. The operations of two
                                 requests never interleave. Which host's write to one
                                 register lands last follows that order and is otherwise free.
a host resends while its request the resend is queued, and is answered from the slot once the
is executing                     first execution is done (status 1)
register write during a dwell    the write lands in its register at once. Settings of the
                                 sample domain take effect at the next dwell start, and the
                                 products of a dwell use the settings in its pulse headers.
register access to a domain in   the operation completes with status 1 and no effect, and the
reset                            list continues
products against time series     the transmitter sends responses first, then products, then
and responses on the link        time series, whole frames only. Products are never dropped
                                 and wait instead. Time-series packets that do not fit are
                                 dropped whole and counted.
two products or two time-series  sent in the order they were completed
packets
a request against its own        responses and data packets share the link in the priority
data packets                     above. A response waits at most one frame (about 12 us).
command FIFO full (2,048 bytes)  the frame is dropped and counted in the receive errors, the
                                 host resends
================================ ===========================================================

3. Product Packets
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

4. Time-Series Packets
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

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

A host reads and writes registers with UDP requests to the host port. A
host is identified by its source IP address and UDP source port, keeps one
request outstanding, and resends it unchanged until the response with its
sequence number arrives. The rules and their model checking are given in
the section "Host Register Protocol" of the protocol specification, and the
formats are repeated here. Fields are big-endian, and access ``k`` starts at
byte ``4 + 8k``. The request payload is listed in the table below.

======= ====== =============================================================
Offset  Bytes  Field
======= ====== =============================================================
0       2      sequence number
2       1      zero
3       1      access count n, 1 to 8
4+8k    2      register address
6+8k    1      operation, 0 read and 1 write
7+8k    1      zero
8+8k    4      write data, zero for a read
======= ====== =============================================================

A payload whose length is not ``4 + 8n``, whose count is outside 1 to 8, or
that has an operation byte above 1 is dropped without an answer and counted
in ``status_host_malformed``. The whole request is checked before any access
is made.

The response goes to the source MAC, IP and port of the request. Its
payload is listed in the table below.

======= ====== =============================================================
Offset  Bytes  Field
======= ====== =============================================================
0       2      sequence number of the request
2       1      request status, table below
3       1      access count n, zero unless the status is 0, or 1 for an
               executed request
4+8k    2      register address, as requested
6+8k    1      operation, as requested
7+8k    1      access status: 0 OK, 1 ERROR
8+8k    4      read data, zero for a write and for a status other than OK
======= ====== =============================================================

A response with request status 2 or 3 carries four more bytes after the
header: the sequence number that the device expects next, and two zero
bytes. The request status values are listed in the table below.

====== ============== =====================================================
Value  Name           Meaning
====== ============== =====================================================
0      executed       the accesses were executed for this request
1      replayed       the stored response of this sequence number, sent
                      again. The rest of the response is as stored, so
                      after an entry was opened it carries count 0 and the
                      expected sequence number.
2      out of order   nothing executed, the expected sequence number follows
3      opened         no entry existed for this host, one has been made with
                      this sequence number and nothing was executed
4      table full     no entry is free, nothing executed, 4 bytes in all
====== ============== =====================================================

An access whose bus cycle ends with ``bus_error`` is reported as ERROR with
read data 0, and the later accesses of the list are still made. The
protocol specification also defines the access status CUT (2) for an
access that a reset cut in flight. The register bus master of this port
has a single error line, so this port reports such an access as the bus
does, and CUT is never sent.

2.2 Host table
~~~~~~~~~~~~~~

The device keeps a table of four hosts. An entry holds the source IP and
port, the last executed sequence number, and the response sent for it. A
ctrl_clk reset empties the table, and entries are not freed otherwise. A
request is handled as the table below states, with ``d`` the request's
sequence number minus the entry's, modulo 2**16.

================================= ===========================================
Request                           Outcome
================================= ===========================================
no entry, one free                entry made with this sequence number,
                                  status 3, nothing executed
no entry, none free               status 4, nothing executed
d = 0                             stored response sent again with status 1,
                                  counted in ``status_host_replays``
d = 1                             accesses executed in order, the response
                                  stored, then sent, counted in
                                  ``status_host_requests``
any other d                       status 2 with the expected number,
                                  nothing executed
================================= ===========================================

A host starts by sending any request. The answer (status 3, or status 2
when the device still knows the host) gives the sequence number to use.
After status 3 the outcome of the host's outstanding request is unknown,
and the host reads back what it needs before it writes again.

2.3 ARP
~~~~~~~

An ARP request for the station IP is answered with an ARP reply to the
requester's MAC address, with the station MAC and IP as sender. No other
ARP packet is answered and the processor keeps no ARP cache. Responses are
addressed with the MAC address from the request, and product and
time-series packets with the MAC addresses of the destination settings.

2.4 Concurrent requests
~~~~~~~~~~~~~~~~~~~~~~~

The places where requests can meet on one address or resource, and the
outcome in each, are listed in the table below.

================================ ===========================================================
Meeting                          Outcome
================================ ===========================================================
two hosts, any registers         requests are executed whole, one after the other, in the
                                 order their frames ended. The accesses of two requests never
                                 interleave, and which host's write to one register lands
                                 last follows that order and is otherwise free.
a host resends while its request the copy waits in the command FIFO and is answered from the
is executing                     table (status 1) when the first is done
two hosts behind one IP and port they share one entry and refuse each other's numbers, so
                                 each host needs its own source port
register write during a dwell    the write lands in its register at once. Settings of the
                                 sample domain take effect at the next dwell start, and the
                                 products of a dwell use the settings in its pulse headers.
register access to a domain in   the access completes with ERROR and no effect, and the list
reset                            continues
products, time series and        the transmitter sends responses and ARP replies first, then
responses on the link            products, then time series, whole frames only. Products wait
                                 and are never dropped. Time-series packets that do not fit in
                                 their FIFO are dropped whole and counted.
a response behind a data packet  waits at most for the frame in progress, about 12 us
command FIFO full (2,048 bytes)  the frame is dropped and counted in ``status_rx_errors``,
                                 and the host resends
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

The azimuth and elevation are 0 until the first SSI frame after a sample
reset.

The dwell flags are the flags of the corner turn's dwell descriptor, listed
in the table below. Bits 1 to 5 gather the pulse flags of header word 1 over
the pulses of the dwell.

===== ==================================================================
Bit   Meaning
===== ==================================================================
0     gap: a dwell was cut, or lost to an overrun, after the dwell
      before this one was taken for reading. A sample reset that cuts
      an open dwell sets it in the next dwell taken
1     burst valid clear in at least one pulse
2     trip-2 valid clear in at least one pulse
3     trip-1 valid clear in at least one pulse
4     AFC step applied in at least one pulse
5     converter overrange in at least one pulse
6     the dwell was lost to an overrun before its pulse headers were
      sent, so it carries no valid data
7     zero
===== ==================================================================

A dwell with bit 6 set has bits 1 to 5 clear, and its dwell number and
angles are not valid. A dwell that is overrun before its last gate was
read whole, with or without bit 6, carries the records of the gates read
before the overrun and ends with both records of the next gate (gate 0
when no gate was read whole), in which every field is zero. The same two
records end a dwell whose last-gate records the core dropped.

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
10     2      time-series packets dropped since the back-end reset, wraps
              at 2**16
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

The drop count of offset 10 counts the packets that the formatter
abandons because a sample or the packet's entry finds the time-series FIFO
full or held in reset. A packet that an Ethernet reset empties from the
FIFO, and one open across that reset that takes no sample during it, is
lost uncounted and shows only as a jump of the packet sequence number.

..
   ----------------------------------------------------------------------
   protocols.rst : host register protocol and corner-turn ownership
   ----------------------------------------------------------------------

Protocols
=========

1. Host Register Protocol
-------------------------

A host reads and writes registers with UDP requests to ``cfg_host_port``.
Each host keeps one request outstanding and resends it unchanged until the
response with its sequence number arrives. The device keeps, for each host,
the last sequence number it executed and the response it sent, and answers
a repeated request from that copy. A write therefore takes effect once
however often the link loses, duplicates or reorders the packets. A host is
identified by its source IP address and UDP source port.

1.1 Request
~~~~~~~~~~~

The request payload is listed in the table below. Fields are big-endian,
and access ``k`` starts at byte ``4 + 8k``.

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

A payload whose length is not ``4 + 8n``, whose count is outside 1 to 8,
or whose operation byte is above 1 is dropped without an answer and counted
in ``status_host_malformed``.

1.2 Response
~~~~~~~~~~~~

The response goes to the source MAC, IP and port of the request that
produced it. Its payload is listed in the table below.

======= ====== =============================================================
Offset  Bytes  Field
======= ====== =============================================================
0       2      sequence number of the request
2       1      request status, table below
3       1      access count n, zero unless the status is 0 or 1
4+8k    2      register address, as requested
6+8k    1      operation, as requested
7+8k    1      access status, table below
8+8k    4      read data, zero for a write and for a status other than OK
======= ====== =============================================================

A response with request status 2 or 3 carries four more bytes after the
header: the sequence number that the device expects next, and two zero
bytes.

The request status values are listed in the table below.

====== ============== =====================================================
Value  Name           Meaning
====== ============== =====================================================
0      executed       the accesses were executed for this request
1      replayed       a copy of the response already sent for this sequence
2      out of order   nothing executed, the expected sequence number follows
3      opened         no entry existed for this host, one has been made and
                      nothing executed. An earlier request may have been
                      executed before a reset of the device
4      table full     no entry is free, nothing executed
====== ============== =====================================================

The access status values are listed in the table below. The bus reports
them in the same encoding.

====== ======== ===========================================================
Value  Name     Meaning
====== ======== ===========================================================
0      OK       executed exactly once
1      ERROR    not executed: bad address, read-only or busy register,
                domain in reset or its reset-done flag not yet seen
2      CUT      the destination's reset arrived while the access was in
                flight, or the destination did not answer in 4,096
                ctrl_clk cycles. A write may have been executed. A host
                reset then clears it, and a clock fault keeps it
====== ======== ===========================================================

1.3 Host table and sequence rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host table has four entries in ctrl_clk. Each entry holds the source IP
and port, the last executed sequence number, and the response sent for it
(header and up to eight accesses, 68 bytes). A ctrl_clk reset empties the
table. Entries are not freed otherwise, so a fifth host is refused until
the next ctrl_clk reset.

A request is handled as the table below states, with sequence arithmetic
modulo 2**16. ``last`` is the entry's last executed sequence number.

================================= ===========================================
Request                           Action
================================= ===========================================
no entry, one free                entry made with ``last`` = sequence,
                                  status 3, nothing executed
no entry, none free               status 4, nothing executed
sequence = ``last``               stored response sent again with status 1,
                                  counted in ``status_host_replays``
sequence = ``last + 1``           accesses executed in order, the response
                                  stored, ``last`` advanced, then sent
any other sequence                status 2 with ``last + 1``, nothing
                                  executed
================================= ===========================================

Only a request that follows ``last`` by exactly one is executed, so a late
copy of any older request, including one that arrives after a reset of the
device, never takes effect. The rule holds while no request stays in the
network for 32,768 exchanges of its host, which a local network meets by
many orders of magnitude.

The device handles one request at a time. The next request is read from
the command FIFO only after the response of the previous one has been
stored in the table and written into the response FIFO, so no request ever
sees an entry that an earlier request is about to change.

A host starts by sending any request. The answer (status 3, or status 2
when the device still knows the host) gives the sequence number to use.
After status 3 for an outstanding request, its outcome is unknown, and the
host reads back what it needs before it writes again.

1.4 Register access across a domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access to another clock domain crosses by the four-phase handshake of
``regbus_bridge``. The rules below are those that the model checks.

* The crossing's reset is the OR of both domain resets. It asserts at once
  on both sides and releases on each side through that side's own
  ``reset_sync``. Request, acknowledge and both synchronizers are cleared by
  it.
* The destination raises its reset-done flag only after its side of the
  crossing has left reset, and clears it at once with its domain reset.
* ctrl_clk launches a request only while its side of the crossing is out of
  reset and the synchronized reset-done flag is high. Otherwise the access
  ends at once with ERROR.
* While the crossing's reset is asserted in ctrl_clk, an access in flight
  ends: with CUT if its acknowledge had not been seen, and with OK if it
  had. The bus never waits for an acknowledge that a reset has cleared.
* The destination performs the access when the synchronized request is
  high, its reset-done flag is high and its acknowledge is low, then raises
  the acknowledge. It lowers the acknowledge when the request is seen low.
  The command and write data are held in ctrl_clk for the whole handshake.

``regbus_bridge`` also takes a request only after it has seen the request
low since its own reset. The model does not need that rule, and it is kept
as a second guard.

2. Corner-Turn Buffer Ownership
-------------------------------

The corner turn writes one dwell into one half of the SRAM and of the
header EBR while the reader sends the previous dwell from the other half.
Both sides run in backend_clk. The writer never waits, because the sample
domain never stalls, so the writer's claim decides every conflict.

2.1 Half states
~~~~~~~~~~~~~~~

Each half is empty, writing, full or reading, and the table ``owner`` holds
the state of both halves. The writer also keeps ``next_half``, the half its
next claim takes, which is 0 after a back-end reset. The events are listed
in the table below.

================= ======================= =================================
Event             When                    Effect
================= ======================= =================================
claim             pulse start, pulse 0    ``next_half`` becomes writing. A
                                          full half there is lost and a
                                          reading half ends its dwell as
                                          invalid, both counted in
                                          ``status_overruns``
complete          last sample of pulse    writing half becomes full,
                  L-1 written             ``next_half`` the other half
cut               any word that does not  writing half becomes empty and
                  continue the dwell,     stays ``next_half``, the writer
                  or a sample FIFO reset  waits for pulse 0
take              reader idle and half    half becomes reading
                  ``1 - next_half`` full
release           data of the last read   reading half becomes empty, the
                  returned                dwell-end marker has bit 0 clear
back-end reset    any time                both halves empty
================= ======================= =================================

The reader takes only the half completed last, so an older full half waits
for the writer's next claim and products always come from the latest
complete dwell. Pulses are framed by the start-of-pulse flag and the pulse
number, never by counting words. Any mismatch cuts the dwell whole, and
nothing of a cut dwell reaches the reader.

2.2 Pipeline
~~~~~~~~~~~~

The writer and the reader each read ``owner`` in one stage and act on a
memory one cycle later. The stages and their rules are listed in the table
below. Every stage reads ``owner`` as it stood at the start of the cycle.

====== ============================== ====================================
Stage  Action                         Rule
====== ============================== ====================================
W0     accept a FIFO word, claim,     a claim in the same cycle as a take
       cut                            or a release of the same half wins
W1     write the header EBR or SRAM   writes only a half that the writer
                                      holds. The complete event is raised
                                      here, with the last write, not in W0
R0     take, issue a read, or end     ends the dwell as invalid when its
       the dwell                      half is no longer reading
R1     read data returns              data is discarded when its half is
                                      no longer reading at return
====== ============================== ====================================

In the RTL the SRAM read latency and the output queue lengthen R1. The rule
is the same: a read whose half was claimed after it was issued is
discarded when it returns. A sample FIFO reset holds ``out_in_reset`` high
before any word of the new dwell can be read, so the writer sees the cut
before the new words.

3. Model Checking
-----------------

3.1 Models
~~~~~~~~~~

Three Murphi models check the protocols above with Rumur. ``make model``
runs each one and then each of its planted bugs, and fails when a model
reports an error, runs past 300 s or does not build, or when a planted bug
is not caught. The models and their sizes are listed in the table below.
Run times are on 4 threads.

==================== ====================================== ========== ======
Model                Size                                   States     Time
==================== ====================================== ========== ======
host_register        2 hosts, sequence modulo 3, 2 packets  4,753,513  107 s
                     in flight each way, one access per
                     request
register_handshake   one bridge, host reset and clock fault 850        < 1 s
                     of the destination, one ctrl_clk reset
corner_turn          2 halves, 2 pulses of one header word  15,463,192 116 s
                     and one sample, dwell numbers modulo 4
==================== ====================================== ========== ======

Each model checks ownership, data, order and deadlock. ``host_register``
checks that a write takes effect at most once, that only the host's
outstanding request is ever executed (so requests take effect in the order
issued), that OK means exactly once,
that every accepted response belongs to its host and request, that a host
never sees its outstanding request refused, and that every exchange can
still complete from any state. ``register_handshake`` checks that an
access is performed at most once and never without a request outstanding,
the meaning of OK and ERROR, the read data, and that every access can
complete. ``corner_turn`` checks that the writer only writes a half it
holds, that no read is delivered from a half the writer holds, that every
delivered header and sample belongs to the reader's dwell, and that a
complete dwell can always still be delivered. The order of dwells follows
from the take rule and is not checked apart, because the model's dwell
numbers wrap at 4.

3.2 Rules the models decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three rules of the protocols above are there because a model fails
without them.

* An access ended by a reset or a clock fault of the destination while in
  flight reports CUT. A clock fault keeps the registers, so a write may
  already have taken effect, and ERROR must keep its meaning of no effect.
* With both halves full after a reader stall, the reader takes only the
  half completed last, because taking either could send an older dwell
  after a newer one.
* A complete dwell is handed over in W1. Planted bug 3 of ``corner_turn``
  hands it over in W0, and the last write then lands in a half that the
  reader may already hold.

Each model is also run with planted bugs, which are listed in the table
below with what caught them.

==================== ====== ============================== =================================
Model                Plant  Bug                            Caught by
==================== ====== ============================== =================================
host_register        1      one-bit sequence number        a late copy of request s-1 taken
                                                           as s+1 and executed again
host_register        2      one replay entry for all       response owned by another host
                            hosts
register_handshake   1      each side of the crossing      reset-done seen in reset, and a
                            reset only by its own domain   request abandoned by a ctrl_clk
                                                           reset performed after it
register_handshake   2      bus waits for an acknowledge   deadlock
                            after a reset cleared it
corner_turn          1      read delivered from a half     read of a half the writer owns
                            claimed while in flight
corner_turn          2      pulses framed by word count    header from another dwell
corner_turn          3      complete raised in W0          write into a half the writer no
                                                           longer holds
==================== ====== ============================== =================================

3.3 Decisions
~~~~~~~~~~~~~

The choices below were made while writing the models.

* Stop-and-wait per host rather than a window, so one stored response per
  host is enough and replay never has to choose among several.
* One table entry per host rather than one for the device. A shared entry
  replays one host's response to another.
* A first request from an unknown host opens an entry and executes
  nothing, so a late copy that arrives after a device reset cannot take
  effect.
* Stale and out-of-order requests get an answer (status 2) rather than
  silence, so a restarted host learns the sequence number to use.
* The writer's claim overrides the reader, and an overrun costs the dwell
  being read rather than the dwell arriving, so products stay current.
* A cut dwell leaves its half empty and keeps it as ``next_half``, so a
  reset never costs the reader its dwell.
* A dwell interrupted by a reset is dropped whole rather than sent marked
  invalid, so no stale SRAM word leaves the corner turn.

3.4 What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reductions below keep each model under five minutes.

* ``host_register`` has one access per request and no payload values.
  Replayed data is the stored copy, so its correctness follows from the
  ownership check. Entry creation, the full table and ctrl_clk resets are
  left out, and every host starts with an open entry. The bus is atomic,
  with its outcomes taken from ``register_handshake``. The link lifetime
  is two exchanges of one host against a sequence space of 3, standing for
  32,768 against 65,536.
* ``register_handshake`` has one destination and one access at a time. Each
  synchronizer is one register with any delay, so it covers two or three
  stages. The 4,096-cycle time-out and the "request seen low" guard are
  left out. At most one ctrl_clk reset and one clock fault happen per run,
  because a repeated reset would let every stuck access out and hide a
  deadlock.
* ``corner_turn`` has one gate, one stream and one header word per pulse,
  two pulses per dwell, and a two-word FIFO whose writer waits when it is
  full. The SRAM controller is folded into R1, so the direction-change and
  batching rules, the output queue and ``ct_ready`` timing are reduced to
  a stall of R0 in any cycle. Overflow of the sample FIFO and the lost flag
  are left out, and the gap and descriptor flags are not modelled.

3.5 Tests from the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every counterexample above is a test case, listed in the table below.
All of them are built and pass in ``make verif-unit``.

=================== ================================================ ===========================================
Model               Case                                             Test and status
=================== ================================================ ===========================================
host_register       late copy of request s-1 after s executed        tests/unit/host_protocol/tb_host_sequence.sv
                                                                     "stale duplicate", built
host_register       two hosts with equal sequence numbers and        tests/unit/host_protocol/tb_host_sequence.sv
                    duplicates interleaved                           "two hosts", built
host_register       request after a device reset, then a late copy   tests/unit/host_protocol/tb_host_sequence.sv
                    of a request executed before it                  "opened", built
register_handshake  clock fault after the destination wrote: CUT,    tests/unit/regbus/tb_regbus.sv "clock fault
                    register kept                                    in mid-access", built
register_handshake  request abandoned by a ctrl_clk reset is never   tests/unit/regbus/tb_regbus.sv "control
                    performed later                                  reset in mid-access" and its quiet window,
                                                                     built
register_handshake  access cut by a destination reset, access to a   tests/unit/regbus/tb_regbus.sv "access cut
                    domain in reset, first cycle after release       by destination reset" and the two cases
                                                                     after it, built
corner_turn         reader issues a read in the claim cycle          tests/unit/ct_memory/tb_ct_claim.sv "claim
                                                                     during read", built
corner_turn         reader takes a half in the first cycle after it  tests/unit/ct_memory/tb_ct_claim.sv "take at
                    is complete, last sample checked                 completion", built
corner_turn         reader stalled for two dwells sends the latest   tests/unit/ct_memory/tb_ct_claim.sv "two
                                                                     full halves", built
corner_turn         sample reset in mid-pulse                        tests/unit/ct_memory/tb_ct_memory.sv "sample
                                                                     reset in mid-pulse", built
=================== ================================================ ===========================================

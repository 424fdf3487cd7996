.. ----------------------------------------------------------------------------
.. interface.rst: ports, formats and registers of spe and spe_slice
.. ----------------------------------------------------------------------------

===========================================
SYN-proxy engine: ports, formats, registers
===========================================

1. Overview
===========

The SYN-proxy engine (``spe``) takes TCP header descriptors from the parser,
answers client SYNs with SYN cookies, admits clients that return a valid cookie,
and splices admitted connections to their servers by rewriting sequence and
acknowledgement numbers, the windows and the TCP checksum. Every
descriptor leaves on the output in the order of acceptance, with a verdict.
Admitted flows are kept in a flow table of ``SLICES`` slices (``spe_slice``,
default 8), each with 1,024 slots. Flows that the table cannot keep, and flows
that age out, leave on the event port to the flow manager.

All numbers are little-endian bit positions: bit 0 is the least significant bit
of a bus. A field written ``[a:b]`` occupies bits ``a`` down to ``b``, with bit
``a`` its most significant bit.

2. Top-level ports
==================

The ports of ``spe`` are listed in the table below. ``SCAN_CHAINS`` is
``1 + 2 * SLICES`` (17 for eight slices).

=====================  =====  =======  ===========================================
Port                   Dir    Width    Description
=====================  =====  =======  ===========================================
``clk``                in     1        core clock, 1.000 ns (0.9615 ns after the timing ECO)
``rst_n``              in     1        core reset, active low, asynchronous to ``clk``
``tb_clk``             in     1        timebase clock, 8.000 ns, asynchronous to ``clk``
``tb_rst_n``           in     1        timebase reset, active low, asynchronous to ``tb_clk``
``din_valid``          in     1        descriptor input valid
``din_ready``          out    1        descriptor input ready
``din_data``           in     224      descriptor (section 4)
``dout_valid``         out    1        result valid
``dout_ready``         in     1        result ready
``dout_data``          out    240      result (section 5)
``evt_valid``          out    1        event beat valid
``evt_ready``          in     1        event beat ready
``evt_data``           out    128      event beat (section 7)
``scan_en``            in     1        scan shift enable, 0 in functional mode
``scan_in``            in     17       scan chain inputs
``scan_out``           out    17       scan chain outputs
=====================  =====  =======  ===========================================

Each of the three ports is a valid/ready handshake. A transfer takes place in a
cycle in which both valid and ready are high at the rising edge of ``clk``.
``din_ready``, ``dout_valid`` and ``evt_valid`` are driven from registers.
``dout_valid`` and ``evt_valid`` stay high until their transfer or a core
reset, and ``dout_data`` and ``evt_data`` do not change meanwhile.

Scan chain 0 holds the registers of the ``tb_clk`` domain. Chains ``1 + 2s``
and ``2 + 2s`` pass through slice ``s``.

3. Clocks, resets and the timebase
==================================

3.1 Resets
----------

Both resets are synchronized in their own domains and then act synchronously.

=============  ===================  ====================================================
Reset          Minimum length       Effect
=============  ===================  ====================================================
``rst_n``      16 ``clk`` cycles    Clears the core domain and the flow table, with
                                    every configuration register but
                                    ``SIPHASH_KEY0`` to ``KEY2``. The slices then
                                    clear their banks (256 cycles), with
                                    ``din_ready`` low until every slice has finished.
``tb_rst_n``   8 ``tb_clk`` cycles  Clears the timebase counter. The core's time is
                                    frozen while the timebase is in reset and for three
                                    ``clk`` cycles after, then continues from the frozen
                                    value, so epochs and ages never step back.
=============  ===================  ====================================================

When both resets are asserted together, ``rst_n`` must be held for at least
8 ``tb_clk`` cycles and 3 ``clk`` cycles, which is 67 ``clk`` cycles at
1.000 ns and 70 at 0.9615 ns, so that the core is still in reset when the
timebase's in-reset flag reaches it.

The clock of the domain must run during its reset. Counting the first rising
edge of ``clk`` after ``rst_n`` falls as edge 1, ``din_ready``, ``dout_valid``
and ``evt_valid`` are driven low at edge 4, one edge before the logic behind
them takes the reset, so edge 4 is the last edge at which a transfer can take
place. If ``rst_n`` falls within the setup time of edge 1, every edge is one
later. The three stay low while the reset lasts, and ``din_ready`` until the
bank clear has ended. A core reset discards every descriptor in flight,
including one transferred at edge 4, and every event not yet sent. It may cut
an event short after its first beat, which the flow manager detects by the
first-beat bit (section 7). A reset of the timebase alone leaves every port of
the core running. Cookies issued before it still check, and no aging tick or
epoch step is caused by it.

The core's own time after a core reset alone restarts from the timebase count
and the epoch count restarts at 0. Cookies issued before a core reset are not
accepted after it unless the same key is written again, because the reset
leaves no valid SipHash key.

3.2 Timebase
------------

The timebase counts ``tb_clk`` cycles in a 32-bit counter. Its Gray code crosses
into the core bit by bit through two-stage synchronizers, together with a
timebase-in-reset flag. On a timebase reset the flag is set first and the Gray
register is held for one more ``tb_clk`` cycle before it clears, so that the
flag always reaches the core before any Gray bit changes. The core decodes the
count and keeps its own time ``now`` (32 bits) as the decoded count plus an
offset that is renewed when a freeze ends.

The epoch and the aging tick are taken from ``now``.

4. Descriptor input
===================

4.1 TCP descriptor
------------------

A descriptor with kind 0 carries the header fields of one TCP segment, as
below. Sequence numbers, ports and addresses are plain unsigned integers (the
parser has already converted them from network byte order).

==============  ===========  =============================================================
Bits            Field        Meaning
==============  ===========  =============================================================
``[223:222]``   kind         0 TCP segment, 1 configuration, 2 and 3 passed unchanged
``[221]``       dir          0 from the client side, 1 from the server side
``[220]``       spare        copied to the output
``[219:188]``   src_ip       IPv4 source address
``[187:156]``   dst_ip       IPv4 destination address
``[155:140]``   src_port     TCP source port
``[139:124]``   dst_port     TCP destination port
``[123:92]``    seq          sequence number
``[91:60]``     ack          acknowledgement number
``[59:52]``     flags        TCP flags: bit 52 FIN, 53 SYN, 54 RST, 55 PSH, 56 ACK, 57 URG, 58 ECE, 59 CWR
``[51:36]``     window       window field as sent
``[35:20]``     checksum     TCP checksum as sent
``[19:4]``      mss          MSS option, 0 when absent
``[3:0]``       wscale       window-scale option, 15 when absent
==============  ===========  =============================================================

The flow key is the 96-bit value ``{client_ip, server_ip, client_port,
server_port}``, with client_ip in bits ``[95:64]``. For ``dir`` = 0 the client
is the source, and for ``dir`` = 1 it is the destination.

4.2 Configuration descriptor
----------------------------

A descriptor with kind 1 reads or writes one 32-bit configuration register
(section 8). Its other bits are copied to the output.

==============  ===========  ====================================================
Bits            Field        Meaning
==============  ===========  ====================================================
``[223:222]``   kind         1
``[221]``       write        1 write, 0 read
``[207:200]``   address      register address
``[31:0]``      data         write data
==============  ===========  ====================================================

Bits ``[31:0]`` of the CONFIG result carry the value read, and for a write the
register's value after it, except that a ``SYNACK`` write returns bits
``[31:20]`` as written. They are 0 for any access to a write-only register
or an unknown address, and for a write to a read-only register.

5. Result output
================

Each accepted descriptor leaves exactly once on ``dout_*``, in acceptance
order. Bits ``[223:0]`` are the descriptor in the layout of section 4, with the
fields that section 6 rewrites.

==============  ===========  ================================================================
Bits            Field        Meaning
==============  ===========  ================================================================
``[239:236]``   verdict      section 5.1
``[235:232]``   reason       section 5.2
``[231:229]``   slice        slice of the flow key (0 for configuration and kind 2 and 3)
``[228:227]``   state        flow state after this descriptor's own write: 0 none, 1 pending, 2 established (0 for ADMIT, whose insert is not yet made)
``[226:225]``   bank         bank of the hit (0 on a miss)
``[224]``       window       1 when the flow was found in the admission window
``[223:0]``     descriptor   input descriptor with rewritten fields
==============  ===========  ================================================================

5.1 Verdicts
------------

The verdict tells the packet editor what to do with the segment.

=====  ===========  ========================================================================
Code   Name         Meaning
=====  ===========  ========================================================================
0      PASS         forward unchanged (engine disabled, or kind 2 or 3)
1      SYNACK       answer the client with the SYN-ACK whose fields the result carries
2      ADMIT        valid cookie: open the connection to the server with the fields given
3      DROP         drop the segment
4      SPLICE       forward the rewritten segment
5      HOLD         flow admitted, server not yet answered: drop for retransmission
6      INSTALL      server SYN-ACK: offset installed, acknowledge the server
7      CONFIG       answer to a configuration descriptor
=====  ===========  ========================================================================

5.2 Reasons
-----------

The reason qualifies DROP, PASS and CONFIG, and is 0 for every other verdict.

=====  ===========================================================================
Code   Meaning
=====  ===========================================================================
0      none
1      DROP: cookie hash does not match
2      DROP: cookie epoch code is neither the current nor the previous epoch
3      DROP: no valid SipHash key for the epoch
4      DROP: no flow for a segment that is not a cookie ACK
5      DROP: flags not expected from this side (client SYN-ACK, server SYN)
6      PASS: engine disabled
7      PASS: descriptor kind 2 or 3
8      CONFIG: write refused (Toeplitz key, section 8)
9      CONFIG: unknown address
=====  ===========================================================================

6. Function
===========

6.1 Classification
------------------

Each TCP descriptor is classified by its direction and its SYN and ACK flags.
When ``CONTROL.enable`` is 0, every TCP descriptor leaves as PASS with reason 6
and touches no state.

===========  ======  ======  ==================================================================
dir          SYN     ACK     Handling
===========  ======  ======  ==================================================================
client (0)   1       0       issue a cookie: SYNACK, or DROP 3 with no valid key
client (0)   1       1       DROP 5
client (0)   0       any     look up: established SPLICE, pending HOLD, in window HOLD;
                             on a miss with ACK set, check the cookie: ADMIT or DROP 1 to 3;
                             on a miss with ACK clear, DROP 4
server (1)   1       1       install: pending INSTALL (writes the offset), established INSTALL
                             (no write), in window HOLD, miss DROP 4
server (1)   1       0       DROP 5
server (1)   0       any     look up: established SPLICE, pending HOLD, in window HOLD, miss DROP 4
===========  ======  ======  ==================================================================

Descriptors that the table sends to no lookup (client SYN, client SYN-ACK and
server SYN) report state, bank and window 0 and refresh no age.

A flow is pending from its admission until the server's SYN-ACK installs its
sequence offset, and established after. Segments of a pending flow are never
spliced, because its offset is not known yet. Every hit in a slice refreshes
the flow's age.

6.2 SYN cookies
---------------

A cookie is a 32-bit initial sequence number.

=============  ==========  =====================================================
Bits           Field       Meaning
=============  ==========  =====================================================
``[31:30]``    epoch code  epoch count modulo 4
``[29:27]``    mss code    index into the MSS table
``[26:24]``    ws code     client window scale: 0 none, else scale ``code - 1``
``[23:0]``     hash        bits ``[23:0]`` of the SipHash-1-3 output
=============  ==========  =====================================================

The MSS code is the largest index whose table entry is at most the client's MSS
option, or 0 when the option is absent or smaller than every entry. The
window-scale code is ``wscale + 1`` when the SYN's ``wscale`` is 0 to 6 and the
current epoch's proxy scale (``SYNACK[19:16]``, section 6.3) is not 15. It is 0
when the option is absent, when its scale of 7 to 14 does not fit the code, and
when the proxy scale is 15. A code of 0 leaves window scaling off on both sides
of the connection.

The hash is SipHash-1-3 under the 128-bit key ``K`` of the epoch, with
``k0 = K[63:0]`` and ``k1 = K[127:64]``, over a 15-byte message:

==========  =====================================================
Bytes       Content
==========  =====================================================
0 to 3      client_ip, most significant byte first
4 to 7      server_ip, most significant byte first
8 and 9     client_port, most significant byte first
10 and 11   server_port, most significant byte first
12 and 13   16-bit epoch count, most significant byte first
14          ``{2'b00, mss code, ws code}``
==========  =====================================================

The message is read as two little-endian 64-bit words: ``m0`` from bytes 0 to
7, and ``m1`` from bytes 8 to 14 with the length (15) in its top byte.

A client SYN gets the cookie of the current epoch. The SYNACK result carries
the reply: addresses and ports swapped, ``seq`` the cookie, ``ack`` the client's
``seq + 1``, flags SYN and ACK (``0x12``), ``window`` from ``SYNACK[15:0]``,
``wscale`` the current epoch's proxy scale when the window-scale code is not 0
and 15 (no option) when it is 0, ``mss`` the MSS table entry of the code, and
checksum 0 (the editor computes it for the packet that it builds). ``kind``,
``dir`` and the spare bit are copied.

A client ACK that misses is checked with ``cookie = ack - 1``. Its epoch code
selects the current epoch when it equals the current count modulo 4, and the
previous epoch when it equals the previous count modulo 4, and is refused
otherwise (reason 2). The hash is recomputed with the full 16-bit count and the
key of that epoch, and must equal the cookie's hash bits (reason 1). An epoch
without a valid key refuses every cookie (reason 3). A cookie is therefore
accepted in its own epoch and the one after, and later only when the epoch
count returns to those values under the same key. On ADMIT the result carries
the ACK unchanged except for ``mss`` (the entry of the code in the MSS table of
the cookie's epoch) and ``wscale`` (the decoded client scale, 15 when the code
is 0). The admitted flow keeps the window-scale code and the proxy scale of the
cookie's epoch, which is the scale that its SYN-ACK carried, or 15 when the
code is 0.

6.3 Epochs and keys
-------------------

The epoch count (16 bits) starts at 0 when a core reset ends, and advances when
``now`` has moved ``EPOCH_LENGTH`` counts past the start of the current epoch.
At each boundary the current key, MSS table and proxy window scale become the
previous ones, and a staged key, MSS table, proxy scale (``SYNACK[19:16]``) or
epoch length becomes current. Writes of these values are staged, so that
cookies already issued still check and a flow keeps the scale that its SYN-ACK
carried, except while no valid key exists, when they take effect at once. An
epoch length that takes effect at once and is shorter than the time already
spent in the epoch makes the count step every third cycle until it has caught
up. A core reset invalidates the current and the previous epoch's key, so no
cookie is ever accepted under a key that was not written.

6.4 Flow table and index hash
-----------------------------

The index hash is the Toeplitz hash of the 96-bit flow key under the 128-bit
``TOEPLITZ`` key, with the key's bit 127 and the flow key's bit 95 first:
for each flow-key bit ``i`` (from 95 down to 0) that is set, the 32-bit window
``T[127 - (95 - i) -: 32]`` of the Toeplitz key is added by XOR. Of the result
``h``:

- the slice is ``(h[31:16] * SLICES) >> 16``;
- row A (banks 0 and 1) is ``h[7:0]``, row B (banks 2 and 3) is ``h[15:8]``.

A flow is kept in one of four slots: row A of bank 0 or 1, or row B of bank 2
or 3. An admitted flow is inserted into the first free of these slots, in bank
order. When all four are taken, the insert displaces a resident flow, which is
then moved to its other pair of slots, and so on, for at most ``TABLE.moves``
moves (section 6.6).

6.5 Rewrite
-----------

For SPLICE from the client, ``ack`` becomes ``ack - offset`` when ACK is set,
and ``window`` is rescaled. For SPLICE from the server, ``seq`` becomes
``seq + offset`` and ``window`` is rescaled. All other fields but the checksum
are copied. INSTALL, HOLD, DROP, ADMIT and PASS rewrite nothing but what
section 6.2 states.

Window scaling is in force on the client's side of a flow when its
window-scale code (section 6.2) is not 0, and on the server's side when, in
addition, the server's SYN-ACK carried the option. With ``c`` the client's
scale (``code - 1``), ``p`` the flow's proxy scale and ``s`` the scale of the
server's SYN-ACK, the window of a SPLICE becomes the value given below.

===========  ===========  ===============================  ======================================
Client side  Server side  From the client                  From the server
===========  ===========  ===============================  ======================================
off          off          copied                           copied
in force     off          ``min(65535, window << c)``      ``window >> p``
in force     in force     copied                           ``min(65535, (window << s) >> p)``
===========  ===========  ===============================  ======================================

The checksum is updated incrementally as in RFC 1624
(``HC' = ~(~HC + ~m + m')`` in ones' complement arithmetic) for each rewritten
16-bit word, changed or not. These are the window and, when ACK is set, both
words of ``ack`` for SPLICE from the client, and both words of ``seq`` and the
window for SPLICE from the server. A checksum of 0xFFFF therefore leaves as
0x0000 if no word changes.

The offset of a flow is ``cookie - server ISN``, computed when the server's
SYN-ACK installs it. Until then the offset field holds the cookie.

6.6 Insertion, displacement and aging in a slice
------------------------------------------------

An insert reads its four slots and writes the flow into the first free one. If
none is free, the flow takes the slot of the way given by a one-bit toggle of
the slice (bank 0 for way 0, bank 1 for way 1) and the resident flow is held.
The toggle inverts after every displacement. The held flow is then placed in
its other pair of slots, at the row kept in its entry: the first free of the
two, else the slot of the toggle's way, holding that slot's flow in turn. After
``TABLE.moves`` displacements the held flow leaves as an event, an insert
failure (kind 1) if it is the inserted flow itself and an eviction (kind 2)
otherwise. With ``TABLE.moves`` = 0 a full set of slots fails the insert at
once.

A new flow's age is the tick count when its insert reaches its slice. On each
aging tick the slice sweeps its 1,024 slots. A valid flow whose age lies
``AGING.limit`` or more ticks behind the tick count leaves as an expiry (kind 3)
and its slot is freed. ``AGING.limit`` = 0 turns aging off.

6.7 Ordering where requests meet
--------------------------------

The rules below are the outcomes that verification checks. Where a rule says
that the order is free, the bench accepts either outcome.

- A descriptor sees the effect of every descriptor accepted before it, the one
  directly ahead included, and of none accepted after it. This holds for
  admissions (through the admission window and then the slice's insert queue),
  offset installs and age refreshes, whatever the bank, queue or displacement
  step that holds the flow at that time.
- A write made for a flow (install, age refresh) is applied to that flow
  wherever it stands, even if the flow is being moved by a displacement. If the
  flow has left the table, the write is dropped and never lands in a slot that
  another flow holds.
- A sweep expires a flow only on its latest age. A flow refreshed after the
  sweep has read its slot is not expired by that sweep.
- Whether a lookup that runs while its flow expires finds the flow is free; if it
  is found, it is not also reported as expired by that sweep.
- An insert's displacement chain runs after the insert reached the slice. A
  lookup or install of a flow that the chain later evicts may still find it, and
  the eviction event then carries that update. Whether the flow is found is
  free, and the bank reported for a flow in a queue or in motion is 0.
- A configuration write takes effect for every descriptor accepted after it and
  for none accepted before it, except the staged registers of section 6.3 and
  ``TABLE``. ``TABLE`` acts on the slices' steps from the cycle in which the
  write reaches them, so an insert or displacement chain already queued may run
  with either value. A read returns the value with every earlier write applied;
  the verdict counters count exactly the descriptors accepted before the read
  (``COUNT_EVENT`` in section 8).
- Events of one slice leave in the order in which they arose. The order between
  slices is free. The two beats of an event are consecutive on ``evt_*``.

7. Event output
===============

Each event is two 128-bit beats, sent in consecutive transfers.

=============  ==========  ======================================================
Bits           Field       Beat 0 (first)
=============  ==========  ======================================================
``[127]``      first       1
``[126:124]``  kind        1 insert failure, 2 eviction, 3 expiry
``[123:121]``  slice       slice number
``[120:119]``  state       1 pending, 2 established
``[118:115]``  proxy ws    window scale sent to the client, 15 when none
``[114:111]``  server ws   scale of the server's SYN-ACK, 15 when absent (0 while pending)
``[110:103]``  age         tick count of the last use
``[102:100]``  client ws   client's window-scale code (section 6.2)
``[99:96]``    spare       0
``[95:0]``     key         flow key
=============  ==========  ======================================================

Beat 1 carries ``first`` = 0, the same kind and slice in bits ``[126:121]``,
zero in bits ``[120:32]`` and the offset (the cookie while pending) in
``[31:0]``.

8. Configuration registers
==========================

The registers are 32 bits wide, at word addresses. Unlisted bits read 0.

=======  ===================  ======  ==============  ============================================
Addr     Name                 Access  Reset           Fields
=======  ===================  ======  ==============  ============================================
0x00     CONTROL              RW      0x0000_0000     [0] enable
0x01     EPOCH_LENGTH         RW      0x0800_0000     epoch length in timebase counts, staged
0x02     SIPHASH_KEY0         W       \-              key bits [31:0], kept for ``SIPHASH_KEY3``
0x03     SIPHASH_KEY1         W       \-              key bits [63:32], kept for ``SIPHASH_KEY3``
0x04     SIPHASH_KEY2         W       \-              key bits [95:64], kept for ``SIPHASH_KEY3``
0x05     SIPHASH_KEY3         W       \-              key bits [127:96], completes the key with the words last written to ``KEY0`` to ``KEY2``, staged
0x06     MSS_TABLE0           RW      section 8.1     entries 0 ([15:0]) and 1 ([31:16]), staged
0x07     MSS_TABLE1           RW      section 8.1     entries 2 and 3, staged
0x08     MSS_TABLE2           RW      section 8.1     entries 4 and 5, staged
0x09     MSS_TABLE3           RW      section 8.1     entries 6 and 7, staged
0x0A     SYNACK               RW      0x0007_FFFF     [15:0] reply window, [19:16] proxy window scale, staged
0x0B     AGING                RW      0x0000_1480     [7:0] limit in ticks, [12:8] tick bit of ``now``
0x0C     TABLE                RW      0x0000_00F8     [3:0] moves, [7:4] write wait in cycles
0x0D     TOEPLITZ0            RW      0x43A3_8FB0     Toeplitz key bits [31:0]
0x0E     TOEPLITZ1            RW      0x4167_253D     Toeplitz key bits [63:32]
0x0F     TOEPLITZ2            RW      0x255B_0EC2     Toeplitz key bits [95:64]
0x10     TOEPLITZ3            RW      0x6D5A_56DA     Toeplitz key bits [127:96]
0x11     STATUS               R       0               [0] key valid, [1] change staged by ``EPOCH_LENGTH``, ``MSS_TABLE``, ``SIPHASH_KEY3`` or ``SYNACK``, [2] flow admitted, [31:16] epoch count
0x12     TIME                 R       \-              ``now`` in the cycle after the read's acceptance
0x20     COUNT_SYNACK         R       0               results with verdict SYNACK
0x21     COUNT_ADMIT          R       0               results with verdict ADMIT
0x22     COUNT_DROP           R       0               results with verdict DROP
0x23     COUNT_SPLICE         R       0               results with verdict SPLICE
0x24     COUNT_HOLD           R       0               results with verdict HOLD
0x25     COUNT_INSTALL        R       0               results with verdict INSTALL
0x26     COUNT_PASS           R       0               results with verdict PASS
0x27     COUNT_EVENT          R       0               events sent (two beats count once)
=======  ===================  ======  ==============  ============================================

Writes to read-only registers change nothing. A read of ``EPOCH_LENGTH``,
``MSS_TABLE0`` to ``3`` or ``SYNACK`` returns the last value written, staged or
not, of ``SYNACK`` bits ``[19:0]`` and 0 above them. Every write of ``SYNACK`` while a valid key exists sets ``STATUS[1]``, and
its reply window acts at once. A client SYN accepted before a ``STATUS`` read
gets a cookie of the epoch read or an earlier one, and one accepted after it
that epoch or a later one. ``STATUS[2]`` shows the admissions of the descriptors
accepted before the read. A core reset does not clear the words written to
``SIPHASH_KEY0`` to ``KEY2``, so all four key registers are written after it.
Statistics counters wrap. A read of ``COUNT_EVENT`` counts every event whose
second beat was transferred before the read was accepted, and whether it counts
one transferred after that, before the read's result leaves, is free. The
Toeplitz key can be written only until the first admission after a core reset,
because it moves every flow. Later writes, and writes accepted 1 to 11 cycles
after a client ACK whose ``ack - 1`` passes the epoch and key checks of section
6.2, are refused with reason 8. The aging tick is each change of bit
``AGING[12:8]`` of ``now``, and neither a write to ``AGING`` nor the end of a
core reset causes one. A change of that bit in the cycle in which an ``AGING``
write acts gives no tick either.

8.1 MSS table reset values
--------------------------

The MSS table resets to 536, 1220, 1300, 1360, 1400, 1440, 1452 and 1460 for
entries 0 to 7. Entries must be written in ascending order of value.

9. Slice ports
==============

A slice (``spe_slice``) is driven by registers at the top and registers every
input and output at its edge. The ``req_*`` and ``ins_*`` buses are broadcast
to every slice, each slice with its own ``req_valid``, ``ins_valid`` and
``wake``. The ``rsp_*`` outputs other than ``rsp_room`` and ``rsp_idle`` are 0 whenever
``rsp_valid`` is 0, so that the top merges them with an OR tree. ``rsp_room``
and ``rsp_idle`` are levels in every cycle and are taken from each slice on
its own.

====================  =====  =====  =====================================================
Port                  Dir    Width  Description
====================  =====  =====  =====================================================
``clk``               in     1      core clock
``rst_n``             in     1      synchronous reset from the top's reset tree, active low
``scan_en``           in     1      scan shift enable
``scan_in``           in     2      scan chain inputs
``scan_out``          out    2      scan chain outputs
``wake``              in     1      opens the root clock gate for the next cycle
``req_valid``         in     1      request for this slice
``req_op``            in     2      1 lookup, 2 install
``req_key``           in     96     flow key
``req_row_a``         in     8      row in banks 0 and 1
``req_row_b``         in     8      row in banks 2 and 3
``req_seq``           in     32     server ISN, for install
``req_ws``            in     4      scale of the server's SYN-ACK, for install (15 when absent)
``req_tick``          in     1      aging tick, one cycle
``req_age_now``       in     8      tick count
``req_age_limit``     in     8      ``AGING.limit``
``req_move_limit``    in     4      ``TABLE.moves``
``req_write_wait``    in     4      ``TABLE`` write wait
``ins_valid``         in     1      insert for this slice
``ins_key``           in     96     flow key
``ins_row_a``         in     8      row in banks 0 and 1
``ins_row_b``         in     8      row in banks 2 and 3
``ins_cookie``        in     32     cookie, kept as the offset while pending
``ins_ws``            in     4      proxy window scale sent to the client (15 when none)
``ins_ws_client``     in     3      client's window-scale code (0 none, else scale + 1)
``rsp_valid``         out    1      response, exactly four cycles after the request
``rsp_hit``           out    1      flow found
``rsp_state``         out    2      state after this request's write: 1 pending, 2 established
``rsp_bank``          out    2      bank of the hit, 0 for a flow found in a queue or held
``rsp_offset``        out    32     offset (cookie while pending), after an install the new offset
``rsp_ws_proxy``      out    4      proxy window scale of the flow
``rsp_ws_server``     out    4      server window scale of the flow
``rsp_ws_client``     out    3      client's window-scale code of the flow
``rsp_room``          out    1      room for the next requests and inserts (below)
``rsp_idle``          out    1      work has waited its limit: leave cycles idle (below)
``sev_valid``         out    1      event beat valid
``sev_ready``         in     1      event beat ready
``sev_data``          out    128    event beat, slice field 0
====================  =====  =====  =====================================================

``rsp_valid`` is high at the slice's ports exactly four cycles after the cycle
in which ``req_valid`` was high there, and the response reflects every request
that reached the slice's ports before that request and every insert that
reached them before it or in the same cycle. ``wake`` must be
high in the cycle before each cycle in which ``req_valid`` or ``ins_valid`` is
high. ``req_tick`` and pending work open the gate without ``wake``.

The write queue holds 22 writes and the insert queue 24 inserts. ``rsp_room`` is
high in a cycle when, in the cycle before, the bank clear had ended, the queued
writes plus a request in the input register, a request or step in each of the
read and merge stages and a write in the write-back stage came to at most 13,
and the queued inserts plus an insert in the input register came to at most 7.
It thus keeps room for a write from the request on ``req_valid`` in the cycle
before and from each of the 7 behind it, for one background step, and for the
insert on ``ins_valid`` in the cycle before and each of the 16 behind it. After
``rsp_room`` falls, the top may still raise ``req_valid`` in that cycle and the
5 after it, and ``ins_valid`` in that cycle and the 14 after it.

A slice has work while a write is queued, or while an insert, displacement or
sweep step wants to run and the event queue has room for its event. A step
that waits only for event room is not work, because idle cycles cannot make
that room. The wait count is the number of consecutive cycles with work in
which no write or step issues, and it also restarts when a write enters the
empty write queue. ``rsp_idle`` is high in the cycle after one with work in
which no write or step issued and the count had reached ``req_write_wait``
with a write queued, or 16 times ``req_write_wait`` with steps alone.

9.1 Slice entry
---------------

Each bank is one 256 x 128 memory, holding the key in ``[127:32]`` and the
offset in ``[31:0]``, and one 256 x 32 memory holding the state word.

============  ===========  ===============================================
Bits          Field        Meaning
============  ===========  ===============================================
``[31]``      valid        slot holds a flow
``[30:29]``   state        1 pending, 2 established
``[28:25]``   proxy ws     window scale sent to the client, 15 when none
``[24:21]``   server ws    scale of the server's SYN-ACK, 15 when absent (0 while pending)
``[20:13]``   age          tick count of the last use
``[12:5]``    other row    the flow's row in its other pair of banks
``[4:2]``     client ws    client's window-scale code (section 6.2)
``[1:0]``     spare        0
============  ===========  ===============================================

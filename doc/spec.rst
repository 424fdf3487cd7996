.. ----------------------------------------------------------------------------
.. spec.rst: specification of the SYN-proxy engine
.. ----------------------------------------------------------------------------

.. |latency| replace:: 13
.. |window| replace:: 9
.. |fill| replace:: 68.1% (697.5 flows, 517 at the least, over 200 fills of the reference model)

=================================
SYN-proxy engine: specification
=================================

1. Design
=========

The SYN-proxy engine (``spe``) sits between the parser and the packet editor of
one 400G port of the scrubbing ASIC, and the chip carries four of them. It
answers SYN floods with SYN cookies, admits clients that return a valid cookie,
and splices admitted connections to their servers. Every header descriptor
leaves in the order of acceptance with a verdict and rewritten fields. Flows
that the table cannot keep, and flows that age out, leave as events to the
chip's flow manager.

The engine accepts one descriptor in every core cycle. That is 1.00 G
descriptors per second at 1.000 ns and 1.04 G per second at 0.9615 ns, against
600 M packets per second of minimum-size TCP at 400G. Spare bank cycles carry
inserts, displacement and aging.

The design has two levels. The slice (``spe_slice``) holds a flow table of
1,024 slots and is hardened once and placed ``SLICES`` times (8 planned, 6 to 8
allowed). The top (``spe``) holds the units that handle the descriptor, the
event merge, the timebase crossing and the clock and reset logic, and is
implemented flat around the slices. Timing is signed off at SS (0.63 V, 100 C)
and at FF, and power at TT (0.7 V). Ports, formats,
registers and ordering rules are given in "SYN-proxy engine: ports, formats,
registers".

2. Function
===========

2.1 Units
---------

The units and their places along the spine are listed below, in data-flow order.

========================  =======  ================  ==============================================
Unit                      Level    Place             Function
========================  =======  ================  ==============================================
intake and configuration  top      west end          acceptance, admission control, register access
timebase crossing         top      west end          Gray-coded timestamp into the core clock
index hash and steering   top      centre            Toeplitz hash, slice select, rows, ``wake``
cookie unit               top      centre            SipHash-1-3, five SipRounds in ten stages
response merge, verdict   top      centre to east    OR tree of the slice responses, window, verdict
rewrite                   top      east              offsets, window rescale, incremental checksum
output buffer             top      east end          descriptors that ``dout_ready`` holds back
event merge               top      east end          round-robin merge of the slice events
flow-table slice          slice    north and south   lookup, insert, displacement, install, aging
========================  =======  ================  ==============================================

2.2 Normal operation
--------------------

A client SYN is answered with a SYN-ACK whose sequence number is a cookie of
the current epoch. The client's ACK misses in its slice, its cookie is checked,
and on a match the flow is admitted. Its insert travels to the slice on the
insert bus (``ins_*``), separate from the request bus, which is busy in every
cycle at full rate. The flow is pending until the server's SYN-ACK installs
the sequence offset, and is established after that. Segments of an
established flow are spliced. Segments of a pending flow get HOLD with their
fields unchanged, because the offset is not known yet.

Window scaling follows RFC 7323 on each side of the splice. The SYN-ACK offers
the proxy's scale only to a client whose SYN offered a scale of 0 to 6, the
flow keeps the scales that the client, the proxy and the server announced, and
a splice rescales the window of each direction by the scales in force on each
side. The rules are given in sections 6.2 and 6.5 of "SYN-proxy engine: ports,
formats, registers".

Each slice is a two-choice cuckoo table with two-way buckets in four banks. A
bank is one ``fakeram_256x128`` (key and offset) and one ``fakeram7_256x32``
(state word). A lookup reads all four banks in one cycle. Bank cycles go, in
order of priority, to lookups, queued writes, insert and displacement steps, and
the aging sweep. A write that has waited the configured number of cycles makes
the slice ask the intake for idle cycles, and so does an insert, displacement or
sweep step after sixteen times as long. A step that waits only for room in the
slice's event queue never asks, because idle cycles cannot make that room, so a
stalled event port holds back the background steps but not the lookups. A write
that lookups keep from its bank is queued in cycle 8 after its descriptor's
acceptance, and ``din_ready`` is low by cycle 11 plus the ``TABLE`` write wait.
A sweep starts only on an aging tick, so a flow that becomes due between ticks,
through a lower ``AGING`` limit, leaves in the sweep of the next tick, or in the
running sweep, which applies a new limit to the rows it has not yet read.

A cuckoo table fails its first insert well before it is full, and the earlier
the shorter its displacement chains are. With ``TABLE.moves`` = 8, the reset
value, the first insert that ends in an event (an insert failure or an
eviction) comes on average at an occupancy of |fill| of the 1,024 slots. Flows beyond
that leave as events to the flow manager, which is the chip's overflow path,
and no stash is added (row DR7 of "SYN-proxy engine: design review").

3. Pipeline
===========

Every stage between the intake and the output buffer advances in every cycle,
so no stall crosses the die. Flow control is by admission. ``din_ready`` is
high only when no reset is active, the output buffer has an entry for every
descriptor in flight, every slice queue has room for what the descriptors in
flight can add to it, and no slice asks for idle cycles. Because every
descriptor has the same path length, order is kept by construction.

A slice's room flag reaches ``din_ready`` through two registers, so a slice
still receives requests for six cycles and inserts for fifteen after it
withdraws room. Its write queue of 22 entries therefore keeps a reserve of 9
writes, for the 8 requests that its count cannot see yet and one background
step, and its insert queue of 24 entries a reserve of 17 inserts. The other 13
write entries hold writes that wait for a bank cycle at full rate.

The table below gives the cycle in which each step is registered, counted from
the acceptance edge.

=======  ==================================================================
Cycle    Step
=======  ==================================================================
0        acceptance register
1        classification, configuration decode, Toeplitz hash, cookie message
2        slice select, rows, ``wake``
2 to 11  cookie unit, half a SipRound per stage
3        request at the spine centre, broadcast to the slices
4        slice input register
5        bank arbitration, SRAM address and enable at the macro
6        SRAM read data
7        key compare, forwarding merge, hit select, slice output register
8        response at the spine centre
9        sequence and acknowledgement offset, window shifts
10       window rescale, checksum of the offset words
11       checksum of the window word, verdict from the lookup and the admission window, SYN-ACK reply
12       cookie check, output buffer write, ``dout_valid`` from a register
=======  ==================================================================

The latency from acceptance to the output transfer, with ``dout_ready`` high
and no bank conflict, is |latency| cycles, against the limit of 16. The cookie
unit runs half a SipRound per stage, so that each stage holds one 64-bit add
on every path, and its hash is registered in cycle 11. The splice rewrite
depends on the flow table alone and runs in cycles 9 to 11 while the cookie
unit is still busy.

A flow admitted at the verdict stage is not in its slice when the descriptors
directly behind it look it up. The verdict stage therefore keeps the flows
admitted in the last |window| cycles, which covers the time from an admission
until a lookup of the same flow finds the insert in its slice. A miss that
matches the window is treated as a hit on a pending flow. A descriptor
accepted 1 to 8 cycles after the ADMIT of its flow finds it in the window
(window bit 1), and one accepted 9 or more cycles after finds it in its slice.

Inside a slice a lookup sees every write of the descriptors ahead of it, the
one directly ahead included. A write issued to a bank stays in an in-flight
register until every read addressed before it has merged. A read merges the
in-flight writes, the write-back stage and the queued writes by bank and row,
and the newest match wins. Displacement and sweep reads forward the same way,
and queued inserts are searched by key. A write to a flow that a displacement
holds is applied to the held copy, and the sweep expires a flow only on its
latest age.

4. Floorplan
============

4.1 Die
-------

The die is a 2:1 rectangle with a spine that runs west to east through its
middle. Four slices stand north of the spine in R0 and four south of it in MX,
so every slice faces the spine with its pin edge. Channels between neighbouring
slices are 12 um, the most allowed. The top's units lie along the spine in the
order of section 2.1. The registers that the top keeps on the slice ports
(request, insert, ``wake``, response and event capture) stand at the spine
centre, so every path between the levels starts or ends there.

The top's pins are placed on the west and east edges as below.

=====  ===================================================================
Edge   Pins
=====  ===================================================================
west   ``din_*``, ``clk``, ``rst_n``, ``tb_clk``, ``tb_rst_n``, ``scan_en``, ``scan_in``
east   ``dout_*``, ``evt_*``, ``scan_out``
=====  ===================================================================

Signals use M1 to M5 in the slice and M1 to M7 at the top, and top signals
may cross the slices on M6 and M7. M8 and M9 carry power only.

4.2 Slice
---------

A slice's eight macros stand in one row along its outer edge. They are placed
in R0 or MY and never rotated by 90 degrees, because their pins lie on M4 along
one long side. The two macros of a bank form a pair whose pin edges face one
logic channel, which holds the read-data registers and room for about five
hold buffers on each macro input. The slice logic fills the band between the
macro row and the pin edge.

The slice has 517 signal pins on M5, all on the spine-facing edge. At every
fourth M5 track (0.192 um) they take 99.3 um of the 147 um edge, centred on it.

5. Clocks and modes
===================

5.1 Clocks
----------

The clocks and their uncertainties are listed below. Setup uncertainty is 3%
of the period and hold uncertainty 8 ps in every mode.

==========  =====  ==============  =================  ================
Clock       Mode   Period (ns)     Setup unc. (ps)    Hold unc. (ps)
==========  =====  ==============  =================  ================
``clk``     func   1.000           30.0               8
``clk``     func   0.9615 (ECO)    28.8               8
``tb_clk``  func   8.000           240                8
both        shift  10.000          300                8
==========  =====  ==============  =================  ================

``tb_clk`` is asynchronous to ``clk``. In ``shift`` mode the SE pin of every
scan flop is held at 1 by case analysis, and the clock gates' SE is left free,
so that the clocks pass the gates and every register behind a gate is timed.
Scan chains are kept per clock domain, balanced, and never end on the first
stage of a synchronizer.

5.2 Clock gates
---------------

Root clock gates are ``ICGx*`` cells with SE tied to ``scan_en``. Their enables
are formed two cycles ahead of the gated stage, by an enable register on the
ungated clock and the gate's latch. The root gates and the terms of their
enables are listed below.

========================  =====  ====================================================
Gate                      Count  Enable (OR of the terms)
========================  =====  ====================================================
slice root                8      ``wake``, pending work, aging tick, synchronized reset
cookie unit               1      descriptor accepted, a stage occupied
descriptor delay line     1      descriptor accepted, a delay or rewrite stage occupied
========================  =====  ====================================================

The slice's pending-work flag and the registers that form an enable are on
the ungated clock, because a register behind the gate could never open it.
At the top the acceptance term comes from a copy of the intake's acceptance
register that drives the two enables alone, so that it stands beside the
gates, whose clock leaves the trunk about 650 ps before the registers'.
``wake`` is raised by a top register two cycles before a request or insert
reaches the slice. A reset opens each slice's root gate until the bank clear
has ended and the slice outputs are back at zero. The top's two gates have no
reset term, because no register behind them is reset: their stages are
qualified by valid bits on the ungated clock. Inside the slice, the queue
entries, the held entry, the bank read registers and the event entries have
gates of their own in the RTL. The gating pass of synthesis is meant to add
fine-grained gates on the top's register enables, but it finds none in the
current flow, which is listed as open: it runs on word-level registers, and
its minimum group of eight counts register cells, not bits.

5.3 Clock tree
--------------

The clock enters on the west edge at the spine. The slice's tree runs from its
clock pin through the root gate to its registers and macros. The top's clock
runs from the port to the die centre and on along the spine in symmetric
binary trunks: one to the four slice columns, where one buffer drives the
north and the south slice's clock pins, one to sixteen equal bands for the
top's ungated registers, and one from each root gate's output for that gate's
registers. In each band a tap drives a tree that the tree builder grows over
the band's registers. Delay buffers in front of the taps and the trunks then
bring the top's registers to the slices' clock pins plus the slice's latency
from its clock pin to its registers, which its Liberty view gives (505 ps at
SS in the views of run R13's slice). The top's registers are then balanced at
about 1,050 ps.

The skew between any two registers of the design, through the hierarchy, is
at most 100 ps. It is shared out as 30 ps inside a slice, 40 ps inside the top,
and 30 ps for the balance between the top's registers and the slices'
registers, which covers the top's tree to the eight slice clock pins.

6. Resets
=========

Both resets are synchronized in their own domains by a two-flop synchronizer
and reach their registers through a three-stage pipelined reset tree. All
registers reset synchronously, because no ASAP7 scan flop has an asynchronous
reset.

A core reset alone clears the core, the configuration but the first three
SipHash key words, and the flow table, and the slices then clear their banks
in 256 cycles with ``din_ready`` low. It may cut an event short after its
first beat. The timebase runs on, and the core's time restarts from the
timebase count. A timebase reset alone leaves every port running. The core
freezes its copy of the time and then continues from the frozen value, so
epochs and ages never step back. The outcomes are stated in section 3.1 of
"SYN-proxy engine: ports, formats, registers".

No port may transfer at an edge at which the logic behind it takes the reset.
The handshake registers at the top's ports (``din_ready``, ``dout_valid``,
``evt_valid``, and the event merge's ``sev_ready`` to the slices) are therefore
cleared from the root of the core reset tree, one edge ahead of its leaves.
With ``rst_n`` falling before ``clk`` edge 1, reset entry takes the edges
listed below.

=======  ===============================================================
Edge     Step
=======  ===============================================================
1, 2     the synchronizer samples ``rst_n`` low
3        the root of the reset tree falls
4        the leaves fall, and the handshake registers are driven low
5        the top's units take the reset
6        the slices take the reset, which each registers once more
=======  ===============================================================

On release the handshake registers are held low by the leaves, with the logic
behind them.

A reset's minimum length covers the whole path from the pin to the last
register that it clears, so that a reset at that length clears every register
whatever the alignment of the tree and the gate enables. The derivation is
given below, in cycles of each reset's own clock.

==========================================  ===========  ==============
Step                                        ``rst_n``    ``tb_rst_n``
==========================================  ===========  ==============
sampling of the asynchronous pin            1            1
two-flop synchronizer                       2            2
reset tree, three stages                    3            3
root gate enable, register and latch        2            \-
one clock edge at the last register         1            \-
Gray register held behind the reset flag    \-           1
flag through its synchronizer into ``clk``  \-           1
sum                                         9            8
minimum length in the contract              16           8
==========================================  ===========  ==============

When both resets are asserted together, the core must still be in reset
when the timebase's flag arrives, or it takes its time from a count that is
not yet cleared. ``rst_n`` is then held for at least the timebase reset's 8
``tb_clk`` cycles and 3 ``clk`` cycles after them, which is 67 ``clk`` cycles
at 1.000 ns and 70 at 0.9615 ns. A four-state simulation of both synthesized
netlists with ``rst_n`` held for 16 cycles showed the core's time unknown after
reset, and 36 cycles were enough.

The core reset's seven spare cycles allow the tree to gain stages after
placement without a change to the contract. The flag's sampling and its two
``clk`` stages take at most 3 ns, less than the ``tb_clk`` cycle counted for
them, so the flag always reaches the core before a Gray bit changes.

7. Area
=======

7.1 Slice
---------

The macro area of a slice is 4 x 1,404.5 + 4 x 351.1 = 7,022 um2
(16.72 x 84.0 um and 8.36 x 42.0 um). The estimate of 24,000 cells at a mean of
0.14 um2 take about 3,340 um2, and a mean of 0.10 to 0.17 um2 gives 2,500 to
4,000 um2. Utilization is the area of cells and macros over the core area, and
is 53% for the slice. The core is therefore (7,022 + 3,340) / 0.53 = 19,550 um2,
or 17,970 to 20,800 um2 over the range of cell area.

The outline is 147 x 133 um (19,551 um2). The macro row is 84 um tall and
100.3 um wide, which leaves 46.7 um of the width for the pin channels and a
logic band of 49 um. The cells fill 27% of the 12,530 um2 that the macros leave
free. The outline is set again from the first synthesis, at 53%.

7.2 Spine and die
-----------------

The die's width is four slice widths, three channels and a 4 um margin at
each end, and its height is two slice heights, the spine and a 5 um margin at
each side. For a 2:1 die with slices w wide and h tall and a spine S tall:

   4w + 3 x 12 + 2 x 4 = 2 x (2h + S + 2 x 5), so w - h = (S - 12) / 2.

Square slices would leave a spine of 12 um. The spine is sized by its wiring
instead. About 1,200 wires run along it on each side of the centre: the
request and insert buses (338), the slice responses merged per column (102),
the event buses of four slices (520) and the descriptor delay line (about
240). A 40 um spine has 833 tracks on M4 and 625 on M6, about 1,170 at 80% use,
and M6 over the slices takes the rest. The top's 17,000 to 27,000 cells need
only 2,400 to 3,800 um2 of it. With S = 40 um the slices are 14 um wider than
tall, 147 x 133 um, and the die is 4 x 147 + 36 + 8 = 632 um by
2 x 133 + 40 + 10 = 316 um (0.200 mm2).

7.3 Cell counts
---------------

The planned cell counts are compared below with those of the first synthesis
of both levels (runs R05 and R06). Standard-cell area leaves out the macros.

================================  ==================  =================
Item                              Planned             First synthesis
================================  ==================  =================
slice cells                       24,000              39,706
slice cell area                   3,340 um2           6,004 um2
top cells                         17,000              54,203
unique cells (slice and top)      41,000              93,909
instances with eight slices       209,000             371,851
SRAM macros                       64                  64
================================  ==================  =================

Both levels exceed the plan. A slice holds 9,934 flops, most of them in the
24-entry insert queue, the 22-entry write queue and the forwarding registers,
and the top holds 12,420, most of them in the output buffer, the descriptor
delay line and the SipHash stages. Mapping the top's units apart for timing (run R08) took the top to about
66,900 cells. ``SLICES`` stays at 8, the planned count,
because it sets the 64 macros and the 8,192 flows of the table. Six slices
would come nearest 209,000 instances (about 314,000), so the instance count is an
open item rather than a reason to drop capacity.

8. Timing budgets
=================

8.1 Top ports
-------------

Each port's outside share is a fixed part of the period, with a minimum delay
of zero. The inside share is the rest less the setup uncertainty. The
budgets at both clocks are given below.

============  =====  =============  ============  ==============  =============
Port          Share  Outside 1.000  Inside 1.000  Outside 0.9615  Inside 0.9615
============  =====  =============  ============  ==============  =============
``din_*``     40%    400.0 ps       570.0 ps      384.6 ps        548.1 ps
``dout_*``    45%    450.0 ps       520.0 ps      432.7 ps        500.0 ps
``evt_*``     50%    500.0 ps       470.0 ps      480.8 ps        451.9 ps
============  =====  =============  ============  ==============  =============

The shares follow the neighbours. The parser is adjacent, and the flow manager
is across the die. ``din_ready``, ``dout_valid`` and ``evt_valid`` come from
registers, and every input is registered near its pin.

8.2 Slice ports
---------------

Every slice port is registered on both sides, so each path between the levels
runs from a register at the spine centre to a register at the slice edge, or
back. The longest wire runs from the spine centre to the far end of an outer
slice's pin group. That is 237 um (3/8 of the die width) plus 50 um (half the
pin group) along the spine and 20 um across it, about 307 um in all.

From the kit's per-layer RC (M6 11.9 ohm/um and 0.176 fF/um, M7 12.5 ohm/um
and 0.147 fF/um), a wire with LVT ``BUFx12f`` repeaters every 140 um takes
about 0.41 ps/um on M6 and 0.38 ps/um on M7 at SS. With the taps to the inner
slices and the 5% derate, the run takes about 130 ps. These figures are
estimates until the top is placed.

The period is split between the levels as below, at 1.000 ns. Skew between the
levels is counted against the outside share, since port budgets count from the
mean clock arrival at the slice's registers.

================================================  ==========  ============
Part of the path                                  Into slice  Out of slice
================================================  ==========  ============
top register, clock to output                     85
slice register and output buffer                              100
spine wire with repeaters                         130         130
OR tree of the responses and top register setup               60
slice input buffer and register setup             70
skew between the levels                           30          30
setup uncertainty                                 30          30
total                                             345         350
spare                                             655         650
================================================  ==========  ============

The slice's input and output delays are 55% of the period outside, which
splits the spare about evenly between the levels. The budgets at both clocks
are given below.

=======================  ===============  =============
Budget                   1.000 ns         0.9615 ns
=======================  ===============  =============
input delay (outside)    550.0 ps         528.8 ps
output delay (outside)   550.0 ps         528.8 ps
inside the slice         420.0 ps         403.8 ps
minimum delay            0 ps             0 ps
=======================  ===============  =============

At 1.000 ns the top keeps 305 ps of its 550 ps on the way in and 330 ps on the
way out, and the slice keeps 350 ps and 320 ps of its 420 ps.

8.3 Threshold voltage
---------------------

SLVT cells are at most 32% of the cells at each level, at both clocks, and the
share is counted again after every ECO round. The SipRound stages are mapped
with LVT first. The SRAM views are typical only, so they carry a 10% derate,
and every figure that rests on them is an estimate.

9. Power
========

9.1 Idle power
--------------

With no traffic and aging running, the engine draws at most 15% of its
full-load standard-cell power. Full load is measured on the sustained
workload and idle on a run with no traffic and aging running, both at TT with
the testbench's activity.

The root gates keep idle power down. With no descriptor accepted, ``wake``
stays low and every slice gate is closed except during an aging sweep. A sweep
takes about 768 cycles once per tick (three cycles a row, because a background
step waits for the read and merge stages to empty), and a tick comes every
8.4 ms at the reset value of ``AGING``. The cookie unit and the delay line are
gated in the same way. Synthesis inserts no fine-grained gates in the current
flow (the gating pass of ``flow/synth.tcl`` reports none), so the other
stages' registers are clocked while the top's clock runs.
What runs in idle is the clock tree up to the gates, the registers of the
time, the epoch and the gate enables, the timebase domain and leakage.

9.2 Power grid and static drop
------------------------------

The slice grid has M1 rails and M5 straps over the macros' M4 supply pins.
The top adds M6 and M7 straps and an M8 and M9 mesh. It is fed at the chip's
bump sites on M9, assumed at a 50 um pitch for each rail, and each bump is
modelled as feed points spread over its pad on the M9 straps.

The static drop is at most 3% of the supply on each rail. A cell in a slice
sees the top's drop at the slice's supply pins plus the slice's own drop, so
the limit is shared as 0.5% for the slice and 2.5% for the top. At 0.7 V (TT)
that is 3.5 mV and 17.5 mV. The top takes the larger share because its current
comes from all eight slices through M9, while a slice's grid spans at most
147 um.

Each ``fakeram_256x128`` is counted at 3.5 mW and each ``fakeram7_256x32`` at
1.2 mW, 18.8 mW for a slice and 150.4 mW for eight. Over a macro row of
147 x 84 um that is 1.5 W/mm2, about 1.6 W/mm2 with the cells beside it.

10. Timing ECO to 1.04 GHz
==========================

After netlist freeze the core clock rises to 0.9615 ns for the next stepping's
faster port mode. The 1.000 ns revision ships on the current stepping, so both
revisions are delivered, and the 1.000 ns base must still sign off.

The raise is made in at most three ECO rounds, each a script on the previous
round's routed slices and top. The RTL, the logic function, the floorplan, the
pins, the SRAM placement, the power grid and the clock tree are frozen. A
round may resize, re-threshold, buffer or move at most 2% of a level's
instances (about 480 in a slice of 24,000 cells) and adds no flops. Each round
has its own sign-off configuration with the same limits, is proved equivalent
to the frozen netlist and is signed off at 0.9615 ns. A record of each round
lists the instances that it changed.

11. RTL freeze
==============

The RTL is frozen at commit 043a9ee, its last change (the top's units mapped
on their own, with the counter steps, the window compare and the output
buffer's transfer registered, which closed the top's placement at 1.000 ns).
At the freeze the bench passes all its runs on it, with 100% of lines and
branches covered, and catches every mutant of the slice. A later change to
``rtl/`` needs a reason from a timing or sign-off report, a review finding
or a failing test, and is listed below with that reason and its commit.

Changes since the freeze:

+----------------------------+------------------------------------------------------+
| Change                     | Reason                                               |
+============================+======================================================+
| ``spe_accept_copy``: a     | Sign-off timing of run R31: setup -106.9 ps at SS at |
| copy of the intake's       | the delay line's root gate enable and -41.9 ps at    |
| acceptance register drives | the cookie unit's, both from the intake's acceptance |
| the enables of the two     | register, 215 um west of the gates, whose clock      |
| root gates of the top      | comes about 650 ps after the gates' clock (a BUFx2   |
| (commit 59020eb)           | on 31 fF and an OR4 on the way). Every other term of |
|                            | the two enables met with 49 ps or more.              |
+----------------------------+------------------------------------------------------+
| ``spe_config``: STATUS key | Bench run ``+test=config``. A STATUS read accepted 1 |
| valid, change staged and   | to 10 cycles before the SIPHASH_KEY3 write that      |
| epoch count, and TIME,     | completes the key showed the key valid, and STATUS   |
| answered at cycle 1        | reads alternating with client SYNs across epoch      |
| (commit b792257)           | boundaries showed the epoch going back between       |
|                            | neighbours. The test also checks that a STATUS read  |
|                            | ahead of a staged MSS_TABLE or SYNACK write shows no |
|                            | change staged.                                       |
+----------------------------+------------------------------------------------------+
| ``spe_reset``,             | Bench run ``+test=resets``, and the reset check in   |
| ``spe_intake``,            | every run. With rst_n falling between two edges and  |
| ``spe_outbuf``,            | a descriptor on offer in every cycle, din_ready,     |
| ``spe_events`` and         | dout_valid and evt_valid were still high at the      |
| ``spe``: the handshake     | fifth edge after rst_n fell, where the logic behind  |
| outputs fall with the root | them takes the reset, and the descriptor taken at    |
| of the reset tree (commit  | that edge was never answered.                        |
| 6d20a71)                   |                                                      |
+----------------------------+------------------------------------------------------+
| ``spe_slice`` and          | Bench run ``+test=workload``: 40 windows of 1,000    |
| ``spe_slice_pkg``: write   | cycles at full rate with about 84% of the            |
| reserve of 9 in place of   | descriptors looking up a flow, each of which must    |
| 18 (commit 7732ec3)        | accept 1,000. With the reserve of 18 the worst       |
|                            | window accepted 995 with eight slices and 992 with   |
|                            | six.                                                 |
+----------------------------+------------------------------------------------------+
| ``spe_slice``: the idle    | Bench run ``+test=backpressure``: 1,500 flows        |
| request leaves out a step  | expiring in one sweep under full-rate lookups of     |
| that waits only for event  | unknown flows, and 400 expiring with the event port  |
| room (commit ee85f5c)      | held for two tick periods, with at least 950         |
|                            | accepted in every window and din_ready low for at    |
|                            | most 32 cycles in a row. Without the change the mass |
|                            | expiry's worst window accepted 1 with eight slices   |
|                            | and 208 with six.                                    |
+----------------------------+------------------------------------------------------+
| ``spe_slice``: the wait    | Bench run ``+test=backpressure``: in every slice a   |
| count restarts when a      | sweep held by misses for about 100 cycles around a   |
| write enters the empty     | tick, then a hit whose age refresh enters the empty  |
| write queue (commit        | write queue, with a write wait of 15, so din_ready   |
| e5d7658)                   | must stay high up to cycle 25 after the hit's        |
|                            | acceptance. Without the change it fell in cycle 11   |
|                            | in every slice, with eight slices and with six.      |
+----------------------------+------------------------------------------------------+
| Window scaling per RFC     | Bench run ``+test=wscale``. A client SYN without the |
| 7323: ``spe_cookie``,      | option under a proxy scale of 13 got a SYN-ACK with  |
| ``spe_epoch``,             | scale 13, and its server's window of 52057 left as   |
| ``spe_config``,            | 6. A client window of 40 with scale 1 reached a      |
| ``spe_verdict``,           | server without the option as 40, not 80. A client    |
| ``spe_rewrite``,           | scale of 14 got ws code 7 and reached the server as  |
| ``spe_steer``,             | 6. A flow whose SYN-ACK carried scale 9 was spliced  |
| ``spe_pkg``, ``spe``, and  | with the scale of a later SYNACK write, so a server  |
| ``spe_slice`` with its     | window of 14752 left as 1844, not 28.                |
| lookup, engine, queues,    |                                                      |
| bank and arbiter (commits  |                                                      |
| 821aabc, bd33e9e and       |                                                      |
| 8b525a3)                   |                                                      |
+----------------------------+------------------------------------------------------+
| ``spe_slice_write_queue``, | No change of function, so no failing test. The       |
| ``spe_slice_insert_queue`` | assertions check in simulation the reserves of the   |
| and                        | write reserve row.                                   |
| ``spe_slice_event_queue``: |                                                      |
| assertions that no queue   |                                                      |
| takes an entry while full  |                                                      |
| (commit 7732ec3)           |                                                      |
+----------------------------+------------------------------------------------------+
| ``spe_events``: the        | Sign-off timing of run R42: setup -77.3 ps at SS     |
| capture register loads on  | over 99 endpoints, from the slices' ``sev_valid``    |
| a slice's grant alone, not | through the take term into the capture register's    |
| on the taken beat (commit  | 128-bit enable (-121.3 ps in run R47's final report  |
| 7c270f2)                   | on the final slice views). A grant is given only     |
|                            | when the register is free in the next cycle, so the  |
|                            | term changed no output.                              |
+----------------------------+------------------------------------------------------+
| ``spe_slice_write_queue``, | Sign-off's gate-level runs of the top, which start   |
| ``spe_slice_insert_queue`` | each run from random register and memory contents:   |
| and                        | from some starts a queue's overflow assertion failed |
| ``spe_slice_event_queue``: | in the first two cycles, before the reset had        |
| each overflow assertion    | reached the slice (the write queue's in slice 7 in   |
| waits for the first reset  | every run from the second random start). The flag    |
| (commit c2fd95e)           | that enables the assertion starts at 0 and only the  |
|                            | reset sets it. It drives no logic, so synthesis      |
|                            | removes it with the assertions.                      |
+----------------------------+------------------------------------------------------+

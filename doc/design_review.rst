.. ----------------------------------------------------------------------------
.. design_review.rst: review findings on the plan and their cover
.. ----------------------------------------------------------------------------

===================================
SYN-proxy engine: design review
===================================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below was checked against the plan,
and the plan was changed to answer it. No requirement was eased. Rows DR1 to
DR11 and the die row come from that review. Later changes to the
architecture were reviewed in the same way, and their findings are R2-1 to
R2-4. The table gives each failing case, its severity, the fix and the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR1
     - A client ACK with a valid cookie is followed in the next cycle by the
       first data segment. The segment's slice compare runs before the ACK's
       insert can reach the slice, so it misses and is admitted a second time.
     - high
     - The verdict stage keeps the flows admitted in the last W cycles, and a
       miss that matches one counts as a hit. Inserts travel on their own bus
       (``ins_*``).
     - ``spe_tb +test=hazards``, passes in run R01
   * - DR2
     - A server's offset write enters the bank after a lookup of the same
       flow has read it and before that lookup merges. The write is then in
       neither the write-back stage nor the queue, and the lookup leaves
       without the offset. Displacement and sweep reads were not forwarded.
     - high
     - Each issued write stays in an in-flight register until every read
       addressed before it has merged. Lookup, displacement and sweep reads
       all forward from the in-flight writes, the write-back stage and the
       queues.
     - ``spe_tb +test=hazards``, passes in run R01
   * - DR3
     - The ``wake`` register stood behind the slice's own root gate, so a
       closed gate never opened and a request to a sleeping slice read as a
       miss. A slice that is gated when ``rst_n`` asserts keeps its state and
       sends stale responses and events.
     - high
     - The gate enable is the OR of ``wake`` from a top register, a
       pending-work flag on the ungated clock, the aging tick and the
       synchronized reset. A reset holds every root gate open until the bank
       clear ends, and the minimum reset length covers the synchronizer, the
       tree and the gate enable.
     - ``spe_tb +test=aging`` sends a lookup and a tick to a sleeping slice,
       and ``spe_tb +test=resets`` resets with the gates closed. Both pass in
       run R01. The four-state reset simulation (``make reset-sim``, Icarus)
       leaves no control output unknown after reset on the synthesized
       netlists that runs R27 and R30 were built from, and fails as it must
       on an unknown request input.
   * - DR4
     - A synchronous clear of the timebase count can change two Gray bits at
       once. The core may then decode a wrong time for a cycle or two, issue
       cookies with a wrong epoch, tick twice and expire live flows.
     - high
     - A timebase-in-reset flag crosses through its own synchronizer. The
       core freezes its time while the flag is set and for three cycles
       after, and then continues from the frozen value.
     - ``spe_tb +test=timebase`` at every phase of the Gray transfer, passes
       in run R01
   * - DR5
     - A key written between a SYN and its ACK in the same epoch makes the
       ACK fail. A new epoch length moves the current epoch code, and a new
       MSS table decodes old codes to new values.
     - medium
     - Key, epoch-length and MSS-table writes take effect at the next epoch
       boundary, and the keys and tables of the current and the previous
       epoch are kept.
     - ``spe_tb +test=cookies`` and ``+test=config``, pass in run R01
   * - DR6
     - With only the 2-bit epoch code in the hash, a cookie checks again four
       epochs later and every four epochs after that.
     - medium
     - The hash covers the 16-bit epoch count, which the checker rebuilds as
       the current or the previous epoch. The message stays at two blocks.
     - ``spe_tb +test=cookies`` replays an ACK one to five epochs after its
       SYN, passes in run R01
   * - DR7
     - A two-choice table with two-way buckets fails inserts before all of
       its slots are full, so a slice cannot hold 1,024 flows.
     - medium
     - Capacity stays at 1,024 slots. The specification states the occupancy
       at the first failure for the move bound, and failures leave as events
       to the flow manager, which is the chip's overflow path. No stash is
       added.
     - ``spe_tb +test=fill`` fills a slice to its first eviction, passes in
       run R01. The first event came at 67% to 73% of the slots, short of
       the plan's 90% (R2-5)
   * - DR8
     - The first beat of an event is taken, ``evt_ready`` falls and a core
       reset cuts the event. The flow manager pairs the next first beat with
       the lost record and misframes every later event.
     - medium
     - Every beat carries a first-beat bit, and the contract states that a
       core reset may cut one event short.
     - ``spe_tb +test=resets`` with ``evt_ready`` low after a first beat,
       passes in run R01
   * - DR9
     - At the macro rows' 1.6 W/mm2, a grid fed at one point per bump on a
       50 um pitch drops about 2.7%, more than the 2.0% that the plan gave the
       top. The slice's own drop of about 0.2% comes on top of it.
     - high
     - Each bump is fed as points spread over its pad on dense M9 straps.
       The 3% is shared as 0.5% for the slice and 2.5% for the top.
     - ``signoff`` ir at both levels, the top with the bump map as sources
       (``make bump-sources``): slice 0.66% VDD and 0.67% VSS against 0.5%
       in run R29 (1.56% and 1.58% in run R18), open; top 1.84% VDD and
       2.05% VSS against 2.5% in run R30 (VSS 2.86% in run R19), pass
   * - DR10
     - A keyed 32 x 32 multiply, a multiply-high by the slice count and a
       decode take about 1.03 ns at SS, against about 0.86 ns in one cycle.
     - medium
     - A Toeplitz hash of XOR trees is computed in cycle 1, and the slice
       select and ``wake`` in cycle 2. The latency stays within 16 cycles.
     - ``spe_tb +test=latency`` gives 13 cycles in run R01. Placed timing
       of the hash stages at SS is in run R03
   * - DR11
     - The top's registers alone (output buffer, delay line, SipHash stages,
       event registers) come to about 9,500 flops, which puts the top at
       25,000 to 27,000 cells against the planned 17,000.
     - medium
     - Cells are counted at the first synthesis and recorded against the
       plan. The delay line carries only what the output needs, and the
       output buffer is sized to the stages that cannot stall. The top's
       ceiling of 34,000 cells covers the count, and ``SLICES`` is set to come
       nearest 209,000 instances.
     - First synthesis of both levels in runs R02 and R03: 39,706 cells per
       slice and 54,203 at the top, both over the plan (still open)
   * - Die
     - With square slices the first die estimate left a spine under 15 um,
       too little for the top's wiring.
     - low
     - Slices of about 147 x 133 um give a 40 um spine in a 2:1 die.
     - Floorplan of the placed top, run R03
   * - R2-1
     - A client's first data segment is found through the admission window
       and spliced before the server's SYN-ACK has installed the offset.
     - high
     - Admitted flows are pending until the SYN-ACK installs the offset.
       Window hits and pending hits give HOLD with the fields unmodified.
     - ``spe_tb +test=hazards``, passes in run R01
   * - R2-2
     - An offset installed while its flow is held by a displacement is lost.
       A sweep deletes a flow that was refreshed after the sweep read its
       slot.
     - high
     - Every write follows its flow into the held copy, and the sweep decides
       on the latest age.
     - ``spe_tb +test=hazards`` and ``+test=aging``, pass in run R01
   * - R2-3
     - A timebase reset changes the Gray count before the freeze flag reaches
       the core, so the core's time is corrupted for a cycle.
     - high
     - The flag is set first, and the Gray register is held for one more
       ``tb_clk`` cycle before it clears.
     - ``spe_tb +test=timebase``, passes in run R01. The RTL simulation has
       no delay, so it cannot show the skew between the synchronizers that
       the case needs. The hold was checked by reading the RTL
   * - R2-4
     - After a core reset the key is the known reset value. Cookies made with
       it are accepted, even after the real key is written, because the
       write waits for the next epoch boundary.
     - high
     - Reset clears the key valid bits, and the first key write takes effect
       at once. No cookie is issued or checked under an invalid key.
     - ``spe_tb +test=cookies`` and ``+test=resets``, pass in run R01
   * - R2-5
     - Under the displacement rule of the interface document a chain keeps
       to one way in each pair of banks, so a slice of 1,024 slots reports
       its first eviction at about 68% occupancy, not the 90% of the plan.
     - medium
     - None yet. A breadth-first search of the displacement paths would
       reach about 90%, and it changes the slice, the reference model and
       the bench together. The figure is stated in the specification.
     - Reference model over 200 fills, ``spe_tb +test=fill`` in run R01

Agnomen-ACU design review
=========================

The plan was reviewed against the requirements alone, before any design work,
by reviewers who had no part in writing it.
They worked concrete cases through the plan and reported only faults that they
could show.
Every finding was accepted and the plan was changed.
Two points could not be shown as faults and were left to the designers, and a
second review of the plan found five more cases.
Testbench runs are named by their ``+test`` argument, and the Murphi runs by
their name in ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Slot 0 faults 0x2000_1000 to 0x2000_1FFF and slot 1 allows
       0x2000_0000 to 0x2000_FFFF. An INCR write at 0x2000_0FC0 (size 3,
       length 16) ends at 0x2000_103F. Slot 0 misses because the first byte
       lies outside it, slot 1 matches both ends, and 8 beats land in the
       faulting page. A context default of pass lets the same burst through.
     - high
     - A burst whose first and last 4 KB granules differ is illegal and
       faults with cause 1. This includes an INCR burst past 4 GB.
     - ``+test=decisions``, with both slot set-ups, and the reference model
   * - R2
     - A quarantined stream issues a read every cycle. After a clear, the
       reads already marked in E1 to E4 fault and count, so the count is
       back at 3 within two cycles. With a plain 2-bit counter a fourth
       fault wraps the count to 0 and releases the stream without a clear.
     - high
     - Only causes 1 to 4 count, and the count saturates at 3.
     - ``+test=quarantine``, ``pipeline_counts_quarantine_faults``,
       ``pipeline_no_marks``
   * - R3
     - A two-entry downstream AR slice holds A, E5 holds B and E4 holds C
       while ``m_axi_arready`` is low. C leaves E4 on one free entry, B
       fills the slice, and C is lost at the next edge. Testing for the worst
       case instead caps a direction at 667 checks in 1,000 cycles.
     - high
     - Three-entry downstream AR and AW slices, and E4 sends only while the
       registered slice count plus E5 is below 3.
     - ``+test=workload`` (1,000 checks per 1,000 cycles, latency 6),
       ``+test=ordering`` (ready dropped for 1 to 3 cycles),
       ``pipeline_two_entry_slice``, ``pipeline_slice_rule_without_e5``
   * - R4
     - Credits counted pipeline places, so the read stall queue had 4
       entries for 8 credits. With ``m_axi_arready`` low for 20 cycles and
       a read every cycle, the seventh read reaches E4 with the queue full
       and is lost.
     - high
     - Credits count stall-queue entries only, 8 per direction, which covers
       the credit loop of 6 to 7 cycles.
     - ``+test=ordering`` (reads every cycle, ready low for 20 cycles),
       ``pipeline_short_queue``
   * - R5
     - The switch sends 20 single-beat AWs before any W beat. Each passed AW
       needs a routing entry, and once one is lost later beats follow the
       wrong entry, so a blocked write's data can go out under a passed AW.
     - high
     - A 16-entry routing queue, and an AW takes a routing credit at entry.
     - ``+test=ordering`` (40 AWs of mixed outcome before any W data)
   * - R6
     - A passed one-beat write at 0x8000_0FF8 is followed by two W beats
       with ``WLAST`` on the second. Forwarding by the upstream ``WLAST``
       sends two beats, and a memory that counts from ``AWLEN`` writes the
       extra beat into the next write.
     - high
     - The routing queue counts beats from ``AWLEN`` and drives the
       downstream ``WLAST``. Missing beats go out with strobes off, extra
       beats are dropped, and the write gets SLVERR and a cause 6 syndrome.
     - ``+test=wlast``
   * - R7
     - A passed write of stream S waits in the AW stall queue behind an open
       local B of its ID. Software locks S, revokes its write permission and
       unlocks, and the old decision then goes downstream into the revoked
       region.
     - medium
     - The lock reads back held only when no check of the stream remains
       between entry and the downstream slice output, stall queues included,
       and software waits for it.
     - ``+test=lock``, the held invariant of ``pipeline``
   * - R8
     - Five syndromes are written and three read. ``hresetn`` alone resets
       only the read pointer and three old syndromes reappear. ``rst_n``
       alone resets only the write pointer and the reader sees 13 entries of
       an 8-entry store.
     - medium
     - Either reset empties the FIFO, and writes wait until both sides are
       out of reset. The mechanism was replaced after S3.
     - ``+test=syndrome``
   * - R9
     - In shift mode a 0 shifted into the second stage of a reset
       synchronizer pulls the domain's reset low for a 40 ns cycle and
       clears every chain of that clock.
     - medium
     - In ``test_mode`` each domain's internal reset comes straight from its
       pin.
     - ``make scan-sim`` (tests/scan/), a 0011 pattern and a walking one
       through all eight chains; chains 5 and 7 start on the first stage of
       a reset synchronizer and shift through it
   * - R10
     - A 45 um channel holds 11 rows (24,800 um2), but the plan put about
       18,800 um2 in it (142 scan flip-flops, eight 20-bit compares, about
       118 hold cells, up to 316 tie cells), 76% before the clock tree and
       repair. Wider channels no longer fit a 1,750 um core, and a cell area
       5.5% under the estimate makes the core shorter than the column.
     - high
     - Channels hold only the data registers and hold cells (about
       8,500 um2, 40 um). Compares and operand copies sit at the channel
       mouths, and tied inputs share tie cells. The channel width is set at
       the first placement, before the outline is frozen. Below about
       1,710 um of core height one pair moves beside the context bank, in
       both revisions.
     - ``make check-floorplan`` after the first global placement of the
       base (cell area per channel, column fit) and the global routes in
       runs/place_base_channels.rst and runs/slots_and_trees.rst (overflow
       at the mouths, 0 with ten slots and 20-row channels)
   * - R11
     - The plan's SRAM figures were wrong. The read path has about 1.1 ns of
       slack with no early clock (5.33 ns, 5.60 ns derated). A 0.6 ns early
       SRAM clock leaves about 6.1 ns, not 7, for the entry cycle, where
       ``A_REN`` and ``A_MEN`` have up to 0.65 ns of setup. Input hold at a
       real slew is 0.84 to 1.02 ns (up to 1.38 ns), not 0.85 ns.
     - medium
     - The budgets use these figures. The SRAM clock offset is chosen after
       the first clock tree from the hold tables at the real slew, and the
       entry cycle is budgeted with the enables' setup.
     - ``make report-cts`` after the first clock trees (``A_REN``,
       ``A_MEN``, ``A_ADDR``, SRAM to E2, hold at both corners on the SRAM
       inputs), runs/slots_and_trees.rst; the offset of 0.4 ns is derived in
       the specification, "Sizes and margins"
   * - O1
     - Open point: where the downstream count is decremented. At the
       downstream port, a response of ID 3 that waits in the downstream R
       slice under upstream back-pressure lets a local response of ID 3 be
       issued and win the multiplexer ahead of it.
     - open point
     - Decremented when the response's last beat passes the upstream
       response multiplexer.
     - ``+test=ordering`` (responses of one ID around local ones, with
       upstream back-pressure), ``ordering_decrement_at_port``
   * - O2
     - Open point: the depth of the local response store.
     - open point
     - Four reads and four writes over all IDs, with the stall of S1.
     - ``+test=ordering``, ``ordering``, ``pipeline``
   * - S1
     - The tracker allows up to three open local responses per ID, so it
       could push more local responses than the store holds. Blocked reads
       of five IDs with ``s_axi_rready`` low overflow a 4-place store.
     - high
     - A store of four reads and four writes, and a local response leaves
       the tracker only while its store has a free place (registered, exact
       count).
     - ``+test=ordering`` (blocked 256-beat reads over all 64 IDs, blocked
       writes with ``s_axi_bready`` low), ``ordering_no_free_place_stall``,
       ``pipeline_no_free_place_stall``
   * - S2
     - ``hresetn`` alone falls while the core copies a region write's
       payload. Payload registers cleared by the reset, or reloaded by the
       next transfer, write a wrong value into a live region word.
     - high
     - The request payload registers have no reset and are loaded only in a
       state that reset never enters. The minimum reset length covers the
       completion of a request that the core has seen.
     - ``+test=resets`` (``hresetn`` at 200 ns in each cycle of a
       configuration transfer)
   * - S3
     - Each reset cleared a syndrome pointer of the other domain
       asynchronously, while that domain's clock kept running. A pointer
       released between its own clock edges can go metastable or show a
       false Gray step, giving phantom entries or a lost ``irq``.
     - high
     - Each pointer is reset only by its own reset. The other domain's reset
       state is synchronized and clears the pointer synchronously and masks
       the outputs, and the pointers cross in three stages, so the clear
       acts first.
     - ``+test=syndrome``, ``+test=resets``
   * - S4
     - Writes A, B and C of ID 5 are passed and outstanding, and B's
       ``WLAST`` comes early. B responses of one ID carry nothing that tells
       them apart, so the SLVERR could land on A or C.
     - medium
     - The last beat of B is withheld until every earlier write is answered,
       one mark register takes the ID, and later beats wait until B's
       response returns.
     - ``+test=wlast`` (only B fails)
   * - S5
     - The footprint had no rule for the reserved ``AxBURST`` value 3, so
       such a burst was checked with the footprint of a defined burst type,
       and the memory side could access bytes outside it.
     - high
     - ``AxBURST`` 3 is an illegal burst and faults with cause 1.
     - ``+test=decisions`` (``AxBURST`` 3 in a stream allowed only
       0x1_0000 to 0x1_0FFF)

R9 is covered by the scan shift simulation on the placed, clock-tree and
routed databases of both revisions, R10 and R11 by the runs named above.

Changes after the plan review
-----------------------------

Five changes were made after the plan review, for timing, routing and size.
They were reviewed once, against the specification and the RTL, by a pass
that had no part in them. It worked concrete cases cycle by cycle, ran
randomized unit tests of the quarantine counts (360,000 checks) and of the W
buffer (56,000 routing pushes) against a reference model, and read the slack
of the affected paths on the clock-tree and global-route databases. It found
no functional fault, and three stale descriptions, which have been corrected
in the specification except where the table says otherwise.

.. list-table::
   :header-rows: 1

   * - id
     - change and reason
     - cases worked
     - outcome
     - test or run
   * - L1
     - Slot read-back as a 48-bit OR chain along the column, from the last
       slot to slot 0, with the select registered in each slot (a 576-bit bus
       looped global routing; the select's decode took 1.3 ns)
     - configuration read of a region word while checks run, slot 9 right
       after slot 0, ``rst_n`` in the middle of a read
     - no fault; the word register still holds the configuration word in
       ``READ_TAKE``
     - ``+test=config``; runs/route_trial_base.rst, runs/slots_and_trees.rst
   * - L2
     - Register on the routing push in the W buffer (the tracker's exit test
       reached a routing-queue clock gate at -1.01 ns)
     - back-to-back AWs, a push in the cycle the only entry pops, a push into
       an empty queue, credits
     - no fault
     - ``+test=ordering``, ``+test=wlast``; runs/route_trial_base.rst
   * - L3
     - Quarantine lookup at E1 instead of E0 (timing)
     - count reaching 3 with checks in E1 to E3, a clear and a counted fault
       in one cycle, a clear as a marked check leaves E4
     - no fault; a check admitted in the cycle of a clear is now decided by
       its regions, as the interface states. The Murphi pipeline model has
       the lookup at E1, and its E0 variant fails on exactly that case.
     - ``+test=quarantine`` (``quarantine_clear_edge``: a read one cycle
       before, in and after the clear's cycle); ``make model``
       (``pipeline_lookup_at_e0`` must fail)
   * - L4
     - ``REGION_SLOTS`` 10 instead of 12 (size)
     - slots 10 to 15 answer ERROR, the ID register, enable bits 10 to 13,
       the outline arithmetic
     - no fault; the documents that still named 13 banks were corrected
     - ``+test=config``, ``+test=decisions``; runs/slots_and_trees.rst
   * - L5
     - SRAM clocks on their own buffers, 0.4 ns ahead of the registers (hold
       at the bank inputs without hold cells)
     - entry-cycle setup and bank input hold at both corners with the
       measured lead of 0.33 to 0.45 ns
     - no fault; the entry-cycle budget used an old setup figure and was
       corrected
     - ``make report-cts``, sign-off ``slack``; runs/slots_and_trees.rst

ECO 1
-----

The plan of ECO 1 (the syndrome reserve of revision 2) was reviewed against
the requirements and the interface specification before any change was
made, and five findings followed, E1 to E5.
The plan was fixed as the table says.
With the interface specification amended, the ECO was then reviewed once
more, by a pass that got only the requirements, the amended interface
specification and the ECO plan and had no part in them.
It worked cases through the write port, the count and its pop window, the
overflow flag, the resets, quarantine and its clear and the gate-level
delivery, and reported nine findings, E6 to E14.
It found no fault in the write port's select, store, drop and ready terms,
in ``rst_n`` alone, or in the W route with the AHB-Lite clock stopped.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A cause-5 syndrome that the reserve discards still holds the write
       port, because a mismatch syndrome waits while any decision fault is
       at the port. With a quarantined stream reading every cycle, another
       stream's cause-6 syndrome waits for the whole flood, the W route's
       head stops, and every write stalls.
     - high
     - A cause-5 syndrome never holds the port against a waiting cause-6
       one: the cause-6 syndrome takes the port and the cause-5 one is
       discarded without a flag. Store, drop and select are built from the
       source that takes the port.
     - ``+test=flood`` (the write behind each mismatched one moves on within
       its bound, no W gap over 64 cycles); it fails on the final revision
       (``tests/eco1/run_frozen.sh``)
   * - E2
     - A quarantined stream's own early- and late-WLAST writes make a cause-6
       syndrome every two or three cycles, fill the four free entries and
       drop other streams' counted faults with the overflow flag set.
     - high
     - The reserve covers causes 5 and 6, each stored only while fewer than
       four entries are used. A refused cause-6 syndrome counts as a drop, a
       refused cause-5 one does not.
     - ``+test=flood`` (every counted fault stored, the overflow flag
       judged in each pop window)
   * - E3
     - Any stream allowed to write makes cause-6 syndromes through passed
       writes and is never quarantined, so it could still fill the FIFO.
     - medium
     - Covered by E2's rule: cause 6 from any stream is held to the first
       four entries.
     - ``+test=flood`` (mismatched writes of a permitted stream)
   * - E4
     - The revision field moves from 1 to 2, a constant folded into the
       read-data OR terms, which the plan's gate list left out, so
       equivalence fails on two read-data bits. A driver that tests for
       revision 1 would treat the ECO part as having no quarantine.
     - medium
     - The ECO script rewires both read-data cones. The field is 0 base, 1
       final, 2 final with ECO 1, and quarantine is present when it is 1 or
       more (interface, "Register map").
     - sign-off ``equiv`` of ECO 1 against the resynthesized patched RTL;
       the ID read with ``+revision`` on all three revisions
   * - E5
     - The routed database has no free site, and the existing late-fix
       stage lets resized cells move in its legalization, which breaks "no
       existing cell moved".
     - low
     - Fillers are removed only under the new cells and the rows filled
       again, and the ECO stage runs no legalization.
     - sign-off ``frozen`` on ECO 1 (placement, clock tree, pins, pin order,
       outline, ports), goal ``cells_moved`` 0
   * - E6
     - The plan edits the routed netlist but names no RTL patch, bench
       change or sign-off configuration, so the edit could only be compared
       with the final RTL, which differs at ``ahb_hrdata[5:4]`` and in the
       store term.
     - high
     - The patch in ``eco/`` holds the RTL, bench and model changes, and
       ECO 1 has its own sign-off configuration with a ``[frozen]`` table.
     - sign-off ``equiv``, ``rtl`` and ``bench`` on ECO 1
   * - E7
     - The base keeps the crowd-out by cause 6: eight writes with a wrong
       ``WLAST`` fill the FIFO and another stream's cause-3 fault is then
       dropped.
     - medium
     - None in the base, whose layout is not changed by this ECO. The
       interface states the weakness for revisions 0 and 1, and the README
       lists it.
     - none
   * - E8
     - Software written for the earlier map that tests for revision 1 never
       writes QCLEAR on the ECO part, so a quarantined stream stays so until
       ``rst_n``.
     - medium
     - None in the design, since the ECO plan fixes the field at 2. The
       interface and the integration notes tell software to test for 1 or
       more.
     - the ID read with ``+revision`` on all three revisions
   * - E9
     - The interface gave no cycle in which a cause-6 syndrome reaches the
       port, so with two entries used and two cause-5 faults around it a
       bench could not decide between cause 6 stored and cause 6 dropped.
     - medium
     - The interface gives the cycle (after the W buffer finishes the
       burst) and the table's last rows take precedence. The bench accepts
       either outcome only where the count is not determined.
     - ``+test=flood`` (overflow flag per window, cause-6 bound)
   * - E10
     - "One higher than STATUS" was wrong: STATUS sees a stored syndrome
       late as well, and the start of the four-cycle window was not given.
     - low
     - The interface defines the write side's count and starts the window
       at the ``hclk`` edge that ends the SYND_POP data phase.
     - the bench's refusal check, which counts a pop as seen four ``clk``
       cycles after its transfer ends
   * - E11
     - No order was given between an overflow clear and a drop in the
       crossing, so STATUS[16] after a clear could read either value.
     - low
     - A row in "Requests that meet": a drop sets the flag when it reaches
       the ``hclk`` side, up to four ``hclk`` cycles after it happens, even
       in the cycle of a clear.
     - none; no run sweeps the clear against a drop
   * - E12
     - ``hresetn`` alone: the reset row did not say that the overflow flag
       is cleared, nor what becomes of a syndrome that reaches the FIFO just
       after ``hresetn`` falls.
     - low
     - The reset row says both.
     - ``+test=syndrome`` and ``+test=resets`` reset ``hresetn`` alone
       against the FIFO; a syndrome in the two cycles after the fall is not
       aimed at
   * - E13
     - A refused cause-5 fault leaves no syndrome and no flag, while the
       requirements describe a fault as SLVERR, a syndrome and an interrupt.
     - low
     - None: the ECO plan asks for the silent discard, the master still
       gets SLVERR, and the stream's quarantine was reported by its counted
       faults. Listed in the README.
     - ``+test=flood`` (a window without a mismatch must leave the flag
       clear)
   * - E14
     - It was not stated whether a QCLEAR write takes the context memories
       and so delays a check by a cycle.
     - low
     - The interface states that it takes no memory and delays no check.
     - ``+test=quarantine`` (``quarantine_clear_edge``)

Release 1.3: spare cells and ECO 2
----------------------------------

The plan of release 1.3 (spare clusters in both revisions, and ECO 2 in
metal alone on the final revision with ECO 1, which holds ``irq`` while the
overflow flag is set and sets the revision field to 3) was reviewed against
the requirements, the interface specification as released, the RTL and the
flow scripts.
Four findings followed, S1 to S4, and the plan was changed for each.
The review found no fault in the ECO 2 register rule against pops, overflow
clears, a drop meeting a clear, IRQ_ENABLE changes, ``hresetn`` alone and
the core scrubbing, in its gate count, in the cluster area, in the frozen
keys, or in the handling of tied spare inputs at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With ten slots the five bank channels (75.6 um tall) lie 317.52 um
       apart. A square 150 um grid puts rows in at most three of them, so a
       data register at the east end of a channel is 330 um from a cluster
       across a bank, which Metal1 to Metal4 cannot cross, and the nearest
       cluster that it can reach is about 630 um away. Phasing the rows to
       hit all five channels leaves cells along the north and south edges,
       the AHB-Lite slave among them, up to 180 um from a cluster.
     - medium
     - A rectangular grid that follows the column: rows half a pair apart
       (158.76 um), one on each channel's centre line, columns at most
       141 um apart (119 um as built), 91 clusters.
     - The floorplan check reports every cell's distance to the nearest
       reachable cluster of each kind on the placed database and fails over
       150 um; seen to fail with two neighbouring clusters taken out
       (``tests/cases/floorplan_spare_removed.tcl``)
   * - S2
     - CI's placed-design check fails on any line from check_setup. A spare
       scan flop with its clock pin tied is an unclocked register, so every
       landing would fail. Moving the stage after CI's database instead
       would leave the floorplan check blind to the spares.
     - medium
     - The stage runs in the post-global-placement hook after the chains
       are stitched, and the placed-design check sets aside exactly the
       spare flops' pins, matched by instance name, and compares their
       number with the cluster count.
     - CI step ``placed-base``, with ``make test-check-placed``: a pattern
       that leaves clusters out and one that also names a functional flop
       both fail
   * - S3
     - ``rst_n`` falls. Core ready reaches ``hclk`` through two stages and
       ``head_valid`` falls with ``core_up``, but the overflow flag clears
       only on the edge after ``core_up`` falls, so with
       ``irq_enable & (head_valid | overflow_flag)`` and a late-resolving
       first stage ``irq`` falls at the fifth ``hclk`` edge, past the
       interface's four cycles.
     - medium
     - ``irq_flag`` loads ``irq_enable & (head_valid | (overflow_flag &
       core_up))``.
     - ``+test=irq`` (``rst_n`` alone with the flag set) and the bench's
       ``irq`` reset assertion; the planted fault without the ``core_up``
       gate fails the bench
   * - S4
     - The four-state check simulates RTL, and the spares exist only after
       global placement, so a claim that it passes with the spares in tests
       nothing.
     - low
     - Claim dropped. The gate-level bench on the routed netlist, the scan
       shift simulation, the floorplan check and the clock report are the
       runs that see the spares.
     - Sign-off's gate-level bench on the routed netlists of both
       revisions, which hold the spares

With the interface specification amended for revision 3, ECO 2 was
reviewed once more by a pass that got only the requirements, the amended
interface specification and the ECO 2 plan (function, gate list, metal-only
delivery and tests), with the ECO 1 RTL and the patch to check the plan's
claims against.
It worked the ``irq`` rule through all sixteen combinations of the
interface's table, pops, overflow clears, IRQ_ENABLE writes and both resets
in a short zero-delay simulation, and reported five findings, F1 to F5.
It found no fault in the rule, in the gate list's logic or in the ID value
0x4143013A, and saw ``irq`` low after the third ``hclk`` edge when ``rst_n``
fell alone with the flag set.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The gate list names synthesis cells (``u_ahb/_508_`` with the ID
       select on B1 for bit 5, ``u_syndrome/_1214_``), but the final
       revision's synthesis put the ID select into bit 4, and every
       synthesis renumbers cells, so the names may not exist in the
       database that the ECO edits.
     - high
     - None in the gate list: the names are those of the final revision's
       synthesis, which ECO 1's database keeps, and ECO 1 swapped the
       bit-4 and bit-5 cells so that ``_508_`` now carries the ID select
       into bit 5. The plan now says so, and ``eco2.tcl`` checks every
       cell and connection that it assumes and stops on a difference. The
       revision's other use, the QCLEAR decode in ``acu_cfg``, tests only
       for revision 0.
     - ECO 2's stage lookups; sign-off's equivalence of the ECO 2 database
       against the resynthesized doubly patched RTL, and its gate-level
       bench on that netlist
   * - F2
     - "Within 0.02 ns of ECO 1's" does not say per clock or per path, and
       the two changed paths (into ``irq_flag`` and onto ``hrdata[4]``)
       each gain the wire to a spare up to 150 um away. The ``irq`` port
       path is not touched, while the ``hrdata`` port path is.
     - medium
     - The goal is read as WNS per corner and mode; the ECO record gives
       the slack of both changed paths before and after, and sign-off's
       port budgets cover ``hrdata`` as every other port.
     - ECO 2 record (runs/eco2.rst), sign-off timing
   * - F3
     - The rerouted-net goal had no number because the spares' tie nets
       were not counted, so slack in it would let other nets move. Only the
       four upper layers are held, so the grid's Metal1 rails and lower
       vias could change unseen.
     - medium
     - The goal is exact: 13 nets, each spare's inputs sharing one tie
       net (11 in the first gate list, before the core_up buffer). ``eco2_changed.py`` compares ECO 2's DEF with
       ECO 1's and fails on any component change, any change of the special
       nets (the grid on every layer), any other net changed, or any change
       on Metal5, Via4, TopVia1 or TopMetal1.
     - Sign-off goal ``nets_rerouted``; ``eco2_changed.py`` in the ECO 2
       stage, seen to fail on a net list with one touched net left out
   * - F4
     - ``+test=irq`` never has a drop in flight when SYND_POP[1] is
       written, so a fault that lets the clear win over a drop seen on the
       same edge passes the bench.
     - low
     - ``+test=irq`` steps SYND_POP[1] across the drop's arrival, and a
       planted fault in which the clear wins must fail it.
     - ``+test=irq``; fault ``clear_over_drop``
   * - F5
     - "Requests that meet" says that a drop reaches the ``hclk`` side up
       to four ``hclk`` cycles after it happens, but the flag is set on the
       fourth edge, or the fifth when the synchronizer's first stage takes
       an extra edge to settle.
     - low
     - The sentence is corrected.
     - Document only; a zero-delay simulation never takes the extra edge

Release 1.4: the 160 MHz grade
------------------------------

The plan for the 160 MHz grade (revision 3 laid out afresh at 6.25 ns in
release 1.3's outline, pins, macros and grid) was reviewed against the
requirements, the 137 MHz limits, this specification, the constraints, the
flow settings, the clock tree script and the run records, first at 150 MHz
and then again on the 160 MHz figures. The first pass found G1 to G5 and the
second H1 to H4, and the plan was changed for each. The findings are written
here at 160 MHz, where the inside budgets are 2.95 and 3.35 ns, the one-period
bounds 6.25 ns and the scan ports' budget 1.875 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Port budgets count from the mean clock arrival of all ``clk``
       registers, so a group that the tree clocks early or late moves every
       port path by its registers times its offset over all registers.
       Late clock gates count as such a group, and an unchanged
       ``ACU_LATE_GATE_SLACK`` of 1.0 ns would take far more gates at a
       shorter period. Port registers could then drift past sign-off's
       0.5 ns from the mean.
     - high
     - Every scheduled group (late gates, early registers) is listed with
       its register count, offset and register-ns, and the shift of the
       mean is reported. ``ACU_LATE_GATE_SLACK`` is derived again for
       6.25 ns (-0.02 ns keeps the 137 MHz selection). The first case, the
       downstream AW slice, is closed by clocking the slices' valid, filled
       and ready registers early.
     - The grade's schedule table (specification, "160 MHz grade"), the
       clock report's scheduled groups, sign-off's port budgets and port
       skew on the grade
   * - G2
     - Both SDC modes kept ``set_max_delay 7.3`` on the ``clk``/``hclk``
       crossings and on ``rst_n``. At a shorter period two consecutive Gray
       steps of ``write_gray`` can be skewed past one write interval, and
       the read side can see 15 entries waiting.
     - high
     - The grade's SDC sets the crossing and ``rst_n`` bounds from the
       clock's period (6.25 ns), in both modes, and the functional-mode
       scan ports at 30% of it (1.875 ns).
     - Sign-off's sdc, constrained and exceptions checks of the grade in
       both modes; the early run in CI
   * - G3
     - Mapping for delay was offered as a lever, but ABC already maps
       against the period, and the region read-back is a chain of ten
       ``a21o`` cells kept by hierarchical synthesis.
     - medium
     - Mapping dropped as a lever. The grade's timing patch splits the
       read-back into two five-slot chains joined by one OR.
     - The configuration class in the grade's run record, first timing to
       sign-off
   * - G4
     - Every build reads flow/config.mk, and the grade's levers sat there
       and in shared scripts, so a grade-only line changes the 137 MHz
       stage hashes. The routed ECO target was chosen by revision.
     - medium
     - The grade's settings are in flow/grade160.mk, read only for build
       ``grade160``, with its own ECO target and thread count. Shared
       scripts take the grade's options as variables whose defaults keep
       the 137 MHz behaviour, and no script is copied.
     - Run R14 (commit ee1768c): each 137 MHz level's routed DEF equal to
       release 1.3's (the DEF compare was seen to fail on run R12's final
       revision), and their sign-off figures within the record. The 137 MHz
       levels have been laid out afresh since the local write store grew,
       so the compare is no longer part of ``make signoff``.
   * - G5
     - An RTL-to-RTL equivalence run of the project's own would copy a
       sign-off check.
     - low
     - The grade's configuration names revision 3's synthesized netlist as
       ``files.synth``, so sign-off's ``equiv`` proves the grade against
       revision 3 and ``rtl`` against the grade's sources.
     - Sign-off ``equiv`` and ``rtl`` on the grade, and its fault
       ``fixed_burst_length``, a planted change that ``equiv`` must fail
   * - H1
     - The tracker's worst endpoint at 6.25 ns is the head copy's gate
       (-0.235 ns on release 1.3's final). ``head_id`` decides the load
       enable of the gate that clocks ``head_id`` itself, so no clock
       offset moves the path, and the loop moved between -0.07 and
       -0.56 ns across placements with no logic change.
     - high
     - The timing patch looks up ``pass_ok``, ``local_ok`` and the decode
       for the E4 ID and for ``head_id`` apart and lets the queue's empty
       state choose after the lookup, and loads the head copy through a
       multiplexer in place of its gate. One cycle, every register kept.
       The loop was a go at the first placement (head copy +0.496 ns,
       entry gates +0.855 ns, counts +0.160 ns).
     - The ordering loop lines of the path class report at first
       placement and sign-off, in the grade's run record; sign-off
       ``equiv`` on the patched tracker
   * - H2
     - ``e1_data`` fails as a capture (cache, prot, qos, -0.33 ns) and as
       the launch of the operand copies (-0.23 ns), so one gate can't be
       clocked both later and earlier. Clocking E0 later for
       ``s_axi_arvalid`` would cost every path that E0 launches.
     - high
     - The timing patch gives cache, prot and qos a clock gate of their own,
       which the tree can join late. The upstream AR class is left to the
       slice itself and to the repair.
     - The walk entry, operand copy and upstream AR classes in the grade's
       run record
   * - H3
     - A lead cut by 0.25 to 0.3 ns leaves bank pins near -0.17 ns of hold
       slow and -0.10 ns fast, and a small delay cell at a pin sharpens the
       edge and raises the pin's own hold requirement.
     - medium
     - The lead is 0.15 ns, and the flow's hold repair, with both corners
       loaded, sizes each delay cell at its pin. In the grade's first
       signed-off layout 47 cells sit on write-data inputs (9 to 11 per
       slot pair, each shared by the pair's banks, none on an address or
       enable or at the context bank).
       ``make report-bank-pins`` gives the worst hold and the delay cells
       in front of the inputs per channel.
     - ``make report-bank-pins`` and sign-off hold at every bank input at
       both corners; the count per channel in the grade's run record
   * - H4
     - The late offsets that the deficits of release 1.3's layout call for
       move the mean of about 8,500 registers by 0.036 ns, past 0.02 ns,
       and the plan named no early group to balance them.
     - medium
     - The schedule table gives each group's register-ns and the shift of
       the mean, which must stay within 0.02 ns, or the real shift is
       charged to every port budget.
     - The grade's schedule table and clock report, sign-off's port budgets
       and port skew on the grade

Agnomen-ACU specification
=========================

Agnomen-ACU checks every AXI4 read and write that the DMA switch sends towards
memory.
The stream ID on ``AxUSER`` selects one of 256 contexts, and the burst's
footprint is compared with the context's region slots in a fixed six-cycle
pipeline.
The transaction is then passed downstream with ``AxPROT[1]`` rewritten,
blocked, or faulted.
Contexts are written, and fault syndromes read, over an AHB-Lite port on its
own clock.
The block is one flat level (``agnomen_acu``) in IHP SG13G2, closed at
137 MHz (7.3 ns), with about 30,000 cells and 11 SRAM macros (ten slot banks
and the context bank) in the base revision.
The final revision adds stream quarantine (define ``ACU_QUARANTINE``) and
about 8% more logic in the same outline, pins, macro placement and power grid.

What the ports and registers do is given in *Agnomen-ACU interface*.
This page explains how the block does it, and why it is built this way.

Data flow
---------

An address enters through the upstream slice, waits at its output (E0), and
is admitted by walk entry into a pipeline that reads all 11 banks at the
stream's index.
The footprint of the burst is computed beside the read, each region slot
compares it with its own word, and resolve picks the lowest enabled matching
slot or the context default.
The decision (pass, block or fault) reaches the ordering tracker at E4.
A passed address goes into the three-entry downstream slice and out on
``m_axi_``.
A blocked or faulted one becomes a local response, which is generated from a
small store and merged into the upstream R or B channel.

Write data takes a separate path.
Beats from the upstream W slice wait in a 16-beat holding FIFO until their
address has been decided, and a routing queue filled in AW decision order then
forwards or drops each burst.
Downstream responses come back through the downstream R and B slices and the
upstream response multiplexers, where the ordering counts are updated.

::

   s_axi AR/AW -> slice -> E0 entry -> E1 SRAM read -> E2 slot compare -> E3 resolve
                                                                              |
   m_axi AR/AW <- 3-entry slice <- E5 <- E4 ordering tracker (stall queues) <-+
                                                 |
   s_axi R/B   <- slice <- R/B mux <- local store +
                              ^
   m_axi R/B   -> slice ------+

   s_axi W -> slice -> 16-beat FIFO -> routing queue -> slice -> m_axi W

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - register slices
     - ``acu_axi_slice``
     - a shift queue on each of the ten channels, with valid, data and ready
       from flip-flops; two entries, three on the downstream AR and AW
   * - walk entry
     - ``acu_walk_entry``
     - round-robin choice of AR or AW, lock and credit tests, quarantine
       lookup, SRAM address and enables, context scrub after ``rst_n``
   * - footprint
     - ``acu_footprint``
     - first and last 4 KB granule of the burst, illegal bursts
   * - region slot
     - ``acu_region_slot``, one per slot
     - SRAM data register, operand copies, compare of both ends against base
       and limit, permission test
   * - resolve
     - ``acu_resolve``
     - side pipeline E1 to E3, context word register, lowest-slot tree,
       decision, ``AxPROT[1]`` rewrite, fault syndrome, quarantine marks
   * - quarantine (final)
     - ``acu_quarantine``
     - 256 two-bit fault counts in flip-flops, in gated groups of four
   * - ordering tracker
     - ``acu_order``
     - per-ID and per-direction counts, an eight-entry stall queue per
       direction, the E5 register
   * - W holding buffer
     - ``acu_wbuf``
     - 16-beat FIFO of 73 bits and the 16-entry routing queue
   * - local responses
     - ``acu_local_resp``
     - local R and B stores, the upstream R and B multiplexers
   * - configuration
     - ``acu_ahb``, ``acu_cfg``
     - AHB-Lite slave on ``hclk``, four-phase request to ``clk``, LOCK and
       QCLEAR, memory accesses through walk entry
   * - syndrome FIFO
     - ``acu_syndrome``
     - eight entries written on ``clk`` and read on ``hclk``, interrupt
   * - wrappers
     - ``acu_sram_slot``, ``acu_sram_context``, ``acu_clock_gate``,
       ``acu_sync``
     - SRAM macros, integrated clock gates, synchronizers

Walk pipeline
-------------

Edges are counted from the upstream slice's output register.
Without contention a check takes exactly six cycles from E0 to E6.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - work in the following cycle
   * - E0
     - upstream AR or AW slice output
     - arbitration, lock and credit test, SRAM address and read enable to
       all 11 banks
   * - E1
     - walk stage 1 (``e1_payload``)
     - SRAM access, footprint, quarantine lookup (final revision), operands
       towards the column
   * - E2
     - SRAM data registers under each bank's pins, operand copies at each
       channel mouth, context word
     - four 20-bit compares per slot, permission test
   * - E3
     - per-slot hit, allowed, secure and deny action
     - lowest-slot tree, early faults, context default, ``AxPROT[1]``,
       syndrome
   * - E4
     - decision (``e4_action``) and syndrome
     - ordering tracker: read, test and update the ID's counts
   * - E5
     - tracker output (``down_ar_data``, ``down_aw_data``)
     - load of the downstream slice
   * - E6
     - downstream slice output
     - on ``m_axi_``

Stages E1 to E4 never stall.
A check that cannot leave E4 joins its direction's stall queue, and every later
check of that direction queues behind it, so each direction leaves the tracker
in the order in which it was admitted.
Because the stages cannot hold a check, walk entry takes one credit per
admitted address from a count of eight per direction, which is the stall
queue's depth.
The credit comes back one cycle after the check leaves the tracker.
Back-pressure reaches entry only through this registered count.
An AW also takes one of 16 routing credits, which comes back when its W burst
has been forwarded or dropped.

A configuration access takes the memory port for one cycle, and no check is
admitted in that cycle.
A configuration read captures the word two cycles after the grant from the
same E2 registers that the checks use.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``gen_slot_ram[0..9].u_slot_ram``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``, 596.48 x 118.78 um
     - the region word of one slot for all 256 contexts
   * - ``u_context_ram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 x 118.78 um
     - the context word of all 256 contexts

The fields of both words are given in *Agnomen-ACU interface*, sections
"Context word" and "Region word".
The number of slots is the parameter ``REGION_SLOTS``, accepted from 10 to
14 with one bank per slot, and set to 10.
The plan's 12 slots gave 38,295 placed cells in the base, about 30% over the
29,500 planned, and each pair of slots adds about 1,100 cells and one channel,
so 10 is the count that comes nearest the plan.
The rest of the excess lies in the ordering tracker and the W holding buffer
(see "Sizes and margins" below).
All banks share one address, taken from the stream ID, so a check reads the
context word and every region word in one access.

SRAM contents are random at power-up.
After ``rst_n`` walk entry writes the 256 context words to zero, which takes
256 cycles, and the block reports ready only then.
Region words are not cleared, because a check of an invalid context faults
before any slot result is used.
The wrappers tie ``A_DLY`` high and every BIST input inactive, and hold
``A_MEN`` low in ``test_mode``, so that scan shifting never writes a bank.

Ordering and local responses
----------------------------

The rules seen at the ports are given in *Agnomen-ACU interface*, section
"Ordering".
Inside, ``acu_order`` keeps for each of the 64 IDs and each direction a 5-bit
count of passed transactions that are not yet answered and a 2-bit count of
open local responses.
The head of a stall queue (or the new E4 check when the queue is empty) leaves
under these conditions, all tested on registered values:

.. list-table::
   :header-rows: 1

   * - head
     - leaves when
   * - pass
     - downstream count below 31, local count 0, downstream slice entries
       plus E5 below 3
   * - block or fault
     - downstream count 0, local count below 3, a free place in the local
       store

We made three decisions here that the plan left open.

**Where the downstream count is decremented.**
The count is decremented when the response's last beat passes the upstream
response multiplexer, not when it arrives at the downstream port.
A response that has arrived can still wait in the downstream R or B slice
while the upstream channel is back-pressured.
If its count had already reached zero, a local response of the same ID could
be issued and win the multiplexer, and it would overtake the downstream
response.
The message model finds this case in a few steps (see "Model checking").

**Local store depth.**
The local stores hold four reads and four writes over all IDs.
A local response leaves the tracker only while its store has a free place,
and the free count is registered and exact, because pushes and pops land at
the same edge.
Without that stall the tracker could issue more local responses than the
store holds (up to three per ID, so 192 per direction).
A place freed by the multiplexer shows in the free count one cycle later, so
one place gives one local response every other cycle and two places give one
per cycle.
We use four, so that local responses keep coming while the multiplexer
serves a downstream burst between them.
A deeper store gains nothing, because it drains only at the upstream R or B
rate, and every place costs an ID, a length and a fault bit.

**Source switching on R.**
Downstream R bursts of different IDs may interleave, so ``RLAST`` of one burst
does not mean that the downstream side is between bursts.
Each ID keeps an open bit, set by a downstream beat without ``RLAST`` and
cleared by one with it, and a local burst starts only while no bit is set.
A local burst, once started, keeps the channel until its last beat.
Switching after any ``RLAST`` would put a local burst inside another ID's open
downstream burst, which the message model also finds.

A blocked or faulted write's B waits in its store until the holding FIFO has
drained that write's W beats.
Local B entries are in the same order as the routing queue's dropped bursts,
because both are filled in AW decision order.

Write data
----------

``acu_wbuf`` holds 16 beats of 73 bits.
Each write that leaves the tracker pushes a routing entry (pass or drop,
``AWLEN``, ID, stream, address) in AW order.
The head entry counts its beats from ``AWLEN``.
A passed burst is forwarded with ``WLAST`` driven on beat ``AWLEN``, and a
dropped one is read out and discarded.
Beats of a passed write therefore leave only after its AW has left E4.
The treatment of an upstream ``WLAST`` that disagrees with ``AWLEN`` is given
in *Agnomen-ACU interface*, section "Write data".

For a passed write with a mismatch, the SLVERR must be put on the right
downstream B.
B responses of different IDs may return in any order, so the ID alone does
not tell which B belongs to the bad write.
We make it unambiguous in three steps:

1. The burst's last beat is withheld until every earlier write whose last
   beat has gone downstream has had its B pass the upstream multiplexer.
2. The last beat is then sent, and one mark register takes the write's ID.
3. Every later beat is held until a downstream B of that ID passes the
   multiplexer. That B is replaced by SLVERR, and the mark is cleared.

When the last beat leaves, no other write has all its data downstream, so the
next B of that ID can only be the marked write's.
One mark register is enough, because the held beats keep a second mismatch
from reaching step 2.
A dropped write with a mismatch needs no mark, and its local B is marked
SLVERR when its drain completes.
Every mismatch writes a syndrome with cause 6, through a holding register that
waits while a decision fault takes the FIFO's write port.

Configuration path
------------------

``acu_ahb`` answers the registers held on ``hclk`` itself, with no wait
state.
An access to a core register (LOCK, QCLEAR, CONTEXT, REGION) is loaded into
request payload registers (write flag, address, 48-bit data) and sent to
``clk`` as a four-phase handshake:

1. ``acu_ahb`` waits until the acknowledge it sees is low, then raises
   ``request``.
2. ``acu_cfg`` sees ``request`` through a two-stage synchronizer, copies the
   payload, decodes it and performs the access.
3. ``acu_cfg`` registers the response, then raises ``acknowledge`` a cycle
   later.
4. ``acu_ahb`` takes the response, drops ``request``, and completes the
   transfer once ``acknowledge`` has fallen.

The payload registers have no reset and are loaded only in the load state,
which a reset never enters.
When ``hresetn`` falls during a request that the core has already seen, the
payload therefore stays as it was, and the core completes the write with the
staged data.
A request that the core has not seen disappears with ``request``.
After its own reset ``acu_cfg`` waits for ``request`` to be low before it
serves, so a request left from before the reset is never served.

LOCK holds a stream and an enable.
Walk entry admits no address of the locked stream while the enable is set.
The held bit is registered every cycle as the enable with no check of the
stream in E1 to E4, in a stall queue, in E5 or in a downstream slice entry.
The slices do not expose their entries, so ``acu_order`` keeps a three-entry
shadow FIFO of streams per direction beside each downstream slice.
A check that was decided on the old words can therefore never leave after
held has been read as 1.

Syndrome FIFO
-------------

``acu_syndrome`` stores eight 64-bit entries in ``clk`` flip-flops.
A decision fault is a one-cycle pulse that never waits and has the write port
first, and a WLAST mismatch syndrome uses a valid and ready handshake.
The write and read pointers cross as Gray codes through three-stage
synchronizers, and a count of dropped syndromes crosses the same way to set
the overflow flag.
``irq`` is a ``hclk`` register, set while IRQ_ENABLE is 1 and an entry waits.

Each pointer is reset only by its own domain's reset.
A reset of one domain alone must still empty the FIFO, so each side also
watches the other side's reset state:

.. list-table::
   :header-rows: 1

   * - side
     - signal watched
     - while it is low
   * - write side (``clk``)
     - ``ahb_up``, the AHB-Lite reset state through a two-stage synchronizer
     - the write pointer is cleared synchronously and no syndrome is written
   * - read side (``hclk``)
     - ``core_up``, core ready through a two-stage synchronizer
     - the read pointer is cleared synchronously, and head, count and ``irq``
       are masked

The reset state crosses in two stages and the pointers in three, so the clear
and the mask always act before a reset pointer value arrives on the other
side.
Nothing is cleared asynchronously across the domain boundary.

Quarantine (final revision)
---------------------------

``acu_quarantine`` holds a 2-bit fault count for each of the 256 streams.
The count of an admitted check is looked up in E1, the cycle after walk
entry, and a count of 3 marks the check to fault with cause 5.
The lookup sat at E0 in the plan and was moved for timing. A check admitted
in the cycle in which a clear takes effect is therefore decided by its
regions, which the interface allows, because it is admitted with the clear
and not before it.
The Murphi pipeline model still looks the count up at E0.

A fault with cause 1 to 4 increments the count in the cycle in which resolve
registers it at E4, and the count saturates at 3.
A quarantine fault (cause 5) and a WLAST mismatch (cause 6) never count.
If quarantine faults counted, the checks already marked in the pipeline would
bring a cleared stream straight back to 3, and the clear would never take.

When a count reaches 3, ``new_valid`` and the stream are registered for one
cycle.
In that cycle every move of a check of that stream from E1 to E2, from E2 to
E3 and from E3 to E4 is marked as quarantined.
Together with the lookup at entry, this marks every check that was admitted
before the count reached 3 and is not yet decided, so none escapes.

A QCLEAR write sets the count to 0.
A clear and a counted fault of the same stream in the same cycle leave the
count at 1.
Checks that were marked before the clear still fault with cause 5 and do not
count, and checks admitted after the clear are decided by their regions.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - drives
   * - ``clk``
     - 7.3 ns (137 MHz)
     - 40 ns
     - everything but the AHB-Lite side
   * - ``hclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns
     - ``acu_ahb``, the read side of ``acu_syndrome``, ``irq``

Both trees start at the north edge.
The only crossings are the synchronizers named above (reset state, request,
acknowledge and the Gray pointers) and the request payload and response data,
which are held steady by the handshake while they are sampled.

The SRAM clock pins are clocked ahead of the registers that drive them, so
that the banks' input hold needs no hold cells.
The flow takes the banks off the tree before it is built and hangs them on a
buffer per channel, 0.4 ns ahead of the registers' mean arrival, as derived
under "Sizes and margins" (the trees reach 0.33 to 0.45 ns).

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer on their own clock.
In ``test_mode`` each domain's internal reset comes straight from its pin,
because shifting through a synchronizer could otherwise clear the domain in
mid-shift.
What each reset alone does is given in *Agnomen-ACU interface*, section
"Resets", with the minimum length of 200 ns (10 ``hclk`` cycles) for each.

The length must cover the longest chain of events that the reset starts
before the other domain may act again.
We count the cycles from the RTL as written, with ``clk`` at 7.3 ns and
``hclk`` at 20 ns:

.. list-table::
   :header-rows: 1

   * - chain
     - cycles
     - time
   * - ``hresetn`` falls just after ``acu_cfg`` has seen a write request:
       copy, decode, memory grant, response, acknowledge, then ``request``
       seen low through the synchronizer and acknowledge dropped
     - about 10 ``clk``
     - 73 ns
   * - that low acknowledge crossing to ``hclk`` before ``acu_ahb`` may raise
       a new request
     - 2 ``hclk``
     - 40 ns
   * - the AHB-Lite reset state reaching the syndrome write side and clearing
       its pointer (two stages and one clearing edge)
     - 3 ``clk``
     - 22 ns
   * - core ready reaching the syndrome read side and the AHB-Lite slave,
       clearing the read pointer, masking ``irq`` and ending a waiting core
       access with ERROR
     - 4 ``hclk``
     - 80 ns

The longest chain for ``hresetn`` is the handshake, 113 ns.
For ``rst_n`` the crossing takes 80 ns, and core ready stays low through the
256-cycle scrub as well, so the AHB-Lite side always sees it.
Each domain is also held in reset for two of its own cycles after the pin
rises.
200 ns covers the longest chain with a margin of almost 90 ns, and is a whole
number of ``hclk`` cycles for the testbench.

Scan and clock gating
---------------------

Full scan uses 8 chains, stitched after synthesis.
Chains 0 to 6 hold the ``clk`` registers and chain 7 the ``hclk`` registers,
so no chain crosses a clock, and no chain ends on the first stage of a
synchronizer.
Both clocks run at 25 MHz in shift mode.
``scan_en`` is the test enable of every clock gate, so every flip-flop shifts.
The ``scan_out`` ports are tied low in the RTL and connected by the flow.

Every register group with a load condition, 8 bits or wider, is clocked
through ``acu_clock_gate`` (``sg13g2_slgcp_1``).
Data registers qualified by a valid bit have no reset.
We expect more than 80% of the flip-flops to be gated, a plan estimate that
the project's own report measures once the design is placed.

Floorplan
---------

The outline is a rectangle 1.3 times as tall as it is wide.
Utilization is the standard-cell area over the core area less the macro
footprints, at the first placement of the base revision, with scan flip-flops
in and before timing repair.
The outline is fixed at RTL freeze so that the base starts at 49%.
The die is 1,331.52 by 1,731.24 um, and the core inside it 1,312.32 by
1,716.12 um (2,734 sites by 454 rows), as derived under "Sizes and margins".

The ten slot banks form one column against the east edge, stacked in five
facing pairs.
The upper bank of each pair is unflipped with its pins down, the lower one is
mirrored (MX) with its pins up, and the two share one channel between them.
The channel holds only the two banks' data registers, their word clock gates,
shared tie cells and the hold cells of the SRAM inputs, right under the pins.
The operand copies and the compares sit at the channel's west mouth.
Pairs stand back to back a few microns apart.
The context bank stands at the south end of the logic region, mirrored so
that its pins face north.

The logic follows the pins.
The W FIFO sits in the north-west beside the W pins, walk entry and the
ordering tracker at mid-height beside the AW and AR pins, and the R path in
the south-west beside the R pins.
Resolve sits between walk entry and the column.
The AHB-Lite slave and the synchronizers sit under the north edge.
Operands run east along the channel mouths, and slot results come back west.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - both AXI4 ports, 612 pins, north to south: W, AW, B, AR, R, each with
       the upstream signals beside the downstream ones
     - Metal3
   * - north
     - AHB-Lite (97), ``irq``, clocks and resets (4), scan (18), over the
       logic west of the column
     - Metal2
   * - east, south
     - none
     -

The west order is listed in ``flow/pins/west_pin_order.txt`` and is a
hand-off item.
Both revisions are held to it.

Power grid
----------

The grid has Metal1 rails over the rows, Metal5 stripes running east-west over
the cells and the macros, and TopMetal1 stripes running north-south.
The Metal5 stripes cross the banks' Metal4 supply pins and connect to them.
The TopMetal1 stripes are the block's supply pins.
Nothing is drawn on TopMetal2, which belongs to the chip.

Static IR drop is held within 3% on each rail.
We judge it with the rails fed where the chip's TopMetal2 straps cross the
TopMetal1 stripes.
We assume straps at most 200 um apart, which is close to a feed over each
stripe's whole length.
A stripe fed only at its north and south ends would drop about 6 mV more at
mid-height at the planned 35 mA/mm2, about a sixth of the 3% budget at
1.2 V.
The chip's own drop to the crossings adds to the block's.

Sizes and margins
-----------------

**Credit loop.**
A credit taken at entry in cycle ``c`` is away while the check is in E1 to E4
(cycles ``c+1`` to ``c+4``).
It leaves the tracker at the end of ``c+4``, the registered return pulse is
high in ``c+5``, and the credit can be used again in ``c+6``.
That is a loop of 6 cycles, or 7 if the return has to be registered once more
on its way from the tracker to entry.
One check per cycle in one direction needs as many credits as the loop is
long, so 8 credits and 8 queue entries leave one or two spare.

**Downstream AR and AW slices.**
E4 sends a passed check only while the registered count of slice entries plus
the E5 valid is below 3.
The count does not see the entry that leaves the slice in the same cycle, so
each check holds a place in the test for three cycles (E4, E5 and the slice
output).
At one check per cycle with ``ARREADY`` high the test sees 1 + 1 = 2, which
passes.
A two-entry slice tested against 2 would allow only two checks in three cycles
(667 per 1,000), and tested against 3 it would lose the E5 check when
``ARREADY`` falls.
Three entries give the full rate and never overflow.

**Routing queue.**
AXI lets AW run ahead of W by any amount, and every write decided at E4 needs
a routing entry before its data can move.
With one entry per FIFO beat, 16 single-beat writes can all have their data
waiting in the FIFO.
The entry is reserved by a routing credit at walk entry, because E1 to E4 can
not stall.

**SRAM read path.**
The banks' clock-to-output time is 5.33 ns at the slow corner, 5.60 ns with
the 5% derate.
Against 7.3 ns less the 0.22 ns setup uncertainty, the data register under the
pins and its short input wire, about 1.1 ns of slack remains without an early
SRAM clock.

**SRAM clock offset.**
After the first clock tree the kit's hold tables, read at the real clock
and data slews, gave the bank inputs up to 0.94 ns of hold at the slow corner
(``A_DIN``, 0.74 ns on ``A_ADDR``) and up to 0.37 ns at the fast corner.
In front of each input there are at least a clock-to-output time (about
0.4 ns slow, 0.15 ns fast) and a channel buffer.
The bank clocks therefore lead the registers' mean arrival by 0.4 ns, which
leaves every input a positive hold margin without hold cells at either
corner, and costs the entry cycle 0.4 ns of its setup slack (0.7 to 1.3 ns on
the enables and the address at placement).
The tree builder alone had put the banks 0.55 ns behind the registers, so the
flow takes their clock pins off the tree before it is built and then hangs each
channel's pair, and the context bank, on a buffer of its own at the tap with
the right arrival.

**Entry cycle.**
With the SRAM clock 0.4 ns early, the path from E0 through arbitration to
``A_MEN`` has 7.3 - 0.22 - 0.4 - 0.97 = 5.71 ns, since the slow table gives
the enables up to 0.97 ns of setup.
``A_ADDR`` has a negative setup time in the table, so the address has about
6.7 ns.
The enables are driven from the arbiter's candidates and not from the grant.
At global route the final revision kept 0.62 ns of slack on ``A_MEN`` and
0.83 ns on ``A_ADDR`` (runs/slots_and_trees.rst).

**Column height.**
A pair takes 2 x 118.78 um of banks plus a channel.
The plan set the channel at about 40 um from the cells it holds, about
6,700 um2 a channel at the first placement, but each mouth also carries about
153 horizontal nets (register outputs, write data, address and enables).
Ten rows overflowed at global route, and 14 rows still left about 110
congested cells with twelve slots (runs/place_base_channels.rst).
With ten slots the channel is 20 rows (75.6 um), which gives about 180 Metal3
and 180 Metal5 tracks at the mouth.
The five pairs then take 1,584.44 um of the 1,716.12 um core, 65.84 um from
each end.
The column is 596.48 um wide, which leaves 715.84 um of width for the logic.

**Outline.**
The macro footprints are 10 x 70,850 + 49,490 = 757,990 um2.
The base revision's first global placement at ten slots holds 732,513 um2 of
cells, with scan flip-flops in and before timing repair (flow buffers left
out).
At 49% that needs 1,494,925 um2 beside the macros, so a core of about
2,252,900 um2.
With margins of 9.6 um east and west and 7.56 um north and south, a die
1.3 times as tall as wide then has a core of 2,734 sites (1,312.32 um) by
454 rows (1,716.12 um), which gives 49.03% from that placement.
The final revision adds about 8% of logic, which takes 49% to about 53%
(0.49 x 1.08 = 0.53).

**Port budgets.**
The external delays leave these times inside the block, before the 0.22 ns
setup uncertainty (0.6 ns on ``hclk``).
Every AXI4 channel is registered at its slice in both directions, so each
budget holds one register, a buffer and the wire to the pin.

.. list-table::
   :header-rows: 1

   * - interface
     - external
     - inside
   * - upstream AXI4 (``s_axi_``)
     - 3.3 ns
     - 4.0 ns
   * - downstream AXI4 (``m_axi_``)
     - 2.9 ns
     - 4.4 ns
   * - AHB-Lite (``ahb_``)
     - 11 ns
     - 9 ns
   * - ``irq``
     - 10 ns
     - 10 ns

**Pin edges.**
The 612 west pins need at least 612 x 0.42 = 257 um of Metal3 tracks.
We place them six tracks (2.52 um) apart, which spans 1,540 um of the
1,716 um edge and leaves room for the pin access of each slice.
The 120 north pins stand ten Metal2 tracks (4.8 um) apart, about 570 um in
all, over the logic west of the column.

**Ordering loop.**
The tracker reads a 5-bit count out of 64, tests it and writes it back in one
cycle, with nothing else on the path.
The check latency is fixed, so neither this loop nor the compare array can be
pipelined further.

Model checking
--------------

The ordering rules were model-checked with Rumur before their RTL was written.
``make model`` runs ``model/run_models.sh``, which checks two models at the
smallest sizes at which requests collide, and then undoes each design choice
in turn and requires the error that the choice prevents.
A message that a state does not expect is an error in both models.

``model/ordering.m`` models the read direction as messages: decisions (pass
or local) from the walk into the tracker, the memory side returning bursts of
one or two beats that interleave across IDs, the local store, the upstream R
multiplexer and the upstream master.
It checks the order of responses within each ID, that no beat is lost,
repeated or given the wrong ``RLAST``, that local and downstream bursts never
interleave, and, as a liveness property, that every read can still be
answered from every state.

``model/pipeline.m`` models the read direction cycle by cycle: entry credits,
E1 to E4, the stall queue, E5, the three-entry downstream slice with its
registered rule, the per-ID counts, the local store with its free-place
stall, the quarantine count with its marks of E1 to E3 and the clear, and the
rewrite lock's held bit.
It has only the stalls and bypasses given above.
It checks that every credit is held by exactly one place, that the queue, the
slice and the store never overflow, that each count equals the entries of its
ID, that responses of an ID keep their order, that every check decided as
quarantined is exactly one that the rule says must be, that the count follows
the rule, and that held never reads 1 while a check of the stream is in
flight.
Idle fields are undefined, so that empty places do not multiply the states.

.. list-table:: Sizes (design values in parentheses)
   :header-rows: 1

   * - item
     - ``ordering.m``
     - ``pipeline.m``
   * - IDs
     - 2
     - 2, each carrying its own stream
   * - credits and queue entries
     - 2 (8)
     - 2 (8)
   * - downstream count limit
     - 2 (31)
     - 2 (31)
   * - local count limit, store places
     - 2 and 3 (3 and 4)
     - 1 and 1 (3 and 4)
   * - downstream slice
     - abstracted
     - 3 entries, test below 3
   * - R slices downstream and upstream
     - 2 each
     - left out
   * - burst length
     - 1 or 2 beats
     - 1 beat
   * - fault count
     - left out
     - one stream, saturating at 3

Both models leave out the write direction.
Writes share the tracker logic with reads, and the W routing, the local B
drain and the WLAST mark are covered by the testbench runs instead.
``pipeline.m`` leaves out the other channel's use of the walk and
configuration cycles, which appear as cycles with no address offered, and
treats a block like an uncounted fault, because both become local responses.
Rumur's own liveness check did not finish on ``pipeline.m`` within ten
minutes, so deadlock freedom is checked by draining instead.
From every reachable state the model may stop taking addresses while the
memory side and the master answer and take at once, and a state that cannot
drain then repeats itself, which the checker reports as a deadlock.
Cover properties require every collision listed in the models (for example a
full stall queue, a full slice, a local response waiting only for a free
place, and a clear with marked checks still in flight) to be reached.

The passing runs explore the same states every time.
A failing run stops at its first error, and with two threads the states
explored up to it vary from run to run, so only the error is listed.
Times vary by about 10% between runs on a shared machine.

.. list-table:: Results of ``make model`` (2 threads, about 6 minutes in all)
   :header-rows: 1

   * - run
     - design choice undone
     - states
     - time
     - result
   * - ``ordering``
     - none
     - 4,879,278
     - 67 s
     - no error, every cover reached
   * - ``pipeline``
     - none
     - 1,757,696
     - 135 s
     - no error, every cover reached
   * - ``ordering_decrement_at_port``
     - count decremented at the downstream port
     -
     - 0 s
     - a local response overtakes a downstream one of its ID
   * - ``ordering_no_free_place_stall``
     - free-place stall
     -
     - 1 s
     - a local response is pushed into a full store
   * - ``ordering_switch_after_rlast``
     - R multiplexer waits for open bursts
     -
     - 1 s
     - a local burst lands inside another ID's downstream burst
   * - ``pipeline_short_queue``
     - queue as deep as the credits (1 entry for 2)
     -
     - 0 s
     - stall queue overflow
   * - ``pipeline_two_entry_slice``
     - three-entry slice
     -
     - 1 s
     - the E5 check is lost
   * - ``pipeline_slice_rule_without_e5``
     - E5 counted in the slice rule
     -
     - 1 s
     - the E5 check is lost
   * - ``pipeline_no_free_place_stall``
     - free-place stall
     -
     - 0 s
     - a local response is pushed into a full store
   * - ``pipeline_no_marks``
     - marks of E1 to E3
     -
     - 0 s
     - a check admitted before the third fault escapes quarantine
   * - ``pipeline_counts_quarantine_faults``
     - quarantine faults not counted
     -
     - 2 s
     - marked checks push a cleared count back up
   * - ``pipeline_stuck_tracker``
     - pass condition (never true)
     -
     - 0 s
     - deadlock reported, which shows that the drain check works
   * - ``pipeline_count_wraps``
     - saturation of the count
     - 1,757,696
     - 131 s
     - no error

The first version of the message model switched the R multiplexer after any
``RLAST``, as first planned, and the checker found a local burst placed inside
an open downstream burst of another ID.
That led to the open bits described under "Ordering and local responses", and
the run ``ordering_switch_after_rlast`` keeps the first version.
The last run shows that the count's saturation never acts.
While a count is 3, every decision of its stream is a quarantine fault, which
does not count, so a wrapping counter behaves the same.
We keep the saturation because the interface states it, and it costs two
gates per stream.
Each counterexample is a case of the testbench's ``ordering`` or
``quarantine`` run.

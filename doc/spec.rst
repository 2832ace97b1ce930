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
137 MHz (7.3 ns), with about 36,900 placed cells and 11 SRAM macros (ten
slot banks and the context bank) in the base revision (see "Cell count").
The final revision adds stream quarantine (define ``ACU_QUARANTINE``) and
about 9% more cell area (13% more cells) in the same outline, pins, macro
placement and power grid.
ECO 1 (revision 2) is the final revision with a syndrome reserve, made as a
gate-level change on its routed layout (see "ECO 1: syndrome reserve
(revision 2)").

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
The plan's 12 slots gave 38,295 placed cells in the base (placement C7),
about 30% over the
29,500 planned, and each pair of slots adds about 1,100 cells and one channel,
so 10 is the count that comes nearest the plan.
The rest of the excess lies in the ordering tracker and the W holding buffer
(see "Cell count" below).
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
The local stores hold four reads and eight writes over all IDs.
A local response leaves the tracker only while its store has a free place,
and the free count is registered and exact, because pushes and pops land at
the same edge.
Without that stall the tracker could issue more local responses than the
store holds (up to three per ID, so 192 per direction).

A read place is busy for two cycles, since a place freed by the multiplexer
shows in the free count one cycle later.
Two places would give one local read per cycle, and we use four, so that
local responses keep coming while the multiplexer serves a downstream burst
between them.

A write place is busy for five cycles, because its B waits until the W
buffer has dropped the burst's beats.
For a blocked single-beat write pushed in cycle ``p``, the routing entry
passes the W buffer's input register in ``p + 1`` and is dropped in
``p + 2``, the drained pulse is registered in ``p + 3``, the B is taken in
``p + 4``, and the free count shows the place again in ``p + 5``.
Five places therefore give one local write per cycle while ``s_axi_bready`` is
high, and we use eight, which keeps the pointers binary and leaves room for the
B multiplexer's turns to downstream responses.

A deeper store gains nothing, because it drains only at the upstream R or B
rate, and every place costs an ID and a fault bit (and a length for reads).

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
regions, as the interface states ("Quarantine"), because it is admitted
with the clear and not before it.
The Murphi pipeline model has the lookup at E1 as well (see "Model
checking").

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

ECO 1: syndrome reserve (revision 2)
------------------------------------

In the final revision a quarantined stream that issues a transaction every
cycle fills the syndrome FIFO with cause-5 syndromes in a few cycles, and
any stream's WLAST mismatches (cause 6) can do the same.
Until software pops, every other stream's counted faults are then dropped.
ECO 1 keeps the last four entries for counted faults, as the interface
states ("Syndrome reserve (ECO 1)"), and sets the revision field of ID
to 2.
It is a late change on the signed-off layout of the final revision, which
keeps its outline, pins, macros, grid, placement and clock tree.
The base revision stays as it is.

The RTL change is a patch (``eco/eco1.patch``) that ``make eco1-copy``
applies to a copy of the sources in ``build/eco1/src``, so that the final
revision still rebuilds from ``rtl/`` exactly.
In ``acu_syndrome`` the write port's terms become:

.. code-block:: verilog

   quarantine_fault = fault_valid & (cause == 5)
   counted_fault    = fault_valid & ~quarantine_fault
   take_mismatch    = mismatch_valid & ~counted_fault
   mismatch_ready   = ~counted_fault
   syndrome         = take_mismatch ? mismatch_syndrome : fault_syndrome
   store = ahb_up & (counted_fault ? ~full : write_request & ~(used >= 4))
   drop  = ahb_up & (counted_fault ? full : take_mismatch & (used >= 4))

``used`` is the write side's count (write pointer minus the synchronized
read pointer, 0 to 8), so ``used >= 4`` is ``used[3] | used[2]``.
The cause comes from the E4 decision register and the count from the
pointer flops, and the ECO adds no flop, no crossing and no path from
``hclk``.

Gates
~~~~~

``flow/scripts/eco1.tcl`` makes the change on the final revision's routed
database.
The gates were derived by hand from the patched RTL and the synthesized
netlist, in which the write side already has ``~full``, the binary pointer
bits ``w[2]``, ``w[1]``, ``~r[2]`` and ``~r[1]``, and the inverted Gray
bits ``~write_gray[0]`` and ``~read_gray_clk[0]``.
The script finds each of these nets by the cell that drives it, checks the
cell and its connections, and stops on any difference.

.. list-table::
   :header-rows: 1

   * - new cell
     - cell
     - function
   * - ``eco1_quarantine_n``
     - nand3b
     - ``~(cause == 5)``
   * - ``eco1_counted``
     - and2
     - ``fault_valid & ~(cause == 5)``
   * - ``eco1_select_fault``
     - nand2b, drive 2
     - ``~(mismatch_valid & ~counted)``, the syndrome select
   * - ``eco1_write_0``, ``eco1_read_0``
     - xnor2, xor2
     - ``w[0]`` and ``r[0]`` from the Gray bits
   * - ``eco1_less_0``, ``eco1_borrow_generate``, ``eco1_borrow_propagate``,
       ``eco1_borrow_2``
     - nor2b, nor2, nand2, a21o
     - borrow into bit 2 of ``w - r``
   * - ``eco1_differ_2``, ``eco1_used_2``
     - xnor2, xor2
     - ``used[2] = w[2] ^ r[2] ^ borrow``
   * - ``eco1_reserve_open``
     - nand2b
     - ``~(~counted & used[2])``
   * - ``eco1_store_room``
     - and2
     - ``~full & reserve_open``, in place of ``~full`` in the store and drop
       terms
   * - ``eco1_no_drop``
     - nor2, drive 2
     - ``~counted & ~mismatch_valid``, in place of ``~write_request`` in the
       drop term; drive 2 since release 1.3, whose larger gates keep the
       antenna ratio of the long ``mismatch_valid`` wire under the limit

Existing cells keep their places and change only connections.
The inverter that drove ``mismatch_ready`` from the select tree now inverts
``counted``.
The new cells take ``counted`` itself rather than ``mismatch_ready``, whose
net runs to the W buffer 100 um away and so stays as it was routed.
The select tree keeps its buffers, and its seven root pins move from
``fault_valid`` to ``eco1_select_fault``, while ``fault_valid`` keeps the
request term and one scan input.
In the drop term (an o21ai) the two OR inputs become ``eco1_no_drop`` and
``eco1_store_room``, which gives ``drop = counted ? full : mismatch_valid &
(full | used[2])`` while ``ahb_up`` is high.
For the revision field, the ID term moves from read-data bit 4 to bit 5:
the a21oi that ORs the ID term into bit 4 and the nand2 of bit 5 swap their
syndrome address inputs and their outputs, so no cell is added.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The routed database has no free site, since every gap holds a filler.
Each new cell goes to the median of its nets' bounding-box edges, which adds
the least wire, and takes the nearest stretch of filler sites there that
lies at least two sites (0.96 um) from every other net's Metal2 wire, Via1
and Via2 (``eco1_free_sites.py``).
A new cell placed under or beside such a shape makes the detailed router
move that net to reach the cell's pins: the first ECO run, which placed on
any filler, moved 15 nets that the ECO did not touch, a clock net among
them.
Only the fillers under a new cell are removed, and the gaps left beside it
are filled again with the kit's fillers after routing.
The wires of the touched nets are removed, and the nets are routed again
in Metal2 to Metal4 in a scratch copy of the database in which every other
net's wiring is held (``eco_route.py``, as for ECO 2 under "Routing in
metal alone"); ``eco_splice.py`` copies their wiring back, so the router
can't move another net.
After routing, ``eco1_rerouted.py`` compares every net's wiring with the
final revision's.
If a net that the ECO did not touch has changed all the same, the places of
the change are excluded and the stage starts again from the final database,
up to four rounds.
No legalization runs, so no existing cell can move.
No repair is planned either, since the new logic is about six gates deep
between registers.
In the run of release 1.2 the worst path through a new cell, from the write
pointer through ``used[2]`` and the store term to an entry's clock gate,
kept 1.67 ns of setup slack at the slow corner in the flow's extraction.
The stage then writes ``5_route.odb``, and the flow's own finishing steps
write the final database, netlist and GDS as for the other revisions.

ECO 2: interrupt held after a drop (revision 3)
-----------------------------------------------

ECO 2 holds ``irq`` high after a drop until software clears the overflow
flag, as the interface states ("Interrupt after a drop (ECO 2)"), and sets
the revision field of ID to 3.
It is made on ECO 1's routed database in metal alone, from the spare cells,
so the base layers of the final revision with ECO 1 stay as they are.
The patch ``eco/eco2.patch`` applies after ECO 1's to a copy of the sources
in ``build/eco2/src`` (``make eco2-copy``).
In ``acu_syndrome`` the interrupt register's input becomes:

.. code-block:: verilog

   irq_flag <= irq_enable & (head_valid | (overflow_flag & core_up));

The ``core_up`` term keeps ``irq`` within four ``hclk`` cycles of ``rst_n``
falling, because the overflow flag clears only on the edge after
``core_up`` falls.

Gates
~~~~~

``flow/scripts/eco2.tcl`` takes the gates from the nearest free spares and
checks every cell and connection that the list below assumes, by the names
that the final revision's synthesis gave them.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - change
   * - ``a21oi``
     - ``~(head_valid | (overflow_flag & core_up))``
     - drives the A input of ``u_syndrome/_1214_`` (a nor2b with
       ``irq_enable`` on B_N) in place of the inverted ``head_valid``, so
       the nor2b gives the new term
   * - ``buf_4``
     - ``core_up``
     - takes over the buffer that feeds the syndrome unit's copy of
       ``core_up`` and feeds the a21oi, since ``core_up`` already drives
       Liberty's limit of eight inputs
   * - ``a21oi``
     - ``~((read_synd_addr & head[4]) | read_id)``
     - drives read-data bit 4's term in place of the nand2
       ``u_ahb/_505_``, whose output is left open, so the ID reads bit 4
       set

ECO 1 had already swapped the ID term from bit 4 to bit 5 by moving two
cells' inputs and outputs, which left bit 4's term as a plain nand2; the
second a21oi puts the ID term back into bit 4 beside it.
The spares' inputs leave their tie nets.
The stage touches 13 nets: the new term, the inverter's net, overflow,
``core_up`` and its new copy, ``head_valid``, bit 4's term, the
syndrome-address select, ``head[4]``, the ID select, and one tie net for
each spare.

Routing in metal alone
~~~~~~~~~~~~~~~~~~~~~~

The detailed router moves other nets to make room for a new connection,
and it may use Metal5.
So the touched nets are routed in a scratch copy of the database
(``eco_route.py``): every other net's wiring within 60 um of the touched
pins, the router's patch rectangles included, becomes an obstruction, the
other nets are removed, Metal2 to Metal4 are closed outside that window,
and the touched nets are routed on Metal2 to Metal4 alone, with the clock
layer range set to the same three layers, since the global router's range
also spans the clock nets' layers.
The stage stops if a touched net had wiring on Metal5 or above in ECO 1's
database.
``eco_splice.py`` copies their wiring into the patched database, and the
flow's finishing steps write the final database, netlist and GDS.
``eco2_changed.py`` then compares ECO 2's DEF with ECO 1's and fails on
any component that differs (fillers included), any change of the special
nets, any other net changed, or any change on Metal5, Via4, TopVia1 or
TopMetal1.
No cell is added, removed, moved or resized.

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

Both clock pins are on the north edge, and each drives a trunk to the centre
of its registers, where its tree starts ("Clock tree" below).
The only crossings are the synchronizers named above (reset state, request,
acknowledge and the Gray pointers) and the request payload and response data,
which are held steady by the handshake while they are sampled.

The SRAM clock pins are clocked ahead of the registers that drive them, so
that the banks' input hold needs no hold cells.
Each channel's pair of banks, and the context bank, has a driver of its own
that the tree sizes for a lead of 0.35 to 0.47 ns over the registers' mean
arrival, as derived under "Sizes and margins".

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

Clock tree
----------

The clock trees are built by the project's own script
(``flow/scripts/clock_tree.tcl``), one stage of the flow in place of the
flow's tree builder.
Every register of a clock sits the same number of cells below the end of
that clock's trunk, every tree net drives at most eight pins, and every
buffer is as small as its load and its level's timing allow.
The figures below are derived from the kit's Liberty at the slow corner and
from the placed base, and the run record "Clock network of release 1.1"
gives the measured trees.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - placement and size
   * - trunk
     - ``sg13g2_buf_16``, one beside the pin and one every 550 um
     - south from the pin, then east or west, to the centre of the
       registers that the clock reaches (``clk``: about 1,050 um to
       (376, 923) um in the base)
   * - distribution
     - one buffer per quarter, two levels on ``clk``
     - each at the centre of its quarter of the points below
   * - joined levels
     - buffers in groups of eight
     - gates, buffers and free registers that lie the same number of cells
       above their registers, nearest first
   * - gate branch
     - the clock gate, one buffer beside it, then groups of eight
     - the gate at the centre of the pins it drives
   * - bank drivers
     - one per pair of slot banks and one for the context bank
     - join three levels above the registers, sized for the lead

**Fanout and groups.**
Liberty gives every net a fanout limit of 8, and sign-off holds clock nets to
it, so each buffer and gate drives at most eight pins.
Groups are formed by halving a set of pins along its longer side, the first
half taking a whole number of groups, so every group but the last is full.
A group of eight registers in the placed base spans about 30 um, which is
eight clock pins of 2.75 fF and about 100 um of wire, near 40 fF in all.

**Buffer sizes and transition.**
Sign-off allows 0.15 ns of transition at the register clock pins at the
typical corner.
The slow corner runs about 1.6 times slower, so the tree is built to 0.2 ns
at the slow corner at every pin that a tree cell drives, about 0.125 ns at
the typical corner.
A ``buf_4`` drives 40 fF with about 0.1 ns of transition and 0.22 ns of
delay, so every tree buffer starts as a ``buf_4`` and is upsized while a pin
that it drives sees more than 0.2 ns.
A ``buf_16`` draws four times the internal energy of a ``buf_4`` and loads
its driver with 17 fF against 3.7 fF, so larger buffers are used only where
the transition needs them.

**Trunk.**
At the slow corner a clock wire has about 2.5 ohm and 0.17 fF per um, so a
550 um span is 1.4 kohm and 95 fF, an Elmore delay near 0.07 ns, which a
``buf_16`` drives with under 0.1 ns of transition.
The first trunk buffer stands beside the pin, so the port drives no long
wire (release 1.0's port drove 850 um and reached 0.53 ns of transition at
the tree's root).

**Clock gates.**
Each gate is placed at the centre of the pins that it drives before the tree
is built, so its branch starts among its registers (the placed base had the
gates 98 um from that centre on average, and 4.7 um after the move and
legalization).
An ``sg13g2_slgcp_1`` has the output drive of a ``buf_1``, so it drives only
one buffer placed beside it, and that buffer drives the branch.
A gate's clock arrives as many cells ahead of its registers as its branch is
deep, three or four for the 70-register gates, and its enable is checked
against that early edge.
Gates whose enable has less than 1.0 ns of setup slack with ideal clocks
therefore join the tree one level late, which clocks the gate and its
registers one buffer delay after the rest (the stall-queue entries of the
ordering tracker).

**Balance.**
Equal levels do not give equal delays: a buffer with a few close pins takes
0.15 ns and one with eight spread pins 0.34 ns.
From the trunk down, each level's buffers are resized one step at a time,
``buf_1`` to ``buf_16``, towards the level's median arrival at the pins they
drive, and never past the transition target, so the errors of one level are
taken out below it.
No dummy loads and no delay cells are used for balance.

**Skew budget.**
The port budgets count from the registers' mean arrival, and sign-off holds
every register on a port path within 0.5 ns of that mean at every corner
(3% of the period is 0.219 ns, so in a block with macros the 0.5 ns bound
applies).
Every nanosecond of that distance comes out of a port budget, so we build
the tree to 0.27 ns at placement, about what release 1.0's tree had there.
The banks need their clock 0.35 to 0.47 ns ahead of the registers that drive
their inputs ("SRAM clock offset" below), so the channel registers must stay
within about 0.06 ns of the mean that the bank drivers are sized against.
Hold between registers is repaired with delay cells, and a skew of up to
0.5 ns across the block needed about as many hold buffers (743 in the base)
as release 1.0's tree (753).

**Bank drivers.**
The drivers join three levels above the registers, so the banks are clocked
three level delays less the driver's own delay ahead of the registers.
That level's arrivals spread by about 0.15 ns, so a driver whose lead comes
nearer the target one buffer delay later gets a buffer of its own in front
of it, at most two.
Each driver then takes the size, ``buf_1`` to ``buf_16``, whose lead over the
registers' mean late arrival lies nearest 0.44 ns (about 0.41 ns as the
midpoint of early and late arrival), among the sizes that keep the banks'
clock transition within the tree's target.
The delay cells that could trim the lead more finely were left out, because
their transition at the banks' pins is over the target.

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

Spare cells
-----------

Both revisions carry spare gates, so that a late change can be made in
metal alone once the base layers are made.
They stand in clusters on a rectangular grid that follows the bank column.
Its rows are half a bank pair apart (158.76 um of the 317.52 um pair pitch),
one on the centre line of each bank channel and one over each pair's back,
and 11 of them fit the core's height.
West of the column the 714 um of logic take 6 columns 119 um apart, and
inside the column each channel takes 5 columns 119 um apart.
Over the pairs' backs the column holds no cluster, since the banks fill it.
So a cell is at most 79.4 um from a row and 59.5 um from a column, and
within 139 um of a cluster (Manhattan distance to the cluster's centre),
under the 150 um that we hold.
The bound counts only a cluster that the cell can reach without crossing a
bank, because Metal1 to Metal4 cannot cross one.
A channel's cells therefore reach only the clusters of their own channel
and those just west of its mouth.

That gives 66 clusters west of the column and 25 in the channels, 91 in all.
Four grid points fall on the context bank or its keep-out.
Each moves to the nearest free place, three of them north of the bank and
one into the strip between the bank and the column.
The stage also samples the rows every 10 um and adds a cluster wherever a
place is further than 150 um from every reachable cluster; with this grid
it adds none.

A cluster holds the cells that late fixes need:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - ``inv_2``, ``nand2_1``, ``nor2_1``
     - 2 each
   * - ``and2_1``, ``or2_1``, ``xor2_1``, ``xnor2_1``, ``mux2_1``,
       ``a21oi_1``, ``o21ai_1``, ``a21o_1``, ``buf_4``
     - 1 each
   * - ``sdfrbp_1``, a reset scan flop
     - 1
   * - ``tielo``
     - 5
   * - ``tiehi``
     - 1

The cluster has 35 inputs tied low (logic inputs, the flop's clock, data,
scan data and scan enable) and one tied high (the flop's reset).
Liberty's fanout limit of 8 then needs five ``tielo`` cells, each driving
seven inputs, where one would otherwise do.
Outputs are left open.
The 22 cells stand in two rows 35 um wide, 266.7 um2 of cells in a 533 um2
box, and the 91 clusters add 2,002 cells and 24,271 um2.
That is 3.3% of the base's logic area at its first placement, or 1.6 points
of utilization (49.03% becomes 50.65% with the spares, and the final
revision's 53.29% becomes 54.92%).
Utilization is still quoted without them, as before.

The stage runs in the post-global-placement hook, after the scan chains are
stitched and before detailed placement, the clock tree and repair.
It finds the rows, the macros, their halos and the keep-outs by query, so
the same script serves both revisions and any outline.
Every spare is fixed and dont_touch, and so are its tie nets, so no repair,
legalization or ECO stage moves or uses one by accident.
The flop is no sink of a clock tree and belongs to no scan chain.
Instances are named ``spare_<cluster>_<kind>``, for example
``spare_r04c02_nand2_0`` or ``spare_r04c02_flop``, where ``r04c02`` is row 4
and column 2 of the grid.
The hand-off views of every revision include the list of spares with their
cell, origin, orientation and cluster, and whether an ECO has taken them.

ECO 1's gate list maps onto these kinds as a check that the mix serves a
real change.
Its 14 gates need 19 cluster cells: the nand3b becomes an inverter, an and2
and a nand2, each nand2b and the nor2b an inverter and a nand2 or nor2, and
the rest map one to one.
That is 4 inverters, 4 nand2, 3 nor2, 3 and2, 2 xnor2, 2 xor2 and one a21o,
which three clusters hold.
Since every cell has a cluster within 150 um, three clusters lie within
about 300 um of any change of that size.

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
A tree that treats the banks as ordinary sinks clocks them with the
registers or later (the flow's own tree builder put them 0.55 ns behind), so
the banks have drivers of their own, sized for the lead ("Clock tree").

**Entry cycle.**
With the SRAM clock 0.4 ns early, the path from E0 through arbitration to
``A_MEN`` has 7.3 - 0.22 - 0.4 - 0.97 = 5.71 ns, since the slow table gives
the enables up to 0.97 ns of setup.
``A_ADDR`` has a negative setup time in the table, so the address has about
6.7 ns.
The enables are driven from the arbiter's candidates and not from the grant.
At global route the final revision kept 0.62 ns of slack on ``A_MEN`` and
0.83 ns on ``A_ADDR`` (run record "Ten region slots, the outline, and the
first clock trees").

**Column height.**
A pair takes 2 x 118.78 um of banks plus a channel.
The plan set the channel at about 40 um from the cells it holds, about
6,700 um2 a channel at the first placement, but each mouth also carries about
153 horizontal nets (register outputs, write data, address and enables).
Ten rows overflowed at global route, and 14 rows still left about 110
congested cells with twelve slots (run record "Base revision: the channels
at placement").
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
454 rows (1,716.12 um), which gives 49.03% from that placement (run S1).
The final revision adds about 9% of cell area, which takes 49% to about 53%
(53.28% in run R3).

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

Cell count
----------

The plan put the base revision at about 29,500 placed cells and the final
revision at about 32,000, as one figure for the whole block.
At ten region slots the base places 36,852 cells, 25% more than planned, and
the final revision places 41,535, 30% more.
No logic was added or taken out to bring either count nearer the plan, so the
plan now follows the measured figures.

A count here is the number of instances in the database, without the 11
macros and the fillers.
Each instance is charged to the unit named by the first level of its instance
name (``u_order/...`` or ``gen_slot[3].u_region_slot/...``), and the cells
that the flow adds outside the units (port, channel and most repair buffers)
are charged to the top level.
Synthesized counts come from the hierarchical synthesis statistics, and placed
counts from the database after placement and its timing repair, as in the run
table of *Runs*.
Base figures come from run R3 and final figures from run R3 of the final
revision, both with the RTL at commit 8393ad4.

.. list-table:: Cells per unit (runs R3)
   :header-rows: 1

   * - unit
     - base, synthesized
     - base, placed
     - base, placed logic cells
     - final, synthesized
     - final, placed
   * - register slices (10)
     - 4,062
     - 4,462
     - 3,872
     - 4,062
     - 4,446
   * - walk entry
     - 506
     - 492
     - 463
     - 506
     - 501
   * - footprint
     - 209
     - 189
     - 188
     - 209
     - 190
   * - region slots (10)
     - 5,330
     - 5,604
     - 5,260
     - 5,250
     - 5,495
   * - resolve
     - 581
     - 579
     - 513
     - 581
     - 576
   * - quarantine
     -
     -
     -
     - 4,640
     - 4,728
   * - ordering tracker
     - 12,109
     - 12,469
     - 11,119
     - 12,118
     - 12,439
   * - W holding buffer
     - 6,308
     - 7,261
     - 5,858
     - 6,280
     - 7,266
   * - local responses
     - 1,060
     - 1,090
     - 991
     - 1,060
     - 1,084
   * - configuration
     - 875
     - 938
     - 828
     - 876
     - 935
   * - syndrome FIFO
     - 1,162
     - 1,308
     - 1,090
     - 1,199
     - 1,338
   * - wrappers (SRAM ties, reset and handshake synchronizers)
     - 56
     - 334
     - 34
     - 56
     - 336
   * - top level
     - 47
     - 2,126
     - 37
     - 47
     - 2,201
   * - total
     - 32,305
     - 36,852
     - 30,253
     - 36,884
     - 41,535
   * - plan
     -
     - 29,500
     -
     -
     - 32,000

Logic cells are the gates, flip-flops and clock gates.
Synthesis counts 30,311 of them in the base, and 1,937 buffers of its own,
which the floorplan step removes together with 58 gates that drive nothing.
The flow then adds ties and buffers, first at placement and then in the clock
tree and routing stages:

.. list-table:: Logic and flow cells (runs R3)
   :header-rows: 1

   * - cells
     - base, placed
     - base, routed
     - final, placed
     - final, routed
   * - logic cells
     - 30,253
     - 30,253
     - 34,551
     - 34,551
   * - tie cells, shared by up to eight loads
     - 1,467
     - 1,467
     - 1,399
     - 1,399
   * - buffers of the timing-driven global placement
     - 2,651
     - 2,650
     - 2,993
     - 2,992
   * - port buffers
     - 706
     - 706
     - 706
     - 714
   * - channel buffers (bank inputs and scan enable)
     - 295
     - 295
     - 295
     - 295
   * - repair buffers
     - 1,480
     - 1,558
     - 1,591
     - 1,796
   * - clock-tree buffers
     -
     - 3,846
     -
     - 3,966
   * - hold buffers
     -
     - 796
     -
     - 880
   * - antenna diodes
     -
     - 1,009
     -
     - 985
   * - total
     - 36,852
     - 42,580
     - 41,535
     - 47,578

The first global placement, on which utilization is measured, comes before
the repair buffers and holds 35,372 cells in the base and 39,944 in the final
revision.

**Where the excess lies.**
The plan gave no figure per unit, so the excess cannot be charged unit by
unit.
It lies in the ordering tracker and the W holding buffer.
Together they place 19,730 of the 36,852 cells (54%) and hold 4,536 of the
8,183 flip-flops.
The rest of the block places 17,122 cells, and the next largest group, the
ten region slots together, places 5,604.
Both units keep their queues and counts in flip-flops, each entry behind a
clock gate of its own, and read them through wide multiplexers.

.. list-table:: Flip-flops of the two largest units (base, run R3)
   :header-rows: 1

   * - unit
     - contents
     - flip-flops
   * - ordering tracker
     - per-ID counts, 2 directions x 64 IDs x (5 + 2) bits
     - 896
   * -
     - stall queues, 2 x 8 entries x 73 bits
     - 1,168
   * -
     - E5 registers, head copies, shadow FIFOs, pointers
     - 255
   * - W holding buffer
     - beat FIFO, 16 x 73 bits
     - 1,168
   * -
     - routing queue, 16 x 55 bits
     - 880
   * -
     - routing input register, mismatch syndrome, pointers, counts, mark
     - 169

In the ordering tracker each ID tests and updates its own counts, with a
clock gate for each of the 128 downstream counts, so that the ordering loop
does not wait for the 64-way lookup.
A stall queue is read through an 8-way multiplexer of 71 bits at its head
and one of 8 bits at the next entry, and each of its entries compares its
stream with the LOCK stream.
In the W holding buffer the beat FIFO is read through a 16-way multiplexer of
73 bits, and the routing queue through 16-way multiplexers for 55 bits (46 of
the head entry, and the pass bit and length of the next one).
The two units also hold 2,753 of the 6,599 ties and buffers that placement
adds.
The timing-driven placement buffers the read pointers and decoded selects that
fan out over the entries, and a data register without a reset shares a tie
cell on the reset pin of its scan flip-flop.

**Final revision.**
The quarantine places 4,728 cells.
Its 4,368 logic cells are 512 count flip-flops (two bits for each of the 256
streams), 9 for the new-quarantine register, 64 clock gates (one per group of
four streams), and 3,783 gates for the count updates and the two 256-way
lookups, and the other 360 are buffers and ties.
No other unit moves by more than 109 cells between the revisions.
The final revision thus has 12.7% more placed cells and 14.2% more logic cells
than the base, but only 8.7% more cell area, because the quarantine's cells
are small (15 um2 on average, against 23 um2 over the base).

**Corrected plan.**
The plan for both revisions is now the measured count, about 36,900 placed
cells for the base and about 41,500 for the final revision:

.. list-table:: Plan and corrected plan (runs R3)
   :header-rows: 1

   * - figure
     - plan, base
     - plan, final
     - corrected, base
     - corrected, final
   * - cells after synthesis
     -
     -
     - 32,305
     - 36,884
   * - logic cells placed
     -
     -
     - 30,253
     - 34,551
   * - cells placed
     - 29,500
     - 32,000
     - 36,852
     - 41,535
   * - cells routed
     -
     -
     - 42,580
     - 47,578
   * - cell area at the first global placement
     -
     -
     - 732,437 um2
     - 796,101 um2
   * - utilization at the first global placement
     - 49%
     - 53%
     - 49.02%
     - 53.28%

**Effect on the outline.**
The outline was sized from cell area and not from a count (see "Outline"
under "Sizes and margins").
Its 732,513 um2 come from the first global placement of run S1, which already
had ten slots and the same ordering tracker and W holding buffer, so the
excess was already in the area from which the outline was derived.
Run R3 places 732,437 um2 at its first global placement, 49.02% of the core
less the macros, and the final revision places 796,101 um2, 53.28%
(``make check-floorplan``).
The final revision's 8.7% of added area is close to the 8% that the
derivation assumes, and its larger share of added cells does not enter
utilization.
Flow buffers are left out of utilization by its definition, and with them the
first placement reaches 50.88% in the base and 55.32% in the final revision.
The outline, pins, macro placement and power grid therefore stay as frozen.

160 MHz grade
-------------

The 160 MHz grade (level ``agnomen_acu_160``) is revision 3 laid out afresh in
the final revision's outline, pins, pin order, macro placement, power grid and
spare grid. Its function is revision 3's, so the ID register reads revision 3
and software cannot tell the grades apart. The sources are the ones that
``make eco2-copy`` writes, with one timing-only patch of the grade's own
(grade/grade160.patch) applied after the two ECO patches. The patch keeps every
register, the check latency, the walk stages and the single-cycle ordering
loop, and sign-off proves the grade's netlist against revision 3's
synthesized netlist.

**Budgets.**
Only ``clk`` changes. The port delays stay in nanoseconds, because the
switch's and the fabric's own paths do not shrink with our clock.

.. list-table::
   :header-rows: 1

   * - item
     - 137 MHz
     - 160 MHz
   * - ``clk`` period
     - 7.3 ns
     - 6.25 ns
   * - setup uncertainty (3%)
     - 0.219 ns
     - 0.1875 ns
   * - upstream AXI4 inside the block
     - 4.0 ns
     - 2.95 ns
   * - downstream AXI4 inside the block
     - 4.4 ns
     - 3.35 ns
   * - scan ports in functional mode (30% of the period)
     - 2.19 ns
     - 1.875 ns
   * - ``clk``/``hclk`` crossings and ``rst_n``
     - 7.3 ns
     - 6.25 ns

The one-period bounds are taken from the clock's period in the grade's SDC,
and the shift mode keeps the functional period for them as at 137 MHz.

**Timing patch.**
Each change answers a path class of release 1.3's final revision timed at
6.25 ns (run record "160 MHz grade").

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - class at 6.25 ns on release 1.3's final
   * - ``u_order``
     - ``pass_ok``, ``local_ok`` and the ID decode are looked up for the E4
       ID and for ``head_id`` apart, and the queue's empty state chooses
       after the lookup. The head copy loads through a multiplexer in place
       of ``u_head_gate``. A down count's next value is chosen by its
       decrement, which is equal while its gate is open.
     - head gate -0.235 ns, entry gates -0.185 ns, counts -0.179 ns
   * - ``u_quarantine``
     - The next counts are made for both values of ``count_valid``, which
       picks last, and the group decode no longer waits for it.
     - group counts -0.399 ns (200 endpoints)
   * - top level
     - The region read-back runs as two five-slot chains joined by one OR.
     - read-back -0.305 ns
   * - ``u_walk_entry``
     - E1's cache, prot and qos bits have a clock gate of their own
       (``u_e1_attribute_gate``), which the tree can clock late.
     - ``e1_data`` capture -0.326 ns

**Ordering loop.**
With the head copy behind a multiplexer the loop runs from ``head_id``
through the count lookup and the exit test back to ``head_id``'s own data
input, one register on one clock branch. It therefore has the whole period
less the setup uncertainty and the scan flop's setup and clock-to-output
times at the slow corner, about 6.25 - 0.19 - 0.31 - 0.48 = 5.3 ns, and no
clock offset changes it. The entry gates and the down counts take the same lookup through the
exit test. At the first placement of the grade (ideal clocks) the head copy
had +0.496 ns, the entry gates +0.855 ns and the down counts +0.160 ns, so
the one-cycle loop stays.

**SRAM clock lead.**
On release 1.3's final revision at 6.25 ns the read cycle from the banks
kept +0.478 ns and the entry cycle to ``A_MEN`` -0.155 ns at a lead of about
0.40 ns, so the read cycle keeps about 0.08 ns plus the lead and the entry
cycle about 0.25 ns less it. The grade's lead is 0.15 ns
(``ACU_SRAM_CLOCK_LEAD``). A smaller lead costs the bank inputs the same
amount of hold, since their data now arrives later after the banks' edge.
The flow's hold repair gives the data and address inputs delay cells where
they need them, and ``make report-bank-pins`` gives the worst hold and the
delay cells per channel. The grade's first signed-off layout has 9 to 11
delay cells in front of each slot pair's inputs and none at the context
bank, 47 in all, every one on write data (``A_DIN``) and shared by the
pair's two banks, against two per slot pair at 137 MHz. Its worst
bank-input hold is +0.074 ns at the fast corner.

**Clock schedule.**
Port budgets count from the mean clock arrival of all ``clk`` registers, so
every group that the tree clocks early or late moves every port path by its
registers times its offset over all registers. The grade's tree joins these
groups one level away from the others (``ACU_LATE_GATES``,
``ACU_EARLY_REGISTERS`` and ``ACU_LATE_GATE_SLACK`` in flow/grade160.mk), and
``make report-clock`` lists each with its measured offset and its setup and
hold on both sides.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - offset
     - reason
   * - operand gates of the ten slots, late
     - 420
     - one level
     - ``last_q`` captures the footprint's carry chain from E1 (-0.29 ns at
       global route) and launches with 3 ns to spare
   * - ``u_cfg/u_response_gate``, late
     - 49
     - one level
     - the read data captures the two read-back chains, and launches only
       towards the AHB-Lite side under the crossing bound
   * - ``u_e1_attribute_gate``, late
     - 11
     - one level
     - cache, prot and qos capture late in E1 and launch with 3 ns to spare
   * - slices' ``valid``, ``filled`` and ``ready``, early
     - 42
     - one level
     - their input hold is met without delay cells on the AXI4 valid and
       ready nets, which also feed the entry gates' enables

The late gates of the 137 MHz tree are those whose enable has under
``ACU_LATE_GATE_SLACK`` with ideal clocks. The period is 1.05 ns shorter and
the uncertainty 0.0315 ns smaller, so the same selection is -0.02 ns here,
and the grade's patched tracker leaves no gate under it.
The schedule moves the mean by registers times offset over the 8,520
``clk`` registers, which must stay within 0.02 ns, or the real shift is
charged to every port budget. In the grade's first signed-off layout the
late groups sit +0.10 to +0.36 ns after the mean and the early ones about
0.20 ns before it, and the mean moves by +0.011 ns.

**Test controls in the flow.**
The scan enable reaches every flop. In functional mode sign-off holds it and
``test_mode`` low, and at 6.25 ns its 1.875 ns budget to 8,500 flops is more
than the repair can meet (-0.47 ns after the first repair of the grade's
first trial). The grade's flow therefore repairs setup with both controls
low and hold with both free (``ACU_FUNCTIONAL_SETUP``), so that shift paths
keep their hold repair.

Model checking
--------------

The ordering rules were model-checked with Rumur before their RTL was written.
``make model`` runs ``model/run_models.sh``, which checks two models at the
smallest sizes at which requests collide, and then undoes each design choice
in turn and requires the error that the choice prevents.
A message that a state does not expect is an error in both models.
The generated checkers are compiled with ``-O2 -mcx16`` and run with two
threads.
Their sources, binaries and logs go to ``build/model``, or to the folder named
by ``MODEL_BUILD``.
Each run is stopped after 300 s (``MODEL_TIME_LIMIT``), and a stopped run
fails, whatever result it was expected to give.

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
stall, the quarantine count with its lookup at E1, its marks and the clear,
and the rewrite lock's held bit.
It has only the stalls and bypasses given above.
It checks that every credit is held by exactly one place, that the queue, the
slice and the store never overflow, that each count equals the entries of its
ID, that responses of an ID keep their order, that every check decided as
quarantined is exactly one that the rule says must be, that the count follows
the rule, and that held never reads 1 while a check of the stream is in
flight.
Idle fields are undefined, so that empty places do not multiply the states.

**Quarantine in the pipeline model.**
One step of the model is one ``clk`` cycle, and the quarantine follows
``acu_walk_entry``, ``acu_resolve`` and ``acu_quarantine`` edge by edge.
A check admitted in cycle ``c`` reads the registered count in ``c+1``, while
it is in E1.
A counted fault decided in E3 changes the count at the E4 edge.
``new_valid`` is high in the cycle after the count reaches 3, and marks every
check of the stream that moves on from E1, E2 or E3 in that cycle.
The clear is the one-cycle pulse that ``acu_cfg`` sends, and the count takes
its new value at the end of that cycle.

Beside the count as built, the model keeps the count that the interface's rule
gives, and each check carries the rule's answer with it to E3.
The interface leaves open which side of a clear a check admitted at the
clear's own edge is on, so the rule had to be made exact for the model.
It takes the count as it stands after each edge, and a check must fault with
cause 5 when that count is 3 after its admission edge or after any later edge
before its decision.
A check admitted in the cycle of the clear pulse therefore goes by its
regions, as stated under "Quarantine (final revision)".
For example, with the count at 3 and the clear pulse in cycle ``c``, a read
admitted in ``c-1`` looks the count up in ``c`` and faults, and a read
admitted in ``c`` looks it up in ``c+1``, finds 0 and goes by its regions.
The plan's lookup at E0 would fault that second read, and the run
``pipeline_lookup_at_e0`` keeps it to show that the model tells the two
apart.

With the lookup at E1, the mark of the move from E1 to E2 never changes a
decision, because in the cycle of ``new_valid`` the lookup already sees 3.
A separate run with that mark removed, which ``make model`` does not repeat,
passed with the same 1,740,704 states.
The model therefore does not show that this mark is needed, only that the
marks as a whole are (``pipeline_no_marks``).

**What the models leave out.**
Both models leave out the write direction.
Writes share the tracker logic with reads, and the W routing, the local B
drain and the WLAST mark are covered by the testbench runs instead.
``ordering.m`` has no walk timing, credits, slice rule, lock or quarantine,
because decisions reach the tracker as messages at any time.
``pipeline.m`` leaves out the following:

* the other channel's use of the walk and the configuration cycles, which
  appear as cycles with no address offered,
* the footprint, the slot tree and the context word, which become a free
  pass or fault verdict in E3,
* the AHB-Lite side and the request handshake, so a clear can come in any
  cycle, back to back included, which covers every timing that the handshake
  can give,
* every stream but one, the group clock gates of the counts, and the
  syndromes,
* the scrub after reset, so the model starts ready.

We also treat a block like an uncounted fault, because both become local
responses, and we let each ID carry its own stream, so that one name serves
both.
Rumur's own liveness check did not finish on ``pipeline.m`` within ten
minutes, so deadlock freedom is checked by draining instead.
From every reachable state the model may stop taking addresses while the
memory side and the master answer and take at once, and a state that cannot
drain then repeats itself, which the checker reports as a deadlock.
Cover properties require every collision listed in the models (for example a
full stall queue, a full slice, a local response waiting only for a free
place, a clear with marked checks still in flight, and a check admitted at the
edge of a clear behind a marked one) to be reached.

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
     - one stream (256), saturating at 3, looked up at E1

**Results.**
The passing runs explore the same states every time.
A failing run stops at its first error, and with two threads the states
explored up to it vary from run to run, so only the error is listed.
Times vary by about 10% between runs on a shared machine.

.. list-table:: Results of ``make model`` with the lookup at E1 (2 threads, 5 min 47 s in all)
   :header-rows: 1

   * - run
     - design choice undone
     - states
     - time
     - result
   * - ``ordering``
     - none
     - 4,879,278
     - 61 s
     - no error, every cover reached
   * - ``pipeline``
     - none
     - 1,740,704
     - 115 s
     - no error, every cover reached
   * - ``ordering_decrement_at_port``
     - count decremented at the downstream port
     -
     - 0 s
     - a local response overtakes a downstream one of its ID
   * - ``ordering_no_free_place_stall``
     - free-place stall
     -
     - 0 s
     - a local response is pushed into a full store
   * - ``ordering_switch_after_rlast``
     - R multiplexer waits for open bursts
     -
     - 1 s
     - a local burst lands inside another ID's downstream burst
   * - ``pipeline_short_queue``
     - queue as deep as the credits (1 entry for 2)
     -
     - 1 s
     - stall queue overflow
   * - ``pipeline_two_entry_slice``
     - three-entry slice
     -
     - 0 s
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
     - 2 s
     - a check admitted before the third fault escapes quarantine
   * - ``pipeline_counts_quarantine_faults``
     - quarantine faults not counted
     -
     - 3 s
     - marked checks push a cleared count back up
   * - ``pipeline_stuck_tracker``
     - pass condition (never true)
     -
     - 0 s
     - deadlock reported, which shows that the drain check works
   * - ``pipeline_lookup_at_e0``
     - lookup at E1 (the plan's E0 instead)
     -
     - 4 s
     - a read admitted in the cycle of a clear faults with cause 5
   * - ``pipeline_count_wraps``
     - saturation of the count
     - 1,740,704
     - 122 s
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
Each counterexample of the other runs is a case of the testbench's
``ordering`` or ``quarantine`` run.
The one of ``pipeline_lookup_at_e0`` needs a read of a quarantined stream
admitted in exactly the cycle of the clear pulse. The bench reaches it by
placing the QCLEAR write at a known phase of the two clocks
(``quarantine_clear_edge`` in ``+test=quarantine``).

Test plan
---------

The testbench checks the block at its ports and registers only.
It never reads or forces a signal inside the block, so the same runs pass on
the synthesized and the routed netlists.
It keeps its own copy of the contexts, regions and quarantine counts, decides
every address by the rules of *Agnomen-ACU interface*, follows the ordering
rules of every ID, and names each failure after the check that found it.
Each run is one ``+test`` argument of the bench, and every run passes on both
revisions.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - throughput and latency at one check per cycle in each direction
   * - ``decisions``
     - the generated decision vectors against the reference model, R1, S5
   * - ``ordering``
     - response order per ID under back-pressure and out-of-order memory, the
       limits of 31 passed and 3 local responses, the local stores, R3, R4,
       R5, O1, S1, and a waiting local response that holds back only its own
       direction
   * - ``wlast``
     - ``WLAST`` against ``AWLEN``, R6, S4
   * - ``lock``
     - the rewrite lock and its held bit, R7
   * - ``config``
     - the register map, read-back, ERROR responses and their timing,
       accesses under traffic, core registers during ``rst_n`` and the scrub
   * - ``resets``
     - the reset requirements below, S2
   * - ``syndrome``
     - the FIFO, overflow, ``irq``, and each reset against the FIFO, R8, S3
   * - ``quarantine``
     - counts, saturation, marks and clears, R2, and a clear against walk
       entry. In the base revision it checks only that QCLEAR answers ERROR
       and that nothing is quarantined.
   * - ``random``, seeds 1 and 2
     - random traffic, contexts and regions, and rewrites under the lock

ECO 1 has its own bench, the patched copy, in which every run above follows
the reserve rules of revision 2, and two more:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``flood``
     - a quarantined stream issuing a read or write every cycle for 1,500
       cycles, its own early- and late-WLAST writes among them, while another
       stream makes counted faults and mismatched writes, a permitted stream
       makes mismatched writes, and software pops every 40 to 80 cycles.
       Every stored and refused syndrome against the reserve rules, every
       counted fault stored, the overflow flag in each pop window, the write
       behind a mismatched one moving on within 4 cycles of its quiet
       timing plus one for each counted fault meanwhile, and no gap of over
       64 cycles in W. E1 to E3. It must fail on the final revision, and it
       needs quarantine, so it does not run on the base.
   * - ``id``
     - ID after reset against ``+revision=N`` (E4). Any run checks it when
       given ``+revision``, and ECO 1's ``flood`` run has ``+revision=2``,
       since sign-off takes at most 12 runs.

``tests/eco1/run_frozen.sh`` runs the patched bench on the frozen RTL: the
ID read on the base and the final revision, and ``flood`` on the final
revision, where it must fail.

ECO 2's bench, the doubly patched copy, checks the revision 3 interrupt
rule in every run and adds one:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``irq``
     - with IRQ_ENABLE 1, eight counted faults fill the FIFO and a ninth is
       dropped; ``irq`` stays high through every pop until SYND_POP[1] and
       falls within 2 ``hclk`` cycles of it, stays low with IRQ_ENABLE 0, is
       low after ``hresetn`` alone, and is low by the third ``hclk`` edge
       after ``rst_n`` falls alone with the flag set (S3). A clear is then
       stepped over the eight ``hclk`` edges around a drop's arrival, and the
       flag must survive every clear up to the drop's own edge (F4).
       It runs with ``flood`` as ``+test=flood,irq``, since sign-off takes at
       most 12 runs, and must fail on ECO 1.

Four planted faults in the new term (the overflow term left out, the
``core_up`` gate left out, IRQ_ENABLE not masking the flag, and a clear
that wins over a drop) each fail ECO 2's bench.
``tests/eco2/run_eco1.sh`` runs the doubly patched bench on ECO 1's RTL,
where ``irq`` must fail, and reads ID on the base, the final revision and
ECO 1.

Resets
~~~~~~

A reset in the bench starts at a random instant against both clocks and is
held for exactly the minimum of 200 ns, except where the table says otherwise.
Resets of ``rst_n`` take the bench's masters and memory down with the core, as
*Agnomen-ACU integration notes* require of the memory side.

.. list-table::
   :header-rows: 1

   * - requirement
     - run
     - checks
   * - ``hresetn`` alone in mid-traffic
     - ``resets``
     - ``resets_ahb_alone``, in which checks and data go on, STAGE,
       IRQ_ENABLE and ``irq`` are cleared, and transfers during the reset are
       not taken
   * - ``rst_n`` alone in mid-traffic
     - ``resets``
     - ``resets_core_alone``, ``resets_counts_cleared``,
       ``resets_stall_queues_cleared``, ``resets_lock_after_reset`` and
       ``resets_quarantine_cleared``, with full downstream slices and
       unanswered transactions of every ID at the reset
   * - both together in mid-traffic
     - ``resets``
     - ``resets_both``, the same checks as for ``rst_n`` alone
   * - an access in the first cycle after ``hresetn``
     - ``resets``
     - ``resets_first_cycle_ahb`` (an ID read and a core write in that cycle)
       and ``resets_ahb_first_edges`` (a write with its address phase on the
       first or second ``hclk`` edge after the pin rises is ignored, and one
       on the third edge is taken)
   * - an access in the first cycle after ``rst_n``
     - ``resets``
     - ``resets_first_cycle_axi``, in which a read waiting since the reset is
       taken in the first cycle in which ``s_axi_arready`` is high, and the
       first read and write fault as invalid
   * - each reset alone, both together and both overlapping, at the minimum
       length from a random traffic state
     - ``resets``, ``syndrome``
     - ``resets_random`` (its first four rounds, while two more take a random
       length up to 400 ns), ``syndrome_r8_ahb``, ``syndrome_r8_core``,
       ``syndrome_r8_both``, ``syndrome_overflow_reset``,
       ``syndrome_full_after_reset``
   * - each reset alone and both together at the minimum length, in each
       cycle of a transfer between the clocks
     - ``resets``
     - ``resets_transfer_sweep``, which resets at every ``clk`` step of a
       REGION write and requires the word to end old or new, with no other
       word moved
   * - both resets at the minimum length from power-up
     - every run
     - the start of every run, which the gate-level runs of sign-off also
       take from random and all-ones states
   * - no port takes a transfer while the logic behind it is in reset
     - every run
     - assertions ``reset_quiet`` (no AXI4 ready or valid while ``rst_n`` is
       low and for two ``clk`` edges after it rises), ``scrub_accepts``,
       ``ahb_reset_idle`` and ``ahb_reset_ignored`` (the same for the AHB-Lite
       side on ``hclk``). Core registers answer ERROR at once in
       ``config_error_core_reset`` and ``config_error_scrub``.

The RTL runs start from flip-flops at zero.
A random power-up state is left to the gate-level runs, because in the RTL a
flip-flop on a gated clock whose reset net powers up low sees no reset event
and keeps its random value, which a real flip-flop would not.

Quarantine clear against walk entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check ``quarantine_clear_edge`` in the ``quarantine`` run puts one read of
a quarantined stream at walk entry one cycle before, in, and one cycle after
the cycle in which a QCLEAR takes effect.
It requires the outcomes given in *Agnomen-ACU interface*, section
"Quarantine", and the reference model's self-test states the same three.
The bench finds that cycle at the ports.
A CONTEXT write under a train of one passed read per cycle leaves one cycle
without a new read downstream, the cycle in which the write took the
memories.
Both clocks return to the same phase every 1,460 ns (73 ``hclk`` and 200
``clk`` cycles), so each QCLEAR starts a whole number of these periods after
the CONTEXT write, and lands the same number of periods later.
The check fails if the QCLEAR's address phase, the read's handshake or its
downstream cycle is off by one cycle.
With a copy of the RTL that looks the count up at E0, as the plan had it, the
run fails on the read admitted in the clear's own cycle.

Mutants
~~~~~~~

Two mutants that survived the bench before are now caught by a check named
below.
Three more change nothing that a port shows under the specification's rules,
and stay as survivors.

.. list-table::
   :header-rows: 1

   * - mutant
     - test, or why no port shows it
   * - ``~core_up`` stuck at 0 in ``acu_ahb`` (ERROR during the scrub)
     - ``config_error_core_reset`` and ``config_error_scrub`` require the
       ERROR at once, and the mutant puts a wait state in front of it
   * - ``local_turn_write`` never toggles in ``acu_order``
     - ``ordering_other_direction``, because with the turn stuck on reads a
       blocked write waits for as long as a blocked read cannot leave
   * - an address bit stuck at 1 in the carry prefix of ``acu_footprint``
     - None. The prefix moves the last granule only for an INCR burst that
       crosses 4 KB, and such a burst faults as illegal before any slot result
       is used.
   * - no reset on the stages of ``u_drop_sync`` in ``acu_syndrome``
     - None. The stages load the write side's drop count at every ``hclk``
       edge, also during ``hresetn``, and that count is zero from three
       ``clk`` cycles after either reset falls until the AHB-Lite side is out
       of reset again. After 200 ns the stages therefore hold zero at the
       release whether they were reset or not.
   * - bit 9 of the constant 0 in the LOCK read-back multiplexer of
       ``acu_cfg`` (base revision only)
     - None in the base revision. The constant is the read data of a core
       register that is neither LOCK nor a memory word, which is only QCLEAR,
       and the base revision answers QCLEAR with ERROR, so the data never
       reaches ``ahb_hrdata``. In the final revision ``config_readback``
       reads QCLEAR as 0 and catches it.

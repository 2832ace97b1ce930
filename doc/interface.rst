Agnomen-ACU interface
=====================

Agnomen-ACU sits between the DMA switch and the memory side of that switch.
Every AXI4 read and write that enters on the upstream port (``s_axi_``) is
checked against the access context of its stream and then passed to the
downstream port (``m_axi_``), blocked, or faulted.
Contexts are written over an AHB-Lite slave port (``ahb_``) on the
peripheral fabric clock.
This page gives what can be seen at the ports and registers, in enough detail
to build a testbench from it.
The internal structure is described in the specification.

Both revisions have the same ports.
The final revision adds stream quarantine, and the ID register tells the two
apart.

Ports
-----

.. list-table:: Clocks, resets, interrupt and test
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 137 MHz (7.3 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB-Lite reset, active low, asserted asynchronously
   * - ``irq``
     - out
     - 1
     - level interrupt, driven from an ``hclk`` register
   * - ``test_mode``
     - in
     - 1
     - 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, 0 in the RTL

The upstream port is an AXI4 slave and the downstream port an AXI4 master.
Both carry the same signals with opposite directions.
Each channel is registered in both directions inside the block, so no port
has a combinational path to another.

.. list-table:: AXI4 signals (``s_axi_`` and ``m_axi_``)
   :header-rows: 1

   * - channel
     - signals
   * - AW, AR
     - ``id[5:0]``, ``addr[31:0]``, ``len[7:0]``, ``size[2:0]``,
       ``burst[1:0]``, ``lock``, ``cache[3:0]``, ``prot[2:0]``,
       ``qos[3:0]``, ``user[7:0]``, ``valid``, ``ready``
   * - W
     - ``data[63:0]``, ``strb[7:0]``, ``last``, ``valid``, ``ready``
   * - B
     - ``id[5:0]``, ``resp[1:0]``, ``valid``, ``ready``
   * - R
     - ``id[5:0]``, ``data[63:0]``, ``resp[1:0]``, ``last``, ``valid``,
       ``ready``

Names join the prefix, the channel and the signal, for example
``s_axi_awaddr`` or ``m_axi_rlast``.
``AxUSER[7:0]`` carries the stream ID, which selects one of 256 contexts.

.. list-table:: AHB-Lite slave
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``ahb_hsel``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 16
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hwrite``
     - in
     - 1
   * - ``ahb_hsize``
     - in
     - 3
   * - ``ahb_hburst``
     - in
     - 3
   * - ``ahb_hprot``
     - in
     - 4
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hready``
     - in
     - 1
   * - ``ahb_hrdata``
     - out
     - 32
   * - ``ahb_hreadyout``
     - out
     - 1
   * - ``ahb_hresp``
     - out
     - 1

Checking a transaction
----------------------

A read or write address is checked in the following order, and the first rule
that applies decides it.

1. Final revision only: a transaction of a quarantined stream faults with
   cause 5.
2. An illegal burst faults with cause 1.
   A burst is illegal when ``AxBURST`` is 3, when ``AxSIZE`` is above 3
   (wider than the 64-bit data bus), when a WRAP burst has a length other than
   2, 4, 8 or 16 beats or an address not aligned to its size, when a FIXED
   burst is longer than 16 beats, or when its footprint crosses a 4 KB
   boundary, which includes an INCR burst that runs past 4 GB.
3. A transaction whose context is not valid faults with cause 2.
4. Each enabled region slot of the context is compared with the footprint.
   A slot matches when both the first and the last byte lie between its base
   and limit granules, inclusive.
   The lowest matching slot decides.
   The transaction passes if the slot allows its direction (read or write) and
   either the slot is not privileged-only or ``AxPROT[0]`` is 1.
   Otherwise the slot's deny action applies: block, or fault with cause 3.
5. With no matching slot the context's default action applies: pass, block,
   or fault with cause 4.

The footprint is the range of bytes that the burst can touch.
Addresses below are byte addresses and ``n = 2**AxSIZE``.

.. list-table::
   :header-rows: 1

   * - burst
     - first byte
     - last byte
   * - FIXED
     - ``AxADDR``
     - ``align(AxADDR, n) + n - 1``
   * - INCR
     - ``AxADDR``
     - ``align(AxADDR, n) + (AxLEN + 1) * n - 1``
   * - WRAP
     - ``align(AxADDR, (AxLEN + 1) * n)``
     - first byte ``+ (AxLEN + 1) * n - 1``

The last byte is computed in 33 bits, and the footprint crosses a 4 KB
boundary when bits 32 to 12 of the last byte differ from bits 31 to 12 of the
first.
A legal burst therefore lies in one 4 KB granule, and a slot either covers it
whole or not at all.

A passed transaction leaves on the downstream port with every field as it
arrived, except ``AxPROT[1]``, which is set to 0 when the deciding slot (or the
context default) is secure and to 1 when it is not.
``AxUSER`` goes downstream unchanged.

A blocked read is answered with ``AxLEN + 1`` beats of zero data and
``RRESP`` OKAY, and a blocked write has its W beats dropped and is answered
with ``BRESP`` OKAY.
A faulted read is answered with ``AxLEN + 1`` beats of zero data and
``RRESP`` SLVERR, and a faulted write has its W beats dropped and is answered
with ``BRESP`` SLVERR.
Every fault writes a syndrome (see below).
Blocked and faulted transactions never appear on the downstream port.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Reads and writes share the walk pipeline, which takes one address per cycle,
alternating between AR and AW when both are waiting.
W data and R data each move one 64-bit beat per cycle.

The check latency is counted from the upstream slice's output register to the
downstream slice's output register.
Without contention it is exactly 6 cycles, so an address accepted upstream in
cycle ``n`` (``s_axi_arvalid`` and ``s_axi_arready`` both high) is presented
downstream with ``m_axi_arvalid`` high from cycle ``n + 7``.
Contention means any of the following: the other channel taking the walk in
the same cycle, a configuration access, a full downstream slice, an ID whose
count of passed and unanswered transactions is at 31, an open local response
of the same ID, a stream under rewrite lock, no free routing credit (16 writes
admitted whose W bursts have not yet been forwarded or dropped), no free
stall-queue credit for its direction (8 transactions of that direction
admitted that have not yet left the ordering tracker), a full local response
store for its direction, or a local response of the other direction waiting
to be stored in the same cycle.
The two directions share one push port into the local response stores, so
when both have a local response waiting they take it in alternate cycles.

A passed write's W beats leave downstream only after its address has been
decided, and never before.
The upstream W channel accepts up to 18 beats ahead of their address (16 in the
holding buffer and 2 in the input register slice).

Ordering
~~~~~~~~

Responses of one ID and one direction return upstream in the order in which
their addresses were accepted upstream, whether they come from downstream or
are made locally.
Responses of different IDs may return in any order, and a downstream R burst
is never interleaved with a local one.
A local burst starts only when no downstream burst is open, that is, after the
``RLAST`` of every downstream burst whose first beat has already passed, and a
downstream beat waits while a local burst is under way.
Downstream R bursts of different IDs pass through as the memory side
interleaves them.

The block holds back a transaction that would break this order.
A passed transaction waits while a local response of its ID is open, and a
local response waits while a passed transaction of its ID is unanswered.
A response counts as answered once its last beat has passed the upstream
response multiplexer.
At most 31 passed transactions of one ID and direction may be unanswered, and
at most 3 local responses of one ID and direction may be open.
The local response stores hold 4 reads and 8 writes over all IDs.
While either limit is reached, later transactions of that direction wait in
order behind the one that cannot leave.
The other direction does not wait for it.

Write data
~~~~~~~~~~

Writes are routed in the order of their addresses.
The block counts each burst's beats from ``AWLEN`` and drives the downstream
``WLAST`` itself.
When the upstream ``WLAST`` disagrees with ``AWLEN``:

- if ``WLAST`` comes early, the missing beats go downstream with
  ``WSTRB`` 0;
- if ``WLAST`` comes late, the extra beats are dropped;
- the write is answered with ``BRESP`` SLVERR, and a syndrome with cause 6 is
  written.

A write that the check faults (causes 1 to 5) and whose ``WLAST`` disagrees
gets both syndromes: the fault's when it is decided, and the cause-6 one when
its W burst has been drained.

For a passed write the block withholds the last downstream beat of such a
burst until every earlier write has been answered downstream, and holds later
W beats until the response of this write has returned.
The downstream response is then replaced by SLVERR.
A dropped write with a mismatch is answered SLVERR as well.

Register map
------------

The AHB-Lite port decodes a 64 KB window.
Only 32-bit transfers (``HSIZE`` 2) to word-aligned addresses are accepted;
any other size, an unmapped address, a write to a read-only register, and a
region slot at or above ``REGION_SLOTS`` are answered with a two-cycle ERROR
response and change nothing.
``HBURST`` and ``HPROT`` are ignored.
Registers marked *core* are held in the ``clk`` domain: an access to them
inserts wait states until the core has completed it, and is answered with
ERROR while the core is in reset or scrubbing its contexts.
The other registers answer with no wait state.

The AHB-Lite side gives the ERROR response at once, with no wait state in
front of it, to a wrong size or alignment, to an offset below 0x8000 that
names no register, to a write to a read-only register, and to a core register
while the core is in reset or scrubbing.
Offsets from 0x8000 up belong to REGION, so an unmapped one there
(``REGION + 4``, or a slot at or above ``REGION_SLOTS``) is refused by the core
after the wait states of a core access, and so is QCLEAR in the base revision.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - description
   * - 0x0000
     - ID
     - RO
     - ``[31:16]`` 0x4143, ``[15:8]`` version 1, ``[7:4]`` revision (0 base,
       1 final, 2 final with ECO 1, 3 final with ECOs 1 and 2), ``[3:0]``
       ``REGION_SLOTS``
   * - 0x0004
     - STATUS
     - RO
     - ``[0]`` core ready (out of reset and scrub done), ``[11:8]`` syndrome
       entries waiting (0 to 8), ``[16]`` syndrome overflow
   * - 0x0008
     - LOCK
     - RW, core
     - ``[7:0]`` stream, ``[8]`` enable; reads ``[9]`` held
   * - 0x000C
     - STAGE
     - RW
     - ``[15:0]`` bits 47 to 32 of a region word
   * - 0x0010
     - QCLEAR
     - WO, core
     - final revision: a write clears the fault count of stream
       ``[7:0]``; reads 0. ERROR in the base revision
   * - 0x0014
     - IRQ_ENABLE
     - RW
     - ``[0]`` enable
   * - 0x0018
     - SYND_POP
     - WO
     - ``[0]`` pops the oldest syndrome, ``[1]`` clears the overflow flag;
       reads 0
   * - 0x0020
     - SYND_ADDR
     - RO
     - oldest syndrome: ``AxADDR``; 0 when none waits
   * - 0x0024
     - SYND_INFO
     - RO
     - oldest syndrome: ``[7:0]`` stream, ``[13:8]`` ID, ``[14]`` write,
       ``[18:16]`` cause, ``[23:20]`` slot (the deciding slot for cause 3,
       else 15),
       ``[31]`` valid; 0 when none waits
   * - 0x4000 + 4 * stream
     - CONTEXT
     - RW, core
     - context word of the stream
   * - 0x8000 + 0x80 * stream + 8 * slot
     - REGION
     - RW, core
     - bits 31 to 0 of the region word; bits 47 to 32 go through STAGE

All other offsets, including ``REGION + 4``, answer ERROR.
Reset values are 0, except ID, and bits that a register does not define
read 0.

Context word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[13:0]``
     - slot enable, one bit per slot; bits at and above ``REGION_SLOTS`` are
       stored and ignored
   * - ``[17:16]``
     - default action: 0 pass, 1 block, 2 and 3 fault
   * - ``[18]``
     - default secure attribute
   * - ``[31]``
     - valid

The other bits are stored and read back.
After ``rst_n`` every context is written invalid (all zero).
The region words are not cleared, so software writes every slot that it
enables.

Region word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[47:28]``
     - base, in 4 KB granules (address bits 31 to 12)
   * - ``[27:8]``
     - limit, in 4 KB granules, inclusive
   * - ``[7]``
     - read allowed
   * - ``[6]``
     - write allowed
   * - ``[5]``
     - privileged only
   * - ``[4]``
     - secure
   * - ``[3]``
     - deny action: 0 block, 1 fault
   * - ``[2:0]``
     - reserved, stored

A write to REGION stores STAGE and the written data as one 48-bit word.
A read of REGION returns bits 31 to 0 and loads bits 47 to 32 into STAGE.

Syndromes and the interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Fault causes
   :header-rows: 1

   * - cause
     - meaning
     - counts towards quarantine
   * - 1
     - illegal burst
     - yes
   * - 2
     - context not valid
     - yes
   * - 3
     - denied by a region slot whose deny action is fault
     - yes
   * - 4
     - no matching slot and the default action is fault
     - yes
   * - 5
     - stream quarantined (final revision)
     - no
   * - 6
     - ``WLAST`` disagrees with ``AWLEN``
     - no

Syndromes enter an 8-entry FIFO in the order in which faults are decided.
When it is full a new syndrome is dropped and the overflow flag is set.
``irq`` is high while IRQ_ENABLE is 1 and at least one syndrome waits.
A pop takes effect on the FIFO's write side up to four ``clk`` cycles later,
so a fault decided in that time after a pop from a full FIFO is still dropped.
A pop and a new fault never lose or repeat an entry otherwise.
Every syndrome enters through one write port.
A fault decided by the check (causes 1 to 5) takes the port in the cycle
after its decision, and a cause-6 syndrome waits for a cycle in which no such
fault comes.
A cause-6 syndrome is offered to the port in the cycle after the W buffer
finishes its burst, which is the cycle after the upstream ``WLAST`` beat for
a blocked write or a late ``WLAST``, and after the last padded beat for an
early ``WLAST`` of a passed write.
The last padded beat can still wait in the downstream W register slice while
``m_axi_wready`` is low, so at the ports the syndrome is offered after the
upstream ``WLAST`` beat and no later than the first cycle in which that beat
is presented on ``m_axi_w``.
While a cause-6 syndrome waits, the W route holds the next burst's head, so
its first downstream beat waits too.
In revisions 0 and 1 nothing is reserved, so a run of WLAST mismatches (and
in revision 1 of cause-5 faults) can fill the FIFO and drop later counted
faults until software pops.

Syndrome reserve (ECO 1)
~~~~~~~~~~~~~~~~~~~~~~~~

Revision 2 is the final revision with ECO 1.
It keeps the last four of the eight entries for counted faults, so that a
quarantined stream, or any stream whose writes disagree with their
``AWLEN``, can't crowd out the counted faults of other streams.
The rules above hold, with these exceptions.

A syndrome of cause 5 or cause 6 is stored only while fewer than four
entries are used, as the FIFO's write side counts them.
The write side counts a syndrome as used from the cycle in which it is
stored, and sees a pop up to four ``clk`` cycles after the ``hclk`` edge
that ends the SYND_POP data phase.
Its count is therefore never lower than the number of syndromes that
really wait, and can be higher by the pops of those four cycles.
STATUS, on the ``hclk`` side, sees a stored syndrome up to four ``hclk``
cycles late, so the two counts can differ in both directions for that long.
A refused cause-6 syndrome counts as a drop and sets the overflow flag.
A refused cause-5 syndrome is discarded without a flag.
A cause-5 syndrome never takes the write port from a waiting cause-6
syndrome: in a cycle with both, the cause-6 syndrome takes the port and the
cause-5 syndrome is discarded without a flag.
Responses, ``irq``, STATUS, SYND_POP and the overflow clear are as in the
final revision.

.. list-table:: Syndromes at the write port, revision 2
   :header-rows: 1

   * - syndrome at the port
     - entries used, as the write side counts them
     - outcome
   * - cause 1 to 4
     - 0 to 7
     - stored
   * - cause 1 to 4
     - 8
     - dropped, overflow flag set
   * - cause 5
     - 0 to 3
     - stored
   * - cause 5
     - 4 to 8
     - discarded, no flag
   * - cause 6
     - 0 to 3
     - stored
   * - cause 6
     - 4 to 8
     - dropped, overflow flag set
   * - cause 5 and a waiting cause 6 in one cycle
     - any
     - cause 6 as in its rows above, and cause 5 discarded without a flag
       whatever the count
   * - cause 1 to 4 and a waiting cause 6 in one cycle
     - any
     - the counted fault as in its rows above, cause 6 waits

For example, with three entries used, a quarantined stream's cause-5
syndrome is stored and the count is four.
Its next cause-5 syndrome is discarded, and a WLAST mismatch is dropped with
the overflow flag set, while a counted fault of another stream is stored, up
to the eighth entry.
Software that reads the revision field must treat 1 and 2 alike for
quarantine and QCLEAR, since quarantine is present whenever the field is 1
or more.

Interrupt after a drop (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 3 is the final revision with ECOs 1 and 2.
It keeps the syndrome reserve of revision 2 and changes only ``irq``.
In the earlier revisions ``irq`` falls as soon as the FIFO is empty, so
software that works from the interrupt alone can miss a drop.
In revision 3 ``irq`` is high while IRQ_ENABLE is 1 and either a syndrome
waits or the overflow flag is set.
After a drop it stays high when the last syndrome is popped, and falls only
when software clears the flag with SYND_POP[1].

The overflow flag counts towards ``irq`` only while STATUS shows core ready.
Core ready reaches the ``hclk`` side through a two-stage synchronizer, and
the flag is cleared one edge after that, so without the gate ``irq`` could
stay high until the fifth ``hclk`` edge after ``rst_n`` falls.
With it, ``irq`` falls on the third edge, or on the fourth when the
synchronizer takes an extra edge to settle, which keeps it within the 4
``hclk`` cycles of the reset table.
A zero-delay simulation never takes the extra edge, so there ``irq`` must be
low after the third.

.. list-table:: ``irq`` in revision 3
   :header-rows: 1

   * - syndrome waiting
     - overflow flag
     - IRQ_ENABLE
     - core ready (STATUS ``[0]``)
     - ``irq``
   * - yes
     - any
     - 1
     - 1
     - high
   * - no
     - set
     - 1
     - 1
     - high
   * - no
     - clear
     - any
     - any
     - low
   * - any
     - any
     - 0
     - any
     - low
   * - any
     - any
     - any
     - 0
     - low

Times below are counted from the ``hclk`` edge that ends the data phase of
the register write, or from the fall of the reset pin.

.. list-table:: Events that lower ``irq`` in revision 3
   :header-rows: 1

   * - event
     - ``irq``
   * - pop of the last syndrome, overflow flag clear
     - falls within 2 ``hclk`` cycles
   * - pop of the last syndrome, overflow flag set
     - stays high
   * - SYND_POP[1] with no syndrome waiting
     - falls within 2 ``hclk`` cycles
   * - SYND_POP[1] with syndromes waiting
     - stays high until the last of them is popped
   * - IRQ_ENABLE written 0
     - falls within 2 ``hclk`` cycles and stays low, whatever waits
   * - ``hresetn`` alone
     - falls at once, and stays low after the release, because IRQ_ENABLE
       and the overflow flag are cleared
   * - ``rst_n`` alone, overflow flag set
     - falls within 4 ``hclk`` cycles, and stays low after the release,
       because the FIFO is emptied and the flag cleared

For example, with IRQ_ENABLE 1 and the FIFO empty, nine counted faults in a
row fill the FIFO and the ninth is dropped.
Software pops eight syndromes, and ``irq`` is still high after the eighth
pop.
It then writes SYND_POP with bit 1 set, and ``irq`` falls, unless another
drop has reached the ``hclk`` side in the meantime.
A drop that comes while IRQ_ENABLE is 0 raises ``irq`` once IRQ_ENABLE is
written 1, as a waiting syndrome does.

Software that reads the revision field treats 1, 2 and 3 alike for
quarantine and QCLEAR, and 2 and 3 alike for the syndrome reserve.

Rewrite lock
~~~~~~~~~~~~

Software rewrites a context in this sequence: write LOCK with the stream and
enable set, read LOCK until held is 1, write the words, then write LOCK with
enable clear.
While the lock is enabled, the walk admits no new transaction of the stream.
An address of that stream waiting at the head of AR or AW holds its channel,
and the walk takes the other channel meanwhile.
Held reads 1 only when no transaction of the stream remains between the walk
entry and the downstream output register, stall queues included, so every
transaction that was decided on the old words has left.

Quarantine (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has a fault count that saturates at 3.
Each counted fault (causes 1 to 4) adds one when it is decided.
At 3 the stream is quarantined, and every transaction of the stream that is
admitted afterwards faults with cause 5.
Transactions of the stream that were admitted before the count reached 3 and
are not yet decided fault with cause 5 too.
A write to QCLEAR sets the count to 0.
A clear and a counted fault of the same stream in the same cycle leave the
count at 1.

A QCLEAR write takes effect in one ``clk`` cycle while its transfer waits.
It is the cycle in which a CONTEXT or REGION access, with its address phase
on the same ``hclk`` edge, would take the context memories.
The clear itself takes no memory, so no check waits for it.
Without contention, walk entry admits an address in the cycle after its
upstream handshake (cycle ``n + 1`` for a handshake in cycle ``n``).
The order of a clear and an admission is fixed:

.. list-table::
   :header-rows: 1

   * - transaction of the quarantined stream
     - outcome
   * - admitted in the cycle before the clear takes effect, or earlier
     - faults with cause 5, which does not count
   * - admitted in the cycle in which the clear takes effect
     - decided by its context and regions
   * - admitted in the cycle after, or later
     - decided by its context and regions

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a configuration access and a check in the same cycle
     - the configuration access takes the context memories, and the check is
       admitted in the next cycle
   * - a context or region write and a check of that stream
     - a check admitted before the write uses the old word, and one admitted
       after it the new word; a rewrite of several words is made safe only by
       the rewrite lock
   * - lock set while the stream has transactions in flight
     - they complete with their decisions, and held reads 1 after the last
       one has left the downstream output register
   * - QCLEAR and a counted fault of that stream in the same cycle
     - the count is 1
   * - QCLEAR and a transaction of that stream admitted in the same cycle
     - the transaction is decided by its context and regions, and one
       admitted a cycle earlier faults with cause 5 (see "Quarantine")
   * - a syndrome pop and a new fault
     - the new syndrome is appended; see the FIFO rule above
   * - an overflow clear and a drop
     - a drop reaches the ``hclk`` side on the fourth ``hclk`` edge after it
       happens, or on the fifth when the first synchronizer stage takes an
       extra edge to settle, and sets the flag on that edge even when a clear
       ends its data phase there, so a drop shortly before a clear can show
       after it
   * - downstream and local responses of one ID
     - each returns in the order of its address; neither passes the other
   * - downstream and local responses of different IDs
     - the order is free, and local and downstream R bursts never interleave
   * - AR and AW both waiting at the walk
     - they alternate, one address per cycle

Resets
------

Both resets are asserted asynchronously and released through a synchronizer,
so each domain leaves reset on the second rising edge of its clock after the
pin rises.
The minimum length of each reset is 200 ns (10 ``hclk`` cycles) with both
clocks running.
That covers the handshake of a configuration request in flight and the
crossing of the reset state to the other domain.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low
     - The core pipeline, stall queues, counts, W buffer, lock and quarantine
       counts are cleared, and the syndrome FIFO is emptied.
       The AXI4 ports accept nothing and drive no valid.
       Transactions in flight are lost, so the memory side must be reset with
       the core.
       Core registers answer ERROR and the other registers still work.
       STAGE and IRQ_ENABLE keep their values, the overflow flag is
       cleared, and ``irq`` falls within 4 ``hclk`` cycles.
   * - ``rst_n`` released
     - The core scrubs all 256 contexts to invalid, one per cycle, and sets
       core ready on the 258th ``clk`` edge after the pin rises.
       STATUS shows it two ``hclk`` edges later, or three when the
       synchronizer takes an extra edge to settle.
       ``s_axi_awready``, ``s_axi_arready`` and ``s_axi_wready`` rise on the
       259th edge, so the first address is taken on the 260th.
   * - ``hresetn`` low
     - The AHB-Lite port, STAGE and IRQ_ENABLE are cleared, ``irq`` falls,
       and the syndrome FIFO is emptied.
       ``ahb_hreadyout`` is high and no transfer is taken.
       Checks and data go on unchanged.
       A configuration request that the core has already seen completes with
       the data that was staged; one that it has not seen never happens.
       The overflow flag is cleared.
       Faults decided while the AHB-Lite side is in reset write no syndrome,
       and one that reaches the FIFO in the two ``clk`` cycles after
       ``hresetn`` falls is lost with the rest.
   * - both low
     - everything is cleared

An AHB-Lite master may start a transfer in the first cycle after the AHB-Lite
side leaves reset.
A transfer whose address phase comes earlier is ignored.
It gets no wait state and no ERROR, and changes nothing.
Because the core's ready state reaches the AHB-Lite side through a two-stage
synchronizer that this reset also clears, a transfer in the first two cycles
after ``hresetn`` is released can get one wait state, and a core register
access waits until that state is known.
An upstream transfer is accepted from the first cycle in which its ready is
high.

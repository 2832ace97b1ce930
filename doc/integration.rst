Agnomen-ACU integration notes
=============================

Agnomen-ACU is placed between the DMA switch and the memory side of that
switch, with its upstream AXI4 port (``s_axi_``) facing the switch and its
downstream port (``m_axi_``) facing memory.
Its contexts are written over the AHB-Lite port (``ahb_``) on the peripheral
fabric.
The port behaviour is given in *Agnomen-ACU interface*, and the internal
structure in *Agnomen-ACU specification*.
These notes cover what the chip team must provide and what it receives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - scan shift
     - note
   * - ``clk``
     - 137 MHz (7.3 ns)
     - 25 MHz
     - core, both AXI4 ports
   * - ``hclk``
     - 50 MHz (20 ns)
     - 25 MHz
     - AHB-Lite port and ``irq``, asynchronous to ``clk``

Both clocks enter at the north edge, and no clock leaves the block.
The two clocks may have any phase relation, and every crossing between them
is synchronized inside.
The port budgets that the chip must meet are listed in *Agnomen-ACU
specification*, section "Sizes and margins".
The interrupt is a level from an ``hclk`` register.

Resets
------

``rst_n`` resets the core and ``hresetn`` the AHB-Lite side.
Both are active low, may be asserted asynchronously, and are released through
synchronizers inside, so they need no timing relation to the clocks.
Each must be held low for at least 200 ns with both clocks running, as given
in *Agnomen-ACU interface*, section "Resets".
Either may be pulsed alone.

At power-up we expect this sequence:

1. Assert both resets and start both clocks.
2. Release them in either order after at least 200 ns.
3. Wait for STATUS bit 0 (core ready). It rises once the contexts have been
   scrubbed, about 260 ``clk`` cycles and two ``hclk`` cycles after ``rst_n``
   is released.
4. Write the contexts that the DMA masters will use. Every stream starts with
   an invalid context, so all its transactions fault until then.

Core registers answer ERROR until core ready is set, and the upstream port
accepts nothing until then.
An AHB-Lite transfer in the first two cycles after ``hresetn`` is released
can get one wait state.

The memory side must be reset together with ``rst_n``.
Transactions in flight are lost when the core is reset, so the memory side
must not return a response to any address that it accepted before the reset.
The same holds for the DMA switch, whose outstanding transactions through the
block are never answered.

West pin order
--------------

Both AXI4 ports are on the west edge, in the switch's order, on Metal3.
The order is listed north to south in ``flow/pins/west_pin_order.txt``, which
is generated once from the top level's ports by
``flow/pins/make_west_pin_order.tcl``.
The channels run W, AW, B, AR, R from north to south, with each upstream
channel beside its downstream one.
Both revisions are held to this file, and it is a hand-off item.
The AHB-Lite port, ``irq``, clocks, resets and scan are on the north edge,
and there are no pins east or south.

Power
-----

The block's supply pins are its TopMetal1 stripes, VDD and VSS, running north
to south.
The grid below them is Metal1 rails and Metal5 stripes.
TopMetal2 is left to the chip and nothing of the block is drawn on it.
The chip must strap TopMetal2 across the block and connect to every
TopMetal1 stripe where they cross.
Where two TopMetal2 lines wider than 5 um run side by side for more than
50 um, they must be kept 5 um apart (the kit's rule TM2.bR).

The block holds its static IR drop within 3% on each rail, assuming feed
points where the chip's straps cross the stripes, with straps at most 200 um
apart.
The drop of the chip's own grid, down to those crossings, adds to the
block's, so the chip's share of the total budget must leave the block its
3%.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - shift
     - function
   * - ``test_mode``
     - 0
     - 1
     - resets taken straight from the pins, SRAMs held disabled
   * - ``scan_en``
     - 0
     - 1
     - scan enable of every scan flip-flop and test enable of every clock
       gate
   * - ``scan_in[7:0]``
     - ignored
     - chain inputs
     -
   * - ``scan_out[7:0]``
     - 0
     - chain outputs
     -

There are 8 chains.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``, and the tester
drives both clocks at 25 MHz.
``rst_n`` and ``hresetn`` must be held high while shifting.
Only the functional and shift modes are timed.
A capture cycle (``test_mode`` 1, ``scan_en`` 0) is not timed as a separate
mode, so the tester should capture at the shift frequency.
The SRAMs are not in any chain and have no BIST access at the block's
ports.

Hand-off views
--------------

The views come from the routed database of each revision.
No run has reached the final stage yet, so none of them has been produced.

.. list-table::
   :header-rows: 1

   * - view
     - file, per revision (``base``, ``final``)
     - written by
   * - GDS
     - ``build/REV/results/6_final.gds``
     - ``make final REV=REV``
   * - netlist
     - ``build/REV/results/6_final.v``
     - ``make final REV=REV``
   * - SDC
     - ``build/REV/results/6_final.sdc``, from ``flow/constraints/``
     - ``make final REV=REV``
   * - SPEF
     - ``build/REV/results/6_final.spef``
     - ``make final REV=REV``
   * - LEF abstract
     - not yet written
     - a hand-off target on the flow's abstract step, not yet in the Makefile
   * - Liberty timing model
     - not yet written
     - the same hand-off target
   * - west pin order
     - ``flow/pins/west_pin_order.txt``
     - committed

The final revision is the one to integrate once its quarantine feature has
passed the customer's security review.
Both revisions have the same outline, pins, macro placement and power grid,
so the chip floorplan does not depend on the choice.

Software sequences
------------------

**Rewriting a context.**
A rewrite of several words must be bracketed by the rewrite lock, so that no
transaction is decided on a mix of old and new words:

1. Write LOCK with the stream in bits 7 to 0 and bit 8 set.
2. Read LOCK until bit 9 (held) is 1.
3. For each region slot that the new context enables, write STAGE with bits 47
   to 32 of the word, then REGION with bits 31 to 0.
4. Write CONTEXT with the new slot enables, default action and valid bit.
5. Write LOCK with bit 8 clear.

While the lock is set, an address of the stream that reaches the head of AR or
AW holds that channel, and every address behind it waits, so the lock should
be held only for the few writes above.
Region words are not cleared by ``rst_n``, so every slot that a context
enables must be written before the context is made valid.

**Clearing a quarantined stream** (final revision).
A stream is quarantined by its third counted fault, and software sees it as
syndromes with cause 5:

1. Read SYND_INFO and SYND_ADDR for each waiting syndrome, then write SYND_POP
   with bit 0 set.
2. Correct the cause of the faults, using the rewrite sequence above when the
   context is wrong.
3. Write QCLEAR with the stream in bits 7 to 0.

Transactions that were already marked before the clear still fault with cause
5, so a few such syndromes can follow the clear.
Transactions admitted after it are decided by their regions.
In the base revision QCLEAR answers ERROR, and the revision field of the ID
register tells the two apart.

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
The two clocks may have any phase relation.
Every crossing between them is synchronized inside, except the syndrome
words on ``ahb_hrdata`` (see "Port timing").
The interrupt is a level from an ``hclk`` register.

The chip's clock tree must allow for the block's own insertion delay.
The timing models give it as the shortest and the longest path from the
clock pin to a clock sink, for a rising edge that is ideal at the pin:

.. list-table:: Insertion delay from the pin in ns, hand-off of run R10
   :header-rows: 1

   * - clock, revision
     - slow
     - typ
     - fast
   * - ``clk``, base
     - 1.44 to 2.20
     - 0.91 to 1.37
     - 0.61 to 0.90
   * - ``clk``, final
     - 1.51 to 2.34
     - 0.96 to 1.47
     - 0.65 to 0.97
   * - ``hclk``, base
     - 0.72 to 0.91
     - 0.46 to 0.57
     - 0.31 to 0.37
   * - ``hclk``, final
     - 0.84 to 0.99
     - 0.53 to 0.62
     - 0.35 to 0.41

The skew inside the block is given below for the slow corner, where it is
largest.
Sign-off's clock skew is the latest less the earliest arrival at the
clock's registers, and its port skew is the largest distance of a register
on a port path from the mean arrival of all the clock's registers.
Sign-off holds the port skew within 0.5 ns on ``clk`` and 0.6 ns on
``hclk`` in functional mode.
The project's clock report (``make report-clock``) takes the midpoint of
the early and the late arrival with derates, and gives the same distance
from the mean and the range of the port registers' arrivals.

.. list-table:: Skew at the slow corner in ns, run R10
   :header-rows: 1

   * - figure
     - ``clk``, base
     - ``clk``, final
     - ``hclk``, base
     - ``hclk``, final
   * - sign-off, clock skew
     - 0.671
     - 0.714
     - 0.187
     - 0.148
   * - sign-off, port skew
     - 0.299
     - 0.349
     - 0.098
     - 0.084
   * - clock report, port registers from the mean
     - 0.271
     - 0.329
     - 0.089
     - 0.078
   * - clock report, range of the port registers
     - 0.509
     - 0.429
     - 0.172
     - 0.140

The 160 MHz grade
~~~~~~~~~~~~~~~~~

The 160 MHz grade is a second mask set of revision 3 for a faster bin. It
has the final revision's outline, pins, west pin order and LEF abstract, so
it drops into the same place on the chip, and only ``clk`` changes, to
160 MHz (6.25 ns). The port budgets outside the block stay as they are in
nanoseconds, and ``hclk`` and scan shift are unchanged. The grade's function
is revision 3's, and its ID register reads revision 3, so software needs no
way to tell the grades apart.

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
3. Wait for STATUS bit 0 (core ready).
   The core sets it once the contexts have been scrubbed, on the 258th
   ``clk`` edge after ``rst_n`` rises, and STATUS shows it two ``hclk`` edges
   later when the AHB-Lite side is out of reset.
   The upstream port takes its first address on the 260th ``clk`` edge.
4. Write the contexts that the DMA masters will use. Every stream starts with
   an invalid context, so all its transactions fault until then.

Core registers answer ERROR until STATUS shows core ready.
An AHB-Lite transfer in the first two cycles after ``hresetn`` is released
can get one wait state.

The memory side must be reset together with ``rst_n``.
Transactions in flight are lost when the core is reset, so the memory side
must not return a response to any address that it accepted before the reset.
The same holds for the DMA switch, whose outstanding transactions through the
block are never answered.

Port timing
-----------

Every port budget counts from the mean arrival of the port's clock at the
block's registers.
The hand-off SDC names the register nearest that mean as the reference pin
of each port delay, so the chip can read a budget as timing at that
register's clock pin.
The chip must meet these external delays at the pins in functional mode:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max (ns)
     - min (ns)
   * - ``s_axi_*``, inputs and outputs
     - ``clk``
     - 3.3
     - 0
   * - ``m_axi_*``, inputs and outputs
     - ``clk``
     - 2.9
     - 0
   * - ``ahb_*``, inputs and outputs
     - ``hclk``
     - 11.0
     - 0
   * - ``irq``
     - ``hclk``
     - 10.0
     - 0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``test_mode``, ``scan_en``
     - ``clk``
     - 2.19
     - 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 6.0
     - 0

In shift mode every port has 12 ns of the 40 ns period and a minimum of 0.
There the AXI4 ports, chains 0 to 6, ``test_mode`` and ``scan_en`` are
timed on ``clk``, and the AHB-Lite port, ``irq`` and chain 7 on ``hclk``.
Each input is assumed to be driven by an ``sg13g2_buf_2`` and each output
to see 15 fF.
The setup uncertainty is 0.219 ns on ``clk`` and 0.6 ns on ``hclk`` (1.2 ns
on both in shift mode), and the hold uncertainty is 0.05 ns.
Inside the block, ``rst_n`` is bounded to 7.3 ns and ``hresetn`` to 20 ns
up to their synchronizers, with no hold check.

Syndrome words reach ``ahb_hrdata`` from ``clk`` registers through the read
mux, with no ``hclk`` register in between.
A word is written at least three ``hclk`` cycles before the write pointer
shows it, so the block bounds that path to 20 ns (40 ns in shift mode) and
does not time it against ``hclk``.
The timing models show it as a ``clk`` arc on ``ahb_hrdata``, which the chip
must bound in the same way and not time as a synchronous path into ``hclk``.

West pin order
--------------

Both AXI4 ports are on the west edge, on Metal3, in the switch's order.
The 612 pins stand 2.52 um apart (six tracks), with their centres from
y = 1,635.48 um in the north down to y = 95.76 um.
The channels run W, AW, B, AR, R from north to south.
Within a channel the upstream pins come first and the downstream ones after
them, each port in declaration order and each bus from its top bit down, so
the order starts with ``s_axi_wdata[63]`` and ends with ``m_axi_rready``.
The committed order is ``flow/pins/west_pin_order.txt``, generated once from
the top level's ports by ``flow/pins/make_west_pin_order.tcl``, and both
revisions are held to it.
The hand-off writes the order again from the final database, with each pin's
layer and centre, and fails if it differs from the committed one.
The AHB-Lite port, ``irq``, clocks, resets and scan are on the north edge on
Metal2, and there are no pins east or south.

Power
-----

The block's supply pins are its TopMetal1 stripes, VDD and VSS, running north
to south, 5 um wide and 100 um apart for each net (VSS from x = 34.6 um, VDD
from x = 84.6 um).
The abstract also gives VSS one short TopMetal1 shape between the stripes,
at x = 692.26 to 697.26 um and y = 67.41 to 129.15 um.
The VDD strap at y = 75 um in the table below passes over it, so no via may
be placed at that crossing.
The grid below them is Metal1 rails and Metal5 stripes.
TopMetal2 is left to the chip and nothing of the block is drawn on it.
The chip must strap TopMetal2 across the block and connect to every
TopMetal1 stripe where they cross.
Where two TopMetal2 lines wider than 5 um run side by side for more than
50 um, they must be kept 5 um apart (the kit's rule TM2.bR).

Static IR drop is held within 3% on each rail.
Sign-off judges it with the block fed only where the chip's straps cross the
stripes of their net, with these straps assumed:

.. list-table::
   :header-rows: 1

   * - net
     - straps on TopMetal2
     - width
     - first strap
     - pitch
   * - VDD
     - east to west
     - 10 um
     - y = 75 um
     - 150 um
   * - VSS
     - east to west
     - 10 um
     - y = 150 um
     - 150 um

Every stripe is then fed at least every 150 um of its length, and
neighbouring straps stand 65 um apart, well clear of TM2.bR.
With these straps the whole sign-off runs of run R10 read 0.08% of drop on
the base and 0.09% on the final revision (run R7: 0.12% and 0.16%).
*Agnomen-ACU specification*, section "Power grid", assumes straps at most
200 um apart, but no sign-off run has judged a pitch wider than 150 um, so a
chip grid that departs from the table must be judged again.
The drop of the chip's own grid, down to the crossings, adds to the block's,
so the chip's share of the total budget must leave the block its 3%.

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

**Reading the revision.**
ID reads 0x4143_010A in the base revision, 0x4143_011A in the final one,
0x4143_012A in the final revision with ECO 1 and 0x4143_013A with ECOs 1
and 2 (ten region slots in each).
Software must treat quarantine and QCLEAR as present when the revision field
(bits 7 to 4) is 1 or more, not when it equals 1, and the syndrome reserve
as present when it is 2 or more.

**Syndromes with ECO 1.**
With ECO 1 the last four of the eight syndrome entries are kept for counted
faults (causes 1 to 4).
A quarantined stream's syndromes (cause 5) and WLAST mismatches (cause 6)
are stored only while fewer than four entries are used, so a flood of them
can no longer hide another stream's faults.
A refused cause-6 syndrome sets the overflow flag, and a refused cause-5
one is discarded without it, since the stream was already reported by its
counted faults.
Software should therefore pop until STATUS shows no entry, and read a set
overflow flag with four or more entries waiting as lost WLAST mismatch
reports, or lost counted faults when eight were waiting.

**The interrupt with ECO 2.**
In revision 3 ``irq`` stays high after a drop until software clears the
overflow flag, where earlier revisions lower it with the last pop.
A handler that pops every syndrome and then returns will therefore see
``irq`` again at once if it does not clear the flag.
It should pop until STATUS shows no entry, note a set overflow flag as lost
records, and then write SYND_POP with bit 1 set.
A drop that reaches the ``hclk`` side on the clear's own edge keeps the flag
set, so ``irq`` then stays high and the handler runs again.
Handlers written for revisions 1 and 2 that already clear the flag need no
change.

Hand-off views
--------------

``make handoff REV=base`` (or ``REV=final``) writes the views of a revision
from its final database, ``build/REV/results/6_final.odb`` and its GDS, into
``build/REV/handoff``.
``make handoff REV=final BUILD_NAME=eco1`` writes those of ECO 1 into
``build/eco1/handoff``, and ``BUILD_NAME=eco2`` those of ECO 2.
``make handoff REV=grade160`` writes those of the 160 MHz grade into
``build/grade160/handoff``, with its own SDC of each mode.
``HANDOFF_DIR`` sends them to another folder, and ``HANDOFF_ODB`` and
``HANDOFF_GDS`` name another database.
Views of an earlier run in the folder are deleted first.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``agnomen_acu.gds``
     - the final GDS with the SRAM macros merged
   * - LEF abstract
     - ``agnomen_acu.lef``
     - pins on Metal3 (west), Metal2 (north) and TopMetal1 (VDD, VSS),
       the whole die obstructed on Metal1 to Metal5 and TopMetal1, nothing
       on TopMetal2
   * - netlist
     - ``agnomen_acu.v``
     - flat, without fillers, antenna diodes and other physical-only cells
   * - netlist with supplies
     - ``agnomen_acu.pg.v``
     - every cell, with its supply pins, for LVS
   * - parasitics
     - ``agnomen_acu_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - one for each corner
   * - constraints
     - ``agnomen_acu_func.sdc``, ``agnomen_acu_shift.sdc``
     - one for each mode
   * - timing models
     - ``agnomen_acu_MODE_CORNER.lib``
     - Liberty of each mode (``func``, ``shift``) at each corner
   * - west pins
     - ``agnomen_acu_west_pins.txt``
     - the west pins north to south, with layer and centre
   * - spare cells
     - ``agnomen_acu_spares.txt``
     - every spare with its cell, origin, orientation and cluster, and
       whether an ECO has taken it
   * - manifest
     - ``MANIFEST``
     - the run and commit of the views

The corners are slow (1.08 V, 125 °C), typ (1.20 V, 25 °C) and fast
(1.32 V, -40 °C, with the SRAMs' views at -55 °C).

**Manifest.**
``MANIFEST`` holds the revision, the commit (marked when the checkout had
uncommitted changes), the database and the GDS with their SHA-256 and the
flow's stage hash, the OpenROAD version, the time of writing and the SHA-256
of every view, so that each view can be traced to its run.

**LEF abstract.**
The abstract obstructs the whole die, 0 0 to 1331.52 1731.24 um, with one
rectangle on each of Metal1 to Metal5 and TopMetal1.
The obstructions overlap the pins, which keep their own shapes: the signal
pins on Metal2 and Metal3 at the die edge, and VDD and VSS as TopMetal1
stripes.
Nothing is written on TopMetal2 or TopVia2, so those layers stay free for
the chip.
OpenROAD's ``write_abstract_lef`` obstructs only the bounding box of the
block's shapes, so the hand-off rewrites the abstract's OBS section with the
die outline from the database.
The hand-off check fails if any of the six layers lacks an obstruction over
the outline given by the macro's SIZE and ORIGIN, if any line names
TopMetal2 or TopVia2, or if a pin is off its layer.
``make test-handoff-lef`` shows the check rejecting two altered copies of
the abstract, one with an obstruction added on TopMetal2 and one with the
Metal3 obstruction 9.6 um short of the east edge.

**Parasitics.**
The three files come from one extraction with the kit's OpenRCX rules
(``IHP_rcx_patterns.rules``, process corner 0), with the cut layers at the
technology LEF's resistances, as sign-off extracts.
The slow and fast files differ from the typical one only in their
``*C_UNIT`` of 1.12 pF and 0.88 pF, which scales every capacitance as
sign-off does at those corners.
Names that hold a slash are escaped in the SPEF and written as escaped
identifiers in the netlists, so the files agree with each other.
On run R7 the extracted values of both revisions were identical to
sign-off's, which writes the same names with ``|`` as its divider. That
comparison was not made again for run R10.

**Constraints.**
Each SDC is written from the committed constraints of its mode, with the
clocks propagated and every reference pin resolved, so it can be read
without the project's Tcl or sign-off's procedures.

**Timing models.**
Each model is written in an OpenROAD session that loads only its corner's
libraries and parasitics, because with several corners loaded the fast model
takes the slow corner's clock-to-output.
The arcs count from the pins, with an ideal edge and no derate.
The SDC's driving cells are left out, since the chip's tools add their own
drive at the pins and would otherwise count it twice.
The chip's derates apply to the model's arcs as to any cell's.
The models of the two modes differ only at the reset inputs, where
``test_mode`` takes each reset straight from its pin.
``test_mode`` and ``scan_en`` are held by case analysis in both modes, so
neither has an arc.

**Status.**
The current views of all four are those of release 1.3. Run R13, a
``make signoff`` from an empty build folder at commit efaa5f3, ran
``make handoff`` on each final database, and the release run at bc4bc62, on
the same databases, wrote them again, so the four manifests name bc4bc62.
All four abstracts passed the LEF check, both ECOs' LEF abstracts are equal
to the final revision's, all four west pin lists matched the committed
order, and each spare list holds the 2,002 spares, three of them marked
used in ECO 2's.
The views are those of a run that passed sign-off with the release bars, so
they can be handed over, and the scan shift simulation passed on all four
netlists.

The final revision with ECOs 1 and 2 is the one to integrate once its
quarantine feature has passed the customer's security review.
All three have the same outline, pins, macro placement and power grid, so
the chip floorplan does not depend on the choice.

Timing model against sign-off
-----------------------------

The table of port arcs below sets four arcs of the functional model at the
slow corner beside sign-off's timing of the same ports, for both revisions of
run R10.
The models are those of the hand-off of run R10, and the slacks are the worst
that the whole sign-off run of R10 on the same database lists for each port,
in ``func`` mode at ``slow_1p08V_125C``.
Sign-off's figure is also given counted from the clock pin, as the model
counts.
For an input that is the period less the setup uncertainty, the reference
arrival, the external delay and the slack, and for an output the period and
the reference arrival less the external delay, the setup uncertainty and the
slack.
The reference arrivals are sign-off's arrivals at the reference pins of the
port delays:

.. list-table:: Reference arrivals at the slow corner in ns, sign-off of run R10
   :header-rows: 1

   * - clock
     - base
     - final
   * - ``clk``
     - 1.981
     - 2.058
   * - ``hclk``
     - 0.902
     - 0.985

Output arcs are read from the model at sign-off's load of 15 fF.

.. list-table:: Port arcs at the slow corner, run R10
   :header-rows: 1

   * - port, revision
     - arc
     - model, rise and fall (ns)
     - sign-off slack and external delay (ns)
     - sign-off from the clock pin (ns)
   * - ``s_axi_awaddr[3]``, base
     - setup to ``clk``
     - -0.400, -0.471
     - +2.461 at 3.3
     - -0.661
   * - ``s_axi_awaddr[3]``, final
     - setup to ``clk``
     - -0.518, -0.565
     - +2.342 at 3.3
     - -0.619
   * - ``ahb_hready``, base
     - setup to ``hclk``
     - 1.683, 1.150
     - +6.581 at 11.0
     - 0.917
   * - ``ahb_hready``, final
     - setup to ``hclk``
     - 1.816, 1.221
     - +6.251 at 11.0
     - 1.164
   * - ``m_axi_araddr[3]``, base
     - ``clk`` to output
     - 2.468, 2.456
     - +3.642 at 2.9
     - 2.520
   * - ``m_axi_araddr[3]``, final
     - ``clk`` to output
     - 2.459, 2.444
     - +3.730 at 2.9
     - 2.509
   * - ``irq``, base
     - ``hclk`` to output
     - 1.434, 1.411
     - +8.752 at 10.0
     - 1.550
   * - ``irq``, final
     - ``hclk`` to output
     - 1.623, 1.602
     - +8.707 at 10.0
     - 1.678

Part of the difference is the clock ports' drive, which the model leaves to
the chip.
Sign-off drives each clock through an ``sg13g2_buf_2`` into the pin's
capacitance (18.2 fF on ``clk`` and 18.0 fF on ``hclk`` in the base,
18.7 fF and 17.6 fF in the final).
At this corner that adds 0.084 ns to every ``clk`` to output arc and
0.083 ns to every ``hclk`` one in the base, and 0.086 ns and 0.082 ns in
the final revision.
The differences on the inputs are larger, because sign-off lists each
endpoint with its worst path only, so an input's listed slack is the worst
among the endpoints where that input starts the worst path and can lie above
the input's own worst.
The arcs in this table were not compared with models written with the
driving cells kept, nor with a search of every endpoint from the inputs,
since no committed script makes either comparison.
Hold arcs were not compared, because sign-off reports only the mean
reference arrival and not the early arrival that a hold check takes from the
reference pin.

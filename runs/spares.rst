Spare cells in both revisions
=============================

Release 1.3 puts 91 spare clusters into both revisions, so that a late
change can be made in metal alone (specification, "Spare cells").
The stage (``flow/scripts/spare_cells.tcl``) runs in the post-global-placement
hook after the chains are stitched, and every later stage of the flow runs
as before.
This record covers the development runs V1 to V5 in the working build
folder, which decided the stage and the closure changes that came with it.
The release figures are those of the clean run named in the README.

Grid
----

The stage's own lines on the base revision::

   [INFO FLW-0971] spare grid: 11 rows 158.76 um apart, 6 columns west of the banks and 5 in the channels
   [INFO FLW-0974] spare clusters: 91 on the grid (4 moved off a macro or keep-out), 0 added in uncovered places
   [INFO FLW-0976] spare cells: 2002 in 91 clusters

The four moved points are the grid points on the context bank: three moved
about 60 um north of it and one 21 um east, into the strip between the bank
and the column.
The final revision gets the same 91 clusters in the same places, since the
stage reads only rows, macros and keep-outs, which the revisions share.
The picture (runs/spares_base.png) shows them on the routed base.

The floorplan check on the globally placed databases (``make
check-floorplan``) reports every cell's distance to the nearest reachable
cluster of each kind in ``build/REV/reports/spare_distance.txt``.
The farthest cell is the same for every kind, since every cluster holds
every kind::

   base:  inv_2  138.1  u_wbuf/place18196  r08c01
   final: inv_2  138.2  u_wbuf/gen_beat\[1\].data\[11\]$_DFF_P__7011  r08c00

Both are under the 150 um bound and match the grid's own worst case of
139 um (half a row pitch plus half a column pitch).
Utilization at the first placement is 49.03% (base) and 53.29% (final)
without the spares, as in release 1.2, and 50.65% and 54.92% with their
24,271 um2.

What failed
-----------

- The first run (V1) stopped in the hook with ``can't read "::spare_pitch"``.
  ORFS sources the hook inside a procedure, and the stage's procedures read
  the settings as globals, so the stage now declares them global.
- The second run (V2) placed the clusters, but the floorplan check found 4,004
  supply pins unconnected, two for each spare.
  ``global_connect`` does not connect a dont_touch cell's pins, just as a
  plain connect stops with ODB-0369, so the stage now connects the supplies
  before it marks the spares dont_touch.
  That run was stopped before its clock tree.
- The floorplan check's bad-input case first removed one cluster and still
  passed, because the grid's columns (119 um apart) are closer than the
  bound needs.
  Two neighbouring clusters removed leave cells 196 um from a cluster, and
  the check fails as it must.
- The routed ECO stage was to hold bank inputs to 90% of their slow-corner
  limit with ``set_max_transition`` on the pins, which OpenSTA refuses
  (STA-0100, pins are no SDC object for it).
  The stage now compares each bank input's slew with the limit itself and
  sizes up the driver of any over it.

Timing
------

In V3 the base with spares routed with 0.350 ns of setup at the slow corner
(the ECO stage's extraction, as sign-off extracts), 0.09 ns under release
1.2's base.
The worst path is the region read-back the release 1.2 record warned of,
this time from ``gen_slot[9]`` to ``u_cfg/rdata[11]``: ten ``a21o_1`` cells
through every slot, 4.9 ns of logic and wire, captured 0.55 ns earlier than
launched::

   0.42    2.71 v gen_slot[9].u_region_slot/read_select_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.33    3.76 v gen_slot[9].u_region_slot/_426_/X (sg13g2_a21o_1)
   ...
   0.57    7.02 v gen_slot[2].u_region_slot/_426_/X (sg13g2_a21o_1)
   0.33    7.69 v gen_slot[0].u_region_slot/_426_/X (sg13g2_a21o_1)
   0.35   slack (MET)

The spares took sites along the chain's way, and the chain's cells lost
some of release 1.2's placement.
The routed ECO stage now aims at release 1.2's functional setup (0.44 ns in
the base, 0.59 ns in the final revision), with the test controls held low
as sign-off's functional mode holds them, and sizes only.
On the base it resized two cells and moved nothing else::

   [INFO FLW-0962] before repair: setup WNS 0.350 ns (slow), 0.350 ns with the test controls low, hold WNS 0.049 ns, ...
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO FLW-0964] after repair: setup WNS 0.530 ns (slow), 0.530 ns with the test controls low, hold WNS 0.069 ns, ...

The final revision routed with 0.487 ns, and the same stage, aiming at
0.59 ns, sized nine cells and added 28 hold buffers for 0.587 ns in its own
reading.
Sign-off read 0.542 ns, 0.7 ps under the release target of 0.543 ns.
Its worst path is not the read-back chain but an input: ``s_axi_awvalid``
into ``u_slice_s_aw/gen_entry[0].data[43]``, behind a hold delay cell that
the flow put on the input, and a buffer tree for the valid's fanout::

   3.3000    5.4933 ^ input external delay
   0.6625    6.1924 ^ hold21619/X (sg13g2_dlygate4sd3_1)
   0.1529    6.3453 ^ input8948/X (sg13g2_buf_1)
   ...
   0.4142    8.0241 ^ u_slice_s_aw/_346_/Y (sg13g2_o21ai_1)
   0.5423   slack (MET)

The stage's port budgets read that path about 0.045 ns better than
sign-off.
In V4 the stage aimed at 0.64 ns instead, sized twelve cells, and ended at
0.565 ns in its own reading and 0.521 ns at sign-off, with the same path
worst and 0.02 ns worse, since sizing does not touch the hold cell and the
extra sizes loaded its buffer tree.
The target went back to 0.59 ns.

Hold cell on the input
----------------------

The hold repair after the clock tree put the delay cell on
``s_axi_awvalid``, when it judged hold on placement parasitics.
On R12's routed database, timed one corner at a time as sign-off times it
(functional mode, sign-off's SPEF), the path no longer needs a cell of that
size.
The worst hold path through it at the fast corner reaches
``u_slice_s_aw/filled[0]`` with 0.297 ns of slack, and each smaller delay
cell in its place gives:

.. list-table::
   :header-rows: 1

   * - cell on the input
     - hold slack through it, fast (ns)
     - setup slack through it, slow (ns)
     - setup WNS of the revision, slow (ns)
   * - ``sg13g2_dlygate4sd3_1`` (R12)
     - 0.297
     - 0.542
     - 0.542
   * - ``sg13g2_dlygate4sd2_1``
     - 0.180
     - 0.856
     - 0.604
   * - ``sg13g2_dlygate4sd1_1``
     - 0.140
     - 0.939
     - 0.604
   * - ``sg13g2_buf_1``
     - 0.090
     - 1.050
     - 0.604

The routed ECO stage now steps such cells down before it sizes anything
(``acu_trim_hold_cells`` in ``flow/scripts/eco_figures.tcl``).
It takes each delay cell on a functional setup path under the stage's target
and replaces it with the next smaller delay cell as long as the worst hold
slack through its output, over both corners and with the test controls
free, stays at 0.10 ns or more.
That floor is the stage's own hold margin (0.05 ns) plus 0.05 ns, so that
the hold repair later in the same stage, which aims at 0.07 ns, does not
put the delay back, and the rerouted nets have room.
Run V5 ran the new stage on R12's final routed database::

   [INFO FLW-0967] delay cell hold21619: sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1, hold slack through it 0.274 to 0.117 ns (floor 0.100)
   [INFO FLW-0968] 1 hold delay cells stepped down
   [INFO FLW-0964] after repair: setup WNS 0.589 ns (slow), 0.620 ns with the test controls low, hold WNS 0.051 ns, ...

The stage's own extraction reads the hold slack through the cell about
0.02 ns lower than sign-off's SPEF does (0.274 against 0.297 ns).
With the floor raised to 0.15 ns, in an OpenROAD session of its own on the
same database and SPEF, the step tried ``sg13g2_dlygate4sd1_1`` (0.117 ns),
put ``sg13g2_dlygate4sd2_1`` back and stopped there (0.158 ns), so the
branch that undoes a step under the floor has run too::

   [INFO FLW-0967] delay cell hold21619: sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1, hold slack through it 0.274 to 0.158 ns (floor 0.150)

Sign-off of V5's final revision reads +0.6036 ns of setup at the slow
corner (from ``m_axi_awready`` into the downstream AW slice), against
+0.5423 ns in R12, and the same hold (+0.0494 ns) and power (50.63 mW).
The base's stage finds no delay cell under its target and leaves a
database identical to R12's (same DEF and netlist).
ECO 1 and ECO 2 built on V5's final database passed their flows unchanged
in method (two placement rounds for ECO 1, 13 nets for ECO 2).
The release figures come from the clean run R13 (README).

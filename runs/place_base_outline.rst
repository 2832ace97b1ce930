Base revision: outline from the first placement
===============================================

The outline is sized so that the base revision starts at 49% utilization,
counted as the standard-cell area with scan flip-flops in and before timing
repair, over the core less the 899,687 um2 of the thirteen SRAMs.
Until this run the flow used the plan's estimate of a core near 1,350 by
1,750 um.

Run O1: the estimated outline
-----------------------------

The first global placement of the base (RTL at commit 9f4b23b, the first with
every unit) on a core of 1,349.76 by 1,753.92 um gave::

   Scan: 8307 scan flops. Cells 805488 um2, macros 899687 um2, core 2367371 um2, utilization 54.88%
   Utilization: 51.15% (750657 um2 of cells over 1467684 um2), 53.13% with 29059 um2 of flow buffers

The first line is the floorplan step, right after the scan swap, and the
second the floorplan check on the placed database.
The difference between the two is the tie cells.
Synthesis ties the reset pin of every register without a reset, and the
flow's tie repair gives each of them a cell of its own: 7,130 ``sg13g2_tiehi``
(51,747 um2, 6.5% of the cells) and 1,739 more on the SRAMs' constant inputs.
The floorplan now shares one tie between the two banks' pins of each group of
eight (the fanout limit), and after global placement the register ties share
one per eight loads within each 40 um tile.
In O1 this left 1,254 register ties and removed 5,812 (42,200 um2).

The 750,657 um2 at 49% need 1,531,953 um2 beside the macros, 2,431,640 um2 of
core.
A die 1.3 times as tall as wide, with margins of 9.6 um east and west and
7.56 um north and south, gives a core of 2,841 sites by 472 rows, written in
the flow's outline file.

Run O2: the frozen outline
--------------------------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - core (um)
     - die (um)
     - cells (um2)
     - utilization
   * - O1
     - 9f4b23b
     - 1,349.76 x 1,753.92
     - 1,368.96 x 1,769.04
     - 750,657
     - 51.15%
   * - O2
     - 9f4b23b
     - 1,363.68 x 1,784.16
     - 1,382.88 x 1,799.28
     - 751,212
     - 48.99%
   * - P1 base
     - 688acc6
     - same
     - same
     - 753,121
     - 49.12%
   * - P1 final
     - 688acc6
     - same
     - same
     - 817,705
     - 53.33%

The die is 1.301 times as tall as wide.
The final revision, built in the same outline, lands at the planned 53%.
The core is 1,784 um tall, 74 um more than the column of six pairs needs at
its planned 40 um channels, so no pair has to move beside the context bank.
The channels have since taken that height (see the channel record).

Not checked here: the area after timing repair and the clock tree, which the
plan expects to add 15 to 20%.

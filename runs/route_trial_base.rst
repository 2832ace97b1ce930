Base revision: first clock trees and global routes
==================================================

Two runs took the base revision past placement to see what the clock tree and
the router make of the floorplan.
Both used the flow as it stood at the time, six threads, and were started with
``make final REV=base BUILD_NAME=trial_base`` and, for the second,
``make cts REV=base BUILD_NAME=trial2_base`` followed by the flow's
``do-5_1_grt`` step alone.
Neither reached detailed routing, so they give no routed figures.

Run A: global route loops on the slot word bus
----------------------------------------------

The first run (RTL at commit 96f31db) reached global routing in 20 minutes and
then went through round after round of 30 extra iterations without clearing
its overflow. We stopped it after 28 minutes.
The congestion reports that it wrote between rounds name the same nets again
and again::

   violation type: Horizontal congestion
       srcs: net:slot_word\[229\] net:slot_word\[230\] net:slot_word\[264\]
       comment: capacity:0 usage:3 overflow:3
       bbox = (813.6000, 1159.2000) - (820.8000, 1166.4000)

``slot_word`` was the 576-bit bus from every slot's word register to the
configuration read multiplexer in ``acu_cfg``.
It left the column from all twelve channels and crossed the SRAMs, where only
Metal5 is free and the grid takes part of it (``capacity:0`` above the banks).
Commit 381bfb1 replaced it with a 48-bit OR chain through the slots, so one bus
leaves the column.

The tree report of this run also showed the worst setup path ending at a
routing-queue clock gate in ``acu_wbuf`` (-1.01 ns before repair), fed by the
ordering tracker's exit test through the routing push.
The same commit registers the push inside the W buffer, one cycle earlier than
the queue, at no cost in throughput.

Run B: the channels' mouths
---------------------------

With both changes (RTL at commit 381bfb1) the tree step gave a better start and
global routing failed in 7.5 minutes instead of looping::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          271059        151794           56.00%             2 /  2 / 599
   Metal3          332656        175058           52.62%             3 /  1 / 797
   Metal4          274379         60695           22.12%             2 /  1 / 179
   Metal5          311501         34007           10.92%             3 /  1 / 228
   Total          1189595        421554           35.44%            10 /  5 / 1803
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 1,709 congested tiles, 2,426 net entries are the slots' ``base`` and
``limit`` bits and 209 their ``word_q`` bits, and 1,390 tiles lie between
x = 700 and 900 um, the west mouths of the six channels.
The word registers sit under the banks' pins, as the floorplan asks, and the
compares sit at the mouths, so 40 bits a slot (80 a channel) run the length of
the channel beside the 48 write-data and 8 address bits that every bank needs.
A 40 um channel has about 95 horizontal tracks on Metal3 and fewer on Metal5.

Placing the word registers at the mouths would not relieve the channel,
because the banks' 48 outputs would then run its length in place of the
registers' outputs, and it would spend the read path's slack.
The channels were widened instead, to 14 rows, which took a trial global route
of the placed base down to 223 overflow (run C5 in place_base_channels.rst).

.. list-table:: Figures
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS after tree, before repair (ns)
     - TNS (ns)
     - hold buffers
     - global-route overflow
   * - A
     - 96f31db
     - global route, stopped
     - -2.03
     - -164.2
     - 955
     - not converging
   * - B
     - 381bfb1
     - global route, failed
     - -1.16
     - -30.1
     - 766
     - 1,803

The slack figures come from the tree step's own report, which is written
before the project's post-tree repair (the flow notes say so), so they overstate
what the repair leaves. Hold after repair was not read.

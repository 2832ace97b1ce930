Base revision: the channels at placement
========================================

Each pair of slot banks shares one channel, which holds the two banks' data
registers under their pins, the word clock gates, the shared ties and later
the hold cells of the SRAM inputs.
The banks block Metal1 to Metal4, so a channel has only its own Metal3 and
Metal5 for horizontal wires and no vertical way out except its west mouth.
These runs judged the channels at placement with a trial global route of the
placed database (``make report-congestion``, the flow's 0.3 layer adjustment,
no repair), counting the congested global-route cells in the block, over the
column and in the 80 um round each mouth.

Runs C1 and C2: nets that join two channels
-------------------------------------------

C1 (RTL 9f4b23b, 10-row channels of 37.8 um, globally placed, the run O2 of
the outline record) gave 7,694
congested cells, 7,561 of them over the column and 7,185 with no capacity at
all, over the banks.
The nets named most often were buffer outputs such as::

   net16892 6: place16892/A(sg13g2_buf_4) gen_slot_ram[6]../A_REN gen_slot_ram[5]../A_REN
               gen_slot_ram[4]../A_REN gen_slot_ram[3]../A_REN place16893/X(sg13g2_buf_4)

The global placer's timing repair had built its buffer trees for the address,
read enable and write data by distance, so one buffer drove banks in two or
three channels, and such a net can only cross a bank.
The floorplan now gives every broadcast SRAM input one buffer per channel at
its mouth (342 in all), driving only the two banks that face that channel,
and keeps them through the placer's buffer removal.
C2, the same with these buffers, gave 5,180 congested cells.

Runs C3 to C5: the width of the channel
---------------------------------------

In C2 the nets named most often were the 576-bit region read-back bus, from
every channel to ``acu_cfg`` under the north edge, which commit 381bfb1 has
since replaced with a chain along the mouths (C4 and C5).
The rest of the overflow sat along the channels and over the banks beside
them.
At the mouth each channel carries about 96 register outputs (48 a bank, to
the compares and the read-back chain at the mouth), 48 write-data nets shared
by the two banks and 9 address and enable nets, about 153 in all.
Ten rows give about 90 Metal3 and 90 Metal5 tracks, 126 after the 0.3
adjustment, while the cells fill only 30% of the rows.
The demand falls off towards the east end, where fewer pins remain.
Moving the data registers to the mouth would not help, because the banks'
48 outputs a bank would then run the channel in place of the registers'
outputs, and it would spend the read path's 1.2 ns of slack.
We widened the channels instead, into the 109 um of core height that the
outline leaves beyond the column.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - channel
     - database
     - congested cells
     - over the column
     - at the six mouths
   * - C1
     - 9f4b23b
     - 10 rows, 37.8 um
     - global placement
     - 7,694
     - 7,561
     - 16 to 32
   * - C2
     - 9f4b23b
     - 10 rows, channel buffers
     - global placement
     - 5,180
     - 5,053
     - 17 to 28
   * - C3
     - 9f4b23b
     - 13 rows, 49.14 um
     - global placement
     - 1,031
     - 965
     - 13 to 22
   * - C4
     - 688acc6
     - 13 rows
     - detailed placement
     - 1,148
     - 1,073
     - 16 to 27
   * - C5
     - 688acc6
     - 14 rows, 52.92 um
     - detailed placement
     - 220
     - 209
     - 6 to 11
   * - C5 final
     - 688acc6
     - 14 rows
     - detailed placement
     - 96
     - 84
     - 10 to 20
   * - C6
     - 688acc6
     - 14 rows, buffers west of the mouths
     - detailed placement
     - 83
     - 75
     - 9 to 18
   * - C6 final
     - 688acc6
     - 14 rows, buffers west of the mouths
     - detailed placement
     - 87
     - 81
     - 10 to 16
   * - C7
     - 688acc6
     - C6, with channel buffers for the scan and word gate enables
     - detailed placement
     - 83
     - 76
     - 9 to 15
   * - C7 final
     - 688acc6
     - as C7
     - detailed placement
     - 80
     - 73
     - 8 to 16

In C4, 985 of the 1,073 cells over the column lay within 100 um of the mouths,
on the channel buffers' nets and the slots' ``base`` and ``limit`` bits.
Fourteen rows are the most that the core's height holds: the column is now
1,765.88 um tall in the 1,784.16 um core, 9.14 um from each end.
A fifteenth row would need 1,788.6 um.

In C5 the channel buffers still stood just inside the mouths, within the
first global-route cell over the banks, so the nets that feed them from one
mouth to the next ran north and south over the banks' west edge.
C6 puts them in columns 3 um apart just west of each mouth, on the channel's
rows, and the six channels' buffer inputs now run beside the column.
A count of the nets that join cells of two channels fell from 92 to 11 in the
placed base: the clock, which the tree will split, and the placer's buffer
trees for the scan enable and for the word clock gates' enable.
C7 gives each channel its own buffer for those two enables as well, which
leaves 3 such nets: the clock, one enable branch and one scan link between
two mouths.

Figures of C7
-------------

The trial global route of the placed base::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          273210        138554           50.71%             1 /  1 /  5
   Metal3          332594        151201           45.46%             3 /  0 / 57
   Metal4          279234         42793           15.33%             0 /  1 /  1
   Metal5          312712         28414            9.09%             2 /  0 / 49
   Total          1197750        360962           30.14%             6 /  2 / 112

The floorplan check on the placed base (``make check-floorplan``)::

   Column: 1765.88 um tall in a 1784.16 um core, 9.14 um from the south and 9.14 um from the north edge
   Channel  soft   cells  area_um2  of_which_unrelated_um2
   0        yes    168    6666      0
   1        yes    182    6768      0
   ...
   Floorplan check: passed

Each channel holds about 6,700 um2 of cells (96 data registers, two word
clock gates, shared ties and the registers' repair buffers) in 31,600 um2 of
rows, so the hold cells of the SRAM inputs (about 1,900 um2 a channel) will
fit.

The place report at the slow corner in ``func`` mode, clocks ideal, after the
placement stage's electrical repair and before any timing repair::

   func setup: WNS -0.165 ns, TNS -1.14 ns (slow corner)
   func hold: WNS 0.042 ns (fast corner, ideal clocks)
   SRAM A_ADDR* setup slack 1.531 ns (slow), hold slack 0.371 ns (fast)
   SRAM A_REN   setup slack 1.535 ns (slow), hold slack 0.475 ns (fast)
   SRAM A_MEN   setup slack 1.779 ns (slow), hold slack 0.730 ns (fast)
   SRAM A_WEN   setup slack 1.609 ns (slow), hold slack 0.580 ns (fast)
   SRAM A_DIN*  setup slack 2.041 ns (slow), hold slack 0.042 ns (fast)
   SRAM read to E2: worst slack 1.207 ns (slow)

The read path keeps the plan's 1.1 ns.
The entry cycle to ``A_ADDR`` has 1.5 ns, more than the 0.6 ns SRAM clock
offset that the plan reserves for hold.
The worst setup paths of the base end at the operand copies of the slots
(``gen_slot[1].u_region_slot/last_q[19]``), the 1.5 mm run from the footprint
to the farthest mouths, 165 ps short before repair.
In the final revision (WNS -0.399 ns, TNS -2.64 ns) the worst paths are the
ordering tracker's one-cycle loop, from the E4 register through 17 levels to
the stall queue head (``u_order/gen_direction[1].head_id``), with an
``o21ai_1`` driving 80 fF in 1.05 ns and chains of ``buf_1``.
Between C5, C6 and C7 the worst slack of the final moved between -0.07 and
-0.56 ns with no change to its logic, so placement alone moves this loop by
half a nanosecond; timing repair after the tree will size it, and it is
the path to watch.
Hold with ideal clocks says little: the SRAM input hold of 0.84 to 1.02 ns
appears only with the tree's real slew.

The scan chains, stitched by location after global placement, hold these
registers (the check traces each one from ``scan_in`` to ``scan_out``):

.. list-table::
   :header-rows: 1

   * - revision
     - chains 0 to 6 (``clk``)
     - chain 7 (``hclk``)
     - scan registers
   * - base
     - 1,168 or 1,169 each
     - 185
     - 8,363
   * - final
     - 1,242 or 1,243 each
     - 185
     - 8,885

Not done: the clock tree and detailed routing of this floorplan.
The tree builder clusters sinks by distance, so it may join the clock pins
of two channels as the placer did with the data, and its clusters need the
same check.
The trial route uses the flow's 0.3 adjustment everywhere; whether the
router needs more in the channels is left to the first detailed route.

Closure of both revisions
=========================

The first whole sign-off runs (R3) left the base failing on electrical
limits only and the final revision failing on six checks, all from the
routed database's ECO stage. This record follows each class of miss to its
cause and fix, in the order the runs were made.

Parasitics that agree with sign-off (run P1)
--------------------------------------------

Sign-off extracts the routed layout with the kit's OpenRCX rules (the
librelane set in ``$PDK_ROOT``) and reads the SPEF at the slow corner with
its capacitance unit scaled to 1.12 pF and at the fast corner to 0.88 pF.
The flow extracted with the platform's own rules file, read one SPEF for both
corners, and estimated wires with the platform's per-layer values at both
corners. We read the routed base of R3 three ways in one session
(``make report-parasitics``, flow/scripts/report_parasitics.tcl) with the
flow's constraints.

.. list-table:: Routed base R3, slow corner unless marked
   :header-rows: 1

   * - figure
     - flow before (platform rules)
     - flow after (kit rules, per corner)
     - sign-off SPEF
   * - setup WNS
     - +0.459 ns
     - +0.144 ns
     - +0.144 ns
   * - hold WNS (fast)
     - +0.030 ns
     - +0.024 ns
     - +0.024 ns
   * - slew / capacitance violations
     - 46 / 0
     - 86 / 1
     - 86 / 1
   * - ``channel3_buffer_203_net`` (write data, far pin)
     - 166.2 fF, 0.731 ns
     - 185.0 fF, 0.812 ns
     - 185.0 fF, 0.812 ns
   * - ``channel0_buffer_220_net``
     - 165.1 fF, 0.722 ns
     - 183.8 fF, 0.802 ns
     - 183.8 fF, 0.802 ns
   * - ``channel2_buffer_207_net`` (near pin)
     - 30.2 fF, 0.188 ns
     - 32.6 fF, 0.202 ns
     - 32.6 fF, 0.202 ns
   * - ``sram_wdata[31]`` (``u_walk_entry/_678_/Y``)
     - 284.1 fF, 1.800 ns
     - 315.7 fF, 2.000 ns
     - 315.7 fF, 2.000 ns

The worst setup path in every view runs from the ordering tracker's
``queue_empty`` register into its stall-queue clock gates: +0.461 ns with the
platform rules, +0.144 ns with the kit rules and in sign-off's SPEF, where
the next three paths also agree to the picosecond. The ECO stage now extracts exactly as sign-off does
(flow/scripts/extract_corners.tcl), so the routed figures the flow acts on
are sign-off's own.

For the estimates before routing we ran global routing again on the R3
database and compared each net's wire capacitance with sign-off's slow SPEF:

.. list-table:: Global-route estimate (platform values) against sign-off, slow corner
   :header-rows: 1

   * - nets (sign-off capacitance)
     - count
     - sign-off over estimate, by total
     - median
   * - 1 to 10 fF
     - 23,145
     - 0.71
     - 0.69
   * - 10 to 50 fF
     - 10,310
     - 0.91
     - 0.90
   * - over 50 fF
     - 1,869
     - 1.21
     - 1.13

Short nets are overestimated and long ones underestimated, and only the long
ones break slew and capacitance limits. flow/scripts/layer_rc.tcl
(``LAYER_PARASITICS_FILE``) therefore scales the platform's per-layer
capacitance by 1.20 at the slow corner and by sign-off's 0.88 at the fast
one, and gives vias the technology LEF's 20 ohm per cut, as the extraction
does. With that, the blanket margins at global route come down from 0.3 ns
of setup, 30% of slew and 20% of capacitance to 0.1 ns, 10% and 10%. The
10% covers the spread of long nets between total and median (1.21 against
1.13), and the 0.1 ns covers detours that global routing doesn't see. The
specification's 3% setup and 50 ps hold uncertainty stay as they are. Run R6
later showed that 10% on capacitance and 0.05 ns of hold margin were too
little, and R7 has 20% and 0.08 ns (see "Hold and capacitance margins").

Clock tree insertion (runs R5 and T3)
-------------------------------------

The register tree of base R3 had 2.7 ns of insertion at sign-off on a 7.3 ns
clock. We traced the latest register clock path of the base after the tree
(placement parasitics, slow corner). Every tree cell is ``sg13g2_buf_16``,
and the path has four parts:

- The port's driving cell from the SDC (``sg13g2_buf_2``) drives the wire
  from the ``clk`` pin at the north edge (614.7, 1730.4 um) to the tree's
  root near the registers' centre (371, 931 um), 0.21 pF, which takes
  0.43 ns with a 0.64 ns slew.
- The gated branches go through four or five buffer levels to the 255 clock
  gates spread over the die, the gate (``sg13g2_slgcp_1``, about 0.2 ns) and
  three levels under it.
- The ungated registers (605 of them) have a shorter tree of six or seven
  levels, so the tree builder pads their branch with delay buffers to match
  the gated ones (seven in series on the path we read, 0.11 ns each).
- Wire buffering on the long runs. At ``CTS_BUF_DISTANCE`` = 100 um the
  trunks took a buffer every 100 um.

The insertion is therefore set by the gated branches, and the ungated ones
are delayed to match. Two changes were tried at the tree stage of the same
placement:

.. list-table:: Base, after the tree (placement parasitics, slow corner)
   :header-rows: 1

   * - run
     - change
     - registers' mean arrival
     - delay buffers
   * - R3
     - buffers every 100 um
     - 3.000 ns
     - 161
   * - R5
     - buffers every 200 um
     - 2.769 ns
     - 110
   * - T3
     - as R5, and a ``sg13g2_buf_16`` root buffer beside each clock pin
     - 3.062 ns
     - 233

R5's setting is kept (final revision 2.981 to 2.752 ns as well). At
sign-off of R7 the base's register tree has 11 to 15 levels and 2,549
buffers against R3's 15 to 20 and 3,051, and a mean insertion of 2.29 ns
against 2.70 ns (``make report-clock``). T3 cut the
port's part from 0.43 to 0.20 ns, but the tree builder then started its
gated branches at the north edge and padded the ungated branch with 14
delay buffers instead of 7, so it was dropped. A shorter tree would need the
clock gates of each unit gathered near their registers, which the flat
placement does not do; that stays open.

Bank write-data slew (runs R5)
------------------------------

Sign-off of R3 read 86 ``A_DIN`` pins over the banks' 0.595 ns limit at the
slow corner, worst 0.812 ns on ``gen_slot_ram[6]`` bit 44, and 4 at the
typical corner::

    gen_slot_ram[6].u_slot_ram/u_macro/A_DIN[44]    0.595200    0.811581   -0.216381 (VIOLATED)
    gen_slot_ram[0].u_slot_ram/u_macro/A_DIN[46]    0.595200    0.801959   -0.206759 (VIOLATED)

Every failing pin was a high bit, far from the channel's west mouth, where
one ``sg13g2_buf_2`` per channel drove the bit to both banks of the pair over
up to 600 um of crowded Metal3 (185 fF at sign-off). The channel cell script
now sizes each mouth driver from its farthest pin: about 0.3 fF/um of wire
and 5 fF a pin, against the load at which each buffer's slow-corner output
slew reaches 0.26 ns. The drivers stand in columns 8 um apart, wide enough
for ``sg13g2_buf_8``. Run R5 placed 65 ``sg13g2_buf_2``, 145 ``sg13g2_buf_4``
and 80 ``sg13g2_buf_8`` at the mouths.

``make report-bank-pins`` reads the slew at every bank input with sign-off's
SPEF of each corner. Worst pins of the base in run R5 against R3's sign-off:

.. list-table::
   :header-rows: 1

   * - pins
     - limit (slow / typ / fast)
     - R3, slow
     - R5, slow / typ / fast
   * - ``A_DIN``
     - 0.595 / 0.476 / 0.380 ns
     - 0.812 ns (86 over)
     - 0.341 / 0.202 / 0.144 ns
   * - ``A_WEN``
     - same
     - met
     - 0.527 / 0.311 / 0.185 ns
   * - ``A_MEN``
     - same
     - met
     - 0.419 / 0.247 / 0.148 ns
   * - ``A_ADDR``
     - same
     - met
     - 0.313 / 0.191 / 0.126 ns

``A_WEN`` keeps the least room (0.068 ns at the slow corner) and is the pin
group to watch if the channels fill further.

Capacitance (run R5)
--------------------

R3's one capacitance miss was ``u_walk_entry/_678_/Y`` at 315.7 fF against
the SDC's 300 fF. It drives one write-data bit (``sram_wdata[31]``) to the
five channel mouths along the column, about 1.6 mm of wire. Global route had
estimated it at 284 fF at the slow corner, 10% low. With sign-off's corner
RC at global route (run P1) its repair found three nets over the limit with
the 10% margin and buffered them::

    [INFO RSZ-0036] Found 3 capacitance violations.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.

Sign-off of R5 finds no capacitance violation in either revision. The ECO
stage's sizing can't mend such a net, since a stronger driver doesn't lower
the net's own capacitance (run E1 left it at 1), so the repair belongs
before routing.

Port buffers (runs R5 and R6)
-----------------------------

Sign-off wants a buffer at every switching port. The chains' ends were tied
low until stitching, so the placer's port buffering passed ``scan_out`` by,
and R3's ECO put a buffer there on the routed database, which left
``scan_out[5]`` with two drivers in the final revision. The stitching script
now replaces each port's tie with a ``sg13g2_buf_2`` beside its pin, the
port keeping its own net, before detailed placement, the tree and routing.
Sign-off of R5 then passed ``scan_out`` but found the unread ``scan_in``
ports on the chains' first registers with no buffer::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]         (base)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[5], scan_in[6], scan_in[7]   (final)

The others had a hold buffer there by chance. From R6 on the stitching gives
every unread input port its own buffer as well. No port buffer is added on
the routed database.

ECO stage (runs E1 and R5)
--------------------------

The ECO stage is a late fix on the routed database. It copies the routed
and filled database, extracts it as sign-off does and reads the slow and
fast SPEF, and stops there, changing nothing, when setup, hold, slew and
capacitance are all met. Otherwise a second session sizes the drivers of
slew and capacitance violators one drive up, repairs setup by sizing alone
and then with buffers, and hold, with every net of the entry cycle (the fan-in
of the banks' address and enables, 1,063 nets) closed to buffering. Only new
and resized cells move in the detailed placement. After the incremental
route, antennas are checked and repaired with up to three more routes. The
result is extracted again, and the stage fails if setup or hold becomes a
new or deeper violation or the slew and capacitance count grows.

``repair_design`` is no longer used there. On R3's routed database it
stopped on the incremental global route::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_wbuf/_4345_/Y' and net 'u_wbuf/_0498_' at grid (428400, 1350000): found route to 1 pins, expected 2

Run E1 tried the stage on R3's routed base, which has R3's violations:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS (slow)
     - +0.149 ns
     - +0.144 ns
   * - hold WNS
     - +0.018 ns
     - +0.024 ns
   * - slew / capacitance violations
     - 86 / 1
     - 0 / 1
   * - antenna nets after the first route
     - 
     - 5, then 0 after one repair

In run R5 both revisions came out of routing clean, so the stage changed
nothing::

    [INFO FLW-0960] routed: setup WNS 0.345 ns (slow), hold WNS 0.055 ns, 0 slew and 0 capacitance violations
    [INFO FLW-0961] routed database meets timing and electrical limits, ECO stage changes nothing

The final revision's structure, equiv, rtl and antenna misses and its scan
shift failure on chain 5 all came from R3's ECO buffer on ``scan_out[5]``.
In R5 the final revision's ``structure``, ``equiv``, ``rtl`` and ``antenna``
checks failed only on their stale pending rows, which the pending list no
longer holds.

Hold and capacitance margins (runs R6 and R7)
---------------------------------------------

Run R6 changed two things after R5: ``scan_in`` port buffers, and the fast
corner's wire capacitance from 0.88 to 0.60 of the platform's values, which
the short nets' correlation suggested. The ECO check of the routed base then
read::

    [INFO FLW-0960] routed: setup WNS 0.422 ns (slow), hold WNS 0.012 ns, 0 slew and 1 capacitance violations

A lower fast-corner capacitance also makes the long clock wires fast, so the
flow saw less hold to repair (138 hold buffers at global route against 306
in R5) and the routed hold came out lower. The capacitance miss was another
long write-data net, ``u_cfg/copy_wdata[38]/Q`` at 310 fF against 300 fF.
We stopped R6 before sign-off and changed three settings for R7: the fast
corner back at 0.88, a hold margin of 0.08 ns instead of 0.05 (the final
revision of R5 lost 0.048 ns of hold between global route and extraction),
and a capacitance margin of 20% instead of 10%.

.. list-table:: Routed database, ECO stage's check (sign-off's extraction)
   :header-rows: 1

   * - run
     - revision
     - setup WNS
     - hold WNS
     - slew / capacitance violations
     - ECO stage
   * - R5
     - base
     - +0.345 ns
     - +0.055 ns
     - 0 / 0
     - nothing to do
   * - R5
     - final
     - +0.465 ns
     - +0.002 ns
     - 0 / 0
     - nothing to do
   * - R6
     - base
     - +0.422 ns
     - +0.012 ns
     - 0 / 1
     - run stopped
   * - R7
     - base
     - +0.083 ns
     - +0.029 ns
     - 0 / 0
     - nothing to do
   * - R7
     - final
     - +0.374 ns
     - +0.065 ns
     - 1 / 0
     - one driver sized up, then 0 / 0

In R7 the final revision's ECO stage sized one driver up, for the slew at
``gen_slot_ram[9]`` ``A_WEN`` (0.62 ns against 0.595 ns), rerouted it and
passed its guard at +0.373 ns and +0.065 ns. The base lost setup to the
larger hold margin (+0.083 ns at sign-off, on the read-back path of a slot's
select register into the configuration read data), which is within the
limit but the smallest figure of the run.

Run R7
------

R7 is ``make signoff`` from an empty build folder at commit 672f82e, both
revisions side by side at 8 and 6 threads (about 65 and 80 minutes to GDS).
Its sign-off runs stopped at once, because the make file asked for
``--release`` and ``--record`` together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its own checks passed on both revisions (four-state, scan shift through all
eight chains, floorplan and scan, clock tree, hand-off views, revision
compare: identical). ``signoff run --record`` was then run on the same two
databases, and the make file now records by default and takes the release
bars only with ``SIGNOFF_RELEASE=1``.

.. list-table:: Sign-off of R7 (recording runs)
   :header-rows: 1

   * - figure
     - base
     - final
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup WNS, func, slow
     - +0.083 ns
     - +0.382 ns
   * - hold WNS, func, fast
     - +0.029 ns
     - +0.044 ns
   * - worst bank input slew, slow (``A_WEN``)
     - 0.495 ns (limit 0.595)
     - not read
   * - clock insertion (mean, slow)
     - 2.37 ns
     - 2.47 ns
   * - IR drop
     - 0.12%
     - 0.16%
   * - power (workload, typical)
     - 65.5 mW
     - 66.1 mW
   * - cells routed
     - 42,133
     - 47,033

The routed pictures and the flow's congestion maps of R7 are
route_base.png, route_final.png, congestion_base.png and
congestion_final.png (``make pictures``). The channel mouths with the new
drivers are no more congested than the logic beside them; the densest region is the
logic between walk entry and the column.

Release 1.0
-----------

At commit f451a0a, which holds R7's record, ``make signoff SIGNOFF_RELEASE=1``
ran in the same checkout. Every layout stage matched its inputs' hash and was
skipped, since nothing the layout reads had changed since 672f82e. Sign-off
with the release bars compared each figure with the record and passed::

    SIGNOFF PASS agnomen_acu-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS agnomen_acu-final: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed again on both revisions, and the revision compare
found outline, pins, macros and grid identical.

Release 1.1
-----------

Release 1.1 replaced the clock network (run record "Clock network of
release 1.1", runs/clock_tree.rst). Two closure changes came with it. The
routed ECO stage now also runs when hold at the fast corner is under
0.05 ns, and repairs it to 0.07 ns, because run R9 left routing with
+0.036 ns (base) and +0.021 ns (final) at sign-off, under release 1.0's
figures. And the clock report counts a net's fanout without antenna diodes,
as sign-off does, since the diodes that antenna repair puts on clock nets
had made it list nets of up to 14 loads that sign-off passes.

Release 1.2
-----------

Release 1.2 changes no stage of the base or the final revision. Run R11
rebuilt both from an empty folder with the stage hashes of run R10, and
ECO 1 was then made on the rebuilt final database by its own stage
(``make eco1``, run record "ECO 1 on the final revision", runs/eco1.rst).
Its one closure lesson is the placement of new cells in a routed design:
cells put on the nearest fillers made the detailed router move 15 nets
that the ECO did not touch, and cells kept two sites from every other net's
Metal2 and vias moved none, with the final revision's setup and hold
unchanged.

The slew at every bank input was measured on the release run of 1.2
(``make report-bank-pins``, sign-off's SPEF of each corner against the
banks' Liberty limits), which run R10 had not done. The smallest margin of
each revision, worst first:

.. list-table::
   :header-rows: 1

   * - revision
     - corner
     - pin
     - slew (ns)
     - limit (ns)
     - margin (ns)
   * - base
     - slow
     - ``gen_slot_ram[3]`` A_WEN
     - 0.540
     - 0.595
     - 0.055
   * - base
     - fast
     - ``gen_slot_ram[3]`` A_WEN
     - 0.189
     - 0.380
     - 0.191
   * - final, ECO 1
     - fast
     - ``gen_slot_ram[9]`` A_DIN[43]
     - 0.152
     - 0.380
     - 0.228
   * - final, ECO 1
     - slow
     - ``gen_slot_ram[6]`` A_DIN[29]
     - 0.330
     - 0.595
     - 0.266

The base's A_WEN of ``gen_slot_ram[3]`` keeps 9% of its limit at the slow
corner, under the flow's own slew margin of 10%. It is driven by an
``sg13g2_buf_2`` that placement repair put about 540 um from the pin, not
by a channel driver, and the pin's antenna diode sits at the far end of the
same wire. Sign-off passes it, and the base layout is not changed in
release 1.2. The final revision and ECO 1 read the same figures at every
bank input.

Release 1.3
-----------

Release 1.3 puts 91 spare clusters into both revisions after global
placement (runs/spares.rst), so every later stage ran again.
The placement around the clusters cost the base's region read-back chain
0.09 ns of setup at routing (0.350 ns), which the routed ECO stage won back
by sizing two of its cells once it was given a functional setup target
(0.530 ns at sign-off).
The final revision's worst path became an input path behind a hold delay
cell, which sizing can't lift; it signed off 0.7 ps under the release
target in run R12 (0.542 against 0.543 ns), and a higher target made it
worse (run V4).
The stage now steps such a delay cell down to a smaller one where hold
through it stays at 0.10 ns or more, which lifted that path by 0.40 ns and
the revision to +0.604 ns (run V5, runs/spares.rst, "Hold cell on the
input").
The ECO stage now also holds every bank input to 90% of its slow-corner
slew limit.

The slew at every bank input of run R12 (``make report-bank-pins`` on
sign-off's SPEF of each corner), the smallest margin of each revision:

.. list-table::
   :header-rows: 1

   * - revision
     - corner
     - pin
     - slew (ns)
     - limit (ns)
     - margin (ns)
   * - base
     - slow
     - ``gen_slot_ram[3]`` A_WEN
     - 0.492
     - 0.595
     - 0.103
   * - base
     - fast
     - ``gen_slot_ram[3]`` A_WEN
     - 0.173
     - 0.380
     - 0.207
   * - final, ECO 1, ECO 2
     - fast
     - ``gen_slot_ram[6]`` A_DIN[44]
     - 0.169
     - 0.380
     - 0.211
   * - final, ECO 1, ECO 2
     - slow
     - ``gen_slot_ram[7]`` A_DIN[31]
     - 0.356
     - 0.595
     - 0.239

Run R13 reads the same smallest margins on all four (the base's layout is
R12's, and the final revision's bank inputs did not change).

The base's A_WEN of ``gen_slot_ram[3]``, at 9% in release 1.2, keeps 17%
on the new placement, and the base's ECO stage found no bank input over
0.535 ns. In the final revision routing left ``gen_slot_ram[9]`` A_WEN at
its limit, and the stage sized up its driver::

   [INFO FLW-0962] before repair: setup WNS 0.487 ns (slow), ... 1 slew and 0 capacitance violations, 1 bank inputs over 0.535 ns
   [INFO FLW-0966] electrical round 0: 1 drivers sized up
   [INFO FLW-0964] after repair: setup WNS 0.587 ns (slow), ... 0 bank inputs over 0.535 ns

Every bank input of the four revisions keeps at least 17% of its limit at
the slow corner and 54% at the fast one.

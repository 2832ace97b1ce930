Local write store at eight places (runs R15 to R17)
===================================================

The testbench's ordering run ends with 1,300 blocked single-beat writes, each
with its W beat in the same cycle, and asks for one address check per cycle
(check ``ordering_local_write_rate``).
With four places in the local write store every level gave 800 checks per
1,000 cycles, and ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_bvalid`` went
low one cycle in five.
A write place is busy for five cycles from its push until the tracker sees it
free again (specification, "Local store depth"), so four places allow four
pushes in five cycles.
The write store now has eight places, with 3-bit pointers and 4-bit free and
drained counts, and the tracker's local-room test takes the 4-bit count.
The read store turns in two cycles and keeps four places.
The change is in the RTL that every level shares, so base, final, ECO 1,
ECO 2 and the 160 MHz grade were all laid out again.

Bench at RTL
------------

``signoff run --only lock,design,bench`` on the base revision, with the
ordering run as it is now:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``ordering_local_write_rate``
     - bench
   * - four places (commit dcfd6fe)
     - 800 checks in 1,000 cycles, FAIL
     - 14 of 15 items
   * - eight places (commit 49071d8)
     - 1,000 checks in 1,000 cycles
     - 15 of 15 items

The bench's lines before the change::

    acu_tb: 800 blocked single-beat write checks in 1000 cycles
    BENCH FAIL ordering_local_write_rate: 800 blocked single-beat write checks in 1000 cycles (cycle 63004, 459929200)

At 49071d8 ``make ci`` passed the bench, coverage and mutants of the base
and final revisions, both ECO copies and the grade's copy, with the same
mutant survivors as before.

Run R15
-------

``make signoff`` ran in a fresh clone with ``build/`` linked to an empty
folder and the locked limits beside the checkout, from 01:08 at commit
22ab1ef.
Each stage is skipped only while the content hash of its inputs is
unchanged, so the run went on in the same folder after each flow fault
below was fixed by a commit, and only the stages whose inputs changed ran
again.

1. OpenROAD crashed with signal 11 in the routed ECO stage of the final
   revision, in its first setup repair
   (``Resizer::stitchTrees`` from ``estimateSlewsAfterBufferRemoval``).
   The stage repairs by sizing, so commit e1d3c1b turned buffer removal off
   in all its setup repairs.
   The run was stopped and started again at e1d3c1b.
   Synthesis to detailed routing of the base and final revisions were
   kept, and the ECO stage of the base ran again.
2. ECO 2 looked up the syndrome unit's buffer on ``core_up`` by its
   placement name (``place19701``), which is ``place19760`` in the new
   final revision.
   Commit 34badfc finds it on the net. The checkout took it before ECO 1
   began.
3. ECO 2 then stopped with ``FLW-0992``, because placement repair had put a
   buffer between the ``head_valid`` inverter and the interrupt's nor2b
   (``the nor2b's inverted head_valid is on u_syndrome/net16710, not on
   u_syndrome/_0455_``).
   Commit 2a60e9b compares each expected connection at the net that drives
   any buffers and delay cells, and ECO 2 was started again by
   ``make signoff-eco2`` at 2a60e9b.

Results
~~~~~~~

Sign-off figures of R15 beside run R14's, which had four places (setup at
the slow corner and hold at the fast corner in ``func`` mode, power on the
workload at the typical corner, cells after synthesis):

.. list-table::
   :header-rows: 1

   * - level
     - verdict (R15)
     - setup (ns), R14 then R15
     - hold (ns), R14 then R15
     - power (mW), R14 then R15
     - cells after synthesis, R14 then R15
   * - base
     - SIGNOFF PASS, 29 checks, own checks pass
     - +0.530, +0.491
     - +0.069, +0.061
     - 50.52, 49.90
     - 32,305, 32,570
   * - final
     - SIGNOFF FAIL: routing, DRC (one marker)
     - +0.604, +0.632
     - +0.049, +0.062
     - 50.63, 50.74
     - 36,884, 37,249
   * - ECO 1
     - SIGNOFF FAIL: routing, DRC (the same marker), goals (34 rerouted nets of 33); 28 checks pass
     - +0.604, +0.632
     - +0.049, +0.062
     - 51.16, 51.25
     - 36,873, 37,238
   * - ECO 2
     - no database: ECO 2's routing stopped
     - +0.604, none
     - +0.049, none
     - 51.16, none
     - 36,910, none
   * - 160 MHz grade
     - SIGNOFF PASS, 30 checks, all six own checks pass
     - +0.151, +0.054 (6.25 ns)
     - +0.070, +0.058
     - 58.67, 58.88
     - 36,910, 37,275

Global routing ended with no overflow on the base, the final revision and
the grade. The base's utilization at first placement is 49.24% (50.86%
with the spares), against 49.03% and 50.65% with four places.

The final revision's marker, from sign-off's routing check::

    fail rules/Metal_Spacing/Metal4: 1 in .../so_final/routing/violations.txt: VSS and gen_slot_ram[3].u_slot_ram/net17012 at 1017.120 1144.758 um

The net joins a channel buffer (``place17013``), the A_WEN pin of slot
bank 3 and an antenna diode. The router's own check had left two markers
after the routed ECO stage's 64 iterations.
Two separate runs on a copy of the routed database removed the net's
wiring and routed the net again alone with the ECO stage's router settings.
The first ended with no violation after 24 iterations. The second, with
the same steps written as a loop for the ECO stage, still had the two
markers after 44 iterations, so rerouting the net is not yet a reliable
fix and the ECO stage was not changed.

ECO 1 takes the same marker from the final revision.
Its four placement rounds moved 35, 36, 34 and 34 nets, the last two
rounds with two nets that it does not touch
(``u_quarantine/gen_group[53].gen_member[1].count[1]`` and
``u_syndrome/net18147``), so the goal of 33 rerouted nets is missed::

    eco1_rerouted: 34 nets changed, 2 of them not touched by the ECO: u_quarantine/gen_group[53].gen_member[1].count[1] u_syndrome/net18147

ECO 2's routing of its touched nets stopped at the detailed router's
guide check::

    [ERROR DRT-0155] Guide in net syndrome_head\[4\] uses layer Metal5 (10) that is outside the allowed routing range [Metal2 (4), Metal4 (8)] with via access on [Metal1 (2)].

The same routing passed on release 1.3's ECO 1 database. Here ECO 2 needs
a route that keeps the net's Metal5 wiring, or another gate list.

The base, the final revision, ECO 1 and the grade passed all six own checks (four-state, scan shift,
floorplan, clock report, clock power and hand-off views).
The revision compares found outline, pins, macros and grid identical for
base against final and for the final revision against ECO 1 and the grade,
and the LEF abstracts of ECO 1 and the grade equal the final revision's.
The compare with ECO 2 failed, since there is no ECO 2 database, and the
compare of release 1.2's base with the new base was still running when this
record was written.
Not run: the release bars, and the pictures of the final revision, the ECOs
and the grade.

Run R16
-------

Three changes to the flow mend R15's misses. Each routes a few nets in
Metal2 to Metal4 in a scratch copy of the database in which every other
net's wiring is an obstruction, and copies the wiring back
(``eco_route.py`` and ``eco_splice.py``, until now ECO 2's own scripts).

* The final revision's marker came from a Via4 that the detailed router
  put at (1017.12, 1144.92) um on slot bank 3's A_WEN net: its Metal4 pad
  ends 0.035 um above the bank's VSS pin, which runs on Metal4 up to the
  bank's edge. The net came down from a Metal5 run along the bank's edge,
  and neither the routing stage (6 markers after 60 iterations) nor the
  eco stage (2 after 64) found another place for the via. The eco stage
  meant to rip up and route such nets, but its report reader split the
  net names as a Tcl list, which drops the backslashes of
  ``gen_slot_ram\[3\]``, so it found no net and rerouted nothing, in R15
  and in earlier runs alike. The eco stage now ends with ``reroute.tcl``,
  which reads the router's last report and, for every signal net in it,
  removes the wiring and has it routed again with every other net held.
  A temporary Metal4 keep-out around the marker, tried first on a copy of
  R15's database, still left both markers after the 64 iterations.
* ECO 1's in-place routing let the detailed router move neighbours. Its
  touched nets are now routed the same way, so no other net can change.
* ECO 2's scratch routing gave only the signal nets' layer range. The
  global router's range also covers the clock layers, which were left at
  their default, so it reached Metal5 and put ``syndrome_head[4]``'s guide
  there. ``set_routing_layers`` now gives ``-clock Metal2-Metal4`` too.

The first attempt at the run (commit 87f7ddc) stopped in the eco stage of
the base revision and the grade: with no net to route, ``reroute.tcl``
returned at top level, which OpenROAD reports as an error. Commit d30944f
mends that, and ``make signoff`` ran again from the start at d30944f in
R15's build folder, with the locked limits beside the checkout. Synthesis
to detailed routing of every level matched its input hash and was kept,
and the eco stage, ECO 1, ECO 2, the finishing steps and every sign-off ran
again.

Results
~~~~~~~

The eco stage's new step, on the final revision::

    [INFO FLW-0983] 2 violations in eco_drc.rpt, 1 signal nets: gen_slot_ram\[3\].u_slot_ram/net17012
    reroute_route: window (646.4 1084.5) to (1082.5 1216.1) um
    reroute_route: 1 nets routed in Metal2 to Metal4, no violation
    [INFO FLW-0986] rerouted: setup WNS 0.491 ns (slow), 0.638 ns with the test controls low, hold WNS 0.062 ns, 0 slew and 0 capacitance violations, 0 bank inputs over 0.535 ns

The base revision and the grade had no net in violation, and their
sign-off figures equal R15's.
ECO 1 and ECO 2 each needed one round::

    eco1_route: 32 nets routed in Metal2 to Metal4, no violation
    eco1_rerouted: 32 nets changed, 0 of them not touched by the ECO
    eco2_route: 13 nets routed in Metal2 to Metal4, no violation
    eco2_changed: only touched nets changed, on Metal1 to Metal4 and Via1 to Via3

Sign-off figures of R16 beside R15's (setup at the slow corner and hold at
the fast corner in ``func`` mode, power on the workload at the typical
corner):

.. list-table::
   :header-rows: 1

   * - level
     - verdict, R15 then R16
     - setup (ns), R16
     - hold (ns), R16
     - power (mW), R16
     - rerouted nets, R16
   * - base
     - SIGNOFF PASS (29 checks), then the same
     - +0.491
     - +0.061
     - 49.90
     - —
   * - final
     - FAIL on routing and DRC, then SIGNOFF PASS (29 checks)
     - +0.632
     - +0.062
     - 50.74
     - —
   * - ECO 1
     - FAIL on routing, DRC and goals, then SIGNOFF PASS (31 checks)
     - +0.632 (0.3 ps over the final's)
     - +0.062
     - 51.25
     - 32 of at most 33
   * - ECO 2
     - no database, then SIGNOFF PASS (31 checks)
     - +0.632 (0.2 ps under ECO 1's)
     - +0.062
     - 51.25
     - 13 of at most 13
   * - 160 MHz grade
     - SIGNOFF PASS (30 checks), then the same
     - +0.054 (6.25 ns)
     - +0.058
     - 58.88
     - —

All 30 own checks of the levels ran, and 29 passed in the run. The eight
revision and LEF compares passed, release 1.2's base against the new base
among them. The grade's scan shift
simulation failed, with its 0011 pattern passing, because every level's
simulation used ``build/h_scan/base``: ``make signoff`` exported that
folder to the levels' sub-makes, and the grade's and ECO 2's ran in the
same minute. Commit 87df3a6 gives each build its own folder, and the check
then passed alone on R16's grade database::

    SCAN PASS: grade160, 8737 flops in 8 chains, 91 spare flops in none, 96 s

In R15 the five simulations had happened not to overlap.
The compare of release 1.2's base with the new base, still running when
R15's record was written, passed in R15.

The pictures of the final revision (``route_final.png``,
``congestion_final.png``), the grade (``route_grade160.png``,
``congestion_grade160.png``), ECO 1's cells (``eco1_cells.png``) and ECO 2's
spares (``eco2_spares.png``) were made again from R16's databases
(``make pictures``, ``make eco1-picture``, ``make eco2-picture``), and
replace those of the earlier runs that name them.
Not run: the release bars.

Run R17
-------

R16 kept R15's stages up to detailed routing and shared one scan folder
between the levels, so no single run had yet rebuilt every level and
passed every own check. ``make signoff`` ran once more in a fresh clone of
commit cfe055a, with ``build/`` linked to an empty folder and the locked
limits beside the checkout, from 13:01 to 17:56 UTC. Nothing was stopped or run
again, and no commit was made during the run.

Results
~~~~~~~

Every level was synthesized and laid out from the start. The base
revision's routed database is byte for byte R16's, and the pictures made
from every level's database (``make pictures``, ``make eco1-picture``,
``make eco2-picture``) are byte for byte the committed ones, since results
repeat at a fixed thread count. The record that the run wrote
(runs/signoff.csv) equals R16's, and so do the floorplan, clock tree and
clock power reports of every level, so the table below holds R16's
numbers, now from one run. As in R16, the eco
stage rerouted one net of the final revision, and ECO 1 and ECO 2 routed
32 and 13 nets in one round each::

    [INFO FLW-0986] rerouted: setup WNS 0.491 ns (slow), 0.638 ns with the test controls low, hold WNS 0.062 ns, 0 slew and 0 capacitance violations, 0 bank inputs over 0.535 ns
    eco1_route: 32 nets routed in Metal2 to Metal4, no violation
    eco1_rerouted: 32 nets changed, 0 of them not touched by the ECO
    eco2_route: 13 nets routed in Metal2 to Metal4, no violation

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - own checks
     - setup (ns)
     - hold (ns)
     - power (mW)
   * - base
     - SIGNOFF PASS, 29 checks
     - 6 of 6
     - +0.491
     - +0.061
     - 49.90
   * - final
     - SIGNOFF PASS, 29 checks
     - 6 of 6
     - +0.632
     - +0.062
     - 50.74
   * - ECO 1
     - SIGNOFF PASS, 31 checks
     - 6 of 6
     - +0.632
     - +0.062
     - 51.25
   * - ECO 2
     - SIGNOFF PASS, 31 checks
     - 6 of 6
     - +0.632
     - +0.062
     - 51.25
   * - 160 MHz grade
     - SIGNOFF PASS, 30 checks
     - 6 of 6
     - +0.054 (6.25 ns)
     - +0.058
     - 58.88

Each scan shift simulation ran in its own folder on its own level's
netlist::

    SCAN PASS: base, 8215 flops in 8 chains, 91 spare flops in none, 68 s
    SCAN PASS: final, 8737 flops in 8 chains, 91 spare flops in none, 89 s
    SCAN PASS: eco1, 8737 flops in 8 chains, 91 spare flops in none, 66 s
    SCAN PASS: eco2, 8737 flops in 8 chains, 91 spare flops in none, 67 s
    SCAN PASS: grade160, 8737 flops in 8 chains, 91 spare flops in none, 71 s

The eight revision and LEF compares passed, release 1.2's base against the
new base among them. Not run: the release bars.


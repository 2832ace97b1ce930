Local write store at eight places (run R15)
===========================================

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

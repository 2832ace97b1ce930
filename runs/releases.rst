Releases
========

One section for each release, newest first: its commit, the runs that
signed it off, what it changed, and its figures against its targets and
against the release before it.
The README gives the current release's headline figures and the items that
are still open; the run table (runs/README.rst) has a row for each run named
here, and the records named in each section give the attempts and the failed
runs.
The README of each release is kept at its commit (for example
``git show d43f60a:README.md``).

Release 1.4: 160 MHz grade (not yet signed off)
-----------------------------------------------

Release 1.4 adds a 160 MHz grade, the sign-off level ``agnomen_acu_160``:
revision 3 (the final revision with ECO 1 and ECO 2) laid out afresh at
6.25 ns in release 1.3's outline.
Its limits are the 137 MHz ones except the core clock: ``clk`` at 6.25 ns
with 0.1875 ns setup uncertainty (3% of the period).
Run R14 (``make signoff`` from an empty build folder at ee1768c) rebuilt all
five levels and gave SIGNOFF PASS for each (29, 29, 31, 31 and 30 checks),
with all 42 own checks passing and the four 137 MHz levels at release 1.3's
routed DEF. The grade has setup +0.151 ns at the slow corner, hold +0.070 ns
at the fast corner and 58.67 mW on the workload; the trials, the schedule
and the figures beside release 1.3's final revision are in
runs/grade160.rst. Release 1.4 is not yet named. The local write store has
since grown to eight places in every level, and run R17 (one
``make signoff`` from an empty build folder at cfe055a) laid the grade and
the 137 MHz levels out again and gave SIGNOFF PASS on all five, with every
own check passing (runs/write_store.rst). The release bars have not been
run on those layouts.

Release 1.3
-----------

Release 1.3 is commit bc4bc62, signed off by run R13 at efaa5f3 and by the
release run at bc4bc62.

One ``make signoff`` from an empty build folder at efaa5f3 (run R13), in a
checkout with the specification's locked limits beside it, rebuilt both
revisions to GDS with their spare cells, built ECO 1 on the rebuilt final
database and ECO 2 on ECO 1's, wrote the hand-off views of all four,
recorded sign-off's figures (runs/signoff.csv) and gave SIGNOFF PASS for
``-D variant=base``, ``-D variant=final``, signoff/agnomen_acu_eco1.toml and
signoff/agnomen_acu_eco2.toml (29, 29, 31 and 31 checks, the lock compared), with
every own check passing, the revision compares identical (base and final,
final and each ECO, and release 1.2's base against the new base), and both
ECOs' LEF abstracts equal to the final revision's. At the release commit
bc4bc62, which adds only the record and documents, ``make signoff
SIGNOFF_RELEASE=1`` in the same checkout found every layout stage's inputs
unchanged by hash and gave SIGNOFF PASS for all four with the release bars
(30, 30, 32 and 32 checks, the lock and the record compared), and every own
check passed again.
Run R12 at 6f152c5, the first candidate (commit 4fdfe7b, which passed the
release bars), met every target but one: the final revision's setup at the
slow corner was 0.7 ps under its target. The routed ECO stage now steps
down a hold delay cell that a setup path no longer needs (run V5), which
closed it, and R13 rebuilt all four with that stage.
Release 1.2 (d43f60a, run R11), 1.1 (3c27c63, run R10) and 1.0 (f451a0a,
run R7) are the previous releases. Nothing stands in signoff/pending. RTL
is frozen at 8393ad4, and the ECOs' changes are the patches eco/eco1.patch
and eco/eco2.patch.

Release 1.3 puts 91 spare clusters (2,002 cells) into both revisions,
rebuilds ECO 1 on the new final database, and adds ECO 2, made in metal
alone from three spare cells: in revision 3 ``irq`` stays high after a drop
until software clears the overflow flag (interface specification,
"Interrupt after a drop (ECO 2)").

Targets and results of run R13
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from run R13 (commit efaa5f3) unless the last
column says otherwise. Sign-off times the layout flat with its own
extraction, 5% derates, and capacitance scaled by 1.12 at the slow and 0.88
at the fast corner. Cell counts leave out the 11 macros and the fillers,
and count the 2,002 spare cells apart.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - base
     - final
     - from
   * - sign-off verdict
     - SIGNOFF PASS, same limits
     - PASS, 29 checks; 30 with the release bars
     - PASS, 29 checks; 30 with the release bars
     - ``make signoff`` (R13), ``make signoff SIGNOFF_RELEASE=1`` at bc4bc62
   * - setup WNS, func, slow / typ / fast
     - at least 0 at 7.3 ns, 3% uncertainty
     - +0.530 / +1.920 / +2.588 ns
     - +0.604 / +1.856 / +2.540 ns
     - ``signoff run``
   * - hold WNS, func, slow / typ / fast
     - at least 0, 50 ps uncertainty
     - +0.167 / +0.114 / +0.069 ns
     - +0.134 / +0.098 / +0.049 ns
     - ``signoff run``
   * - setup WNS, shift, slow / typ / fast
     - at least 0 at 40 ns
     - +3.861 / +5.285 / +6.083 ns
     - +4.278 / +5.431 / +6.063 ns
     - ``signoff run``
   * - hold WNS, shift, slow / typ / fast
     - at least 0
     - +0.167 / +0.114 / +0.069 ns
     - +0.134 / +0.098 / +0.049 ns
     - ``signoff run``
   * - TNS
     - 0
     - 0 in every mode and corner
     - 0 in every mode and corner
     - ``signoff run``
   * - slew, capacitance, fanout, port buffers
     - Liberty's and the SDC's limits
     - met
     - met
     - ``signoff run``
   * - checks per 1,000 cycles
     - 1,000
     - 1,000
     - 1,000
     - bench, ``+test=workload``
   * - W and R beats per 1,000 cycles
     - 1,000 each
     - 1,000 and 1,000
     - 1,000 and 1,000
     - bench, ``+test=workload``
   * - check latency
     - at most 6 cycles
     - 6
     - 6
     - bench, ``+test=workload``
   * - region slots
     - 10 to 14
     - 10
     - 10
     - ``REGION_SLOTS``
   * - cells after synthesis
     - about 29,500 (32,000 final)
     - 32,305 (30,311 logic cells)
     - 36,884 (34,608 logic cells)
     - synthesis report, sign-off ``size``
   * - cells placed, then routed
     - about 29,500 (32,000 final)
     - 36,958, then 40,265, and 2,002 spares
     - 41,702, then 44,962, and 2,002 spares
     - ``3_place.odb``, ``6_final.odb``
   * - utilization at first placement
     - 49% base, 53% final
     - 49.03%, 50.65% with the spares
     - 53.29%, 54.92% with the spares
     - ``make check-floorplan``
   * - spare cells
     - a cluster of each kind within 150 um of every cell, reachable without crossing a bank
     - 91 clusters, farthest cell 138.1 um
     - same clusters, farthest cell 138.2 um
     - ``make check-floorplan``
   * - outline
     - 1.3:1 tall rectangle
     - die 1,331.52 x 1,731.24 um, core 1,312.32 x 1,716.12 um
     - same; ``make compare-revisions`` finds outline, pins, macros and grid identical
     - flow/outline.mk
   * - pins
     - AXI4 west in the committed order, the rest north
     - 612 west on Metal3, 120 north
     - same
     - ``make check-floorplan``, hand-off pin order
   * - scan
     - 8 chains, one clock each
     - 7 on ``clk``, 1 on ``hclk``; shift simulation passes, spare flops in no chain
     - same
     - ``make scan-sim``
   * - clock tree
     - fanout 8; clock-pin slew at most 150 ps (typical); port registers within 0.5 ns of the register mean
     - ``clk`` insertion 1.63 to 2.31 ns (mean 1.88), clock-pin slew 133 ps, port skew 0.265 ns
     - ``clk`` insertion 1.64 to 2.38 ns (mean 2.00), clock-pin slew 127 ps, port skew 0.377 ns
     - ``make report-clock`` (insertion), ``signoff run`` (slew, port skew)
   * - global-route overflow
     - 0
     - 0
     - 0
     - flow log
   * - DRC, LVS, antennas
     - no marker, every pin on its net
     - 0 markers; LVS passes; antennas pass
     - same
     - ``signoff run``
   * - static IR drop
     - at most 3% per rail
     - 0.08%
     - 0.09%
     - ``signoff run``
   * - power
     - reported
     - 50.52 mW on the workload (typical corner)
     - 50.63 mW
     - ``signoff run``
   * - coverage
     - 90% lines and branches
     - 99.6% and 98.2%
     - 100% and 98.6%
     - ``signoff run``
   * - mutants
     - 85% of 30, 70% of 20 control
     - 90% and 100%
     - 93% and 100%
     - ``signoff run``
   * - gate-level simulation
     - bench on both netlists
     - passes, spares in the netlist
     - passes
     - ``signoff run``

Insertion is the project's clock report: the midpoint of the early and late
arrival with derates at the slow corner. Port skew is sign-off's: the largest
distance of a register on a port path from the registers' mean arrival.

ECO 1 and ECO 2 in run R13
~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 1's targets are set against the final revision of the same release at
the same locked limits, and ECO 2's against ECO 1's. The goals on the
frozen figures were written from each gate list before the ECO's first run
on the release 1.3 databases.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - final (R13)
     - ECO 1 (R13)
     - ECO 2 (R13)
     - from
   * - sign-off verdict
     - SIGNOFF PASS, frozen and equivalence included
     - PASS, 30 with the release bars
     - PASS, 32 with the release bars
     - PASS, 32 with the release bars
     - ``make signoff`` (R13), ``SIGNOFF_RELEASE=1`` at bc4bc62
   * - setup WNS, func, slow
     - within 0.02 ns of the revision it starts from, or better
     - +0.6036 ns
     - +0.6038 ns (0.2 ps better)
     - +0.6038 ns (equal)
     - ``signoff run``
   * - hold WNS, func, fast
     - the same
     - +0.049 ns
     - +0.049 ns (equal)
     - +0.049 ns (equal)
     - ``signoff run``
   * - TNS, slew, capacitance, fanout, port budgets (``irq`` 10 ns on ``hclk``)
     - 0, limits met
     - met
     - met
     - met
     - ``signoff run``
   * - cells moved, removed, resized
     - 0
     -
     - 0 moved
     - 0, 0, 0
     - sign-off ``frozen``
   * - cells added
     - ECO 1 at most 14, ECO 2 none
     -
     - 14
     - 0 (3 spares taken)
     - sign-off ``frozen``
   * - nets rerouted
     - at most the gate list's: 33 and 13
     -
     - 33
     - 13
     - sign-off ``frozen``
   * - frozen
     - placement and clock tree (ECO 1); base layers with fillers, Metal5, Via4, TopVia1 and TopMetal1 (ECO 2); ports, pins, pin order, outline (both)
     -
     - kept
     - kept; ``eco2_changed.py`` finds no component, special net or other net changed
     - sign-off ``frozen``, flow/scripts/eco2_changed.py
   * - outline, pins, macros, grid, LEF abstract
     - as in the final revision
     -
     - identical
     - identical
     - ``make compare-revisions``, LEF diff
   * - equivalence
     - with the resynthesized patched RTL
     -
     - passes
     - passes
     - sign-off ``equiv``, ``rtl``
   * - bench, coverage, mutants
     - over their bars, faults in the changed logic caught
     - passes
     - passes; 100% lines, 98.6% branches, 93% mutants, 3 of 3 faults
     - passes; 100% lines, 98.6% branches, 93% mutants, 4 of 4 faults
     - ``signoff run``
   * - flood test, irq test
     - flood fails on the final revision, irq on ECO 1
     - flood fails
     - flood passes, irq fails
     - both pass
     - ``tests/eco1/run_frozen.sh``, ``tests/eco2/run_eco1.sh``, sign-off ``bench``
   * - ID
     - revision 0, 1, 2, 3
     - 0x4143011A
     - 0x4143012A
     - 0x4143013A
     - bench, ``+revision``
   * - power on the workload
     - reported, like for like
     - 50.63 mW
     - 51.16 mW
     - 51.16 mW
     - ``signoff run``

The three benches draw the same workload (runs/eco2.rst, "Workload stimulus
and power"). ECO 1's extra power is its own: its syndrome select passes the
fault syndrome to the FIFO entries' inputs whenever no WLAST mismatch
waits, so that bus follows every decision, where the final revision's held
the quiet mismatch syndrome. ECO 2 adds no switching logic of note. The run
records are runs/eco1.rst and runs/eco2.rst, with the gate lists, the
tool's lines and the failed runs.

.. image:: eco2_spares.png
   :alt: ECO 2 spares on ECO 1
   :width: 300px

The spare clusters (teal) on ECO 2's routed database of run R13, and the three spares
that ECO 2 took in red, two of them in the same cluster under the north
edge beside the AHB-Lite slave. ECO 1's cells are shown in
runs/eco1_cells.png.

Release 1.3 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - base 1.2 (R11)
     - base 1.3 (R13)
     - final 1.2 (R11)
     - final 1.3 (R13)
   * - setup WNS, slow
     - at least 1.2's less 0.05 ns: +0.391, +0.543 ns
     - +0.441 ns
     - +0.530 ns
     - +0.593 ns
     - +0.604 ns
   * - hold WNS, fast
     - at least +0.040 ns
     - +0.053 ns
     - +0.069 ns
     - +0.060 ns
     - +0.049 ns
   * - smallest bank input slew margin, slow / fast
     - at least 10% of the limit
     - 0.055 ns (9%) / 0.191 ns
     - 0.103 ns (17%) / 0.207 ns
     - 0.266 / 0.228 ns
     - 0.239 / 0.211 ns
   * - clock tree power
     - at most 5% over 1.2's: 6.84, 6.81 mW
     - 6.510 mW
     - 6.553 mW
     - 6.49 mW
     - 6.450 mW
   * - total power on the workload
     - reported
     - 50.45 mW
     - 50.52 mW
     - 50.64 mW
     - 50.63 mW
   * - utilization at first placement
     - as before
     - 49.03%
     - 49.03%, 50.65% with spares
     - 53.29%
     - 53.29%, 54.92% with spares
   * - sign-off clock skew, port skew
     - reported
     - 0.671, 0.299 ns
     - 0.730, 0.265 ns
     - 0.714, 0.349 ns
     - 0.783, 0.377 ns
   * - sign-off clock-pin slew, typical
     - reported, at most 150 ps
     - 125 ps
     - 133 ps
     - 129 ps
     - 127 ps
   * - outline, pins, macros, grid
     - identical to 1.2's base
     -
     - identical (``make signoff-compare-1.2``: 1.2's base built from d43f60a to global placement against R13's base)
     -
     - identical to the base

Closed as of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

What was closed at release 1.3 (bc4bc62, run R13), the work of earlier
releases included; an item names its release where it matters.
The items still open are listed in the README, each with its reason.

- Interface and register specification (with the outcome of a quarantine
  clear against walk entry), the specification with its floorplan, spare
  grid, clocking, clock tree, derived sizes, measured cell count per unit
  and test plan, integration notes, and the review table (doc/).
- Python reference model, generated decision vectors, two Murphi models with
  the quarantine lookup at E1 as built (``make model``, outside CI; the plan's
  E0 lookup is a negative run that fails).
- Full RTL of both revisions at ``REGION_SLOTS`` = 10, frozen at 8393ad4.
- Self-checking testbench on both revisions, with the reset tests of the
  requirements, the clear-against-entry case and coverage, mutants and
  gate-level simulation over their bars.
- Constraints for ``func`` and ``shift``, and the flow to GDS for both
  revisions: sign-off's corner RC from placement on, channel drivers sized
  from the farthest bank pin, port buffers at stitching, the project's own
  clock tree with SRAM clocks 0.37 to 0.45 ns ahead of the registers, and a
  late-fix ECO stage with sign-off's extraction, a hold margin, a functional
  setup target, the bank inputs held to 90% of their slew limit, and a guard
  (runs/closure.rst, runs/clock_tree.rst).
- Spare cells (release 1.3): 91 clusters of 22 tied, fixed, dont_touch cells
  in both revisions on a grid that follows the bank column, every cell
  within 139 um of each kind, the floorplan check's reach report and the
  placed-design check's set-aside of exactly the spare flops, each seen to
  fail on a bad input, the spare list in the hand-off views, reviewed (rows
  S1 to S4 of doc/design_review.rst, runs/spares.rst).
- The base's A_WEN of ``gen_slot_ram[3]``, 9% of its slew limit in release
  1.2, closed at its cause: the routed ECO stage sizes up the driver of any
  bank input over 90% of the limit. In runs R12 and R13 the pin reads 0.492 ns
  (margin 17%) on the new placement, so the base's stage had nothing to
  size, and the final revision's stage sized up the driver of
  ``gen_slot_ram[9]`` A_WEN, which routing had left at the limit; every bank
  input of all four keeps at least 0.103 ns (17%) at the slow corner and
  0.207 ns at the fast one (``make report-bank-pins``, runs/closure.rst).
- ECO 1 (release 1.2, rebuilt in 1.3): the patch in eco/, reviewed twice
  (rows E1 to E14), 14 hand-derived gates on filler sites of the final
  database with no existing cell moved and no other net rerouted, its
  no-drop gate at drive 2 since release 1.3 for the antenna rule, the flood
  test failing on the final revision and passing on ECO 1, three planted
  faults caught (runs/eco1.rst, runs/eco2.rst).
- ECO 2 (release 1.3): the second patch in eco/, reviewed (rows F1 to F5),
  made in metal alone from three spares on ECO 1's routed database with
  only Metal1 to Metal4 and Via1 to Via3 changed, its irq test failing on
  ECO 1 and passing on ECO 2, four planted faults caught, and its own
  sign-off configuration holding the base layers and the four upper layers
  (runs/eco2.rst).
- The ECO benches draw the same workload as the frozen bench, shown by a
  stimulus trace, and ECO 1's extra workload power is traced to its
  syndrome select.
- The final revision's setup target of release 1.3 (+0.543 ns), missed by
  0.7 ps in run R12, closed at its cause: the routed ECO stage steps a hold
  delay cell on a setup path under its target down to a smaller one while
  hold through it stays at 0.10 ns or more. On the final revision it took
  the ``s_axi_awvalid`` input cell from ``sg13g2_dlygate4sd3_1`` to
  ``sg13g2_dlygate4sd1_1``, and setup rose from +0.542 to +0.604 ns with hold
  unchanged (run V5, runs/spares.rst, "Hold cell on the input").
- Sign-off of all four from one ``make signoff`` build from an empty folder
  (run R13), own checks included, and release 1.3 at bc4bc62 with the
  release bars and the lock compared. Release 1.2 at d43f60a (run R11), 1.1 at
  3c27c63 (run R10), 1.0 at f451a0a (run R7).
- Hand-off views of all four built by ``make handoff``, with Liberty models
  for both modes at three corners, a LEF abstract that obstructs the whole
  die on Metal1 to TopMetal1, the same for the final revision and both
  ECOs, and the spare list (doc/integration.rst).
- CI on a fresh clone, with coverage and mutants, both ECOs' benches on
  fresh patched copies, the flood and ID tests on the frozen RTL, the irq
  test on ECO 1, and the spare checks on the placed base.

Release 1.2
-----------

Release 1.2 is commit d43f60a, signed off by run R11 at a8e174c and by the
release run with the release bars (``make signoff SIGNOFF_RELEASE=1``) at
d43f60a, which adds only the record and documents to a8e174c.
Run R11, one ``make signoff`` from an empty build folder with the
specification's locked limits beside the checkout, rebuilt both revisions
to GDS, built ECO 1 on the rebuilt final database, wrote the hand-off views
of all three and gave SIGNOFF PASS for the base, the final revision and
ECO 1 (29, 29 and 31 checks, the lock compared), with every own check
passing, the revision compares identical and ECO 1's LEF abstract equal to
the final revision's.

Release 1.2 adds ECO 1 and changes nothing in the base and final revisions,
which ``make`` rebuilds with the stage hashes of run R10. ECO 1 keeps the
last four of the eight syndrome entries for counted faults, so that a
quarantined stream or a stream's WLAST mismatches can no longer crowd out
other streams' faults, and its ID register reads revision 2 (interface
specification, "Syndrome reserve (ECO 1)").
The base and final figures of R11 are those of release 1.3 against release
1.2 above; ECO 1's run record is runs/eco1.rst.

Release 1.1
-----------

Release 1.1 is commit 3c27c63, signed off by run R10 at 0b78449: one
``make signoff`` from an empty build folder rebuilt both revisions to GDS
with hand-off views and gave SIGNOFF PASS for the base and the final
revision (28 checks each), with every own check passing and the revision
compare identical.

Release 1.1 replaces the clock network: the project's own tree
(flow/scripts/clock_tree.tcl, specification "Clock tree") in place of the
flow's tree builder, with the clock gates at their registers, a trunk from
each clock pin to its registers' centre and buffers sized by load and level.

Release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The targets of release 1.1 are set against release 1.0's figures at the same
limits and margins. Clock tree power is every buffer and inverter of the
clock network, trunks and dummy loads included, summed from sign-off's
per-instance power of the workload run by ``make report-clock-power``.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - base 1.0 (R7)
     - base 1.1 (R10)
     - final 1.0 (R7)
     - final 1.1 (R10)
   * - clock tree power
     - at most 12.7 mW base, 12.8 mW final
     - 21.21 mW
     - 6.51 mW
     - 21.50 mW
     - 6.49 mW
   * - clock tree cells
     -
     - 3,357, 2,624 of them ``buf_16``, 662 dummy loads
     - 1,430, none a dummy load or delay cell
     - 3,537
     - 1,508
   * - total power
     - below 1.0's
     - 65.48 mW
     - 50.45 mW
     - 66.08 mW
     - 50.64 mW
   * - setup WNS, slow
     - at least 1.0's
     - +0.083 ns
     - +0.441 ns
     - +0.382 ns
     - +0.593 ns
   * - hold WNS, fast
     - at least 1.0's
     - +0.029 ns
     - +0.053 ns
     - +0.044 ns
     - +0.060 ns
   * - mean register insertion, slow
     - below 1.0's
     - 2.29 ns
     - 1.90 ns
     - 2.38 ns
     - 1.97 ns
   * - SRAM clock lead
     - 0.35 to 0.47 ns
     - 0.35 to 0.47 ns
     - 0.37 to 0.44 ns
     - 0.25 to 0.40 ns
     - 0.38 to 0.45 ns
   * - sign-off clock skew, port skew
     -
     - 0.338, 0.168 ns
     - 0.671, 0.299 ns
     - 0.427, 0.127 ns
     - 0.714, 0.349 ns
   * - sign-off clock-pin slew, typical
     - at most 150 ps
     - 90 ps
     - 125 ps
     - 66 ps
     - 129 ps
   * - outline, pins, macros, grid
     - identical to 1.0's
     -
     - identical (``make compare-revisions`` of 1.0's base, built from f451a0a to global placement, against R10's base)
     -
     -

The run record "Clock network of release 1.1" (runs/clock_tree.rst) gives
the attempts, the failed runs R8 and R9, and the figures above with their
sources.

Release 1.0
-----------

Release 1.0 is commit f451a0a, signed off by run R7: ``make signoff`` from
an empty build folder at 672f82e built both revisions to GDS and gave
SIGNOFF PASS for the base and the final revision, with every own check
passing (runs/closure.rst).
Its figures are those of release 1.1 against release 1.0 above.

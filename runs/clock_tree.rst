Clock network of release 1.1
============================

Release 1.0 spent a third of its power in the clock tree. This record
measures that tree, follows the attempts that led to the project's own tree
(flow/scripts/clock_tree.tcl), and gives the figures of the run that
supports release 1.1. Every attempt was judged after the tree, with placement
parasitics and sign-off's wire scaling, before anything was routed. Power at
that stage is the estimate of ``make estimate-clock-power``: the typical
corner, placement parasitics, and the workload's activity from release 1.0's
sign-off run, each new tree cell taking the activity of the clock or gate
output above it. On release 1.0's own tree the estimate gave 21.09 mW where
sign-off's table gives 21.21 mW.

The release 1.0 tree
--------------------

``make report-clock-power`` sums sign-off's per-instance power of the
workload run (``build/so_REV/power/instances.tsv``) by group. The clock tree
is every buffer and inverter reached from a clock port through buffers,
inverters and clock gates, dummy loads included.

.. list-table:: Release 1.0 (run R7), sign-off's per-instance power, typical corner
   :header-rows: 1

   * - group
     - base cells
     - base mW
     - final cells
     - final mW
   * - SRAM macros
     - 11
     - 22.03
     - 11
     - 22.03
   * - clock tree
     - 3,357
     - 21.21
     - 3,537
     - 21.50
   * - clock gates
     - 259
     - 0.73
     - 323
     - 0.86
   * - registers
     - 8,183
     - 17.35
     - 8,705
     - 17.43
   * - other logic
     - 82,800
     - 4.16
     - 81,299
     - 4.25
   * - total
     -
     - 65.48
     -
     - 66.08

Of the base tree's 21.21 mW, 20.88 mW sat in 2,624 ``sg13g2_buf_16``.
The tree builder had inferred that one buffer and used it everywhere::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0011]  Clock net "clk" for macros has 255 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 605 sinks.

Below each clock gate it built an H-tree of its own, halving the sinks until
each region held at most eight: 15 buffers for a gate with 55 registers, and
three for each of the 128 ordering-count gates with five. A ``buf_16`` draws
0.075 pJ of internal energy per rising edge at the typical corner, four times
a ``buf_4``, and its input is 17 fF against 3.7 fF, so the buffers cost more
than the 8,000 register clock pins that they drive. The 605 free registers
were delayed to the depth of the gated branches by 66 delay buffers and 736
dummy loads.

Attempts
--------

**K1: the tree builder started at a trunk.**
A line of ``buf_8`` from the pin to the registers' centre, with the tree
builder given the trunk's end and every gated net over eight pins through
``-clk_nets``, a list of ``buf_2``, ``buf_4`` and ``buf_8``, and no dummy
loads. Power fell to 9.9 mW, but with the nets named the builder treats each
gated net as a tree of its own and balances none of them against the rest:
insertion 1.81 to 2.84 ns, 13 to 18 levels, and 15 nets with 16 pins, over
Liberty's fanout limit of 8. Dropped.

**K2: equal levels.**
The project's own tree (``clock_tree.tcl``): each gate's registers grouped in
eights by halving along the longer side, a buffer at each group's centre,
and the levels above joining gates, buffers and free registers that lie the
same number of cells above their registers. The first try started every
buffer at ``buf_2`` and sized by the transition at the buffer's own output:
the trunk was downsized to ``buf_2`` and the top levels drove 3 mm of wire
with 0.66 ns stages, so insertion reached 4.2 ns. Measuring the transition
at the farthest pin, a floor of ``buf_4``, a ``buf_16`` trunk and a
quarter-split distribution above the joined levels gave 2.29 ns mean
insertion at 6.4 mW, with the bank pins joined two levels above the
registers for their lead.

**K3: the clock gate stage.**
A ``sg13g2_slgcp_1`` has the output drive of a ``buf_1``. Driving its
branch directly, a gate took up to 0.42 ns and left transitions of 1.06 ns,
and the spread of insertion grew to 1.17 ns. Each gate now drives one buffer
placed beside it. The gates whose enables come from the ordering loop
(stall-queue entries, local read entries) were still checked against a clock
1.2 to 1.4 ns ahead of their registers, and missed by up to 0.02 ns after
the tree's repair. Those with less than 1.0 ns of enable slack with ideal
clocks now join one level late (4 gates in the base, 15 in the final
revision). A threshold of 1.5 ns moved 44 gates and pulled the register
mean late enough that a port register stood 0.35 ns from it, against the
0.27 ns that the tree is built to. Putting the buffer ahead of such a gate instead was tried
as well: the gate then drove its branch's long wires itself and took 1.3 ns.

**K4: balancing by size.**
Equal levels still differ in delay, 0.15 ns for a buffer with a few close
pins and 0.34 ns for one with eight spread ones. Level by level from the
trunk, each buffer is resized one step at a time, ``buf_1`` to ``buf_16``,
towards its level's median arrival at the pins it drives, and never past the
transition target. Mean insertion fell to 2.02 ns and its spread to 0.54 ns.
A last pass upsizes any buffer that a lower level's upsizing left over the
transition target (seven in the base).

.. list-table:: Base revision after the tree, placement parasitics, slow corner
   :header-rows: 1

   * - figure
     - release 1.0 (R7)
     - K1
     - K2
     - K3
     - K4 (release 1.1)
   * - clock tree power, estimate
     - 21.09 mW
     - 9.93 mW
     - 6.47 mW
     - 6.32 mW
     - 6.35 mW
   * - tree buffers, dummy loads
     - 2,534, 736
     - 1,997, 0
     - 1,390, 0
     - 1,396, 0
     - 1,395, 0
   * - cells from port to register
     - 11 to 15
     - 13 to 18
     - 9
     - 9
     - 9 to 10
   * - insertion, min / mean / max
     - 2.23 / 2.47 / 2.62 ns
     - 1.81 / 2.53 / 2.84 ns
     - 1.82 / 2.13 / 2.45 ns
     - 1.82 / 2.07 / 2.27 ns
     - 1.75 / 2.02 / 2.28 ns
   * - port register farthest from the register mean
     - 0.224 ns
     -
     -
     - 0.256 ns
     - 0.232 ns
   * - SRAM clock lead
     - 0.35 to 0.46 ns
     - 0.30 to 0.47 ns
     - 0.36 to 0.49 ns
     - 0.33 to 0.42 ns
     - 0.41 to 0.46 ns
   * - worst transition on the tree
     - 0.70 ns (root)
     - 0.49 ns
     - 0.28 ns
     - 0.25 ns
     - 0.25 ns
   * - setup WNS after the tree's repair
     - +0.104 ns
     - +0.100 ns
     - +0.068 ns
     - +0.003 ns
     - +0.108 ns
   * - hold buffers
     - 753
     - 1,093
     - 872
     - 613
     - 743

Insertion and skew are the project's clock report (``make report-clock``),
the midpoint of early and late arrival with derates. The K2 column is the
run with the bank pins joined at level 2 (the first with a balanced lead),
and K3 the run with the gate buffer beside the gate and no late gates. The
final revision after K4: 6.22 mW, insertion 1.81 to 2.39 ns (mean 2.08),
port register 0.267 ns from the mean, lead 0.35 to 0.44 ns, setup +0.101 ns,
723 hold buffers.

What was not judged here: routing, the routed extraction, and sign-off,
which come from run R8 below.

Run R8 (failed)
---------------

``make signoff`` from an empty build folder at 3a65c24 built both
revisions with the K4 tree. Global routing had no overflow, and detailed
routing took 10.8 minutes for the base and 20.6 for the final revision,
against 24.7 and 33.5 in run R7. Sign-off failed on both revisions, at once,
in every check that reads the netlist::

    ERROR rtl  yosys exited with 1: .../layout/final.v:40599: ERROR: Cannot add
      cell `\clock_clk_1' because a signal with the same name was already created
    FAIL  parasitics  slow_1p08V_125C: 1402 of 40203 loaded nets have no or
      partial parasitics (unrouted or open?): clock_hclk_28, clock_hclk_23, ...

The tree script had given each buffer and its output net the same name, and
so had the trunk. The written netlist then declares each name as a wire and
as an instance, which Yosys and Icarus refuse (the scan simulation failed on
the same lines), and the extracted parasitics of those 1,402 nets, the whole
tree, were not matched to them.
Since: instances are named ``clock_buffer_CLOCK_N`` and
``clock_trunk_CLOCK_N``, nets ``clock_net_CLOCK_N`` and
``clock_trunk_net_CLOCK_N``. A netlist written from the base tree of the fixed
script has no name among both its 5,438 wires and its 39,129 instances.

R8's timing figures (base setup +0.479 ns, hold +0.074 ns, insertion
1.17 ns) leave the tree's wires out and are not used anywhere. The checks
that read only the layout passed on both revisions: DRC, LVS, antennas,
routing, placement, grid, clock slew and port skew.

The same commit took the delay cells out of the bank drivers' sizes. In R8
the weakest of them (``dlygate4sd3``) drove the banks' clock pins with
0.22 to 0.25 ns of transition at the slow corner, over the tree's target,
and the drivers now choose from ``buf_1`` to ``buf_16`` within the target.

Run R9
------

``make signoff`` from an empty build folder at a429a4e. Both revisions
signed off, SIGNOFF PASS with 28 checks each, and every own check passed,
clock power included. The tree met every target of release 1.1 but one:
hold at the fast corner came out at +0.036 ns in the base and +0.021 ns in
the final revision, against release 1.0's +0.029 and +0.044 ns. The flow's
own reading of the routed database with sign-off's extraction had been
+0.025 and +0.021 ns, and the ECO stage repaired only negative hold.

.. list-table:: Run R9 against release 1.0, sign-off and the project's reports
   :header-rows: 1

   * - figure
     - base, 1.0 (R7)
     - base, R9
     - final, 1.0 (R7)
     - final, R9
   * - clock tree power (``make report-clock-power``)
     - 21.21 mW
     - 6.47 mW
     - 21.50 mW
     - 6.45 mW
   * - total power
     - 65.48 mW
     - 50.41 mW
     - 66.08 mW
     - 50.58 mW
   * - setup WNS, slow
     - +0.083 ns
     - +0.480 ns
     - +0.382 ns
     - +0.577 ns
   * - hold WNS, fast
     - +0.029 ns
     - +0.036 ns
     - +0.044 ns
     - +0.021 ns
   * - mean register insertion, slow (``make report-clock``)
     - 2.29 ns
     - 1.89 ns
     - 2.38 ns
     - 1.99 ns
   * - sign-off clock latency, skew, port skew
     - 2.369, 0.338, 0.168 ns
     - 1.975, 0.662, 0.293 ns
     - 2.466, 0.427, 0.127 ns
     - 2.077, 0.702, 0.345 ns
   * - sign-off clock-pin slew, typical
     - 90 ps
     - 131 ps
     - 66 ps
     - 130 ps
   * - SRAM clock lead (midpoints)
     - 0.35 to 0.47 ns
     - 0.38 to 0.52 ns
     - 0.25 to 0.40 ns
     - 0.37 to 0.58 ns
   * - routed cells
     - 42,133
     - 40,200
     - 47,033
     - 44,870

The lead still followed the spread of the level that the bank drivers join,
0.58 ns for the final revision's first pair. Both misses led to the
changes of 0b78449: bank drivers take up to two buffers of their own in
front where that brings the lead nearer 0.44 ns, and the routed ECO repairs
hold whenever it is under 0.05 ns, to 0.07 ns.

Run R10
-------

``make signoff`` from an empty build folder at 0b78449 rebuilt both
revisions to GDS with hand-off views at their pinned thread counts and
gave, in one run::

    SIGNOFF PASS agnomen_acu-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS agnomen_acu-final: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own check clock-power-base: PASS      (PASS clock tree power 6.510 mW, limit 12.700 mW)
    own check clock-power-final: PASS     (PASS clock tree power 6.490 mW, limit 12.800 mW)
    own check compare-revisions: PASS

with every other own check passing (four-state, scan shift, floorplan,
clock report, hand-off). The bank drivers took a buffer of their own in
front where that brought the lead nearer the target (three of the base's
six drivers, and three of the final revision's, one of them with two), and
the ECO stage repaired hold
after routing: from +0.030 to +0.053 ns in the base and from +0.017 to
+0.060 ns in the final revision, in the flow's reading with sign-off's
extraction, with setup unchanged (``FLW-0962`` and ``FLW-0964``).

.. list-table:: Release 1.1 (R10) against release 1.0 (R7)
   :header-rows: 1

   * - figure
     - target
     - base, 1.0
     - base, 1.1
     - final, 1.0
     - final, 1.1
   * - clock tree power
     - at most 12.7 / 12.8 mW
     - 21.21 mW
     - 6.51 mW
     - 21.50 mW
     - 6.49 mW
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
   * - SRAM clock lead (midpoints)
     - 0.35 to 0.47 ns
     - 0.35 to 0.47 ns
     - 0.37 to 0.44 ns
     - 0.25 to 0.40 ns
     - 0.38 to 0.45 ns
   * - sign-off clock skew, port skew
     - port skew within 0.5 ns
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
   * - clock tree cells
     -
     - 3,357
     - 1,430
     - 3,537
     - 1,508
   * - routed cells
     -
     - 42,133
     - 40,244
     - 47,033
     - 44,953

The clock tree of the base by master (``make report-clock-power``): 217
``buf_1`` (0.08 mW), 387 ``buf_2`` (1.56 mW), 639 ``buf_4`` (1.91 mW), 98
``buf_8`` (1.01 mW) and 89 ``buf_16`` (1.95 mW). Registers' own clock power,
17.14 mW, and the clock gates', 0.65 mW, are outside the tree and did not
change.

The outline, pins, macros and grid of release 1.0 were compared with R10's
base by ``make compare-revisions`` on release 1.0's base, built from
f451a0a in a checkout of its own as far as global placement (the stage that
the compare reads), against R10's base at the same stage::

    Compared: die and core, 486 rows, 734 block pins (2 supply pins with 27 shapes),
      11 macros with 33 supply pins, 2 supply nets with 30246 grid shapes (30246 distinct)
    Revision compare: identical

That build also showed that release 1.0 still builds. Both databases carry
the same placement stage hash (ff5e8464bd6807c8), since nothing up to
placement changed.

What was not measured for R10: the bank input slew per corner
(``make report-bank-pins``). The integration notes give R10's insertion,
skew and port arcs, the hand-session tables included. The skew doubled
against release 1.0 and is listed as open in the README.

Release 1.1
-----------

The record of run R10 was committed as 3c27c63, with documents only, and
``make signoff SIGNOFF_RELEASE=1`` at that commit, on R10's build folder,
found every layout stage unchanged by hash and gave::

    SIGNOFF PASS agnomen_acu-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS agnomen_acu-final: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with every own check passing again, the revision compare included. CI
(``.ci/run`` on a fresh clone with an empty home folder) passed its eight
steps at 3c27c63.

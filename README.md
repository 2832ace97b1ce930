# Agnomen-ACU

Agnomen-ACU is the stream-ID access-control unit between a secure SoC's DMA
switch and the memory side of that switch.
Every AXI4 read and write (32-bit address, 64-bit data, 6-bit ID, stream ID on
AxUSER) is checked in a fixed six-cycle walk against its stream's context and
ten region slots, held in 11 SRAM macros, and is then passed with its secure
bit rewritten, blocked, or faulted with a syndrome and an interrupt.
Contexts are written over an AHB-Lite port on its own clock.
The block is flat (`agnomen_acu`) in IHP SG13G2 at 137 MHz, built with
OpenROAD-flow-scripts and the project's own Tcl hooks, in two revisions that
share outline, pins, macros and grid: `base`, and `final` with stream
quarantine (define `ACU_QUARANTINE`). Both carry 91 clusters of spare
cells. ECO 1 (revision 2) is the final revision with a syndrome reserve,
made by a script on the final revision's routed database (eco/,
flow/scripts/eco1.tcl), and ECO 2 (revision 3) holds the interrupt after a
drop, made in metal alone from spare cells on ECO 1's routed database
(flow/scripts/eco2.tcl). The 160 MHz grade (`agnomen_acu_160`) is
revision 3 laid out afresh at 6.25 ns in the same outline.

<img src="runs/route_base.png" alt="Routed base revision" width="360">

The picture is the routed base revision of run R17: the ten slot banks in
five facing pairs along the east edge with their 20-row channels, the blocked
strips beyond the column's ends, the context bank in the south, and the logic
coloured by unit. runs/spares_base.png shows the spare clusters on release
1.3's layout.

## Status

**Status: signed off. Run R17, one `make signoff` at commit cfe055a from a clean checkout and an empty build folder, gives SIGNOFF PASS on base, final, ECO 1, ECO 2 and the 160 MHz grade, and every own check of every level passes in it.**
Each level's own checks are the four-state simulation, the scan shift
simulation of its own netlist and chains, the floorplan and spare check,
the clock tree report, the clock power report and the hand-off views.
The revision compares (base and final, the final revision against each ECO
and the grade, and release 1.2's base against the new base) find outline,
pins, macros and grid identical, and the ECOs' and the grade's LEF
abstracts equal the final revision's.
Later commits change only this README and the run records in runs/.
The table below gives R17's figures, which runs/signoff.csv records.

The latest named release is 1.3 (commit bc4bc62), whose local write store
has four places. Release 1.4, the 160 MHz grade, is not named, and the
release bars have not been run on R17's layouts.
RTL is frozen at 8393ad4 apart from the eight-place local write store
(49071d8), and the ECOs' changes are the patches eco/eco1.patch and
eco/eco2.patch.
Each release, with its runs and full tables, is in
[runs/releases.rst](runs/releases.rst), the chip team's notes are
[doc/integration.rst](doc/integration.rst) and the run table is
[runs/README.rst](runs/README.rst).

## Targets and results

Sign-off times the layout flat with its own extraction, 5% derates, and
capacitance scaled by 1.12 at the slow and 0.88 at the fast corner. A dash
means that no figure of that level is given here. The 160 MHz grade's targets are the
specification column's except where its cell gives its own.

| target | specification | base | final | ECO 1 | ECO 2 | 160 MHz grade | from |
| --- | --- | --- | --- | --- | --- | --- | --- |
| sign-off verdict; own checks | SIGNOFF PASS, same limits; the ECOs with frozen and equivalence included; every own check passes | PASS, 29 checks; 6 of 6 | PASS, 29 checks; 6 of 6 | PASS, 31 checks; 6 of 6 | PASS, 31 checks; 6 of 6 | PASS, 30 checks; 6 of 6 | `make signoff` (R17); the release bars not run |
| setup WNS, func, slow / typ / fast | at least 0 at 7.3 ns, 3% uncertainty; an ECO within 0.02 ns of the revision it starts from, or better | +0.491 / +1.948 / +2.586 ns | +0.632 / +1.895 / +2.594 ns | slow +0.6323 ns, 0.3 ps better than the final's +0.6320 ns | slow +0.6321 ns, 0.2 ps under ECO 1's | +0.054 / +1.057 / +1.644 ns at 6.25 ns | `signoff run` |
| hold WNS, func, slow / typ / fast | at least 0, 50 ps uncertainty; an ECO as for setup | +0.177 / +0.114 / +0.061 ns | +0.135 / +0.107 / +0.062 ns | fast +0.0624 ns, 0.2 ps better than the final's | fast +0.0624 ns (equal to ECO 1's) | +0.198 / +0.123 / +0.058 ns | `signoff run` |
| setup WNS, shift, slow / typ / fast | at least 0 at 40 ns | +4.125 / +5.425 / +6.176 ns | +4.337 / +5.498 / +6.146 ns | — | — | +2.112 / +3.740 / +4.678 ns | `signoff run` |
| hold WNS, shift, slow / typ / fast | at least 0 | +0.201 / +0.114 / +0.061 ns | +0.177 / +0.107 / +0.062 ns | — | — | +0.204 / +0.123 / +0.058 ns | `signoff run` |
| TNS; slew, capacitance, fanout, port buffers | 0; Liberty's and the SDC's limits, with the ECOs' port budgets (`irq` 10 ns on `hclk`) | 0 in every mode and corner; met | 0 in every mode and corner; met | met, port budgets included | met, port budgets included | 0 in every mode and corner; met | `signoff run` |
| checks, and W and R beats, per 1,000 cycles; check latency | 1,000, and 1,000 each; at most 6 cycles | 1,000, 1,000 and 1,000; 6 | 1,000, 1,000 and 1,000; 6 | 1,000, 1,000 and 1,000; 6 | 1,000, 1,000 and 1,000; 6 | 1,000, 1,000 and 1,000; 6, on the RTL and the netlist | bench, `+test=workload`; runs/signoff.csv for the ECOs |
| cells after synthesis; placed, then routed | about 29,500 (32,000 final) | 32,570; 37,200, then 40,502, and 2,002 spares | 37,249; 42,192, then 45,481, and 2,002 spares | 37,238; 45,495 routed | 37,275; 45,495 routed | 37,275; 43,481, then 46,806, and 2,002 spares | synthesis report, sign-off `size`, `3_place.odb`, `6_final.odb` |
| ECO change: cells moved, removed, resized; added; nets rerouted | 0; ECO 1 at most 14, ECO 2 none; at most 33 and 13 | — | — | 0 moved; 14 added; 32 nets | 0, 0, 0; none added (3 spares taken); 13 nets | — (laid out afresh) | sign-off `frozen` |
| utilization at first placement | 49% base, 53% final | 49.24%, 50.86% with the spares | 53.66%, 55.29% with the spares | — | — | 54.27%, 55.90% with the spares | `make check-floorplan` |
| spare cells | a cluster of each kind within 150 um of every cell, reachable without crossing a bank | 91 clusters, farthest cell 138.1 um | same clusters, farthest cell 138.6 um | — | — | same clusters, farthest cell 137.9 um | `make check-floorplan` |
| outline, pins, macros, grid | 1.3:1 tall rectangle; AXI4 west in the committed order, the rest north | die 1,331.52 x 1,731.24 um, core 1,312.32 x 1,716.12 um; 612 west on Metal3, 120 north | same; `make compare-revisions` finds outline, pins, macros and grid identical | identical to the final revision, LEF abstract too | identical to the final revision, LEF abstract too | identical to the final revision, LEF abstract too | flow/outline.mk, `make check-floorplan`, hand-off pin order, `make compare-revisions`, LEF diff |
| clock tree | fanout 8; clock-pin slew at most 150 ps (typical); port registers within 0.5 ns of the register mean | `clk` insertion 1.60 to 2.26 ns (mean 1.92), clock-pin slew 128 ps, port skew 0.337 ns | `clk` insertion 1.61 to 2.26 ns (mean 1.96), clock-pin slew 140 ps, port skew 0.370 ns | as the final revision, port skew 0.370 ns | as the final revision, port skew 0.370 ns | `clk` insertion 1.62 to 2.35 ns (mean 1.96), clock-pin slew 138 ps, port skew 0.365 ns | `make report-clock` (insertion), `signoff run` (slew, port skew) |
| DRC, LVS, antennas; static IR drop | no marker, every pin on its net; at most 3% per rail | 0 markers, LVS and antennas pass; 0.07% | 0 markers, LVS and antennas pass; 0.10% | 0 markers, LVS and antennas pass; 0.10% | 0 markers, LVS and antennas pass; 0.10% | 0 markers, LVS and antennas pass; 0.11% | `signoff run` |
| power on the workload (typical corner) | reported; the ECOs like for like | 49.90 mW | 50.74 mW | 51.25 mW | 51.25 mW | 58.88 mW; clock tree 7.35 mW of 8.28 allowed | `signoff run` |
| coverage; mutants | 90% lines and branches; 85% of 30, 70% of 20 control | 99.6% and 98.2%; 90% and 100% | 100% and 98.6%; 93% and 100% | 100% and 98.6%; 93% and 100% | 100% and 98.6%; 93% and 100% | 100% and 98.7%; 90% and 95% | `signoff run` |
| ECO tests | flood fails on the final revision, irq on ECO 1; faults in the changed logic caught | — | flood fails | flood passes, irq fails; 3 of 3 faults | both pass; 4 of 4 faults | planted change fails `equiv` | `tests/eco1/run_frozen.sh`, `tests/eco2/run_eco1.sh`, sign-off `bench` |
| ID | revision 0, 1, 2, 3 | — | 0x4143011A | 0x4143012A | 0x4143013A | 0x4143013A (revision 3) | bench, `+revision` |

Cell counts leave out the 11 macros and the fillers, and count the 2,002
spare cells apart. Region slots (10), scan chains, global-route overflow,
gate-level simulation, the ECOs' frozen layers and equivalence are in the
full tables of runs/releases.rst, with the insertion and skew definitions.

## What is open

- Three mutants survive on the base and two on the final revision and both
  ECOs: a footprint carry bit that only a 4 KB crossing reaches, which
  faults as illegal before any slot result is used; the reset of the
  syndrome drop counter's first synchronizer stage, which holds zero at
  release after a reset of the specification's minimum length; and, on the
  base only, a constant bit of the LOCK read-back that only a QCLEAR read
  shows, which the base answers with ERROR. No port that the specification
  fixes shows them (doc/spec.rst, "Test plan").
- The tree is balanced by buffer size only. In run R17 the port skew is
  0.337 ns on the base and 0.370 ns on the final revision, within the
  0.5 ns that sign-off allows in a block with macros but a larger share of
  the port budgets than release 1.0's, and the clock-pin slew is 128 and
  140 ps of the 150 ps allowed at the typical corner.
- Hold after routing still depends on the late-fix stage. In run R17 the
  final revision left routing with +0.044 ns in the flow's reading, and the
  stage's hold repair took it to +0.062 ns at sign-off.
- The base revision has no syndrome reserve, so a run of WLAST mismatches
  can still fill its FIFO and drop later counted faults until software pops
  (review row E7); the final revision can be crowded out by cause-5 and
  cause-6 syndromes the same way. ECO 1 is the fix, and the base layout was
  not changed.
- ECO 1 discards a refused cause-5 syndrome without any flag (review row
  E13, as the ECO plan asks), and software written to test the revision
  field for 1 would miss quarantine on ECOs 1 and 2 (row E8). The
  integration notes tell software to test for 1 or more.
- Only ECO 2's bench steps an overflow clear across a drop's arrival (row
  F4); the base, final and ECO 1 benches don't (row E11), and no syndrome
  is aimed at the two cycles after `hresetn` falls (row E12).
- The routing of ECO 1's and ECO 2's touched nets, and of nets that the
  router leaves in violation in the eco stage, runs on a scratch copy with
  every other net's wiring as obstructions and copies the wiring back by
  the project's own script (`eco_splice.py`), since the detailed router
  crashed with the held nets made special in place.
- Placed cells are about 25% over the plan's first estimate, in the ordering
  tracker and the W holding buffer; the specification gives the corrected
  plan ("Cell count").
- Release 1.4 (the 160 MHz grade) is not named. Four mutants survive on
  the grade: the footprint carry bit and the drop synchronizer's reset as
  on the final revision, a write pointer bit of the tracker's shadow queue,
  and a quarantine group decode stuck at 1 that only a clear of one group
  in the same cycle as another group's fault shows. The testbench is
  locked, so no test was added for them, and whether a port shows the last
  two has not been worked out.

What is closed, with the run that closed each item, is in
[runs/releases.rst](runs/releases.rst) ("Closed as of release 1.3").

## Using the repository

The test command is `make ci` (what `.ci/run` calls).

| command | what it does |
| --- | --- |
| `make ci` | bench, coverage, mutants and the four-state check of both revisions, of both ECOs' patched copies and of the 160 MHz grade's copy, ECO 1's flood and ID tests on the frozen RTL, ECO 2's irq test on ECO 1, the base flow through global placement with its checks (the spare checks among them), and early sign-off of the base's placement and the grade's floorplan |
| `make final REV=base` | the layout of one revision to GDS in build/REV, stage by stage (synth, floorplan, gpl, place, cts, grt, route, eco, final), each skipped while its inputs are unchanged; the eco stage repairs timing on the routed database and then routes any signal net that the router left in violation again, in Metal2 to Metal4 with every other net held |
| `make signoff` | both revisions rebuilt to GDS side by side, ECO 1 on the rebuilt final database and ECO 2 on ECO 1's, the 160 MHz grade once the base is done, `signoff run --record` on all five, and the project's own checks: four-state, scan shift, floorplan with the spares' reach, clock tree, clock power, hand-off views, the revision compares (release 1.2's base among them), and the ECOs' and the grade's LEF against the final revision's; `SIGNOFF_RELEASE=1` runs the release bars instead of recording |
| `make eco1` | ECO 1: the patched copy in build/eco1/src, its synthesis as the reference for equivalence, and flow/scripts/eco1.tcl on the final revision's routed database, then GDS (`REV=final BUILD_NAME=eco1` for the reports below) |
| `make eco2` | ECO 2: the doubly patched copy in build/eco2/src, its synthesis, ECO 1, and flow/scripts/eco2.tcl with the scratch routing and splice on ECO 1's routed database, then GDS and the compare with ECO 1's DEF (`REV=final BUILD_NAME=eco2` for the reports below) |
| `make grade160` | the 160 MHz grade: the copy in build/grade160/src with grade/grade160.patch after both ECO patches, then its layout to GDS with flow/grade160.mk and its own SDC (`REV=grade160` for the reports below) |
| `tests/eco1/run_frozen.sh`, `tests/eco2/run_eco1.sh` | ECO 1's bench on the frozen RTL (ID, and flood failing on the final revision), and ECO 2's bench on ECO 1 (ID, and irq failing there) |
| `tests/eco2/compare_stimulus.sh` | the workload and the frozen bench's runs traced through the frozen, ECO 1 and ECO 2 benches, which must match |
| `make eco1-picture REV=final BUILD_NAME=eco1`, `make eco2-picture REV=final BUILD_NAME=eco2`, `make spare-picture REV=base` | the pictures of ECO 1's cells, ECO 2's spares and the spare clusters into runs/ |
| `make check-floorplan REV=base` | holds the placed design to the floorplan and scan targets, and reports each cell's reach to the spares in build/REV/reports/spare_distance.txt |
| `make report-place`, `make report-cts REV=base` | timing after placement or the clock tree, with the SRAM endpoints |
| `make report-clock REV=base` | insertion delay, port-register skew, SRAM clock lead, fanout, slew and gated share |
| `make report-clock-power REV=base`, `make estimate-clock-power REV=base` | clock network power by group from sign-off's per-instance table (after a whole sign-off run), or estimated for a tree before routing |
| `make scan-sim REV=base`, `make test-scan-sim REV=base` | scan shift simulation of all eight chains, and its test on two broken netlists |
| `make compare-revisions`, `make test-compare-revisions` | outline, pins, macros and grid of the two revisions, and its test on a moved macro and pin |
| `make handoff REV=base` | GDS, LEF abstract (checked for the whole-die obstruction and TopMetal2), netlists with and without supplies, SPEF per corner, Liberty per corner for `func` and `shift`, SDC per mode, west pin order, spare list and a manifest in build/REV/handoff |
| `make report-parasitics REV=base`, `make report-bank-pins REV=base` | the flow's extraction against sign-off's SPEF, and the slew at every bank input per corner (after a whole sign-off run) |
| `make pictures REV=base`, `make clock-picture REV=grade160` | the routed layout by unit and the congestion map into runs/, and the registers by clock arrival |
| `make report-path-classes REV=grade160` | failing setup endpoints by path class, the SRAM cycles and the ordering loop, one corner per session with sign-off's SPEF (after a whole sign-off run) |
| `make model` | both Murphi models (needs the Debian package rumur) |

Each revision is built at its own thread count (8 for the base, 6 for the
final revision, 8 for the grade), because results repeat exactly only at
one thread count.

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT`), Yosys, Verilator, Icarus Verilog, KLayout and the `signoff`
command, which is the project's sign-off.
Only SIGNOFF PASS signs the design off.

| folder | contents |
| --- | --- |
| rtl/ | Verilog, one module per file |
| tb/, tests/ | testbench, generated decision vectors, four-state check, scan shift simulation, tests of the own checks, the ECOs' frozen-RTL scripts, stimulus trace and planted faults |
| eco/ | ECO 1's and ECO 2's patches to the RTL, bench and model |
| grade/ | the 160 MHz grade's timing patch to the RTL |
| model/ | reference model, vector generator, Murphi models |
| flow/ | ORFS configuration, constraints, Tcl hooks, west pin order |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, pictures and the sign-off record |

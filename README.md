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
(flow/scripts/eco2.tcl).

<img src="runs/route_base.png" alt="Routed base revision" width="360">

The picture is the routed base revision of run R12, whose layout R13
rebuilt unchanged (the same DEF): the ten slot banks in
five facing pairs along the east edge with their 20-row channels, the blocked
strips beyond the column's ends, the context bank in the south, and the logic
coloured by unit. runs/spares_base.png shows the spare clusters on the same
layout.

**Status: base, final, ECO 1 and ECO 2 signed off, every target of release 1.3 met. Release 1.3 is commit bc4bc62.**
One `make signoff` from an empty build folder at efaa5f3 (run R13), in a
checkout with the specification's locked limits beside it, rebuilt both
revisions to GDS with their spare cells, built ECO 1 on the rebuilt final
database and ECO 2 on ECO 1's, wrote the hand-off views of all four,
recorded sign-off's figures (runs/signoff.csv) and gave SIGNOFF PASS for
`-D variant=base`, `-D variant=final`, signoff/agnomen_acu_eco1.toml and
signoff/agnomen_acu_eco2.toml (29, 29, 31 and 31 checks, the lock compared), with
every own check passing, the revision compares identical (base and final,
final and each ECO, and release 1.2's base against the new base), and both
ECOs' LEF abstracts equal to the final revision's. At the release commit
bc4bc62, which adds only the record and documents, `make signoff
SIGNOFF_RELEASE=1` in the same checkout found every layout stage's inputs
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
alone from three spare cells: in revision 3 `irq` stays high after a drop
until software clears the overflow flag (interface specification,
"Interrupt after a drop (ECO 2)").

## Targets and results

Every figure below comes from run R13 (commit efaa5f3) unless the last
column says otherwise. Sign-off times the layout flat with its own
extraction, 5% derates, and capacitance scaled by 1.12 at the slow and 0.88
at the fast corner. Cell counts leave out the 11 macros and the fillers,
and count the 2,002 spare cells apart.

| target | specification | base | final | from |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS, same limits | PASS, 29 checks; 30 with the release bars | PASS, 29 checks; 30 with the release bars | `make signoff` (R13), `make signoff SIGNOFF_RELEASE=1` at bc4bc62 |
| setup WNS, func, slow / typ / fast | at least 0 at 7.3 ns, 3% uncertainty | +0.530 / +1.920 / +2.588 ns | +0.604 / +1.856 / +2.540 ns | `signoff run` |
| hold WNS, func, slow / typ / fast | at least 0, 50 ps uncertainty | +0.167 / +0.114 / +0.069 ns | +0.134 / +0.098 / +0.049 ns | `signoff run` |
| setup WNS, shift, slow / typ / fast | at least 0 at 40 ns | +3.861 / +5.285 / +6.083 ns | +4.278 / +5.431 / +6.063 ns | `signoff run` |
| hold WNS, shift, slow / typ / fast | at least 0 | +0.167 / +0.114 / +0.069 ns | +0.134 / +0.098 / +0.049 ns | `signoff run` |
| TNS | 0 | 0 in every mode and corner | 0 in every mode and corner | `signoff run` |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | met | met | `signoff run` |
| checks per 1,000 cycles | 1,000 | 1,000 | 1,000 | bench, `+test=workload` |
| W and R beats per 1,000 cycles | 1,000 each | 1,000 and 1,000 | 1,000 and 1,000 | bench, `+test=workload` |
| check latency | at most 6 cycles | 6 | 6 | bench, `+test=workload` |
| region slots | 10 to 14 | 10 | 10 | `REGION_SLOTS` |
| cells after synthesis | about 29,500 (32,000 final) | 32,305 (30,311 logic cells) | 36,884 (34,608 logic cells) | synthesis report, sign-off `size` |
| cells placed, then routed | about 29,500 (32,000 final) | 36,958, then 40,265, and 2,002 spares | 41,702, then 44,962, and 2,002 spares | `3_place.odb`, `6_final.odb` |
| utilization at first placement | 49% base, 53% final | 49.03%, 50.65% with the spares | 53.29%, 54.92% with the spares | `make check-floorplan` |
| spare cells | a cluster of each kind within 150 um of every cell, reachable without crossing a bank | 91 clusters, farthest cell 138.1 um | same clusters, farthest cell 138.2 um | `make check-floorplan` |
| outline | 1.3:1 tall rectangle | die 1,331.52 x 1,731.24 um, core 1,312.32 x 1,716.12 um | same; `make compare-revisions` finds outline, pins, macros and grid identical | flow/outline.mk |
| pins | AXI4 west in the committed order, the rest north | 612 west on Metal3, 120 north | same | `make check-floorplan`, hand-off pin order |
| scan | 8 chains, one clock each | 7 on `clk`, 1 on `hclk`; shift simulation passes, spare flops in no chain | same | `make scan-sim` |
| clock tree | fanout 8; clock-pin slew at most 150 ps (typical); port registers within 0.5 ns of the register mean | `clk` insertion 1.63 to 2.31 ns (mean 1.88), clock-pin slew 133 ps, port skew 0.265 ns | `clk` insertion 1.64 to 2.38 ns (mean 2.00), clock-pin slew 127 ps, port skew 0.377 ns | `make report-clock` (insertion), `signoff run` (slew, port skew) |
| global-route overflow | 0 | 0 | 0 | flow log |
| DRC, LVS, antennas | no marker, every pin on its net | 0 markers; LVS passes; antennas pass | same | `signoff run` |
| static IR drop | at most 3% per rail | 0.08% | 0.09% | `signoff run` |
| power | reported | 50.52 mW on the workload (typical corner) | 50.63 mW | `signoff run` |
| coverage | 90% lines and branches | 99.6% and 98.2% | 100% and 98.6% | `signoff run` |
| mutants | 85% of 30, 70% of 20 control | 90% and 100% | 93% and 100% | `signoff run` |
| gate-level simulation | bench on both netlists | passes, spares in the netlist | passes | `signoff run` |

Insertion is the project's clock report: the midpoint of the early and late
arrival with derates at the slow corner. Port skew is sign-off's: the largest
distance of a register on a port path from the registers' mean arrival.

### ECO 1 and ECO 2

ECO 1's targets are set against the final revision of the same release at
the same locked limits, and ECO 2's against ECO 1's. The goals on the
frozen figures were written from each gate list before the ECO's first run
on the release 1.3 databases.

| figure | target | final (R13) | ECO 1 (R13) | ECO 2 (R13) | from |
| --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS, frozen and equivalence included | PASS, 30 with the release bars | PASS, 32 with the release bars | PASS, 32 with the release bars | `make signoff` (R13), `SIGNOFF_RELEASE=1` at bc4bc62 |
| setup WNS, func, slow | within 0.02 ns of the revision it starts from, or better | +0.6036 ns | +0.6038 ns (0.2 ps better) | +0.6038 ns (equal) | `signoff run` |
| hold WNS, func, fast | the same | +0.049 ns | +0.049 ns (equal) | +0.049 ns (equal) | `signoff run` |
| TNS, slew, capacitance, fanout, port budgets (`irq` 10 ns on `hclk`) | 0, limits met | met | met | met | `signoff run` |
| cells moved, removed, resized | 0 | | 0 moved | 0, 0, 0 | sign-off `frozen` |
| cells added | ECO 1 at most 14, ECO 2 none | | 14 | 0 (3 spares taken) | sign-off `frozen` |
| nets rerouted | at most the gate list's: 33 and 13 | | 33 | 13 | sign-off `frozen` |
| frozen | placement and clock tree (ECO 1); base layers with fillers, Metal5, Via4, TopVia1 and TopMetal1 (ECO 2); ports, pins, pin order, outline (both) | | kept | kept; `eco2_changed.py` finds no component, special net or other net changed | sign-off `frozen`, flow/scripts/eco2_changed.py |
| outline, pins, macros, grid, LEF abstract | as in the final revision | | identical | identical | `make compare-revisions`, LEF diff |
| equivalence | with the resynthesized patched RTL | | passes | passes | sign-off `equiv`, `rtl` |
| bench, coverage, mutants | over their bars, faults in the changed logic caught | passes | passes; 100% lines, 98.6% branches, 93% mutants, 3 of 3 faults | passes; 100% lines, 98.6% branches, 93% mutants, 4 of 4 faults | `signoff run` |
| flood test, irq test | flood fails on the final revision, irq on ECO 1 | flood fails | flood passes, irq fails | both pass | `tests/eco1/run_frozen.sh`, `tests/eco2/run_eco1.sh`, sign-off `bench` |
| ID | revision 0, 1, 2, 3 | 0x4143011A | 0x4143012A | 0x4143013A | bench, `+revision` |
| power on the workload | reported, like for like | 50.63 mW | 51.16 mW | 51.16 mW | `signoff run` |

The three benches draw the same workload (runs/eco2.rst, "Workload stimulus
and power"). ECO 1's extra power is its own: its syndrome select passes the
fault syndrome to the FIFO entries' inputs whenever no WLAST mismatch
waits, so that bus follows every decision, where the final revision's held
the quiet mismatch syndrome. ECO 2 adds no switching logic of note. The run
records are runs/eco1.rst and runs/eco2.rst, with the gate lists, the
tool's lines and the failed runs.

<img src="runs/eco2_spares.png" alt="ECO 2 spares on ECO 1" width="300">

The spare clusters (teal) on ECO 2's routed database of run R13, and the three spares
that ECO 2 took in red, two of them in the same cluster under the north
edge beside the AHB-Lite slave. ECO 1's cells are shown in
runs/eco1_cells.png.

### Release 1.3 against release 1.2

| figure | target | base 1.2 (R11) | base 1.3 (R13) | final 1.2 (R11) | final 1.3 (R13) |
| --- | --- | --- | --- | --- | --- |
| setup WNS, slow | at least 1.2's less 0.05 ns: +0.391, +0.543 ns | +0.441 ns | +0.530 ns | +0.593 ns | +0.604 ns |
| hold WNS, fast | at least +0.040 ns | +0.053 ns | +0.069 ns | +0.060 ns | +0.049 ns |
| smallest bank input slew margin, slow / fast | at least 10% of the limit | 0.055 ns (9%) / 0.191 ns | 0.103 ns (17%) / 0.207 ns | 0.266 / 0.228 ns | 0.239 / 0.211 ns |
| clock tree power | at most 5% over 1.2's: 6.84, 6.81 mW | 6.510 mW | 6.553 mW | 6.49 mW | 6.450 mW |
| total power on the workload | reported | 50.45 mW | 50.52 mW | 50.64 mW | 50.63 mW |
| utilization at first placement | as before | 49.03% | 49.03%, 50.65% with spares | 53.29% | 53.29%, 54.92% with spares |
| sign-off clock skew, port skew | reported | 0.671, 0.299 ns | 0.730, 0.265 ns | 0.714, 0.349 ns | 0.783, 0.377 ns |
| sign-off clock-pin slew, typical | reported, at most 150 ps | 125 ps | 133 ps | 129 ps | 127 ps |
| outline, pins, macros, grid | identical to 1.2's base | | identical (`make signoff-compare-1.2`: 1.2's base built from d43f60a to global placement against R13's base) | | identical to the base |

### Release 1.1 against release 1.0

The targets of release 1.1 are set against release 1.0's figures at the same
limits and margins. Clock tree power is every buffer and inverter of the
clock network, trunks and dummy loads included, summed from sign-off's
per-instance power of the workload run by `make report-clock-power`.

| figure | target | base 1.0 (R7) | base 1.1 (R10) | final 1.0 (R7) | final 1.1 (R10) |
| --- | --- | --- | --- | --- | --- |
| clock tree power | at most 12.7 mW base, 12.8 mW final | 21.21 mW | 6.51 mW | 21.50 mW | 6.49 mW |
| clock tree cells | | 3,357, 2,624 of them `buf_16`, 662 dummy loads | 1,430, none a dummy load or delay cell | 3,537 | 1,508 |
| total power | below 1.0's | 65.48 mW | 50.45 mW | 66.08 mW | 50.64 mW |
| setup WNS, slow | at least 1.0's | +0.083 ns | +0.441 ns | +0.382 ns | +0.593 ns |
| hold WNS, fast | at least 1.0's | +0.029 ns | +0.053 ns | +0.044 ns | +0.060 ns |
| mean register insertion, slow | below 1.0's | 2.29 ns | 1.90 ns | 2.38 ns | 1.97 ns |
| SRAM clock lead | 0.35 to 0.47 ns | 0.35 to 0.47 ns | 0.37 to 0.44 ns | 0.25 to 0.40 ns | 0.38 to 0.45 ns |
| sign-off clock skew, port skew | | 0.338, 0.168 ns | 0.671, 0.299 ns | 0.427, 0.127 ns | 0.714, 0.349 ns |
| sign-off clock-pin slew, typical | at most 150 ps | 90 ps | 125 ps | 66 ps | 129 ps |
| outline, pins, macros, grid | identical to 1.0's | | identical (`make compare-revisions` of 1.0's base, built from f451a0a to global placement, against R10's base) | | |

The run record "Clock network of release 1.1" (runs/clock_tree.rst) gives
the attempts, the failed runs R8 and R9, and the figures above with their
sources.

## What is closed and what is open

Closed:

- Interface and register specification (with the outcome of a quarantine
  clear against walk entry), the specification with its floorplan, spare
  grid, clocking, clock tree, derived sizes, measured cell count per unit
  and test plan, integration notes, and the review table (doc/).
- Python reference model, generated decision vectors, two Murphi models with
  the quarantine lookup at E1 as built (`make model`, outside CI; the plan's
  E0 lookup is a negative run that fails).
- Full RTL of both revisions at `REGION_SLOTS` = 10, frozen at 8393ad4.
- Self-checking testbench on both revisions, with the reset tests of the
  requirements, the clear-against-entry case and coverage, mutants and
  gate-level simulation over their bars.
- Constraints for `func` and `shift`, and the flow to GDS for both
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
- The base's A_WEN of `gen_slot_ram[3]`, 9% of its slew limit in release
  1.2, closed at its cause: the routed ECO stage sizes up the driver of any
  bank input over 90% of the limit. In runs R12 and R13 the pin reads 0.492 ns
  (margin 17%) on the new placement, so the base's stage had nothing to
  size, and the final revision's stage sized up the driver of
  `gen_slot_ram[9]` A_WEN, which routing had left at the limit; every bank
  input of all four keeps at least 0.103 ns (17%) at the slow corner and
  0.207 ns at the fast one (`make report-bank-pins`, runs/closure.rst).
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
  the `s_axi_awvalid` input cell from `sg13g2_dlygate4sd3_1` to
  `sg13g2_dlygate4sd1_1`, and setup rose from +0.542 to +0.604 ns with hold
  unchanged (run V5, runs/spares.rst, "Hold cell on the input").
- Sign-off of all four from one `make signoff` build from an empty folder
  (run R13), own checks included, and release 1.3 at bc4bc62 with the
  release bars and the lock compared. Release 1.2 at d43f60a (run R11), 1.1 at
  3c27c63 (run R10), 1.0 at f451a0a (run R7).
- Hand-off views of all four built by `make handoff`, with Liberty models
  for both modes at three corners, a LEF abstract that obstructs the whole
  die on Metal1 to TopMetal1, the same for the final revision and both
  ECOs, and the spare list (doc/integration.rst).
- CI on a fresh clone, with coverage and mutants, both ECOs' benches on
  fresh patched copies, the flood and ID tests on the frozen RTL, the irq
  test on ECO 1, and the spare checks on the placed base.

Open:

- Three mutants survive on the base and two on the final revision and both
  ECOs: a footprint carry bit that only a 4 KB crossing reaches, which
  faults as illegal before any slot result is used; the reset of the
  syndrome drop counter's first synchronizer stage, which holds zero at
  release after a reset of the specification's minimum length; and, on the
  base only, a constant bit of the LOCK read-back that only a QCLEAR read
  shows, which the base answers with ERROR. No port that the specification
  fixes shows them (doc/spec.rst, "Test plan").
- The tree is balanced by buffer size only: sign-off's clock skew is 0.73
  and 0.78 ns and the port skew 0.27 and 0.38 ns, within the 0.5 ns that
  sign-off allows in a block with macros but a larger share of the port
  budgets than release 1.0's. The clock-pin slew is 133 and 127 ps of the
  150 ps allowed at the typical corner.
- Hold after routing still depends on the late-fix stage: the final
  revision left routing with +0.007 ns in the flow's reading, and the
  stage's hold repair took it to +0.049 ns at sign-off, 9 ps over the
  release target.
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
- ECO 1's placement keeps new cells two sites from other nets' Metal2 and
  vias and repeats when the router still moves another net; it needed two
  rounds in release 1.3, and nothing bounds the rounds that another change
  would need.
- ECO 2's routing of the touched nets runs on a scratch copy with every
  other net's wiring as obstructions and copies the wiring back by the
  project's own script (`eco2_splice.py`), since the detailed router
  crashed with the held nets made special in place; another metal-only
  change would use the same scripts.
- Placed cells are about 25% over the plan's first estimate, in the ordering
  tracker and the W holding buffer; the specification gives the corrected
  plan ("Cell count").

## Using the repository

The test command is `make ci` (what `.ci/run` calls).

| command | what it does |
| --- | --- |
| `make ci` | bench, coverage, mutants and the four-state check of both revisions and of both ECOs' patched copies, ECO 1's flood and ID tests on the frozen RTL, ECO 2's irq test on ECO 1, the base flow through global placement with its checks (the spare checks among them), and early sign-off |
| `make final REV=base` | the layout of one revision to GDS in build/REV, stage by stage (synth, floorplan, gpl, place, cts, grt, route, eco, final), each skipped while its inputs are unchanged |
| `make signoff` | both revisions rebuilt to GDS side by side, ECO 1 on the rebuilt final database and ECO 2 on ECO 1's, `signoff run --record` on all four, and the project's own checks: four-state, scan shift, floorplan with the spares' reach, clock tree, clock power, hand-off views, the revision compares (release 1.2's base among them) and both ECOs' LEF against the final revision's; `SIGNOFF_RELEASE=1` runs the release bars instead of recording |
| `make eco1` | ECO 1: the patched copy in build/eco1/src, its synthesis as the reference for equivalence, and flow/scripts/eco1.tcl on the final revision's routed database, then GDS (`REV=final BUILD_NAME=eco1` for the reports below) |
| `make eco2` | ECO 2: the doubly patched copy in build/eco2/src, its synthesis, ECO 1, and flow/scripts/eco2.tcl with the scratch routing and splice on ECO 1's routed database, then GDS and the compare with ECO 1's DEF (`REV=final BUILD_NAME=eco2` for the reports below) |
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
| `make pictures REV=base` | the routed layout by unit and the congestion map into runs/ |
| `make model` | both Murphi models (needs the Debian package rumur) |

Each revision is built at its own thread count (8 for the base, 6 for the
final revision), because results repeat exactly only at one thread count.

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT`), Yosys, Verilator, Icarus Verilog, KLayout and the `signoff`
command, which is the project's sign-off.
Only SIGNOFF PASS signs the design off.

| folder | contents |
| --- | --- |
| rtl/ | Verilog, one module per file |
| tb/, tests/ | testbench, generated decision vectors, four-state check, scan shift simulation, tests of the own checks, the ECOs' frozen-RTL scripts, stimulus trace and planted faults |
| eco/ | ECO 1's and ECO 2's patches to the RTL, bench and model |
| model/ | reference model, vector generator, Murphi models |
| flow/ | ORFS configuration, constraints, Tcl hooks, west pin order |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, pictures and the sign-off record |

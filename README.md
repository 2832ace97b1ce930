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
quarantine (define `ACU_QUARANTINE`).

<img src="runs/route_base.png" alt="Routed base revision" width="360">

The picture is the routed base revision of run R10: the ten slot banks in
five facing pairs along the east edge with their 20-row channels, the blocked
strips beyond the column's ends, the context bank in the south, and the logic
coloured by unit.

**Status: both revisions signed off. Release 1.1 is commit 3c27c63.**
One `make signoff` from an empty build folder at 0b78449 (run R10) rebuilt
both revisions to GDS with hand-off views, recorded sign-off's figures
(runs/signoff.csv) and gave SIGNOFF PASS for `-D variant=base` and
`-D variant=final` (28 checks each), with every own check passing and the
revision compare identical. At the release commit 3c27c63, which adds only
the record and documents, `make signoff SIGNOFF_RELEASE=1` found every
layout stage's inputs unchanged by hash and gave SIGNOFF PASS for both
revisions with the release bars (29 checks each, figures compared with the
record), and every own check passed again. Release 1.0 is commit f451a0a
(run R7), the previous release. Nothing stands in signoff/pending. RTL is
frozen at 8393ad4, and the outline with it.

Release 1.1 replaces the clock network: the project's own tree
(flow/scripts/clock_tree.tcl, specification "Clock tree") in place of the
flow's tree builder, with the clock gates at their registers, a trunk from
each clock pin to its registers' centre and buffers sized by load and level.

## Targets and results

Every figure below comes from run R10 (commit 0b78449) unless the last
column says otherwise. Sign-off times the layout flat with its own
extraction, 5% derates, and capacitance scaled by 1.12 at the slow and 0.88
at the fast corner. Cell counts leave out the 11 macros and the fillers.

| target | specification | base | final | from |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS, same limits | PASS, 29 checks with the release bars | PASS, 29 checks with the release bars | `make signoff SIGNOFF_RELEASE=1` at 3c27c63 |
| setup WNS, func, slow / typ / fast | at least 0 at 7.3 ns, 3% uncertainty | +0.441 / +1.881 / +2.568 ns | +0.593 / +1.867 / +2.548 ns | `signoff run` |
| hold WNS, func, slow / typ / fast | at least 0, 50 ps uncertainty | +0.104 / +0.091 / +0.053 ns | +0.167 / +0.111 / +0.060 ns | `signoff run` |
| setup WNS, shift, slow / typ / fast | at least 0 at 40 ns | +3.901 / +5.306 / +6.095 ns | +4.351 / +5.480 / +6.078 ns | `signoff run` |
| hold WNS, shift, slow / typ / fast | at least 0 | +0.104 / +0.091 / +0.053 ns | +0.167 / +0.111 / +0.060 ns | `signoff run` |
| TNS | 0 | 0 in every mode and corner | 0 in every mode and corner | `signoff run` |
| slew, capacitance, fanout, port buffers | Liberty's and the SDC's limits | met | met | `signoff run` |
| checks per 1,000 cycles | 1,000 | 1,000 | 1,000 | bench, `+test=workload` |
| W and R beats per 1,000 cycles | 1,000 each | 1,000 and 1,000 | 1,000 and 1,000 | bench, `+test=workload` |
| check latency | at most 6 cycles | 6 | 6 | bench, `+test=workload` |
| region slots | 10 to 14 | 10 | 10 | `REGION_SLOTS` |
| cells after synthesis | about 29,500 (32,000 final) | 32,305 (30,311 logic cells) | 36,884 (34,608 logic cells) | synthesis report, sign-off `size` |
| cells placed, then routed | about 29,500 (32,000 final) | 36,958, then 40,244 | 41,702, then 44,953 | `3_place.odb`, `6_final.odb` |
| utilization at first placement | 49% base, 53% final | 49.03% | 53.29% | `make check-floorplan` |
| outline | 1.3:1 tall rectangle | die 1,331.52 x 1,731.24 um, core 1,312.32 x 1,716.12 um | same; `make compare-revisions` finds outline, pins, macros and grid identical | flow/outline.mk |
| pins | AXI4 west in the committed order, the rest north | 612 west on Metal3, 120 north | same | `make check-floorplan`, hand-off pin order |
| scan | 8 chains, one clock each | 7 on `clk`, 1 on `hclk`; shift simulation passes | same; shift simulation passes | `make scan-sim` |
| clock tree | fanout 8; clock-pin slew at most 150 ps (typical); port registers within 0.5 ns of the register mean | `clk` insertion 1.55 to 2.17 ns (mean 1.90), 9 to 10 cells, clock-pin slew 125 ps, port skew 0.299 ns | `clk` insertion 1.64 to 2.32 ns (mean 1.97), clock-pin slew 129 ps, port skew 0.349 ns | `make report-clock` (insertion), `signoff run` (slew, port skew) |
| global-route overflow | 0 | 0 | 0 | flow log |
| DRC, LVS, antennas | no marker, every pin on its net | 0 markers; LVS passes; antennas pass | same | `signoff run` |
| static IR drop | at most 3% per rail | 0.08% | 0.09% | `signoff run` |
| power | reported | 50.45 mW on the workload (typical corner) | 50.64 mW | `signoff run` |
| coverage | 90% lines and branches | 99.6% and 98.2% | 100% and 98.6% | `signoff run` |
| mutants | 85% of 30, 70% of 20 control | 90% and 100% | 93% and 100% | `signoff run` |
| gate-level simulation | bench on both netlists | passes | passes | `signoff run` |

Insertion is the project's clock report: the midpoint of the early and late
arrival with derates at the slow corner. Port skew is sign-off's: the largest
distance of a register on a port path from the registers' mean arrival. The
project's report gives the same measure at midpoints (0.271 and 0.329 ns)
and the range of the port registers' arrivals (0.509 and 0.429 ns).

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
  clear against walk entry), the specification with its floorplan, clocking,
  clock tree, derived sizes, measured cell count per unit and test plan,
  integration notes, and the review table (doc/).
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
  late-fix ECO stage with sign-off's extraction, a hold margin and a guard
  (runs/closure.rst, runs/clock_tree.rst).
- Release 1.1's clock network: clock tree power 6.5 mW in both revisions
  against 21.2 and 21.5 mW, every timing target of the release met.
- Sign-off of both revisions from one `make signoff` build from an empty
  folder (run R10), own checks included, and release 1.1 at 3c27c63 with the
  release bars. Release 1.0 at f451a0a (run R7).
- Hand-off views of both revisions built by `make handoff`, with Liberty
  models for both modes at three corners, and a LEF abstract that obstructs
  the whole die on Metal1 to TopMetal1 (doc/integration.rst).
- CI on a fresh clone, with coverage and mutants.

Open:

- Three mutants survive on the base and two on the final revision: a
  footprint carry bit that only a 4 KB crossing reaches, which faults as
  illegal before any slot result is used; the reset of the syndrome drop
  counter's first synchronizer stage, which holds zero at release after a
  reset of the specification's minimum length; and, on the base only, a
  constant bit of the LOCK read-back that only a QCLEAR read shows, which the
  base answers with ERROR. No port that the specification fixes shows them
  (doc/spec.rst, "Test plan").
- The new tree is balanced by buffer size only, and its skew is twice
  release 1.0's: sign-off's clock skew is 0.67 and 0.71 ns and the port
  skew 0.30 and 0.35 ns, within the 0.5 ns that sign-off allows in a block
  with macros but a larger share of the port budgets. The clock-pin slew is
  125 and 129 ps of the 150 ps allowed at the typical corner.
- Hold after routing still depends on the ECO stage: run R9 left the base at
  +0.036 ns and the final revision at +0.021 ns, and the ECO's hold repair,
  triggered under 0.05 ns, took the final revision of R10 from +0.017 ns
  (flow's reading) to +0.060 ns at sign-off.
- The slew at the bank inputs per corner (`make report-bank-pins`) was not
  measured again for R10. It needs a sign-off run's SPEF in build/so_REV.
- Placed cells are about 25% over the plan's first estimate, in the ordering
  tracker and the W holding buffer; the specification gives the corrected
  plan ("Cell count").

## Using the repository

The test command is `make ci` (what `.ci/run` calls).

| command | what it does |
| --- | --- |
| `make ci` | bench, coverage, mutants and the four-state check of both revisions, the base flow through global placement with its checks, and early sign-off |
| `make final REV=base` | the layout of one revision to GDS in build/REV, stage by stage (synth, floorplan, gpl, place, cts, grt, route, eco, final), each skipped while its inputs are unchanged |
| `make signoff` | both revisions rebuilt to GDS side by side, `signoff run --record` on each, and the project's own checks: four-state, scan shift, floorplan, clock tree, clock power, hand-off views and the revision compare; `SIGNOFF_RELEASE=1` runs the release bars instead of recording |
| `make check-floorplan REV=base` | holds the placed design to the floorplan and scan targets |
| `make report-place`, `make report-cts REV=base` | timing after placement or the clock tree, with the SRAM endpoints |
| `make report-clock REV=base` | insertion delay, port-register skew, SRAM clock lead, fanout, slew and gated share |
| `make report-clock-power REV=base`, `make estimate-clock-power REV=base` | clock network power by group from sign-off's per-instance table (after a whole sign-off run), or estimated for a tree before routing |
| `make scan-sim REV=base`, `make test-scan-sim REV=base` | scan shift simulation of all eight chains, and its test on two broken netlists |
| `make compare-revisions`, `make test-compare-revisions` | outline, pins, macros and grid of the two revisions, and its test on a moved macro and pin |
| `make handoff REV=base` | GDS, LEF abstract (checked for the whole-die obstruction and TopMetal2), netlists with and without supplies, SPEF per corner, Liberty per corner for `func` and `shift`, SDC per mode, west pin order and a manifest in build/REV/handoff |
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
| tb/, tests/ | testbench, generated decision vectors, four-state check, scan shift simulation, tests of the own checks |
| model/ | reference model, vector generator, Murphi models |
| flow/ | ORFS configuration, constraints, Tcl hooks, west pin order |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, pictures and the sign-off record |

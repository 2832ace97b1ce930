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

![Base revision after routing](runs/route_base.png)

The picture is the routed base revision: the ten slot banks in five facing
pairs along the east edge with their 20-row channels (fillers in grey), the
blocked strips beyond the column's ends, the context bank in the south, and
the logic coloured by unit.

**Status: not signed off.**
Both revisions are routed to GDS and have had a whole `signoff run`.
What each run still misses stands in signoff/pending and in the table below.
RTL freeze is declared at commit 8393ad4, with the outline fixed
(doc/spec.rst, "Floorplan" and "Sizes and margins").

## Targets and results

Base figures come from run R3 and final figures from run R3 of the final
revision (runs/slots_and_trees.rst), both with the RTL frozen at 8393ad4,
judged by a whole `signoff run` (extracted parasitics, 5% derates, slow
corner with 12% more capacitance). Cell counts leave out the 11 macros and
the fillers.

| target | specification | base | final | from |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | FAIL on `electrical` only (signoff/pending) | FAIL on slack, electrical, structure, equiv, rtl and antenna, all from its ECO stage (signoff/pending) | `signoff run` |
| placed WNS and TNS, func, slow | within about 5% of 7.3 ns | +0.071 ns, 0 ns | -0.000 ns, 0 ns | `make report-place` (global placement, ideal clocks) |
| setup WNS, func, slow / typ / fast | at least 0 at 7.3 ns | +0.144 / +1.805 / +2.511 ns | -1.618 / +1.679 / +2.471 ns | `signoff run` |
| hold WNS, func, slow / typ / fast | at least 0, 50 ps uncertainty | +0.140 / +0.079 / +0.024 ns | +0.153 / +0.062 / +0.021 ns | `signoff run` |
| setup WNS, shift, slow / typ / fast | at least 0 at 40 ns | +4.026 / +5.306 / +6.050 ns | +4.254 / +5.430 / +6.070 ns | `signoff run` |
| hold WNS, shift, slow / typ / fast | at least 0 | +0.140 / +0.079 / +0.024 ns | +0.159 / +0.100 / +0.045 ns | `signoff run` |
| TNS | 0 | 0 in every mode and corner | -34.95 ns on 42 endpoints, func slow; 0 elsewhere | `signoff run` |
| checks per 1,000 cycles | 1,000 | 1,000 | 1,000 | bench, `+test=workload` |
| W and R beats per 1,000 cycles | 1,000 each | 1,000 and 1,000 | 1,000 and 1,000 | bench, `+test=workload` |
| check latency | at most 6 cycles | 6 | 6 | bench, `+test=workload` |
| region slots | 10 to 14 | 10 | 10 | `REGION_SLOTS` |
| cells after synthesis | about 29,500 (32,000 final) | 32,305 (30,311 logic cells) | 36,895 | sign-off `size`, `synth_stat.txt` |
| cells placed, then routed | about 29,500 (32,000 final) | 36,852, then 42,580 | 41,535, then 47,578 | `make check-floorplan`, sign-off `placement` |
| utilization at first placement | 49% base, 53% final | 49.02% | 53.28% | `make check-floorplan` |
| outline | 1.3:1 tall rectangle | die 1,331.52 x 1,731.24 um, core 1,312.32 x 1,716.12 um | same, `make compare-revisions` identical | flow/outline.mk |
| pins | AXI4 west in the committed order, the rest north | 612 west, 120 north | same | `make check-floorplan` |
| scan | 8 chains, one clock each | 7 on `clk` (1,142 or 1,143), 1 on `hclk` (185); shift simulation passes | 7 on `clk` (1,217 or 1,218), 1 on `hclk` (185); shift simulation fails on chain 5 (`scan_out[5]` unknown) | `make scan-sim` |
| clock tree | fanout 8, gated share above 80% | insertion 2.51 to 2.85 ns, port skew 0.30 ns, SRAM lead 0.27 to 0.44 ns, 92.4% gated | insertion 2.54 to 3.00 ns, port skew 0.33 ns, SRAM lead 0.29 to 0.40 ns, 92.8% gated | `make report-clock` |
| global-route overflow | 0 | 0 | 0 | flow log, runs/slots_and_trees.rst |
| DRC, LVS | no marker, every pin on its net | 0 markers; LVS passes | 0 markers; LVS passes | `signoff run` |
| static IR drop | at most 3% per rail | 0.12% | 0.14% | `signoff run` |
| power | reported | 68.9 mW on the workload | 69.0 mW on the workload | `signoff run` |
| coverage | 90% lines and branches | 99.6% and 98.2% | 100% and 98.6% | `signoff run` |
| mutants | 85% of 30, 70% of 20 control | 90% and 90% | 93% and 90% | `signoff run` |
| gate-level simulation | bench on both netlists | passes | passes | `signoff run` |


## What is closed and what is open

Closed, with the commit that landed it:

- Interface and register specification, the specification with its floorplan,
  clocking and derived sizes, integration notes, and the review table, which
  also covers the five changes made after the plan review (doc/).
- Python reference model, generated decision vectors, two Murphi models
  (`make model`, outside CI).
- Full RTL of both revisions at `REGION_SLOTS` = 10, the count in the
  accepted range nearest the planned 29,500 cells (3e68e78). Sign-off counts
  30,311 logic cells in the base.
- Self-checking testbench, eleven runs, passing on both revisions, with
  coverage, mutants and gate-level simulation over their bars.
- Constraints for `func` and `shift`; the flow to GDS for both revisions,
  with the SRAM clocks 0.33 to 0.45 ns ahead of the registers on their own
  buffers, diodes at the SRAM inputs, margins for sign-off's RC at global
  route and a scripted timing ECO stage on the routed database.
- Outline fixed at RTL freeze (8393ad4): die 1,331.52 x 1,731.24 um, 49.02%
  for the base and 53.28% for the final revision at their first placement.
- Own checks, each seen to fail on a bad input: floorplan and scan check
  (moved pin), revision compare (moved macro, moved pin), scan shift
  simulation (dropped flop, swapped scan inputs), clock tree report (database
  without a tree), four-state check (unknown valids). On the routed
  databases the revision compare finds the two identical, and the scan
  shift simulation passes on the base and fails on the final revision's
  chain 5 (see above).
- CI on a fresh clone, with coverage from freeze on.

Open:

- Sign-off: the misses of the whole runs stand in signoff/pending, with their
  figures (see the table above). The base misses only `electrical`: the
  write-data slew at 86 bank pins (0.81 ns against 0.595 ns), one 316 fF
  output, and the eight `scan_out` ports without a buffer.
- The final revision's run R3 went through the committed ECO stage, which
  damaged it: its `repair_design` buffers cost the entry cycle 1.6 ns, its
  `scan_out` buffer left two drivers on `scan_out[5]` (structure, equiv, rtl
  and the scan shift simulation fail on it), and its rerouted nets got no
  antenna repair. The port-buffer fault is fixed in the script but not yet
  run; the other two need changes to the ECO stage. A rebuild of the base
  from a clean checkout goes through the same ECO stage (run R4, set aside),
  so the base figures are reproduced only with the ECO stage of R3's time
  (runs/slots_and_trees.rst).
- Placed cells are about 25% over the plan's 29,500 as the flow counts them
  (clock, hold and repair buffers, diodes and ties included); the excess is
  in the ordering tracker and the W holding buffer.
- The Murphi pipeline model still has the quarantine lookup at E0, where the
  RTL now has it at E1, and no bench step puts a check on the exact edge of a
  quarantine clear.
- Five mutants survive on the base (45 of 50 caught): a footprint carry bit
  that a 4 KB crossing already covers, the reset of the syndrome drop
  counter's first synchronizer stage, a constant bit of the LOCK read-back,
  the timing of ERROR during the scrub, and the turn flop between local read
  and write pushes. They show no effect at the ports that the specification
  fixes, and no better test has been found yet.
- The Liberty views of the hand-off are written for `func` mode only.
- The header comment of flow/scripts/floorplan.tcl still speaks of twelve
  banks; it is left until the next floorplan change, because the stage hash
  follows the file's text.


## Using the repository

The test command is `make ci` (what `.ci/run` calls).

| command | what it does |
| --- | --- |
| `make ci` | bench, coverage, mutants and the four-state check of both revisions, the base flow through global placement with its checks, and early sign-off |
| `make final REV=base` | the layout of one revision to GDS in build/REV, stage by stage (synth, floorplan, gpl, place, cts, grt, route, eco, final), each skipped while its inputs are unchanged |
| `make signoff` | both revisions rebuilt to GDS, `signoff run` on each, and the project's own checks: four-state, scan shift, floorplan, clock tree, hand-off views and the revision compare |
| `make check-floorplan REV=base` | holds the placed design to the floorplan and scan targets |
| `make report-place`, `make report-cts REV=base` | timing after placement or the clock tree, with the SRAM endpoints |
| `make report-clock REV=base` | insertion delay, port-register skew, SRAM clock lead, fanout, slew and gated share |
| `make scan-sim REV=base`, `make test-scan-sim REV=base` | scan shift simulation of all eight chains, and its test on two broken netlists |
| `make compare-revisions`, `make test-compare-revisions` | outline, pins, macros and grid of the two revisions, and its test on a moved macro and pin |
| `make handoff REV=base` | GDS, LEF abstract, netlists, SPEF, Liberty per corner and SDC per mode in build/REV/handoff |
| `make model` | both Murphi models (needs the Debian package rumur) |

Each revision is built at its own thread count (8 for the base, 4 for the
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

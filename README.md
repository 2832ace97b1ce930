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
quarantine (define `ACU_QUARANTINE`). ECO 1 (revision 2) is the final
revision with a syndrome reserve, made by a script on the final revision's
routed database (eco/, flow/scripts/eco1.tcl).

<img src="runs/route_base.png" alt="Routed base revision" width="360">

The picture is the routed base revision of run R10: the ten slot banks in
five facing pairs along the east edge with their 20-row channels, the blocked
strips beyond the column's ends, the context bank in the south, and the logic
coloured by unit.

**Status: base, final and ECO 1 signed off. Release 1.2 is commit d43f60a.**
One `make signoff` from an empty build folder at a8e174c (run R11), in a
checkout with the specification's locked limits beside it, rebuilt both
revisions to GDS, built ECO 1 on the rebuilt final database, wrote the
hand-off views of all three, recorded sign-off's figures (runs/signoff.csv)
and gave SIGNOFF PASS for `-D variant=base`, `-D variant=final` and
signoff/agnomen_acu_eco1.toml (29, 29 and 31 checks, the lock compared),
with every own check passing, the revision compares identical and ECO 1's
LEF abstract equal to the final revision's. At the release commit d43f60a,
which adds only the record and documents, `make signoff SIGNOFF_RELEASE=1`
in the same checkout found every layout stage's inputs unchanged by hash and
gave SIGNOFF PASS for all three with the release bars (30, 30 and 32
checks, the lock and the record compared), and every own check passed
again. Release 1.1 (3c27c63, run R10) and release 1.0 (f451a0a, run R7) are
the previous releases. Nothing stands in signoff/pending. RTL is frozen at
8393ad4, and ECO 1's change is the patch eco/eco1.patch.

Release 1.2 adds ECO 1 and changes nothing in the base and final revisions,
which make rebuilds with the stage hashes of run R10. ECO 1 keeps the last
four of the eight syndrome entries for counted faults, so that a quarantined
stream or a stream's WLAST mismatches can no longer crowd out other streams'
faults, and its ID register reads revision 2 (interface specification,
"Syndrome reserve (ECO 1)").

## Targets and results

Every figure below comes from run R11 (commit a8e174c), which rebuilt both
revisions with run R10's stage hashes and figures, unless the last column
says otherwise. Sign-off times the layout flat with its own
extraction, 5% derates, and capacitance scaled by 1.12 at the slow and 0.88
at the fast corner. Cell counts leave out the 11 macros and the fillers.

| target | specification | base | final | from |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS, same limits | PASS, 30 checks with the release bars | PASS, 30 checks with the release bars | `make signoff SIGNOFF_RELEASE=1` at d43f60a |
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

### ECO 1 against the final revision

ECO 1's targets are set against the final revision of release 1.1 at the
same locked limits, and its own goals on the frozen figures were written
from the gate list before its first run.

| figure | target | final (R11) | ECO 1 (R11) | from |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS, frozen and equivalence included | PASS, 30 checks with the release bars | PASS, 32 checks with the release bars | `make signoff SIGNOFF_RELEASE=1` at d43f60a |
| setup WNS, func, slow | +0.593 ns or at most 0.02 ns less | +0.593 ns | +0.593 ns (0.3 ps less) | `signoff run` |
| hold WNS, func, fast | +0.060 ns or at most 0.02 ns less | +0.060 ns | +0.060 ns | `signoff run` |
| TNS, slew, capacitance, fanout | 0, limits met | met | met | `signoff run` |
| cells moved | 0 | | 0 | sign-off `frozen` |
| cells added | at most 14 (the gate list) | | 14 | sign-off `frozen` |
| nets rerouted | at most 33 (the gate list) | | 33 | sign-off `frozen` |
| clock tree, pins, pin order, outline | as in the final revision | | kept (`frozen`); outline, pins, macros and grid identical (`make compare-revisions`); LEF abstract identical | sign-off, own checks |
| equivalence | with the resynthesized patched RTL | | passes | sign-off `equiv`, `rtl` |
| bench, coverage, mutants | over their bars, faults in the changed logic caught | passes | passes; 100% lines, 98.6% branches, 93% mutants, 3 of 3 planted faults | `signoff run` |
| flood test | fails on the final revision, passes on ECO 1 | fails (`flood_overflow`) | passes | `tests/eco1/run_frozen.sh`, sign-off `bench` |
| ID | revision 0, 1, 2 | 0x4143011A | 0x4143012A | bench, `+revision` |
| power on the workload | reported | 50.64 mW | 51.18 mW | `signoff run` |

ECO 1's power comes from its own workload run, whose patched bench draws its
random data in another order than the final revision's, so registers and
logic toggle differently. The 14 new cells themselves draw 2 nW, all of it
leakage. The run record is runs/eco1.rst, with the gate list, the tool's
lines, the failed first run and the trials.

<img src="runs/eco1_cells.png" alt="ECO 1 cells on the final revision" width="300">

New cells of ECO 1 in red and rewired cells in blue, over the syndrome unit
and the AHB-Lite slave (pink) of the routed final revision.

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
- ECO 1 (release 1.2): the patch in eco/ (RTL, bench, model), reviewed
  twice (rows E1 to E14 of doc/design_review.rst), 14 hand-derived gates
  inserted by flow/scripts/eco1.tcl on filler sites of the rebuilt final
  database, with no existing cell moved and no other net rerouted, the flood
  test failing on the final revision and passing on ECO 1, three planted
  faults in the reserve logic caught by the bench, and its own sign-off
  configuration with a `[frozen]` table and goals from the gate list
  (runs/eco1.rst).
- Sign-off of all three from one `make signoff` build from an empty folder
  (run R11), own checks included, and release 1.2 at d43f60a with the
  release bars and the lock compared. Release 1.1 at 3c27c63 (run R10),
  release 1.0 at f451a0a (run R7).
- Hand-off views of all three built by `make handoff`, with Liberty models
  for both modes at three corners, and a LEF abstract that obstructs the
  whole die on Metal1 to TopMetal1, the same for the final revision and
  ECO 1 (doc/integration.rst).
- CI on a fresh clone, with coverage and mutants, ECO 1's bench on a fresh
  patched copy, and the flood and ID tests on the frozen RTL.
- The integration notes' model comparison no longer quotes tables that no
  committed script made.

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
- Hold after routing still depends on the late-fix stage: run R9 left the
  base at +0.036 ns and the final revision at +0.021 ns, and its hold
  repair, triggered under 0.05 ns, took the final revision from +0.017 ns
  (flow's reading) to +0.060 ns at sign-off.
- The base's A_WEN input of `gen_slot_ram[3]` sees 0.540 ns of slew at the
  slow corner against the bank's 0.595 ns limit, a margin of 0.055 ns (9%)
  under the flow's own 10% slew margin. An
  `sg13g2_buf_2` that placement repair put about 540 um from the pin drives
  it, rather than a channel driver. Sign-off passes it, and the base layout
  is not changed in this release. The final revision and ECO 1 keep at least
  0.228 ns (fast) and 0.266 ns (slow) at every bank input (`make
  report-bank-pins` on the release run's SPEF, runs/closure.rst).
- The base revision has no syndrome reserve, so a run of WLAST mismatches
  can still fill its FIFO and drop later counted faults until software pops
  (review row E7); the final revision can be crowded out by cause-5 and
  cause-6 syndromes the same way. ECO 1 is the fix, and the base layout was
  not changed.
- ECO 1 discards a refused cause-5 syndrome without any flag (review row
  E13, as the ECO plan asks), and software written to test the revision
  field for 1 would miss quarantine on ECO 1, which reads 2 (row E8). The
  integration notes tell software to test for 1 or more.
- No run sweeps an overflow clear against a drop in the crossing (row E11),
  and no syndrome is aimed at the two cycles after `hresetn` falls (row
  E12).
- ECO 1's placement keeps new cells two sites from other nets' Metal2 and
  vias and repeats when the router still moves another net; it needed one
  round here, but nothing bounds the rounds that another change would need.
- Placed cells are about 25% over the plan's first estimate, in the ordering
  tracker and the W holding buffer; the specification gives the corrected
  plan ("Cell count").

## Using the repository

The test command is `make ci` (what `.ci/run` calls).

| command | what it does |
| --- | --- |
| `make ci` | bench, coverage, mutants and the four-state check of both revisions and of ECO 1's patched copy, ECO 1's flood and ID tests on the frozen RTL, the base flow through global placement with its checks, and early sign-off |
| `make final REV=base` | the layout of one revision to GDS in build/REV, stage by stage (synth, floorplan, gpl, place, cts, grt, route, eco, final), each skipped while its inputs are unchanged |
| `make signoff` | both revisions rebuilt to GDS side by side, ECO 1 on the rebuilt final database, `signoff run --record` on all three, and the project's own checks: four-state, scan shift, floorplan, clock tree, clock power, hand-off views, the revision compares and ECO 1's LEF against the final revision's; `SIGNOFF_RELEASE=1` runs the release bars instead of recording |
| `make eco1` | ECO 1: the patched copy in build/eco1/src, its synthesis as the reference for equivalence, and flow/scripts/eco1.tcl on the final revision's routed database, then GDS (`REV=final BUILD_NAME=eco1` for the reports below) |
| `tests/eco1/run_frozen.sh` | ECO 1's bench on the frozen RTL: the ID read on the base and the final revision, and the flood test, which must fail on the final revision |
| `make eco1-picture REV=final BUILD_NAME=eco1` | the picture of ECO 1's cells into runs/ |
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
| tb/, tests/ | testbench, generated decision vectors, four-state check, scan shift simulation, tests of the own checks, ECO 1's frozen-RTL script and planted faults |
| eco/ | ECO 1's patch to the RTL, bench and model |
| model/ | reference model, vector generator, Murphi models |
| flow/ | ORFS configuration, constraints, Tcl hooks, west pin order |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, pictures and the sign-off record |

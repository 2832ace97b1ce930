# Agnomen-ACU

Agnomen-ACU is the stream-ID access-control unit between a secure SoC's DMA
switch and the memory side of that switch.
Every AXI4 read and write (32-bit address, 64-bit data, 6-bit ID, stream ID on
AxUSER) is checked in a fixed six-cycle walk against its stream's context and
region slots, held in 13 SRAM macros, and is then passed with its secure bit
rewritten, blocked, or faulted with a syndrome and an interrupt.
Contexts are written over an AHB-Lite port on its own clock.
The block is flat (`agnomen_acu`) in IHP SG13G2 at 137 MHz, built with
OpenROAD-flow-scripts and the project's own Tcl hooks, in two revisions that
share outline, pins, macros and grid: `base`, and `final` with stream
quarantine (define `ACU_QUARANTINE`).

![Base revision after placement](runs/place_base.png)

The picture is the base revision after placement: the twelve slot banks in
facing pairs along the east edge, their channels, the context bank in the
south, and the logic coloured by unit.

**Status: not signed off.** Both revisions are placed. The clock tree and
global route have been tried on the base only, and global routing does not
yet finish without overflow (see [runs/route_trial_base.rst](runs/route_trial_base.rst)).
No revision has a routed database, GDS or a whole sign-off run.

## Targets and results

Figures come from commit 73db5ff's RTL and flow unless a row says otherwise.
Placement figures are at the slow corner (1.08 V, 125 C) in `func` mode with
ideal clocks, derates and uncertainty in, from `make report-place`.

| target | specification | base | final | from |
| --- | --- | --- | --- | --- |
| core clock | 7.3 ns | WNS -0.111, TNS -0.12 ns after placement | WNS +0.021, TNS 0 ns after placement | runs/README.rst |
| hold | 50 ps uncertainty, fast corner | -0.022 ns after placement | +0.026 ns after placement | runs/README.rst |
| checks per 1,000 cycles | 1,000 | 1,000 | 1,000 | bench, `+test=workload` |
| W and R beats per 1,000 cycles | 1,000 each | 1,000 and 1,000 | 1,000 and 1,000 | bench, `+test=workload` |
| check latency | at most 6 cycles | 6 | 6 | bench, `+test=workload` |
| region slots | 10 to 14 | 12 | 12 | `REGION_SLOTS` |
| cells after synthesis, macros included | about 29,500 placed (32,000 final) | 33,440 | 38,292 | `synth_stat.txt` |
| cells placed | about 29,500 (32,000 final) | 38,273 | 43,213 | runs/README.rst |
| utilization at first placement | 49% base, 53% final | 49.12% | 53.34% | `make check-floorplan` |
| outline | 1.3:1 tall rectangle | die 1382.88 x 1799.28 um, core 1363.68 x 1784.16 um | same | flow/outline.mk |
| pins | AXI4 west, the rest north | 612 west, 120 north | same | `make check-floorplan` |
| scan | 8 chains, one clock each | 7 on `clk` (1,168 or 1,169 flops), 1 on `hclk` (185) | not counted | `make check-floorplan` |
| routing, DRC, LVS, IR drop, power | sign-off | not reached | not reached | |
| mutants | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | 28 of 30, 18 of 20 | CI at commit 73db5ff |
| coverage | 90% lines and branches | passes | passes | bench at commit 381bfb1 |

The placed cell counts are about 30% over the specification's size.
Most of the excess is in the ordering tracker (its two 8-entry stall queues
and the 64-ID counts, about 12,000 cells after synthesis) and the W holding
buffer (about 6,300), not in the region slots (530 cells each), so
`REGION_SLOTS` moves the count by only about 4% per two slots.

## What is closed and what is open

Closed, with the commit that landed it:

- Interface and register specification (doc/interface.rst), the
  specification (doc/spec.rst), integration notes and the design review table.
- Python reference model and generated decision vectors; two Murphi models of
  the ordering protocol and the walk pipeline (`make model`, outside CI).
- Full RTL of both revisions at `REGION_SLOTS` = 12, with every fix of the plan
  review and of the second review's five cases.
- Self-checking testbench: eleven runs pass on both revisions, with coverage and
  mutants over their bars; the four-state check of control outputs passes.
- Constraints for `func` and `shift`, the sign-off configuration, the flow
  through placement for both revisions (floorplan, macro column, pins from the
  committed west pin order, grid, scan in 8 chains), and the floorplan and
  scan check, which is seen to reject a moved pin.
- CI, which passes on a fresh clone in about 12 minutes.

Open:

- `REGION_SLOTS` is kept at the planned 12. Fewer slots would come nearer the
  specification's 29,500 cells, but cannot reach it (see above), and the choice
  is left for review.
- Global routing of the base still overflows at the channels' mouths: 1,803
  with 40 um channels after the tree (runs/route_trial_base.rst), 223 in a
  trial route of the placed base with 14-row channels
  (runs/place_base_channels.rst).
- Clock tree with the SRAM clock offset, routing, GDS, hand-off views and the
  whole `signoff run` of both revisions; the database compare between the
  revisions; the scan shift simulation; gate-level simulation.
- Three changes made after the plan review have not had a review of their
  own: the slot read-back as an OR chain along the column, the register on
  the routing push in the W buffer, and the quarantine lookup moved from E0
  to E1 for timing.
- Four mutants survive on each revision (27 and 28 of 30 caught). Those left
  are a footprint carry bit that a 4 KB crossing already covers, the reset of
  the syndrome drop counter's first synchronizer stage, the turn flop between
  local read and write pushes, and the timing of ERROR during the scrub.
  They show no effect at the ports that the specification fixes.
- RTL freeze has not been declared.

## Using the repository

The test command is `make ci` (what `.ci/run` calls).

| command | what it does |
| --- | --- |
| `make ci` | bench, mutants and the four-state check of both revisions, the base flow through global placement with its checks, and early sign-off |
| `make place REV=base` | synthesis, floorplan and placement of one revision in build/REV |
| `make check-floorplan REV=base` | holds the placed design to the floorplan and scan targets |
| `make report-place REV=base` | placement timing and the SRAM endpoint slacks |
| `make model` | both Murphi models (needs the Debian package rumur) |
| `make signoff-base`, `make signoff-final` | the whole sign-off run of a revision |

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT`), Yosys, Verilator, Icarus Verilog, KLayout and the `signoff`
command, which is the project's sign-off.
Only SIGNOFF PASS signs the design off.

| folder | contents |
| --- | --- |
| rtl/ | Verilog, one module per file |
| tb/, tests/ | testbench, generated decision vectors, four-state check, floorplan check test |
| model/ | reference model, vector generator, Murphi models |
| flow/ | ORFS configuration, constraints, Tcl hooks, west pin order |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and pictures |

Runs
====

One row for each run that decided something. Placement slack is the project's
place report (``make report-place``) on the placed database, at the slow
corner in ``func`` mode with ideal clocks; hold is at the fast corner.
Utilization is the floorplan check's figure (``make check-floorplan``).
Records of the runs are in the files named in the last column.
From run T1 on, slack after the tree is the project's ``make report-cts``
(propagated clocks, placement parasitics), slack at global route is the flow's
repair log, and routed slack is the ECO stage's extracted timing with the
flow's constraints. Sign-off's own figures are in the README and in
runs/signoff.csv, the record of the run that the README names, and each
release's in runs/releases.rst.
The cells column counts standard cells without macros and fillers in the
database of the stage reached: placed cells for placement runs, routed cells
for runs that reached GDS, and both where the row says so.
Rows from S1 on have ten region slots, those before it twelve.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - utilization
     - record
   * - all five levels, R17, eight-place local write store, one whole run
     - 49071d8 (8393ad4 with the eight-place write store), the ECO patches
       and grade/grade160.patch
     - GDS from an empty folder at cfe055a: SIGNOFF PASS for base
       (29 checks), final (29), ECO 1 (31), ECO 2 (31) and the grade (30),
       every own check and compare passing
     - base +0.491, final +0.632, ECO 1 +0.632, ECO 2 +0.632, grade +0.054
       (sign-off)
     - 0.00
     - base +0.061, final +0.062, ECO 1 +0.062, ECO 2 +0.062, grade +0.058
       (sign-off)
     - 0
     - 0
     - base 37,200 placed, 40,502 routed; final 42,192 and 45,481; grade
       43,481 and 46,806
     - base 49.24%, final 53.66%, grade 54.27%
     - write_store.rst, signoff.csv
   * - all five levels, R16, eight-place local write store, rerouting
       fixes
     - 49071d8 (8393ad4 with the eight-place write store), the ECO patches
       and grade/grade160.patch
     - GDS at d30944f in R15's build folder, stages up to detailed routing
       kept by their input hashes: SIGNOFF PASS for base (29 checks),
       final (29), ECO 1 (31), ECO 2 (31) and the grade (30); the grade's
       scan shift own check failed on a folder shared with ECO 2's and
       passed alone after 87df3a6
     - base +0.491, final +0.632, ECO 1 +0.632, ECO 2 +0.632, grade +0.054
       (sign-off)
     - 0.00
     - base +0.061, final +0.062, ECO 1 +0.062, ECO 2 +0.062, grade +0.058
       (sign-off)
     - 0
     - 0
     - base 37,200 placed, 40,502 routed; final 42,192 and 45,481; grade
       43,481 and 46,806
     - base 49.24%, final 53.66%, grade 54.27%
     - write_store.rst, route_final.png, route_grade160.png,
       eco1_cells.png, eco2_spares.png
   * - all five levels, R15, eight-place local write store
     - 49071d8 (8393ad4 with the eight-place write store), the ECO patches
       and grade/grade160.patch
     - GDS from an empty folder, commits 22ab1ef to 2a60e9b: SIGNOFF PASS
       for the base (29 checks) and the grade (30 checks); the final
       revision and ECO 1 fail routing and DRC on one Metal4 marker, ECO 1's
       rerouted nets 34 of 33, ECO 2 not routed
     - base +0.491, final +0.632, grade +0.054 (sign-off)
     - 0.00
     - base +0.061, final +0.062, grade +0.058 (sign-off)
     - 0
     - base 0, final 1
     - synthesis: base 32,570, final 37,249
     - base 49.24%
     - runs/write_store.rst
   * - all five levels, R14 (README figures for the grade)
     - 8393ad4, the ECO patches and grade/grade160.patch
     - GDS from an empty folder at ee1768c, whole sign-off: SIGNOFF PASS for
       base, final, ECO 1, ECO 2 and the grade, 42 own checks pass, the
       137 MHz DEFs equal to release 1.3's and the grade's to trial D's
     - grade +0.151 (sign-off); the others as R13
     - 0.00
     - grade +0.070 (sign-off); the others as R13
     - 0
     - 0
     - grade 44,917 placed, 48,230 routed
     - grade 53.98%
     - runs/grade160.rst
   * - 160 MHz grade, trial D
     - revision 3 with grade/grade160.patch (11dbe84)
     - GDS in a working build, stage hashes of d681d1c; sign-off:
       SIGNOFF PASS (30 checks), own checks pass after the floorplan check
       learned to leave out cells over a bank at global placement
     - +0.151 (sign-off)
     - 0.00
     - +0.070 (sign-off)
     - 0
     - 0
     - 44,917 placed, 48,230 routed
     - 53.98%
     - runs/grade160.rst
   * - 160 MHz grade, trial C (build g2)
     - as trial D
     - global route: the slices' control registers early
     - -0.288 (global route, operand copies)
     - -6.93
     - +0.074
     - 0
     - —
     - 44,917 placed
     - 53.98%
     - runs/grade160.rst
   * - 160 MHz grade, trial B (first grade160 build)
     - as trial D
     - GDS; sign-off in a working build: 29 checks pass, record fails (no
       row yet); -0.524 ns after the tree from a hold cell on
       ``m_axi_awready``
     - +0.087 (sign-off)
     - 0.00
     - +0.056 (sign-off)
     - 0
     - 0 after the ECO stage (5 left by the router)
     - 44,917 placed, 48,581 routed
     - 53.98%
     - runs/grade160.rst
   * - 160 MHz grade, trial A (build g0)
     - revision 3 without the grade's patch
     - routed (not signed off); first tree repaired with the test controls
       free, then low
     - +0.183 (routed, ECO stage check)
     - 0.00
     - +0.022 (routed, before the ECO stage)
     - 0
     - 2 (Metal4 spacing, left by the router)
     - 43,999 placed, 47,392 routed
     - —
     - runs/grade160.rst
   * - release 1.3's final at 6.25 ns
     - 8393ad4 (the final revision)
     - timing only: run R13's routed database with the grade's SDC and
       sign-off's SPEF, one corner at a time
     - -0.415
     - -62.33
     - +0.049
     - —
     - —
     - —
     - —
     - runs/grade160.rst
   * - base, R13 (README figures)
     - 8393ad4
     - GDS with spares, whole sign-off from an empty folder at efaa5f3:
       SIGNOFF PASS, own checks pass; layout the same as R12's (same DEF)
     - +0.530 (sign-off)
     - 0.00
     - +0.069 (sign-off)
     - 0
     - 0 (sign-off)
     - 36,958 placed, 40,265 routed, and 2,002 spares
     - 49.03%, 50.65% with spares
     - spares.rst, closure.rst, route_base.png, spares_base.png
   * - final, R13 (README figures)
     - 8393ad4
     - GDS with spares, whole sign-off: SIGNOFF PASS, every release 1.3
       target met; ECO stage stepped one hold delay cell down
     - +0.487 routed, +0.620 after the ECO stage; +0.604 (sign-off)
     - 0.00
     - +0.049 (sign-off)
     - 0
     - 0 (sign-off)
     - 41,702 placed, 44,962 routed, and 2,002 spares
     - 53.29%, 54.92% with spares
     - spares.rst, closure.rst
   * - ECO 1, R13 (README figures)
     - 8393ad4 and eco/eco1.patch
     - ECO on R13's final database (two rounds), GDS, whole sign-off:
       SIGNOFF PASS, no cell moved, 14 added, 33 nets rerouted
     - +0.604 (sign-off)
     - 0.00
     - +0.049 (sign-off)
     - as the final revision
     - 0 (sign-off)
     - 44,976 routed, and 2,002 spares
     - as the final revision
     - eco1.rst, eco2.rst
   * - ECO 2, R13 (README figures)
     - 8393ad4 and both patches
     - metal-only ECO on R13's ECO 1 database, GDS, whole sign-off:
       SIGNOFF PASS, no cell added, removed, moved or resized, 3 spares
       taken, 13 nets rerouted, Metal5 and above unchanged
     - +0.604 (sign-off)
     - 0.00
     - +0.049 (sign-off)
     - as the final revision
     - 0 (sign-off)
     - as ECO 1
     - as the final revision
     - eco2.rst, eco2_spares.png
   * - base, R12 (first release 1.3 candidate)
     - 8393ad4
     - GDS with spares, whole sign-off from an empty folder: SIGNOFF PASS
     - +0.530 (sign-off)
     - 0.00
     - +0.069 (sign-off)
     - 0
     - 0 (sign-off)
     - 36,958 placed, 40,265 routed, and 2,002 spares
     - 49.03%, 50.65% with spares
     - spares.rst, closure.rst, route_base.png, spares_base.png
   * - final, R12 (first release 1.3 candidate)
     - 8393ad4
     - GDS with spares, whole sign-off: SIGNOFF PASS; setup 0.7 ps under
       the release target
     - +0.542 (sign-off)
     - 0.00
     - +0.049 (sign-off)
     - 0
     - 0 (sign-off)
     - 41,702 placed, 44,962 routed, and 2,002 spares
     - 53.29%, 54.92% with spares
     - spares.rst, closure.rst
   * - ECO 1, R12 (first release 1.3 candidate)
     - 8393ad4 and eco/eco1.patch
     - ECO on R12's final database (two rounds), GDS, whole sign-off:
       SIGNOFF PASS, no cell moved, 14 added, 33 nets rerouted
     - +0.543 (sign-off)
     - 0.00
     - +0.049 (sign-off)
     - as the final revision
     - 0 (sign-off)
     - 44,976 routed, and 2,002 spares
     - as the final revision
     - eco1.rst, eco2.rst
   * - ECO 2, R12 (first release 1.3 candidate)
     - 8393ad4 and both patches
     - metal-only ECO on R12's ECO 1 database, GDS, whole sign-off:
       SIGNOFF PASS, no cell added, removed, moved or resized, 3 spares
       taken, 13 nets rerouted, Metal5 and above unchanged
     - +0.543 (sign-off)
     - 0.00
     - +0.049 (sign-off)
     - as the final revision
     - 0 (sign-off)
     - as ECO 1
     - as the final revision
     - eco2.rst, eco2_spares.png
   * - base and final, V1 (failed)
     - 8393ad4
     - global placement: the spare stage stopped in the hook on a variable
       that the flow's procedure scope hid
     - not reached
     -
     -
     -
     -
     -
     -
     - spares.rst
   * - base and final, V2 (stopped)
     - 8393ad4
     - clock tree: 91 clusters placed, 4,004 spare supply pins unconnected
       (dont_touch set before the supplies), stopped
     - not reached
     -
     -
     -
     -
     - 2,002 spares
     - 49.03% / 53.29%, 50.65% / 54.92% with spares
     - spares.rst
   * - base, V3
     - 8393ad4
     - GDS with spares; sign-off of the working build: every check but the
       record (against release 1.2's figures)
     - +0.350 routed, +0.530 after the ECO stage's setup target; +0.530
       (sign-off)
     - 0.00
     - +0.069 (sign-off)
     - 0
     - 0 (sign-off)
     - 42,267 placed with spares (sign-off count)
     - 49.03%, 50.65% with spares
     - spares.rst, spares_base.png
   * - final, V3
     - 8393ad4
     - GDS with spares; sign-off of the working build: every check but the
       record; setup 0.7 ps under the release target
     - +0.487 routed, +0.587 after the ECO stage; +0.542 (sign-off)
     - 0.00
     - +0.049 (sign-off)
     - 0
     - 0 (sign-off)
     - not counted
     - 53.29%, 54.92% with spares
     - spares.rst
   * - final, V4 (worse)
     - 8393ad4
     - ECO stage only, with its setup target raised from 0.59 to 0.64 ns;
       sign-off timing alone; the target went back to 0.59 ns
     - +0.565 after the ECO stage; +0.521 (sign-off)
     - 0.00
     - +0.049 (sign-off)
     - 0
     - not run
     - not counted
     - 53.29%
     - spares.rst
   * - final, ECO 1 and ECO 2, V5
     - 8393ad4, both patches for the ECOs
     - ECO stage only on R12's final routed database, with the hold delay
       cell step: one cell stepped down; then GDS, ECO 1 and ECO 2 and the
       whole sign-off of the three in the working build: SIGNOFF PASS, own
       checks pass
     - +0.620 after the ECO stage; +0.604 (sign-off, all three)
     - 0.00
     - +0.049 (sign-off, all three)
     - 0
     - 0 (sign-off)
     - not counted
     - 53.29%
     - spares.rst
   * - ECO 1 and ECO 2, W1 (failed)
     - 8393ad4, eco/eco1.patch, eco/eco2.patch
     - ECO 1 on V3's final: 33 nets, none other; ECO 2 stopped at its
       lookups (escaped names) and at a dont_touch tie net
     - +0.587 (flow, ECO 1)
     - 0.00
     - +0.051 (flow, ECO 1)
     - not run
     -
     -
     -
     - eco2.rst
   * - ECO 2, W2 (failed)
     - 8393ad4, both patches
     - GDS, 2 spares, 11 nets rerouted, no other change; sign-off FAIL on
       fanout (core_up 9 of 8), one Metal2 spacing at a patch, and ECO 1's
       antenna on mismatch_syndrome_valid (213.87 of 200)
     - met (sign-off)
     - 0.00
     - met (sign-off)
     - not run
     - 1 (sign-off)
     - as ECO 1
     -
     - eco2.rst
   * - ECO 1 and ECO 2, W3
     - 8393ad4, both patches
     - ECO 1 with a nor2_2 (two rounds, 33 nets, antenna clean); ECO 2 with
       a spare buf_4 and patches as obstructions: GDS, 3 spares, 13 nets,
       no other change
     - +0.587 (flow, ECO 1)
     - 0.00
     - +0.051 (flow, ECO 1)
     - not run
     - 0 (router)
     - as ECO 1
     -
     - eco2.rst, eco2_spares.png
   * - base, R11 (release 1.2)
     - 8393ad4
     - GDS, whole sign-off: SIGNOFF PASS; stage hashes and figures of R10
     - +0.441 (sign-off)
     - 0.00
     - +0.053 (sign-off)
     - 0
     - 0 (sign-off)
     - 36,958 placed, 40,244 routed
     - 49.03%
     - closure.rst, route_base.png
   * - final, R11 (release 1.2)
     - 8393ad4
     - GDS, whole sign-off: SIGNOFF PASS; stage hashes and figures of R10
     - +0.593 (sign-off)
     - 0.00
     - +0.060 (sign-off)
     - 0
     - 0 (sign-off)
     - 41,702 placed, 44,953 routed
     - 53.29%
     - closure.rst, route_final.png
   * - ECO 1, R11 (release 1.2)
     - 8393ad4 and eco/eco1.patch
     - ECO on R11's final database, GDS, whole sign-off: SIGNOFF PASS, no
       cell moved, 33 nets rerouted
     - +0.593 (sign-off)
     - 0.00
     - +0.060 (sign-off)
     - as the final revision
     - 0 (sign-off)
     - 44,967 routed
     - as the final revision
     - eco1.rst, eco1_cells.png
   * - ECO 1, X1 (failed)
     - 8393ad4 and the first ECO 1 patch (RTL only)
     - ECO on R10's final database, GDS, whole sign-off: FAIL, 48 nets
       rerouted against the goal of 34, bench not yet patched
     - +0.592 (sign-off)
     - 0.00
     - +0.060 (sign-off)
     - not run
     - 0 (sign-off)
     - 44,967 routed
     - not measured
     - eco1.rst
   * - ECO 1, X2 to X6 (trials)
     - 8393ad4 and eco/eco1.patch
     - ECO layout only, in scratch folders; X5 and X6 moved no other net
     - +0.425 (flow), +0.168 in X5
     - 0.00
     - +0.060 (flow)
     - not run
     - 0 (router)
     - 44,967 routed
     - not measured
     - eco1.rst
   * - base, R10
     - 8393ad4
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.441 (sign-off)
     - 0.00
     - +0.053 (sign-off)
     - 0
     - 0 (sign-off)
     - 36,958 placed, 40,244 routed
     - 49.03%
     - clock_tree.rst, route_base.png, congestion_base.png
   * - final, R10
     - 8393ad4
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.593 (sign-off)
     - 0.00
     - +0.060 (sign-off)
     - 0
     - 0 (sign-off)
     - 41,702 placed, 44,953 routed
     - 53.29%
     - clock_tree.rst, route_final.png, congestion_final.png
   * - base, R9
     - 8393ad4
     - GDS, whole sign-off: SIGNOFF PASS; hold under release 1.0's
     - +0.480 (sign-off)
     - 0.00
     - +0.036 (sign-off)
     - 0
     - 0 (sign-off)
     - 40,200 routed
     - 49.03%
     - clock_tree.rst
   * - final, R9
     - 8393ad4
     - GDS, whole sign-off: SIGNOFF PASS; hold under release 1.0's
     - +0.577 (sign-off)
     - 0.00
     - +0.021 (sign-off)
     - 0
     - 0 (sign-off)
     - 44,870 routed
     - 53.29%
     - clock_tree.rst
   * - base, R8 (failed)
     - 8393ad4
     - GDS, whole sign-off: FAIL, tree names declared twice in the netlist
     - not used
     - not used
     - not used
     - 0
     - 0 (sign-off)
     - not counted
     - 49.03%
     - clock_tree.rst
   * - final, R8 (failed)
     - 8393ad4
     - GDS, whole sign-off: FAIL, tree names declared twice in the netlist
     - not used
     - not used
     - not used
     - 0
     - 0 (sign-off)
     - not counted
     - 53.29%
     - clock_tree.rst
   * - base, K4 (tree only)
     - 8393ad4
     - clock tree of R7's placement, estimated power and timing
     - +0.108 (after the tree)
     - 0.00
     - repaired to the 0.08 margin
     - not run
     - not run
     - not counted
     - 49.03%
     - clock_tree.rst
   * - base, K3 (tree only)
     - 8393ad4
     - clock tree of R7's placement, estimated power and timing
     - +0.003 (after the tree)
     - 0.00
     - repaired to the 0.08 margin
     - not run
     - not run
     - not counted
     - 49.03%
     - clock_tree.rst
   * - base, K2 (tree only)
     - 8393ad4
     - clock tree of R7's placement, estimated power and timing
     - +0.068 (after the tree)
     - 0.00
     - repaired to the 0.08 margin
     - not run
     - not run
     - not counted
     - 49.03%
     - clock_tree.rst
   * - base, K1 (tree only)
     - 8393ad4
     - clock tree of R7's placement, estimated power and timing
     - +0.100 (after the tree)
     - 0.00
     - repaired to the 0.08 margin
     - not run
     - not run
     - not counted
     - 49.03%
     - clock_tree.rst
   * - base, R7 (release 1.0)
     - 8393ad4
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.083 (sign-off)
     - 0.00
     - +0.029 (sign-off)
     - 0
     - 0 (sign-off)
     - 36,958 placed, 42,133 routed
     - 49.03%
     - closure.rst
   * - final, R7 (release 1.0)
     - 8393ad4
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.382 (sign-off)
     - 0.00
     - +0.044 (sign-off)
     - 0
     - 0 (sign-off)
     - 41,702 placed, 47,033 routed
     - 53.29%
     - closure.rst
   * - base, R6 (stopped after routing)
     - 8393ad4
     - routed, ECO check
     - +0.422 (flow, sign-off's extraction)
     - 0.00
     - +0.012 (flow)
     - 0
     - 0
     - not counted
     - 49.02%
     - closure.rst
   * - final, R5
     - 8393ad4
     - GDS, whole sign-off: FAIL on stale pending rows and unbuffered scan_in ports only
     - +0.475 (sign-off)
     - 0.00
     - +0.003 (sign-off)
     - 0
     - 0 (sign-off)
     - 46,885
     - 53.28%
     - closure.rst
   * - base, R5
     - 8393ad4
     - GDS, whole sign-off: FAIL on stale pending rows and scan_in[7] only
     - +0.345 (sign-off)
     - 0.00
     - +0.029 (sign-off)
     - 0
     - 0 (sign-off)
     - 42,111
     - 49.02%
     - closure.rst
   * - base, T3 (tree only)
     - 8393ad4
     - clock tree of R5's placement with root buffers at the pins
     - not read
     - not read
     - not read
     - not run
     - not run
     - not counted
     - 49.02%
     - closure.rst
   * - base, E1 (ECO only)
     - 8393ad4
     - ECO stage on R3's routed database
     - +0.144 (flow, sign-off's extraction)
     - 0.00
     - +0.024 (flow)
     - 0
     - not run
     - not counted
     - 49.02%
     - closure.rst
   * - base, P1 (report only)
     - 8393ad4
     - parasitics of R3's routed database, flow against sign-off
     - +0.144 (both)
     - 0.00
     - +0.024 (both)
     - 0
     - not run
     - 42,580
     - 49.02%
     - closure.rst
   * - base, R3
     - 8393ad4
     - GDS, whole sign-off: FAIL on electrical only
     - +0.144 (sign-off)
     - 0.00
     - +0.024 (sign-off)
     - 0
     - 0 (sign-off)
     - 42,580
     - 49.02%
     - slots_and_trees.rst, route_base.png
   * - final, R3
     - 8393ad4
     - GDS, whole sign-off
     - -1.618 (sign-off)
     - -34.95
     - +0.021 (sign-off)
     - 0
     - 0 (sign-off)
     - 47,578
     - 53.28%
     - slots_and_trees.rst, route_final.png
   * - base, R4 (set aside)
     - 8393ad4
     - GDS, sign-off stopped
     - -0.529 (sign-off)
     - -7.23
     - not read
     - 0
     - not read
     - not counted
     - 49.02%
     - slots_and_trees.rst
   * - base, R2
     - 8393ad4
     - GDS, whole sign-off
     - -0.069 (sign-off)
     - -0.13
     - +0.021 (sign-off)
     - 0
     - 42,593 minimum-area markers
     - 42,514
     - 49.02%
     - slots_and_trees.rst
   * - base, R1
     - 8393ad4
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 0
     - 0, then DPL-0036
     - not counted
     - 49.02%
     - slots_and_trees.rst
   * - base, G2
     - 8393ad4
     - global route
     - +0.001 (after repair)
     - 0.00
     - +0.050
     - 0
     - not run
     - 42,426
     - 49.02%
     - slots_and_trees.rst
   * - final, G2
     - 8393ad4
     - global route
     - -0.095 (after repair)
     - -0.5
     - +0.050
     - 0
     - not run
     - not counted
     - 53.28%
     - slots_and_trees.rst
   * - base, T2 and G1
     - ec0d16b
     - global route, stopped
     - +0.011 (tree)
     - 0.00
     - +0.050
     - 2,410 (iteration 20)
     - not run
     - 41,464 after the tree
     - 49.02%
     - slots_and_trees.rst
   * - base, T1
     - 3e68e78
     - clock tree
     - -0.464
     - -0.50
     - +0.050
     - not run
     - not run
     - not counted
     - 49.02%
     - slots_and_trees.rst
   * - final, T1
     - 3e68e78
     - clock tree
     - -1.402
     - -25.65
     - +0.051
     - not run
     - not run
     - not counted
     - 53.28%
     - slots_and_trees.rst
   * - base, S1 (ten slots, old outline)
     - 3e68e78
     - global placement
     - not read
     - not read
     - not read
     - not run
     - not run
     - not counted
     - 43.73%
     - slots_and_trees.rst
   * - base, placement C7
     - 688acc6
     - detailed placement
     - -0.165
     - -1.14
     - +0.042
     - 83 cells, 112 total (trial)
     - not run
     - 38,295
     - 49.12%
     - place_base_channels.rst, place_base.png
   * - final, placement C7
     - 688acc6
     - detailed placement
     - -0.399
     - -2.64
     - +0.002
     - 80 cells, 114 total (trial)
     - not run
     - 43,228
     - 53.33%
     - place_base_channels.rst
   * - base, placement C6
     - 688acc6
     - detailed placement
     - -0.069
     - -0.09
     - +0.050
     - 83 cells, 114 total (trial)
     - not run
     - 38,249
     - 49.12%
     - place_base_channels.rst
   * - final, placement C6
     - 688acc6
     - detailed placement
     - -0.564
     - -4.33
     - +0.035
     - 87 cells (trial)
     - not run
     - 43,295
     - 53.34%
     - place_base_channels.rst
   * - base, placement C5
     - 688acc6
     - detailed placement
     - -0.077
     - -0.44
     - -0.013
     - 220 cells, 223 total (trial)
     - not run
     - 38,231
     - 49.12%
     - place_base_channels.rst
   * - final, placement C5
     - 688acc6
     - detailed placement
     - -0.068
     - -0.18
     - +0.030
     - 96 cells (trial)
     - not run
     - 43,226
     - 53.33%
     - place_base_channels.rst
   * - base, placement C4 (13-row channels)
     - 73db5ff
     - detailed placement
     - -0.111
     - -0.12
     - -0.022
     - 1,148 cells (trial, NUM_CORES=3)
     - not run
     - 38,273
     - 49.12%
     - place_base_channels.rst
   * - final, placement C4 (13-row channels)
     - 73db5ff
     - detailed placement
     - +0.021
     - 0.00
     - +0.026
     - not run
     - not run
     - 43,213
     - 53.34%
     -
   * - base, C3
     - 9f4b23b
     - global placement
     - not read
     - not read
     - not read
     - 1,031 cells (trial)
     - not run
     - not counted
     - 48.99%
     - place_base_channels.rst
   * - base, C2
     - 9f4b23b
     - global placement
     - not read
     - not read
     - not read
     - 5,180 cells (trial)
     - not run
     - not counted
     - 48.99%
     - place_base_channels.rst
   * - base, O2 and C1
     - 9f4b23b
     - global placement
     - +0.172
     - 0.00
     - -0.103
     - 7,694 cells (trial)
     - not run
     - not counted
     - 48.99%
     - place_base_outline.rst, place_base_channels.rst
   * - base, O1
     - 9f4b23b
     - global placement
     - not read
     - not read
     - not read
     - not run
     - not run
     - not counted
     - 51.15%
     - place_base_outline.rst
   * - base, trial A
     - 96f31db
     - global route, stopped
     - -2.03 (tree, before repair)
     - -164.2
     - not read
     - not converging
     - not run
     - not counted
     - not measured
     - route_trial_base.rst
   * - base, trial B
     - 381bfb1
     - global route, failed
     - -1.16 (tree, before repair)
     - -30.1
     - not read
     - 1,803
     - not run
     - not counted
     - not measured
     - route_trial_base.rst

Cells placed count every instance of the placed database except the SRAM
macros (13 before run S1, 11 from it on; IHP needs no tap cells, and no fill
is placed yet). From run R2 on the column holds the routed count, fillers
left out.
Runs R5, R6 and R7 are clean checkouts built and judged by ``make signoff``
from an empty build folder; the commit log calls R5 and R6 C1 and C2. R5 was
built from commit cda512c, R6 from d0cd459 and R7 from 672f82e, with the
pinned thread counts (base 8, final 4 in R5 and 6 from R6 on).
A trial overflow counts the congested cells of a global route of the placed
database without repair (``make report-congestion``).
The C5 to C7 rows were built with ``NUM_CORES=3``, C5 from the flow at commit
ab5b386 and C6 and C7 from the commits that record them, the C4 rows as
stated next.
The base and final rows come from a clean checkout of commit 73db5ff, built with
``make place REV=... NUM_CORES=4`` and reported with ``make report-place`` on
``3_place.odb`` and ``make check-floorplan``.

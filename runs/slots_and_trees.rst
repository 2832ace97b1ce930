Ten region slots, the outline, and the first clock trees
=======================================================

Runs S1, T1, T2 and G1 took both revisions from the slot count to the first
global route with the SRAM clocks on their own branches.
Each was built with ``make`` at the thread count that the Makefile pins for
the revision (8 for the base, 4 for the final revision).

Run S1: ten slots
-----------------

At twelve slots the base placed 38,295 cells, about 30% over the planned
29,500, and each pair of slots adds about 1,100 cells (two slot units, their
channel's registers, ties and buffers).
Ten is the count in the accepted range of 10 to 14 that comes nearest the
plan, so ``REGION_SLOTS`` went to 10 (commit 3e68e78).
The excess that remains is in the ordering tracker and the W holding buffer.

S1 placed both revisions globally in the old outline to measure the cells.
The project's floorplan check read::

   Utilization: 43.73% (732513 um2 of cells over 1675036 um2), 45.57% with 30821 um2 of flow buffers

so the outline was sized for 732,513 um2 at 49% (``flow/outline.mk``): a die
of 1,331.52 by 1,731.24 um with a core of 1,312.32 by 1,716.12 um.
Five pairs leave 132 um of core height beyond the column, so the channels
went from 14 to 20 rows (75.6 um).

Run T1: the first trees
-----------------------

The banks' clock pins are taken off the clock net before the tree is built,
and each channel's pair and the context bank then get a buffer of their own on
the register tree, at the tap whose arrival lies 0.4 ns ahead of the
registers' mean (``flow/scripts/pre_cts.tcl`` and ``post_cts.tcl``).
The offset comes from the kit's hold tables at the real slews, read on the
last twelve-slot tree: up to 0.94 ns of hold on ``A_DIN`` and 0.74 ns on
``A_ADDR`` at the slow corner, 0.37 and 0.29 ns at the fast corner.
That tree had put the banks 0.55 ns behind the registers.

In T1 the taps were picked by arrival alone, and a distant tap's wire added up
to 0.25 ns, so the base banks led by only 0.15 to 0.43 ns (the final
revision's by 0.36 to 0.43 ns).
After the post-tree repair the two revisions showed one long path each
(``make report-cts``, slow corner, placement parasitics)::

   base   u_cfg/rdata[0]$_DFF_P_/D     -0.46 (VIOLATED)
          copy_address -> slot decode -> 10 a21o of the read-back chain -> rdata
   final  gen_slot_ram[9].u_slot_ram/u_macro  -1.11 (VIOLATED)
          u_cfg/copy_address[11] -> 45 x rebuffer*/X (sg13g2_buf_1) -> A_ADDR[7]

The base path starts at the configuration address, whose decode reached every
slot's read-back select before the ten-stage OR chain.
The address is held for the whole access, so the select is now registered in
each slot (commit ec0d16b), and the chain runs from the last slot to slot 0,
whose pair stands at the north end next to ``u_cfg`` (commit 8393ad4).
The final revision's path is the repair's own: a chain of 45 ``rebuffer``
cells of ``sg13g2_buf_1`` on a side branch of the address.
``post_cts.tcl`` now removes every rebuffer cell after the first repair and
repairs again.
The branch search now measures each branch and moves it to another tap until
it lands within 50 ps, keeping the best tap it has tried.

Run T2 and G1: the base to global route
---------------------------------------

With both fixes the base met setup after the tree (WNS +0.011 ns, hold
+0.050 ns at the fast corner, 702 hold buffers, most of them on scan shift
paths), with the banks 0.35 to 0.65 ns ahead.
Global routing then did not converge::

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical       395667        134563          65.99%
   Metal3     Horizontal     495742        287576          41.99%
   ...
   congestion-20.rpt: 2,410 congested cells, 2,160 of them vertical

Nearly all of it lay beyond the two ends of the column, between x = 700 and
1,300 um and within 200 um of the south and north edges.
The ten-slot column is 132 um shorter than the core, and the placer had put
cells in those strips (among them ``u_cfg``'s read data registers at the end of
the read-back chain), which can only be reached across the banks, where
Metal2 to Metal4 are taken.
We stopped the run after 24 of 30 extra iterations.
The floorplan now puts hard placement blockages over both strips.

Run G2: global route
--------------------

With the blockages, the read-back chain ending at the north pair and the
branch search keeping its best tap, both revisions routed globally without
overflow, and the repair at global route met setup in the base::

   base   Total          1127157        375872           33.35%             0 /  0 /  0
          repair_timing final |  ... |    0.001 | ... |      0 | u_ahb/phase_address[10]$_DFF_P_/SCE
   final  Total          1127157        403656           35.81%             0 /  0 /  0
          repair_timing final |  ... |   -0.095 | ... |      5 | u_ahb/u_phase_gate/u_gate/SCE

The final revision's five endpoints are scan-enable inputs of ``hclk`` clock
gates, which the flow times against the functional clocks because it leaves
``scan_en`` free, and which sign-off times in shift mode at 40 ns.
The banks led the registers by 0.33 to 0.45 ns in both revisions, and the
antenna check after global route found no violation.

Run R1: detailed routing stopped at the diodes
----------------------------------------------

R1 placed the fillers before detailed routing.
The base routed to zero violations in 28 minutes, but the antenna repair that
follows detailed routing could not place its 79 diodes in the filled rows::

   [INFO DPL-0034] Detailed placement failed on the following 79 instances:
   [ERROR DPL-0036] Detailed placement failed.

No routed database was written, and the final revision's run was stopped too.
The fillers are now placed after routing, as the flow does by default.

First sign-off of the base (run R2)
-----------------------------------

R2 routed the base to zero violations with the fillers after routing, and the
ECO stage found no negative slack with the flow's extraction (setup
+0.245 ns, hold +0.002 ns), so the routed database went to GDS unchanged.
The whole ``signoff run`` then failed on five checks::

   FAIL  electrical   slew at the banks' A_DIN pins 0.80 ns (at most 0.595), 83 pins;
                      u_walk_entry/_678_/Y 361 fF (at most 300); clkbuf_0_hclk_regs/X
                      fanout 16 (at most 8); 8 scan_out ports with no buffer
   FAIL  slack        setup/func/slow -0.069 ns, u_cfg/lock[5] to u_cfg/held, 3 endpoints
   FAIL  routing      Min_Area on Metal2 (8,538), Metal3 (821), Metal4 (106)
   FAIL  drc          M2.d 36,605, M3.d 4,984, M4.d 1,004
   ERROR record       no row in runs/signoff.csv yet

Everything else passed, LVS, IR drop (0.11%), power (68.9 mW), clocks,
gate-level simulation, coverage and mutants among them.
The minimum-area markers came from the ECO stage, which extracted parasitics
before it wrote the database, and extraction drops the router's patch wires.
It now writes the database first and repairs, where needed, in a session of
its own that reads the SPEF.
Sign-off times the slow corner with 12% more capacitance than the flow's
extraction rules, so setup, slew and capacitance were met in the flow and
missed in sign-off. The repair at global route now keeps 0.3 ns of setup,
30% of slew and 20% of capacitance in hand, and a pre-route step splits clock
nets over the fanout of 8.

Run R3: the base again from global route
----------------------------------------

With those changes the base routed again to zero violations, and the ECO
stage saw::

   [INFO FLW-0960] routed: setup WNS 0.462 ns, TNS 0.00 ns, hold WNS -0.002 ns
   [INFO FLW-0961] negative slack, the repair follows

Its repair inserted one hold buffer, and the incremental detailed route ended
with no violation. The final revision's run R3 took its detailed route,
ECO and finish at 8 threads from the global route that ``make`` had built at
4, to reach GDS within the session.

Runs R3 sign-off and R4: the ECO stage
--------------------------------------

The second sign-off, on R3, passed setup and hold in both modes at all three
corners, routing and LVS, and still failed ``electrical`` on the banks'
``A_DIN`` slew (86 pins, 0.81 ns against 0.595 ns), one 316 fF output, and
the eight ``scan_out`` ports, which the chains' last flip-flops drive with no
buffer. It was stopped once its figures were read.
The flow's own extraction of R3 already showed 46 slew or capacitance
violations after the repair at global route::

   [INFO FLW-0960] routed: setup WNS 0.462 ns, TNS 0.00 ns, hold WNS -0.002 ns, 46 slew or capacitance violations

R4 runs the ECO stage on that routed database: a buffer at each ``scan_out``
port, ``repair_design`` with 30% slew and 20% capacitance margin, and
``repair_timing`` on the extracted parasitics, then incremental global and
detailed routing::

   [INFO RSZ-0038] Inserted 137 buffers in 131 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

R4 was built in a copy of the R3 build folder, so that R3's sign-off could go
on reading its own database.

Its sign-off made things worse, and R4 was set aside::

   FAIL  slack        setup/func/slow -0.529 ns, u_slice_s_ar/gen_entry[0].data[68] to
                      gen_slot_ram[8].../A_ADDR[0]; 28 endpoints miss
   FAIL  electrical   A_DIN slew 0.86 ns on 95 pins; fanout20550/X 381.5 fF

The buffers that ``repair_design`` added for fanout and capacitance sat on the
entry cycle's address paths, and it left the ``A_DIN`` nets alone, so the
slew limit at the banks' pins is not one that the resizer repairs there.
The base figures in the README therefore come from R3, with the ECO stage as
it stood when R3 ran (a repair only on negative slack). The committed ECO
stage is the R4 one, which the final revision's R3 also ran, so a rebuild of
the base from a clean checkout gives R4, not R3. The ``A_DIN`` slew needs
stronger channel buffers at the source, which is the next change to the flow.

Run R3 of the final revision
----------------------------

The final revision took the same steps as the base's R3 to global route
(0 overflow, setup +0.090 ns after the repair at global route) and then the
committed ECO stage, at 8 threads from detailed routing on::

   [INFO FLW-0960] routed: setup WNS 0.278 ns, TNS 0.00 ns, hold WNS -0.008 ns, 39 slew or capacitance violations
   [INFO RSZ-0038] Inserted 122 buffers in 123 nets.
   [INFO DRT-0199]   Number of violations = 0.

Its whole sign-off failed on seven checks, and every failure traces to that
ECO::

   FAIL  slack        setup/func/slow -1.62 ns, u_cfg/lock[1] to gen_slot_ram[9].../A_ADDR[5]; 42 endpoints miss
   FAIL  electrical   110 slew pins, worst u_context_ram/place16158/A 2.94 ns; fanout21675/X 458.6 fF
   FAIL  structure    a loop through hold21553, and fighting drivers on scan_out[5]
   FAIL  equiv, rtl   the loop through scan_out[5]; 56 syndrome registers differ from the RTL
   FAIL  antenna      16 nets, e1_payload[25] at ratio 455 and scan_in[6] at 824

The buffers of ``repair_design`` again sat on the entry cycle's address
paths, as in the base's R4.
The port buffer moved ``scan_out[5]`` to a new net and left its old net,
which still carried the port's name, on the hold cell that ends chain 5, so
the written netlist drives the port twice. The project's scan shift
simulation of the final database failed on that chain (``scan_out[5] is x``)
for the same reason.
The ECO stage's detailed route has no antenna repair, so the nets that it
rerouted are not checked for antennas.
The port buffer now keeps the port on its net and moves the driver instead
(not yet run), and the ECO stage needs a repair that leaves the entry cycle
alone and an antenna repair after its route.
The base's R3, whose ECO made no such change, is clean in all of these.

160 MHz grade
=============

The 160 MHz grade (level ``agnomen_acu_160``, build ``grade160``) is revision
3, the final revision with ECO 1 and ECO 2 folded in as RTL, laid out afresh
in release 1.3's outline, pins, macros and grids. Only ``clk`` changes, to
6.25 ns with 0.1875 ns of setup uncertainty, so every ``clk`` path loses
1.05 ns of period and gains 0.032 ns of uncertainty. The port delays stay in
nanoseconds, which leaves 2.95 ns upstream and 3.35 ns downstream inside the
block, against 4.0 and 4.4 ns at 137 MHz.

Release 1.3's final revision at 6.25 ns
---------------------------------------

We first timed release 1.3's final revision as it stands at the grade's
clock. The routed database is run R13's (commit efaa5f3, the same layout as
the release commit bc4bc62), read with sign-off's SPEF of each corner in a
session of its own and with the grade's functional SDC
(``make report-path-classes REV=final CLASS_ODB=... SDC_FILE=flow/constraints/grade160.sdc CLASS_SIGNOFF=...``,
script flow/scripts/report_path_classes.tcl)::

    setup WNS -0.415 ns, TNS -62.33 ns, hold WNS 0.134 ns
    failing endpoints 502

The fast corner has no failing endpoint (setup +1.522 ns, hold +0.049 ns).
At the slow corner the failing endpoints fall into these classes:

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - class
     - endpoints
     - worst (ns)
     - worst path
   * - downstream AW slice
     - 78
     - -0.415
     - ``m_axi_awready`` to ``u_slice_m_aw`` entry 0 data
   * - quarantine
     - 200
     - -0.399
     - slot 0's ``hit`` to ``u_quarantine`` group 48's count
   * - upstream AR slice
     - 37
     - -0.397
     - ``s_axi_arvalid`` to ``u_slice_s_ar`` entry 0 data
   * - downstream W slice
     - 23
     - -0.343
     - ``u_wbuf/fifo_read_pointer[0]`` to ``u_slice_m_w`` entry 0 data
   * - downstream AR slice
     - 35
     - -0.333
     - ``m_axi_arready`` to ``u_slice_m_ar`` entry 1 data
   * - walk entry
     - 8
     - -0.326
     - ``u_cfg/lock[3]`` to ``u_walk_entry/e1_data[61]``
   * - configuration
     - 12
     - -0.305
     - slot 8's ``read_select_q`` to ``u_cfg/rdata[16]`` (region read-back)
   * - tracker head gate
     - 1
     - -0.235
     - ``queue_empty`` to ``u_order/gen_direction[1].u_head_gate``
   * - operand copies
     - 5
     - -0.227
     - ``u_walk_entry/e1_data[39]`` to slot 0's ``last_q[15]``
   * - upstream W slice
     - 25
     - -0.191
     - ``s_axi_wvalid`` to ``u_slice_s_w`` entry 0 data
   * - tracker entry gates
     - 16
     - -0.185
     - ``queue_empty`` to entry 3's gate in direction 1
   * - tracker, other
     - 8
     - -0.179
     - ``u_resolve/e4_valid`` to ``down_count[4]`` of ID 25
   * - upstream AW slice
     - 20
     - -0.172
     - ``s_axi_awvalid`` to ``u_slice_s_aw`` entry 0 data
   * - bank enables
     - 7
     - -0.155
     - ``u_cfg/lock[3]`` to slot bank 1's ``A_MEN``
   * - resolve
     - 1
     - -0.142
     - ``u_walk_entry/e1_data[63]`` to ``u_resolve/e2_data[72]``
   * - local responses
     - 13
     - -0.133
     - ``queue_empty`` to the write store's ID
   * - upstream R slice
     - 12
     - -0.127
     - ``s_axi_rready`` to ``u_slice_s_r`` entry 0 data
   * - downstream R slice
     - 1
     - -0.057
     - ``m_axi_rvalid`` to ``u_slice_m_r`` entry 0's gate

The banks' read cycle keeps +0.478 ns at release 1.3's clock lead of about
0.4 ns, and the entry cycle to ``A_MEN`` is at -0.155 ns. The AXI4 slices
hold 231 of the 502 endpoints, and their paths are port paths whose budget
shrank by 1.05 ns while the layout was tuned for 7.3 ns.

First trials
------------

Each trial was judged at first placement, after the tree and at global
route, with ``make report-path-classes`` on the stage's database (the flow's
own estimates, global route's parasitics on its database) and the repair's
own lines, before any detailed routing. The flow settings are
flow/grade160.mk: bank clock lead 0.15 ns, late-gate slack -0.02 ns, and the
137 MHz flow otherwise.

**A: revision 3 without the patch (build g0).**
At first placement (ideal clocks) 31 endpoints failed, worst -0.370 ns in the
downstream W slice (from ``u_wbuf/fifo_read_pointer``), with the downstream AW
slice -0.092 ns, the tracker -0.090 ns and the operand copies -0.082 ns. The
ordering loop read +0.194 ns at the head gate, +0.002 ns at the entry gates
and -0.077 ns at the down counts. The first tree's repair, with the test
controls free as in the 137 MHz flow, spent itself on the scan enable::

         0* | ... |   -4.603 | ... |   8373 | u_wbuf/gen_route\[0\].u_gate/u_gate/SCE
       176* | ... |   -0.466 | ... |        | u_slice_s_b/gen_entry\[1\].u_gate/u_gate/SCE
    [WARNING RSZ-0062] Unable to repair all setup violations.

The scan enable reaches every flop and gate with a functional budget of
1.875 ns, which sign-off never times, since its functional mode holds the
enable low. The flow now repairs setup with the controls low and hold with
them free (``ACU_FUNCTIONAL_SETUP``). With that the tree's stage ended at
+0.019 ns, global route at +0.100 ns with no overflow, and the routed
database, timed by the ECO stage with sign-off's extraction, at +0.183 ns
setup and +0.022 ns hold. The router left two Metal4 spacing violations.

**B: with the timing patch (build grade160, first run).**
At first placement one endpoint failed (``u_cfg/held`` from ``u_cfg/lock[3]``,
-0.352 ns), and the ordering loop was a go: head copy +0.496 ns, entry gates
+0.855 ns, down counts +0.160 ns. After the tree the downstream AW slice
failed at 68 endpoints::

    setup WNS -0.524 ns, TNS -10.72 ns, hold WNS 0.071 ns
    downstream AW slice  68  -0.524  m_axi_awready -> u_slice_m_aw/gen_entry[1].u_gate/u_gate/GATE

The hold repair had put a ``dlygate4sd3_1`` (0.70 ns at the slow corner) right
behind ``m_axi_awready``'s input buffer, for ``u_slice_m_aw/filled[0]``, which
the tree clocked 0.33 ns after the reference register at the fast corner.
The same net feeds the entry gates' enables, which a gate's branch clocks
early, so the cell cost them 0.7 ns. Global route repaired to -0.169 ns
(operand copies). Routed, the ECO stage read -0.037 ns of setup, +0.027 ns
of hold, one slew and two bank-input slews over the flow's margin, and five
violations that the router had left after 64 iterations on Metal5 (four
spacings to a VDD strap and one short, between ``gen_slot[1]``'s ``base[8]``
and ``base[12]``). The ECO stage now also routes again every net that the
router's last report names, and it ended at +0.087 ns of setup and
+0.056 ns of hold, with no slew, capacitance or routing violation. Sign-off
on this database (a working build, before the grade had a row in
runs/signoff.csv) passed 29 checks with the same setup and hold and failed
only ``record``, for the missing row.

**C: the slices' control registers early (build g2).**
The slices' ``valid``, ``filled`` and ``ready`` registers join the tree one
level early (``ACU_EARLY_REGISTERS``), 42 registers at -0.14 ns. After the
tree one endpoint failed (-0.029 ns, ``m_axi_arready`` to a downstream AR
entry gate), and no delay cell sat on an AXI4 valid or ready net. Global
route, however, read the operand copies at -0.288 ns (73 endpoints, from
``e1_data[39]`` through ``u_footprint``'s carry chain to slot 8's
``last_q[18]``), the read-back at -0.106 ns and the banks' read cycle at
-0.104 ns. The operand copies launch with 3.0 ns to spare and ``u_cfg``'s
read data launches only towards the AHB-Lite side.

**D: three groups late (build g3).**
Each slot's operand gate, ``u_cfg``'s response gate and E1's attribute gate
join the tree one level late (``ACU_LATE_GATES``). The tree's schedule, from
``make report-clock``::

    late  gen_slot[8].u_region_slot/u_operand_gate/u_gate    42   +0.280    11.75    0.541    3.413    0.080    0.168
    late  u_cfg/u_response_gate/u_gate                      49   +0.174     8.52    1.037    4.246    0.079    0.164
    early u_slice_*/valid*                                  22   -0.141    -3.09    1.032    0.583    0.084    0.107
    schedule shift     +0.0100 ns of the mean arrival from the scheduled groups (85.04 register-ns over 8520 registers)

Global route then met setup with +0.009 ns and hold with +0.035 ns, the
read cycle +0.240 ns and the entry cycle +0.396 ns, with no overflow. This
trial went on to detailed routing.

Trial D routed and signed off
-----------------------------

Detailed routing ended with no violation. The routed ECO stage read, with
sign-off's extraction::

    [INFO FLW-0960] routed: setup WNS 0.151 ns (slow), 0.151 ns with the test controls low, hold WNS 0.003 ns, 1 slew and 0 capacitance violations, 2 bank inputs over 0.535 ns
    [INFO FLW-0969] 0 signal nets in the router's remaining violations
    [INFO FLW-0964] after repair: setup WNS 0.151 ns (slow), 0.151 ns with the test controls low, hold WNS 0.070 ns, 0 slew and 0 capacitance violations, 0 bank inputs over 0.535 ns

Its database was then signed off in a working build, not from an empty
folder: ``signoff run signoff/agnomen_acu_160.toml`` gave SIGNOFF PASS with 30
checks, the planted functional change in the grade's copy failing ``equiv``
as it must (``faults``, 1 of 1). The build's first stages were copies of
trial B's, whose inputs have the same stage hashes, so the chain report of
global placement was not in the build's report folder, and the own scan
check failed on it until it was copied from trial B's build. The floorplan
check failed on two placement buffers that global placement had left over
banks 1 and 6, where no spare can be reached; the check now leaves cells
over a bank out of the reach test at global placement and counts them, and
passed on the same database (two such cells) and on the routed one (none,
farthest cell 137.0 um from a cluster). The other own checks passed: the
four-state check, the clock report, clock power, the hand-off views, and
the revision compare and LEF against the final revision.

Timing by class, slow corner, sign-off's SPEF, before (release 1.3's final
revision at 6.25 ns) and after (the grade):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3 at 6.25 ns: failing, worst (ns)
     - grade: failing, worst (ns)
   * - downstream AW slice
     - 78, -0.415
     - 0, +0.417
   * - quarantine
     - 200, -0.399
     - 0, +0.478
   * - upstream AR slice
     - 37, -0.397
     - 0, +0.247
   * - downstream W slice
     - 23, -0.343
     - 0, +0.436
   * - downstream AR slice
     - 35, -0.333
     - 0, +0.397
   * - walk entry
     - 8, -0.326
     - 0, +0.614
   * - configuration (read-back)
     - 12, -0.305
     - 0, +0.170
   * - tracker head copy
     - 1, -0.235 (gate)
     - 0, +0.879 (multiplexer)
   * - operand copies
     - 5, -0.227
     - 0, +0.528
   * - tracker entry gates
     - 16, -0.185
     - 0, +0.405
   * - tracker, other
     - 8, -0.179
     - 0, +0.418
   * - bank enables
     - 7, -0.155
     - 0, +0.682
   * - local responses
     - 13, -0.133
     - 0, +0.470
   * - slot read words (read cycle)
     - 0, +0.478
     - 0, +0.151
   * - all endpoints
     - 502, WNS -0.415, TNS -62.33
     - 0, WNS +0.151, TNS 0

The worst paths at sign-off are the banks' read cycle into slot 2's words,
with slot 2's clock pin 0.085 ns after the word registers::

    gen_slot[2].u_region_slot/word_q[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.812    7.661    0.151 (MET)
    gen_slot[2].u_region_slot/word_q[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.812    7.657    0.155 (MET)
       2.084    2.084   clock network delay (propagated)
       5.577    7.661 ^ gen_slot_ram[2].u_slot_ram/u_macro/A_DOUT[17] (RM_IHPSG13_1P_256x48_c2_bm_bist)

followed by the read-back into ``u_cfg/rdata`` (+0.170 ns) and the upstream AR
slice (+0.247 ns). The entry cycle keeps +0.825 ns, so the read and entry
cycles would balance at a lead about 0.3 ns larger.

Schedule
--------

The routed tree's scheduled groups (``make report-clock`` on the final
database with its extraction; offsets against the mean of all 8,520 ``clk``
registers at the slow corner; setup and hold at the gate's enable and the
registers' inputs, then from their outputs)::

    when  group                                           regs   offset   reg_ns setup_in setup_out  hold_in hold_out
    late  gen_slot[0].u_region_slot/u_operand_gate/u_gate    42   +0.172     7.23    0.765    3.198    0.094    0.152
    late  gen_slot[8].u_region_slot/u_operand_gate/u_gate    42   +0.356    14.94    0.869    3.425    0.061    0.183
    late  gen_slot[9].u_region_slot/u_operand_gate/u_gate    42   +0.325    13.63    0.854    3.221    0.082    0.118
    late  u_cfg/u_response_gate/u_gate                      49   +0.220    10.78    0.555    4.294    0.072    0.182
    late  u_walk_entry/u_e1_attribute_gate/u_gate           11   +0.096     1.05    0.830    3.367    0.104    0.182
    early u_slice_*/valid*                                  22   -0.204    -4.48    0.927    1.014    0.142    0.096
    early u_slice_*/filled*                                 10   -0.209    -2.09    1.088    1.514    0.154    0.087
    early u_slice_*/ready*                                  10   -0.202    -2.02    0.942    1.976    0.142    0.102
    schedule shift     +0.0112 ns of the mean arrival from the scheduled groups (95.69 register-ns over 8520 registers)

The ten operand gates range from +0.129 to +0.356 ns. The shift of the mean,
+0.011 ns, stays inside the 0.02 ns that the port budgets can carry, so no
early group beyond the slices' control registers was needed. The port
registers lie within 0.336 ns of the mean at the slow corner in the report,
and sign-off's port skew is 0.358 ns of the 0.5 ns allowed.
runs/clock_grade160.png shows every register by its arrival against the
mean (``make clock-picture REV=grade160``).

Bank inputs
-----------

``make report-bank-pins REV=grade160`` on sign-off's SPEF of each corner: the
smallest slew margin is 0.227 ns of 0.595 ns at the slow corner (the context
bank's ``A_MEN``, 38%) and 0.222 ns of 0.380 ns at the fast one. Hold and the
delay cells in front of the inputs, per channel:

.. list-table::
   :header-rows: 1

   * - channel
     - delay cells (release 1.3's final)
     - worst hold slow / fast (ns)
   * - slots 0 and 1
     - 9 (2)
     - +0.376 / +0.074
   * - slots 2 and 3
     - 11 (2)
     - +0.366 / +0.081
   * - slots 4 and 5
     - 9 (2)
     - +0.582 / +0.227
   * - slots 6 and 7
     - 9 (2)
     - +0.551 / +0.112
   * - slots 8 and 9
     - 9 (2)
     - +0.868 / +0.308
   * - context bank
     - 0 (0)
     - +0.966 / +0.341

The bank clocks lead the registers' mean by 0.017 to 0.314 ns (0.158 ns on
average) in the routed tree. The 47 delay cells all sit on write-data
inputs (``A_DIN``), each in front of both banks of a pair, and none on an
address or an enable, far below the 600 inputs that the plan allowed for.

Figures beside release 1.3's final revision
-------------------------------------------

Release 1.3's final revision is run R13's; its power is scaled to 160 MHz
(x 160/137) for the comparison. Energy per check is the workload's power
over one check per cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 final at 137 MHz
     - scaled to 160 MHz
     - 160 MHz grade
   * - power, typical corner, workload
     - 50.63 mW (0.370 nJ per check)
     - 59.1 mW (0.369 nJ)
     - 58.67 mW (0.367 nJ)
   * - clock tree power (tree buffers)
     - 6.45 mW, 1,509 cells
     - 7.53 mW (47.1 pJ per check)
     - 7.28 mW, 1,515 cells (45.5 pJ per check)
   * - hold delay cells
     - 885, 0.27 mW
     -
     - 814, 0.28 mW
   * - clock skew; port skew; clock-pin slew (sign-off)
     - 0.783 ns; 0.377 ns; 127 ps
     -
     - 0.754 ns; 0.358 ns; 134 ps
   * - utilization at first placement, with spares
     - 53.29%, 54.92%
     -
     - 53.98%, 55.60%
   * - placed cells, then routed
     - 41,702, then 44,962
     -
     - 44,917, then 48,230

The clock tree power stays 3% under release 1.3's final scaled to 160 MHz.
The schedule adds six tree cells, and the hold delay cells take 0.28 mW, the
same as at 137 MHz.

Run R14: all five levels from an empty folder
---------------------------------------------

``make signoff`` in a fresh clone at commit ee1768c, with ``build/`` linked to
an empty folder and the locked limits beside the checkout, rebuilt the base
and final revisions, ECO 1, ECO 2 and the grade (16:40 to 18:54). Every level
gave SIGNOFF PASS (29, 29, 31, 31 and 30 checks), and all 42 own checks
passed: the six checks of each level, the revision compares (release 1.2's
base, base against final, the final revision against ECO 1, ECO 2 and the
grade), the LEF of ECO 1, ECO 2 and the grade against the final revision's,
and each 137 MHz level's routed DEF against release 1.3's::

    own check def-1.3-base: PASS
    own check def-1.3-final: PASS
    own check def-1.3-eco1: PASS
    own check def-1.3-eco2: PASS
    own check compare-revisions-final-grade160: PASS
    own check lef-final-grade160: PASS
    SIGNOFF PASS agnomen_acu_160: 30 passed; not applicable: frozen, rebuilt, levels, record

The 137 MHz levels therefore have release 1.3's databases, and their
recorded figures equal run R13's. The grade's routed DEF equals trial D's,
so every grade figure above is R14's as well. runs/signoff.csv is R14's
record. The release run with the release bars (``make signoff
SIGNOFF_RELEASE=1``) has not been run yet, so release 1.4 is not named.

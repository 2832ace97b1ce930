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

ECO 2 on the final revision with ECO 1
=======================================

ECO 2 holds ``irq`` high after a drop until software clears the overflow
flag and sets the revision field to 3 (interface specification, "Interrupt
after a drop (ECO 2)"; specification, "ECO 2").
It is made in metal alone on ECO 1's routed database, from three spare
cells of the release 1.3 clusters.
This record covers the development runs W1 to W3 in the working build
folder; the release figures are those of the clean run named in the README.

Gate list
---------

.. list-table::
   :header-rows: 1

   * - RTL line (``acu_syndrome``, ``acu_ahb``)
     - spare taken
     - connections
   * - ``irq_flag <= irq_enable & (head_valid | (overflow_flag & core_up))``
     - ``spare_r10c04_a21oi``
     - A1 ``syndrome_overflow``, A2 ``u_syndrome/eco2_core_up``, B1
       ``syndrome_head_valid``; Y drives ``u_syndrome/_1214_`` A (net
       ``u_syndrome/eco2_irq_n``)
   * - (fanout of ``core_up``)
     - a ``buf_4``, the nearest free one
     - A ``core_ready_hclk``; X (``u_syndrome/eco2_core_up``) drives the
       a21oi and the syndrome unit's buffer ``u_syndrome/place19701``
   * - ``REVISION = 3``, ID bit 4
     - ``spare_r09c04_a21oi``
     - A1 ``u_ahb/read_synd_addr``, A2 ``syndrome_head[4]``, B1 the ID read
       select; Y drives ``u_ahb/_194_`` (bit 4's term into ``u_ahb/_511_``)
       in place of ``u_ahb/_505_``

The stage's own lines from the second development run (W2)::

   [INFO FLW-0994] ECO 2: spare_r10c04_a21oi at 40.5 um from its nets' centre
   [INFO FLW-0994] ECO 2: spare_r09c04_a21oi at 78.4 um from its nets' centre
   [INFO FLW-0995] ECO 2: 11 nets touched, 2 spares used
   eco2_route: window (442.4 1435.0) to (733.6 1731.2) um
   eco2_route: 85376 obstructions from other nets' wiring, 45580 other nets removed, 11 nets to route
   eco2_route: 11 nets routed in Metal2 to Metal4, no violation
   eco2_splice: wiring of 11 nets copied

Run R12
-------

The clean run rebuilt the change on its own ECO 1 database with the same
spares and lines as W3::

   [INFO FLW-0994] ECO 2: spare_r10c04_a21oi at 40.5 um from its nets' centre
   [INFO FLW-0994] ECO 2: spare_r10c04_buf at 64.7 um from its nets' centre
   [INFO FLW-0994] ECO 2: spare_r09c04_a21oi at 78.4 um from its nets' centre
   [INFO FLW-0995] ECO 2: 13 nets touched, 3 spares used
   eco2_route: 90695 obstructions from other nets' wiring, 45579 other nets removed, 13 nets to route
   eco2_route: 13 nets routed in Metal2 to Metal4, no violation

``eco2_changed.py`` on ECO 1's and ECO 2's DEF counts the routing
statements of the 13 nets, a via on its cut layer::

   components: 104015 in the start, 104015 after, 0 differ
   special nets equal
   nets: 13 changed, 0 of them not touched by the ECO
   layer       removed  added
   Metal1           13     15
   Metal2          109    138
   Metal3           58     61
   Metal4           10     11
   Via1             13     15
   Via2             40     52
   Via3             14     12

Sign-off's ``frozen`` check found no change in base layers, ports, pins,
pin order, outline, clock tree, or on Metal5, Via4, TopVia1 and TopMetal1,
and its goals read 0 cells added, removed, moved or resized and 13 nets
rerouted.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, R12)
     - ECO 1
     - ECO 2
   * - setup WNS, func, slow / typ / fast
     - +0.5425 / +1.7931 / +2.4817 ns
     - +0.5425 / +1.7931 / +2.4817 ns
   * - hold WNS, func, slow / typ / fast
     - +0.1342 / +0.0982 / +0.0494 ns
     - +0.1342 / +0.0982 / +0.0494 ns
   * - power on the workload
     - 51.162 mW
     - 51.163 mW
   * - cells added, moved
     - 14, 0
     - 0, 0 (3 spares taken)
   * - nets rerouted
     - 33
     - 13

Run R13 rebuilt the final revision with the ECO stage's hold cell step
(runs/spares.rst, "Hold cell on the input"), and ECO 1 and ECO 2 on it.
ECO 2 took the same three spares at the same distances, touched the same
13 nets, and changed the same number of shapes on each layer as in R12.
Sign-off read +0.6038 / +1.8560 / +2.5402 ns of setup for both ECOs (the
final revision +0.6036 ns at the slow corner), hold as in R12 within
0.1 ps, 51.162 mW for both, and the same frozen and goal results.

The worst setup and hold paths of ECO 2 are those of ECO 1, which do not
pass through the changed logic. The two changed paths, timed with the
flow's constraints and sign-off's SPEF of R12 (functional mode), before
(ECO 1) and after (ECO 2):

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow
     - hold, fast
   * - into ``u_syndrome/irq_flag`` (``hclk``, 20 ns)
     - +16.276 ns, then +16.085 ns
     - +0.261 ns, then +0.263 ns
   * - through bit 4's term to ``ahb_hrdata[4]``
     - +6.741 ns, then +6.154 ns
     - +0.381 ns, then +0.520 ns

Sign-off's port budgets, ``irq`` and ``ahb_hrdata`` among them, pass.
Equivalence with the resynthesized doubly patched RTL passes, and the
bench, with ``+test=flood,irq``, passes on the RTL and on ECO 2's netlist
with 100% of lines, 98.6% of branches and 28 of 30 mutants, and fails on
each of the four planted faults.

Method
------

The flow's notes describe a metal-only ECO as an incremental global route,
the reconnected spares, the touched nets' wires removed and an incremental
detailed route, with the held nets made special so that the router leaves
them alone.
On this database the detailed router crashed when its held nets were made
special in place, as it wrote pin access back (``updateDbAccessPoints``),
and a plain incremental route may move other nets and use Metal5.
So the touched nets are routed in a scratch copy, where every other net
near the change is only an obstruction, and their wiring is copied into the
patched database by decoding it and encoding it again.
Reading the wiring back as an incremental DEF, the other way tried, left the
nets unrouted without a message.

What failed
-----------

- The first run (W1) stopped at its lookups: odb keeps escaped brackets in
  instance and net names (``stage\\[1\\]``), which the script had written
  plain. The lookup was fixed, not the check.
- The scratch routing stopped at ODB-0364 on a spare's tie net, which is
  dont_touch; the scratch copy now lifts dont_touch before it removes the
  other nets.
- The second run (W2) built the change, and its DEF compare found only
  the 11 touched nets changed, on Metal1 to Metal4 and Via1 to Via3.
  Sign-off then failed three checks.
  ``core_up`` (``u_core_ready_sync/stage[1]``) drove nine inputs against
  Liberty's limit of eight, since it already drove eight; a spare
  ``buf_4`` now takes over one of them and feeds the a21oi, 13 nets in all.
  One new Metal2 wire stood too close to a router patch rectangle of
  ``u_ahb/_232_`` (Metal2 spacing at 622.08, 1682.29 um), because the path
  iterator that gave the obstructions leaves patches out; they are now
  decoded from the wiring too.
  And ``mismatch_syndrome_valid``, a net of ECO 1, broke the antenna rule
  at ``u_syndrome/eco1_no_drop/A`` (ratio 213.87, at most 200), so ECO 1
  itself needed a fix (below).

ECO 1 on the rebuilt final revision
-----------------------------------

ECO 1's script ran unchanged on the final revision with spares and found
every cell and net of its gate list; its goals, derived again from the same
gate list, stay 14 cells and 33 nets::

   [INFO FLW-0980] ECO 1 routed: setup WNS 0.587 ns (slow), 0.587 ns with the test controls low, hold WNS 0.051 ns, ...
   eco1_rerouted: 33 nets changed, 0 of them not touched by the ECO

Its rerouted ``mismatch_syndrome_valid`` reached the new ``eco1_no_drop``
through a long Metal4 run and broke the antenna rule, which release 1.2's
routing of the same net had not.
A round of layer jumpers (``repair_antennas -jumper_only``) and a second
detailed route left the violation as it was (``GRT-0012 Found 1 antenna
violations`` after the round), and a diode would have been a cell outside
the gate list.
``eco1_no_drop`` is now an ``sg13g2_nor2_2``, whose input gate area
(0.4836 um2 against 0.2418 um2) halves the ratio, so the gate list keeps 14
cells and 33 nets.

Workload stimulus and power
---------------------------

Release 1.2 put ECO 1's higher workload power (51.18 mW against the final
revision's 50.64 mW, run R11) down to its patched bench drawing random data
in another order.
That was not so.
``tests/eco2/compare_stimulus.sh`` binds a trace of every upstream AR, AW
and W handshake, with a hash of every input at each edge, into each bench
from outside, so the frozen bench builds as it stands.
The frozen bench on the final RTL and the ECO 1 and ECO 2 benches on their
own RTL give the same workload trace, and the patched benches give the
frozen bench's trace in each of its other ten runs::

   STIMULUS HASH core 45ad17e646c265e8 over 5654 clk edges, ahb 507afcc73459443d over 2064 hclk edges, 6662 upstream handshakes
   same       workload  eco1 = frozen  (6663 lines)
   same       workload  eco2 = frozen  (6663 lines)
   different  workload with +seed=2, as it must be

The whole difference lies in the syndrome unit.
Sign-off's per-instance power tables of run R11 (``power/instances.tsv``)
differ by 0.532 mW there and by under 0.001 mW anywhere else, and the
largest differences are the syndrome entries' input muxes (``mux2_1``, 4 to
6 uW each).
ECO 1's select passes the fault syndrome to the entries whenever no WLAST
mismatch waits, while the final revision's select held the mismatch
syndrome, so the entries' input bus now follows every decision that the
workload makes, though no entry stores it.
It is ECO 1's own activity, and the eco/ patches needed no change.

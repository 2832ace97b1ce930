Runs
====

One row for each run that decided something. Placement slack is the project's
place report (``make report-place``) on the placed database, at the slow
corner in ``func`` mode with ideal clocks; hold is at the fast corner.
Utilization is the floorplan check's figure (``make check-floorplan``).
Records of the runs are in the files named in the last column.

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
     - cells placed
     - utilization
     - record
   * - base, placement
     - 73db5ff
     - detailed placement
     - -0.111
     - -0.12
     - -0.022
     - not run
     - not run
     - 38,273
     - 49.12%
     - place_base.png
   * - final, placement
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

Cells placed count every instance of the placed database except the 13 SRAM
macros (IHP needs no tap cells, and no fill is placed yet).
The base and final rows come from a clean checkout of commit 73db5ff, built with
``make place REV=... NUM_CORES=4`` and reported with ``make report-place`` on
``3_place.odb`` and ``make check-floorplan``.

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

Cells placed count every instance of the placed database except the 13 SRAM
macros (IHP needs no tap cells, and no fill is placed yet).
A trial overflow counts the congested cells of a global route of the placed
database without repair (``make report-congestion``).
The C5 to C7 rows were built with ``NUM_CORES=3``, C5 from the flow at commit
ab5b386 and C6 and C7 from the commits that record them, the C4 rows as
stated next.
The base and final rows come from a clean checkout of commit 73db5ff, built with
``make place REV=... NUM_CORES=4`` and reported with ``make report-place`` on
``3_place.odb`` and ``make check-floorplan``.

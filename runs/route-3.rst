Run route-3: detailed route to the end
=======================================

Route-3 started from the globally routed database of route-2b and let the
detailed router run twelve iterations, writing its markers after each. The
first three iterations cost most of the time and leave many violations, which
is where route-1 and route-2 had been stopped. The fourth, the first that rips
up every net in a region with markers, took them from 41,942 to 3,722.

Commands
--------

.. code-block:: text

   make -f flow/Makefile route        # route-3 (8 threads), route-3b (14 threads)
   make signoff JOBS=12 SIGNOFF_ARGS=--record

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes, 8 threads
     - Minutes, 14 threads
   * - 0
     - 79,694
     - 24.2
     - 12.8
   * - 1
     - 45,888
     - 20.6
     -
   * - 2
     - 41,942
     - 19.8
     -
   * - 3
     - 3,722
     - 9.1
     -
   * - 4
     - 954
     - 3.7
     -
   * - 5 to 8
     - 498, 319, 213, 176
     - 9.7
     -
   * - 9 to 11
     - 148, 97, 80
     - 10.6
     -
   * - last repair pass
     - 74
     - 0.2
     -
   * - whole route
     -
     - 98.0
     - 73.5

Route-3b repeated the route at 14 threads and gave the same count after every
iteration. The 74 violations left are 44 spacing and 22 shorts on Metal2 and
8 on Metal3 (``scripts/route_markers.py`` on the marker file):

.. code-block:: text

   74 markers
        44  Metal Spacing on Metal2
        22  Short on Metal2
         7  Metal Spacing on Metal3
         1  Short on Metal3
   densest 100 um bins (lower left corner in um):
        28  (2000, 800)
        13  (400, 1800)
         9  (2100, 700)

The first bin lies in the densest logic of the right arm, the second in the
170 um column between the core's west edge and the strip SRAMs, where the
markers gathered from the first iteration on (1,199 of 20,028 in one bin after
iteration 1). Wire length is 4.95 m, 1.52 m on Metal2, 2.12 m on Metal3,
0.79 m on Metal4 and 0.51 m on Metal5.

Antennas
--------

The routed wires break the antenna rule on 163 nets (176 pins), nearly all on
the cumulative area ratio of Metal3 and Metal4. The flow's repair after
routing then stopped route-3 with its routed database unwritten:

.. code-block:: text

   [INFO GRT-0012] Found 163 antenna violations.
   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   [ERROR DPL-0036] Detailed placement failed.

The filler cells are placed before routing, so the diodes find no free sites.
Route-3b wrote the routed database from a hook ahead of the checks and
repaired in a session of its own, with the fillers taken out for the repair
(313 diodes) and put back before routing. That incremental route came down to
29 violations and then crashed while writing its wires back to the database:

.. code-block:: text

   [INFO DRT-0180] Post processing.
   Signal 11 received
    2# odb::dbWireEncoder::newPath(...)
    3# drt::io::Writer::updateDbConn(...)

The route stage therefore ends without antenna repair after routing, and the
163 nets stand open.

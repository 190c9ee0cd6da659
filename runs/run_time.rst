Run time of the release run
===========================

``make signoff`` from a clean checkout must finish within four and a half
hours at pinned thread counts. The first full pass took 2 h 40 min for the
partition to its views (run P9, 4 threads), 3 h 15 min for the top to GDS
(run T8, 6 threads) and 1 h 55 min for the top's sign-off (run T7, 8
threads). This record takes each long stage apart from its log.

Top detailed route
------------------

Run T8's detailed route took 2 h 05 min at 6 threads: 9 min 40 s of pin
access, then 53 iterations. The first five took the violations from 20,064
down to 354 in about 80 minutes. The other 48 took them from 354 down to 6,
and the last 35 of those did not get below 10, all of them at the
partitions' ``bank_data`` pins on M5 and M6 (the routing row of T8 in
``signoff/pending``).

.. list-table:: Violations after each iteration, run T8
   :header-rows: 1

   * - Iterations
     - Violations
     - Time
   * - 0
     - 20,064
     - 20 min 52 s
   * - 1 to 4
     - 4,281, 3,132, 761, 354
     - 56 min 51 s
   * - 5 to 52
     - 295 down to 6
     - about 38 min

Most of the time goes into the first iterations, which follow from the
global route's crowding, and into a tail of a few markers at pins that the
router cannot reach cleanly. The tail is cut by the router's iteration limit
only at the cost of a failing route, so the fix belongs to the pins.

Partition ECO route
-------------------

Run P9's ECO route ran one detailed route of 37 min 19 s that ended at 344
violations, and reported a pin without an access point (DRT-1231) on a net
that the ECO had not touched. The ECO now clears the wires of every net that
DRT-1231 names and routes again (runs, record ``llr_channel_tree``).

Top constraint audit
--------------------

Run T7's sign-off spent 1 h 51 min in one single-threaded constraint audit
of the functional mode at SS (15:53 to 17:44 by its log's times). The audit
traces what is timed between every pair of clocks and at every port, before
and after the exceptions. The top has 74 clocks in the functional mode
(``core_clk``, 64 lane clocks, 8 transmit clocks and ``ring_clk``), which
makes 5,476 ordered pairs, and about 3,300 ports, each traced on its own.
On the synthesized netlist with ideal clocks the same audit took 11 min
(the early sign-off of this change); with extracted parasitics and
propagated clocks it took ten times as long. The design needs each lane
clock as a clock of its own, so the project cannot shorten the audit
itself. The Makefile therefore starts the partition's sign-off as soon as
the partition's views exist, beside the top's flow, and the top's sign-off
is the last long stage.

Top on the new scheduler edge
-----------------------------

Run T15 (record ``top_strip``) took its stages as below, by its logs' times.
Placement ran at 4 threads, the rest at 8.

.. list-table:: Stage times, run T15
   :header-rows: 1

   * - Stage
     - Time
   * - floorplan and grid
     - 1 min
   * - global placement (4 threads)
     - 31 min (T14 at 8 threads: 22 min)
   * - detailed placement and tree
     - 5 min
   * - repair and hold after the tree
     - 13 min
   * - global route, repair and incremental route
     - 8 min (T13: stopped after more than 70 min)
   * - detailed route, pin access
     - 7 min
   * - detailed route, passes 0 to 3
     - 49 min (19,737, 3,991, 3,238 and 832 violations)
   * - detailed route, passes 4 to 15
     - 1 to 3 min each, 733 down to 654 violations

The detailed route's first passes now take less than T8's (20 min and
57 min for passes 0 to 4), but the tail does not close: 79 violations went
in eleven passes. It was stopped and run again with 12 passes to write its
marker report.

On the machine of runs P12 and T16 to T19
-----------------------------------------

The build folder of this session started empty, on a machine of the same
kind as before, and every stage ran much faster than the earlier runs'
records show; the figures below are by this session's logs and are not
comparable with T7's or T15's.

.. list-table:: Stage times, runs P12 (4 threads) and T19 (8 threads, beside other runs)
   :header-rows: 1

   * - Stage
     - P12
     - T19
   * - synthesis to the grid
     - 41 s
     - 43 s
   * - global placement
     - 1 min 3 s
     - 12 min 18 s
   * - detailed placement, tree, repair and hold sessions
     - 2 min 48 s
     - 7 min 36 s
   * - global route
     - 1 min 9 s
     - 4 min 51 s
   * - detailed route
     - 16 min 10 s (0 violations)
     - 45 min 36 s (21 passes, 0 violations)
   * - extraction and ECO with its route
     - 9 min 21 s
     - stopped after 64 min, not converged
   * - final, stream and views
     - 2 min 14 s
     - 1 min 25 s (final and stream of T19n)
   * - sign-off
     - 20 min 10 s (``-j 4``)
     - 52 min 43 s (T19n, ``-j 6``)

The top's sign-off now takes under an hour, its constraint audit included,
so the long stage of a release run is the top's detailed route and, until it
converges, its ECO route.

The top's ECO from free pins
----------------------------

Run T21's ECO stage took 1 h 48 min at 8 threads (00:22 to 02:10 by its
log times), after a first try that was stopped after 23 minutes in an
incremental global route that took every net again on one thread. The
stage is 3 min of repair, the route from free pins, whose first two passes
took about 11 minutes each, with 54 passes in all, and two short routes of
the last markers' nets. The same route on T19's database (run T19e) took
42 min for 16 passes and ended at 1 violation; T21's took 38 passes to
reach 3.

The release rehearsal R0
------------------------

R0 ran ``make -k -j3 signoff SIGNOFF_ARGS=--record`` from a clean checkout
of commit ``f6a5a27`` at 04:09, beside runs T22 (6 threads) and P15
(4 threads), and was stopped at 06:03 in the top's global route (record
``top_eco``). Its stage times, by its logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - partition, synthesis to global route (4 threads)
     - 7 min
   * - partition, detailed route
     - 21 min
   * - partition, extraction, shift session and ECO with its route
     - 53 min, 52 of them in a route that stalled at 254 markers
   * - partition, final, stream and five views
     - 3 min
   * - partition sign-off (``-j 4``, beside the top's flow)
     - 23 min
   * - top, synthesis to the grid
     - 1 min
   * - top, global placement (8 threads)
     - 12 min
   * - top, detailed placement, tree, repair and hold sessions
     - 16 min

The partition's ECO now routes from free pins; P15d's took 7 passes and
about 4 minutes.

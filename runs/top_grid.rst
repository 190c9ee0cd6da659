Top power grid for the static drop
==================================

Run T7's sign-off read a static drop of 6.17% on VDD and 7.92% on VSS at the
top, where the limit is 2.5% per rail. The worst point was the tag table
(``fakeregfile_32x46``) of column 2. It lies under a fabric stripe, so no M7
strap can run over it. Its 9.6 mA reached the core grid through 9 (VDD) and
6 (VSS) V5 vias of 11.8 ohm, and then ran up to 15 um along M6 to the single
M7 pair of the next open span. The partitions' pins were at about 4.3%, and
the clock buffers at the west end of column 5's channel at 4.6%. Macros draw
351 of the top's 393 mW: the kit views' own power (about 3 mW per clock pin
whatever the size), the specification's macro power on top of it, and
15.5 mW for each partition from its own run.

Grid
----

.. list-table::
   :header-rows: 1

   * - Layer
     - T7
     - Now
   * - M7
     - one pair of 0.544 um straps in the middle of each open span
     - five pairs in each open span, 4.5 um apart, the outer ones 0.4 um from
       the stripes
   * - M6
     - 0.288 um every 5.4 um
     - 0.288 um every 2.7 um
   * - M5 over SRAMs and register files
     - 0.12 um every 2.16 um
     - 0.12 um every 1.08 um
   * - M5 elsewhere
     - 0.12 um every 10.8 um
     - 0.12 um every 3.6 um
   * - M1 and M2 rails
     - unchanged
     - unchanged

The macros block only M1 to M4, so the core's M6 runs over them and serves
as the M6 of their grid. Over the column 2 tag table this gives 36 (VDD) and
30 (VSS) V5 vias of two cuts each, and 60 V4 vias per net in place of 30. The
partitions' M5 supply pins are still joined by the top's M6. The core M5
pitch is set by the rows in the channels between macros. They end at the
macro halos and reach the grid along M1 and M2 from the nearest M5 strap
only, and at 10.8 um a clock leaf buffer at such a row end sat 10.4 um from
its strap.

The chip feeds every M7 strap where its M8 straps cross it, every 20 um.
``scripts/power_sources.tcl`` finds all 95 M7 straps of each net, with 1,045
feed points per net on T7's die and 1,140 on the current die, which is
4.32 um taller. ``scripts/m7_reservation.tcl`` passes on the new grid
(reserved share 0.3375, no shape of the block in the stripes). The straps
take 30% of the M7 tracks of each open span.

Drop study
----------

The figures below come from a study script kept outside the repository, not
from sign-off. It runs ``analyze_power_grid`` on a copy of a database with
the kit's sheet and via resistances as sign-off sets them, T7's
per-instance power from its sign-off power report (matched by instance
name), the specification's macro power added to each macro, 15.49 mW for
each partition, and feed points laid out as ``power_sources.tcl`` lays them
out. On T7's routed database with T7's grid it gives sign-off's figures
exactly. The new grid was put on a database by removing its supply wires and
pins and running ``flow/llr_top/pdn.tcl`` on it. Runs G1 and G2 took this
flow from the power grid stage to global route (see below), G1 with the core
M5 still at 10.8 um and G2 with the grid as committed.

.. list-table::
   :header-rows: 1

   * - Grid
     - Database
     - Power
     - VDD
     - VSS
   * - T7
     - T7 routed
     - kit and specification
     - 6.17%
     - 7.92%
   * - T7
     - T7 placed
     - kit and specification
     - 6.11%
     - 7.87%
   * - new
     - T7 placed
     - kit and specification
     - 1.66%
     - 1.61%
   * - new, core M5 every 10.8 um
     - G1 after the tree
     - kit and specification
     - 3.80%
     - 3.71%
   * - new
     - G1 after the tree
     - specification only for SRAMs and register files
     - 1.21%
     - 1.22%
   * - new
     - G2 after the tree
     - kit and specification
     - 1.53%
     - 1.45%

The study's report on G2 after the tree (VDD, then VSS):

.. code-block:: text

   Worstcase IR drop: 1.07e-02 V
   Percentage drop  : 1.53 %
   Worstcase IR drop: 1.01e-02 V
   Percentage drop  : 1.45 %

T7's placed database lacks the cells that the tree and hold repair add
(13.4 mW of T7's power). After the tree, 9.5 mW of T7's power goes to no
instance of G2, and G2's cells that T7 does not name get none. Worst points
by kind in G2 after the tree, VDD and VSS:

.. list-table::
   :header-rows: 1

   * - Kind
     - New grid
   * - tag table, column 2
     - 1.53%, 1.45%
   * - standard cells (clock tree buffers)
     - 0.81%, 0.83%
   * - partition pins
     - 1.05%, 1.22%
   * - response register files
     - 0.79%, 0.73%
   * - SRAMs
     - 0.21%, 0.21%

The drop map pointed at the register files under the stripes first, so the
trials on T7's placement kept the five M7 pairs and varied the paths to
those files. With M6 back at 5.4 um the column 2 tag table read 2.63% and
3.14%. With the macro M5 back at 2.16 um it read 1.86% and 2.03%. After the
tree (G1) the map showed the clock leaf buffers at the row ends beside the
halos instead, with 411 cells over 1% on VDD. The worst was
``clkbuf_leaf_87_core_clock_regs`` at the west end of column 5's channel. With the grid put on G1 again
and the core M5 at 5.4 um, that buffer read 2.01% and 1.93%, and at 3.6 um
1.35% and 1.27%, with 5 cells left over 1%.

The analysis draws a macro's current at one node on each of its supply pin
shapes, in the macro's middle row. A partition's 22 mA therefore enters its
11 M5 pins at half height, and its figure depends on how close an M6 strap
crosses that row. It read 1.61% to 1.66% on T7's placement and 1.05% to
1.22% in this flow, where the partitions stand 4.32 um higher.

Routing cost
------------

Runs G1 and G2 went through this flow from the power grid stage to global
route at four threads, on T7's synthesized netlist and partition views. The
floorplan stage ran again, since the flow has changed since T7, and gave
T9's floorplan. Run T9 (T7's grid, P9's partition views, six threads) is the
reference.

.. list-table::
   :header-rows: 1

   * - Global route
     - T9
     - G1
     - G2
   * - overflow
     - 0
     - 0
     - 0
   * - extra iterations to remove overflow
     - 11
     - 17
     - 19
   * - wire length (um)
     - 840,504
     - 876,371
     - 881,206
   * - M3 resources, usage
     - 1,516,742, 20.80%
     - 1,516,742, 22.12%
     - 1,463,476, 22.76%
   * - M5 resources, usage
     - 1,827,781, 18.82%
     - 1,753,821, 20.44%
     - 1,661,793, 21.13%
   * - M6 resources, usage
     - 1,988,364, 7.89%
     - 1,646,410, 10.08%
     - 1,642,932, 10.20%
   * - M7 resources, usage
     - 2,003,938, 5.45%
     - 1,466,751, 7.52%
     - 1,466,751, 8.34%

G2's final congestion report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1463476        333150           22.76%             0 /  0 /  0
   M5             1661793        351182           21.13%             0 /  0 /  0
   M6             1642932        167657           10.20%             0 /  0 /  0
   M7             1466751        122345            8.34%             0 /  0 /  0
   Total          8571563       1291126           15.06%             0 /  0 /  0

The grid costs no overflow. It takes 27% of the M7 resources, 17% of M6 and
9% of M5, and the via stacks under the denser M5 take 3.5% of M3. The placer's
estimate of congestion rose from 1.024 (T9) to 1.053, with 4.7% of
artificial inflation against 2.4%. The wire length grew by 5%, but T9 had
other partition views, so not all of it is the grid's. Global route took
15 min in G2 at four threads.

The database of G2 after the tree passes sign-off's ``grid`` (7 items) and
``macros`` (19 items) groups, run from a scratch configuration that points
at that database and at its own feed points. The M7 reservation script
that ``make check-m7`` runs passes on the same database.

Not checked
-----------

* Sign-off's ``power`` and ``ir`` checks, which need a routed database with
  its parasitics and the workload. The study script is not sign-off, and its
  instance power is T7's.
* Detailed routing, the kit's rule deck and the router's checker on the new
  grid. The V6 arrays keep T7's cut pitch, and the V4 and V5 vias are those
  that pdngen makes from the kit's rules, as in T7.
* ``signoff/llr_top.sources.toml`` still holds T7's 19 M7 straps per net.
  It must be written again by ``make power-sources`` from the next routed
  database, or sign-off will feed the new grid at T7's points.
* pdngen reports 872 places where a macro M5 strap overlaps the edge of an
  M4 supply pin by less than a via (PDN-0110), and 88 VSS via pairs removed
  at the partitions' south edge (PDN-0195), as T9 did.
* G2's repair after global route was stopped before its timing report, for
  time. G1 ended global route at -178.4 ps on ``core_clk`` (48 endpoints),
  against T9's -119.8 ps (21), from ``u_reset_sync_core`` to column 7's reset
  synchronizer. Whether the grid has a part in that was not looked into.

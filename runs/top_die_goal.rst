Top die within its goal: runs T27 and T28
=========================================

The partition on the repaired lane deskew is 59.832 by 129.33 um (run P16b,
runs record Deskew and ring node repairs), and on it the top's floorplan of
run T26 made a die of 577.584 by 235.440 um, 135,986 um2, over the goal of
at most 134,000 um2. The partition's extra 0.486 um of width made each
partition pitch one 0.432 um site wider (70.848 against 70.416 um), and its
extra 1.08 um of height pushed the columns, and with them the strip, up by
one 2.16 um row step. These runs were made on 2026-12-24 and 25 in their own
build folders, on the RTL of ``0f8c2cc`` and P16b's views, at 6 threads,
beside T26's detailed route at 8.

Run T27: the margins
--------------------

T27 is the flow of ``438da4e`` with three floorplan settings changed (commit
``cdef136``):

.. list-table::
   :header-rows: 1

   * - Setting
     - T26
     - T27
   * - ``PARTITION_GAP``
     - 10.8 um
     - 10.584 um
   * - ``DIE_SIDE_MARGIN``
     - 10.8 um
     - 10.584 um
   * - ``PARTITION_SOUTH_MARGIN``
     - 6.48 um
     - 4.32 um

A first trial kept the south margin and set ``COLUMN_GAP`` to 2.16 um and
the strip's utilization to 40%. Its power grid stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (502.8120, 136.8820) - (524.5320, 137.0880) on M5 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The gap between a partition's top edge (135.81 um) and its column's macros
(138.24 um) then left one row between the partition's and the macros'
halos, which no M5 strap reaches, in each of the eight columns. Lowering the
partitions instead keeps that gap at 4.59 um and brings the columns down to
138.24 um, where R2's stood, and leaves 8 rows under the partitions' halo
for the port buffers (16 before). The floorplan then read:

.. code-block:: text

   Die 574.128 x 233.280 um (2.46:1), partition pitch 70.416 um, channel 10.584 um
   Each column holds 817.3 um2 of logic in 2957.5 um2 beside its macros (27.6%)
   Scheduler strip 8.640 um deep from y 223.560, 28% filled by its ports

The die is 133,933 um2, within the goal. The stages to global route took
1 h 2 min (23:26:53 to 00:29:07 UTC), global placement 18 minutes of it.

.. list-table::
   :header-rows: 1

   * - Stage
     - T26
     - T27
   * - placed, setup at SS
     - -40.3 ps on 4
     - -25.4 ps on 1 (``g_column[6].u_replay_bank/entry_pick_q[3]`` into its SRAM)
   * - after the tree, setup at SS
     - +0.8 ps
     - +14.1 ps
   * - global route, setup at SS
     - -31.4 ps on 12, TNS -74.7 ps
     - +2.0 ps (``g_column[2].u_read_order/committed_beat[0]`` into its response buffer), TNS 0
   * - global route, hold at FF (estimates)
     - -29.4 ps
     - -13.1 ps (``sched_tx_data[187]`` into ``g_column[1].u_sched_port/capture_q[59]``)
   * - overflow
     - 0
     - 0

The 8 rows under the partitions took the port buffers with no overflow. In
the strip, 107 of the 344 bins of 4 by 2.16 um that hold cells are 90%
full or more, and each column's port has a bin at 101 to 108%
(``scripts/strip_density.tcl`` on the global route), as in T26.
``runs/llr_top_t27_placed.png`` is T27's global route, drawn by
``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``:
partitions grey, SRAM macros dark, replay banks red, read ordering blue,
scheduler ports green, each port gathered in the strip under its column's
pins. T27's detailed route started at 00:45 UTC at 6 threads (see below).

Run T28: padding in the scheduler strip (not kept)
--------------------------------------------------

Release runs R3 and R4 and run T26 stalled their routes at one spot in
column 7's scheduler port, where the ports' cells stand at 100% in bins of
4 by 2.16 um while the strip averages 28% (runs record Deskew and ring node
repairs). T28 is T27 with one change, tried in a build folder of its own
and not committed to the main line: the flow's legalization of the fences
gave each member of the scheduler strip one site of padding on each side
(``set_placement_padding`` around the strip's own legalization, in every
stage that legalizes). Since the change was in the flow's common script,
every stage ran again from the floorplan, 01:56 to 03:01 UTC.

.. list-table::
   :header-rows: 1

   * - Stage
     - T27
     - T28
   * - strip bins 90% full or more, detailed placement
     - 77 of 334
     - 23 of 344
   * - strip bins 90% full or more, global route
     - 107 of 344
     - 26 of 358
   * - placed, setup at SS
     - -25.4 ps on 1
     - -34.4 ps on 1 (the same replay bank path)
   * - after the tree, setup at SS
     - +14.1 ps
     - -14.7 ps on 2 (``sched_rx_ready[5]`` into ``g_column[5].u_sched_port/rx_data_q[56]``)
   * - global route, setup at SS
     - +2.0 ps
     - -74.6 ps on 14, TNS -192.0 ps
   * - global route, hold at FF (estimates)
     - -13.1 ps
     - -17.5 ps
   * - overflow
     - 0
     - 0

T28's worst paths at global route run through the strip's port registers:
``g_column[7].u_sched_port/rx_data_q[73]`` to the output
``sched_rx_data[969]`` (-74.6 ps), ``sched_rx_ready[6]`` into
``g_column[6].u_sched_port/rx_data_q[81]`` (-47.1 ps), and
``g_column[7].u_sched_port/rx_data_q[75]`` to ``sched_rx_data[971]``
(-28.2 ps). The padding spreads the registers away from their pins, and
the ports' 400 ps budgets do not hold that distance. The fullest bins stay
in the strip's lowest row (y 223.56 um), where the cells enter the strip
from the columns below, at 93 to 105%. So the padding lowers the strip's
fill but costs 77 ps at global route, and it is not kept. T28's detailed
route was not run, so whether it clears the spot in column 7 is not known.

T27's detailed route (stopped)
------------------------------

T27's detailed route ran from 00:45 to 04:27 UTC at 6 threads, beside
T26's route and T28's stages, and went:

.. code-block:: text

   23861, 6117, 5858, 2085, 1456, 1180, 955, 847, 696, 671, 514, 454, 356, 315, 307,
   193, 180, 183, 122, 112, 85, 70, 65

Its later passes took about 13 minutes each, and it was stopped by its
process group after its 23rd pass, so that the work could be recorded
before the session's end; its database was not written. The marker report
after the 20th pass holds 85 markers: 45 in column 5's scheduler port, 16
in column 7's, 14 in column 6's, and 10 in column 5's frame data and
replay bank, column 6's read ordering and one scheduler input. 11 of them
are M3 shorts or spacings against the supply at three spots, about 32 um
east of each column's west edge, in the strip's lower rows (y 225.7 to
228.1 um): x 394.7 to 398.3 um in column 5, 466.7 to 466.9 um in column 6
and 535.2 to 535.3 um in column 7. So the packing against the supply via
stacks that stalled R3, R4 and T26 in column 7 stands in T27 too, in three
columns, and the floorplan of commit ``cdef136`` does not remove it. There
is no ECO, sign-off or GDS of T27.

The top's ECO route, its port registers and its outline
=======================================================

Runs T19e, T20, T21 and P14, on the same machine as the runs of record
``top_edge``. The top ran at 8 threads, the partition at 4.

T19e: why the ECO's route stalled
---------------------------------

Run T19's ECO stood at 1,269 violations for 12 passes, and at 1,276 after
17 passes of a route from the guides in the same session (record
``top_edge``). T19e took T19's routed database and its extraction again and
repeated the ECO's repair exactly (917 hold buffers, 97 cells swapped to a
faster threshold, 47 resized and 43 buffers for slew; 2 min 40 s), then
tried the route three ways.

.. list-table::
   :header-rows: 1

   * - Route after the repair
     - Result
   * - T19's ECO: routed wires kept, incremental route
     - DRT-1231 on ``g_column[3].u_read_order/order_tag[26][2]``/SE in the
       first pass; 1,269 violations after the second attempt's 16 passes
   * - Wires of the 2,279 nets on new or resized cells destroyed (1,319 had
       wires), same session and a fresh one
     - the same DRT-1231 in the first pass, both times
   * - Every signal wire destroyed before the session's first route, fresh
       session
     - 21,025, 3,776, 3,039, 574, 386, 262, 169, 115, 97, 64, 22, 22, 3, 3,
       1, 1 in 16 passes (42 min 10 s)

Of the 1,269 markers of T19's ECO route, 504 lay within 1 um of a new or
resized cell and 931 within 3 um. The scan enable pin that DRT-1231 named
belongs to a flop that the ECO did not touch, on a net (``net505``, 12 pins)
that no changed cell is on, with no changed cell beside it. The router
derives pin access in its first route of a session, with whatever wires are
in the database, and a route from the guides later in the same session
keeps that access. Which wires shut that pin in was not traced further.
With every signal wire gone before the first route, the route ran as the
stage before it had (21,048, 3,703, 2,964, 478, ... in run T19's detailed
route).

The top's ECO now destroys every signal wire before its route
(``ECO_ROUTE = full``, commit ``2210403``), which costs a full detailed route
(about 42 minutes) instead of a stall. The partition keeps its incremental
ECO route (``ECO_ROUTE = incremental``), which converges with its few
hundred new cells.

T20: the outline within its goal
--------------------------------

The die's height is the scheduler strip's depth, sized for its ports at
``SCHEDULER_UTILIZATION``, rounded up to the 2.16 um row grid. At 45% that
gave 235.44 um and 135,172 um2 against the goal of 134,000 um2. At 46% (commit
``a897e83``) the die is one grid step lower:

.. code-block:: text

   Die 574.128 x 233.280 um (2.46:1), partition pitch 70.416 um, channel 11.070 um
   Scheduler strip 8.640 um deep from y 223.560, 28% filled by its ports

T20 went from the floorplan to detailed route on it: placement -9.4 ps on one
endpoint, +22.5 ps after the tree, and global route with no overflow at
+2.2 ps (T19: -3.7 ps). It was stopped in detailed route for T21, which
took the tree change below.

Port registers behind clock gates that were not lifted
------------------------------------------------------

Run T19f's sign-off put 121 of the 1,643 scheduler port registers more than
44.4 ps from the registers' mean ``core_clk`` arrival at SS, all of them in
column 3's ``capture_q`` and ``rx_data_q`` banks (rx_data_q[73] at 475.8 ps
against a mean of 427.3 ps). Traced in T19f's extracted database, the clock
of those banks passes one more BUFx12 of the column tree (43 ps and a
16.5 ps wire) than the column's ungated port registers. Their clock gates
had not been lifted up the column tree: the tree stage moved each column's
skid gate first, and the moved pin left its nets without estimated wires, so
the receive and capture gates on the same leaf net then read 11.2 to 14.6 ps
late, under the 15 ps tolerance, and stayed there (13 gates in seven
columns, 47 to 54 ps late on the final estimate).

The tree stage now estimates the wires again after each move, and a gate
climbs no higher than its column net (commit ``23e6e44``). On T19's
placement, by placement estimates at SS, all 80 gates are lifted instead of
67, and the worst port register lies 22.4 ps from the mean instead of 35.5.
From estimate to sign-off, T19's worst grew by 13.1 ps.

P13s and P14: the partition
---------------------------

The top's check of its levels compares the partition's layout with the one
that the partition's sign-off read. The build folder's partition is now
P13's, so its sign-off was taken again there (run P13s, ``signoff run
signoff/llr_channel.toml -j 4 --record``, 24 min 44 s beside T21): SIGNOFF
PASS, 27 passed, with P12's figures to the last digit, so
``runs/signoff.csv`` did not change.

P14 built the partition from an empty folder on the flow of commit
``2210403``, beside T21's 8 threads, to see whether the shared scripts'
changes touch it. Its synthesis, floorplan, grid and global placement
equal P13's byte for byte, but its detailed placement mirrored one
instance fewer (7,456 against 7,457) and every stage after it differs:
the ECO's repair began at -19.2 ps of setup and -10.5 ps of hold (P13:
-21.2 and -9.9), and its route took 8 passes instead of 6. The same
script on the same input at the same 4 threads gave a different result, so
a run at a pinned thread count does not always repeat exactly on this
machine when others load it. P14 was not signed off; the top reads P13's
views.

T21: the top with the lifted gates, the new outline and the full ECO route
--------------------------------------------------------------------------

T21 took T20's placement (commit ``a897e83``) through the tree stage of
commit ``23e6e44`` and on. The tree stage lifted all 80 clock gates (T19:
67) and read +5.0 ps of setup after its repair (T20: +22.5); the hold
sessions put 4,630 hold buffers in at FF and 876 at SS, and the shift
session kept 4,132. Global route had no overflow and missed setup by
12.2 ps on 51 endpoints (TNS -309.7 ps), all of the kind below: a
receive-ready input into the ``rx_data_q`` bank, whose lifted clock now
arrives about 100 ps before the input's reference.

.. code-block:: text

    502.3  902.3 v input external delay
     58.9  965.2 v hold19233/Y (HB2xp67_ASAP7_75t_R)
     ...
     37.5 1244.7 v g_column[6].u_sched_port/_1251_/Y (AO21x1_ASAP7_75t_R)
    396.5 1285.4   clock network delay (propagated), rx_data_q[54]
    -12.2          slack (VIOLATED)

Its detailed route kept 3 shorts from pass 16 to the last, each a wire to a
partition's M5 pin on the north edge that ended 1 nm past the pin's lower
edge, inside the abstract's obstruction (``errlog_address[92]`` at
``u_channel_2``, ``bank_data[726]`` and ``bank_data[736]`` at
``u_channel_5``).

The ECO read -10.6 ps of setup and -20.3 ps of hold on the extracted
wires. It resized 45 cells and put in 62 buffers for 173 slew misses,
swapped 90 cells to a faster threshold for setup (+0.3 ps by its own
timing) and put 1,168 hold buffers on 1,012 endpoints (+10.0 ps). Its first
try, with the wires destroyed ahead of the incremental global route, was
stopped after 23 minutes on one thread in that global route. The second,
with the wires destroyed after it, routed every signal net from free pins:

.. code-block:: text

   23,609  5,318  4,384  931  603  438  378  238  141  124  121  100  97  97  38  38
   3 (10 passes)  2 (24 passes)  3  2  2  2

leaving the shorts at ``errlog_address[92]`` and ``bank_data[736]``, 1 nm
into the obstruction as before. Routing their two nets again twice gave 43,
5, 4, 3, ... 3 and 44, 6, 5, 4, ... 4 violations, all of them the same two
spots, so the cleanup did not help; the ECO keeps its route with the
markers for sign-off to judge (commit ``d76f244``).

T21s: sign-off's timing, electrical and routing groups
-----------------------------------------------------

The full sign-off of T21 did not fit the session, so sign-off ran its
parasitics, corners, slack, clocks, electrical and routing groups
(``signoff run signoff/llr_top.toml --only ... -j 12``), and size,
placement and goals in a run of their own. The feed points that
``make power-sources`` writes for the lower die are those of T19. Lines
from the report:

.. code-block:: text

   fail setup/func/SS: -0.018209 ns, g_column[6].u_replay_bank/entry_pick_q[0] to txq_frame_q[99]; 4 of 31809 endpoints
   fail hold/func/FF: -0.001992 ns, sched_tx_data[507] to g_column[3].u_sched_port/capture_q[123]; 30 of 31785
   fail hold/shift/SS_rcmax: -0.004343 ns, sched_tx_data[92] to g_column[0].u_sched_port/capture_q[92]; 16 of 31801
   fail hold/shift/FF_rcmin: -0.01478 ns, sched_tx_data[507] to g_column[3].u_sched_port/capture_q[123]; 356 of 31801
   fail slew/func/SS: 9 pins over; worst place4972/A 0.4391 ns, wire21411/Y 0.437 ns
   fail rules/Short/M5: 1, errlog_address[92] and inst:u_channel_2 at 183.612 134.645 um
   PASS parasitics, corners; size and placement; goals' die_area_um2 1.3393e+05 (at most 1.34e+05)

.. list-table::
   :header-rows: 1

   * - Figure
     - T19f (no ECO)
     - T21s (ECO)
   * - setup at SS
     - -69.6 ps on 48
     - -18.2 ps on 4
   * - hold at SS / TT / FF
     - -10.1 / -21.5 / -29.8 ps
     - met / met / -2.0 ps on 30
   * - shift hold at SS / FF
     - -39.7 / -45.6 ps
     - -4.3 / -14.8 ps
   * - slew
     - 404.6 ps on 64 pins
     - 439.1 ps on 9 pins
   * - routing
     - clean
     - one 1 nm short at a partition pin
   * - die area
     - 135,172 um2
     - 133,930 um2

The setup miss is one that the ECO's own timing read at +0.3 ps, and the
slew misses are on cells of the ECO's and the earlier repairs; neither was
traced before the session ended. The shift hold misses are on the inputs
that the functional hold repair buffers, timed against ``scan_clk``, which
the ECO does not load. The clock check (51 min) passed every item: the port
registers lie within 41.1 ps of the mean at SS (0 of 1,644 over; T19f:
48.6 ps on 121), 33.3 ps at TT and 29.1 ps at FF, and clock pin slew at TT
is 40.0 ps at most. Its only failure was the pending row for the spread,
which has no miss under it any more and has gone. Not run on T21: grid, drop, constrained, DRC, LVS,
equivalence, gate-level simulation, levels, record and the project's own
layout checks.

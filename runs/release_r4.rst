Release run R4
==============

R4 is ``make -k -j3 signoff SIGNOFF_ARGS=--record`` followed by
``make handoff``, from a clean clone of commit ``7d21d0f`` under the
working folder, with an empty build folder, on 2026-12-24, started at
04:00:46 UTC. It ran alone. It is R2's RTL and flow with three changes: the
top's ECO delays early port registers by a buffer at the clock pin (commit
``23af35e``), a threshold-voltage ECO follows the ECO's route (commit
``3c18b80``, with the name lookup of ``e794731``, and the strict report
reading of ``11cd323``), and the split of large nets that R3 had is off
(commit ``e794731``). Threads as in R1 to R3: 4 for the partition, 8 for
the top, sign-off at ``-j 4`` and ``-j 12``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS llr_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   llr_top: not run; the run was stopped in the top's views, before its sign-off (below)

The partition
-------------

Its figures repeat R1 to R3 and P15d exactly: setup +1.654 ps and hold
+5.112 ps (shift mode, FF), cell area 4,672.3 um2, 0.30% static drop,
15.8 mW. Synthesis to views took 47.0 minutes (04:00:46 to 04:47:47), and
its sign-off ran from 04:47:47 to 05:08:50 beside the top's flow.

The top up to the ECO
---------------------

Synthesis to global route repeated R1: global route -8.0 ps on 27
endpoints (TNS -43.8 ps) with no overflow. The detailed route took 57.4
minutes and 17 passes:

.. code-block:: text

   23181, 5086, 4237, 1259, 781, 575, 447, 366, 345, 195, 190, 104, 51, 43, 1, 1, 0

The ECO
-------

On the detailed route's extraction, the ECO found the scheduler port
registers at 361.7 to 431.1 ps at SS (mean 418.2 ps, 1,645 registers) and
put a ``BUFx2`` at the clock pin of the two that lay more than 35 ps
(``ECO_PORT_SKEW_PS``) before the mean; the earliest then lay at
384.5 ps, 33.7 ps before the mean. Its setup repair took the flow's worst slack from
-45.6 ps on 291 endpoints (``g_column[7].u_replay_bank/txq_frame_q[85]``)
to +10.4 ps with 113 resized cells (110 threshold-voltage swaps), slew
repair put in 70 buffers on 122 nets, and hold repair one buffer. Its route
from free pins went:

.. code-block:: text

   attempt 1: 24258, 5471, 4354, 1191, 671, 499, 407, 396, 294, 270, 251, 246, 223, 223, 219, 214,
              178, 1047, 478, 293, 149, 133, 79, 79, 56, 56, 19, 9, 9, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1
   attempt 2 (130 nets at the last marker routed again):
              1172, 483, 369, 252, 220, 204, 195, 195, 195, 185, 185, 158, 111, 111, 107, 101, 86
   attempt 3 (444 nets at those markers routed again):
              1802, 676, 577, 500, 375, 352, 334, 316, 309, 309, 292, 289, 253, 221, 216, 216, 215

The first attempt stood at one marker from its 30th pass to its 40th and
last: an M3 spacing between ``g_column[7].u_sched_port/_0661_`` and VSS at
(535.13, 226.78) um. This was the first time that the cleanup of commit
``23af35e`` ran: it takes the wires off the nets at the markers and off the
nets of every cell within 1 um of them, and routes again for 16 passes, at
most twice. Each time it made the spot worse, 1 marker to 86 and then to
215, and the ECO kept the route with 215 markers (108 end-of-line
keep-outs, 52 shorts, 25 end-of-line spacings, 17 metal spacings, 13 cut
spacings and shorts; 81 on M2, 54 on M3, 48 on M4). All 215 lie in one box
of 2.5 by 3.8 um, x 535.0 to 537.6 um and y 225.3 to 229.1 um, and all
name nets of column 7's scheduler port. That is the spot where release run
R1 kept 3 shorts against the M3 landings of a supply via stack under an M5
strap and where R3's detailed route stalled at 10 markers (runs records
Release run R1 and Release run R3). Read in R4's final database, a VDD M7 strap
(x 534.55 to 535.10 um) and a VDD M5 strap (x 535.21 to 535.33 um) run
through that box, crossed by VDD M6 straps at y 224.3, 227.0 and 229.6 um,
so the grid's via stacks at those crossings stand in it. The cleanup is
therefore no fix for it: the cause lies in the place, where the scheduler strip's north-east
corner meets a supply via stack, and it has to be removed there (a
placement blockage or lower cell density at that via stack, or the stack
moved) before the next release run. The ECO's attempts took 2 h 55 min
(06:17:27 to 09:12:44), R2's 2 h 0 min.

The threshold-voltage ECO
-------------------------

The stage ran for the first time on a routed top. On the ECO route's own
extraction (42 s), at SS and FF in one session:

.. code-block:: text

   Before the swaps: setup -18.5 ps, hold 8.6 ps, setup TNS -137.7 ps
   Swapped 79 of 82 drivers of pins over 290 ps to SLVT
   Setup round 1: swapped 66 of 66 cells on paths within 10 ps
   Setup round 2: swapped 0 of 0 cells on paths within 10 ps
   Put back 1 swaps within the hold guard of 20 ps
   Swapped 144 cells in all
   After the swaps: setup 11.7 ps, hold 8.6 ps, setup TNS 0.0 ps

So the route after the ECO's repair had again lost the setup that the
repair had reached on the older wires (+10.4 to -18.5 ps), and the swaps,
which change no wire, gave it back (+11.7 ps). The functional session took
2 min 6 s and the shift session 1 min 29 s. The shift session put back 2 of
the 144 swaps within its 20 ps hold guard. It read shift hold -49.3 ps
before and after, as the ECO's shift report had before the route: at the
partitions' ``scan_en`` pins (``u_channel_0/scan_en`` -49.1 ps), which the
flow's shift sessions leave free and skip by name, while sign-off's shift
mode holds ``scan_en`` constant.

The final report
----------------

The flow's final report reads the stage's extraction (the ECO route's, since
the swaps change no wire) at SS:

.. code-block:: text

   core_clk                8.3          0.0         0       (setup WNS, TNS, failing, ps)
   max slew: 6 pins over 320 ps, g_column[6].u_sched_port/_1226_/A2 321.24 ps at most

R2's sign-off read setup -38.4 ps and slew over 320 ps on 13 pins, up to
373.4 ps (runs record Release run R2); R2's own final report was not kept
in its record. The flow's final report has read the same worst setup as
sign-off on T22 and P15, but not on this layout. So the threshold-voltage ECO meets setup in the flow
on the routed top, and leaves 6 slew pins 0.4 to 1.2 ps over the limit,
all inputs of one net's loads in column 6's scheduler port. Sign-off has
not timed it.

Stopped
-------

The top's final stage and GDS were done at 09:19 UTC, 5 h 18 min after
the start. The run was stopped by its process group at 09:22:27 UTC, in the
top's timing views and before the top's sign-off, since the session had to
end within its working time; the sign-off would have read the 215 routing
markers in column 7's scheduler port as a routing, LVS and parasitics
failure in any case. There is no top sign-off, hand-off or flat timing from
R4, so the top's sign-off figures remain R2's.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - R4
     - R2
   * - partition, synthesis to views
     - 47.0 min
     - 43.4 min
   * - partition sign-off (beside the top's flow)
     - 21.1 min
     - not recorded
   * - top, views of the partition to global route
     - 30.0 min
     - 29.7 min
   * - top detailed route
     - 57.4 min
     - 49.0 min
   * - top ECO (extraction, shift session, functional session and route)
     - 2 h 57.6 min, 3 route attempts
     - 2 h 0.4 min
   * - top threshold-voltage ECO (extraction and two sessions)
     - 4.3 min
     - not in R2
   * - top final and GDS
     - 2.0 min
     - 9.1 min with views

The time to the top's GDS, 5 h 18 min, already exceeds the four and a
half hours that the release run has in all; the ECO's two cleanups took
about 55 minutes of it and made the route worse.

Layout
------

``runs/llr_top_r4_routed.png`` is the top after the threshold-voltage ECO
(``9_vt_swap.odb``), drawn by ``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py``. The routing markers lie in the north-east
corner of column 7's scheduler port (green, top right).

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
------------------------------------------------------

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

T21s taken apart: four causes of the misses after the ECO
---------------------------------------------------------

Each of T21s's misses was traced in T21's final database, with T21's own
extraction and with sign-off's (``signoff/t21/parasitics``), in OpenROAD
sessions of the flow's setup.

*Setup, -18.2 ps at SS.* The flow's extraction of the final layout gives
the same -18.2 ps as sign-off's, so the miss is in the layout, not in the
extraction. On the worst path two ``HB1xp67`` hold buffers serve as wire
repeaters and take 277 ps between them:

.. code-block:: text

    143.1  916.8 ^ g_column[6].u_replay_bank/wire21391/Y (HB1xp67_ASAP7_75t_R)
    134.1 1050.9 ^ g_column[6].u_replay_bank/wire21390/Y (HB1xp67_ASAP7_75t_R)
    ...
    -18.2          slack (VIOLATED)

The repair sessions allowed the hold buffers before their slew and setup
repair, which then took them for buffers: T21 has 61 ``wire`` repeaters and
10 ``rebuffer`` cells of ``HB1xp67``. The same cell drives the worst slew
pins: ``wire21411`` (437.0 ps) feeds ``place4972/A`` (439.1 ps).

*Hold at FF, -2.0 ps on 30 scheduler inputs.* The ECO read +10.0 ps on the
same layout. The input budgets count from the register that
``at_mean_arrival`` finds nearest the mean clock arrival when the
constraints are read. Sign-off reads its extraction first; the flow's
sessions read the constraints first and the extraction after, so their
reference register was chosen on cells alone. On T21's final layout,
with sign-off's FF parasitics and both modes held as sign-off holds them,
a session that reads the constraints first reads +8.7 ps worst hold and
+10.5 ps at ``capture_q[123]``; one that reads the SPEF first reads
-2.0 ps at both, as sign-off does (reference register
``g_column[1].u_sched_port/rx_data_q[53]``, 254.1 ps at FF, against
266.6 ps for the register chosen on cells alone).

*Shift hold at FF, -14.8 ps on 356.* The capture registers of
``sched_tx_data`` sit behind clock gates. With ``scan_en`` held at 1, as
the flow's shift session held it, OpenSTA passes no clock through the kit's
clock gate, so those registers were untimed there ("No paths found" for
``capture_q[123]/D``); sign-off times them and checks the scan flop's D
hold in shift too. The shift mode is worse than the functional one on
these inputs because ``scan_clk`` reaches the clock mux through three
buffers (``u_clock_mux_core/wire1265``, ``place5497``, ``wire11642``),
about 100 ps more path between the reference register and the capture
register with late and early derates and no common-path credit for an
input's reference.

*Routing, one short of 1 nm.* The wire to ``u_channel_2``'s
``errlog_address[92]`` pin comes in on M6 along the track at y = 134.672 um
and drops onto the pin with a VIA56 there; the pin runs from 134.646 to
134.730 um (84 nm), and the via's M5 enclosure reaches 134.645 um, 1 nm into
the abstract's obstruction below the pin.

Three more flaws came out on the way. The final stage's timing report read
+80.9 ps on ``core_clk`` for T21, where a session on the same database and
SPEF reads -18.2 ps: it reported without the extraction's parasitics. The
Gray-bus check failed on T21 with 136 of 144 crossings a corner: it took
the launching register's clock pin arrival, the latest clock edge at the pin,
from the path's end, and gave the transmit FIFOs' write pointers -31.6 ps
at FF. Flat timing on T21 (``make layout-checks``) misses ``core_clk``
setup by 81.8 ps on 744 endpoints, every one a scheduler input into an
``rx_data_q`` or ``capture_q`` register: flat, the input budgets count
from the mean over every register of both levels (534.6 ps at SS, the
partitions' registers included), where the top's sign-off counts them from
the top's own registers (about 400 ps).

Fixes (commits ``f6a5a27``, ``ee5bf77`` and ``c2631fc``):

* A session allows the hold buffers only for its hold repair.
* The routed sessions (the ECO, the final report, the views) read the
  extraction before the constraints; global route reads the constraints
  after its estimate.
* The ECO starts with a shift-mode hold session on the routed database,
  with ``scan_en`` free, so that the gated registers are timed; its buffers
  are kept from the functional session's repair.
* An M6 obstruction over each of the partitions' M5 pins at the top, before
  detailed routing and the ECO's route.
* The final report reads the SPEF that it writes.
* The Gray-bus check takes each crossing's own data arrival, which its
  bound counts from the launching clock pin. On T21 it passes: 288
  crossings, largest delay 403.7 ps and largest spread 102.2 ps, both at
  ``u_channel_0/g_lane[2].u_lane/u_sync_read_pointer`` at SS.
* Flat timing leaves the port paths to the top's sign-off and times the
  paths between registers. On T21 it reads ``core_clk`` setup -18.2 ps at
  SS on 2 endpoints, the replay bank path that sign-off read, hold met, and
  the tree's 186.9 ps of skew and 540.1 ps of insertion at SS.
* Hold repair frees the kept cells while it runs: the ECO's shift session
  stopped with RSZ-3009 on ``core_rst_n``, whose only load is a kept shift
  hold buffer of the tree stage, and then on a register output whose path ran
  through another.

T22: the ECO of commit ``f6a5a27`` on T21's routed database
------------------------------------------------------------

T22 took T21's detailed route (``8_route_detail``) and its extraction through
the new ECO at 6 threads, beside other runs. Its shift session first stopped
with RSZ-3009 twice (the kept cells above); with the kept cells free during
its repair, it read -14.8 ps of hold at FF before its repair (the figure
that sign-off had read after T21's ECO) and put in 1,661 hold buffers, with
``scan_en`` free and so on the scan enable's own paths too. The functional
session then read setup -4.9 ps and hold +10.0 ps before its repair (T21's
ECO: -10.6 and -20.3), repaired 173 slew misses without a hold buffer (45
resized, 63 buffers) and setup to +10.5 ps with 82 cells to a faster
threshold, and needed no hold buffer. Its route from free pins took 31
passes to no violation:

.. code-block:: text

   24,119  5,582  5,039  1,318  854  679  562  473  416  375  246  139  118  85  74  70  70  70  44  14
   8  8  2 (8 passes)  0

Sign-off's parasitics, corners, slack, electrical and routing groups
(``--only ... -j 6``):

.. code-block:: text

   fail setup/func/SS: -0.27896 ns, sched_tx_data[1008] to g_column[7].u_sched_port/capture_q[112]$_DFF_P_/D; 30 of 31809 endpoints
   fail slew/func/SS: 23 pins over; worst input6559/A 0.4449 ns, hold21970/Y 0.4422 ns
   fail pending/*: nothing fails under the pending row llr_top:routing: remove the row
   figures: setup_slack_ns=-0.27896 hold_slack_ns=0.005582

Hold is met at every corner in both modes (+5.6 ps), and the short at the
partition pin is gone. The flow's final report read the same -279.0 ps as
sign-off. Every setup miss is a ``sched_tx_data`` input into a ``capture_q``
register of columns 5 to 7, through a buffer of the shift session:

.. code-block:: text

     1   17.9  145.4   71.0  924.9 ^ sched_tx_data[1008] (in)
     1    3.2   82.3  116.2 1041.1 ^ hold22309/Y (HB2xp67_ASAP7_75t_R)
     1    3.9   96.4  106.6 1147.7 ^ hold16792/Y (HB2xp67_ASAP7_75t_R)
     1   15.8  373.0  219.2 1366.9 ^ hold22310/Y (HB2xp67_ASAP7_75t_R)
     1    1.2   32.1  139.7 1506.6 ^ input6563/Y (BUFx4_ASAP7_75t_R)
                            -279.0   slack (VIOLATED)

The hold repair put ``hold22310`` far from its load, and the functional
session, which reads the routed extraction, had no parasitics for the new
wire (15.8 fF here), so neither its slew nor its setup repair saw it. Half of
the 23 slew pins are such buffers and their loads; the rest are cells of the
read ordering and replay banks at 322 to 355 ps, ``g_column[3].u_replay_bank/_2045_/B``
among them at the same 355 ps as in T21s. Estimating the placement's
parasitics before reading the extraction gave the new nets no parasitics
either (a session on T22's database, ``hold23263``'s net).

P15 and the release rehearsal R0: the partition
-----------------------------------------------

P15 built the partition from an empty folder on the same flow (4 threads,
beside T22). Its shift session in the ECO buffered 283 endpoints, mostly
scan enables; sign-off then missed setup by 30.1 ps on one endpoint,
``errlog_valid`` into ``u_ring/errlog_input_valid``, through an
``HB4xp67`` of that session (141 ps), where the functional session's repair
had read +1.0 ps. The flow's final report read the same -30.1 ps. Every other
group passed.

R0 was the release run, ``make -k -j3 signoff SIGNOFF_ARGS=--record`` from a
clean checkout of commit ``f6a5a27`` in a folder of its own, started at
04:09. Its partition's stages equalled P15's up to detailed route, but its
ECO then differed (setup -23.0 ps before the repair, against P15's -13.4):
its incremental route stopped with DRT-1231 on a scan enable pin
(``u_ring/errlog_input_address[9]``), and the routes after it stalled at
254 markers for 52 minutes. Its sign-off (``-j 4``, 23 minutes) failed on
setup alone, -51.3 ps at the same ``errlog_valid`` input, and passed
routing, DRC and LVS. R0 was stopped at 06:03 in the top's global route,
once T22 and P15 had shown the faults above; it is no release.

Fixes after T22, P15 and R0:

* The partition's ECO has no shift session (``ECO_SHIFT_HOLD = 0``); P13
  signed off with shift hold met without one.
* The partition's ECO routes every signal net from free pins, as the top's
  does (``ECO_ROUTE = full``), instead of an incremental route that can stall.
* The ECO's incremental global route may end with congestion, which the
  detailed route resolves: run P15b, the partition without the shift
  session, stopped there with GRT-0116 after 230 hold buffers.
* The top's shift session puts each hold buffer right at its endpoint, so
  that its new wire has next to no length, and leaves the scan enables out.

T22b: the shift session's buffers at their endpoints
----------------------------------------------------

T22b took T21's detailed route through the ECO of commit ``49520e5`` at 8
threads. Its shift session, with the scan enables left out, put one
``HB1xp67`` at each endpoint within the margin in five rounds: 1,209, 781,
619, 334 and 97 buffers, 3,040 in all (T22's hold repair: 1,661). The
functional session read as T22's did, setup -4.9 ps and hold +10.0 ps,
and repaired setup to +10.5 ps; 3,230 cells were new or resized. Its route
from free pins went:

.. code-block:: text

   24,769  5,861  5,097  1,318  929  857  683  523  451  355  332  289  277  275  256  135  130  307
   198  60  39  24  19 (5 passes)  13  13  8  8  8  6 (6 passes)  2  1 (6 passes)

It stood at one marker from its 40th pass on, at about four minutes a pass
on one or two busy threads, and was stopped after 45 passes, so it has no
final layout and no sign-off figures. The ECO's route now stops after 40
passes (commit ``77129db``) and routes the last markers' nets again.

P15d: the partition signs off again
-----------------------------------

P15d took P15b's detailed route (the flow of P15 without the partition's
shift session) through the ECO with its route from free pins: the repair
read setup -13.4 ps and hold -10.9 ps, resized 3 cells for setup, put in
230 hold buffers and 3 more at their endpoints, and the route went 9,109,
1,430, 1,062, 27, 2, 2, 0 in 7 passes. Its full sign-off
(``signoff run signoff/llr_channel.toml -j 4``, 24 minutes, outside the
project's folder, so its lock check could not run):

.. code-block:: text

   SIGNOFF PASS llr_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=4672.3 ... setup_slack_ns=0.001654 hold_slack_ns=0.005112 ...
   PASS  record       16 of 16 items passed

Its figures agree with ``runs/signoff.csv`` (P11) within the record
check's tolerances. The mend step of P15d was the earlier procedure, which
the commit after it rewrote with the same behaviour.

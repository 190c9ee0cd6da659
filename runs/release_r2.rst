Release run R2
==============

R2 is ``make -k -j3 signoff SIGNOFF_ARGS=--record`` followed by
``make handoff``, from a clean clone of commit ``600d72d`` under the
working folder, with an empty build folder, on 2026-12-23, started at
15:53:30 UTC. It is R1's RTL and flow with one change: the top's ECO routes
the whole design globally when its incremental global route leaves a net
without a guide (commit ``3cac58f``). Threads as in R1: 4 for the
partition, 8 for the top, sign-off at ``-j 4`` and ``-j 12``.

It did not run alone. Runs T23 to T25 (record ``eco_after_r1``) ran beside
it at 4 to 8 threads from 16:00 to 20:28, so its stage times are longer than
R1's, and at 20:21:53, 16 minutes into the top's sign-off, the kernel's
out-of-memory killer stopped that sign-off (15 GB resident) while the
project's flat timing ran three corners and T25's detailed route ran beside
it. ``make -k`` went on with the project's own checks, and ``make handoff``
passed. The top's sign-off was then run again by itself from the same clone
and build (``signoff run signoff/llr_top.toml -j 12 --record``, from 20:41
UTC); its figures below come from that second run. R2 therefore does not
measure the release run's time.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS llr_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL llr_top (not signed off): 23 passed; failed: routing, lvs, parasitics; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The partition repeats R1 and P15d exactly: setup +1.654 ps, hold +5.112 ps,
cell area 4,672.3 um2, and its ECO route went 9,109, 1,430, 1,062, 27, 2,
2, 0 as P15d's did; ``runs/signoff.csv`` was left unchanged by its
``--record``.

The top
-------

.. list-table::
   :header-rows: 1

   * - Check
     - R2
     - R1
   * - routing, lvs, parasitics
     - every net routed and annotated, no marker; each check failed only on
       its pending row from R1, which named what no longer fails
     - 107 open nets, 3 shorts
   * - slack
     - setup -38.4 ps at SS on 44 endpoints, TNS -338.8 ps, from
       ``sched_rx_ready[7]`` through ``g_column[7].u_sched_port/place3388``
       (``BUFx6f``, 76 loads, 57.4 fF) into ``rx_data_q``; the ``AO21x1``
       after that net takes 151.8 ps
     - -43.8 ps on 46, the same path in column 6 (``place3364``, 96 loads)
   * - electrical
     - slew over 320 ps on 13 pins at SS, up to 373.4 ps at
       ``g_column[7].u_replay_bank/wire21817/A``; 10 of them outputs of
       cells in read ordering, 320.2 to 364.3 ps
     - 67 pins, 60 of them on ``place3364``'s net
   * - clocks
     - ``port_skew/func/SS/core_clk``: 50.2 ps against 44.4 ps, one of 1,643 port registers (``g_column[6].u_sched_port/response_taken`` at 362 ps, mean 412.2 ps); clock pin slew and the tree pass
     - port skew 49.3 ps on one register
   * - other checks
     - pass: drc (258 rules), equiv, gatesim, grid, ir (1.53% on VDD, 1.47% on VSS), power (397.1 mW), mutants (28/30, 19/20), constrained, sdc, levels, goals and the rest; hold +7.4 ps
     -

The ECO's route from free pins went:

.. code-block:: text

   ECO route attempt 1, violations by iteration: 23872, 5367, 4477, 1230, 869, 655, 520, 484, 392, 364,
     196, 171, 159, 157, 157, 157, 128, 787, 299, 183, 105, 90, 57, 57, 40, 40, 19, 19, 16, 15,
     10, 10, 10, 10, 10, 10, 10, 10, 5, 0

Its full global route (``107 nets have no guide after the incremental
global route; routing every net globally``) gave every net a guide, and the
detailed route left no net without a wire, so the fix of ``3cac58f`` holds
on a full run. The route reached 0 markers in its 40th and last pass; no
cleanup was needed, so the cleanup of commit ``23af35e`` was not exercised.

Setup is the same class as R1's: a scheduler input whose port budget leaves
about 450 ps drives a large enable net in the scheduler port. In R2 the
capture register's clock arrives 52.7 ps before the reference register of
the port budgets in the flow's own report (393.3 against 446.0 ps), so the
scheduler port's place in the tree is part of the miss. Commit ``5c8bfc8``
splits such nets at placement (run T25); it was not in R2.

The project's own checks
------------------------

.. code-block:: text

   pass turnaround: 7 core cycles at most over 80 replays, limit 11 (77 s)
   pass scan_shift llr_channel: 2 chains of 3587 flops shifted 4099 cycles (101 s)
   pass scan_shift llr_top: 18 chains of 3587/6740 flops shifted 7252 cycles (457 s)
   pass check-slvt both levels within 25% SLVT (top 2.1%, partition 7.7%)
   pass check-utilization utilization 57.89%, widest channel 11.070 um (limit 12 um)
   pass check-m7 reserved share 0.3375, no shape of the block in the stripes
   FAIL check-flat-timing 2 faults, see build/llr_top/reports/flat_timing.txt
   pass check-gray-bus 288 crossings within 700.0 ps and 150.0 ps

Flat timing, for the first time on a routed top with its fishbone and the
routed partitions: every clock meets setup and hold at both corners in both
modes (core_clk setup +26.9 ps and hold +32.0 ps at SS, hold +8.2 ps at FF;
scan_clk hold +5.1 ps at FF), with the port paths left to the top's
sign-off. The two faults are core_clk's tree from the pin: skew 184.1 ps and
insertion 536.2 ps at SS, 137.5 ps and 366.0 ps at FF, against 100 ps and
600 ps. Insertion is now within its limit (run T7: 800.1 ps); skew is not.
``tx_clk`` is 13.7 ps and 201.3 ps at most.

The Gray-bus report covers 288 crossings, every elastic buffer and transmit
FIFO pointer bus of the eight partitions in both directions at SS and FF.
The largest delay is 408.4 ps and the largest spread 105.3 ps, both on
``u_channel_0/g_lane[2].u_lane/u_sync_read_pointer`` at SS, against 700 and
150 ps. A copy stands in ``runs/gray_bus_r2.txt``, written by
``scripts/gray_bus_summary.tcl``.

Stage times
-----------

Measured from the logs' times; every stage from 16:00 on shared the machine
with runs T23 to T25.

.. list-table::
   :header-rows: 1

   * - Stage
     - R2
     - R1 (alone)
   * - partition, synthesis to views
     - 43.4 min
     - 39.5 min
   * - top, synthesis to global route
     - 29.7 min
     - 21.7 min
   * - top detailed route
     - 49.0 min
     - 40.5 min
   * - top ECO (extraction, shift session, functional session and route)
     - 2 h 0.4 min
     - 1 h 51 min
   * - top final, GDS and views
     - 9.1 min
     - 7 min
   * - top sign-off
     - stopped after 16 min; run again alone: 54 min (20:41:03 to 21:35:05 UTC)
     - 48 min

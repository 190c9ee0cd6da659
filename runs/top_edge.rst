The partitions' pin edges, shift hold at the top and the scheduler clock gates
=============================================================================

Runs P12, P13 and T16 to T19, on a machine of the same kind as the earlier
runs' but with an empty build folder. Every stage time below is by the logs'
times on that machine. The partition ran at 4 threads, the top at 8.

P12: the partition rebuilt from nothing
---------------------------------------

``make flow-llr_channel`` from an empty build folder, on the flow and RTL of
commit ``9589016``, took 33 min 26 s (peak memory 6.0 GB): 5 min from
synthesis to global route, 16 min 10 s of detailed route (0 violations),
9 min 7 s of ECO and its route (704, 59, 47, 1, 1 and 0 violations by pass),
and 2 min of views. Its sign-off, ``signoff run signoff/llr_channel.toml
-j 4 --record``, took 20 min 10 s and gave SIGNOFF PASS with the same
figures as run P11 to the last digit (setup +2.594 ps, hold +6.078 ps), so
``runs/signoff.csv`` did not change.

P13: the partition on the top's flow changes
--------------------------------------------

The top's changes below touch scripts that the partition shares (detailed
placement, the session procedures, the shift hold session, detailed route
and the make rules), each behind a setting that the partition leaves unset.
P13 built the partition from an empty folder on the flow of commit
``822571c`` (38 min 25 s, beside the top's runs). Its netlist, DEF and five
timing views are byte for byte P12's, and so is its SPEF but for the date
line; the GDS differs in 690 bytes, its time stamps. P12's sign-off
therefore stands for the current flow.

T16: the grid clear of the north edge
-------------------------------------

Run T15's detailed route had stopped at 654 violations at the partitions'
north edge, against an M6 strap 0.09 um above the edge and the core M5 straps
that began there (record ``top_strip``). T16 (commit ``1f86e17``, on the
views that P12's global route gave) takes the M6 offset from the partitions'
edge and keeps the core straps 1 um above it. At the grid stage the nearest
supply shape over the partitions then started 1.06 um above the edge (M5),
the nearest M6 strap 1.45 um above it (a probe of the grid database, not
committed). Global route: no overflow, ``core_clk`` -3.9 ps on one endpoint
by the flow's timing. Detailed route, by pass:

.. code-block:: text

   19,394  3,526  2,829  499  387  383  378  372  360  359  347  338  331  331

It was stopped after 14 passes, since it fell by a few markers a pass and
another run (T17) with more changes had started.

T16 also repaired shift hold at the top for the first time. Its shift
session found 31 endpoints, while sign-off's shift mode had missed hold on
1,789 (run T15): the session read the partitions' functional views, whose
pins are timed against the functional clocks.

T17: the shift views in the shift session
-----------------------------------------

T17 (commit ``7dc1c95``, on P12's final views) reads the partitions' shift
views in the top's shift hold session. That session found 1,078 endpoints
down to -73.5 ps and put 4,158 hold buffers on them (HB1xp67 and HB2xp67
only), after which it read +10.0 ps. They are the PHY and reset inputs, in
the strip under the partitions. In the functional mode they cost the lane
inputs about 240 ps of their setup slack: ``rx_clk`` slack at global route
fell from about 446 ps (T16) to about 203 ps, which is still met.

Global route: no overflow; ``core_clk`` -19.9 ps on one endpoint,
``sched_rx_ready[6]`` through three HB2xp67 and the port buffer into the
enable of ``g_column[6].u_sched_port/u_clock_gate_rx``, a clock gate clocked
at 308.5 ps against the registers' 499.7 ps. Detailed route, by pass:

.. code-block:: text

   19,586  3,468  2,721  509  417  416  405  401  397  390  377  368  366  361  361  361  360  544  417  404

The route now writes its markers every fourth pass. After pass 16, 355 of
its 360 markers lay at the partitions' south edge (y 6.2 to 6.5 um) and 4 at
the north edge; 219 involved VSS or VDD, on M5 (224), M4 (66) and V4 (61):

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net8048 net:VSS
           bbox = (488.2200, 6.3840) - (488.2320, 6.4210) on Layer M5

The core M5 straps under the partitions ran up to 0.1 um below their south
edge (VSS to y 6.384), and an M6 pair lay just inside it (6.576 to 7.248):
the north edge's fault again, at the PHY pins. It was stopped after 20
passes.

T18: both edges clear
---------------------

T18 (commit ``822571c``) sets the M6 pitch to the nearest value that fits a
whole number of times into the partitions' height (128.25 um, 48 pitches of
2.672 um instead of 2.7 um), with each pair of straps centred between the
partitions' edges, and the 1 um halo on both edges. At the grid stage the
nearest M6 strap lies 1.0 um from each edge, and the core M5 straps end
1.06 um from them. T18 also gave the slow-corner hold session a setup margin
of 30 ps, for T17's setup miss.

The detailed route now converges: 12 passes, 18,842, 2,999, 2,296, 70, 12,
11, 1, 1, 1, 1, 1 and 0 violations. The 12 markers after pass 4 lay in the
columns, one of them at the north edge and none at the south edge.

The ECO, now at SS and FF together, read -37.4 ps of setup and -9.4 ps of
hold on the extracted wires. Its setup repair only swapped pins, to
-28.8 ps on the two receive gate enables; its hold repair put 861 hold
buffers on 831 endpoints and read +10.0 ps. Its route stopped once on a pin without an
access point (DRT-1231, the scan enable of
``g_column[0].u_replay_bank/txq_frame_q[124]``), routed that net again from
scratch, as the ECO does, and stood at 2,928 violations after the first
pass of its second attempt when T18 was stopped, since T19 had taken the RTL
change below.

The slow-corner margin did not help: global route missed setup by 45.7 ps on 6
endpoints, all of the same kind as T17's, for example:

.. code-block:: text

   400.0  900.2 v input external delay
     4.3  904.5 v sched_rx_ready[7] (in)
    57.6  962.0 v hold19863/Y (HB2xp67_ASAP7_75t_R)
    65.3 1027.3 v hold19856/Y (HB2xp67_ASAP7_75t_R)
    27.1 1054.4 v input6510/Y (BUFx5_ASAP7_75t_SL)
    68.1 1122.5 v g_column[7].u_sched_port/hold19857/Y (HB2xp67_ASAP7_75t_R)
    36.5 1158.9 v g_column[7].u_sched_port/_0850_/Y (AO21x2_ASAP7_75t_SL)
    23.6 1182.6 v g_column[7].u_sched_port/_0851_/Y (AND2x4_ASAP7_75t_SL)
     0.9 1183.5 v g_column[7].u_sched_port/u_clock_gate_rx/u_icg/ENA (ICGx1_ASAP7_75t_R)
   323.9 1212.8   clock network delay (propagated), at the gate
   -48.3 1137.8   library setup time
                  -45.7 slack (VIOLATED)

The slow-corner session had left every path with at least 2.2 ps of setup
slack on placement parasitics, so the margin was kept there; the global
route's parasitics took the rest. The cause is in the structure: the
registers that ``sched_rx_ready`` reaches need hold buffers at FF and SS,
the repair puts them on the port's net, which the clock gate's enable
shares, and the gate is clocked about 180 ps ahead of the registers, the
depth of the subtree behind it. Three runs (T15 at sign-off on the skid
gate, T17 and T18) missed at these enables.

T19: the scheduler port's clock gate enables
--------------------------------------------

T19 (commit of this record's RTL change) takes the late inputs out of the
two enables in ``sched_port`` (specification, section Change control):

- ``u_clock_gate_rx`` opens whenever a response is offered
  (``response_valid``), and ``rx_accept`` selects between the new beat and
  the kept one at the registers' inputs, which are clocked with the other
  registers.
- ``u_clock_gate_skid`` opens in every reload cycle with a live frame,
  without ``frame_take``: a taken capture frame needs an empty skid
  register, which then stays empty, and an empty skid register is never
  read.

The top's bench passes (89 of 89 items, ``signoff run signoff/llr_top.toml
--only lock,design,bench``). Synthesis gives 46,827 cells (was 44,855),
below the limit of 48,000.

T19 after the tree: setup +21.6 ps on placement parasitics (T18: +2.2 ps).
Global route: no overflow, ``core_clk`` -3.7 ps on 32 endpoints, now from
``sched_rx_ready[3]`` through its three hold buffers into the receive
registers' select (``rx_data_q[40]``), which are clocked 41 ps ahead of the
mean. Detailed route converged in 21 passes:

.. code-block:: text

   21,048  3,703  2,964  478  320  174  152  135  129  128  110  92  46  34  34  34  5  4  4  4  4  0

The 121 markers after pass 8 lay in one spot of 4.5 by 2.4 um in column 3's
``u_read_order`` logic (M2 and M3), which the later passes cleared.

The ECO on T19 (SS and FF loaded) read -69.6 ps of setup and -18.8 ps of
hold on the extracted wires. It resized 47 cells for slew, swapped 96 cells
to a faster threshold and 14 pin pairs for setup (+0.3 ps by its own
timing), and put 917 hold buffers on 796 endpoints (+10.0 ps). Its route did
not converge:

.. code-block:: text

   attempt 1:  stopped on DRT-1231 (scan enable of g_column[3].u_read_order/order_tag[26][2])
   attempt 2:  3,857  1,434  1,339  1,271  1,269  (then 1,269 for 12 passes)
   from the guides, every signal wire taken away:
               22,424  5,006  4,433  1,950  1,714  1,657  1,601  1,535  1,520  1,461  1,350  1,319  1,301  1,301  1,300  1,300  1,276

The 1,269 markers of the second attempt are spread over the columns (588
shorts, 417 end-of-line keep-outs; M2 451, M3 459), most between nets of the
replay banks and the scheduler ports, where the ECO's hold buffers went. The
route from the guides, which the original placement cleared in 21 passes,
stood at 1,276 after 17 and was stopped. The cause is not traced yet; the
ECO legalizes its new cells with every other cell held in place, within
20 um, and the partition's ECO, with a few hundred new cells, converges.

T19n and T19f: sign-off without the ECO
---------------------------------------

Since the ECO's route did not converge within the session, T19's detailed
route was taken to the final stage without the ECO (run T19n: its
``8_route_detail`` database as its ECO stage's) and signed off with
``signoff run signoff/llr_top.toml -j 6``. Its grid check failed on 16
supply pins of the fishbone's buffers, which the final stage now ties;
T19f is the same database through the new final stage, whose netlist and
SPEF equal T19n's. T19f's sign-off (58 min at ``-j 6``, beside P12b) gave
the same figures as T19n's wherever both ran:

.. code-block:: text

   fail setup/func/SS: -0.069551 ns, g_column[3].u_replay_bank/replay_first_q[5] to entry_pick_q[3]; 48 of 31809 endpoints
   fail hold/func/SS: -0.010102 ns, sched_tx_data[383] to g_column[2].u_sched_port/capture_q[127]; 63 endpoints
   fail hold/func/TT: -0.021484 ns, same path; 168 endpoints
   fail hold/func/FF: -0.029774 ns, sched_tx_data[471] to g_column[3].u_sched_port/capture_q[87]; 377 endpoints
   fail removal/func/FF: -0.006169 ns, u_reset_sync_core/stage2 to g_column[3].u_reset_sync_column/stage2; 1 of 16
   fail hold/shift/SS_rcmax: -0.039712 ns, sched_tx_data[383] to g_column[2].u_sched_port/capture_q[127]; 293 endpoints
   fail hold/shift/FF_rcmin: -0.045588 ns, sched_tx_data[471] to g_column[3].u_sched_port/capture_q[87]; 749 endpoints
   fail slew, both modes: 64 pins over, 0.4046 ns at g_column[3].u_replay_bank/wire21655/A
   fail port_skew/func/SS/core_clk: 0.048573 ns (at most 0.044445), rx_data_q[73] at 0.4758, mean 0.4273; 121 of 1643
   fail goals: die_area_um2 1.3517e+05 (at most 1.34e+05)
   fail record: 7 of 16 figures moved from run T7's
   within the limits: grid 7 of 7, ir (1.52% VDD, 1.47% VSS, limit 2.5%), constrained 19 items, sdc 96,
        exceptions, clocks but port_skew, drc (279 of 1,392 windows), lvs, equiv, rtl, gatesim 24 of 24,
        mutants, coverage, power (396.0 mW), routing

The setup and hold misses are those that the ECO repaired by its own timing;
the shift hold misses are the same ``sched_tx_data`` paths, which the
shift session had left at +10 ps on placement parasitics. Its levels item
failed on the partition's report, written before the RTL change; after P12b
a run of ``--only levels`` on T19f passes it. Its verdict was SIGNOFF FAIL,
since its ir, constrained and levels rows in ``signoff/pending`` no longer
had a miss under them and its goals and record misses had no row yet; the
rows are now as the misses stand.

P12b: the partition's sign-off on the new RTL
---------------------------------------------

The top's check of its levels reads the partition's sign-off report and
finds it stale when a file of the design's list has changed since, and
commit ``7908326`` changed ``rtl/sched_port.sv``. The partition's sign-off
was therefore run again on P12's layout with the current RTL (run P12b,
``signoff run signoff/llr_channel.toml -j 4``, 24 min 50 s beside the top's
sign-off): SIGNOFF PASS, 27 passed, with P12's figures. It ran from a
working copy outside the project's usual place, where the lock is not
reachable, so its lock check was not applicable; P12's run, from the usual
place, passed it.

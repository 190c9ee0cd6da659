The partitions' north pins, ring_clk's port wire and the last slew miss: runs T31, T31b and T32
===============================================================================================

Run T30's sign-off (record ``repaired_layout``) failed the top on four M5
shorts at partition north pins, one end-of-line keep-out at a register
file pin, 352.6 ps of slew at ``ring_clk``'s root buffer at SS and
327.8 ps at FF on the far loads of one net in column 7's replay bank. This
record follows the changes made for them, on 2026-12-25 from 14:17 UTC, in
one session of this machine.

The partition at the current flow
---------------------------------

The tree script (``CLOCK_PORT_REPAIR``), the ECO script (its slew margin)
and the routing fix are shared by both levels, so the partition's stages
from the tree onward ran again on commit ``6e3af1f``, in a build folder of
its own with a copy of P17's stages, at 4 threads (14:23 to 14:46 UTC).
The tree stage's database, the ECO's and the threshold-voltage stage's
were byte for byte P17's (``md5sum``), so global route, detailed route,
final and views did not run again, and the routing fix stage copied the
ECO's database as it does at the partition. The partition's sign-off on
that commit (``signoff run signoff/llr_channel.toml -j 4``, 15:00 to 15:20
UTC) gives SIGNOFF PASS, 28 checks passed, with P17's figures: setup
+10.306 ps, hold +7.462 ps, 16.195 mW. The later commits
(``51482a2`` and after) add the slew repair stage, which copies the
database at the partition (``SLEW_FIX = 0``), and change the final stage
to read that copy. The partition's final stage and views ran again on
commit ``ec4cf20`` in the same build folder (17:48 to 17:51 UTC): the
final database, DEF and netlist are P17's byte for byte; the SPEF differs
in its date line, the GDS in 726 bytes of its structures' dates, and the
slow, typical and fast views hold the same lines in another order (the
same file once sorted).

Run T31
-------

T31 is the top on P17's views, in the main build folder at 8 threads, from
the grid stage on, on commit ``6e3af1f``:

- Grid: the core M5 straps start 2.0 um above each partition's north edge
  (1.0 um before), and the M6 pair 1.0 to 1.7 um above that edge is cut
  over each partition's width (``Cut 2 core M6 straps ..., with 159
  cuts on them``), so that the pins under a strap pair have 2 um of free M6
  to leave their track in.
- Trees: ``repair_clock_nets`` after the tree builder (``CLOCK_PORT_REPAIR
  = 1``). On T30's tree, by the placement estimate, ``ring_clk``'s root
  input went from 534.1 to 45.8 ps with 4 buffers on the two long port
  wires; in T31 it put 4 buffers in 2 nets again (maximum wire 151 um).
- ECO: slew repaired to 25% below the limit (240 ps) instead of 10%, and
  no V5 band.

Placement read +73.6 ps at SS, +28.7 ps after the tree and +0.4 ps at
global route, with no overflow (T30: +73.6, +28.7 and +4.0 ps). The
detailed route's 16 passes ended at 6 markers: M5 shorts at three north
pins (``txq_data[676]`` and ``txq_data[757]`` at ``u_channel_5``,
``errlog_address[234]`` at ``u_channel_6``) and three end-of-line
keep-outs at register file pins in columns 0, 1 and 5. Read in its
database, ``txq_data[676]`` leaves its pin (x 393.996 um, the edge at
y 133.650 um) downward on M5 to y 133.392, inside the partition, then runs
west on M6 and M7 over the partition and comes out north of the edge at
x 389.776 um: the larger halo had not stopped the router from turning
under the edge. Sixteen other pin nets and one long top net had M6 wire
within 1 um inside the partitions' north edges.

The ECO found the 1,645 port registers at 372.9 to 428.8 ps at SS (mean
416.8 ps) and put one buffer at an early clock pin; slew repair found 236
violations at its 25% margin, resized 152 cells and put 17 buffers on 84
nets; setup repair took 35 endpoints; hold needed nothing; 2,530 cells
were new or resized. Its route from free pins went 19961, 2723, 2011, 60,
10, then 3 markers from pass 15 to 34: M5 shorts at ``txq_data[757]`` and
``txq_data[758]`` of ``u_channel_5`` and the keep-out at column 5's
register file, which T30 also kept. The spread moved no cell.

The routing fix with an M6 band
-------------------------------

Commit ``7f9ffef`` lets the routing fix obstruct M6, the first layer that
the partition's abstract leaves open, in a band 1 um deep inside each
partition's north edge while it routes, route again every net with M6 wire
there, and remove the obstructions before it saves. A trial on a copy of
T30's ECO database, with T30's V5 band obstructions taken out first, routed
173 nets again in one round and left no marker (violations by pass 348, 9,
7, 2, 2, 1, 1, 0; 29 minutes at 4 threads). T31's run was stopped as its
routing fix started and taken up again with the new settings: the band
held 12 nets, the round routed 83 nets again, and the route went 199, 12,
0 (14 minutes). The threshold-voltage ECO then swapped 32 cells (7 slew
drivers over 290 ps, 25 on setup paths, one put back for shift hold),
setup +7.6 to +13.0 ps by its timing.

T31's sign-off
--------------

``signoff run signoff/llr_top.toml -j 8 --record`` on T31 (16:28 to 17:20
UTC, beside other runs; it started as the views were being written), with the pending row for routing removed: SIGNOFF
FAIL, 27 passed, failed ir, open electrical.

.. code-block:: text

   routing   PASS  6 of 6: no marker
   slack     PASS  setup +14.3 ps at SS, hold +6.9 ps
   clocks    PASS  (ring_clk's root buffer no longer on the slew list)
   ir        FAIL  drop/VDD 5.199% (at most 2.5), 36.4 mV at
                   g_column[6].u_read_order/rxq_data_q[82] (464.697, 135.27);
                   drop/VSS 4.7607%, 33.3 mV at g_column[3].u_replay_bank/bank_data_q[120]
                   (250.911, 135.54)
   electrical OPEN slew at SS 19 pins, 336.6 ps at g_column[7].u_replay_bank/_1801_/C1;
                   TT 29 pins, 342.8 ps; FF 38 pins, 363.3 ps

The drop fails in the rows 1.6 to 1.9 um above the partitions' north
edges: with the core M5 straps starting 2.0 um above the edge, those rows'
M1 and M2 rails were fed only from the channels' straps, about 30 um away.
T30's grid read 1.54% and 1.49%. Commit ``e929189`` takes the grid back to
T30's, since the routing fix's band, not the halo, cleared the shorts. DRC,
LVS, equivalence, gate-level simulation (24 of 24), power (399.3 mW) and
the die goal pass. The figures written to ``runs/signoff.csv`` by
``--record`` are T31's.

The slew miss is ``g_column[7].u_replay_bank/net4232``, a ``BUFx10`` (SLVT
after the threshold-voltage ECO) on 96 ``C1`` pins of the replay bank's
output muxes. Read in T30's final layout by OpenSTA with the extraction,
the buffer's output slew is 14.7 ps at FF and 43.9 ps at SS, and its far
loads 327.8 ps at FF and 306.1 ps at SS (81.0 and 70.8 fF on the net): the
wire sets the slew. Other drivers do not help: LVT 330.0 ps at FF, a
``BUFx12f`` 324.8 ps, a ``BUFx16f`` 321.2 ps. The ECO's slew repair at 25%
did not take it either, since ``repair_design`` judges a net by its
driver's slew.

Run T31b: the slew repair stage
-------------------------------

Commits ``51482a2`` and ``ec4cf20`` add a stage after the
threshold-voltage ECO, ``slew_fix`` (``flow/slew_fix.tcl``), at the top
only: it reads an extraction of the swapped database, splits each net with
a pin over the slew limit and more than 32 loads along its longer side into
groups behind a ``BUFx4_ASAP7_75t_L`` each, runs ``repair_design`` to 10%
below the limit, legalizes the new cells with every other cell held, and
routes their nets again with every other wire in place. T31b is that stage
on T31's database, in a build folder of its own at 8 threads. With
``repair_design`` alone (``51482a2``) it buffered two other nets and left
net4232 at 336.6 ps. With the split (``ec4cf20``, 16:52 to 17:08 UTC) it
put the 96 loads into 3 groups, ``repair_design`` added one more buffer,
and 6 nets were routed again, with violations by pass 46, 1, 1, 0. The
flow's final report at SS then lists no slew, capacitance or fanout
violation, and reads setup +14.3 ps. T31b keeps T31's grid, so it was not
signed off.

Stage times
-----------

.. list-table:: Stage times, run T31 (8 threads), by its logs, beside the partition's stages and sign-off and the routing fix trial
   :header-rows: 1

   * - Stage
     - Time
   * - grid
     - 15 s
   * - global placement
     - 8 min 14 s
   * - detailed placement
     - 1 min 2 s
   * - tree, repair and hold sessions
     - 11 min 27 s
   * - global route
     - 3 min 0 s
   * - detailed route, 16 passes
     - 24 min 50 s
   * - extraction, shift session and ECO with its route
     - 46 min 24 s
   * - routing fix, one round
     - 14 min 20 s
   * - threshold-voltage ECO
     - 3 min 20 s
   * - final and stream
     - 1 min 36 s
   * - five views
     - 5 min 3 s
   * - slew repair stage (T31b, with its extraction)
     - 15 min 32 s
   * - sign-off, ``-j 8`` (T31)
     - 52 min

Run T32
-------

T32 is the top on P17's views in the main build folder at 8 threads, from
its grid stage on commit ``e929189`` (17:06 UTC): T30's grid, the port
wire repair in the tree stage, the ECO at 25%, the routing fix with its
band and the slew repair stage. Up to its global route it repeats T30:
+73.6 ps placed, +28.7 ps after the tree, +4.0 ps at global route, no
overflow; the tree stage put 4 buffers on the two long clock port wires.
Its detailed route's 16 passes ended at 5 markers; the ECO found 247 slew
violations at 25%, resized 139 cells and put 26 buffers on 108 nets,
repaired 42 setup endpoints and made 2,644 cells new or resized; its
route from free pins stood at 4 markers from pass 8 to 34 (T30's three M5
shorts at ``txq_data[366]``, ``txq_data[367]`` and ``txq_data[757]`` and
the keep-out at column 5's register file), and the spread, which moved no
cell, left 8, each counted twice.

The routing fix then stopped twice. On commit ``7f9ffef`` its first pass
ended 4 minutes in with DRT-1231 on the scan enable pin of
``g_column[2].u_sched_port/capture_q[113]`` (net ``net477``), a net that
the round had not taken. Commit ``c3d73e8`` took that net's wire off and
routed again in the same session, as the ECO does, and the round stood at
175 violations for 20 passes, the count at which the stopped pass had
ended (482, 181, 177, 176, then 175): the 8 markers had become 175, most
of them shorts and end-of-line keep-outs around the partitions' north
edges. Commit ``615153f`` makes the session list such a net and stop, and
the stage start again from the ECO's database with that net taken too.
Its first start (19:13 UTC) stopped on ``net477`` again after 9 minutes;
the second took 139 nets in its round, 21 of them from the band, and left
no marker (307, 6, 2, 1, 1, 1, 1, 0; 14 minutes).

The threshold-voltage ECO put 10 slew drivers over 290 ps on SLVT
(setup +15.0 ps, hold +7.9 ps by its timing). The slew repair stage found
no pin over the limit by the extraction (net4232's far loads stayed under
it in this route), and ``repair_design`` put one buffer on one net, routed
with violations by pass 48, 0. The final report read setup +18.9 ps at SS
and no slew, capacitance or fanout violation.

.. list-table:: Stage times, run T32 (8 threads), by its logs
   :header-rows: 1

   * - Stage
     - Time
   * - grid
     - 11 s
   * - global placement
     - 7 min 40 s
   * - detailed placement
     - 56 s
   * - tree, repair and hold sessions
     - 10 min 23 s
   * - global route
     - 3 min 42 s
   * - detailed route, 16 passes
     - 24 min 32 s
   * - extraction, shift session and ECO with its route
     - 43 min 42 s
   * - routing fix, two starts on commit ``615153f``
     - 22 min 50 s (and 23 min in the two stopped attempts before it)
   * - threshold-voltage ECO
     - 3 min 16 s
   * - slew repair stage, with its extraction
     - 14 min 0 s
   * - final and stream
     - 1 min 46 s
   * - five views
     - about 5 min

T32's sign-off
--------------

``signoff run signoff/llr_top.toml -j 8 --record`` on T32 (19:55 to 20:48
UTC, beside the project's own checks), with the pending rows for
electrical and drop removed: **SIGNOFF PASS**, 29 passed, not applicable
frozen, antenna, rebuilt, faults and record (written, not compared).

.. code-block:: text

   slack       setup +18.9 ps at SS, sched_rx_ready[4] into g_column[4].u_sched_port/rx_data_q[101];
               hold +7.9 ps at FF in both modes, into g_column[4].u_replay_bank/g_entry[1].data_q[43] (scan input)
   clocks      port registers within 22.9 ps of their mean at SS (0 of 1,643 over 44.4 ps);
               clock pin slew 39.0 ps at TT
   electrical  0 pins over 320 ps: 285.9 ps at SS, 214.6 ps at TT, 220.8 ps at FF at most
   ir          1.54% on VDD, 1.49% on VSS
   routing     no marker, no open, no short
   power       399.4 mW in the workload at TT
   goals       133,930 um2

DRC, LVS, equivalence, gate-level simulation (24 of 24), mutants, coverage,
crossings and the constraint checks pass. ``runs/signoff.csv`` holds T32's
figures. The layout picture is ``runs/llr_top_t32_routed.png``.

The project's own checks on T32's final netlists and layouts, beside the
sign-off (``make -k -j3 layout-checks``, then ``make check-scan-shift
BLOCK=llr_top``, 19:58 to 20:14 UTC): flat timing meets setup and hold at
both corners in both modes (+11.2 ps setup at SS, +7.5 ps hold at FF) and
misses ``core_clk`` skew, 193.5 ps at SS (insertion 524.4 ps) and 129.8 ps
at FF against 100 ps, as T30 did; ``rx_clk`` within 26.4 ps and 247.7 ps at
SS; the Gray-bus check passes, 288 crossings, largest delay 413.6 ps and
spread 105.1 ps at SS (``runs/gray_bus_t32.txt``); SLVT 2.0% at the top and
7.7% in the partition; utilization 57.92% with 10.584 um channels; M7
reserve 33.75%; the top's 18 scan chains shift (412 s).

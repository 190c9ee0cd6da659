Both levels on the repaired RTL: runs P17 and T30
==================================================

The machine of this session started with an empty cache, so every stage
ran again from the committed files, in the main build folder. P17 is the
partition from commit ``b0b2430`` (the RTL of the deskew and ring node
repairs, the flow of P16b), at 4 threads, from 08:59 to 09:45 UTC on
2026-12-25. T30 is the top on P17's views, from commit ``c9ad8c6`` (T29's
flow with the detailed route stopped after 16 passes), at 8 threads, from
09:45 UTC.

The partition
-------------

P17 repeats P16b. Its sign-off (``signoff run signoff/llr_channel.toml -j 4
--record``, 09:45 to 10:07 UTC, beside the top's flow) gives SIGNOFF PASS
with 27 checks passed and the same figures: setup +10.306 ps, hold
+7.462 ps, 22,934 synthesized cells, 4,772.6 um2 of cells, 16.195 mW. The
figures it wrote to ``runs/signoff.csv`` are P16b's, so the file did not
change. After commit ``aa6556a`` changed the ECO script, the partition's ECO
ran again in the main build (11:37 to 12:01 UTC) and wrote a database byte
for byte P17's (``cmp``), so nothing after it ran again.

.. list-table:: Stage times, run P17 (4 threads), by its logs
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to the grid
     - 41 s
   * - global placement
     - 1 min 5 s
   * - detailed placement, tree, repair and hold sessions
     - 2 min 47 s
   * - global route
     - 1 min 17 s
   * - detailed route
     - 15 min 58 s
   * - extraction, shift session and ECO with its route
     - 20 min 2 s (route: 8808, 1821, 1304, 145, 23, 2, 2, 0)
   * - threshold-voltage ECO, final, stream and five views
     - 3 min 57 s

The top up to its ECO
---------------------

T30 repeats T29 up to the detailed route: +73.6 ps placed and +4.0 ps at
global route at SS, with no overflow. Synthesis to global route took 26
minutes (09:45 to 10:11 UTC). The detailed route, now 16 passes, took 30
minutes (10:11 to 10:41 UTC), beside the partition's sign-off and a CI run
until 10:27; its report after the fourth pass was written at 10:38, so
passes 4 to 15 took about 2 minutes. It went as T29's first 16 passes:

.. code-block:: text

   19261, 2721, 1826, 60, 10, 6, 6, 5, 5, 5, 5, 4, 4, 4, 4, 4

Its report after the fourth pass already holds the three M5 shorts that
T29 kept to its 64th pass, and its last report holds those three and an M4
end-of-line keep-out at a pin of column 5's register file.

The shorts at the partitions' pins
----------------------------------

The partition's abstract obstructs all of M1 to M5 over its outline, pins
included. Its 467 north pins stand on every M5 track (0.048 um apart)
along the edge, and the top puts an M6 obstruction over each pin, so a pin
can only be reached by an M5 wire from the north. Read in T30's detailed
route (``txq_data[757]``, the pin ``txq_data[117]`` of ``u_channel_5`` at
x 395.100 um, the pin from y 133.566 to 133.650 um):

.. code-block:: text

   txq_data[757]   M6 y 133.392 from x 389.840 to 395.100, V5 at (395.100, 133.392),
                   M5 x 395.100 from y 133.392 to 133.584
   rxq_data[723]   M5 x 395.100 from y 133.776 to 133.980, M6 y 133.776 east to x 396.924
   above them      M6 at y 133.968, 134.032 and 134.480 (a fishbone tap) across the pin

The pin's own track just north of the edge carries another net's stub, and
the router brought ``txq_data[757]`` in under the partition's edge on M6,
where the abstract leaves M6 free, and up to the pin by a V5 and an M5
stub that lies in the obstruction. The two shorts at ``u_channel_2`` are
the same, at y 133.392 and 133.456 um. No V5 can be legal within the
partition's outline, since it lands on obstructed M5, but the router
traded these three shorts against the crowding north of the edge for 60
passes.

Commit ``aa6556a`` obstructs V5 in a band 1 um deep inside each
partition's north and south edges before the ECO's route from free pins
(``PARTITION_EDGE_VIA_BAND``). The top's own supply vias over the
partitions lie further in: the nearest V5 cuts are 1.072 um below the
north edge and 1.096 um above the south edge.

The ECO
-------

The ECO ran in a build folder of its own on commit ``aa6556a``, from T30's
detailed route, at 8 threads (11:04 to 12:04 UTC); a run of the same stage
in the main build without the band was stopped in its second attempt once
its first had ended (below). On the detailed route's extraction the ECO
found the 1,645 scheduler port registers at 370.4 to 424.0 ps at SS (mean
407.6 ps) and put a ``BUFx2`` at the clock pin of the one more than 35 ps
early, ``g_column[0].u_reset_sync_column/stage2``; slew repair resized 22
cells and put in 2 buffers on 48 nets; setup repair found 34 endpoints
within its 10 ps margin (worst +1.0 ps, ``g_column[5].u_sched_port/rx_data_q[67]``)
and took them to +11.6 ps with one threshold-voltage swap; hold needed
nothing. With the shift session's buffers, 2,259 cells were new or resized.
Its route from free pins went:

.. code-block:: text

   with the band:     19151, 2889, 1776, 57, 12, 12, 10, 10, 10, 10, 9 (passes 10 to 34)
   spread, 0 cells:   18 (9 markers, each reported twice), for 9 passes
   without the band:  19137, 2880, 1769, 50, 8, 8, 6, 6, 6, 6, 5 (passes 10 to 34)
   spread, 0 cells:   10, 10, 10, 10 when stopped

Without the band the route kept T29's three shorts, a fourth of the same
kind at ``u_channel_6`` (``errlog_address[247]`` at x 455.964 um), and the
end-of-line keep-out at column 5's register file. With the band it kept the
same five, and the router placed the four V5 cuts inside the band all the
same, each now reported a second time as a cut short with the obstruction.
So the band does not keep the router out: it trades the shorts for the
crowding north of the edge either way. The spread of commit ``cd7326d``
found no cell within a micron of any marker (the partitions' halo is
1.08 um and the register file's pins face its halo), so it moved nothing,
and the 16 passes after it left 9 and 10 markers.

The pin at x 455.964 um stands between two of the top's M5 straps, VSS at
x 455.880 um and VDD at x 456.072 um (0.12 um wide), which start 1.1 and
1.4 um north of the edge: its own track is closed above them, so its net
must land on it from M4 or M6 within that gap, where the neighbouring pins'
nets land too.

The routing fix
---------------

Commit ``c6e654a`` adds a stage after the ECO, ``route_fix``
(``flow/route_fix.tcl``): in each round it takes the wires off every signal
net with a wire point within a window around each marker left, and off the
nets that the markers name, and routes them again with every other wire in
place; clock nets keep their wires. It ran on the ECO's database in the
ECO's build folder (12:28 to 13:16 UTC, 8 threads, beside the top's
sign-off), and was stopped in its third round:

.. code-block:: text

   round 1, window 0.3 um either side and 2 um above and below, 151 nets:
            271, 24, 18, 11, 11, 9, 9, 8 (passes 7 to 17)
   round 2, window 0.6 by 4 um, 267 nets:
            394, 28, 33, 19, 19, 16 (passes 5 to 15)

The first round cleared the end-of-line keep-out at the register file and
left the four shorts at the partitions' pins, each with its cut short. The
second made it worse. An earlier trial of one round on the same database,
with its windows reaching only north of the markers (138 nets), had
cleared the two shorts at ``u_channel_2`` as well and left the two at
``u_channel_5`` and ``u_channel_6``. Commit ``33a4771`` sets the top to one
round. The shorts stand where the partition's pins take every M5 track and
each net must turn onto its own track within the micron or so between the
partition's edge and the top's supply: the M6 pair that runs 1.0 to 1.7 um
north of every partition's edge, and the M5 straps that start there. They
need a change to the partition's pin spacing or to the top's grid along
the partitions' edges, and a new run of both levels.

The layout that sign-off read below is T30 without the routing fix: the
flow of commit ``aa6556a`` (``18845c7`` changes only a comment) through its
threshold-voltage ECO, final database, GDS and views, in the main build.

The top's final database, views and sign-off
--------------------------------------------

The threshold-voltage ECO swapped 64 cells, 55 of them drivers of pins
that its own timing read over 290 ps, and left the flow's setup at
+16.0 ps and hold at +6.8 ps; the final report read +16.7 ps at SS. The
threshold-voltage ECO, the final database, GDS and five views took from
12:05 to 12:19 UTC. ``make
power-sources`` on the final database wrote the same 1,140 feed points a
rail as before, so ``signoff/llr_top.sources.toml`` did not change.

Sign-off (``signoff run signoff/llr_top.toml -j 8``, 12:19 to 13:34 UTC,
beside the routing fix and the project's checks), in excerpt:

.. code-block:: text

   SIGNOFF FAIL llr_top (not signed off): 24 passed; failed: routing, slack, clocks, goals, record;
     open: electrical; not applicable: frozen, antenna, rebuilt, faults
   routing   fail rules/Cut_Short/V5: 4 (the band), rules/Short/M5: 4 (the partitions' pins),
             rules/Lef58EolKeepOut/M4: 1 (column 5's register file); 0 of 71874 signal nets open
   slack     setup/func/SS 0.016727 ns; the only failing item: nothing fails under the pending
             row llr_top:slack
   clocks    port_skew/func/SS/core_clk 0.023316 ns (at most 0.044445), 0 of 1643 over;
             slew/func/TT 38.989 ps; the only failing item: the pending row llr_top:clocks
   goals     die_area_um2 1.3393e+05 (at most 1.34e+05); the only failing item: the pending
             row llr_top:goals
   electrical slew/func/SS 1 pin over, clkbuf_0_ring_clk/A 0.3526 ns; slew/func/FF 19 pins
             over, g_column[7].u_replay_bank/_1807_/C1 0.3278 ns (the same in shift)
   record    setup_slack_ns 0.016727, recorded as -0.03842; wire_length_um 5.7533e+05,
             recorded as 6.4032e+05
   ir        drop/VDD 1.5364 %, drop/VSS 1.4851 %
   power     total 399.3 mW on the run test=workload, mode func, corner TT

Timing, by sign-off's own extraction: setup +16.7 ps at SS
(``sched_rx_ready[2]`` into ``g_column[2].u_sched_port/rx_data_q[99]``),
+148.0 ps at TT and +210.7 ps at FF; hold +33.7 ps at SS, +21.1 ps at TT
and +6.8 ps at FF (``g_column[5].u_replay_bank/g_entry[2].data_q[93]`` into
the SRAM's write data); in scan shift, hold +25.4 ps at SS and +6.2 ps at
FF (``sched_tx_data[684]`` into ``g_column[5].u_sched_port/capture_q[44]``).
Static drop 1.54% on VDD and 1.49% on VSS.

The project's own checks on T30's and P17's final netlists and layouts
(12:53 to 13:24 UTC):

.. code-block:: text

   flat timing     every clock meets setup and hold at both corners in both modes
                   (core_clk +11.2 ps setup at SS, +6.8 ps hold at FF);
                   core_clk skew 193.1 ps, insertion 531.9 ps at SS (129.5 and 353.3 ps at FF): FAIL
                   rx_clk skew 26.4 ps, insertion 247.6 ps at most at SS: pass
   Gray buses      288 crossings, largest delay 413.6 ps, spread 105.1 ps: pass
   SLVT            2.0% top, 7.7% partition: pass
   utilization     57.92%, channels 10.584 um: pass
   M7              33.75% of the tracks free, no shape in the stripes: pass
   scan shift      18 chains of 3,623 and 6,740 flops, 7,252 cycles (502 s): pass
   reset, 4-state  the top's 6 control outputs known after reset (RTL): pass
   turnaround      40 core cycles over 80 NAK replays, limit 11: FAIL (the listed miss)
   make handoff    54 checks on both levels: pass

The slew miss at SS is at the input of ``clkbuf_0_ring_clk``, the root
buffer of ``ring_clk``, which the tree builder placed at (283.1, 69.4) um,
while the ``ring_clk`` pin is on the west edge at y 69.6 um; so the port's
driver sees 283 um of wire. The misses at FF, in column 7's replay bank,
were not traced.

After the sign-off
------------------

The pending rows for slack, clocks and goals named R2's misses, and
nothing failed under them, so they are removed; a routing row now names
T30's markers. ``signoff run signoff/llr_top.toml --only
size,routing,slack,power --record -j 12`` on the same build (13:35 to
13:45 UTC) gave SIGNOFF PARTIAL with routing open under that row, and
wrote T30's hold slack (6.18 ps), power (399.32 mW), setup slack
(16.727 ps) and wire length (575,326 um) into ``runs/signoff.csv`` in
place of R2's; the top's other figures there were within 2% of T30's.

Toward the shorts: a trial of the partition's pin spacing
----------------------------------------------------------

The partition's floorplan was run once more outside the main build with
the pin placer's minimum distance at two tracks instead of one (not
committed). It stopped with PPL-0111: the transmit span of the south edge
holds 131 pins in 92 slots at that spacing. The north edge would have
room, about 623 slots of two M5 tracks for its 467 pins, so a wider
spacing has to be set for the north pins alone.

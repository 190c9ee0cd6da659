Fences by loads, a balanced top tree and hold by corner
======================================================

These runs followed run P7 and the unfinished run T5. Figures are at the slow
corner (SS) with the flow's estimates unless a line says otherwise.

Partition (run P8)
------------------

Run P7's hold misses at FF ran into ``u_ring``, whose ``core_clk`` leaves
arrived about 100 ps after the rest of the tree at FF. Traced on the P7
database: the tree builder had put the branch buffer ``clkbuf_3_5__f`` at
(19.4, 114.2) um beside its leaves, but after the repair session it stood at
(3.6, 62.4) um, inside lane 0's fence, and drove its 21 leaves over 50 um of
wire. The session puts each new cell into the fenced region that its
neighbours share, and a branch buffer whose driver had joined lane 0 followed
its driver there. A new cell now follows its loads only, and waits while any
load is undecided. On P7's tree database, no ``core_clk`` branch buffer then
joins a lane region (602 of 993 tree cells join one, 391 stay outside).

Run P8 is the partition with that fix and the fenced transmit inverters of
commit ``2ce1663``, from the floorplan on. Its timing ECO repaired setup from
-41.2 to +0.1 ps (137 cells resized) and hold from -15.2 ps (296 buffers), and
its detailed route went from 1,649 violations after the first pass to 0
after the seventh.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS
     - tx_clk WNS
   * - detailed placement
     - +19.0 ps
     - +84.9 ps
   * - after the tree
     - -3.9 ps (4 endpoints)
     - -17.4 ps (12 outputs)
   * - global route (no overflow)
     - -19.4 ps (6 endpoints)
     - -32.4 ps (16 outputs)
   * - ECO on the extracted route
     - +0.1 ps
     - met

Sign-off (``signoff run signoff/llr_channel.toml --record``) is open on three
groups, against P7:

.. list-table::
   :header-rows: 1

   * - Item
     - P7
     - P8
   * - setup, func, SS
     - -86.1 ps (33 ``phy_tx_data`` outputs)
     - -63.1 ps (26 endpoints from ``txq_valid``)
   * - output setup, func, SS
     - -86.1 ps
     - -5.1 ps (4 outputs)
   * - hold, func, FF
     - -44.1 ps (141 endpoints)
     - met at every corner
   * - hold, shift
     - -91.9 ps at FF (430 endpoints)
     - -73.6 ps at SS, -60.4 ps at FF (27 and 100 endpoints)
   * - registers on port paths, from the mean
     - 59.2 ps (limit 44.4)
     - pass
   * - clock pin slew, TT
     - 90.8 ps (98 pins)
     - 97.5 ps (91 pins)
   * - slew, SS
     - 381 ps (75 pins)
     - 332.6 ps (3 pins)
   * - static IR drop, VDD and VSS
     - 0.53% and 0.46%
     - 0.33% and 0.32%
   * - power in the workload, TT
     - 15.7 mW
     - 15.5 mW

The rest passes: gate-level simulation (22 of 22 runs), equivalence,
crossings, LVS, routing and DRC, coverage, and mutants (28 of 30, 19 of 20 in
control). The setup miss is the hold repair's: with the slow and the fast
corner loaded together it put an ``HB4xp67`` and a ``BUFx4`` (186 ps at SS)
on the ``txq_valid`` input. The clock pin slew is on ``core_clk`` leaves whose
registers lie in two lane regions: such a leaf stays outside the fences, above
them, and reaches 51 um down into the lanes (``clkbuf_leaf_99`` over lanes 4
and 5). The shift-mode misses are D paths inside ``u_ring``, which the shift
hold session does not repair, since it holds ``scan_en``. None of these was
changed after P8.

Top clock tree (trials on run T5's placed database)
---------------------------------------------------

The top's registers spread over about 220 ps in run T5, its clock gates'
branches arriving last. Each trial below rebuilt the tree on T5's placed
database and fed the partitions' pins as before:

.. list-table::
   :header-rows: 1

   * - Tree
     - Top registers, earliest to latest
     - Mean
   * - without the builder's insertion delay (T5)
     - 658.3 to 905.3 ps
     - 783.0 ps
   * - with it
     - 696.1 to 875.5 ps
     - 785.1 ps
   * - with it and ``-balance_levels``
     - 696.1 to 875.5 ps
     - 785.1 ps
   * - with it, then the early branches delayed
     - 746.7 to 786.8 ps
     - 767.4 ps

The flow now builds the top's tree with the insertion delay, since the
partitions' pins are off the net by then, and then delays its early branches
in rounds. Each round puts one ``BUFx12`` after the driver of each highest
clock net whose registers are all more than 25 ps earlier than the target,
the arrival that 98% of the top's registers reach before the first round. A
first version padded each early leaf, and put 875 buffers into its first
round. A second one padded whole branches but took the target anew each
round, and with a tolerance of 10 ps the buffers overshot: the target crept
from 676 to 707 ps in five rounds. The final version added 477 buffers in
nine rounds.

With the trees of clock gates counted, the gates themselves are clocked about
210 ps ahead of their registers, so their enables have that much less time.
Before repair the worst was -194 ps, from ``skid_live_q`` through
``u_replay_bank`` into a ``u_sched_port`` clock gate. Setup repair brought
every gate's enable into line.

Hold at the top (run T6, stopped after the tree)
------------------------------------------------

Hold repair with both corners loaded put four ``HB2xp67`` (the top now offers
only ``HB1xp67`` and ``HB2xp67``) on each of 131 scheduler inputs, about
430 ps at SS, and setup missed by 228 ps there. The inputs need about 100 ps
at SS: they count from a register near the mean arrival, and the 5% derates
on about 775 ps of insertion leave no common path credit against an input's
reference pin. Loaded alone, SS put two ``HB2xp67`` on such an input and left
setup where it was, but FF put five there, and the repair judges a buffer's
setup cost at the corner that it has loaded. Hold is now repaired at the top
in a session at SS alone after the tree, and at SS in the ECO; hold at FF is
not repaired at the top.

That session left the 12 ring inputs of the first partition at -458 ps
(RSZ-0064) after three buffers each. The top has no ``ring_clk`` register of
its own, so those inputs count from the ideal clock, while the partition's
ring registers see about 600 ps of latency (``ring_clk`` reaches the root
buffer 256 ps after the port). The repair is now called again while a round
adds cells.

Top (runs T6 and T7)
--------------------

Run T6 was the top on the P8 views from detailed placement on, with the
balanced tree and the SS hold session. Its global route was still removing
overflow after 24 extra iterations, about a minute each, and was stopped. 840
of the 1,096 scheduler outputs' port buffers stood outside the scheduler
strip, in the rows beside it: their only load is a port, so the rule of
loads left them out. A cell that drives only ports now follows its driver,
and run T7 placed 1,082 of them in the strip.

Run T7 is the top from detailed placement on that rule, with the tree and
hold sessions above. Its global route stopped with 416 overflows after 30
extra iterations, 395 of them on M5, all between x = 280 and 300 um at the
north edge, where column 3's scheduler port, its 251 hold buffers and its
port buffers crowd the strip beside the pins in the middle of the edge. M5
was 24% used over the die, so the top's layer adjustments on M5 to M7 went
from 0.3, 0.2 and 0.2 to 0.15, 0.1 and 0.1, and the global route converged
after 10 extra iterations with no overflow.

.. list-table::
   :header-rows: 1

   * - Stage (run T7)
     - core_clk WNS
     - tx_clk WNS
     - Hold at SS
   * - detailed placement
     - -35.2 ps (2 endpoints)
     - +327.9 ps
     - not timed
   * - after the tree and setup repair
     - -9.1 ps (1 endpoint)
     - +62.2 ps
     - -597.2 ps
   * - after the SS hold session (880 hold buffers)
     - -12.9 ps (3 endpoints)
     - +62.2 ps
     - +5.2 ps
   * - global route
     - -28.9 ps (9 endpoints)
     - +61.9 ps
     - not repaired there

The balanced tree brought the top's registers to 612.7 to 672.6 ps before the
feed (460 delay buffers in nine rounds). The partitions' view gives 302.0 ps
of mean internal latency (P7's gave 343.3 ps), the feed reached their pins at
426.4 ps, and five ``BUFx12`` in front of the top's tree brought the top's
mean to 730.3 ps against 728.4 ps for the partitions' registers.

T7's detailed route went from 20,153 violations after the first pass to
3,758, 3,023, 653, 284, 54, 14, 10, 10 and 0 after the tenth, in about 80
minutes on eight threads. Its ECO was skipped for time: the routed database
went to extraction, GDS and the final report as it was, which gave
``core_clk`` +60.5 ps and ``tx_clk`` +64.7 ps on the flow's extraction.

T7 was then signed off in part (``signoff run signoff/llr_top.toml --only
timing,routing,placement,grid,macros``), for lack of time for a whole run. Of
the timing group, the clocks, sdc, constrained and exceptions checks were
still in their single-threaded audit at SS after 45 minutes and were
stopped, so only slack, electrical, parasitics and corners have results:

.. list-table::
   :header-rows: 1

   * - Item
     - T4 (first pass)
     - T7
   * - setup, func, SS
     - -15.9 ps (3 clock gate enables)
     - -53.9 ps (27 scheduler inputs)
   * - output setup, func, SS
     - -159 ps (``phy_tx_data``)
     - -61.3 ps (12 ``sched_rx_data`` outputs)
   * - hold, func, SS
     - -440 ps (3,612 endpoints)
     - -30.9 ps (189 endpoints)
   * - hold, func, FF
     - not recorded
     - -63.9 ps (2,081 endpoints)
   * - hold, shift, SS
     - -813 ps
     - -378.8 ps (1,880 endpoints)
   * - slew, SS
     - 5.69 ns (the ``scan_mode`` net)
     - 423.8 ps (86 pins in ``u_read_order``)
   * - routing
     - pass
     - pass

Sign-off counts the 2,080 ports that run straight to a partition pin as
ports without a buffer, although the partition buffers each such pin. The
project's own checks on T7 and P8: the scan shift passes through all 18
chains of the top (16 of 3,587 flops in the partitions, 2 of 6,740 at the
top), the Gray buses pass (288 crossings, largest delay 404.0 ps, largest
spread 50.3 ps), SLVT is 1.9% at the top and 4.4% in the partition, the
channels are 11.07 um, and the M7 stripes hold no shape of the block. Flat
timing fails: ``core_clk`` reaches the flops of both levels with 232.4 ps of
skew and 800.1 ps of insertion at SS, setup is -60.3 ps and hold -30.9 ps at
SS and -63.9 ps at FF, shift hold -380.4 ps, and lane 0's ``rx_clk``
insertion is 353.6 ps against 350 ps in every partition.

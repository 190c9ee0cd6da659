Port buffers, hold at every corner and the top's clock feed
============================================================

These runs followed the first full sign-off, whose misses were port buffers,
hold at the fast corner and in shift mode, the partition's transmit budget
and the top's ``core_clk`` tree. Figures are at the slow corner with the
flow's placement estimates unless a line says otherwise.

Partition (run P7)
------------------

Every port now has a buffer. ``buffer_ports`` leaves out clock inputs and
inputs under case analysis, so those get one by ``insert_buffer``, a
``BUFx12`` at each clock pin. Placed at their pins, the 736 buffers filled
the last rows along the north edge, and global routing overflowed there (32
overflows, all above y = 118 um). They are now moved halfway towards the
cells on their other side before legalization.

Repair now loads the slow and the fast corner together, and the partition
repairs shift-mode hold in a second session with ``scan_en`` held. With the
platform's buffers only, that took 1,948 buffers for the functional mode and
1,548 for shift, 1,388 of them in the top 16 um, and global routing
overflowed 266 times along the north edge. With the kit's hold buffers
(``HB1xp67`` to ``HB4xp67``) allowed, functional hold took 3.3% more area,
shift took 486 buffers, and global routing had no overflow.

The port buffer costs about 70 ps on every bus output, so the first split of
the scheduler-bus budget, 30% of the period in the partition, left the
``rxq_data`` outputs 69 ps short after the clock tree. The partition now keeps
35% (311 ps). Its transmit outputs are budgeted against ``tx_clk`` at its pin
with 450 ps of output delay, as the top times them.

Leaf buffers drove 30 registers, and 166 clock pins saw more than 60 ps of
slew at the typical corner, all behind ``BUFx8`` leaves with 30 loads. The
leaves now drive at most 20.

.. list-table::
   :header-rows: 1

   * - Step
     - core_clk WNS
     - tx_clk WNS
     - Global route overflow
   * - port buffers at the pins, after the tree
     - -69.0 ps (126 ``rxq_data`` outputs)
     - +9.2 ps
     - 32
   * - 35% bus budget, hold at SS and FF and in shift, platform buffers
     - -13.6 ps after the tree
     - +8.9 ps
     - 266
   * - hold buffers allowed, leaves of 20
     - -29.2 ps after the tree, -43.5 ps after global route
     - -9.7 ps, -107.0 ps after global route
     - 0

After global route the worst transmit path starts at a ``u_tx_fifo`` output
register whose inverted output drives 27.7 fF with 307 ps of slew. Traced on
the final layout: the output registers sit in the ``tx_read`` fence near the
south edge (y = 11 um), but the inverter behind each QN output is no member
of the fence, which is exclusive and spans the partition's lower half, so
global placement put it just above the fence (y = 76 um), and the port
buffer, moved towards that inverter, followed it. Each transmit output runs
65 um north and 75 um back. The floorplan now puts the single-input cells
between those registers and the ``phy_tx_data`` pins into the fence as well
(128 inverters). Taken through global placement on the synthesized netlist,
they came out between y = 1.6 and 24.8 um (median 8.7 um). The partition
has not been routed with this change yet.

Top clock tree (experiments on placed partition views)
------------------------------------------------------

Once the partitions took ``core_clk`` behind the top's clock mux (commit
``13defd8``), the tree builder put their clock pins and the top's 80 clock
gates on one macro tree and balanced them with its insertion delay
arithmetic. It padded the gated branches with up to 15 delay buffers in
series, and the top's registers spread from 589 to 1,050 ps (skew 461 ps).

With the partitions' pins taken off the net, the top's own registers came out
at 460 to 692 ps (mean 604) with the builder's insertion delay, and at 430 to
654 ps (mean 543) without it, which the flow now uses. A second tree from a
``BUFx16f`` beside the mux then reached the eight pins at 383 to 458 ps (mean
421). With the 298.5 ps mean internal latency of the partition's view, the
partitions' registers were at 720 ps against 561 ps for the top's. Seven
``BUFx12`` in front of the top's tree brought the top's mean to 696 ps against
696 ps for the partitions. A second tree build in one session stopped in the
builder's characterization (CTS-0065), so the feed is a session of its own.

.. list-table::
   :header-rows: 1

   * - Top unit, after the feed and padding
     - Registers
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
   * - ``u_read_order``
     - 5,552
     - 582.6
     - 804.0
     - 665.3
   * - ``u_replay_bank``
     - 5,512
     - 585.3
     - 778.8
     - 702.4
   * - ``u_sched_port``
     - 2,416
     - 608.8
     - 806.7
     - 754.9

The gated branches arrive later than the ungated ones, so the top's registers
still spread over about 220 ps, and the insertion delay of about 700 ps
misses the specification's 600 ps. Without hold repair at the top, this
layout had 5,535 hold misses at SS and FF together, down to -344.5 ps, most
of them in the scheduler ports behind their clock gates. Hold is now repaired
at the top as well. The tree builder's ``-balance_levels`` is obsolete in this
OpenROAD and changed nothing.

The partition's feed can't make the insertion limit by itself. The top's port
buffer and clock mux take 145 ps, the feed about 250 ps over the 290 um to the
outer partitions, and the partition about 300 ps inside, so its registers
see about 700 ps at the slow corner.

Partition ECO (run P7)
----------------------

On the extracted routing the partition had -86.1 ps of setup on 139
``phy_tx_data`` outputs and -51.3 ps of hold. The ECO's repair brought setup
to -26.9 ps on one output and hold to -47.7 ps, with 506 cells added or
resized. Its detailed route did not converge: 4,125 violations after the
first pass, 572 after the ninth (shorts and end-of-line spacing on M2 to M4,
about 4 minutes an iteration). It was stopped, and the routed database
without the ECO was carried on to extraction, GDS and views, so the
partition goes to sign-off with the detailed route's timing.

Top (run T5)
------------

The top was placed and routed on the views that the partition's global
route gave (run P7), with the partitions' clock feed above. With both corners
loaded, hold repair after the tree put up to three ``HB4xp67`` (500 ps) on the
scheduler inputs, and setup then missed by 209 ps on 343 endpoints, so hold
is not repaired at the top in this run.

Every port first got a buffer. The 2,163 PHY and reset ports that run
straight to a partition pin put their buffers in the strip of about 1 um
between the die edge and the partitions, and global routing was still
removing overflow after 23 extra iterations (about 40 minutes) when it was
stopped. A first placement had also moved each port buffer halfway towards
the partition's origin rather than its pin, which put 124 ps of wire into
each ``tx_clk`` pin. Those ports now keep no buffer of their own at the top,
since the partition buffers its pins, and the other buffers move towards the
pins they serve. Global routing then converged after 6 extra iterations with
no overflow.

.. list-table::
   :header-rows: 1

   * - Step
     - core_clk WNS
     - tx_clk WNS
   * - every port buffered, moved towards the partitions' origins, after the tree
     - -41.3 ps (23 endpoints)
     - -206.2 ps (127 outputs a channel)
   * - every port buffered, moved towards the pins, after the tree
     - -42.0 ps (22 endpoints)
     - -83.6 ps (6 outputs a channel)
   * - straight ports unbuffered, after global route
     - -14.9 ps (3 endpoints)
     - -58.7 ps (5 outputs a channel)

The partition's view gives 352.1 ps of mean internal latency on ``core_clk``
at the slow corner. The feed reached the partitions' pins at 429.7 ps, so
their registers see 781.8 ps, and one ``BUFx12`` in front of the top's tree
brought the top's registers to 783.0 ps.

The detailed route of run T5 went from 18,033 violations to 2,650, 2,052,
173, 73, 17 and 13, and stayed at 13 in the next pass, at about 5 minutes a
pass once the count was low. It was stopped there, unfinished, so T5 has no
routed database, GDS or sign-off yet. Its ECO stage was to be skipped, since
the partition's ECO route had not converged.

Deskew and ring node repairs: runs P16 and T26
================================================

Two RTL repairs were laid out here: ``lane_deskew`` takes a lane as training
only on two marked words in a row with successive counts (commit
``14228fe``), and ``ring_node`` leaves a packet unserved while its
partition's core logic is in reset (commit ``0f8c2cc``). Both are described
in the specification's section Change control. The runs were made on
2026-12-24 in the working checkout's build folder, not from a clean clone,
with the partition at 4 threads and the top at 8, beside other work on the
machine.

The partition, P16 and P16b
---------------------------

P16 is the partition's flow on the RTL of ``0f8c2cc`` and the flow of
``7c632b5``, synthesis at 17:37 to views at 19:25 UTC (1 h 48 min, against
R4's 47 min alone on the machine). Its sign-off (``make
signoff-llr_channel``, ``-j 4``) failed on slack, and was stopped after it:

.. code-block:: text

   fail setup/func/SS: -0.033414 ns (at least 0), errlog_address[21] to u_ring/errlog_input_address[21]$_DFF_P_/D; 3 of 14670 endpoints miss
   fail output_setup/func/SS: -0.006425 ns (at least 0), u_tracker/rxq_data[67]$_DFF_P_/QN to rxq_data[67]; 4 of 425 endpoints miss

The worst path runs from the input through an ``HB4xp67`` (179 ps at SS)
that the shift mode's hold session had put in after the tree, and a port
buffer. The flow's final report read the same -33.4 ps. On the ECO's route
that buffer held 83.9 ps of hold slack at FF and 96.9 ps in the shift mode,
but the shift session marks its 613 buffers dont-touch, so that neither the
ECO's setup repair nor a threshold-voltage swap could take it.

P16b is P16 from its ECO's database on. The threshold-voltage ECO now runs
at this level too (commit ``a119476``), and may change the flavour of the
shift mode's hold buffers (commit ``6ff0ddc``, ``VT_SWAP_HOLD_BUFFERS``),
whose hold its shift session checks. It swapped 45 cells, and none went back
for hold:

.. code-block:: text

   Before the swaps: setup -35.2 ps, hold 7.5 ps, setup TNS -48.4 ps
   Setup round 1: swapped 44 of 44 cells on paths within 10 ps
   Setup round 2: swapped 1 of 1 cells on paths within 10 ps
   After the swaps: setup 10.9 ps, hold 7.5 ps, setup TNS 0.0 ps
   Put back 0 of 45 swaps within the shift mode's hold guard of 20 ps

Its full sign-off (``signoff run signoff/llr_channel.toml -j 4 --record``,
21:23 to 22:13 UTC) passes, and renews the partition's rows of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS llr_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: bench_line_gbps=127.36 synth_cells=22934 die_area_um2=7738.1 cell_area_um2=4772.6 power_mw=16.195 setup_slack_ns=0.010306 hold_slack_ns=0.007462

An earlier full sign-off of P16b without ``--record`` passed every group
but the record, whose figures had moved beyond 2% (cell area 4,772.6 against
4,672.3 um2, power 16.2 against 15.8 mW, 22,934 against 22,414 cells). The
mutants check keeps the two survivors of R2 (in ``reset_sync`` and in
``sequence_tracker``'s ``acked_valid``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R4 (``7d21d0f``)
     - P16 (``0f8c2cc``)
     - P16b (``6ff0ddc``)
   * - setup at SS, sign-off
     - +1.7 ps
     - -33.4 ps on 3, outputs -6.4 ps on 4
     - +10.3 ps
   * - hold, both modes, sign-off
     - +5.1 ps
     - not read
     - +7.5 ps (FF)
   * - outline
     - 59.346 by 128.25 um
     - 59.832 by 129.33 um, 7,738 um2
     - as P16
   * - scan chains
     - 2 of 3,587 flops
     - 2 of 3,623 flops
     - 2 of 3,623 flops, shifted (``make check-scan-shift``)

The partition grew by 127 um2, since the deskew keeps a marked bit and a
count for each lane (72 flops more) and the floorplan sizes the core at 58%
of the cell area. ``make check-reset-x`` passes at both levels on the RTL.

The partition's ECO ran on the route script before commit ``cd7326d``,
which changes only what the ECO does when its route leaves markers. This
route left none, so a clean build with that commit takes the same path.

The top, T26
------------

A first top run started at 18:37 on the views of a partition built from the
RTL before the repairs, on the assumption that the abstract would not
change. It did change, with the outline above, so that run was stopped in
its detailed route at 20:43 and is not used. Its global route read -0.5 ps
on 1 endpoint, with no overflow.

T26 is the top on commit ``6ff0ddc`` and P16b's views, started at 20:43.
The floorplan follows the larger partition: the die is 577.584 by
235.440 um, 135,986 um2, over the goal of 134,000 um2 (R2: 133,933 um2).
The height rose by one 2.16 um step of the row grid and the width by 3.9 um.

Synthesis to global route took 58 minutes (20:47 to 21:45). The placed
timing read -40.3 ps on 4 endpoints, from a replay bank's ``entry_pick_q``
into its SRAM in column 0, and the tree stage +0.8 ps. Global route read:

.. code-block:: text

   group              WNS (ps)     TNS (ps)   failing
   core_clk              -31.4        -74.7        12
   Total          8993831       1076573           11.97%             0 /  0 /  0

The worst path is ``g_column[7].u_replay_bank/entry_pick_q[3]`` into the
column's SRAM, and the next ones run from ``sched_rx_ready[7]`` (-9.6 and
-5.8 ps). R4 read -8.0 ps on 27 endpoints here, and the stopped run on the
smaller partition -0.5 ps on 1, so the larger die costs the replay bank's
path to its SRAM about 30 ps at global route. Hold read -29.4 ps at FF on
the global route's estimates. There was no overflow. The detailed route
started at 21:45 and was stopped at 22:13, still in its first pass.

On 2026-12-25 the detailed route ran again from the saved global route, at
8 threads, from 23:18 to 01:55 UTC, beside run T27 (runs record Top die
within its goal) at 6 threads. Its passes went:

.. code-block:: text

   23933, 5269, 4700, 1557, 1006, 835, 643, 570, 492, 385, 209, 96, 85, 66, 22, 22,
   3, 3, 3, 3, 3

The first two passes took 21 and 24 minutes, against about 57 minutes for
all 17 passes of release run R4's route. The route was stopped by its
process group after its 21st pass, 2 h 37 min in: at about 4 minutes a pass
its limit of 64 passes lay three hours away, and the ECO takes every signal
wire away and routes again in any case. Its marker report after the 16th
pass read:

.. code-block:: text

   Short            g_column[7].u_sched_port/_0289_ and VDD on M3 at (538.827, 228.673) um
   Metal Spacing    g_column[7].u_sched_port/capture_q[51] and VDD on M3 at (538.917, 229.753) um
   Lef58EolKeepOut  g_column[6].response_data[33] and g_column[6].u_read_order/buffer_read_low[31] on M4 at (467.857, 144.888) um

The first two lie in column 7's scheduler port against the M3 landings of
the supply grid's via stacks, the spot where release run R3's detailed
route and R4's ECO route stalled (runs records Release run R3 and Release
run R4). Read in T26's global route, the 4 by 4 um around them hold 137
cells, most of them column 7's port (``skid_q`` registers, their AO21 and
NOR2 logic, three leaf buffers of its ``skid_clock`` tree) with two
``BUFx12f`` slew buffers and hold buffers, and fillers only in gaps of one
to four sites. Over the strip, counted in bins of 4 by 2.16 um (each cell
counted whole in the bin of its centre, by ``scripts/strip_density.tcl``),
105 of the 338 bins that hold cells are 90% full or more, and every
column's port has a bin at 101 to 110%, while the strip as a whole is 28%
filled. So the
markers follow from the strip's packing under its pins, and column 7's
port is where that packing meets the via stacks worst. Run T28 (runs record
Top die within its goal) padded the strip's cells against it, which cost
77 ps of setup at global route, and is not kept.

What was not run
----------------

The top's ECO, threshold-voltage ECO, GDS and sign-off, and flat timing,
the Gray-bus check and the hand-off on the new partition, did not run on
T26, whose floorplan misses the die goal and is replaced by T27's. No
release run was made.

The top after release run R1: T23, T23b, T24 and T25
=====================================================

Release run R1 (record ``release_r1``) left the top with setup -43.8 ps at
SS on 46 endpoints behind one 96-load enable in column 6's scheduler port
(``g_column[6].u_sched_port/place3364``), slew up to 378.9 ps on 67 pins,
and one port register 49.3 ps from the mean. The ECO had resized and moved
that driver and then timed its net without parasitics (EST-0027). These
three runs tried causes and fixes on R1's own databases, outside the
release run, at 4 to 8 threads while release run R2 ran beside them. None
reached sign-off.

T23: a second ECO round on R1's routed layout, routing only what it changed
---------------------------------------------------------------------------

T23 extracted R1's ECO result (45 s) and ran the ECO again on that
extraction, with a local route: only the nets of the new and resized cells
lost their wires, every net was routed globally again, and the detailed
route kept all other wires. The session read setup -43.3 ps and hold
+7.6 ps, against sign-off's -43.8 ps and +5.3 ps on the same layout, so an
ECO on its own extraction times this layout as sign-off does.

.. code-block:: text

   worst slack max -43.3
   worst slack min 7.6
   [INFO RSZ-0034] Found 77 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 71 nets.
   ... WNS -35.750 at the start of setup repair, +11.310 after 43 threshold-voltage swaps

Two starts were stopped before their route on faults of the new port
register search: through ``scan_clk`` every register counted as a port
register, and then the partitions' clock pins did. In the first attempt
that reached its route, the round put three buffers at each of two early
port registers' clock pins, since it did not bring the timing up to date
between its rounds, and repaired hold to a 10 ps margin (93 hold buffers,
364 changed nets). Its route went 1,951, 647, 599, 510, 461
and stood at 435 markers after 16 passes, nearly all in the scheduler strip
along the north edge (y 220 to 232 um), 356 of them naming column 7's
nets. The cleanup that takes the markers' nets and the nets of the cells
within 1 um of each marker then took 8,132 nets and started again at
12,552 markers; it stood at 814 after 11 passes and was stopped.

The second attempt kept the threshold-voltage swaps' cells and wires in
place and repaired hold to 3 ps only (no hold buffer was needed), so 43
nets were routed again, beside the 107 nets that R1 had left without a
wire. Its route went 697, 247, 226 and stood at 196 markers for 13 passes;
the markers named the new repair buffers' nets (``net23601`` to
``net23643``) and column 7's ``frame_data`` nets, again in the scheduler
strip. Its cleanup took 5,393 nets, started at 8,105 markers and was
stopped. A local route does not converge in the scheduler strip with the
other wires held; R1's route from free pins reached 3 markers there. The
code of the second round was not kept.

T23b: the ECO on R1's inputs, with early port registers delayed
---------------------------------------------------------------

T23b ran the first ECO round on R1's own inputs up to its placement of the
new cells, at 4 threads, with two changes:

* Each register on a port path of ``core_clk`` whose clock arrives more than
  35 ps before the mean of them all at SS or FF gets a ``BUFx2`` at its
  clock pin. The session counted 1,645 port registers, with a mean of
  418.2 ps at SS (sign-off: 1,643 and 412.3 ps on R1's final layout), and
  found ``g_column[6].u_sched_port/response_taken`` at 361.7 ps and
  ``g_column[0].u_reset_sync_column/stage2`` at 371.2 ps. After one buffer
  each, the earliest port register read 384.5 ps. Kept in commit
  ``23af35e``.
* A second repair pass on the detailed route's extraction read again, so
  that the nets that the first pass changed would be timed on their routed
  wires. The second pass read +10.4 ps, as the first had ended, and changed
  nothing: the old extraction does not show the miss either. Not kept.

The ECO's own reading of R1's old wires and sign-off's reading of its new
wires differ on ``net3364``: in sign-off the driver's output slew is
92.3 ps at 72.8 fF, and the far loads see up to 378.9 ps, which makes the
``AO21x1`` after them take 201 ps. The route from free pins gives such a
net another tree, and no stage before it times that tree.

T24: a fanout limit at placement
--------------------------------

R1's global route has 249 signal nets with more than 32 loads, up to 126,
nearly all enables in the scheduler ports and replay banks. T24 took R1's
global placement through detailed placement with a fanout limit of 32 in
the flow's sessions only. ``repair_design`` put 441 buffers on 250 nets, as
chains of ``BUFx2`` (three in series on one replay bank select), and the
placed timing of ``core_clk`` fell from +4.2 ps (R1) to -109.8 ps on 36
endpoints, the worst through ``g_column[6].u_replay_bank/fanout11886`` to
``fanout11884``. It was stopped in the tree stage. A fanout limit needs a
balanced buffer tree, which ``repair_design`` does not build; not kept.

T25: high-fanout nets split at placement
----------------------------------------

T25 took R1's global placement through detailed placement, the tree stage
and global route at 6 threads (20 minutes), with the flow's own split: each
signal net of more than 32 loads, other than clock nets and nets at a port,
partition or SRAM, has its loads grouped in order of x into equal groups of
at most 32, each behind a ``BUFx4`` at the group's mean location.

.. code-block:: text

   Split 249 nets of more than 32 loads with 592 buffers

   core_clk            placed      tree       global route
   R1                  +4.2 ps     +5.4 ps    -8.0 ps, TNS -43.8 ps, 27 failing
   T25                 +6.6 ps     +5.2 ps    -10.6 ps, TNS -18.4 ps, 5 failing

Global route had no overflow (12.56% of the resources used, R1 12.39%).
T25's worst path at global route starts at ``sched_rx_ready[4]`` and ends
at ``g_column[4].u_sched_port/rx_data_q[111]``; the enable now reaches its
registers through ``place3468`` and a split buffer of 25 loads, with 78.4 ps
of slew there. That path's capture register's clock arrives 61 ps before
the reference register of the port budgets (405.5 against 466.6 ps), so the
scheduler port's clock is part of its miss. The split is kept for the top
(commit ``5c8bfc8``); its detailed route ran beside release run R2 and
its record follows below if it ended in this session, and no ECO or
sign-off has been run on it.

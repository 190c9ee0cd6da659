Release run R3
==============

R3 is ``make -k -j3 signoff SIGNOFF_ARGS=--record`` followed by
``make handoff``, from a clean clone of commit ``a0a3094`` under the
working folder, with an empty build folder, on 2026-12-23, started at
22:24:25 UTC. It is R2's RTL and flow with two changes: placement splits
signal nets of more than 32 loads (commit ``5c8bfc8``), and the top's ECO
delays early port registers by a buffer at the clock pin (commit
``23af35e``). Threads as in R1 and R2: 4 for the partition, 8 for the top,
sign-off at ``-j 4`` and ``-j 12``. It ran alone.

R3 did not finish. The top's detailed route was still running at 03:33 UTC
on 2026-12-24, 3 h 53 min after it began (R2's took 49 minutes), in its
53rd pass for 51 minutes at 10 markers, and the run was stopped there, since the session had to end;
the top has no ECO, GDS or sign-off from R3. The ECO's port-register
buffers of commit ``23af35e`` were therefore not exercised either.

The partition
-------------

.. code-block:: text

   SIGNOFF PASS llr_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures repeat R1, R2 and P15d exactly: setup +1.654 ps and hold
+5.112 ps (shift mode, FF), cell area 4,672.3 um2, 0.30% static drop,
15.8 mW. Synthesis to views took 47.5 minutes (22:24:25 to 23:11:54), and
its sign-off ended at 23:32:40, beside the top's flow.

The top up to detailed route
----------------------------

The stages up to global route repeat run T25, which had the same flow on
R1's inputs: the split put 592 buffers on 249 nets, placed timing read
+6.6 ps, and global route -10.6 ps on 5 endpoints (TNS -18.4 ps, the
scheduler inputs of columns 4 and 6) with no overflow. Synthesis to global
route took 28.4 minutes (23:11:54 to 23:40:19).

The detailed route's markers by pass:

.. code-block:: text

   23880, 5919, 5074, 1508, 996, 903, 865, 839, 798, 555, 436, 350, 259, 256, 167, 165, 165,
   1332, 403, 291, 166, 156, 155, 154, 95, 183, 152, 94, 92, 58, 57, 39, 39, 39, 28, 28, 21,
   21, 19, 19, 19, 19, 19, 14, 14, 14, 13, 13, 11, 11, 10, 10, 10
   (53rd pass still running after 51 minutes at 10 markers, when the run was stopped)

Of the markers written after the 12th pass, 255 of 259 lay in one 20 um
square at the north-east corner of the scheduler strip, in column 7's
scheduler port, and after the 16th pass all 165 did; the last ten are two
spots, at x 536.5 and 537.4 um, y 228.4 and 229.4 um, on
M2 and M3, between nets of that port (``net3387`` and ``_0581_``,
``net4577`` and ``_0003_``). The split was R3's only change before this
route, and R2, without it, routed in 49 minutes, so the split is taken as
the cause and is turned off for the top (commit ``e794731``). The slow
enables that it aimed at are left to the threshold-voltage ECO (below).

The tree at CTS
---------------

Read by the flow's own timer on R3's ``6_cts.odb`` with the placement
estimate, clock wires on M5, at SS, rising edge, in a session of its own:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Clock arrival, least / mean / most
   * - read ordering, every column
     - 5,552
     - 415.1 / 456.3 / 489.1 ps
   * - replay banks
     - 5,512
     - 412.7 / 472.4 / 487.9 ps
   * - scheduler ports
     - 2,416
     - 406.9 / 474.3 / 487.5 ps
   * - column reset synchronizers
     - 16
     - 442.2 / 459.8 / 472.9 ps
   * - column root buffers' inputs (the ribs)
     - 8
     - 276.0 to 285.7 ps

``report_clock_latency`` gave 352.1 ps at
``g_column[6].u_sched_port/response_taken`` as the earliest register, the
one that sign-off found 50.2 ps before the mean in R2. The partition's
slow view gives its own tree as 196.4 to 263.2 ps on the rising edge
(``min_clock_tree_path`` and ``max_clock_tree_path`` of ``core_clk``), on
top of about 300 ps to its pin (the rib at 276 to 286 ps, then the clock
gate at the pin), so its registers lie at about 500 to 565 ps while the
top's registers lie at 407 to 489 ps: each level's registers spread over 70
to 80 ps, but the top's lie about 75 ps earlier. That gap,
not the spread inside either level, is most of flat timing's ``core_clk``
skew (R2: 184.1 ps against 100 ps). Closing it needs either a shorter tree
inside the partition or the partitions' pins fed ahead of the column
roots; delaying the column roots would be the padding that the plan rules
out. Neither was tried in R3.

The threshold-voltage ECO
-------------------------

Commit ``3c18b80`` adds a stage after the top's ECO that extracts the
ECO's route and swaps cells to faster flavours of the same outline, so that
no wire changes (specification, section Threshold-voltage ECO). With no
routed top from R3, it was tried outside the flow on R3's databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Swaps
     - Flow's setup at SS, before and after
   * - partition, after its ECO, with its final extraction; slew threshold 200 ps
     - 29 slew drivers, 12 on setup paths
     - +2.1 to +10.1 ps; hold +9.1 ps before and after
   * - top after global route, placement estimate as the parasitics
     - 12 slew drivers, 48 on setup paths
     - -6.8 to +10.3 ps; no swap within the 20 ps hold guard in either mode

The first top trial found only 10 cells: the timer's names of instances in
``g_column[N]`` are not escaped, so the stage found no database instance
for them; commit ``e794731`` converts each timer cell to its database
instance. The two sessions took 93 and 61 s and 2.1 GB at the top.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - R3
     - R2
   * - partition, synthesis to views
     - 47.5 min
     - 43.4 min
   * - top, synthesis to global route
     - 28.4 min
     - 29.7 min
   * - top detailed route
     - 3 h 53 min, stopped in its 53rd pass
     - 49.0 min

The scheduler strip without its fence: run T29
==============================================

Release runs R3 and R4 and runs T26 and T27 stalled their detailed routes in
the scheduler ports, against the M3 landings of the supply's via stacks
(runs records Deskew and ring node repairs and Top die within its goal). The
ports' cells stood 100% full in bins of 4 by 2.16 um while the strip as a
whole was 28% filled. The strip was a fenced region that the global placer
did not see. The flow's legalization then clamped every member that the
placer had put below the strip onto its lowest row and legalized from
there, so the cells piled up where they entered.

Commit ``f3c1f51`` takes the fence away (``SCHEDULER_FENCE`` 0). The global
placer then places the ports' cells between their pins and their columns,
at its own density, in the strip's rows and the tops of the logic channels
below them. T29 is that commit on P16b's views, with T27's synthesis. It ran
from the floorplan in a build folder of its own at 8 threads, from 05:20 to
07:40 UTC on 2026-12-25, beside the partition's ECO at 4 (see below), and
went on from its detailed route in the main build.

.. list-table::
   :header-rows: 1

   * - Stage
     - T27 (fenced)
     - T29 (no fence)
   * - strip bins 90% full or more, detailed placement
     - 77 of 334
     - 7 of 302
   * - strip bins 90% full or more, global route
     - 107 of 344
     - 25 of 308, all in the row under the pins (y 230.04 um)
   * - placed, setup at SS
     - -25.4 ps on 1
     - +73.6 ps
   * - after the tree, setup at SS
     - +14.1 ps
     - +28.7 ps
   * - global route, setup at SS
     - +2.0 ps
     - +4.0 ps (``sched_rx_ready[5]`` into ``g_column[5].u_sched_port/rx_data_q[73]``)
   * - overflow
     - 0
     - 0
   * - detailed route
     - stopped after 23 passes at 65 markers (3 h 42 min at 6 threads)
     - 64 passes to 3 markers (1 h 19 min at 8 threads)

The bins are counted by ``scripts/strip_density.tcl``, which now takes the
strip's rows (``ROWS="223.56 232.2"``) where there is no region. Its count
for T27 is the same either way (77 of 334). The detailed route went:

.. code-block:: text

   19261, 2721, 1826, 60, 10, 6, 6, 5, 5, 5, 5, 4 (passes 12 to 37), 3 (passes 38 to 64)

None of the 3 markers left is in the scheduler ports. All three are M5
shorts of ``txq_data`` wires against a partition at its north-edge pins:

.. code-block:: text

   Short  net:txq_data[366] inst:u_channel_2  (184.1760, 133.4290) - (184.2000, 133.5660) on M5
   Short  net:txq_data[367] inst:u_channel_2  (184.1280, 133.3650) - (184.1520, 133.5660) on M5
   Short  net:txq_data[757] inst:u_channel_5  (395.0880, 133.3650) - (395.1120, 133.5660) on M5

Without the fence, 815 of the 2,416 scheduler port flops lie below the
strip's rows, down to y 190.6 um (42 um from the north edge). 735 of them
are ``skid_q`` registers, which feed the column. The registers at the pins
mostly stay in the strip: all 768 ``capture_q``, and 725 of the 768
``rx_data_q``. Below it lie 43 ``rx_data_q``, 8 ``response_taken``, 7
``tx_ready_q``, 5 ``tag_free_tag_q`` and a few single-bit port registers.
The ports' budgets hold at global route, and sign-off's clock window for port
registers is the judge of their clock arrival.

``runs/llr_top_t29_placed.png`` is T29's global route: the scheduler ports
(green) now reach down into the logic channels.

The partition's ECO again
-------------------------

P16b's ECO had run on the route script before commit ``cd7326d``, which
changes only what the ECO does when its route leaves markers. So the main
build ran the partition's ECO again on the current flow (05:20 to 06:06 UTC,
4 threads). Its route went 8808, 1821, 1304, 145, 23, 2, 2, 0, and its
database is byte for byte P16b's (``cmp``), so the threshold-voltage ECO,
the final database and the views did not run again, and P16b's sign-off
stands for the partition of the current flow.

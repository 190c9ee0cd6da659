Top clock tree and routing
==========================

The top was taken from the RTL of commit ``0e78572`` through its clock tree,
global and detailed routing and streaming, on a 574.1 by 229.0 um die
(2.51:1) with 11.07 um channels between the partitions, six threads. It
started before the partition was routed, on the partition's views from its
global route (``PARTITION_VIEW_SOURCE=7_route_global``): the outline and pins
of those views are the routed partition's, and their timing rests on
estimated wires. The sign-off run reads the routed partition's views.

T3: the RTL timing fixes
------------------------

The fixes of commit ``0e78572`` brought the top's placed ``core_clk`` from
-100.4 ps (TNS -4,286 ps, 113 endpoints) to -2.3 ps (one endpoint), measured
on a placement in a separate build folder. The last change to
``replay_bank`` came after that placement, and only removed logic.

T4: the tree builder's tree
---------------------------

``core_clk`` enters at the north edge and goes straight to the eight
partitions' ``core_clk`` pins and to the top's own clock mux. The tree
builder put a tree on that net and another below the mux, with a subtree for
each of the 80 clock gates. It clocked the top's registers up to 902 ps after
the edge at the pin, and the partitions' pins at 440 ps:

.. code-block:: text

   Clock core_clk
     902.2 source latency g_column[0].u_read_order/errlog_address_q[17]$_DFF_P_/CLK ^
    -439.8 target latency u_channel_0/core_clk ^

Hold repair then ran out of buffers (RSZ-0060 at 13,405 buffers, worst
-701 ps at ``u_channel_0/ring_in_data[5]``, -538 ps left), and the stage
stopped. The top now skips hold repair (``REPAIR_HOLD`` 0) until its tree is
the planned fishbone, balanced against the partitions' insertion delay, and
the hold misses are listed at sign-off.

Setup after the tree was -43.8 ps on ``core_clk`` and -204 ps on every
``tx_clk``. The ``tx_clk`` paths are the partitions' ``phy_tx_data``
outputs: the top has no ``tx_clk`` register, so its 400 ps output budget
counts from the clock edge at the pin, while the partition's budget counts
from its own mean insertion delay (about 235 ps). The partition's output
budget must add that delay, so that the two levels agree.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``core_clk`` WNS (ps)
     - ``tx_clk`` WNS (ps)
     - Overflow or violations
   * - placed (T3)
     - -2.3
     - met
     -
   * - after the tree, setup repair only
     - -43.8
     - -204.2
     -
   * - global route
     - +1.4
     - -207.4
     - 0 overflow
   * - detailed route
     - +88.5 (extracted in the flow)
     - -158.9
     - 0 violations after 7 iterations

The timing ECO was not run on the top in this pass: the detailed route took
most of the session's remaining time, so the routed database went to
streaming unchanged. The top's own timing views were not written either.

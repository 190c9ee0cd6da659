Partition placement
===================

The partition was taken through detailed placement four times
(``make -f flow/block.mk BLOCK=llr_channel place``, four threads), on the
floorplan of the specification: a 59.1 by 127.7 um die at 57.9% starting
utilization, eight lane fences of 5.4 um in one row on the south edge, and
the transmit FIFO's read side beside lane 7.

P1: the lane read decision
--------------------------

The first run placed without timing repair and missed ``core_clk`` by 149 ps
on 287 endpoints. Every one of them was the same decision: each lane's
``head_valid`` goes to ``lane_deskew``, which ANDs all eight, and the result
comes back to every lane's ``read_slot``. The lanes sit side by side along the
55 um south edge, so the path crosses the partition twice::

    g_lane[0].u_lane/head_valid/QN (SDFHx1)       149.4
    u_deskew/_1833_/Y (AND5x1)                    411.7
    u_deskew/place455/Y (BUFx3)                   521.6
    g_lane[0].u_lane/place420/Y (BUFx2)           870.2
    g_lane[0].u_lane/read_slot[2]/D               969.0   required 820.1   slack -148.9

P2 and P3 added timing repair at placement. P2 held the scan flops at their
size and came to -49.9 ps; P3 let repair size them and met ``core_clk``. P3
showed the ring reset's crossing into ``core_clk`` at -1,866 ps, because the
specification had by then made ``ring_rst_n`` synchronous to ``ring_clk`` with
a 2.5 ns input budget, and the crossing bound of 700 ps started at the pin.
The RTL now registers the ring reset on ``ring_clk`` before its synchronizer.

P4, the current database, is at -24.8 ps on seven endpoints of the same lane
read decision, within the 44 ps (5% of the period) that placement may miss by
before the clock tree. The crossings have 137 ps in hand, the lane clocks 244
to 389 ps, ``tx_clk`` 260 ps and ``ring_clk`` 1,965 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS (ps)
     - Failing endpoints
     - Cause
   * - P1
     - -148.9
     - 287
     - lane read decision, no repair
   * - P2
     - -49.9
     - not recorded
     - lane read decision, scan flops held at size
   * - P3
     - -0.0
     - 1
     - reset release to a gated output port
   * - P4
     - -24.8
     - 7
     - lane read decision

The lane read decision moves by about 50 ps from one placement to the next.
It is the partition's longest path, and registering the all-lanes-valid
decision one cycle ahead would give it margin. That change is not made yet.
The signoff early check passes on P4 (lock, placement, exceptions,
constrained and sdc, in both modes).

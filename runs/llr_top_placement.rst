Top placement
=============

The top was placed on the partition's abstract and timing views
(``make -f flow/block.mk BLOCK=llr_top place``, four threads), on the
floorplan of the specification: a 570.7 by 229.0 um die (2.49:1), the eight
partitions at a 70.0 um pitch with 10.9 um channels, each channel's replay
bank, response buffers and tag table in a column north of its partition, the
scheduler strip on the north edge, and 20 vertical stripes of M7, a third of
its tracks, blocked for the chip fabric.

.. image:: llr_top_placed.png

The partitions are grey, the SRAM macros dark, ``replay_bank`` red,
``read_order`` blue and ``sched_port`` green (picture from
``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``).

T1: partition views without a clock tree
----------------------------------------

The first views of the placed partition were written from unbuffered clock
nets. Their ``core_clk`` insertion came to 2.3 to 4.1 ns, which put every
boundary path of the top about 1.7 ns short and the paths from the input
ports to the partitions 5.3 ns short. The views are now written after a trial
clock tree that the view session builds and does not keep, and they carry
292 to 347 ps of insertion, close to the 250 ps that the plan gives the
partition.

T2: the top's own paths
-----------------------

With those views, and the scan chains run out and back to the west-edge
scan pins, the top places at -160 ps. The worst endpoints were the scan
outputs of channels 5 to 7, whose chains run about 500 um to the west edge
against a 400 ps functional budget. The scan ports carry nothing in the
functional mode, so their outside budget is now 100 ps; the run at commit
``cdbf633`` then gives:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - WNS (ps)
   * - ``replay_bank`` (``link_up_q``)
     - ``replay_bank`` (``entry_pick_q``)
     - 39
     - -100.4
   * - ``sched_port``
     - ``read_order``
     - 65
     - -72.0
   * - ``read_order``
     - ``read_order``
     - 3
     - -60.2
   * - ``u_reset_sync_core``
     - ``read_order``, gated ports
     - 5
     - -29.2

``core_clk`` is at -100.4 ps (TNS -4,286 ps, 113 endpoints), against the
44 ps that placement may miss by. The lane clocks have 497 to 514 ps in
hand, ``tx_clk`` 234 ps and ``ring_clk`` 1,538 ps. The worst path starts at
``link_up_q``, an SDFHx1 with a 20 fF load whose clock-to-output and buffer
take 320 ps, and runs through the replay sequencer's sequence select and the
write buffer search into the one-hot pick. The next fix is in the RTL: take
``link_up_q`` out of the sequence select, where the read issue already
carries it, and compare the buffer entries against the next read sequence a
cycle ahead. The ``sched_rx_ready`` path from ``sched_port`` into
``read_order`` crosses about 100 um of the column and needs its load enable
registered closer to the port.

The floorplan check passes on this database (pin sides, layers, chains of
6,260 flops each, partition row and channels, outline, macro orientation and
halos, M7 fabric share of 33.4%).

The top's shift mode is not timed through the partitions yet: their views
are written in the functional mode, so in shift mode their functional clock
pins carry no clock. One view per corner can't serve both modes, and a view
written with both clocks defined is the next step.

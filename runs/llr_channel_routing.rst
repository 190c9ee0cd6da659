Partition clock trees and routing
=================================

The partition was taken from the RTL of commit ``0e78572`` through the clock
trees, global and detailed routing and streaming
(``make -f flow/block.mk BLOCK=llr_channel final views``, eight threads).
The flow scripts are those of commit ``fcfd65c`` with the ECO changes that
followed it (run P6 below).

.. image:: llr_channel_routed.png

Colours as in the placement record: the eight lane fences in a row on the
south edge, the transmit FIFO's ``tx_clk`` registers in the narrow region at
the south-east corner, and the FIFO storage (cyan) north of it.

P5: the RTL timing fixes
------------------------

With the lane read decision registered in ``lane_deskew``, the partition
placed at +13.9 ps on ``core_clk`` with nothing failing (P4: -24.8 ps). The
worst path is now the reset into the ``txq_replay_ready`` gating.

P6: first trees and routing
---------------------------

The first tree had 1,343 cells, 378 of them dummy loads, and the lane trees'
buffers were legalized outside their fences, since no neighbour told the
repair which fence they served. Repair then inserted 460 hold buffers, and
the detailed placer failed on 17 transmit FIFO flops (DPL-0036) in the pocket
between lane 7 and the east edge, where a tree buffer or a hold buffer could
only go more than 100 rows away. The trees are now built without dummy loads,
new cells join a fence in rounds from the leaves up, and legalization may
move a cell 60 um.

Global routing then overflowed and did not converge:

.. code-block:: text

   M2   150838   76986   51.04%   4 / 0 /  243
   M3   261443  177673   67.96%   0 / 8 / 1262
   M5   192731   70896   36.78%   1 / 5 /  486
   Total                          8 / 14 / 2111

811 of the congested cells lay at x = 42 to 60 um and y = 20 to 40 um, at the
edge of the transmit read region. That region held the FIFO's 8-to-1 slot
multiplexer, so all 1,024 slot outputs had to enter an 8.8 um wide fence.
The region now holds only the ``tx_clk`` registers (``TX_READ_DEPTH`` 0) and
is as deep as the lane row, so that no pocket is left for the multiplexer.
The tree's nets also lost their wide spacing rule: there are over a thousand
short gated clock nets, and the router had already dropped the rule on dozens
of them in the lane fences. Clocks may now use M3.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - global route overflow
     - 2,111 (not converged)
     - 0
   * - detailed route violations
     - not reached
     - 0, antenna 0
   * - ``core_clk`` WNS after the tree (placement estimate)
     - 2.1 ps, 460 hold buffers, legalization failed
     - -13.6 ps, 572 hold buffers
   * - ``core_clk`` WNS at global route
     -
     - -71.9 ps, 261 more hold buffers
   * - ``core_clk`` WNS, extracted in the flow
     -
     - +39.8 ps

The global route's figure is pessimistic: the worst paths were the
``rxq_data`` outputs, whose inverters drive 17 fF of wire.

The ECO stage read the extracted parasitics back from SPEF and saw
-75.4 ps there, against +39.8 ps in the session that extracted them. It
resized 24 cells (21 of them scan flops swapped to LVT), and the ECO route
stopped on a swapped flop's SI pin without an access point (DRT-1231). Routed
again after the pin's net was cleared, it ended with 90 violations, so the
flow now keeps the routed database without the ECO whenever the ECO route
leaves violations. This run took the routed database unchanged. The two
timing figures disagree by 115 ps, and this was not resolved.

Sign-off
--------

The sign-off run of this layout is recorded in ``runs/signoff_first_pass``.

Not checked in this run: the flow's own report of skew and insertion per
clock, which the flat timing check gives at the top.

Integration notes
=================

These notes are for you if you place Lebrija-LLR on a chip. The block is one
hard macro, ``llr_top``, with its eight channel partitions inside. Ports,
frames and registers are in the interface document, and the behaviour in the
specification.

Clocks
------

Bring ``core_clk`` in at the centre of the north edge, every ``rx_clk_N`` and
``phy_rx_data`` lane under its lane region on the south edge, each
``tx_clk_N`` beside its channel's ``phy_tx_data`` on the south edge, and
``ring_clk`` and ``scan_clk`` on the west edge. Every clock pair is
asynchronous. The block's timing views give each clock's insertion delay, so
that you can balance ``core_clk`` and ``tx_clk_N`` against your own
registers.

The PHY must launch each lane's word 420 ps after that lane's clock edge at
the pin. The receive window is taken against the pin, and the lane's own
clock insertion (at most 350 ps) uses the hold side of the window.

Resets
------

Assert ``core_rst_n`` and ``ring_rst_n`` together at power-up. A core reset
does not reach the ring side, so the ring needs its own reset once. Hold each
reset for at least two cycles of the slowest clock that it reaches:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum pulse
     - Released
   * - ``core_rst_n``
     - two ``ring_clk`` cycles (10 ns)
     - at any time
   * - ``rx_rst_n_N``, ``tx_rst_n_N``
     - two ``core_clk`` cycles
     - at any time
   * - ``ring_rst_n``
     - two ``ring_clk`` cycles
     - on a ``ring_clk`` edge, timed like ``ring_in_valid``

After a core reset, or after a lane or transmit reset of one channel, the
link trains and restarts on its own. ``sched_link_up`` shows when the channel
takes frames again. A lane or transmit reset loses no frame.

The ring
--------

The ring master on the west edge sends six-byte packets and reads them back
on the east edge 64 ``ring_clk`` cycles later, plus whatever registers you
add between the block and the master. Packets may follow each other without a
gap.

Scan
----

Hold ``scan_mode`` and ``scan_en`` low in functional operation. In scan shift
both are high and every flop runs on ``scan_clk``. The block has 18 chains,
``scan_in[17:0]`` to ``scan_out[17:0]``, and every chain inverts, since the
scan flops have only an inverted output.

Power
-----

The block routes up to M7 and leaves a third of the M7 tracks, in evenly
spaced vertical stripes, to the chip fabric. Feed the block's M7 straps from
your M8 straps at their crossings, about every 20 um. The block's share of
the static IR drop is 2.5% of the supply at the top level and 0.5% inside
each partition.

Hand-off views
--------------

``make handoff`` builds both levels from the RTL and collects their views in
``build/handoff/llr_channel`` and ``build/handoff/llr_top``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``NAME.gds``, with the partitions' layout inside the top's
   * - abstract
     - ``NAME.lef``, every layer that the block uses blocked over its area
   * - timing
     - ``NAME_slow.lib``, ``NAME_typical.lib`` and ``NAME_fast.lib``
   * - netlist
     - ``NAME.v``, without fill, decap and tap cells
   * - parasitics
     - ``NAME.spef``, from the routed wires (the kit has one RC set)
   * - constraints
     - ``NAME.func.sdc`` and ``NAME.shift.sdc``

The timing views hold the arcs of both modes: those of the functional
clocks and those of ``scan_clk``, whose clock muxes never pass both. Time the
block in the functional mode without ``scan_clk`` and in scan shift without
the functional clocks. Each view is written from its own corner alone and
without input drivers, so that it adds no driver of its own to your arcs.

The constraints source ``sdc.tcl`` of the sign-off tool, which sets the port
budgets against the mean clock arrival at the block's registers, so read them
where that tool is installed.

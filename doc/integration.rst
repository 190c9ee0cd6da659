Integration notes
=================

Lebrija-LLR is one hard macro, ``llr_top``, that serves eight memory channels
with its eight channel partitions inside. The chip carries two of them for
16 channels. These notes are for you if you place the block on the chip.
Ports, frames, registers and the port budgets are in the interface document,
and the behaviour in the specification.

Placing two blocks
------------------

Place the two blocks side by side in one row, both in the R0 orientation, so
that each PHY edge faces south towards the PHYs and each scheduler edge faces
north towards the memory schedulers. The west block's east edge then faces
the east block's west edge.

Do not abut them. Set their origins a multiple of 30 um apart, so that one
fabric pitch serves both blocks (section Routing over the block). With the
die of run T8 (574.1 um wide) the smallest such spacing is 600 um, which
leaves a gap of 25.9 um between the two dies. That gap carries the chip's
wires to the east block's west-edge ring and scan pins and from the west
block's east-edge ring output. The final width comes from the release run,
so take it from the LEF.

Do not chain the two rings. Give each block a ring of its own from the ring
master, into its west edge and back from its east edge. The 3-bit hop count
names only the eight partitions of one block, so every packet is served, and
marked done, inside the first block that it enters, and no packet could
reach a register of a second block on the same ring.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Pin
   * - ``core_clk``
     - 1.125 GHz
     - chip PLL
     - middle of the north edge
   * - ``rx_clk_0`` to ``rx_clk_63``
     - 1.0 GHz
     - recovered by the PHY, one per lane
     - south edge, under its lane
   * - ``tx_clk_0`` to ``tx_clk_7``
     - 1.0 GHz
     - PHY transmit PLL, one per channel
     - south edge, beside its channel's ``phy_tx_data``
   * - ``ring_clk``
     - 200 MHz
     - ring master
     - west edge
   * - ``scan_clk``
     - 100 MHz
     - tester, scan shift only
     - west edge

Every clock pair is asynchronous. The block's Liberty views give each clock's
insertion delay, so that you can balance ``core_clk`` and ``tx_clk_N``
against your own registers. ``scan_mode`` must be static while any clock
runs, and every clock of a domain must run while its reset is asserted.

Pins
----

The LEF gives every pin's position. The floorplan places them by the data
flow:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - south, M5
     - ``phy_rx_data``, ``rx_clk_N``, ``phy_tx_data``, ``tx_clk_N``,
       ``rx_rst_n_N``, ``tx_rst_n_N``
     - each pin directly under the partition pin that it feeds, so channel
       ``c`` lies under partition ``c``, channels 0 to 7 from west to east,
       and in each channel lanes 0 to 7 run from west to east with the
       transmit pins beside lane 7
   * - north, M5
     - ``sched_*`` of channel ``c``, 267 pins
     - in the span of the edge above partition ``c``, four tracks apart,
       which spreads them over 51 of the column's 59 um
   * - north, M5
     - ``core_clk``, ``core_rst_n``
     - within 10.8 um of the middle of the edge
   * - west, M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data``, ``ring_in_valid``,
       ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - anywhere on the edge
   * - east, M4
     - ``ring_out_data``, ``ring_out_valid``
     - anywhere on the edge

The south pins are placed one by one at the x of their partition pin. Every
other group is only held to its edge, or to its span of the edge, and has no
order within it. The pin placer then sets each pin's place in that span from
the cells that the pin reaches, at least four tracks from the next pin and at
least 10.8 um from the die's corners. The order of the ring, scan and
scheduler pins can therefore change from one release to the next, so take
every location from the top's LEF.

Routing over the block
----------------------

The block routes on M1 to M7 and leaves you M8 and above. It keeps one third
of the M7 tracks free for the chip fabric, in vertical stripes 10 um wide
every 30 um, from 0 to 10 um, 30 to 40 um and so on, measured from the
block's west edge and running its full height. The last stripe is cut by the
east edge. The block has no M7 shape in these stripes (run T7, 33.75% of the
M7 tracks left free). Note that the LEF blocks M7 over the whole block, as it
blocks every layer that the block uses, so it does not show the stripes.
Give them to the fabric's router from this section.

Power
-----

The block's supply pins are its M7 straps, five pairs of 0.544 um VDD and
VSS straps in each open span between the fabric stripes, running the full
height of the die. Feed them from your M8 straps where they cross, about every
20 um along each strap. The block's sign-off drop analysis takes a feed at
every such crossing, on the strap's centre line, starting 10 um from the
strap's south end (the configuration of the top's supply sources, written by
``make power-sources`` from the routed block).

The static IR-drop limit of the specification is 3% per rail, counted from
the feed points above. The block's limits share it as 2.5% for the top level
and 0.5% inside each partition, since their drops add. Measured, the block
drops at most 1.53% on VDD and 1.47% on VSS at the top (release run R2's
sign-off) and 0.30% inside a partition (release run R1's sign-off); added as
a worst case, 1.83% on VDD and 1.77% on VSS. Your own drop down to the feed
points is outside the block's 3% and is held by your grid's own budget. If
your budget counts the whole path from the bumps within 3%, the block's
measured drop leaves your grid 1.17% on VDD and 1.23% on VSS; its limits
leave nothing, so that figure holds only for this release's layout.

The block draws 397.1 mW in the testbench's workload at TT (release run
R2's sign-off). The drop and the power rest on the kit's placeholder SRAM
views, which draw about 3 mW per clock pin whatever their size, so they are
estimates.

Timing at the ports
-------------------

The port budgets of both modes are listed in the interface document,
section Port budgets. You read them as follows.

* The scheduler and scan budgets count from the block's mean clock arrival
  at its own registers, so your side has the stated time from that arrival,
  not from the clock pin.
* The ring budgets count from the ideal ``ring_clk`` edge at the pin, since
  the top has no ``ring_clk`` register of its own. The ring registers sit in
  the partitions, behind the top's ``ring_clk`` tree.
* The PHY must launch each lane's word 420 ps after that lane's clock edge
  at the pin, and the block times the window against the pin.
* ``phy_tx_data`` is timed against ``tx_clk_c`` at the pin, since the block
  has no ``tx_clk`` register of its own at the top, and the PHY samples it
  with ``tx_clk`` as it leaves the PHY.
* The resets are asynchronous. Each needs at most 700 ps from the pin to the
  block's synchronizers and has no hold relation to any clock, except
  ``ring_rst_n``, which is synchronous and timed like ``ring_in_valid``.
* In scan shift every port is timed against ``scan_clk`` with 4 ns outside
  in each direction.

Resets
------

Assert ``core_rst_n`` and ``ring_rst_n`` together at power-up, with the clocks
running. A core reset does not clear the ring side, so the ring needs its own
reset once. After a core reset, or after a lane or transmit reset of one
channel, the link trains and restarts on its own, and ``sched_link_up`` shows
when the channel takes frames again. A lane or transmit reset loses no frame.
The minimum pulses and what each reset shows at the ports are in the
interface document, section Resets.

Scan
----

Hold ``scan_mode`` and ``scan_en`` low in functional operation. In scan shift
both are high and every flop runs on ``scan_clk``, and capture runs with
``scan_mode`` high and ``scan_en`` low. The block has 18 chains from
``scan_in[N]`` to ``scan_out[N]``. Their lengths are in the specification,
section Scan, and what ``scan_out`` shows in each mode in the interface
document, section Scan ports.

Hand-off views
--------------

Run ``make flow`` first, and then ``make check-gray-bus`` and
``make check-turnaround``, which ``make -k -j3 signoff`` also runs.
``make handoff`` then collects the views of both levels from the flow's
results into ``build/handoff/llr_channel`` and ``build/handoff/llr_top``,
copies the two reports into ``build/handoff/reports``, checks the views
against the routed databases, and never starts the flow or a check itself.
It fails when either report is missing. You need the top's views to place
the block, and the partition's only to look inside it.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``NAME.gds``, the top's with the partitions' layout merged into it
   * - abstract
     - ``NAME.lef``, with every layer that the block uses blocked over its
       whole area, except the fabric stripes on the top's M7
   * - timing, functional mode
     - ``NAME_slow.lib``, ``NAME_typical.lib`` and ``NAME_fast.lib`` (SS,
       TT and FF)
   * - timing, scan shift
     - ``NAME_shift_slow.lib`` and ``NAME_shift_fast.lib`` (SS and FF)
   * - netlist
     - ``NAME.v``, the final netlist, without fill, decap and tap cells, and
       ``NAME.synth.v``, the synthesized netlist
   * - parasitics
     - ``NAME.spef``, from the routed wires (the kit has one RC set)
   * - constraints
     - ``NAME.func.sdc`` and ``NAME.shift.sdc``
   * - reports, in ``build/handoff/reports``
     - ``gray_bus.txt``, the delay and spread of every Gray-bus crossing,
       and ``turnaround.crc_errors.log``, the log of the testbench run
       ``crc_errors`` with a monitor in every ``tx_framer``, which gives the
       turnaround of each replay

The timing views are written one mode and one corner at a time, without
input drivers, so that they add no driver of their own to your arcs. The
functional views hold the functional clocks with ``scan_mode`` low, and the
shift views hold ``scan_clk`` alone with ``scan_mode`` high. Time the block
in the functional mode with the functional views and in scan shift with the
shift views. The SRAM and register file arcs inside them come from the kit's
typical-only models, derated by 10% at each corner, so they are estimates.
The kit's SRAM and register file macros have no layout, so the GDS holds them
as empty cells, which you must fill from the memories' own layout.

The constraints source ``/opt/signoff/sdc.tcl``, a Tcl file of the
sign-off installation, for one procedure, ``at_mean_arrival``. Where that
file is not installed, you must provide the procedure yourself, before the
constraints are read, and remove or redirect the ``source`` line.
``at_mean_arrival CLOCK`` returns the options that a port budget takes ahead
of its delay value: ``-clock CLOCK``, and with the netlist, SPEF and
propagated clocks also ``-reference_pin PIN``, where ``PIN`` is the clock
pin of the block's register whose arrival is nearest the clock's mean
arrival over the block's registers. Against the Liberty views, where no
register is visible, it returns ``-clock CLOCK`` alone. The constraints also
read the kit's SRAM and register file cells by name for their derate, so
load those libraries with the block's netlist. Leave the variables
``scan_mode_free``, ``scan_en_free`` and ``timing_view`` unset. The flow
sets them in its own sessions only.

Open items
----------

The block is not signed off. This list gives the open items as they stand
after runs P17 and T30, both levels on the current RTL from an empty build
folder (runs record Both levels on the repaired RTL). The last release run
that signed the top off in full was R2, on the RTL before the lane deskew
and ring node repairs (runs record Release run R2); its views no longer
match the partition, which grew to 59.832 by 129.33 um with the repairs.

* The partition meets setup (+10.3 ps at SS) and hold (+7.5 ps in both
  modes) at sign-off, SIGNOFF PASS.
* The top meets setup and hold at sign-off in both modes. Its layout fails
  sign-off's routing check on four M5 shorts at partition pins, where the
  router brought a pin's net in under the partition's north edge, and one
  end-of-line keep-out at a register file pin; LVS and DRC of the merged
  layout pass. Slew exceeds 320 ps on one pin at SS and 19 at FF, up to
  352.6 ps. The scheduler port registers lie within 23.3 ps of their mean
  at SS, against 44.4 ps, and the die is 133,930 um2, within its goal.
* Flat timing on T30: every clock meets setup and hold between registers
  at both corners in both modes; ``core_clk`` skew is 193.1 ps against
  100 ps at SS, insertion 531.9 ps within its 600 ps. The top's column
  registers take the clock before the partitions' registers.
* The Gray-bus report of T30 (a copy in the file ``runs/gray_bus_t30.txt``):
  288 crossings, largest delay 413.6 ps and spread 105.1 ps, within 700 and
  150 ps.
* The ring port budgets sit at the ideal ``ring_clk`` edge, since the top has
  no ``ring_clk`` register (section Timing at the ports).
* The hand-off views of T30 come from a top that is not signed off, and no
  release run has been made on the current RTL. There is no release tag.
* Runs at a pinned thread count do not always repeat on this machine when
  others load it: P14 against P13, and R0's partition ECO against P15's.
  P17 repeated P16b's sign-off figures.
* The top has 46,625 synthesized cells of its own (run T19f's sign-off)
  against the 16,000 of the original plan, below the locked ceiling of
  48,000.

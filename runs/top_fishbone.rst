Top core_clk fishbone and the partitions' gated clock pins
==========================================================

Run T7's tree came from the builder, with early branches padded until they
met the latest register: the mean insertion was about 730 ps at SS, flat
timing read 232.4 ps of skew and 800.1 ps of insertion, and the partitions
took ``scan_clk`` straight from the port, about 900 ps ahead of the top's
registers in shift mode (shift hold -378.8 ps). This record covers the gated
partition clock pins, the per-mode partition views and the fishbone, from
trials on run T9's placement to runs T10 to T13. Figures are the flow's own,
at SS with placement estimates on M5 after the tree unless a line says
otherwise; none of them is a sign-off figure.

Gated partition clock pins and per-mode views
---------------------------------------------

Each partition now takes the muxed clock through a matched pair of clock
gates at the top (commit ``8c993d6``), so that in each mode exactly one of
its ``core_clk`` and ``scan_clk`` pins carries a clock and the other is held
low. The partition's views are written per mode. An early sign-off of the new
top netlist (``signoff run signoff/llr_top.toml --early build/llr_top/synth.v``)
read the shift mode through its own corners:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 664 s
   PASS  constrained  19 of 19 items passed, 665 s
   PASS  sdc          96 of 96 items passed, 668 s

Run T7's constrained check had failed on the partitions' idle pins in both
modes. The partition's bench then failed its ``clock/scan_clk`` item, since
no run put the block into scan mode; the ``core_reset`` run now opens with
a scan episode.

Fishbone
--------

``flow/fishbone.tcl`` builds the trunk, the spine and the taps before the
tree builder runs, and the builder gets only the column nets, the nets behind
their clock gates and ``ring_clk``. Trials on T9's placement (old RTL, the
partition pins straight on the ribs) showed where the time goes:

.. list-table::
   :header-rows: 1

   * - Trial
     - Port buffer and mux
     - Ribs
     - Column registers
   * - LVT taps with a buffer at each rib
     - 67.2 ps
     - 317 ps
     - 464 to 599 ps
   * - SLVT taps, the last tap driving two ribs
     - 67.6 ps
     - 254 ps
     - 402 to 551 ps
   * - as above, clock gates lifted up their column trees
     - 67.6 ps
     - 258 ps
     - 431 to 530 ps

Given the nets one by one, the builder puts a clock gate at a leaf like any
register, so the gated registers came 60 to 80 ps after the ungated ones of
their column (column 0: 442 ps ungated, 500 to 524 ps gated). Each gate is
now moved up its column tree until its registers are within 15 ps of the
column's ungated registers. The builder also skips a net that a buffer
already drives (CTS-0105), so ``ring_clk`` lost its port buffer to the
builder's root buffer; left as a data net, its partition pins were reached
between 215 and 545 ps.

On run T10 (new RTL, old partition views), a free ``scan_mode`` with an
input delay gave hold repair paths into the clock gates and the reset
synchronizers, which it buffered; the flow's sessions now take
``scan_mode`` as a false path, and sign-off holds it as each mode does.

Runs T11 and T12 read the views of run P10 (partition pins side by side,
the partition's own tree rebuilt) from its global route:

.. list-table:: Run T12 after the tree
   :header-rows: 1

   * - Point
     - SS
     - FF
   * - clock mux output
     - 71.0 ps
     - 38.3 ps
   * - last taps (ribs)
     - 255.6 to 256.3 ps
     - 172.1 to 172.7 ps
   * - partition ``core_clk`` pins
     - 286.9 to 296.0 ps
     - 194.2 to 203.1 ps
   * - ``scan_clk`` pin after its ``core_clk`` pin
     - 0.4 to 1.9 ps
     - 0.4 to 1.1 ps
   * - top registers, mean (earliest, latest)
     - 465.3 ps (396.6, 522.9)
     - 304.2 ps (264.8, 338.6)
   * - scheduler port registers
     - 435.2 to 522.9 ps
     - 285.5 to 338.6 ps

The partition's slow view of P10 gives 204 to 300 ps inside, so its
registers arrive at about 490 to 600 ps at SS. The gates of each partition
match within 2 ps, far inside the 10 ps that the plan asks. The port buffer
and mux take 71.0 ps against 80 ps, but the partitions' pins see the clock
at about 295 ps against the plan's 250 ps, and the top's registers arrive
on average about 85 ps before the partitions' against 45 ps; the flat skew
is about 200 ps at this stage, against 100 ps. Placing each column's root
buffer at the middle of its sinks (T12) instead of at the spine (T11) moved
the top's registers by less than 2 ps.

Global route
------------

Run T11 overflowed global routing 13 times, and T12, with the mux and trunk
buffer moved 13 um down out of the scheduler strip, 9 times, all in one row
of the scheduler strip between columns 3 and 4 (x 281 to 292 um,
y 226 to 230 um), on the vertical layers. The cells there are the two
columns' scheduler port logic (200 ``BUFx2``, 146 ``INVx1``). Run T9, on the
builder's tree, had no overflow there after 11 extra iterations. Run T13
keeps 30% of M3 in reserve instead of 40% and adds the new power grid. Its
global route ended with no overflow after 30 extra iterations:

.. code-block:: text

   M3             1750910        377188           21.54%             0 /  0 /  0
   M5             1656967        328256           19.81%             0 /  0 /  0
   M7             1466751        104301            7.11%             0 /  0 /  0
   Total          8842431       1275232           14.42%             0 /  0 /  0

Its repair on the global route's parasitics then left one setup miss,
-29.5 ps at ``scan_out[15]`` (a partition's scan chain output, 500 um from
its port on the west edge, which the functional mode times with 100 ps
outside). The incremental global route after that repair ran on one thread
for more than 35 minutes without a line of output and was stopped, so T13
has no database after global route and no timing report of it.

Not done
--------

No run of this flow has reached detailed route, so there is no sign-off or
flat timing of the fishbone yet. The partitions' pin arrival, the offset of
the top's registers and the scheduler port registers' spread (up to 52 ps
from their mean at SS after the tree) are open.

Partition clock tree, scan clock pin and the misses of run P9
=============================================================

Run P10a is the partition on the RTL of commit ``0e78572`` and the flow of
this branch, from the floorplan on, at 4 threads (synthesis is P9's). Unless
a line says otherwise, clock figures are per register at SS, with propagated
clocks and the flow's placement estimates, read from the database of the
clock tree stage in a session that loads SS alone. The mean and spread are
those of ``::clock_arrival::latencies``, the midpoint of early and late
arrival that the port budgets count from.

Scan clock pin
--------------

``scan_clk`` was not among the north pins. It stood in the west pin list and
landed on M4 at (0.04, 63.85) um, 74 um from ``core_clk`` on M5 at
(32.36, 127.94) um. It is now in the north list, grouped and ordered with
``core_clk`` by ``set_io_pin_constraint -group -order``, and lands on M5 at
(29.676, 127.938) um beside ``core_clk`` at (29.628, 127.938) um, one M5
pitch apart. The floorplan stops if the two pins are not on adjacent tracks
of one layer. Run on P9's layout, the check stopped with "scan_clk is on M4
at (0.042, 63.852), core_clk on M5 at (32.364, 127.938): not on adjacent
tracks".

The core_clk tree
-----------------

Traced on P9's tree, the registers fell into three groups:

.. list-table::
   :header-rows: 1

   * - Branch (P9)
     - Registers
     - Mean (ps)
     - Latest (ps)
   * - mux, 2 delay buffers, 5 levels of ``BUFx12``/``BUFx8``
     - 1,810
     - 320.4
     - 347.2
   * - mux, 3 buffers, ``ICGx1``, 2 buffers
     - 2,154
     - 331.4
     - 340.0
   * - as the first, and a region split ``BUFx8`` behind the leaf
     - 325
     - 340.8
     - 354.2

The gated branches set the insertion. The RTL's clock gate is an ``ICGx1``
(RVT), which drives the tree below it with 61 ps of slew and takes 40 ps, and
the clock mux is an ``AO22x2`` (RVT) that takes 42 ps with 43 ps of slew. The
tree builder then padded the register branch with two delay buffers (53 ps)
to meet the gated branches. The region split buffers, which keep each lane
fence's registers on a leaf of their own, put one more level on the lanes'
``core_clk`` registers, the latest of all. The wire layer (M5 estimate) and
the leaf clusters (20 registers, 30 um) were as intended. Larger macro
clusters for the gates gave no gain and crashed the builder at a size of 20
with insertion delay on, and without insertion delay the ungated lane
registers came out 76 ps early.

The tree stage now:

* swaps every clock gate for ``ICGx4_ASAP7_75t_SL`` and every clock mux for
  ``AO22x2_ASAP7_75t_SL`` before the tree is built (``CLOCK_GATE_CELL``,
  ``CLOCK_MUX_CELL``), and builds the partition's trees from SLVT buffers
  (``CLOCK_VT = SL``);
* puts each lane fence's sinks on a copy of the leaf buffer, fed from the
  leaf's own input, and removes a leaf that is left without sinks;
* removes any delay buffer that the builder puts on ``core_clk``
  (``CLOCK_UNPADDED``). A trial placement of this branch got one, and without
  it the registers spread over 34.1 ps instead of 44.1. P10a's tree got none.

The top's settings name none of these, so its tree is built as before.

.. list-table::
   :header-rows: 1

   * - Clock, after the tree stage
     - P9
     - P10a
   * - ``core_clk`` mean (4,289 registers)
     - 327.5 ps
     - 238.4 ps
   * - ``core_clk`` earliest and latest
     - 299.1 and 354.2 ps
     - 214.7 and 270.6 ps
   * - ``core_clk`` from the mean
     - 28.3 ps before, 26.7 ps after
     - 23.7 ps before, 32.2 ps after
   * - ``core_clk`` delay buffers
     - 2
     - 0
   * - ``rx_clk``, latest register of any lane
     - 342.5 ps (lane 0)
     - 227.8 ps (lanes 0 and 2)
   * - ``rx_clk``, widest spread of a lane
     - 57.3 ps (lane 1)
     - 27.3 ps (lane 6)
   * - ``tx_clk`` mean and spread
     - 236.6 and 9.4 ps
     - 194.8 and 9.1 ps
   * - ``scan_clk`` in shift, mean (7,206 registers)
     - 411.6 ps
     - 307.0 ps
   * - ``scan_clk`` in shift, earliest and latest
     - 252.5 and 463.4 ps
     - 203.1 and 395.2 ps

``scan_clk`` is measured with ``scan_en`` left free, since OpenSTA passes no
edge through a gate whose SE is held at 1. From its new pin it reaches the
lanes about 85 ps after ``u_framer`` and ``u_tx_fifo`` (lane means 347 to
360 ps against 279 and 283 ps), since the lanes' muxes lie on the south edge
and the pin's ``BUFx4`` port buffer drives all eleven muxes. The shift
session repaired hold from -110.8 ps with 492 buffers.

Each lane's tree still has three or four of the builder's delay buffers on
its ungated registers (52 a lane). Without them the lanes spread over 68 to
91 ps, beyond the 80 ps limit in lanes 4 to 7, so they stay.

P9's misses
-----------

Shift hold into ``u_ring/errlog_seen`` (-58.9 ps at SS in P9's sign-off)
starts at ``u_ring/request_address[1]`` on the ring tree, which reached it at
221 ps, while ``errlog_seen`` sat behind ``core_clk``'s padded tree at
437 ps. The shift session had mended it (+10.1 ps), but in P9's databases
the three hold buffers on the path were ``HB4xp67`` after the tree and
``BUFx4`` (SLVT) after global route: that stage's setup repair reads the
functional mode, in which the path is a crossing without a hold check, and
it resized 35 hold buffers in all. The shift session now marks its buffers
dont_touch, and all 492 were still ``HB*`` after global route. The path is
at +62.9 ps after the tree and +31.6 ps on the extracted route before the
ECO.

FF hold on 8 scan inputs in ``u_framer`` (-4.7 ps) ran from
``g_replay[1].entry_data[29]`` to the SI pin of ``bank_data[1]``, a chain hop
with no logic, captured behind ``u_clock_gate_bank``, an ``ICGx1`` that drove
8.9 fF with 60 ps of slew and arrived 34 ps after its input. The stronger
gates take that sensitivity away. On the extracted route before the ECO, FF
hold was -7.9 ps on 10 other SI pins (``u_framer/replay_head``), which the ECO
repairs.

Setup into ``u_ring/errlog_input_address`` (-43.8 ps on 25 inputs): 21 of the
38 registers stood at x = 7 to 10 um, 23 um west of their pins, pulled by
their fanout in the ring node, and the hold buffer on that wire took 165 ps
at SS. The floorplan now fences the 45 registers behind the ``errlog_*``
ports in a box of 12.0 by 2.97 um under the pins (74% full once routed). A
first fence of 6 by 5.67 um covered the ``core_clk`` and ``core_rst_n`` pins
as well and pushed the reset synchronizer away, and ``txq_replay_ready`` then
missed by 14.9 ps after the tree. The ``errlog_address`` inputs are at
+22.9 ps after the tree and +6.6 ps on the extracted route, and
``errlog_valid``, whose register has a synchronous reset in front, at -0.6
and +4.1 ps.

The ``rxq_data`` output (-9.9 ps) was not fixed at its cause. On P10a's
extracted route ``rxq_data[79]`` misses by 16.0 ps: its register in
``u_tracker`` drives 8.0 fF from QN with 134 ps of slew, then an ``INVx1`` and
the port buffer. The ECO's setup repair swapped 9 cells to a faster Vt and
met setup (+4.1 ps). A fence like the errlog one, or an output register
without the inverter after QN (an RTL change), would fix it where it arises.

ECO route
---------

P9's ECO route ran 16 passes at 344 violations, reported DRT-1231 at the D
input of ``g_lane[2].u_lane/g_slot[0].stored_word[11]``, and stayed at 344
when every signal net was routed again from its guides. The ECO script now:

* takes the wires off every net of a new, resized or moved cell before the
  incremental global route (``ECO_CLEAR_CHANGED``). On P10a this found no net
  that still had a wire, since the repair's own edits had already cleared
  them;
* after a route that stops, reads every pin that the router's DRT-1231 lines
  name, takes the wires off those pins' nets and routes again, up to five
  times;
* prints the violations of each pass of each attempt.

Two more changes came up on P10a's routed database. Its detailed placement
stopped with DPL-0017 at ``g_lane[4].u_lane/g_slot[14].stored_word[4]``, a
held register in a lane fence (67% full), so the changed cells are now
legalized outside the fences and in each fence apart with the groups taken
away, as every earlier stage does. Cells resized within their footprint (9
Vt swaps here) are held as well.

On P10a the ECO repaired setup from -16.0 to +4.1 ps (9 Vt swaps, both
corners loaded) and hold from -7.9 ps with 234 buffers (-0.9 ps left on one
SI pin, RSZ-0064). The first route stopped in its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_tracker/rxq_data\[73\]$_DFF_P_/D does not have access point
   No access point at u_tracker/rxq_data\[73\]$_DFF_P_/D, on check_frame\[73\]
   Cleared the wires of 1 nets that DRT-1231 named; routing again
   ECO route attempt 2, violations by iteration: 1079, 530, 500, 467, 467, ... 467

So the DRT-1231 step works by script, but the route did not converge. It
stayed at 467 violations (201 shorts, 169 end-of-line keep-outs, 41 spacing,
mostly on M2 to M4 around ``u_tracker`` at x = 15 to 20 um, y = 115 to
125 um), most of them between nets that the ECO did not touch. Routed again
from the guides it went 9,536, 2,056, 1,545, 518, 470 and stayed at 467 for
the rest of the 64 passes, so the flow kept the detailed route without the
ECO, as P9 did. Since the same count came back from a route that started
from scratch, the cause lies in the ECO's placement rather than in the old
wires. It has not been traced.

These ECO changes were not kept. Run P10, the same tree and fences on the
RTL with the restart rules and with the ECO script as it was before them,
routed its ECO of 251 cells clean in one detailed route of 11 min. The
script kept from this work clears the net of every pin that a DRT-1231 line
names, not only the first, and prints the violations of each pass.

When the flow keeps the detailed route, it copies ``8_route_detail.odb``,
and Tcl's ``file copy`` keeps the source's time (22:10 against 22:29 for the
stage's inputs), so make started the 75-minute ECO again for ``final``. That
run was stopped, the kept database was touched by hand, and the stage now
dates its copy itself.

Sign-off
--------

``signoff run signoff/llr_channel.toml --only timing --out
build/signoff/ch.timing`` on P10a's final database, which is the detailed
route without the ECO:

.. list-table::
   :header-rows: 1

   * - Item
     - P9
     - P10a
   * - setup, func, SS
     - -43.8 ps (25 endpoints from ``errlog_address``)
     - -5.6 ps (4 endpoints, ``txq_data[41]`` into ``u_framer/arrival_payload[9]``)
   * - output setup, func, SS
     - -9.9 ps (1 ``rxq_data``)
     - -16.1 ps (5 ``rxq_data``, worst ``rxq_data[79]``)
   * - hold, func, FF
     - -4.7 ps (8 SI pins in ``u_framer``)
     - -7.9 ps (10 SI pins, worst ``u_framer/replay_head[4]``)
   * - hold, shift
     - -58.9 ps at SS (2), -52.4 ps at TT (35), -49.5 ps at FF (112)
     - met at SS and TT, -12.5 ps at FF (11)
   * - parasitics, electrical, corners
     - pass
     - pass
   * - clocks, constrained, sdc, exceptions
     - pass
     - pass (clock pin slew and port-register spread among them)

On the flow's own extraction the ECO's repair had met the functional setup
and all but 0.9 ps of FF hold, so those misses are what the unrouted ECO
left. The shift miss at FF starts at ``u_ring/request_address[0]``, whose
path to ``errlog_seen`` has no hold buffer: the ring tree reaches it at
109 ps at FF and ``core_clk`` reaches ``errlog_seen`` at 193 ps. The shift
session repairs on estimated wires with 10 ps of margin. A larger margin
there is the likely fix, and was not tried.

On the extracted final database ``core_clk`` is at a mean of 237.4 ps, from
209.0 to 282.7 ps. Every flip-flop lies within 30.7 ps of the mean, and the
latest sink is the scan lockup latch ``scan_lockup_0_0`` at 45.3 ps after it
(270.6 ps after the tree stage, when the flip-flops ended at 258.2 ps).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - floorplan, power grid
     - 15 s, 11 s
   * - global placement
     - 1 min 51 s
   * - detailed placement
     - 41 s
   * - clock trees, repair, hold and shift hold
     - 4 min 17 s
   * - global route (no overflow)
     - 2 min 21 s
   * - detailed route (0 violations after 8 passes)
     - 39 min 50 s
   * - ECO: extraction, repair and three routes, kept without the ECO
     - 75 min 17 s
   * - final database, GDS
     - 1 min 6 s
   * - views, three corners
     - 2 min 49 s
   * - sign-off, timing groups only
     - 8 min 37 s

Not checked
-----------

* The ECO route's 467 violations were not traced, and P10a has no ECO.
* The other sign-off groups (routing, DRC, LVS, equivalence, scan shift,
  IR) were not run on P10a. The gates and muxes of another Vt and size
  change the netlist against synthesis, which equivalence has not seen yet.
* The SLVT share was not counted (``make check-slvt``). The trees, gates
  and muxes add about 1,000 SLVT cells to the 3.5% of P9.
* The views were written but not read by the top. Their slow view gives
  ``core_clk`` clock tree paths of 194.9 and 263.7 ps (P9: 262.8 and
  347.7 ps), so the top's feed balance changes with them.
* The per-register measurements come from a session of this run's own, not
  from a script of the project.

The top's scheduler edge, T14 and T15
======================================

Runs T14 and T15 are the top on the fishbone, the gated partition clock pins
and the grid of run T13, with the views of run P10b. They take apart the
three misses that T13 left at global route: its 35-minute global route, its
incremental route after repair that did not end, and the functional-mode
output miss at ``scan_out[15]``. Figures are the flow's own, at SS, on the
global route's parasitics.

Scan outputs in the functional mode
-----------------------------------

T13's worst path after its repair ran from partition 7's chain output, 500 um
along the north side of the die to ``scan_out[15]`` on the west edge:

.. code-block:: text

   286.6  286.6   u_channel_7/core_clk (llr_channel)
   494.4  781.0 v u_channel_7/scan_out[1] (llr_channel)
   ...
                 1447.2   data arrival time
                 1231.7   data required time
                 -215.6   slack (VIOLATED)   (after the tree; -29.5 after repair)

The port carries nothing in the functional mode, which gives it 100 ps
outside. Commit ``41a7685`` gates the partitions' chain outputs with
``scan_mode`` at the top, so that ``scan_out[15:0]`` are held low in the
functional mode and carry no timed path there; the top's own chains end
beside the west edge and keep their ports. The testbench checks the rule in
every run (``scan_out[15:0]`` low whenever ``scan_mode`` is low), and fails
on a copy of the top without the gates in all twelve runs at gate level. The
flow's sessions leave ``scan_mode`` free, so they no longer repair those
ports either (commit ``41a7685``): T14's repair after the tree had spent its
passes on ``scan_out[14]`` (-162.6 ps before, -20.7 ps after).

Scheduler pins
--------------

The pin placer put each column's 267 scheduler pins one track apart, into
about 25 of the column's 59 um, and the clusters of columns 3 and 4 met at the
middle of the north edge, beside ``core_clk``. T13's overflow sat there. With
the pins four tracks apart (``PIN_SPACING_TRACKS``), each column's pins cover
51 um, about five a micron.

Scheduler strip
---------------

T14's global route took 6 min 55 s instead of 34 min 38 s, and its
incremental route after repair ended. But its timing after that route
missed by 171.9 ps at ``sched_rx_data[850]``:

.. code-block:: text

   515.5  515.5 ^ g_column[6].u_sched_port/rx_data_q[82]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   205.7  721.3 ^ g_column[6].u_sched_port/rx_data_q[82]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   224.7  945.9 v g_column[6].u_sched_port/_0475_/Y (INVx1_ASAP7_75t_R)
   104.5 1050.4 v g_column[6].u_sched_port/_0975_/Y (BUFx2_ASAP7_75t_R)
                 -171.9   slack (VIOLATED)

The register sat at x 443.6 um beside its port (438.2 um), its output
inverter at 469.6 um, and the two nets' route guides were 146 and 128 um
long. The scheduler strip is a region that the global placer does not see;
the flow's legalization moves its members into it. It was 4.86 um deep,
sized at 45% for the ports' own cells, and with the port buffers and repair
it was full (layout picture at global route), so legalization pushed cells
along it. T15 keeps the die as that utilization sizes it but gives the strip
every row from the macros' halo to the core's top edge, 8.64 um, 25% filled
by the ports' cells. Those rows had stood empty.

.. list-table:: Global route of the top, flow's own figures at SS
   :header-rows: 1

   * - Run
     - Pins
     - Strip
     - Global route
     - Wire length
     - Slew repairs
     - Setup after the incremental route
     - Stage time
   * - T13
     - one track apart
     - 4.86 um
     - 34 min 38 s, 30 extra passes
     - 868,104 um
     - 289
     - not reached
     - stopped after more than 70 min
   * - T14
     - four tracks apart
     - 4.86 um
     - 6 min 55 s, 12 extra passes
     - 818,949 um
     - 68
     - -171.9 ps on 17 endpoints
     - 15 min
   * - T15
     - four tracks apart
     - 8.64 um
     - 1 min 58 s, 3 extra passes
     - 708,837 um
     - 8
     - +0.3 ps
     - 8 min

T14 was stopped in its detailed route (6,926 violations after the second
pass), since its global route had missed timing; T15 went on to the detailed
route.

Flat timing of the trees
------------------------

The project's flat timing check, run on T15's global route (the top's
placement estimate with the clock wires on M5, and the routed partition of
P10b), first gave 780 ps of ``core_clk`` skew and 983 ps of insertion at SS.
The check took each register clock pin's ``arrival_max_rise``, which also
carried arrivals other than the clock's own edge:

.. code-block:: text

   g_column[6].u_read_order/errlog_address_q[36]$_DFF_P_/CLK max_rise 861.531067 min_rise 394.079102
   456.6 ^ g_column[6].u_read_order/errlog_address_q[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)   (its clock path)

The check now reads the tool's own clock latency report with the derates of
on-chip variation taken off. It also leaves untimed the functional mode's
scan links between unrelated clocks inside a partition (lockup latch to the
next register's scan input), which read -263.9 ps from ``ring_clk`` into the
lane registers with the top's clock arrivals and carry nothing while
``scan_en`` is low. Run T7's flat figures (232.4 ps and 800.1 ps) were taken
with the old measurement and are not comparable.

.. list-table:: Flat timing at SS on T15's global route, new measurement
   :header-rows: 1

   * - Clock
     - Skew (limit)
     - Insertion (limit)
   * - ``core_clk``, 71,178 sinks
     - 175.1 ps (100)
     - 550.5 ps (600)
   * - ``rx_clk_0``, 324 sinks
     - 24.0 ps (80)
     - 246.8 ps (350)
   * - ``tx_clk_0``, 154 sinks
     - 13.7 ps (100)
     - 200.2 ps (600)

``report_clock_latency`` puts the earliest ``core_clk`` sink at a column
register (``g_column[5].u_read_order/beat_valid[5][1]``, 356.6 ps with the
derates) and the latest in a partition's lane (578.1 ps), so the skew is
the offset between the top's registers and the partitions' that the record
``top_fishbone`` describes.

The two slack lines that the new flat timing leaves on T15's global route
were traced. ``ring_clk`` misses by 262.6 ps on 186 endpoints, from
``ring_rst_n`` on the west edge into ``u_channel_7/u_ring``: the flow's hold
repair strung 25 ``HB2xp67`` cells (about 1.4 ns at SS) on that input, since
the top has no ``ring_clk`` register of its own, so the ring ports' budgets
sit at the ideal clock edge while partition 7's ``ring_clk`` pin sees the
clock 420 ps later (flow's report: ``u_channel_7/ring_clk`` at 5270.2 ps
against the edge at 5000 ps plus 270 ps of port and tree). The flow's own
setup, through the partition's view, keeps +450.6 ps, but the partition's
400 ps inside the pin then miss in flat timing. The ring's input timing needs
a reference at the partitions' ring clock pins, or a register at the top; it
is open. ``core_clk`` misses by 48.8 ps on 4 endpoints there, each from a
``sched_rx_ready`` input into the enable of its column's ``u_clock_gate_rx``
(columns 6, 1, 7 and 4): the gate sits high in the column tree, so its
clock comes before the registers' (the specification gives about 210 ps for
the top's gates, not measured on these), and the input's budget, placed at
the registers' mean arrival, leaves the enable that much less.
The flow's own timing, on the same global route, met these paths; a register
on the enable or a gate clocked later would remove them.

Detailed route of T15
---------------------

T15's detailed route went from 19,737 violations after its first pass to
3,991, 3,238 and 832, and then only down to 654 after 16 passes. It was
stopped and run again to 12 passes, which repeated the same counts (663
left), to write its marker report. Every one of the 663 markers lies on the
partitions' north edge (y 134.7 to 134.9 um), on M5 (350), M4 (126), M6 (76)
and M3 (62), at the partitions' bus pins (``txq_data`` 232, ``rxq_data`` 182,
``bank_data`` 177, ``errlog_address`` 76), and 404 of them involve VDD or
VSS. The top's grid lays a supply strap along that edge:

.. code-block:: text

   VDD M6 2.412 134.82 571.332 135.108       (across the die, just above the partitions' top at 134.73)
   VDD M5 31.212 134.826 31.332 232.209      (every core M5 strap starts at the partitions' edge)

so the wires that leave the partitions' M5 pins northward meet an M6 strap
and the ends of the M5 straps within 0.1 um of the pins. The grid of commit
``a4633fd`` (M6 every 2.7 um, M5 every 3.6 um) put them there; run T8, on
the old grid, ended its route with 6 markers at the same pins. The next
change is to keep the core grid's straps a halo away from the partitions'
pin edge (a halo on the partitions' macro grid, and the M6 offset chosen to
clear it). It has not been made or run.

``runs/llr_top_t15_routed.png`` is T15 after its 12-pass detailed route
(drawn by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``):
the scheduler strip (green) now takes the rows above the macros' halo, and
its cells stand over their columns instead of in a packed band.

Sign-off's timing of T15
------------------------

T15's database after the 12-pass route (663 markers, no ECO) was given to
``signoff run signoff/llr_top.toml --only slack,clocks,electrical`` with the
views of run P10b, to read the fishbone, the gated pins and the new edge by
the command's own extraction. It was stopped at the session's end, before
its clocks and electrical groups reported; the slack items it had written:

.. code-block:: text

   fail setup/func/SS: -0.011513 ns, capture_q[127] to g_column[6].u_sched_port/u_clock_gate_skid/u_icg/ENA; 2 of 31809 endpoints
   fail hold/func/TT: -0.008399 ns, sched_rx_ready[5] to g_column[5].u_sched_port/response_sent; 33 endpoints
   fail hold/func/FF: -0.020063 ns, sched_tx_data[191] to g_column[1].u_sched_port/capture_q[63]; 293 endpoints
   fail hold/shift/SS_rcmax: -0.05766 ns, rx_rst_n_1 to u_channel_1/rx_rst_n; 1164 of 31801 endpoints
   fail hold/shift/FF_rcmin: -0.057903 ns, phy_rx_data[688] to u_channel_5/phy_rx_data[48]; 1789 endpoints
   fail removal/shift: -0.05755 ns (SS_rcmax), -0.041167 ns (FF_rcmin), core_rst_n to u_reset_sync_core/stage1
   fail slew, both modes: up to 0.49 ns at g_partition_clock[7].u_gate_core/u_icg/SE and u_gate_scan/u_icg/SE (limit 0.32)

Against run T7 (setup -53.9 and -61.3 ps at the scheduler ports, hold
-63.9 ps at FF, shift hold -378.8 ps), setup is now within 11.5 ps on two
clock gate enables and functional hold within 20.1 ps, both before any ECO.
Shift hold now misses by about 58 ps from the PHY and reset inputs into the
partitions, not by 379 ps from the partitions' outputs. The slew miss is the
``scan_mode`` net, which the flow leaves free and unrepaired, at the test
enables of partition 7's clock gates, 500 um from the west edge. None of
these has been worked on yet.

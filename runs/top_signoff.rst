The top's full sign-off, its shift clock and its port buffers
============================================================

These runs followed runs P8 and T7. Figures are at the slow corner (SS) with
the flow's estimates unless a line says otherwise; "sign-off" is the
``signoff`` command's own extraction and timing.

Full sign-off of run T7
-----------------------

``signoff run signoff/llr_top.toml -j 8 --record`` on run T7 (routed without
its ECO, on the views of run P8) took 1 h 55 min. The audit of the SDC,
the exceptions, the clocks and the constraints, one single-threaded session
per mode at SS, took most of it: 1 h 51 min for the functional mode and
1 h 4 min for shift, which ran beside it. The verdict is FAIL: 23 checks pass, ``clocks`` and ``constrained``
fail and had no pending row, and ``slack``, ``electrical``, ``ir`` and
``levels`` are open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, design, grid, parasitics, corners,
       equiv, crossings, bench, coverage, power, gatesim, lvs, routing, rtl,
       macros, mutants, drc, exceptions, sdc, goals
     - pass (DRC on 267 of the die's 1,334 windows, as the command draws
       them; equivalence with ``scan_en`` and ``scan_mode`` low)
   * - slack
     - setup -53.9 ps on 27 endpoints from ``sched_tx_data``; output setup
       -61.3 ps on 12 ``sched_rx_data``; hold -30.9 ps at SS (189), -30.1 ps
       at TT (886), -63.9 ps at FF (2,081); shift hold -378.8 ps at SS,
       -307.6 ps at TT, -270.3 ps at FF (up to 4,173 endpoints); shift
       output hold -359.7 ps (1,029 ``phy_tx_data``); shift removal -9.2 to
       -21.7 ps on the core reset synchronizer
   * - electrical
     - slew 423.8 ps at SS on 86 pins (the ``INVx1`` drivers of the
       ``errlog_address`` buses); 2,080 ports without a buffer of their own
   * - clocks
     - scheduler port registers up to 65.8 ps from the ``core_clk`` mean at
       SS (limit 44.4) on 108 of 1,644; clock pin slew 185.0 ps at TT on
       267 of 13,498 pins (limit 60)
   * - constrained
     - functional mode: ``scan_clk`` without an input delay, and the 8
       partitions' ``scan_clk`` pins, which it drives from the port, without
       a clock; shift mode: the partitions' ``tx_clk`` and ``ring_clk`` pins
       (16) without a clock
   * - ir
     - 6.17% on VDD, 7.92% on VSS (limit 1.5%), at the tag table of column 2
   * - levels
     - open while the partition's sign-off (P8) is open

Power is 393.2 mW in the workload at TT, 350.9 mW of it in the SRAM and
register file views, which give 6.2 mW to each register file.

Causes read from the reports and the database:

* Shift hold: the worst path starts at the partition's ``scan_clk`` pin,
  which the port drives through one buffer (58 ps), and ends at a top
  register behind the clock mux and the tree (962 ps). The partitions'
  clock pins for the functional clock sit behind the top's mux since commit
  ``13defd8``; their ``scan_clk`` pins did not.
* Clock pin slew: ``clknet_leaf_63_core_clock_regs`` (a ``BUFx8``) drives
  20 registers and, hung on it after the tree, the clock pins of five
  macros, the farthest 35 um away.
* Drop: a tag table draws 8.8 mA and reaches the core grid through 9 (VDD)
  and 6 (VSS) vias between M5 and M6, each of 11.8 ohm in the command's
  rules, and then along M6 straps to the nearest M7 strap, up to 15 um away.

Partition (run P9)
------------------

Run P9 is the partition on the RTL of commit ``0e78572`` and the flow of
commit ``d4a1729``, from synthesis on, at 4 threads. Against P8 it has:

* a ``BUFx8`` for each lane fence on a clock net whose registers lie in
  several fences, placed among them and joined to the fence (41 such
  groups);
* hold repaired after the tree in one session per corner, FF then SS, the FF
  session with 300 ps of setup margin (1,299 buffers at FF, 151 at SS);
* setup repair after the tree that removes no buffer;
* ``repair_design`` at global route with a 10% slew margin.

After the tree ``core_clk`` was at -3.2 ps (2 endpoints), with hold met at
FF (+10.0 ps) and in shift at SS (+39.6 ps), both read by the same session
as sign-off holds ``scan_en``. Global routing had no overflow, at -48.2 ps
on one ``u_tracker`` output. The detailed route went from 9,479 violations
to 0 in nine passes. The ECO repaired setup (55 cells resized) and put 583
hold buffers in, but its route stayed at 344 violations (shorts,
end-of-line keep-outs and spacing on M2 to M5) through 16 passes, and again
when every signal net was routed once more from its guides, so the flow kept
the detailed route without the ECO, as it is meant to. The router reported
one pin without an access point (DRT-1231), the D input of
``g_lane[2].u_lane/g_slot[0].stored_word[11]``; what the ECO placed beside
it has not been traced.

Sign-off (``signoff run signoff/llr_channel.toml -j 6 --record``) against
P8:

.. list-table::
   :header-rows: 1

   * - Item
     - P8
     - P9
   * - setup, func, SS
     - -63.1 ps (26 endpoints from ``txq_valid``)
     - -43.8 ps (25 endpoints from ``errlog_address`` into ``u_ring``)
   * - output setup, func, SS
     - -5.1 ps (4 ``phy_tx_data``)
     - -9.9 ps (1 ``rxq_data``)
   * - hold, func
     - met at every corner
     - -4.7 ps at FF on 8 scan inputs (SI)
   * - hold, shift
     - -73.6 ps at SS (27), -63.6 ps at TT (66), -60.4 ps at FF (100)
     - -58.9 ps at SS (2), -52.4 ps at TT (35), -49.5 ps at FF (112)
   * - clock pin slew at TT
     - 97.5 ps on 91 pins
     - passes
   * - slew, SS
     - 332.6 ps on 3 pins
     - passes

Top (run T8, a trial)
---------------------

Run T8 is the top from synthesis, on P8's views, with:

* the partitions' ``scan_clk`` pins on the net of the top's clock mux (RTL
  commit ``670eaa2``);
* a buffer at every port, the 2,080 ports that run straight to a partition
  pin too, with the partitions 6.48 um above the die's south edge, so that
  16 rows under their halo take those buffers (die 574.1 by 233.3 um,
  2.46:1);
* hold repaired after the tree at FF, then at SS, each in a session of its
  own;
* setup repair after the tree that removes no buffer, and ``repair_design``
  at global route with a 10% slew margin.

The RTL change was taken back after the run had started (commit
``69679bc``): through the top's bench, the partition's ``scan_clk`` pin
carried ``core_clk`` in the functional mode, and the partition's bench check
failed on its 10 ns ``scan_clk`` limit. T8 therefore stays a trial of the
other changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS
     - Notes
   * - detailed placement
     - -3.8 ps (1 endpoint)
     - 3,808 port buffers (T7: -35.2 ps, 2 endpoints)
   * - after the tree, FF session with 300 ps of setup margin
     - -124.9 ps (63 endpoints)
     - 8,160 hold buffers at FF; the FF session put two ``HB2xp67`` on
       scheduler inputs and the SS session a third
   * - after the tree, FF session with 400 ps of setup margin
     - -59.9 ps (10 endpoints)
     - 6,382 hold buffers at FF, 829 at SS; the FF session leaves the
       scheduler inputs (371 to 377 ps of setup slack at FF before repair)
       to the SS session; worst on a clock gate's enable from
       ``sched_rx_ready``
   * - global route
     - -45.1 ps (8 endpoints)
     - no overflow with every port buffered; ``tx_clk`` +5.1 ps
   * - detailed route
     - +63.1 ps in the flow's final report
     - 20,064 violations after the first pass, 6 left where the router
       stopped at its limit of 64 iterations (2 h 15 min at 6 threads); the
       ECO was stopped and skipped for time

T8 was streamed and signed off in part (``signoff run signoff/llr_top.toml
-j 8 --only slack,electrical,parasitics,corners,routing,placement,grid,macros``,
16 min; placement, grid, macros, parasitics and corners pass), against the
same groups of T7:

.. list-table::
   :header-rows: 1

   * - Item
     - T7
     - T8
   * - port buffers
     - 2,080 ports without one
     - passes
   * - slew, SS
     - 423.8 ps on 86 pins
     - 399.0 ps on 81 pins, in ``u_read_order`` and ``u_sched_port``
   * - setup, func, SS
     - -53.9 ps (27 endpoints)
     - -36.3 ps (13), worst into a ``u_sched_port`` clock gate's enable
   * - output setup, func, SS
     - -61.3 ps (12)
     - -42.0 ps (3)
   * - hold, func
     - -30.9 ps at SS (189), -30.1 ps at TT (886), -63.9 ps at FF (2,081)
     - -39.3 ps at SS (181), -33.2 ps at TT (404), -28.6 ps at FF (667),
       worst from ``sched_rx_ready``
   * - hold, shift
     - -378.8 ps at SS, -307.6 ps at TT, -270.3 ps at FF
     - -55.9 ps at SS (413), -45.4 ps at TT (551), -38.1 ps at FF (723),
       worst from ``sched_rx_ready``
   * - output hold, shift
     - -359.7 ps on 1,029 outputs
     - passes
   * - removal, shift
     - -9.2 ps on the 2 core reset synchronizer flops
     - -48.3 ps on the same
   * - routing
     - passes
     - fails on the router's 6 violations: 5 shorts on M5 between
       ``bank_data`` wires and the pins of partitions 2 and 5 on their north
       edge, 1 short on M6 between ``bank_data[726]`` and ``[728]``

The shift hold figures are those of the RTL that was taken back; they show
that the partitions' ``scan_clk`` pins need the tree's arrival, which the
flow will have to give them on the port's own net.

Top (run T9, to global route)
-----------------------------

Run T9 is the top on the flow of commit ``878675f`` (the RTL change taken
back, a buffer per SRAM clock, the FF and SS hold sessions, port buffers at
every port) and P9's views, from synthesis to global route at 6 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS
     - Notes
   * - detailed placement
     - -250.1 ps (2 endpoints)
     - ``u_channel_7/scan_out`` to ``scan_out[15]`` on the west edge, 500 um
       away, in the functional mode (100 ps outside budget)
   * - after the tree
     - -125.9 ps (8 endpoints)
     - the same path; 6,192 hold buffers at FF, 1,502 at SS
   * - global route
     - -119.8 ps (21 endpoints)
     - from scheduler inputs into ``u_sched_port``; no overflow; ``tx_clk``
       +23.0 ps

T9 has not been routed further.

Top clock tree with a buffer per SRAM (trial on T8's placement)
----------------------------------------------------------------

On T8's placed database, the tree was built again with each SRAM clocked
from a buffer of its own beside its clock pins, driven from the net above
the nearest leaf buffer (commit ``db06a26``), through the feed and the
repair session (no hold sessions). The project's measurement at TT with
placement parasitics (all register and SRAM clock pins of the top):

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock pins over 60 ps
     - Worst
   * - SRAMs on the nearest leaf net (T8)
     - 431 of 13,554
     - 207.2 ps, ``g_column[0].u_replay_bank/u_ram/u_macro/clk``
   * - a buffer per SRAM
     - 8 of 13,554
     - 82.8 ps, a ``u_sched_port`` register

``core_clk`` after that repair session was at -30.0 ps (2 endpoints). This
tree is in run T9, above.

The layout of T8 after detailed routing is ``runs/llr_top_t8_routed.png``
(``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``).

Clocks at the partitions' idle clock pins (early sign-off trial)
----------------------------------------------------------------

``signoff run signoff/llr_top.toml --early build/llr_top/synth.v`` on run
T9's synthesized netlist with P9's views (14 min) gives the same three
``constrained`` misses as T7's full run: ``scan_clk`` without an input delay
and the partitions' ``scan_clk`` pins without a clock in the functional
mode, and their ``tx_clk`` and ``ring_clk`` pins without a clock in shift.
A trial copy of the SDCs that creates ``scan_clk`` in the functional mode and
the transmit and ring clocks in shift, each physically exclusive with the
mode's own clocks, clears those three and fails on others instead:

* ``exceptions``: the two ``set_clock_groups`` had no reason right beside
  them;
* ``constrained``: crossings between the idle clocks and the mode's clocks
  have no bound (``core_clk`` to ``scan_clk`` at the partitions'
  ``errlog_address`` pins and 1,230 more; ``scan_clk`` to ``ring_clk`` at
  ``ring_in_data``); exclusive groups are not taken as a bound;
* ``sdc``: no ``[[timing.clock]]`` entry gives ``scan_clk`` an uncertainty in
  the functional mode, nor the transmit and ring clocks in shift (the
  specification lists them for the other mode only), and those clock ports
  have no driving cell in those modes.

The trial SDCs were not kept. Closing these needs bounds on those crossings
and clock entries for the idle clocks, or views of the partition that leave
the idle clock pins out.

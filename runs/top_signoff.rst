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

First full sign-off
===================

Both levels were run through the whole sign-off command on their routed
databases and GDS (``signoff run signoff/NAME.toml``, the partition's
layout from run P6 and the top's from run T4). The partition's first run
also wrote ``runs/signoff.csv`` (``--record``).

Partition
---------

The first run failed ``structure`` and ``crossings`` as well. The
partition's unread ``txq_data`` bits (the acknowledge and CRC fields, which
the top sends as zero) and two always-zero ``bank_data`` bits are now listed
under ``[[allow]]``, and the crossings of the specification under
``[[crossing]]``. A second run of the same layout gave
``SIGNOFF OPEN llr_channel``: 23 checks pass, and gatesim, slack, clocks and
electrical are open. Among those that pass are lvs, routing, drc (16,413
markers in 13 rules that stock blocks break too), equiv, rtl, crossings,
power (14.4 mW) and ir.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst figure
     - Cause
   * - slack, setup
     - -65.7 ps at SS, ``rxq_data[59]`` output; -39.7 ps from ``txq_data[102]``
     - port paths of 25 endpoints; the flow's own extraction showed +39.8 ps
   * - slack, hold
     - -25.6 ps at FF and -11.6 ps at TT, into scan inputs of ``u_framer``
     - the flow repairs hold at the slow corner only
   * - slack, shift mode
     - hold -111 ps, removal -152 ps at SS
     - the trees are balanced for the functional clocks, and ``scan_clk``
       reaches them through the clock muxes unbalanced
   * - clocks
     - clock pin slew 113 ps at TT (limit 60) on 174 of 7,206 pins
     - lane clock nets below the clock muxes
   * - electrical
     - slew 584 ps at SS on the lane clock muxes' inputs (limit 320);
       141 ports without a buffer
     - no buffer between an ``rx_clk`` pin and its mux, 60 um away in the
       lane fence; the flow inserts no port buffers
   * - gatesim
     - every run stops in its first microsecond
     - synthesized netlist: ``sched_port`` finds a port register high in the
       first cycle after reset; final netlist: ``replay_bank`` sees a replay
       request during a replay. The bench held ``core_rst_n`` low from time
       zero, so the reset synchronizers kept their random start state until
       the first clock edge (fixed in the bench, commit ``51ab058``).

Top
---

The top's first run on the layout of run T4 was stopped by the end of its
session before every check had reported, so it gave no verdict and wrote no
record. The checks that had reported are below; lock, size, placement,
design, grid, equiv, bench, coverage, parasitics, corners, macros, power,
routing, rtl and mutants had passed, and drc, lvs, clocks, sdc, levels and
record had not reported.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst figure
     - Cause
   * - structure, crossings
     - scheduler bus bits that no channel reads or drives; reset entries
       into the partitions
     - listed under ``[[allow]]`` and ``[[crossing]]`` since; both pass in a
       run of those checks alone
   * - electrical
     - slew 5.69 ns at SS on the reset net from the top's synchronizer to
       the eight column synchronizers; 2,854 ports without a buffer
     - the reset net crosses the die unbuffered; the flow inserted no port
       buffers
   * - slack
     - setup -15.9 ps on 3 clock gate enables in ``sched_port``;
       ``phy_tx_data`` -159 ps on 464 outputs; hold -440 ps at SS on 3,612
       endpoints; shift hold -813 ps and removal -123 ps
     - the partition budgeted its transmit outputs from its own tree; hold
       was not repaired at the top, whose registers the tree builder clocked
       about 460 ps after the partitions' pins
   * - gatesim
     - every run fails on the synthesized netlist: a partition's framer
       finds a replayed frame without ``txq_replay_ready``
     - the bench held ``core_rst_n`` low from time zero, so the RTL reset
       synchronizers around the netlist kept their random start state until
       the first clock edge; fixed in the bench since (commit ``51ab058``)
   * - ir
     - 6.15% on VDD and 7.91% on VSS (limit 1.5%), worst at the tag table
       of column 2
     - not traced

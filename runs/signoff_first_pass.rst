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
       request during a replay. Not traced yet.

Top
---

TOP_RESULTS

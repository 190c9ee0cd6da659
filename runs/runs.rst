Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks, placement parasitics, 5% OCV
and the specification's uncertainties, scan flops and clock gates in. Hold,
global-route overflow and DRC are not reached before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - Other clocks
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - P1
     - llr_channel
     - ``baa917b``, ``EB_DEPTH`` 16
     - detailed placement, no timing repair
     - -148.9
     - -21,815
     - met
     - not run
     - not run
     - not run
     - 3,494 (synthesis)
   * - P2
     - llr_channel
     - ``cd4334a``, ``EB_DEPTH`` 17
     - detailed placement, repair, scan flops held at size
     - -49.9
     - not recorded
     - met
     - not run
     - not run
     - not run
     - 3,611 (synthesis)
   * - P3
     - llr_channel
     - ``9322939``
     - detailed placement, repair
     - -0.0
     - -0.0
     - crossing from ``ring_rst_n``: -1,866
     - not run
     - not run
     - not run
     - 3,615 (synthesis)
   * - P4
     - llr_channel
     - ``f0d67b5``
     - detailed placement, repair, views
     - -24.8
     - -66.9
     - met (crossings +137)
     - not run
     - not run
     - not run
     - 3,615 (synthesis)
   * - T1
     - llr_top
     - ``f0d67b5``, views without a clock tree
     - global placement on the partition's views
     - -5,261
     - -2,049,274
     - met
     - not run
     - not run
     - not run
     - 7,170 (synthesis, own logic)
   * - T2
     - llr_top
     - ``cdbf633``
     - detailed placement, repair
     - -100.4
     - -4,286
     - met
     - not run
     - not run
     - not run
     - 7,170 (synthesis, own logic)

   * - P5
     - llr_channel
     - ``0e78572``, in a separate build folder
     - detailed placement, repair
     - +13.9
     - 0
     - met
     - not run
     - not run
     - not run
     - not recorded
   * - P6
     - llr_channel
     - ``0e78572`` RTL, flow of ``d9584d2``
     - GDS, views, sign-off
     - +39.8 in the flow, -65.7 at sign-off
     - -512 at sign-off
     - met in the flow
     - -25.6 ps at FF, -151 ps in shift (sign-off)
     - 0
     - 0
     - 4,536 (sign-off, without fill)
   * - T3
     - llr_top
     - ``0e78572``, in a separate build folder
     - detailed placement, repair
     - -2.3
     - -2.3
     - met
     - not run
     - not run
     - not run
     - not recorded
   * - T4
     - llr_top
     - ``0e78572`` RTL, flow of ``e8e6fce``, partition views from P6's global route
     - GDS, sign-off, no ECO
     - +88.5 in the flow, -15.9 at sign-off
     - -31.0 at sign-off
     - ``tx_clk`` about -205
     - not repaired
     - 0
     - 0
     - not recorded
   * - P7
     - llr_channel
     - RTL of ``0e78572``, bench of ``51ab058``, flow of ``e5ca5fa`` (ECO stopped)
     - GDS, views, sign-off
     - -52.6 on 61 ``txq_data`` paths (sign-off)
     - not recorded
     - ``tx_clk`` -86.1 at sign-off
     - -44.1 ps at FF, -91.9 ps in shift (sign-off)
     - 0
     - 0
     - 4,885 (sign-off, without fill)
   * - T5
     - llr_top
     - RTL of ``13defd8``, flow of ``e00d50c``, partition views from P7's global route
     - global route; detailed route stopped at 13 violations
     - -14.9 at global route
     - -32.2 at global route
     - ``tx_clk`` -58.7 at global route (5 outputs a channel)
     - not repaired
     - 0
     - see the record
     - not recorded
   * - P8
     - llr_channel
     - RTL of ``0e78572``, flow of ``2f8b231``
     - GDS, views, sign-off
     - -63.1 on 26 paths from ``txq_valid`` (sign-off)
     - -223.1 (sign-off)
     - ``tx_clk`` -5.1 on 4 outputs (sign-off)
     - met at every corner; -73.6 ps in shift (sign-off)
     - 0
     - 0
     - 4,819 (sign-off, without fill)
   * - T6
     - llr_top
     - RTL of ``13defd8``, flow of ``6227320``, partition views of P8
     - global route, stopped while still removing overflow
     - -4.1 after the tree's setup repair
     - not recorded
     - ``tx_clk`` +62.2 after the tree
     - repaired at SS after the tree
     - stopped after 24 extra iterations
     - not reached
     - not recorded
   * - T7
     - llr_top
     - RTL of ``13defd8``, flow of ``eb806f2``, partition views of P8, ECO skipped for time
     - GDS, full sign-off (FAIL: clocks and constrained; open on slack, electrical, IR and levels; -53.9 ps setup, -30.9 ps hold at SS)
     - -28.9 at global route, +60.5 in the final report
     - -88.6 at global route
     - ``tx_clk`` +61.9 at global route
     - +5.2 ps at SS after the tree; FF not repaired
     - 0
     - 0 after ten passes
     - not recorded
   * - P9
     - llr_channel
     - RTL of ``0e78572``, flow of ``d4a1729``; ECO route did not converge, kept without the ECO
     - GDS, views, sign-off (open on slack alone)
     - -43.8 on 25 paths from ``errlog_address`` (sign-off)
     - -421.2 (sign-off)
     - ``tx_clk`` met (sign-off)
     - -4.7 ps at FF on 8 scan inputs; -58.9 ps in shift (sign-off)
     - 0
     - 0
     - 4,755 (sign-off, without fill)
   * - T8
     - llr_top
     - RTL of ``670eaa2`` (taken back), flow of ``4994ab2``, partition views of P8; a trial
     - see the record ``top_signoff``
     - -3.8 placed, -59.9 after the tree, -45.1 at global route
     - -132.4 at global route
     - ``tx_clk`` +5.1 at global route
     - FF then SS sessions after the tree; +10.2 ps at SS
     - 0
     - see the record
     - not recorded
   * - P10a
     - llr_channel
     - RTL of ``0e78572``, flow of ``3384d08``; ECO route did not converge (467 violations), kept without the ECO
     - GDS, views, sign-off of the timing groups
     - -5.6 on 4 paths from ``txq_data`` (sign-off), +2.3 at global route
     - -15.6 (sign-off)
     - ``tx_clk`` met; ``rxq_data`` outputs -16.1 (sign-off)
     - -7.9 ps at FF on 10 scan inputs; shift met at SS and TT, -12.5 ps at FF (sign-off)
     - 0
     - 0
     - not recorded
   * - P10
     - llr_channel
     - RTL of ``bcd1e81`` (restart rules), P10a's tree and fences, the ECO script before P10a's; ECO routed clean
     - full sign-off: 23 pass, grid, IR, gate-level simulation and record fail
     - +2.1 (sign-off)
     - 0.0 (sign-off)
     - met
     - -0.4 ps at FF on 1 endpoint; shift met (sign-off)
     - 0
     - 0
     - 4,668
   * - P10b
     - llr_channel
     - as P10, flow of ``a6cea82`` (shift hold buffers' supplies connected)
     - full sign-off, OPEN on slack alone: 26 pass
     - +2.1 (sign-off)
     - 0.0 (sign-off)
     - met
     - -0.4 ps at FF on 1 endpoint; shift met, +6.5 ps at FF (sign-off)
     - 0
     - 0
     - 4,668
   * - P10c
     - llr_channel
     - P10b's routed database through the ECO of ``403fd86`` (3 hold endpoints mended)
     - ECO routed clean; sign-off of the slack group only, 39 of 39
     - +2.1 (sign-off)
     - 0.0 (sign-off)
     - met
     - met, +6.5 ps (sign-off)
     - 0
     - 0
     - not recorded
   * - T10
     - llr_top
     - RTL of ``8c993d6`` (gated partition clock pins), first fishbone, views of P9's era
     - after the tree; global route stopped on an SDC edit and was not repeated
     - +21.9 placed, -311.7 after the tree (a partition's ``scan_out`` path to the west edge)
     - not recorded
     - met
     - not recorded
     - not reached
     - not reached
     - not recorded
   * - T11
     - llr_top
     - fishbone with ``ring_clk`` tree, views of P10 at its global route
     - global route, 13 overflows in the scheduler strip
     - -243.4 after the tree (the same ``scan_out`` path)
     - -301.2 after the tree
     - met
     - not recorded
     - 13
     - not reached
     - not recorded
   * - T12
     - llr_top
     - as T11, mux and trunk buffer under the scheduler strip, column roots at their sinks' middle
     - global route, 9 overflows in the same row
     - see the record ``top_fishbone``
     - not recorded
     - met
     - not recorded
     - 9
     - not reached
     - not recorded
   * - T13
     - llr_top
     - as T12 with the new power grid, 30% of M3 in reserve, views of P10
     - global route with no overflow; stopped in the incremental route after its repair
     - -29.5 after the repair at global route (``scan_out[15]``)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not reached
     - not recorded
   * - P11
     - llr_channel
     - RTL of ``bcd1e81``, flow of ``b04391c`` (P10c's hold mending in the ECO), rebuilt from the floorplan by ``make flow-llr_channel``
     - full sign-off PASS (27 pass), after a first run that was OPEN only on its stale pending row
     - +2.6 (sign-off)
     - 0.0 (sign-off)
     - met
     - met, +6.1 ps (sign-off)
     - 0
     - 0
     - 4,670
   * - T14
     - llr_top
     - RTL of ``41a7685`` (scan outputs gated by ``scan_mode``), scheduler pins four tracks apart, views of P10b
     - detailed route, stopped after its second pass (6,926 violations)
     - +36.7 placed, -41.9 after the tree, -171.9 at global route (``sched_rx_data[850]``)
     - -792.7 at global route
     - met
     - not recorded
     - 0
     - not reached
     - not recorded
   * - T15
     - llr_top
     - as T14, the scheduler strip from the macros' halo to the core's top edge (8.64 um deep)
     - detailed route, 663 markers at the partitions' north pins after 12 passes; no ECO; sign-off's slack items only
     - +55.9 placed, +0.3 at global route, -11.5 at sign-off (2 clock gate enables)
     - -22.8 (sign-off)
     - met
     - -20.1 ps at FF on 293 endpoints; shift -57.9 ps (sign-off)
     - 0
     - 663
     - not recorded
   * - P12
     - llr_channel
     - as P11 (flow and RTL of ``9589016``), from an empty build folder, 33 min 26 s at 4 threads
     - full sign-off PASS (27 pass), figures equal to P11's
     - +2.6 (sign-off)
     - 0.0 (sign-off)
     - met
     - met, +6.1 ps (sign-off)
     - 0
     - 0
     - 4,670
   * - P13
     - llr_channel
     - flow of ``822571c`` (shared scripts changed for the top), from an empty build folder
     - views; netlist, DEF, views and SPEF equal to P12's (SPEF but for its date line), so P12's sign-off stands
     - as P12
     - as P12
     - met
     - as P12
     - 0
     - 0
     - 4,670
   * - T16
     - llr_top
     - flow of ``1f86e17`` (grid clear of the north edge), views of P12's global route
     - detailed route, stopped after 14 passes at 331 violations
     - -3.9 at global route
     - -3.9 at global route
     - met
     - not reached
     - 0
     - 331
     - not recorded
   * - T17
     - llr_top
     - flow of ``7dc1c95`` (shift views in the shift hold session), views of P12
     - detailed route, stopped after 20 passes at 404 violations, 355 of 360 at the south edge after pass 16
     - -19.9 at global route (``sched_rx_ready`` into a clock gate enable)
     - -19.9 at global route
     - met
     - not reached
     - 0
     - 404
     - not recorded
   * - T18
     - llr_top
     - flow of ``822571c`` (grid clear of both edges), views of P12
     - detailed route clean after 12 passes; ECO stopped in its route
     - -45.7 at global route on 6 endpoints, -28.8 on 2 after the ECO's repair
     - -113.8 at global route
     - met
     - +10.0 ps after the ECO's repair (flow's timing)
     - 0
     - 0 before the ECO
     - not recorded
   * - T19
     - llr_top
     - RTL of ``7908326`` (scheduler port gate enables), flow of ``822571c``, views of P12
     - detailed route clean after 21 passes; ECO route stalled at 1,276 violations and was stopped
     - +21.6 after the tree, -3.7 at global route, +0.3 by the ECO's own timing
     - -42.1 at global route
     - met
     - +10.0 ps after the ECO's repair (flow's timing)
     - 0
     - 0 before the ECO
     - 9,588 (sign-off)
   * - T19n, T19f
     - llr_top
     - T19's detailed route through the final stage without the ECO; T19f with the supply ties of commit ``f042438``
     - full sign-off (record ``top_edge``)
     - -69.6 (sign-off, 48 endpoints)
     - see record
     - met
     - -29.8 ps at FF, shift -45.6 ps (sign-off)
     - 0
     - 0
     - 9,588
   * - T19e
     - llr_top
     - T19's detailed route, the ECO's repair again, three ways of routing it
     - ECO route from free pins: 1 violation after 16 passes (record ``top_eco``)
     - +0.3 by the ECO's own timing
     - see record
     - met
     - +10.0 ps after the ECO's repair (flow's timing)
     - 0
     - 1 after 16 passes
     - not recorded
   * - P13s
     - llr_channel
     - P13's layout (flow of ``822571c``) on the RTL of ``7908326``
     - full sign-off, SIGNOFF PASS, same figures as P12
     - +2.6 (sign-off)
     - 0
     - met
     - +6.1 ps (sign-off)
     - 0
     - 0
     - not recorded
   * - P14
     - llr_channel
     - flow of ``2210403`` from an empty build folder, beside T21
     - views; not signed off; differs from P13 from detailed placement on
     - -19.2 before the ECO (P13: -21.2)
     - not recorded
     - met
     - -10.5 ps before the ECO (P13: -9.9)
     - 0
     - 0 after the ECO's 8 passes
     - not recorded
   * - T20
     - llr_top
     - RTL of ``7908326``, flow of ``a897e83`` (strip at 46%), views of P13
     - detailed route, stopped for T21
     - -9.4 placed, +22.5 after the tree, +2.2 at global route
     - 0 at global route
     - met
     - not reached
     - 0
     - not reached
     - not recorded
   * - T21, T21s
     - llr_top
     - RTL of ``7908326``, flow of ``d76f244`` (lifted gates, strip at 46%, ECO from free pins), views of P13
     - ECO routed, 2 markers; sign-off's timing, electrical and routing groups (T21s)
     - +5.0 after the tree, -12.2 at global route on 51, -18.2 (sign-off, 4 endpoints)
     - -309.7 at global route
     - met
     - -2.0 ps at FF, shift -14.8 ps (sign-off)
     - 0
     - 1 (sign-off)
     - 9,658 (sign-off)
   * - T22
     - llr_top
     - T21's detailed route through the ECO of commit ``f6a5a27`` (shift session first, hold cells barred from slew and setup repair, extraction read before the constraints, pin guards)
     - ECO routed, 0 markers; sign-off's timing, electrical and routing groups
     - -4.9 before the ECO's repair, +10.5 after it; -279.0 (sign-off, 30 inputs through shift hold buffers)
     - -1,369 (sign-off)
     - met
     - +5.6 ps, both modes (sign-off)
     - 0
     - 0 (sign-off)
     - not recorded
   * - P15
     - llr_channel
     - flow of ``f6a5a27`` from an empty build folder, beside T22
     - sign-off: all but setup pass
     - -30.1 (sign-off, ``errlog_valid``, through a shift session buffer)
     - -30.1
     - met
     - met
     - 0
     - 0
     - not recorded
   * - R0
     - both
     - release rehearsal, ``make -k -j3 signoff`` from a clean checkout of ``f6a5a27``
     - partition signed off but for setup; stopped in the top's global route
     - -51.3 (partition sign-off, ``errlog_valid``)
     - not recorded
     - met
     - met
     - 0
     - ECO route stalled at 254 markers; sign-off's routing and DRC pass
     - not recorded
   * - T22b
     - llr_top
     - T21's detailed route through the ECO of commit ``49520e5`` (shift hold buffers at their endpoints)
     - ECO route stopped after 45 passes at one marker; no sign-off
     - -4.9 before the ECO's repair, +10.5 after it
     - not reached
     - met
     - +10.0 ps before the functional repair (flow)
     - 0
     - 1 marker in the route (stopped)
     - not recorded
   * - P15d
     - llr_channel
     - P15's detailed route through the ECO without the shift session, routed from free pins (flow of ``49520e5`` but for the mend step's rewrite)
     - SIGNOFF PASS, ``-j 4``, 24 min
     - +1.7 (sign-off)
     - 0
     - met
     - +5.1 ps, both modes (sign-off)
     - 0
     - 0
     - 4,672 (sign-off)
   * - R1
     - both
     - release run, ``make -k -j3 signoff`` and ``make handoff`` from a clean checkout of ``eafd151``, 4 h 30 min
     - partition SIGNOFF PASS (as P15d); top SIGNOFF FAIL: 107 open nets, 3 shorts, one port register 49.3 ps from the mean
     - partition +1.7, top -43.8 on 46 (sign-off)
     - top -589.2 (flow's final report)
     - met
     - partition +5.1, top +5.3 ps, both modes (sign-off)
     - 0
     - top: 107 open nets and 3 shorts (sign-off routing and lvs); partition 0
     - partition 4,672, top 9,715 (sign-off)
   * - T23
     - llr_top
     - R1's routed layout, a second ECO round on its own extraction with a local route (not kept)
     - stopped in the ECO route at 435, then 196 markers in the scheduler strip
     - -43.3 before the round, +11.3 after its repair (flow)
     - not reached
     - met
     - +7.6 ps (flow)
     - 0
     - not converged
     - not recorded
   * - T25
     - llr_top
     - R1's global placement with nets of more than 32 loads split (commit ``5c8bfc8``)
     - global route; its detailed route was stopped
     - +6.6 placed, -10.6 at global route on 5 (R1: +4.2, -8.0 on 27)
     - -18.4 at global route (R1: -43.8)
     - met
     - not reached
     - 0
     - not reached
     - not recorded
   * - R2
     - both
     - release run, ``make -k -j3 signoff`` and ``make handoff`` from a clean checkout of ``600d72d``; the top's sign-off run again alone after a memory stop
     - partition SIGNOFF PASS (as R1); top SIGNOFF FAIL
     - partition +1.7, top -38.4 on 44 (sign-off)
     - top -338.8 (sign-off)
     - met
     - partition +5.1, top +7.4 ps, both modes (sign-off)
     - 0
     - 0, every net routed (sign-off routing and lvs)
     - partition 4,672, top 9,715 (sign-off)
   * - R3
     - both
     - release run, ``make -k -j3 signoff`` from a clean checkout of ``a0a3094``; stopped in the top's detailed route
     - partition SIGNOFF PASS (as R2); top stopped after 3 h 53 min of detailed route at 10 markers in column 7's scheduler port
     - partition +1.7 (sign-off); top +6.6 placed, -10.6 on 5 at global route
     - top -18.4 at global route
     - met
     - partition +5.1 ps (sign-off)
     - 0
     - top: 10 markers, route not finished
     - partition 4,672 (sign-off)
   * - R4
     - both
     - release run, ``make -k -j3 signoff`` from a clean checkout of ``7d21d0f``; stopped in the top's views, before its sign-off
     - partition SIGNOFF PASS (as R3); top to GDS with 215 routing markers in column 7's scheduler port after the ECO's route cleanups
     - partition +1.7 (sign-off); top -8.0 on 27 at global route, +8.3 after the threshold-voltage ECO (flow's final report)
     - top 0.0 (flow's final report)
     - met
     - partition +5.1 ps (sign-off); top +8.6 ps in the functional mode (flow)
     - 0
     - top: 215 markers (flow's ECO route)
     - partition 4,672 (sign-off)
   * - P16
     - llr_channel
     - RTL of ``0f8c2cc`` (deskew and ring node repairs), flow of ``7c632b5``
     - sign-off, failed on slack
     - -33.4 on 3 from ``errlog_address[21]``, outputs -6.4 on 4 (sign-off)
     - -48.4 (flow)
     - met
     - +7.5 ps (flow)
     - 0
     - 0 (sign-off routing)
     - not recorded
   * - P16b
     - llr_channel
     - P16 from its ECO on, with the threshold-voltage ECO (``6ff0ddc``)
     - sign-off
     - +10.3 (sign-off)
     - 0
     - met
     - +7.5 ps, both modes (sign-off)
     - 0
     - 0 (sign-off routing)
     - not recorded
   * - T26
     - llr_top
     - ``6ff0ddc`` on P16b's views
     - detailed route, stopped after 21 passes at 3 markers, 2 of them in column 7's scheduler port
     - -40.3 on 4 placed, +0.8 after the tree, -31.4 on 12 at global route
     - -74.7 at global route
     - met
     - -29.4 at FF at global route
     - 0
     - 3 markers when stopped
     - not recorded
   * - T27
     - llr_top
     - ``cdef136`` (die 574.128 by 233.280 um) on P16b's views
     - detailed route, stopped after 23 passes at 65 markers, most in the scheduler ports of columns 5 to 7
     - -25.4 on 1 placed, +14.1 after the tree, +2.0 at global route
     - 0 at global route
     - met
     - -13.1 at FF at global route
     - 0
     - 65 markers when stopped
     - not recorded
   * - T28
     - llr_top
     - T27 with one site of padding on each side of the scheduler strip's cells, not committed
     - global route; not kept
     - -34.4 on 1 placed, -14.7 on 2 after the tree, -74.6 on 14 at global route
     - -192.0 at global route
     - met
     - -17.5 at FF at global route
     - 0
     - not reached
     - not recorded
   * - T29
     - llr_top
     - ``f3c1f51`` (no fence for the scheduler strip) on P16b's views
     - detailed route, 3 markers after 64 passes, none in the scheduler ports
     - +73.6 placed, +28.7 after the tree, +4.0 at global route
     - 0 at global route
     - met
     - not recorded
     - 0
     - 3 markers after the detailed route
     - not recorded
   * - P17
     - llr_channel
     - ``b0b2430``, from an empty build folder
     - sign-off
     - +10.3 (sign-off)
     - 0
     - met
     - +7.5 ps, both modes (sign-off)
     - 0
     - 0 (sign-off routing)
     - 4,772.6 (sign-off)
   * - T30
     - llr_top
     - ``c9ad8c6`` to the detailed route, ``aa6556a`` from the ECO (edge band), on P17's views
     - sign-off; routing fix of ``c6e654a`` tried after it
     - +73.6 placed, +4.0 at global route, +16.7 (sign-off)
     - 0 (sign-off)
     - met
     - +6.8 ps at FF, +6.2 ps in shift (sign-off)
     - 0
     - 4 M5 shorts at partition pins, each also a V5 cut short, and 1 end-of-line keep-out (sign-off routing)
     - not recorded
   * - P17 again
     - llr_channel
     - ``6e3af1f``, stages from the tree on, in a build folder of its own
     - sign-off; databases byte for byte P17's
     - +10.3 (sign-off)
     - 0
     - met
     - +7.5 ps, both modes (sign-off)
     - 0
     - 0 (sign-off routing)
     - 4,772.6 (sign-off)
   * - T31
     - llr_top
     - ``6e3af1f`` to the ECO (north halo of 2.0 um, port wire repair, ECO slew margin 25%), ``7f9ffef`` from the routing fix (M6 band), on P17's views
     - sign-off
     - +73.6 placed, +0.4 at global route, +14.3 (sign-off)
     - 0 (sign-off)
     - met
     - +6.9 ps at FF, both modes (sign-off)
     - 0
     - 0 (sign-off routing); drop 5.20% on VDD, slew 336.6 ps at SS on 19 pins (sign-off)
     - 9,620.1 (sign-off)
   * - T31b
     - llr_top
     - ``ec4cf20``: the slew repair stage on T31's database
     - views; not signed off
     - +14.3 (final report)
     - 0
     - met
     - not recorded
     - 0
     - 0 markers after the stage's route; no slew pin over at SS (final report)
     - not recorded
   * - T32
     - llr_top
     - ``e929189`` (T30's grid, port wire repair, ECO at 25%), ``615153f`` from the routing fix (M6 band, restart on DRT-1231), slew repair stage, on P17's views
     - sign-off: SIGNOFF PASS
     - +73.6 placed, +4.0 at global route, +18.9 (sign-off)
     - 0 (sign-off)
     - met
     - +7.9 ps at FF, both modes (sign-off)
     - 0
     - 0 (sign-off routing, drc)
     - 9,627.9 (sign-off)

From P6 on, the clocks are propagated through the built trees and the
parasitics are the flow's estimates or extraction, as the stage allows; the
sign-off figures are the ``signoff`` command's own extraction and timing.

The records below give the cause and fix of each step.

* Elastic buffer depth from the first synthesis (run record ``eb_depth``).
* Partition placement, P1 to P4 (run record ``llr_channel_placement``).
* Top placement, T1 and T2 (run record ``llr_top_placement``).
* Partition clock trees and routing, P5 and P6 (run record ``llr_channel_routing``).
* Top clock tree and routing, T3 and T4 (run record ``llr_top_routing``).
* The first full sign-off of both levels (run record ``signoff_first_pass``).
* Port buffers, hold at every corner and the top's clock feed, P7 and T5 (run record ``clock_and_hold``).
* Fences by loads, the balanced top tree and hold by corner, P8, T6 and T7 (run record ``fences_and_balance``).
* The top's full sign-off (T7), the partition's split clock nets and hold by corner (P9), port buffers at every top port and the partitions' scan clock (T8), a buffer per SRAM clock (run record ``top_signoff``).
* The partition's ``core_clk`` tree, its ``scan_clk`` pin beside ``core_clk``, P9's misses and the ECO route, P10a (run record ``llr_channel_tree``).
* The top's power grid for the static drop, G1 and G2 (run record ``top_grid``).
* The top's fishbone, the gated partition clock pins and the per-mode views, T10 to T13, on the views of P10 (run record ``top_fishbone``).
* Where the release run's time goes (run record ``run_time``).
* The scan outputs, the scheduler pins and the scheduler strip, T14 and T15 (run record ``top_strip``).
* The partitions' pin edges in the top's grid, shift hold at the top and the scheduler port's clock gates, P12, P13 and T16 to T19 (run record ``top_edge``).
* The top's ECO route, its port registers behind lifted clock gates and its outline, T19e, T20, T21, P13s and P14, and the causes of T21s's misses, T22, P15, R0 and P15d (run record ``top_eco``).
* The release run R1: its verdicts, the open nets of the top's ECO and their fix, the setup and slew miss at column 6, the shorts, the tree at CTS and the stage times (run record ``release_r1``).
* The top after R1: a second ECO round, the early port registers, a fanout limit and the split of large nets, T23 to T25 (run record ``eco_after_r1``).
* The release run R2: its verdicts, the routed top, flat timing and the Gray-bus report, and the stage times (run record ``release_r2``).
* The release run R3: the partition's sign-off, the top's detailed route that the split of large nets stalled, the tree at CTS across both levels, and trials of the threshold-voltage ECO (run record ``release_r3``).
* The release run R4: the partition's sign-off, the top's ECO route at column 7's scheduler port, the threshold-voltage ECO on a routed top, and the stage times (run record ``release_r4``).
* The deskew and ring node repairs laid out at the partition, P16 and P16b, and the top on them, T26 (run record ``rtl_repairs``).
* The top's die back within its goal on the larger partition, T27, and padding in the scheduler strip, T28 (run record ``top_die_goal``).
* The scheduler strip without its fence, T29 (run record ``top_strip_fence``).
* Both levels on the repaired RTL from an empty build folder, P17 and T30, the edge band and the routing fix (run record ``repaired_layout``).
* The partitions' north pins, ring_clk's port wire and the last slew miss, T31, T31b and T32 (run record ``north_pins_and_slew``).

Release run R1
==============

R1 is ``make -k -j3 signoff SIGNOFF_ARGS=--record`` followed by
``make handoff``, from a clean clone of commit ``eafd151`` under the
working folder, with an empty build folder, on 2026-12-23 from 09:52:55 to
14:22:50 UTC. The flow pins its threads: 4 for the partition, 8 for the top,
sign-off at ``-j 4`` for the partition and ``-j 12`` for the top. Figures
are the sign-off command's own unless a line names the flow. No design
change was made for it or during it.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS llr_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL llr_top (not signed off): 23 passed; failed: routing, lvs, parasitics, clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The partition repeats run P15d exactly (setup +1.654 ps, hold +5.112 ps at
SS, the same figures in ``runs/signoff.csv``), where P14 and R0 had not
repeated their runs. ``runs/signoff.csv`` now holds R1's figures of both
levels, written by ``--record``; the top's ``record`` check failed only
because the pending row that named the old figures was still there, and that
row is gone.

The top
-------

.. list-table::
   :header-rows: 1

   * - Check
     - R1
     - Cause
   * - parasitics, routing, lvs
     - 107 signal nets open; 3 shorts at ``g_column[7].u_sched_port``
       (``_0436_`` and ``_0463_`` to VDD on M3 at x 535.228 um, ``_0461_``
       to ``_0566_`` on M2)
     - see "Open nets" and "Shorts" below
   * - slack
     - setup -43.8 ps at SS on 46 endpoints, ``sched_rx_ready[6]`` into
       ``g_column[6].u_sched_port/rx_data_q``; hold +5.3 ps, every corner,
       both modes
     - see "Setup and slew at column 6"
   * - electrical
     - slew over 320 ps on 67 pins at SS, 60 of them on one net of
       ``g_column[6].u_sched_port``, up to 378.9 ps
     - the same net
   * - clocks
     - ``port_skew/func/SS/core_clk``: 49.3 ps against 44.4 ps, one of 1,643
       port registers (``g_column[6].u_sched_port/response_taken`` at 363 ps,
       mean 412.3 ps)
     - not traced
   * - lvs, drc, grid, ir, power, equiv, gatesim, mutants, coverage,
       constrained, exceptions, sdc, levels, goals and the rest
     - pass (``drc`` on 279 of 1,392 windows, as the command draws them)
     -

The flow's own final report agrees with sign-off on setup (-43.8 ps on 46,
TNS -589.2 ps) and on the slew pins.

Open nets
~~~~~~~~~

Each of the 107 open nets joins two of the ECO's shift hold buffers that sit
side by side at one endpoint, for example ``net21918`` from
``shift_hold_2621921/Y`` to ``shift_hold_107822973/A``, on the scheduler
inputs' ``capture_q`` registers. A read of ``9_route_eco.odb`` found exactly
107 signal nets without a global route guide, and the same 107 without a
wire. The shift session makes these buffers and nets in a session of its
own; the functional session's incremental global route then routes only the
nets that changed in it, and gives a net inside one routing cell no guide,
and the detailed route routes no net without one. A first fix, which
reconnected one pin of each such net inside the incremental window, still
left all 107 without a guide (1,732 nets reconnected). Commit ``3cac58f``
routes the whole design globally when any net is left without a guide, and
stops the stage if one is still without a guide or, after the detailed
route, without a wire. Run on R1's own inputs up to the global route
(repair included, 5 minutes at 8 threads), it left no net without a guide;
the two new checks, run on R1's routed database, find the 107. The detailed
route after that global route has not been run.

The flow's flat timing and Gray-bus checks stopped on the same nets, since
each refuses a layout with unannotated nets, and the hand-off stopped for
want of the Gray-bus report: none of the three has a figure from R1.

Setup and slew at column 6
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path runs from ``sched_rx_ready[6]`` through two gates into
``g_column[6].u_sched_port/place3364``, a ``BUFx8`` that drives 96 register
enables (72.8 fF), and takes 201 ps in the ``AO21x1`` (``_1267_``) at
the far end. The 60 slew pins of column 6 are ``A2`` inputs of that
module's ``AO21`` cells, up to 378.9 ps; the worst of them (``_1226_``) and
the path's ``_1267_`` were read to be on this net, whose 96 loads are all
``A2`` pins. The ECO's functional session read setup -41.4 ps
before repair and +10.4 ps after it, with a margin of 10 ps. It had resized
that buffer from ``BUFx6f`` to ``BUFx8``, and legalization moved it 4.9 um
south; from then on the session timed the net without parasitics (EST-0027),
as the weakness listed in the README says. The routed net is about the same
as before the ECO (19.9 fF and 9.6 kohm summed in the final extraction
against 18.5 fF and 9.1 kohm in the detailed route's), so the miss is the
net as routed, not a detour of the ECO's route. A repair that times the
changed nets on estimated wires, or a second, sizing-only round on the ECO's
own extraction, are the next steps; neither has been run.

Shorts
~~~~~~

The ECO route reached 3 markers after 28 of its 40 passes and kept them to
the end. Its two cleanups, which destroy the wires of the markers' nets and
route again, ended at 6 and then at 9 counted markers. The 9 are the same
three markers, each listed three times in the router's report. All lie
within 0.3 um of each other in the scheduler strip of column 7, 5 um below
the die's top edge; the cells there were not looked at.

.. code-block:: text

   ECO route attempt 1, violations by iteration: 25140, 5871, 4875, 1547, 1094, 754, 643, 597, 580, 507,
     382, 346, 208, 174, 103, 99, 99, 99, 40, 23, 22, 22, 9, 9, 7, 7, 7, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3
   ECO route attempt 2, violations by iteration: 41, 7, 12, 6, 6, 6, 6, 6, 6, 6
   ECO route attempt 3, violations by iteration: 43, 9, 9, 9, 9, 9, 9, 9, 9

The core_clk tree at CTS
------------------------

The flat check could not run on the routed top, so its tree was read on R1's
``6_cts.odb`` with placement estimates (clock wires on M5) and the routed
partition, at SS without derates. OpenSTA's clock latency report gives the
top's sinks 370.6 to 475.5 ps on the rising edge, the partitions' registers
not among them, since with ``scan_mode`` held low the gates in front of the
partitions pass no rising edge; on the falling edge every sink is reached,
from 393.1 to 600.0 ps, a spread of 206.9 ps. By the falling-edge arrivals
(half a period subtracted), each column's read ordering, replay bank and
scheduler port registers lie at about 440 to 505 ps, and the partitions'
core registers at about 530 to 580 ps (``u_framer``, 1,741 registers, 540
to 580 ps). The skew is this offset of about 80 ps between the levels, plus
the spread inside each. These are diagnostic figures from a session of its
own, not the project's check.

Stage times
-----------

.. list-table:: By the logs' start and end times
   :header-rows: 1

   * - Stage
     - Time
   * - partition, synthesis to views
     - 39 min 35 s (detailed route 16 min 34 s, ECO 15 min 20 s)
   * - partition sign-off, beside the top's flow
     - 17 min 34 s
   * - top, synthesis to the tree and its repair
     - 18 min 20 s (global placement 6 min 49 s)
   * - top, global route
     - 3 min 41 s
   * - top, detailed route
     - 40 min 35 s (16 passes to 0 violations)
   * - top, ECO
     - 1 h 51 min 34 s (shift session 1 min 13 s; route attempts of 67 min 36 s, 15 min 4 s and about 15 min)
   * - top, final report, GDS and views
     - 7 min 6 s
   * - top sign-off and the project's own checks, side by side
     - 48 min 51 s
   * - total
     - 4 h 29 min 48 s

The run took four and a half hours, at the limit that the release asks for;
two thirds of the top's ECO went into its route's tail and cleanups.

Files
-----

``runs/llr_top_r1_routed.png`` is R1's routed top, drawn by
``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py`` from its
``final.odb``. R1's figures in ``runs/signoff.csv`` were written by the
sign-off command's ``--record``.

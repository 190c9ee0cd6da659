Design review
=============

Rows R1 to R7 and N1 to N6 come from the document Design review of the
plan: its findings on the plan and on the revisions after the first full
pass. Rows S1 to S5 and L1 to L5 are failing cases that the project added
itself. Each row gives the failing case, its severity, what the design does
about it, and the test or run that covers it, with the state of that test or
run where it is still open. Test names are runs of the top-level testbench
(``+test=NAME``) or the protocol models of the specification (section
Protocol models).

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back traffic and a NAK: frames numbered just before the NAK
       reach the bank while replay reads hold its port, a two-entry write
       buffer overflows and a later replay sends a frame from 256 sequences
       earlier.
     - serious
     - The framer numbers nothing from the request on, and a four-entry
       write buffer is searched by every replay read. An assertion in
       ``replay_bank`` checks that the buffer never overflows and that each
       replayed sequence has arrived.
     - ``crc_errors`` (NAK under back-to-back traffic, replayed frames
       checked by the scoreboard), the pipeline model
   * - R2
     - New frames already on ``txq_`` are numbered after the NAK and sent
       ahead of the replay. The module drops them, and the link never leaves
       the replay loop; with a full window it deadlocks.
     - serious
     - No new frame is numbered from the registered request until the replay
       has passed the framer. New frames wait in the park queue and the top
       stops sending them.
     - both models (no loss, no deadlock, exact range), ``crc_errors``
       (repeated NAKs), ``window`` (a full window of 255 frames)
   * - R3
     - The turnaround, counted with its boundary registers and at line rate,
       reaches ten to twelve cycles against eleven.
     - serious
     - Boundary registers are the stages themselves, replayed frames pass the
       parked new frames, and the FIFO has room. The specification counts
       seven cycles stage by stage.
     - the turnaround assertion in ``tx_framer``, eight cycles from the
       request, fired at line rate by ``crc_errors``;
       ``make check-turnaround``, which times each NAK replay of that run
       from ``check_nak``
       (commit ``1e3a00f``: 10 cycles for a NAK that finds the replay logic
       idle, but 40 at most for a NAK recorded during a replay, a miss); the
       pipeline model's bound of eleven from the request
   * - R4
     - A reset of one channel's lanes or transmit clock alone leaves pointers
       jumping under running synchronizers, stale laps and no retraining.
     - serious
     - Lane and transmit resets reach ``core_clk`` through synchronizers, the
       core side holds the buffer, and only the held signal resets the far
       pointers. The link trains again and restarts without losing frames.
     - ``core_reset``, ``rx_reset``, ``tx_reset``, and ``ring`` for the ring
       reset, each in mid-traffic with a transfer in the first cycle after
       release
   * - R5
     - The locked cell counts are twice the estimate, so the size check
       passes a netlist of 1.5 times that.
     - serious
     - None: the locked figure is a ceiling on the synthesized count. The
       partition is sized by ``EB_DEPTH`` against the plan's 22,000 cells,
       and the floorplan check holds it to 58% utilization. The plan's
       Levels table gave the top 16,000 cells of its own and now gives
       45,000. The top synthesizes to 46,625 (run T19f), within the locked
       32,000 and its tolerance of half again, 48,000.
     - the cell counts in the run records and the README, the floorplan
       check in CI
   * - R6
     - Scheduler port registers spread along the north edge can sit 50 ps
       from the mean clock arrival, where sign-off allows 44 ps.
     - minor
     - The scheduler registers hang on one north-edge branch of the
       ``core_clk`` tree, within 40 ps of their mean.
     - sign-off's clock check at both levels. It passes in the partition
       (run P10b). At the top it is open: 50.2 ps on 1 of 1,643 port
       registers (release run R2's sign-off), where run T21s's sign-off read
       41.1 ps and run T7's 65.8 ps on 108 of 1,644. The ECO buffer at that
       register's clock pin (commit ``23af35e``) has not yet been routed.
   * - R7
     - Scan flops have no reset pin, so a transfer in the cycle that
       ``core_rst_n`` falls is accepted and lost.
     - minor
     - Every port's valid and ready are gated directly by the synchronized
       reset.
     - the reset runs and the four-state reset simulation

The review of the plan named areas it did not cover: ring access across the
eight partitions (covered by ``ring``), link training into ``sched_link_up``
(every run trains, ``skew`` and the reset runs train again), the IR-drop share
at the partition's M5 pins (specification, section Power), the M7 tracks over
the partitions (floorplan check) and same-address requests in the tag table
and response buffer (interface, section Requests that meet).

Cases added by the project
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An idle link with everything acknowledged: a frame numbered one cycle
       before the NAK has not reached the bank when the first replay read
       returns, so the SRAM gives the frame from 256 sequences earlier with a
       fresh CRC.
     - serious
     - ``bank_`` is loaded with the framer register, so a frame numbered in
       cycle -1 is in the write buffer by cycle 2, when the first read
       returns data. An assertion checks that each replayed sequence has
       arrived.
     - the pipeline model (NAK right after a frame is numbered),
       ``crc_errors`` (turnaround timed on every NAK)
   * - S2
     - A NAK with nothing outstanding gives first = last + 1: read as a full
       range it replays 256 stale frames, read as empty it stops the framer.
     - serious
     - An empty range raises no request, and numbering resumes after a
       pause of one cycle.
     - ``window`` (a corrupted idle frame each way with nothing outstanding),
       the pipeline model
   * - S3
     - New and replayed frames share one ready: with 255 frames outstanding
       and the park queue full the replay can't start; a top that ignores
       ready overflows the transmit FIFO.
     - serious
     - Replayed frames have their own ``txq_replay_ready`` and a six-entry
       replay queue; ``txq_ready`` stops new frames only.
     - ``window`` (full window), the pipeline model
   * - S4
     - A lane or transmit reset asserted asynchronously into running core
       logic splits one cycle's update: the sequence advances but the bank
       write is lost.
     - serious
     - ``rx_rst_n`` and ``tx_rst_n`` reach ``core_clk`` through two-flop
       synchronizers on both edges, and only the core's held signal resets
       the far pointers.
     - ``rx_reset``, ``tx_reset`` (no frame lost); the structure of the
       crossings in sign-off
   * - S5
     - After a core or lane reset alone the two ends disagree on sequences,
       or nothing asks the module to train, so the link never comes up.
     - serious
     - The restart exchange of the specification: training with a lock
       flag, then restart frames with a reset flag and the acknowledge. The
       testbench's partner reacts only to the line.
     - ``core_reset``, ``rx_reset``, ``tx_reset``, ``retrain``, ``restart``

Revisions after the first full pass
-----------------------------------

The plan was revised after the first full pass (partition run P9, top runs
T7 to T9). Rows N1 to N6 are the findings of the document Design review of
the plan on those revisions.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The ``core_clk`` budget does not add up: the port buffer and mux took
       145 ps at SS (T7), about 340 um of feed to partition 0 takes about
       250 ps, and the partition's own tree adds 300 to 350 ps with bus
       registers up to 55 ps after its mean, so partition registers land at
       613 ps or later. A spine fed at its centre also leaves the middle
       ribs about 70 ps ahead of the end ones.
     - serious
     - A fishbone built by script: mux beside the port (port buffer and mux
       at most 80 ps), a trunk to a spine along the partitions' north edge,
       taps of equal length to the ribs, a column tree from each rib. The
       partition's tree is rebuilt to a mean of at most 280 ps with every
       register within 45 ps.
     - flat timing (skew and insertion per clock at SS and FF), sign-off's
       port register check at the top. Open: after the tree of run T12 the
       mux takes 71.0 ps and the ribs lie within 0.7 ps, but the partitions'
       pins see the clock at 286.9 to 296.0 ps against 250 ps. Flat timing
       of the routed block in release run R2 reads 184.1 ps of skew against
       100 ps, with insertion 536.2 ps within 600 ps.
   * - N2
     - In shift mode the partitions' ``scan_clk`` pin sat on the west edge
       behind its own gate (75 ps at SS, 36 ps at FF). A path repaired to a
       10 ps hold margin in the functional mode misses in shift by about
       26 ps at FF and 65 ps at SS, and the flow does not see it, because
       OpenSTA passes no edge through a clock gate whose enable is held
       at 1.
     - serious
     - The ``scan_clk`` pin moves beside ``core_clk`` on the north edge, both
       pins take the rib through matched gates, and the flow's sessions
       leave ``scan_mode`` free.
     - sign-off's shift-mode hold at SS and FF at the top, flat timing in
       shift mode, the scan-mode capture cycles that open testbench run
       ``core_reset``. The pins of each partition arrive within 0.4 to 1.9 ps
       at SS (run T12). Release run R2's sign-off of the top meets hold by
       +7.4 ps at every corner in both modes.
   * - N3
     - One partition view per corner cannot serve both modes at the top: a
       view of both leaves ``scan_clk`` pins unclocked in the functional mode
       and ``tx_clk`` and ``ring_clk`` pins unclocked in shift (T7's
       constrained check), and a functional view alone leaves the boundary
       untimed in shift.
     - serious
     - A view per mode, each corner in its own session, and shift corners of
       the top's own (same Liberty and RC as SS and FF) that read the shift
       view.
     - sign-off's constrained and slack checks at the top in both modes.
       Both pass in the shift mode in release run R2's sign-off, and the
       constrained check in the functional mode too. The functional slack
       check misses setup on a scheduler input path (runs record Release
       run R2).
   * - N4
     - The limits held 1.5% of static drop at each level, so a top at 2.4%
       over a partition at 0.27% would fail; gating the SRAM clocks saves
       only about 11% of their clock power, since the workload keeps the
       banks busy in about eight cycles of nine.
     - serious
     - The drop is shared as 2.5% at the top and 0.5% in the partition. The
       top's grid carries the macros' current: a macro grid on every SRAM,
       via arrays at the deck's cut pitch, straps dense enough that no pin
       is more than about 10 um of strap from a feed, and a feed at every
       M7 strap under the chip's M8.
     - sign-off's ir check at both levels: 0.30% in the partition (run
       P10b), and at the top 1.52% on VDD and 1.47% on VSS (run T19f) and
       1.53% and 1.47% (release run R2), on placeholder SRAM views.
   * - N5
     - The run-time budget rested on half the measured times: 2 h 40 min
       for the partition to its views, 3 h 15 min for the top to GDS and
       1 h 55 min for the top's sign-off, 1 h 51 min of it in a
       single-threaded constraint audit.
     - serious
     - Four and a half hours for one ``make signoff`` from a clean checkout,
       reached by cutting each long pole at its cause.
     - the release run's time: release run R1 took 4 h 29 min 48 s.
       Release runs R2 and R3 did not measure it, since R2 shared the
       machine and R3 was stopped (runs records Release run R2 and Release
       run R3).
   * - N6
     - A gate in series with an SRAM's clock buffer would add about 36 ps at
       FF on 136 write-data pins a bank, where T7's worst FF hold already
       was (-63.9 ps).
     - minor
     - None needed, since SRAM clock gating is dropped (N4).
     - none

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - In the functional mode the partitions' chain outputs drive
       ``scan_out[15:0]`` at the west edge, up to 500 um from partitions 5 to
       7, and the mode keeps only 100 ps outside for them. After its repair
       at global route, run T13 missed that budget by 29.5 ps at
       ``scan_out[15]``, a port that carries nothing in that mode.
     - serious
     - The top gates each partition's chain outputs with ``scan_mode``
       (commit ``41a7685``), so ``scan_out[15:0]`` are held low in the
       functional mode and follow their chains in scan shift. The top's own
       chains end on registers beside the west edge, so ``scan_out[17:16]``
       follow them in both modes.
     - the testbench check that holds ``scan_out[15:0]`` low in every cycle
       of the functional mode, the scan shift check through every chain, and the
       functional-mode timing of the next routed top
   * - L2
     - ``ring_rst_n`` released through a synchronizer, as the plan has it,
       releases the ring side two ``ring_clk`` edges after the pin. The
       first bytes that the ring master sends after the release are
       dropped, the packet is lost and the stream is misframed.
     - serious
     - ``ring_rst_n`` is synchronous to ``ring_clk``: the ring master asserts
       and releases it on ``ring_clk`` edges with the timing of
       ``ring_in_valid``, and the ring side takes it without a synchronizer
       (specification, section Resets).
     - ``ring`` (ring reset in the middle of a packet, then a read in the
       first ``ring_clk`` cycle after the release)
   * - L3
     - A core reset that also resets the ring side, as the plan's reset
       scheme has it, clears a node in mid-packet. The stream that passes
       through the node loses bytes, and the ring stays misframed after the
       release.
     - serious
     - A core reset does not clear the ring side (specification, section
       Resets). ``ring_rst_n`` must be asserted once at power-up, with
       ``core_rst_n``.
     - ``core_reset`` (ring reads of CONTROL on every partition right after
       a core reset in mid-traffic)
   * - L4
     - A retrain at a skew of 13 words at ``EB_DEPTH`` 17, with read data on
       the lanes, where the last data word on the latest lane carries the
       training mark (0xBC72). The search takes that word for training,
       measures 9, sets no skew error and brings the link up, and every
       frame then fails its CRC.
     - serious
     - ``lane_deskew`` takes a lane as training only on two marked words in
       a row with successive counts (commit ``14228fe``, specification,
       section Lane deskew).
     - ``skew`` (the marked case on channel 0, which expects the skew error,
       SKEW 13 and no link up)
   * - L5
     - A ring write and two reads sent during a core reset come back with
       done set, the reads with zero, and the write is lost.
     - serious
     - A header that meets the ring side's copy of the core reset is not
       served and leaves the block with done clear (commit ``0f8c2cc``,
       interface, section Ring).
     - ``core_reset`` (packets in a core reset, and a write in the first
       ``ring_clk`` cycle after the release)

Surviving mutants
-----------------

Sign-off draws mutants of the RTL and runs the testbench against each. In
release run R2's sign-off the testbench catches 29 of 30 mutants in the
partition (19 of 20 in control logic) and 28 of 30 at the top (19 of 20).
Five that survived the first draws are now caught by checks added to the
testbench: a CONTROL read on every partition after a core reset, with the
ring handshake at rest (``core_reset``), the same link drop delay on every
channel after ``rx_rst_n`` or ``tx_rst_n`` (``rx_reset``, ``tx_reset``), no
``sched_link_up`` before the partner's restart confirm while the partner
loses the block's first restart frames (``retrain``), a second replay after
a burst of NAKs into a quiet link (``crc_errors``), and eight trials per
channel of a NAK against a new frame offered a cycle later each time
(``window``). The delay of that last sweep was set by probing the design's
latency, so a later change of latency could move the boundary out of the
sweep; the run then fails, since it requires that some but not all trials
replay the new frame.

Five stay, since no output of the block differs with them in any run. They
were listed with commit ``0c8aebc``, whose counts R2 repeats:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output shows it
   * - lane 1's receive reset synchronizer loses its first stage's reset (partition)
     - The lane leaves reset one ``rx_clk`` cycle early and writes one more
       word before training, which the deskew flush discards, as it would
       for a lane of another phase.
   * - ``acked_valid`` at the partition's port inverted outside reset (partition)
     - The read ordering unit follows each good frame's acknowledge a few
       cycles late. An acknowledge outside the window only widens the range
       still unacknowledged, so no tag is freed early, and
       ``sched_tag_free`` only comes later, for which the specification sets
       no bound.
   * - the reset value of ``last_seen`` in column 3 (top)
     - A tag becomes outstanding only through a read command, which writes
       ``last_seen`` in the same cycle, so the reset value is never read.
   * - lane 5's overflow synchronizer keeps its second stage through reset (top)
     - The first stage is still cleared, so the overflow level lasts one
       core cycle longer when a hold starts, which the specification allows
       (at least three ``rx_clk`` cycles).
   * - column 5's ``txq_replay_q`` loses its reset (top)
     - Its inputs are cleared at the first edge in reset, and the column's
       reset lasts at least four cycles, so the register is zero at release.

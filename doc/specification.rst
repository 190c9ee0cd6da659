Lebrija-LLR specification
=========================

Lebrija-LLR is the link-level retry layer between the memory schedulers of a
server processor and eight serial memory channels. For each channel it
receives eight lanes of 16-bit PHY words, each lane on its own recovered
clock, deskews them into 128-bit frames and checks each frame's CRC-16,
sequence and acknowledge fields. In the other direction it numbers the
scheduler's frames, keeps each one in a replay bank until the memory module
acknowledges it, and sends it through a transmit FIFO into the PHY transmit
clock. On a NAK or an acknowledge timeout the channel replays from the last
acknowledged frame. Read data returns to the scheduler in issue order. Ports,
frame format, ring registers and the outcome of requests that meet on one
resource are in the interface document.

The block is built in ASAP7 as one top level and eight copies of one hardened
partition.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - top
     - ``llr_top``
     - 1
     - 45,000 of its own
     - 32
   * - partition
     - ``llr_channel``
     - 8, ``u_channel_0`` to ``u_channel_7``
     - 22,000 each
     - none

The partition's only sizing parameter is the elastic buffer depth
``EB_DEPTH``, in words, from 12 to 24. It is set by editing its default, never
by an override at an instance.

Normal operation
----------------

Each channel moves at most one frame per ``core_clk`` cycle each way inside
the block. The line carries one frame per line cycle (1.0 ns), so it limits a
channel to 128 Gb/s each way, and the core side has 12.5% in hand.

Transmit path
~~~~~~~~~~~~~

A frame accepted on ``sched_tx`` passes ``sched_port`` to the channel's
``replay_bank``, which sends it to the partition on ``txq_``. In the
partition it waits in the park queue (four entries) until the framer takes
it. The framer gives each new sequenced frame the next transmit sequence,
fills in the acknowledge field, copies the frame onto ``bank_`` and hands it
to the CRC stage. The frame is then written into the transmit FIFO (eight
entries), whose read side sends one frame per ``tx_clk`` cycle on
``phy_tx_data``. When the FIFO is empty, its read side sends the filler frame.

The framer writes into the FIFO only when the FIFO has room for the frame
together with every frame already in the framer and CRC stages. The core side
counts the FIFO's occupancy from the synchronized read pointer, so it sees
the FIFO fuller than it is and never overflows it. In each cycle the framer
takes at most one frame, in this order:

#. a NAK, when the sequence tracker asks for one;
#. a replayed frame from the replay queue;
#. a new frame from the park queue, unless a replay is in progress or the
   window of 255 outstanding frames is full;
#. an idle frame, when the FIFO and the stages ahead of it hold at most two
   frames.

In the training and restart states the framer sends only training words or
restart frames, and holds new and replayed frames.

Every frame that leaves the framer carries the current acknowledge, so a
replayed frame gets a fresh acknowledge and CRC and keeps its sequence.

Receive path
~~~~~~~~~~~~

Each ``rx_lane`` registers its PHY word at the pin on its own ``rx_clk`` and
writes it into its elastic buffer of ``EB_DEPTH`` words. Each word slot has
its own clock gate, so a write clocks only one slot. The write pointer
crosses into ``core_clk`` in Gray code through a two-flop synchronizer, and
the read pointer crosses back the same way. A lane that finds its buffer full
drops the word and raises its overflow level for at least three ``rx_clk``
cycles. The level crosses into ``core_clk`` through a synchronizer and sets
the lane's sticky bit in STATUS.

Once the lanes are aligned, ``lane_deskew`` reads all eight lanes together
whenever every lane holds a word, and passes the 128-bit frame to
``frame_checker``. Since ``core_clk`` is faster than the line, the buffers run
nearly empty and the reads follow the slowest lane.

``frame_checker`` computes the CRC in two stages and decodes the opcode,
sequence and acknowledge. ``sequence_tracker`` then decides what the frame
means:

* A filler frame is discarded.
* A frame with a bad CRC or a reserved opcode counts in CRC_ERRORS and is
  discarded. If no NAK is pending, the tracker sends a NAK and marks one
  pending.
* Any other frame updates the far end's acknowledge, if its acknowledge lies
  between the current one and the last sequence numbered. The window check
  uses the acknowledge register one cycle old, so a far end whose acknowledge
  moves backwards inside the window can move it back by one update, which
  only replays more. Each update is sent to the top on ``acked_``.
* A sequenced frame with the expected sequence is accepted: the expected
  sequence advances and a pending NAK is cleared. A read data frame goes to
  the top on ``rxq_`` as received, bits 31:0 included. Other opcodes from the
  module are not passed on.
* A sequenced frame in the 128 sequences before the expected one is a
  duplicate from a replay by the module. It goes to the top with
  ``rxq_duplicate`` set, and nothing else changes.
* A sequenced frame beyond the expected one leaves a gap. It is discarded,
  and the tracker sends a NAK unless one is pending.
* A NAK starts a replay (section Replay).
* A restart request moves the link to the restart state, and a training word
  moves it to the training state (section Link states).

The 128-sequence split between duplicates and gaps is exact while fewer than
128 frames are outstanding. With more outstanding, two cases are slower but
lose nothing: a replay after lost acknowledges resends frames that the far
end takes for a gap, so it NAKs once and the NAK's acknowledge ends the
replay, and a lost replayed frame can leave the far end dropping new frames
as duplicates until the acknowledge timer replays again.

The acknowledge that the block sends is the expected receive sequence minus
one.

Read ordering
~~~~~~~~~~~~~

``read_order`` watches the top's ``bank_`` register. For each read command it
writes the frame's sequence and address bits 69:32 into the tag table row of
its tag, and appends the tag to the issue queue. Read data frames from
``rxq_`` are written into the response buffer at ``tag*4 + beat`` and mark
that beat valid. Each response is checked and written one cycle after the
top's ``rxq_`` register, in the cycle that sets its valid bit. The head of the
issue queue is returned on ``sched_rx`` beat by beat, in beat order, as each
beat becomes valid.

A response is dropped when it is flagged as a duplicate, when its tag is not
outstanding, or when its beat is already valid. A beat stays marked until its
tag is issued again, so a repeat of a beat that has already left on
``sched_rx`` is dropped too. The last two are unexpected,
so their tag, beat and the address read back from the tag table row go to the
partition's error log registers. One error can wait for its tag table read,
and a newer one replaces it until that read is issued. What the log shows
for a tag never used since power-up is given in the interface document,
section Ring registers.
Frames on ``rxq_`` with an opcode other than read data are dropped.

``sched_rx`` has no skid register. When the scheduler refuses a beat, the
output register keeps it and the next beat is read again from the response
buffer.

After its fourth beat has been transferred on ``sched_rx``, a tag waits in
order for its read command to be acknowledged. The tag's row gives the command's sequence ``s``,
and the command is acknowledged when ``s`` no longer lies between the far end's
acknowledge plus one and the last sequence seen on ``bank_``. The tag is then
returned on ``sched_tag_free``.

Replay
------

A replay resends every frame from the far end's acknowledge plus one to the
last sequence numbered, in sequence order.

Start
~~~~~

A replay starts when a NAK arrives, or when the acknowledge timer expires.
The timer counts ``core_clk`` cycles while the link is up, no replay is
armed, requested or in progress, and at least one frame is outstanding. It
restarts whenever it is not counting, whenever the far end's acknowledge
advances and whenever a request registers. It expires at the CONTROL
timeout. A new timeout applies from the timer's next restart. The window is
full when 255 frames are outstanding.

A NAK takes one cycle after the checker for its acknowledge check, and then
arms the request (cycle -1), which stops the numbering. If the range is then
empty (first equals last plus one), the arm is dropped and numbering resumes
after a pause of one cycle: a NAK of a corrupted idle frame with nothing
outstanding sends nothing and stalls nothing.

Otherwise ``sequence_tracker`` registers the request (cycle 0), which drives
``replay_valid``, ``replay_first`` and ``replay_last`` for one cycle. No new
frame is numbered from the arm on, so the range is exact. New frames on
their way wait in the park queue, and the partition lowers ``txq_ready`` in
time for every frame in flight to find a place.

A NAK or timeout that arrives during a replay is recorded. When the current
replay has passed the framer, a new replay starts from the far end's
acknowledge at that time, if the range is not empty.

Turnaround
~~~~~~~~~~

The replay turnaround runs from the first register that holds a NAK with a
good CRC (``check_nak`` in ``frame_checker``, cycle -3) to the first replayed
frame written into the transmit FIFO, both end cycles counted. A NAK that
finds the replay logic idle takes ten cycles, or eleven when the framer sends
a NAK of its own in cycle 4, against a limit of eleven. A NAK that arrives
while a replay is armed, requested or in progress is recorded, and its replay
starts only once the current one has passed the framer, so it misses the
limit by the length of that replay (40 cycles at most in ``crc_errors``).
Every stage is a register, and those on the partition boundary sit at the
pins.

.. list-table:: Replay turnaround
   :header-rows: 1

   * - Cycle
     - Stage
   * - -3
     - ``check_nak`` with a good CRC in ``frame_checker``
   * - -2
     - ``nak_received`` in ``sequence_tracker``
   * - -1
     - ``replay_arm``, which stops the numbering
   * - 0
     - request registered in ``sequence_tracker``, driving the ``replay_`` pins
   * - 1
     - ``replay_`` register at the top; the bank address of ``first`` is driven
   * - 2
     - the SRAM samples the address; its data and the write buffer search
       meet in this cycle
   * - 3
     - bank read data register, driving the ``txq_`` pins with ``txq_replay``
   * - 4
     - ``txq_`` register in the partition
   * - 5
     - framer register: acknowledge inserted
   * - 6
     - CRC register
   * - 7
     - FIFO write

The FIFO has room at cycle 7 even at line rate. From cycle 0 no new frame is
numbered and idle frames go only into a nearly empty FIFO, while the FIFO
drains one frame every 1.125 core cycles. An assertion in ``tx_framer``
fails if the first replayed write comes more than eight cycles after the
request. ``make check-turnaround`` times every NAK of the ``crc_errors`` run
from its checker register and fails above eleven cycles.

Replay bank
~~~~~~~~~~~

The bank is one ``fakeram_256x128`` indexed by sequence. Each frame on
``bank_`` is registered at the top (one cycle after it was numbered) and
enters the four-entry write buffer the cycle after. The buffer writes one
entry into the SRAM in every cycle in which no replay read uses the port and
no read returns data, since the search and the write share one entry
multiplexer.
Every replay read compares its sequence with the buffer entries in the cycle
that the SRAM returns data, and the newest match replaces the SRAM data.

A frame numbered in cycle -1 (the last before a request in cycle 0) is in
the write buffer by cycle 2, when the first read returns data, so every
sequence of the range is either in the SRAM or in the buffer. The buffer
never holds more than four frames: the port is free until cycle 2, at most
two frames numbered before cycle 0 are still on their way, and no frame is
numbered during the replay. An assertion checks both facts.

The replay sequencer issues one read per cycle while its registered copy of
``txq_replay_ready`` is high. The partition receives replayed frames in a
replay queue of six entries that the framer empties ahead of new frames.
Both readies come from credit counters in the partition, of four slots for
new frames and six for replayed ones. A slot is taken in each cycle that
ready is high, and returned when the framer takes the frame, when a
permitted frame does not arrive three (new) or four (replayed) cycles later,
or when a replayed frame is discarded. The count is exact, so new frames
flow at the full core rate and no queue can overflow. A replay runs at line
rate: once it has written eight frames into the transmit FIFO, no filler or
idle frame goes out on the line until its last frame has been sent. The top stops sending new frames from the cycle it
registers a request until the last replayed frame has left. ``txq_data``
carries zero in bits 31:24 and 15:0, and the sequence in bits 23:16 only on
replayed frames. What ``sched_tx_ready`` does when the link drops is given
in the interface document, section Handshakes. A replay request
is only raised while the link is up, and the sequencer abandons a replay one
cycle after its registered ``link_up`` falls. The read that it issues in that
cycle is not sent. The partition discards replayed frames that
arrive while it expects none, and empties its replay queue when the link
drops. Parked new frames survive a link drop and are numbered once the link
is up again.

Link states
-----------

Each channel's link is in one of three states, which STATUS shows.

.. list-table::
   :header-rows: 1

   * - State
     - Sends
     - Leaves when
   * - training
     - training words, with the lock flag set once the lanes are aligned
     - the lanes are aligned and a training word with the lock flag set, or
       a restart frame, has been received
   * - restart
     - restart requests until a restart frame arrives, then restart confirms
     - to up when at least one confirm has been sent and a restart confirm
       has been received or an idle frame, a NAK or a sequenced frame
       arrives. To training when a training word without the lock flag
       arrives.
   * - up
     - frames
     - a training word or a restart request arrives, a reset, or a retrain
       request in CONTROL

The lock flag of a training word is bit 8 of every lane word (``8'hBD`` in
place of ``8'hBC``), so the peer knows when to stop training. A link that
stays in the restart state for 4096 cycles returns to training. Bad frames
are discarded without a NAK in the training and restart states, and count in
CRC_ERRORS in every state. Training is recognized from lane 7 alone (bits
127:121). ``sched_link_up`` is high in the up state only.

The framer sends training words and restart frames whenever the FIFO has
room. Restart frames and NAKs carry the next transmit sequence and the
expected receive sequence minus one. A retrain request in CONTROL is taken in
any state, and clears when training starts.

Restart exchange
~~~~~~~~~~~~~~~~

A restart frame carries the sender's acknowledge and a reset flag. The block
sets the reset flag after a core reset, until the link is next up. When
either side sends the reset flag, both sides restart both directions at
sequence 0 and the block discards what was outstanding. A reset flag from the
module while the block kept its state sets STATUS bit 12. The scheduler must
then reset the block, since the module has lost its reads. A module that
sees the reset flag must discard every read that it has not answered, since
the block no longer has those tags outstanding. Each restart frame received
with the reset flag sends 255 on ``acked_``.

The block honours the reset flag of a restart frame received in the training
state once its lanes are aligned, in the restart state, and of a restart
request in the up state. It ignores a restart confirm in the up state and
training words with the lock flag in the restart state.

Two kinds of frame end the restart state early. Once the block has sent a
restart confirm, an idle frame, a NAK or a sequenced frame shows that the
far end is up and that its own confirm was lost on the line. The block goes
up in the cycle after such a frame and handles the frame as in the up state,
so a sequenced frame is accepted or NAKed and a NAK replays. Before the
first confirm has gone out, these frames are discarded. A training
word without the lock flag comes only from a far end that trains again, so it
takes the block back to training. Without these two rules both cases would
wait for the 4096-cycle restart timeout.

Without a reset flag the sequences are kept in both directions. The block
takes the module's acknowledge from the restart frames, and it arms the
replay from that acknowledge plus one in the edge that the link goes up, on
a confirm as on a frame of the up state, so no new frame goes out ahead of
it. The module does
likewise from the block's acknowledge. So a reset of one channel's lanes or
transmit clock loses no frame.

Lane deskew
~~~~~~~~~~~

In the training state ``lane_deskew`` reads each lane on its own. It goes
through these steps:

#. Flush: read every lane until each has been seen empty with a training
   word last, so that the counts that follow reflect arrival time.
#. Find: hold each lane on its next training word.
#. Measure: read all lanes in step for seven cycles and take each lane's
   count offset from lane 0, and the newest and oldest.
#. Catch up: read each lane until it shows the newest count less its own
   offset, so that all lanes show one count.
#. Aligned: pass a frame whenever every lane has a word, from then on.

From the measurement on, each lane has a stage register of one word in
``lane_deskew``. A lane moves its head word into its stage whenever the stage
is empty or is emptied in the same cycle. While catching up, a lane discards
words from its stage. Otherwise the eight stages are emptied together once
all are full, and in the aligned step the eight stage words are the frame.
Whether all stages are full is held in a register, so no lane read waits for
a decision across the lanes. A frame leaves in the cycle after its last word
reaches the head of its lane, as it would without the stages, and the stage
word sits outside the elastic buffer, so the skew margin below is unchanged.

STATUS bit 2 (lanes aligned) reads 0 from the first cycle of the training
state until the search ends.

The search starts again on every entry into the training state, after a
skew error, and when an aligned frame in the training state shows the
training mark on lane 7 but not the same count on every lane.

The difference between the newest and oldest count is the skew, in whole
words, which SKEW shows (saturating at 31). A lane whose phase puts it
between ``EB_DEPTH - 8`` and ``EB_DEPTH - 7`` words can give a skew error on
some searches. A skew of more than ``EB_DEPTH - 8``
words sets the skew error bit and restarts the search, so the link stays in
training. Up to ``EB_DEPTH - 8`` words of skew the buffers never fill, since
the earliest lane holds the skew plus the four words of synchronizer and
read latency, and the throughput is unchanged.

Resets
------

Each reset asserts at once and is released on its own clock. The functional
flops are scan flops without a reset pin, so they take the synchronized reset
at their next edge, and the clocks must run while a reset is asserted. At the
top, each column has a reset synchronizer of its own behind the top's, so
that the reset net stays inside the column. It asserts with the top's reset
and releases two cycles after it. Every port's valid and ready are gated
directly by the synchronized reset, so that no port accepts a transfer from
the moment its reset asserts. At the partition boundary, each valid and ready
output is a register ANDed with the synchronized core reset.

``rx_rst_n`` and ``tx_rst_n`` reach ``core_clk`` through a two-flop
synchronizer on both edges, so the core logic sees them change only at a
clock edge. The core side of the channel's elastic buffers or transmit FIFO
is then held in reset, and only that held signal resets the lane or transmit
pointers, through a reset synchronizer in each lane and in the ``tx_clk``
domain. The held signals stay asserted for eight core cycles after their last
source drops, so that the far side has cleared its pointers and the
synchronizers are flushed before the core side runs. A buffer's two sides
therefore restart together and no running synchronizer sees a pointer jump.
While the ring side of the ring handshake is in reset (``ring_rst_n``), the
core side follows the request toggle without acting on it. A core reset does
not stop the handshake.

``ring_rst_n`` is the one synchronous reset. The ring master asserts and
releases it on ``ring_clk`` edges, and the ring side uses it without a
synchronizer, so that the first packet after the release is taken. A
synchronizer would drop the first bytes after the release and misframe the
stream. Into ``core_clk`` the ring reset still crosses through a synchronizer.
``scan_mode`` holds every synchronized reset released, and the ring reset too.

A core reset does not clear the ring side. The ring stream passes through
every partition, and a ring side cleared by a core reset in mid-packet
leaves the stream misframed after the release. The plan had every reset
assert asynchronously and release through a synchronizer in each domain, the
ring side's included. These two rules replace it for the ring side. The ring
side keeps a copy of the partition's core reset, from a reset synchronizer on
``ring_clk``, and uses it only to leave headers unserved (section Ring node).

After a retrain request, or any other entry into the training state, the
block sends training words without the lock flag until its lanes are aligned
again, so the peer never leaves training on a stale lock flag.

The minimum pulse of each reset and what each one alone shows at the ports
are in the interface document, section Resets.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 0.8889 ns
     - chip PLL, north edge, centre
   * - ``rx_clk_0`` to ``rx_clk_63``
     - 1.0 ns
     - recovered, one per lane, south edge
   * - ``tx_clk_0`` to ``tx_clk_7``
     - 1.0 ns
     - PHY transmit PLL, south edge
   * - ``ring_clk``
     - 5.0 ns
     - west edge
   * - ``scan_clk``
     - 10 ns
     - west edge, scan shift only

Every clock pair is asynchronous, the lane clocks among themselves too. The
lanes of one channel carry one transmitter's data, so their clocks share one
frequency over time and differ in phase. Every clock passes a ``clock_mux``
that selects ``scan_clk`` in scan mode, and each clock domain is its own skew
group.

At the top, ``core_clk`` and ``scan_clk`` meet in one ``clock_mux`` by
``scan_mode``, and each partition takes the muxed clock through a pair of
matched clock gates, one for each of its ``core_clk`` and ``scan_clk`` pins.
The ``core_clk`` pin's gate is enabled while ``scan_mode`` is low and the
``scan_clk`` pin's gate while it is high. A partition's ``core_clk`` pin
therefore carries ``core_clk`` in the functional mode and is held low in scan
mode, and its ``scan_clk`` pin carries ``scan_clk`` in scan mode and is held
low in the functional mode. ``scan_mode`` must be static while either clock
runs. The ``rx_clk``, ``tx_clk`` and ``ring_clk`` pins take their ports
directly, and the partition's own muxes deselect them in scan mode.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - elastic buffer pointers, ``rx_clk_N`` and ``core_clk``
     - Gray code, two-flop synchronizer, at most 700 ps delay and 150 ps
       spread between bits
   * - transmit FIFO pointers, ``core_clk`` and ``tx_clk``
     - as above
   * - buffer and FIFO words
     - qualified by the synchronized pointer
   * - ring registers and ``core_clk``
     - toggle handshake with held data
   * - overflow bits into ``core_clk``
     - two-flop synchronizer of a level
   * - resets
     - as in section Resets

Release run R2 measured 288 Gray-bus crossings, with the largest delay
408.4 ps and the largest spread between bits 105.3 ps, both at
``u_channel_0/g_lane[2].u_lane/u_sync_read_pointer`` at SS
(``make check-gray-bus``, which measures each crossing by its own data
arrival from the launching clock pin).

Ring node
---------

Each ``ring_node`` delays the ring stream by eight ``ring_clk`` cycles. When
the header byte shows a hop count of zero and done clear, the node serves the
packet: it sets done, passes a toggle request with the address (and, for a
write, the data) into ``core_clk``, and the core side answers with a toggle
and the read value, which the node puts into the data bytes before they
leave. A read request leaves when byte 3 passes the node's second stage, a
write when byte 5 does. The answer is needed within one ring cycle, and the
core side takes three core cycles. Otherwise the node decrements the hop
count, unless done is set.

While the ring side's copy of the partition's core reset is asserted
(section Resets), the node serves no header. A header with hop count zero and
done clear is then decremented like any other, so its hop count wraps to
seven, done stays clear, and no later node serves it. What the ring master
sees is given in the interface document, section Ring.

Floorplan
---------

The block is about 2.5 times as wide as it is tall, with the eight
partitions in one row along the south edge and each channel's top logic and
macros in a column directly north of its partition. The scheduler ports
lie along the north edge, under their pins. The floorplan scripts size the
die from the partition's view and the macros' views, so the figures below
follow the partition.

.. list-table:: Outlines
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - outline
     - 59.3 by 128.3 um, 7,611 um2 (run P10b)
     - 574.1 by 233.3 um, 2.46:1, 133,932 um2 (run T21)
   * - starting utilization
     - 58% of the core (58.0% in run P6)
     - at most 50% of the free column area
   * - core aspect
     - 2.2 (height to width)
     -
   * - placement pitch
     -
     - 70.416 um, which leaves 10.584 um channels between partitions (run T27)
   * - margins
     - 1.08 um core margin
     - 10.584 um at the west and east edges, partitions 4.32 um above the
       south edge, at least 3.24 um between the partitions and the columns
       and between the columns and the scheduler strip

The partition's core is sized from its measured cell area after the scan
flops are swapped in. Its core is 2.2 times as tall as it is wide, which
makes the whole block come out near 2.5:1. The top's die is
``2 x 10.584 + 7 x pitch + partition width`` wide, with the pitch the
partition width plus 10.584 um rounded up to the 0.432 um site grid. Its
height is the partition, the column (84 um, set by the replay bank and by the
two response buffers and the tag table stacked) and the scheduler strip, each
rounded up to the 2.16 um row grid. The strip is sized for its port
registers at 46% utilization. With the partition of the repaired lane
deskew (59.832 by 129.33 um) the die is 574.128 by 233.280 um, 133,933 um2,
within the goal of 134,000 um2 (run T27). With margins of 10.8 um and the
partitions 6.48 um above the south edge it was 577.584 by 235.440 um,
135,986 um2 (run T26), and at a strip utilization of 45% on the smaller
partition one grid step higher than at 46% (run T19f's sign-off).

The strip has no fence. The global placer places the scheduler ports'
cells between their pins and their columns, in the strip's rows and the
tops of the logic channels below them. Fenced, the ports' cells were
clamped into the strip after a placement that did not see it, and packed
its lowest rows to 90% or more in 107 bins of 4 by 2.16 um while the strip
as a whole was 28% filled; the detailed routes of runs T26 and T27 stalled
there against the supply's via stacks. Without the fence, 25 bins stand
that full at global route, all in the row under the pins, and setup reads
+4.0 ps at global route against +2.0 ps fenced (runs T29 and T27).

Inside the partition the eight lane regions are fenced, 5.4 um wide, in one
row against the south edge in lane order, each with its ``rx_clk`` and
``phy_rx_data`` pins below it. The transmit FIFO's ``tx_clk`` registers sit
in a region beside lane 7, as deep as the lane row, with ``tx_clk``,
``tx_rst_n``, ``rx_rst_n`` and ``phy_tx_data`` below them. The FIFO's slot
storage and its 8-to-1 read multiplexer stay outside that region, north of
it, so that only the 128 selected bits enter it. With the multiplexer inside,
its 1,024 inputs overflowed global routing at the region's edge. The
``errlog`` input registers have a fence of their own at their pins. The
buses to the top, ``core_clk``, ``scan_clk`` and ``core_rst_n`` are on the
north edge, with ``scan_clk`` on the M5 track beside ``core_clk``. The ring
input, ``scan_mode``, ``scan_en`` and ``scan_in`` are on the west edge, and
the ring output and ``scan_out`` on the east edge. Pins are on M4 on the
west and east edges and on M5 on the north and south edges.

In each top column the replay bank is mirrored so that its pins face a
15.12 um logic channel, and the two response buffer macros and the tag table
stand stacked on the other side of it, pins facing the channel. Every macro
and partition has a 1.08 um halo. The partitions stand 4.32 um above the
die's south edge, which leaves 8 rows under their halo for the buffers of
the 2,080 PHY, lane clock and reset ports that run to a partition pin: every
port has a buffer of its own at the top. In a strip of about 1 um those
buffers overflowed global routing (run T5). In a strip of 16 rows the top
routed globally with no overflow (run T8), and in the strip of 8 rows too
(run T27).

The top's pins are placed by the data flow:

* each ``phy_rx_data``, ``phy_tx_data``, ``rx_clk``, ``tx_clk``, ``rx_rst_n``
  and ``tx_rst_n`` pin on the south edge, directly under the partition pin
  that it feeds, on M5;
* each channel's 267 scheduler pins on the north edge above its column, four
  tracks apart, which spreads them over 51 of the column's 59 um;
* ``core_clk`` and ``core_rst_n`` within 10.8 um of the middle of the north
  edge;
* ``ring_clk``, ``ring_rst_n``, the ring input and every scan port on the west
  edge, and the ring output on the east edge.

The chip fabric takes one third of the M7 tracks, in vertical stripes 10 um
wide every 30 um from the die's west edge. The top places no shape in them.
Run T7 measured 33.75% of the M7 tracks left to the fabric, in 20 stripes.

Clock trees
-----------

Each clock net gets a tree of its own, built by the flow's tree builder from
``BUFx4``, ``BUFx8`` and ``BUFx12`` buffers (SLVT in the partition, LVT at the
top). A leaf buffer drives at most 20 registers, since a ``BUFx8`` with 30
left 166 clock pins above the 60 ps slew limit at the typical corner (run P7).
Every clock port has a ``BUFx12`` at its pin, except the top's ``ring_clk``.
The tree builder skips a net that a buffer already drives, so its root
buffer stands at that port instead. No branch of ``core_clk`` is padded with
delay buffers to reach the latest register, and the early side is shortened
instead.

The partition's clock gates and muxes are swapped for ``ICGx4`` and ``AO22x2``
SLVT cells before its tree is built, and the builder's delay buffers are
taken off ``core_clk``. The lane clocks get a small tree in each lane fence
below the lane's clock mux, and ``core_clk``, ``tx_clk`` and ``ring_clk`` get
one tree each below their muxes. A clock gate's output gets a subtree of its
own, balanced against the ungated branches. A leaf whose registers lie in
more than one lane fence is copied once for each fence, fed from the leaf's
own input, placed among those registers and joined to the fence, since a leaf
that served two lane fences from above them left 91 clock pins at up to
97.5 ps of slew at TT (run P8). The SRAMs' clock pins are taken off the tree
while it is built. Each SRAM then gets a buffer of its own beside its clock
pins, driven from the net above the nearest leaf buffer, so that it sees
about the registers' insertion delay without loading a leaf of 20 registers
(run T7: five macros on one leaf, clock pin slew 185.0 ps at TT).

Core clock fishbone
~~~~~~~~~~~~~~~~~~~

At the top, ``core_clk`` runs as a fishbone that the flow builds by script
before the tree builder runs:

#. The port's ``BUFx12`` sits at the port in the middle of the north edge,
   and the clock mux and a ``BUFx16f`` trunk buffer sit 13 um below it,
   under the scheduler strip, since beside the port they overflowed global
   routing (run T11).
#. The trunk drops through the channel between partitions 3 and 4 to a spine
   1.5 um above the partitions' north edge.
#. The spine reaches the eight rib points above the partitions' ``core_clk``
   pins through taps of equal length, a binary tree of ``BUFx16f`` (SLVT)
   buffers whose last level drives two ribs each, so that every rib sees the
   same wire and the same buffers.
#. Each rib feeds the two clock gates of its partition, ``ICGx4`` (SLVT)
   cells placed at the partition's ``core_clk`` and ``scan_clk`` pins, and a
   root buffer at the middle of its column's sinks.
#. The tree builder builds each column's tree from that root and the trees
   behind the column's clock gates. Each column clock gate is then moved up
   its column tree until its registers arrive within 15 ps of the column's
   ungated registers, since the builder, given the nets one by one, puts a
   gate at a leaf like any register.

Repair leaves the trunk and the taps alone. In scan mode the same mux selects
``scan_clk``, and the fishbone carries it to the top's registers and, through
the ``scan_clk`` gates, to the partitions, so that both levels shift on one
tree. ``ring_clk`` gets a tree of its own from its port to the eight
partition pins. The lane and transmit clocks run from their port buffers
straight to one partition pin each.

A clock gate at the top is clocked ahead of its registers by the depth of
the subtree behind it, about 180 ps for the scheduler port's receive gate in
run T18's global route, so its enable has that much less of the period. The
scheduler ports' gates therefore take no port input and no signal from the
replay bank into their enables (section Change control).

Clock budget
~~~~~~~~~~~~

The ``core_clk`` limit is 100 ps of skew and 600 ps of insertion from the top
pin to any flop of either level, and the ``tx_clk`` limit is the same. Each
lane clock is held to 80 ps of skew and 350 ps of insertion from its
partition pin. The ``core_clk`` budget is split between the levels as below.
Figures are at SS unless marked. Those of run T12 are the flow's own, after
the tree with placement estimates, and are not sign-off figures.

.. list-table:: ``core_clk`` budget at SS
   :header-rows: 1

   * - Stage
     - Budget
     - Measured
   * - port buffer and clock mux
     - 80 ps
     - 71.0 ps (38.3 ps at FF), run T12
   * - spread of the ribs
     - 15 ps
     - 0.7 ps (255.6 to 256.3 ps), run T12
   * - port to partition ``core_clk`` pin
     - 250 ps
     - 286.9 to 296.0 ps (194.2 to 203.1 ps at FF), run T12
   * - ``scan_clk`` pin against ``core_clk`` pin of one partition
     - 10 ps at SS and FF
     - 0.4 to 1.9 ps (0.4 to 1.1 ps at FF), run T12
   * - partition pin to its registers, mean
     - 280 ps
     - 237.5 ps, run P10b sign-off
   * - partition registers about their mean
     - 45 ps
     - 30.7 ps, and one lockup latch at 45.3 ps, run P10a
   * - top registers against the partitions' mean
     - 45 ps
     - about 85 ps early on average (top registers 396.6 to 522.9 ps,
       mean 465.3 ps), run T12
   * - scheduler port registers about their mean
     - 40 ps (sign-off holds 44.4 ps, 5% of the period)
     - 50.2 ps at sign-off on 1 of 1,643 registers (run R2), 49.3 ps on one
       register (run R1), 65.8 ps (run T7); up to 52 ps after the tree
       (run T12)
   * - every flop of both levels, top pin to flop
     - skew 100 ps, insertion 600 ps
     - skew 184.1 ps and insertion 536.2 ps (137.5 ps and 366.0 ps at FF)
       by flat timing on the routed block (run R2), so skew is missed;
       232.4 ps and 800.1 ps before the fishbone (run T7)

The fishbone meets its own stages, but the partitions' pins see the clock
37 to 46 ps late (run T12) and the top's registers arrive before the
partitions' registers, so the skew across both levels stays over its limit.

The top's ECO puts a ``BUFx2`` at the clock pin of each register on a
``core_clk`` port path that arrives more than 35 ps before the mean of them
all at SS or FF, one a round and three at most, so that sign-off's 44.4 ps
keeps about 10 ps against the difference between the ECO's set of port
registers and sign-off's. On run R1's inputs it delayed two registers, and
the earliest then read 34 ps before the mean (run T23b, before routing).

.. list-table:: Other clocks
   :header-rows: 1

   * - Clock
     - Limit
     - Measured
   * - ``rx_clk``, each lane, from the partition pin
     - skew 80 ps, insertion 350 ps
     - skew 23.9 ps and insertion 245.4 ps at most at SS, every lane of
       every partition, by flat timing (run T21 with the partition of run
       P13); run T7 read 36.5 ps and 353.6 ps on the partition of run P8,
       over the 350 ps limit
   * - ``tx_clk``, top pin to any flop
     - skew 100 ps, insertion 600 ps
     - skew 13.7 ps and insertion 201.3 ps at most by flat timing (run R2)
   * - ``scan_clk`` in scan mode, inside the partition
     -
     - mean 307.0 ps, 203.1 to 395.2 ps after the tree, run P10a
   * - ``ring_clk``
     -
     - not yet measured

Hold repair
~~~~~~~~~~~

Hold is repaired with a 10 ps margin and the kit's hold buffers, which the
platform bars otherwise. After the tree, both levels repair hold in one
session per corner, the fast corner first, then the slow one, since with
both corners loaded the repair judged a buffer's setup cost at the fast
corner. At the top it put about 430 ps on scheduler inputs that needed
100 ps, and in the partition 186 ps on ``txq_valid``, which then missed setup
(runs T6, P8). A path takes a hold buffer in the fast session only while it
keeps a setup margin at that corner, 300 ps in the partition and 400 ps at
the top, which leaves the scheduler inputs to the slow session. The
partition allows ``HB1xp67`` to ``HB4xp67`` and repairs again in the shift
mode, with ``scan_en`` held as the mode holds it. The top allows ``HB1xp67``
and ``HB2xp67``. A session allows the hold buffers only for its hold
repair, after its slew and setup repair. The ECO times the routed extraction,
read before the constraints as sign-off reads it, repairs hold with the slow
and fast corners loaded at both levels, and puts a hold buffer at each
endpoint that its repair leaves within the margin. At the top the ECO
first repairs the shift mode's hold in a session of its own, with
``scan_en`` free so that the registers behind clock gates are timed, one
``HB1xp67`` at each endpoint a round, and keeps those buffers from the
functional repair. Setup repair after the tree removes no buffer, since in
run P8 it took out a hold buffer that only the shift mode needs.

Threshold-voltage ECO
~~~~~~~~~~~~~~~~~~~~~

The ECO repairs on the detailed route's wires and then routes every signal
net again from free pins, so the misses that this route makes are not seen
before sign-off: release run R2's top missed setup by 38.4 ps behind a
76-load enable and slew on 13 pins, up to 373.4 ps. At both levels a stage
after the ECO therefore extracts the routed database and swaps cells to a
faster flavour of the same cell, whose outline and pins are the same, so
that no cell moves and no wire changes. The driver of each pin over 290 ps
of slew goes to SLVT, and each cell on a path within 10 ps of setup goes
one flavour faster a round (RVT to LVT, LVT to SLVT), four rounds at most.
A swap is made only while every pin of the cell keeps 20 ps of hold slack
at SS and FF in the functional mode, and a second session puts back each
swap within 20 ps of hold in the shift mode. On run T30's top it swapped 64
cells and the top met setup at sign-off (+16.7 ps at SS).

Routing fix
~~~~~~~~~~~

Between the ECO and the threshold-voltage stage, where the ECO's route
leaves markers, the top routes the signal nets around each marker again
with every other wire in place: one round, over the nets with a wire within
0.3 um either side of a marker and 2 um above and below it. The
partition's abstract leaves M6 open over its outline, and the router
brought some nets of the north-edge pins in under the edge on M6 and down
to the pin through a V5 and an M5 stub in the partition's M5 obstruction,
each an M5 short. So while the fix routes, M6 is obstructed in a band
1 um deep inside each partition's north edge, every net with M6 wire there
is routed again in the round too, and the obstructions are removed before
the database is saved. A session that the router stops on a pin without
access (DRT-1231) lists the net that blocks it, and the stage starts again
from the ECO's database with that net taken as well. On run T32 it cleared
the ECO's three shorts and an end-of-line keep-out at a register file pin.
The partition's ECO route leaves no marker, so its database passes through.

Slew repair
~~~~~~~~~~~

After the threshold-voltage stage the top extracts the routed database
again and repairs slew: a net with a pin over the limit and more than 32
loads is split along its longer side into groups behind a
``BUFx4_ASAP7_75t_L`` each, and ``repair_design`` then buffers to 10%
below the limit; the new cells are legalized with every other cell held
and their nets routed again with every other wire in place. The far loads
of a long net take their slew from the wire rather than from the driver,
which ``repair_design`` judges: in run T31 a ``BUFx10`` drove 96 loads of
column 7's replay bank with 14.7 ps at its output and 336.6 ps at its far
loads. The partition copies its database through this stage.

Partition budgets
-----------------

The port budgets of both levels in each mode are listed in the interface
document, section Port budgets. The ones that follow from a split between
the levels are derived here.

Every ``core_clk`` bus between a partition and the top is registered at both
pins, so one crossing is one register-to-register path. The partition keeps
35% of the period (311 ps) for its clock-to-output, its port buffer and its
wire to the pin, and the top takes 65% (577.8 ps) for its wire over the
partition and its own register. The partition is therefore timed with
577.8 ps of input and output delay on these buses. An output takes 117 ps
from the scan flop's clock, about 60 ps in the inverter behind its QN output
and 70 ps in the port buffer, and a register of the bus may be clocked up to
55 ps after the tree's mean arrival, so the first split of 30% and 70% left
these outputs 69 ps short once the port buffers were in (run P7, after the
clock tree). The partition's scan ports take the buses' budget, since its
chains start and end on ``core_clk`` flops. Its PHY receive and ring budgets
have the top's values. The partition's ring budgets count from its mean
``ring_clk`` arrival, while the top, which has no ``ring_clk`` register,
times its ring ports at the ideal ``ring_clk`` edge.

The PHY samples ``phy_tx_data`` with ``tx_clk`` as it leaves the PHY, and the
top has no ``tx_clk`` register of its own, so the top's 400 ps of output delay
counts from the clock at the top's pin, not from a mean arrival. The partition
therefore takes its transmit budget against ``tx_clk`` at its own pin, with
its insertion delay counted against the path, and with 450 ps of output delay:
the top's 400 ps and 50 ps for the top's port buffer and its wire from the
partition's south edge to the die edge. A budget against the partition's mean
arrival, as the first full pass had it, left the top 159 ps short on these
outputs (run T4).

The PHY launches each lane's word 420 ps after that lane's clock edge at the
pin, so the receive budget is taken against the pin. The lane's insertion
delay (at most 350 ps) moves the capture later, which adds to the setup side
of the window and is taken from its hold side.

In the functional mode the top keeps 100 ps outside for the scan ports.
``scan_out[15:0]`` carry no timed path in that mode, since the top gates the
partitions' chain outputs (section Scan).

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add: 2.5% at the top, which carries the current of the 32 macros
and of every partition, and 0.5% inside each partition. The macros draw
3 mW for each ``fakeram_256x128``, 1.5 mW for each ``fakeregfile_128x64`` and
0.5 mW for each ``fakeregfile_32x46``. Sign-off adds these figures to the
kit views' own power, which is about 3 mW per clock pin at 1.125 GHz whatever
the macro's size, so the top's figures rest on placeholder views and are
estimates.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - rails, 0.018 um every 0.54 um
     - rails, 0.018 um every 0.54 um
   * - M5
     - 0.12 um straps every 5.4 um, which are also the supply pins
     - 0.12 um straps every 3.6 um, and every 1.08 um over the SRAMs and
       register files at their M4 supply pins
   * - M6
     -
     - 0.288 um straps every 2.7 um, landing on the partitions' M5 pins
   * - M7
     -
     - five pairs of 0.544 um straps in each open span between the fabric
       stripes, the outer pairs 0.4 um from the stripes, which are the
       supply pins

The top's M6 runs over the macros, which block M1 to M4 only, and serves as
the M6 of their grid. The V6 arrays between M6 and M7 use a cut pitch of
0.34 by 0.08 um, since the kit's default pitch breaks the V6 spacing rule.
The chip feeds the top where its M8 straps cross the top's M7 straps, about
every 20 um. With 95 M7 straps per net, that is 1,140 feed points per net on
the current die (runs record Top power grid for the static drop, section
Grid).

.. list-table:: Static drop per rail
   :header-rows: 1

   * - Level
     - Limit
     - Measured
   * - partition
     - 0.5%
     - 0.30%, run P10b sign-off
   * - top, grid of run T7
     - 2.5%
     - 6.17% on VDD and 7.92% on VSS at the tag table of column 2, run T7
       sign-off
   * - top, current grid
     - 2.5%
     - 1.53% on VDD and 1.47% on VSS, run R2 sign-off (1.52% and 1.47%,
       run T19f sign-off)

The feed points that sign-off reads are written from the routed database by
``make power-sources``.

Scan
----

Flops are swapped to scan flops (``SDFH``) after the floorplan and stitched
by location after global placement. The ASAP7 scan flop has only an inverted
output, so the chains invert. A chain that changes clock domain passes a
lockup latch (``DLLx1``) clocked by the launching domain. No chain ends on a
synchronizer's first stage, since its second stage always follows it. Reset
synchronizers keep their asynchronous flops and stay out of the chains.

Each chain starts and ends on ``core_clk`` flops, so its ports are timed
against ``core_clk`` in the functional mode. In the partition, each of the
two chains takes eight ``core_clk`` flops, then its half of the other ten
clock domains in turn, then the rest of its ``core_clk`` flops, ordered in
strips that alternate direction. That makes six lockup latches in each
partition chain. The top's two chains hold ``core_clk`` flops alone and run
out from the west edge and back to it.

.. list-table:: Chains
   :header-rows: 1

   * - Chains
     - Ports
     - Length
   * - two in each partition, 16 in all
     - ``scan_in[2c+1:2c]`` to ``scan_out[2c+1:2c]`` for partition ``c``
     - 3,587 flops each
   * - two at the top
     - ``scan_in[17:16]`` to ``scan_out[17:16]``
     - 6,740 flops each

The lengths are those that ``make check-scan-shift`` shifted through on the
final netlists of release run R2. A full load takes 6,740 ``scan_clk``
cycles, 67.4 us at 100 MHz.

The top gates the partitions' chain outputs with ``scan_mode``, since
partition 7's chain output runs 500 um to the west edge (section Change
control). What ``scan_out`` shows in each mode is given in the interface
document, section Scan ports. ``scan_out[17:16]`` are tied low in the RTL
until the flow stitches the top's chains, which end on registers beside the
west edge.

Scan capture runs with ``scan_mode`` high and ``scan_en`` low, every flop on
``scan_clk``.

Sizes and margins
-----------------

The plan first gave the top 16,000 cells of its own, and the Levels table at
the start of this document now gives 45,000. Every 128-bit bus is registered
on both sides of the partition boundary and at the scheduler pins, and each
channel has its bank write buffer and replay queue, so the top synthesizes to
46,625 cells (run T19f's sign-off; 44,855 in run T7's). The locked limit of
32,000 is a ceiling on the synthesized count with a tolerance of half again,
which holds the top to 48,000. The partition is sized by ``EB_DEPTH``: 17
words came nearest the planned 22,000 cells at the first synthesis (22,168),
and the partition synthesizes to 22,414 cells in run P10b against a ceiling of
44,000. At that depth each elastic buffer absorbs 9 words of lane skew at full
throughput.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Derivation and margin
   * - partition outline
     - 7,750 um2
     - 7,738 um2 at 58% starting utilization on the repaired lane deskew
       (run P16b), 0.2% in hand
   * - top outline
     - 134,000 um2
     - 133,933 um2 in run T27, so the die can't grow by another 2.16 um
       row (1,240 um2)
   * - channels between partitions
     - 12 um
     - 10.584 um plus the rounding of the pitch to the 0.432 um site grid,
       so between 10.584 and 11.016 um whatever the partition's width
       (10.584 um in run T27)
   * - M7 tracks left to the chip fabric
     - one third
     - stripes of 10 um every 30 um, 33.75% with the partial stripe at the
       east edge (run T7)
   * - static drop
     - 3% per rail
     - 2.5% at the top and 0.5% in the partition, which add to exactly 3%.
       The partition's 0.30% (run P10b) leaves 0.20%
   * - ``core_clk`` insertion
     - 600 ps
     - 80 ps port buffer and mux, 170 ps of trunk, spine and rib to the
       partition pin, 280 ps mean in the partition and 45 ps about the mean,
       575 ps in all
   * - ``core_clk`` skew
     - 100 ps
     - every register of both levels within 45 ps of the partitions' mean,
       90 ps in all
   * - scheduler port registers
     - 44.4 ps from their mean (5% of the period, sign-off)
     - 40 ps planned on ribs of equal delay
   * - setup uncertainty
     - 3% of the period
     - set per clock in the constraints (interface document, section Port
       budgets)
   * - replay turnaround
     - 11 core cycles from the NAK
     - 10 cycles, 11 when the framer sends a NAK of its own in cycle 4, for
       a NAK that finds the replay logic idle. A NAK recorded during a
       replay waits for it and misses (section Turnaround)
   * - line rate
     - at least 127 Gb/s per channel and direction
     - 128 Gb/s on the line, with 12.5% in hand on the core side, and
       127.49 Gb/s in the testbench's workload run (run P10b sign-off)
   * - SLVT share
     - 25% at each level
     - 2.1% at the top and 7.7% in the partition (run R2,
       ``make check-slvt``)

Protocol models
---------------

The replay and read-ordering protocol is checked by two Murphi models in
``model/``. ``link_messages.m`` follows the frames between the block and the
memory module, and ``replay_pipeline.m`` follows the replay bank, the sequence
tracker and the read-ordering unit cycle by cycle. You run both with
``make model``, which needs the ``rumur`` package and is not part of CI. It
also runs ``link_messages_no_timeout``, a copy of the link model that it makes
with the constant ``RESTART_TIMEOUT`` set to false. Each model is built at the
smallest size at which requests collide, and each must finish within five
minutes on four threads. ``make model`` fails on any error, deadlock or
overrun.

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - Sizes
     - States
     - Check time
     - Result
   * - ``link_messages``
     - 3 sequences, window 2, 2 tags of 1 beat, one frame in flight each way
     - 2,055,820
     - 115 s
     - no error
   * - ``link_messages_no_timeout``
     - as ``link_messages``, without the restart timeout
     - 1,991,987
     - 108 s
     - no error
   * - ``replay_pipeline``
     - 8 sequences, window 7, the block's buffer and queue depths, 2 tags of
       2 beats
     - 5,159,604
     - 160 s
     - no error

``make model`` prints the states and the check time of each model. The figures
above are those reported with the last change of the models (commits
``5801fd1`` and ``a1c84e6``), from runs on four threads of a shared machine,
and have not been measured again. The models are unchanged since, so the state
counts stand, while check times vary from run to run. Generating and compiling
the verifiers comes on top.

Copies of the models with one rule broken on purpose were run once, when the
models went in (commit ``ed7dc5c``), and each failed: a replay that starts
one frame late, a frame one ahead taken as in order, a replay read that
skips the write buffer search, a framer that numbers in the armed cycle, and
a park credit of five slots. These copies are not kept, and ``make model``
does not run them.

Both models keep every sequence number as its offset from the oldest
unacknowledged frame and shift the whole state when the acknowledge moves, so
the state does not repeat once per lap of the sequence space. The protocol
logic sees only the offset modulo the sequence space, as the hardware does,
and the exact offset lets a model tell a frame of the current lap from one of
the lap before. Fields that hold nothing are left undefined.

Link messages
~~~~~~~~~~~~~

The block and the module each number their own frames, keep them until they
are acknowledged, and replay from the far end's acknowledge plus one on a NAK
or an acknowledge timeout. The block sends read commands, the module answers
each with read data, and the block returns the data to the scheduler in issue
order and frees each tag once its command is acknowledged and its data has
left. Each direction has one line that holds one frame. A line can corrupt
the frame at its head, which the receiver then sees as a bad CRC, but it never
reorders or drops one. The model also carries the link states and the restart
exchange, with and without the reset flag.

One corruption is allowed between two frames accepted in order, and one reset
in a run: a lane reset or a transmit reset of the block, a core reset of the
block, or a reset of the module. A reset loses the frames in flight on the
lines that it clears. After a module reset, the model lets the scheduler
reset the block once STATUS bit 12 is set.

The model checks the following, and treats any frame that a state does not
expect as an error.

* Every frame reaches the module and the scheduler once, in order, and from
  the right lap.
* A tag is never reused while outstanding and never freed twice, and never
  freed before its command is acknowledged.
* Read data delivered for a tag belongs to that tag's current read.
* Every acknowledge lies in the sender's window.
* From every reachable state the link can come to rest, with nothing
  outstanding, every tag free and both sides up.

The last check is a bounded-progress invariant rather than a rumur liveness
property. For every reachable state, the model runs a fixed schedule on a copy
of the state for at most 80 steps. The schedule adds no work, corrupts
nothing, resets nothing, and lets a timer expire only when nothing else can
move. Rumur's own liveness check did not finish within a minute on an
earlier version of the model with four million states, while the fixed
schedule gives a short witness for every state at little cost.

The model leaves out write commands and write data, which travel as
sequenced frames like a read command, reads of more than one beat, a second
reset in one run, an acknowledge timeout while a frame is in flight,
corrupted training words and the retrain request. Idle frames, training words
and restart frames are sent only when they can change the far end, since
their repeats on a real line change nothing.

Replay pipeline
~~~~~~~~~~~~~~~

One rule firing is one ``core_clk`` cycle. The model holds every register of
the replay path, from the sequence tracker's request through the ``replay_``
pins, the top's sequencer, the SRAM, the write buffer and its search, the
``txq_`` pins, the park and replay queues, the framer and CRC stages to the
transmit FIFO. The FIFO drains eight frames in nine cycles, and the core side
sees each drain three cycles late. It also holds the read-ordering tables: the
tag table, the issue queue, the response buffer valid bits and the release
order. Each cycle can bring an acknowledge of one frame or of every frame
sent, a NAK, a bad frame, or a read data beat, and the scheduler offers a
frame in every cycle or in none. A bad frame asks for a NAK whenever none is
waiting to be sent, which gives at least as many NAKs as the pending rule.

The model checks the following.

* Every replayed frame equals the frame last numbered with its sequence.
* Replayed frames reach the framer in order and only during a replay, and a
  replay covers exactly the frames numbered before it was armed.
* No write buffer, park queue, replay queue or FIFO overflows.
* The first replayed frame is written into the FIFO within 11 cycles of the
  request, and a replay never waits 12 cycles without a frame passing the
  framer.
* A tag table row is written only for a free tag, read data arrives only for
  an outstanding tag and a beat not yet valid, beats leave in issue and beat
  order, and a tag is freed only after its command is acknowledged.

Receive events come at least three cycles apart. The read-ordering tables are
checked with no replays and the replays with writes only, because a replay
changes none of ``bank_``, ``acked_`` and ``rxq_``. ``sched_rx`` is always
ready, and the far end may acknowledge a frame as soon as it is written into
the FIFO. The model leaves out the link states, the receive path and the
error log.

Results
~~~~~~~

Neither model finds a lost, duplicated, reordered or stale frame, a tag used
twice, a queue overflow or a turnaround over eleven cycles under the rules
below. The pipeline model reaches these largest values.

.. list-table:: Largest values reached in the pipeline model
   :header-rows: 1

   * - Quantity
     - Largest value
     - Size
   * - write buffer entries in use
     - 1
     - 4
   * - park queue entries in use
     - 4
     - 4
   * - replay queue entries in use
     - 3
     - 6
   * - transmit FIFO entries in use
     - 4
     - 8
   * - replay turnaround from the request
     - 8 cycles
     - limit 11

The model counts the turnaround from the request (cycle 0), not from the NAK,
and does not time a NAK recorded during a replay. Its eight cycles are seven
and one more when the framer sends a NAK in cycle 4, since a NAK goes ahead
of a replayed frame.

The link model showed three gaps in the link states and the restart exchange.

#. The restart state did not say what it does with an idle frame, a NAK or
   a sequenced frame. If it drops them, one corrupted restart confirm leaves
   that side in the restart state until its 4096-cycle timeout, since the far
   end is already up and ignores restart confirms, and both sides then train
   again. Once a side has sent a confirm, such a frame now takes it to the up
   state, where the frame is handled.
#. The restart state ignored every training word. A side that goes back to
   training while the far end is in the restart state was therefore followed
   only after the far end's own 4096-cycle timeout. This happens, for
   example, when the scheduler resets the block after STATUS bit 12 while the
   module is still in the restart state. A training word without the lock
   flag now moves the restart state to training, while training words with
   the lock flag are still ignored.
#. The specification did not say what the module does with reads it has
   not answered when it sees the reset flag. If it keeps them, their data
   comes back after the restart for tags that the reset block no longer has
   outstanding, or for a new read that reuses the tag. Section Restart
   exchange now requires the module to discard such reads, and the model
   uses this rule.

The block and the link model follow both restart rules of section Restart
exchange, so the first two gaps are closed. The testbench run ``restart``
checks both rules on the block. On four channels the partner's restart
confirm is corrupted on the line, and on the other four the partner trains
again while it holds the block in the restart state. The copy of the model
without the restart timeout reaches rest from every state, so in every case
that the model covers the two rules bring the link back up without the
timeout. Without the first rule that copy failed after 48,386 states, and
without the second after 4,354 states, in runs made once for commit
``5801fd1`` and not kept.

The model also confirms the note on the duplicate span in section Receive
path. A frame 128 or more sequences ahead of the expected one falls in the
duplicate span and is dropped, but it can only arrive after a bad frame or a
gap has left a NAK pending, so the drop loses nothing. The model checks that
a NAK is pending in every such case.

Decisions
~~~~~~~~~

The models fix these points, which the specification leaves open or states
only in words.

* Cycle ``0`` is the cycle in which ``sequence_tracker``'s request register
  holds the request. A NAK is checked against the acknowledge in the cycle it
  arrives and arms the replay in the next (cycle -1), which stops the
  numbering. The armed range runs from the acknowledge plus one to the last
  frame numbered before cycle -1. When it is empty, the arm is dropped.
* An acknowledge timeout acts as a NAK that leaves the acknowledge where it
  is.
* A NAK or timeout during an armed, requested or running replay is recorded.
  The new replay arms in the cycle after the framer takes the last replayed
  frame, so no new frame is numbered between the two replays.
* The ``txq_`` register feeds the framer directly while the queue for its
  kind of frame is empty. The turnaround table needs this bypass, since the
  frame in the ``txq_`` register in cycle 4 is in the framer register in
  cycle 5.
* ``txq_ready`` for cycle ``e`` is computed in cycle ``e-1``. It is high when
  the new frames in the park queue after that cycle, plus the cycles among ``e-3`` to ``e-1`` in which ``txq_ready`` was
  high, come to at most 3. ``txq_replay_ready`` uses the replay queue and the
  cycles ``e-4`` to ``e-1``, with a limit of 5. These are the credit counters
  of section Replay bank.
* The top stops loading new frames into its ``txq_`` register while its
  ``replay_`` register, its sequencer or an SRAM read holds a replay.
* When either side sends the reset flag, the model renumbers both sides at
  once, because frames of the old numbering are all discarded while a side is
  out of the up state.

Change control
--------------

The RTL is frozen from commit ``0e78572``. From then on, an RTL change names
in its commit the report, review or failing test that calls for it. The first
change declares ``response_frame_q`` in ``read_order`` ahead of its first use
(commit ``58f3498``). Its reason is the four-state reset check at the top
(``make check-reset-x BLOCK=llr_top``), which failed because Icarus cannot
bind a variable that is used above its declaration. The logic is unchanged,
and the check then passed.

The second change, kept, puts the partitions' ``core_clk`` behind the top's
clock mux (commit ``13defd8``, for the flat timing of run T4). A third, the
partitions' ``scan_clk`` pins on the same net (commit ``670eaa2``, for the
shift hold of run T7's sign-off), was taken back, since the partition's
bench then saw ``core_clk`` on its ``scan_clk`` pin.

A fourth change adds the two restart rules of section Restart exchange to
``sequence_tracker`` (commit ``bcd1e81``). Its reason is the run of the link
model without its restart timeout, whose bounded-progress invariant failed
in two ways before the change. In the first, a read command is outstanding
when a lane reset of the block sends both sides through training and the
restart exchange. The block's restart confirm is corrupted on the line, and
the block, which has the module's confirm, goes up and replays the read. The
module, still in the restart state, drops the replay and waits for a confirm
that the block, now up, never sends. In the second, a module reset restarts
the link with the reset flag, which sets STATUS bit 12 while the module is
in the restart state. The scheduler resets the block, which trains again,
and the module ignores its training words. With the change, the same copy
of the model reaches rest from every state, and the testbench passes at
both levels.

A fifth change gates each partition's ``core_clk`` and ``scan_clk`` pins
from the top's clock mux (commit ``8c993d6``, section Clocks and crossings).
Its reason is run T7's sign-off: shift hold missed by 378.8 ps at SS, since
the partitions took ``scan_clk`` straight from the port about 900 ps ahead
of the top's registers, and the constrained check found the partitions'
``scan_clk`` pins without a clock in the functional mode and their
``tx_clk`` and ``ring_clk`` pins without one in shift. With each mode driving
exactly one of the two pins and the partition's views written per mode, an
early sign-off of the new netlist passes its constrained check in both
modes.

A sixth change gates the partitions' chain outputs with ``scan_mode`` at the
top, so that ``scan_out[15:0]`` is held low in the functional mode (commit
``41a7685``, section Scan). Its reason is run T13: after its repair at global
route the functional mode missed the 100 ps output budget of ``scan_out[15]``
by 29.5 ps, on a chain output of partition 7 that runs 500 um to the west
edge. Gated, the ports carry no timed path in the functional mode.

A seventh change takes the late inputs out of the enables of two clock gates
in ``sched_port`` (commit ``7908326``). ``u_clock_gate_rx`` opens whenever a
response is offered, and ``rx_accept`` selects the new or the kept beat at its
registers' inputs; ``u_clock_gate_skid`` opens on every reload with a live
frame, also when the frame is taken, since a taken capture frame needs an
empty skid register, which stays empty and is never read. Its reason is the
top's global route in runs T17 and T18, which missed setup at the receive
gate's enable by 19.9 and 45.7 ps, and sign-off's timing of run T15, which
missed it at the skid gate's by 11.5 ps. Each gate is clocked ahead of its
registers (section Clock trees), and ``sched_rx_ready`` carries the hold
buffers that the registers behind the gate need.

An eighth change makes ``lane_deskew`` take a lane as training only on two
marked words in a row with successive counts (commit ``14228fe``, section
Lane deskew). Its reason is a retrain at a skew of 13 words at EB_DEPTH 17
with read data on the lanes, where the last data word on the latest lane
carried the training mark. The search then measured 9, set no skew error and
brought the link up with every frame failing its CRC.

A ninth change leaves a ring packet unserved while its partition's core
logic is in reset (commit ``0f8c2cc``, section Ring node). Its reason is a
write and two reads sent during a core reset, which came back with done set,
the reads with zero and the write lost.

A tenth change, to an assertion only, holds the part of the replay turnaround
from the request to eight cycles in ``tx_framer`` (commit ``1e3a00f``,
section Turnaround), since the requirement counts from the registered NAK,
three cycles earlier. The synthesized partition is unchanged by it.

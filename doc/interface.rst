Lebrija-LLR interface
=====================

Lebrija-LLR connects eight memory schedulers to eight serial memory channels.
You see it as one block, ``llr_top``, with eight copies of the channel
partition ``llr_channel`` inside. This document gives what is seen at the
ports of both levels and in the ring registers, with the timing of every
port in each mode, the effect of each reset, and the outcome wherever two
requests meet on one resource. Behaviour inside the block is in the
specification.

Frames
------

Every transfer on the line, at the scheduler ports and on the partition buses
is one 128-bit frame. On the line, lane ``k`` of a channel carries bits
``16k+15:16k``.

.. list-table:: Frame fields
   :header-rows: 1

   * - Bits
     - Field
     - Written by
   * - 127:124
     - opcode
     - scheduler, module, or the block for unsequenced frames
   * - 123:119
     - read tag (read command, read data)
     - scheduler
   * - 118:117
     - beat, 0 to 3 (read data)
     - module
   * - 116:32
     - address and data
     - scheduler or module
   * - 31:24
     - acknowledge: sequence of the last frame received in order
     - sender of the frame
   * - 23:16
     - sequence, modulo 256
     - sender of the frame
   * - 15:0
     - CRC-16
     - sender of the frame

.. list-table:: Opcodes
   :header-rows: 1

   * - Value
     - Name
     - Sequenced
     - Meaning
   * - 0x0
     - idle
     - no
     - carries the acknowledge only
   * - 0x1
     - read command
     - yes
     - reads 64 bytes; bits 116:32 hold the address
   * - 0x2
     - write command
     - yes
     - bits 116:32 hold the address
   * - 0x3
     - write data
     - yes
     - follows its write command
   * - 0x4
     - read data
     - yes
     - one of four beats of a read, module to block only
   * - 0x5
     - NAK
     - no
     - asks for a replay from acknowledge + 1
   * - 0x6
     - restart request
     - no
     - first half of the restart exchange
   * - 0x7
     - restart confirm
     - no
     - second half of the restart exchange
   * - 0xF
     - filler
     - no
     - all other bits zero; sent by the transmit FIFO when it is empty,
       discarded by the receiver without a CRC check. A frame with opcode
       0xF and any other bit set is handled as a corrupted frame.

Every other opcode is reserved. A received frame with a good CRC and a
reserved opcode is handled as a corrupted frame.

The CRC is CRC-16/CCITT: polynomial ``x^16 + x^12 + x^5 + 1`` (0x1021), initial
value 0xFFFF, no final inversion, computed over bits 127:16 starting with bit
127. A frame whose bits 15:0 differ from the CRC of its bits 127:16 is
corrupted.

The sequence field of a sequenced frame is its sequence number. An unsequenced
frame carries in it the sequence that the sender will give its next sequenced
frame, and the receiver ignores it. Every frame with a good CRC, sequenced or
not, carries a valid acknowledge, except a restart frame with the reset flag
set.

Restart frames use two more bits: bit 116 is the reset flag (the sender's
sequence state was reset, so both directions restart at sequence 0), and bit
115 is the lock flag (the sender's receive lanes are aligned). All other
address and data bits of idle, NAK and restart frames are zero.

Training pattern
~~~~~~~~~~~~~~~~

Training is not framed. While a side trains, every lane of its line carries
the word ``{7'b1011110, lock, count[7:0]}`` in each line cycle. The upper byte
therefore reads ``8'hBC``, or ``8'hBD`` once the sender's own lanes are
aligned (the lock flag). ``count`` rises by one each line cycle, modulo 256,
and is the same on all eight lanes of one line cycle. Lane 7 then shows opcode
0xB, which no frame uses, so a receiver that is up sees training as soon as it
arrives. The block aligns its lanes by this count. Skew above
``EB_DEPTH - 8`` words (9 words at ``EB_DEPTH`` 17) is rejected
(specification, section Lane deskew).

Sequences and windows
~~~~~~~~~~~~~~~~~~~~~

Each direction has its own sequence space of 256 numbers. After a restart with
the reset flag, the first sequenced frame in each direction has sequence 0,
and the last acknowledged sequence is taken as 255. A sender has at most 255
frames outstanding, so the acknowledge field is never ambiguous. A received
sequenced frame with a good CRC is in order when its sequence equals the
expected one, a duplicate when it lies in the 128 sequences before the
expected one, and a gap otherwise.

Ports of llr_top
----------------

Per-channel buses are packed vectors, channel ``c`` in the slice
``[W*c +: W]`` for a field of width ``W``. Lane ``l = 8c + k`` is lane ``k`` of
channel ``c``. Every data and control port is registered next to its pin:
the scheduler ports at the top, and the PHY and ring ports in the partition
that they run to. The scan outputs are gated by ``scan_mode``, and the resets
go to reset synchronizers. The reset column gives what the port
shows while the reset of its own domain is asserted. A data output
marked "not reset" has no reset value and is meaningful only with its
valid.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 16 36

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 1.125 GHz (0.8889 ns); must run during a core reset
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``sched_tx_valid``
     - in
     - 8
     - ``core_clk``
     -
     - a frame from the scheduler is offered
   * - ``sched_tx_ready``
     - out
     - 8
     - ``core_clk``
     - 0
     - the channel takes a frame; low while its link is down
   * - ``sched_tx_data``
     - in
     - 1024
     - ``core_clk``
     -
     - frame with opcode 0x1 to 0x3; bits 31:0 are ignored and filled in
       by the block
   * - ``sched_rx_valid``
     - out
     - 8
     - ``core_clk``
     - 0
     - a read data beat is offered, in issue order
   * - ``sched_rx_ready``
     - in
     - 8
     - ``core_clk``
     -
     - the scheduler takes the beat
   * - ``sched_rx_data``
     - out
     - 1024
     - ``core_clk``
     - not reset, bits 31:0 are 0
     - read data frame as received, bits 31:0 zero
   * - ``sched_tag_free_valid``
     - out
     - 8
     - ``core_clk``
     - 0
     - one-cycle pulse: ``sched_tag_free_tag`` may be used again
   * - ``sched_tag_free_tag``
     - out
     - 40
     - ``core_clk``
     - not reset
     - tag freed, 5 bits per channel
   * - ``sched_link_up``
     - out
     - 8
     - ``core_clk``
     - 0
     - the channel's link is up
   * - ``rx_clk_0`` to ``rx_clk_63``
     - in
     - 1 each
     -
     -
     - recovered lane clocks, 1.0 GHz
   * - ``phy_rx_data``
     - in
     - 1024
     - ``rx_clk_l``
     -
     - lane ``l`` at ``[16l +: 16]``, launched 420 ps after its clock at the pin
   * - ``rx_rst_n_0`` to ``rx_rst_n_7``
     - in
     - 1 each
     - async
     -
     - reset of one channel's eight receive lanes, active low
   * - ``tx_clk_0`` to ``tx_clk_7``
     - in
     - 1 each
     -
     -
     - PHY transmit clocks, 1.0 GHz
   * - ``phy_tx_data``
     - out
     - 1024
     - ``tx_clk_c``
     - filler frame
     - one frame per transmit clock cycle, channel ``c`` at ``[128c +: 128]``
   * - ``tx_rst_n_0`` to ``tx_rst_n_7``
     - in
     - 1 each
     - async
     -
     - reset of one channel's transmit clock domain, active low
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - ring clock, 200 MHz (5.0 ns)
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     -
     - ring reset, active low, synchronous
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``
     -
     - ring input, west edge
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - not reset
     - ring output, east edge
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 0
     - ring output byte is valid
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - scan shift clock, 100 MHz (10 ns)
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - high selects ``scan_clk`` for every flop and holds every
       synchronized reset released
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - high shifts every chain
   * - ``scan_in``
     - in
     - 18
     - ``scan_clk``
     -
     - chain inputs: ``[2c+1:2c]`` to partition ``c``, ``[17:16]`` to the top
   * - ``scan_out``
     - out
     - 18
     - ``scan_clk``
     - see section Scan ports
     - chain outputs, numbered as ``scan_in``

Handshakes
~~~~~~~~~~

A transfer takes place on a rising edge of ``core_clk`` at which valid and
ready are both high. Valid, once high, must stay high with its data unchanged
until the transfer. Ready may rise and fall at any time.

``sched_tx_ready`` is a register, and it falls in the same cycle as
``sched_link_up``. A frame with an opcode other than 0x1 to 0x3 is accepted
and discarded. The scheduler must not reuse a read command's tag until
``sched_tag_free_valid`` has returned it. A frame already accepted when the
link drops is kept and sent once the link is up again.

Read data leaves on ``sched_rx`` in the order of the read commands, four beats
per read in beat order. When the scheduler refuses a beat, ``sched_rx_valid``
and ``sched_rx_data`` hold it until the transfer. The tag of a read is freed
once its four beats have been transferred and its read command has been
acknowledged by the module. The command counts as acknowledged when its
sequence no longer lies between the module's acknowledge plus one and the
last sequence numbered, so after 256 or more newer frames the tag waits for
the acknowledge of the newer frame with that sequence. ``sched_tag_free``
gives tags back in issue order. A response that duplicates one already
received, a response for a tag that is not outstanding, and a second copy of
a beat are dropped. The last two are logged in the ERRLOG registers.

Scan ports
~~~~~~~~~~

In the functional mode (``scan_mode`` low), ``scan_out[15:0]`` of
``llr_top`` are held low, whatever the partitions' chains hold. In scan
shift, ``scan_out[2c+1:2c]`` follows the chains of partition ``c``.
``scan_out[17:16]`` follow the top's own two chains in both modes. Each chain inverts, since the
kit's scan flop has only an inverted output. The chain lengths are in the
specification, section Scan.

Port budgets
~~~~~~~~~~~~

The constraints of each mode set these budgets. "Mean arrival" means the
clock's mean arrival at the block's own registers (``at_mean_arrival`` of the
sign-off installation), so a budget counts from where the block's registers
are clocked, not from the pin. A clock that has no register at a level, as
``tx_clk`` and ``ring_clk`` have none at the top, is taken at its ideal edge
at the pin. Every input is driven by a ``BUFx2`` and every
output loaded with 5 fF. Setup uncertainty is 26.7 ps on ``core_clk``, 30 ps
on the lane and transmit clocks, 150 ps on ``ring_clk`` and 300 ps on
``scan_clk``, and hold uncertainty is 8 ps on every clock. Timing is derated
by 5% early and late, and by 10% on the kit's SRAM and register file views,
which are typical only.

.. list-table:: Functional mode (``scan_mode`` and ``scan_en`` low)
   :header-rows: 1

   * - Ports
     - Reference
     - Outside delay, max and min
   * - ``sched_tx_valid``, ``sched_tx_data``, ``sched_rx_ready``
     - ``core_clk``, mean arrival
     - input 400 ps, 0 ps
   * - ``sched_tx_ready``, ``sched_rx_valid``, ``sched_rx_data``,
       ``sched_tag_free_valid``, ``sched_tag_free_tag``, ``sched_link_up``
     - ``core_clk``, mean arrival
     - output 400 ps, 0 ps
   * - ``phy_rx_data`` of lane ``l``
     - ``rx_clk_l`` at the pin
     - input 420 ps, 420 ps
   * - ``phy_tx_data`` of channel ``c``
     - ``tx_clk_c`` at the pin (the top has no ``tx_clk`` register)
     - output 400 ps, 0 ps
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_rst_n``
     - ``ring_clk`` at the pin (the top has no ``ring_clk`` register)
     - input 2,500 ps, 0 ps
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk`` at the pin
     - output 2,500 ps, 0 ps
   * - ``scan_in``, ``scan_out``
     - ``core_clk``, mean arrival
     - input and output 100 ps, 0 ps
   * - ``core_rst_n``, ``rx_rst_n_*``, ``tx_rst_n_*``
     - none
     - at most 700 ps from the pin to the reset synchronizers, no hold check
   * - ``scan_mode``, ``scan_en``
     - none
     - held at 0

.. list-table:: Scan shift mode (``scan_mode`` and ``scan_en`` high)
   :header-rows: 1

   * - Ports
     - Reference
     - Outside delay, max and min
   * - every input other than ``scan_clk``
     - ``scan_clk``, mean arrival
     - input 4,000 ps, 0 ps
   * - every output
     - ``scan_clk``, mean arrival
     - output 4,000 ps, 0 ps
   * - ``scan_mode``, ``scan_en``
     - none
     - held at 1

In scan shift only ``scan_clk`` is defined, and every functional clock pin is
deselected by its clock mux.

Ports of llr_channel
--------------------

The partition has the top's PHY, ring, scan, clock and reset ports with one
channel's share, and the buses below to the top. Every port is registered at
the pin on both sides. Each valid and ready output is its register ANDed with
the partition's synchronized core reset, so it drops without a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 12 40

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock in the functional mode, held low in scan mode; north edge
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - scan clock in scan mode, held low in the functional mode; north edge,
       one M5 track beside ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - core reset, north edge
   * - ``rx_clk_0`` to ``rx_clk_7``, ``phy_rx_data``
     - in
     - 1 each, 128
     - ``rx_clk_k``
     -
     - lanes, each under its lane fence on the south edge
   * - ``rx_rst_n``
     - in
     - 1
     - async
     -
     - lane reset, south edge
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1, 1
     - async (reset)
     -
     - transmit clock and its reset, south edge beside lane 7
   * - ``phy_tx_data``
     - out
     - 128
     - ``tx_clk``
     - filler frame
     - frames to the PHY, south edge
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_data``, ``ring_in_valid``
     - in
     - 1, 1, 8, 1
     - ``ring_clk``
     -
     - ring input, west edge
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``
     - not reset, 0
     - ring output, east edge
   * - ``scan_mode``, ``scan_en``, ``scan_in``
     - in
     - 1, 1, 2
     - ``scan_clk``
     -
     - scan controls and chain inputs, west edge
   * - ``scan_out``
     - out
     - 2
     - ``scan_clk``
     - follows the chain
     - chain outputs, east edge; not gated inside the partition
   * - ``txq_valid``, ``txq_replay``, ``txq_data``
     - in
     - 1, 1, 128
     - ``core_clk``
     -
     - frame to send; ``txq_replay`` marks a frame read back from the
       replay bank, which carries its sequence in bits 23:16
   * - ``txq_ready``
     - out
     - 1
     - ``core_clk``
     - 0
     - the partition can take new frames
   * - ``txq_replay_ready``
     - out
     - 1
     - ``core_clk``
     - 0
     - the partition can take replayed frames
   * - ``bank_valid``, ``bank_data``
     - out
     - 1, 128
     - ``core_clk``
     - 0, not reset
     - each new sequenced frame as numbered (sequence in bits 23:16, CRC
       bits zero)
   * - ``replay_valid``, ``replay_first``, ``replay_last``
     - out
     - 1, 8, 8
     - ``core_clk``
     - 0, not reset
     - one-cycle replay request for sequences ``first`` to ``last``
   * - ``rxq_valid``, ``rxq_duplicate``, ``rxq_data``
     - out
     - 1, 1, 128
     - ``core_clk``
     - 0, not reset
     - received read data frames in sequence order as received (bits 31:0
       included), and duplicates with the flag set
   * - ``acked_valid``, ``acked_seq``
     - out
     - 1, 8
     - ``core_clk``
     - 0, not reset
     - the far end's cumulative acknowledge, whenever a frame brings one
       beyond the last taken, so a value can repeat; 255 for each restart
       frame received with the reset flag. After a core reset the top's copy
       starts at 255 from its own reset
   * - ``link_up``
     - out
     - 1
     - ``core_clk``
     - 0
     - the link is up
   * - ``errlog_valid``, ``errlog_tag``, ``errlog_beat``,
       ``errlog_address``
     - in
     - 1, 5, 2, 38
     - ``core_clk``
     -
     - a dropped unexpected read response, for the error log registers

Every pin not named on another edge is on the north edge. The ``txq_``
transfer is one frame per cycle with valid high. The top sends a new frame
only when its registered copy of ``txq_ready`` is high, and a replayed frame
only when its registered copy of ``txq_replay_ready`` is high. A new frame
arrives exactly three cycles after a cycle in which ``txq_ready`` is high, or
not at all, and a replayed frame exactly four cycles after
``txq_replay_ready``. The partition keeps room for every frame that can be in
flight when it lowers either ready. ``bank_``,
``replay_``, ``rxq_``, ``acked_`` and ``errlog_`` have no ready, and the
receiving side takes every transfer.

The partition's functional budgets differ from the top's on the buses to the
top, on the scan ports, on the transmit outputs, and in the reference of the
ring ports, which the partition takes at its own mean ``ring_clk`` arrival.

.. list-table:: Partition budgets, functional mode
   :header-rows: 1

   * - Ports
     - Reference
     - Outside delay, max and min
   * - ``txq_*`` and ``errlog_*`` inputs, every output to the top
     - ``core_clk``, mean arrival
     - 577.8 ps (65% of the period), 0 ps
   * - ``scan_in``, ``scan_out``
     - ``core_clk``, mean arrival
     - 577.8 ps, 0 ps
   * - ``phy_tx_data``
     - ``tx_clk`` at the pin
     - output 450 ps, 0 ps
   * - ring inputs and ``ring_rst_n``, ring outputs
     - ``ring_clk``, mean arrival
     - input and output 2,500 ps, 0 ps
   * - ``phy_rx_data``, resets
     - as at the top
     - as at the top

In scan shift the partition's budgets are those of the top. Inside the
partition every crossing between ``core_clk`` and a lane, transmit or ring
clock is bounded at 700 ps without clock latency and has no hold check.

Resets
------

Each reset asserts at once and is released on its own clock. The block's
functional flops have no reset pin, so they take the synchronized reset at
their next clock edge, and every clock of the domain must run while its reset
is asserted. Every valid and ready output is gated by the synchronized reset
directly, so no port accepts a transfer from the moment the reset of the
logic behind it asserts. ``scan_mode`` holds every synchronized reset
released, the ring reset included.

.. list-table:: Minimum reset pulse
   :header-rows: 1

   * - Reset
     - Minimum pulse
     - Release
   * - ``core_rst_n``
     - one ``core_clk`` cycle (0.89 ns)
     - at any time
   * - ``rx_rst_n_c``, ``tx_rst_n_c``
     - two ``core_clk`` cycles
     - at any time
   * - ``ring_rst_n``
     - two ``ring_clk`` cycles
     - on a ``ring_clk`` edge, with the timing of ``ring_in_valid``

``core_rst_n`` goes only to the ``core_clk`` reset synchronizers, one at the
top and one in each partition. Their two flops clear at once, and the
synchronized reset stays asserted until the second ``core_clk`` edge after
the release, so every ``core_clk`` flop takes the reset at two edges at
least, even when no edge falls inside the pulse. The pulse only has to clear
those flops, and one ``core_clk`` cycle is enough for that. ``rx_rst_n_c`` and
``tx_rst_n_c`` are sampled on ``core_clk`` by a two-flop synchronizer
without an asynchronous clear, so their pulse must span a ``core_clk``
edge with margin, which two cycles give.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 28 30 28

   * - Reset
     - What it clears
     - Ports while it is asserted
     - Ports after the release
   * - ``core_rst_n``
     - All ``core_clk`` logic of both levels, every elastic buffer and
       transmit FIFO from both sides, and the ring registers.
     - ``sched_tx_ready``, ``sched_rx_valid``, ``sched_tag_free_valid`` and
       ``sched_link_up`` are low at once. ``phy_tx_data`` sends filler. The
       ring stream passes on, and packets are not served (section Ring).
     - The scheduler ports stay low for four ``core_clk`` edges (two in the
       top's synchronizer, two in the column's) and then until the link is
       up. Every link trains and restarts with the reset flag, sequences
       start at 0 and outstanding reads are lost. The ring registers read
       their reset values.
   * - ``rx_rst_n_c``
     - Channel ``c``'s eight lanes and the core side of their buffers, held
       eight ``core_clk`` cycles past the release.
     - ``sched_link_up[c]`` and ``sched_tx_ready[c]`` fall within eight
       ``core_clk`` cycles of the reset's assertion, the same on every
       channel. Frames already accepted
       are kept, and the block sends training on channel ``c``.
     - The lanes align again, and the restart exchange without the reset
       flag replays what was lost both ways, so no frame is lost. The ring
       registers keep their values.
   * - ``tx_rst_n_c``
     - Channel ``c``'s transmit FIFO and ``tx_clk`` logic, and the core side
       of the FIFO. Frames in the FIFO are lost on the line.
     - ``phy_tx_data`` of channel ``c`` sends filler from the first
       ``tx_clk`` edge after the third ``core_clk`` edge that follows the
       assertion. The link drops as for ``rx_rst_n_c``.
     - As for ``rx_rst_n_c``.
   * - ``ring_rst_n``
     - The ring side of every ``ring_node`` and the ring side of its
       handshake. A packet in flight is lost.
     - ``ring_in_valid`` is ignored at every ``ring_clk`` edge with
       ``ring_rst_n`` low, and ``ring_out_valid`` is low from the first such
       edge. The links are not disturbed.
     - The registers keep their values. A byte presented at the first
       ``ring_clk`` edge with ``ring_rst_n`` high is taken as the first byte
       of a packet.

A reset of one channel's lanes or transmit clock leaves the other seven
channels running. Since a core reset does not clear the ring side,
``ring_rst_n`` must be asserted once at power-up, together with
``core_rst_n``. After a lane or transmit reset, ``sched_link_up`` shows when
the channel takes frames again. The first ``core_clk`` edge at which a ready
is high may carry a transfer.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Resource
     - Requests
     - Outcome
   * - replay bank SRAM port
     - a replay read and the write of a buffered new frame in one cycle
     - the read wins; the write waits in the four-entry write buffer, which
       writes one entry in each cycle with no replay read and no read data
       returning
   * - replay bank entry
     - a replay read of a sequence whose frame is still in the write buffer
       or in the bank register
     - every read searches the buffer and the bank register when the SRAM
       returns data, and the newest match replaces the SRAM data, so the
       read returns the frame last numbered with that sequence
   * - write buffer
     - a new frame arrives while the buffer holds four
     - cannot meet: no frame is numbered from the replay's arm on, and at
       most two frames numbered before it are on their way; an assertion in
       ``replay_bank`` checks it
   * - tag table row
     - a read command's write and the release read of the same tag
     - cannot meet: the release reads only an outstanding tag, and a command
       writes only a free one (reusing an outstanding tag is a scheduler
       error, flagged by an assertion in ``read_order``)
   * - tag table read port
     - the release read and an error log read in one cycle
     - the release read wins; the error log read waits, and a newer
       unexpected response replaces a waiting one until its read is issued
   * - tag table row
     - an error log read and a read command's write of the same row at one
       edge
     - the order is free: the log holds either the row's previous address
       or the new command's. The kit's views give no rule for this case,
       and the project's model of the register file returns the old row
   * - response buffer entry
     - the write of a beat and the read of the same entry
     - cannot meet: an entry is read only in the cycle after its valid bit
       is seen, and a beat whose valid bit is set is dropped without a write
   * - response buffer
     - a write and a read of different entries in one cycle
     - both take place (one read port and one write port)
   * - transmit framer
     - a NAK to send, a replayed frame, a new frame and an idle frame
     - one frame per cycle in that order; new frames wait in the four-entry
       park queue and are numbered after the replay
   * - ring counter
     - a ring write and a count in one cycle
     - the write wins and clears the counter, and that cycle's count is lost
   * - STATUS
     - a ring write and a sticky event in one cycle
     - the write wins and clears bits 3, 11:4 and 12, and that cycle's event
       is not recorded
   * - CONTROL
     - a ring write and the clearing of the retrain bit as training starts
     - the write wins, and bit 16 takes the written value
   * - ERRLOG_TAG
     - a ring write and a new error log entry in one cycle
     - the write wins: valid is cleared and the new entry is not logged
   * - any ring register
     - a ring read and an update in one cycle
     - the read returns the value before the update

Ring
----

The ring carries packets of six bytes from the west port through
``u_channel_0`` to ``u_channel_7`` and out of the east port. A packet takes
one byte per ``ring_clk`` cycle with ``ring_in_valid`` high, in six
consecutive cycles, and an idle cycle inside a packet is not allowed.
Packets may follow each other with no gap. Each node passes the stream on
eight ``ring_clk`` cycles later, so a packet leaves the block 64 ``ring_clk``
cycles after it entered.

.. list-table:: Ring packet
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7
     - write (1) or read (0)
   * - 0
     - 6
     - done: set by the node that served the packet
   * - 0
     - 5:3
     - hop count: the node that sees zero serves the packet, and every other
       node decrements it
   * - 0
     - 2:0
     - zero; passed on unchanged
   * - 1
     - 7:0
     - register address
   * - 2 to 5
     - 7:0
     - data, least significant byte first

A node passes a packet whose done bit is set unchanged. The node that serves a
packet sets done, and for a read it replaces the data bytes with the
register's value. Hop counts 0 to 7 name ``u_channel_0`` to ``u_channel_7``,
so every packet is served once, inside the block that it enters first. A
write to a read-only or unused address is ignored, and a read of an unused
address returns zero. A read is answered within one ``ring_clk`` cycle, and
the core side takes three ``core_clk`` cycles of it.

``ring_rst_n`` is synchronous to ``ring_clk``. The ring master asserts and
releases it on ``ring_clk`` edges, with the timing of ``ring_in_valid``, and
the ring side uses it without a synchronizer.

Each node's ring side has its own copy of the partition's core reset. The
copy asserts with ``core_rst_n`` and is released two ``ring_clk`` edges after
the partition's synchronized core reset, when the core logic has left its
reset. A packet whose header byte reaches its node while the copy is asserted
is not served. The node leaves done clear and wraps the hop count from zero
to seven, so every later node decrements it and none serves it. The packet
leaves the block with byte 0 as it entered and its data bytes unchanged, and
no register changes. The ring master sees done clear and can send the packet
again. A packet whose header was served before the reset reached the ring
side is still answered by the core side. A read returns the register's value
when the core side takes the request, which can be its reset value, and a
write is then cleared by the reset like every other register value.

Ring registers
~~~~~~~~~~~~~~

Each partition has the registers below, in its ``core_clk`` domain. Counters
are 16 bits wide, read in bits 15:0 with bits 31:16 zero, and saturate at
0xFFFF. A write of any value clears a counter. Every register keeps its value
through a ring reset and takes its reset value in a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - CONTROL
     - read/write
     - 0x0000_0400
     - 15:0 acknowledge timeout in core cycles (0 acts as 1 and reads back
       as 0); 16 retrain request, cleared by hardware when training starts
   * - 0x01
     - STATUS
     - read, write clears
     - 0
     - 1:0 link state (0 training, 1 restart, 2 up); 2 lanes aligned; 3 skew
       error; 11:4 lane overflow, one bit per lane; 12 module reset seen.
       Bits 3, 11:4 and 12 stay set until a write of any value
   * - 0x02
     - CRC_ERRORS
     - counter
     - 0
     - received frames with a bad CRC or a reserved opcode
   * - 0x03
     - NAKS_SENT
     - counter
     - 0
     - NAK frames sent
   * - 0x04
     - REPLAYS
     - counter
     - 0
     - replays requested, by a NAK, a timeout or the link going up
   * - 0x05
     - TIMEOUTS
     - counter
     - 0
     - acknowledge timeouts
   * - 0x06
     - ERRLOG_TAG
     - read, write clears
     - 0
     - 31 valid, 6:5 beat, 4:0 tag of the last dropped unexpected response;
       a write clears valid
   * - 0x07
     - ERRLOG_ADDRESS
     - read-only
     - 0
     - bits 31:0 of that read's address
   * - 0x08
     - ERRLOG_ADDRESS_HIGH (``ADDRESS_ERRLOG_HIGH`` in the RTL)
     - read-only
     - 0
     - 5:0 address bits 37:32
   * - 0x09
     - SKEW
     - read-only
     - 0
     - 4:0 measured skew in words between the earliest and latest lane at
       the last training, saturating at 31

The tag table is not reset, so the address logged for a tag never used since
power-up is unknown.

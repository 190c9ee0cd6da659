Lebrija-LLR interface
=====================

Lebrija-LLR connects eight memory schedulers to eight serial memory channels.
This document gives what you see at the ports of the block (``llr_top``) and of
its channel partition (``llr_channel``), the line protocol, and the ring
registers. Behaviour inside the block is in the specification.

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
       discarded by the receiver without a CRC check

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
115 is the lock flag (the sender's receive lanes are trained). All other
address and data bits of idle, NAK and restart frames are zero.

Training pattern
~~~~~~~~~~~~~~~~

Training is not framed. While a side trains, every lane of its line carries
the word ``{8'hBC, count[7:0]}`` in each line cycle, where ``count`` rises by
one each line cycle, modulo 256, and is the same on all eight lanes of one line
cycle. Lane 7 then shows opcode 0xB, which no frame uses, so a receiver that is
up sees training as soon as it arrives. The block aligns its lanes by this
count, so it tolerates any skew below 128 words; skew above ``EB_DEPTH - 8``
words is rejected (specification, section Lane deskew).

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
channel ``c``. Every port is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``sched_tx_valid``, ``sched_tx_ready``
     - in, out
     - 8
     - core_clk
     - frames from the scheduler
   * - ``sched_tx_data``
     - in
     - 1024
     - core_clk
     - opcode 0x1 to 0x3; bits 31:0 must be zero and are replaced
   * - ``sched_rx_valid``, ``sched_rx_ready``
     - out, in
     - 8
     - core_clk
     - read data to the scheduler, in issue order
   * - ``sched_rx_data``
     - out
     - 1024
     - core_clk
     - read data frames as received; bits 31:0 read as zero
   * - ``sched_tag_free_valid``
     - out
     - 8
     - core_clk
     - one-cycle pulse: ``sched_tag_free_tag`` may be used again
   * - ``sched_tag_free_tag``
     - out
     - 40
     - core_clk
     - tag freed, 5 bits per channel
   * - ``sched_link_up``
     - out
     - 8
     - core_clk
     - the channel's link is up
   * - ``rx_clk_0`` to ``rx_clk_63``
     - in
     - 1 each
     -
     - recovered lane clocks, 1.0 GHz
   * - ``phy_rx_data``
     - in
     - 1024
     - rx_clk_l
     - lane ``l`` at ``[16l +: 16]``, launched 420 ps after its clock
   * - ``rx_rst_n_0`` to ``rx_rst_n_7``
     - in
     - 1 each
     - async
     - reset of one channel's eight receive lanes
   * - ``tx_clk_0`` to ``tx_clk_7``
     - in
     - 1 each
     -
     - PHY transmit clocks, 1.0 GHz
   * - ``phy_tx_data``
     - out
     - 1024
     - tx_clk_c
     - one frame per transmit clock cycle
   * - ``tx_rst_n_0`` to ``tx_rst_n_7``
     - in
     - 1 each
     - async
     - reset of one channel's transmit clock domain
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - ring clock, 200 MHz, and its reset
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring_clk
     - ring input, west edge
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring_clk
     - ring output, east edge
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - scan shift clock (100 MHz), mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18
     - scan_clk
     - two chains per partition, two at the top

Handshakes
~~~~~~~~~~

A transfer takes place on a rising edge of ``core_clk`` at which valid and
ready are both high. Valid, once high, stays high with its data unchanged
until the transfer. Ready may rise and fall at any time.

``sched_tx_ready`` is low while the channel's link is down. Frames with an
opcode other than 0x1 to 0x3 are accepted and discarded. A read command's tag
must not be reused until ``sched_tag_free_valid`` has returned it.

Read data leaves on ``sched_rx`` in the order of the read commands, four beats
per read in beat order. The tag of a read is freed once its four beats have
been transferred and its read command has been acknowledged by the module. A
response that duplicates one already received is dropped.

Reset at the ports
~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. From the
moment ``core_rst_n`` falls, ``sched_tx_ready``, ``sched_rx_valid``,
``sched_tag_free_valid`` and ``sched_link_up`` are low, without waiting for a
clock edge, and they stay low until the reset has been released on
``core_clk``. At every ``ring_clk`` edge at which ``ring_rst_n`` is low,
``ring_in_valid`` is ignored, and ``ring_out_valid`` is low from that edge
until the release. The first ``core_clk`` edge after the release may
carry a transfer, which is accepted whenever ready is high.

Ports of llr_channel
--------------------

The partition has the top's PHY, ring, scan, clock and reset ports with one
channel's share (``rx_clk_0`` to ``rx_clk_7``, ``phy_rx_data[127:0]``,
``tx_clk``, ``tx_rst_n``, ``phy_tx_data[127:0]``, ``rx_rst_n``,
``scan_in[1:0]``, ``scan_out[1:0]``) and the buses below to the top. Each of
them is registered at the pin on both sides. The partition's ``scan_clk`` pin
sits on the north edge beside its ``core_clk`` pin, one M5 track apart, and
the top drives exactly one of the two in each mode (specification, section
Clocks and crossings).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``txq_valid``, ``txq_replay``, ``txq_data``
     - in
     - 1, 1, 128
     - frame to send; ``txq_replay`` marks a frame read back from the replay bank
   * - ``txq_ready``
     - out
     - 1
     - the partition can take new frames (not replayed ones)
   * - ``txq_replay_ready``
     - out
     - 1
     - the partition can take replayed frames
   * - ``bank_valid``, ``bank_data``
     - out
     - 1, 128
     - each new sequenced frame as numbered (sequence in bits 23:16, CRC bits zero)
   * - ``replay_valid``, ``replay_first``, ``replay_last``
     - out
     - 1, 8, 8
     - one-cycle replay request for sequences ``first`` to ``last``
   * - ``rxq_valid``, ``rxq_duplicate``, ``rxq_data``
     - out
     - 1, 1, 128
     - received read data frames in sequence order as received (bits 31:0
       included), and duplicates with the flag set
   * - ``acked_valid``, ``acked_seq``
     - out
     - 1, 8
     - the far end's cumulative acknowledge, whenever it changes
   * - ``link_up``
     - out
     - 1
     - the link is up
   * - ``errlog_valid``, ``errlog_tag``, ``errlog_beat``, ``errlog_address``
     - in
     - 1, 5, 2, 38
     - a dropped unexpected read response, for the error log registers

The ``txq_`` transfer is one frame per cycle with valid high; the top sends a
new frame only when its registered copy of ``txq_ready`` is high, and a
replayed frame only when its registered copy of ``txq_replay_ready`` is high.
The partition keeps room for every frame that can be in flight when it lowers
either ready. ``bank_``, ``replay_``, ``rxq_``, ``acked_`` and ``errlog_``
have no ready: the receiving side always takes them.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - replay bank entry
     - a replay read and a write of a new frame in one cycle
     - the read wins the SRAM port; the write waits in the four-entry write
       buffer, and every read searches the buffer, so it returns the newest
       frame of that sequence
   * - tag table entry
     - a write at a read command and a read for release or the error log
     - the order is free: a tag is written only while it is free, and read
       only while it is outstanding; the read returns the stored row
   * - response buffer entry
     - a write of a beat and the read of the same entry
     - cannot meet: an entry is read only after its valid bit is set, and a
       beat whose valid bit is set is dropped without a write
   * - transmit path
     - a new frame and a replayed frame in one cycle
     - the replayed frame wins; new frames wait in the four-entry park queue
       and are numbered after the replay
   * - transmit path
     - a NAK to send and any other frame
     - the NAK is sent first, then the other frame
   * - ring register
     - a ring write and a core update (counter increment) in one cycle
     - the ring write wins and that cycle's increment is lost
   * - ring register
     - a ring read and a core update in one cycle
     - the read returns the value before the update

Ring
----

The ring carries packets of six bytes, one byte per ``ring_clk`` cycle with
``ring_in_valid`` high, from the west port through ``u_channel_0`` to
``u_channel_7`` and out of the east port. Packets may follow each other with
no gap. Each node passes the stream on eight ``ring_clk`` cycles later.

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
     - hop count: the node that sees zero serves the packet; every other
       node decrements it
   * - 0
     - 2:0
     - zero
   * - 1
     - 7:0
     - register address
   * - 2 to 5
     - 7:0
     - data, least significant byte first

A node passes a packet whose done bit is set unchanged. The node that serves a
packet sets done, and for a read it replaces the data bytes with the
register's value. Hop counts 0 to 7 name ``u_channel_0`` to ``u_channel_7``,
so every packet is served once. A write to a read-only or unused address is
ignored, and a read of an unused address returns zero.

``ring_rst_n`` is synchronous to ``ring_clk``: the ring master asserts and
releases it on ``ring_clk`` edges, with the timing of ``ring_in_valid``. The
ring side counts packet bytes from the first valid byte after the release,
and it takes a byte presented at the first ``ring_clk`` edge at which
``ring_rst_n`` is high. A core reset leaves the ring stream
alone: a packet served while the partition's core logic is in reset returns
zero data for a read, and a write is lost.

Ring registers
~~~~~~~~~~~~~~

Each partition has the registers below. Counters are 16 bits wide, read in
bits 15:0 with bits 31:16 zero, saturate at 0xFFFF, and a write of any value
clears them.

.. list-table::
   :header-rows: 1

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
       as 0); 16 retrain
       request, cleared by hardware when training starts
   * - 0x01
     - STATUS
     - read, write clears
     - 0
     - 1:0 link state (0 training, 1 restart, 2 up); 2 lanes aligned; 3 skew
       error; 11:4 lane overflow, one bit per lane; 12 module reset seen.
       Bits 3 and 11:4 stay set until a write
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
     - replays started, by a NAK or a timeout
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
     - ERRLOG_ADDRESS_HIGH
     - read-only
     - 0
     - 5:0 address bits 37:32
   * - 0x09
     - SKEW
     - read-only
     - 0
     - 4:0 measured skew in words between the earliest and latest lane at
       the last training

Ring register values live in the ``core_clk`` domain and keep their values
through a ring reset. A core reset restores them.

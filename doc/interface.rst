Interface
=========

Urial-ERG takes match events from the matching engine on one ingress port and sends execution reports and drop copies on four egress ports to the TCP transmit engines. A register port on its own clock loads and reads the session and firm tables. A 288-bit feed bus of the market-data publisher passes through the block with a fixed delay. This document gives what is seen at the ports and registers. The internal structure is in the Urial-ERG specification.

Ports
-----

Every port is synchronous to the clock given, sampled and driven on its rising edge.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``clk_core``
     - 1
     - in
     - 
     - core clock, 888 ps
   * - ``rst_core_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``clk_reg``
     - 1
     - in
     - 
     - register-port clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - 1
     - in
     - async
     - register-port reset, active low
   * - ``in_valid``
     - 1
     - in
     - ``clk_core``
     - ingress beat valid
   * - ``in_ready``
     - 1
     - out
     - ``clk_core``
     - ingress beat accepted when high with ``in_valid``
   * - ``in_last``
     - 1
     - in
     - ``clk_core``
     - last beat of an event
   * - ``in_data``
     - 256
     - in
     - ``clk_core``
     - ingress beat
   * - ``eg{p}_valid``, p = 0 to 3
     - 1
     - out
     - ``clk_core``
     - egress beat valid
   * - ``eg{p}_ready``
     - 1
     - in
     - ``clk_core``
     - egress beat accepted when high with ``eg{p}_valid``
   * - ``eg{p}_first``
     - 1
     - out
     - ``clk_core``
     - first beat of a message
   * - ``eg{p}_last``
     - 1
     - out
     - ``clk_core``
     - last beat of a message
   * - ``eg{p}_session``
     - 10
     - out
     - ``clk_core``
     - destination session of the message, on every beat
   * - ``eg{p}_data``
     - 256
     - out
     - ``clk_core``
     - message beat
   * - ``feed_in``
     - 288
     - in
     - ``clk_core``
     - feed bus from the publisher
   * - ``feed_out``
     - 288
     - out
     - ``clk_core``
     - feed bus, ``feed_in`` delayed by two cycles
   * - ``reg_req``
     - 1
     - in
     - ``clk_reg``
     - register request
   * - ``reg_write``
     - 1
     - in
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 8
     - in
     - ``clk_reg``
     - register word address
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``clk_reg``
     - register acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_reg``
     - read data
   * - ``scan_en``
     - 1
     - in
     - both
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - 16
     - in
     - both
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - both
     - scan chain outputs, low in the RTL

Byte k of a 256-bit beat is bits [8k+7:8k]. Multi-byte numbers inside a message are big-endian, and numbers in registers and in the descriptor are plain binary.

Ingress
-------

A beat is transferred on a rising edge of ``clk_core`` at which ``in_valid`` and ``in_ready`` are both high. The matching engine must hold ``in_data`` and ``in_last`` stable while ``in_valid`` is high and ``in_ready`` is low, and may raise or drop ``in_valid`` between beats. It may also drop ``in_valid`` before the beat is transferred, and that beat is then not taken. An event is exactly three beats: the descriptor, body bytes 0 to 31 and body bytes 32 to 63, with ``in_last`` high on the third.

.. list-table:: Descriptor beat
   :header-rows: 1

   * - bits
     - field
   * - [9:0]
     - buy session
   * - [23:16]
     - buy firm
   * - [41:32]
     - sell session
   * - [55:48]
     - sell firm
   * - [66:64]
     - instrument class
   * - all others
     - reserved, ignored

An event is taken only when it arrives whole. A group of beats that ends with ``in_last`` after one or two beats is discarded. A third beat without ``in_last`` is discarded with the two beats before it, and every further beat is discarded up to and including the next beat with ``in_last``. Each discarded group counts once in ``FRAMING_COUNT`` and sets ``STATUS.FRAMING``. Framing starts at a descriptor after every core reset, so the remainder of an event cut by a core reset is discarded as a short group.

``in_ready`` can stay low for any number of cycles when the block's queues are full, and never depends combinationally on ``in_valid``.

Messages
--------

Each event gives from two to six messages, created in this order:

1. the execution report to the buy session, with side ``1`` and the buy firm's fee code;
2. the execution report to the sell session, with side ``2`` and the sell firm's fee code;
3. a drop copy of the buy report to each valid entry of the buy firm's subscription word, entry 0 first;
4. a drop copy of the sell report to each valid entry of the sell firm's subscription word, entry 0 first.

The fee code is the byte of the firm's fee word selected by the event's instrument class. A drop copy carries the side and fee code of the report it copies. A message whose destination session has its enable bit clear is dropped. It takes no sequence number, counts once in ``DROP_COUNT`` and is never sent. Every other message takes the current value of its destination session's sequence word as its MsgSeqNum, and the word is then incremented. In A0 the word wraps from 2^32-1 to 0. In B0 it wraps from 2^32-1 to 1, so that no message takes the number 0 by an increment. A sequence write of 2^32-1 is stored unchanged, and the message that takes it leaves the word at 1.

A session's messages are numbered in the order in which their events were taken, and within an event in the order of the list above.

The buy and sell session can be equal (a self-match), and the buy and sell firm can be equal (an internal cross). Such messages are numbered in the order of the list above, so a self-match gives the buy report number N and the sell report N+1.

Message format
~~~~~~~~~~~~~~

A message is 96 bytes sent as three beats, bytes 0 to 31 first. S and T are the lengths of the destination session's SenderCompID and TargetCompID, taken from its header template.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - value
   * - 0 to 7
     - BeginString
     - ``FIXT.1.1`` in ASCII
   * - 8
     - BodyLength
     - 72 + S + T, the bytes from 9 up to the checksum
   * - 9
     - MsgType
     - ``8`` (0x38)
   * - 10 to 13
     - MsgSeqNum
     - big-endian
   * - 14
     - fee code
     - from the fee table
   * - 15
     - side
     - ``1`` (0x31) buy or ``2`` (0x32) sell
   * - 16
     - flags
     - bit 7 set for a drop copy, bits 6:4 S, bit 3 zero, bits 2:0 T
   * - 17 to 16+S
     - SenderCompID
     - template bytes 0 to S-1
   * - 17+S to 16+S+T
     - TargetCompID
     - template bytes 7 to 6+T
   * - 17+S+T to 80+S+T
     - body
     - the event's 64 body bytes in order
   * - 81+S+T
     - CheckSum
     - sum of bytes 0 to 80+S+T, modulo 256
   * - 82+S+T to 95
     - padding
     - zero

S is the number of bytes before the first NUL among template bytes 0 to 6, or 7 if there is none. T is found the same way among bytes 7 to 13. A length of zero is sent as one, so that a CompID that starts with NUL is sent as a single NUL byte. The body therefore starts at one of 13 offsets, from 19 to 31.

Egress
------

Each port carries whole messages. A beat is transferred on a rising edge at which ``eg{p}_valid`` and ``eg{p}_ready`` are both high. The block holds ``eg{p}_data``, ``eg{p}_first``, ``eg{p}_last`` and ``eg{p}_session`` stable while ``eg{p}_valid`` is high and ``eg{p}_ready`` is low, and drops ``eg{p}_valid`` only after a transfer or for a core reset. The three beats of a message leave in order on one port, with ``eg{p}_first`` on the first and ``eg{p}_last`` on the third, and no beat of another message comes between them on that port. ``eg{p}_valid`` can be low between the beats of a message.

Any message can leave on any port. The order of messages to different sessions is free. For each session, first beats are transferred in the order in which the block gave the messages their numbers, which is MsgSeqNum order except across a wrap or a sequence write: a message starts only after the first beat of the session's previous message has been transferred, at the earliest on the next edge. The next message of a session can therefore start on another port while the previous one is still in progress, and the transmit engines must order a session's messages by the same rule. A port can hold a first beat with ``eg{p}_valid`` low until the session's previous first beat has been transferred on another port, and the later beats of that port wait behind it, so a port held not ready can hold the later messages of every session on the other ports for as long. Every ``eg{p}_valid`` is driven from flops of its own port and never depends combinationally on an ``eg{q}_ready``. ``eg{p}_ready`` can be held low for any time. No message is lost by back-pressure, and the block stops taking events when its queues are full.

Feed pass-through
-----------------

``feed_out`` equals ``feed_in`` as sampled two ``clk_core`` edges earlier, in every cycle. Neither reset affects it. It has no enable and no valid bit.

Register port
-------------

The register port uses a four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The block performs the access and raises ``reg_ack``. The host then drops ``reg_req``, and the block drops ``reg_ack``. The block samples ``reg_write``, ``reg_addr`` and ``reg_wdata`` at the second rising edge of ``clk_reg`` after the host raises ``reg_req``. The host holds them stable from raising ``reg_req`` through that edge, and later changes are ignored until the next access. A request raised within two ``clk_reg`` cycles after ``rst_reg_n`` rises is sampled later, because the port is still leaving reset, so the host holds its fields until ``reg_ack`` rises. The host raises the next ``reg_req`` only after ``reg_ack`` has fallen. After a read, ``reg_rdata`` holds the read data from the cycle ``reg_ack`` rises until the next read is acknowledged. A write leaves ``reg_rdata`` unchanged. At the specified clock periods every access is acknowledged within 16 ``clk_reg`` cycles of ``reg_req`` rising, whatever the traffic, and ``reg_ack`` falls within 6 ``clk_reg`` cycles of ``reg_req`` falling.

Registers
~~~~~~~~~

Addresses are word addresses. A read of an unlisted address returns zero, and a write to it or to a read-only register is acknowledged and has no effect. Bits that a register does not name read as zero. ``ID`` reads the same value in A0 and B0, and software knows the revision from the part.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 
     - 0x45524701
   * - 0x01
     - ``STATUS``
     - RW1C
     - see below
     - bit 0 ``CORE_RESET``, bit 1 ``LOST_OVERWRITE``, bit 2 ``FRAMING``, bit 3 ``DEAD_SUBSCRIPTION``, others zero
   * - 0x02
     - ``COMMAND``
     - WO
     - 
     - writing bit 0 (``CLEAR_LOST``) clears every lost-record entry, ``STATUS.CORE_RESET`` and ``STATUS.LOST_OVERWRITE``, except after a core reset that ``STATUS`` has not been read since (see Resets); reads as zero
   * - 0x04
     - ``TABLE_INDEX``
     - RW
     - not reset
     - bits [17:16] table (0 sequence, 1 template, 2 subscription, 3 fee), bits [9:0] session or, for tables 2 and 3, firm in bits [7:0], with bits [9:8] kept and ignored
   * - 0x05
     - ``TABLE_COMMAND``
     - WO
     - 
     - 1 reads the entry into ``TABLE_DATA0`` to ``TABLE_DATA3``, 2 writes them to the entry, other values do nothing; reads as zero
   * - 0x08 to 0x0B
     - ``TABLE_DATA0`` to ``TABLE_DATA3``
     - RW
     - not reset
     - staging word, bits [31:0] in ``TABLE_DATA0`` up to [127:96] in ``TABLE_DATA3``
   * - 0x10
     - ``EVENT_COUNT``
     - RO
     - 0
     - events taken by expansion, wrapping
   * - 0x11
     - ``MESSAGE_COUNT``
     - RO
     - 0
     - messages whose last beat was transferred, wrapping
   * - 0x12
     - ``DROP_COUNT``
     - RO
     - 0
     - messages dropped for a disabled session, wrapping
   * - 0x13
     - ``FRAMING_COUNT``
     - RO
     - 0
     - discarded beat groups, counted when framing takes their beats, wrapping
   * - 0x20
     - ``LOST_COUNT``
     - RO
     - not reset
     - number of valid lost-record entries, 0 to 32
   * - 0x21
     - ``LOST_INDEX``
     - RW
     - not reset
     - bits [4:0] entry to read
   * - 0x22
     - ``LOST_SESSION``
     - RO
     - not reset
     - bit 31 entry valid, bits [9:0] session of entry ``LOST_INDEX``
   * - 0x23
     - ``LOST_SEQUENCE``
     - RO
     - not reset
     - MsgSeqNum of entry ``LOST_INDEX``

The counters are cleared by a core reset. ``STATUS.FRAMING`` is cleared by a core reset. ``STATUS.CORE_RESET`` is set by every core reset and is not cleared by it. ``STATUS.LOST_OVERWRITE`` and the lost record are not cleared by a core reset. ``STATUS.DEAD_SUBSCRIPTION`` is reserved for the B stepping: in A0 it reads as zero and writing one to it has no effect. In B0 it is set when a drop copy is dropped because its destination session is disabled, and cleared by a core reset or by writing one to it. A report dropped for a disabled session does not set it. Writing one to a ``STATUS`` bit clears it, and a set that coincides with the write wins. Writing one to ``CORE_RESET`` or ``LOST_OVERWRITE`` has no effect after a core reset until ``STATUS`` has been read, as for ``CLEAR_LOST``.

``EVENT_COUNT`` counts an event when expansion takes it, and ``FRAMING_COUNT`` and ``STATUS.FRAMING`` count a discarded group when framing takes its beats. Both can therefore lag the ingress transfers while the event slots wait on stalled egress ports, and both are exact once the block is idle.

Tables
~~~~~~

Each table entry is reached through ``TABLE_INDEX``, the staging word and ``TABLE_COMMAND``. A ``TABLE_COMMAND`` write is acknowledged only once the table access is done, so the next read of the staging word returns the entry. A table read fills the staging word and sets its unused words to zero.

.. list-table::
   :header-rows: 1

   * - table
     - index
     - entries
     - staging word
   * - 0 sequence
     - session
     - 1,024
     - bits [31:0] the session's next MsgSeqNum
   * - 1 template
     - session
     - 1,024
     - byte k is template byte k: bytes 0 to 6 SenderCompID, 7 to 13 TargetCompID, both NUL-padded, byte 14 flags with bit 0 the session enable, byte 15 kept as written
   * - 2 subscription
     - firm
     - 256
     - bits [9:0] entry 0 session, bit 15 entry 0 valid, bits [25:16] entry 1 session, bit 31 entry 1 valid, bits [63:32] kept as written
   * - 3 fee
     - firm
     - 256
     - byte c is the fee code for instrument class c, c = 0 to 7

Table contents are not reset and are undefined after power-up. Every bit of an entry is kept as written and read back, including those the block does not use (template byte 14 bits [7:1], subscription bits [14:10] and [30:26]). Bits of the staging word beyond a table's width are ignored on a write.

Table accesses during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table access is performed atomically at one point in the order of the table's reads by traffic. The outcomes are the following.

* A sequence write of V to a session with messages in flight: each message numbered before the write keeps its number, and the next message after the write takes V. The write is never lost to a message numbered before it.
* A sequence read returns the next number as of its own point in the order, counting every message numbered before it.
* A template write: each message carries either the whole old template or the whole new one, and every message numbered after the write is acknowledged carries the new one.
* A subscription or fee write: each event uses either the whole old word or the whole new one, and every event taken after the write is acknowledged uses the new one.

Where the order between a table access and a message is not fixed by these rules, either order is correct.

Resets
------

Both resets are asserted asynchronously and act synchronously inside the block. Each must be held low for at least its minimum length while its clock runs, and the block starts from an undefined state at power-up.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles
     - every event and message in flight, the counters, ``STATUS.FRAMING``, ``STATUS.DEAD_SUBSCRIPTION``
     - the tables, with every sequence update already made, the staging word, ``TABLE_INDEX``, ``LOST_INDEX``, the lost record, ``STATUS.CORE_RESET`` (which it sets), ``STATUS.LOST_OVERWRITE``, the register-port side, the feed pass-through
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - the register handshake on the ``clk_reg`` side, ``reg_ack``
     - everything in ``clk_core``

``in_ready`` falls within 2 ``clk_core`` cycles of ``rst_core_n`` falling and every ``eg{p}_valid`` within 3, and they stay low until it rises. ``in_ready`` rises within 8 cycles after ``rst_core_n`` rises, and a beat offered in the first cycle after the reset is taken as the first beat of an event. ``reg_ack`` falls within 3 ``clk_reg`` cycles of ``rst_reg_n`` falling and stays low until it rises. The host holds ``reg_req`` low while ``rst_reg_n`` is low and raises it again for a new access after the reset, because a request held high through the reset is performed once more after it. A request raised in the first ``clk_reg`` cycle after ``rst_reg_n`` rises is performed normally.

A core reset discards every message that has a number and whose last beat has not been transferred, including one cut after its first beat. Its session and number go to the lost record, and the host fills the gaps from there. An event taken by the block whose messages are not yet numbered is discarded without a record. A sequence number already given to a message is never given again, because every sequence update made before the reset reaches the table before the reset clears the block.

The lost record holds 32 entries. Each numbered message occupies one entry, chosen by the block, until its last beat is transferred. When a core reset acts, every occupied entry is copied to the record. An entry copied over a record entry that is still valid sets ``STATUS.LOST_OVERWRITE``, and the older loss in that entry is then no longer recorded. With the bit set, the host must read the sequence word of every session that had traffic and resynchronize those sessions instead of filling single gaps. The record, ``STATUS.CORE_RESET`` and ``STATUS.LOST_OVERWRITE`` are undefined after power-up, so the host must clear them after the power-up reset and before it enables any session.

A core reset also blocks every clear of the record, of ``STATUS.CORE_RESET`` and of ``STATUS.LOST_OVERWRITE`` until the host reads ``STATUS`` after the reset has ended. A clear written before that read, including one cut by the reset and performed after it, is acknowledged and has no effect. A loss report therefore stays until the host has read ``STATUS`` after the reset that made it. The host reads the record as follows.

1. Read ``STATUS``. If ``CORE_RESET`` and ``LOST_OVERWRITE`` are both clear, stop.
2. Read ``LOST_COUNT`` and every valid entry, and fill the gaps, or resynchronize the sessions if ``LOST_OVERWRITE`` is set.
3. Write ``COMMAND.CLEAR_LOST``.
4. Read ``STATUS``. If ``CORE_RESET`` is set, a core reset acted after step 1 and the clear had no effect, so continue from step 2. The entries already filled are still in the record and are filled again.

A register access is performed exactly once. An access cut by a core reset is either completed before the reset and acknowledged with its correct data, or performed after the reset ends, with ``reg_req`` still high. An access cut by a register-port reset is abandoned by the ``clk_reg`` side. It has then been performed once or not at all, and the host must read the affected register to find out which.

Power-up sequence
~~~~~~~~~~~~~~~~~

1. Assert both resets together for at least their minimum lengths with both clocks running.
2. Read ``STATUS``, then write ``COMMAND.CLEAR_LOST``.
3. Load the fee, subscription, sequence and template tables, with each session's enable bit set last.
4. Start traffic.

Throughput and latency
----------------------

The block takes one event with full fan-out (six messages) every 5 ``clk_core`` cycles in steady state with four lanes, when all egress ports are ready and no bank conflict occurs. A bank conflict is an event that puts three or more messages on one sequence bank (session bits [1:0]), since each message costs a read and a write and a bank serves five accesses in five cycles. Events with fewer messages are taken at least as fast.

The report latency is at most 11 cycles without bank conflicts. It is counted from the edge at which the descriptor beat is transferred, with the body beats following on the next two edges, to the edge after which ``eg{p}_valid`` first shows the first beat of the first report that the event sends, with every egress port ready. When the buy report is dropped for a disabled session, the sell report is that report. The limit is shown on a block that holds no other event, and at one full fan-out event every 5 cycles on the testbench's streams: the rated stream, whose sessions and firms are drawn at random, the adversarial streams, in which each event's first report goes to a session that took two drop copies of the previous event, and events whose buy report is dropped. No bound is derived for every stream without bank conflicts, so the limit is shown on these streams only.

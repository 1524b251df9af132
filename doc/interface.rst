Dabke-VCM interface
===================

This is what is seen at the ports and registers of ``dabke_vcm``, with the outcome wherever two requests meet. The frame format, the data flow and the retransmission rules are in the specification (``doc/plan.rst``, "Dabke-VCM specification").

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 118.75 MHz, from the terminal
   * - ``clk_ingress``
     - in
     - 1
     - 
     - ingress clock, 100 MHz, from the router
   * - ``clk_reg``
     - in
     - 1
     - 
     - register-port clock, 25 MHz, from the payload controller
   * - ``rst_core_n``, ``rst_ingress_n``, ``rst_reg_n``
     - in
     - 1 each
     - asynchronous
     - active-low resets of the three domains
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - per chain
     - scan chains
   * - ``srcK_valid``
     - in
     - 1
     - ``clk_ingress``
     - source K (0 to 3) offers a beat
   * - ``srcK_ready``
     - out
     - 1
     - ``clk_ingress``
     - the block takes a beat of source K
   * - ``srcK_data``
     - in
     - 64
     - ``clk_ingress``
     - beat data, byte 0 in [63:56]
   * - ``srcK_bytes``
     - in
     - 3
     - ``clk_ingress``
     - valid bytes minus one (leading bytes of the word)
   * - ``srcK_eop``
     - in
     - 1
     - ``clk_ingress``
     - last beat of a packet
   * - ``tx_pull``
     - in
     - 1
     - ``clk_core``
     - frame strobe from the terminal
   * - ``tx_data``
     - out
     - 64
     - ``clk_core``
     - frame word
   * - ``tx_valid``
     - out
     - 1
     - ``clk_core``
     - ``tx_data`` holds a frame word
   * - ``tx_sof``
     - out
     - 1
     - ``clk_core``
     - ``tx_data`` holds word 0 of a frame
   * - ``clcw_valid``
     - in
     - 1
     - ``clk_core``
     - ``clcw_data`` holds a CLCW
   * - ``clcw_data``
     - in
     - 32
     - ``clk_core``
     - CLCW from the return-link decoder
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - register request (four-phase)
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``clk_reg``
     - register index
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - acknowledge (four-phase)
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high after a read; a write leaves it unchanged

Every output is driven by a register, except ``scan_out`` in functional mode (held at 0).

Ingress
-------

A beat transfers at a rising edge of ``clk_ingress`` where ``srcK_valid`` and ``srcK_ready`` are both high. ``srcK_ready`` may fall with no regard to ``srcK_valid``, and the source keeps its beat until it transfers. A packet is one or more beats, the last with ``srcK_eop``, and is 7 to 65,542 bytes long. Only the last beat may carry fewer than eight bytes. ``srcK_ready`` is low during a reset of either the core or the ingress domain and until the buffer's flush handshake has finished. At the rated clocks it rises at most 0.14 us after a core reset ends. After an ingress reset it rises within 0.16 us, or up to 1.13 us when a frame of the VC is latched just before the reset falls or in the four core cycles after it, since the flush waits for that frame's reads before its eight cycles of hold. After ``rst_ingress_n`` the source must start with a packet's first beat. After ``rst_core_n`` alone, beats of a packet that was cut are taken and discarded up to and including its end-of-packet beat.

Frame output
------------

Each cycle in which ``tx_pull`` is sampled high is a strobe. A strobe sampled at edge 0 is accepted when no strobe was accepted at edges -127 to -1, and then word k of the frame is on ``tx_data`` with ``tx_valid`` high from edge 8 + k to edge 9 + k, for k = 0 to 127, and ``tx_sof`` is high with word 0. The terminal captures word 0 at edge 9 and one word each cycle after it. A strobe that is not accepted changes nothing but the ``STROBE_IGNORED`` counter. With no frame in progress ``tx_valid`` and ``tx_sof`` are 0 and ``tx_data`` is 0.

The first strobe after reset is accepted. The frame sent is the scheduler's choice as registered at edge 0.

CLCW
----

A CLCW transfers at a rising edge of ``clk_core`` with ``clcw_valid`` high. Fields, most significant bit first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Used
   * - 31
     - control word type
     - must be 0
   * - 30:29
     - CLCW version number
     - ignored
   * - 28:26
     - status field
     - ignored
   * - 25:24
     - COP in effect
     - must be 01
   * - 23:18
     - VCID
     - must be 0
   * - 17:16
     - spare
     - ignored
   * - 15
     - no RF available
     - ignored
   * - 14
     - no bit lock
     - ignored
   * - 13
     - lockout
     - holds VC 0
   * - 12
     - wait
     - holds VC 0
   * - 11
     - retransmit
     - starts a replay
   * - 10:9
     - FARM-B counter
     - ignored
   * - 8
     - spare
     - ignored
   * - 7:0
     - report value N(R)
     - acknowledges frames before N(R)

CLCWs may arrive in consecutive cycles. Each is processed in order. The rules are in the specification, under Retransmission.

Register port
-------------

The controller raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds all four until ``reg_ack`` is high. It then drops ``reg_req`` and waits for ``reg_ack`` to fall before it raises the next request. For a read, ``reg_rdata`` is valid from the edge at which ``reg_ack`` rises until ``reg_ack`` falls. An access is performed exactly once per handshake, in ``clk_core``, between the rise of ``reg_req`` and the rise of ``reg_ack``. With ``clk_core`` at its rated frequency, ``reg_ack`` rises at the fifth rising ``clk_reg`` edge after ``reg_req`` rises and falls at the fifth after ``reg_req`` falls, so a controller that samples ``reg_ack`` at its own edges sees each change one edge later. A controller sets its time-out from these.

Registers
---------

``reg_addr`` is a register index. Writes to read-only or unused indices are ignored, and unused indices read 0. Reset values apply after ``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0x4456_4D01
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000_000F
     - [3:0] VC enable; a disabled VC keeps buffering. CTRL holds back new and fill frames; a replay of VC 0 goes out while VC 0 is disabled
   * - 0x02
     - ``SCID``
     - RW
     - 0
     - [15:0] spacecraft ID
   * - 0x03
     - ``OCF``
     - RW
     - 0
     - [31:0] operational control field
   * - 0x04-0x07
     - ``WEIGHT0``-``WEIGHT3``
     - RW
     - 1
     - [7:0] round-robin weight of VC 0 to 3; 0 counts as 1
   * - 0x08-0x0B
     - ``FILL_TIMER0``-``FILL_TIMER3``
     - RW
     - 0
     - [15:0] fill timer in units of 128 core cycles; 0 is off
   * - 0x0C
     - ``RTX_TIMEOUT``
     - RW
     - 16
     - [7:0] latched frames without a VC 0 frame before a replay from V(A); 0 is off
   * - 0x10
     - ``MASTER_COUNT``
     - RO
     - 0
     - [31:0] frames sent, every kind
   * - 0x11
     - ``VC_COUNT0``
     - RO
     - 0
     - [7:0] V(S)
   * - 0x12-0x14
     - ``VC_COUNT1``-``VC_COUNT3``
     - RO
     - 0
     - [7:0] frame count of VC 1 to 3, the count that the VC's next frame will carry
   * - 0x15
     - ``IDLE_COUNT``
     - RO
     - 0
     - [15:0] idle frames sent
   * - 0x16
     - ``STROBE_IGNORED``
     - RO
     - 0
     - [15:0] strobes ignored
   * - 0x17
     - ``CLCW_IGNORED``
     - RO
     - 0
     - [15:0] CLCWs ignored
   * - 0x18
     - ``RTX_STATUS``
     - RO
     - 0
     - [7:0] V(S), [15:8] V(A), [23:16] replay pointer, [24] replay running, [25] lockout, [26] wait, [27] store full; [23:16] is free while [24] is 0
   * - 0x19
     - ``VC_STATUS``
     - RO
     - 0
     - [3:0] ready for a new frame, [7:4] ready for a fill frame, [11:8] flush in progress
   * - 0x1A
     - ``REPLAY_COUNT``
     - RO
     - 0
     - [15:0] replayed frames sent
   * - 0x1B
     - ``FILL_COUNT``
     - RO
     - 0
     - [15:0] fill frames sent

Bits outside a register's fields read 0 and are ignored on write. Counters wrap. ``MASTER_COUNT`` counts a frame when it is latched, and so does every other frame counter (``VC_COUNT``, ``IDLE_COUNT``, ``REPLAY_COUNT``, ``FILL_COUNT``).

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - register write while the scheduler, segmenter or header reads the register
     - The new value is used from the core cycle after the write is performed. A frame already latched keeps the ``SCID`` and ``OCF`` it latched.
   * - counter read in a cycle in which it counts
     - The read returns the value before that cycle's increment.
   * - CLCW sampled at the edge at which a strobe is sampled
     - It is processed before that strobe's frame is latched, so a report of V(S) + 1 is outside the window, and a retransmit request sampled at the strobe of a replay's last frame is a repeat.
   * - CLCW sampled at the edge after the strobe, in the cycle the frame is latched
     - It is processed after the latch and acts on the next frame. The latched frame is sent as chosen.
   * - CLCW that moves the replay pointer in the cycle a replay frame is latched
     - The latched replay is sent. The pointer then moves to the later of the next frame and N(R).
   * - strobe during a frame
     - Ignored and counted if fewer than 128 cycles after the accepted strobe. Otherwise accepted, and the new frame follows with no gap or overlap.
   * - strobe in the first cycle after a core reset ends (the third ``clk_core`` edge after ``rst_core_n`` rises)
     - Accepted. An idle frame is sent, since no VC is ready yet. A strobe at the first or second edge is not seen, since the core is still in reset.
   * - ``rst_reg_n`` during a handshake
     - The access is performed once with its true address and data, or not at all. No other register changes.
   * - ``rst_core_n`` during a register handshake
     - An access not yet acknowledged when the reset ends is performed after it, in the reset bank. An access acknowledged before the reset ends was performed before the reset, returns that access's word, is not performed again and may be cleared by the reset, so the controller must write the configuration again after every core reset.
   * - ``rst_core_n`` during a frame
     - ``tx_valid`` falls at once and the frame is cut. The next accepted strobe starts a new frame.
   * - ``rst_ingress_n`` during a frame
     - The frame completes. The VCs are emptied after it.
   * - read and write of one store macro in one cycle
     - Never happens. Writes of a new VC 0 frame are delayed by one cycle when a replay read would meet them.
   * - two packet ends in one output word
     - Both are handled. Packets are at least 7 bytes long, so a word holds at most two ends.

Derivative with 8 KB channel buffers
------------------------------------

``dabke_vcm_8k`` has the ports, port timing, rules and register map of ``dabke_vcm``, with ``clk_core`` at 118.75 MHz only. It differs in the size of each VC's buffer, in when ``srcK_ready`` falls after a core reset, which it takes from the 143.75 MHz grade, and in when buffer space is given back to a source.

.. list-table::
   :header-rows: 1

   * - Item
     - ``dabke_vcm``
     - ``dabke_vcm_8k``
   * - buffer of each VC
     - 4 KB
     - 8 KB
   * - ``srcK_ready`` after ``rst_core_n`` is asserted
     - low from the third ``clk_ingress`` edge, up to 30 ns
     - low from the second ``clk_ingress`` edge, up to 20 ns
   * - ``srcK_ready`` is driven by
     - a register
     - a register ANDed with the run state of the buffer's flush handshake, which two ``clk_ingress`` registers give
   * - buffer words released while a VC goes out in back-to-back frames
     - none until the VC misses a strobe
     - behind the read in progress
   * - free end-FIFO entries that ``srcK_ready`` needs
     - 4
     - 2, and 1 more for each packet end in flight (at most 4)

The end FIFO keeps its 48 entries, and ``srcK_ready`` still needs 4 free words. The derivative counts the packet ends in flight, so one-beat packets still find 4 free entries, while long packets may fill 46 of the 48. With short packets the end FIFO fills first, and ``srcK_ready`` falls with buffer space left (the integration notes give the packet lengths for which the 8 KB holds). No register reports a buffer level or pointer, and the register map is unchanged. ``ID`` reads 0x4456_4D01 in both, so software cannot tell the two apart.

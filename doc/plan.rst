Dabke-VCM specification
=======================

Dabke-VCM is the USLP virtual-channel multiplexer and transfer-frame generator of the payload data-handling SoC. It takes space packets from four sources, buffers them by virtual channel (VC), and sends fixed 1,024-byte USLP transfer frames to the optical terminal at one 64-bit word per core cycle. The block is closed flat as one level, ``dabke_vcm``, on IHP SG13G2 at 118.75 MHz, with ten SRAM macros. The kit update that follows the frozen database is taken by ECO.

This document is the specification. Ports and registers, with the outcome of every collision, are in the interface specification (``doc/interface.rst``, "Dabke-VCM interface"). Words are 64 bits, and byte 0 of a word is bits [63:56].

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Source
     - Logic
   * - ``clk_core``
     - 8.421 ns
     - optical terminal
     - scheduler, segmenter, header, FECF, output, retransmit, register bank, read side of the VC buffers
   * - ``clk_ingress``
     - 10.0 ns
     - packet router
     - four ingress units, write side of the VC buffers and end FIFOs
   * - ``clk_reg``
     - 40.0 ns
     - payload controller
     - register-port interface

The three clocks are mutually asynchronous. No clock is divided or generated inside the block. In ``shift`` every clock runs at 40 ns with ``scan_en`` and ``test_mode`` at 1; in ``func`` both are 0.

Each domain has an active-low reset, asserted asynchronously and released through a two-flop reset synchronizer (``vcm_reset_sync``) in its own domain. ``test_mode`` bypasses the synchronizers so that scan controls the resets directly.

A domain's reset ends at the second rising edge of its clock after its pin rises, when the synchronizer releases it. The first transfer that the domain can take is at the third rising edge after the pin rises. Until then every port of the domain is in reset and takes nothing: a strobe or register request is not seen, and ``srcK_ready`` is low.

A reset of one domain reaches another domain only through a synchronizer. Its effect there is a synchronous clear or mask, never an asynchronous one.

.. list-table:: Effect of each reset applied alone
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domains
     - Minimum length
   * - ``rst_core_n``
     - Scheduler, frame controller, segmenter, header, FECF, retransmit state and store contents, register bank (back to reset values), read side of every VC buffer. A frame on ``tx_data`` stops at once and ``tx_valid`` falls.
     - Every VC buffer is emptied through the flush handshake. The ingress units drop their packing state. A source that was inside a packet has the rest of that packet discarded, up to and including its end-of-packet beat. ``src*_ready`` stays low until both sides agree again.
     - 8 cycles of ``clk_ingress`` and 2 cycles of ``clk_reg`` (80 ns)
   * - ``rst_ingress_n``
     - Ingress units, including their packet-position flag, and the write side of every VC buffer and end FIFO.
     - The core masks every VC's readiness within three core cycles. A frame already latched from a VC completes from the data in the macros. After it ends, that VC's read side is cleared. The router must restart each source at a packet's first beat.
     - 8 cycles of ``clk_ingress`` (80 ns)
   * - ``rst_reg_n``
     - Register-port interface. The request to the core falls. The address, write-enable and data holding registers have no reset.
     - None. An access in flight completes once with its true word, or not at all. After the reset no new request is raised until the synchronized acknowledge reads 0.
     - 4 cycles of ``clk_reg`` (160 ns)

The minimum lengths cover the two-stage reset synchronizer of the slowest clock that each reset must clear, the two-stage reset-state synchronizer in the other domain, the register port's acknowledge synchronizer, and one cycle of margin. A shorter pulse is outside the specification: its effect may be partial.

Ports
-----

The port list, budgets and protocols are in the interface specification. In short:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget
   * - ingress, sources 0 to 3 (``srcK_*``)
     - north
     - ``clk_ingress``
     - 4.0 ns in and out
   * - frame output (``tx_*``)
     - south
     - ``clk_core``
     - 3.4 ns in and out
   * - CLCW (``clcw_*``)
     - east
     - ``clk_core``
     - 4.6 ns in
   * - register port (``reg_*``)
     - west
     - ``clk_reg``
     - 16 ns in and out
   * - clocks, resets, scan (``clk_*``, ``rst_*_n``, ``scan_*``, ``test_mode``)
     - west
     - none
     - 16 ns in ``shift``

Source k feeds VC k. VC 0 (mass-memory playback) is sequence-controlled. VCs 1 to 3 are expedited.

Frame format
------------

Every frame is 1,024 bytes, sent as 128 words.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Word
     - Content
   * - 0-6
     - 0
     - USLP primary header, VC frame count length 1
   * - 7
     - 0
     - VC frame count (N(S) for VC 0)
   * - 8-10
     - 1
     - transfer frame data field (TFDF) header
   * - 11-1017
     - 1-127
     - data zone, 1,007 bytes (5 in word 1, 8 in words 2 to 126, 2 in word 127)
   * - 1018-1021
     - 127
     - operational control field (OCF)
   * - 1022-1023
     - 127
     - frame error control field (FECF)

Primary header fields, most significant bit first:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Value
   * - transfer frame version number
     - 4
     - 1100 (USLP)
   * - spacecraft ID
     - 16
     - ``SCID`` register
   * - source or destination flag
     - 1
     - 0
   * - VCID
     - 6
     - the VC (0 to 3), or 63 for an idle frame
   * - MAP ID
     - 4
     - 0
   * - end of frame primary header flag
     - 1
     - 0
   * - frame length
     - 16
     - 1023
   * - bypass/sequence control flag
     - 1
     - 0 for VC 0, 1 for VCs 1 to 3 and idle frames
   * - protocol control command flag
     - 1
     - 0
   * - spare
     - 2
     - 00
   * - OCF flag
     - 1
     - 1
   * - VC frame count length
     - 3
     - 001
   * - VC frame count
     - 8
     - see below

The VC frame count of VC 0 is its sequence number N(S). VCs 1 to 3 each count their own frames modulo 256. An idle frame carries the low byte of the idle-frame count. Each count is the number of earlier frames of its VC (for an idle frame, of earlier idle frames) modulo 256, so the first frame carries 0. A replayed frame repeats its stored header unchanged.

The TFDF header of a packet frame is construction rule 000 and UPID 00000 (byte 8 = 0x00), then the 16-bit first-header pointer (FHP). The FHP is the offset within the data zone of the first packet header that starts in this frame, or 0xFFFF if none starts. An idle frame has byte 8 = 0xFF, FHP = 0xFFFF and a data zone of the idle byte 0x55.

The OCF carries the ``OCF`` register as it stood when the frame was latched. It is regenerated on replay. The FECF is CRC-16-CCITT (polynomial 0x1021, initial value 0xFFFF, most significant bit first, no final inversion) over bytes 0 to 1021, with its high byte in byte 1022.

Idle packets
~~~~~~~~~~~~

An idle packet is a space packet with APID all ones. Its bytes are 0x07, 0xFF, 0xC0, 0x00, then the 16-bit packet data length (total length minus 7), then the idle byte 0x55 to its end. Its total length is at least 7 bytes. Idle packets appear in two places: at the end of a fill frame's data zone, and after a residue in ingress (see below).

Data flow
---------

Ingress packing
~~~~~~~~~~~~~~~

Each ``vcm_ingress`` registers its source's beat at the north edge and packs the valid bytes contiguously into its VC buffer, so each buffer word carries eight data bytes. ``srcK_bytes`` is the number of valid bytes minus one, valid bytes are the leading bytes of the word, and only the end-of-packet beat may carry fewer than eight. A packet is at least 7 bytes long. Bytes of a short end beat that do not fill a word (the residue, 1 to 7 bytes) wait in a holding register and are completed by the next packet.

Each packet pushes one entry into the VC's end FIFO when its end-of-packet beat is accepted. The entry is the byte offset just past the packet's last byte, modulo 8,192 (12 bits plus a wrap bit). The buffer's write pointer that the core sees counts whole words only.

A packet is complete when its end entry is published and the written words cover its last byte. If a residue has waited ``RESIDUE_WAIT`` (64) ingress cycles in which the source offered no beat, the ingress appends an idle packet of 7 to 14 bytes that ends on a word boundary, and pushes its end entry. The ingress appends the pad when the source has offered no beat at any of the 65 ingress edges after the end-of-packet beat. A pad that finds no room waits for it, and is not written if the source offers a beat first; the next packet then completes the residue. The last packet of a burst then becomes complete. The pad length is 7 for a residue of 1 byte and 16 minus the residue for 2 to 7 bytes.

``srcK_ready`` is registered. It is high only when the buffer has at least 4 free words and the end FIFO at least 4 free entries, no pad is being written, and the buffer's flush handshake is in the run state. Four beats can be in flight between the ready register and the packer, and each can end a packet, which sets the entry margin.

Each ingress keeps a packet-position flag (inside a packet or between packets) that only ``rst_ingress_n`` clears. While a flush clears the buffer, a source that was inside a packet has the rest of that packet discarded, up to and including its end-of-packet beat, so the first bytes in the emptied buffer always start a packet.

VC buffers and crossings
~~~~~~~~~~~~~~~~~~~~~~~~

Each ``vcm_vc_buffer`` holds 4 KB as two 512x32 two-port macros (``u_ram_lo`` for bits [31:0], ``u_ram_hi`` for [63:32]). Port A writes in ``clk_ingress``, port B reads in ``clk_core``. The end FIFO ``u_end_fifo`` has ``END_FIFO_DEPTH`` entries of 13 bits in flip-flops written in ``clk_ingress`` and read in ``clk_core``.

Pointers cross as Gray codes through four-stage synchronizers. The flush handshake flags and the reset states cross through two-stage synchronizers, so a mask always arrives at least one cycle before a cleared pointer. FIFO entries cross as qualified data under the synchronized write pointer.

The macros' write-port inputs (enable, address and data) are registers without an asynchronous clear, so an ingress reset changes them only at a ``clk_ingress`` edge, and a reset at any moment writes a word at its own address or nothing. The write pointer clears one cycle after the flush, from a registered copy of it, so that the reset's own edge never reaches the address bits.

The ingress publishes an end entry at least two ingress cycles before the word pointer that covers the next packet's first byte. The buffer does this by delaying the published word pointer by two ingress cycles. The core therefore never sees data past a packet end before it sees that end.

The core releases buffer words to the ingress behind its reads. The released pointer aims at the first word that the next read of the VC may touch, two words below the committed start at most, and steps toward it by one word per core cycle so that its Gray code changes one bit at a time. The end FIFO's release pointer is its pop pointer, and the walker pops at most one entry per core cycle for the same reason.

Flush handshake
~~~~~~~~~~~~~~~

Each buffer has a core-side state (run, drain, hold) and an ingress-side state (wait, acknowledge, run). The core side drives ``flush`` (high in drain and hold), and the ingress side drives ``ack`` (high in acknowledge).

- A core reset puts the core side in hold at once. An ingress reset, seen through the core's reset-state synchronizer, moves it from run to drain.
- In drain the VC is not ready. When no read of the VC is in progress, its read state is cleared (start 0, owed 0, at a packet start, end FIFO empty) and the core side enters hold.
- In hold the core side waits until it has seen a synchronized ``ack`` with the ingress domain out of reset for 8 cycles, then returns to run. The 8 cycles let the cleared pointers cross the four-stage synchronizers first.
- The ingress side starts in wait after its own reset, and enters wait from run when it sees ``flush``. In wait its pointers, residue and pad state are clear and ``srcK_ready`` is low. Seeing ``flush`` it moves to acknowledge, and seeing ``flush`` fall it moves to run.

Both sides are therefore cleared before either runs again, and ``srcK_ready`` stays low until then.

Readiness and the committed start
---------------------------------

The core side of each buffer keeps the VC's committed start: the byte offset ``S`` of the next frame's first data byte, the idle bytes ``O`` still owed to an idle packet (0 to 6), a flag telling whether ``S`` is a packet start, and the end-FIFO head. When a frame of the VC is latched, the next start is computed and committed at once, so back-to-back frames of one VC never load state that the previous frame has not finished with.

An end-FIFO walker pops, one entry per cycle, every entry at or before ``S``. An end can lie up to 4,100 bytes past ``S``: the next read starts up to ``O + 10`` bytes before ``S``, the buffer holds 4,096 bytes from there, and a residue of up to 7 bytes waits beyond them. The walker runs only while the VC is not ready, so no entry lies more than one zone behind ``S``. It therefore takes an entry as at or before ``S`` when ``(S - entry) mod 8,192`` is below 2,048. An entry equal to ``S`` marks ``S`` as a packet start. The head is then the first packet end after ``S``. The VC is not ready while the walker has entries to pop.

A VC is ready for a new frame when its written words cover a whole data zone from its committed start, that is ``W*8 - S >= 1007 - O`` with ``W`` the synchronized word pointer. The frame then carries ``O`` owed idle bytes and ``D = 1007 - O`` data bytes.

A VC is ready for a fill frame when it is not ready for a new frame, it holds at least one complete packet past ``S``, and either its end FIFO holds ``END_FIFO_DEPTH - 4`` entries or more, or its fill timer has expired. The frame carries the owed bytes, the complete packets buffered (``D`` bytes, up to the last complete packet end), and an idle packet to the end of the zone. The core side compares the two newest ends with ``S`` and the published words, and keeps the newest end that it has found complete until ``S`` moves or the VC is flushed. A new end makes the previous one the second-newest before the delayed word pointer covers it, so without the kept end a VC whose packets arrive faster than its ``FILL_TIMER`` would never count as holding a complete packet for long enough. If fewer than 7 bytes remain after the last complete packet, that idle packet is 7 bytes long and continues into the VC's next frame, which starts with the ``7 - I`` bytes still owed. Without fill frames, a run of short packets fills the end FIFO below one zone, and the VC and its source stall for good.

At the rated clocks, the first strobe that gets a frame is sampled 10 to 12 core cycles after the ingress edge that takes the beat that completes the zone's last word, and at most 12 core cycles after the edge that takes the end of the VC's last complete packet. The time covers the ingress input register and the write enable, two ingress cycles of the delayed word pointer, the four synchronizer stages and their decode, and the readiness and choice registers.

The fill timer of each VC counts in units of 128 core cycles while the VC holds a complete packet past ``S`` but is not ready for a new frame. It restarts when a frame of the VC is latched. It expires when it reaches the ``FILL_TIMER`` register of the VC, and 0 turns it off.

The committed start after a frame of the VC is ``S + D``. The owed bytes after it are ``7 - I`` when the frame ended with an idle packet shorter than 7 bytes (``I`` bytes sent), and 0 otherwise.

First-header pointer
~~~~~~~~~~~~~~~~~~~~

With ``E`` the head (the first end after ``S``) and ``I = 1007 - O - D`` the idle bytes at the end of the zone, the FHP of a new or fill frame is:

- ``O`` when ``O > 0``, because the owed bytes end an idle packet and ``S`` is a packet start;
- 0 when ``S`` is a packet start;
- ``E - S`` when a head is known and ``E - S < D``;
- ``D`` when ``I > 0``, since the idle packet then starts the first header;
- 0xFFFF otherwise.

All of these are known when the frame is latched, so the segmenter settles the FHP in the cycle after the latch and keeps it for the frame. The byte offset is settled in the same cycle. Every word after word 1 consumes exactly eight zone bytes, so the offset of word k is the start offset plus 8(k - 1), and the realignment is one rotation for the whole frame. The one-cycle offset loop of a per-word design therefore reduces to a per-frame constant, and no compare of the end-FIFO head runs per word.

Scheduling
----------

The scheduler registers its choice every core cycle, and a strobe latches the registered choice. In order of priority:

1. A replay of VC 0, when the retransmit unit has one pending and VC 0 is not held by lockout or wait. ``CTRL`` holds back new and fill frames; a replay of VC 0 goes out while VC 0 is disabled.
2. A frame of a VC that is ready for a new or fill frame, enabled in ``CTRL``, and, for VC 0, not held by a full store, lockout or wait. The VCs are served by weighted round robin: the current VC keeps the turn for ``WEIGHT`` frames (0 counts as 1) while it stays ready, and then the turn passes to the next ready VC in the order 0, 1, 2, 3, 0. A turn lasts the ``WEIGHT`` that stands when its first frame is latched. Replayed and idle frames neither count toward a turn nor end it.
3. An idle frame otherwise.

Output pipeline
---------------

The terminal pulls each frame with a one-cycle strobe on ``tx_pull``. Edge 0 below is the core edge at which the strobe is sampled. Every frame kind (new, fill, replay, idle) has one fixed latency: word k is loaded into the output register at edge 8 + k, and the terminal captures word 0 at edge 9. A strobe sampled fewer than 128 cycles after the last accepted one is ignored and counted. With strobes every 128 cycles, the frames follow each other with no gap.

.. list-table:: Edges after the strobe (word k of a new frame)
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - ``tx_pull`` registered at the south edge; the accept decision and the buffer read start go out in the following cycle
   * - 1
     - frame controller latches the choice and the VC's read address register loads the first word A (reads run one word ahead)
   * - 2 + j
     - buffer macro samples the address of read j (j = 0 to 127)
   * - 3 + j
     - read data captured beside the macro pins
   * - 4 + j
     - transport register in the buffer
   * - 5 + j
     - transport register at the centre
   * - 6 + k
     - segmenter output, word k realigned from reads k-1 and k
   * - 7 + k
     - header, TFDF header and FHP merged; replay data from the store joins here
   * - 8 + k
     - OCF and FECF inserted into the output register; store write of word k for VC 0

The first word that the buffer reads is ``A = (S - O - 3) >> 3`` (in bytes modulo 8,192), and word k of the zone takes bytes ``r`` to ``r + 7`` of reads k-1 and k, with ``r = (S - O - 3) mod 8``. Of the 128 read cycles, only those of words below the published word pointer, as the core sees it when the frame's reads start, enable the macros. Port A may be writing any word above that pointer, and the macros have no collision handling. The other cycles leave the macros idle, and their bytes lie past the frame's data, where the segmenter puts idle bytes. A frame's reads end (edge 129) before the next frame's reads begin (edge 130 at the earliest).

A replay reads store word k at edge 5 + k and captures it beside the store macro at edge 6 + k, so it joins at edge 7 + k like every other frame.

Retransmission
--------------

VC 0 is the sequence-controlled channel. Go-back-N is run by ``vcm_retransmit``.

- V(S) is the sequence number for the next new or fill frame of VC 0, modulo 256. V(A) is the oldest unacknowledged frame. At most eight frames are outstanding, and the store is full when ``V(S) - V(A) = 8``.
- A frame of VC 0 with N(S) = n is written into store slot ``n mod 8``. A slot holds 128 words, interleaved by word parity: even words in ``u_store_ram0`` and odd words in ``u_store_ram1``, each at row ``slot*64 + k/2``. The words are stored before the OCF and FECF are inserted.
- A CLCW is a report for VC 0 when its control word type is 0, its COP in effect is 01 and its VCID is 0. Its report value N(R) is accepted when ``(N(R) - V(A)) mod 256 <= (V(S) - V(A)) mod 256``, and then V(A) becomes N(R), which releases every frame before it. Any other CLCW is ignored and counted.
- An accepted report with the retransmit flag set and N(R) not equal to V(S) starts a replay from N(R) when none is running. While a replay is running a repeat request does not restart it. Every accepted report, with or without the retransmit flag, moves the replay pointer forward to N(R) when N(R) is ahead of it (measured from V(A) before the report), so a released frame is never replayed from its freed slot. A replay sends every outstanding frame from its pointer to V(S) - 1 in order, ahead of any new frame, and ends when the pointer reaches V(S).
- Lockout and wait of the last accepted report hold back new and replayed VC 0 frames.
- When frames are outstanding and no VC 0 frame has been sent for ``RTX_TIMEOUT`` latched frames (0 turns this off), a replay from V(A) starts. The count restarts when a VC 0 frame is sent or V(A) moves. A timeout replay starts at edge 3 of the strobe whose frame completes the count. A report sampled at edge 1 or earlier that moves V(A) restarts the count instead; one sampled at edge 2 or later acts on the started replay. Without it, a fade that loses all outstanding frames leaves the receiver reporting N(R) = V(A) with the retransmit flag clear for good, and VC 0 stops although every CLCW arrives.
- A CLCW sampled at edge c affects the choice registered at edge c + 2, so a strobe sampled at edge c + 2 or later sees it. A report that arrives while a frame is latched acts on the next frame.
- Slots are freed between frames. A new VC 0 frame whose strobe follows a replay by 128 cycles or more writes its first word at edge 8, after the replay's last read at edge 132 of the previous frame, so a slot is never reused while it is being read.

Store port sharing
~~~~~~~~~~~~~~~~~~

Writes of word k of a new VC 0 frame fall at edge 8 + k, and replay reads of word k' of the next frame, pulled T cycles later, at T + 5 + k'. A read and a write meet in one cycle when ``k - k' = T - 3``. With T = 128 that difference is odd, so they fall on different macros. When a later strobe would make them meet on one macro, that write and every later write of the frame pass through a one-word register and land one cycle later, which makes the difference odd again. A read and a write therefore never share a macro in one cycle, whatever the strobe spacing.

.. include:: retransmit_model.rst

Register port and crossings
---------------------------

``vcm_reg_port`` registers the port in ``clk_reg`` and runs a four-phase handshake into the core. The address, write enable and data are captured into holding registers when a request starts and are held while the request to the core is high, so they cross as qualified data. ``vcm_regs`` performs the access in the core domain, captures read data into a holding register and raises the acknowledge, and the register port loads ``reg_rdata`` from it under the synchronized acknowledge. When it answers, the register port also raises a done flag to the core, which falls with the request.

A core reset clears the core's acknowledge at once, while the register port's synchronizer may still show it for two ``clk_reg`` edges. An access that the core performed before the reset may therefore be answered while the core is in reset. The read holding register has no reset, so such an answer carries the word of that access. The core performs a request only while its synchronized done flag is low, so it does not perform the answered access again after the reset. An access that the core had not performed is not answered, stays requested through the reset and is performed after it, in the reset bank.

Every crossing in the block is one of:

- a two-stage synchronizer (reset states, handshake flags, register-port request, done flag and acknowledge);
- a four-stage synchronizer on a Gray-coded pointer (buffer word pointers and end-FIFO pointers);
- a qualified word under one of these (end-FIFO entries, register-port address, data and read data).

Each crossing path is bounded in timing by ``set_max_delay`` of 8 ns or less with ``set_false_path -hold``.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. Chains are stitched by location within one clock domain, so no lockup latch is needed, and no chain ends on a synchronizer's first stage. We plan eight chains. Clock gates (``vcm_clock_gate`` around ``sg13g2_slgcp_1``, test enable from ``scan_en``) cover the end-FIFO entries, the counters and the register bank.

Floorplan and clocking
----------------------

The outline is a 4:1 rectangle at 53% starting utilization. The ten macros stand in two rows along the long edges with their pin edges facing a central logic band.

- North row, west to east: VC 0 (lo, hi), store RAM 0, VC 2 (lo, hi), orientation R0.
- South row, west to east: VC 1 (lo, hi), store RAM 1, VC 3 (lo, hi), orientation MX.
- Each VC's logic sits in the band against its own macros' pin edge, with the read capture flops beside the read-data pins. The SRAM output limit of 64 fF allows only about 250 um of wire.
- Ingress pins are on the north edge over the row gaps, the frame output on the south edge beside the centre, the CLCW on the east edge, and the register port, clocks, resets and scan on the west edge.
- The power grid has Metal1 rails and TopMetal1 vertical straps, with supply pins on TopMetal1. Metal5 horizontal straps run over the SRAMs, crossing their Metal4 supply pins in a macro grid. In the logic band the TopMetal1 straps drop to the Metal1 rails through via stacks; Metal5 straps there would lie parallel to the rails and block those stacks, and the static drop without them is about 0.3% per rail. Nothing of the block is on TopMetal2.
- ``clk_core`` and ``clk_ingress`` enter on the west edge, run on a buffered trunk to the centre of the band and branch east and west in balance. ``clk_reg`` stays local to the west end.

Each of the two fast clocks has its own trunk of buffers placed by script along the middle of the band, from its west pin to the centre. From the centre it halves east and west three times to eight taps, and every tap sees the same eight buffers and the same wire length from the pin. The leaf trees are built under the clock gates first and then under the taps, with a fanout of 8 at most (the library's limit). Taps with fewer than 24 sinks join their neighbour, so ``clk_ingress`` has six taps. Early taps are padded with buffers until all are within 0.1 ns of the latest.

The SRAM clock pins hang on the trunk, so the macros are clocked about 1 ns ahead of the registers at the slow corner. The read path from the macro to its capture flops gains that time, and the macros' hold requirement of about 1 ns on address and data is met without hold buffers. The register-to-macro setup paths lose it, and have slack to spare because the address and data registers sit beside the macro pins.

The block is one level, so there is no flat timing across a hierarchy to check.

Clock relation of the end FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill-frame plan of each VC uses the end FIFO's newest entry (``tail``) and the entry before it (``tail2``). ``tail`` is read from the entries at the visible write pointer in every core cycle. ``tail2`` is a register that takes the old ``tail`` whenever the visible pointer moves, so it holds the entry before the newest only while that pointer moves by at most one step per core cycle. The end FIFO therefore needs ``clk_core`` to be faster than ``clk_ingress``.

The write pointer moves at most one step per ingress cycle, and each step changes one bit of its Gray code. The code crosses through the four-stage ``u_wr_sync``. Its later stages and the decode register only delay the sampled code, so the visible pointer steps twice in one core cycle exactly when one core edge at the first stage sees neither of two code changes and the next edge sees both. That needs two changes launched one ingress cycle apart to arrive within ``T_core + w`` of each other, and they arrive at least ``T_ingress - S`` apart. The relation is therefore

    ``T_ingress - T_core > S + w``

where:

- ``T_ingress`` is the shortest ``clk_ingress`` cycle and ``T_core`` the longest ``clk_core`` cycle, jitter included;
- ``S`` is the largest difference between two bits of the code, at the first stage, in launch clock latency plus data delay plus setup time less capture clock latency;
- ``w`` is the setup-plus-hold window of the first-stage flip-flop (``sg13g2_sdfrbpq_1``).

The entries set no bound of their own. An entry is written at the same ingress edge as the pointer step that publishes it, and ``tail`` reads it at least five core cycles later.

.. list-table:: Margin of the relation at the slow corner
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - ``T_ingress - T_core``, nominal periods
     - 10.000 - 8.421 = 1.579 ns
     - clock table
   * - ``S``
     - 0.430 ns in ``u_vc1``, 0.022 to 0.084 ns in the others; 0.480 ns in ``u_vc1`` after the ECO; 0.345 ns in ``u_vc2`` in the re-implementation
     - R12 layout (``212924f``), R15 layout (``b80b4e0``) and R21 layout, ``make clock-skew``
   * - ``w``
     - 0.111 ns
     - slow Liberty, largest setup plus hold at one slew pair
   * - ``S + w``, rounded up
     - 0.6 ns (0.541 ns frozen, 0.590 ns after the ECO, 0.456 ns in the re-implementation)
     -
   * - left for the period jitter of both clocks
     - 0.98 ns
     -

We therefore require every ``clk_ingress`` cycle to be at least 0.6 ns longer than every ``clk_core`` cycle in ``func``. With ``clk_core`` at 8.421 ns this is a ratio ``f_core / f_ingress`` of at least 1.072, so ``clk_ingress`` must stay at or below 110.8 MHz, against 1.1875 and 100 MHz planned. In ``shift`` the clocks are equal, which does not matter because the function does not run.

If the relation is broken, ``tail2`` names an older end than the entry before the newest until the pointer moves again. A fill frame planned in that time can carry fewer of the complete packets buffered than it could, or be planned later. Frames stay well formed and no packet is lost, so the bench's own checks do not see it. ``make clock-sim`` therefore binds a checker into every end FIFO that compares ``tail2`` with the entry before the newest one.

Simulation has no delays, so there ``S = w = 0`` and the limit is ``T_ingress > T_core``. Against the 8.421 ns core clock, the fill and packets runs pass with the checker at ingress periods of 10.0, 9.05 and 8.5 ns, and fail at 8.3 ns with 2 and 12 wrong ``tail2`` values (R13, ``cde9574``). At 8.5 ns the two clocks slide past each other by 0.079 ns a cycle, so each run passes through every phase many times.

Two weaknesses remain:

- ``S`` is measured, not constrained. The crossing's ``set_max_delay`` of 8 ns would allow a spread of several nanoseconds, and no sign-off check bounds it. ``make clock-skew`` reads ``S`` from a sign-off timing table and ``w`` from the slow Liberty, and fails when ``S + w`` is over 0.6 ns. Every new layout must be measured with it, and the re-implementation's own checks run it on that level's sign-off timing.
- Simulation covers only the part of the relation without delays. The ``S + w`` part rests on the timing figures above.

Size
----

The plan estimated about 30,000 cells, with ``END_FIFO_DEPTH`` free from 16 to 48 to move the count. The first synthesis of the full design gave 21,200 cells at depth 32 (6,006 registers) and 24,228 at depth 48 (6,906 registers), with 10 macros in both. Depth 48 comes nearest the estimate and is the design's depth. The rest of the gap is not padded: the planned size is corrected to the measured count, about 24,200 cells after synthesis, before scan and layout repair. The sign-off size ceiling is set on purpose at 1.5 times a ``cells`` figure of twice the planned count (60,000 in the limits, so a ceiling of 90,000 cells), because synthesis settings alone move the count by half. The run records give the counts and the run that made them.

A deeper FIFO lets more short packets wait before a fill frame is forced. A fill frame is forced when ``END_FIFO_DEPTH - 4`` ends are queued below one zone, which at depth 16 takes 12 packets averaging under 84 bytes. The workload, with packets of 7 to 505 bytes and 256 on average, therefore forces no fill frame and keeps line rate at each depth measured:

.. list-table::
   :header-rows: 1

   * - ``END_FIFO_DEPTH``
     - Workload line rate
     - Fill frames, packets run
     - Run, commit
   * - 16
     - 100.00%
     - 64
     - R13, ``07a853f``
   * - 32
     - 100.00%
     - 45
     - R13, ``07a853f``
   * - 48
     - 100.00%
     - 24
     - R12, ``212924f``

The bench's packets run, which sends long runs of 7- to 60-byte packets, shows what a shallower FIFO costs: more of its frames are fill frames. ``make depth-sim`` builds the design at depths 16 and 32 and runs every bench run at both.

RTL freeze
----------

The RTL is frozen at commit ``7a129f1``. The first routed layout, its whole sign-off run and the coverage and mutant checks called for no further RTL change. From here an RTL change needs a reason from a report, a review or a failing test. One change has followed, at ``5868eb3``: a review of the reset fix found that opening every clock gate during reset also clocked the end-FIFO entries, which the core may still read until the ingress reset's mask arrives, so their gates now stay shut through a reset.

The outline is frozen with it: a die of 4052.16 x 1013.04 um (4.105 mm2, 4:1) with a core of 4032.00 x 990.36 um, from 510,309 um2 of synthesized cells, 100,242 um2 of scan flop increase and 1,505,406 um2 of macros at 53% starting utilization. The core margins are 10.08 um (21 sites) east and west and 11.34 um (3 rows) north and south, for the pins and their first turn into the core.

Kit update
----------

The kit update bans some cells and raises wire capacitance. We take it by ECO on a copy of the frozen final database, with the same targets, so the frozen RTL and scripts still rebuild the frozen database unchanged.

The updated views are derived from the installed kit by ``eco/kit_update.py`` into ``build/kit_update``. The banned cells are found in the Liberty by function and input count, and we read each class as follows.

- XOR and XNOR: every cell whose output is the parity of its inputs or its complement.
- AOI and OAI: every inverting cell of three or four inputs whose complement is a two-level AND-OR or OR-AND of all its inputs. NAND and NOR cells are one level and are not in the class. The five-input ``sg13g2_a221oi_1`` is outside the ban and stays.
- Muxes: a mux kind is its number of data inputs. The lowest drive is the one with the highest output resistance in the delay tables. ``sg13g2_mux4_1`` is the only drive of its kind, so it is also its lowest and is banned.
- Delay cells: every buffer whose intrinsic delay is more than twice that of the fastest buffer.

The generator prints this list, the same at all three corners:

=========================  =================================
Cell                       Class
=========================  =================================
``sg13g2_a21oi_1``         AOI with 3 inputs
``sg13g2_a21oi_2``         AOI with 3 inputs
``sg13g2_a22oi_1``         AOI with 4 inputs
``sg13g2_o21ai_1``         OAI with 3 inputs
``sg13g2_xor2_1``          XOR or XNOR
``sg13g2_xnor2_1``         XOR or XNOR
``sg13g2_mux2_1``          lowest drive of mux2
``sg13g2_mux4_1``          lowest drive of mux4 (its only drive)
``sg13g2_dlygate4sd1_1``   delay cell
``sg13g2_dlygate4sd2_1``   delay cell
``sg13g2_dlygate4sd3_1``   delay cell
=========================  =================================

The extraction rules and the flow's layer RC get 12% more capacitance on Metal2 to Metal5, coupling and fringe alike, with resistance and the other layers unchanged. The flow's average signal and clock wire capacitance is raised with them, since it stands for wires on those layers. The rules file keeps the kit's name, so sign-off applies the kit's corner spread (1.12 at the slow corner, 0.88 at the fast one) on top of the raise. The generator fails on a Liberty in which a banned cell survives and on rules that lack a layer.

The ECO replaces each banned instance by allowed cells of the same function and the same input pins, placed at its site:

==================  ==========================================
Banned cell         Replacement
==================  ==========================================
XOR ``A ^ B``       ``nor2(and2(A, B), nor2(A, B))``
XNOR                ``nand2(or2(A, B), nand2(A, B))``
``a21oi``           ``nor2(and2(A1, A2), B1)``, ``nor2_2`` for drive 2
``a22oi``           ``and2(nand2(A1, A2), nand2(B1, B2))``
``o21ai``           ``nand2(or2(A1, A2), B1)``
``mux4``            three ``mux2_2``
``mux2_1``          ``mux2_2``, same pins
delay cells         ``buf_1``, same pins
==================  ==========================================

Each replacement has two levels and at most three transistor stages. Repair then sizes and buffers under the new Liberty and RC, and hold repair uses buffers only. Every cell that the ECO does not add or resize is held in place during legalization, the registers, clock tree and macros among them. A net is routed again only when one of its pins belongs to a new, resized or moved cell. Outline, pins, macros and the power grid are not touched. No RTL or test change is needed, so ``eco/`` holds no patch.

The ECO's own targets are in its sign-off configuration: at most the banned instances that are replaced are removed, at most their replacement cells and 2,000 repair and hold buffers are added, and at most 1,000 cells are resized. On the frozen netlist of the mended RTL that is 8,204 removed and 24,242 added (R43); on that of R12 it was 7,602 and 22,663.

Re-implementation on the updated kit
------------------------------------

The ECO pays for each banned cell with two or three cells. Release 1.1 therefore lays out the frozen RTL anew against the updated kit, as a third level ``dabke_vcm_kit2`` that the chip can take in place of the ECO's views. The RTL, the testbench and the constraints of both modes are the frozen design's. The level reuses the frozen layout stages in ``flow/`` with folders of its own (``build/synth_kit2``, ``build/kit2``) and a settings file of its own (``kit2/settings.tcl``), which ``flow/settings.tcl`` sources last. The frozen and ECO stages read no setting of it, and rebuild their databases byte for byte.

Synthesis
~~~~~~~~~

Synthesis reads the updated kit's slow Liberty, so no banned cell is ever mapped. It aims below the period: the setup uncertainty of ``clk_core`` is raised from 0.253 to 0.603 ns (``constraints/kit2_synthesis.sdc``), because the flow read 0.2 to 0.35 ns more slack than sign-off on this design (R06, R14). It also puts a weight of 1 on power, with no clock gate inferred beyond the RTL's own, which took the synthesis estimate of power down by 0.7% at 0.1% less area. The result is 29,422 standard cells and 548,392 um2 (6,906 registers), against 24,563 cells and 510,959 um2 of the frozen synthesis.

Floorplan
~~~~~~~~~

The die, the macro places and orientations, the pins and their order and the grid shapes are the frozen design's. The floorplan stages compute all of them from the frozen die and the ports, so they come out equal, and the level's own checks compare the macros and the grid shapes with the frozen final layout. The starting utilization follows from the synthesized area:

    (548,392 + 100,242 + 1,505,406) um2 / 3,993,132 um2 = 53.94%

with 100,242 um2 for the scan flops and 1,505,406 um2 of macros. The level's floorplan check is held to 54% with the frozen tolerance of 0.5 points and to the die-area goal.

Layout settings
~~~~~~~~~~~~~~~

- Timing is read with the updated Liberty at all corners and the updated layer RC and extraction rules.
- Setup repair keeps a margin of 0.35 ns, for the same offset as synthesis. In the first layouts every path already had more slack than that at the clock tree and at global route, so the margin did not act.
- The leaf clock trees are built without ``sg13g2_inv_16`` and ``sg13g2_buf_16``. Left free, the tree builder put pairs of 16-drive inverters under each clock gate and 16-drive buffers in the upper levels, which drove eight registers each. Without them the tree took 23,000 um2 and 0.7 mW less (R20), and the register skew at the slow corner is 0.085 ns for ``clk_core`` and 0.155 ns for ``clk_ingress``, against 0.099 and 0.165 ns in the frozen design.

Goals
~~~~~

The goals of the level stand in its sign-off configuration. Cells and area recover half of what the ECO added (R12 to R15). The power goal recovers half of the ECO's rise above the frozen layout's own power under the updated extraction rules, which we measured at 39.498 mW with sign-off's power check on the R12 layout (``make kit2-power-frozen``, R19). The raised capacitance costs that much in any layout, so only the cells' part is asked back.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (R12)
     - ECO (R15)
     - Goal
   * - ``synth_cells``
     - 24,563
     - 37,627
     - at most 31,095
   * - ``cell_area_um2``
     - 727,765
     - 809,798
     - at most 768,780
   * - ``power_mw``
     - 38.96 (39.498 under the updated rules)
     - 40.11
     - at most 39.804
   * - ``setup_slack_ns``
     - +1.134
     - +0.223
     - at least +0.223

Every other limit is the block's. The run records give the level's measured figures.

Spare cells and decap on the updated kit
----------------------------------------

Releases 1.0 and 1.1 carry no spare cells and no decap, and their free row area holds plain fill only. Without spare cells, a logic fix found after the masks are made needs every layer again. Release 1.2 lays out ``dabke_vcm_kit2``'s synthesized netlist again as a fourth level, ``dabke_vcm_spare``, with islands of spare cells, free loads near each island and decap cells. A fifth level, ``dabke_vcm_metal_trial``, makes a fix on it in metal only.

The spare level runs the frozen layout stages in a folder of its own (``build/spare``) with its own settings (``spare/settings.tcl``, which sources ``kit2/settings.tcl`` first). It adds three stages between the frozen ones:

.. list-table::
   :header-rows: 1

   * - Stage
     - Runs after
     - Adds
   * - ``2_3_spares`` (``spare/spares.tcl``)
     - scan stitching
     - 32 islands of spare cells and the spare list ``spares.tsv``
   * - ``4_2_free_loads`` (``spare/free_loads.tcl``)
     - clock tree
     - tap buffers where no free load lies near an island, and ``4_2_free_loads.rpt``
   * - ``5_1_decap`` (``spare/decap.tcl``)
     - global routing
     - decap cells in the free row area, and ``5_1_decap.rpt``

Detailed placement starts from ``2_3_spares``, global routing from ``4_2_free_loads`` and detailed routing from ``5_1_decap``. The die, macros, pins, pin order and grid are the re-implementation's, and so is the starting utilization (53.94% in ``floorplan.rpt``). The frozen design, the ECO and ``dabke_vcm_kit2`` read none of the level's settings and rebuild as released.

Spare islands
~~~~~~~~~~~~~

We sized the island from the changes that this design is likely to need after the masks: a register bit with its hold mux, its write decode, an enable and a select. Such a fix takes a flip-flop, one or two muxes, two to four two-input gates and perhaps an inverter or a buffer. Each island holds two cells of each kind, which covers one such fix with room to spare.

.. list-table:: Content of one island
   :header-rows: 1

   * - Cell
     - Count
     - Use
     - Inputs
   * - ``sg13g2_sdfrbp_1``
     - 2
     - register bit, scan flip-flop with asynchronous reset
     - tied low
   * - ``sg13g2_mux2_2``
     - 2
     - hold mux or select (the kit update bans ``mux2_1``)
     - tied low
   * - ``sg13g2_nand2_1``, ``sg13g2_and2_1``
     - 2 each
     - write decode and enable
     - tied high
   * - ``sg13g2_nor2_1``, ``sg13g2_or2_1``
     - 2 each
     - write decode and enable
     - tied low
   * - ``sg13g2_inv_1``, ``sg13g2_buf_2``
     - 2 each
     - polarity and drive
     - tied low
   * - ``sg13g2_antennanp``
     - 4
     - antenna diode for a fix net
     - unconnected
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 2
     - the island's tie cells
     - none

An island therefore holds 16 logic cells, 4 diodes and 6 tie cells, in three rows of about 40 um. Each tie cell holds at most 7 inputs, so a fix can still take a constant from it. Outputs are left free. The cells and their tie nets are ``dont_touch`` and fixed in place, so repair and legalization leave them alone.

The spare flip-flops have their clock, reset, scan-enable, scan-data and data pins tied low, so they sit in reset with a still clock. They are on no scan chain and in no clock tree. The islands go in after scan stitching, so the stitching never sees them, and before detailed placement, so the logic legalizes around them. The scan checks take the cells of the spare list out of their coverage and fail when a spare is on a chain.

Island grid
~~~~~~~~~~~

The logic band is the run of rows that span the whole core, from y = 272.16 to 740.88 um, 469 um high. The islands stand on a grid of 14 columns, 288 um apart (4,032 um of core width over 14), with the first at x = 154.1 um, and two rows in the band at a quarter and three quarters of its height (y = 389.3 and 623.7 um). This gives 28 islands, ``spare_i00`` to ``spare_i13`` in the lower row and ``spare_i14`` to ``spare_i27`` in the upper row, west to east. The four channels between macros that hold rows (x = 1,426.6 to 1,593.1 um and 2,458.1 to 2,625.1 um, south and north of the band) take one island each, 25 um in from the channel's end at the band. These are ``spare_i28`` to ``spare_i31``, south then north, west then east.

Two figures set the count and the pitch:

- Spare logic cells make up at least 1% of the placed standard cells. The re-implementation places about 39,400 standard cells (39,377 in its final netlist, without the SRAMs). 32 islands of 16 logic cells give 512 spares, or 1.3%. Diodes and tie cells are not counted.
- Every placed logic cell lies within 300 um (Manhattan) of an island. In the band, the farthest point from an island lies midway between two columns and midway between the island rows or at the band's edge, 144 + 117 = 261 um away. The channels hold buffers out to their outer rows at y = 11.3 and 1,001.7 um. From a channel's island these lie at most 209 um along the channel and 83 um across it, 293 um in all.

The level's own check measures the count by kind, the spare share and the farthest logic cell from an island on the final layout.

Antenna diodes
~~~~~~~~~~~~~~

The kit allows a cumulative antenna ratio of 200 on Metal1 to Metal5. An input of ``sg13g2_nand2_1`` has 0.24 um2 of gate, so it may collect about 48 um2 of metal before its net reaches a driver, which is some 240 um of minimum-width wire. A fix routed 250 um to an island would fail the antenna check, and the flow's repair would add a diode cell, which changes the base layers. A fix net cannot get a new diode in metal alone, so each island holds four unconnected ``sg13g2_antennanp`` cells that a fix can join in metal.

Free loads
~~~~~~~~~~

The kit limits fanout to 8, and the trees and repairs fill many nets to that limit. A spare flip-flop joined to a full net would make it 9 and fail sign-off's fanout check. Most nets still have room, because the leaf clusters and repair trees come out uneven, so the level keeps the kit's limit and adds a load only where no net with room lies near an island. Building the leaves and repairs to 7 gave no island a free load that it lacked at 8, and cost 0.85 mW of clock power (R25).

Within 150 um of each island there must be a net with fewer than 8 loads of each of these kinds:

- ``scan_en``, at every island;
- an ungated leaf of each clock whose registers lie within 150 um of the island;
- that clock's synchronized reset, traced back through buffers to its synchronizer (the tie cells that hold the clears of registers without reset do not count).

Most register bits are behind clock gates, so a fix on an ungated leaf holds its bit with a spare mux. After the clock tree, ``4_2_free_loads`` finds for each island and kind the nearest pin of a net with room. Where that pin lies more than 120 um away (the reach of 150 um less 30 um for the repair and routing that follow), a tap buffer (``sg13g2_buf_2``) named ``free_<island>_<kind>`` is placed beside the island. Its input goes on the nearest net of that kind with at most 6 loads, which keeps that net below the limit too, and its output is left free as the island's free load of the kind.

In the layout of R26, ``4_2_free_loads.rpt`` needed 17 taps:

.. list-table::
   :header-rows: 1

   * - Net kind
     - Islands where it is needed
     - Taps
   * - ``scan_en``
     - all 32
     - ``spare_i30``
   * - ``clk_core`` leaf and reset
     - all but ``spare_i29`` and ``spare_i30``
     - reset at ``spare_i24``, ``i26`` and ``i31``
   * - ``clk_ingress`` leaf and reset
     - ``spare_i02``, ``i03``, ``i06``, ``i08`` to ``i11``, ``i16`` to ``i26`` and ``i29`` to ``i31``
     - leaf and reset at ``spare_i06``, ``i20``, ``i21`` and ``i30``, leaf at ``spare_i31``
   * - ``clk_reg`` leaf and reset
     - ``spare_i01``, ``i03`` and ``i17``, at the west end
     - leaf and reset at ``spare_i01`` and ``spare_i17``

The level's own check finds, on the final layout, the nearest net with fewer than 8 loads for each island and kind, and its distance.

Clock tree and repair
~~~~~~~~~~~~~~~~~~~~~

The level takes ``sg13g2_buf_8`` out of the leaf trees, besides the 16-drive cells that the re-implementation already leaves out. With the islands in the band, the tree builder hung 558 leaf buffers of that drive against 476 in the re-implementation, and the level read 40.12 mW against its goal of 39.804 mW (R25). A leaf cluster of at most 8 sinks needs no 8-drive buffer, and without it the same layout read 38.95 mW. The trunks are still built of ``sg13g2_buf_8`` by the flow itself.

The setup margin of repair comes from the level's own offset between the flow at global route and sign-off on the routed layout. In R25 sign-off read +1.247 ns where the flow had read +1.248 ns, so repair keeps 0.01 ns in hand. On the signed-off layout of R26 the flow read +1.258 ns at global route against +1.392 ns at sign-off, so the margin did not act there.

Decap
~~~~~

The kit's decap cells broke its Metal1 spacing rule (M1.b) against routed wires when they were placed after detailed routing, which is why releases 1.0 and 1.1 have none. The spare level places them after the clock tree, repair and global routing and before detailed routing, so the router sees them. ``5_1_decap`` fills each free gap in a row over 60% of its length, with ``sg13g2_decap_8`` and then ``sg13g2_decap_4`` spread evenly along the gap. Plain fill takes the rest after detailed routing.

The clock gates, clock buffers and SRAM interface registers switch together, so they need charge nearby and not only in total. The decap cells must take:

- at least half of the free row area over the whole block;
- at least a quarter of the free row area in every 200 x 200 um window of rows that has free area.

Aiming at 60% in each gap, rather than in total, keeps every window near the overall share. In ``5_1_decap.rpt`` of R26 the decap cells take 828,702 of 1,351,490 um2 of free row area (61.3%), as 62,188 ``sg13g2_decap_8`` and 5,355 ``sg13g2_decap_4``. The level's own check measures the share overall and in the worst window on the final layout. The kit gives a leakage of 0.79 nW for ``sg13g2_decap_8`` and 0.40 nW for ``sg13g2_decap_4`` at the typical corner, so the decap cells leak about 0.05 mW in all.

Goals of the spare level
~~~~~~~~~~~~~~~~~~~~~~~~

The goals stand in the level's sign-off configuration, and every other limit is the block's, with the die-area goal. The outline, macros, pins, pin order and grid shapes are the frozen design's, held as for ``dabke_vcm_kit2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - ``synth_cells``
     - at most 31,095
     - the netlist is the re-implementation's (29,422 cells)
   * - ``setup_slack_ns``
     - at least +1.0 ns
     - the islands and free loads take part of the logic band and the trees, where the re-implementation had +1.216 ns (R21)
   * - ``power_mw``
     - at most 39.804 mW
     - the re-implementation's bound, with about 0.05 mW of decap leakage
   * - standard-cell area of the logic
     - at most 768,780 um2
     - the re-implementation's bound, measured by the level's own check without spares, taps, decap and fill

Setup margin of the re-implementation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dabke_vcm_kit2`` keeps its setup margin of 0.35 ns, which did not act in R21: its flow read 0.056 ns less slack than sign-off at global route (+1.160 against +1.216 ns), so no path came within the margin. With the mended RTL (R43) the level read 40.906 mW against its power goal of 39.804 mW. After the clock tree it now gives leftover setup slack back to power, as the derivative does, and it keeps 8-drive buffers out of its clock leaves, as the spare level does. Together they bring it to 39.313 mW in the flow's check (clock power 10.94 to 9.39 mW).

Metal-only trial
~~~~~~~~~~~~~~~~

``dabke_vcm_metal_trial`` is a scripted metal-only change on the routed ``dabke_vcm_spare`` database that keeps the function. One clock-gated register bit of the register bank is rebuilt, with its write decode and hold mux, from one island's spare cells. The new bit takes the old bit's place on its scan chain, its clock from a free ungated leaf load, and its reset and ``scan_en`` from the free loads. The cells that it replaces are left unconnected.

The trial's ``[frozen]`` table starts from the ``dabke_vcm_spare`` database and keeps the base layers (the same cells in the same places, fill included), the ports, pins, pin order and outline. The equivalence check compares it with the same synthesized netlist. The level is a test of the spare layout and hands off no database. Its SIGNOFF PASS, with routing, antenna, DRC, LVS and timing clean, is what shows that a fix can be taken in metal only.

The trial runs on the spare layout of release 1.2 and signs off at ``701fa1d`` (R27, R42). On the spare layout of the mended RTL (R43) its decode, which takes the write and address terms from the two AND inputs of the old bit's clock-gate enable cell, no longer matched that cell, and the rebuilt bit failed the RTL check. The new layout needs no metal change, so the trial stays in the tree outside the build.

143.75 MHz speed grade
----------------------

The next terminal takes 9.2 Gb/s, 64 bits a cycle, so its chip runs the block's core at 143.75 MHz. Release 1.3 adds that grade as a sixth level, ``dabke_vcm_fast``, on the updated kit. It is built like ``dabke_vcm_spare`` (the frozen floorplan, the spare islands, the free loads and the decap) and is a drop-in for the spare level's views on a chip that runs the core clock faster: same outline, macros, pins, pin order and grid. The other clocks, the shift mode, every port budget in ns, the outline and the line-rate goal are the block's. The router, the terminal and the return-link decoder stay the same parts, so the external delays do not shrink with the period.

Period and uncertainty
~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` runs at 6.956 ns in ``func``, with a setup uncertainty of 0.209 ns (3% of the period) and the block's hold uncertainty of 0.05 ns. The grade's constraints (``constraints/fast_grade.sdc``) set the period, the uncertainty and the crossing bound, and then read the block's functional or shift constraints (``constraints/fast_func.sdc``, ``constraints/fast_shift.sdc``), which take these three from variables with the block's values as defaults. The five earlier levels read the block's files alone and rebuild to the same DEFs.

Against the spare level, every core path loses 1.421 ns (1.465 ns of period less 0.044 ns of uncertainty). Timed at the new period, the spare level's routed layout (R26) has setup -0.029 ns at the slow corner on two end-FIFO head registers, in ``u_vc2`` and ``u_vc1``, and every other endpoint met (R30, ``make fast-retime-spare``, table in the grade's record).

SRAM cycle rule and the clock lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both macros read in one cycle. Their slow-corner read access is 6.56 to 6.86 ns for the two-port 512x32 macro and 6.42 to 6.73 ns for the single-port 512x64 macro over the clock slews and loads of their Liberty tables. 143.75 MHz is the fastest common rate whose cycle, less its setup uncertainty (6.747 ns), exceeds the access at the clock slews and loads of this layout; at 150 MHz (6.467 ns after uncertainty) the cycle is shorter than the access at any load. The macros' Liberty sets no minimum period, so sign-off does not see this rule, and the grade's own checks hold it: each read port's access from its clock pin to its data outputs, at the slow corner, at the clock slew and output loads of the layout and with no derate, is at most the period less the setup uncertainty (``checks/sram_cycle.tcl``). The rule takes no derate because it is the macro's own. With sign-off's 5% late derate the two-port macro's fastest access is 6.883 ns, above the 6.747 ns left in the cycle, so the read path itself closes only through the clock lead; it is sign-off's, and the lead's derivation below gives its figure.

The SRAM clock pins hang on the trunk, so the macros are clocked ahead of the registers. At the new period the lead is derived again from the grade's layout (R34):

.. list-table:: SRAM timing of the grade, R34
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - read access, no derate (cycle rule), slowest port
     - 6.606 ns at ``u_vc1.u_ram_hi`` port B, 0.141 ns inside 6.747 ns; the store macros 6.472 ns
     - not judged
   * - clock at the macro pins, no derate
     - 1.81 to 2.05 ns
     -
   * - mean ``clk_core`` register latency (sign-off, midway between early and late)
     - 2.955 ns
     - 1.180 ns
   * - lead, register latency less macro clock
     - 0.91 to 1.15 ns
     -
   * - read path, macro to capture register, setup (with OCV)
     - +0.296 ns (``u_vc1.u_ram_hi`` to ``u_vc1.capture[42]``)
     - +4.423 ns
   * - read path, hold
     - +5.122 ns
     - +1.791 ns
   * - macro address and data inputs, setup
     - +1.891 ns (``u_rtx.u_store_ram0`` ``A_DIN[59]``)
     - +4.830 ns
   * - macro address and data inputs, hold
     - +0.284 ns
     - +0.084 ns (``u_vc0.u_ram_hi`` ``A_DIN[14]``, written from ``clk_ingress``)

The read path needs a lead of at least the derated access plus the capture register's setup time less the cycle: 6.606 x 1.05 + about 0.3 - 6.747, about 0.49 ns. The layout gives 0.9 to 1.1 ns, of which OCV on the two clock paths takes about 0.2 ns, and the read path keeps +0.296 ns. The register-to-macro paths lose the lead and keep +1.9 ns, since the address and data registers sit beside the macro pins. The macros' hold on address and data is met without hold buffers at both corners.

Crossing bound
~~~~~~~~~~~~~~

Every crossing bound that the block's constraints set to 8 ns is 6.6 ns in the grade, 5% under the core period as 8 ns is under 8.421 ns, so that the bits of a Gray pointer still land within one core cycle. The bound is the longest ``set_max_delay`` in either mode, so the shift mode's bounds on the reset pins and the crossings drop to 6.6 ns as well, and so does the functional bound on the scan outputs. In R34 the worst shift-mode recovery check on a reset pin has +1.150 ns (``rst_core_n`` to ``u_vc2.words[0]``), an arrival near 5.4 ns against 6.6 ns, the worst shift-mode crossing +1.002 ns (``u_reg_port.addr_xs`` to ``u_regs.rdata_xs``) and the scan outputs +5.287 ns in ``func``.

End-FIFO relation at the new ratio
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The relation ``T_ingress - T_core > S + w`` (see "Clock relation of the end FIFO") holds with more room: ``T_ingress - T_core`` = 10.000 - 6.956 = 3.044 ns, and ``S + w`` = 0.245 ns in the grade's layout (``S`` 0.134 ns, ``w`` 0.111 ns, R34 timing, the grade's own clock-relation check), which leaves 2.8 ns for the period jitter of both clocks. The bound of 0.6 ns on ``S + w`` stays. ``make fast-depth-sim`` runs the clock-relation checker at the grade's core period with ``clk_ingress`` at 10.0, 9.05 and 8.5 ns.

The walker and the RTL change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The end-FIFO head walker (about 40 cells from the VC's start to the head index) limits setup in every earlier level and failed by 0.029 ns in the re-timed spare layout. Synthesized and repaired at the new period, the grade's layout met setup with the walker as it is: +0.174 ns at global route in the flow's own timing (R32), and +0.223 ns in sign-off (R34), where the walker is again the worst path, from ``u_vc3``'s head register back to itself. The walk over two cycles was not needed, and the segmenter's offset loop stays one cycle, so the line rate is the block's: 100% with 256-byte packets at ``END_FIFO_DEPTH`` 48, 32 and 16 with the core at 6.956 ns (the sign-off bench's workload and ``make fast-depth-sim``). At the grade's clocks, the first strobe that gets a frame is sampled 11.4 to 12.8 of its core cycles after the ingress edge that takes the beat that completes the zone's last word.

One RTL change was needed for the function, not for timing. At 6.956 ns the locked bench's ``reset_core`` run failed: after a core reset asserted, ``srcK_ready`` was still high at the fifth core edge (R32). A core reset sets the buffer's flush at once, the flush reaches the ingress side through a two-stage synchronizer, and ``srcK_ready`` was registered after that, so it fell at the third ingress edge, up to 30 ns after the reset. That is within four core cycles at 8.421 ns (33.7 ns) but not at 6.956 ns (27.8 ns). In the grade, ``srcK_ready`` is the registered readiness gated by the flush handshake's run state (``fast/rtl.patch``), so it falls right after the second ingress edge, at most 20 ns after the reset. The ready register and every other register keep their next-state functions, but the port's function changes, so the change is not proved equal to the released RTL: the locked bench, coverage and mutants run on the patched RTL at the grade's period in CI (``make fast-signoff-ci``) and in the grade's sign-off. ``srcK_ready`` is then no longer straight from a register: it is the ready register ANDed with the run state, which two registers of the buffer's ingress side give (``ingress_side_run`` and the flush synchronizer's last stage). All three are ``clk_ingress`` registers within 0.07 ns of that clock's mean latency at the slow corner (R34). The earlier levels keep ``rtl/`` as released, and make applies the patch to a copy in ``build/fast_rtl``.

Goals of the grade
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - ``power_mw``
     - at most 48.050 mW
     - the spare level's routed layout measured by sign-off's power check with the workload at 6.956 ns (46.651 mW, R31), plus 3% for the cells that a tighter synthesis adds. Scaling the spare level's power with the core clock (48.18 mW) would count the ``clk_ingress`` and ``clk_reg`` trees, the ingress logic and the leakage, which do not follow it.
   * - standard-cell area of the logic
     - at most 784,780 um2
     - 5% over the spare level's 747,409 um2, which keeps the starting utilization near 54%; measured by the level's own check without spares, taps, decap and fill
   * - ``setup_slack_ns``, ``hold_slack_ns``
     - at least 0 at every corner and mode
     - the grade asks for nothing above zero
   * - SRAM cycle rule
     - access at most 6.747 ns at the slow corner, no derate
     - the macros' one-cycle read (above)

The synthesis of the grade aims 0.35 ns below the period, on top of its uncertainty (``constraints/fast_synthesis.sdc``), with the re-implementation's power weight. The static IR drop was 0.19% in the spare level; at about 1.2 times the current it comes to about 0.23%, well within 3%, on the frozen grid.

Derivative with 8 KB channel buffers
------------------------------------

A replay of eight frames on VC 0 holds every other channel off the output, because retransmissions go first. At the worst phase, a CLCW that asks for the replay one cycle after a strobe has latched another frame, the other channels wait 128 + 1,024 + about 7 core cycles, about 9.76 us at 118.75 MHz. A source at its port's full rate (8 bytes every ingress cycle) brings in about 7,800 bytes in that time, so a 4 KB buffer holds it off for about 4.6 us from empty. Release 1.4 adds a derivative for payloads whose instruments burst at full port rate into small FIFOs of their own: ``dabke_vcm_8k``, with 8 KB a channel. A burst that starts on a buffer holding at most about 380 bytes is not held off during one full replay. This holds under two conditions, which the integration notes state: the live channels' fill timers are on and shorter than the gaps between bursts, and packets average at least about 165 bytes. The derivative's ``srcK_ready`` keeps two of the 48 end-FIFO entries free, and one more for each packet end in flight, so with long packets 46 packet ends can wait for the VC's next frame. The directed run is not held off with 165-byte packets and is held off for 0.38 us with 160-byte ones (R41). Under the block's rule, which keeps four entries free at all times, 165-byte packets were held off for 0.31 us (R38). The replay trigger rule stays the block's, so a retransmit request that is still set after a replay ends starts another one, and the derivative covers one replay.

The level's limits are the block's (``signoff/dabke_vcm_8k.limits.toml``) without a die-area goal, because its outline is its own. It is built like the spare level, on the updated kit, with spare islands, free loads and decap, the spare level's own checks and their bounds.

Memories and period
~~~~~~~~~~~~~~~~~~~

Each VC buffer is two ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` macros (685.49 x 385.37 um), for the low and high halves of the 64-bit word. The go-back-N store stays two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros holding eight frames, so the protocol, its models and ``vcm_retransmit`` do not change. The ten macros cover 2,413,543 um2, against 1,505,406 um2 in the block.

The two-port 1024x32 macro reads in 7.30 to 7.71 ns at the slow corner over the clock slews and loads of its Liberty tables, against 6.45 to 6.86 ns for the 512x32 macro. One-cycle access holds within the 8.168 ns that the 8.421 ns cycle leaves after the setup uncertainty, but not within the grade's 6.747 ns, so the derivative runs at 118.75 MHz only. The SRAM cycle rule of the grade is held on it by its own checks (``make 8k-own``). With sign-off's 5% OCV the access alone is 7.7 to 8.1 ns, so the read path closes only through the SRAM clock lead, derived below from the derivative's layout.

RTL
~~~

The buffer's word pointer has 1,024 words, so it gains a bit, and the byte offset within a buffer becomes 14 bits. The end-FIFO entries, the Gray-coded write and release pointers across the clocks, the free-word count, the macro addresses, the committed start and the frame start that carries it widen with them. Counts within one frame (data length, head distance, idle lengths) keep their widths, ``END_FIFO_DEPTH`` stays 48 and the register map does not change, because no register field reports a buffer level or pointer. The derivative also takes the grade's ``srcK_ready`` change.

One more change is one of function. In the block, the core moves a VC's released pointer toward the next read's first word only in a cycle in which that VC is not read. While a VC goes out in back-to-back frames there is no such cycle, so no word is released until the VC misses a strobe, and a full-rate source is held off meanwhile. The directed replay run found this (R38): on the widened RTL alone, a burst from an empty 8 KB buffer was held off for 8.19 us after the replay, while its backlog went out. In the derivative the released pointer also follows the read in progress: during a read its goal is the word being read, as long as that lies before the next read's first word. The pointer still steps one word a cycle and never passes a word that a read may still touch. With it the same burst is not held off. The block keeps its rule, which is listed as a weakness in the integration notes.

Source readiness counts the packet ends in flight. The block's ``srcK_ready`` needs four free end-FIFO entries at all times, for the four beats that may still end packets after ready falls: the two that the registered readiness lets through, the beat being packed and the write register. Only runs of one-beat packets fill all four, so with long packets two entries stay unused, and with 165-byte packets the directed run was held off for 0.31 us (R38). The derivative keeps two entries for the beats that it lets through, and one more for each of the beat being packed and the write register that holds a packet end. One-beat packets still find four entries, and long packets may fill 46 of the 48.

The derivative also clocks its widest registers only when they take data. Each VC's 64-bit read capture loads every cycle in the block, while it carries data only during a frame's read, and its 64-bit output word loads every cycle to hold read data or zeros. The capture is now clocked only in a cycle that takes read data, and the output word only while read data passes and once more to return to zero. Each ingress's 64-bit write data register loads every cycle in the block, while the macros take it only with the write enable, and is now clocked only in a cycle that sets the write enable. All three go through ``vcm_clock_gate``, like the block's other gated registers, with ``scan_en`` as the test enable. What the ports and the macros' writes see does not change. These registers drew 4.38 mW of the 18.15 mW of the flip-flops in R38, which missed the power goal by 0.29 mW (see "Power, measured" below). Make applies the grade's patch and then ``8k/rtl.patch`` to a copy of ``rtl/`` in ``build/8k_rtl``, so the released levels keep their RTL and rebuild to their DEFs.

The derivative takes the mends of R43 with less logic than the block, since its logic area had 0.7% left under its goal (R41). The kept complete end takes its distance from the plan's data length, which holds it until the zone is full, so only a valid flag is added. A frame's reads stop at the word past its last data byte, ``S + D`` from the commit, which readiness has found written, rather than at a snapshot of the published word pointer; this keeps port B off every word that port A may write as well. Its synthesis gives power no weight. With the block's form of the mends and power weighed, its layout read 792,648 um2 of logic against 784,780 um2; as it stands it reads 783,001 um2 (R43).

The locked testbench, its coverage and mutants, the depth runs at 16 and 32 and the clock-relation runs all run on the patched RTL (``make 8k-signoff-ci``, ``make 8k-depth-sim``), and the equivalence checker proves the derivative's netlists equal to it.

Synthesis on the updated kit, with the re-implementation's aim and power weight, gave 31,010 standard cells and 571,128 um2 (7,188 registers) on the widened RTL, 31,516 cells and 577,612 um2 (7,192 registers) with the released pointer's change, and 31,504 cells and 578,306 um2 (7,196 registers) with the clock gates and the readiness change, against 29,422 cells, 548,392 um2 and 6,906 registers for the re-implementation. Of the 286 more registers, 192 are the end-FIFO entries' new bit (48 entries in each of four channels) and the rest are pointer, offset and synchronizer bits. The plan's estimate of about 29,900 cells counted only those registers and the grade's change. The comparators, adders and read multiplexers that widen with them bring the count to 31,516, within the locked ceiling of 60,000.

Outline
~~~~~~~

The outline follows the mission's rules: a 4:1 rectangle at 53% starting utilization, with the block's core margins and its pins on the same edges in the same order. The floorplan stage derives it from the synthesized netlist at the RTL freeze of the derivative:

    (577,612 + 104,393 + 2,413,543) um2 / 0.53 = 5,840,657 um2 of core

with 104,393 um2 for the scan flops that replace the registers. Solved for a 4:1 die with the margins and rounded down to whole rows and sites, that gives a core of 4863.84 x 1198.26 um (5,828,145 um2) and a die of 4884.00 x 1220.94 um (5.963 mm2), at 53.11%. The first synthesis, before the released pointer's change, gave the same die at 53.00%, and the final RTL at 53.13%. The die is frozen in ``8k/settings.tcl`` and held by a goal on ``die_area_um2`` in the level's configuration. The floorplan check holds the layout to 53% and 4:1.

Floorplan
~~~~~~~~~

The floorplan keeps the block's topology, from the same data flow. The macros stand in two rows along the long edges, with their pin edges facing the central band (north row ``R0``, south row ``MX``). Each channel's two macros stand together at its end of a row, VC 0 and VC 1 at the west, VC 2 and VC 3 at the east, so each channel's logic lies against its own macros in the band. The store macros stand in the middle of both rows, with the common units between them. The ingress pins lie over the north row's gaps, ``tx_*`` over a south gap, the CLCW at the east edge and the register port, clocks and scan at the west edge. The scripts that place the macros, pins, grid and trunks are the block's, driven by queries of the outline, so only the die and the macro name change.

The 1024x32 macros are 385 um tall, so with the 40 um keep-outs the band between the rows is 347 um tall, against 470 um in the block, while the same 64-bit read buses cross it. That is the derivative's main layout risk. The row gaps are wider (663 um, against 248 um), and the store macros, 191 um tall, leave a band 736 um tall between them.

The first layout was judged at global route (R38). The first routes overflowed by 3,212 tracks on 1,933 gcell edges, and the router's extra iterations cleared them: no overflow remained, the tightest gcell was at 92% of what detailed routing can fill, in the band east of VC 0's macros, and no part of the die was above 100%. Layer use was 23% on Metal2 and Metal3 and 14% on Metal4 and Metal5. Setup was +0.79 ns at the slow corner at global route. Nothing in the floorplan had to change, so the band, keep-outs, gaps and grid stay the block's. The layout of R38's RTL routed the same way (3,766 tracks on 1,998 edges at first, one track on one edge after the extra iterations, tightest gcell 92%), and detailed routing ended with no violation. The final layout (R41) started at 4,704 tracks on 2,445 edges and ended with one track on one Metal3 edge, in a gcell at 101% beside the north store macro's keep-out, and detailed routing again ended with no violation.

Layout settings
~~~~~~~~~~~~~~~

The level takes the spare level's settings (``8k/settings.tcl``), with these changes:

- The island grid has 17 columns, for the block's pitch of about 288 um across the wider core. The strips between the store macros and the band are 194 um tall here, so they get islands at mid-height, at the grid columns clear of the row gaps, and the islands of the channels over the gaps stand at mid-depth (113.4 um in from the band end). Without them the store's ties and data buffers lay up to 422 um from an island (R38).
- The leaf clock trees are built without ``sg13g2_inv_1``, ``sg13g2_inv_2`` and ``sg13g2_buf_1``. With them, an ``sg13g2_inv_1`` ahead of VC 2's end-FIFO clock gates set those entries 0.55 ns after the earliest ``clk_ingress`` flops at the slow corner (R38).
- A free-load tap on a weak leaf takes the four-drive buffer as the leaf's driver, as in the grade.
- Each clock gate moves to the median of its registers before the placement repair (``clock_gates_to_sinks``). Global placement weighs a gate's clock output, a net of many pins, no more than its two-pin enable, and it left VC 0's capture gate 1.0 mm east of its 64 registers, which stand beside the read-data pins along the macro row, so the leaf tree under it ran back over that distance.
- After the clock tree and its setup repair, the slack left over is given back for power and area (``power_recovery``, OpenROAD's ``repair_timing -recover_power``), and setup is repaired once more. Without it the gated layouts' repairs left 790,810 to 791,142 um2 of logic against the goal of 784,780 um2: the repair had sized up and buffered paths that kept their slack, and the scan-enable tree came out 195 buffers larger than in R38. With it the logic takes 779,639 um2 in the final layout (R41).
- The flops that launch a crossing code stay off the scan chain ends (``scan_ends_off_crossings``). A chain's last flop also drives the wire to its ``scan_out`` pin at the west edge: with VC 1's end-FIFO write code at a chain's end, that wire delayed one bit of the code by 0.45 ns and ``S + w`` reached the 0.6 ns of the clock relation. Without such ends it is 0.221 ns (R41).

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM clock pins hang on the trunks, as in the block, so the macros are clocked ahead of the registers. The lead is derived again from the derivative's final layout (R41), timed with sign-off's parasitics and constraints:

.. list-table:: SRAM timing of the derivative, R41
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - read access, no derate (cycle rule), slowest port
     - 7.467 ns at ``u_vc1.u_ram_hi`` port B, 0.701 ns inside 8.168 ns
     - not judged
   * - ``clk_core`` at the buffer macros' ``B_CLK``, no derate
     - 2.274 to 2.331 ns
     - 0.904 to 0.937 ns
   * - mean ``clk_core`` register latency, no derate
     - 3.189 ns
     - 1.276 ns
   * - lead, register latency less macro clock
     - 0.86 to 0.92 ns
     - 0.34 to 0.37 ns
   * - read path, macro to capture register, setup (with OCV)
     - +0.799 ns (``u_vc0.u_ram_hi`` to ``u_vc0.capture[44]``)
     - +5.486 ns
   * - read path, hold
     - +6.18 ns
     - +2.20 ns
   * - macro address, data and enable inputs, setup
     - +3.41 ns (``u_vc0.u_ram_lo`` ``B_MEN``), +4.60 ns on ``B_ADDR``, +5.08 ns on the ``clk_ingress`` write port
     - +6.39 ns
   * - macro address, data and enable inputs, hold
     - +0.27 ns
     - +0.10 ns (``u_vc0.u_ram_hi`` ``A_DIN[1]``)

With the 5% late derate the slowest access is about 7.84 ns, and with the capture register's setup time of 0.324 ns the read path needs about 8.16 ns against the 8.168 ns left in the cycle, before any OCV on the two clock paths. The layout gives a lead of about 0.9 ns, of which OCV takes about 0.15 ns, and the read path keeps +0.799 ns, against +1.664 ns in the spare level; the review estimated about +0.77 ns. The capture registers stand behind their clock gates, which sets them about 0.05 ns later than in R38 (+0.741 ns there). The register-to-macro paths lose the lead and keep more than 3.4 ns, and the macros' hold on address and data is met at both corners, at the fast corner with the flow's hold margin of 0.1 ns.

Power estimate
~~~~~~~~~~~~~~

The derivative's power goal is set before its first layout. It starts from the spare level's routed layout (R26), whose sign-off power check read 38.953 mW with the bench's workload. That check runs at its default corner, the typical one (``typ_1p20V_25C``), with the kit's typical Liberty of the cells and macros. At the same workload two parts of the design change: the eight buffer macros and the two clock trunks. ``make 8k-power-estimate`` derives both from R26's power run (``8k/power_estimate.py``) and prints the estimate.

The access rates come from the activity of that power run. Each 64-bit buffer word is written to a channel's lo and hi macros together on port A from ``clk_ingress``, and read from both on port B from ``clk_core``, so the two macros of a channel see the same rates.

.. list-table:: Access rates of each buffer macro in the workload (R26)
   :header-rows: 1

   * - Channel
     - Writes per us
     - Reads per us
   * - VC 0
     - 33.26
     - 33.93
   * - VC 1
     - 16.68
     - 16.96
   * - VC 2
     - 50.06
     - 50.89
   * - VC 3
     - 16.69
     - 16.96

The channels take in 116.7 million words a second and give out one word each core cycle, the line rate. The energy of an access is given by the internal power tables of the macros' clock pins. These tables are scalar in both Liberty files, so the clock slew and the loads do not enter.

.. list-table:: Macro figures at ``typ_1p20V_25C``
   :header-rows: 1

   * - Figure
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
   * - write, ``A_CLK`` when ``A_MEN & A_WEN & !A_REN``
     - 42.317 pJ
     - 58.918 pJ
   * - read, ``B_CLK`` when ``B_MEN & !B_WEN & B_REN``
     - 36.010 pJ
     - 48.267 pJ
   * - leakage
     - 318.9 nW
     - 637.8 nW

At these rates the access energy of the eight macros rises from 18.427 to 25.213 mW, by 6.785 mW (3.874 mW on writes and 2.911 mW on reads). This agrees with the design review's figure of about 7 mW. Sign-off counts less of it. Its power check weighs each table of a clock pin by the probability of the table's condition, and takes that probability as the product of the pins' duties, as if the pins were independent. ``vcm_sram_2p`` drives ``A_MEN`` and ``A_WEN`` from one enable and ``B_MEN`` and ``B_REN`` from another, so a port that is enabled in a share d of its cycles is counted at d² rather than d. Counted this way, the Liberty and the activity give R26's internal and leakage power of the eight macros (6.608 mW) to within 1 nW. The goal bounds sign-off's figure, so the estimate counts the larger macros as sign-off will, with the same activity. Each port's new address bit is given half the toggle rate of the bit below it, as the next bit of a binary pointer.

Note that sign-off's ``power_mw`` therefore holds the buffer macros about 11.8 mW below their access energy in R26, and about 16.3 mW below it in the derivative. A chip power budget should take the access energy.

The flow builds each clock trunk of ``sg13g2_buf_8``, with at most 600 um of wire between two buffers (``flow/settings.tcl``, ``flow/cts.tcl``). The trunk runs from the west pin to the centre of the band over half the core width, and then halves east and west three times. The derivative's half-width grows by about 400 um from R26's 2,016 um, and every run grows in proportion: 400 um on the centre run and 400 um on each of the three levels of branches. That is 1,600 um more trunk for ``clk_core`` and 1,500 um for ``clk_ingress``, whose two outermost branches were removed in R26 because their taps had too few registers. Above a half-width of 2,400 um the centre run and each run of the first two levels need one buffer more, 7 for each clock. The power of the trunk's wire and of one buffer, with the input load that it adds, is taken from R26's centre run, where each buffer drives the next over 504 um.

.. list-table:: Growth of the clock trunks
   :header-rows: 1

   * - Clock
     - Wire
     - Buffer
     - Added
     - Power
   * - ``clk_core``, 118.75 MHz
     - 22.5 uW per mm
     - 10.4 uW
     - 1,600 um, 7 buffers
     - 0.109 mW
   * - ``clk_ingress``, 100 MHz
     - 17.9 uW per mm
     - 8.7 uW
     - 1,500 um, 7 buffers
     - 0.088 mW

If the half-width stays at 2,400 um or less, no buffer is added and the trunks add 0.060 mW.

.. list-table:: Power estimate of ``dabke_vcm_8k``
   :header-rows: 1

   * - Part
     - mW
     - Basis
   * - spare level (R26)
     - 38.953
     - sign-off's power check with the workload at ``typ_1p20V_25C``, measured
   * - macro writes, port A
     - +1.386
     - Liberty tables at the workload's rates, counted as sign-off counts them
   * - macro reads, port B
     - +0.899
     - Liberty tables at the workload's rates, counted as sign-off counts them
   * - macro leakage
     - +0.003
     - Liberty, eight macros
   * - clock trunks
     - +0.197
     - R26's trunk per um and per buffer, for the longer outline
   * - estimate
     - 41.436
     -
   * - ``power_mw`` goal
     - at most 42.679
     - the estimate plus 3%

Only the baseline is measured. The macro parts rest on the macros' Liberty tables alone, a typical-corner model of the memories, and are estimates. The trunk part is an estimate too, since it scales R26's trunk to an outline that is not yet fixed. The 3% (1.24 mW) covers what the estimate leaves out:

- the 192 more end-FIFO entry flops, which are clock-gated and took about 0.2 uW each in R26 (0.04 mW in all);
- the bit that about 100 pointer, byte-offset and synchronizer registers gain, at about 3 uW a flop in R26 (about 0.3 mW);
- the wires of the new address bits and the spread of a new layout.

Power, measured
~~~~~~~~~~~~~~~

The first layout that went through a whole sign-off (R38) read 42.971 mW, 0.292 mW over the goal. Against the spare level the buffer macros drew 2.670 mW more (estimated 2.288 mW), the flip-flops 0.546 mW, the other logic 0.455 mW and the clock trees 0.341 mW (trunks estimated at 0.197 mW): the estimate had left out the logic that widens with the pointers and the released pointer's change, and the stronger leaf clock cells came after it. Two remedies were tried, each measured by sign-off's power check on a full layout:

- A synthesis weight on power of 3 in place of 1 read 42.906 mW, and no weight 43.178 mW (R38). Synthesis weighting moves the figure by less than a tenth of the miss, so the remedy had to reach the flip-flops, which drew 18.15 mW.
- In R38 the three 64-bit registers that load every cycle while they carry data only part of the time (each VC's read capture and output word, each ingress's write data) drew 4.38 mW. The derivative clocks them only when they take data (RTL, above), each clock gate stands at its registers, and the slack left after the clock tree is given back for power and area (layout settings, above). The layout of R41 reads 40.181 mW, 2.498 mW inside the goal, in its whole sign-off.

.. list-table:: Workload power at ``typ_1p20V_25C`` (mW), sign-off's power check
   :header-rows: 1

   * - Part
     - Spare level (R26)
     - Derivative, R38
     - Derivative, R41
   * - two-port buffer macros
     - 6.633
     - 9.304
     - 9.302
   * - clock trees, trunks and leaves
     - 9.063
     - 9.404
     - 8.655
   * - flip-flops
     - 17.602
     - 18.149
     - 16.038
   * - of these, read capture, output word and write data
     -
     - 4.376
     - 2.257
   * - other logic
     - 3.461
     - 3.917
     - 3.967
   * - clock gates, hold buffers, store, decap and fill
     - 2.193
     - 2.198
     - 2.219
   * - total
     - 38.953
     - 42.971
     - 40.181

The estimate of 41.436 mW still stands as the basis of the goal: it was fixed before the first layout, and the gating is a change made after it, which takes the derivative below its own estimate.

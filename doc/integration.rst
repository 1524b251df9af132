Dabke-VCM integration notes
===========================

These notes are for the SoC team that instantiates ``dabke_vcm`` between the packet router and the optical terminal. Ports, registers and protocols are in the interface specification (``doc/interface.rst``).

Clocks and resets
-----------------

- The three clocks are asynchronous to each other and must run whenever their reset is released. ``clk_core`` comes from the terminal and sets the output rate of one word per cycle.
- Every reset must be held for its minimum length from the specification: 80 ns for ``rst_core_n`` and ``rst_ingress_n``, 160 ns for ``rst_reg_n``. A shorter pulse may leave the buffer flush handshake half done.
- A core reset returns every register to its reset value. The payload controller must write the configuration again after it, and must treat a write acknowledged shortly before the reset as lost.
- After ``rst_ingress_n`` the router restarts every source at a packet's first beat. After ``rst_core_n`` alone it may continue where it was, since the block discards the rest of any packet that the reset cut.
- In scan shift and capture, ``test_mode`` is 1 and drives the three resets straight from their pins.

Clock relation
~~~~~~~~~~~~~~

The clocks are asynchronous, but ``clk_core`` must be the faster of the two fast clocks by a margin. In ``func``, every ``clk_ingress`` cycle must be at least 0.6 ns longer than every ``clk_core`` cycle, with jitter included. With ``clk_core`` at 118.75 MHz, ``clk_ingress`` must stay at or below 110.8 MHz. At the planned 100 MHz, 0.98 ns is left for the period jitter of the two clocks together.

The requirement comes from the end FIFO's register of its second-newest entry, and the specification derives it ("Dabke-VCM specification", section "Floorplan and clocking"). Breaking it leaves that register stale for a while. Frames stay well formed, but a fill frame may carry fewer packets than are buffered.

Terminal
--------

- The terminal strobes ``tx_pull`` once per frame and captures word 0 at the ninth core edge after the strobe is sampled, then one word per cycle. Strobes 128 cycles apart give a continuous frame stream.
- A strobe sooner than 128 cycles after the last accepted one is ignored and counted in ``STROBE_IGNORED``.

Return link and receiver
------------------------

- CLCWs for VC 0 must carry COP in effect 01 and VCID 0. Others are ignored and counted.
- The ground receiver's FARM-1 window must be at least 16 frames. The protocol model shows frames reaching the receiver from up to 7 ahead of its V(R) to 8 behind it in correct operation, so a narrower window can lock out a correct link.
- ``RTX_TIMEOUT`` must exceed the round trip in frames (frames sent before a CLCW can reflect one). A shorter value is safe but costs extra replays.

Router
------

- Each source must hold a beat until ``srcK_ready`` takes it. Ready may fall at any time.
- Packets are 7 bytes or longer. A residue left by a packet's last beat is closed by an idle packet after 64 idle ingress cycles, so a burst's last packet is always sent, within the VC's fill timer.

Floorplan
---------

- The block's outline, pin order and supply pins on TopMetal1 are fixed at RTL freeze and given in the LEF view. TopMetal2 over the block belongs to the chip. Every signal pin is on Metal2 to Metal5 on the edge given in the interface specification.

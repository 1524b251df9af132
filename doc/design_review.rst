Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the plan. They worked concrete cases through it and reported faults they could show, each with its failing case. A second set of cases from a later reading of the plan is entered below from DR-11. A third set, from DR-17, comes from a reading of the plan for the re-implementation on the updated kit (``dabke_vcm_kit2``) with the release 1.0 records as background. A fourth, from DR-21, comes from a reading of the plan for spare cells and decap in that layout (``dabke_vcm_spare`` and ``dabke_vcm_metal_trial``) with the re-implementation's settings and stages as background. A fifth, from DR-24, comes from a reading of the plan for the 143.75 MHz speed grade (``dabke_vcm_fast``) with the grade's limits beside the spare level's and the kit's SRAM and cell Liberty as background. A sixth, from DR-28, comes from a reading of the plan for the derivative with 8 KB channel buffers (``dabke_vcm_8k``) with the block's limits, the kit's SRAM Liberty and LEF and the release 1.3 records as background. Each row gives the fix that went into the specification and the test or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A replay right after a new VC 0 frame reads the single-port store while the frame's last words are written to it, and N(R) can name that frame.
     - serious
     - Slots interleaved by word parity over the two store macros, reads an odd number of edges ahead of writes, and a one-word delay register for the writes when a late strobe would make them meet.
     - bench ``replay`` (strobe spacings 128 to 133, N(R) naming the frame being written); RTL assertion in ``vcm_retransmit`` that no macro is read and written in one cycle; pipeline model
   * - DR-2
     - At a shallow end FIFO, short packets fill it below one data zone, and the VC and its source stall for good. 7-byte packets put two ends in one word.
     - serious
     - Fill frames: complete packets, then an idle packet to the zone end, carried into the next frame when under 7 bytes remain. The walker pops every end behind the start.
     - bench ``packets`` (7-, 31- and 60-byte packets, the 32/3,840-byte mix) at depth 48. Depths 16 and 32 were run only in the buffer's unit simulation during design, which is not kept.
   * - DR-3
     - Back-to-back frames of one VC load state that the previous frame has not finished with, resending bytes under a valid FECF.
     - serious
     - The VC's next start is committed when a frame is latched. Readiness and the next load use it.
     - bench ``packets`` and ``workload`` (one VC backlogged, frames back to back)
   * - DR-4
     - Output latency differed by frame kind and start offset, so consecutive frames left a gap or collided.
     - serious
     - One fixed latency for every kind, reads one word ahead.
     - bench ``frame_mix`` (every order of new, fill, replay and idle frames, start offsets 0 to 7) with the latency and no-gap check in every run
   * - DR-5
     - The commonest CLCW, N(R) = V(S), lay outside the acceptance window, so the store filled for good.
     - serious
     - Accept N(R) when ``(N(R) - V(A)) mod 256 <= (V(S) - V(A)) mod 256``.
     - message model (both boundaries); bench ``clcw``
   * - DR-6
     - A one-domain reset let the other side compare against a cleared pointer and send old RAM contents.
     - serious
     - Flush handshake with masks through two-stage synchronizers, pointers through four-stage ones, pointers cleared only after the frame in flight.
     - bench ``reset_core``, ``reset_ingress`` and ``reset_min``
   * - DR-7
     - A register reset during a handshake could turn the access into a write of mixed address and data.
     - minor
     - No reset on the register-side holding registers. No new request until the synchronized acknowledge reads 0.
     - bench ``reset_reg`` (reset asserted in each core cycle of a write handshake)
   * - DR-8
     - North-row macros in MX faced their pins to the die edge, needing over 500 um of read-data wire against about 250 um allowed.
     - serious
     - North row R0, south row MX.
     - CI floorplan check; placed layout picture
   * - DR-9
     - The size estimate could not reach 30,000 cells through the FIFO depth.
     - serious
     - Depth set from the first synthesis count (48), and the planned size corrected to the measured count.
     - first synthesis run record
   * - DR-10
     - A burst ending short of a zone was never sent.
     - minor
     - Per-VC fill timer, set by register.
     - bench ``fill``
   * - DR-11
     - All eight outstanding VC 0 frames are lost in a fade. The receiver sees no later frame, reports N(R) = V(A) without the retransmit flag, and VC 0 stops for good while every CLCW arrives.
     - serious
     - Replay from V(A) after ``RTX_TIMEOUT`` latched frames without a VC 0 frame.
     - message model (stalls with the timeout off, progresses with it on); bench ``replay``
   * - DR-12
     - A packet whose last bytes sit in the ingress residue is either sent with old bytes or never sent, because its end entry is published before its last word is written.
     - serious
     - A packet counts as complete only when its last word is written. After 64 idle ingress cycles the residue is closed with an idle packet of 7 to 14 bytes.
     - bench ``fill`` (a 100-byte packet followed by silence)
   * - DR-13
     - A reset of one domain changed logic in the other asynchronously, so a register there could capture a mixed value.
     - serious
     - The other domain sees each reset only through a synchronizer, and uses it as a synchronous clear and mask. Pointer synchronizers are two stages longer than the mask's.
     - sign-off crossing check (structure); bench ``reset_core`` and ``reset_ingress``. Zero-delay simulation cannot show metastability, so the timing side rests on the synchronizer structure.
   * - DR-14
     - Popping two end entries in one cycle moves the Gray read pointer two steps, and the ingress can read a value one entry too free.
     - serious
     - The walker pops one entry per cycle and its pop pointer is the release pointer.
     - RTL assertion in ``vcm_end_fifo`` that each crossing code changes one bit a cycle; bench ``packets`` (7-byte packets)
   * - DR-15
     - Word 0 was loaded at edge 9, so the terminal could first capture it at edge 10, one cycle past the limit.
     - serious
     - Word 0 is loaded at edge 8 and captured at edge 9. The read addresses are loaded at edge 1.
     - latency check in every bench run
   * - DR-16
     - After a core reset alone, the router continues a cut packet, and its remainder is taken as a new packet.
     - serious
     - A per-source packet-position flag that only the ingress reset clears. The rest of a cut packet is discarded.
     - bench ``reset_core`` (core reset in mid-packet; the first packet afterwards is whole)
   * - DR-17
     - The power goal counted the kit's own capacitance as recoverable. R12 has 10.3 mW in the clock network and R15 10.6 mW with the tree kept cell for cell, so the raised capacitance alone costs a new layout 0.3 mW again. Halving the added cells then gives 39.69 mW at best against a goal of 39.53 mW.
     - serious
     - The workload power of the R12 layout under the updated extraction rules is measured with sign-off's own power check as the kit's figure (39.498 mW), and the goal is that figure plus half of the way to 40.11 mW, so 39.804 mW.
     - ``make kit2-power-frozen`` (R19); ``power_mw`` goal in ``signoff/dabke_vcm_kit2.toml`` (R21)
   * - DR-18
     - The flow repairs setup to zero, but sign-off reads less. The ECO read +0.574 ns at global route, +0.429 ns at the flow's extraction and +0.223 ns at sign-off, so a layout repaired to 0 at global route would read about -0.35 ns at sign-off.
     - serious
     - The level's settings repair setup with a margin of 0.35 ns, and its synthesis aims 0.35 ns below the ``clk_core`` period. The frozen settings stay.
     - offset table of R20 and R21; setup figure of the whole sign-off (R21)
   * - DR-19
     - Nothing bounds the write-pointer skew behind the clock relation. After the ECO, ``S`` = 0.480 ns and ``w`` = 0.111 ns, 9 ps inside the 0.6 ns given to the chip, and a new placement of ``u_vc1`` with ``S`` = 0.50 ns would make the integration notes wrong without any bench seeing it.
     - minor
     - ``make clock-skew`` fails when ``S + w`` exceeds 0.6 ns, with ``w`` read from the Liberty, and the level's own checks run it on its sign-off timing. The relation given to the chip stays.
     - ``kit2-own-clock-relation`` (R21); bad input ``tests/cases/clock_relation_wide_spread.tsv`` in ``make depth-cases`` and ``make kit2-own-faults``
   * - DR-20
     - The floorplan check's 53% cannot pass for the new level. With the frozen die and the cells of the area goal it starts at about 54.0%.
     - minor
     - The level keeps the frozen die. Its floorplan check is held to the die-area goal and to its own starting utilization of 54% (53.94% measured).
     - ``kit2-floorplan-check`` in CI
   * - DR-21
     - Spare flip-flops broke scan stitching or the scan check. Islands placed before stitching reach it, and it takes every flop with a scan input for a chain member, then stops at a clock pin tied to no clock port. Islands placed after stitching leave their flops off every chain, and the placed-design check counts them against scan coverage in CI.
     - serious
     - The islands are placed after scan stitching and before detailed placement. The scan checks leave the cells of the spare list out of their coverage and fail when a spare is on a chain.
     - the spare level's floorplan check in CI (``spare-floorplan-check``, whose scan coverage takes the spare list out); bad inputs of ``make spare-own-faults`` with a spare flip-flop put on a chain and with a spare left off the list, caught by the spare check, the scan simulation and the placed-design check (R26)
   * - DR-22
     - A spare flip-flop could not be clocked, reset or scanned in metal alone. Leaf clusters, reset nets and ``scan_en`` were filled to the kit's fanout limit of 8, so joining a spare flop to the nearest leaf makes 9 loads and fails sign-off's fanout check. A new branch needs a free load on its parent, and the nearest leaf may be gated or of another clock.
     - serious
     - Within 150 um of every island the level leaves a net with room of an ungated leaf of each clock whose logic lies there, of that clock's synchronized reset and of ``scan_en``. Most nets have room at the kit's limit, and a tap buffer with a free output is hung beside the island where none lies within 120 um. A spare mux holds a gated bit. Leaves and repairs at a fanout of 7 were tried and left out, since they found no load that the taps miss and cost 0.85 mW (R25).
     - free-load figure of the spare check, 140 of 140 within 150 um, with its bad input (R26); the metal-only trial level ``dabke_vcm_metal_trial``, whose new bit took a free leaf, reset and ``scan_en`` load of ``spare_i04`` (R27)
   * - DR-23
     - A fix net had no antenna repair in metal alone. With the kit's cumulative ratio of 200 on Metal1 to Metal5, a two-input NAND input of 0.24 um2 takes about 48 um2 of metal, so a fix routed 250 um to an island fails the antenna check. The flow's repair then adds a diode cell, which changes the base layers.
     - serious
     - Each island holds four unconnected antenna diode cells that a fix joins in metal.
     - count by kind in the spare check (128 diodes, R26); antenna check of ``dabke_vcm_metal_trial``, whose nets reached 43.8 of 200 and needed no diode (R27)
   * - DR-24
     - The walker's figure was given as an arrival that reads as -0.28 ns at 6.956 ns. From its slack, every core path loses 1.421 ns at the new period (1.465 ns of period less 0.044 ns of uncertainty), so the walker comes to about -0.03 ns and every path with less than 1.421 ns in the spare level fails too. An RTL change only below -0.35 ns at placement would let a placed -0.30 ns through to fail sign-off.
     - serious
     - The estimate is taken from the spare level's slack. Its routed layout is first timed at the new period and the failing endpoints are listed by unit. The logic is restructured in RTL whenever setup at the slow corner is still negative after the clock tree and global route; the segmenter's offset loop stays one cycle.
     - the re-timed table of the spare level (R30); the grade's runs at global route, +0.174 and +0.291 ns in the flow's timing (R32, R33); its sign-off timing, +0.223 ns (R34)
   * - DR-25
     - The power goal scaled the whole of the spare level's power with the core clock (48.18 mW), but the ``clk_ingress`` and ``clk_reg`` trees, the ingress logic and the leakage do not follow it.
     - minor
     - The baseline is the spare level's routed layout with the workload run at 6.956 ns, measured by sign-off's own power check, and the goal is that figure plus 3%.
     - ``make fast-power-baseline``, 46.651 mW (R31); ``power_mw`` goal of 48.050 mW in ``signoff/dabke_vcm_fast.toml``, met at 46.591 mW (R34)
   * - DR-26
     - The SRAM cycle check and the read path were not told apart. With the 5% late derate the two-port macro's fastest access is 6.883 ns, above the 6.747 ns left in the cycle, while the cycle check compares the access without derate with 6.747 ns and passes.
     - minor
     - The cycle check is the macro's own rule, with no derate. The read path, with derate, closes through the clock lead, whose derivation at the new period the specification gives.
     - the grade's own SRAM cycle check, 6.606 ns against 6.747 ns, with its bad input at 6.5 ns caught (``tests/cases/sram_cycle_short_period.sdc``); the clock lead's table in the specification; sign-off setup on the macro read paths, +0.296 ns (R34)
   * - DR-27
     - The grid is the frozen one and the current rises about 1.2 times, so the grade meets 3% only if the spare level's drop is at most 2.48% on every rail.
     - minor
     - None needed: the spare level's 0.19% comes to about 0.23%.
     - sign-off's power-grid check on the grade, 0.21% (R34)
   * - DR-28
     - The replay hold-off counted only the replay, from an empty buffer. With the frame in flight, a CLCW one cycle after a strobe makes the other VCs wait 128 + 1,024 + about 7 cycles (9.76 us), and a full-rate source brings about 7,800 bytes. The block's figure at this phase is about 4.6 us, and with 1,006 bytes resting and the fill timer off the derivative holds the source off for about 0.8 us.
     - serious
     - The derivation counts the frame in flight and the resting content. The claim is no hold-off for a burst that starts on at most about 380 bytes, with the live VCs' fill timers on and shorter than the gaps between bursts, as the integration notes state. The directed run also found that the block releases no buffer word while a VC goes out in back-to-back frames, so the derivative's released pointer follows the read in progress.
     - ``make replay-sim`` (R38, repeated in R41 with the same figures): no hold-off from empty with 256-byte packets; 0.84 us with 1,006 bytes resting and the timer off; 4.58 us before the first frame and 11.87 us in all on the block; ``make replay-faults``, the no-hold-off bound failing on the block
   * - DR-29
     - With short packets the 48-entry end FIFO fills before 8 KB does: 128-byte packets at full rate fill it after 6,144 bytes, so ready falls with 2 KB free.
     - serious
     - ``END_FIFO_DEPTH`` stays 48, and the integration notes state that packets must average at least about 165 bytes. The review's figure (7,800 / 48) left out the free entries that ``srcK_ready`` needs: the block keeps 4 free at all times, so 45 ends could wait and 165-byte packets were held off for 0.31 us (R38). The derivative's ``srcK_ready`` keeps 2, and 1 more for each packet end in flight, so with long packets 46 ends can wait.
     - ``make replay-sim`` (R41): no hold-off with 165- and 170-byte packets; 0.38 us with 160-byte packets, below the condition
   * - DR-30
     - A retransmit request that is still set after a replay ends starts another replay, so over a return-link round trip longer than a replay the other VCs wait 2 x 1,024 + 128 cycles (18.3 us), beyond what 8 KB absorbs.
     - serious
     - The derivative's claim is for one replay. The block's rule is kept and listed as a weakness of the block and the derivative in the README and the integration notes, since changing it changes the block's function.
     - ``make replay-sim`` (R38, R41), the stale repeat: 16 frames replayed, VC 1's first frame after 2,176 cycles, the burst held off for 8.20 us
   * - DR-31
     - The cell estimate left out part of the growth (about 29,900 cells, not 29,700), and the clock trunks grow by about 400 um to the centre, so about 800 um to the east end.
     - minor
     - Both figures corrected in the plan.
     - the first synthesis, 31,010 cells, and 31,516 with the released pointer's change (R38); clock insertion and ``S + w`` in the derivative's record (R38)

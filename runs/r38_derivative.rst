R38: the derivative with 8 KB channel buffers
=============================================

R41 follows this record: with its widest registers clock-gated the derivative signed off at 40.181 mW, so the layout and figures below are superseded there.

``dabke_vcm_8k`` is the block with two ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` macros a channel, on an outline of its own, at 118.75 MHz on the updated kit and built like the spare level (the specification, "Derivative with 8 KB channel buffers"). Its layout runs from the synthesized netlist to GDS in under two minutes at 8 threads, so each layout was judged whole, first at global route and then by sign-off and the level's own checks. The sign-off that signs it off ran on the fourth layout.

First synthesis and outline
---------------------------

The widened RTL (``8k/rtl.patch`` on the grade's copy) synthesized to 31,010 standard cells, 571,128 um2 and 7,188 registers, against the plan's estimate of about 29,900 cells. The 282 more registers than the re-implementation are the 192 end-FIFO entry bits and 90 pointer, offset and synchronizer bits; the rest of the growth is the logic that widens with them. The floorplan stage derived a core of 4863.84 x 1198.26 um and a die of 4884.00 x 1220.94 um from that area at 53% (``floorplan.rpt``: 53.00%). After the released pointer's change (below) synthesis gave 31,516 cells and 577,612 um2 (7,192 registers); the stage gives the same die from that area, at 53.11%, and the die is frozen in ``8k/settings.tcl`` with a goal on ``die_area_um2``.

First layout at global route
----------------------------

The floorplan is the block's topology on the new outline. The band between the macro rows is 347 um tall, against 470 um in the block, which was the main risk.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 3212 tracks on 1933 gcell edges, 35 edges short of tracks.
   [INFO GRT-9038] Overflow: 61 tracks on 58 gcell edges, 0 edges short of tracks.
   Metal2 22.87%  Metal3 23.03%  Metal4 14.14%  Metal5 13.25%, no overflow in the final report
   [INFO GRT-9011] Tightest area (892.8, 561.6) (921.6, 590.4) um: 92% of what detailed routing can fill; 0.0% of the die is above 100%.
   setup_wns_func_slow_ns  0.793

The extra iterations cleared the overflow, and the tightest gcell, in the band east of VC 0's macros, stayed under what detailed routing can fill. Setup at global route had +0.79 ns. Nothing called for a change of the floorplan, so the keep-outs, gaps, blockages and grid stayed the block's. Detailed routing ended with no violation and no antenna fault. Every later layout routed the same way (first routes 3,573 to 3,766 tracks over, tightest gcell 91 to 92%).

The released pointer
--------------------

The directed replay run (``make replay-sim``) on the widened RTL held a full-rate source on VC 1 off for 8.19 us with 256-byte packets from an empty buffer, where the derivative claims none. The trace showed that the core moved VC 1's released pointer only in a cycle with no read of VC 1, and after the replay VC 1 went out in back-to-back frames, so no word was released until VC 1 missed a strobe. The block has the same rule, and its control burst without a replay was held off for 4.32 us. In the derivative the released pointer's goal now also follows the read in progress, never past the next read's first word (``8k/rtl.patch``). The locked bench, coverage and mutants passed on the changed RTL (lines 99.54%, branches 99.18%, only the two known survivors), as did ``make 8k-depth-sim`` at depths 16 and 32 with the clock-relation runs.

.. list-table:: Directed replay run, hold-off in all (``make replay-sim``)
   :header-rows: 1

   * - Case
     - Widened RTL
     - With the released pointer's change
   * - empty buffer, 256-byte packets
     - 8.19 us
     - 0
   * - empty buffer, 165-byte packets
     - 8.01 us
     - 0.31 us
   * - empty buffer, 170-byte packets
     - not run
     - 0
   * - 1,006 bytes resting, fill timer off
     - 9.45 us
     - 0.84 us
   * - block, empty buffer, 256-byte packets
     - 11.87 us
     - 11.87 us (the block is unchanged)
   * - retransmit flag still set after the replay
     - 16.82 us
     - 8.20 us

The 165-byte case stays a miss. ``srcK_ready`` keeps 4 of the 48 end-FIFO entries free, so 45 packet ends can wait, and 165-byte packets reach that count 0.21 us before VC 1's next frame. It is listed in ``signoff/pending``, and the integration notes give 170 bytes as the condition.

Spare reach and clock skew
--------------------------

The level's own checks on the second layout failed the spare reach:

.. code-block:: text

   FAIL spares/reach: farthest of 42336 logic cells 422.3 um from its nearest island, rebuffer2618 (spare_i26), Manhattan from cell centre to island centre, goal 300 um

The far cells were the store macros' ties and data buffers in the strips between the store macros and the band, which are 194 um tall here, and the port buffers at the top of the north gaps. The third layout puts islands at mid-height of those strips, at the grid columns clear of the gap channels (``spare_strip_islands``), and the channel islands at mid-depth (113.4 um). The farthest logic cell then lay 285.4 um from an island. The spare level and the grade read no new setting and rebuilt to their R26 and R34 DEFs.

Sign-off's timing of the third layout passed every slack item, but the own clock check failed ``clk_ingress`` at the slow corner:

.. code-block:: text

   clk_ingress    4154     2.993     3.134     3.544     550.5
   FAIL clocks/slow/clk_ingress: skew 550.5 ps over 300 ps

The latest flops were VC 2's end-FIFO entries behind their clock gates. Their path ran through an ``sg13g2_inv_1`` in the leaf tree ahead of the gate, with 0.338 ns of slew and 0.267 ns of delay. The fourth layout builds the leaf trees without ``sg13g2_inv_1``, ``sg13g2_inv_2`` and ``sg13g2_buf_1``. Its skew at the slow corner is 228 ps for ``clk_ingress`` and 146 ps for ``clk_core``, and the logic area fell from 784,342 to 783,356 um2. The sign-off runs on the second and third layouts were stopped once these changes were decided; the second had passed its LVS and routing checks, the third every check but the DRC decks.

Whole sign-off of the fourth layout
-----------------------------------

``signoff run signoff/dabke_vcm_8k.toml -j 8 --record --out build/signoff-8k`` on the layout of ``7b56b8d`` (DEF ``dd560169``), with the kit's extra DRC rules, took 103 minutes, 95 of them in one extra DRC deck. Every check passed except the power goal:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 209 s
   PASS  lvs          11 of 11 items passed, 1104 s
   PASS  ir           2 of 2 items passed, 1447 s
   PASS  drc          3 of 3 items passed, 6168 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 42.971 (at most 42.679)
   SIGNOFF FAIL dabke_vcm_8k (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The level is therefore not signed off. Its figures went into ``runs/signoff.csv``. The power goal is 3% over the estimate that the specification derived before the first layout (41.436 mW). By instance, against the spare level's power run of R26:

.. list-table:: Workload power at ``typ_1p20V_25C`` (mW)
   :header-rows: 1

   * - Part
     - Spare level (R26)
     - Derivative (R38)
     - Difference
     - Estimated
   * - two-port buffer macros
     - 6.633
     - 9.304
     - +2.670
     - +2.288
   * - clock trees, trunks and leaves
     - 9.063
     - 9.404
     - +0.341
     - +0.197 (trunks)
   * - flip-flops
     - 17.602
     - 18.149
     - +0.546
     - about +0.34
   * - other logic
     - 3.461
     - 3.916
     - +0.455
     - none
   * - clock gates, hold buffers, store, decap and fill
     - 2.194
     - 2.198
     - +0.004
     - none
   * - total
     - 38.953
     - 42.971
     - +4.018
     - +2.483

The estimate left out the logic that widens with the pointers and the released pointer's change, and the stronger leaf clock cells came after it. The miss stands in ``signoff/pending`` with these figures. No attempt to bring the layout under the goal was made in this run.

.. list-table:: Sign-off figures of the derivative (R38)
   :header-rows: 1

   * - Figure
     - Value
     - Goal or limit
   * - setup, slow corner, ``func``
     - +0.737 ns
     - at least 0
   * - hold, fast corner
     - +0.036 ns
     - at least 0
   * - static IR drop
     - 0.11% (VDD), 0.07% (VSS)
     - 3%
   * - power, workload
     - 42.971 mW
     - at most 42.679 mW (missed)
   * - die area
     - 5,963,071 um2
     - 5,962,900 to 5,963,200 um2
   * - cells after synthesis
     - 31,516
     - 60,000 planned
   * - standard-cell area
     - 798,205 um2 (sign-off's ``cell_area_um2``)
     -
   * - line rate, workload
     - 100%
     - 100%

Own checks
----------

``make 8k-own`` passed all 16 checks on the fourth layout: spares 1,144 in 44 islands (1.62% logic spares, farthest logic cell 283.4 um), free loads 182 of 182 within 150 um (farthest 117.8 um), decap 60.8% overall and 57.2% in the worst window, logic area 783,356 um2 against 784,780 um2, hold buffers 0.34%, scan shift on 8 chains, reset outputs, equivalence of the routed netlist to the derivative's RTL, banned cells, floorplan (27 items), TopMetal2, clock skew at the slow corner (146.0 ps ``clk_core``, 227.8 ps ``clk_ingress``, 7.2 ps ``clk_reg``) and the fast corner, the SRAM cycle rule (slowest access 7.465 ns, 0.703 ns inside 8.168 ns) and the end FIFO's clock relation. ``make 8k-own-faults`` caught the SRAM cycle rule's bad input.

Clock insertion and ``S + w``
-----------------------------

The trunks meet at x = 2442 um, about 400 um further east than in the block, and reach 8 taps for ``clk_core`` and 7 for ``clk_ingress``. The mean register latency without derate is 3.186 ns for ``clk_core`` and 3.127 ns for ``clk_ingress`` at the slow corner (3.214 and 3.134 ns in the third layout), against 2.897 ns for ``clk_core`` in the spare level. The SRAM clock pins lie at 2.235 to 2.297 ns, a lead of about 0.9 ns. The clock-relation check gives ``S`` = 0.062 ns and ``w`` = 0.111 ns, so ``S + w`` = 0.172 ns against 0.6 ns.

Spare level against the derivative
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare level (R26)
     - Derivative (R38)
   * - buffer per VC, macros
     - 4 KB, two 512x32
     - 8 KB, two 1024x32
   * - die
     - 4052.16 x 1013.04 um
     - 4884.00 x 1220.94 um
   * - band between the macro rows
     - 470 um
     - 347 um
   * - cells after synthesis
     - 29,422
     - 31,516
   * - logic area (own check)
     - 747,409 um2
     - 783,356 um2
   * - spare islands, logic spares
     - 32, 1.26%
     - 44, 1.62%
   * - setup, slow corner
     - +1.392 ns
     - +0.737 ns
   * - hold, fast corner
     - +0.037 ns
     - +0.036 ns
   * - SRAM read path, setup
     - +1.664 ns
     - +0.741 ns
   * - ``S + w``
     - 0.503 ns
     - 0.172 ns
   * - power
     - 38.953 mW
     - 42.971 mW
   * - IR drop
     - 0.19%
     - 0.11%

Power trials after the run
--------------------------

Two trials on a copy of the fourth layout's flow (``make 8k K8_DIR=build/8k-try K8_SYNTH_DIR=build/synth_8k_try``) were measured with ``signoff run signoff/dabke_vcm_8k.toml --only power`` and not committed. With a synthesis power weight of 3 in place of 1 the workload read 42.906 mW (setup +0.606 ns in the flow), and with no power weight 43.178 mW. Synthesis weighting moves the figure by less than a tenth of the miss, so the next attempts go to the flip-flops' clock power and the leaf clock cells.

Not run
-------

``make signoff`` and ``make release`` with seven levels were not run. The derivative is not signed off while its power goal is missed.

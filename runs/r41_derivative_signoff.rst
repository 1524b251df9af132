R41: the derivative signed off
==============================

R38 left ``dabke_vcm_8k`` 0.292 mW over its power goal and its directed replay run held off with 165-byte packets. This record covers the changes that followed, the layout that they gave, its whole sign-off and the level's own checks, the directed replay run and the depth runs on the final RTL, and the sixth view set rebuilt from the final layout.

Changes since R38
-----------------

RTL (``8k/rtl.patch``; the specification, "Derivative with 8 KB channel buffers", "RTL"):

- Each VC's 64-bit read capture is clocked only in a cycle that takes read data, its 64-bit output word only while read data passes and once more to return to zero, and each ingress's 64-bit write data only in a cycle that sets the write enable, all through ``vcm_clock_gate``. These registers loaded every cycle and drew 4.38 mW in R38.
- ``srcK_ready`` keeps two end-FIFO entries free, and one more for each of the beat being packed and the write register that holds a packet end, in place of four at all times.

Layout (settings in ``8k/settings.tcl``, each off for the released levels):

- Each clock gate moves to the median of its registers before the placement repair (``clock_gates_to_sinks``). Global placement had left VC 0's new capture gate 1.0 mm east of its 64 registers.
- After the clock tree and its setup repair, the slack left over goes back to power and area (``power_recovery``), and setup is repaired again.
- The flops that launch a crossing code stay off the scan chain ends (``scan_ends_off_crossings``); see "Clock insertion and ``S + w``" below.
- The free-load stage no longer takes a clock port's own net as a tap's parent. The first gated layout stopped there on ``clk_core``, whose port net feeds only its trunk's root; no released level had chosen such a net.

The six released levels rebuilt from these scripts to the DEFs that signed them off: ``de88be31`` (R12), ``3ef5ed00`` (R15), ``effde8a5`` (R21), ``5a648ff6`` (R26), ``d370a450`` (R27) and ``fffeaaa3`` (R34).

Function
--------

On the final RTL the locked bench passed all 17 runs, coverage reached 99.54% of lines and 99.20% of branches, and the mutant check passed with its two known survivors (a bit of ``u_out.frame_owed`` and ``!in_valid`` in ``u_ingress3.waiting``), 29 of 30 and 19 of 20 (``make 8k-signoff-ci``). The equivalence checker proved the routed netlist equal to this RTL (``make 8k-own``).

.. list-table:: Directed replay run on the final RTL (``make replay-sim``)
   :header-rows: 1

   * - Case
     - Level
     - Before VC 1's first frame
     - In all (longest)
     - Verdict
   * - empty buffer, 256-byte packets
     - ``dabke_vcm_8k``
     - 0
     - 0
     - pass
   * - empty buffer, 165-byte packets
     - ``dabke_vcm_8k``
     - 0
     - 0
     - pass (0.31 us in R38)
   * - empty buffer, 170-byte packets
     - ``dabke_vcm_8k``
     - 0
     - 0
     - pass
   * - empty buffer, 160-byte packets
     - ``dabke_vcm_8k``
     - 0.28 us
     - 0.38 us (0.38 us)
     - figure, below the condition
   * - 1,006 bytes resting, fill timer off
     - ``dabke_vcm_8k``
     - 0.72 us
     - 0.84 us (0.84 us)
     - figure
   * - empty buffer, 256-byte packets
     - ``dabke_vcm``
     - 4.58 us
     - 11.87 us (9.00 us)
     - figure
   * - retransmit flag still set after the replay
     - ``dabke_vcm_8k``
     - 8.08 us
     - 8.20 us (8.20 us)
     - figure; second replay of 1,152 cycles

The figures other than the 165- and 160-byte cases are those of R38: the clock gates change no port, and the readiness change matters only when the end FIFO is nearly full. ``make replay-faults`` still sees the no-hold-off bound fail on the block.

``make 8k-depth-sim`` ran every bench run at ``END_FIFO_DEPTH`` 16 and 32 and the clock-relation runs. All passed at 100% line rate but one: the registers run at depth 32 reads ``FILL_COUNT`` 6 where the bench's model expects 5 to 5.

.. code-block:: text

   MISS registers at depth 32, listed in signoff/pending: BENCH FAIL: 128745.1 ns: register 1b (FILL_COUNT after traffic): read 6, expected 5 to 5

A trace of the frames showed the sixth fill frame, VC 2's last (1,006 data bytes), closing its zone with the first byte of a 7-byte idle packet and owing the other six bytes to VC 2's next frame, as the interface specification sets. The traffic ends before that frame, so the model never reads the idle packet's length and counts the frame neither as a fill nor as a possible one. The same run on the derivative's RTL without the readiness change passes (5 fill frames, 2 ingress pads against 4), so the change moved the traffic onto this case. The locked bench stays as it is: the run stays in as a listed miss in ``signoff/pending``, and ``8k/depth_misses.txt`` holds it to this one mismatch. ``make depth-miss-cases`` shows the verdict fail on another mismatch, on a second one and on a pass.

Layout
------

The die is the frozen one. Synthesis of the final RTL gave 31,504 standard cells, 578,306 um2 and 7,196 registers (four more: the output words' hold flags). The first layout with the clock gates, before the gate placement and the power recovery, left 791,142 um2 of logic against the goal of 784,780 um2: the scan-enable tree came out 195 buffers larger than in R38 and the setup repair sized up and buffered paths that kept their slack. R38's layout had met the goal by 1,424 um2 after a setup repair that happened to take out 1,146 buffers. With the gates at their registers the clock trees took 2,377 um2 less, with the power recovery the logic took 780,671 um2, and the final layout, with the readiness change and the scan-chain ends, takes 779,639 um2.

Global routing of the final layout ended with one track of overflow on one Metal3 gcell edge, at 101% of what detailed routing can fill at (2116.8, 835.2) um, beside the north store macro's keep-out; 0.0% of the die was above 100%. Detailed routing finished with no violation and no antenna fault.

Power
-----

.. list-table:: Workload power at ``typ_1p20V_25C`` (mW), sign-off's power check
   :header-rows: 1

   * - Part
     - Spare level (R26)
     - R38
     - R41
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

The gated registers draw 2.12 mW less than in R38 and the clock trees 0.75 mW less. The power recovery cost about 0.05 mW of other logic, from smaller cells on the repaired paths. Of the remedies tried since R38, the two synthesis weights (42.906 and 43.178 mW, R38) moved the figure by less than a tenth of the miss; the clock gates took it 2.79 mW below R38 and 2.50 mW inside the goal. The layout before the scan-chain change read 40.034 mW in the same check.

Whole sign-off
--------------

``signoff run signoff/dabke_vcm_8k.toml -j 8 --record --out build/signoff-8k`` on the layout of ``6b330d1`` (DEF ``724156b4``), with the kit's extra DRC rules, took 101 minutes, most of them in one extra DRC deck:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1877 s
   PASS  drc          3 of 3 items passed, 6038 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=40.181 period_ns=8.421 setup_slack_ns=0.37632 hold_slack_ns=0.028368 ...
   SIGNOFF PASS dabke_vcm_8k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures replaced R38's in ``runs/signoff.csv``.

.. list-table:: Sign-off figures of the derivative (R41)
   :header-rows: 1

   * - Figure
     - Value
     - Goal or limit
   * - setup, slow corner, ``func``
     - +0.376 ns
     - at least 0
   * - hold, fast corner
     - +0.028 ns
     - at least 0
   * - static IR drop
     - 0.08% (VDD), 0.06% (VSS)
     - 3%
   * - power, workload
     - 40.181 mW
     - at most 42.679 mW
   * - die area
     - 5,963,071 um2
     - 5,962,900 to 5,963,200 um2
   * - cells after synthesis
     - 31,504
     - 60,000 planned
   * - placed cells
     - 43,297, with the spare islands
     -
   * - standard-cell area
     - 794,488 um2 (sign-off's ``cell_area_um2``)
     -
   * - line rate, workload
     - 100%
     - 100%

Two earlier whole runs were stopped once a change was decided: the first on the gated layout before the readiness change, in its first minutes; the second on the layout before the scan-chain change, after every check but the DRC decks had passed, when the own checks found ``S + w`` at 0.600 ns.

Own checks
----------

``make 8k-own`` passed all 16 checks on the final layout: spares 1,144 in 44 islands (1.63% logic spares, farthest logic cell 283.4 um), free loads 186 of 186 within 150 um (farthest 117.0 um), decap 60.9% overall and 57.3% in the worst window, logic area 779,639 um2 against 784,780 um2, hold buffers 0.23%, scan shift on 8 chains, reset outputs, equivalence of the routed netlist to the derivative's RTL, banned cells, floorplan (27 items), TopMetal2, clock skew at the slow corner (176.3 ps ``clk_core``, 277.2 ps ``clk_ingress``, 44.1 ps ``clk_reg``, against 300 ps) and the fast corner (78.3, 114.0 and 23.3 ps), the SRAM cycle rule and the end FIFO's clock relation. ``make 8k-own-faults`` caught the SRAM cycle rule's bad input. The ``clk_ingress`` skew at the slow corner is 49 ps wider than in R38, with the gated leaves added.

Worst paths
-----------

Setup at the slow corner in ``func`` is limited by VC 1's end-FIFO walker, from ``u_vc1.u_end_fifo.head[0]`` to ``head[3]`` through the 14-bit pointer compare and the entry multiplexer, at +0.376 ns; the next are VC 2's walker (+0.406 ns) and VC 3's committed start into its walker (+0.421 ns). R38's worst was +0.737 ns; the power recovery spent the difference on smaller cells.

Hold at the fast corner is limited by the ingress port budget, as in every level: ``src0_data[63]`` into ``u_ingress0.in_data[63]`` at +0.028 ns. The input may change at the mean ingress arrival (a reference register clocked at about 1.19 ns), while the port register sits behind its clock gate and a four-level leaf tree at about 1.37 ns, so only the input buffer's delay stands between them.

SRAM read path and cycle check
------------------------------

.. list-table:: SRAM timing of the final layout, without derate unless noted
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - read access (cycle rule), slowest port
     - 7.467 ns at ``u_vc1.u_ram_hi`` port B, 0.701 ns inside 8.168 ns
     - not judged
   * - ``clk_core`` at the buffer macros' ``B_CLK``
     - 2.274 to 2.331 ns
     - 0.904 to 0.937 ns
   * - mean ``clk_core`` register latency
     - 3.189 ns
     - 1.276 ns
   * - lead
     - 0.86 to 0.92 ns
     - 0.34 to 0.37 ns
   * - read path, macro to capture register, setup (with OCV)
     - +0.799 ns (``u_vc0.u_ram_hi`` to ``u_vc0.capture[44]``)
     - +5.486 ns
   * - read path, hold (with OCV)
     - +6.178 ns
     - +2.198 ns
   * - macro inputs, setup (with OCV)
     - +3.414 ns (``u_vc0.u_ram_lo`` ``B_MEN``), +4.599 ns on ``B_ADDR``, +5.080 ns on the ``clk_ingress`` write port
     - +6.390 ns
   * - macro inputs, hold (with OCV)
     - +0.270 ns
     - +0.101 ns (``u_vc0.u_ram_hi`` ``A_DIN[1]``)

The capture registers now sit behind their clock gates, about 0.05 ns later than in R38, and the read path keeps +0.799 ns against +0.741 ns.

Clock insertion and ``S + w``
-----------------------------

The trunks are R38's. At the slow corner without derate the registers' mean latency is 3.189 ns for ``clk_core`` and 3.170 ns for ``clk_ingress``, and the own check's insertion is 3.153 and 3.144 ns. The buffer macros' ``B_CLK`` pins lie at 2.274 to 2.331 ns, a lead of about 0.9 ns.

The first whole run on this RTL gave ``S + w`` = 0.600 ns, exactly the 0.6 ns of the clock relation: the write-code bits of VC 1's end FIFO reached their first synchronizer stage 0.489 ns apart, against 0.04 ns in the other channels. ``u_vc1.u_end_fifo.wr_gray_xs[5]`` had ended scan chain 7, so its output also drove the 650 um wire to ``scan_out[7]`` at the west edge, through a one-drive buffer there, and its path to the synchronizer took 1.195 ns against about 0.72 ns for the other bits. Two other chains ended on crossing codes too. The scan stitch now keeps the 186 flops that launch a crossing off the chain ends in this level (``scan_ends_off_crossings``), and the final layout gives ``S`` = 0.110 ns and ``w`` = 0.111 ns, so ``S + w`` = 0.221 ns against 0.6 ns.

Spare level against the derivative
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare level (R26)
     - Derivative (R38)
     - Derivative (R41)
   * - buffer per VC, macros
     - 4 KB, two 512x32
     - 8 KB, two 1024x32
     - 8 KB, two 1024x32
   * - die
     - 4052.16 x 1013.04 um
     - 4884.00 x 1220.94 um
     - 4884.00 x 1220.94 um
   * - cells after synthesis
     - 29,422
     - 31,516
     - 31,504
   * - logic area (own check)
     - 747,409 um2
     - 783,356 um2
     - 779,639 um2
   * - spare islands, logic spares
     - 32, 1.26%
     - 44, 1.62%
     - 44, 1.63%
   * - setup, slow corner
     - +1.392 ns
     - +0.737 ns
     - +0.376 ns
   * - hold, fast corner
     - +0.037 ns
     - +0.036 ns
     - +0.028 ns
   * - SRAM read path, setup
     - +1.664 ns
     - +0.741 ns
     - +0.799 ns
   * - ``S + w``
     - 0.503 ns
     - 0.172 ns
     - 0.221 ns
   * - power
     - 38.953 mW
     - 42.971 mW
     - 40.181 mW
   * - IR drop
     - 0.19%
     - 0.11%
     - 0.08%

View set
--------

``make views-8k views-qa-8k views-ports-8k`` rebuilt the sixth set from the final layout in 6 minutes. The views QA passed 54 of 54 figures, the largest difference -0.095 ns for ``clk_core`` setup in ``func`` at the slow corner (+0.281 ns in the views against +0.376 ns). The port comparison passed at all three corners, with the model's slack less sign-off's from -0.552 to +0.014 ns for input setup (the most pessimistic is ``srcK_eop``), +0.039 to +0.111 ns for input hold, +0.021 to +0.068 ns for output setup and -0.062 to -0.021 ns for output hold.

Not run
-------

``make signoff`` and ``make release`` with seven levels are not part of this record.

R30 to R34: the 143.75 MHz grade
================================

``dabke_vcm_fast`` is the design synthesized and laid out at 143.75 MHz (6.956 ns) on the updated kit, built like ``dabke_vcm_spare`` (the specification, "143.75 MHz speed grade"). Its layout runs from the floorplan to GDS in about a minute at 8 threads, so each layout was judged whole: by the flow's timing at global route and after routing, then by sign-off.

R30: the spare level's layout at the new period
-----------------------------------------------

Before any new synthesis, sign-off's slack check timed the spare level's routed layout of R26 under the grade's constraints: ``make fast-retime-spare``, which runs ``signoff run signoff/dabke_vcm_fast.toml -j 4 --only slack -D layout=build/spare -D synth=build/synth_kit2/dabke_vcm.v`` and lists the endpoints by unit with ``fast/endpoints_by_unit.py`` (run on ``c2ac1da``). Setup was -0.029 ns at the slow corner and hold +0.037 ns at the fast corner; 38 of the 39 slack items passed. As the plan's estimate from R26's slack said (every core path loses 1.421 ns), only the end-FIFO head walker failed, by 0.029 ns, and the next units came within 0.15 ns.

Failing endpoints by unit

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - unit
     - failing
     - 0 to +0.15 ns
     - worst slack (ns)
     - worst endpoint
   * - func, slow_1p08V_125C
     - setup
     - ``u_vc2.u_end_fifo``
     - 1
     - 9
     - -0.029
     - ``u_vc2.u_end_fifo.head[10]$_DFF_PP0_/D``
   * - func, slow_1p08V_125C
     - setup
     - ``u_vc1.u_end_fifo``
     - 1
     - 6
     - -0.012
     - ``u_vc1.u_end_fifo.head[4]$_DFF_PP0_/D``


Setup endpoints from 0 to +0.15 ns by unit, in units with none failing

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - unit
     - failing
     - 0 to +0.15 ns
     - worst slack (ns)
     - worst endpoint
   * - func, slow_1p08V_125C
     - setup
     - ``u_vc0.u_end_fifo``
     - 0
     - 8
     - +0.030
     - ``u_vc0.u_end_fifo.head[2]$_DFF_PP0_/D``
   * - func, slow_1p08V_125C
     - setup
     - ``u_hdr``
     - 0
     - 1
     - +0.078
     - ``u_hdr.master_count[31]$_DFF_PP0_/D``
   * - func, slow_1p08V_125C
     - setup
     - ``u_vc3.u_end_fifo``
     - 0
     - 4
     - +0.090
     - ``u_vc3.u_end_fifo.head[12]$_DFF_PP0_/D``

2 failing endpoint checks in all

R31: power baseline
-------------------

``make fast-power-baseline`` ran sign-off's own power check on the R26 layout with the grade's configuration, so the workload ran at 6.956 ns (``+period_ns=6.956`` in the activity run's command line):

.. code-block:: text

   PASS  power        5 of 5 items passed, 167 s
   figures: power_mw=46.651

The grade's power goal is that figure plus 3%: 48.050 mW (``signoff/dabke_vcm_fast.toml``). Scaling all of R26's 38.953 mW with the core clock would have given 47.15 mW, and the plan's scaling of the spare goal 48.18 mW.

R32: the first layout, released RTL
-----------------------------------

Built from the working tree after ``c2ac1da``, whose grade make file still let the block's constraints reach the layout; that was mended before this layout, and the grade's layout stages read the grade's constraints.

Synthesis at 6.956 ns (aim 0.35 ns below the period, power weight 1) gave 29,372 cells. Its estimate of the layout missed the clock by 0.02 ns on the store macros' read path, and with ideal clocks the walker had -0.95 ns against the aimed uncertainty. Laid out with the spare level's stages (``make fast-groute``, about one minute), the flow's own timing read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow, ``func`` (ns)
     - Hold, fast (ns)
     - Overflow
   * - placement (placement parasitics, ideal clocks)
     - -0.630
     - n/a
     - n/a
   * - clock tree
     - +0.179
     - +0.101
     - n/a
   * - global route
     - +0.174
     - +0.100
     - 1 track on 1 gcell edge
   * - detailed route
     - +0.187
     - +0.059
     - 0 router violations

Setup was positive after the clock tree and at global route, so no RTL was restructured for timing. A whole sign-off (``-j 8``) then found:

- ``bench`` 16 of 17: the locked bench's ``reset_core`` run failed at 6.956 ns, ``BENCH FAIL: 907842.3 ns: src0_ready is high during rst_core_n`` (and sources 1 to 3). The other eleven runs passed. The bench fails a source's ready that is still high when more than four core edges of a core reset have passed. The flush that a core reset sets crosses to the ingress side through a two-stage synchronizer, and the ready register came after it, so ready fell at the third ingress edge, up to 30 ns after the reset: within four core cycles at 8.421 ns (33.7 ns) but not at 6.956 ns (27.8 ns).
- ``electrical`` 18 of 19. The run was stopped before its report was written (a layout with the RTL change was built under it), so the failed item was not read. The next layout passed 19 of 19.
- ``slack`` 39 of 39, and every other check that had run passed.

R33: with the RTL change
------------------------

Built from the working tree after ``c2ac1da``, before the free-load correction of ``c8f121d``.

``fast/rtl.patch`` gates ``srcK_ready`` with the flush handshake's run state, on a copy of ``rtl/`` (``build/fast_rtl``). The bench at 6.956 ns passed all twelve runs with it (a Verilator build of the patched copy, then sign-off's bench check, 17 of 17). Synthesis gave 29,609 cells. The flow read +0.291 ns at global route (28 overflowing tracks after the first pass, 2 after rerouting, none after detailed routing) and +0.311 ns after routing, with hold +0.062 ns at the fast corner.

The whole sign-off passed every check that finished but ``clocks`` (20 of 22), and was stopped during DRC. The grade's own checks (``make fast-own``) passed 15 of 17:

.. code-block:: text

   FAIL clocks/slow/clk_ingress: skew 406.5 ps over 300 ps
   FAIL free_loads/spare_i01/rst:clk_ingress: 216.7 um to _01917_, 1 loads

Both came from the free-load stage:

- Two islands had hung their clock taps on one ``clk_ingress`` leaf, driven by a one-drive buffer with one register (``clkbuf_leaf_18_clk_ingress_trunk_cwee_1_net``). With 0.061 pF of tap wire the leaf's slew was 0.394 ns and ``u_vc3.u_flush_sync.stage[0]`` took its clock 0.4 ns late, at 3.244 ns against a mean of 2.78 ns.
- The stage took a net that leads back to the ``rst_ingress_n`` pin, which clears only the reset synchronizer, for a synchronized reset, and hung ``spare_i01``'s reset tap on it. The spare check rightly did not count it.

The stage was corrected (``c8f121d``): a net that leads back to a reset pin is no synchronized reset, a clock tap's parent leaf carries no other tap, and the grade sizes a tapped leaf's one- or two-drive buffer up to ``sg13g2_buf_4`` (``free_load_clock_driver`` in ``fast/settings.tcl``). In the spare level no leaf had two taps and no tap stood on a pin's reset net, and its layout and the trial's rebuilt to the same DEFs (``5a648ff6``, ``d370a450``). In the grade three leaf drivers were sized up, the ``clk_ingress`` skew at the slow corner fell to 280.4 ps and all 144 island and net kinds had a free load within 150 um.

R34: the grade signs off
------------------------

With the free-load stage corrected, the grade's layout was rebuilt and ``signoff run signoff/dabke_vcm_fast.toml -j 8 --record`` ran on the tree of ``8bb2bcd`` (the DEF of ``build/fast/6_final.def``, sha256 ``fffeaaa3745d...``), in 73 minutes, 62 of them in DRC with the kit's extra rules:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4382 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... synth_cells=29599 ... cell_area_um2=7.5799e+05 wire_length_um=3.0495e+06 power_mw=46.591
            period_ns=6.956 setup_slack_ns=0.22319 hold_slack_ns=0.045117 ... max_delays_ns=6.6
   SIGNOFF PASS dabke_vcm_fast: 30 passed; not applicable: rebuilt, levels, faults, record

The run wrote the level's rows of ``runs/signoff.csv``. Its notes: 24 of 23,885 compare points of the RTL check (the FECF's CRC registers) rest on 20,000 random cycles rather than a proof, and the mutant check's two survivors were a bit of ``u_out.frame_owed`` and ``!in_valid`` in ``u_ingress3.waiting``, both within the bars (26 of 30 and 14 of 20).

The grade's own checks (``make fast-own``) then passed 17 of 17:

.. code-block:: text

   PASS frozen: macros and power grid as frozen
   PASS utilization: utilization 56.68% in build/fast/6_final.def, 53.96% at the floorplan (+2.72 points)
   PASS scan: SCAN SHIFT PASS: 8 chains, longest 982 flops, 2028 shift cycles
   PASS hold: 0.47% of the standard-cell area, under 10.0%
   PASS clocks-slow: clock check of build/fast/6_final.def at slow: passed
   PASS clock-relation: S + w 0.245 ns within 0.6 ns, 0.355 ns to spare
   PASS spares: 832 spares in 32 islands, logic spares 1.25% of placed cells, farthest logic cell 287.4 um from an island, none on a chain or a clock
   PASS free-loads: 144 of 144 island and net kinds have a net with fewer than 8 loads within 150 um, farthest 116.9 um (spare_i14 scan_en), ...
   PASS decap: 61.3% of the free row area overall, 55.3% in the worst 200 um window, 67634 decap cells
   PASS logic-area: 747192 um2 of standard cells without spares (10799 um2), decap (828976 um2) and fill (522705 um2), goal 784780 um2
   PASS sram-cycle: 10 read ports of 10 macros within 6.747 ns, the slowest u_vc1.u_ram_hi.u_mem/B at 6.606 ns (margin +0.141 ns)
   17 passed, 0 failed

``make fast-own-faults`` caught the SRAM cycle check's bad input (``tests/cases/sram_cycle_short_period.sdc``, 6.5 ns less 0.195 ns): ``FAIL sram_cycle: 10 of 10 read ports over 6.305 ns``. ``make fast-depth-sim`` passed every bench run at ``END_FIFO_DEPTH`` 16 and 32 with the core at 6.956 ns, with a line rate of 100.00% at both, and the clock-relation runs at ingress periods of 10.0, 9.05 and 8.5 ns. ``make views-qa-fast`` passed 54 of 54 figures (integration notes, "The 143.75 MHz grade's set").

The spare level against the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures of sign-off's report unless another source is named. The spare level's are from its layout of R26 (the same DEF in R28 and R29).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dabke_vcm_spare`` (R26, 8.421 ns)
     - ``dabke_vcm_fast`` (R34, 6.956 ns)
   * - cells after synthesis
     - 29,422
     - 29,599
   * - placed cells (sign-off)
     - 40,544
     - 40,917
   * - standard-cell area with spares
     - 758,209 um2
     - 757,991 um2
   * - logic area, own check
     - 747,409 um2
     - 747,192 um2 (goal at most 784,780)
   * - starting utilization (floorplan check)
     - 53.94%
     - 53.96%
   * - power, workload, typical corner
     - 38.953 mW at 8.421 ns; 46.651 mW at 6.956 ns (R31)
     - 46.591 mW (goal at most 48.050), 10.726 mW of it in the clock network
   * - setup, ``func``: slow, typical, fast
     - +1.392, +2.481, +2.807 ns
     - +0.223, +1.078, +1.496 ns
   * - setup as reported, ``shift``: slow, typical, fast
     - +1.903, +4.239, +5.549 ns
     - +1.002, +3.258, +4.446 ns
   * - hold, ``func`` and ``shift``: slow, typical, fast
     - +0.172, +0.084, +0.037 ns
     - +0.274, +0.126, +0.045 ns
   * - SRAM read path, setup, slow corner
     - +1.664 ns
     - +0.296 ns
   * - SRAM cycle rule, slowest read access, no derate
     - 6.626 ns (``u_vc2.u_ram_lo``), against 8.168 ns at its own period
     - 6.606 ns (``u_vc1.u_ram_hi``), against 6.747 ns
   * - wire length
     - 3,085,359 um
     - 3,049,490 um
   * - static IR drop, worst rail
     - 0.19%, 2.30 mV
     - 0.21%, 2.48 mV
   * - clock insertion at the slow corner, mean of the registers: ``clk_core``, ``clk_ingress``
     - 2.940, 2.630 ns
     - 2.955, 2.777 ns
   * - register skew at the slow corner (sign-off's sinks, min to max): ``clk_core``, ``clk_ingress``
     - 0.194, 0.264 ns
     - 0.218, 0.277 ns
   * - port-register skew
     - 0.089 ns
     - 0.130 ns
   * - clock relation ``S + w``
     - 0.503 ns
     - 0.245 ns, with 3.044 ns between the periods against 1.579 ns
   * - DRC with the kit's extra rules, LVS
     - clean, clean
     - clean, clean

The grade's synthesis has 177 more cells than the re-implementation's, yet its logic area is 217 um2 smaller and its wire 36 mm shorter, and its power at the new period is 0.06 mW under the baseline measured on the spare layout (R31). How much of that each difference makes was not split out.

Worst paths
~~~~~~~~~~~

Setup, ``func``, slow corner, +0.223 ns: the end-FIFO head walker in ``u_vc3``, from its head register through the start comparison, the pop and the 48-way entry choice back to the head register.

.. code-block:: text

   Startpoint: u_vc3.u_end_fifo.head[0]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk_core)
      ...
        2   11.0336    0.0974    0.3587    3.4376 ^ u_vc3.u_end_fifo.head[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
        1   51.3154    0.1414    0.1745    3.6121 v rebuffer4372/Y (sg13g2_inv_2)
        2   88.3963    0.2865    0.3010    3.9131 ^ rebuffer4373/Y (sg13g2_inv_2)
        2    7.8520    0.1271    0.3089    4.2220 ^ _30981_/Y (sg13g2_nor2b_1)
        1    6.6948    0.0950    0.1324    4.3544 v _31006_/Y (sg13g2_nand2_1)
        2    9.9518    0.1113    0.1252    4.4795 ^ _31007_/Y (sg13g2_nand3_1)
        1    4.1267    0.0720    0.1070    4.5865 v _31008_/Y (sg13g2_nand2_1)
        2   11.4905    0.0829    0.2222    4.8087 v _31009_/X (sg13g2_a21o_1)
        2   10.8946    0.0614    0.0801    4.8889 ^ _31011_/Y (sg13g2_nand2_2)
        2   11.6494    0.0787    0.1008    4.9897 v _31022_/Y (sg13g2_nand2_2)
        2    9.9520    0.0593    0.0752    5.0649 ^ _31024_/Y (sg13g2_nand2_2)
        2    7.5713    0.0617    0.0839    5.1488 v _31030_/Y (sg13g2_nand2_2)
        2    7.9016    0.0649    0.2010    5.3498 v _31051_/X (sg13g2_a21o_1)
        2    7.5742    0.0634    0.2009    5.5507 v _31279_/X (sg13g2_a21o_1)
        2   12.9231    0.0697    0.2399    5.7905 v _31286_/X (sg13g2_a21o_2)
        1    6.3830    0.0747    0.0944    5.8850 ^ _31289_/Y (sg13g2_nor2_2)
        1   24.0446    0.1001    0.1794    6.0643 ^ _31290_/X (sg13g2_a21o_2)
        2   79.6367    0.0755    0.0920    6.1564 v rebuffer6834/Y (sg13g2_inv_8)
        2   65.7735    0.0707    0.0946    6.2509 ^ rebuffer12954/Y (sg13g2_inv_8)
        3   14.8363    0.0956    0.1303    6.3813 v _34480_/Y (sg13g2_nand2_2)
        2    7.4894    0.1020    0.1873    6.5685 v _34496_/Y (sg13g2_nand2b_1)
        1    3.8876    0.0566    0.1481    6.7167 v _34497_/Y (sg13g2_nor2b_1)
        5   31.7447    0.1393    0.3544    7.0710 v _34498_/X (sg13g2_or3_2)
        5   19.4170    0.1502    0.1827    7.2537 ^ rebuffer8036/Y (sg13g2_inv_1)
        2   12.2330    0.0952    0.1404    7.3940 v _34550_/Y (sg13g2_nor2b_1)
        1   29.8013    0.1150    0.1343    7.5283 ^ _34594_/Y (sg13g2_nand2_2)
        8   36.3396    0.1197    0.1518    7.6801 v _34595_/Y (sg13g2_inv_2)
        7   27.8161    0.1522    0.2481    7.9282 v rebuffer13796/X (sg13g2_buf_1)
        1    5.0621    0.0702    0.1045    8.0327 ^ _35482_/Y (sg13g2_nand2_1)
        1   29.0968    0.5592    0.5259    8.5586 v _35485_/Y (sg13g2_nand4_1)
        1    5.7074    0.2432    0.3108    8.8694 ^ _35491_/Y (sg13g2_nor3_1)
        1    3.2967    0.0894    0.1334    9.0028 v _35492_/Y (sg13g2_nand2_1)
        1    6.7705    0.0658    0.2381    9.2410 v _35510_/X (sg13g2_mux2_2)
                       0.0658    0.0004    9.2414 v u_vc3.u_end_fifo.head[12]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                           9.2414   data arrival time
      ...
   -------------------------------------------------------------------------------------
                                           9.4645   data required time
                                          -9.2414   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2232   slack (MET)
   

What limits it is the walker's own depth: about 35 cells from ``head[0]`` through the 13-bit comparison with the start to the pop, and from the pop through the read index to the 48-way choice of the next entry, 5.8 ns of logic at this corner. The segmenter and SRAM read paths follow with +0.296 ns and more.

Hold, ``func``, fast corner, +0.045 ns: ``src0_data[5]`` into ``u_ingress0.in_data[5]``.

.. code-block:: text

   Startpoint: src0_data[5] (input port clocked by clk_ingress)
   Endpoint: u_ingress0.in_data[5]$_DFF_PP0_
   ...
                    0.0144    0.0008    1.0581 ^ u_vc1.u_end_fifo.g_entry[29].entry_xs[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.0000    1.0581 v input external delay
     1    8.9114    0.0139    0.0043    1.0624 v src0_data[5] (in)
     1   45.8870    0.1011    0.0964    1.1588 v input8207/X (sg13g2_buf_1)
                    0.1022    0.0081    1.1669 v u_ingress0.in_data[5]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   ...
                    0.0191    0.0017    1.1833 ^ u_ingress0.in_data[5]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                              0.0500    1.2333   clock uncertainty
                             -0.1115    1.1218   library hold time
   ...
                                        0.0451   slack (MET)

What limits it is the port budget: the input may change at the mean clock arrival (the reference register, here ``u_vc1.u_end_fifo.g_entry[29]`` at 1.058 ns), while the capturing register sits behind its clock gate at 1.183 ns, so only the input buffer and the hold uncertainty's difference remain. As in every earlier level, the chip's own OCV at the block's inputs must come from its side (integration notes).

R35: CI with the grade
----------------------

``.ci/run`` on a fresh clone of ``765dffb``, with an empty build folder and an empty HOME, while R34 ran beside it: 28 of 28 steps passed in 742 s (12 minutes), against 889 s for 18 steps sequentially before. The steps now run in five lanes side by side after the kit update and the grade's RTL copy. The longest lane was the grade's checks: its bench, coverage and mutants at 6.956 ns (``fast-signoff-ci``, 399 s), the kit-update bad inputs and the bench at the grade's period at two depths with the clock-relation runs (``fast-depth-sim``, 333 s). The grade's own layout lane took 4 minutes: synthesis 9 s, flow to placement 26 s, placed-design check 110 s, equivalence 19 s, early sign-off 92 s, floorplan check 18 s.

R19 to R21: re-implementation on the updated kit
================================================

``dabke_vcm_kit2`` is the frozen RTL synthesized and laid out anew against the updated kit, on the frozen floorplan (the specification, "Re-implementation on the updated kit"). It took three runs to settle: the power of the frozen layout under the updated rules, which sets the power goal, the first layouts with their trials, and the whole sign-off.

R19: the frozen layout under the updated rules
----------------------------------------------

``make kit2-power-frozen``, run in the working tree before commit ``6291172``, which commits its target and configuration as they ran, runs sign-off's own power check in the level's configuration, with the R12 layout, the frozen synthesized netlist and the installed kit's cells put in by ``-D``, and the updated extraction rules. The workload's activity and the window are sign-off's, as for every level.

.. code-block:: text

   PASS  power        5 of 5 items passed, 136 s
   figures: power_mw=39.498

.. list-table::
   :header-rows: 1

   * - Power, typical corner (mW)
     - R12, kit rules
     - R12 layout, updated rules (R19)
     - R15
   * - total
     - 38.955
     - 39.498
     - 40.111
   * - clock network
     - 10.319
     - 10.569
     - 10.606
   * - combinational
     - 2.740
     - 2.912
     - 3.671
   * - switching
     - 8.492
     - 9.032
     - 9.375

The raised capacitance alone costs 0.54 mW, so the power goal is 39.498 + (40.11 - 39.498) / 2 = 39.804 mW.

R20: first layouts and trials
-----------------------------

The flow ran from synthesis to GDS in about 80 seconds at 8 threads, and the router and antenna checks found nothing in every trial. Each trial was judged by sign-off's power and placement checks on its layout (``signoff run ... --only power,placement`` with ``-D layout=``), in the working tree before commit ``6291172``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup, flow (ns)
     - Hold, fast, flow (ns)
     - Standard-cell area (um2)
     - Power (mW)
     - Clock power (mW)
   * - 0
     - first layout: synthesis against the updated Liberty with the aim, frozen stages, setup margin 0.35 ns
     - +1.091
     - +0.051
     - 771,414
     - 40.782
     - 11.322
   * - 1
     - leaf trees built from ``buf_2``, ``buf_4`` and ``buf_8`` (``set_cts_config -buf_list``)
     - +1.117
     - +0.056
     - 780,368
     - not run
     - not run
   * - 2
     - leaf trees without ``inv_16`` and ``buf_16``
     - +0.885
     - +0.020
     - 748,623
     - 40.063
     - 10.584
   * - 3
     - trial 2 and a weight of 1 on power in synthesis
     - +1.334
     - +0.062
     - 746,330
     - 39.573
     - 10.234

Trial 0 missed the area goal by 2,634 um2 and the power goal by 0.98 mW. Against R19 its clock network drew 0.75 mW more and its combinational logic 0.63 mW more. The tree builder had put a pair of ``sg13g2_inv_16`` under each of the 230 clock gates, 981 in all (33,800 um2), and ``sg13g2_buf_16`` in the upper levels, for loads of eight registers:

.. code-block:: text

   gate u_hdr.g_vc_count\[1\].u_gate.u_cell net _00798_
     sg13g2_inv_16 clkbuf_0__00798_
       sg13g2_inv_16 clkbuf_leaf_0__00798_

A buffer list (trial 1) only swapped the inverter pairs for ``sg13g2_buf_16``, since the builder sizes from the whole library. Keeping the two 16-drive cells out of the leaf trees (trial 2) met the area goal and took 0.74 mW off the clock network, but left the combinational part as it was. The synthesis estimate with random activity fell from 43.31 to 43.00 mW with a weight of 1 on power, at 0.1% less area, and trial 3 met every goal in the flow. The settings of trial 3 are the level's (commit ``6291172``).

Setup offset
~~~~~~~~~~~~

The level repairs setup with a margin of 0.35 ns, from the offset that R06 and R14 showed between the flow and sign-off. On this level the offset went the other way, and no path came within the margin at the clock tree or at global route, so the margin did not act.

.. list-table:: Worst setup slack, ``func``, slow corner (ns)
   :header-rows: 1

   * - Layout
     - Global route, flow
     - Extracted, flow
     - Sign-off
     - Global route less sign-off
   * - frozen (R12)
     - +1.134
     - +1.235
     - +1.134
     - 0.000
   * - ECO (R15)
     - +0.574
     - +0.429
     - +0.223
     - +0.351
   * - re-implementation (R21)
     - +1.160
     - +1.334
     - +1.216
     - -0.056

R21: whole sign-off
-------------------

``signoff run signoff/dabke_vcm_kit2.toml -j 8 --record`` on commit ``6291172`` (46 minutes, DRC with the kit's extra rules) gave SIGNOFF PASS and wrote the level's figures to ``runs/signoff.csv``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  bench        17 of 17 items passed, 67 s
   PASS  placement    3 of 3 items passed, 100 s
   PASS  crossings    10 of 10 items passed, 102 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  antenna      1 of 1 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 172 s
   PASS  electrical   19 of 19 items passed, 175 s
   PASS  slack        39 of 39 items passed, 187 s
   PASS  corners      17 of 17 items passed, 190 s
   PASS  frozen       4 of 4 items passed, 199 s
   PASS  macros       11 of 11 items passed, 310 s
   PASS  constrained  19 of 19 items passed, 361 s
   PASS  clocks       22 of 22 items passed, 361 s
   PASS  exceptions   3 of 3 items passed, 362 s
   PASS  sdc          24 of 24 items passed, 365 s
   PASS  power        5 of 5 items passed, 390 s
   PASS  coverage     3 of 3 items passed, 392 s
   PASS  routing      6 of 6 items passed, 420 s
   PASS  gatesim      24 of 24 items passed, 430 s
   PASS  rtl          7 of 7 items passed, 473 s
   PASS  ir           2 of 2 items passed, 498 s
   PASS  mutants      2 of 2 items passed, 597 s
   PASS  lvs          11 of 11 items passed, 674 s
   PASS  drc          3 of 3 items passed, 2781 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dabke_vcm_kit2: 30 passed; not applicable: rebuilt, levels, faults, record

The level's own checks (``make kit2-own``) then ran on the same layout and passed 12 of 12:

- no banned cell among the 39,387 instances of the final netlist
- macros and the 42,093 supply shapes equal to the frozen layout's
- the floorplan check, 26 items, with 53.94% at the floorplan and the die area within its goal
- utilization of 56.39% at the end
- the scan shift through all 8 chains, the longest of 982 flops
- the four-state reset simulation
- hold buffers at 0.33% of the standard-cell area
- clock skew and insertion at the slow and fast corners
- nothing on TopMetal2
- the clock relation, ``S + w`` of 0.456 ns against 0.6 ns
- equivalence of the final netlist with the RTL

Their bad inputs (``make kit2-own-faults``) were all caught: the frozen netlist with 7,660 banned instances, a moved macro, a moved grid stripe, and a sign-off table whose ``u_vc1`` bits spread by 0.550 ns (``S + w`` of 0.661 ns).

.. list-table:: Frozen, ECO and re-implementation
   :header-rows: 1

   * - Figure
     - Frozen (R12)
     - ECO (R15)
     - Re-implementation (R21)
   * - cells after synthesis
     - 24,563
     - 37,627
     - 29,422
   * - placed cells
     - 34,374
     - 47,804
     - 39,377
   * - standard-cell area (um2)
     - 727,765
     - 809,798
     - 746,330
   * - power, workload, typical corner (mW)
     - 38.96
     - 40.11
     - 39.57
   * - clock network power (mW)
     - 10.32
     - 10.61
     - 10.23
   * - setup, ``func``, slow (ns)
     - +1.134
     - +0.223
     - +1.216
   * - setup, ``func``, typical (ns)
     - +2.390
     - +2.333
     - +2.535
   * - setup, ``func``, fast (ns)
     - +2.829
     - +2.792
     - +2.855
   * - setup figure, ``shift``, slow (ns)
     - +2.466
     - +2.274
     - +2.032
   * - setup figure, ``shift``, typical (ns)
     - +4.607
     - +4.491
     - +4.315
   * - setup figure, ``shift``, fast (ns)
     - +5.810
     - +5.713
     - +5.574
   * - hold, ``func``, slow (ns)
     - +0.227
     - +0.254
     - +0.240
   * - hold, ``func``, fast (ns)
     - +0.033
     - +0.038
     - +0.047
   * - hold, ``shift``, slow (ns)
     - +0.227
     - +0.254
     - +0.240
   * - hold, ``shift``, fast (ns)
     - +0.033
     - +0.038
     - +0.047
   * - signal wire length (um)
     - 2,973,480
     - 3,156,266
     - 3,079,682
   * - vias
     - 287,128
     - 352,904
     - 305,215
   * - hold buffers, share of standard-cell area
     - 0.33%
     - 0.41%
     - 0.33%
   * - static IR drop
     - 0.19%, 2.23 mV
     - 0.20%, 2.46 mV
     - 0.20%, 2.42 mV
   * - clock latency, slow (ns)
     - 2.766
     - 2.898
     - 2.844
   * - clock skew, sign-off's figure (ns)
     - 0.199
     - 0.177
     - 0.196
   * - port-register skew (ns)
     - 0.085
     - 0.096
     - 0.100
   * - clock relation ``S + w`` (ns)
     - 0.541 (``u_vc1``)
     - 0.590 (``u_vc1``)
     - 0.456 (``u_vc2``)
   * - DRC, with the kit's extra rules
     - clean
     - clean
     - clean
   * - LVS
     - clean
     - clean
     - clean

The R12 and R15 figures of wire length, clock skew and port skew come from R18, which rebuilt the same DEFs byte for byte. The hold-buffer share is the project's own check (``make signoff-own``, ``eco-own``, ``kit2-own``). The shift rows give the figure that sign-off reports as setup in ``shift``, which is its worst recovery check on a reset pin, since recovery is worse than setup in that mode.

Worst paths
~~~~~~~~~~~

Sign-off's worst setup path (``func``, slow corner) runs through the end-FIFO walker of ``u_vc2``, the same loop that limits the frozen design and the ECO (R18). The data take 6.44 ns from the clock pin to D over 39 cells, mostly ``nand2_2`` in a chain, and the largest single step is a ``nand4_1`` that drives 36.5 fF of wire in 0.65 ns. The capture clock arrives 0.34 ns before the launch clock, and the reconvergence credit gives 0.17 ns back.

.. code-block:: text

   Startpoint: u_vc2.u_end_fifo.head[1]$_DFF_PP0_
   Endpoint: u_vc2.u_end_fifo.head[9]$_DFF_PP0_
                    3.0586 ^ u_vc2.u_end_fifo.head[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
         0.4243    3.4828 ^ u_vc2.u_end_fifo.head[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
         0.2363    3.8145 v _23666_/X (sg13g2_a21o_2)
         0.0807    4.1371 ^ _23673_/Y (sg13g2_nand2_2)
         ...       (31 cells)
         0.2966    7.8647 v _33603_/Y (sg13g2_inv_1)
         0.6463    8.6322 v _34059_/Y (sg13g2_nand4_1)
         0.4666    9.0988 v _34080_/X (sg13g2_or4_1)
         ...       (3 cells)
                   9.4990   data arrival time
                  11.1419 ^ u_vc2.u_end_fifo.head[9]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
        -0.2530   10.8889   clock uncertainty
         0.1693   11.0583   clock reconvergence pessimism
        -0.3428   10.7154   library setup time
                   1.2164   slack (MET)

The worst hold path (fast corner, the same in ``func`` and ``shift``) is an ingress input port, as in the frozen design and the ECO. The port's minimum delay of 0 ns counts from the mean ingress arrival, which the constraints take at a reference register clocked at 1.028 ns, while ``u_ingress1``'s input registers sit behind their clock gate at 1.136 ns. Only the input buffer and its wire delay the data, and no hold buffer is on the path.

.. code-block:: text

   Startpoint: src1_data[55] (input port clocked by clk_ingress)
   Endpoint: u_ingress1.in_data[55]$_DFF_PP0_
                    1.0284 ^ u_vc1.u_end_fifo.g_entry[37].entry_xs[6]$_DFF_P_/CLK (reference)
         0.0000    1.0284 v input external delay
         0.0881    1.1207 v input7544/X (sg13g2_buf_1)
                   1.1259   data arrival time
                   1.1364 ^ u_ingress1.in_data[55]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         0.0500    1.1864   clock uncertainty
        -0.1080    1.0784   library hold time
                   0.0475   slack (MET)

Not run or open
~~~~~~~~~~~~~~~

- The release bars (``--release``) were not run on this level.
- The level's views were checked by the views QA only against a slack run of the same layout (integration notes, "Checks of the views").

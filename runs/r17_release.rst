R17 and R18: release 1.0
========================

Release 1.0 is commit ``6bf3080``. Both runs below started from a fresh clone of that commit with an empty build folder, so every stage was rebuilt: synthesis, the frozen layout, the ECO on it, and both sets of hand-off views. The rebuilt frozen and ECO DEFs are byte for byte those of R12 and R15.

The pending list is empty for the release. Its one row, ``locked_planned_cells``, recorded no miss: the locked ``cells`` figure of 60,000 is twice the planned count on purpose, so that the size ceiling of 1.5 times it allows for synthesis settings, which alone move the count by half. The row is gone, and the specification ("Size") now says so (commit ``30713b4``).

R17: make release
-----------------

``make release`` is ``make signoff`` with the sign-off command's release bars, under which nothing may be open and every main figure must lie within 2% of ``runs/signoff.csv``. It took 34 minutes on 8 threads, and every step passed. At a release of over 10,000 cells the command leaves out the kit's extra DRC rules, which R12, R15 and R18 ran.

Frozen design, ``signoff run signoff/dabke_vcm.toml --release``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  placement    3 of 3 items passed, 44 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  antenna      1 of 1 items passed, 82 s
   PASS  crossings    10 of 10 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  parasitics   3 of 3 items passed, 132 s
   PASS  electrical   19 of 19 items passed, 133 s
   PASS  bench        17 of 17 items passed, 137 s
   PASS  slack        39 of 39 items passed, 138 s
   PASS  corners      12 of 12 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  macros       11 of 11 items passed, 231 s
   PASS  clocks       22 of 22 items passed, 294 s
   PASS  constrained  19 of 19 items passed, 294 s
   PASS  exceptions   3 of 3 items passed, 295 s
   PASS  sdc          24 of 24 items passed, 298 s
   PASS  routing      6 of 6 items passed, 329 s
   PASS  gatesim      24 of 24 items passed, 342 s
   PASS  power        5 of 5 items passed, 366 s
   PASS  rtl          7 of 7 items passed, 393 s
   PASS  ir           2 of 2 items passed, 436 s
   PASS  lvs          11 of 11 items passed, 558 s
   PASS  drc          3 of 3 items passed, 581 s
   PASS  mutants      2 of 2 items passed, 587 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dabke_vcm: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO, ``signoff run signoff/dabke_vcm_eco.toml --release``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  bench        17 of 17 items passed, 56 s
   PASS  crossings    10 of 10 items passed, 101 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  placement    3 of 3 items passed, 113 s
   PASS  antenna      1 of 1 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  electrical   19 of 19 items passed, 164 s
   PASS  slack        39 of 39 items passed, 170 s
   PASS  corners      17 of 17 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  frozen       5 of 5 items passed, 239 s
   PASS  clocks       22 of 22 items passed, 346 s
   PASS  constrained  19 of 19 items passed, 350 s
   PASS  exceptions   3 of 3 items passed, 351 s
   PASS  sdc          24 of 24 items passed, 356 s
   PASS  macros       11 of 11 items passed, 373 s
   PASS  power        5 of 5 items passed, 415 s
   PASS  routing      6 of 6 items passed, 440 s
   PASS  gatesim      24 of 24 items passed, 445 s
   PASS  rtl          7 of 7 items passed, 467 s
   PASS  ir           2 of 2 items passed, 518 s
   PASS  mutants      2 of 2 items passed, 647 s
   PASS  lvs          11 of 11 items passed, 657 s
   PASS  drc          3 of 3 items passed, 733 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dabke_vcm_eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks passed 8 of 8 on each build (``make signoff-own``, ``make eco-own``), and the views QA passed all 102 figures of both sets (``make views-qa``).

R18: make signoff
-----------------

``make signoff`` runs the same steps without the release bars, so DRC includes the kit's extra rules. It took 93 minutes on 8 threads and exited 0. Both configurations gave SIGNOFF PASS, and their figures matched ``runs/signoff.csv`` (the record check). Its main lines, frozen design first, are:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  slack        39 of 39 items passed, 196 s
   PASS  lvs          11 of 11 items passed, 588 s
   PASS  drc          3 of 3 items passed, 2430 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dabke_vcm: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  slack        39 of 39 items passed, 112 s
   PASS  frozen       5 of 5 items passed, 211 s
   PASS  lvs          11 of 11 items passed, 553 s
   PASS  drc          3 of 3 items passed, 2486 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dabke_vcm_eco: 31 passed; not applicable: rebuilt, levels, faults

``make signoff-own`` passed 8 of 8 on the frozen build (floorplan, utilization 55.93%, scan shift through 8 chains, reset outputs, hold buffers 0.33%, clock skew at both corners, TopMetal2). ``make eco-own`` passed 8 of 8 on the ECO build (no banned instance among 47,814, macros and 42,093 supply shapes as frozen, utilization 57.98%, hold buffers 0.41%, clock skew at both corners, TopMetal2, equivalence with the RTL). ``make views-qa`` passed all 12 mode and corner runs of the two sets.

Not run in R17 or R18: the bad inputs of the own checks (``make signoff-own-faults``, ``make eco-own-faults``, ``make kit-update-cases``, ``make views-qa-cases``), which ran on the same layouts for R12, R15 and R16, and the protocol models (``make model``), which the release does not depend on.

Worst paths in R18
------------------

We took the worst paths of both configurations from the timing reports of the sign-off command in R18. Setup is read in ``func`` at the slow corner (``slow_1p08V_125C``), hold at the fast corner (``fast_1p32V_m40C``) in both modes. The reports list the recovery and removal checks on the reset nets first (path group ``asynchronous``). These are not setup or hold checks and were left out. Every slack below equals the figure recorded for the release. The excerpts keep only the delay and time columns, and only the launching clock pin, the largest steps, the data arrival, the required time and the slack.

Frozen design
~~~~~~~~~~~~~

Worst setup check, ``func`` at the slow corner, +1.134 ns:

.. code-block:: text

   Startpoint: u_vc3.start[0]$_DFFE_PP0P_
   Endpoint: u_vc3.u_end_fifo.head[0]$_DFF_PP0_
      0.0009    2.9397   ^ u_vc3.start[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
      0.4521    3.3918   v u_vc3.start[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
      0.2317    6.3563   ^ _26746_/X (sg13g2_xor2_1)
      0.2513    6.6077   ^ _26747_/X (sg13g2_and3_1)
      0.4116    8.6918   ^ _26811_/X (sg13g2_and4_2)
      0.2216    8.9134   v _26812_/Y (sg13g2_nand3_1)
      0.0159    9.4745   v u_vc3.u_end_fifo.head[0]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                9.4745   data arrival time
      0.0019   11.0571   ^ u_vc3.u_end_fifo.head[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     -0.2530   10.8041   clock uncertainty
      0.1541   10.9582   clock reconvergence pessimism
     -0.3495   10.6087   library setup time
               10.6087   data required time
                1.1342   slack (MET)

This is the end-FIFO walker of ``u_vc3`` that R01 named, with the 13-bit compare of the head against the start, the pop decision and the next-index mux in one core cycle. It is limited by logic depth. Its 44 steps of 0.06 to 0.45 ns take 6.53 ns from the clock pin to D, and no long wire stands out (the report counts each wire in the step after it). The capture clock also arrives 0.30 ns before the launch clock, and the reconvergence credit gives back 0.15 ns of that.

Worst hold check at the fast corner, +0.033 ns. The ``func`` and ``shift`` reports give the same path with the same slack (0.0329 ns), and the excerpt is from ``func``. The launch of an input port is the clock pin of the register that its budget refers to (integration notes, "Hand-off views").

.. code-block:: text

   Startpoint: src1_data[61] (input port clocked by clk_ingress)
   Endpoint: u_ingress1.in_data[61]$_DFF_PP0_
      0.0026    1.0228   ^ u_vc3.u_end_fifo.g_entry[42].entry_xs[9]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      0.0000    1.0228   v input external delay
      0.0046    1.0274   v src1_data[61] (in)
      0.0942    1.1215   v input7665/X (sg13g2_buf_2)
      0.0209    1.1424   v u_ingress1.in_data[61]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                1.1424   data arrival time
      0.0011    1.1721   ^ u_ingress1.in_data[61]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      0.0500    1.2221   clock uncertainty
     -0.1126    1.1095   library hold time
                1.1095   data required time
                0.0329   slack (MET)

The port budget limits this path. The router may change the data at the mean ingress clock arrival (a minimum input delay of 0 ns), and the clock of ``u_ingress1`` arrives 0.15 ns after that of the reference register. Only the input buffer and its wire (0.12 ns) delay the data, since no hold buffer sits on the path. With the negative hold time of the flop and the 0.05 ns uncertainty, this leaves 0.033 ns.

ECO
~~~

Worst setup check, ``func`` at the slow corner, +0.223 ns:

.. code-block:: text

   Startpoint: u_vc3.start[1]$_DFFE_PP0P_
   Endpoint: u_vc3.u_end_fifo.head[10]$_DFF_PP0_
      0.0012    3.0787   ^ u_vc3.start[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
      0.4517    3.5304   v u_vc3.start[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
      0.2335    7.3302   ^ _26747_/X (sg13g2_and3_1)
      0.4278    8.8703   v _26794_/Y (sg13g2_nand3_1)
      0.2558    9.3532   ^ rebuffer12406/X (sg13g2_buf_2)
      0.2319    9.7496   v _27302__eco2/X (sg13g2_and2_2)
      0.2374    9.9869   v _27304_/X (sg13g2_and4_1)
      0.0003   10.4540   ^ u_vc3.u_end_fifo.head[10]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
               10.4540   data arrival time
      0.0010   11.1159   ^ u_vc3.u_end_fifo.head[10]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
     -0.2530   10.8629   clock uncertainty
      0.1371   11.0000   clock reconvergence pessimism
     -0.3228   10.6772   library setup time
               10.6772   data required time
                0.2232   slack (MET)

The same walker loop limits the ECO. The banned AOI, OAI and XOR cells on it were rebuilt from two-input cells (24 cells on the path carry an ``_eco`` name), which lengthened the path from 44 to 48 steps and from 6.53 to 7.38 ns between the clock pin and D. Its largest step is a weak NAND3 (``_26794_``) driving 29.6 fF, with a 0.43 ns output slew. The capture clock arrives 0.38 ns before the launch clock.

Worst hold check at the fast corner, +0.038 ns. Again ``func`` and ``shift`` give the same path with the same slack (0.0377 ns), and the excerpt is from ``func``.

.. code-block:: text

   Startpoint: src1_data[61] (input port clocked by clk_ingress)
   Endpoint: u_ingress1.in_data[61]$_DFF_PP0_
      0.0006    1.0558   ^ u_vc0.u_end_fifo.g_entry[7].entry_xs[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      0.0000    1.0558   v input external delay
      0.0049    1.0607   v src1_data[61] (in)
      0.0966    1.1573   v input7665/X (sg13g2_buf_2)
      0.0223    1.1796   v u_ingress1.in_data[61]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                1.1796   data arrival time
      0.0011    1.2056   ^ u_ingress1.in_data[61]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      0.0500    1.2556   clock uncertainty
     -0.1137    1.1419   library hold time
                1.1419   data required time
                0.0377   slack (MET)

This is the same port path as in the frozen design, and the port budget limits it in the same way. The reference register of the budget changed, but the clock of ``u_ingress1`` still comes 0.15 ns after it. The input buffer and its wire became 4 ps slower under the higher wire capacitance, which is most of the 5 ps that the slack gained.

Note that the setup figure of the command for ``shift`` is the worst recovery check, not the worst setup check, at every corner. At the slow corner the figures of +2.466 ns (frozen) and +2.274 ns (ECO) in the R14 and R15 record are recovery checks on reset pins. The worst setup checks in ``shift`` there are +2.907 ns and +2.613 ns.

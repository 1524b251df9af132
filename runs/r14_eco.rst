R14 and R15: kit-update ECO
===========================

The ECO takes the kit update on a copy of the frozen final database of R12 (``make eco``, commit ``12ed458`` and later). The updated kit comes from ``eco/kit_update.py``, which found eleven banned cells in the kit's Liberty (the list is in the specification, "Kit update"). The frozen design used eight of them.

The stages ran in under a minute in all:

- ``1_swap``: 7,602 banned instances replaced by 20,663 cells, and 58 resized in place (the mux and the delay cells). Every other cell was held during legalization. The new cells moved 2.2 um on average and 47.1 um at most.
- ``2_repair``: under the derived Liberty and RC at global route the design read +0.569 ns of setup and -0.027 ns of hold at the fast corner. Repair added 250 buffers for fanout (each XOR and AOI input now drives two cells) and 119 hold buffers, and resized 55 cells. It ended at +0.574 ns and +0.100 ns.
- ``3_route``: 31,928 nets whose pins changed lost their wires and were routed again. The router and antenna checks found nothing, and the flow's extraction read +0.429 ns of setup and +0.064 ns of hold.

R14: first whole run
--------------------

``signoff run signoff/dabke_vcm_eco.toml -j 8 --record`` on commit ``30713b4`` passed 27 checks, DRC with the kit's extra rules and LVS among them, and failed three:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 6 s
           fail mapped: 6 cell types with no Liberty and no [[macro]] entry: sg13g2_a21oi_1, sg13g2_a22oi_1, sg13g2_mux2_1, ...
   ERROR equiv        0 of 1 items passed, 21 s
   ERROR gatesim      12 of 13 items passed, 354 s
   SIGNOFF FAIL dabke_vcm_eco (not signed off): 27 passed; failed: gatesim, size, equiv

The configuration still named the frozen synthesized netlist, which holds the banned cells, and the updated Liberty has no view of them. The ECO now also applies its replacements to the frozen synthesized netlist (``eco/synth_swap.tcl``, commit ``d7128c0``), and the configuration names that netlist. ``signoff run ... --only size,equiv`` then passed both.

R15: whole run after the fix
----------------------------

The same command on commit ``b80b4e0`` (44 minutes, DRC with the extra rules) gave SIGNOFF PASS, and wrote the ECO's figures to ``runs/signoff.csv``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  bench        17 of 17 items passed, 57 s
   PASS  crossings    10 of 10 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  placement    3 of 3 items passed, 113 s
   PASS  parasitics   3 of 3 items passed, 121 s
   PASS  electrical   19 of 19 items passed, 123 s
   PASS  slack        39 of 39 items passed, 127 s
   PASS  corners      17 of 17 items passed, 128 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  antenna      1 of 1 items passed, 146 s
   PASS  macros       11 of 11 items passed, 229 s
   PASS  frozen       5 of 5 items passed, 231 s
   PASS  clocks       22 of 22 items passed, 285 s
   PASS  constrained  19 of 19 items passed, 285 s
   PASS  exceptions   3 of 3 items passed, 286 s
   PASS  sdc          24 of 24 items passed, 287 s
   PASS  gatesim      24 of 24 items passed, 348 s
   PASS  routing      6 of 6 items passed, 376 s
   PASS  power        5 of 5 items passed, 396 s
   PASS  rtl          7 of 7 items passed, 434 s
   PASS  ir           2 of 2 items passed, 478 s
   PASS  mutants      2 of 2 items passed, 531 s
   PASS  lvs          11 of 11 items passed, 632 s
   PASS  drc          3 of 3 items passed, 2748 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dabke_vcm_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``make eco-own`` on the same build passed 8 of 8: no banned instance among the 47,814 of the final netlist, the ten macros and 42,093 supply shapes as frozen, utilization 57.98% (+4.97 points on the floorplan), hold buffers 0.41% of the standard-cell area, clock skew and insertion at the slow and fast corners, nothing on TopMetal2, and the final netlist proved equal to the RTL. ``make eco-own-faults`` caught all three bad inputs: the frozen netlist with its 7,660 banned instances, a copy of the layout with one macro moved, and one with one grid stripe moved. ``make kit-update-cases`` caught a Liberty in which the banned cells survive and rules without Metal3.

Figures against the frozen design
---------------------------------

The ECO column is from R15 on commit ``b80b4e0``, the frozen one from R12 on ``212924f``. Hold buffers and banned instances are from the project's own checks (``make signoff-own`` and ``make eco-own``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R12, frozen
     - R15, ECO
   * - banned AOI, 3 inputs (``a21oi``)
     - 678
     - 0
   * - banned AOI, 4 inputs (``a22oi``)
     - 3,972
     - 0
   * - banned OAI, 3 inputs (``o21ai``)
     - 1,465
     - 0
   * - banned XOR and XNOR
     - 1,487
     - 0
   * - banned lowest-drive mux
     - 1
     - 0
   * - banned delay cells
     - 57
     - 0
   * - cells added / removed / resized / moved (sign-off's frozen check)
     - n/a
     - 21,032 / 7,602 / 337 / 119
   * - placed cells, without fill
     - 34,374
     - 47,804
   * - standard-cell area (um2)
     - 727,765
     - 809,798
   * - setup slack, ``func``, slow / typical / fast (ns)
     - +1.134 / +2.390 / +2.829
     - +0.223 / +2.333 / +2.792
   * - setup slack, ``shift``, slow / typical / fast (ns)
     - +2.466 / +4.607 / +5.810
     - +2.274 / +4.491 / +5.713
   * - hold slack, ``func`` and ``shift``, slow / typical / fast (ns)
     - +0.227 / +0.105 / +0.033
     - +0.254 / +0.115 / +0.038
   * - clock skew / port skew (ns)
     - 0.199 / 0.085
     - 0.177 / 0.096
   * - hold-buffer share of standard-cell area
     - 0.33%
     - 0.41%
   * - wire length (um)
     - 2,973,480
     - 3,156,266
   * - wire capacitance, slow corner (pF)
     - 476.6
     - 585.3
   * - power, workload, typical corner (mW)
     - 38.96
     - 40.11
   * - static IR drop
     - 0.19% (2.23 mV)
     - 0.20% (2.46 mV)
   * - DRC (with the extra rules) / LVS
     - clean / clean
     - clean / clean

Setup at the slow corner lost 0.9 ns. The worst path is now the end-FIFO head update of ``u_vc3``, an adder-like chain in which each replaced AOI or OAI added a stage, under 23% more wire capacitance. Its slack of +0.223 ns is what the repair left, since the stage repairs only negative slack. Hold still binds on the input-port paths at the fast corner, now met by buffers alone. The end FIFO's write-pointer skew at its first synchronizer stage (``make clock-skew`` on R15's slow timing) grew from 0.430 to 0.480 ns, which with the 0.111 ns window is still inside the 0.6 ns of the clock relation.

Not covered here: the ECO changes no RTL or test, so ``eco/`` holds no patch. The clock tree is kept exactly (sign-off's frozen check keeps ``clock_tree``), so the clock-pin slew and insertion changed only through wire capacitance.

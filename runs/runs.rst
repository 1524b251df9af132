Runs
====

One row per run that decided something. Timing is setup at the slow corner (1.08 V, 125 C) in ``func`` with 5% OCV and the specification's uncertainty. Placement figures use placement parasitics and ideal clocks, so hold is not judged there. Area is standard cells and macros, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `R01 <r01_first_synthesis.rst>`_
     - ``f8601c2``
     - synthesis, depth 32
     - -0.97 (ideal)
     - -29.5
     - n/a
     - n/a
     - n/a
     - 21,200
     - 1,947,157
   * - `R02 <r01_first_synthesis.rst>`_
     - ``875a97c``
     - synthesis, depth 48
     - -1.18 (ideal)
     - -50.4
     - n/a
     - n/a
     - n/a
     - 24,407
     - 2,015,134
   * - `R03 <r03_placement.rst>`_
     - ``6e2a8b1``
     - detailed placement, wire-length driven
     - -2.046
     - -70.23
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `R04 <r03_placement.rst>`_
     - ``6e2a8b1``
     - detailed placement, timing driven
     - +0.671
     - 0
     - n/a
     - 0 (trial route)
     - n/a
     - n/a
     - n/a
   * - `R05 <r03_placement.rst>`_
     - ``2d772c9``
     - detailed placement (``make place``)
     - +0.579
     - 0
     - n/a
     - n/a
     - n/a
     - 24,407 before repair
     - 2,165,118
   * - `R06 <r06_route.rst>`_
     - ``8ec5b6f^``
     - GDS, first full route
     - +1.293 (flow), +1.241 (sign-off)
     - 0
     - -0.083 (shift, fast)
     - 0
     - 0
     - n/a
     - 2,221,154
   * - `R07 <r06_route.rst>`_
     - ``8ec5b6f``
     - GDS, port buffers, repair in both modes
     - +0.942 (flow), +0.684 (sign-off)
     - 0
     - +0.039 (sign-off)
     - 0
     - 0
     - n/a
     - 2,231,717
   * - `R08 <r06_route.rst>`_
     - ``1cea5d6``
     - GDS, scan-enable tree rebuilt
     - +1.011 (flow), +0.945 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0
     - 0
     - n/a
     - 2,233,584
   * - `R09 <r06_route.rst>`_
     - ``c83827f``
     - GDS, tap balancing stops at 0.1 ns
     - +0.915 (flow), +0.680 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0
     - n/a
     - 2,231,271
   * - `R10 <r10_cts_fanout.rst>`_
     - ``a3918e8``
     - GDS, platform cell views in synthesis, tree fanout bounded
     - +1.430 (flow), +1.268 (sign-off)
     - 0
     - +0.043 (sign-off)
     - 0
     - 0
     - 24,426 after synthesis
     - 2,231,643
   * - `R11 <r11_signoff.rst>`_
     - ``e69627c``
     - whole sign-off, SIGNOFF PASS
     - +1.268
     - 0
     - +0.043
     - 0
     - 0
     - 24,416 after synthesis, 34,182 placed
     - 2,231,643
   * - `R12 <r12_gate_fix.rst>`_
     - ``212924f``
     - whole sign-off after the end-FIFO gate fix, SIGNOFF PASS
     - +1.134
     - 0
     - +0.033
     - 0
     - 0
     - n/a
     - n/a
   * - `R13 <r13_depth.rst>`_
     - ``07a853f``, ``cde9574``
     - RTL simulation at ``END_FIFO_DEPTH`` 16 and 32, line rate 100% at both; end-FIFO clock relation held down to an 8.5 ns ingress period
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `R14 <r14_eco.rst>`_
     - ``30713b4``
     - kit-update ECO, whole sign-off, FAIL (size, equiv, gatesim read the frozen synthesized netlist)
     - +0.223
     - 0
     - +0.038
     - 0
     - 0
     - 47,804 placed
     - 2,315,203
   * - `R15 <r14_eco.rst>`_
     - ``b80b4e0``
     - kit-update ECO, whole sign-off, SIGNOFF PASS
     - +0.223
     - 0
     - +0.038
     - 0
     - 0
     - 37,627 after synthesis and swaps, 47,804 placed
     - 2,315,203
   * - `R16 <r16_views.rst>`_
     - ``d9ebcb9``
     - hand-off views of both sets with sign-off's corner RC and plain SDC per mode; QA 102 of 102 figures within 2% of sign-off's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `R17 <r17_release.rst>`_
     - ``6bf3080``
     - release 1.0, ``make release`` from a fresh clone: SIGNOFF PASS of the frozen design and the ECO with the release bars
     - +1.134 frozen, +0.223 ECO
     - 0
     - +0.033 frozen, +0.038 ECO
     - 0
     - 0
     - 34,374 and 47,804 placed
     - 2,233,171 and 2,315,203
   * - `R18 <r17_release.rst>`_
     - ``6bf3080``
     - release 1.0, ``make signoff`` from a fresh clone: SIGNOFF PASS of the frozen design and the ECO
     - +1.134 frozen, +0.223 ECO
     - 0
     - +0.033 frozen, +0.038 ECO
     - 0
     - 0
     - 34,374 and 47,804 placed
     - 2,233,171 and 2,315,203
   * - `R19 <r19_kit2.rst>`_
     - working tree before ``6291172``
     - sign-off's power check on the R12 layout under the updated extraction rules: 39.498 mW, which sets the re-implementation's power goal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 34,374 placed
     - n/a
   * - `R20 <r19_kit2.rst>`_
     - working tree before ``6291172``
     - re-implementation ``dabke_vcm_kit2``, four trials to GDS; clock-tree cells and a power weight in synthesis met the area and power goals
     - +1.334 (flow, trial 3)
     - 0
     - +0.062 (flow, trial 3)
     - 0
     - 0
     - 29,422 after synthesis
     - 746,330 standard cells (trial 3)
   * - `R21 <r19_kit2.rst>`_
     - ``6291172``
     - re-implementation ``dabke_vcm_kit2``, whole sign-off, SIGNOFF PASS
     - +1.216
     - 0
     - +0.047
     - 0
     - 0
     - 29,422 after synthesis, 39,377 placed
     - 746,330 standard cells
   * - `R22 <r22_clone.rst>`_
     - ``299d4f9``
     - fresh clone: CI passed 14 of 14 steps in 14 minutes; ``make gds eco`` rebuilt the frozen and ECO DEFs byte for byte as in R12 and R15
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `R23 <r23_release.rst>`_
     - ``8e9c46f``
     - release 1.1, ``make release`` from a fresh clone: SIGNOFF PASS of the frozen design, the ECO and the re-implementation with the release bars
     - +1.134 frozen, +0.223 ECO, +1.216 re-implementation
     - 0
     - +0.033 frozen, +0.038 ECO, +0.047 re-implementation
     - 0
     - 0
     - 34,374, 47,804 and 39,377 placed
     - 746,330 standard cells (re-implementation)
   * - `R24 <r23_release.rst>`_
     - ``1d3c05c``
     - ``make signoff`` from a fresh clone: SIGNOFF PASS of the frozen design, the ECO and the re-implementation, DRC with the kit's extra rules
     - +1.134 frozen, +0.223 ECO, +1.216 re-implementation
     - 0
     - +0.033 frozen, +0.038 ECO, +0.047 re-implementation
     - 0
     - 0
     - 34,374, 47,804 and 39,377 placed
     - 746,330 standard cells (re-implementation)
   * - `R25 <r25_spare.rst>`_
     - ``962493c``
     - whole sign-off of ``dabke_vcm_spare``, leaves and repairs at fanout 7: power goal missed (40.494 mW), no record yet
     - +1.247
     - 0
     - +0.050
     - 0
     - 0
     - 40,352 placed
     - 761,079 standard cells with spares
   * - `R26 <r25_spare.rst>`_
     - ``764c1d4``
     - whole sign-off of ``dabke_vcm_spare``: SIGNOFF PASS, recorded; own checks 16 of 16
     - +1.392
     - 0
     - +0.037
     - 0
     - 0
     - 40,544 placed
     - 758,209 standard cells with spares
   * - `R27 <r27_metal_trial.rst>`_
     - ``764c1d4`` (spare), ``acaef95`` (trial)
     - whole sign-off of ``dabke_vcm_metal_trial``, one register bit rebuilt from ``spare_i04`` in metal only: SIGNOFF PASS, recorded
     - +1.392
     - 0
     - +0.022
     - 0
     - 0
     - 40,544 placed, none added or moved
     - 758,209 standard cells with spares
   * - `R28 <r28_signoff.rst>`_
     - ``81ffd4e``
     - ``make signoff`` from a fresh clone, five levels three at a time, 149 min: SIGNOFF PASS for all five, DRC with the extra rules, every own check and the views QA
     - +1.134 frozen, +0.223 ECO, +1.216 re-implementation, +1.392 spare and trial
     - 0
     - +0.033, +0.038, +0.047, +0.037, +0.022
     - 0
     - 0
     - 34,374, 47,804, 39,377, 40,544 and 40,544 placed
     - 758,209 standard cells with spares (spare level)
   * - `R29 <r29_release.rst>`_
     - ``dc28793``
     - release 1.2, ``make release`` from a fresh clone, 74 min: SIGNOFF PASS for all five levels with the release bars, every own check and the views QA
     - +1.134 frozen, +0.223 ECO, +1.216 re-implementation, +1.392 spare and trial
     - 0
     - +0.033, +0.038, +0.047, +0.037, +0.022
     - 0
     - 0
     - 34,374, 47,804, 39,377, 40,544 and 40,544 placed
     - 758,209 standard cells with spares (spare level)
   * - `R30 <r30_fast.rst>`_
     - ``c2ac1da``
     - the spare level's R26 layout timed at 6.956 ns (``make fast-retime-spare``): two end-FIFO walker endpoints fail, the rest met
     - -0.029
     - -0.041
     - +0.037
     - 0
     - 0
     - 40,544 placed (R26)
     - 758,209 standard cells with spares
   * - `R31 <r30_fast.rst>`_
     - ``c2ac1da``
     - power baseline of the grade: the R26 layout with the workload at 6.956 ns (``make fast-power-baseline``): 46.651 mW, goal 48.050 mW
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 40,544 placed (R26)
     - 758,209
   * - `R32 <r30_fast.rst>`_
     - working tree after ``c2ac1da``
     - the grade's first layout from the released RTL, flow's timing: +0.174 at global route, +0.187 routed; sign-off stopped after the bench's ``reset_core`` failed at 6.956 ns
     - +0.187 (flow)
     - 0
     - +0.059 (flow)
     - 1 track
     - 0
     - 29,372 synthesized
     - n/a
   * - `R33 <r30_fast.rst>`_
     - working tree after ``c2ac1da``, before ``c8f121d``
     - with the RTL change: bench 17 of 17, ``clocks`` 20 of 22, own checks 15 of 17 (``clk_ingress`` skew 406.5 ps from two taps on a one-drive leaf, a reset tap on a pin's net); stopped in DRC
     - +0.311 (flow)
     - 0
     - +0.062 (flow)
     - 2 tracks
     - 0
     - 29,609 synthesized
     - n/a
   * - `R34 <r30_fast.rst>`_
     - ``8bb2bcd``
     - whole sign-off of ``dabke_vcm_fast`` with the corrected free loads: SIGNOFF PASS, 30 passed, recorded; own checks 17 of 17; 46.591 mW
     - +0.223
     - 0
     - +0.045
     - 0
     - 0
     - 40,917 placed
     - 757,991 standard cells with spares
   * - `R35 <r30_fast.rst>`_
     - ``765dffb``
     - ``.ci/run`` from a fresh clone, five lanes: 28 of 28 in 742 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `R36 <r36_signoff.rst>`_
     - ``322f82a``
     - ``make signoff`` from a fresh clone, six levels three at a time, 176 min: SIGNOFF PASS for all six, DRC with the extra rules, every own check and the views QA of the five sets, every DEF byte for byte its signed-off run's
     - +1.134 frozen, +0.223 ECO, +1.216 re-implementation, +1.392 spare and trial, +0.223 grade
     - 0
     - +0.033, +0.038, +0.047, +0.037, +0.022, +0.045
     - 0
     - 0
     - 34,374, 47,804, 39,377, 40,544, 40,544 and 40,917 placed
     - 757,991 standard cells with spares (grade)
   * - `R37 <r37_release.rst>`_
     - ``5d91666``
     - release 1.3, ``make release`` from a fresh clone, six levels three at a time, 103 min: SIGNOFF PASS for all six with the release bars, every own check and the views QA of the five sets, every DEF byte for byte its signed-off run's
     - +1.134 frozen, +0.223 ECO, +1.216 re-implementation, +1.392 spare and trial, +0.223 grade
     - 0
     - +0.033, +0.038, +0.047, +0.037, +0.022, +0.045
     - 0
     - 0
     - 34,374, 47,804, 39,377, 40,544, 40,544 and 40,917 placed
     - 757,991 standard cells with spares (grade)
   * - `R38 <r38_derivative.rst>`_
     - ``7b56b8d``
     - the derivative ``dabke_vcm_8k``: four layouts (first judged at global route, then the released pointer, spare strips and leaf clock cells), whole sign-off of the fourth with the extra DRC rules, 103 min: SIGNOFF FAIL on the power goal alone, 42.971 against 42.679 mW
     - +0.737
     - 0
     - +0.036
     - 0 after the extra iterations (3,212 tracks at first on the first layout)
     - 0
     - 31,516 synthesized, 43,450 placed with spares
     - 798,205 standard cells (sign-off)
   * - `R39 <r39_views_ocv.rst>`_
     - ``cff543d``
     - timing models of the five released sets written with sign-off's OCV; port comparison at all corners, every arc within the views QA bound or pessimistic; views QA 30 of 30
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `R40 <r40_views_8k.rst>`_
     - ``e9627b9``, rerun on ``7b56b8d``
     - the sixth view set ``dabke_vcm_8k``: views QA 54 of 54, port comparison at all three corners
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `R41 <r41_derivative_signoff.rst>`_
     - ``6b330d1``
     - the derivative ``dabke_vcm_8k`` with its widest registers clock-gated, the readiness change and crossing codes off the scan-chain ends: whole sign-off with the extra DRC rules, 101 min, SIGNOFF PASS (40.181 mW against 42.679 mW); own checks 16 of 16; replay run 7 cases; depth 32 registers run a listed miss of the bench's model; sixth view set rebuilt, views QA 54 of 54
     - +0.376
     - 0
     - +0.028
     - 1 track on one Metal3 edge at global route; detailed routing clean
     - 0
     - 31,504 synthesized, 43,297 placed with spares
     - 794,488 standard cells (sign-off)
   * - `R42 <r42_signoff.rst>`_
     - ``de59ff4``
     - ``make signoff`` of the seven levels from a fresh clone: all seven SIGNOFF PASS with their own checks, every DEF that of its signing run; views QA 36 of 36; 272 min
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - `R43 <r43_mends.rst>`_
     - ``a255771``
     - five RTL faults mended at every level: six whole sign-offs with the extra DRC rules, each SIGNOFF PASS with its own checks; directed runs 72 cases, 7 bad inputs caught; the metal-only trial left out of the build; views QA 36 of 36; a fresh clone rebuilds every DEF
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a

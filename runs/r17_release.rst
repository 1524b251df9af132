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

R23 and R24: release 1.1
========================

Release 1.1 is commit ``8e9c46f``. We cloned it into an empty folder with an empty build folder and ran ``make release``, which is ``make signoff`` with the sign-off command's release bars: nothing may be open, and every main figure must lie within 2% of ``runs/signoff.csv``. It rebuilt synthesis, the frozen layout, the ECO on it, the re-implementation and the three view sets from the RTL, then ran the whole sign-off and the own checks of each level and the views QA of each set. It took 53 minutes on 8 threads, and every step passed.

.. code-block:: text

   SIGNOFF PASS dabke_vcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   8 passed, 0 failed
   SIGNOFF PASS dabke_vcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   8 passed, 0 failed
   SIGNOFF PASS dabke_vcm_kit2: 30 passed; not applicable: lock, rebuilt, levels, faults
   12 passed, 0 failed
   make release exit 0

The record check passed 19 of 19 figures for each level, and the goals check 3 of 3, 6 of 6 and 7 of 7. The own checks are ``make signoff-own``, ``make eco-own`` and ``make kit2-own`` in that order. The views QA passed all 18 mode and corner cases, six for each set.

The rebuilt DEFs are byte for byte those of R18 for the frozen design and the ECO, and of R21 for the re-implementation:

.. code-block:: text

   de88be31b0a95273f2d2a845ff699762f7cfbe7fe3cb9c447812da027038999e  build/layout/6_final.def
   3ef5ed00a72ba4fc9ee35cc5eb331d091f5d9e39957d0542f7a9d67b4c503b8b  build/eco/6_final.def
   effde8a5eb5e82601595fbd118277633c1a8a927fa7fb67f796337f18bf1a911  build/kit2/6_final.def

Not run or not applicable:

- The lock check had nothing to compare in the clone's folder, which has no locked limits beside it. It passed in R21 and in CI (R22).
- At a release of over 10,000 cells the command leaves out the kit's extra DRC rules. R18 ran them on the frozen design and the ECO, and R21 on the re-implementation, on the same DEFs.
- The own checks' bad inputs, the protocol models and the depth simulation are not part of ``make release``. The bad inputs of the re-implementation's checks ran after R21, and the depth simulation and read-bounds check run in CI.

R24: make signoff
-----------------

``make signoff`` from another fresh clone, of ``1d3c05c`` (the release with the records and a shared make definition of the bad inputs), ran the same steps without the release bars, so DRC included the kit's extra rules on all three levels. It took 154 minutes on 8 threads, most of it in the extra rules (2,854, 2,797 and 2,549 seconds for the DRC check of the three levels), and exited 0:

.. code-block:: text

   SIGNOFF PASS dabke_vcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dabke_vcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dabke_vcm_kit2: 30 passed; not applicable: lock, rebuilt, levels, faults
   make signoff exit 0

The own checks passed 8, 8 and 12 of their steps, the views QA all 18 cases, and the three rebuilt DEFs are again those above.

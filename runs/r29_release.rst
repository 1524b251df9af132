R29: release 1.2
================

Release 1.2 is commit ``dc28793``. We cloned it into an empty folder with an empty build folder and ran ``make release``, which is ``make signoff`` with the sign-off command's release bars: nothing may be open, and every main figure must lie within 2% of ``runs/signoff.csv``. It rebuilt synthesis, the frozen layout, the ECO on it, the re-implementation, the spare level, the metal-only trial on the spare database and the four view sets from the RTL, then ran the whole sign-off and the own checks of each level, at most three levels at once (``SIGNOFF_PARALLEL`` of 3, ``SIGNOFF_THREADS`` of 3), and the views QA of each set. The largest resident size of any one process, as GNU time reported it, was 5,459,304 kB (5.2 GiB).

``make release`` exited 0 after 74 minutes (4,436 s): 5 for synthesis, the five layouts and the frozen view set, 54 for the sign-offs and own checks, and 15 for the other three view sets, which a clean tree builds only once their databases exist, and the views QA. Each level's line from the run, with its own checks and its minutes from the start of its sign-off:

.. code-block:: text

   frozen: SIGNOFF PASS dabke_vcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults; own checks: 8 passed, 0 failed; 20 min
   trial: SIGNOFF PASS dabke_vcm_metal_trial: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 1 passed, 0 failed; 30 min
   spare: SIGNOFF PASS dabke_vcm_spare: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 16 passed, 0 failed; 33 min
   eco: SIGNOFF PASS dabke_vcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 8 passed, 0 failed; 25 min
   kit2: SIGNOFF PASS dabke_vcm_kit2: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 12 passed, 0 failed; 24 min

The record check passed 19 of 19 figures for each level. The goals check passed 3 of 3 (frozen), 6 of 6 (ECO), 7 of 7 (re-implementation), 6 of 6 (spare level) and 3 of 3 (trial). The longest checks were DRC on the spare level (1,554 s) and equivalence on the trial (1,525 s). The views QA passed all 24 mode and corner cases, six for each of the four sets, with the spare set's list of 832 cells held against its netlist in each of its six; the spare set's largest difference was again +0.163 ns against a bound of 0.168 ns, at the typical corner in ``func``.

Every rebuilt DEF is byte for byte that of its signed-off run, so the recorded figures hold for the release:

.. code-block:: text

   de88be31b0a95273f2d2a845ff699762f7cfbe7fe3cb9c447812da027038999e  build/layout/6_final.def   (R12)
   3ef5ed00a72ba4fc9ee35cc5eb331d091f5d9e39957d0542f7a9d67b4c503b8b  build/eco/6_final.def      (R15)
   effde8a5eb5e82601595fbd118277633c1a8a927fa7fb67f796337f18bf1a911  build/kit2/6_final.def     (R21)
   5a648ff62b1aeb481afc036cbc86d9196b6b804ecfca497a6cb975b34a14afe5  build/spare/6_final.def    (R26)
   d370a45044923e4171141ffbcfd5f34e9101a7103ab7b6f77d15b069918b18c7  build/trial/6_final.def    (R27)

The main figures from the run:

.. list-table::
   :header-rows: 1

   * - Level
     - ``synth_cells``
     - setup slack, slow (ns)
     - hold slack, fast (ns)
     - power (mW)
     - wire length (um)
   * - ``dabke_vcm``
     - 24,563
     - +1.134
     - +0.033
     - 38.955
     - 2.9735e6
   * - ``dabke_vcm_eco``
     - 37,627
     - +0.223
     - +0.038
     - 40.111
     - 3.1563e6
   * - ``dabke_vcm_kit2``
     - 29,422
     - +1.216
     - +0.047
     - 39.573
     - 3.0797e6
   * - ``dabke_vcm_spare``
     - 29,422
     - +1.392
     - +0.037
     - 38.953
     - 3.0854e6
   * - ``dabke_vcm_metal_trial``
     - 29,422
     - +1.392
     - +0.022
     - 38.959
     - 3.0855e6

The spare level's own checks gave the same figures as in R26 and R28: 512 logic spares in 32 islands (1.26% of placed cells), farthest logic cell 286.9 um from an island (bound 300 um), 140 of 140 free loads within 119.2 um (bound 150 um), decap over 61.3% of the free row area and 55.3% of the worst 200 um window (bounds 50% and 25%), 747,409 um2 of logic area without spares, decap and fill (goal at most 768,780 um2), and ``S + w`` of 0.503 ns (bound 0.6 ns).

Not run or not applicable:

- The lock check had nothing to compare in the clone's folder, which has no locked limits beside it. ``signoff lock`` passes in the project's own tree on the same commit.
- At a release of over 10,000 cells the command leaves out the kit's extra DRC rules (``note: the kit's extra rules were not run``). R28 ran them on all five levels, on the same DEFs.
- The own checks' bad inputs, the protocol models and the depth simulation are not part of ``make release``. After it, on the same clone and build, ``make signoff-own-faults``, ``eco-own-faults``, ``kit2-own-faults`` and ``spare-own-faults`` caught all their bad inputs (9 of 9, 3 of 3, 4 of 4 and 8 of 8, in about a minute together). ``make model`` then passed its three models and found all eleven expected failures of its bad models and mutants in 111 s. The depth simulation and read-bounds checks were not run here; they run in CI.

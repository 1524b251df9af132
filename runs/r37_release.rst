R37: release 1.3
================

Release 1.3 is commit ``5d91666``. We cloned it into an empty folder with an empty build folder and ran ``/usr/bin/time -v make release``, which is ``make signoff`` with the sign-off command's release bars: nothing may be open, and every main figure must lie within 2% of ``runs/signoff.csv``. It rebuilt synthesis, the frozen layout, the ECO on it, the re-implementation, the spare level, the metal-only trial on the spare database, the 143.75 MHz grade from its patched RTL copy and the five view sets, then ran the whole sign-off and the own checks of each level, at most three levels at once (``SIGNOFF_PARALLEL`` of 3, ``SIGNOFF_THREADS`` of 3), and the views QA of each set. The largest resident size of any one process, as GNU time reported it, was 5,197,784 kB (5.0 GiB).

``make release`` exited 0 after 103 minutes (6,189 s), read from the folder's start and end times and the logs' times:

- 6 minutes for synthesis, the six layouts and the frozen view set;
- 72 minutes for the six sign-offs and their own checks: the spare level, the trial and the grade from minute 6 to minute 47, then the frozen design, the ECO and the re-implementation to minute 78;
- 25 minutes for the other four view sets, which a clean tree builds only once their databases exist, and the views QA.

Each level's line from the run, with its own checks and its minutes from the start of its sign-off:

.. code-block:: text

   trial: SIGNOFF PASS dabke_vcm_metal_trial: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 1 passed, 0 failed; 38 min
   fast: SIGNOFF PASS dabke_vcm_fast: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 17 passed, 0 failed; 40 min
   spare: SIGNOFF PASS dabke_vcm_spare: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 16 passed, 0 failed; 40 min
   frozen: SIGNOFF PASS dabke_vcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults; own checks: 8 passed, 0 failed; 28 min
   eco: SIGNOFF PASS dabke_vcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 8 passed, 0 failed; 30 min
   kit2: SIGNOFF PASS dabke_vcm_kit2: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 12 passed, 0 failed; 30 min

The record check passed 19 of 19 figures for each level. The goals check passed 3 of 3 (frozen), 6 of 6 (ECO), 7 of 7 (re-implementation), 6 of 6 (spare level), 3 of 3 (trial) and 6 of 6 (grade). The views QA passed all 30 mode and corner cases, six for each of the five sets, with the spare and grade sets' list of 832 spare cells held against their netlists in each of their twelve cases. The largest difference of each set, against its bound:

.. code-block:: text

   dabke_vcm        func slow setup clk_core     views +1.057 sign-off +1.134 difference -0.078 limit 0.168
   dabke_vcm_eco    func slow setup clk_core     views +0.158 sign-off +0.223 difference -0.065 limit 0.168
   dabke_vcm_kit2   func fast setup clk_core     views +2.950 sign-off +2.855 difference +0.095 limit 0.168
   dabke_vcm_spare  func typ  setup clk_core     views +2.644 sign-off +2.481 difference +0.163 limit 0.168
   dabke_vcm_fast   func slow setup clk_ingress  views +3.603 sign-off +3.730 difference -0.127 limit 0.200

The grade's set stays within 2% of each clock's period in every case; on ``clk_core`` its largest difference is again -0.064 ns at the slow corner (bound 0.139 ns).

Every rebuilt DEF is byte for byte that of its signed-off run, so the recorded figures hold for the release, and releases 1.0 to 1.2 still build and sign off from main:

.. code-block:: text

   de88be31b0a95273f2d2a845ff699762f7cfbe7fe3cb9c447812da027038999e  build/layout/6_final.def   (R12)
   3ef5ed00a72ba4fc9ee35cc5eb331d091f5d9e39957d0542f7a9d67b4c503b8b  build/eco/6_final.def      (R15)
   effde8a5eb5e82601595fbd118277633c1a8a927fa7fb67f796337f18bf1a911  build/kit2/6_final.def     (R21)
   5a648ff62b1aeb481afc036cbc86d9196b6b804ecfca497a6cb975b34a14afe5  build/spare/6_final.def    (R26)
   d370a45044923e4171141ffbcfd5f34e9101a7103ab7b6f77d15b069918b18c7  build/trial/6_final.def    (R27)
   fffeaaa3745d8c2b026ca15150a7a8a7a2b945712501f2ad2f3b5a8105d7a3c0  build/fast/6_final.def     (R34)

The main figures from the run:

.. list-table::
   :header-rows: 1

   * - Level
     - ``synth_cells``
     - period (ns)
     - setup slack, slow (ns)
     - hold slack, fast (ns)
     - power (mW)
     - wire length (um)
   * - ``dabke_vcm``
     - 24,563
     - 8.421
     - +1.134
     - +0.033
     - 38.955
     - 2.9735e6
   * - ``dabke_vcm_eco``
     - 37,627
     - 8.421
     - +0.223
     - +0.038
     - 40.111
     - 3.1563e6
   * - ``dabke_vcm_kit2``
     - 29,422
     - 8.421
     - +1.216
     - +0.047
     - 39.573
     - 3.0797e6
   * - ``dabke_vcm_spare``
     - 29,422
     - 8.421
     - +1.392
     - +0.037
     - 38.953
     - 3.0854e6
   * - ``dabke_vcm_metal_trial``
     - 29,422
     - 8.421
     - +1.392
     - +0.022
     - 38.959
     - 3.0855e6
   * - ``dabke_vcm_fast``
     - 29,599
     - 6.956
     - +0.223
     - +0.045
     - 46.591
     - 3.0495e6

The grade's own checks gave the figures of R34 and R36: the SRAM cycle rule's slowest read access 6.606 ns without derate, within 6.747 ns (margin +0.141 ns); 512 logic spares in 32 islands (1.25% of placed cells), farthest logic cell 287.4 um from an island (bound 300 um); 144 of 144 free loads within 116.9 um (bound 150 um); decap over 61.3% of the free row area and 55.3% of the worst 200 um window (bounds 50% and 25%); 747,192 um2 of logic area without spares, decap and fill (goal at most 784,780 um2); ``S + w`` of 0.245 ns (bound 0.6 ns). Its goals: setup +0.223 ns (at least 0), hold +0.045 ns (at least 0), power 46.591 mW (at most 48.050 mW).

With six levels the release took 29 minutes more than with five (74 minutes, R29): the sixth sign-off and its own checks, and the views QA's fifth set. It took 73 minutes less than ``make signoff`` of the same six levels (R36), whose DRC runs the kit's extra rules.

Not run or not applicable:

- The lock check had nothing to compare in the clone's folder, which has no locked limits beside it. ``signoff lock`` passes in the project's own tree on the same commit.
- At a release of over 10,000 cells the command leaves out the kit's extra DRC rules (``note: the kit's extra rules were not run``). R36 ran them on all six levels, on the same DEFs.
- The mutant check passed on every level with its two known survivors (a bit of ``u_out.frame_owed`` and ``!in_valid`` in ``u_ingress3.waiting``), which cannot be seen at the ports (R11 gives the reasons); the locked bench stays as it is.
- The own checks' bad inputs, the protocol models and the depth simulation are not part of ``make release``. After it, on the same clone and build, ``make signoff-own-faults``, ``eco-own-faults``, ``kit2-own-faults``, ``spare-own-faults`` and ``fast-own-faults`` caught all their bad inputs (9 of 9, 3 of 3, 4 of 4, 8 of 8 and 1 of 1). ``make model`` then passed its five model runs and found all eleven expected failures of its failing cases and mutants in 137 s. The depth simulation and the read-bounds runs were not run here; they run in CI, where R35 ran them at both periods.

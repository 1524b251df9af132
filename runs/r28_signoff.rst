R28: make signoff of five levels from a fresh clone
===================================================

``make signoff`` from a fresh clone of ``81ffd4e``, with ``build`` linked to an empty folder, rebuilt every level from the RTL and signed off all five. The levels' sign-offs ran at most three at once, longest first (``SIGNOFF_PARALLEL`` of 3, ``SIGNOFF_THREADS`` of 3), each followed by its own checks, and the views QA came last. DRC included the kit's extra rules on every level. The lock check was not applicable in the clone's folder, which has no copy of the locked files beside it; it passed in R26 and R27 and passes in CI.

A first attempt from a fresh clone of ``1e7ce3d`` ran all five sign-offs at once. After 25 minutes of sign-off the machine's 47 GB ran out, with each run holding about 4.7 GB and each of its DRC decks up to 2.8 GB, and the kernel killed the ECO's run (``Out of memory: Killed process ... (python3)``). We stopped that attempt, and ``81ffd4e`` runs three levels at once.

The builds and the four view sets took 5 minutes. Each level's line from the run, with its own checks and its minutes from the start of its sign-off:

.. code-block:: text

   frozen: SIGNOFF PASS dabke_vcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults; own checks: 8 passed, 0 failed; 53 min
   trial: SIGNOFF PASS dabke_vcm_metal_trial: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 1 passed, 0 failed; 72 min
   spare: SIGNOFF PASS dabke_vcm_spare: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 16 passed, 0 failed; 76 min
   eco: SIGNOFF PASS dabke_vcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 8 passed, 0 failed; 56 min
   kit2: SIGNOFF PASS dabke_vcm_kit2: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 12 passed, 0 failed; 55 min

DRC with the extra rules was the longest check of every level: 2,915 s for the frozen design, 3,138 s for the ECO, 3,064 s for the re-implementation, 4,290 s for the spare level and 4,188 s for the trial, whose equivalence check also took 4,198 s. The spare level's and the trial's decks read 67,543 more cells than the re-implementation's.

Every DEF is byte for byte that of its signed-off run, so the recorded figures hold:

.. code-block:: text

   de88be31b0a95273f2d2a845ff699762f7cfbe7fe3cb9c447812da027038999e  build/layout/6_final.def   (R12)
   3ef5ed00a72ba4fc9ee35cc5eb331d091f5d9e39957d0542f7a9d67b4c503b8b  build/eco/6_final.def      (R15)
   effde8a5eb5e82601595fbd118277633c1a8a927fa7fb67f796337f18bf1a911  build/kit2/6_final.def     (R21)
   5a648ff62b1aeb481afc036cbc86d9196b6b804ecfca497a6cb975b34a14afe5  build/spare/6_final.def    (R26)
   d370a45044923e4171141ffbcfd5f34e9101a7103ab7b6f77d15b069918b18c7  build/trial/6_final.def    (R27)

The figures of the two new levels against their bounds, from this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - ``dabke_vcm_spare``
     - ``dabke_vcm_metal_trial``
   * - ``synth_cells``
     - at most 31,095
     - 29,422
     - 29,422
   * - ``setup_slack_ns``, slow corner
     - at least +1.0 (spare), not negative (trial)
     - +1.392
     - +1.392
   * - hold slack, fast corner
     - not negative
     - +0.037
     - +0.022
   * - ``power_mw``
     - at most 39.804 (spare)
     - 38.953
     - 38.959
   * - logic spares
     - at least 1% of placed cells
     - 512, 1.26%
     - 
   * - farthest logic cell from an island
     - at most 300 um
     - 286.9 um
     - 
   * - free loads
     - each within 150 um
     - 140 of 140, farthest 119.2 um
     - 
   * - decap share, whole block and worst 200 um window
     - at least 50% and 25%
     - 61.3%, 55.3%
     - 
   * - logic area without spares, decap and fill
     - at most 768,780 um2
     - 747,409 um2
     - 
   * - clock relation ``S + w``
     - at most 0.6 ns
     - 0.503 ns
     - 

The views QA then passed all 24 mode and corner runs of the four sets, with the spare set's list held against its netlist; the spare set's largest difference was again +0.163 ns, at the typical corner. ``make signoff`` exited 0 after 149 minutes (8,935 s), of which 5 went to the builds and views, 136 to the sign-offs and own checks, three at a time, and 8 to the views QA.

What was not run: ``make release`` on the five levels, which would take about another hour and did not fit in the session after this run, and the own checks' bad inputs, which are not part of ``make signoff`` (``make spare-own-faults`` caught 8 of 8 after R26).

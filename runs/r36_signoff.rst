R36: make signoff of the six levels
===================================

``make signoff`` ran from a fresh clone of ``322f82a`` with an empty build folder (``/usr/bin/time -v make signoff``). It exited 0 after 10,568 s (176 minutes), with a peak resident size of one process of 5,721,940 kB (5.5 GiB):

- about 8 minutes for synthesis, the six layouts and the five view sets;
- about 148 minutes for the six whole sign-offs with DRC including the kit's extra rules, at most three at once with three checks each (``SIGNOFF_PARALLEL`` 3, ``SIGNOFF_THREADS`` 3), each followed by its own checks: the trial, the grade and the spare level from 19:45 to 21:13, then the frozen design, the ECO and the re-implementation to 22:13;
- about 25 minutes for the views QA, whose slack runs the clone made afresh for all five sets.

The verdict lines, as ``make signoff`` prints them:

.. code-block:: text

   spare: SIGNOFF PASS dabke_vcm_spare: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 16 passed, 0 failed; 85 min
   fast: SIGNOFF PASS dabke_vcm_fast: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 17 passed, 0 failed; 86 min
   trial: SIGNOFF PASS dabke_vcm_metal_trial: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 1 passed, 0 failed; 88 min
   frozen: SIGNOFF PASS dabke_vcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults; own checks: 8 passed, 0 failed; 60 min
   kit2: SIGNOFF PASS dabke_vcm_kit2: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 12 passed, 0 failed; 59 min
   eco: SIGNOFF PASS dabke_vcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 8 passed, 0 failed; 61 min

The record check passed 19 of 19 on every level, so each level's figures are those of its row in ``runs/signoff.csv``. The lock check is not applicable in a clone folder, which has no locked copy beside it; it passed in the project tree and in CI. The views QA passed 30 of 30 cases, six for each of the five sets.

Every DEF is byte for byte that of the run that signed its level off:

.. list-table::
   :header-rows: 1

   * - Level
     - DEF sha256 (first 12)
     - Signed off in
   * - ``dabke_vcm``
     - ``de88be31b0a9``
     - R12
   * - ``dabke_vcm_eco``
     - ``3ef5ed00a72b``
     - R15
   * - ``dabke_vcm_kit2``
     - ``effde8a5eb5e``
     - R21
   * - ``dabke_vcm_spare``
     - ``5a648ff62b1a``
     - R26
   * - ``dabke_vcm_metal_trial``
     - ``d370a4504492``
     - R27
   * - ``dabke_vcm_fast``
     - ``fffeaaa3745d``
     - R34

So releases 1.0 to 1.2 still build and sign off from main after the constraints took their period and bounds from variables and the free-load stage was corrected. With five levels the same target took 149 minutes (R28); the sixth level and the views QA's fifth set added 27 minutes. Three levels at once use up to about 34 GB of the machine's 47 GB at their DRC peaks, so the parallelism stays at three.

``make release`` on the six levels was not part of this run; R37 ran it and made release 1.3.

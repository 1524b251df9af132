R42: make signoff of the seven levels
=====================================

``make signoff`` ran from a fresh clone of ``de59ff4`` with an empty build folder (``/usr/bin/time -v make signoff``), which differs from main's head only in documents and run records. It exited 0 after 16,314 s (272 minutes), with a peak resident size of one process of 5,838,380 kB (5.6 GiB):

- about 12 minutes for synthesis, the seven layouts and the six view sets, from 09:12, with the clone's CI run (39 of 39 steps, 769 s) beside it;
- about 230 minutes, from 09:24 to 13:14, for the seven whole sign-offs with DRC including the kit's extra rules, at most three at once with three checks each (``SIGNOFF_PARALLEL`` 3, ``SIGNOFF_THREADS`` 3), longest first, each followed by its own checks: the derivative, the grade and the trial first, then the frozen design, the spare level, the ECO and the re-implementation as places came free;
- about 37 minutes for the views QA, whose slack runs the clone made afresh for all six sets.

The verdict lines, as ``make signoff`` prints them:

.. code-block:: text

   fast: SIGNOFF PASS dabke_vcm_fast: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 17 passed, 0 failed; 90 min
   trial: SIGNOFF PASS dabke_vcm_metal_trial: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 1 passed, 0 failed; 91 min
   8k: SIGNOFF PASS dabke_vcm_8k: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults; own checks: 16 passed, 0 failed; 123 min
   frozen: SIGNOFF PASS dabke_vcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults; own checks: 8 passed, 0 failed; 69 min
   spare: SIGNOFF PASS dabke_vcm_spare: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 16 passed, 0 failed; 97 min
   eco: SIGNOFF PASS dabke_vcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 8 passed, 0 failed; 70 min
   kit2: SIGNOFF PASS dabke_vcm_kit2: 30 passed; not applicable: lock, rebuilt, levels, faults; own checks: 12 passed, 0 failed; 69 min

The record check passed on every level, so each level's figures are those of its row in ``runs/signoff.csv``. The lock check is not applicable in a clone folder, which has no locked copy beside it; it passed in the project tree. The views QA passed 36 of 36 cases, six for each of the six sets.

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
   * - ``dabke_vcm_8k``
     - ``724156b49f22``
     - R41

So releases 1.0 to 1.3 still build and sign off from main after the derivative's changes to the shared layout stages, which are off for the released levels. The derivative took 123 minutes here against 101 in R41 at eight checks at once; its extra DRC deck is the longest single check of the run.

``make release`` with seven levels was not run: its bars admit no open item, and ``signoff/pending`` lists the derivative's registers run at ``END_FIFO_DEPTH`` 32 (R41), so release 1.4 is not made.

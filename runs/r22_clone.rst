R22: fresh clone of 299d4f9
===========================

The flow changes for the re-implementation touch files that every frozen and ECO stage hashes (``flow/settings.tcl``, ``flow/layout.mk``, ``flow/cts.tcl``, ``flow/groute.tcl``, ``tools/synth.tcl``), so release 1.0 must still rebuild the same layouts. We cloned commit ``299d4f9`` into an empty folder with its own empty build folder and ran the CI script, then ``make gds eco``. The read-bounds check ran for the first time in CI here.

CI
--

``.ci/run`` with an empty ``HOME`` passed every step in 14 minutes, against 9 minutes before the re-implementation's steps and the read-bounds check joined it. A whole sign-off of the re-implementation ran on the same machine at the time. A second fresh clone, of ``8ba510b``, on an otherwise idle machine also took 14 minutes and passed 14 of 14.

.. code-block:: text

   == bounds-sim
   PASS bounds-sim
   == kit2-place
   PASS kit2-place
   == kit2-place-check
   PASS kit2-place-check
   == kit2-eq
   PASS kit2-eq
   == kit2-signoff-early
   PASS kit2-signoff-early
   == kit2-floorplan-check
   PASS kit2-floorplan-check
   14 passed, 0 failed

Read bounds
-----------

Synthesis warns that two reads can pass the end of their arrays: ``entries`` in ``vcm_end_fifo``, whose 48 entries are not a power of two, and ``vc_count`` in ``vcm_header``. The RTL leaves x there, and the equivalence check lets the netlist take any value. ``tb/read_bounds.sv`` binds assertions beside the bench into every end FIFO (head read at each read-clock edge, tail read with the FIFO's own index functions) and into the header, and ``make bounds-sim`` runs all twelve bench runs with it. In CI on this clone:

.. code-block:: text

   pass workload: 193272 reads in 4 end FIFOs, 16750 in 1 header, 0 past the end, 0.7 s
   pass replay: 119832 reads in 4 end FIFOs, 0 in 1 header, 0 past the end, 0.5 s
   pass reset_core: 1228712 reads in 4 end FIFOs, 75739 in 1 header, 0 past the end, 3.3 s
   pass read bounds: 4538088 end-FIFO reads and 276493 header reads checked, 0 past the end, highest head index 47 and write pointer 95, 5 s

``make bounds-cases`` builds two patched copies of the end FIFO, one without the wrap of the read index and one with an off-by-one in its index function. The checker fails both, at a head index and a tail index of 48. With the tail fault the bench's own checks still pass ``packets`` and ``frame_mix``, so the checker is the only test that sees it.

Weaknesses of the check:

- The header's read is guarded by the same channel number that it reads, so only an unknown value could pass the end. The runs are two-state, so the header check cannot fail there, and no bad input was written for it.
- The ``replay`` run makes no header read, and the ``reset_core``, ``reset_ingress`` and ``reset_min`` runs never wrap the head index between clears.
- The first violation stops a run, so a failing run prints no totals. It still fails.

Release 1.0 layouts
-------------------

``make gds eco`` then rebuilt the frozen design and the ECO on it in 1 minute 42 seconds. Both final DEFs are byte for byte those of R17 and R18, which equal R12 and R15:

.. code-block:: text

   de88be31b0a95273f2d2a845ff699762f7cfbe7fe3cb9c447812da027038999e  build/layout/6_final.def
   3ef5ed00a72ba4fc9ee35cc5eb331d091f5d9e39957d0542f7a9d67b4c503b8b  build/eco/6_final.def

The sign-off command was not run on these rebuilt layouts, since they are the signed-off ones.

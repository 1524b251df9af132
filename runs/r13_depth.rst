R13: end-FIFO depth and clock relation
======================================

Line rate at depths 16 and 32
-----------------------------

The specification said that line rate holds at ``END_FIFO_DEPTH`` 16 with packets averaging 256 bytes, but no run had built the design at any depth but 48. ``make depth-sim`` now builds the bench at depths 16 and 32 from copies of the top RTL file and the bench with the default replaced, and runs all twelve bench runs at each depth. On commit ``07a853f`` every run passed at both depths. The target took 2 min 42 s with both Verilator builds on 4 threads, and it now runs in CI.

.. code-block:: text

   pass workload at depth 16
   ...
   pass reset_min at depth 16
   END_FIFO_DEPTH 16: line rate 100.00 %
   ...
   END_FIFO_DEPTH 32: line rate 100.00 %

.. list-table::
   :header-rows: 1

   * - ``END_FIFO_DEPTH``
     - Workload line rate
     - Workload frames
     - Packets run frames
     - Run, commit
   * - 16
     - 100.00%
     - 180 new, 0 fill
     - 86 new, 64 fill, 70 idle
     - R13, ``07a853f``
   * - 32
     - 100.00%
     - 180 new, 0 fill
     - 105 new, 45 fill, 70 idle
     - R13, ``07a853f``
   * - 48
     - 100.00%
     - 180 new, 0 fill
     - 127 new, 24 fill, 71 idle
     - R12, ``212924f``

The workload sends 169,176 packet bytes in 168 zones at each depth and never forces a fill frame, so it does not load the end FIFO at all. The depth shows only in runs of short packets: the packets run sends more fill frames as the FIFO gets shallower. The specification's "Size" section now gives these figures in place of the unmeasured claim.

The line-rate verdict was seen to fail once, on ``tests/cases/depth_line_rate_short.log`` (a workload log at 98.21%), in ``make depth-cases``.

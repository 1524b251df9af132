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

Clock relation of the end FIFO
------------------------------

The end FIFO's ``tail2`` register holds the entry before the newest one only while the visible write pointer moves by at most one step per core cycle. The specification ("Floorplan and clocking") derives the relation ``T_ingress - T_core > S + w`` from that, and states it as a requirement of at least 0.6 ns between the two periods. Nothing had measured ``S`` or run the design near the limit.

``S`` comes from the slow-corner timing report of the R12 sign-off run on ``212924f`` (``make clock-skew``). Only ``u_vc1`` has one bit with a long route:

.. code-block:: text

   u_vc0: 7 bits, spread 0.022 ns
   u_vc1: 7 bits, spread 0.430 ns
   u_vc2: 7 bits, spread 0.084 ns
   u_vc3: 7 bits, spread 0.051 ns
   largest spread 0.430 ns

The typical and fast corners give 0.213 and 0.122 ns. The widest setup-plus-hold window of ``sg13g2_sdfrbpq_1`` in the slow Liberty is 0.111 ns.

``make clock-sim`` on commit ``cde9574`` binds a checker into the four end FIFOs and runs the fill and packets runs, which send many packets that end on consecutive ingress cycles, with the core at 8.421 ns. It took 1 min 17 s with the build.

.. list-table::
   :header-rows: 1

   * - ``clk_ingress`` period
     - Run
     - ``tail2`` checks
     - Wrong
     - Multiple pointer steps
     - Bench
   * - 10.0 ns
     - fill, packets
     - 23,879, 55,167
     - 0, 0
     - 0, 0
     - pass
   * - 9.05 ns
     - fill, packets
     - 24,964, 55,267
     - 0, 0
     - 0, 0
     - pass
   * - 8.5 ns
     - fill, packets
     - 24,960, 55,302
     - 0, 0
     - 0, 0
     - pass
   * - 8.3 ns (``make depth-cases``)
     - fill, packets
     - 25,103, 55,319
     - 2, 12
     - 2, 12
     - pass, checker fails

Every wrong ``tail2`` came with a multiple step, and none appeared on the safe side. At 8.3 ns the checker reports, for example:

.. code-block:: text

   BENCH FAIL: tb_dabke_vcm.dut.u_vc3.u_end_fifo.u_monitor at 32817.0 ns: tail2 256, entry before the newest 264 (pointer 34)

The bench's own checks passed at 8.3 ns, and the packets run sent the same 127 new and 24 fill frames as at 10.0 ns. A stale ``tail2`` can only shorten or delay a fill frame, which no check of the bench looks for. The project's simulator gave the same result for the fill run with the checker, passing at 9.05 ns and showing the same two wrong values at 8.3 ns. That was a manual run, and ``make clock-sim`` uses Verilator alone.

Not covered: the simulation has no delays, so it shows only the ``T_ingress > T_core`` part of the relation. ``S`` is measured on one layout and no constraint or sign-off check bounds it, so a new layout needs ``make clock-skew`` again.

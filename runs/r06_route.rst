R06 to R09: clock trees, routing and the first sign-off timing
==============================================================

These runs took the placed design (R05) through the clock trees, global and detailed routing, fill and the GDS merge, and were each judged by ``signoff run --only slack,electrical,clocks``. Every run had no global-route overflow (18.8% usage, tightest gcell 97%), no router violations and no antenna violations. The flow's own timing reads 0.2 to 0.25 ns better on setup and about 20 ps better on hold than sign-off's extraction.

R06 was the first full route. Sign-off found shift hold missed by 0.083 ns on ``scan_in[6]``, two tap buffers with fanouts of 17 and 10 against the library's 8, and 80 ports without a buffer. The fix was a buffer on every switching port, timing repair in both modes, and a fanout cap in the leaf trees.

R07 passed slack (+0.684 ns setup, +0.039 ns hold) but left 23 ``scan_en`` pins at a slew of 2.78 ns against 2.507. Global placement had grown the ``scan_en`` tree with one buffer driving flops 1.7 mm apart. A trial that only freed the test controls for repair then failed the routing stage on capacitance (0.31 to 0.37 pF against 0.30), so R08 removed that tree and rebuilt it by location at placement.

R08 passed every item (+0.945 ns setup, +0.078 ns hold). R09 stopped the tap balancing once every tap lay within 0.1 ns of the latest, which removed buffers that bought nothing.

.. code-block:: text

   extracted parasitics, propagated clocks
   setup_wns_func_slow_ns  0.915
   hold_wns_func_fast_ns   0.060
   hold_wns_shift_fast_ns  0.060
   router_violations   0
   antenna_violations  0
   hold_buffer_area_um2  1281.0 (0.18% of standard cells)
   Design area 2231271 um^2 56% utilization.

Clock insertion at R09 is 2.77, 2.57 and 0.57 ns for ``clk_core``, ``clk_ingress`` and ``clk_reg`` at the slow corner (1.13, 1.06 and 0.26 ns at the fast corner). The largest port skew is 0.069 ns against 0.5 ns, the clock skew in sign-off 0.152 ns, and the clock-pin slew at the typical corner 52.7 ps against 150 ps. The stock tree builder, tried for comparison, gave 1.6 to 1.8 ns of latency, 205 ps of skew and clock gates 717 ps early.

The netlist holds 149 delay cells that hold repair put on input ports. The kit update bans delay cells, so the ECO must replace them.

R10: platform cell views in synthesis, and a fanout bound on the clock trees
============================================================================

Synthesis had read the kit's own copy of the cell library (revision 0.1.4), while the layout flow and the sign-off timing read the flow platform's copy (revision 0.1.3). Synthesis was moved to the platform's views so that all three time the same cells. The new netlist has 24,426 cells and 6,906 registers, against 24,407 before, and the frozen outline did not move.

On that netlist the clock-tree stage failed its own limit check:

.. code-block:: text

   clk_ingress_trunk_ceew_1/X                8     16     -8 (VIOLATED)
   Error: cts.tcl, 464 clock tree stage fails:
   2 pins over their fanout limit

The tree builder had hung 16 leaf buffers on one tap buffer. Its sink clustering size bounds only the lowest level of a tree, so upper levels and the root were unbounded, and R06's fanouts of 17 and 10 had the same cause. The stage now sets the library's fanout limit of 8 on the design before it builds the leaf trees, splits any clock net still over 8 with one more level of buffers, and gives SRAM clock buffers a branch buffer of their own on a full trunk net. On this netlist the limit alone was enough.

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R10
   * - setup, slow, func, flow / sign-off (ns)
     - +0.915 / +0.680
     - +1.430 / +1.268
   * - hold, fast, flow / sign-off (ns)
     - +0.060 / +0.040
     - +0.061 / +0.043
   * - insertion, slow, ``clk_core`` / ``clk_ingress`` / ``clk_reg`` (ns)
     - 2.77 / 2.58 / 0.578
     - 2.667 / 2.618 / 0.563
   * - clock skew / port skew in sign-off (ns)
     - 0.152 / 0.069
     - 0.198 / 0.100
   * - overflow, router DRC, antennas
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - area (um2)
     - 2,231,271
     - 2,231,643

Most of the setup gain comes from the new netlist, which already read 1.371 ns at the clock-tree stage before the fix. Hold at the fast corner stays thin at +0.043 ns, on an input-port path.

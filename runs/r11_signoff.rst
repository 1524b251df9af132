R11: whole sign-off of the routed layout
========================================

``signoff run signoff/dabke_vcm.toml -j 8 --record`` ran on the R10 layout at commit ``e69627c`` (58 minutes, of which DRC took 58 minutes in parallel with the rest) and gave SIGNOFF PASS. The project's own checks, ``make signoff-own``, passed 8 of 8 on the same build, and ``make signoff-own-faults`` saw each of them fail on its bad input (9 of 9).

The verdict lines of the run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  bench        17 of 17 items passed, 73 s
   PASS  placement    3 of 3 items passed, 91 s
   PASS  crossings    10 of 10 items passed, 96 s
   PASS  antenna      1 of 1 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 163 s
   PASS  grid         7 of 7 items passed, 169 s
   PASS  parasitics   3 of 3 items passed, 230 s
   PASS  electrical   19 of 19 items passed, 230 s
   PASS  slack        39 of 39 items passed, 232 s
   PASS  corners      12 of 12 items passed, 233 s
   PASS  power        5 of 5 items passed, 426 s
   PASS  routing      6 of 6 items passed, 442 s
   PASS  exceptions   3 of 3 items passed, 494 s
   PASS  clocks       22 of 22 items passed, 494 s
   PASS  constrained  19 of 19 items passed, 494 s
   PASS  sdc          24 of 24 items passed, 495 s
   PASS  rtl          7 of 7 items passed, 517 s
   PASS  macros       11 of 11 items passed, 554 s
   PASS  ir           2 of 2 items passed, 555 s
   PASS  gatesim      24 of 24 items passed, 577 s
   PASS  mutants      2 of 2 items passed, 718 s
   PASS  lvs          11 of 11 items passed, 765 s
   PASS  drc          3 of 3 items passed, 3486 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dabke_vcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Main figures (``runs/signoff.csv`` is written by the sign-off command's ``--record`` option from this run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow, func / shift (ns)
     - +1.268 / +2.136
   * - hold slack, fast, func and shift (ns)
     - +0.043
   * - clock skew / port skew (ns)
     - 0.198 / 0.100
   * - clock latency, slow, ``clk_core`` / ``clk_ingress`` / ``clk_reg`` (ns)
     - 2.626 / 2.567 / 0.525
   * - clock-pin slew, typical (ps)
     - 54.0
   * - power, workload, typical (mW)
     - 38.66 (clock 10.00, macros 8.29)
   * - static IR drop
     - 0.17% (2.06 mV)
   * - DRC markers, router violations
     - 0, 0
   * - wire length (um)
     - 2,948,129 (Metal2 to Metal5, none on Metal1, TopMetal1 or TopMetal2)
   * - utilization, final
     - 55.9%
   * - line rate, workload
     - 100%
   * - coverage, lines / branches
     - 99.5% / 99.2%
   * - mutants caught, all / control
     - 93.3% / 100%

The IR drop is fed over the 40 TopMetal1 pin shapes of each supply with ideal supplies, so it leaves out the chip grid above the block. The power activity comes from a zero-delay run, so glitch power is left out. The extraction rules of the kit are nominal only, and sign-off takes max and min RC as 1.12 and 0.88 times their capacitance.

DRC ran with the kit's extra rules. The thin hold margin at the fast corner (+0.043 ns) is on an input-port path, where the port budget's minimum input delay of 0 meets the clock tree's insertion.

The final netlist holds 85 delay cells (``sg13g2_dlygate4sd1_1`` 5, ``sd2_1`` 37, ``sd3_1`` 43), placed by hold repair on input-port paths. The kit update bans every delay cell, so the ECO must meet those holds with other cells.

Two mutants of the mutant check survive, and no bench check can catch them, because neither changes anything seen at the ports:

- ``rtl/vcm_frame_out.sv:100``, bit 1 of ``u_out.frame_owed`` inverted on the hold path of the descriptor register. The register loads at the accept edge and is read at exactly two points, at the latch (after no hold edge) and when the segmenter loads its frame constants (after four hold edges). The bit is inverted an even number of times at both reads, and no second accept can come within 127 cycles.
- ``rtl/vcm_sync.sv:15``, the read-pointer synchronizer of VC 2's end FIFO without its reset. After the ingress reset is released, the mutant and the design shift in the same value and agree within five ingress cycles, and the free-entry count that it feeds is used only once the flush handshake returns to run, which takes about 140 ns.

Two earlier survivors (the end FIFO's newest-entry read at the pointer wrap, and the three-cycle settle of the drain state) are now caught by the bench runs ``fill`` and ``reset_ingress``.

R12: end-FIFO gate fix and the scan stitch
==========================================

A review of the change that opens every clock gate during reset found that it also clocked the end-FIFO entries, which have no reset. Through an ingress reset they loaded the reset end value while the core could still read them for about two core cycles, until the reset's mask reached it, so a plan formed then could carry a wrong first-header pointer or fill length. The bench had not hit that window. The entries' gates now ignore the reset (commit ``5868eb3``), and the bench passes all twelve runs.

The rebuilt layout failed sign-off's crossing check: a scan chain ended on the second stage of a four-stage pointer synchronizer.

.. code-block:: text

   fail synchroniser/u_vc*.wptr_gray_xs: u_vc1.u_end_fifo.wr_gray_xs[6] to u_vc1.u_end_fifo.u_wr_sync.stage[6]:
   stage 2 of 4 (u_vc1.u_end_fifo.u_wr_sync.stage[13]) must feed one flip-flop of its own clock and nothing else,
   and feeds scan_out[6], u_vc1.u_end_fifo.u_wr_sync.stage[20]

The stitch stage had kept only first stages off the chain ends. It now keeps every synchronizer stage off them (commit ``212924f``).

On the rebuilt layout the flow reads +1.235 ns of setup at the slow corner and +0.062 ns of hold at the fast corner, with no overflow, router violations or antenna violations. ``make signoff-own`` passed 8 of 8, and ``signoff run --only crossings,structure,equiv,slack,electrical,clocks,placement,routing,antenna`` passed 9 of 9. The whole run on this layout (``signoff run signoff/dabke_vcm.toml -j 8 --record``, 43 minutes, DRC with the extra rules) then gave SIGNOFF PASS, and ``runs/signoff.csv`` was written again from it by ``--record``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  crossings    10 of 10 items passed, 83 s
   PASS  placement    3 of 3 items passed, 98 s
   PASS  antenna      1 of 1 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  grid         7 of 7 items passed, 137 s
   PASS  parasitics   3 of 3 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  electrical   19 of 19 items passed, 139 s
   PASS  bench        17 of 17 items passed, 140 s
   PASS  corners      12 of 12 items passed, 140 s
   PASS  slack        39 of 39 items passed, 141 s
   PASS  routing      6 of 6 items passed, 317 s
   PASS  constrained  19 of 19 items passed, 334 s
   PASS  clocks       22 of 22 items passed, 334 s
   PASS  power        5 of 5 items passed, 335 s
   PASS  exceptions   3 of 3 items passed, 335 s
   PASS  sdc          24 of 24 items passed, 336 s
   PASS  macros       11 of 11 items passed, 338 s
   PASS  gatesim      24 of 24 items passed, 373 s
   PASS  rtl          7 of 7 items passed, 385 s
   PASS  ir           2 of 2 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 529 s
   PASS  lvs          11 of 11 items passed, 555 s
   PASS  drc          3 of 3 items passed, 2569 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dabke_vcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R12
   * - setup slack, slow, func / shift (ns)
     - +1.268 / +2.136
     - +1.134 / +2.466
   * - hold slack, fast (ns)
     - +0.043
     - +0.033
   * - clock skew / port skew (ns)
     - 0.198 / 0.100
     - 0.199 / 0.085
   * - static IR drop
     - 0.17%
     - 0.19% (2.23 mV)
   * - power, workload (mW)
     - 38.66
     - 38.96
   * - cells after synthesis
     - 24,416
     - 24,563
   * - mutants caught
     - 93.3%
     - 96.7%

The final netlist of R12 holds 57 delay cells from hold repair, all of which the kit update bans.

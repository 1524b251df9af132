R12: end-FIFO gate fix and the scan stitch, partial sign-off
============================================================

A review of the change that opens every clock gate during reset found that it also clocked the end-FIFO entries, which have no reset. Through an ingress reset they loaded the reset end value while the core could still read them for about two core cycles, until the reset's mask reached it, so a plan formed then could carry a wrong first-header pointer or fill length. The bench had not hit that window. The entries' gates now ignore the reset (commit ``5868eb3``), and the bench passes all twelve runs.

The rebuilt layout failed sign-off's crossing check: a scan chain ended on the second stage of a four-stage pointer synchronizer.

.. code-block:: text

   fail synchroniser/u_vc*.wptr_gray_xs: u_vc1.u_end_fifo.wr_gray_xs[6] to u_vc1.u_end_fifo.u_wr_sync.stage[6]:
   stage 2 of 4 (u_vc1.u_end_fifo.u_wr_sync.stage[13]) must feed one flip-flop of its own clock and nothing else,
   and feeds scan_out[6], u_vc1.u_end_fifo.u_wr_sync.stage[20]

The stitch stage had kept only first stages off the chain ends. It now keeps every synchronizer stage off them (commit ``212924f``).

On the rebuilt layout the flow reads +1.235 ns of setup at the slow corner and +0.062 ns of hold at the fast corner, with no overflow, router violations or antenna violations. ``make signoff-own`` passed 8 of 8, and ``signoff run --only crossings,structure,equiv,slack,electrical,clocks,placement,routing,antenna`` passed 9 of 9. A whole run was started on this layout. Until it completes, the whole-run figures in the README are those of R11.

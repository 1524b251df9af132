R01, R02: first synthesis and the end FIFO depth
================================================

The first synthesis of the complete RTL (``make synth``, slow corner, every register kept) counted 21,200 cells at ``END_FIFO_DEPTH = 32``, with 6,006 registers, 166 clock gates and 738 buffers. The plan had estimated about 30,000 cells, with the depth (16 to 48) as the sizing parameter.

.. code-block:: text

   cells                                    21200
   flip-flops                               6006
   standard cell area um2                   441751.3
   worst slack ns, ideal clocks             -0.9704

A synthesis at depth 48 gave 24,228 cells and 6,906 registers. The count after the later RTL fixes (R02 in the table, ``make synth`` at ``875a97c`` and after) is 24,407. Depth 48 comes nearest the estimate, so it was set as the design's depth. The gap to 30,000 is not padded: the specification now gives the measured count as the planned size.

The VC buffers came out at about 2,800 cells each at depth 32 against about 1,250 in the plan. Each end-FIFO entry is 13 flip-flops with its own clock gate, and the plan counted the FIFOs separately, so the two lines overlap in the plan's table.

The ideal-clock slack at synthesis is set by the end-FIFO walker (``u_vcK.start`` to ``u_vcK.u_end_fifo.head``): a 13-bit compare of the head against the start, the pop decision and the next-index mux in one cycle. The synthesis tool's own layout estimate met the clock with 0.02 ns to spare, and placement (R05) met it with 0.58 ns.

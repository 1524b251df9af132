R03 to R05: placement on the designed floorplan
===============================================

The floorplan is a 4:1 outline of 4052.16 x 1013.04 um (core 4032.00 x 990.36 um) at 52.98% starting utilization, computed from the synthesized cell area plus the scan flop increase (100,242 um2) and the macros (1,505,406 um2). Macros stand in two rows, north R0 and south MX, with 40 um halos.

R03 placed globally by wire length only. Setup missed by 2.046 ns (TNS -70.23 ns). The worst paths ran from the VC 0 read-data pins to the capture flops, which the placer had pulled about 2 mm toward the centre of the band, past the 250 um that the SRAM output limit allows.

R04 turned on timing-driven global placement. The capture flops then stayed 50 to 160 um from the read pins, with 0.78 to 0.96 ns of slack on the SRAM read paths, and setup closed at +0.671 ns. A trial global route showed 14.8% usage and no overflow. The placed, stitched netlist was proved equal to the RTL.

R05 is ``make place`` on main after the reset and residue-pad fixes:

.. code-block:: text

   slow corner, func, 5.0% OCV, placement parasitics
   setup_wns_ns  0.579
   setup_tns_ns  0.000
   setup_wns_clk_core_ns  0.579
   setup_wns_clk_ingress_ns  3.855
   setup_wns_clk_reg_ns  6.850
   Design area 2165118 um^2 54% utilization.

The worst core path is the end-FIFO walker named in R01. The scan chains are eight, three on ``clk_core`` (953 flops each), four on ``clk_ingress`` (981 or 982) and one on ``clk_reg`` (121). Hold is not judged before the clock tree.

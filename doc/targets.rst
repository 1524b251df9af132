Targets and results by level
============================

This note lists every target of ``dabke_vcm`` with each signed-off level's result and the run or check that gave it.

Targets
-------

The block's targets are the same for every level unless a level's section says otherwise. Runs are named by their record in ``runs/`` and commits by their hash.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Specification
   * - Setup, slow corner (1.08 V, 125 C), ``func``
     - 8.421 ns
   * - Setup, slow corner, ``shift``
     - 40 ns
   * - Hold, fast corner, ``func`` and ``shift``
     - met
   * - Port budgets and port-register skew
     - locked limits
   * - Crossings bounded
     - ``set_max_delay`` of 8 ns at most
   * - Clock relation of the end FIFO, ``S + w``
     - at most 0.6 ns
   * - SRAM cycle rule: each macro's read access, slow corner, no derate
     - at most the period less the setup uncertainty
   * - Static IR drop per rail
     - 3%
   * - Power, workload, typical corner
     - none stated, goal of the re-implementation from 39.498 mW for the R12 layout under the updated rules (R19)
   * - Line rate, workload with 256-byte packets
     - 100%
   * - Line rate at ``END_FIFO_DEPTH`` 16 and 32
     - 100%
   * - Coverage, lines and branches
     - 90%
   * - Cells
     - about 30,000 planned, corrected to the count
   * - Standard-cell area
     - none stated, goal of the re-implementation
   * - Hold buffers
     - under 10% of cell area
   * - Banned cells
     - none after the kit update
   * - ECO cells added, removed, resized
     - at most 24,242, 8,204, 1,000 on the frozen netlist of the mended RTL (22,663, 7,602, 1,000 on that of R12)
   * - Outline
     - 4:1, 53% starting utilization
   * - Macros, pins, power grid
     - unchanged by the ECO
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2
   * - DRC, LVS, antennas
     - clean
   * - Spare cells
     - at least 1% of placed standard cells; every logic cell within 300 um of an island
   * - Free loads
     - within 150 um of every island, a net with fewer than 8 loads of each clock's ungated leaf and reset there, and of ``scan_en``
   * - Decap
     - at least 50% of the free row area, and 25% in every 200 x 200 um window
   * - Metal-only fix, ``dabke_vcm_metal_trial`` on the spare level
     - SIGNOFF PASS with only metal and vias changed

Sign-off reports setup in ``shift`` as its worst recovery check on a reset pin, which is below setup in this mode, and the tables give the figure as reported.

A few targets belong to one kind of level, and a level's table leaves out those that do not apply to it:

- the ECO's cell counts to the ECO release,
- the unchanged macros, pins and power grid to every level after the frozen release,
- the free loads to the levels with spare cells,
- the metal-only fix to the trial.

The re-implementation, the spare level and the grade also have goals in their own sign-off configurations. A goal is given beside the result that it bounds.

Frozen release (``dabke_vcm``, 1.0)
-----------------------------------

The frozen design is laid out on the kit as installed and signed off in R43 (R12 for release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Result
     - Source
   * - Setup, slow corner, ``func``
     - +0.891 ns
     - R43, ``a255771``
   * - Setup, slow corner, ``shift``
     - +2.596 ns
     - R43, ``a255771``
   * - Hold, fast corner
     - +0.060 ns
     - R43, ``a255771``
   * - Port budgets and skew
     - met, port skew 0.112 ns
     - R43, ``a255771``
   * - Crossings bounded
     - 8 ns on every crossing
     - R43, ``a255771``
   * - Clock relation, ``S + w``
     - 0.147 ns
     - ``make clock-skew`` on the R43 timing
   * - SRAM cycle rule
     - n/a at 8.421 ns
     - -
   * - Static IR drop
     - 0.35%, 4.15 mV
     - R43, ``a255771``
   * - Power
     - 39.428 mW
     - R43, ``a255771``
   * - Line rate, workload
     - 100%
     - R43, bench ``test=workload``
   * - Line rate at depth 16 and 32
     - 100% at both
     - R43, ``make depth-sim``
   * - Coverage
     - 99.5%, 99.2%
     - R43, ``a255771``
   * - Cells
     - 25,120 after synthesis
     - R43, ``a255771``
   * - Standard-cell area
     - 742,456 um2
     - R43, ``a255771``
   * - Hold buffers
     - 0.44%
     - ``make signoff-own`` after R43
   * - Banned cells
     - the kit as installed bans none; the ECO replaces those that the update bans
     - -
   * - Outline
     - 4052.16 x 1013.04 um, 53.27% at the floorplan
     - ``make signoff-own`` after R43
   * - Layers
     - met
     - ``make signoff-own`` after R43
   * - DRC, LVS, antennas
     - clean, DRC with the extra rules
     - R43, ``a255771``
   * - Spare cells
     - none
     - -
   * - Decap
     - none
     - -

ECO release (``dabke_vcm_eco``, 1.0)
------------------------------------

The ECO release is the frozen database after the kit update, taken by ECO and signed off against the updated kit in R43 (R15 for release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Result
     - Source
   * - Setup, slow corner, ``func``
     - +0.420 ns
     - R43, ``a255771``
   * - Setup, slow corner, ``shift``
     - +2.335 ns
     - R43, ``a255771``
   * - Hold, fast corner
     - +0.042 ns
     - R43, ``a255771``
   * - Port budgets and skew
     - met, port skew 0.132 ns
     - R43, ``a255771``
   * - Crossings bounded
     - 8 ns on every crossing
     - R43, ``a255771``
   * - Clock relation, ``S + w``
     - 0.157 ns
     - ``make clock-skew`` on the R43 timing
   * - SRAM cycle rule
     - n/a at 8.421 ns
     - -
   * - Static IR drop
     - 0.26%, 3.17 mV
     - R43, ``a255771``
   * - Power
     - 40.610 mW
     - R43, ``a255771``
   * - Line rate, workload
     - 100%
     - R43, bench ``test=workload``
   * - Line rate at depth 16 and 32
     - same RTL as the frozen design
     - -
   * - Coverage
     - 99.5%, 99.2%
     - R43, ``a255771``
   * - Cells
     - 39,158 after synthesis
     - R43, ``a255771``
   * - Standard-cell area
     - 832,944 um2
     - R43, ``a255771``
   * - Hold buffers
     - 0.56%
     - ``make eco-own`` after R43
   * - Banned cells
     - none
     - ``make eco-own`` after R43
   * - ECO cells added, removed, resized
     - 22,885, 8,204, 507
     - R43, ``a255771``
   * - Outline
     - frozen die, 53.27% at the floorplan
     - ``make eco-own`` after R43
   * - Macros, pins, power grid
     - as frozen
     - R43, frozen check and ``make eco-own``
   * - Layers
     - met
     - ``make eco-own`` after R43
   * - DRC, LVS, antennas
     - clean, DRC with the extra rules
     - R43, ``a255771``
   * - Spare cells
     - none
     - -
   * - Decap
     - none
     - -

Re-implementation (``dabke_vcm_kit2``, 1.1)
-------------------------------------------

The re-implementation is the frozen RTL synthesized and laid out anew on the updated kit in the frozen die, and signed off in R43 (R21 for release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Result
     - Source
   * - Setup, slow corner, ``func``
     - +0.551 ns, goal at least +0.223 ns
     - R43, ``a255771``
   * - Setup, slow corner, ``shift``
     - +1.387 ns
     - R43, ``a255771``
   * - Hold, fast corner
     - +0.050 ns
     - R43, ``a255771``
   * - Port budgets and skew
     - met, port skew 0.097 ns
     - R43, ``a255771``
   * - Crossings bounded
     - 8 ns on every crossing
     - R43, ``a255771``
   * - Clock relation, ``S + w``
     - 0.191 ns
     - ``make kit2-own`` after R43
   * - SRAM cycle rule
     - not rerun on the R43 layout
     - -
   * - Static IR drop
     - 0.20%, 2.40 mV
     - R43, ``a255771``
   * - Power
     - 39.313 mW, goal at most 39.804 mW
     - R43, ``a255771``
   * - Line rate, workload
     - 100%
     - R43, bench ``test=workload``
   * - Line rate at depth 16 and 32
     - same RTL as the frozen design
     - -
   * - Coverage
     - 99.5%, 99.2%
     - R43, ``a255771``
   * - Cells
     - 30,436 after synthesis, goal at most 31,095
     - R43, ``a255771``
   * - Standard-cell area
     - 757,410 um2, goal at most 768,780 um2
     - R43, ``a255771``
   * - Hold buffers
     - 0.56%
     - ``make kit2-own`` after R43
   * - Banned cells
     - none, never mapped
     - ``make kit2-own`` after R43
   * - Outline
     - frozen die, 54.27% at the floorplan
     - ``make kit2-own`` after R43
   * - Macros, pins, power grid
     - as frozen
     - R43, frozen check and ``make kit2-own``
   * - Layers
     - met
     - ``make kit2-own`` after R43
   * - DRC, LVS, antennas
     - clean, DRC with the extra rules
     - R43, ``a255771``
   * - Spare cells
     - none
     - -
   * - Decap
     - none
     - -

Spare level (``dabke_vcm_spare``, 1.2)
--------------------------------------

The spare level is the re-implementation's netlist laid out again with spare islands, free-load taps and decap, and signed off in R43 (R26 for release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Result
     - Source
   * - Setup, slow corner, ``func``
     - +1.420 ns, goal at least +1.0 ns
     - R43, ``a255771``
   * - Setup, slow corner, ``shift``
     - +1.991 ns
     - R43, ``a255771``
   * - Hold, fast corner
     - +0.034 ns
     - R43, ``a255771``
   * - Port budgets and skew
     - met, port skew 0.073 ns
     - R43, ``a255771``
   * - Crossings bounded
     - 8 ns on every crossing
     - R43, ``a255771``
   * - Clock relation, ``S + w``
     - 0.216 ns
     - ``make spare-own`` after R43
   * - SRAM cycle rule
     - not rerun on the R43 layout
     - -
   * - Static IR drop
     - 0.18%, 2.20 mV
     - R43, ``a255771``
   * - Power
     - 39.784 mW, goal at most 39.804 mW
     - R43, ``a255771``
   * - Line rate, workload
     - 100%
     - R43, bench ``test=workload``
   * - Line rate at depth 16 and 32
     - same RTL as the frozen design
     - -
   * - Coverage
     - 99.5%, 99.2%
     - R43, ``a255771``
   * - Cells
     - 30,436 after synthesis, goal at most 31,095; 41,822 placed, 832 of them spares
     - R43, ``a255771``
   * - Standard-cell area
     - 772,069 um2 with the spares
     - R43, ``a255771``
   * - Standard-cell area, logic alone
     - 761,270 um2, goal at most 768,780 um2
     - ``make spare-own`` after R43
   * - Hold buffers
     - 0.35%
     - ``make spare-own`` after R43
   * - Banned cells
     - none, never mapped
     - ``make spare-own`` after R43
   * - Outline
     - frozen die, 54.27% at the floorplan
     - ``make spare-own`` after R43
   * - Macros, pins, power grid
     - as frozen
     - R43, frozen check and ``make spare-own``
   * - Layers
     - met
     - ``make spare-own`` after R43
   * - DRC, LVS, antennas
     - clean, DRC with the extra rules
     - R43, ``a255771``
   * - Spare cells
     - 832 spares in 32 islands, logic spares 1.22%; farthest logic cell 287.4 um
     - ``make spare-own`` after R43
   * - Free loads
     - 146 of 146, farthest 119.2 um
     - ``make spare-own`` after R43
   * - Decap
     - 61.4%, worst window 55.4%, 66,998 cells
     - ``make spare-own`` after R43

Metal-only trial (``dabke_vcm_metal_trial``, 1.2)
-------------------------------------------------

The trial rebuilt one register bit of the spare level from the spare cells of one island on its routed database, in metal and vias only, and passed sign-off in R27 and again in R42. It runs on the spare layout of release 1.2, at ``701fa1d``. On the spare layout of the mended RTL its rebuilt bit failed the RTL check (R43), and it stays outside the build.

143.75 MHz grade (``dabke_vcm_fast``, 1.3)
------------------------------------------

The grade is synthesized from its patched RTL (``fast/rtl.patch``), laid out with the spare level's stages and signed off in R43 (R34 for release 1.3). It is judged against its own locked limits: ``clk_core`` at 6.956 ns with 0.209 ns of setup uncertainty, and every crossing bounded to 6.6 ns. Its other targets are the block's.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Result
     - Source
   * - Setup, slow corner, ``func``
     - 6.956 ns: +0.201 ns, goal at least 0
     - R43, ``a255771``
   * - Setup, slow corner, ``shift``
     - +1.076 ns
     - R43, ``a255771``
   * - Hold, fast corner
     - +0.041 ns, goal at least 0
     - R43, ``a255771``
   * - Port budgets and skew
     - met, port skew 0.163 ns
     - R43, ``a255771``
   * - Crossings bounded
     - 6.6 ns on every crossing, the grade's bound
     - R43, ``a255771``
   * - Clock relation, ``S + w``
     - 0.222 ns
     - ``make fast-own`` after R43
   * - SRAM cycle rule
     - 6.607 ns against 6.747 ns
     - ``make fast-own`` after R43
   * - Static IR drop
     - 0.20%, 2.46 mV
     - R43, ``a255771``
   * - Power
     - 47.504 mW at 6.956 ns, goal at most 48.050 mW, 3% over the spare layout's 46.651 mW at that period (R31)
     - R43, ``a255771``
   * - Line rate, workload
     - 100% at 6.956 ns
     - R43, bench ``test=workload``
   * - Line rate at depth 16 and 32
     - 100% at both, at 6.956 ns
     - R43, ``make fast-depth-sim``
   * - Coverage
     - 99.5%, 99.2% on the patched RTL
     - R43, ``a255771``
   * - Cells
     - 30,883 after synthesis; 42,309 placed, 832 of them spares
     - R43, ``a255771``
   * - Standard-cell area
     - 775,095 um2 with the spares
     - R43, ``a255771``
   * - Standard-cell area, logic alone
     - 764,296 um2, goal at most 784,780 um2
     - ``make fast-own`` after R43
   * - Hold buffers
     - 0.27%
     - ``make fast-own`` after R43
   * - Banned cells
     - none, never mapped
     - ``make fast-own`` after R43
   * - Outline
     - frozen die, 54.32% at the floorplan
     - ``make fast-own`` after R43
   * - Macros, pins, power grid
     - as frozen
     - R43, frozen check and ``make fast-own``
   * - Layers
     - met
     - ``make fast-own`` after R43
   * - DRC, LVS, antennas
     - clean, DRC with the extra rules
     - R43, ``a255771``
   * - Spare cells
     - 832 spares in 32 islands, logic spares 1.21%; farthest logic cell 287.4 um
     - ``make fast-own`` after R43
   * - Free loads
     - 146 of 146, farthest 119.6 um
     - ``make fast-own`` after R43
   * - Decap
     - 61.4%, worst window 55.3%, 67,036 cells
     - ``make fast-own`` after R43

Derivative with 8 KB buffers (``dabke_vcm_8k``)
-----------------------------------------------

The derivative is synthesized from its patched RTL (``fast/rtl.patch``, then ``8k/rtl.patch``) and laid out with the spare level's stages on an outline of its own. Its whole sign-off R41 gave SIGNOFF PASS, after the earlier run R38 had missed the power goal, and it signed off again with the mends of R43. Its limits are the block's, without a die-area limit.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Result
     - Source
   * - Setup, slow corner, ``func``
     - +0.285 ns, goal at least 0
     - R43, ``a255771``
   * - Setup, slow corner, ``shift``
     - +0.841 ns
     - R43, ``a255771``
   * - Hold, fast corner
     - +0.028 ns, goal at least 0
     - R43, ``a255771``
   * - Port budgets and skew
     - met, port skew 0.112 ns
     - R43, ``a255771``
   * - Crossings bounded
     - 8 ns on every crossing
     - R43, ``a255771``
   * - Clock relation, ``S + w``
     - 0.230 ns
     - ``make 8k-own`` after R43
   * - SRAM cycle rule
     - 7.467 ns against 8.168 ns
     - ``make 8k-own`` after R43
   * - Static IR drop
     - 0.11%, 1.34 mV
     - R43, ``a255771``
   * - Power
     - 40.124 mW, goal at most 42.679 mW
     - R43, ``a255771``
   * - Line rate, workload
     - 100%
     - R43, bench ``test=workload``
   * - Line rate at depth 16 and 32
     - 100% at both; the registers run at 32 a listed miss
     - R43, ``make 8k-depth-sim``
   * - Coverage
     - 99.5%, 99.2% on the patched RTL
     - R43, ``a255771``
   * - Cells
     - 31,705 after synthesis; 43,500 placed, 1144 of them spares
     - R43, ``a255771``
   * - Standard-cell area
     - 797,850 um2 with the spares
     - R43, ``a255771``
   * - Standard-cell area, logic alone
     - 783,001 um2, goal at most 784,780 um2
     - ``make 8k-own`` after R43
   * - Hold buffers
     - 0.42%
     - ``make 8k-own`` after R43
   * - Banned cells
     - none, never mapped
     - ``make 8k-own`` after R43
   * - Outline
     - 4884.00 x 1220.94 um, 53.19% at the floorplan
     - ``make 8k-own`` after R43
   * - Layers
     - met
     - ``make 8k-own`` after R43
   * - DRC, LVS, antennas
     - clean, DRC with the extra rules
     - R43, ``a255771``
   * - Spare cells
     - 1144 spares in 44 islands, logic spares 1.62%; farthest logic cell 270.4 um
     - ``make 8k-own`` after R43
   * - Free loads
     - 186 of 186, farthest 117.4 um
     - ``make 8k-own`` after R43
   * - Decap
     - 60.8%, worst window 57.3%, 108,110 cells
     - ``make 8k-own`` after R43
   * - Hold-off of a full-rate source during one replay
     - none with 256-, 170- and 165-byte packets; 0.38 us with 160-byte packets, below the condition
     - ``make replay-sim``, R43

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
     - at most 22,663, 7,602, 1,000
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

The frozen design is laid out on the kit as installed and signed off in R12.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Result
     - Source
   * - Setup, slow corner, ``func``
     - +1.134 ns
     - R12, ``212924f``
   * - Setup, slow corner, ``shift``
     - +2.466 ns
     - R12, ``212924f``
   * - Hold, fast corner
     - +0.033 ns
     - R12, ``212924f``
   * - Port budgets and skew
     - met, port skew 0.085 ns
     - R12, ``212924f``
   * - Crossings bounded
     - 8 ns on every crossing
     - R12, ``212924f``
   * - Clock relation, ``S + w``
     - 0.541 ns
     - R18 timing, ``make clock-skew``
   * - SRAM cycle rule
     - n/a at 8.421 ns
     -
   * - Static IR drop
     - 0.19%, 2.23 mV
     - R12, ``212924f``
   * - Power
     - 38.96 mW
     - R12, ``212924f``
   * - Line rate, workload
     - 100%
     - R12, bench ``test=workload``
   * - Line rate at depth 16 and 32
     - 100% at both
     - R13, ``make depth-sim``, ``07a853f``
   * - Coverage
     - 99.5%, 99.2%
     - R12, ``212924f``
   * - Cells
     - 24,563 after synthesis
     - R12, ``212924f``
   * - Standard-cell area
     - 727,765 um2
     - R12
   * - Hold buffers
     - 0.33%
     - R17, ``make signoff-own``
   * - Banned cells
     - 7,660 instances, 57 of them delay cells
     -
   * - Outline
     - 4052.16 x 1013.04 um, 52.99%
     - R10, ``e41b77a``
   * - Layers
     - met
     - R12, ``make signoff-own``
   * - DRC, LVS, antennas
     - clean, DRC with the extra rules
     - R12, ``212924f``
   * - Spare cells
     - none
     -
   * - Decap
     - none
     -

ECO release (``dabke_vcm_eco``, 1.0)
------------------------------------

The ECO release is the frozen database after the kit update, taken by ECO and signed off against the updated kit in R15.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Result
     - Source
   * - Setup, slow corner, ``func``
     - +0.223 ns
     - R15, ``b80b4e0``
   * - Setup, slow corner, ``shift``
     - +2.274 ns
     - R15, ``b80b4e0``
   * - Hold, fast corner
     - +0.038 ns
     - R15, ``b80b4e0``
   * - Port budgets and skew
     - met, port skew 0.096 ns
     - R15, ``b80b4e0``
   * - Crossings bounded
     - 8 ns on every crossing
     - R15, ``b80b4e0``
   * - Clock relation, ``S + w``
     - 0.590 ns
     - R18 timing
   * - SRAM cycle rule
     - n/a at 8.421 ns
     -
   * - Static IR drop
     - 0.20%, 2.46 mV
     - R15, ``b80b4e0``
   * - Power
     - 40.11 mW
     - R15, ``b80b4e0``
   * - Line rate, workload
     - 100%
     - R15, bench ``test=workload``
   * - Line rate at depth 16 and 32
     - same RTL
     -
   * - Coverage
     - 99.5%, 99.2%
     - R15, ``b80b4e0``
   * - Cells
     - 37,627 after synthesis and the ECO's swaps, 47,804 placed
     - R15, ``b80b4e0``
   * - Standard-cell area
     - 809,798 um2
     - R15
   * - Hold buffers
     - 0.41%
     - R17, ``make eco-own``
   * - Banned cells
     - none
     - R15, ``make eco-own``
   * - ECO cells added, removed, resized
     - 21,032, 7,602, 337
     - R15, ``b80b4e0``
   * - Outline
     - unchanged
     - R15, frozen check
   * - Macros, pins, power grid
     - unchanged
     - R15, frozen check and ``make eco-own``
   * - Layers
     - met
     - R15, ``make eco-own``
   * - DRC, LVS, antennas
     - clean, DRC with the extra rules
     - R15, ``b80b4e0``
   * - Spare cells
     - none
     -
   * - Decap
     - none
     -

Re-implementation (``dabke_vcm_kit2``, 1.1)
-------------------------------------------

The re-implementation is the frozen RTL synthesized and laid out anew on the updated kit in the frozen die, and signed off in R21.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Result
     - Source
   * - Setup, slow corner, ``func``
     - +1.216 ns, goal at least +0.223 ns
     - R21, ``6291172``
   * - Setup, slow corner, ``shift``
     - +2.032 ns
     - R21, ``6291172``
   * - Hold, fast corner
     - +0.047 ns
     - R21, ``6291172``
   * - Port budgets and skew
     - met, port skew 0.100 ns
     - R21, ``6291172``
   * - Crossings bounded
     - 8 ns on every crossing
     - R21, ``6291172``
   * - Clock relation, ``S + w``
     - 0.456 ns
     - R21, ``make kit2-own``
   * - SRAM cycle rule
     - n/a at 8.421 ns
     -
   * - Static IR drop
     - 0.20%, 2.42 mV
     - R21, ``6291172``
   * - Power
     - 39.57 mW, goal at most 39.804 mW
     - R21, ``6291172``
   * - Line rate, workload
     - 100%
     - R21, bench ``test=workload``
   * - Line rate at depth 16 and 32
     - same RTL
     -
   * - Coverage
     - 99.5%, 99.2%
     - R21, ``6291172``
   * - Cells
     - 29,422 after synthesis, goal at most 31,095; 39,377 placed
     - R21, ``6291172``
   * - Standard-cell area
     - 746,330 um2, goal at most 768,780 um2
     - R21, ``6291172``
   * - Hold buffers
     - 0.33%
     - ``make kit2-own`` after R21
   * - Banned cells
     - none, never mapped
     - R21, ``make kit2-own``
   * - Outline
     - frozen die, 53.94% starting utilization against its own 54%
     - R21, ``make kit2-own``
   * - Macros, pins, power grid
     - as frozen
     - R21, frozen check and ``make kit2-own``
   * - Layers
     - met
     - R21, ``make kit2-own``
   * - DRC, LVS, antennas
     - clean, DRC with the extra rules
     - R21, ``6291172``
   * - Spare cells
     - none
     -
   * - Decap
     - none
     -

Spare level (``dabke_vcm_spare``, 1.2)
--------------------------------------

The spare level is the re-implementation's netlist laid out again with spare islands, free-load taps and decap, and signed off in R26.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Result
     - Source
   * - Setup, slow corner, ``func``
     - +1.392 ns, goal at least +1.0 ns
     - R26, ``764c1d4``
   * - Setup, slow corner, ``shift``
     - +1.903 ns
     - R26, ``764c1d4``
   * - Hold, fast corner
     - +0.037 ns
     - R26, ``764c1d4``
   * - Port budgets and skew
     - met, port skew 0.089 ns
     - R26, ``764c1d4``
   * - Crossings bounded
     - 8 ns on every crossing
     - R26, ``764c1d4``
   * - Clock relation, ``S + w``
     - 0.503 ns
     - ``make spare-own`` after R26
   * - SRAM cycle rule
     - 6.626 ns against 8.168 ns
     - ``checks/sram_cycle.tcl`` on the R26 layout
   * - Static IR drop
     - 0.19%, 2.30 mV
     - R26, ``764c1d4``
   * - Power
     - 38.95 mW, goal at most 39.804 mW
     - R26, ``764c1d4``
   * - Line rate, workload
     - 100%
     - R26, bench ``test=workload``
   * - Line rate at depth 16 and 32
     - same RTL
     -
   * - Coverage
     - 99.5%, 99.2%
     - R26, ``764c1d4``
   * - Cells
     - 29,422 after synthesis, goal at most 31,095; 40,544 placed, 832 of them spares
     - R26, ``764c1d4``
   * - Standard-cell area
     - 758,209 um2 with the spares
     - R26, ``764c1d4``
   * - Standard-cell area, logic alone
     - 747,409 um2, goal at most 768,780 um2
     - ``make spare-own`` after R26
   * - Hold buffers
     - 0.52%
     - ``make spare-own`` after R26
   * - Banned cells
     - none, never mapped
     - ``make spare-own`` after R26
   * - Outline
     - frozen die, 53.94% starting utilization against its own 54%
     - ``make spare-own`` after R26
   * - Macros, pins, power grid
     - as frozen
     - R26, frozen check and ``make spare-own``
   * - Layers
     - met
     - ``make spare-own`` after R26
   * - DRC, LVS, antennas
     - clean, DRC with the extra rules
     - R26, ``764c1d4``
   * - Spare cells
     - 512 logic spares in 32 islands, 1.26%; farthest logic cell 286.9 um
     - ``make spare-own`` after R26
   * - Free loads
     - 140 of 140, farthest 119.2 um, 17 tap buffers
     - ``make spare-own`` after R26
   * - Decap
     - 61.3%, worst window 55.3%, 67,543 cells
     - ``make spare-own`` after R26

Metal-only trial (``dabke_vcm_metal_trial``, 1.2)
-------------------------------------------------

The trial rebuilds one register bit of the spare level from the spare cells of one island on its routed database, in metal and vias only. It passed sign-off in R27, and ``make signoff`` passed it again in R28. The table gives the change and the figures that sign-off records for the level.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Result
     - Source
   * - Metal-only fix
     - one register bit from ``spare_i04``, 13 nets rerouted, no cell added, removed or moved
     - R27, ``764c1d4`` with the trial of ``acaef95``; again in R28, ``81ffd4e``
   * - Setup, slow corner, ``func``
     - +1.392 ns
     - R27, ``764c1d4`` with the trial of ``acaef95``; again in R28, ``81ffd4e``
   * - Hold, fast corner
     - +0.022 ns
     - R27, ``764c1d4`` with the trial of ``acaef95``; again in R28, ``81ffd4e``
   * - Static IR drop
     - 0.19%, 2.3 mV
     - R27
   * - Power
     - 38.959 mW
     - R27, ``764c1d4`` with the trial of ``acaef95``; again in R28, ``81ffd4e``
   * - Cells
     - 29,422 after synthesis
     - R27
   * - Standard-cell area
     - 758,209 um2
     - R27

143.75 MHz grade (``dabke_vcm_fast``, 1.3)
------------------------------------------

The grade is synthesized from its patched RTL (``fast/rtl.patch``), laid out with the spare level's stages and signed off in R34. It is judged against its own locked limits: ``clk_core`` at 6.956 ns with 0.209 ns of setup uncertainty, and every crossing bounded to 6.6 ns. Its other targets are the block's.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Result
     - Source
   * - Setup, slow corner, ``func``
     - 6.956 ns: +0.223 ns, goal at least 0
     - R34, ``8bb2bcd``
   * - Setup, slow corner, ``shift``
     - +1.002 ns
     - R34, ``8bb2bcd``
   * - Hold, fast corner
     - +0.045 ns
     - R34, ``8bb2bcd``
   * - Port budgets and skew
     - met, port skew 0.130 ns
     - R34, ``8bb2bcd``
   * - Crossings bounded
     - 6.6 ns on every crossing, the grade's bound
     - R34, ``8bb2bcd``
   * - Clock relation, ``S + w``
     - 0.245 ns
     - ``make fast-own`` after R34
   * - SRAM cycle rule
     - 6.606 ns against 6.747 ns
     - ``make fast-own`` after R34
   * - Static IR drop
     - 0.21%, 2.48 mV
     - R34, ``8bb2bcd``
   * - Power
     - 46.59 mW at 6.956 ns, goal at most 48.050 mW, 3% over the spare layout's 46.651 mW at that period (R31)
     - R34, ``8bb2bcd``
   * - Line rate, workload
     - 100% at 6.956 ns
     - R34, bench ``test=workload``
   * - Line rate at depth 16 and 32
     - 100% at both, at 6.956 ns
     - ``make fast-depth-sim``, R34
   * - Coverage
     - 99.5%, 99.2% on the patched RTL
     - R34, ``8bb2bcd``
   * - Cells
     - 29,599 after synthesis; 40,917 placed, 832 of them spares
     - R34, ``8bb2bcd``
   * - Standard-cell area
     - 757,991 um2 with the spares
     - R34
   * - Standard-cell area, logic alone
     - 747,192 um2, goal at most 784,780 um2
     - ``make fast-own`` after R34
   * - Hold buffers
     - 0.47%
     - ``make fast-own`` after R34
   * - Banned cells
     - none, never mapped
     - ``make fast-own`` after R34
   * - Outline
     - frozen die, 53.96% starting utilization against 54%
     - ``make fast-own`` after R34
   * - Macros, pins, power grid
     - as frozen
     - R34, frozen check and ``make fast-own``
   * - Layers
     - met
     - ``make fast-own`` after R34
   * - DRC, LVS, antennas
     - clean, DRC with the extra rules
     - R34, ``8bb2bcd``
   * - Spare cells
     - 512 logic spares in 32 islands, 1.25%; farthest logic cell 287.4 um
     - ``make fast-own`` after R34
   * - Free loads
     - 144 of 144, farthest 116.9 um, 28 tap buffers
     - ``make fast-own`` after R34
   * - Decap
     - 61.3%, worst window 55.3%, 67,634 cells
     - ``make fast-own`` after R34

Derivative with 8 KB buffers (``dabke_vcm_8k``)
-----------------------------------------------

The derivative is synthesized from its patched RTL (``fast/rtl.patch``, then ``8k/rtl.patch``) and laid out with the spare level's stages on an outline of its own. Its whole sign-off R41 gave SIGNOFF PASS; the earlier run R38 had missed the power goal. Its limits are the block's, without a die-area limit.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Target
     - Result
     - Source
   * - Setup, slow corner, ``func``
     - +0.376 ns, goal at least 0
     - R41, ``6b330d1``
   * - Hold, fast corner, ``func`` and ``shift``
     - +0.028 ns, goal at least 0
     - R41, ``6b330d1``
   * - Port budgets, crossings bounded to 8 ns
     - met
     - R41, ``6b330d1``
   * - Static IR drop per rail
     - 0.08%
     - R41, ``6b330d1``
   * - Power, workload, typical corner
     - 40.181 mW, goal at most 42.679 mW (42.971 mW in R38)
     - R41, ``6b330d1``
   * - Outline
     - 4884.00 x 1220.94 um, 4:1, 53.13% starting utilization against 53%
     - ``make 8k-own`` after R41
   * - Cells
     - 31,504 after synthesis; 43,297 placed with the spare islands
     - R41
   * - Standard-cell area, logic alone
     - 779,639 um2, goal at most 784,780 um2
     - ``make 8k-own`` after R41
   * - Hold buffers
     - 0.23%
     - ``make 8k-own`` after R41
   * - DRC, LVS, antennas
     - clean, DRC with the extra rules
     - R41, ``6b330d1``
   * - Line rate, workload and ``END_FIFO_DEPTH`` 16 and 32
     - 100%; at depth 32 the registers run is a listed miss of the bench's model (``signoff/pending``)
     - R41 bench; ``make 8k-depth-sim``
   * - SRAM cycle rule
     - 7.467 ns against 8.168 ns
     - ``make 8k-own`` after R41
   * - Spare cells
     - 704 logic spares in 44 islands, 1.63%; farthest logic cell 283.4 um
     - ``make 8k-own`` after R41
   * - Free loads
     - 186 of 186, farthest 117.0 um
     - ``make 8k-own`` after R41
   * - Decap
     - 60.9%, worst window 57.3%
     - ``make 8k-own`` after R41
   * - Clock relation of the end FIFO, ``S + w``
     - 0.221 ns
     - ``make 8k-own`` after R41
   * - Hold-off of a full-rate source during one replay
     - none with 256-, 170- and 165-byte packets; 0.38 us with 160-byte packets, below the condition
     - ``make replay-sim``, R41

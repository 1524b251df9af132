R25 and R26: spare cells and decap on the updated kit
=====================================================

``dabke_vcm_spare`` is the re-implementation's synthesized netlist laid out again with spare islands, free loads and decap (the specification, "Spare cells and decap on the updated kit"). The flow runs from the floorplan to GDS in about a minute at 8 threads, so layouts were judged whole, by sign-off's own checks.

R25: first layouts and the power miss
-------------------------------------

The first whole sign-off, ``signoff run signoff/dabke_vcm_spare.toml -j 8`` on commit ``962493c``, built the leaves and repairs to a fanout of 7. Every check passed but two:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3414 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 40.494 (at most 39.804)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dabke_vcm_spare: run once with --record, and commit it
   SIGNOFF FAIL dabke_vcm_spare (not signed off): 29 passed; failed: goals, record

The record had no row yet, as expected of a first run. Setup was +1.247 ns at the slow corner, hold +0.050 ns at the fast corner, and DRC with the kit's extra rules found nothing with 67,404 decap cells in the rows.

Power was 0.92 mW over the re-implementation's 39.573 mW (R21). Summed by cell from sign-off's ``power/instances.tsv``, the clock network made almost all of it:

.. list-table::
   :header-rows: 1

   * - Cells (mW)
     - R21
     - R25
     - change
   * - clock buffers
     - 7.112
     - 7.729
     - +0.617
   * - clock inverters
     - 2.657
     - 2.891
     - +0.233
   * - decap
     - 0
     - 0.051
     - +0.051
   * - registers
     - 17.595
     - 17.627
     - +0.031

Sign-off's power check alone (``--only power`` with ``-D layout=``) then judged layouts that each changed one thing, built in folders of their own from the working tree:

.. list-table::
   :header-rows: 1

   * - Layout
     - Power (mW)
     - Free-load taps
   * - leaves and repairs at 7 (R25)
     - 40.494
     - 12
   * - leaves and repairs at the kit's 8
     - 40.120
     - 12
   * - at 8, without decap
     - 40.069
     - 12
   * - at 8, ``sg13g2_buf_8`` out of the leaf trees
     - 38.953
     - 17
   * - at 8, ``sg13g2_buf_8`` and ``sg13g2_inv_8`` out of the leaf trees
     - 38.602
     - 13

A fanout of 7 needed as many taps as the kit's 8, and cost 0.37 mW of the miss. Decap costs 0.05 mW, as estimated. The rest came from the leaf trees: around the islands the tree builder hung 558 ``sg13g2_buf_8`` leaf buffers, against 476 in R21, and 56 of them under one ``clk_core`` tap. A leaf cluster of at most 8 sinks needs no 8-drive buffer, so the level keeps the kit's fanout and takes ``sg13g2_buf_8`` out of its leaf trees, as the re-implementation takes out the 16-drive cells. The inverters stay, since the margin is wide enough without them.

The first free-load stage also counted the tie cells that hold the clears of registers without reset as a ``clk_ingress`` reset, at two islands. The level's own free-load check traces resets to their synchronizer and failed there, and the stage now does the same. Every layout after R25 in the table was built with that fix.

R26: whole sign-off of the spare level
--------------------------------------

``signoff run signoff/dabke_vcm_spare.toml -j 6 --record`` on commit ``764c1d4``, the layout with the trees at the kit's fanout and ``sg13g2_buf_8`` out of the leaf trees, took 63 minutes, most of it in DRC with the kit's extra rules (run beside the trial's sign-off):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 168 s
   PASS  power        5 of 5 items passed, 362 s
   PASS  routing      6 of 6 items passed, 581 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dabke_vcm_spare: 30 passed; not applicable: rebuilt, levels, faults, record

The goals of the level's configuration:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - R26
   * - ``synth_cells``
     - at most 31,095
     - 29,422
   * - ``setup_slack_ns``
     - at least +1.0
     - +1.392
   * - ``power_mw``
     - at most 39.804
     - 38.953

``make spare-own`` then passed 16 of 16 on the same layout, with the sign-off timing of R26 for the clock relation:

.. code-block:: text

   PASS clock-relation: S + w 0.503 ns within 0.6 ns, 0.097 ns to spare
   PASS spares: 832 spares in 32 islands, logic spares 1.26% of placed cells, farthest logic cell 286.9 um from an island, none on a chain or a clock
   PASS free-loads: 140 of 140 island and net kinds have a net with fewer than 8 loads within 150 um, farthest 119.2 um (spare_i25 rst:clk_core), Manhattan from island centre to the centre of a cell on the net
   PASS decap: 61.3% of the free row area overall, 55.3% in the worst 200 um window, 67543 decap cells
   PASS logic-area: 747409 um2 of standard cells without spares (10799 um2), decap (828702 um2) and fill (522761 um2), goal 768780 um2

``make spare-own-faults`` caught all 8 bad inputs on this layout: a spare flip-flop joined into a chain (in the spare check, the scan simulation and the placed-design check), a spare left off the list (spare check and placed-design check), a tied input cut, every ``scan_en`` net with room near ``spare_i30`` filled to the limit, and the decap of one window taken out.

In the flow, setup read +1.258 ns at global route and +1.473 ns after extraction, against +1.392 ns at sign-off, so the level's setup margin of 0.01 ns (from the offset of R25) did not act here either.

Worst paths
~~~~~~~~~~~

Setup at the slow corner is limited by the end FIFO's head walker in ``clk_core``, as in every level: a chain of about 40 cells from the channel's start pointer to the head index, with one ``sg13g2_nand4_1`` driving 36 fF at a slew of 0.68 ns.

.. code-block:: text

   Startpoint: u_vc2.start[1]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_vc2.u_end_fifo.head[10]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
        3   11.6439    0.1010    0.3753    3.5365 ^ u_vc2.start[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
        1   35.9658    0.6787    0.6433    8.4824 v _34110_/Y (sg13g2_nand4_1)
        1    3.1357    0.0439    0.1760    9.3730 v _34134_/X (sg13g2_a21o_1)
                       0.0439    0.0001    9.3731 v u_vc2.u_end_fifo.head[10]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   slack 1.392

Hold at the fast corner is limited by the ingress port budget, as in the re-implementation: ``src1_eop`` is launched by a ``clk_ingress`` register behind an end-FIFO clock gate at 1.006 ns and captured by a port register behind the ingress clock gate at 1.110 ns.

.. code-block:: text

   Startpoint: src1_eop (input port clocked by clk_ingress)
   Endpoint: u_ingress1.in_eop$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_ingress)
        2  109.0128    0.0350    0.0511    1.0629 v input7558/X (sg13g2_buf_8)
                       0.0703    0.0287    1.0916 v u_ingress1.in_eop$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                 -0.1051    1.0545   library hold time
   slack 0.037

Against the re-implementation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The re-implementation's figures are those of its sign-off in R24, on the layout of R21 rebuilt byte for byte. Sign-off's placement figures count the spare cells and leave out decap and fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dabke_vcm_kit2`` (R21, R24)
     - ``dabke_vcm_spare`` (R26)
   * - placed standard cells (sign-off)
     - 39,377
     - 40,544
   * - spare cells: logic, diodes, tie cells
     - none
     - 512, 128, 192 (10,799 um2)
   * - free-load tap buffers
     - none
     - 17
   * - decap cells
     - none
     - 62,188 ``decap_8`` and 5,355 ``decap_4`` (828,702 um2)
   * - standard-cell area (sign-off)
     - 746,330 um2
     - 758,209 um2
   * - logic area without spares, decap and fill (own check)
     - 746,330 um2
     - 747,409 um2
   * - power, typical corner
     - 39.573 mW (clock 10.234, leakage 0.013)
     - 38.953 mW (clock 9.539, leakage 0.064)
   * - setup, ``func``: slow, typical, fast
     - +1.216, +2.535, +2.855 ns
     - +1.392, +2.481, +2.807 ns
   * - setup, ``shift`` (worst recovery): slow, typical, fast
     - +2.032, +4.315, +5.574 ns
     - +1.903, +4.239, +5.549 ns
   * - hold, ``func`` and ``shift``: slow, typical, fast
     - +0.240, +0.114, +0.047 ns
     - +0.172, +0.084, +0.037 ns
   * - wire length, vias
     - 3,079,682 um, 305,215
     - 3,085,359 um, 310,472
   * - static IR drop
     - 0.20%, 2.42 mV
     - 0.19%, 2.30 mV
   * - clock skew (sign-off), port skew
     - 0.196, 0.100 ns
     - 0.264, 0.089 ns
   * - clock relation ``S + w``
     - 0.456 ns
     - 0.503 ns
   * - DRC with the extra rules, LVS
     - clean, clean
     - clean, clean

The spare level takes less power than the re-implementation although it adds decap and spares, because its leaf trees hold no 8-drive buffer. The clock relation has 0.097 ns left against 0.144 ns in the re-implementation, and the clock skew that sign-off reports rose by 0.07 ns with the smaller leaf buffers.

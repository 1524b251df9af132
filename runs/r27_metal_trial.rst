R27: metal-only trial on the spare level
========================================

``dabke_vcm_metal_trial`` rebuilds one clock-gated bit of the register bank from the spare cells of one island of ``dabke_vcm_spare``, on its routed database, in metal and vias only (``make trial``, ``trial/metal_fix.tcl``). It is a test of the spare layout, not a hand-off database. We ran it twice, on the spare database of commit ``962493c`` and on that of ``764c1d4``, whose trees and free loads were rebuilt. The figures below are from the second.

The bit
-------

The register bank ``u_regs`` runs on ``clk_core`` with the core's synchronized reset. Only the register port ``u_reg_port`` runs on ``clk_reg``, and it has no clock gate, so a clock-gated bank bit takes the free loads of ``clk_core``. We took bit 11 of ``FILL_TIMER3`` (address 0x0B), ``u_regs.g_vc_config[3].fill_value[11]``. Its flop lies 18 um from island ``spare_i04``, and the island's free ``clk_core`` leaf, core reset and ``scan_en`` nets are all within 23 um (``4_2_free_loads.rpt``). The bits of ``OCF`` lie even nearer to ``spare_i03``, but their clock gate and decode sit 160 um away, which would have made the decode nets long.

The old bit is an ``sg13g2_sdfrbpq_1`` behind ``u_fill_gate``, whose enable is an ``sg13g2_a21o_1``: the write strobe (A1) and the address match (A2), or the inverted core reset (B1). The new bit takes:

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Pin: net
   * - ``spare_i04_and0`` (``sg13g2_and2_1``)
     - A: write strobe ``_01181_``, B: address match ``net5192``, X: ``metal_trial_select``
   * - ``spare_i04_mux0`` (``sg13g2_mux2_2``)
     - S: ``metal_trial_select``, A1: write data bit 11 ``net3821``, A0: the bit's own output, X: ``metal_trial_next``
   * - ``spare_i04_dff0`` (``sg13g2_sdfrbp_1``)
     - D: ``metal_trial_next``, CLK: leaf ``clknet_leaf_9_clk_core_trunk_cwew_1_net``, RESET_B: core reset ``net5995``, SCE: ``scan_en`` ``net12518``, SCD: the chain predecessor ``fill_value[9]``, Q: the old output net ``fill_value[11]``

The select leaves out the reset term of the old enable. The old gate opens during reset only so that a register behind it is clocked while its clear is low, and the new flop's clear holds it at 0 then in any case. Equivalence proves the two alike.

The old output net keeps its name and its four functional loads and the chain successor ``fill_value[10]``, now driven by the new flop. The old flop keeps its inputs on their nets (data, gated clock, reset, scan in and scan enable), so no gate of it floats in silicon and its clock branch keeps its load. Only its output is free. Its next state is still computed, and costs a little clock power. The island's tie nets give up the pins that the change takes.

The script finds the clock gate, the enable cell and its inputs, and the free loads by query, and stops if the enable is not an AND-OR, if a free net has 8 loads already, or if the free reset net has another source than the old bit's reset. It then runs an incremental global route, destroys the wires of the 13 nets that lost or gained a pin, and routes in detail without the router's own antenna cure, which may add cells. A new net over the antenna ratio would take one of the island's four free diodes in metal. None did.

The change
----------

From ``build/trial/metal_fix.rpt``. Wire is the net's whole length before and after, in um. The antenna figure is the worst cumulative area ratio of the net's pins against its rule.

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Wire (um)
     - Antenna ratio
   * - ``metal_trial_select`` (new)
     - 1
     - 20.2
     - 0.8 of 200
   * - ``metal_trial_next`` (new)
     - 1
     - 4.9
     - 5.5 (Metal1 only)
   * - write strobe ``_01181_``
     - 6 > 7
     - 204.7 > 223.7
     - 21.0 of 200
   * - address match ``net5192``
     - 6 > 7
     - 89.3 > 115.7
     - 13.4 of 200
   * - write data ``net3821``
     - 5 > 6
     - 242.4 > 254.5
     - 38.6 of 200
   * - bit output ``fill_value[11]``
     - 5 > 6
     - 38.3 > 62.5
     - 5.7 of 200
   * - scan in ``fill_value[9]``
     - 5 > 6
     - 47.7 > 67.5
     - 12.2 of 200
   * - clock leaf ``clknet_leaf_9_clk_core_trunk_cwew_1_net``
     - 2 > 3
     - 76.9 > 92.4
     - 43.8 of 200
   * - core reset ``net5995``
     - 7 > 8
     - 67.5 > 82.9
     - 9.8 of 200
   * - ``scan_en`` ``net12518``
     - 6 > 7
     - 118.6 > 119.9
     - 8.0 of 200

The two new nets take 25 um of wire and the joined nets 134 um more. No net comes near the antenna rule or above the fanout limit of 8, which the core reset net now reaches exactly. No cell was added, removed or moved, and no net besides the 13 touched ones changed its wire. The step takes about 12 seconds.

Sign-off
--------

The first whole run, on the spare database of ``962493c``, passed 30 checks, DRC with the kit's extra rules (58 minutes) and LVS among them, and failed only the record, since ``runs/signoff.csv`` had no row for the level:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dabke_vcm_metal_trial: run once with --record, and commit it
   SIGNOFF FAIL dabke_vcm_metal_trial (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The spare level was then rebuilt (``764c1d4``, the layout of R26), and we ran ``make trial`` again on it, with the trial's scripts of ``acaef95``. ``signoff run signoff/dabke_vcm_metal_trial.toml -j 5 --record`` on that build gave ``SIGNOFF PASS dabke_vcm_metal_trial: 30 passed; not applicable: rebuilt, levels, faults, record`` and wrote the level's 17 figures to ``runs/signoff.csv``. A second whole run on the same build, ``signoff run signoff/dabke_vcm_metal_trial.toml -j 4 --out build/signoff-trial`` (61 minutes), then compared them:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 2747 s
   PASS  frozen       5 of 5 items passed, 489 s
   PASS  routing      6 of 6 items passed, 853 s
   PASS  antenna      1 of 1 items passed, 625 s
   PASS  slack        39 of 39 items passed, 284 s
   PASS  electrical   19 of 19 items passed, 282 s
   PASS  lvs          11 of 11 items passed, 1313 s
   PASS  drc          3 of 3 items passed, 3647 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=7.5821e+05 wire_length_um=3.0855e+06 power_mw=38.959 period_ns=8.421
            setup_slack_ns=1.3925 hold_slack_ns=0.022143 timed_endpoints=38216 ...
   SIGNOFF PASS dabke_vcm_metal_trial: 31 passed; not applicable: rebuilt, levels, faults

The frozen check counts 0 cells added, removed, resized or moved, and 13 nets rerouted, the nets of the change. Against the spare level's own sign-off on the same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dabke_vcm_spare``
     - ``dabke_vcm_metal_trial``
   * - standard-cell area (um2)
     - 758,209
     - 758,209
   * - signal wire (um)
     - 3,085,360
     - 3,085,511
   * - timed endpoints
     - 38,210
     - 38,216
   * - setup slack, slow corner (ns)
     - +1.392
     - +1.392
   * - hold slack, fast corner (ns)
     - +0.037
     - +0.022
   * - power (mW)
     - 38.953
     - 38.959

Timing through the new bit
--------------------------

The worst setup path through the new bit comes from the handshake flag ``u_regs.ack_xs`` through the write decode into its D pin, +4.003 ns at the slow corner in the flow's extracted timing (``metal_fix_timing.rpt``):

.. code-block:: text

                   0.059    0.001    2.839 ^ u_regs.ack_xs$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
     2    0.128    0.351    0.650    3.489 v u_regs.ack_xs$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
     3    0.067    0.266    0.360    3.849 ^ _23447_/Y (sg13g2_inv_2)
     3    0.075    1.031    0.977    4.826 v _23450_/Y (sg13g2_nand3_1)
     7    0.057    0.562    0.782    5.608 ^ _23459_/Y (sg13g2_inv_1)
     1    0.009    0.090    0.319    5.927 ^ spare_i04_and0/X (sg13g2_and2_1)
     1    0.003    0.066    0.305    6.231 v spare_i04_mux0/X (sg13g2_mux2_2)
                   0.066    0.000    6.231 v spare_i04_dff0/D (sg13g2_sdfrbp_1)
   ...
                   0.095    0.000   10.699 ^ spare_i04_dff0/CLK (sg13g2_sdfrbp_1)
                           -0.253   10.446   clock uncertainty
                            0.130   10.576   clock reconvergence pessimism
                           -0.341   10.235   library setup time
                                     4.003   slack (MET)

It is limited by the write strobe, not by the change. Its ``nand3_1`` drives some 400 um of wire to the ``inv_1`` that fans it out to seven loads, with slews of 1.03 and 0.56 ns. The two spare cells add 0.62 ns.

The worst hold path is the scan hop from the new flop to its chain successor, +0.022 ns at the fast corner in sign-off's own timing, in both modes (``timing/func/fast_1p32V_m40C/hold.rpt``):

.. code-block:: text

     3   25.8414    0.0412    0.0597    0.9552 ^ clkbuf_leaf_9_clk_core_trunk_cwew_1_net/X (sg13g2_buf_2)
                    0.0415    0.0029    0.9580 ^ spare_i04_dff0/CLK (sg13g2_sdfrbp_1)
     6   28.3301    0.0633    0.1600    1.1180 v spare_i04_dff0/Q (sg13g2_sdfrbp_1)
                    0.0633    0.0007    1.1187 v u_regs.g_vc_config[3].fill_value[10]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
   ...
     3   25.8414    0.0412    0.0660    1.0557 ^ clkbuf_leaf_9_clk_core_trunk_cwew_1_net/X (sg13g2_buf_2)
     1   27.7376    0.0777    0.1193    1.1750 ^ u_regs.g_vc_config[3].u_fill_gate.u_cell/GCLK (sg13g2_slgcp_1)
     2   59.5444    0.0321    0.0410    1.2160 v clkbuf_0__00806_/Y (sg13g2_inv_8)
     8   36.3868    0.0200    0.0305    1.2465 ^ clkbuf_leaf_0__00806_/Y (sg13g2_inv_8)
                    0.0203    0.0019    1.2484 ^ u_regs.g_vc_config[3].fill_value[10]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                              0.0500    1.2984   clock uncertainty
                             -0.1005    1.1979   clock reconvergence pessimism
                             -0.1013    1.0966   library hold time
                                        0.0221   slack (MET)

It is limited by clock skew. The new flop sits on the ungated leaf, and its successor behind the clock gate and two inverters on the same leaf, 0.29 ns later. The old flop shared its successor's gated clock and had no such skew. This is now the block's worst hold path (the spare database's worst reads +0.050 ns in the flow's timing, against +0.029 ns here). A spare ``buf_2`` of the same island between the new output and the successor's scan input would add some 60 ps, if a later change needs the margin.

What was run and what was not
-----------------------------

- Run: ``make trial`` on both spare databases, a partial sign-off on the first (frozen, equivalence, structure, routing, antenna, slack, electrical, parasitics and clocks, all passed), the two whole sign-offs above, and ``make trial-own`` on both, the scan shift through all eight chains on the trial's netlist (``SCAN SHIFT PASS: 8 chains, longest 982 flops``), which shows the new bit in the old one's place. Sign-off's gatesim check runs the bench on the final netlist, and its register test writes and reads back every bit of ``FILL_TIMER3`` with three patterns.
- Not run: the spare level's own checks on this database, since the spare count and the free loads change here by design, and no bad input for ``make trial-own``.

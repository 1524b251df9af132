Dabke-VCM integration notes
===========================

These notes are for the SoC team that instantiates ``dabke_vcm`` between the packet router and the optical terminal. The block is one flat level on IHP SG13G2 with ten SRAM macros, closed at 118.75 MHz. Ports, registers and protocols are in the interface specification ("Dabke-VCM interface"), and the floorplan and clock trees in the specification ("Dabke-VCM specification", section "Floorplan and clocking").

Hand-off views
--------------

We hand over four sets of views of the same block. The frozen release is the layout that signed off in run R12, built with the IHP SG13G2 kit as installed. The ECO release is that layout after the kit update, taken by ECO on the frozen database. The re-implementation (``dabke_vcm_kit2``, release 1.1) is the frozen RTL synthesized and laid out anew against the kit update, on the frozen floorplan, and signed off in run R21. The spare level (``dabke_vcm_spare``, release 1.2) is the re-implementation's netlist laid out again with spare cells and decap, so that a later logic fix can be taken in metal only (see "Spare cells and metal fixes" below). The frozen set belongs to the installed kit, and the other three sets belong to the kit update.

Every set of ``make views`` is now built from the layouts of the mended RTL (R43): the same outlines, pins, pin order, macros and supply straps on new netlists, placements and clock trees, with each level's figures in ``doc/targets.rst``. The views QA passed on all six sets of R43. The figures in the sections below name the runs that gave them; where a run before R43 is named, the figure is that of the released layout and has not been measured again on the new one.

Two more sets come from later levels on the kit update. The 143.75 MHz grade's set (``dabke_vcm_fast``, release 1.3) is the spare set's drop-in for a faster core clock (see "The 143.75 MHz grade's set" below). The derivative's set (``dabke_vcm_8k``, release 1.4) belongs to the derivative with 8 KB channel buffers, a block of its own with larger macros on a larger outline, and is not a drop-in for any of the others (see "The derivative's set" below).

All four sets have the same cell name, outline, macros, pins, pin order and supply straps, so the chip can take any one of them without other change. In particular, the chip can swap the re-implementation's set in for the ECO's. The re-implementation's sign-off configuration holds its ports, pins, pin order and outline to the frozen final layout, and the level's own checks compare its macro places and grid shapes with the same layout. Its netlist, placement and clock trees are new, and so are its parasitics, timing models and the antenna figures of the pins in the LEF.

.. list-table:: Sets and the kit release that each belongs to
   :header-rows: 1

   * - Set
     - Folder
     - Layout
     - Cell Liberty
     - Extraction rules
   * - frozen release
     - ``build/views/dabke_vcm/``
     - frozen final database (run R12)
     - the kit's, as installed
     - the kit's
   * - ECO release
     - ``build/views/dabke_vcm_eco/``
     - ECO final database
     - the kit update's, without the banned cells
     - the kit's, with 12% more capacitance on Metal2 to Metal5
   * - re-implementation
     - ``build/views/dabke_vcm_kit2/``
     - re-implementation final database (run R21)
     - the kit update's, without the banned cells
     - the kit's, with 12% more capacitance on Metal2 to Metal5
   * - spare level
     - ``build/views/dabke_vcm_spare/``
     - spare level final database
     - the kit update's, without the banned cells
     - the kit's, with 12% more capacitance on Metal2 to Metal5
   * - 143.75 MHz grade
     - ``build/views/dabke_vcm_fast/``
     - grade final database (run R34)
     - the kit update's, without the banned cells
     - the kit's, with 12% more capacitance on Metal2 to Metal5
   * - derivative with 8 KB buffers
     - ``build/views/dabke_vcm_8k/``
     - derivative final database
     - the kit update's, without the banned cells
     - the kit's, with 12% more capacitance on Metal2 to Metal5

The kit update bans the lowest-drive mux of each kind (``sg13g2_mux2_1``, ``sg13g2_mux4_1``), XOR and XNOR (``sg13g2_xor2_1``, ``sg13g2_xnor2_1``), three- and four-input AOI and OAI (``sg13g2_a21oi_1``, ``sg13g2_a21oi_2``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``) and every delay cell (``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``). We derive the updated Liberty and rules from the installed kit by script (``python3 eco/kit_update.py --out build/kit_update``), and the chip must read the three sets on the kit update with those same derived views. Every set uses the kit's SRAM Liberty unchanged. The derivative's set takes the Liberty of its buffer macro, ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, in place of the 512x32 macro's. The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.

Each set holds the views below. The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - layout
     - ``dabke_vcm.gds``
     - the final GDS, that is the routed DEF merged with the kit's cell and SRAM layouts
   * - abstract
     - ``dabke_vcm.lef``
     - the final database: outline, signal pins, supply straps and obstructions
   * - netlist
     - ``dabke_vcm.v``
     - the final database, without fill cells
   * - parasitics
     - ``dabke_vcm_<corner>.spef``
     - extraction of the final database with the set's rules, their capacitance scaled for the corner
   * - timing model
     - ``dabke_vcm_<corner>.lib``
     - the final database with that corner's SPEF and Liberty, under the ``func`` constraints with their derates and without the driving cell
   * - constraints
     - ``dabke_vcm_func.sdc``, ``dabke_vcm_shift.sdc``
     - the mode's constraints, read on the routed design and written back with plain references
   * - pin order
     - ``dabke_vcm_pins.txt``
     - edge, name, centre and layer of each signal pin, in order along each edge
   * - spare list (sets with spare cells)
     - ``dabke_vcm_spares.tsv``
     - the layout's list of spare cells, each found in the final DEF with its cell and at its place

``make views`` builds the frozen set and, once their databases exist, the ECO, re-implementation, spare level, grade and derivative sets. ``make views-frozen``, ``make views-eco``, ``make views-kit2``, ``make views-spare``, ``make views-fast`` and ``make views-8k`` build one set each. Each step runs again only when the hash of its inputs changes.

Notes on the views:

- Sign-off times the slow corner with 1.12 times the extracted capacitance and the fast corner with 0.88 times. We extract each corner's SPEF with rules scaled by the same factor, so the SPEF needs no scaling by its reader. For the sets on the kit update the scale applies on top of its 12%.
- Each timing model is written in a session that holds its corner alone, because with several corners loaded the fast model takes the slow clock-to-output. The models leave out the input driving cell, which would count into every arc. They carry sign-off's 5% OCV in their checks and leave the arcs to the outputs nominal (see "Timing model at the ports" below).
- Our constraints count each port budget from the mean clock arrival at the block's registers, through a Tcl procedure that the sign-off command provides. The views' SDC name a register close to that mean for each clock as ``-reference_pin`` of the port delays. They therefore read in a plain timer with the netlist and SPEF alone, and stay right at every corner. The reference registers are those nearest the mean at the slow corner.

The derivative's set
~~~~~~~~~~~~~~~~~~~~

``build/views/dabke_vcm_8k/`` holds the views of ``dabke_vcm_8k``, in which each VC buffer is two ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` macros (the specification, "Derivative with 8 KB channel buffers"). It is built like the spare level's set, from the derivative's final database with the kit update's Liberty and extraction rules. The views and file names are the same as in the other sets. What differs from the block's sets:

- The die is 4884.00 x 1220.94 um, against 4052.16 x 1013.04 um, so the LEF, the GDS and every pin and strap coordinate are the derivative's own. The 479 signal pins keep their names, edges, order and layers, and ``dabke_vcm_pins.txt`` differs from the spare set's in the coordinates only. The TopMetal1 straps keep the block's width, pitch and first centres, which gives 48 ``VDD`` and 49 ``VSS`` straps from y = 11.12 to 1209.82 um, some of them 0.41 um longer at one end.
- The chip times the netlist and SPEF with the 1024x32 macro's Liberty from the kit. The go-back-N store keeps its two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros.
- The level has spare islands, free loads and decap like the spare level, and its spare list holds 1,144 spare cells in 44 islands.
- ``clk_core`` runs at 118.75 MHz (8.421 ns) only. The SDC are the block's ``func`` and ``shift`` constraints, with the block's periods, uncertainties and port budgets, and the grade's period does not apply.
- With the longer clock trunks, the mean register latency of ``clk_core`` is 3.189 ns at the slow corner and 1.276 ns at the fast corner without derate (2.897 and 1.121 ns in the spare set), and the buffer macros' ``B_CLK`` pins lie at 2.274 to 2.331 ns at the slow corner (R41).

Its figures are from the views QA's own slack run of the derivative's final database (R41's layout). That run gives +0.376 ns of setup slack in ``func`` at the slow corner and +0.028 ns of hold slack at the fast corner. The worst port setup slack at the slow corner is +1.297 ns at ``clcw_data``.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views-qa`` loads each set's netlist, SPEF, mode SDC, cell Liberty and SRAM Liberty in a fresh plain timer, in ``func`` and ``shift`` at the three corners. It finds the worst setup and hold slack of each clock and compares them with a sign-off timing run of the same layout, which make runs first (``signoff run ... --only slack``). Each figure must lie within 2% of the period of its clock. The check also fails on a loaded net without parasitics, on an endpoint that only one side times, and on a sign-off run whose inputs have changed since.

On the frozen set, at commit ``d9ebcb9``, all 51 figures passed. The largest difference is -0.078 ns, for the setup slack of ``clk_core`` in ``func`` at the slow corner (0.9% of its period). The views read about 2% more wire capacitance than sign-off's extraction (486.5 against 476.6 pF at the slow corner), which makes them slightly pessimistic for setup.

.. list-table:: Worst slack, sign-off against the frozen views (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, sign-off
     - Setup, views
     - Hold, sign-off
     - Hold, views
   * - ``func``
     - slow
     - +1.134
     - +1.057
     - +0.227
     - +0.220
   * - ``func``
     - typical
     - +2.390
     - +2.429
     - +0.105
     - +0.112
   * - ``func``
     - fast
     - +2.829
     - +2.869
     - +0.033
     - +0.046
   * - ``shift``
     - slow
     - +2.466
     - +2.444
     - +0.227
     - +0.220
   * - ``shift``
     - typical
     - +4.607
     - +4.610
     - +0.105
     - +0.112
   * - ``shift``
     - fast
     - +5.810
     - +5.833
     - +0.033
     - +0.046

The ECO set is checked the same way against a slack run of the ECO layout (``make views-qa-eco``). All 51 figures passed, and the largest difference is -0.065 ns, again for the setup slack of ``clk_core`` in ``func`` at the slow corner (+0.158 ns in the views against +0.223 ns in sign-off).

The re-implementation's set is checked against a slack run of its own layout, on the same DEF as R21 (``make views-qa-kit2``). All 51 figures passed. The largest difference is +0.095 ns, for the setup slack of ``clk_core`` in ``func`` at the fast corner (+2.950 ns in the views against +2.855 ns in sign-off, 1.1% of the period). At the slow corner the same figure differs by -0.066 ns (+1.151 ns against +1.216 ns), as on the other two sets. In ``shift`` the worst setup figure at the slow corner (+2.032 ns in sign-off) is really the recovery check from ``rst_ingress_n`` to the ingress registers, against +2.011 ns in the views.

The spare level's set is checked against a slack run of its own layout, the layout of run R26 (``make views-qa-spare``). All 54 figures passed. The largest difference is +0.163 ns, for the setup slack of ``clk_core`` in ``func`` at the typical corner (+2.644 ns in the views against +2.481 ns in sign-off, 1.9% of the period), on the ``clcw_data`` input path. Its SDC takes each port budget's reference register over all three corners at once. With the slow corner alone, as for the other sets, that figure was +0.175 ns, over the QA's 2% of the period. For this set the QA also holds the spare list against the netlist. Each of the 832 listed cells is there as its cell, each listed input is on its tie net and driven by a tie cell, and no spare output or diode pin is on a net. The list itself is written only when every listed instance is found in the final DEF with its cell and at its place.

The derivative's set is checked against a slack run of its own layout (``make views-qa-8k``, run R41). All 54 figures passed, and the spare list was held against the netlist as for the spare set. The largest difference is -0.095 ns, for the setup slack of ``clk_core`` in ``func`` at the slow corner (+0.281 ns in the views against +0.376 ns in sign-off, 1.1% of the period), so the views are pessimistic there as in the block's first three sets. At the typical and fast corners the same figure is +0.066 and +0.071 ns optimistic, and in ``shift`` no figure differs by more than 0.071 ns. Like the spare set's, its SDC takes each port budget's reference register over all three corners.

In the port comparison of the derivative's set (``make views-ports-8k``, run R41) no port group is optimistic beyond the bound at any corner. The model's slack less sign-off's is -0.552 to +0.014 ns for setup and +0.039 to +0.111 ns for hold at the inputs, and +0.021 to +0.068 ns for setup and -0.062 to -0.021 ns for hold at the outputs. The optimistic figures are within the bound of 2% of the clock's period. ``srcK_eop`` setup stands 0.24 to 0.55 ns pessimistic, most at the slow corner, as it stood 0.278 ns pessimistic at the typical corner on an earlier layout (R40).

``make views-qa-cases`` shows the check failing on a bad input. It cuts the slow SPEF to half its nets at a net boundary, which reads without an error, and the QA then reports 17,558 loaded nets without parasitics.

``make views-qa-spare-cases`` does the same for the spare list. A list with an instance that the layout lacks and one with a flip-flop moved by a row both fail the list's step, and a list that puts one input on another island's tie net fails the QA.

The QA does not check the LEF, GDS or pin order against each other, and it does not read the timing models. ``make views-ports`` holds the models against sign-off (see "Timing model at the ports" below).

Differences between the sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO replaces every banned instance by allowed cells of the same function, repairs timing and hold without delay cells and routes the changed nets again. The netlist, SPEF, timing models and SDC reference registers therefore differ between the frozen and ECO sets, while the outline, macros, pins, pin order, supply grid and clock trees do not. The re-implementation keeps the outline, macros, pins, pin order and supply grid too, but its netlist, placement, clock trees and routing are new. The ECO column is from its whole sign-off run R15 on commit ``b80b4e0``, and the re-implementation's column from its whole sign-off run R21, which passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen release
     - ECO release
     - Re-implementation
   * - cells after synthesis
     - 24,563 (R12)
     - 37,627, the frozen synthesis with the ECO's replacements (R15)
     - 29,422, the frozen RTL against the updated kit (R21)
   * - instances in the final netlist, with 10 SRAMs
     - 34,384
     - 47,814
     - 39,387
   * - banned instances in the final netlist
     - 7,660, of which 57 delay cells
     - none
     - none
   * - standard-cell area
     - 727,765 um2 (R12)
     - 809,798 um2 (R15)
     - 746,330 um2 (R21)
   * - setup slack, ``func``, slow corner
     - +1.134 ns (R12)
     - +0.223 ns (R15)
     - +1.216 ns (R21)
   * - hold slack, fast corner
     - +0.033 ns (R12)
     - +0.038 ns (R15)
     - +0.047 ns (R21)
   * - worst port setup slack, slow corner
     - +1.628 ns (``clcw_data``)
     - +1.530 ns (``clcw_data``)
     - +1.865 ns (``clcw_data``)
   * - worst port hold slack, fast corner
     - +0.033 ns (``srcK_data``)
     - +0.038 ns (``srcK_data``)
     - +0.047 ns (``srcK_data``)
   * - power, workload, typical corner
     - 38.96 mW (R12)
     - 40.11 mW (R15)
     - 39.57 mW (R21)
   * - static IR drop
     - 0.19%, 2.23 mV (R12)
     - 0.20%, 2.46 mV (R15)
     - 0.20%, 2.42 mV (R21)
   * - clock relation, ``S + w`` at the slow corner
     - 0.541 ns (R12)
     - 0.590 ns (R15)
     - 0.456 ns (R21)

The instance and banned-cell counts are taken from each set's hand-off netlist. The port slack comes from the sign-off timing of each layout made for the views QA, on the same DEF as R12, R15 and R21. The clock relation figure is ``make clock-skew`` on each level's sign-off timing (see "Clock relation" below). Of the R12 power, 10.3 mW is in the clock network and 8.3 mW in the SRAMs, and of the ECO's, 10.6 mW and 8.3 mW. The ECO's extra 1.2 mW is mostly switching power in the added cells and the heavier wires.

In cells, area and power the re-implementation lies between the other two sets. Its final netlist has 8,427 fewer instances than the ECO's and 5,003 more than the frozen one, and its standard-cell area is 63,468 um2 below the ECO's. It has the most setup slack of the three, and its worst port slack is better than in the other sets. Single ports move by up to 0.24 ns either way against the frozen set, because the port paths were placed and buffered anew. Of its 39.57 mW, 10.2 mW is in the clock network, 8.3 mW in the SRAMs, 17.6 mW in the registers and 3.4 mW in the combinational logic. Against the ECO it saves 0.54 mW, of which 0.4 mW is in the clock network. Against the frozen set the clock network, registers and SRAMs take about the same, and the extra 0.6 mW is in the combinational logic, which has more cells and heavier wires (2.7 mW in R12). Its ``S + w`` is the lowest of the three, since the widest spread of pointer bits is 0.345 ns (in ``u_vc2``) against 0.430 and 0.480 ns in ``u_vc1`` of the other two layouts.

Spare cells and metal fixes
---------------------------

The spare level's set carries what a logic fix needs after the masks are made: 32 islands of spare cells over the standard-cell area, a free load on the clock, reset and scan-enable nets near each island, and antenna diodes. The specification gives the island content, the grid and their derivation ("Dabke-VCM specification", section "Spare cells and decap on the updated kit").

Drop-in use
~~~~~~~~~~~

The set is a drop-in for the ECO's and the re-implementation's sets on the kit update. It has the same cell name, outline, macros, pins, pin order and supply straps, and the chip reads it with the same derived Liberty and extraction rules. On the current layouts its pin order file is identical to the re-implementation's, its LEF differs only in the obstructions and the antenna figures of the pins, and the macro places and grid shapes in its final DEF equal the re-implementation's.

What differs:

- The netlist holds the spare cells, the tap buffers and the decap cells, so it has nearly three times as many instances. Decap cells have only supply pins and appear in the netlist without connections. Fill cells are left out as before.
- Decap cells take about 61% of the free row area, and plain fill the rest.
- The set adds the spare list, ``dabke_vcm_spares.tsv``.
- Placement, clock trees and routing are new, and so are the parasitics, timing models and SDC reference registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Re-implementation
     - Spare level
   * - instances in the final netlist, with 10 SRAMs
     - 39,387
     - 108,097
   * - logic cells, with the router's antenna diodes
     - 39,377
     - 39,695
   * - spare cells, with the islands' diodes and tie cells
     - none
     - 832
   * - tap buffers
     - none
     - 17
   * - decap cells
     - none
     - 67,543
   * - setup slack, ``func``, slow corner
     - +1.216 ns (R21)
     - +1.392 ns (R26)
   * - hold slack, fast corner
     - +0.047 ns (R21)
     - +0.037 ns (R26)
   * - worst port setup slack, slow corner
     - +1.865 ns (``clcw_data``)
     - +1.908 ns (``clcw_data``)
   * - power, workload, typical corner
     - 39.57 mW (R21)
     - 38.95 mW (R26)
   * - static IR drop
     - 0.20%, 2.42 mV (R21)
     - 0.19%, 2.30 mV (R26)
   * - clock relation, ``S + w`` at the slow corner
     - 0.456 ns (R21)
     - 0.503 ns (R26)

The counts are taken from each set's hand-off netlist. The spare level's figures come from its whole sign-off run R26 and its own checks, and the port slack from the sign-off timing made for its views QA on the same layout. It takes less power than the re-implementation although it adds spares and decap, because its leaf trees hold no 8-drive buffer.

Using an island
~~~~~~~~~~~~~~~

Each island holds two scan flip-flops with asynchronous reset (``sg13g2_sdfrbp_1``), two ``sg13g2_mux2_2``, two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_inv_1`` and ``sg13g2_buf_2``, four antenna diodes (``sg13g2_antennanp``) and its own tie cells. Every placed logic cell lies within 300 um of an island. The spare list gives each cell's instance, master, island, lower-left corner in um, orientation and tied inputs (pin and tie net). Spares are named ``spare_iNN_<kind><k>``, for example ``spare_i04_dff0``.

A fix in metal:

- takes its cells from the island nearest the logic that it changes;
- cuts each input that it uses from the island's tie net and wires it to the fix nets;
- wires the outputs that it uses, which are all free;
- leaves the unused spares tied, and the cells that it replaces in place, unconnected.

Every cell stays where it is, fill included, so the base layers do not change. A fix that needs a constant can take it from the island's tie nets, since each tie cell holds at most 7 inputs. The spare flip-flops have their clock, reset and scan pins tied low, and they are on no scan chain and in no clock tree until a fix wires them.

Free loads
~~~~~~~~~~

The kit limits fanout to 8, so a spare flip-flop needs a clock, reset and ``scan_en`` net with fewer than 8 loads. Most nets of the trees and repairs have room at that limit, and near each island the spare level leaves a net with room of each kind that the island needs: an ungated leaf of each clock whose logic lies there, that clock's synchronized reset, and ``scan_en``. The specification lists which clocks lie at which islands.

- A net with room is found in the netlist. It is a net of the kind with fewer than 8 loads, and the level leaves one within 150 um of the island.
- Where no such net lay within 120 um, a tap buffer ``free_<island>_<kind>`` stands beside the island, hung on the nearest net of the kind that had room. Its output net, ``free_<island>_<kind>_net``, is left free for the fix. The kind is ``clk_<clock>``, ``rst_<clock>`` or ``scan_en``, so the tap for the ingress clock at island ``spare_i06`` drives ``free_spare_i06_clk_clk_ingress_net``. There are 17 taps.

A bit that was behind a clock gate goes onto an ungated leaf, so it needs a spare mux to hold its value when it is not written. The new flip-flop takes a leaf and a reset of the clock of the logic that it joins. It takes the old bit's place on its scan chain, with its scan input from the previous flip-flop's output and its output to the next flip-flop's scan input, and its scan enable from the island's ``scan_en`` load.

Antenna diodes
~~~~~~~~~~~~~~

A fix net cannot get a new diode cell in metal alone. The kit allows a cumulative antenna ratio of 200 on Metal1 to Metal5, which a new net of some 240 um to a two-input gate already reaches. A fix joins one of the island's four unconnected ``sg13g2_antennanp`` cells in metal to a new net that would fail the antenna check.

Metal-only trial
~~~~~~~~~~~~~~~~

``dabke_vcm_metal_trial`` makes one such fix by script on the routed spare database. It rebuilds one clock-gated bit of the register bank, with its write decode and hold mux, from one island's spare cells, and signs off with the spare database as its frozen base. It is a test of the spare layout of release 1.2, not a hand-off database, and has no view set; it runs at ``701fa1d``, outside the build of the mended RTL (R43). In run R27 it rebuilt bit 11 of ``FILL_TIMER3`` from the flip-flop, hold mux and AND gate of ``spare_i04``, with the island's free ``clk_core`` leaf, core reset and ``scan_en`` nets, and gave SIGNOFF PASS with no cell added, removed or moved and only the 13 touched nets rerouted. Its worst hold path, +0.022 ns, is the scan hop from the new flip-flop on the ungated leaf to its successor behind the clock gate, so a fix that puts a bit on an ungated leaf should check the hold of its scan output and may take a spare buffer there.

The 143.75 MHz grade's set
--------------------------

``build/views/dabke_vcm_fast/`` is the spare set's drop-in for a chip that runs ``clk_core`` at 143.75 MHz (6.956 ns). It has the same cell name, outline, macros, pins, pin order and supply straps, the updated kit's Liberty and extraction rules, 832 spare cells in 32 islands with their spare list, free loads near every island and decap in the rows. Its netlist comes from the grade's own synthesis at 6.956 ns with its one RTL change (the specification, "143.75 MHz speed grade"), so placement, clock trees, routing, parasitics, timing models and SDC reference registers are new. Its figures are from the grade's whole sign-off run R34 and the views QA's slack run of the same layout.

What the chip changes to use it:

- ``clk_core`` runs at 6.956 ns, with 0.209 ns of setup uncertainty, and every crossing between the block's clocks is bounded to 6.6 ns inside the block. ``clk_ingress`` stays at 10 ns and ``clk_reg`` at 40 ns, so the end FIFO's clock relation holds with 3.0 ns between the two periods against ``S + w`` = 0.245 ns.
- The port budgets in ns are the block's, so at the faster clock the block keeps less of each core cycle for itself. At the slow corner sign-off leaves +0.356 ns of setup at ``clcw_data`` (against +1.908 ns in the spare level), +2.169 ns at ``tx_pull`` and +2.344 ns at ``tx_data``. The ingress and register ports keep their slack.
- ``srcK_ready`` is an AND of the ingress ready register and the buffer's flush-handshake state, not a register output: it falls in the ingress cycle in which a flush is seen. Its setup slack at the slow corner is +4.010 ns against the 4.0 ns budget.
- Power is 46.59 mW on the workload at the typical corner with the core at 6.956 ns (R34), against 38.95 mW for the spare set at 8.421 ns and 46.65 mW for the spare layout at 6.956 ns (R31). Of it, 10.73 mW is in the clock network. The block's static IR drop is 0.21% (2.48 mV on ``VSS``) with ideal supplies on its TopMetal1 straps, so the chip's grid down to those straps may take up to 2.79% with this set too.
- The models carry sign-off's 5% OCV in their input checks (run R39). At the slow corner the model gives ``clcw_data`` +0.333 ns of setup against +0.356 ns in sign-off, and the core and ingress inputs follow sign-off within 0.074 ns for setup and 0.071 ns for hold (``make views-ports-dabke_vcm_fast``). The chip adds only its usual OCV on its own paths and cells, which scales the model's output arcs too. ``tx_pull`` and the ingress inputs keep over 2 ns.

The set's QA (``make views-qa-fast``) passed all 54 figures, each within 2% of the period of sign-off's (0.139 ns for ``clk_core``). The largest differences are -0.127 ns for the setup slack of ``clk_ingress`` in ``func`` at the slow corner (views pessimistic) and -0.064 ns for ``clk_core`` there (+0.159 ns in the views against +0.223 ns in sign-off, on the end-FIFO walker). At the typical and fast corners the worst ``clk_core`` setup path is the ``clcw_data`` input path, as in the spare set, and there the views are +0.029 and +0.026 ns optimistic (+1.107 against +1.078 ns, +1.522 against +1.496 ns), against 0.163 ns in the spare set at the typical corner. Like the spare set's, the grade's SDC takes each port budget's reference register over all three corners. At the typical corner both sets' ``clk_core`` reference registers lie within 5 ps of sign-off's mean latency (``u_vc1.units[5]`` +0.002 ns in the spare set, ``u_seg.centre_prev[41]`` -0.005 ns in the grade's), so the reference register does not explain the spare set's 0.163 ns, and why the grade's set comes so much closer was not worked out. The QA judges each corner alone, and the grade's set is within its bound at all three, by 0.075 ns or more for ``clk_core``. The QA times the set's netlist with its SPEF and SDC, not the Liberty model, which ``make views-ports-dabke_vcm_fast`` checks. The spare list was held against the netlist in every case.

Clocks and resets
-----------------

- The three clocks are asynchronous to each other and must run whenever their reset is released. ``clk_core`` comes from the terminal and sets the output rate of one word per cycle.
- A core reset returns every register to its reset value. The payload controller must write the configuration again after it, and must treat a write acknowledged shortly before the reset as lost.
- After ``rst_ingress_n`` the router restarts every source at a packet's first beat. After ``rst_core_n`` alone it may continue where it was, since the block discards the rest of any packet that the reset cut.
- In scan shift and capture, ``test_mode`` is 1 and drives the three resets straight from their pins.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period, ``func``
     - Period, ``shift``
   * - ``clk_core``
     - optical terminal
     - 8.421 ns
     - 40 ns
   * - ``clk_ingress``
     - packet router
     - 10.0 ns
     - 40 ns
   * - ``clk_reg``
     - payload controller
     - 40.0 ns
     - 40 ns

Every reset is asserted asynchronously and released through a synchronizer in its own domain. It must be held for at least the length below, which covers the synchronizers of the slowest clock that it must clear, the register port's acknowledge synchronizer, and one cycle of margin. A shorter pulse may leave the buffer flush handshake half done.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_core_n``
     - 8 cycles of ``clk_ingress`` and 2 cycles of ``clk_reg`` (80 ns)
   * - ``rst_ingress_n``
     - 8 cycles of ``clk_ingress`` (80 ns)
   * - ``rst_reg_n``
     - 4 cycles of ``clk_reg`` (160 ns)

The reset pins are timed only as a bound of 8 ns from the pin, with no hold check.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the latency of the rising clock edge from the block's clock pin to the register clock pins, midway between early and late, with the ``func`` constraints (an ``sg13g2_buf_4`` driving the pin). The SRAM clock pins hang on the trunks and are clocked about 1 ns ahead of the registers at the slow corner. The figures are from ``make views-qa`` on the frozen set at commit ``d9ebcb9``, and ``shift`` gives the same.

.. list-table:: Insertion delay of the frozen set (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers, min
     - Registers, mean
     - Registers, max
     - SRAM clock pins
   * - ``clk_core``
     - slow
     - 2.650
     - 2.720
     - 2.784
     - 1.621 to 1.828
   * - ``clk_core``
     - typical
     - 1.618
     - 1.664
     - 1.700
     - 0.984 to 1.111
   * - ``clk_core``
     - fast
     - 1.043
     - 1.070
     - 1.094
     - 0.630 to 0.706
   * - ``clk_ingress``
     - slow
     - 2.422
     - 2.528
     - 2.618
     - 1.621 to 1.826
   * - ``clk_ingress``
     - typical
     - 1.496
     - 1.563
     - 1.617
     - 0.984 to 1.109
   * - ``clk_ingress``
     - fast
     - 0.968
     - 1.015
     - 1.051
     - 0.630 to 0.704
   * - ``clk_reg``
     - slow
     - 0.527
     - 0.533
     - 0.541
     - none
   * - ``clk_reg``
     - typical
     - 0.328
     - 0.331
     - 0.334
     - none
   * - ``clk_reg``
     - fast
     - 0.213
     - 0.216
     - 0.219
     - none

The ECO keeps the clock trees, so its insertion delays move only with the higher wire capacitance. On the ECO set (``make views-qa-eco``, commit ``b80b4e0``) the mean register latency is 2.850, 1.740 and 1.112 ns for ``clk_core``, 2.627, 1.621 and 1.047 ns for ``clk_ingress`` and 0.559, 0.347 and 0.225 ns for ``clk_reg``, at the slow, typical and fast corner. That is 4% to 5% above the frozen set.

The re-implementation has clock trees of its own, built on its own placement. The table gives its latencies from ``make views-qa-kit2`` on its set (the R21 layout), and ``shift`` again gives the same. The mean register latency is 3% above the frozen set for ``clk_core`` and 5% above for ``clk_ingress`` at the slow corner, and the SRAM clock pins are still clocked 0.7 to 1.0 ns ahead of the registers there. The ``clk_reg`` registers are clocked about 0.15 ns later than in the frozen set at the slow corner.

.. list-table:: Insertion delay of the re-implementation's set (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers, mean
     - SRAM clock pins
   * - ``clk_core``
     - slow
     - 2.800
     - 1.777 to 1.977
   * - ``clk_core``
     - typical
     - 1.703
     - 1.078 to 1.198
   * - ``clk_core``
     - fast
     - 1.082
     - 0.682 to 0.756
   * - ``clk_ingress``
     - slow
     - 2.656
     - 1.777 to 1.969
   * - ``clk_ingress``
     - typical
     - 1.621
     - 1.078 to 1.191
   * - ``clk_ingress``
     - fast
     - 1.033
     - 0.682 to 0.750
   * - ``clk_reg``
     - slow
     - 0.679
     - none
   * - ``clk_reg``
     - typical
     - 0.412
     - none
   * - ``clk_reg``
     - fast
     - 0.258
     - none

The spare level's set has clock trees of its own again (``make views-qa-spare``). At the slow, typical and fast corner its mean register latency is 2.897, 1.762 and 1.121 ns for ``clk_core``, 2.585, 1.579 and 1.006 ns for ``clk_ingress`` and 0.583, 0.358 and 0.226 ns for ``clk_reg``. Its SRAM clock pins lie at 1.743 to 1.981 ns at the slow corner.

Clock relation
~~~~~~~~~~~~~~

The clocks are asynchronous, but ``clk_core`` must be the faster of the two fast clocks by a margin. In ``func``, every ``clk_ingress`` cycle must be at least 0.6 ns longer than every ``clk_core`` cycle, with jitter included. With ``clk_core`` at 118.75 MHz, ``clk_ingress`` must stay at or below 110.8 MHz. At the planned 100 MHz, 0.98 ns is left for the period jitter of the two clocks together.

The requirement comes from the end FIFO's register of its second-newest entry, and the specification derives it ("Dabke-VCM specification", section "Floorplan and clocking"). Breaking it leaves that register stale for a while. Frames stay well formed, but a fill frame may carry fewer packets than are buffered.

The requirement of 0.6 ns is unchanged for the re-implementation's set. Its measured ``S + w`` (the spread of the pointer bits at the first synchronizer stage plus that flip-flop's setup and hold window) is 0.456 ns on the R21 timing, and the level's own check fails above 0.6 ns. The requirement also holds for the spare level's set, whose ``S + w`` is 0.503 ns on the R26 timing (a spread of 0.393 ns in ``u_vc2``).

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's registers (the mean insertion delay above), not from the clock pin. For an input, the chip's data must reach the pin no later than the budget after that mean arrival. For an output, the block's data reaches the pin early enough to leave the budget to the chip before the next mean arrival. The minimum delay of every port is 0 ns, which sets the hold condition at each port:

- An input must not change before the mean clock arrival at the block's registers.
- An output does not change before the mean clock arrival at the block's registers, so the chip's capturing register must meet its hold with its own clock edge arriving no later than that.

The slack figures below are sign-off's on the R12 layout, in ``func``, setup at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget in
     - Budget out
     - Setup slack, slow
     - Hold slack, fast
   * - ingress
     - ``srcK_valid``, ``srcK_data``, ``srcK_bytes``, ``srcK_eop`` in, ``srcK_ready`` out
     - ``clk_ingress``
     - 4.0 ns
     - 4.0 ns
     - +3.964 ns in, +4.755 ns out
     - +0.033 ns in, +0.201 ns out
   * - frame output
     - ``tx_pull`` in, ``tx_data``, ``tx_valid``, ``tx_sof`` out
     - ``clk_core``
     - 3.4 ns
     - 3.4 ns
     - +3.593 ns in, +3.855 ns out
     - +0.123 ns in, +0.176 ns out
   * - CLCW
     - ``clcw_valid``, ``clcw_data``
     - ``clk_core``
     - 4.6 ns
     - none
     - +1.628 ns
     - +0.194 ns
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``clk_reg``
     - 16 ns
     - 16 ns
     - +21.473 ns in, +20.821 ns out
     - +0.124 ns in, +0.241 ns out

In ``shift`` every port has a budget of 16 ns against the 40 ns clock, and each scan pin is timed against the clock of its chain. In ``func`` the scan inputs are held at 0, and the scan outputs are bounded by 8 ns like the resets.

Timing model at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models are written under the ``func`` constraints with their derates, 5% early and late on cells and nets, as sign-off times the block. The model writer folds the derates into the checks: setup and hold at each input, which hold the block's own clock tree to the capturing register, the minimum pulse width and the minimum period. It leaves the arcs from the clock pins to the outputs nominal. The chip's own cell and net derates then scale those arcs like any cell's and leave the checks alone. The chip must not also derate the model's checks (``set_timing_derate -cell_check`` on the block's instance), which would count the block's OCV twice.

``make views-ports`` compares each set's model with sign-off's port paths at each corner. The model stands as one instance under a wrapper with the same ports and is timed with the set's ``func`` SDC, derates included. Each port delay is placed at sign-off's latency of its reference register, at the frozen set's slow corner 2.766 ns for ``clk_core``, 2.583 ns for ``clk_ingress`` and 0.553 ns for ``clk_reg``. Sign-off times that register's clock path late on a max path and early on a min path, at inputs and outputs alike and with no common-path credit, so the wrapper moves the latency by the same 5%. For each port group, the model's worst setup and hold slack may exceed sign-off's by at most 2% of the clock's period, the views QA's bound. A more pessimistic model passes and is marked. ``make views-ports-cases`` writes the frozen set's slow model again without derates and shows the check failing on it at the core and ingress inputs (``clcw_data`` hold 0.193 ns optimistic, over 0.168 ns).

.. list-table:: Slow corner, ``func``, frozen set (ns, run R39)
   :header-rows: 1

   * - Ports
     - Setup, sign-off
     - Setup, model
     - Hold, sign-off
     - Hold, model
   * - ``srcK_data`` in
     - +4.102
     - +4.055
     - +0.245
     - +0.301
   * - ``srcK_valid`` in
     - +4.155
     - +4.089
     - +0.232
     - +0.285
   * - ``srcK_ready`` out
     - +4.755
     - +4.814
     - +0.599
     - +0.539
   * - ``tx_pull`` in
     - +3.593
     - +3.549
     - +0.383
     - +0.430
   * - ``tx_data`` out
     - +3.855
     - +3.905
     - +0.562
     - +0.520
   * - ``clcw_data`` in
     - +1.628
     - +1.591
     - +0.536
     - +0.567
   * - ``reg_wdata`` in
     - +21.473
     - +21.476
     - +0.463
     - +0.475
   * - ``reg_rdata`` out
     - +20.821
     - +20.836
     - +0.715
     - +0.711

No port group of the five released sets is optimistic beyond the bound at any of the three corners (R39), nor of the derivative's set (R41). The table gives the range of the model's slack less sign-off's over the port groups and the three corners of each set, so a positive figure is optimistic.

.. list-table:: Model less sign-off, all corners (ns, run R39)
   :header-rows: 1

   * - Set
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - frozen
     - -0.070 to +0.003
     - +0.009 to +0.067
     - +0.005 to +0.084
     - -0.069 to -0.004
   * - ECO
     - -0.072 to -0.001
     - +0.007 to +0.070
     - +0.003 to +0.089
     - -0.073 to -0.004
   * - re-implementation
     - -0.228 to +0.020
     - +0.009 to +0.053
     - +0.014 to +0.076
     - -0.045 to -0.014
   * - spare level
     - -0.081 to +0.082
     - -0.002 to +0.059
     - -0.003 to +0.070
     - -0.064 to +0.002
   * - 143.75 MHz grade
     - -0.140 to -0.016
     - +0.018 to +0.071
     - +0.016 to +0.058
     - -0.046 to -0.017

Two figures stand apart. The re-implementation's ``srcK_eop`` setup at the fast corner is 0.228 ns pessimistic, beyond the bound, and was 0.161 ns pessimistic before the models carried derates. The spare set's ``clcw_data`` setup is 0.082 ns optimistic at the slow corner (+1.990 ns in the model against +1.908 ns), on the input path that the views QA also finds optimistic on this set at the typical corner.

Until run R39 the models carried no derates. Compared the same way, their core and ingress inputs were 0.10 to 0.25 ns optimistic for setup and 0.18 to 0.24 ns for hold at the slow corner, and every set failed the check there. The grade's ``clcw_data`` setup was 0.159 ns optimistic, against 0.023 ns pessimistic now. The comparison of release 1.3 also left out the derates on the reference latency and on the model's output arcs, and put the inputs at 0.23 to 0.41 ns optimistic. About 0.13 to 0.15 ns of that is 5% of the reference register's latency, which sign-off adds because the budget counts from that register, while in the chip the launching clock path is the chip's own.

The derates raise the minimum period on each model's clock pins, by 0.32 to 0.50 ns for ``clk_core`` at the slow corner. It now stands 0.32 to 0.33 ns above the period that sign-off's worst ``clk_core`` path needs without uncertainty. On the grade's set it matches a derated timing of the views without common-path credit within 0.04 ns, so the writer gives no such credit. The closest is the ECO set's 8.263 ns against the 8.421 ns period, and the grade's is 6.842 ns against 6.956 ns.

Terminal
--------

- The terminal strobes ``tx_pull`` once per frame and captures word 0 at the ninth core edge after the strobe is sampled, then one word per cycle. Strobes 128 cycles apart give a continuous frame stream.
- A strobe sooner than 128 cycles after the last accepted one is ignored and counted in ``STROBE_IGNORED``.

Return link and receiver
------------------------

- CLCWs for VC 0 must carry COP in effect 01 and VCID 0. Others are ignored and counted.
- The ground receiver's FARM-1 window must be at least 16 frames. The protocol model shows frames reaching the receiver from up to 7 ahead of its V(R) to 8 behind it in correct operation, so a narrower window can lock out a correct link.
- ``RTX_TIMEOUT`` must exceed the round trip in frames (frames sent before a CLCW can reflect one). A shorter value is safe but costs extra replays.

Router
------

- Each source must hold a beat until ``srcK_ready`` takes it. Ready may fall at any time.
- Packets are 7 bytes or longer. A residue left by a packet's last beat is closed by an idle packet after 64 idle ingress cycles, so a burst's last packet is always sent, within the VC's fill timer.

Sources during a replay
-----------------------

Replayed frames of VC 0 go out ahead of every other frame, so while a replay runs no other VC is read and a source that keeps sending fills its buffer. The worst phase is a CLCW that asks for an eight-frame replay one cycle after a strobe. The other VCs then wait 1,152 core cycles (9.70 us) for their next strobe, 128 for the frame in flight and 1,024 for the replay, and a source at full port rate (8 bytes every ``clk_ingress`` cycle) brings in about 7,800 bytes meanwhile. The block's 4 KB buffer holds such a source off for 4.6 us of that wait.

``dabke_vcm_8k`` buffers 8 KB per VC for payloads whose live instruments burst at full rate into small FIFOs of their own and cannot be held off. Its ingress takes 8,184 bytes into an empty buffer before ``srcK_ready`` falls, which leaves room for about 380 bytes resting when a burst starts. The derivative takes such a burst through one whole replay on two conditions:

- The fill timers of the live VCs (``FILL_TIMER1`` to ``FILL_TIMER3``) are on and shorter than the gaps between an instrument's bursts, so that each burst starts on a nearly empty buffer.
- Packets average at least about 165 bytes. The derivative's ``srcK_ready`` keeps two entries of the 48-entry end FIFO free, and one more for each packet end in flight, so with long packets 46 packet ends can wait for the VC's first frame. 165-byte packets come through the wait, and 160-byte ones are held off for 0.38 us. The block's ``srcK_ready`` keeps four entries free at all times (interface specification).

We measure this with ``make replay-sim``, a directed testbench of its own (``tb/replay_tb.sv``). VC 0 first fills the store with eight unacknowledged frames, then VC 1's source starts a burst at full rate on a strobe edge, and the report asking for the replay is sampled one cycle later. The run counts the ``clk_ingress`` cycles in which the source offers a beat and ``srcK_ready`` is low, from the burst's first beat to its last. No hold-off means no more such cycles, in total or in one stretch, than the same burst gives with the report's retransmit flag clear. ``make replay-faults`` shows that this bound fails on the block.

.. list-table:: Hold-off of a full-rate source on VC 1 (``make replay-sim``, R41)
   :header-rows: 1

   * - Case
     - Level
     - Before VC 1's first frame
     - In all (longest)
     - Same burst, no replay
     - Verdict
   * - empty buffer, 256-byte packets
     - ``dabke_vcm_8k``
     - 0
     - 0
     - 0
     - pass
   * - empty buffer, 165-byte packets
     - ``dabke_vcm_8k``
     - 0
     - 0
     - 0
     - pass
   * - empty buffer, 170-byte packets
     - ``dabke_vcm_8k``
     - 0
     - 0
     - 0
     - pass
   * - empty buffer, 160-byte packets
     - ``dabke_vcm_8k``
     - 0.28 us
     - 0.38 us (0.38 us)
     - 0
     - figure, below the condition
   * - 1,006 bytes resting, fill timer off
     - ``dabke_vcm_8k``
     - 0.72 us
     - 0.84 us (0.84 us)
     - not run
     - figure
   * - empty buffer, 256-byte packets
     - ``dabke_vcm``
     - 4.58 us
     - 11.87 us (9.00 us)
     - 4.32 us (1.45 us)
     - figure
   * - empty buffer, 256-byte packets, retransmit flag still set after the replay
     - ``dabke_vcm_8k``
     - 8.08 us
     - 8.20 us (8.20 us)
     - 0
     - figure

With 256-, 170- and 165-byte packets the derivative takes the burst through the whole replay without a hold-off. With 160-byte packets the end FIFO's entries run out 0.28 us before VC 1's first frame. Under the block's readiness rule of four free entries, which the derivative had in R38, 165-byte packets were held off for 0.31 us.

The block moves a VC's released pointer only between reads of that VC. While a VC goes out in back-to-back frames, as VC 1 does after a replay until its backlog is gone, no word is released and the ingress sees a full buffer until the VC misses a strobe. That is most of the block's 11.87 us above, and even without a replay a full-rate source whose VC is sent in back-to-back frames is held off for up to 1.45 us at a time once its 4 KB is full. On the widened RTL alone the derivative showed the same: 8.19 us with 256-byte packets. The derivative's released pointer therefore also follows the read in progress (the specification, "Derivative with 8 KB channel buffers"). The block keeps its rule, and this remains a weakness of the block.

The block's replay rule is a weakness of the block and the derivative alike. A report whose retransmit flag is still set after a replay has ended starts another replay (the specification, "Retransmission"). The ground keeps the flag set until it has the replayed frames, so over a return-link round trip longer than one replay the other VCs are held off again, and the derivative's 8 KB covers one replay only. In the last case of the table the ground sends a report every frame period with the flag set for 2,048 core cycles after its first request. The second replay starts at the strobe that follows the first, 1,152 cycles after the burst starts, 16 frames are replayed, and VC 1's first frame comes after 2,176 cycles (128 + 2 x 1,024, 18.32 us). The burst is then held off for 8.20 us, against none after one replay. Changing the rule changes the block's function, so it stays as it is.

Floorplan and power
-------------------

The die is 4052.16 x 1013.04 um and was fixed at RTL freeze, with the pin order and supply straps. Signals are routed on Metal2 to Metal5. The 479 signal pins are on Metal2, Metal3 and Metal4, on the edges given in the interface specification (280 north, 67 south, 33 east, 99 west), and ``dabke_vcm_pins.txt`` lists them in order.

The block's supply pins are its TopMetal1 straps, which run vertically over the whole core. The chip's grid connects to them from TopMetal2 through TopVia2 wherever it crosses them.

.. list-table:: Supply straps (block coordinates, um)
   :header-rows: 1

   * - Net
     - Layer
     - Width
     - Pitch
     - First centre
     - Count
     - Extent in y
   * - ``VSS``
     - TopMetal1
     - 2.2
     - 100.8
     - x = 35.28
     - 40
     - 11.12 to 1001.92
   * - ``VDD``
     - TopMetal1
     - 2.2
     - 100.8
     - x = 85.68
     - 40
     - 11.12 to 1001.92

``VSS`` and ``VDD`` alternate every 50.4 um, and three ``VSS`` straps reach 0.41 um further at each end. The first strap lies a quarter pitch from the core's west edge at x = 10.08 um. Inside the block the straps drop to the Metal1 rails through via stacks, and Metal5 straps (1.6 um wide, 25.2 um pitch) run only over the SRAMs, where they pick up the macros' Metal4 supply pins.

TopMetal2 over the block belongs to the chip. The block has no shape on it, which the project's own check of the GDS confirms, so the chip may route its grid and signals there freely.

The static IR-drop limit is 3% of the supply on each rail, for the block and the chip's grid together. In run R12 the block's own drop was 0.19% (2.23 mV at 1.2 V, workload power at the typical corner) with ideal supplies on its TopMetal1 straps, after the ECO 0.20% (2.46 mV, run R15), and in the re-implementation 0.20% (2.42 mV, run R21). The spare level's drop is 0.19% (2.30 mV, run R26). The chip's grid down to those straps may therefore take up to 2.79% (33.5 mV) with any of these four sets.

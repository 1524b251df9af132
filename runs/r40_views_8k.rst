R40: the sixth view set
=======================

The derivative ``dabke_vcm_8k`` needs hand-off views of its own, since its outline, pins and buffer macro differ from every released set. ``flow/views.mk`` now builds a sixth set, ``build/views/dabke_vcm_8k/``, from ``build/8k/6_final`` with the kit update's Liberty and extraction rules, like the spare level's set.

Change
------

The set is defined like the spare and grade sets. Its work folder, ``build/viewsqa-8k``, holds its rules, logs, model SDC and QA, so the folders of the released sets stay as they are. Three things are new in the file:

- ``view_macros`` gives a set's SRAM list. The derivative's names ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` and the store's ``RM_IHPSG13_1P_512x64_c2_bm_bist``, and every other set keeps ``KIT_MACROS``. The views take no macro LEF or GDS list, because the LEF is written from the database and the GDS is the layout's own merged GDS.
- ``view_settings`` gives the settings that a set's views step reads. The derivative's step runs with ``LEVEL_SETTINGS=8k/settings.tcl``, and that file and the three that it sources in turn (spare, re-implementation, ECO) count as inputs of the step.
- The derivative's SDC take each reference register over all three corners, as the spare and grade sets do.

The period is the block's 8.421 ns from ``constraints/func.sdc`` and ``constraints/shift.sdc``. The QA's slack run reads ``signoff/dabke_vcm_8k.toml`` and ``build/8k_design/design.json``. ``make views``, ``views-qa`` and ``views-ports`` take the set once ``build/8k/6_final.odb`` exists, and ``views-8k``, ``views-qa-8k`` and ``views-ports-8k`` run it alone.

The released sets
-----------------

A ``make -n`` of every released target of the views (build, QA, ports and the three bad-input targets) printed the same commands and input lists with the old and the new file, apart from blanks. ``flow/views.mk`` is an input of every step, though, so the first ``make views`` rebuilt all five sets. All 80 of their files came out byte for byte as before, and they were still the same at the end of the run.

.. list-table::
   :header-rows: 1

   * - Files
     - Before
     - After
   * - five sets, with the model SDC and rules in ``build/views``, ``build/viewsqa-spare`` and ``build/viewsqa-fast``
     - 80 files, sha256 listed
     - the same 80 hashes
   * - ``make views``, run twice
     - 116 steps unchanged
     - 130 steps unchanged (14 of them the derivative's)

``make views-qa`` passed all 36 cases of the six sets, and ``make views-ports`` all 18. The five released slack runs were taken from their stamps.

Results
-------

The derivative's layout was rebuilt during this run, with islands in the strips beside the store macros (commit ``515acc3``). Make then rebuilt the set and its slack run from the new database. The figures in the integration notes are from that second layout. The first is given here for comparison.

.. list-table:: The derivative's set on both layouts
   :header-rows: 1

   * - Figure
     - Layout before ``515acc3``
     - Layout at ``515acc3``
   * - spare cells, islands
     - 988, 38
     - 1,144, 44
   * - sign-off setup, ``func``, slow
     - +0.812 ns
     - +0.737 ns
   * - sign-off hold, fast
     - +0.054 ns
     - +0.031 ns
   * - views QA, figures within 2%
     - 54 of 54
     - 54 of 54
   * - views QA, largest difference
     - +0.112 ns, ``clk_ingress`` setup, ``shift``, fast
     - -0.095 ns, ``clk_core`` setup, ``func``, slow
   * - ports, inputs, setup
     - -0.186 to -0.031 ns
     - -0.278 to +0.010 ns
   * - ports, inputs, hold
     - +0.031 to +0.082 ns
     - +0.026 to +0.074 ns
   * - ports, outputs, setup
     - +0.048 to +0.090 ns
     - +0.033 to +0.074 ns
   * - ports, outputs, hold
     - -0.076 to -0.026 ns
     - -0.067 to -0.004 ns
   * - mean ``clk_core`` latency, slow
     - 3.202 ns
     - 3.197 ns

On both layouts the LEF is 4884 x 1220.94 um, and the 479 signal pins are in the block's order, on the same edges and layers, at their own coordinates. Lines of the QA on the second layout:

.. code-block:: text

   views-qa func slow_1p08V_125C setup worst       views +0.642 sign-off +0.737 difference -0.095 limit 0.168 within
   views-qa func fast_1p32V_m40C setup worst       views +2.779 sign-off +2.723 difference +0.056 limit 0.168 within
   views-qa func slow_1p08V_125C spares 1144 listed: 88 sg13g2_and2_1, 176 sg13g2_antennanp, 88 sg13g2_buf_2, ...
   views-qa func slow_1p08V_125C clock clk_core    registers  2917 min 3.105 mean 3.197 max 3.313 srams 18 min 2.142 max 2.320

The slow ``func`` setup difference went from -0.002 to -0.095 ns with the new layout, and it is still pessimistic and within 0.168 ns. We did not look into which path moved. In the port comparison ``srcK_eop`` setup at the typical corner is 0.278 ns pessimistic, beyond the bound on the safe side, as the same group is in the re-implementation's set. The most optimistic core figures are ``tx_data`` setup and ``tx_pull`` hold at the fast corner, +0.074 ns against 0.168 ns.

The bad-input targets still catch, on the frozen and spare sets:

.. code-block:: text

   caught views_truncated_spef: FAIL views-qa func slow_1p08V_125C: 17558 loaded nets have no parasitics and 0 are partly annotated in build/viewsqa/cases/truncated.spef
   caught spare_list_missing: FAIL spare list: spare_i05_nand9 is not in the final layout
   caught spare_list_moved: FAIL spare list: spare_i17_dff0 is at 998.4, 616.14, listed at 998.40, 619.92
   caught spare_list_tied: FAIL views-qa func slow_1p08V_125C: spare_i30_or0/B is on spare_i30_tielo2_net, listed on spare_i31_tielo2_net
   caught views_ports_underated: FAIL views-ports slow_1p08V_125C: clcw_data hold is 0.193 ns optimistic, over 0.168 ns

We also ran the derivative's slow ``func`` QA by hand, on both layouts, with the block's 512x32 Liberty in place of the 1024x32 one. It failed, because the buffer macros were left without timing:

.. code-block:: text

   FAIL views-qa func slow_1p08V_125C: 704 endpoints that sign-off times on the max side are untimed in the views, such as {u_vc2.capture[39]$_DFF_PP0_/D} ...

Commands
--------

The commands were run on main from ``201198e`` to ``515acc3``, with the changes of this record, at four threads. Whole sign-offs of the derivative ran into ``build/signoff-8k`` at the same time. ``build/8k/6_final.*`` depends on the phony ``8k`` target, which runs the level's make, and ``8k/settings.tcl`` was being changed in the working tree. Every command therefore had ``-o`` on ``build/8k/6_final.{odb,def,v,gds}``, ``build/8k/spares.tsv`` and ``build/8k_design/design.json``, so this run remade nothing under ``build/8k``.

- ``make views`` before the change took 10 s, with every views step unchanged. The spare and grade layouts' ``2_3_spares`` stage ran again, because ``spare/spares.tcl`` had an uncommitted change then (committed in ``515acc3``). The stages after it found their inputs unchanged.
- ``make views`` after the change took 167 s. It rebuilt the five released sets and built the new set, which took about 36 s.
- ``make views`` again took 11 s, with every step unchanged.
- ``make views-qa-8k`` on the first layout took 336 s, of which 177 s went to the slack run (``signoff run signoff/dabke_vcm_8k.toml -j 4 --only slack --out build/viewsqa-8k/so-slack``). It passed 54 of 54 figures. ``make views-ports-8k`` took 7 s and passed 3 of 3.
- ``make views-qa-cases`` (27 s), ``make views-qa-spare-cases`` (29 s) and ``make views-ports-cases`` (11 s) caught 5 of 5.
- ``make views-ports`` took 43 s and passed 18 of 18.
- ``make views-qa`` took 18 min and passed 36 of 36. It met the new layout, so it rebuilt the derivative's set (38 s) and its slack run (185 s).
- ``make views-ports-8k`` on the new layout took 7 s and passed 3 of 3. A last ``make views`` found all 130 steps unchanged.

Not checked
-----------

- The figures come from the views QA's own slack run of ``build/8k``, not from a whole sign-off. A new final database rebuilds the set, and its QA and port comparison must then be run again.
- No make target feeds a bad input to the derivative's set itself. The 512x32 Liberty case was run by hand, and the spare-list cases run on the spare set only.
- ``flow/views.tcl`` writes the same whatever ``LEVEL_SETTINGS`` is today, because the step reads the database and gets its libraries from make. The file is passed so that the script reads the derivative's settings if it ever uses them.
- Why the slow ``func`` setup difference grew on the second layout was not worked out.

Rerun on the final layout
-------------------------

The derivative's layout changed once more after this run (leaf clock trees without the one- and two-drive cells, commit ``7b56b8d``; DEF ``dd560169``, the layout that R38 signs off). ``make views-8k views-qa-8k views-ports-8k`` rebuilt the set and its slack run in 6 minutes. The QA passed 54 of 54 figures, the largest difference -0.111 ns for ``clk_core`` setup in ``func`` at the slow corner (+0.626 ns in the views against +0.737 ns), and the port comparison passed at all three corners, with the model's slack less sign-off's from -0.067 to +0.008 ns for input setup, +0.002 to +0.070 ns for input hold, +0.018 to +0.074 ns for output setup and -0.062 to -0.019 ns for output hold. The integration notes carry these figures.

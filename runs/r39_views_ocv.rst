R39: timing models with sign-off's derates
==========================================

Release 1.3 hands over Liberty models without OCV. ``flow/views.mk`` stripped the ``set_timing_derate`` lines from the ``func`` SDC before ``write_timing_model``, on the reasoning that the chip applies its own derates to the model's arcs. That holds for the delay arcs to the outputs, but the chip's cell and net derates do not scale a model's setup and hold checks, and those checks hold the block's own clock tree to the capturing register. The port comparison of release 1.3 put the core and ingress inputs 0.23 to 0.41 ns optimistic against sign-off at the slow corner, and 0.314 ns of the 0.356 ns left at the grade's ``clcw_data``.

Change
------

The model SDC now keeps the mode's derates (5% early and late, cells and nets) and drops only the driving cell. We first tried this by hand on the grade's slow corner, with the same session as ``flow/views.tcl`` and the derate lines kept, and the writer took them. Only the check arcs moved. The setup and hold tables rose by 0.04 to 0.25 ns (more pessimistic), as did the minimum pulse width and the minimum period, while every ``rising_edge`` arc to an output and the clock-tree latency arcs stayed exactly as before. For ``clcw_valid`` against ``clk_core``, first table entry:

.. code-block:: text

   hold_rising   rise_constraint  2.02687 -> 2.19437
   setup_rising  rise_constraint -1.94942 -> -1.78192
   minimum_period clk_core        6.52290 -> 6.84166

``checks/views_ports.tcl`` compared the models against a wrapper timed without any derate, with the reference register's latency placed at sign-off's midway figure. Sign-off times that register's clock path late on a max path and early on a min path, with no common-path credit (seen in a full clock report of the grade's views: 3.053 ns for setup and 2.762 ns for hold at ``u_seg.centre_prev[41]``, 0.000 ns of reconvergence pessimism). The wrapper now keeps the SDC's derates, which scale the model's output arcs as the chip's would, and moves the reference latency the way sign-off does. The check also judges each port group against the views QA's bound (2% of the clock's period, optimism only), runs at all three corners, and covers every set (``make views-ports``). ``make views-ports-cases`` writes the frozen set's slow model again without derates, and the check fails on it:

.. code-block:: text

   caught views_ports_underated: FAIL views-ports slow_1p08V_125C: clcw_data hold is 0.193 ns optimistic, over 0.168 ns

Results
-------

All 15 ``make views-ports`` cases passed (five sets, three corners, 17 port groups each). The table gives the range over the core and ingress inputs (``clcw_*``, ``tx_pull``, ``srcK_*``) at the slow corner, model slack less sign-off's, so a positive figure is optimistic. The 1.3 comparison is the old script on the release 1.3 models. Before and after are the new script on the release 1.3 models and on this run's.

.. list-table:: Core and ingress inputs, slow corner (ns)
   :header-rows: 1

   * - Set
     - Setup, 1.3 comparison
     - Hold, 1.3 comparison
     - Setup, before
     - Hold, before
     - Setup, after
     - Hold, after
   * - frozen
     - +0.228 to +0.292
     - +0.329 to +0.349
     - +0.098 to +0.142
     - +0.193 to +0.214
     - -0.070 to -0.030
     - +0.032 to +0.058
   * - ECO
     - +0.247 to +0.303
     - +0.339 to +0.369
     - +0.111 to +0.145
     - +0.193 to +0.224
     - -0.072 to -0.035
     - +0.034 to +0.065
   * - re-implementation
     - +0.265 to +0.291
     - +0.322 to +0.355
     - +0.122 to +0.143
     - +0.185 to +0.212
     - -0.046 to -0.022
     - +0.039 to +0.050
   * - spare level
     - +0.229 to +0.414
     - +0.311 to +0.360
     - +0.096 to +0.251
     - +0.178 to +0.212
     - -0.081 to +0.082
     - +0.039 to +0.053
   * - 143.75 MHz grade
     - +0.251 to +0.314
     - +0.331 to +0.393
     - +0.101 to +0.159
     - +0.190 to +0.244
     - -0.074 to -0.023
     - +0.033 to +0.071

Measured the new way, the release 1.3 models fail at the slow corner in every set (hold at the core inputs, and ``clcw_data`` setup in the spare and grade sets), and the grade's and spare level's models fail at the typical corner too. The rest of the 1.3 figure, 0.13 to 0.15 ns, was 5% of the reference register's latency, which the old wrapper left out. A few arcs of the grade's slow model, with sign-off's slack beside them (1.3 comparison with the 1.3 model, the new comparison with the 1.3 model, the new comparison with this run's model):

.. list-table:: Grade, slow corner, worst slack of the group (ns)
   :header-rows: 1

   * - Arc
     - Sign-off
     - 1.3 model, 1.3 comparison
     - 1.3 model, new comparison
     - New model, new comparison
   * - ``clcw_data`` setup
     - +0.356
     - +0.670
     - +0.515
     - +0.333
   * - ``clcw_data`` hold
     - +0.353
     - +0.694
     - +0.545
     - +0.386
   * - ``tx_pull`` hold
     - +0.333
     - +0.726
     - +0.577
     - +0.404
   * - ``srcK_data`` hold
     - +0.274
     - +0.614
     - +0.474
     - +0.319
   * - ``tx_data`` setup
     - +2.344
     - +2.439
     - +2.393
     - +2.393

Over all corners the outputs stay within 0.089 ns of sign-off (setup slightly optimistic, hold slightly pessimistic) and the inputs' hold within 0.071 ns. Two figures stand apart. The re-implementation's ``srcK_eop`` setup at the fast corner is 0.228 ns pessimistic, beyond the bound but on the safe side, and was already 0.161 ns pessimistic without derates. The spare level's ``clcw_data`` setup at the slow corner is 0.082 ns optimistic, the path that the views QA also finds optimistic on that set.

The minimum period on each model's ``clk_core`` pin rose by 0.32 to 0.50 ns at the slow corner and now lies 0.32 to 0.33 ns above the period that sign-off's worst ``clk_core`` path needs without uncertainty. On the grade's views the derated worst slack is +0.16 ns with common-path credit and -0.13 ns without it, which puts the need at 6.877 ns against the model's 6.842 ns, so the writer gives no such credit. Every model stays under its period, the ECO set's closest (8.263 ns against 8.421 ns).

The views QA passed all 30 cases with the same largest differences as R37. It reads each set's netlist, SPEF and SDC, not the models. ``make views-qa-cases`` and ``make views-qa-spare-cases`` still caught their four bad inputs.

Commands
--------

Run on main from ``9ba1bd4`` to ``bd1da57`` (the commits in between touch no input of the views), with the changes of this record, at four threads.

- ``make views``, before the change: rebuilt the models, SDC and SPEF of the frozen, ECO, re-implementation and spare sets, whose stamps were older than the last change to ``flow/views.mk``, in 117 s. It also synthesized the re-implementation and the grade again, and their layout steps then found their inputs unchanged.
- ``make views-ports-<set>`` for the five sets with the old script: the 1.3 comparison above.
- ``checks/views_ports.tcl`` of this run on copies of the release 1.3 models: the "before" columns.
- ``make views`` after the change: all five sets, 15 models with their SPEF, SDC and spare lists, in 133 s. Over all sets and corners the check tables rose by 0.01 to 0.26 ns, and no delay arc changed.
- ``make views-ports``: 15 passed, 33 s. ``make views-ports-cases``: caught, 9 s.
- ``make views-qa``: 30 passed, 578 s, with the five sign-off slack runs cached.
- ``make views-qa-cases``, ``make views-qa-spare-cases``: four caught.
- A comment change in ``flow/views.mk`` rebuilt all five sets once more (about 3 minutes by the files' times). ``make views-ports`` gave the same figures, and ``make views-qa`` passed its 30 cases again with the same figures (640 s). ``make views-ports-cases`` still caught the underated model.
- ``make views`` at the end: every step's inputs unchanged, 10 s.

Not checked
-----------

- Only the ``func`` mode has models, as before.
- No chip-level timing was run with the models, so the claim that a chip's plain cell and net derates scale the output arcs and leave the checks alone rests on OpenSTA's wrapper run above. A chip that also sets ``-cell_check`` derates on the block's instance counts the block's OCV twice.
- Why the re-implementation's ``srcK_eop`` setup arc is pessimistic at the fast corner was not worked out.

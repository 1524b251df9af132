R43: five RTL faults mended, every level laid out and signed off again
======================================================================

Five faults of the RTL were found against the specification, the interface specification and the two-port SRAM datasheet. They sat in ``rtl/`` and in the same code of the grade's and the derivative's patches, so every level carried them. This record gives each fault, its mend and the directed run that shows it, then the new layouts of all seven levels and their whole sign-offs.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Fault
     - Cause
     - Mend
   * - Fill readiness dropped and the fill timer restarted at every new packet end
     - ``vcm_vc_buffer`` counted a complete packet only at the newest or second-newest end. When a new end became visible, the second-newest was not yet covered by the delayed word pointer, so for a few core cycles no packet counted as complete, ``ready_fill`` fell and the timer and its prescaler restarted.
     - The buffer keeps the newest end that it has seen complete until the start moves or the VC is flushed, and plans the fill frame up to it.
   * - An end 4,096 to 4,100 bytes past the committed start was popped and lost, and a later FHP skipped a packet start
     - The walker popped an entry when ``(S - entry) mod 8,192`` was below 4,096, while an end can lie up to 4,100 bytes past ``S`` (8,196 in the derivative).
     - The walker pops only entries less than 2,048 bytes behind ``S``; it runs only while the VC is not ready, so no entry lies more than one zone behind.
   * - A register access in flight at ``rst_core_n`` was acknowledged with a cleared word, or a write answered during the reset was performed again after ``reg_ack``
     - The core reset cleared ``u_regs.rdata_xs`` and ``u_regs.ack_xs`` at once, while the register port's synchronizer still showed the acknowledge for up to two ``clk_reg`` edges. The request stayed high through the reset, so the core performed the answered access again.
     - The read holding register has no reset and its clock gate stays shut in reset. The register port raises ``done_xs`` when it answers, and the core performs a request only while its synchronized done flag is low.
   * - The buffer macros were read on port B at words that port A could be writing
     - Every frame read ``FRAME_WORDS`` words from its first word, whatever the plan held, so a new frame from ``S = 0`` read word 126 and a fill frame read across the open packet.
     - Each read cycle enables the macros only for words below the published word pointer as it stands when the frame's reads start.
   * - ``rst_ingress_n`` cleared the write port at the macro pins asynchronously
     - ``vcm_ingress`` cleared ``wr_en``, ``wr_ptr`` and ``wr_data`` with the ingress reset, and they drive port A directly.
     - The three are registers without an asynchronous clear, and the pointer clears one cycle after flush from a registered copy of it.

A first mend of the register fault dropped the request to the core at the answer. It shortened the release from five ``clk_reg`` edges to three and so moved the locked bench's timeline: in the grade's ``reset_core`` run at 6.956 ns a core reset then fell in the same time step as a core edge (821,991.220 ns), and the bench sampled ``tx_valid`` ahead of the reset's asynchronous clear (``BENCH FAIL: tx_valid or tx_sof high during a core reset``). With the done flag the port's timing is that of the released RTL again, and the run passes. The bench's sampling at a reset that coincides with a clock edge stays as it is; it is listed among the weaknesses in the README.

Directed runs
-------------

``make directed-sim`` runs 72 cases: five readiness cases, five reset cases and 14 collision cases (the locked bench's twelve runs with a checker bound into every buffer macro, and two directed cases) on the block at 8.421 ns, the grade at 6.956 ns and the derivative at 8.421 ns. On the RTL before the mends they failed as follows (block unless named):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Before the mends
   * - ``fill_timer_3``
     - first frame of VC 1 1,407 core cycles after its first packet was complete, bound 576; 1,662 in the grade
   * - ``fill_strobe``
     - an idle frame for strobes 9 and 10 core cycles after the last packet end (10 in the grade)
   * - ``far_end_fill``
     - FHP 0x010E, expected 0x0046; 0x0152 against 0x008A in the derivative
   * - ``far_end_long``
     - FHP 0xFFFF, expected 0x0046
   * - ``core_reset_read_id``
     - 96 of 577 trials acknowledged with 0x0000_0000, each with ``reg_ack`` rising during the reset
   * - ``core_reset_write_ocf``
     - 73 of 577 trials performed the write again after ``reg_ack`` (75 in the grade)
   * - ``ingress_reset_write_port``
     - the write pins of the buffer macros changed 544 times away from a ``clk_ingress`` edge
   * - ``frame_mix`` with the collision checker
     - 20 words read and written within 10 ns, the closest 0.286 ns apart (``u_vc3``, word 239)
   * - ``new_frame_word_126``, ``fill_open_packet``
     - 16 and 102 such pairs

On the mended RTL all 72 pass. ``make directed-faults`` takes each mend back out of a copy of ``rtl/`` (``tests/cases/unmend_*.patch``) and requires its case to fail with the message above; all six are caught, and so is the mutant below.

The locked bench passes all its runs on the three mended RTL copies. The sign-off command's mutant check passes on each, with survivors besides the two known ones (a bit of ``u_out.frame_owed`` and ``!in_valid`` in ``u_ingress3.waiting``):

- ``u_vc0.tail2_complete`` stuck at 0 in the new kept-end logic (block, grade, derivative). The locked bench does not see it. ``fill_timer_3`` does: frames of VC 1 up to 640 core cycles apart against the bound of 613 (``tests/cases/mutant_tail2_complete.patch`` in ``make directed-faults``).
- ``u_vc2.u_end_fifo.u_rd_sync.stage`` never reset (block, derivative). The stage is clocked through the ingress reset and takes the core's release code, and the ingress side stays in wait until the flush handshake has run, by which time all four stages hold the current code. No port shows the difference.

The depth runs at ``END_FIFO_DEPTH`` 16 and 32 pass on the block and the grade with 100% line rate. On the derivative the registers run at depth 32 still reads ``FILL_COUNT`` 6 against the bench model's 5, the listed miss of R41, and every other run passes. The directed replay runs give R41's figures.

Layouts
-------

Every level was synthesized and laid out again from the mended RTL with the flow of R42. Five of them needed changes of their own before they signed off, each found in a check of the first layout:

- Spare level: setup came to +0.903 ns on the end-FIFO walker against the level's goal of +1.0 ns, with the repair margin at 0.01 ns. Setup repair now works up to the goal (``setup_margin`` 1.0 ns in ``spare/settings.tcl``); the grade and the derivative keep 0.01 ns in their own settings.
- Spare level: its own clock check read 319.2 ps of ``clk_ingress`` skew at the slow corner against 300 ps. The latest flops (``u_vc0.u_end_fifo.u_rd_sync``) sat on a leaf driven by ``sg13g2_buf_2`` that also carried ``spare_i05``'s clock tap, 143 um away. A leaf driver that takes a tap is now sized to ``sg13g2_buf_4`` in the spare level too, as the grade and the derivative already did; three drivers were resized, and the skew is 239.5 ps.
- Re-implementation: power read 40.906 mW against its goal of 39.804 mW (setup +0.684 ns against +0.223 ns). With power recovery after the clock tree, as in the derivative, it read 40.820 mW; with 8-drive buffers also kept out of the clock leaves, as in the spare level, 39.313 mW in a slack-and-power run (clock power 10.94 to 9.39 mW).
- Derivative: the own check read 792,648 um2 of logic against the goal of 784,780 um2 (R41: 779,639), with power 40.873 mW against 42.679 mW. Its RTL patch now takes the mends with less logic (the kept end's distance from the plan's data length, and the reads stopped at the word past the frame's last data byte), and its synthesis gives power no weight: 590,937 to 581,982 um2 of synthesized standard cells, and 782,919 um2 in the own check.
- Metal-only trial: on the spare level's first new layout the trial's bit lay some 600 um of new wire from ``spare_i04`` (setup -0.721 ns from ``u_regs.ack_xs``). With ``spare_i06``, 37 um away, timing met, but the rebuilt bit failed sign-off's RTL check (``1 of 6986 registers' next states differ from the RTL: fill_timeout``): the script takes the write and address terms from the two AND inputs of the bit's clock-gate enable cell, and the new layout's logic rebuilding had left that cell with other inputs. The trial leaves the build and runs at ``701fa1d``.

The frozen design, the ECO on its new database and the grade needed no change.

Sign-off
--------

Each of the six levels ran ``signoff run`` whole, with the kit's extra DRC rules, three checks at a time, and wrote its figures to ``runs/signoff.csv`` (``--record``). The runs went three to five at once, and three runs were stopped to keep the machine's memory clear (the ECO twice, the trial once). The final runs came after these: the spare level's second (its first passed sign-off but missed its own clock check), the re-implementation's second (its first missed the power goal), the ECO's fourth (its third missed the cell bounds), and the derivative's third (its first missed its own logic-area check and its second its own clock check). Each level's own checks ran after its sign-off.

.. list-table:: Whole sign-offs of R43 (slow corner setup in ``func``, fast corner hold, typical corner power)
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - IR drop
     - Cells after synthesis
     - Standard-cell area (um2)
   * - ``dabke_vcm``
     - SIGNOFF PASS
     - +0.891
     - +0.060
     - 39.428
     - 0.35%
     - 25,120
     - 742,456
   * - ``dabke_vcm_eco``
     - SIGNOFF PASS
     - +0.420
     - +0.042
     - 40.610
     - 0.26%
     - 39,158
     - 832,944
   * - ``dabke_vcm_kit2``
     - SIGNOFF PASS
     - +0.551
     - +0.050
     - 39.313
     - 0.20%
     - 30,436
     - 757,410
   * - ``dabke_vcm_spare``
     - SIGNOFF PASS
     - +1.420
     - +0.034
     - 39.784
     - 0.18%
     - 30,436
     - 772,069
   * - ``dabke_vcm_fast``
     - SIGNOFF PASS
     - +0.201
     - +0.041
     - 47.504
     - 0.20%
     - 30,883
     - 775,095
   * - ``dabke_vcm_8k``
     - SIGNOFF PASS
     - +0.285
     - +0.028
     - 40.124
     - 0.11%
     - 31,705
     - 797,850

The verdict lines of the six runs, with the level's own checks (``make signoff-level-LEVEL`` with ``--record``, three checks at a time):

.. code-block:: text

   frozen: SIGNOFF PASS dabke_vcm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record; own checks: 8 passed, 0 failed
   eco: SIGNOFF PASS dabke_vcm_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record; own checks: 8 passed, 0 failed
   kit2: SIGNOFF PASS dabke_vcm_kit2: 29 passed; not applicable: lock, rebuilt, levels, faults, record; own checks: 12 passed, 0 failed
   spare: SIGNOFF PASS dabke_vcm_spare: 29 passed; not applicable: lock, rebuilt, levels, faults, record; own checks: 16 passed, 0 failed
   fast: SIGNOFF PASS dabke_vcm_fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record; own checks: 17 passed, 0 failed
   8k: SIGNOFF PASS dabke_vcm_8k: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record; own checks: 16 passed, 0 failed

The ECO added 22,885 cells, removed 8,204 and resized 507 (goals 24,242, 8,204 and 1,000).

Reproduction and CI
-------------------

A fresh clone of the final tree built the frozen design, the ECO, the re-implementation, the spare level, the grade and the derivative (``make gds eco kit2 spare fast 8k``, 7 minutes) to DEFs byte for byte those that signed off:

.. list-table::
   :header-rows: 1

   * - Level
     - DEF sha256 (first 12)
   * - ``dabke_vcm``
     - ``25abb659063d``
   * - ``dabke_vcm_eco``
     - ``b21070f85cff``
   * - ``dabke_vcm_kit2``
     - ``7ec6f059233a``
   * - ``dabke_vcm_spare``
     - ``2cdfab786a8d``
   * - ``dabke_vcm_fast``
     - ``2e5e33319d99``
   * - ``dabke_vcm_8k``
     - ``2e467b702a87``

``make views`` built the six view sets from these layouts, and the views QA (``make views-qa-frozen`` and its kin) passed 36 of 36 cases:

.. list-table::
   :header-rows: 1

   * - Set
     - Cases
     - Largest difference, views less sign-off
   * - ``dabke_vcm``
     - 6 of 6
     - -0.066 ns (func slow_1p08V_125C setup)
   * - ``dabke_vcm_fast``
     - 6 of 6
     - +0.114 ns (shift typ_1p20V_25C setup)
   * - ``dabke_vcm_spare``
     - 6 of 6
     - +0.123 ns (func fast_1p32V_m40C setup)
   * - ``dabke_vcm_eco``
     - 6 of 6
     - -0.063 ns (func slow_1p08V_125C setup)
   * - ``dabke_vcm_kit2``
     - 6 of 6
     - -0.066 ns (func slow_1p08V_125C setup)
   * - ``dabke_vcm_8k``
     - 6 of 6
     - -0.077 ns (func slow_1p08V_125C setup)

CI (``.ci/run``) passed 41 of 41 steps in 695 s on a fresh clone of ``e673c8c``, which holds the final code, beside the derivative's last sign-off; an earlier fresh clone of ``731bd61`` passed 41 of 41 in 866 s.

Not run again on R43's layouts: the port comparison of the timing models (``make views-ports``), ``make signoff`` and ``make release`` as a whole, the grade's re-timing and power baseline of the spare layout, the re-implementation's power goal from the frozen layout (``make kit2-power-frozen`` gave 39.985 mW on the new frozen layout, against 39.498 mW for R12's, and the goal stays that of R19), and the derivative's power estimate, whose goal stays that of R38.

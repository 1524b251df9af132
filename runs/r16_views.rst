R16: hand-off views and their QA
================================

Two faults were found in the frozen release's views by reading ``flow/views.tcl`` and the view rules at commit ``f3c09d6``. Both are fixed at their cause, and a QA run shows the result.

- Corner RC. Every corner's SPEF and timing model came from the kit's nominal extraction rules, while sign-off times the slow corner with 1.12 times the capacitance and the fast corner with 0.88 times. The slow model and SPEF were therefore more optimistic than the block's own sign-off. Each corner is now extracted with rules whose capacitance is scaled by sign-off's factor for it (``eco/kit_update.py --scale-rules``), in a session that holds that corner alone (commit ``bf8d690``).
- SDC. The views held one SDC copied from the flow, and the project's constraints source a procedure of the sign-off command for the mean clock arrival. The views now hold one SDC per mode, read on the routed design and written back with plain ``-reference_pin`` register pins, so a plain timer reads them with nothing else (commit ``bf8d690``).

``make views`` now builds two sets, ``build/views/dabke_vcm/`` from the frozen database with the installed kit, and ``build/views/dabke_vcm_eco/`` from the ECO database with the kit update.

QA
--

``make views-qa`` loads each set's netlist, SPEF, mode SDC and Liberty in a fresh ``sta`` session and compares the worst setup and hold slack per clock with a sign-off slack run of the same layout, at every mode and corner. Each figure must lie within 2% of its clock's period.

.. code-block:: text

   views-qa func slow_1p08V_125C setup clk_core    views +1.057 sign-off +1.134 difference -0.078 limit 0.168 within
   views-qa func slow_1p08V_125C hold  worst       views +0.220 sign-off +0.227 difference -0.007 limit 0.200 within
   PASS views-qa func slow_1p08V_125C: 9 slack figures within 2.0% of the period of sign-off's

.. list-table::
   :header-rows: 1

   * - Set
     - Commit
     - Figures
     - Largest difference
   * - frozen (R12 layout)
     - ``d9ebcb9``
     - 51 of 51 within 2%
     - -0.078 ns, ``clk_core`` setup, ``func``, slow (0.9% of the period)
   * - ECO (R15 layout)
     - ``d9ebcb9``
     - 51 of 51 within 2%
     - -0.065 ns, ``clk_core`` setup, ``func``, slow (0.8% of the period)

The views read about 2% more wire capacitance than sign-off's extraction (486.5 against 476.6 pF at the slow corner on the frozen set), which keeps them slightly pessimistic for setup.

``make views-qa-cases`` cuts the slow SPEF to half its nets at a net boundary, which a timer reads without an error. The QA then fails:

.. code-block:: text

   FAIL views-qa func slow_1p08V_125C: 17558 loaded nets have no parasitics and 0 are partly annotated in build/viewsqa/cases/truncated.spef
   FAIL views-qa func slow_1p08V_125C: setup slack of clk_core differs from sign-off's by +0.282 ns, over 0.168 ns

Timing models at the ports
--------------------------

``make views-ports`` times the slow model as one instance under a wrapper with the block's ports, with each port delay placed at sign-off's latency of its reference register, and compares the worst slack of each port group with sign-off's port paths at the slow corner (``func``, model minus sign-off):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, frozen
     - Hold, frozen
     - Setup, ECO
     - Hold, ECO
   * - core and ingress inputs
     - +0.23 to +0.29 ns
     - +0.33 to +0.35 ns
     - +0.25 to +0.30 ns
     - +0.34 to +0.37 ns
   * - register-port inputs
     - +0.06 to +0.09 ns
     - +0.08 to +0.09 ns
     - +0.07 to +0.10 ns
     - +0.08 to +0.09 ns
   * - outputs
     - +0.08 to +0.11 ns
     - -0.03 to +0.05 ns
     - +0.05 to +0.12 ns
     - -0.03 to +0.04 ns

At the inputs of the fast clocks the model is optimistic by sign-off's 5% OCV on the two clock latencies of the path, about 2.7 ns each at this corner, which the model does not carry. The integration notes tell the chip team to apply its own OCV there.

Not checked: the QA compares slack only, not the LEF, GDS and pin order against each other, and the models are compared with sign-off at the slow corner only.

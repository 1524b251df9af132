# SIMULATOR RUNS OF THE OWN SIGN-OFF CHECKS
# Four states from an unknown start. Netlists run on the kit's cell models
# with their timing blocks off, and the SRAM models in their functional view.
CHECKS_SIM := poppy sim --threads 4 --build-threads 4 --seed 1 -nospecify -DFUNCTIONAL
checks_sim = $(CHECKS_SIM) --top $(1)

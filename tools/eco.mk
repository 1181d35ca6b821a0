# Simulator runs of the release 1.2 ECO, from the patched copy as the project's root

# One four-state run of a bench, with its file list relative to the copy: $(call eco_simulate,TOP,LIST,PLUSARGS,LOG)
eco_simulate = (cd $(ECO_SRC) && poppy sim -f $(CURDIR)/$(2) --top $(1) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	--timescale 1ns/1ps $(3) +period_ns=$(SIM_PERIOD) > $(CURDIR)/$(4) 2>&1)

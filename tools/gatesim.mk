GATESIM_THREADS ?= 4
GATESIM_SEED ?= 1
GATESIM_PLUSARGS ?=

# Gate-level runs of the own checks: four states, the kit's cell models, no timing.
.PHONY: gate-sim
gate-sim:
	cd $(GATESIM_WORK) && poppy sim -f $(GATESIM_FILELIST) --top $(GATESIM_TOP) -nospecify \
	  --timescale 1ns/1ps --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) \
	  --cache $(GATESIM_WORK)/cache --seed $(GATESIM_SEED) $(GATESIM_PLUSARGS) > $(GATESIM_LOG) 2>&1

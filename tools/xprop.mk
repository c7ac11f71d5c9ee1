XPROP_THREADS ?= 2
XPROP_SEED ?= 1

.PHONY: xprop-sim
xprop-sim:
	cd $(XPROP_WORK) && poppy sim -f $(XPROP_FILELIST) --top $(XPROP_TOP) -nospecify \
	  --timescale 1ns/1ps --threads $(XPROP_THREADS) --build-threads $(XPROP_THREADS) \
	  --seed $(XPROP_SEED) > $(XPROP_LOG) 2>&1

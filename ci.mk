# CONTINUOUS INTEGRATION
# The function checks and the implementation steps share nothing, so they run side by side (make -j3 ci). Every
# sign-off run with --only gets its own folder, because a run empties its folder first.
SIGNOFF_CONFIG := signoff/sheathbill_pb.toml
SIGNOFF_CORES ?= 4

.PHONY: ci ci-function ci-implementation ci-apb
ci: ci-function ci-implementation ci-apb

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out build/signoff/ci_function

# Synthesis, the layout through global placement and scan stitching with its floorplan check, the proof of the
# stitched netlist against the RTL, and the early sign-off of the stitched design.
ci-implementation:
	$(MAKE) synth
	$(MAKE) ci-layout
	$(MAKE) equiv-placed PLACED_NETLIST=$(RESULTS_DIR)/scan_stitch.v
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/scan_stitch.def -j $(SIGNOFF_CORES) \
		--out build/signoff/ci_early

# The bench's APB test over four clk periods, two seeds each (tb/apb_runs.py).
ci-apb:
	$(MAKE) apb-runs APB_SEEDS=1-2 APB_JOBS=2

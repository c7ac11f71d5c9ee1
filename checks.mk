OWN_DIR ?= build/own_checks
FINAL_DEF := $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN_NAME).v
SYNTH_RESULT := $(SYNTH_DIR)/$(DESIGN_NAME).v
CHAIN_REPORT := $(REPORTS_DIR)/scan_chains.txt
MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
CLOCK_MODES := func shift
CLOCK_PROCESSES := SS TT FF

OWN_CHECKS := own-floorplan own-base own-xprop-reset own-slvt-share scan-shift clock-report utilization lookup-latency own-spare-reach

.PHONY: signoff-own own-floorplan own-base own-xprop-reset own-slvt-share

# OWN CHECKS ON THE FINAL LAYOUT
# Every check runs, whatever the others give, and the target fails if one of them failed or could not run.
signoff-own:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/summary.txt
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(OWN_DIR)/$$check.log 2>&1; then status=pass; \
	  else status=FAIL; failed=1; fi; \
	  grep -E "FAIL|PASS|passed|insertion|worst clock slew|utilization|^(\w+: [0-9]|outline|synthesized|scan:)" \
	    $(OWN_DIR)/$$check.log | head -30 | sed "s/^/  /"; \
	  printf "%-16s %-5s %5d s\n" $$check $$status $$(( $$(date +%s) - start )) | tee -a $(OWN_DIR)/summary.txt; \
	done; \
	echo "own checks on $(FINAL_DEF) and $(FINAL_NETLIST):"; cat $(OWN_DIR)/summary.txt; \
	test $$failed -eq 0

# The floorplan check is run here without the layout's own rule, so that no stage of the flow is rebuilt.
own-floorplan:
	@mkdir -p $(OWN_DIR)
	CHECK_DEF=$(FINAL_DEF) openroad -no_splash -exit checks/floorplan_check.tcl > $(OWN_DIR)/floorplan_check.run.log 2>&1; \
		status=$$?; grep -v "^\[INFO" $(OWN_DIR)/floorplan_check.run.log | tail -30; test $$status -eq 0

# BASE LAYOUT
# The outline, rows, pins, abstract pins and pin-order file of release 1.5 must stay, and the macros must sit where
# the release 1.6 floorplan fixed them. The power grid is compared by neither reference. make signoff writes the
# abstract in its views stage and doc/pin_order.txt from the final DEF before the own checks run, so both come from
# the layout under check. Both comparisons run whatever the first gives. No stage is named as a prerequisite, so
# that a planted DEF rebuilds nothing.
BASE_REFERENCE := checks/base_release_1_5.txt
BASE_SECTIONS := outline,rows,pins,abstract,pin order
MACRO_REFERENCE := checks/macros_release_1_6.txt
own-base:
	@failed=0; \
	$(PYTHON_EXE) checks/base_layout.py $(FINAL_DEF) --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef --pin-order doc/pin_order.txt \
		--reference $(BASE_REFERENCE) --sections "$(BASE_SECTIONS)" || failed=1; \
	$(PYTHON_EXE) checks/base_layout.py $(FINAL_DEF) --reference $(MACRO_REFERENCE) --sections macros || failed=1; \
	test $$failed -eq 0

own-xprop-reset:
	$(PYTHON_EXE) checks/xprop_reset.py $(FINAL_NETLIST) --work $(OWN_DIR)/xprop_reset --models $(MACRO_MODELS)

own-slvt-share:
	$(PYTHON_EXE) checks/slvt_share.py $(FINAL_NETLIST)

# SCAN SHIFT
.PHONY: scan-shift
scan-shift:
	$(PYTHON_EXE) checks/scan_shift.py $(FINAL_NETLIST) --chains $(CHAIN_REPORT) --work $(OWN_DIR)/scan_shift \
		--models $(MACRO_MODELS)

# CLOCK TREE
# One session for each mode and corner, the three corners of a mode side by side on one thread each. The kit has
# one set of extraction rules, so the typical corner reads the slow corner's parasitics.
.PHONY: clock-report
clock-report:
	@mkdir -p $(OWN_DIR)/clock
	@failed=0; \
	for mode in $(CLOCK_MODES); do \
	  pids=""; \
	  for process in $(CLOCK_PROCESSES); do \
	    case $$process in FF) spef=$(FINAL_DIR)/$(DESIGN_NAME)_fast.spef ;; *) spef=$(FINAL_DIR)/$(DESIGN_NAME)_slow.spef ;; esac; \
	    CLOCK_MODE=$$mode CLOCK_PROCESS=$$process CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$$spef CLOCK_SDC=constraints/$$mode.sdc \
	      CLOCK_REPORT=$(OWN_DIR)/clock/$${mode}_$$process.txt \
	      openroad -no_splash -threads 1 -exit checks/clock_report.tcl > $(OWN_DIR)/clock/$${mode}_$$process.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || failed=1; done; \
	  for process in $(CLOCK_PROCESSES); do \
	    log=$(OWN_DIR)/clock/$${mode}_$$process.log; \
	    grep -E "^(clock |worst|FAIL|note|Error)" $$log | sed "s/^/$$mode $$process: /"; \
	    grep -q "^clock report $$mode $$process: passed" $$log || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0

# UTILIZATION
.PHONY: utilization
utilization:
	@mkdir -p $(OWN_DIR)
	UTILIZATION_DEF=$(FINAL_DEF) UTILIZATION_SYNTH=$(SYNTH_RESULT) openroad -no_splash -threads 1 -exit \
		checks/utilization.tcl > $(OWN_DIR)/utilization.run.log 2>&1; \
		status=$$?; grep -v "^\[INFO" $(OWN_DIR)/utilization.run.log; test $$status -eq 0

# LOOKUP LATENCY
# The testbench's workload run on the final netlist. The bench itself fails on any uncontended lookup over the
# limit, and the largest latency is kept in the work folder.
.PHONY: lookup-latency
lookup-latency:
	$(PYTHON_EXE) checks/lookup_latency.py $(FINAL_NETLIST) --work $(OWN_DIR)/lookup_latency

# SPARE CELLS
# Every register must have a spare of each kind within the reach (um, Manhattan, between cell centres), every
# spare input but the flops' clock pins must be on its cluster's tie net, and the flops' clock pins on nets that
# clock registers. On an ECO layout (SPARE_ECO=1) every input of a used spare must be on a driven net instead, and
# the registers left beyond the reach of an unused spare are listed in $(OWN_DIR)/spare_beyond.txt.
SPARE_REACH ?= 40
SPARE_FLOP_CLOCK ?= clock
SPARE_ECO ?=
SPARE_OPTIONS = --reach $(SPARE_REACH) --flop-clock $(SPARE_FLOP_CLOCK) \
	$(if $(SPARE_ECO),--eco --beyond $(OWN_DIR)/spare_beyond.txt)
.PHONY: own-spare-reach
own-spare-reach:
	$(PYTHON_EXE) checks/spare_reach.py $(FINAL_DEF) --lef $(GDS_LEFS) $(SPARE_OPTIONS)

# GDS LAYERS
# The final GDS against the GDS of a release, layer by layer. Every base layer (below M1, with the local interconnect
# and V0) and every layer of GDS_FROZEN must be unchanged. The table goes to $(OWN_DIR)/gds_layers.txt.
GDS_RELEASED ?=
GDS_CHANGED ?= $(FINAL_DIR)/$(DESIGN_NAME).gds
GDS_FROZEN ?=
.PHONY: gds-layers
gds-layers:
	@test -n "$(GDS_RELEASED)" || { echo "give GDS_RELEASED, the GDS of the release that the layout changes"; exit 1; }
	@mkdir -p $(OWN_DIR)
	$(PYTHON_EXE) checks/gds_layers.py $(GDS_RELEASED) $(GDS_CHANGED) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(if $(GDS_FROZEN),--frozen $(GDS_FROZEN)) --out $(OWN_DIR)/gds_layers.txt

SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
SIZE_EPOCHS ?= 4 8 16
PLACED_NETLIST ?= build/flow/final/sheathbill_pb.v

SYNTH_TOP := sheathbill_pb
SYNTH_RTL := rtl/pb_pkg.sv $(filter-out rtl/pb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_INPUTS := $(SYNTH_RTL) $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl tools/synth.tcl
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
EQUIV_DIR := $(SYNTH_DIR)/equiv
EQUIV_PLACED_DIR := $(SYNTH_DIR)/equiv_placed

.PHONY: synth synth-sizes equiv equiv-placed FORCE
.PRECIOUS: $(SYNTH_DIR)/epochs%/synth.sha256 $(SYNTH_DIR)/epochs%/$(SYNTH_TOP).v

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/size.rst
synth-sizes: $(SYNTH_DIR)/sizes.rst
equiv: $(EQUIV_DIR)/pass
equiv-placed: $(EQUIV_PLACED_DIR)/pass

# CONTENT STAMPS
# A stamp is rewritten only when the sums of its inputs change, so a checkout or a touch that leaves the content
# alone does not start a run. Arguments: files, then further words that count (tool version, parameters).
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); gatesyn --version; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/synth.sha256: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),default parameters)

$(SYNTH_DIR)/rtl.sha256: FORCE
	$(call write_stamp,$(SYNTH_RTL),reference)

$(SYNTH_DIR)/epochs%/synth.sha256: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),EPOCHS=$*)

# SYNTHESIS
# The run writes liberty.txt, the libraries that it read, which the reference and the equivalence job take too.
$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sha256
	rm -f $@
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl out=$(SYNTH_DIR) \
		threads=$(SYNTH_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-04[0-6]" $(SYNTH_DIR)/synth.log

# Counts, and the SLVT share held to 25% of the cells.
$(SYNTH_DIR)/size.rst: $(SYNTH_NETLIST) tools/sizes.py
	python3 tools/sizes.py $(SYNTH_DIR) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# SIZING RUNS
$(SYNTH_DIR)/epochs%/$(SYNTH_TOP).v: $(SYNTH_DIR)/epochs%/synth.sha256
	rm -f $@
	gatesyn --run-record $(@D)/synth.run.json tools/synth.tcl out=$(@D) threads=$(SYNTH_THREADS) \
		epochs=$* > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(SYNTH_DIR)/sizes.rst: $(foreach epochs,$(SIZE_EPOCHS),$(SYNTH_DIR)/epochs$(epochs)/$(SYNTH_TOP).v) tools/sizes.py
	python3 tools/sizes.py $(foreach epochs,$(SIZE_EPOCHS),$(SYNTH_DIR)/epochs$(epochs)) > $@
	cat $@

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs copied one level below. Only exit 0 is a proof. An undriven net of the RTL reads as x in the reference and
# leaves the proof open after the whole budget, so it stops the job at once.
$(EQUIV_DIR)/in/ref.v: $(SYNTH_DIR)/rtl.sha256 $(SYNTH_NETLIST)
	mkdir -p $(@D)
	gatesyn ref --top $(SYNTH_TOP) $$(sed 's/^/--lib /' $(SYNTH_DIR)/liberty.txt) -o $@.new \
		--findings $(@D)/ref.findings $(SYNTH_RTL)
	! grep "^undriven" $(@D)/ref.findings
	rm -f $@.boxes
	if [ -f $@.new.boxes ]; then mv $@.new.boxes $@.boxes; fi
	mv $@.new $@

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/in/ref.v $(SYNTH_NETLIST) tools/equiv.yaml
	rm -f $@
	rm -rf $(EQUIV_DIR)/in/stages
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ cat tools/equiv.yaml; echo "threads: $(EQUIV_THREADS)"; \
	  sed "s/.*/'&'/" $(SYNTH_DIR)/liberty.txt | paste -sd, - | sed 's/.*/liberty_files: [&]/'; \
	} > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; tail -3 run.log; test $$status -eq 0
	touch $@

# The placed netlist has scan chains. Both sides lose scan_out, and scan_en is held at 0 in the job.
$(EQUIV_PLACED_DIR)/pass: $(SYNTH_DIR)/rtl.sha256 $(SYNTH_NETLIST) $(PLACED_NETLIST) tools/equiv_placed.yaml tools/drop_ports.py
	rm -f $@
	mkdir -p $(EQUIV_PLACED_DIR)/in
	gatesyn ref --top $(SYNTH_TOP) $$(sed 's/^/--lib /' $(SYNTH_DIR)/liberty.txt) \
		--remove-port scan_out -o $(EQUIV_PLACED_DIR)/in/ref.v $(SYNTH_RTL)
	python3 tools/drop_ports.py $(PLACED_NETLIST) $(EQUIV_PLACED_DIR)/in/$(SYNTH_TOP).v $(SYNTH_TOP) scan_out
	{ cat tools/equiv_placed.yaml; echo "threads: $(EQUIV_THREADS)"; \
	  sed "s/.*/'&'/" $(SYNTH_DIR)/liberty.txt | paste -sd, - | sed 's/.*/liberty_files: [&]/'; \
	} > $(EQUIV_PLACED_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_PLACED_DIR))" && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; tail -3 run.log; test $$status -eq 0
	touch $@


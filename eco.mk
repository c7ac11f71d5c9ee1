# FUNCTIONAL ECO
# A change to a released layout is made on its routed database. The release's sources, constraints and flow stay as
# they are, so that the base stages rebuild that database exactly. The RTL and testbench change is a patch,
# eco/NAME.patch, applied to a copy of the sources, which synthesis and the bench read from there, and the change has
# a sign-off configuration of its own with a [frozen] table. No change is open at this release, so ECO_NAME is empty
# and the ECO targets stop until it is given.
ECO_NAME ?=
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_SOURCES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/models/*.sv constraints/*.sdc))

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

$(ECO_DIR)/src.sha256: FORCE
	@test -n "$(ECO_NAME)" -a -f "$(ECO_PATCH)" || { echo "no ECO change: give ECO_NAME of a patch in eco/"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy's design file names the patched files by their place in the build folder.
$(ECO_SRC)/design.json: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints design.json $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	sed -i -E 's#"(rtl|tb)/#"$(ECO_SRC)/\1/#' $@

# ECO STAGE
# The cells that the patched netlist needs beyond the released database are found by simulation signatures, and
# the stage adds them to a copy of that database, places, clocks, stitches and routes them.
ECO_RESULTS := $(ECO_FLOW_DIR)/results
ECO_REPORTS := $(ECO_FLOW_DIR)/reports
ECO_STAMPS := $(ECO_FLOW_DIR)/stamps
ECO_CELLS := $(ECO_RESULTS)/eco_cells.tcl

.PHONY: eco-layout eco-final
eco-layout: $(ECO_RESULTS)/eco.odb

$(ECO_CELLS): $(ECO_SYNTH_NETLIST) $(FINAL_DIR)/$(DESIGN_NAME).def flow/eco_cones.py checks/liberty_functions.py
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $@
	$(PYTHON_EXE) flow/eco_cones.py --new $(ECO_SYNTH_NETLIST) --old $(FINAL_DIR)/$(DESIGN_NAME).v \
		--def $(FINAL_DIR)/$(DESIGN_NAME).def --prefix eco_$(ECO_NAME) --ignore 'scan_out*' \
		--out $@.new --report $(ECO_REPORTS)/eco_cells.txt
	mv $@.new $@

$(ECO_STAMPS)/eco.sha256: $(ECO_CELLS) $(FINAL_DIR)/$(DESIGN_NAME).def FORCE
	$(call layout_stamp,flow/eco_change.tcl $(FLOW_COMMON) $(ECO_CELLS) $(STAMP_DIR)/final.sha256)

# The stage starts from a copy of the released database. The floorplan's database comes along for the views.
$(ECO_RESULTS)/eco.odb: LOG_DIR := $(ECO_FLOW_DIR)/logs
$(ECO_RESULTS)/eco.odb: $(ECO_STAMPS)/eco.sha256
	cp $(FINAL_DIR)/$(DESIGN_NAME).odb $(ECO_RESULTS)/release.odb
	cp $(RESULTS_DIR)/power.odb $(ECO_RESULTS)/power.odb
	cp $(STAMP_DIR)/power.sha256 $(ECO_STAMPS)/power.sha256
	$(call run_stage,eco_change,eco_change,RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
		ECO_CELLS=$(ECO_CELLS) ECO_BASE_SPEF=$(FINAL_DIR)/$(DESIGN_NAME)_slow.spef \
		ECO_CHAINS_IN=$(REPORTS_DIR)/scan_chains.txt)

# The ECO database goes through the release's final stage, GDS, views and routed picture in its own folder.
ECO_MAKE := $(MAKE) FLOW_DIR=$(ECO_FLOW_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) -o $(ECO_RESULTS)/eco.odb \
	-o $(ECO_STAMPS)/eco.sha256 -o $(ECO_RESULTS)/power.odb -o $(ECO_STAMPS)/power.sha256
eco-final: $(ECO_RESULTS)/eco.odb
	$(ECO_MAKE) final gds views $(ECO_FLOW_DIR)/pictures/routed.png

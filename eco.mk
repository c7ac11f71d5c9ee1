# FUNCTIONAL ECO
# A change to a released layout is made on its routed database. The release's sources, constraints and flow stay as
# they are, so that the base stages rebuild that database exactly. The RTL and testbench change is a patch,
# eco/NAME.patch, applied to a copy of the sources, which synthesis and the bench read from there, and the change has
# a sign-off configuration of its own with a [frozen] table. No change is open, so ECO_NAME has no default.
# make eco-signoff ECO_NAME=NAME ECO_BASE=eco/release_X_Y.sha256
ECO_NAME ?=
ECO_BASE ?=
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_MAP := eco/$(ECO_NAME).map
ECO_CONFIG ?= signoff/$(DESIGN_NAME)-$(ECO_NAME).toml
ECO_SOURCES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/models/*.sv constraints/*.sdc))

# INPUTS OF THE CHANGE
# The layout targets also need ECO_BASE, the sums of the released final DEF and netlist that the change is made on.
.PHONY: eco-name eco-base eco-base-sums eco-src
eco-name:
	@test -n "$(ECO_NAME)" || { echo "eco: give ECO_NAME, the change in eco/ (eco/NAME.patch and eco/NAME.map)"; exit 1; }
	@test -f "$(ECO_PATCH)" || { echo "eco: no $(ECO_PATCH) for ECO_NAME=$(ECO_NAME)"; exit 1; }

eco-base: eco-name
	@test -n "$(ECO_BASE)" || { echo "eco: give ECO_BASE, the sums of the base release's final DEF and netlist"; exit 1; }
	@test -f "$(ECO_BASE)" || { echo "eco: no base sums $(ECO_BASE)"; exit 1; }
	@test -f "$(ECO_MAP)" || { echo "eco: no spare map $(ECO_MAP) for ECO_NAME=$(ECO_NAME)"; exit 1; }

# Written once, from the final layout of the release's own sign-off run.
eco-base-sums:
	@test -n "$(ECO_BASE)" || { echo "eco: give ECO_BASE, the file for the sums (eco/release_X_Y.sha256)"; exit 1; }
	@mkdir -p $(dir $(ECO_BASE))
	sha256sum $(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/$(DESIGN_NAME).v > $(ECO_BASE)

eco-src: $(ECO_SRC)/design.json

$(ECO_DIR)/src.sha256: eco-name FORCE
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

# METAL-ONLY ECO STAGE
# The change is mapped onto the released layout's spare cells (eco/NAME.map), the edits are made on a copy of the
# released database, and the changed nets alone are laid again by the router, with every other wire held as it is.
# Nets with wires on ECO_KEEP_LAYERS may not change, and the router keeps to ECO_LAYERS. The new nets are named
# with ECO_PREFIX.
ECO_RESULTS := $(ECO_FLOW_DIR)/results
ECO_REPORTS := $(ECO_FLOW_DIR)/reports
ECO_STAMPS := $(ECO_FLOW_DIR)/stamps
ECO_LOGS := $(ECO_FLOW_DIR)/logs
ECO_FINAL := $(ECO_FLOW_DIR)/final
ECO_LAYERS ?= M2-M5
ECO_KEEP_LAYERS ?= M6 M7
ECO_PREFIX ?= eco_$(ECO_NAME)
ECO_ENV := RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) FINAL_DIR=$(ECO_FINAL) ECO_NETS=$(ECO_RESULTS)/eco_nets.txt

.PHONY: eco-layout eco-final
eco-layout: eco-base $(ECO_FINAL)/$(DESIGN_NAME).odb

# The rebuilt base must equal the release, or the change would not fit the released masks.
$(ECO_STAMPS)/eco_map.sha256: eco-base $(ECO_SYNTH_NETLIST) $(FINAL_DIR)/$(DESIGN_NAME).def FORCE
	@sha256sum --quiet -c $(ECO_BASE) || { echo "eco: the rebuilt final DEF or netlist differs from $(ECO_BASE)"; exit 1; }
	$(call layout_stamp,$(ECO_MAP) flow/eco_spares.py flow/eco_cones.py checks/liberty_functions.py checks/scan_shift.py \
		$(ECO_SYNTH_NETLIST) $(STAMP_DIR)/final.sha256 $(REPORTS_DIR)/scan_chains.txt)
$(ECO_RESULTS)/eco_edits.tcl: $(ECO_STAMPS)/eco_map.sha256
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $@
	$(PYTHON_EXE) flow/eco_spares.py --map $(ECO_MAP) --netlist $(FINAL_DIR)/$(DESIGN_NAME).v \
		--def $(FINAL_DIR)/$(DESIGN_NAME).def --new $(ECO_SYNTH_NETLIST) --chains $(REPORTS_DIR)/scan_chains.txt \
		--prefix $(ECO_PREFIX) --keep-layers $(ECO_KEEP_LAYERS) --tcl $@.new --report $(ECO_REPORTS)/eco_spares.txt \
		--chains-out $(ECO_REPORTS)/scan_chains.txt > $(ECO_REPORTS)/eco_spares.log 2>&1 \
		|| { tail -5 $(ECO_REPORTS)/eco_spares.log; exit 1; }
	tail -3 $(ECO_REPORTS)/eco_spares.txt
	mv $@.new $@

$(ECO_STAMPS)/eco_edits.sha256: $(ECO_RESULTS)/eco_edits.tcl FORCE
	$(call layout_stamp,flow/eco_metal.tcl $(FLOW_COMMON) $(ECO_RESULTS)/eco_edits.tcl $(STAMP_DIR)/final.sha256)
$(ECO_RESULTS)/eco_edits.def: LOG_DIR := $(ECO_LOGS)
$(ECO_RESULTS)/eco_edits.def: $(ECO_STAMPS)/eco_edits.sha256
	$(call run_stage,eco_metal,eco_metal,$(ECO_ENV) ECO_BASE_ODB=$(FINAL_DIR)/$(DESIGN_NAME).odb \
		ECO_EDITS=$(ECO_RESULTS)/eco_edits.tcl)

$(ECO_RESULTS)/eco_held.def: $(ECO_RESULTS)/eco_edits.def flow/eco_hold_wires.py
	rm -f $@
	$(PYTHON_EXE) flow/eco_hold_wires.py $< $@.new --changed $(ECO_RESULTS)/eco_nets.txt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	mv $@.new $@

$(ECO_RESULTS)/eco_routed.def: LOG_DIR := $(ECO_LOGS)
$(ECO_RESULTS)/eco_routed.def: $(ECO_RESULTS)/eco_held.def flow/eco_route.tcl flow/settings.tcl
	$(call run_stage,eco_route,eco_route,ECO_HELD_DEF=$< ECO_LAYERS=$(ECO_LAYERS) \
		ECO_DRC=$(ECO_REPORTS)/eco_route_drc.rpt ECO_ROUTED_DEF=$@)
	@test ! -s $(ECO_REPORTS)/eco_route_drc.rpt || { echo "eco route: violations in $(ECO_REPORTS)/eco_route_drc.rpt"; \
		rm -f $@; exit 1; }

# The final stage of the ECO writes the database, netlist and parasitics from the spliced DEF, and stamps it for the
# views, which the release's rules then build in the ECO's folder.
$(ECO_FINAL)/$(DESIGN_NAME).def: $(ECO_RESULTS)/eco_routed.def $(ECO_RESULTS)/eco_edits.def flow/eco_splice.py
	@mkdir -p $(@D)
	rm -f $@
	$(PYTHON_EXE) flow/eco_splice.py $(ECO_RESULTS)/eco_edits.def $< $@.new --changed $(ECO_RESULTS)/eco_nets.txt
	mv $@.new $@
$(ECO_FINAL)/$(DESIGN_NAME).odb: LOG_DIR := $(ECO_LOGS)
$(ECO_FINAL)/$(DESIGN_NAME).odb: $(ECO_FINAL)/$(DESIGN_NAME).def flow/eco_final.tcl flow/touched.tcl flow/extract.tcl $(FLOW_COMMON)
	$(call run_stage,eco_final,eco_final,$(ECO_ENV))
	cp $(RESULTS_DIR)/power.odb $(ECO_RESULTS)/power.odb
	cp $(STAMP_DIR)/power.sha256 $(ECO_STAMPS)/power.sha256
	sha256sum $(ECO_FINAL)/$(DESIGN_NAME).def flow/eco_final.tcl > $(ECO_STAMPS)/final.sha256

ECO_MAKE := $(MAKE) FLOW_DIR=$(ECO_FLOW_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) -o $(ECO_FINAL)/$(DESIGN_NAME).def \
	-o $(ECO_FINAL)/$(DESIGN_NAME).odb -o $(ECO_STAMPS)/final.sha256 -o $(ECO_RESULTS)/power.odb \
	-o $(ECO_STAMPS)/power.sha256
eco-final: eco-base $(ECO_FINAL)/$(DESIGN_NAME).odb
	$(ECO_MAKE) gds views $(ECO_FLOW_DIR)/pictures/routed.png
	$(MAKE) $(ECO_FLOW_DIR)/pictures/eco_change.png

# The picture of the change: the used spares and the changed nets' wires by layer with the old cells that they join,
# over the whole die, and in ECO_PICTURE_WINDOW (x0 y0 x1 y1 in um) when one is given. It is made from the top,
# since its inputs are the ECO stage's.
ECO_PICTURE_WINDOW ?=
$(ECO_FLOW_DIR)/pictures/eco_change.png: $(ECO_FINAL)/$(DESIGN_NAME).def $(ECO_RESULTS)/eco_nets.txt \
		$(ECO_REPORTS)/eco_spares.txt flow/picture_eco.py flow/picture_units.py
	@mkdir -p $(@D) $(ECO_LOGS)
	$(PYTHON_EXE) flow/picture_eco.py --def $< --lef $(GDS_LEFS) --nets $(ECO_RESULTS)/eco_nets.txt \
		--spares $(ECO_REPORTS)/eco_spares.txt --out $@ \
		$(if $(ECO_PICTURE_WINDOW),--zoom-out $(@D)/eco_window.png --zoom $(ECO_PICTURE_WINDOW)) \
		> $(ECO_LOGS)/picture_eco.log 2>&1 || { tail -20 $(ECO_LOGS)/picture_eco.log; exit 1; }

# OWN CHECKS ON THE ECO LAYOUT
# The own checks of the final layout run on the ECO's, with the spare reach in its ECO form, and the GDS is compared
# with the release's layer by layer: no base layer and none of ECO_KEEP_LAYERS' may differ.
ECO_OWN_DIR := $(ECO_DIR)/own_checks
ECO_CHECK_VARS := FLOW_DIR=$(ECO_FLOW_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) OWN_DIR=$(ECO_OWN_DIR) SPARE_ECO=1 \
	GDS_RELEASED=$(FINAL_DIR)/$(DESIGN_NAME).gds GDS_FROZEN="$(ECO_KEEP_LAYERS) M8 M9"
.PHONY: eco-own
eco-own: eco-base
	$(MAKE) --no-print-directory signoff-own $(ECO_CHECK_VARS) OWN_CHECKS="$(OWN_CHECKS) gds-layers"

# The nets that the ECO changes, timed on the released layout as the ECO stage times its own.
.PHONY: eco-touched-before
eco-touched-before: eco-base $(ECO_RESULTS)/eco_edits.def
	$(call run_stage,touched_base,touched_base,RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
		ECO_NETS=$(ECO_RESULTS)/eco_nets.txt TOUCHED_ODB=$(FINAL_DIR)/$(DESIGN_NAME).odb \
		TOUCHED_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def TOUCHED_SPEF=$(ECO_RESULTS)/release_slow.spef \
		TOUCHED_REPORT=$(ECO_REPORTS)/eco_touched_before.txt)

# ECO SIGN-OFF
# The change's own configuration, ECO_CONFIG, on the ECO layout, then the own checks on that layout. The base is
# signed off by make signoff.
.PHONY: eco-signoff
ECO_FAILED := build/signoff/$(DESIGN_NAME)-$(ECO_NAME).failed
eco-signoff: eco-base eco-synth eco-final
	@test -f "$(ECO_CONFIG)" || { echo "eco: no sign-off configuration $(ECO_CONFIG)"; exit 1; }
	@mkdir -p $(dir $(ECO_FAILED))
	@rm -f $(ECO_FAILED)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN_NAME)-$(ECO_NAME) \
		|| touch $(ECO_FAILED)
	$(MAKE) eco-own || touch $(ECO_FAILED)
	@test ! -f $(ECO_FAILED)

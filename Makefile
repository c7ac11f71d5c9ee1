DESIGN_NAME := sheathbill_pb
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# SYNTHESIS
SYNTH_DIR ?= build/synth

# LAYOUT
FLOW_DIR ?= build/flow
RESULTS_DIR := $(FLOW_DIR)/results
REPORTS_DIR := $(FLOW_DIR)/reports
LOG_DIR := $(FLOW_DIR)/logs
STAMP_DIR := $(FLOW_DIR)/stamps
PICTURE_DIR := $(FLOW_DIR)/pictures
FINAL_DIR := $(FLOW_DIR)/final
VIEWS_DIR := $(FLOW_DIR)/views
NETLIST ?= $(SYNTH_DIR)/$(DESIGN_NAME).v
SDC_FILE ?= constraints/func.sdc
CHECK_DEF ?= $(RESULTS_DIR)/detail_place.def
PLACED_NETLIST ?= $(RESULTS_DIR)/scan_stitch.v
FLOW_COMMON := flow/settings.tcl flow/slices.csv flow/load.tcl flow/extract.tcl flow/path_classes.tcl \
	$(sort $(wildcard constraints/*.sdc))

CORNERS := slow fast
VIEW_SDC := constraints/views/func.sdc
PYTHON_EXE ?= python3

# ECO
# A functional change to a released layout is built from its routed database by an ECO, in a build folder of its own.
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow

export FLOW_HOME DESIGN_NAME PLATFORM_DIR RESULTS_DIR REPORTS_DIR NETLIST SDC_FILE FINAL_DIR VIEWS_DIR

.PHONY: all floorplan global-place place layout-reports pictures cts scan-order route final gds views floorplan-check \
	spare-reach-check ci-layout FORCE
all: place layout-reports pictures final gds views

include $(sort $(wildcard tools/*.mk))
include ci.mk
include checks.mk
include proofs.mk
include eco.mk

floorplan: $(RESULTS_DIR)/power.odb
global-place: $(RESULTS_DIR)/scan_stitch.odb
place: $(RESULTS_DIR)/detail_place.odb
layout-reports: $(REPORTS_DIR)/place_area.txt
pictures: $(PICTURE_DIR)/placed.png $(PICTURE_DIR)/spares.png $(PICTURE_DIR)/congestion.png $(PICTURE_DIR)/routed.png
cts: $(RESULTS_DIR)/cts_repair.odb
scan-order: $(RESULTS_DIR)/scan_order.odb
route: $(RESULTS_DIR)/detail_route.odb
final: $(FINAL_DIR)/$(DESIGN_NAME).def
gds: $(FINAL_DIR)/$(DESIGN_NAME).gds

# CI runs the layout through global placement, spare cells and scan stitching, and checks that placement and its
# spare cells.
ci-layout:
	$(MAKE) floorplan-check CHECK_DEF=$(RESULTS_DIR)/scan_stitch.def
	$(MAKE) spare-reach-check CHECK_DEF=$(RESULTS_DIR)/scan_stitch.def

# STAGES
# Each stage reads the database of the stage before. Its stamp holds the sums of its inputs, the stamp of the stage
# before included, and is rewritten only when they change, so a stage reruns on new content and not on new dates.
$(STAMP_DIR)/floorplan.sha256: $(NETLIST) FORCE
	$(call layout_stamp,flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST))
$(RESULTS_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.sha256
	$(call run_stage,floorplan)

$(STAMP_DIR)/pins.sha256: $(RESULTS_DIR)/floorplan.odb FORCE
	$(call layout_stamp,flow/pins.tcl flow/pin_order.tcl $(FLOW_COMMON) $(STAMP_DIR)/floorplan.sha256)
$(RESULTS_DIR)/pins.odb: $(STAMP_DIR)/pins.sha256
	$(call run_stage,pins)

$(STAMP_DIR)/taps.sha256: $(RESULTS_DIR)/pins.odb FORCE
	$(call layout_stamp,flow/taps.tcl $(FLOW_COMMON) $(STAMP_DIR)/pins.sha256)
$(RESULTS_DIR)/taps.odb: $(STAMP_DIR)/taps.sha256
	$(call run_stage,taps)

$(STAMP_DIR)/power.sha256: $(RESULTS_DIR)/taps.odb FORCE
	$(call layout_stamp,flow/power.tcl $(FLOW_COMMON) $(STAMP_DIR)/taps.sha256)
$(RESULTS_DIR)/power.odb: $(STAMP_DIR)/power.sha256
	$(call run_stage,power)

$(STAMP_DIR)/scan_swap.sha256: $(RESULTS_DIR)/power.odb FORCE
	$(call layout_stamp,flow/scan_swap.tcl $(FLOW_COMMON) $(STAMP_DIR)/power.sha256)
$(RESULTS_DIR)/scan_swap.odb: $(STAMP_DIR)/scan_swap.sha256
	$(call run_stage,scan_swap)

$(STAMP_DIR)/global_place.sha256: $(RESULTS_DIR)/scan_swap.odb FORCE
	$(call layout_stamp,flow/global_place.tcl $(FLOW_COMMON) $(STAMP_DIR)/scan_swap.sha256)
$(RESULTS_DIR)/global_place.odb: $(STAMP_DIR)/global_place.sha256
	$(call run_stage,global_place)

# Spare cells for metal-only fixes go in over the registers once they have places.
$(STAMP_DIR)/spares.sha256: $(RESULTS_DIR)/global_place.odb FORCE
	$(call layout_stamp,flow/spares.tcl flow/spare_clusters.py $(FLOW_COMMON) $(STAMP_DIR)/global_place.sha256)
$(RESULTS_DIR)/spares.odb: $(STAMP_DIR)/spares.sha256
	$(call run_stage,spares)

$(STAMP_DIR)/scan_stitch.sha256: $(RESULTS_DIR)/spares.odb FORCE
	$(call layout_stamp,flow/scan_stitch.tcl flow/synchronizers.tcl $(FLOW_COMMON) $(STAMP_DIR)/spares.sha256)
$(RESULTS_DIR)/scan_stitch.odb: $(STAMP_DIR)/scan_stitch.sha256
	$(call run_stage,scan_stitch)

$(STAMP_DIR)/repair.sha256: $(RESULTS_DIR)/scan_stitch.odb FORCE
	$(call layout_stamp,flow/repair.tcl $(FLOW_COMMON) $(STAMP_DIR)/scan_stitch.sha256)
$(RESULTS_DIR)/repair.odb: $(STAMP_DIR)/repair.sha256
	$(call run_stage,repair)

$(STAMP_DIR)/detail_place.sha256: $(RESULTS_DIR)/repair.odb FORCE
	$(call layout_stamp,flow/detail_place.tcl $(FLOW_COMMON) $(STAMP_DIR)/repair.sha256)
$(RESULTS_DIR)/detail_place.odb: $(STAMP_DIR)/detail_place.sha256
	$(call run_stage,detail_place)

$(STAMP_DIR)/report.sha256: $(RESULTS_DIR)/detail_place.odb FORCE
	$(call layout_stamp,flow/report.tcl flow/cut_count.tcl flow/congestion_map.tcl $(FLOW_COMMON) \
		$(STAMP_DIR)/detail_place.sha256)
$(REPORTS_DIR)/place_area.txt: $(STAMP_DIR)/report.sha256
	$(call run_stage,report)

$(STAMP_DIR)/cts.sha256: $(RESULTS_DIR)/detail_place.odb FORCE
	$(call layout_stamp,flow/cts.tcl flow/clock_report.tcl $(FLOW_COMMON) $(STAMP_DIR)/detail_place.sha256)
$(RESULTS_DIR)/cts.odb: $(STAMP_DIR)/cts.sha256
	$(call run_stage,cts)

# The scan chains are ordered again along the clock tree once it is built.
$(STAMP_DIR)/scan_order.sha256: $(RESULTS_DIR)/cts.odb FORCE
	$(call layout_stamp,flow/scan_order.tcl $(FLOW_COMMON) $(STAMP_DIR)/cts.sha256)
$(RESULTS_DIR)/scan_order.odb: $(STAMP_DIR)/scan_order.sha256
	$(call run_stage,scan_order)

$(STAMP_DIR)/cts_repair.sha256: $(RESULTS_DIR)/scan_order.odb FORCE
	$(call layout_stamp,flow/cts_repair.tcl $(FLOW_COMMON) $(STAMP_DIR)/scan_order.sha256)
$(RESULTS_DIR)/cts_repair.odb: $(STAMP_DIR)/cts_repair.sha256
	$(call run_stage,cts_repair)

$(STAMP_DIR)/global_route.sha256: $(RESULTS_DIR)/cts_repair.odb FORCE
	$(call layout_stamp,flow/global_route.tcl $(FLOW_COMMON) $(STAMP_DIR)/cts_repair.sha256)
$(RESULTS_DIR)/global_route.odb: $(STAMP_DIR)/global_route.sha256
	$(call run_stage,global_route)

# Fill goes in ahead of detailed routing, so that the router sees the metal of the decap cells.
$(STAMP_DIR)/fill.sha256: $(RESULTS_DIR)/global_route.odb FORCE
	$(call layout_stamp,flow/fill.tcl $(FLOW_COMMON) $(STAMP_DIR)/global_route.sha256)
$(RESULTS_DIR)/fill.odb: $(STAMP_DIR)/fill.sha256
	$(call run_stage,fill)

$(STAMP_DIR)/detail_route.sha256: $(RESULTS_DIR)/fill.odb FORCE
	$(call layout_stamp,flow/detail_route.tcl $(FLOW_COMMON) $(STAMP_DIR)/fill.sha256)
$(RESULTS_DIR)/detail_route.odb: $(STAMP_DIR)/detail_route.sha256
	$(call run_stage,detail_route)

$(STAMP_DIR)/eco.sha256: $(RESULTS_DIR)/detail_route.odb FORCE
	$(call layout_stamp,flow/eco.tcl $(FLOW_COMMON) $(STAMP_DIR)/detail_route.sha256)
$(RESULTS_DIR)/eco.odb: $(STAMP_DIR)/eco.sha256
	$(call run_stage,eco)

# HAND-OFF
# The final stage writes the layout, the netlist and the parasitics of each corner.
$(STAMP_DIR)/final.sha256: $(RESULTS_DIR)/eco.odb FORCE
	$(call layout_stamp,flow/final.tcl flow/clock_report.tcl $(FLOW_COMMON) $(STAMP_DIR)/eco.sha256)
$(FINAL_DIR)/$(DESIGN_NAME).def: $(STAMP_DIR)/final.sha256
	$(call run_stage,final)
$(FINAL_DIR)/$(DESIGN_NAME).odb $(FINAL_DIR)/$(DESIGN_NAME).v $(foreach corner,$(CORNERS),$(FINAL_DIR)/$(DESIGN_NAME)_$(corner).spef): \
	$(FINAL_DIR)/$(DESIGN_NAME).def ;

# VIEWS
# The hand-off views are built from the routed database into the views folder. Each timing model, each mode's
# boundary constraints and the floorplan are written in a session of their own, and the SS session also writes the
# abstract. The views are then checked against the pin-order file and read back into a small top.
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v .gds _floorplan.def \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(VIEW_MODES),_$(mode).sdc) \
	$(foreach corner,$(CORNERS),_$(corner).spef))
VIEW_CHECKS := $(VIEWS_DIR)/checks/pin_order.pass $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/checks/readback_$(corner).pass)
VIEW_INPUTS := flow/views.tcl $(VIEW_SDC) $(FLOW_COMMON) $(STAMP_DIR)/final.sha256

views: gds $(VIEW_FILES) $(VIEW_CHECKS)

.PRECIOUS: $(STAMP_DIR)/views_%.sha256
$(STAMP_DIR)/views_%.sha256: $(FINAL_DIR)/$(DESIGN_NAME).def FORCE
	$(call layout_stamp,$(VIEW_INPUTS))
$(STAMP_DIR)/views_floorplan.sha256: $(RESULTS_DIR)/power.odb FORCE
	$(call layout_stamp,flow/views.tcl $(FLOW_COMMON) $(STAMP_DIR)/power.sha256)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(STAMP_DIR)/views_%.sha256
	$(call run_stage,views,views_$*,VIEW_STEP=$* SDC_FILE=$(VIEW_SDC))
$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib ;
$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(STAMP_DIR)/views_%.sha256
	$(call run_stage,views,views_$*,VIEW_STEP=$* SDC_FILE=constraints/$*.sdc)
$(VIEWS_DIR)/$(DESIGN_NAME)_floorplan.def: $(STAMP_DIR)/views_floorplan.sha256
	$(call run_stage,views,views_floorplan,VIEW_STEP=floorplan)

$(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).gds: $(VIEWS_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(FINAL_DIR)/$(DESIGN_NAME)_%.spef
	@mkdir -p $(@D)
	cp $< $@

# VIEW CHECKS
$(VIEWS_DIR)/checks/pin_order.pass: doc/pin_order.txt flow/pin_order.tcl checks/pin_order_check.py \
		$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v
	@mkdir -p $(@D)
	rm -f $@
	$(PYTHON_EXE) checks/pin_order_check.py --order doc/pin_order.txt --spine flow/pin_order.tcl \
		--lef $(VIEWS_DIR)/$(DESIGN_NAME).lef --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v
	touch $@

# The small top places one block by its abstract and times a path into it and one out of it by the corner's model.
$(VIEWS_DIR)/checks/readback_%.pass: checks/view_readback.tcl $(VIEWS_DIR)/$(DESIGN_NAME).lef \
		$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib
	@mkdir -p $(@D)
	rm -f $@
	READBACK_CORNER=$* READBACK_DIR=$(VIEWS_DIR)/checks/readback_$* PLATFORM_DIR=$(PLATFORM_DIR) \
		VIEWS_DIR=$(VIEWS_DIR) openroad -no_splash -threads 4 -exit checks/view_readback.tcl \
		> $(VIEWS_DIR)/checks/readback_$*.log 2>&1 || { grep -E "^(FAIL|Error|\[ERROR)" $(VIEWS_DIR)/checks/readback_$*.log; \
		tail -5 $(VIEWS_DIR)/checks/readback_$*.log; exit 1; }
	grep -E "^(readback|insertion|path)" $(VIEWS_DIR)/checks/readback_$*.log
	touch $@

# The GDS is the final DEF merged with the kit's cell layouts by KLayout, with the platform's layer map.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(STAMP_DIR)/gds.sha256: $(FINAL_DIR)/$(DESIGN_NAME).def FORCE
	@{ sha256sum flow/gds.py $(GDS_LEFS) $(GDS_CELLS) $(PLATFORM_DIR)/KLayout/asap7.lyt $(STAMP_DIR)/final.sha256; \
	   $(PYTHON_EXE) -c 'import klayout.db; print("klayout", klayout.db.__version__)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(FINAL_DIR)/$(DESIGN_NAME).gds: $(STAMP_DIR)/gds.sha256
	rm -f $@
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DIR)/$(DESIGN_NAME).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(GDS_LEFS) --cells $(GDS_CELLS) --top $(DESIGN_NAME) --out $@ > $(LOG_DIR)/gds.log 2>&1 \
		|| { tail -5 $(LOG_DIR)/gds.log; exit 1; }
	tail -1 $(LOG_DIR)/gds.log

# The DEF and the netlist come with their stage's database.
$(RESULTS_DIR)/%.def: $(RESULTS_DIR)/%.odb ;
$(RESULTS_DIR)/%.v: $(RESULTS_DIR)/%.odb ;

# PICTURES
# The pictures are drawn from the final DEF with KLayout. The placement picture colours the cells by unit and
# outlines the bank slices, and the routed picture is a window of the north strip with the signal layers. The
# congestion map comes with the reports.
PICTURE_WINDOW := 30 150 54 166

$(PICTURE_DIR)/placed.png: $(FINAL_DIR)/$(DESIGN_NAME).def flow/picture_units.py flow/slices.csv
	@mkdir -p $(@D) $(LOG_DIR)
	$(PYTHON_EXE) flow/picture_units.py --def $< --lef $(GDS_LEFS) --slices flow/slices.csv --out $@ \
		> $(LOG_DIR)/picture_placed.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/picture_placed.log; exit 1; }

$(PICTURE_DIR)/spares.png: $(FINAL_DIR)/$(DESIGN_NAME).def flow/picture_spares.py flow/picture_units.py
	@mkdir -p $(@D) $(LOG_DIR)
	$(PYTHON_EXE) flow/picture_spares.py --def $< --lef $(GDS_LEFS) --reach $(SPARE_REACH) --out $@ \
		> $(LOG_DIR)/picture_spares.log 2>&1 || { tail -20 $(LOG_DIR)/picture_spares.log; exit 1; }

$(PICTURE_DIR)/routed.png: $(FINAL_DIR)/$(DESIGN_NAME).def flow/picture_routed.py
	@mkdir -p $(@D) $(LOG_DIR)
	$(PYTHON_EXE) flow/picture_routed.py --def $< --lef $(GDS_LEFS) --window $(PICTURE_WINDOW) --out $@ \
		> $(LOG_DIR)/picture_routed.log 2>&1 || { tail -20 $(LOG_DIR)/picture_routed.log; exit 1; }

$(PICTURE_DIR)/congestion.png: $(REPORTS_DIR)/place_area.txt
	@mkdir -p $(@D)
	cp $(REPORTS_DIR)/congestion.png $@

# CHECKS
floorplan-check: $(CHECK_DEF)
	@mkdir -p $(LOG_DIR)
	CHECK_DEF=$(CHECK_DEF) openroad -no_splash -exit checks/floorplan_check.tcl > $(LOG_DIR)/floorplan_check.log 2>&1; \
		status=$$?; grep -v "^\[INFO" $(LOG_DIR)/floorplan_check.log | tail -30; test $$status -eq 0

spare-reach-check: $(CHECK_DEF)
	$(PYTHON_EXE) checks/spare_reach.py $(CHECK_DEF) --lef $(GDS_LEFS) $(SPARE_OPTIONS)

# CELL KINDS
# The placed cells of the final layout by where they came from, against the synthesized netlist. The final layout
# is read as it stands, without its own rule, so that no stage of the flow is rebuilt.
.PHONY: cell-kinds
cell-kinds:
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	CELL_KINDS_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def CELL_KINDS_SYNTH=$(NETLIST) \
		CELL_KINDS_SLEWS=$(REPORTS_DIR)/eco_slews.txt CELL_KINDS_SUMMARY=$(REPORTS_DIR)/final_summary.txt \
		CELL_KINDS_REPORT=$(REPORTS_DIR)/cell_kinds.txt openroad -no_splash -threads 1 -exit flow/cell_kinds.tcl \
		> $(LOG_DIR)/cell_kinds.log 2>&1; status=$$?; grep -v -E "^\[(INFO|WARNING)" $(LOG_DIR)/cell_kinds.log; \
		test $$status -eq 0

# BANK REPORT
# Where each bank's registers stand against its macros, the routed length of its macro nets, and the slack of its
# tag compare and return hop at the slow corner in functional mode, on the final layout of FINAL_DIR.
BANK_REPORT ?= $(REPORTS_DIR)/bank_report.txt
.PHONY: bank-report
bank-report:
	@mkdir -p $(dir $(BANK_REPORT)) $(LOG_DIR)
	rm -f $(BANK_REPORT)
	BANK_REPORT=$(BANK_REPORT) SDC_FILE=constraints/func.sdc openroad -no_splash -threads 4 -exit flow/bank_report.tcl \
		> $(LOG_DIR)/bank_report.log 2>&1; status=$$?; grep -v -E "^\[(INFO|WARNING)" $(LOG_DIR)/bank_report.log; \
		test $$status -eq 0 || { rm -f $(BANK_REPORT); exit 1; }

# OCV LOSS
# The setup slack that the derates take from the worst path of the final layout at SS.
OCV_REPORT ?= $(REPORTS_DIR)/ocv_loss.txt
.PHONY: ocv-loss
ocv-loss:
	@mkdir -p $(dir $(OCV_REPORT)) $(LOG_DIR)
	OCV_REPORT=$(OCV_REPORT) SDC_FILE=constraints/func.sdc openroad -no_splash -threads 4 -exit flow/ocv_loss.tcl \
		> $(LOG_DIR)/ocv_loss.log 2>&1; status=$$?; grep -E "^(ocv|Error)" $(LOG_DIR)/ocv_loss.log; test $$status -eq 0

# SPARE TABLE
# The place of every spare cluster of the final layout, for the integration notes. RUN names the run.
.PHONY: spare-table
spare-table: $(FINAL_DIR)/$(DESIGN_NAME).def flow/slices.csv
	python3 flow/spare_table.py $< --run $(RUN) --slices flow/slices.csv > doc/spare_clusters.rst

# MUTANT PROOFS
# The mutant check once more with a larger patience for its no-effect proofs (record Mutant proofs with patience).
.PHONY: mutants-proof
mutants-proof:
	signoff run signoff/sheathbill_pb-proof.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants_proof

# APB EDGE RULE
# Short runs of the bench's APB test over clk periods and seeds (tb/apb_runs.py), each with its own build folder.
# apb-faults plants each fault of tests/faults in a copy of the RTL, where every run must fail.
APB_PERIODS ?= 1.0,0.909,0.833,0.937
APB_SEEDS ?= 1-8
APB_JOBS ?= 8
.PHONY: apb-runs apb-coincident apb-faults
apb-runs:
	python3 tb/apb_runs.py --out build/apb_runs --periods $(APB_PERIODS) --seeds $(APB_SEEDS) -j $(APB_JOBS)

# Every request edge of the sweeps at the same instant as a clk edge: clk rises at 500 ps + k ns, pclk at 6.5 ns + 10 j ns.
apb-coincident:
	python3 tb/apb_runs.py --out build/apb_coincident --periods 1.0 --seeds $(APB_SEEDS) --phase-ps 1500 -j $(APB_JOBS)

apb-faults:
	python3 tb/apb_runs.py --out build/apb_fault_clear --fault tests/faults/ack_clear_wins.patch \
		--periods 1.0,0.909 --seeds $(APB_SEEDS) -j $(APB_JOBS)
	python3 tb/apb_runs.py --out build/apb_fault_stage --fault tests/faults/request_extra_stage.patch \
		--periods 1.0,0.909 --seeds $(APB_SEEDS) -j $(APB_JOBS)

# PROTOCOL MODELS
# The Murphi models run outside CI; each runs with its fixes and once with each fix taken out, which must fail.
.PHONY: model
model:
	$(MAKE) -C model

# PIN ORDER
# The hand-off pin-order file is written from the final layout.
.PHONY: pin-order
pin-order: $(FINAL_DIR)/$(DESIGN_NAME).def flow/pin_order.py
	python3 flow/pin_order.py $< doc/pin_order.txt

# SIGN-OFF RESULTS
# The sign-off results document is written from the last whole run's report. RUN and COMMIT name them.
SIGNOFF_REPORT ?= build/signoff/sheathbill_pb/report.json
.PHONY: signoff-results
signoff-results:
	python3 doc/signoff_results.py $(SIGNOFF_REPORT) --run $(RUN) --commit $(COMMIT) > doc/signoff.rst

# SIGN-OFF
# Rebuilds the layout from the RTL, signs off the base configuration and then runs the own checks on the final
# layout, whatever the verdict. The verdict and the own checks decide the exit status. SIGNOFF_FLAGS passes further
# options, such as --record after a change that moves the main figures, or --release for the release bars. A
# metal-only fix is signed off by make eco-signoff (eco.mk).
# The sign-off run stands on a line without the sub-make, because make -n runs every line that calls $(MAKE).
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED := build/signoff/sheathbill_pb.failed
.PHONY: signoff
signoff: synth final gds views pin-order
	@mkdir -p $(dir $(SIGNOFF_FAILED))
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/sheathbill_pb.toml -j $(SIGNOFF_CORES) -D synth_dir=$(SYNTH_DIR) $(SIGNOFF_FLAGS) \
		--out build/signoff/sheathbill_pb || touch $(SIGNOFF_FAILED)
	$(MAKE) signoff-own || touch $(SIGNOFF_FAILED)
	@test ! -f $(SIGNOFF_FAILED)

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
NETLIST ?= $(SYNTH_DIR)/$(DESIGN_NAME).v
SDC_FILE ?= constraints/func.sdc
CHECK_DEF ?= $(RESULTS_DIR)/detail_place.def
PLACED_NETLIST ?= $(RESULTS_DIR)/scan_stitch.v
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(sort $(wildcard constraints/*.sdc))

export DESIGN_NAME PLATFORM_DIR RESULTS_DIR REPORTS_DIR NETLIST SDC_FILE

.PHONY: all floorplan global-place place layout-reports pictures floorplan-check ci-layout FORCE
all: place layout-reports pictures

include $(sort $(wildcard tools/*.mk))
include ci.mk

floorplan: $(RESULTS_DIR)/power.odb
global-place: $(RESULTS_DIR)/scan_stitch.odb
place: $(RESULTS_DIR)/detail_place.odb
layout-reports: $(REPORTS_DIR)/place_area.txt
pictures: $(PICTURE_DIR)/placed.png $(PICTURE_DIR)/congestion.png

# CI runs the layout through global placement and scan stitching, and checks that placement.
ci-layout:
	$(MAKE) floorplan-check CHECK_DEF=$(RESULTS_DIR)/scan_stitch.def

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

$(STAMP_DIR)/scan_stitch.sha256: $(RESULTS_DIR)/global_place.odb FORCE
	$(call layout_stamp,flow/scan_stitch.tcl $(FLOW_COMMON) $(STAMP_DIR)/global_place.sha256)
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

# The DEF and the netlist come with their stage's database.
$(RESULTS_DIR)/%.def: $(RESULTS_DIR)/%.odb ;
$(RESULTS_DIR)/%.v: $(RESULTS_DIR)/%.odb ;

# PICTURES
# The layout picture is drawn from the DEF by OpenROAD's viewer. The congestion map comes with the reports.
$(PICTURE_DIR)/placed.png: $(RESULTS_DIR)/detail_place.def flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
		> $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

$(PICTURE_DIR)/congestion.png: $(REPORTS_DIR)/place_area.txt
	@mkdir -p $(@D)
	cp $(REPORTS_DIR)/congestion.png $@

# CHECKS
floorplan-check: $(CHECK_DEF)
	@mkdir -p $(LOG_DIR)
	CHECK_DEF=$(CHECK_DEF) openroad -no_splash -exit checks/floorplan_check.tcl > $(LOG_DIR)/floorplan_check.log 2>&1; \
		status=$$?; grep -v "^\[INFO" $(LOG_DIR)/floorplan_check.log | tail -30; test $$status -eq 0
